import os
import re

import odb
from openroad import Design, Tech

# registers whose data input is a scan input of a lower level's chain (a port bit below SCAN_FIRST_BIT) become the
# first element of that chain: the stitch by location (flow/stitch.py) has put them into the level's own chains, so
# each is taken out of its chain, whose neighbours are joined, and its scan input joins its data input. the chain it
# leaves is one flop shorter, and the lower level's chain one longer.
# registers whose output is a scan output port below SCAN_FIRST_BIT, and whose data input comes from a lower level's
# scan output, become the last element of that chain in the same way.
out = os.environ["LEVEL_DIR"]
first = int(os.environ["SCAN_FIRST_BIT"])
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/place_stitched.odb")
block = design.getBlock()


def source_port(net):
    # the input port that drives a net through buffers and inverters, or None
    for _ in range(8):
        if net is None:
            return None
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


heads = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    data = inst.findITerm("D").getNet()
    match = re.match(r"^scan_in\[(\d+)\]$", source_port(data) or "")
    if match and int(match.group(1)) < first:
        heads.append((int(match.group(1)), inst))

lines = []
for bit, inst in sorted(heads, key=lambda item: item[0]):
    scan_in = inst.findITerm("SI")
    before = scan_in.getNet()
    after = inst.findITerm("QN").getNet()
    if before is None or after is None:
        raise SystemExit(f"scan_heads: {inst.getName()} is in no chain")
    # the next element of the chain: the one scan input or scan output port on the output net
    nexts = [pin for pin in after.getITerms() if pin.getMTerm().getName() == "SI"
             and pin.getInst().getMaster().getName().startswith("SDFH")]
    ports = [port for port in after.getBTerms() if re.match(r"^scan_out\[\d+\]$", port.getName())]
    if len(nexts) + len(ports) != 1:
        raise SystemExit(f"scan_heads: {inst.getName()} drives {len(nexts)} scan inputs and {len(ports)} scan outputs")
    if nexts:
        nexts[0].connect(before)
        successor = nexts[0].getInst().getName()
    else:
        ports[0].disconnect()
        ports[0].connect(before)
        successor = ports[0].getName()
    scan_in.connect(inst.findITerm("D").getNet())
    lines.append(f"head of scan_in[{bit}]: {inst.getName()}, out of the chain between {before.getName()} and {successor}")


def chain_end(port):
    # a scan output port of the level's own chains, which the stitch joins to the last flop of a chain
    match = re.match(r"^scan_out\[(\d+)\]$", port.getName())
    return match is not None and int(match.group(1)) >= first


def sink_port(net):
    # the output port that a net drives through buffers and inverters, or None; a chain's own end is not one
    for _ in range(8):
        if net is None:
            return None
        ports = [port for port in net.getBTerms() if port.getIoType() == "OUTPUT" and not chain_end(port)]
        if ports:
            return ports[0].getName()
        loads = [pin for pin in net.getITerms() if pin.isInputSignal()
                 and pin.getInst().getMaster().getName().startswith(("BUF", "INV", "HB"))]
        if len(loads) != 1:
            return None
        net = loads[0].getInst().findITerm("Y").getNet()
    return None


def source_block_pin(net):
    # the hardened block's output pin that drives a net through buffers and inverters, or None
    blocks = os.environ["BLACKBOXES"].split()
    for _ in range(8):
        if net is None:
            return None
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return None
        cell = drivers[0].getInst()
        if cell.getMaster().getName() in blocks:
            return f"{cell.getName()}/{drivers[0].getMTerm().getName()}"
        if not cell.getMaster().getName().startswith(("BUF", "INV", "HB")):
            return None
        net = cell.findITerm("A").getNet()
    return None


tails = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    match = re.match(r"^scan_out\[(\d+)\]$", sink_port(inst.findITerm("QN").getNet()) or "")
    if match and int(match.group(1)) < first:
        source = source_block_pin(inst.findITerm("D").getNet())
        if source is None or not re.search(r"/scan_out\[\d+\]$", source):
            raise SystemExit(f"scan_heads: {inst.getName()} drives scan_out[{match.group(1)}] but its data comes from "
                             f"{source}, not a block's scan output")
        tails.append((int(match.group(1)), inst, source))

for bit, inst, source in sorted(tails, key=lambda item: item[0]):
    scan_in = inst.findITerm("SI")
    before = scan_in.getNet()
    after = inst.findITerm("QN").getNet()
    if before is None or after is None:
        raise SystemExit(f"scan_heads: {inst.getName()} is in no chain")
    # the next element of the level's chain: one scan input, or the chain's own scan output port (a bit from first up)
    nexts = [pin for pin in after.getITerms() if pin.getMTerm().getName() == "SI"
             and pin.getInst().getMaster().getName().startswith("SDFH")]
    ports = [port for port in after.getBTerms() if chain_end(port)]
    if len(nexts) + len(ports) != 1:
        raise SystemExit(f"scan_heads: {inst.getName()} drives {len(nexts)} scan inputs and {len(ports)} chain ends")
    if nexts:
        nexts[0].connect(before)
        successor = nexts[0].getInst().getName()
    else:
        ports[0].disconnect()
        ports[0].connect(before)
        successor = ports[0].getName()
    scan_in.connect(inst.findITerm("D").getNet())
    lines.append(f"tail of scan_out[{bit}]: {inst.getName()} after {source}, out of the chain between "
                 f"{before.getName()} and {successor}")


