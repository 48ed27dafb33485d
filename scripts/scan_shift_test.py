#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
BENCH = "tb/l1pf_scan_tb.sv"
MACRO_MODELS = ["models/fakeregfile_128x64.v"]
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SKIPPED_STATEMENTS = ("module", "endmodule", "input", "output", "inout", "wire", "assign")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
THREADS = 3


def flow_home():
    return os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def fail(message):
    print(f"scan shift: {message}")
    print("SCAN_SHIFT FAIL")
    sys.exit(1)


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = {}
        start = 0
        for match in re.finditer(";", self.text):
            statement = self.text[start:match.start()]
            span = (start, match.start())
            start = match.end()
            words = statement.split(None, 1)
            if not words or words[0] in SKIPPED_STATEMENTS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                continue
            cell, name, body = instance.groups()
            self.cells[name] = cell
            self.pins[name] = dict(PIN.findall(body))
            self.spans[name] = span
            for pin, net in self.pins[name].items():
                self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", self.cells[name])


def scan_targets(netlist, net, inverted, depth=0):
    # Hold buffers on the shift paths are followed, and so are inverters, counting them.
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inverted))
    for name, pin in netlist.loads.get(net, []):
        kind = netlist.kind(name)
        if kind.startswith("SDFH") and pin == "SI":
            found.append(("flop", name, inverted))
        elif kind.startswith("DLL") and pin == "D":
            found.append(("latch", name, inverted))
        elif depth < 24 and re.match(r"(BUF|HB|INV)", kind) and pin == "A":
            flip = inverted ^ kind.startswith("INV")
            found.extend(scan_targets(netlist, netlist.pins[name]["Y"], flip, depth + 1))
    return found


