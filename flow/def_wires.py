"""Routed wires of a DEF as KLayout's DEF reader takes them.

Run as a check: python3 flow/def_wires.py DEF TECH_LEF prints PASS with the count of wire ends that would be mended,
or FAIL for each short wire end that cannot be mended, and exits 1 then.
"""
import re
import sys


def routing_widths(technology_lef):
    """Routing layers' default wire widths, in microns, from the text of a technology LEF."""
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\b", technology_lef, re.M | re.S):
        if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            widths[name] = float(re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M).group(1))
    return widths


def mend_short_ends(text, widths):
    """Mends the routed wires whose first or last segment is shorter than half the wire's width and has an end
    extension below half the width. KLayout's DEF reader joins such a path into one, which ends it at that point with
    its extension and loses whatever the next point's own extension reached past it in the database (seen as wires
    missing from the GDS). Where the short segment runs straight on from the next one, its end point is dropped and
    the next point takes the extension that reaches as far as both did, so the path covers the database's shape; where
    it ends at a via, the point before it is dropped instead; where it is a repeated point after a via, the path starts
    at the via with the default extension. What a via end adds lies inside the via's own pad. Returns the new text, the count mended, and the short ends left (with a bend, before a via, or with edits
    that would overlap), which are not changed."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(\d+))?\s*\)|;|\S+")
    edits = []      # (start, end, replacement) in the text
    left = []
    wire_layer = None
    points = []     # (match, x, y, extension) of the current run of points on one layer; match None at a via

    def straight(a, b, c):
        return (a[1] == b[1] == c[1] and (b[2] - a[2]) * (c[2] - b[2]) >= 0) or \
               (a[2] == b[2] == c[2] and (b[1] - a[1]) * (c[1] - b[1]) >= 0)

    def length(a, b):
        return abs(a[1] - b[1]) + abs(a[2] - b[2])

    def close_run(at_end):
        run = list(points)
        points.clear()
        if len(run) < 3 or wire_layer not in widths:
            return
        half = round(widths[wire_layer] * units / 2)
        # the end
        last, before = run[-1], run[-2]
        if last[3] is not None and last[3] < half and 0 < length(before, last) < half:
            reach = max(half if before[3] is None else before[3], length(before, last) + last[3])
            if not at_end and straight(run[-3], before, last) and before[0] is not None:
                # before a via the end point stays where the via is, and the point before it goes: the path then ends
                # there with the default extension, inside the via's own pad
                edits.append((before[0].start(), last[0].end(), f"( {last[1]} {last[2]} )"))
            elif not at_end or not straight(run[-3], before, last) or (before[0] is None and reach > half):
                left.append(f"{wire_layer} at {last[1] / units:.3f} {last[2] / units:.3f} um")
            else:
                edits.append((last[0].start(), last[0].end(), ""))
                if before[0] is not None and (before[3] is not None or reach > half):
                    match = before[0]
                    edits.append((match.start(), match.end(), f"( {match.group(1)} {match.group(2)} {reach} )"))
        # the start: a repeated point after a via, or the first point of a statement
        first = run[0]
        if first[0] is None and run[1][3] is not None and run[1][3] < half and length(first, run[1]) == 0:
            if 0 < length(run[1], run[2]) < half:
                edits.append((run[1][0].start(), run[1][0].end(), ""))
        elif first[0] is not None and first[3] is not None and first[3] < half and 0 < length(first, run[1]) < half:
            second = run[1]
            if straight(first, second, run[2]):
                reach = max(half if second[3] is None else second[3], length(first, second) + first[3])
                extension = "" if second[3] is None and reach == half else f" {reach}"
                edits.append((first[0].start(), second[0].end(), f"( {second[1]} {second[2]}{extension} )"))
            else:
                left.append(f"{wire_layer} at {first[1] / units:.3f} {first[2] / units:.3f} um")

    nets = re.search(r"^NETS .*?^END NETS", text, re.M | re.S)
    if nets is None:
        return text, 0, []
    expect_layer = False
    in_patch = False
    for match in token.finditer(text, nets.start(), nets.end()):
        word = match.group(0)
        if in_patch:
            # the router's patch, RECT ( dx1 dy1 dx2 dy2 ) at the point before it: a rectangle, not a wire
            in_patch = word != ")"
            continue
        if word == "RECT" and wire_layer is not None:
            points.clear()
            in_patch = True
        elif match.group(1) is not None:
            if wire_layer is not None:
                x = points[-1][1] if match.group(1) == "*" else int(match.group(1))
                y = points[-1][2] if match.group(2) == "*" else int(match.group(2))
                ext = None if match.group(3) is None else int(match.group(3))
                points.append((match, x, y, ext))
        elif expect_layer:
            wire_layer = word
            expect_layer = False
        elif word in ("ROUTED", "FIXED", "COVER", "NEW"):
            close_run(True)
            expect_layer = True
        elif word == "END":
            break
        elif word in (";", "+", "-"):
            close_run(True)
            wire_layer = None
        elif wire_layer is not None and points:
            # a via: the run ends at it and the next starts at its point, on the via's other layer
            last = points[-1]
            close_run(False)
            via = re.fullmatch(r"VIA(\d)(\d)", word)
            if via is None:
                raise ValueError(f"via {word} of unknown layers in the routed nets")
            lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
            wire_layer = upper if wire_layer == lower else lower
            points.append((None, last[1], last[2], None))
    parts = []
    position = 0
    mended = 0
    for start, end, replacement in sorted(edits):
        if start < position:
            left.append(f"two edits at line {text.count(chr(10), 0, start) + 1}")
            continue
        parts.append(text[position:start])
        parts.append(replacement)
        position = end
        mended += 1
    parts.append(text[position:])
    return "".join(parts), mended, left


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_wires.py DEF TECH_LEF")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2]) as lef:
        widths = routing_widths(lef.read())
    try:
        _, mended, left = mend_short_ends(text, widths)
    except (ValueError, AttributeError) as error:
        print(f"FAIL def_wires: {error}")
        return 1
    for place in left:
        print(f"FAIL def_wires: short wire end that cannot be mended, {place}")
    if left:
        return 1
    print(f"PASS def_wires: {mended} short wire ends to mend")
    return 0


if __name__ == "__main__":
    sys.exit(main())
