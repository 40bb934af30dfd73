import io
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import rmc_model as rmc  # noqa: E402


# linear algebra over GF(2)

def rows_of(function, bits):
    """Coefficient rows of a GF(2)-linear function of the 80 key bits, one row an output bit."""
    columns = [function(1 << index) for index in range(rmc.KEY_BITS)]
    return [sum(((columns[index] >> bit) & 1) << index for index in range(rmc.KEY_BITS)) for bit in range(bits)]


def rank(rows):
    rows = list(rows)
    result = 0
    for bit in range(rmc.KEY_BITS):
        pivot = next((row for row in rows if (row >> bit) & 1), None)
        if pivot is None:
            continue
        rows.remove(pivot)
        rows = [row ^ pivot if (row >> bit) & 1 else row for row in rows]
        result += 1
    return result


def slice_rows():
    return rows_of(rmc.slice_select, 2)


def set_rows():
    return rows_of(lambda key: rmc.set_index(key, 0), 8)


def fold_slice_select(key):
    return rmc.set_index(key, 0) & 0x3


def sets_reached(select):
    """Sets reached by the keys of slice 0, from the rank of the joint map (it is linear)."""
    joint = rank(rows_of(select, 2) + set_rows())
    return 2 ** (joint - rank(rows_of(select, 2)))


# hash functions

def test_hash_bits_have_rank_34():
    rows = slice_rows() + set_rows() + rows_of(rmc.fingerprint, 24)
    assert len(rows) == 34
    assert rank(rows) == 34


def test_slice_keys_reach_all_sets():
    assert sets_reached(rmc.slice_select) == 256


def test_slice_keys_reach_all_sets_by_enumeration():
    reached = set()
    for tag in range(1 << 12):
        key = rmc.make_key(0x1234, 0x00ABCDEF, tag)
        if rmc.slice_select(key) == 0:
            reached.add(rmc.set_index(key, 0x5A))
    assert len(reached) == 256


def test_fold_slice_select_reaches_only_64_sets():
    assert sets_reached(fold_slice_select) == 64


@pytest.mark.xfail(strict=True, reason="a slice select folded from the same bytes reaches only 64 sets")
def test_fold_slice_select_variant_fails():
    assert sets_reached(fold_slice_select) == 256


def test_hash_values():
    key = rmc.make_key(0x0102, 0x03040506, 0x0708090A)
    assert rmc.set_index(key, 0) == 0x01 ^ 0x02 ^ 0x03 ^ 0x04 ^ 0x05 ^ 0x06 ^ 0x07 ^ 0x08 ^ 0x09 ^ 0x0A
    assert rmc.set_index(key, 0xFF) == rmc.set_index(key, 0) ^ 0xFF
    assert rmc.fingerprint(key) == (key & 0xFFFFFF) ^ ((key >> 32) & 0xFFFFFF) ^ ((key >> 56) & 0xFFFFFF)
    assert rmc.slice_select(1 << 0) == 1
    assert rmc.slice_select(1 << 3) == 2
    assert rmc.slice_select(1 << 9) == 1


# helpers

def keys_in_one_set(count, slice_number=0, set_number=0, seed=0):
    keys = []
    tag = 0
    while len(keys) < count:
        key = rmc.make_key(0x77, 0x42, tag)
        if rmc.slice_select(key) == slice_number and rmc.set_index(key, seed) == set_number:
            keys.append(key)
        tag += 1
    return keys


def post(engine, key, sequence):
    engine.post(rmc.posting_data(key, sequence, 0x1000 + sequence))


def header(engine, key, message_id):
    engine.header(rmc.header_data(key, message_id, 64))
    return rmc.decode_result(engine.header_results[-1]) if engine.header_results else None


def kinds(records):
    return [rmc.decode_result(record)["kind"] for record in records]


# matching

def test_hit_carries_posting_and_header_fields():
    engine = rmc.Engine()
    key = rmc.make_key(0xBEEF, 7, 9)
    post(engine, key, 5)
    result = header(engine, key, 0x123456)
    assert result == {
        "kind": rmc.KIND_HIT,
        "slice": rmc.slice_select(key),
        "set": rmc.set_index(key, 0),
        "zero": 0,
        "message_id": 0x123456,
        "length": 64,
        "context": 0xBEEF,
        "sequence": 5,
        "handle": 0x1005,
    }
    assert engine.posting_records == []


