#!/usr/bin/env python3
import argparse
import json
import os

FLOW_CONFIG = "flow/config_final.mk"


def main():
    parser = argparse.ArgumentParser(description="design description of the final sources, named from the checkout")
    parser.add_argument("source", help="design.json inside the copy of the sources")
    parser.add_argument("target", help="design description to write")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    folder = os.path.relpath(os.path.dirname(args.source))

    def moved(path):
        return os.path.join(folder, path)

    # RTL, bench and model are taken from the copy. The specification, constraints and
    # register file model stay those of the checkout.
    for key in ("files", "inc", "verilog"):
        if design.get(key):
            design[key] = [moved(path) for path in design[key]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if bench.get(key):
            bench[key] = [moved(path) for path in bench[key]]
    if design.get("flow"):
        design["flow"]["config"] = FLOW_CONFIG

    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
