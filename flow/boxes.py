import os

from openroad import Design, Tech

out = os.environ["LEVEL_DIR"]
stage = os.environ.get("IMAGE_STAGE", "place")
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/{stage}.odb")
block = design.getBlock()


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("TAPCELL", "FILL", "DECAP")):
        return None
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


with open(f"{out}/images/{stage}.boxes", "w") as boxes:
    die = block.getDieArea()
    boxes.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for inst in block.getInsts():
        name = kind(inst.getMaster())
        if name:
            box = inst.getBBox()
            boxes.write(f"{name} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in port.getBPins():
            for box in pin.getBoxes():
                boxes.write(f"pin {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
