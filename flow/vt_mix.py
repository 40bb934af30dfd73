import os
import re
from collections import Counter

from openroad import Design, Tech

out = os.environ["LEVEL_DIR"]
stage = os.environ.get("VT_STAGE", "place")
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/{stage}.odb")
flavours = Counter()
for inst in design.getBlock().getInsts():
    name = inst.getMaster().getName()
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if match and not name.startswith(("TAPCELL", "FILL", "DECAP")):
        flavours[match.group(1) + "VT"] += 1
total = sum(flavours.values())
with open(f"{out}/reports/{stage}_vt.txt", "w") as report:
    report.write(f"standard cells {total}\n")
    for name in ("LVT", "RVT", "SLVT"):
        report.write(f"{name} {flavours[name]} ({100.0 * flavours[name] / total:.1f}%)\n")
print(open(f"{out}/reports/{stage}_vt.txt").read())
