import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan

out = os.environ["LEVEL_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/place_global.odb")
block = design.getBlock()

# chains by location after global placement, bands of four rows
lengths = scan.stitch(block, int(os.environ["SCAN_CHAINS"]), int(os.environ["SCAN_FIRST_BIT"]),
                      band=4 * 0.27 * block.getDbUnitsPerMicron())
with open(f"{out}/reports/scan_chains.txt", "w") as report:
    for bit, length, first, last in lengths:
        line = f"scan_in[{bit}] -> scan_out[{bit}] {length} flops, {first} .. {last}"
        report.write(line + "\n")
        print("stitch:", line)
    shortest = min(length for _, length, _, _ in lengths)
    longest = max(length for _, length, _, _ in lengths)
    report.write(f"shortest {shortest} longest {longest}\n")

design.writeDb(f"{out}/place_stitched.odb")
