#!/usr/bin/env python3
import argparse
import copy
import os
import re
import sys
from collections import defaultdict

MACRO = "fakeregfile_128x64"
ZONES = ["west", "accuracy", "stride", "pattern", "generators", "filter", "east"]
COLUMNS = ["allocation", "accuracy", "stride", "pattern", "filter 0 and 1", "filter 2 and 3"]
UTILIZATION_TARGET = 50.0
UTILIZATION_BAND = 5.0
ZONE_DENSITY_MAX = 65.0
HALO_UM = 1.0
CHAINS = 8
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_EDGE_ORIENTS = {"N": "west", "FS": "west", "S": "east", "FN": "east"}


def flow_home():
    return os.environ.get("FLOW_HOME", "/opt/orfs/flow")


# LEF
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and len(words) >= 2 and words[0] == "CLASS" and master not in classes:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


# DEF
def read_def(path):
    design = {"components": {}, "masters": [], "pins": {}, "pin_entries": {}, "nets": {}, "supply_wiring": {},
              "blockages": [], "wired_layers": defaultdict(set)}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
    design["rows"] = [(float(x) / units, float(y) / units, int(nx), float(sx) / units) for x, y, nx, _, sx, _ in rows]

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        if match:
            design["masters"].append(match.group(2))
        if match and place:
            name = match.group(1).replace("\\", "")
            design["components"][name] = {
                "master": match.group(2),
                "x": float(place.group(2)) / units,
                "y": float(place.group(3)) / units,
                "orient": place.group(4),
            }

    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        supply = re.search(r"\+ USE (POWER|GROUND)", entry)
        if match:
            # Shapes, layers, place and direction; the net a port drives may be renamed.
            design["pin_entries"][match.group(1).replace("\\", "")] = re.sub(r"\+ NET \S+ ", "", " ".join(entry.split()))
        if match and place and not supply:
            design["pins"][match.group(1).replace("\\", "")] = {
                "x": float(place.group(2)) / units,
                "y": float(place.group(3)) / units,
                "layer": layer.group(1) if layer else "",
            }

    if "\nSPECIALNETS" in text:
        section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match and "+ ROUTED" in entry:
                wiring = " ".join(entry[entry.index("+ ROUTED") + len("+ ROUTED"):].split())
                design["supply_wiring"][match.group(1)] = sorted(re.split(r" NEW ", wiring))

    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        # Routing points of a routed DEF, such as ( * 114525 ), have the same form.
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)
                       if not re.match(r"^-?\d", inst) and not re.match(r"^-?\d", pin)]
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", entry):
            design["wired_layers"][layer].add(name)

    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for entry in section.split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
            if rect:
                box = [float(v) / units for v in rect.groups()]
                design["blockages"].append({"box": box, "soft": "SOFT" in entry or "PARTIAL" in entry})
    return design


def macro_role(name):
    lower = name.lower()
    indexes = re.findall(r"\d+", re.sub(r"fakeregfile_\d+x\d+|_\d+x\d+", "", name))
    if not indexes:
        return None, None
    bank = int(indexes[-1])
    if "train" in lower:
        return (1 if "acc" in lower else 0), bank
    if "stride" in lower:
        return 2, bank
    if "spatial" in lower or "pattern" in lower:
        return 3, bank
    if "filter" in lower:
        return 4 + bank // 2, bank % 2
    return None, None


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}")
        if not ok:
            self.failures += 1


def core_box(design):
    xs = [r[0] for r in design["rows"]] + [r[0] + r[2] * r[3] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]]
    height = 0.27
    return min(xs), min(ys), max(xs), max(ys) + height


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


# CHECKS
# Cells count whether placed or not, so that the floorplan's netlist counts in full.
def check_utilization(check, design, sizes, classes, core, target, label):
    area = 0.0
    for master in design["masters"]:
        kind = classes.get(master, "")
        if master.startswith(("FILLER", "DECAP")) or "SPACER" in kind:
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    check.result(abs(utilization - target) <= UTILIZATION_BAND, label,
                 f"{utilization:.1f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
                 f"(target {target:.0f} +/- {UTILIZATION_BAND:.0f}%)")


def macro_columns(check, design, sizes):
    macros = {n: c for n, c in design["components"].items() if c["master"] == MACRO}
    check.result(len(macros) == 12, "macro count", f"{len(macros)} register files")
    columns = defaultdict(dict)
    for name, component in macros.items():
        column, side = macro_role(name)
        if column is None:
            check.result(False, "macro role", f"{name} belongs to no known unit")
            continue
        columns[column][side] = (name, component)
    return columns


