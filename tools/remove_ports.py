import re
import sys

source, target, *ports = sys.argv[1:]
names = "|".join(re.escape(port) for port in ports)

text = open(source).read()
header, body = text.split(");", 1)

# Drop the ports from the module header and keep their nets as wires.
header = re.sub(r",\s*(" + names + r")\b", "", header)
body, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+(" + names + r")\s*;", r"wire\1 \2;", body)
if count != len(ports):
    sys.exit(f"remove_ports: found {count} of the {len(ports)} ports in {source}")

open(target, "w").write(header + ");" + body)
