#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

# the specification's limit for the drops of both levels together, per rail
TOTAL_PCT = 3.0


def fail(text):
    print(f"FAIL {text}")
    print("FAIL ir_sum")
    sys.exit(1)


def share(level):
    with open(f"signoff/{level}.limits.toml", "rb") as stream:
        return float(tomllib.load(stream)["limits"]["ir_drop_pct"])


# {rail: percent} from the items drop/NET of the check ir
def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rails = {}
    for item in items:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if not value:
            fail(f"{path}: {item['name']} has no figure ({item.get('text', '')!r})")
        rails[match.group(1)] = float(value.group(1))
    if not rails or not isinstance(figure, (int, float)):
        fail(f"{path}: no ir_drop_pct figure or drop/NET items, so the check ir did not run to the end")
    if abs(max(rails.values()) - figure) > 0.01:
        fail(f"{path}: the worst rail {max(rails.values())} % is not the figure ir_drop_pct {figure} %")
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice", nargs="?", default="build/signoff/rmc_slice/report.json")
    parser.add_argument("top", nargs="?", default="build/signoff/nikau_rmc/report.json")
    args = parser.parse_args()
    slice_share = share("rmc_slice")
    top_share = share("nikau_rmc")
    slice_drops = drops(args.slice)
    top_drops = drops(args.top)
    if set(slice_drops) != set(top_drops):
        fail(f"the rails differ: slice {sorted(slice_drops)}, top {sorted(top_drops)}")

    failed = 0
    for rail in sorted(slice_drops):
        total = slice_drops[rail] + top_drops[rail]
        faults = []
        if slice_drops[rail] > slice_share:
            faults.append(f"slice over {slice_share:g}")
        if top_drops[rail] > top_share:
            faults.append(f"top over {top_share:g}")
        if total > TOTAL_PCT:
            faults.append(f"sum over {TOTAL_PCT:g}")
        failed += bool(faults)
        print(f"{'FAIL' if faults else 'PASS'} {rail}: slice {slice_drops[rail]:.3f} % + top {top_drops[rail]:.3f} % "
              f"= {total:.3f} % {'(' + ', '.join(faults) + ')' if faults else ''}".rstrip())
    print("FAIL ir_sum" if failed else "PASS ir_sum")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
