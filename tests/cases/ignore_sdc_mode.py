import argparse

parser = argparse.ArgumentParser(description="Copy an SDC that never reads SIGNOFF_MODE")
parser.add_argument("sdc")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.sdc) as source:
    text = source.read()
test = "[info exists ::SIGNOFF_MODE]"
if test not in text:
    raise SystemExit(f"{arguments.sdc} never tests '{test}'")
with open(arguments.output, "w") as target:
    target.write(text.replace(test, "0"))
print(f"{arguments.sdc}: SIGNOFF_MODE ignored")
