import math
import os
import re

SLICE = "rmc_slice"
REORDER_RAM = "fakeregfile_128x64"
STAGING_RAM = "fakeram7_64x256"
MACRO_GRID = 0.048
CHANNEL_PIN_PITCH = 0.2


def size(inst):
    master = inst.getMaster()
    dbu = inst.getBlock().getDbUnitsPerMicron()
    return master.getWidth() / dbu, master.getHeight() / dbu


def of_master(block, name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == name]
    return sorted(found, key=lambda inst: [int(n) for n in re.findall(r"\d+", inst.getName())] or [0])


def column_share(block, prefixes):
    # area of the instances named under these units, mostly registers, since mapped logic loses its hierarchy
    dbu = block.getDbUnitsPerMicron()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.getName().startswith(tuple(prefixes)):
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    return area


def outline(block, cell_area, macro_area):
    utilization = float(os.environ["CORE_UTILIZATION"])
    aspect = float(os.environ["CORE_ASPECT"])
    slices = of_master(block, SLICE)
    if len(slices) != 4:
        raise SystemExit(f"floorplan: expected four slices, found {len(slices)}")
    slice_width, slice_height = size(slices[0])

    # the slices count at their full area
    area = (cell_area + macro_area) / utilization
    width = math.sqrt(area * aspect)
    height = width / aspect
    spine = height - 2 * slice_height
    columns = width - 2 * slice_width - float(os.environ["SLICE_CHANNEL"])
    if spine < 30 or columns < 60:
        raise SystemExit(f"floorplan: spine {spine:.1f} um or columns {columns:.1f} um too narrow")
    return {"width": width, "height": height, "spine height": round(spine, 2), "columns width": round(columns, 2)}


