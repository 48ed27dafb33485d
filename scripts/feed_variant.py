#!/usr/bin/env python3
"""Write a copy of a sign-off configuration whose supply is fed at one point a bump."""
import argparse
import re
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("output")
args = parser.parse_args()

with open(args.config, "rb") as handle:
    config = tomllib.load(handle)
text = open(args.config).read()

# BUMPS FROM THE PAD FEED
# Each "# bump at (x, y)" comment heads the pad points of one bump. The single point is
# the strap of that bump's pad nearest the bump centre, at the bump's height.
single = {}
for rail, points in config["power"]["sources"].items():
    section = text[text.index(f"sources.{rail} = ["):]
    section = section[:section.index("\n]") + 2]
    bumps = [(float(x), float(y)) for x, y in re.findall(r"# bump at \(([\d.]+), ([\d.]+)\)", section)]
    if not bumps:
        raise SystemExit(f"no bump comments under sources.{rail}")
    straps = sorted({point[1] for point in points})
    single[rail] = []
    for x, y in bumps:
        strap = min(straps, key=lambda position: abs(position - x))
        single[rail].append(f'["M9", {strap}, {y}]')

# VARIANT
out = text
for rail, points in single.items():
    start = out.index(f"sources.{rail} = [")
    end = out.index("\n]", start) + 2
    out = out[:start] + f"sources.{rail} = [\n  " + ",\n  ".join(points) + ",\n]" + out[end:]
with open(args.output, "w") as handle:
    handle.write(out)
print(f"{args.output}: " + ", ".join(f"{rail} {len(points)} points" for rail, points in single.items()))