def test_oldest_posting_wins_and_overflow_kind():
    engine = rmc.Engine()
    other = keys_in_one_set(2)
    key, filler = other
    for sequence in range(4):
        post(engine, filler, sequence)
    post(engine, key, 10)
    post(engine, key, 11)
    first = header(engine, key, 1)
    assert (first["kind"], first["sequence"]) == (rmc.KIND_OVERFLOW_HIT, 10)
    second = header(engine, key, 2)
    assert second["sequence"] == 11


def test_unexpected_result_has_no_posting_fields():
    engine = rmc.Engine()
    result = header(engine, rmc.make_key(1, 2, 3), 9)
    assert result["kind"] == rmc.KIND_UNEXPECTED
    assert (result["sequence"], result["handle"]) == (0, 0)


def test_refusal_record_has_no_header_fields():
    engine = rmc.Engine()
    keys = keys_in_one_set(9)
    for sequence, key in enumerate(keys):
        post(engine, key, sequence)
    record = rmc.decode_result(engine.posting_records[0])
    assert record["kind"] == rmc.KIND_REFUSED
    assert (record["message_id"], record["length"], record["context"]) == (0, 0, 0)
    assert (record["sequence"], record["handle"]) == (8, 0x1008)
    assert engine.postings_accepted == engine.postings_done == 9


# review R3: postings must not overtake a refused or an unexpected one

def test_r3_refused_posting_is_not_overtaken():
    engine = rmc.Engine()
    key = keys_in_one_set(1)[0]
    for sequence in range(1, 9):
        post(engine, key, sequence)
    post(engine, key, 9)
    assert kinds(engine.posting_records) == [rmc.KIND_REFUSED]

    assert header(engine, key, 1)["sequence"] == 1
    post(engine, key, 10)
    assert kinds(engine.posting_records) == [rmc.KIND_REFUSED, rmc.KIND_REFUSED]

    result = header(engine, key, 2)
    assert (result["kind"], result["sequence"]) == (rmc.KIND_HIT, 2)


def test_r3_posting_before_unexpected_seen_is_refused():
    engine = rmc.Engine()
    key = rmc.make_key(5, 6, 7)
    assert header(engine, key, 1)["kind"] == rmc.KIND_UNEXPECTED
    post(engine, key, 1)
    assert kinds(engine.posting_records) == [rmc.KIND_REFUSED]
    assert header(engine, key, 2)["kind"] == rmc.KIND_UNEXPECTED

    slice_number, set_number = engine.place(key)
    engine.release(slice_number, set_number, 3)
    post(engine, key, 2)
    assert header(engine, key, 3)["sequence"] == 2


def test_release_floor_at_zero():
    engine = rmc.Engine()
    key = rmc.make_key(5, 6, 7)
    header(engine, key, 1)
    slice_number, set_number = engine.place(key)
    engine.release(slice_number, set_number, 63)
    assert engine.counts[slice_number][set_number] == 0


# review R4: a hit on a cached key does not wait for an overflow fetch

def test_r4_cached_hit_while_overflow_held():
    engine = rmc.Engine()
    cached, spilled = keys_in_one_set(2)
    for sequence in range(4):
        post(engine, cached, sequence)
    for sequence in range(4, 8):
        post(engine, spilled, sequence)
    result = header(engine, spilled, 1)
    assert (result["kind"], result["sequence"]) == (rmc.KIND_OVERFLOW_HIT, 4)
    result = header(engine, cached, 2)
    assert (result["kind"], result["sequence"]) == (rmc.KIND_HIT, 0)

    # the refill has moved the oldest overflow posting into the freed way
    result = header(engine, spilled, 3)
    assert (result["kind"], result["sequence"]) == (rmc.KIND_HIT, 5)


# review R6: a seed write or a BIST run discards every posting

def test_r6_seed_write_discards_postings():
    engine = rmc.Engine()
    key = rmc.make_key(9, 9, 9)
    post(engine, key, 1)
    engine.write_seeds(0x01020304)
    assert header(engine, key, 1)["kind"] == rmc.KIND_UNEXPECTED


