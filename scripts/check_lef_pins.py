#!/usr/bin/env python3
import argparse
import copy
import sys

UNITS = 1000  # nm in a micron, the LEF's database grid
SELF_TEST_SHIFT = 1000  # nm along the edge
SHOWN = 10


def nm(value):
    return int(round(float(value) * UNITS))


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "OBS":
                break
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE" and pin is None:
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is None:
                continue
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                pin["shapes"].append((layer, key, tuple(nm(value) for value in words[1:])))
            elif key == "END" and len(words) > 1:
                pin["shapes"].sort()
                pin = None
    if macro["name"] is None:
        sys.exit(f"{path}: no MACRO found")
    return macro


def describe(shapes):
    return ", ".join(f"{layer} {kind} {' '.join(f'{v / UNITS:g}' for v in points)}"
                     for layer, kind, points in shapes)


def compare(first, second):
    faults = []
    if first["name"] != second["name"]:
        faults.append(f"macro name {first['name']} against {second['name']}")
    if first["size"] != second["size"]:
        faults.append(f"size {first['size']} against {second['size']} nm")
    for name in sorted(set(first["pins"]) | set(second["pins"])):
        if name not in second["pins"]:
            faults.append(f"{name}: only in the first")
            continue
        if name not in first["pins"]:
            faults.append(f"{name}: only in the second")
            continue
        a, b = first["pins"][name], second["pins"][name]
        for field in ("direction", "use"):
            if a[field] != b[field]:
                faults.append(f"{name}: {field} {a[field]} against {b[field]}")
        if a["shapes"] != b["shapes"]:
            faults.append(f"{name}: {describe(a['shapes'])} against {describe(b['shapes'])}")
    return faults


def report(label, faults):
    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if len(faults) > SHOWN:
        print(f"  ... and {len(faults) - SHOWN} more")
    print(f"{label}: {len(faults)} differences")


# A signal pin is moved along its own edge, so it stays a legal pin in the wrong place.
def moved_copy(macro):
    moved = copy.deepcopy(macro)
    width, height = moved["size"]
    name = sorted(n for n, p in moved["pins"].items() if p["use"] == "SIGNAL")[0]
    shapes = []
    for layer, kind, points in moved["pins"][name]["shapes"]:
        xs = points[0::2]
        along_y = min(xs) <= 0 or max(xs) >= width
        shifted = [v + SELF_TEST_SHIFT if (i % 2 == 1) == along_y else v for i, v in enumerate(points)]
        shapes.append((layer, kind, tuple(shifted)))
    moved["pins"][name]["shapes"] = sorted(shapes)
    return name, moved


def main():
    parser = argparse.ArgumentParser(description="compare the pins of two LEF abstracts")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--self-test", action="store_true",
                        help="also compare the first with a copy of itself with one pin moved, which must fail")
    args = parser.parse_args()

    first = read_lef(args.first)
    second = read_lef(args.second)
    print(f"{args.first}: {len(first['pins'])} pins")
    print(f"{args.second}: {len(second['pins'])} pins")
    faults = compare(first, second)
    report("pins", faults)
    status = 1 if faults else 0

    if args.self_test:
        name, moved = moved_copy(first)
        print(f"\nSELF-TEST: {name} moved by {SELF_TEST_SHIFT / UNITS:g} um along its edge")
        moved_faults = compare(first, moved)
        report("moved copy", moved_faults)
        if not moved_faults:
            print("SELF-TEST FAILED: the moved pin was not caught")
            status = 1

    print("LEF PINS " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