# each head register goes next to its port, as every port's register does: the buffers that global placement put on
# the way from the port's buffer to the register are removed, and the register is moved to the core's edge beside the
# pin; detailed placement legalizes it and buffers the register's output to the slice
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def port_of(bit):
    port = block.findBTerm(f"scan_in[{bit}]")
    if port is None or not port.getBPins():
        raise SystemExit(f"scan_heads: port scan_in[{bit}] has no pin")
    return port


def strip_buffers(inst):
    # walk back from the register's data input over single-load buffers that the placer added, keeping the port's
    # own buffer, whose input net holds the port
    removed = 0
    while True:
        net = inst.findITerm("D").getNet()
        loads = [pin for pin in net.getITerms() if pin.isInputSignal()]
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if net.getBTerms() or len(drivers) != 1 or any(pin.getInst() != inst for pin in loads):
            return removed
        buffer = drivers[0].getInst()
        if not buffer.getMaster().getName().startswith("BUF"):
            return removed
        upstream = buffer.findITerm("A").getNet()
        if upstream is None or upstream.getBTerms():
            return removed
        for pin in loads:
            pin.connect(upstream)
        odb.dbInst_destroy(buffer)
        odb.dbNet_destroy(net)
        removed += 1


for bit, inst in sorted(heads, key=lambda item: item[0]):
    removed = strip_buffers(inst)
    pin = port_of(bit).getBPins()[0].getBBox()
    master = inst.getMaster()
    x = (pin.xMin() + pin.xMax()) // 2 - master.getWidth() // 2
    y = (pin.yMin() + pin.yMax()) // 2 - master.getHeight() // 2
    x = min(max(x, core.xMin()), core.xMax() - master.getWidth())
    y = min(max(y, core.yMin()), core.yMax() - master.getHeight())
    box = inst.getBBox()
    moved = (abs(box.xMin() - x) + abs(box.yMin() - y)) / dbu
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    lines.append(f"head of scan_in[{bit}]: {inst.getName()} moved {moved:.1f} um to its pin, buffers removed: {removed}")

def gather_output_path(inst, x, y):
    # walk on from the register's output to its port: single-load buffers that the placer added are removed, and the
    # inverters and the port's own buffer (whose output net holds the port) are moved beside the pin with the
    # register, since an inverter left where global placement put the register took the path back across the die
    removed = 0
    moved = 0
    net = inst.findITerm("QN").getNet()
    for _ in range(16):
        loads = [pin for pin in net.getITerms() if pin.isInputSignal()]
        if net.getBTerms() or len(loads) != 1:
            break
        cell = loads[0].getInst()
        name = cell.getMaster().getName()
        if not name.startswith(("BUF", "INV")):
            break
        downstream = cell.findITerm("Y").getNet()
        if downstream is None:
            break
        if name.startswith("BUF") and not downstream.getBTerms():
            following = [pin for pin in downstream.getITerms() if pin.isInputSignal()]
            odb.dbInst_destroy(cell)
            for pin in following:
                pin.connect(net)
            odb.dbNet_destroy(downstream)
            removed += 1
            continue
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
        moved += 1
        net = downstream
    return removed, moved


def out_port_of(bit):
    port = block.findBTerm(f"scan_out[{bit}]")
    if port is None or not port.getBPins():
        raise SystemExit(f"scan_heads: port scan_out[{bit}] has no pin")
    return port


for bit, inst, _ in sorted(tails, key=lambda item: item[0]):
    pin = out_port_of(bit).getBPins()[0].getBBox()
    master = inst.getMaster()
    x = (pin.xMin() + pin.xMax()) // 2 - master.getWidth() // 2
    y = (pin.yMin() + pin.yMax()) // 2 - master.getHeight() // 2
    x = min(max(x, core.xMin()), core.xMax() - master.getWidth())
    y = min(max(y, core.yMin()), core.yMax() - master.getHeight())
    box = inst.getBBox()
    moved = (abs(box.xMin() - x) + abs(box.yMin() - y)) / dbu
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    removed, beside = gather_output_path(inst, x, y)
    lines.append(f"tail of scan_out[{bit}]: {inst.getName()} moved {moved:.1f} um to its pin, buffers removed: {removed}, "
                 f"cells moved beside it: {beside}")

found_tails = sorted(bit for bit, _, _ in tails)
if found_tails != (sorted(range(first)) if first else []):
    raise SystemExit(f"scan_heads: tail registers on scan_out bits {found_tails}, expected {sorted(range(first))}")

expected = sorted(range(first)) if first else []
found = sorted(bit for bit, _ in heads)
if found != expected:
    raise SystemExit(f"scan_heads: head registers on scan_in bits {found}, expected {expected}")
with open(f"{out}/reports/scan_chains.txt", "a") as report:
    for line in lines:
        report.write(line + "\n")
        print("scan_heads:", line)
design.writeDb(f"{out}/place_stitched.odb")
