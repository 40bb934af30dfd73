#!/usr/bin/env python3
"""Reference model of the Nikau-RMC match engine at the level of the interface specification."""

import argparse
import sys
from collections import deque

KEY_BITS = 80
SLICES = 4
SETS = 256
LIST_LIMIT = 8
CACHED = 4
COUNT_LIMIT = 64
HOLD_COUNT = 32

KIND_HIT = 1
KIND_OVERFLOW_HIT = 2
KIND_UNEXPECTED = 3
KIND_REFUSED = 4
KIND_ERROR = 5
KIND_POSTING_ERROR = 6

KIND_NAMES = {
    KIND_HIT: "hit",
    KIND_OVERFLOW_HIT: "overflow_hit",
    KIND_UNEXPECTED: "unexpected",
    KIND_REFUSED: "refused",
    KIND_ERROR: "error",
    KIND_POSTING_ERROR: "posting_error",
}

MASK_80 = (1 << 80) - 1


# hash functions

def key_bit(key, index):
    return (key >> index) & 1


def slice_select(key):
    bit0 = 0
    bit1 = 0
    for byte in range(KEY_BITS // 8):
        bit0 ^= key_bit(key, 8 * byte + (byte % 8))
        bit1 ^= key_bit(key, 8 * byte + ((byte + 3) % 8))
    return bit0 | (bit1 << 1)


def set_index(key, seed):
    fold = seed & 0xFF
    for byte in range(KEY_BITS // 8):
        fold ^= (key >> (8 * byte)) & 0xFF
    return fold


def fingerprint(key):
    return (key ^ (key >> 32) ^ (key >> 56)) & 0xFFFFFF


def make_key(context, source, tag):
    return ((context & 0xFFFF) << 64) | ((source & 0xFFFFFFFF) << 32) | (tag & 0xFFFFFFFF)


# link formats

def header_data(key, message_id, length):
    return (key & MASK_80) | ((message_id & 0xFFFFFF) << 80) | ((length & 0xFFFFFF) << 104)


def posting_data(key, sequence, handle):
    return (key & MASK_80) | ((sequence & 0xFFFF) << 80) | ((handle & 0xFFFFFFFF) << 96)


def encode_result(kind, slice_number, set_number, message_id=0, length=0, context=0, sequence=0, handle=0):
    return (
        (kind & 0xF)
        | ((slice_number & 0x3) << 4)
        | ((set_number & 0xFF) << 6)
        | ((message_id & 0xFFFFFF) << 16)
        | ((length & 0xFFFFFF) << 40)
        | ((context & 0xFFFF) << 64)
        | ((sequence & 0xFFFF) << 80)
        | ((handle & 0xFFFFFFFF) << 96)
    )


def decode_result(data):
    return {
        "kind": data & 0xF,
        "slice": (data >> 4) & 0x3,
        "set": (data >> 6) & 0xFF,
        "zero": (data >> 14) & 0x3,
        "message_id": (data >> 16) & 0xFFFFFF,
        "length": (data >> 40) & 0xFFFFFF,
        "context": (data >> 64) & 0xFFFF,
        "sequence": (data >> 80) & 0xFFFF,
        "handle": (data >> 96) & 0xFFFFFFFF,
    }


class Posting:
    def __init__(self, key, sequence, handle):
        self.key = key
        self.sequence = sequence
        self.handle = handle


class Engine:
    """Outcome of every operation in acceptance order, as the specification states it.

    Results are kept in two streams: header results in header arrival order, and posting
    records, whose order against header results is free.  A slice that holds for its
    diversion counts keeps its operations in an unbounded queue here; the depth of the
    dispatch queue is not modelled.
    """

    def __init__(self, seeds=0):
        self.seeds = [(seeds >> (8 * number)) & 0xFF for number in range(SLICES)]
        self.fatal = False
        self.postings_accepted = 0
        self.postings_done = 0
        self.header_results = []
        self.posting_records = []
        self.clear()

    # configuration

    def clear(self):
        self.lists = [[[] for _ in range(SETS)] for _ in range(SLICES)]
        self.counts = [[0] * SETS for _ in range(SLICES)]
        self.waiting = [deque() for _ in range(SLICES)]
        self.pending_results = deque()

    def write_seeds(self, value):
        self.seeds = [(value >> (8 * number)) & 0xFF for number in range(SLICES)]
        self.clear()

    def run_bist(self):
        self.clear()

    def axi_error(self):
        self.fatal = True
        for number in range(SLICES):
            while self.waiting[number]:
                self._run(number, self.waiting[number].popleft())
        self._retire()

    def holding(self, slice_number):
        return any(count >= HOLD_COUNT for count in self.counts[slice_number])

    def place(self, key):
        number = slice_select(key)
        return number, set_index(key, self.seeds[number])

    # operations

    def post(self, data):
        self.postings_accepted = (self.postings_accepted + 1) % (1 << 32)
        key = data & MASK_80
        posting = Posting(key, (data >> 80) & 0xFFFF, (data >> 96) & 0xFFFFFFFF)
        self._dispatch(slice_select(key), ("post", posting))

    def header(self, data):
        key = data & MASK_80
        entry = {"data": data, "result": None}
        self.pending_results.append(entry)
        self._dispatch(slice_select(key), ("header", entry))
        self._retire()

    def release(self, slice_number, set_number, count):
        counts = self.counts[slice_number]
        counts[set_number] = max(0, counts[set_number] - (count & 0x3F))
        waiting = self.waiting[slice_number]
        while waiting and not self.holding(slice_number):
            self._run(slice_number, waiting.popleft())
        self._retire()

    # internals

    def _dispatch(self, slice_number, operation):
        if self.fatal or not (self.waiting[slice_number] or self.holding(slice_number)):
            self._run(slice_number, operation)
        else:
            self.waiting[slice_number].append(operation)

    def _divert(self, slice_number, set_number):
        counts = self.counts[slice_number]
        counts[set_number] += 1
        assert counts[set_number] < COUNT_LIMIT, "diversion count wrapped"

    def _run(self, slice_number, operation):
        kind, item = operation
        if kind == "post":
            self._run_posting(slice_number, item)
        else:
            self._run_header(slice_number, item)

    def _run_posting(self, slice_number, posting):
        set_number = set_index(posting.key, self.seeds[slice_number])
        postings = self.lists[slice_number][set_number]
        if self.fatal:
            record_kind = KIND_POSTING_ERROR
        elif self.counts[slice_number][set_number] != 0 or len(postings) >= LIST_LIMIT:
            record_kind = KIND_REFUSED
            self._divert(slice_number, set_number)
        else:
            record_kind = None
            postings.append(posting)
        self.postings_done = (self.postings_done + 1) % (1 << 32)
        if record_kind is not None:
            self.posting_records.append(
                encode_result(record_kind, slice_number, set_number, sequence=posting.sequence, handle=posting.handle)
            )

    def _run_header(self, slice_number, entry):
        data = entry["data"]
        key = data & MASK_80
        set_number = set_index(key, self.seeds[slice_number])
        fields = {
            "slice_number": slice_number,
            "set_number": set_number,
            "message_id": (data >> 80) & 0xFFFFFF,
            "length": (data >> 104) & 0xFFFFFF,
            "context": (key >> 64) & 0xFFFF,
        }
        postings = self.lists[slice_number][set_number]
        if self.fatal:
            entry["result"] = encode_result(KIND_ERROR, **fields)
            return
        for position, posting in enumerate(postings):
            if posting.key == key:
                del postings[position]
                kind = KIND_HIT if position < CACHED else KIND_OVERFLOW_HIT
                entry["result"] = encode_result(kind, sequence=posting.sequence, handle=posting.handle, **fields)
                return
        self._divert(slice_number, set_number)
        entry["result"] = encode_result(KIND_UNEXPECTED, **fields)

    def _retire(self):
        while self.pending_results and self.pending_results[0]["result"] is not None:
            self.header_results.append(self.pending_results.popleft()["result"])


# command line

def parse_number(text):
    return int(text, 0)


def parse_key(text):
    if ":" in text:
        context, source, tag = (parse_number(part) for part in text.split(":"))
        return make_key(context, source, tag)
    return parse_number(text) & MASK_80


def format_result(data):
    fields = decode_result(data)
    name = KIND_NAMES.get(fields["kind"], str(fields["kind"]))
    return (
        f"{data:032x} {name} slice={fields['slice']} set={fields['set']} message_id={fields['message_id']} "
        f"length={fields['length']} context={fields['context']:#x} sequence={fields['sequence']} "
        f"handle={fields['handle']:#x}"
    )


def run_script(lines, output):
    engine = Engine()
    printed_results = 0
    printed_records = 0
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        if command == "seeds":
            engine.write_seeds(parse_number(arguments[0]))
        elif command == "post":
            key = parse_key(arguments[0])
            engine.post(posting_data(key, parse_number(arguments[1]), parse_number(arguments[2])))
        elif command == "header":
            key = parse_key(arguments[0])
            engine.header(header_data(key, parse_number(arguments[1]), parse_number(arguments[2])))
        elif command == "release":
            engine.release(parse_number(arguments[0]), parse_number(arguments[1]), parse_number(arguments[2]))
        elif command == "bist":
            engine.run_bist()
        elif command == "axi_error":
            engine.axi_error()
        elif command == "place":
            key = parse_key(arguments[0])
            slice_number, set_number = engine.place(key)
            output.write(f"place slice={slice_number} set={set_number} fingerprint={fingerprint(key):#08x}\n")
        else:
            raise SystemExit(f"line {number}: unknown operation {command}")
        for data in engine.header_results[printed_results:]:
            output.write("result " + format_result(data) + "\n")
        printed_results = len(engine.header_results)
        for data in engine.posting_records[printed_records:]:
            output.write("record " + format_result(data) + "\n")
        printed_records = len(engine.posting_records)
    output.write(f"postings_accepted={engine.postings_accepted} postings_done={engine.postings_done}\n")
    return engine


def main():
    parser = argparse.ArgumentParser(
        description="Print the expected results of a list of operations, one a line: "
        "seeds VALUE | post KEY SEQUENCE HANDLE | header KEY MESSAGE_ID LENGTH | "
        "release SLICE SET COUNT | bist | axi_error | place KEY. "
        "A key is CONTEXT:SOURCE:TAG or one 80-bit number."
    )
    parser.add_argument("operations", nargs="?", help="file of operations (standard input when absent)")
    arguments = parser.parse_args()
    if arguments.operations:
        with open(arguments.operations, encoding="utf-8") as operations:
            run_script(operations.readlines(), sys.stdout)
    else:
        run_script(sys.stdin.readlines(), sys.stdout)


if __name__ == "__main__":
    main()
