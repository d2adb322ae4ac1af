#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from verilog_netlist import NetlistError, Parser, bus_bits

ROOT = Path(__file__).resolve().parent.parent

# Ports held during shift. The clock port is driven by the testbench, scan_in and
# scan_out are the chains, and every other input is held at 0.
LEVELS = {
    "zsd_part": {"clock": "clk", "high": ["rst_n", "test_mode", "scan_en"], "chains": 6},
    "zsd_top": {"clock": "scan_clk", "high": ["core_rst_n", "fab_rst_n", "test_mode", "scan_en"],
                "chains": 30, "block": "zsd_part"},
}

BUFFERS = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTERS = re.compile(r"sg13g2_inv_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

MARGIN = 256          # shift cycles beyond the longest chain, all compared
COMPILE_SECONDS = 900
RUN_SECONDS = 120


class SetupError(Exception):
    pass


# NETLIST READING
# This check names nets and instances without the backslash and closing space
# of an escaped name, and it expands every connection to single bits.
def plain(name):
    return name[1:-1] if name.startswith("\\") else name


def constant_bits(text):
    width, value = text.split("'")
    if not width or value[0] in "sS":
        raise SetupError(f"unsupported constant {text}")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if any(c in "xXzZ" for c in digits):
        raise SetupError(f"unsupported constant {text}")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(width)))]


class Module:
    def __init__(self, parsed):
        self.name = plain(parsed.name)
        self.port_order = [plain(port) for port in parsed.header]
        self.ports = {plain(port): direction for port, direction in parsed.directions.items()}
        self.ranges = {plain(name): span for name, span in parsed.spans.items()}
        self.instances = []    # (master, name, {pin: [bits msb first]})
        for master, name, pins in parsed.instances:
            self.instances.append((plain(master), plain(name),
                                   {plain(pin): self.expand(references) for pin, references in pins}))
        self.assigns = [(self.expand(lhs), self.expand(rhs)) for lhs, rhs in parsed.assigns]

    def bits(self, name):
        return bus_bits(name, self.ranges[name]) if name in self.ranges else [name]

    def expand(self, references):
        bits = []
        for kind, name, span in references:
            if kind == "const":
                bits += constant_bits(name)
            elif span is None:
                bits.append(plain(name))
            else:
                bits += bus_bits(plain(name), span)
        return bits


# Comments are stripped from the whole text first, so a comment marker inside
# an escaped name cuts the name here (the port-buffer check reads it whole).
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    parser = Parser(text, str(path), directives=True, null_ports=True)
    return {plain(parsed.name): Module(parsed) for parsed in parser.each_module()}


