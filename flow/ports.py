import re

import odb

FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def other_pins(net, pin):
    return [other for other in net.getITerms() if other.getInst() != pin.getInst()] if net else []


def driver(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def through_buffer(pin):
    # the output net of a buffer or inverter on the port
    inst = pin.getInst()
    for output in inst.getITerms():
        if output.isOutputSignal():
            return output.getNet()
    return None


def port_registers(block):
    # flops whose data input comes from an input port, or whose output reaches an output port, through buffers,
    # inverters and at most one small gate (a synchronous reset or a valid qualifier)
    found = {}
    for port in block.getBTerms():
        net = port.getNet()
        if net is None or port.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if port.getName().startswith("scan_") or port.getName() in ("clk", "rst_n"):
            continue
        if port.getIoType() == "INPUT":
            nets = [(net, 0)]
            while nets:
                current, gates = nets.pop()
                for pin in current.getITerms():
                    inst = pin.getInst()
                    master = inst.getMaster().getName()
                    if not pin.isInputSignal():
                        continue
                    if FLOP.match(master):
                        if pin.getMTerm().getName() == "D":
                            found.setdefault(inst.getName(), (inst, port))
                        continue
                    small = not BUFFER.match(master)
                    if small and (gates or len(current.getITerms()) > 4):
                        continue
                    output = through_buffer(pin)
                    if output is not None and len(nets) < 64:
                        nets.append((output, gates + small))
        else:
            source = driver(net)
            for _ in range(6):
                if source is None or not BUFFER.match(source.getInst().getMaster().getName()):
                    break
                inputs = [pin for pin in source.getInst().getITerms() if pin.isInputSignal() and pin.getNet()]
                source = driver(inputs[0].getNet()) if inputs else None
            if source and FLOP.match(source.getInst().getMaster().getName()):
                found.setdefault(source.getInst().getName(), (source.getInst(), port))
    return list(found.values())


def port_side(block, port):
    die = block.getDieArea()
    box = port.getBPins()[0].getBoxes()[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get), x, y


def keep_near_pins(block, depth_um, channel_box):
    # each edge gets an inclusive region along it; the north pins sit above the central channel, so theirs is the top
    # of that channel. registers start at their pin's place, and detailed placement legalizes them inside the region
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    depth = int(depth_um * dbu)
    strips = {
        "west": (core.xMin(), core.yMin(), core.xMin() + depth, core.yMax()),
        "east": (core.xMax() - depth, core.yMin(), core.xMax(), core.yMax()),
        "north": (channel_box[0], core.yMax() - 2 * depth, channel_box[1], core.yMax()),
        "south": (channel_box[0], core.yMin(), channel_box[1], core.yMin() + 2 * depth),
    }
    counts = {}
    regions = {}
    for inst, port in port_registers(block):
        side, x, y = port_side(block, port)
        if side not in regions:
            region = odb.dbRegion_create(block, f"{side}_port_registers")
            region.setRegionType("INCLUSIVE")
            odb.dbBox_create(region, *strips[side])
            regions[side] = (region, odb.dbGroup_create(region, f"{side}_port_registers"))
        regions[side][1].addInst(inst)
        x0, y0, x1, y1 = strips[side]
        inst.setLocation(int(min(max(x, x0), x1 - inst.getMaster().getWidth())),
                         int(min(max(y, y0), y1 - inst.getMaster().getHeight())))
        counts[side] = counts.get(side, 0) + 1
    return counts
