#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

TARGETS = {
    "rmc_slice": {"utilization": 0.54, "aspect": 1.5, "top_layer": "M6", "chains": 4},
    "nikau_rmc": {"utilization": 0.52, "aspect": 2.0, "top_layer": "M7", "chains": 7, "channel_um": 12.0},
}
UTILIZATION_SLACK = 0.015
ASPECT_SLACK = 0.02
CHAIN_SPREAD = 0.10
EDGE_UM = 0.5
BACK_EDGE_UM = 5.0
CLOCK_PIN_SHARE = 0.05
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# top pins by edge
SIDES = [
    (r"(rx|post|dma)_\w+|rst_n", "west"),
    (r"m_axi_\w+", "east"),
    (r"s_axil_\w+|lite_phase|clk", "north"),
    (r"scan_\w+", "south"),
]


def read_layout(path):
    """Facts of one database, read inside openroad -python."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "cells": [], "macros": [], "pins": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                 "box": box(inst.getBBox()), "placed": inst.getPlacementStatus() != "NONE",
                 "area": master.getWidth() * master.getHeight() / unit ** 2}
        if master.isBlock():
            facts["macros"].append(entry)
        else:
            entry["physical"] = all(term.getSigType() in ("POWER", "GROUND") for term in master.getMTerms())
            facts["cells"].append(entry)
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [[pin_box.getTechLayer().getName(), *box(pin_box)] for pin in term.getBPins() for pin_box in pin.getBoxes()]
        facts["pins"][term.getName()] = shapes
    facts["wire_layers"] = sorted({wire_layer(net) for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")} - {None})
    facts["chains"] = chains(block)
    return facts


def wire_layer(net):
    """The highest routing layer of a routed net's wire, if it has one."""
    wire = net.getWire()
    if wire is None:
        return None
    import odb

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    highest = None
    while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            name = decoder.getLayer().getName()
            if highest is None or LAYERS.index(name) > LAYERS.index(highest):
                highest = name
    return highest


def chains(block):
    """{scan_in bit: [flops, end]} traced through buffers, inverters and hardened blocks."""
    passing = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7")
    found = {}
    for term in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", term.getName())
        if not match or term.getNet() is None:
            continue
        net, flops, end, seen = term.getNet(), 0, "open", set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            following, ends = successors(net, passing)
            if len(following) + len(ends) != 1:
                end = f"{len(following) + len(ends)} successors after {net.getName()}"
                break
            if ends:
                end = ends[0]
                break
            inst, pin = following[0]
            if inst.getMaster().isBlock():
                end = f"{inst.getName()}/{pin}"
                out = inst.findITerm(pin.replace("scan_in", "scan_out"))
                net = out.getNet() if out is not None else None
                found.setdefault("blocks", {})[match[1]] = pin
                continue
            flops += 1
            out = inst.findITerm("QN") or inst.findITerm("Q")
            net = out.getNet() if out is not None else None
        found[match[1]] = [flops, end]
    return found


