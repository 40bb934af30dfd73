import re

import odb

FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx[1234]_ASAP7_75t_(L|R|SL)$")


def port_net(block, name):
    port = block.findBTerm(name)
    if port is None:
        raise SystemExit(f"scan: port {name} not found")
    net = port.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        port.connect(net)
    return net


def swap_flops(block):
    # swap every flop for its scan twin, scan enable on the scan_en port
    db = block.getDb()
    enable = port_net(block, "scan_en")
    swapped = 0
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if match is None:
            continue
        twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if twin is None:
            raise SystemExit(f"scan: no scan twin for {inst.getName()}")
        # the twin has more pins, so odb cannot swap the master in place
        name = inst.getName()
        nets = {pin.getMTerm().getName(): pin.getNet() for pin in inst.getITerms()}
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, twin, name)
        for pin_name, net in nets.items():
            if net is not None:
                flop.findITerm(pin_name).connect(net)
        flop.findITerm("SE").connect(enable)
        swapped += 1
    left = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
    if left:
        raise SystemExit(f"scan: {len(left)} flops or latches without a scan twin, first {left[0]}")
    return swapped


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def serpentine(flops, band, upward):
    # order flops in bands of the given height, alternating direction in x
    rows = {}
    for inst in flops:
        x, y = centre(inst)
        rows.setdefault(int(y // band), []).append((x, inst))
    order = []
    for number, key in enumerate(sorted(rows, reverse=not upward)):
        row = sorted(rows[key], key=lambda item: item[0], reverse=bool(number % 2))
        order += [inst for _, inst in row]
    return order


def output_net(block, inst):
    pin = inst.findITerm("QN")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
        pin.connect(net)
    return net


def free_port(block, port):
    # detach an output port from its tie-off and remove the cells that only fed it
    net = port.getNet()
    if net is None:
        return
    port.disconnect()
    while net is not None and len(net.getITerms()) <= 1 and len(net.getBTerms()) == 0:
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        odb.dbNet_destroy(net)
        if not drivers:
            return
        cell = drivers[0].getInst()
        inputs = [pin.getNet() for pin in cell.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
        odb.dbInst_destroy(cell)
        net = inputs[0] if len(inputs) == 1 else None


def stitch(block, chains, first_bit, band):
    # split the scan flops into balanced chains by location, each running away from the scan pins and back
    flops = [i for i in block.getInsts() if SCAN_FLOP.match(i.getMaster().getName())]
    flops.sort(key=lambda inst: centre(inst))
    lengths = []
    start = 0
    for chain in range(chains):
        size = len(flops) // chains + (1 if chain < len(flops) % chains else 0)
        group = flops[start:start + size]
        start += size
        group.sort(key=lambda inst: centre(inst)[0])
        half = len(group) // 2
        order = serpentine(group[:half], band, True) + serpentine(group[half:], band, False)

        bit = first_bit + chain
        previous = port_net(block, f"scan_in[{bit}]")
        for inst in order:
            inst.findITerm("SI").connect(previous)
            previous = output_net(block, inst)
        port = block.findBTerm(f"scan_out[{bit}]")
        if port is None:
            raise SystemExit(f"scan: port scan_out[{bit}] not found")
        free_port(block, port)
        port.connect(previous)
        lengths.append((bit, len(order), order[0].getName() if order else "", order[-1].getName() if order else ""))
    return lengths