def check_macros(check, design, sizes, core, columns):
    column_spans = []
    for column in range(6):
        entries = columns.get(column, {})
        if set(entries) != {0, 1}:
            check.result(False, "macro columns", f"{COLUMNS[column]} column lacks a bank")
            return None
        boxes = [macro_box(entries[side][1], sizes) for side in (0, 1)]
        column_spans.append((min(b[0] for b in boxes), max(b[2] for b in boxes)))
    order_ok = all(column_spans[i][1] <= column_spans[i + 1][0] for i in range(5))
    check.result(order_ok, "column order", "west to east: " + ", ".join(COLUMNS))

    faced = {}
    for column in range(6):
        for side in (0, 1):
            name, component = columns[column][side]
            box = macro_box(component, sizes)
            expected = "N" if side == 0 else "FS"
            edge_ok = abs(box[1] - core[1]) < 0.1 if side == 0 else abs(box[3] - core[3]) < 0.1
            check.result(component["orient"] == expected and edge_ok, "macro orientation",
                         f"{name} {component['orient']} at y {box[1]:.3f} "
                         f"(bank {side} wants {expected} on the {'south' if side == 0 else 'north'} edge)")
            pin_edge = PIN_EDGE_ORIENTS.get(component["orient"])
            if pin_edge is None:
                check.result(False, "pin edge", f"{name} is turned on its side ({component['orient']})")
                continue
            zone = column if pin_edge == "west" else column + 1
            faced.setdefault(zone, set()).add(column)
    shared = {ZONES[z]: sorted(c) for z, c in faced.items() if len(c) > 1}
    check.result(not shared and len(faced) == 6, "pin edges",
                 "each column faces its own channel" if not shared else f"channels faced twice: {shared}")
    return column_spans


def check_zones(check, design, sizes, core, column_spans, label):
    edges = [core[0]]
    for low, high in column_spans:
        edges += [low, high]
    edges.append(core[2])
    zones = [(edges[2 * i], edges[2 * i + 1]) for i in range(7)]
    cell_area = [0.0] * 7
    for component in design["components"].values():
        master = component["master"]
        if master == MACRO or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        centre = component["x"] + width / 2
        for index, (low, high) in enumerate(zones):
            if low <= centre < high:
                cell_area[index] += width * height
    for index, (low, high) in enumerate(zones):
        free = (high - low) * (core[3] - core[1])
        for blockage in design["blockages"]:
            if blockage["soft"]:
                continue
            box = blockage["box"]
            overlap_x = max(0.0, min(high, box[2]) - max(low, box[0]))
            overlap_y = max(0.0, min(core[3], box[3]) - max(core[1], box[1]))
            free -= overlap_x * overlap_y
        density = 100.0 * cell_area[index] / free if free > 0 else 100.0
        check.result(density <= ZONE_DENSITY_MAX, f"zone density ({label})",
                     f"{ZONES[index]:10s} {high - low:6.2f} um wide, {density:5.1f}% (at most {ZONE_DENSITY_MAX:.0f}%)")


def check_keepouts(check, design, sizes, columns):
    macros = [c for c in design["components"].values() if c["master"] == MACRO]
    boxes = [macro_box(c, sizes) for c in macros]
    intruders = 0
    for component in design["components"].values():
        master = component["master"]
        if master == MACRO:
            continue
        width, height = sizes[master]
        for box in boxes:
            if (component["x"] < box[2] + HALO_UM and component["x"] + width > box[0] - HALO_UM
                    and component["y"] < box[3] + HALO_UM and component["y"] + height > box[1] - HALO_UM):
                intruders += 1
                break
    check.result(intruders == 0, "macro halos", f"{intruders} cells within {HALO_UM} um of a macro")

    guarded = 0
    for column in columns.values():
        for name, component in column.values():
            box = macro_box(component, sizes)
            pin_x = box[0] if PIN_EDGE_ORIENTS.get(component["orient"]) == "west" else box[2]
            for blockage in design["blockages"]:
                b = blockage["box"]
                if abs(b[2] - pin_x) < 0.01 or abs(b[0] - pin_x) < 0.01:
                    if b[1] <= box[1] + 0.01 and b[3] >= box[3] - 0.01:
                        guarded += 1
                        break
    check.result(guarded == 12, "pin edge keep-outs", f"{guarded} of 12 pin edges have a keep-out strip")


