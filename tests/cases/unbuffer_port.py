#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import port_buffers  # noqa: E402
import verilog_netlist  # noqa: E402

HOLD = re.compile(r"sg13g2_dlygate\w+$")


def canonical(match):
    escaped = match.group(1)
    if escaped is not None:
        return escaped if verilog_netlist.PLAIN.match(escaped) else "\\" + escaped + " "
    return match.group(0)


def whole_lines(text, start, end):
    while start > 0 and text[start - 1] in " \t":
        start -= 1
    if text[end:end + 1] == "\n":
        end += 1
    return start, end


def input_buffer(module, connections, bit):
    # The cells from the port up to the first logic, buffers and hold cells in
    # a row, since a buffer left behind would still stand for the port's own
    chain = []
    net, driver = bit, None
    while True:
        loads = [load for load in connections.of(net) if load != driver]
        if len(loads) != 1 or net in connections.assigned or loads[0][1] != "A":
            return chain if chain and net not in connections.assigned else None
        number = loads[0][0]
        cell, _, pins = module.instances[number]
        if not (port_buffers.BUFFER.match(cell) or HOLD.match(cell)):
            return chain or None
        outputs = [bit for pin, references in pins if pin == "X" for reference in references for bit in module.bits(reference)]
        if len(outputs) != 1 or outputs[0].endswith("]"):
            return None
        chain.append((number, outputs[0]))
        net, driver = outputs[0], (number, "X")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the input buffer of one port bit bypassed")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", default="zsd_part")
    parser.add_argument("--port", default="adc_data")
    parser.add_argument("--bit", type=int, help="the lowest bit with an input buffer when not given")
    parser.add_argument("--expect", help="file for the offender text the check should print")
    options = parser.parse_args()

    try:
        module = verilog_netlist.read_module(options.netlist, options.module)
    except verilog_netlist.NetlistError as error:
        sys.exit(str(error))
    connections = port_buffers.Connections(module, {})

    # Pick the bit
    if options.port not in module.directions:
        sys.exit(f"{options.module} has no port {options.port}")
    candidates = sorted(module.bits(("id", options.port, None)), key=lambda bit: int(bit.split("[")[-1][:-1]))
    if options.bit is not None:
        candidates = [bit for bit in candidates if bit == f"{options.port}[{options.bit}]"]
    chain = None
    for victim in candidates:
        chain = input_buffer(module, connections, victim)
        if chain:
            break
    if not chain:
        sys.exit(f"no bit of {options.port} reaches an input buffer in {options.netlist}")
    names = {module.instances[number][1]: module.instances[number][0] for number, _ in chain}
    nets = [net for _, net in chain]

    # Drop the cells and their output wires, and put the port on the last one's loads
    text = Path(options.netlist).read_text()
    tokens = [(canonical(match), match) for match in verilog_netlist.TOKEN.finditer(text)
              if not match.group(0).startswith(("//", "/*"))]
    cuts = []
    for index, (value, match) in enumerate(tokens):
        if value in names and tokens[index - 1][0] == names[value]:
            end = next(position for position in range(index, len(tokens)) if tokens[position][0] == ";")
            cuts.append(whole_lines(text, tokens[index - 1][1].start(), tokens[end][1].end()))
        elif value in nets and tokens[index - 1][0] == "wire" and tokens[index + 1][0] == ";":
            cuts.append(whole_lines(text, tokens[index - 1][1].start(), tokens[index + 1][1].end()))
    if len(cuts) != 2 * len(chain):
        sys.exit(f"found {len(cuts)} of the {2 * len(chain)} statements to drop")
    outside = [(value, match) for value, match in tokens
               if value in nets and not any(start <= match.start() < end for start, end in cuts)]
    if not outside or any(value != nets[-1] for value, _ in outside):
        sys.exit(f"the nets of {', '.join(name.strip() for name in names)} are not a plain chain")

    edits = [(start, end, "") for start, end in cuts] + [(match.start(), match.end(), victim) for _, match in outside]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(options.output).write_text(text)

    removed = ", ".join(f"{name.strip()} ({cell})" for name, cell in names.items())
    count = len(outside)
    print(f"{victim} now drives the {count} load{'s' if count != 1 else ''} of {removed} directly")
    if options.expect:
        faulty = verilog_netlist.read_module(options.output, options.module)
        problem = port_buffers.Connections(faulty, {}).buffer_problem(victim)
        if problem is None:
            sys.exit(f"{victim} still meets a buffer in {options.output}")
        Path(options.expect).write_text(f"{victim} {problem[1]}\n")


if __name__ == "__main__":
    main()