# CONNECTIVITY
class Connectivity:
    def __init__(self, module, blocks):
        self.module = module
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                if not right.startswith("1'b"):
                    self.union(left, right)

        self.loads = {}
        self.driver = {}
        for index, (master, name, pins) in enumerate(module.instances):
            block = blocks.get(master)
            for pin, bits in pins.items():
                pin_bits = block.bits(pin) if block else ([pin] if len(bits) == 1 else
                                                          [f"{pin}[{i}]" for i in reversed(range(len(bits)))])
                if len(pin_bits) != len(bits):
                    raise SetupError(f"width of {name}.{pin} does not match {master}")
                output = (block.ports.get(pin) == "output") if block else pin in OUTPUT_PINS
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.find(net)
                    if output:
                        self.driver[net] = (index, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def port_bits(self, direction):
        names = {}
        for port, kind in self.module.ports.items():
            if kind == direction:
                for bit in self.module.bits(port):
                    names.setdefault(self.find(bit), []).append(bit)
        return names


def pin_net(pins, pin):
    bits = pins.get(pin) or []
    return bits[0] if len(bits) == 1 else None


# CHAIN TRACING
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []        # hierarchical names
        self.inverted = False
        self.error = None


def trace_module(module, blocks, block_chains, errors):
    graph = Connectivity(module, blocks)
    outputs = graph.port_bits("output")
    instances = module.instances
    chain_count = len(module.bits("scan_in")) if "scan_in" in module.ports else 0
    if chain_count == 0 or "scan_out" not in module.ports:
        raise SetupError(f"module {module.name} has no scan_in/scan_out ports")

    def successors(net):
        # Follow a net through buffers and inverters to the next chain element
        found = []
        stack = [(graph.find(net), False, 0)]
        seen = set()
        while stack:
            net, inverted, depth = stack.pop()
            if net in seen or depth > 64:
                continue
            seen.add(net)
            for port_bit in outputs.get(net, []):
                if port_bit.startswith("scan_out"):
                    found.append(("port", port_bit, inverted))
            for index, pin in graph.loads.get(net, []):
                master, name, pins = instances[index]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", index, inverted))
                elif master in blocks and pin.startswith("scan_in["):
                    found.append(("block", (index, int(pin[8:-1])), inverted))
                elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                    out = pin_net(pins, "X" if BUFFERS.match(master) else "Y")
                    if out:
                        stack.append((graph.find(out), inverted ^ bool(INVERTERS.match(master)), depth + 1))
        return found

    def driven_by_port(net, port):
        # Walk back through buffers only
        for _ in range(64):
            net = graph.find(net)
            if port in module.ports and graph.find(port) == net:
                return True
            if net not in graph.driver:
                return False
            index, pin = graph.driver[net]
            master, name, pins = instances[index]
            if not BUFFERS.match(master):
                return False
            net = pin_net(pins, "A")
            if net is None:
                return False
        return False

    chains = []
    on_chain = set()
    for chain_index in range(chain_count):
        chain = Chain(chain_index)
        chains.append(chain)
        net = f"scan_in[{chain_index}]" if "scan_in" in module.ranges else "scan_in"
        inverted = False
        while True:
            found = successors(net)
            if len(found) != 1:
                where = chain.flops[-1] if chain.flops else "scan_in"
                if not found:
                    chain.error = f"chain {chain_index} is broken after {where} ({len(chain.flops)} elements)"
                else:
                    names = []
                    for kind, item, _ in found:
                        if kind == "port":
                            names.append(item)
                        else:
                            names.append(instances[item if kind == "flop" else item[0]][1])
                    chain.error = f"chain {chain_index} forks after {where} into {', '.join(names[:4])}"
                break
            kind, item, flip = found[0]
            inverted ^= flip
            if kind == "port":
                if item != f"scan_out[{chain_index}]" and not (chain_count == 1 and item == "scan_out"):
                    chain.error = f"chain {chain_index} ends at {item}"
                break
            if kind == "flop":
                master, name, pins = instances[item]
                if item in on_chain:
                    chain.error = f"chain {chain_index} loops back to {name}"
                    break
                on_chain.add(item)
                chain.flops.append(name)
                sce = pin_net(pins, "SCE")
                if sce is None or not driven_by_port(sce, "scan_en"):
                    errors.append(f"scan enable of {name} (chain {chain_index}) is not driven from scan_en")
                net = pin_net(pins, "Q")
                if net is None:
                    chain.error = f"chain {chain_index} stops at {name}, whose Q is open"
                    break
            else:
                index, sub = item
                master, name, pins = instances[index]
                inner = block_chains[master][sub]
                if inner.error:
                    chain.error = f"chain {chain_index} runs through {name}, where {inner.error}"
                    break
                chain.flops += [f"{name}/{flop}" for flop in inner.flops]
                inverted ^= inner.inverted
                if "scan_en" not in pins or not driven_by_port(pin_net(pins, "scan_en"), "scan_en"):
                    errors.append(f"scan_en of {name} is not driven from scan_en")
                block_bits = blocks[master].bits("scan_out")
                net = dict(zip(block_bits, pins.get("scan_out") or [])).get(f"scan_out[{sub}]")
                if net is None:
                    chain.error = f"chain {chain_index} has no scan_out[{sub}] connection at {name}"
                    break
        chain.inverted = inverted
        if chain.error:
            errors.append(chain.error)

    # Every scan flop of this module must sit on exactly one chain
    flop_count = sum(1 for master, _, _ in instances if SCAN_FLOP.match(master))
    loose = [instances[i][1] for i, (master, _, _) in enumerate(instances)
             if SCAN_FLOP.match(master) and i not in on_chain]
    if loose:
        errors.append(f"{module.name}: {len(loose)} of {flop_count} scan flops are on no chain, e.g. {loose[0]}")
    return chains, flop_count


# MODELS AND HARNESS
def kit_files(masters):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SetupError("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    stdcell = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    srams = [kit / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in sorted(masters)]
    for path in [stdcell] + srams:
        if not path.is_file():
            raise SetupError(f"missing kit file {path}")
    return stdcell, srams


def run(command, log, seconds, what):
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        raise SetupError(f"{what} timed out after {seconds} s (log {log})")
    except FileNotFoundError:
        raise SetupError(f"{what}: {command[0]} not found")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise SetupError(f"{what} failed with exit code {result.returncode} (log {log}):\n  " + "\n  ".join(tail))
    return time.time() - start


def write_models(work, stdcell, srams):
    # Yosys builds functional models from the Liberty. It leaves the clock gates
    # out (statetable), so their models come from tests/scan_shift_cells.v.
    models = work / "cells.v"
    stubs = work / "macros.v"
    script = [f"read_liberty -ignore_miss_func {stdcell}", f"write_verilog -noattr {models}", "design -reset"]
    script += [f"read_liberty -lib {path}" for path in srams]
    script += [f"write_verilog -noattr -blackboxes {stubs}"]
    run(["yosys", "-q", "-p", "; ".join(script)], work / "cells.log", 300, "cell model generation")
    text = models.read_text()
    for gate in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        if re.search(rf"^module {gate}\b", text, re.M):
            raise SetupError(f"Yosys now models {gate}; drop the hand-written model")
    return [models, stubs]


def write_harness(work, module, level):
    setting = LEVELS[level]
    chains = len(module.bits("scan_in"))
    lines = ["module scan_harness (", "  input wire clk,",
             f"  input wire [{chains - 1}:0] scan_in,", f"  output wire [{chains - 1}:0] scan_out", ");", "",
             f"  {module.name} dut ("]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        width = len(module.bits(port))
        if port in ("scan_in", "scan_out"):
            value = port
        elif port == setting["clock"]:
            value = "clk"
        elif direction == "output":
            value = ""
        elif port in setting["high"]:
            value = f"{width}'b" + "1" * width
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    for name in [setting["clock"]] + setting["high"]:
        if name not in module.ports:
            raise SetupError(f"{module.name} has no port {name}")
    path = work / "harness.v"
    path.write_text("\n".join(lines))
    return path


# COMPARISON
def measure(sent, seen):
    # The smallest shift, either polarity, under which every output after the
    # chain has filled equals the input.
    cycles = len(sent)
    for length in range(1, cycles - MARGIN + 1):
        tail = seen[length - 1:]
        head = sent[:cycles - length + 1]
        if tail == head:
            return length, False
        if tail == head.translate(str.maketrans("01", "10")):
            return length, True
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", help="netlist of the partition, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect-fault", metavar="REGEX",
                        help="pass only if the check fails on a design fault matching REGEX")
    options = parser.parse_args()

    try:
        faults, report = check(options)
    except (SetupError, NetlistError) as error:
        print(f"SCAN SHIFT ERROR: {error}")
        return 2

    print(report)
    if options.expect_fault:
        pattern = re.compile(options.expect_fault)
        if any(pattern.search(fault) for fault in faults):
            print(f"SCAN SHIFT FAULT SEEN as expected ({len(faults)} findings)")
            for fault in faults[:8]:
                print(f"  {fault}")
            return 0
        print(f"SCAN SHIFT FAIL: expected a fault matching '{options.expect_fault}'")
        for fault in faults[:8]:
            print(f"  {fault}")
        return 1
    if faults:
        print("SCAN SHIFT FAIL")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print("SCAN SHIFT PASS")
    return 0


def check(options):
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise SetupError(f"{tool} not found on PATH")
    level = options.level
    setting = LEVELS[level]
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench = ROOT / "tests" / "scan_shift_tb.sv"
    gates = ROOT / "tests" / "scan_shift_cells.v"
    for path in (options.netlist, bench, gates) + ((options.block_netlist,) if options.block_netlist else ()):
        if not Path(path).is_file():
            raise SetupError(f"missing file {path}")

    # Copy the inputs first, since the flow may rewrite them during the run
    netlist = work / "netlist.v"
    shutil.copyfile(options.netlist, netlist)
    modules = read_netlist(netlist)
    if level not in modules:
        raise SetupError(f"{options.netlist} has no module {level}")
    sources = [netlist]
    blocks = {}
    block_name = setting.get("block")
    if block_name:
        if block_name in modules:
            blocks[block_name] = modules[block_name]
        elif options.block_netlist:
            block_copy = work / "block_netlist.v"
            shutil.copyfile(options.block_netlist, block_copy)
            block_modules = read_netlist(block_copy)
            if block_name not in block_modules:
                raise SetupError(f"{options.block_netlist} has no module {block_name}")
            blocks[block_name] = block_modules[block_name]
            sources.insert(0, block_copy)
        else:
            raise SetupError(f"{level} needs --block-netlist with module {block_name}")

    # Trace
    faults = []
    block_chains = {}
    flop_total = 0
    for name, block in blocks.items():
        block_chains[name], count = trace_module(block, {}, {}, faults)
        used = sum(1 for master, _, _ in modules[level].instances if master == name)
        flop_total += count * used
    module = modules[level]
    chains, count = trace_module(module, blocks, block_chains, faults)
    flop_total += count
    if len(chains) != setting["chains"]:
        faults.append(f"{level} has {len(chains)} chains, {setting['chains']} expected")

    # Simulate
    masters = {master for m in [module] + list(blocks.values()) for master, _, _ in m.instances}
    stdcell, srams = kit_files({m for m in masters if m.startswith("RM_IHPSG13")})
    models = write_models(work, stdcell, srams)
    harness = write_harness(work, module, level)
    longest = max([len(chain.flops) for chain in chains] + [flop_total // max(len(chains), 1)])
    cycles = longest + MARGIN

    # The partition stays a module of its own at the top, else Verilator inlines
    # four copies and the build takes several times longer.
    config = work / "build.vlt"
    config.write_text("`verilator_config\n" + "".join(f'no_inline -module "{name}"\n' for name in blocks))
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    compile_seconds = run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--x-assign", "fast", "--x-initial", "fast", "--top-module", "scan_shift_tb",
         f"-GCHAINS={len(chains)}", f"-GCYCLES={cycles}", "--Mdir", str(build),
         "-j", str(options.threads), "--build-jobs", str(options.threads), "-CFLAGS", "-O1",
         str(config), str(gates)] + [str(m) for m in models] + [str(s) for s in sources] + [str(harness), str(bench)],
        work / "verilator.log", COMPILE_SECONDS, "Verilator build")
    log = work / "shift.log"
    run_seconds = run([str(build / "Vscan_shift_tb")], log, RUN_SECONDS, "shift simulation")

    sent, seen = {}, {}
    finished = False
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"CHAIN (\d+) (SENT|SEEN) ([01]+)", line.strip())
        if match:
            (sent if match.group(2) == "SENT" else seen)[int(match.group(1))] = match.group(3)
        elif line.strip() == "SHIFT DONE":
            finished = True
        elif line.strip() and not line.startswith("- "):
            raise SetupError(f"unexpected simulation output: {line.strip()[:120]}")
    if not finished or len(sent) != len(chains) or len(seen) != len(chains):
        raise SetupError(f"simulation ended without every chain's record (log {log})")

    rows = [f"{level}: {len(chains)} chains, {flop_total} scan flops, {cycles} shift cycles",
            f"build {compile_seconds:.0f} s, simulation {run_seconds:.1f} s", "",
            "chain  traced  measured  inverted  result"]
    for chain in chains:
        length, inverted = measure(sent[chain.index], seen[chain.index])
        traced = "-" if chain.error else str(len(chain.flops))
        if length is None:
            result = "does not shift"
            faults.append(f"chain {chain.index} does not shift: scan_out[{chain.index}] never repeats scan_in[{chain.index}]")
        elif chain.error:
            result = "trace failed"
        elif length != len(chain.flops):
            result = "wrong length"
            faults.append(f"chain {chain.index} shifts in {length} cycles but {len(chain.flops)} flops were traced")
        elif inverted != chain.inverted:
            result = "wrong polarity"
            faults.append(f"chain {chain.index} polarity differs from the traced one")
        else:
            result = "ok"
        rows.append(f"{chain.index:5d}  {traced:>6}  {length if length else '-':>8}  "
                    f"{('yes' if inverted else 'no') if length else '-':>8}  {result}")
    return faults, "\n".join(rows)


if __name__ == "__main__":
    sys.exit(main())