def trace_chains(netlist):
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        latches = []
        inverted = False
        while True:
            targets = scan_targets(netlist, net, inverted)
            if len(targets) != 1:
                names = ", ".join(target[1] for target in targets) or "nothing"
                fail(f"chain {chain} splits or ends after {len(flops)} flops at {net}: {names}")
            kind, name, inverted = targets[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if kind == "flop":
                if name in flops:
                    fail(f"chain {chain} loops at {name}")
                flops.append(name)
                net = netlist.pins[name]["QN"]
                inverted = not inverted
            else:
                latches.append(name)
                net = netlist.pins[name]["Q"]
        chains.append({"flops": flops, "latches": latches, "inverted": int(inverted)})
    return chains


# SIMULATION
def write_netlist(netlist, path, edits=None):
    # The platform ships RVT models only, so every threshold flavour is mapped to its RVT twin.
    text = netlist.text
    for name, pin, net in sorted(edits or [], key=lambda edit: -netlist.spans[edit[0]][0]):
        begin, end = netlist.spans[name]
        statement = re.sub(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", lambda _: f".{pin}({net} )", text[begin:end])
        text = text[:begin] + statement + text[end:]
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
    with open(path, "w") as handle:
        handle.write(text)


# The kit's sequential models are tables that switch in the active region, so a flop deep
# in the clock tree can take the value that its neighbour captured on the same edge. The
# sequential cells used here are modelled with nonblocking assignments instead.
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "DFFASRHQN": """module {name} (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
""",
    "DLL": """module {name} (output reg Q, input D, input CLK);
  always @(CLK or D) if (!CLK) Q <= D;
endmodule
""",
    "ICG": """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
}


def cell_models(netlist, work):
    cell_dir = os.path.join(flow_home(), "platforms/asap7/verilog/stdcell")
    models = [os.path.join(cell_dir, name) for name in CELL_MODELS]
    for path in models:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    text = []
    for base in sorted({netlist.kind(name) for name in netlist.cells}):
        family = re.match(r"[A-Z]*", base).group(0)
        if family in SEQUENTIAL_MODELS and re.fullmatch(family + r"x\d+", base):
            text.append(SEQUENTIAL_MODELS[family].format(name=base + "_ASAP7_75t_R"))
    os.makedirs(work, exist_ok=True)
    models.append(os.path.join(work, "sequential_cells.v"))
    with open(models[-1], "w") as handle:
        handle.write("`timescale 1ns / 1ps\n" + "\n".join(text))
    return models


def build(netlist, work, netlist_copy, log):
    models = cell_models(netlist, work)
    for path in MACRO_MODELS + [BENCH]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    obj_dir = os.path.join(work, "obj")
    shutil.rmtree(obj_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "l1pf_scan_tb",
               "--Mdir", obj_dir, "--x-initial", "unique", "--x-assign", "unique",
               "--output-split", "20000", "--output-split-cfuncs", "2000", "-CFLAGS", "-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
               BENCH, netlist_copy] + MACRO_MODELS + models
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(obj_dir, "Vl1pf_scan_tb")
    if status != 0 or not os.path.isfile(binary):
        fail(f"Verilator build failed, see {log}")
    return binary


def simulate(binary, chains, log):
    arguments = ["+verilator+rand+reset+2", "+verilator+seed+7"]
    for index, chain in enumerate(chains):
        arguments.append(f"+length{index}={len(chain['flops'])}")
        arguments.append(f"+inverted{index}={chain['inverted']}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run([binary] + arguments, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=600).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past 600 s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    passed = status == 0 and "SCAN_SHIFT PASS" in lines and not any("FAIL" in line for line in lines)
    return passed, [line for line in lines if line.startswith(("chain", "SCAN_SHIFT"))]


def run(netlist, chains, work, label, edits=None):
    os.makedirs(work, exist_ok=True)
    netlist_copy = os.path.join(work, "l1pf_scan.v")
    write_netlist(netlist, netlist_copy, edits)
    began = time.time()
    binary = build(netlist, work, netlist_copy, os.path.join(work, "build.log"))
    built = time.time()
    passed, lines = simulate(binary, chains, os.path.join(work, "sim.log"))
    done = time.time()
    print(f"{label}: build {built - began:.0f} s, simulation {done - built:.1f} s")
    return passed, lines


# SELF-TEST
# Two damaged copies of the netlist must both fail: the scan inputs of two flops in
# different chains are exchanged, and one scan input is tied low.
def damaged_copies(netlist, chains):
    first = chains[1]["flops"][len(chains[1]["flops"]) // 2]
    second = chains[5]["flops"][len(chains[5]["flops"]) // 3]
    swap = [(first, "SI", netlist.pins[second]["SI"]), (second, "SI", netlist.pins[first]["SI"])]
    cut_flop = chains[3]["flops"][len(chains[3]["flops"]) // 2]
    cut = [(cut_flop, "SI", "1'b0")]
    return [("swapped links", swap), ("cut scan input", cut)]


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a routed netlist")
    parser.add_argument("netlist", nargs="?", default="build/flow/l1pf/6_final.v")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--self-test", action="store_true",
                        help="also simulate damaged copies of the netlist, which must fail")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    if not os.path.isfile(args.netlist):
        fail(f"missing {args.netlist}")
    netlist = Netlist(args.netlist)
    chains = trace_chains(netlist)

    # Every scan flop must sit on exactly one chain
    scan_flops = {name for name in netlist.cells if netlist.kind(name).startswith("SDFH")}
    chained = [flop for chain in chains for flop in chain["flops"]]
    if len(chained) != len(set(chained)) or set(chained) != scan_flops:
        fail(f"{len(scan_flops)} scan flops, {len(set(chained))} on the chains")
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"netlist {args.netlist}: {len(scan_flops)} scan flops, "
          f"{sum(len(chain['latches']) for chain in chains)} lockup latches")
    for index, chain in enumerate(chains):
        polarity = "inverted" if chain["inverted"] else "true"
        print(f"  chain {index}: {len(chain['flops'])} flops, {len(chain['latches'])} latches, {polarity}")
    if max(lengths) - min(lengths) > 1:
        fail(f"chains differ by {max(lengths) - min(lengths)} flops")

    passed, lines = run(netlist, chains, args.work, "routed netlist")
    print("\n".join(lines))
    if not passed:
        fail("the shift simulation did not pass")

    if args.self_test:
        for label, edits in damaged_copies(netlist, chains):
            work = os.path.join(args.work, "self_test_" + label.replace(" ", "_"))
            damaged_pass, damaged_lines = run(netlist, chains, work, label, edits)
            print("\n".join("  " + line for line in damaged_lines if "as expected" not in line))
            if damaged_pass:
                fail(f"self-test: the netlist with {label} passed")
            print(f"self-test: the netlist with {label} fails, as it must")

    print("SCAN_SHIFT PASS")


if __name__ == "__main__":
    main()
