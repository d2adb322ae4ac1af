#!/usr/bin/env python3
import argparse
import re
import sys

from verilog_netlist import NetlistError, read_module

# Hold repair puts a delay cell in front of many input buffers, and that
# cell isolates the port as well as a buffer.
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
DIODE = re.compile(r"sg13g2_antennanp$")
LISTED = 5


# CONNECTIVITY
# Every pin on a net counts as a load of a port's net, as does an assign
# that names the net, because the check only asks what the port meets. An
# antenna diode is no load: it has no output and meets no logic.
class Connections:
    def __init__(self, module, blocks):
        self.module = module
        self.ports = set(module.port_bits("input") + module.port_bits("output") + module.port_bits("inout"))
        self.loads = {}
        self.assigned = set()
        for number, (cell, name, pins) in enumerate(module.instances):
            if DIODE.match(cell):
                continue
            block = blocks.get(cell)
            for pin, references in pins:
                bits = [bit for reference in references for bit in module.bits(reference)]
                if not bits:
                    continue
                if block and pin in block.directions:
                    pin_bits = block.bits(("id", pin, None))
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f"{name}.{pin} of {cell} has {len(bits)} bits, the port has {len(pin_bits)}")
                elif len(bits) == 1:
                    pin_bits = [pin]
                else:
                    pin_bits = [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                for bit, pin_bit in zip(bits, pin_bits):
                    self.loads.setdefault(bit, []).append((number, pin_bit))
        for left, right in module.assigns:
            for reference in left + right:
                self.assigned.update(module.bits(reference))

    def of(self, bit):
        return self.loads.get(bit, [])

    def describe(self, load):
        number, pin = load
        cell, name, _ = self.module.instances[number]
        return f"{name.strip()}/{pin} ({cell})"

    def buffer_problem(self, bit):
        # None when the bit drives exactly one buffer that leads to no port
        loads = self.of(bit)
        if bit in self.assigned:
            return "assign", "is named in an assign"
        if len(loads) != 1:
            if not loads:
                return "fanout", "drives no pin"
            shown = ", ".join(self.describe(load) for load in loads[:3])
            return "fanout", f"drives {len(loads)} pins ({shown})"
        number, pin = loads[0]
        cell, name, pins = self.module.instances[number]
        if not BUFFER.match(cell) or pin != "A":
            return cell, f"meets {self.describe(loads[0])}, not a buffer input"
        outputs = [bit for out_pin, references in pins if out_pin == "X"
                   for reference in references for bit in self.module.bits(reference)]
        for output in outputs:
            if output in self.ports or output in self.assigned:
                return "port", f"meets {name.strip()} ({cell}), whose output {output.strip()} goes to a port"
        return None


# RULES
def offenders(problems):
    # One of each kind first, the rarest kind leading, so that a single new
    # fault is named even when many ports share an older one.
    kinds = {}
    for bit, (kind, text) in problems:
        kinds.setdefault(kind, []).append(f"{bit.strip()} {text}")
    first = [group[0] for group in sorted(kinds.values(), key=len)]
    listed = first + [line for group in kinds.values() for line in group if line not in first]
    more = f"; and {len(problems) - LISTED} more" if len(problems) > LISTED else ""
    return "; ".join(listed[:LISTED]) + more


def check(options):
    failures = []
    block = read_module(options.block_netlist, options.block)
    top = read_module(options.top_netlist, options.top)
    top_connections = Connections(top, {options.block: block})
    block_connections = Connections(block, {})
    top_inputs = top.port_bits("input")

    missing = [clock for clock in options.clocks if clock not in top_inputs]
    if missing:
        failures.append(f"clock ports {', '.join(missing)} are not inputs of {options.top}")

    # Top inputs wired to a partition pin
    to_block = []
    for bit in top_inputs:
        if any(top.instances[number][0] == options.block for number, _ in top_connections.of(bit)):
            to_block.append(bit)
    problems = []
    reached = {}
    for bit in to_block:
        loads = top_connections.of(bit)
        for number, pin in loads:
            if top.instances[number][0] == options.block:
                reached.setdefault(pin, []).append(bit)
        if bit in top_connections.assigned:
            problems.append((bit, ("assign", "is named in an assign")))
        elif len(loads) != 1:
            shown = ", ".join(top_connections.describe(load) for load in loads[:3])
            problems.append((bit, ("fanout", f"has {len(loads)} loads ({shown})")))
    if not to_block:
        failures.append(f"no input of {options.top} reaches a {options.block} pin")
    elif problems:
        failures.append(f"{len(problems)} of {len(to_block)} top inputs wired to a {options.block} pin "
                        f"meet more than that pin: {offenders(problems)}")
    else:
        print(f"PORTBUF PASS: {len(to_block)} top inputs reach one {options.block} pin each and nothing else")

    # Partition inputs behind them
    block_inputs = block.port_bits("input")
    problems = []
    for pin in sorted(set(reached) - set(block_inputs)):
        problems.append((pin, ("direction", f"is not an input of {options.block} (from {reached[pin][0]})")))
    for pin in block_inputs:
        problem = block_connections.buffer_problem(pin) if pin in reached else None
        if problem:
            problems.append((pin, problem))
    if reached and problems:
        failures.append(f"{len(problems)} of {len(reached)} {options.block} inputs behind top ports "
                        f"do not meet exactly one buffer: {offenders(problems)}")
    elif reached:
        print(f"PORTBUF PASS: {len(reached)} {options.block} inputs behind them meet one buffer each")

    # Other top inputs
    unread = []
    buffered = []
    problems = []
    for bit in top_inputs:
        if bit in to_block or bit in options.clocks:
            continue
        if not top_connections.of(bit) and bit not in top_connections.assigned:
            unread.append(bit)
            continue
        problem = top_connections.buffer_problem(bit)
        if problem:
            problems.append((bit, problem))
        else:
            buffered.append(bit)
    if problems:
        failures.append(f"{len(problems)} of {len(buffered) + len(problems)} other top inputs "
                        f"do not meet exactly one buffer: {offenders(problems)}")
    elif not buffered:
        failures.append(f"no other input of {options.top} meets a buffer")
    else:
        print(f"PORTBUF PASS: {len(buffered)} other top inputs meet one buffer each")

    # Clock ports
    problems = []
    for clock in options.clocks:
        if clock in top_inputs:
            problem = top_connections.buffer_problem(clock)
            if problem:
                problems.append((clock, problem))
    if problems:
        failures.append(f"{len(problems)} of {len(options.clocks)} clock ports "
                        f"do not meet exactly one buffer: {offenders(problems)}")
    else:
        print(f"PORTBUF PASS: {len(options.clocks)} clock ports meet one buffer each")
    if unread:
        print(f"PORTBUF NOTE: {len(unread)} top inputs are unread: {', '.join(bit.strip() for bit in unread)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that every input port of the top meets a buffer")
    parser.add_argument("top_netlist", nargs="?", default="build/zsd_top/final.v")
    parser.add_argument("block_netlist", nargs="?", default="build/zsd_part/final.v")
    parser.add_argument("--top", default="zsd_top")
    parser.add_argument("--block", default="zsd_part")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fab_clk", "scan_clk"])
    options = parser.parse_args()

    try:
        failures = check(options)
    except NetlistError as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"the check stopped on {type(error).__name__}: {error}"]
    for failure in failures:
        print(f"PORTBUF FAIL: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
