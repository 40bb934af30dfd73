#!/usr/bin/env python3
import collections
import json
import re
import subprocess
import sys
from pathlib import Path

MOST_SLVT = 0.25
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def masters_of_database(path):
    """{master: instances}, read inside openroad -python."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return dict(collections.Counter(inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts()))


def masters_of_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    return dict(collections.Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)))


def masters(path):
    if not Path(path).is_file():
        sys.exit(f"vt_mix: there is no file {path}")
    if path.endswith(".v"):
        return masters_of_netlist(path)
    done = subprocess.run(["openroad", "-no_splash", "-exit", "-python", __file__, "--read", path],
                          capture_output=True, text=True, timeout=600)
    lines = [line for line in done.stdout.splitlines() if line.startswith("MASTERS ")]
    if done.returncode or not lines:
        sys.exit(f"vt_mix: openroad could not read {path}\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
    return json.loads(lines[-1][8:])


def main():
    if sys.argv[1:2] == ["--read"]:
        print("MASTERS " + json.dumps(masters_of_database(sys.argv[2])))
        return 0
    if len(sys.argv) != 2:
        sys.exit("usage: vt_mix.py NETLIST.v|DATABASE.odb")
    counts = collections.Counter()
    for name, count in masters(sys.argv[1]).items():
        match = FLAVOUR.search(name)
        if match and not PHYSICAL.match(name):
            counts[match[1]] += count
    cells = sum(counts.values())
    if not cells:
        sys.exit(f"vt_mix: {sys.argv[1]} holds no ASAP7 cell")
    share = counts["SL"] / cells
    mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
    good = share <= MOST_SLVT
    print(f"{'PASS' if good else 'FAIL'} vt_mix: {counts['SL']} of {cells} cells SLVT ({100 * share:.1f}%, at most {100 * MOST_SLVT:g}%); {mix}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
