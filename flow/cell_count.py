#!/usr/bin/env python3
import re
import sys
from collections import Counter

netlist, report = sys.argv[1], sys.argv[2]
text = open(netlist).read()
cells = Counter()
for master in re.findall(r"^\s+([A-Za-z_][\w$]*)\s+\\?[^\s(]+\s*\(", text, re.M):
    if master not in ("module", "input", "output", "wire", "inout", "assign"):
        cells[master] += 1

flavour = Counter()
kind = Counter()
for master, count in cells.items():
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    flavour[match.group(1) + "VT" if match else "macro"] += count
    if master.startswith(("DFF", "SDF")):
        kind["flops"] += count
    elif master.startswith(("TIE", "TAP", "FILL", "DECAP")):
        kind["physical"] += count
    elif master.startswith("ICG"):
        kind["clock gates"] += count
    elif master.startswith(("BUF", "HB")):
        kind["buffers"] += count
    elif not match:
        kind["macros"] += count
    else:
        kind["logic"] += count

standard = sum(v for k, v in flavour.items() if k != "macro")
lines = [f"cells {sum(cells.values())}", f"standard cells {standard}"]
lines += [f"{k} {v}" for k, v in sorted(kind.items())]
for name in ("LVT", "RVT", "SLVT"):
    share = 100.0 * flavour[name] / standard if standard else 0.0
    lines.append(f"{name} {flavour[name]} ({share:.1f}%)")
lines += [f"  {m} {c}" for m, c in cells.most_common()]
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines[:12]))
