#!/usr/bin/env python3
import json
import subprocess
import sys
from pathlib import Path

PITCH_UM = 50.0
LAYER = "M9"
NETS = ("VDD", "VSS")


def straps(path):
    """{net: [[x0, y0, x1, y1]]} of the M9 straps, read inside openroad -python."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    found = {}
    for name in NETS:
        net = block.findNet(name)
        boxes = []
        for wire in net.getSWires() if net is not None else []:
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == LAYER:
                    boxes.append([shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit])
        found[name] = boxes
    return found


def points(box):
    """Feed points on the strap's centre line, on a 50 um grid offset by half a pitch, one at least."""
    x0, y0, x1, y1 = box
    upright = y1 - y0 >= x1 - x0
    start, end = (y0, y1) if upright else (x0, x1)
    middle = round((x0 + x1) / 2 if upright else (y0 + y1) / 2, 3)
    places = []
    step = PITCH_UM * (int(start // PITCH_UM) - 1) + PITCH_UM / 2
    while step <= end:
        if step >= start:
            places.append(round(step, 3))
        step += PITCH_UM
    places = places or [round((start + end) / 2, 3)]
    return [[LAYER, middle, place] if upright else [LAYER, place, middle] for place in places]


def main():
    if sys.argv[1:2] == ["--read"]:
        print("STRAPS " + json.dumps(straps(sys.argv[2])))
        return 0
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py DATABASE OUTPUT.toml")
    database, output = sys.argv[1:]
    done = subprocess.run(["openroad", "-no_splash", "-exit", "-python", __file__, "--read", database],
                          capture_output=True, text=True, timeout=600)
    lines = [line for line in done.stdout.splitlines() if line.startswith("STRAPS ")]
    if done.returncode or not lines:
        sys.exit(f"power_sources: openroad could not read {database}\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
    found = json.loads(lines[-1][7:])
    text = [f"# written by scripts/power_sources.py from {database}: one feed point every {PITCH_UM:g} um along each {LAYER} strap,",
            "# where the NIC's bumps will stand", "[power.sources]"]
    for name in NETS:
        if not found[name]:
            sys.exit(f"power_sources: {name} has no {LAYER} strap in {database}")
        feeds = [point for box in sorted(found[name]) for point in points(box)]
        text.append(f"{name} = [")
        text += [f'  ["{layer}", {x:g}, {y:g}],' for layer, x, y in feeds]
        text.append("]")
    Path(output).write_text("\n".join(text) + "\n")
    print(f"power_sources: {sum(len(points(box)) for name in NETS for box in found[name])} feed points in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