def place(design, block, core):
    slices = of_master(block, SLICE)
    slice_width, slice_height = size(slices[0])
    channel = float(os.environ["SLICE_CHANNEL"])
    halo = float(os.environ["MACRO_HALO"])
    width = core[2] - core[0]
    height = core[3] - core[1]

    # column widths follow the logic of each side: ingress, reorder buffer and result merge west, list fetch east
    west_logic = column_share(block, os.environ["WEST_UNITS"].split())
    east_logic = column_share(block, os.environ["EAST_UNITS"].split())
    reorder = of_master(block, REORDER_RAM)
    staging = of_master(block, STAGING_RAM)
    west_area = west_logic + sum(w * h for w, h in map(size, reorder))
    east_area = east_logic + sum(w * h for w, h in map(size, staging))
    columns = width - 2 * slice_width - channel
    west = columns * west_area / (west_area + east_area)
    # the list fetch logic serves the slice ports in the spine, so its register area would leave the west column too
    # narrow for the link registers and the reorder buffer: the plan's width is the least the west column gets
    west = max(west, float(os.environ.get("WEST_COLUMN_UM", "0")))
    east = columns - west
    spine = height - 2 * slice_height
    print(f"floorplan: west column {west:.1f} um, east column {east:.1f} um, spine {spine:.1f} um")

    # slices: north R0, south MX, so that every port edge faces the spine
    south_y = core[1]
    north_y = core[3] - slice_height
    west_x = core[0] + west
    put(design, slices[0], west_x, north_y, "R0")
    put(design, slices[2], west_x, south_y, "MX")

    # place_macro rounds a location up to the macro grid, so the east column starts at the channel's end rounded down
    dbu = block.getDbUnitsPerMicron()
    west_end = slices[0].getBBox().xMax() / dbu
    east_x = math.floor(round((west_end + channel) / MACRO_GRID, 6)) * MACRO_GRID
    put(design, slices[1], east_x, north_y, "R0")
    put(design, slices[3], east_x, south_y, "MX")
    for west_slice, east_slice in ((slices[0], slices[1]), (slices[2], slices[3])):
        gap = (east_slice.getBBox().xMin() - west_slice.getBBox().xMax()) / dbu
        if gap > channel + 1e-9:
            raise SystemExit(f"floorplan: channel of {gap:.3f} um between {west_slice.getName()} and {east_slice.getName()}")
    print(f"floorplan: channel {(slices[1].getBBox().xMin() - slices[0].getBBox().xMax()) / dbu:.3f} um")

    # reorder buffer RAMs beside the west slices, just above and below the spine's mouth, pins west to their logic
    spine_low = core[1] + slice_height
    spine_high = core[3] - slice_height
    ram_width, ram_height = size(reorder[0])
    x = west_x - halo * 2 - ram_width
    put(design, reorder[0], x, spine_high, "R0")
    put(design, reorder[1], x, spine_low - ram_height, "R0")

    # staging RAMs near the m_axi pins, past a strip for the pin registers, pins west to the list fetch logic
    ram_width, ram_height = size(staging[0])
    x = core[2] - float(os.environ["PIN_STRIP"]) - ram_width
    put(design, staging[0], x, spine_high, "R0")
    put(design, staging[1], x, spine_low - ram_height, "R0")

    # pins
    ports = [p.getName() for p in block.getBTerms() if p.getSigType() not in ("POWER", "GROUND")]
    die = (core[2] + core[0], core[3] + core[1])
    # rst_n between the receive and posting links, nearest the registers and the divider in the middle of the spine:
    # at the mouth of the spine its paths ran 540 um to the AXI4-Lite handshake registers
    west_pins = pick(ports, ["rx_", "rst_n", "post_", "dma_"])
    edge(design, west_pins, "west", core[1] + 2, core[3] - 2, die, ["M4", "M6"])
    # m_axi_rready beside m_axi_bready: with at most 16 trackers both are high outside a core reset, synthesis makes
    # them one register, and from between the two groups its wire missed the output budget by 74.3 ps at placement
    east_pins = pick(ports, ["m_axi_aw", "m_axi_w", "m_axi_b", "m_axi_rready", "m_axi_ar", "m_axi_r"])
    edge(design, east_pins, "east", core[1] + 2, core[3] - 2, die, ["M4", "M6"])
    # north and south pins close together over the central channel, where their buffers and registers can stand:
    # centred on the die they sat over u_slice1 and u_slice3, and the output buffer of scan_out[11] drove 209 ps of
    # wire over the slice from the channel's mouth
    channel_x = (slices[0].getBBox().xMax() + slices[1].getBBox().xMin()) / 2 / dbu
    north_pins = pick(ports, ["s_axil_", "lite_phase"])
    north_pins.insert(len(north_pins) // 2, "clk")
    span = CHANNEL_PIN_PITCH * (len(north_pins) - 1)
    edge(design, north_pins, "north", channel_x - span / 2, channel_x + span / 2, die, ["M5", "M7"])
    south_pins = pick(ports, ["scan_"])
    span = CHANNEL_PIN_PITCH * (len(south_pins) - 1)
    edge(design, south_pins, "south", channel_x - span / 2, channel_x + span / 2, die, ["M5", "M7"])
    placed = set(west_pins + east_pins + north_pins + south_pins)
    missing = set(ports) - placed
    if missing:
        raise SystemExit(f"floorplan: ports without a place {sorted(missing)}")


def put(design, inst, x, y, orient):
    design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                         f"-orientation {orient}")
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {inst.getName()} {orient} at {x:.3f} {y:.3f}")


def pick(ports, prefixes):
    chosen = []
    for prefix in prefixes:
        group = [p for p in ports if p.startswith(prefix) and p not in chosen]
        chosen += sorted(group, key=bus_key)
    return chosen


WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}


def edge(design, names, side, start, end, die, layers):
    # spread pins evenly between start and end along one edge, north to south or west to east
    die_width, die_height = die
    pitch = (end - start) / max(len(names) - 1, 1)
    for index, name in enumerate(names):
        along = end - index * pitch if side in ("west", "east") else start + index * pitch
        if side == "west":
            location = (0, along)
        elif side == "east":
            location = (die_width, along)
        elif side == "north":
            location = (along, die_height)
        else:
            location = (along, 0)
        layer = layers[index % 2]
        shape = f"{{0.6 {WIDTH[layer]}}}" if side in ("west", "east") else f"{{{WIDTH[layer]} 0.6}}"
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location "
                             f"{{{location[0]:.3f} {location[1]:.3f}}} -pin_size {shape} -force_to_die_boundary")
    print(f"floorplan: {len(names)} pins on the {side} edge at {pitch:.3f} um")


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)