def test_r6_bist_empties_overflow():
    engine = rmc.Engine()
    key = keys_in_one_set(1)[0]
    for sequence in range(8):
        post(engine, key, sequence)
    engine.run_bist()
    post(engine, key, 20)
    assert engine.posting_records == []
    result = header(engine, key, 1)
    assert (result["kind"], result["sequence"]) == (rmc.KIND_HIT, 20)


# review R8: nothing is matched after a fatal AXI error

def test_r8_fatal_error_stops_matching():
    engine = rmc.Engine()
    key = keys_in_one_set(1)[0]
    for sequence in range(6):
        post(engine, key, sequence)
    assert header(engine, key, 1)["sequence"] == 0
    engine.axi_error()
    assert header(engine, key, 2)["kind"] == rmc.KIND_ERROR
    assert header(engine, key, 3)["kind"] == rmc.KIND_ERROR
    post(engine, key, 9)
    record = rmc.decode_result(engine.posting_records[-1])
    assert (record["kind"], record["sequence"]) == (rmc.KIND_POSTING_ERROR, 9)


# hold at a count of 32

def test_hold_at_32_defers_the_slice():
    engine = rmc.Engine()
    keys = keys_in_one_set(33)
    for message_id, key in enumerate(keys[:32]):
        assert header(engine, key, message_id)["kind"] == rmc.KIND_UNEXPECTED
    assert engine.holding(0)

    post(engine, keys[32], 1)
    engine.header(rmc.header_data(keys[32], 99, 64))
    assert len(engine.header_results) == 32
    assert engine.posting_records == []

    engine.release(0, 0, 2)
    assert kinds(engine.posting_records) == [rmc.KIND_REFUSED]
    assert kinds(engine.header_results[32:]) == [rmc.KIND_UNEXPECTED]
    assert engine.counts[0][0] == 32
    assert engine.holding(0)



def test_hold_resumes_after_partial_return():
    engine = rmc.Engine()
    keys = keys_in_one_set(33)
    for message_id, key in enumerate(keys[:32]):
        header(engine, key, message_id)
    post(engine, keys[32], 1)
    assert engine.postings_accepted == engine.postings_done + 1

    # the posting cannot finish while the slice holds, so part of the count goes back first
    engine.release(0, 0, 31)
    assert not engine.holding(0)
    assert engine.postings_accepted == engine.postings_done
    assert kinds(engine.posting_records) == [rmc.KIND_REFUSED]
    assert engine.counts[0][0] == 2

    engine.release(0, 0, 2)
    assert engine.counts[0][0] == 0
    post(engine, keys[32], 1)
    result = header(engine, keys[32], 99)
    assert (result["kind"], result["sequence"]) == (rmc.KIND_HIT, 1)


def test_hold_covers_postings_on_other_sets_of_the_slice():
    engine = rmc.Engine()
    keys = keys_in_one_set(32)
    other = keys_in_one_set(1, set_number=1)[0]
    for message_id, key in enumerate(keys):
        header(engine, key, message_id)
    post(engine, other, 5)
    assert engine.postings_done == engine.postings_accepted - 1
    engine.header(rmc.header_data(other, 40, 64))
    assert len(engine.header_results) == 32

    engine.release(0, 0, 1)
    assert engine.postings_done == engine.postings_accepted
    result = rmc.decode_result(engine.header_results[-1])
    assert (result["kind"], result["set"], result["sequence"]) == (rmc.KIND_HIT, 1, 5)


# command line

def test_command_line_script():
    script = """
    post 0x10:0x20:0x30 7 0xAA
    header 0x10:0x20:0x30 5 128
    header 0x10:0x20:0x30 6 128
    """
    output = io.StringIO()
    rmc.run_script(script.splitlines(), output)
    lines = output.getvalue().splitlines()
    assert lines[0].split()[2] == "hit"
    assert "sequence=7" in lines[0] and "handle=0xaa" in lines[0]
    assert lines[1].split()[2] == "unexpected"
    assert lines[-1] == "postings_accepted=1 postings_done=1"
