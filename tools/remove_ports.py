import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("ports", nargs="+")
parser.add_argument("--fault", metavar="PORT",
                    help="swap the inverter or buffer that drives PORT, for a self-test")
arguments = parser.parse_args()
names = "|".join(re.escape(port) for port in arguments.ports)

text = open(arguments.source).read()
header, body = text.split(");", 1)

# Drop the ports from the module header and keep their nets as wires.
header = re.sub(r",\s*(" + names + r")\b", "", header)
body, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+(" + names + r")\s*;", r"wire\1 \2;", body)
if count != len(arguments.ports):
    sys.exit(f"remove_ports: found {count} of the {len(arguments.ports)} ports in {arguments.source}")

# FAULT
if arguments.fault:
    port = re.escape(arguments.fault)
    driver = re.search(r"^(\s*)(INV|BUF)x\w+?(_ASAP7_75t_\w+)(\s+\S+\s*\([^;]*?\.Y\(\s*" + port + r"\s*\))",
                       body, re.M)
    if not driver:
        sys.exit(f"remove_ports: no inverter or buffer drives {arguments.fault}")
    swapped = ("BUF" if driver.group(2) == "INV" else "INV") + "x2" + driver.group(3)
    body = body[:driver.start()] + driver.group(1) + swapped + driver.group(4) + body[driver.end():]
    print(f"remove_ports: {arguments.fault} is now driven by {swapped}")

open(arguments.target, "w").write(header + ");" + body)
