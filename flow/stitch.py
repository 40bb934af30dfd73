import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ports
import scan

out = os.environ["LEVEL_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/place_global.odb")
block = design.getBlock()

# one chain for each scan_in bit from the level's first own bit up, so the port list sets the count
first = int(os.environ["SCAN_FIRST_BIT"])
bits = sorted(int(bit) for bit in re.findall(r"^scan_in\[(\d+)\]$", "\n".join(p.getName() for p in block.getBTerms()), re.M))
own = [bit for bit in bits if bit >= first]
if not own or own != list(range(first, first + len(own))):
    raise SystemExit(f"stitch: scan_in bits {bits} leave no run of own chains from bit {first}")

# chains by location after global placement, bands of four rows
lengths = scan.stitch(block, len(own), first, band=4 * 0.27 * block.getDbUnitsPerMicron())
with open(f"{out}/reports/scan_chains.txt", "w") as report:
    for bit, length, first, last in lengths:
        line = f"scan_in[{bit}] -> scan_out[{bit}] {length} flops, {first} .. {last}"
        report.write(line + "\n")
        print("stitch:", line)
    shortest = min(length for _, length, _, _ in lengths)
    longest = max(length for _, length, _, _ in lengths)
    report.write(f"shortest {shortest} longest {longest}\n")

# port registers next to their pins
if os.environ.get("PORT_STRIP_UM"):
    dbu = block.getDbUnitsPerMicron()
    halo = int(float(os.environ["MACRO_HALO"]) * dbu)
    blocks = sorted((i for i in block.getInsts() if i.getMaster().getName() in os.environ["BLACKBOXES"].split()),
                    key=lambda inst: (-inst.getBBox().yMin(), inst.getBBox().xMin()))
    channel = (blocks[0].getBBox().xMax() + halo, blocks[1].getBBox().xMin() - halo)
    counts = ports.keep_near_pins(block, float(os.environ["PORT_STRIP_UM"]), channel)
    print("stitch: port registers by edge", counts)

design.writeDb(f"{out}/place_stitched.odb")