def check_pins(check, design):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    def side(pin):
        if abs(pin["x"] - die[0]) < 0.5:
            return "west"
        if abs(pin["x"] - die[2]) < 0.5:
            return "east"
        if abs(pin["y"] - die[3]) < 0.5:
            return "north"
        if abs(pin["y"] - die[1]) < 0.5:
            return "south"
        return "inside"

    rules = [
        (r"^ld[01]_", "west", None),
        (r"^pf_", "east", lambda p: abs(p["y"] - height / 2) < height / 4),
        (r"^ahb_|^fabric_clk$", "north", lambda p: p["x"] > width / 2),
        (r"^core_clk$", "north", lambda p: abs(p["x"] - width / 2) < width / 10),
        (r"^(core|fabric)_rst_n$|^scan_", "north", None),
    ]
    for pattern, wanted, where in rules:
        pins = {n: p for n, p in design["pins"].items() if re.search(pattern, n)}
        wrong = [n for n, p in pins.items() if side(p) != wanted or (where and not where(p))]
        check.result(bool(pins) and not wrong, "pin sides",
                     f"{len(pins)} pins {pattern} on the {wanted} edge" + (f", misplaced: {wrong[:4]}" if wrong else ""))

    layers = {p["layer"] for p in design["pins"].values()}
    check.result(layers <= set(SIGNAL_LAYERS), "pin layers", f"{sorted(layers)}")

    loads0 = sorted((p["y"], n) for n, p in design["pins"].items() if n.startswith("ld0_"))
    loads1 = {n: p for n, p in design["pins"].items() if n.startswith("ld1_")}
    apart = 0
    for y, name in loads0:
        twin = loads1.get("ld1_" + name[4:])
        if twin is None or abs(twin["y"] - y) > 2.0:
            apart += 1
    check.result(apart == 0, "load pin pairs", f"{apart} ld0 bits without their ld1 bit beside them")


def check_base(check, design, base):
    macros = {n: c for n, c in base["components"].items() if c["master"] == MACRO}
    moved = [n for n, c in macros.items()
             if n not in design["components"] or any(design["components"][n][key] != c[key]
                                                     for key in ("master", "x", "y", "orient"))]
    check.result(bool(macros) and not moved, "base macros",
                 f"{len(macros) - len(moved)} of {len(macros)} register files at their base place and orientation"
                 + (f", moved: {moved[:4]}" if moved else ""))

    names = set(base["pin_entries"]) | set(design["pin_entries"])
    changed = sorted(n for n in names if base["pin_entries"].get(n) != design["pin_entries"].get(n))
    check.result(bool(base["pin_entries"]) and not changed, "base pins",
                 f"{len(names) - len(changed)} of {len(names)} pins with the base's shape, layer and place"
                 + (f", changed: {changed[:4]}" if changed else ""))

    nets = set(base["supply_wiring"]) | set(design["supply_wiring"])
    changed = sorted(n for n in nets if base["supply_wiring"].get(n) != design["supply_wiring"].get(n))
    shapes = sum(len(wiring) for wiring in base["supply_wiring"].values())
    check.result(bool(nets) and not changed, "base grid",
                 f"{shapes} supply shapes of {', '.join(sorted(nets))} as in the base"
                 + (f", changed on {changed}" if changed else ""))


def clock_root(design, driver_of, inputs_of, net):
    for _ in range(64):
        if net is None:
            return None
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                return pin
        driver = driver_of.get(net)
        if driver is None:
            return None
        master = design["components"][driver]["master"]
        if master.startswith("ICG"):
            net = inputs_of[driver].get("CLK")
        else:
            ins = list(inputs_of[driver].values())
            net = ins[0] if len(ins) == 1 else None
    return None