def successors(net, passing):
    """The scan inputs and output ports that a net reaches through buffers and inverters."""
    following, ends, waiting = [], [], [net]
    while waiting:
        current = waiting.pop()
        for term in current.getBTerms():
            if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
                ends.append(term.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, name = iterm.getInst(), iterm.getMTerm().getName()
            if inst.getMaster().isBlock() and name.startswith("scan_in"):
                following.append((inst, name))
            elif name == "SI":
                following.append((inst, name))
            elif passing.match(inst.getMaster().getName()):
                out = next((one for one in inst.getITerms() if one.isOutputSignal()), None)
                if out is not None and out.getNet() is not None:
                    waiting.append(out.getNet())
    return following, ends


def settings_of(path, level):
    """KEY=VALUE words of the level's settings in the flow's make file."""
    text = Path(path).read_text()
    match = re.search(rf"^{level}_SETTINGS\s*:?=((?:.*\\\n)*.*)$", text, re.M)
    if not match:
        raise SystemExit(f"check_targets: {path} has no {level}_SETTINGS")
    words = shlex.split(match[1].replace("\\\n", " "))
    return dict(word.split("=", 1) for word in words if "=" in word)


def layout(path):
    """Runs this script inside openroad on the database and returns its facts."""
    if not Path(path).is_file():
        raise SystemExit(f"check_targets: there is no database {path}")
    command = ["openroad", "-no_splash", "-exit", "-python", __file__, "--read", path]
    done = subprocess.run(command, capture_output=True, text=True, timeout=900)
    lines = [line for line in done.stdout.splitlines() if line.startswith("FACTS ")]
    if done.returncode or not lines:
        sys.stderr.write(done.stdout[-2000:] + done.stderr[-2000:])
        raise SystemExit(f"check_targets: openroad could not read {path}")
    return json.loads(lines[-1][6:])


class Verdict:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        self.passed += bool(good)
        self.failed += not good


def width(box):
    return box[2] - box[0]


def height(box):
    return box[3] - box[1]


def overlap(one, other):
    return min(one[2], other[2]) > max(one[0], other[0]) and min(one[3], other[3]) > max(one[1], other[1])


def side_of(shapes, die):
    sides = set()
    for _, x0, y0, x1, y1 in shapes:
        sides |= {side for side, near in (("west", x0 - die[0]), ("east", die[2] - x1), ("south", y0 - die[1]), ("north", die[3] - y1))
                  if abs(near) <= EDGE_UM}
    return sides


def check_clock_pin(verdict, placed):
    die = placed["die"]
    shapes = placed["pins"].get("clk", [])
    if not shapes:
        return verdict.item("pins/clk_middle", False, "no clk pin")
    x = (shapes[0][1] + shapes[0][3]) / 2
    off = abs(x - (die[0] + die[2]) / 2) / width(die)
    verdict.item("pins/clk_middle", off <= CLOCK_PIN_SHARE, f"clk {100 * off:.1f}% of the width from the edge's middle, at most {100 * CLOCK_PIN_SHARE:g}%")


def check_settings(verdict, level, settings, target):
    utilization = float(settings.get("CORE_UTILIZATION", "nan"))
    verdict.item("settings/utilization", abs(utilization - target["utilization"]) < 1e-6,
                 f"CORE_UTILIZATION {utilization:g}, target {target['utilization']:g}")
    aspect = float(settings.get("CORE_ASPECT", "nan"))
    verdict.item("settings/aspect", abs(aspect - target["aspect"]) < 1e-6, f"CORE_ASPECT {aspect:g}, target {target['aspect']:g}")
    verdict.item("settings/top_layer", settings.get("MAX_ROUTING_LAYER") == target["top_layer"],
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, target {target['top_layer']}")
    verdict.item("settings/chains", settings.get("SCAN_CHAINS") == str(target["chains"]),
                 f"SCAN_CHAINS {settings.get('SCAN_CHAINS')}, target {target['chains']}")
    halo = float(settings.get("MACRO_HALO", "0"))
    verdict.item("settings/keep_out", halo > 0, f"MACRO_HALO {halo:g} um")
    if level == "nikau_rmc":
        channel = float(settings.get("SLICE_CHANNEL", "nan"))
        verdict.item("settings/channel", channel <= target["channel_um"], f"SLICE_CHANNEL {channel:g} um, at most {target['channel_um']:g}")


def check_outline(verdict, start, placed, target):
    core = start["core"]
    used = sum(cell["area"] for cell in start["cells"] if not cell["physical"]) + sum(macro["area"] for macro in start["macros"])
    share = used / (width(core) * height(core))
    verdict.item("outline/utilization", abs(share - target["utilization"]) <= UTILIZATION_SLACK,
                 f"{100 * share:.1f}% of the core at the floorplan, target {100 * target['utilization']:g}%")
    for name, facts in (("floorplan", start), ("placed", placed)):
        ratio = width(facts["core"]) / height(facts["core"])
        verdict.item(f"outline/aspect/{name}", abs(ratio / target["aspect"] - 1) <= ASPECT_SLACK,
                     f"core {width(facts['core']):.1f} x {height(facts['core']):.1f} um, {ratio:.3f} to 1, target {target['aspect']:g}")
    verdict.item("outline/same", start["die"] == placed["die"] and start["core"] == placed["core"], "die and core unchanged since the floorplan")


def check_placement(verdict, placed, halo):
    unplaced = [cell["name"] for cell in placed["cells"] + placed["macros"] if not cell["placed"]]
    verdict.item("placement/placed", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")
    crowded = []
    for macro in placed["macros"]:
        ring = [macro["box"][0] - halo, macro["box"][1] - halo, macro["box"][2] + halo, macro["box"][3] + halo]
        crowded += [f"{cell['name']} near {macro['name']}" for cell in placed["cells"] if overlap(cell["box"], ring)]
    verdict.item("placement/keep_out", not crowded, f"{len(crowded)} cells within {halo:g} um of a macro {crowded[:3]}")


def check_layers(verdict, placed, target):
    allowed = LAYERS[:LAYERS.index(target["top_layer"]) + 1]
    high = sorted({f"{name} on {shape[0]}" for name, shapes in placed["pins"].items() for shape in shapes if shape[0] not in allowed})
    verdict.item("layers/pins", not high, f"{len(high)} pins above {target['top_layer']} {high[:3]}")
    wires = [layer for layer in placed["wire_layers"] if layer not in allowed]
    verdict.item("layers/wires", not wires, f"signal wires on {wires or 'no layer'} above {target['top_layer']}")


def check_chains(verdict, traced, bits, count, extra=None, group="chains"):
    lengths = {}
    for bit in bits:
        flops, end = traced.get(str(bit), [0, "no scan_in port"])
        flops += (extra or {}).get(str(bit), 0)
        good = end == f"scan_out[{bit}]" and (flops > 0 or extra is not None)
        verdict.item(f"chains/{bit}", good, f"scan_in[{bit}] to {end} through {flops} flops")
        lengths[bit] = flops
    verdict.item(f"{group}/count", len(lengths) == count, f"{len(lengths)} chains, target {count}")
    if lengths and min(lengths.values()) > 0:
        spread = max(lengths.values()) / min(lengths.values()) - 1
        verdict.item(f"{group}/balance", spread <= CHAIN_SPREAD + 1e-9, f"{min(lengths.values())} to {max(lengths.values())} flops, "
                     f"{100 * spread:.1f}% apart, at most {100 * CHAIN_SPREAD:g}%")
    return lengths


def check_slice(verdict, placed):
    pins = {name: side_of(shapes, placed["die"]) for name, shapes in placed["pins"].items()}
    off = sorted(name for name, sides in pins.items() if sides != {"south"})
    verdict.item("pins/spine_edge", pins and not off, f"{len(pins) - len(off)} of {len(pins)} pins on the south edge {off[:3]}")

    # tag RAM in the middle, data RAMs in facing pairs: MY on the west with pins east, R0 on the east with pins west
    rams = sorted(placed["macros"], key=lambda macro: macro["box"][0])
    orients = [ram["orient"] for ram in rams]
    verdict.item("macros/count", len(rams) == 5, f"{len(rams)} RAMs, 5 planned")
    if len(rams) == 5:
        data = [orients[i] for i in (0, 1, 3, 4)]
        verdict.item("macros/pairs", data == ["MY", "R0", "MY", "R0"], f"data RAM orientations west to east {data}, planned MY R0 MY R0")
        tag = [ram["name"] for ram in rams if "tag" in ram["name"]]
        verdict.item("macros/tag_middle", not tag or tag == [rams[2]["name"]], f"tag RAM {tag or '(not named)'}, middle {rams[2]['name']}")
        back = max(placed["core"][3] - ram["box"][3] for ram in rams)
        verdict.item("macros/back_edge", back <= BACK_EDGE_UM, f"RAM tops within {back:.1f} um of the core's north edge, at most {BACK_EDGE_UM:g}")


def check_top(verdict, placed, target):
    pins = {name: side_of(shapes, placed["die"]) for name, shapes in placed["pins"].items()}
    loose = sorted(name for name in pins if not any(re.fullmatch(rf"(?:{pattern})(\[\d+\])?", name) for pattern, _ in SIDES))
    verdict.item("pins/planned", not loose, f"{len(loose)} pins with no planned edge {loose[:3]}")
    for pattern, side in SIDES:
        named = {name: sides for name, sides in pins.items() if re.fullmatch(rf"(?:{pattern})(\[\d+\])?", name)}
        off = sorted(name for name, sides in named.items() if sides != {side})
        verdict.item(f"pins/{side}", named and not off, f"{len(named) - len(off)} of {len(named)} on the {side} edge {off[:3]}")
    slices = sorted((macro for macro in placed["macros"] if macro["master"] == "rmc_slice"), key=lambda macro: macro["box"][1])
    verdict.item("slices/count", len(slices) == 4, f"{len(slices)} slices, 4 planned")
    if len(slices) != 4:
        return
    south, north = sorted(slices[:2], key=lambda one: one["box"][0]), sorted(slices[2:], key=lambda one: one["box"][0])
    verdict.item("slices/orient", [one["orient"] for one in north] == ["R0", "R0"] and [one["orient"] for one in south] == ["MX", "MX"],
                 f"north {[one['orient'] for one in north]}, south {[one['orient'] for one in south]}, planned R0 and MX")
    for row, pair in (("north", north), ("south", south)):
        channel = pair[1]["box"][0] - pair[0]["box"][2]
        verdict.item(f"slices/channel/{row}", 0 < channel <= target["channel_um"], f"{channel:.2f} um between the {row} slices, at most {target['channel_um']:g}")


def check_scan(verdict, args, placed, settings, target):
    first = int(settings.get("SCAN_FIRST_BIT", "0"))
    lengths = check_chains(verdict, placed["chains"], range(first, first + target["chains"]), target["chains"])
    if args.level == "rmc_slice":
        return

    # slice chains pass through the top, so their lengths come from the slice's database
    inner = layout(args.slice)["chains"] if args.slice else {}
    through = {bit: inner.get(re.sub(r"\D", "", pin), [0])[0] for bit, pin in placed["chains"].get("blocks", {}).items()}
    slice_lengths = check_chains(verdict, placed["chains"], range(first), first, through, "chains/slices")
    every = list(lengths.values()) + list(slice_lengths.values())
    if not args.slice:
        verdict.item("chains/assembled", False, "no --slice database, so the chains through the slices were not measured")
    elif every and min(every) > 0:
        spread = max(every) / min(every) - 1
        verdict.item("chains/assembled", spread <= CHAIN_SPREAD + 1e-9, f"all {len(every)} chains {min(every)} to {max(every)} flops, "
                     f"{100 * spread:.1f}% apart, at most {100 * CHAIN_SPREAD:g}%")


def main():
    if sys.argv[1:2] == ["--read"]:
        print("FACTS " + json.dumps(read_layout(sys.argv[2])))
        return 0
    parser = argparse.ArgumentParser(description="floorplan and scan targets of one level")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--settings", required=True, help="the flow's make file with LEVEL_SETTINGS")
    parser.add_argument("--floorplan", required=True, help="database at the start of placement")
    parser.add_argument("--placed", help="database after placement and scan stitching; without it only the floorplan is judged")
    parser.add_argument("--slice", help="the slice's placed database, for the lengths of the chains through it")
    args = parser.parse_args()

    target, verdict = TARGETS[args.level], Verdict()
    settings = settings_of(args.settings, args.level)
    start = layout(args.floorplan)
    placed = layout(args.placed) if args.placed else start
    check_settings(verdict, args.level, settings, target)
    check_outline(verdict, start, placed, target)
    check_layers(verdict, placed, target)
    check_clock_pin(verdict, placed)
    if args.level == "rmc_slice":
        check_slice(verdict, placed)
    else:
        check_top(verdict, placed, target)
    if not args.placed:
        print("note: placement, keep-outs and chains are judged on a placed database (--placed)")
    else:
        check_placement(verdict, placed, float(settings.get("MACRO_HALO", "0")))
        check_scan(verdict, args, placed, settings, target)
    print(f"{verdict.passed} passed, {verdict.failed} failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
