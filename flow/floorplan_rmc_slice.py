import math
import os
import re

RAM = "fakeram_256x128"

# port groups along the front edge, west to east; clk goes to the middle of the edge
PORT_ORDER = ["req_", "rsp_", "cfg_", "rel_", "stat_", "bist_", "rst_n", "scan_", "mreq_", "mrsp_"]


def outline(block, cell_area, macro_area):
    utilization = float(os.environ["CORE_UTILIZATION"])
    aspect = float(os.environ["CORE_ASPECT"])
    area = (cell_area + macro_area) / utilization
    width = math.sqrt(area * aspect)
    height = width / aspect
    rams = rams_of(block)
    ram_width = rams["tag"].getMaster().getWidth() / block.getDbUnitsPerMicron()
    ram_height = rams["tag"].getMaster().getHeight() / block.getDbUnitsPerMicron()
    if width < 5 * ram_width + 2 * float(os.environ["PAIR_CHANNEL"]) + float(os.environ["TAG_CHANNEL"]):
        raise SystemExit("floorplan: the RAM row does not fit the derived width")
    if height < ram_height + 10:
        raise SystemExit("floorplan: no front strip below the RAM row")
    return {"width": width, "height": height, "front strip height": round(height - ram_height, 2)}


def rams_of(block):
    # the tag RAM and the data RAMs in index order, by instance name
    found = {"data": {}}
    for inst in block.getInsts():
        if inst.getMaster().getName() != RAM:
            continue
        name = inst.getName()
        if "tag" in name:
            found["tag"] = inst
        elif "data" in name:
            index = re.findall(r"\d+", name)
            found["data"][int(index[-1]) if index else len(found["data"])] = inst
        else:
            raise SystemExit(f"floorplan: RAM {name} is neither tag nor data")
    if "tag" not in found or len(found["data"]) != 4:
        raise SystemExit(f"floorplan: expected one tag and four data RAMs, found {found}")
    found["data"] = [found["data"][key] for key in sorted(found["data"])]
    return found


def place(design, block, core):
    dbu = block.getDbUnitsPerMicron()
    rams = rams_of(block)
    data = rams["data"]
    width = rams["tag"].getMaster().getWidth() / dbu
    height = rams["tag"].getMaster().getHeight() / dbu
    halo = float(os.environ["MACRO_HALO"])

    # row along the back edge: D0 MY, D1 R0 facing it, tag R0 facing D1's back, D2 MY, D3 R0 facing it
    # channels keep their set widths; the rest of the width lies at the row's two ends, open to the front strip,
    # so that logic which serves no RAM pin is not shut in between the RAMs and wired across them on M6
    pair_channel = float(os.environ["PAIR_CHANNEL"])
    tag_channel = float(os.environ["TAG_CHANNEL"])
    back_gap = 2 * halo
    end = ((core[2] - core[0]) - 5 * width - 2 * pair_channel - tag_channel - back_gap) / 2
    if end < 0:
        raise SystemExit("floorplan: the RAM row does not fit the core")
    # place_macro rounds up to the m4 pitch, so round down first to stay inside the core
    y = math.floor((core[3] - height) / 0.048) * 0.048
    x = core[0] + math.floor(end / 0.048) * 0.048
    row = [(data[0], "MY", pair_channel), (data[1], "R0", tag_channel), (rams["tag"], "R0", back_gap),
           (data[2], "MY", pair_channel), (data[3], "R0", 0)]
    for inst, orient, gap in row:
        design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                             f"-orientation {orient}")
        inst.setPlacementStatus("FIRM")
        print(f"floorplan: {inst.getName()} {orient} at {x:.3f} {y:.3f}")
        x += width + gap
    print(f"floorplan: pair channels {pair_channel:.2f} um, tag channel {tag_channel:.2f} um, row ends {end:.2f} um")

    # ports on the front edge, grouped by interface
    ports = [p.getName() for p in block.getBTerms() if p.getSigType() not in ("POWER", "GROUND")]
    ordered = []
    for prefix in PORT_ORDER:
        group = [p for p in ports if p.startswith(prefix)]
        ordered += sorted(group, key=bus_key)
    missing = set(ports) - set(ordered) - {"clk"}
    if missing:
        raise SystemExit(f"floorplan: ports without a place {sorted(missing)}")
    ordered.insert(len(ordered) // 2, "clk")
    layers = os.environ["PIN_LAYERS"].split()
    start = core[0] + 2
    pitch = (core[2] - core[0] - 4) / (len(ordered) - 1)
    for index, name in enumerate(ordered):
        layer = layers[index % len(layers)] if pitch < 0.2 else layers[0]
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} "
                             f"-location {{{start + index * pitch:.3f} 0}} -pin_size {{0.024 0.6}} "
                             f"-force_to_die_boundary -placed_status")
    print(f"floorplan: {len(ordered)} pins on the front edge at {pitch:.3f} um")


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)