def check_chains(check, design):
    outputs = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
    driver_of = {}
    inputs_of = defaultdict(dict)
    net_of = defaultdict(dict)
    loads_of = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            net_of[inst][pin] = net
            if pin in outputs:
                driver_of[net] = inst
            else:
                inputs_of[inst][pin] = net
                loads_of[net].append((inst, pin))
    port_nets = {pin: net for net, conns in design["nets"].items() for inst, pin in conns if inst == "PIN"}

    def next_element(net):
        sinks = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        sinks.append(("PIN", pin))
                    continue
                master = design["components"][inst]["master"]
                if pin == "SI" or (master.startswith("DLL") and pin == "D"):
                    sinks.append((inst, pin))
                elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                    # Repair after placement can put buffers or inverter pairs on the scan path.
                    pending.append(net_of[inst].get("Y"))
        return sinks

    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDF")}
    lengths = []
    visited = set()
    broken = []
    crossings_bare = 0
    for chain in range(CHAINS):
        net = port_nets.get(f"scan_in[{chain}]")
        length = 0
        domain = None
        through_latch = False
        end = None
        for _ in range(len(scan_flops) + 16):
            sinks = next_element(net) if net else []
            if len(sinks) != 1:
                broken.append(f"chain {chain} after {length} flops ({len(sinks)} successors)")
                break
            inst, pin = sinks[0]
            if inst == "PIN":
                end = pin
                break
            master = design["components"][inst]["master"]
            if master.startswith("DLL"):
                through_latch = True
                net = net_of[inst].get("Q")
                continue
            root = clock_root(design, driver_of, inputs_of, net_of[inst].get("CLK"))
            if domain is not None and root != domain and not through_latch:
                crossings_bare += 1
            domain = root
            through_latch = False
            visited.add(inst)
            length += 1
            net = net_of[inst].get("QN")
        if end is not None and end != f"scan_out[{chain}]":
            broken.append(f"chain {chain} ends at {end}")
        lengths.append(length)
    check.result(not broken, "chain tracing", "all eight chains run from scan_in to scan_out"
                 if not broken else "; ".join(broken[:4]))
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    check.result(balanced, "chain balance", f"lengths {lengths}")
    missing = len(scan_flops - visited)
    check.result(missing == 0, "chain coverage", f"{len(visited)} of {len(scan_flops)} scan flops on a chain")
    check.result(crossings_bare == 0, "lockup latches", f"{crossings_bare} clock-domain changes without a latch")


def check_layers(check, design, config):
    settings = {}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    check.result(ok, "routing layers", f"signals on {low} to {high} (allowed M1 to M7)")
    supply = {"VDD", "VSS"}
    above = [n for layer in ("M8", "M9") for n in design["wired_layers"].get(layer, set()) if n not in supply]
    check.result(not above, "M8 and M9", f"{len(above)} signal nets wired above M7")


def run(args, design):
    check = Checker()
    lefs = [os.path.join(flow_home(), "platforms/asap7/lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", MACRO + ".lef")]
    sizes, classes = read_lef_sizes(lefs)
    core = core_box(design)
    check_utilization(check, design, sizes, classes, core, args.utilization_target, "utilization placed")
    if args.floorplan_def:
        check_utilization(check, read_def(args.floorplan_def), sizes, classes, core, args.utilization_target,
                          "utilization at the floorplan")
    if args.routed_def:
        check_utilization(check, read_def(args.routed_def), sizes, classes, core, args.utilization_target,
                          "utilization routed")
    if args.base_design:
        check_base(check, design, args.base_design)
    columns = macro_columns(check, design, sizes)
    spans = check_macros(check, design, sizes, core, columns)
    if spans:
        check_zones(check, design, sizes, core, spans, "placed")
        if args.global_def:
            check_zones(check, read_def(args.global_def), sizes, core, spans, "global placement")
    check_keepouts(check, design, sizes, columns)
    check_pins(check, design)
    check_chains(check, design)
    check_layers(check, design, args.config)
    return check.failures


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--global-def", help="DEF after global placement, for zone densities")
    parser.add_argument("--floorplan-def", help="DEF after the floorplan, for its utilization")
    parser.add_argument("--routed-def", help="routed DEF, for its utilization")
    parser.add_argument("--utilization-target", type=float, default=UTILIZATION_TARGET,
                        help="utilization of the core in percent")
    parser.add_argument("--base", help="routed DEF of the base revision, whose macros, pins and grid must stay")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--self-test", action="store_true",
                        help="also check a copy with one macro turned, which must fail")
    args = parser.parse_args()

    design = read_def(args.def_file)
    args.base_design = read_def(args.base) if args.base else None
    failures = run(args, design)
    print(f"{failures} checks failed")
    if not args.self_test:
        return 1 if failures else 0

    turned = copy.deepcopy(design)
    name = sorted(n for n, c in turned["components"].items() if c["master"] == MACRO)[0]
    turned["components"][name]["orient"] = "FN"
    print(f"\nSELF-TEST: {name} turned to FN")
    turned_args = copy.copy(args)
    turned_args.global_def = None
    turned_args.floorplan_def = None
    turned_failures = run(turned_args, turned)
    print(f"{turned_failures} checks failed on the turned copy")
    if turned_failures == 0:
        print("SELF-TEST FAILED: the turned macro was not caught")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
