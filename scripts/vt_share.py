#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 28.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+(\\\S+|\S+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a netlist")
    parser.add_argument("netlist", nargs="?", default="build/flow/l1pf/6_final.v")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="highest SLVT share, in percent")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"vt share: {error}")
        print("VT_SHARE FAIL")
        sys.exit(1)

    # Tap, filler and decap cells have no function, so they are left out of the count.
    counts = Counter()
    physical = 0
    for base, flavour, _ in CELL.findall(text):
        if PHYSICAL.match(base):
            physical += 1
        else:
            counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt share: no standard cells in {args.netlist}")
        print("VT_SHARE FAIL")
        sys.exit(1)

    print(f"netlist {args.netlist}: {total} standard cells, {physical} physical cells left out")
    print(f"{'flavour':8} {'cells':>7} {'share':>7}")
    for flavour, label in FLAVOURS.items():
        print(f"{label:8} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.2f}%")
    share = 100.0 * counts["SL"] / total
    if share > args.limit:
        print(f"SLVT share {share:.2f}% is above the limit of {args.limit:g}%")
        print("VT_SHARE FAIL")
        sys.exit(1)
    print(f"SLVT share {share:.2f}% is within the limit of {args.limit:g}%")
    print("VT_SHARE PASS")


if __name__ == "__main__":
    main()
