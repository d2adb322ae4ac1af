import argparse
import re

parser = argparse.ArgumentParser(description="Copy a SPEF with the resistance of some clock nets scaled up")
parser.add_argument("netlist")
parser.add_argument("spef")
parser.add_argument("output")
parser.add_argument("--registers", default=r"u_bank_port\.rd_data\[\d+\]", help="regular expression for instance names")
parser.add_argument("--nets", help="regular expression for net names, in place of --registers")
parser.add_argument("--factor", type=float, default=10000.0)
arguments = parser.parse_args()

# CLOCK NETS
with open(arguments.netlist) as source:
    netlist = source.read()
nets = set()
if arguments.nets:
    pattern = re.compile(arguments.nets)
    for net in re.findall(r"\.\w+\(\\?([^\s()]+)\s*\)", netlist):
        if pattern.search(net):
            nets.add(net)
    if not nets:
        raise SystemExit(f"no net matching {arguments.nets} in {arguments.netlist}")
else:
    pattern = re.compile(arguments.registers)
    for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\((.*?)\);", netlist, re.MULTILINE | re.DOTALL):
        instance, connections = match.groups()
        clock = re.search(r"\.CLK\(\\?([^\s)]+)\s*\)", connections)
        if pattern.search(instance) and clock:
            nets.add(clock.group(1))
    if not nets:
        raise SystemExit(f"no register matching {arguments.registers} with a CLK pin in {arguments.netlist}")

# RESISTORS OF THOSE NETS
names = {}
keys = None
scaled = 0
in_scaled_net = False
section = ""
with open(arguments.spef) as source, open(arguments.output, "w") as target:
    for line in source:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit() and not section:
            names[fields[1]] = fields[0]
        if line.startswith("*D_NET"):
            if keys is None:
                keys = {names.get(net, net) for net in nets}
            section = "net"
            in_scaled_net = fields[1] in keys
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = "net"
        elif line.startswith("*END"):
            in_scaled_net = False
        elif in_scaled_net and section == "res" and len(fields) == 4:
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * arguments.factor:g}\n"
            scaled += 1
        target.write(line)

if not scaled:
    raise SystemExit(f"no resistor of {len(nets)} clock nets found in {arguments.spef}")
print(f"scaled {scaled} resistors on {len(nets)} clock nets by {arguments.factor:g}: {' '.join(sorted(nets))}")
