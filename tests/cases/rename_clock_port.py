import argparse
import re

parser = argparse.ArgumentParser(description="Copy a written SDC with its first clock on a port that does not exist")
parser.add_argument("sdc")
parser.add_argument("output")
parser.add_argument("--suffix", default="_missing")
arguments = parser.parse_args()

with open(arguments.sdc) as source:
    text = source.read()
clock = re.search(r"^create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]$", text, re.MULTILINE)
if not clock:
    raise SystemExit(f"no clock on a port in {arguments.sdc}")
line = clock.group(0)
port = clock.group(2)
renamed = line.replace("{" + port + "}", "{" + port + arguments.suffix + "}")
with open(arguments.output, "w") as target:
    target.write(text.replace(line, renamed, 1))
print(f"{arguments.sdc}: clock {clock.group(1)} moved from {port} to {port}{arguments.suffix}")
