#!/usr/bin/env python3
# Scan-shift simulation of a level's placed netlist: traces every chain and flushes it in Verilator
import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gates

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = ["models/fakeram_256x128.v", "models/fakeregfile_128x64.v", "models/fakeram7_64x28.v"]
MUTATIONS = ("cut", "swap", "cross")

# Cycles past the longest chain, so that every chain shows a stretch of this
# many bits after its own delay
WINDOW = 512


class Log:
    def __init__(self, path):
        self.handle = open(path, "w")

    def __call__(self, text=""):
        print(text, flush=True)
        self.handle.write(text + "\n")
        self.handle.flush()


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"^chain (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\] (\d+) flops$", line.strip())
            if not match or match.group(1) != match.group(2) or match.group(1) != match.group(3):
                raise ValueError("%s: unparsed line %r" % (path, line.rstrip()))
            lengths[int(match.group(1))] = int(match.group(4))
    if not lengths:
        raise ValueError("%s: no chain lines" % path)
    return lengths


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


class Design:
    """One module of a netlist with its net drivers."""

    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    self.drivers[bit] = ("port", bit)
        for instance in module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                raise RuntimeError("no pin directions for cell %s" % instance.cell)
            for pin, bits in instance.pins.items():
                if pins.get(pin) == "output":
                    for position, bit in enumerate(bits):
                        self.drivers[bit] = (instance, pin, position)
        self.scan_flops = [instance for instance in module.instances if gates.is_scan_flop(instance.cell)]
        self.by_name = {instance.name: instance for instance in module.instances}


def trace(design, chain, block_chains=None):
    """Walks chain `chain` back from its scan_out bit to a scan_in bit.

    Returns (elements in shift order, flop count, inversions, error). An
    element is a flop instance or (block instance, block chain).
    """
    net = "scan_out[%d]" % chain
    elements = []
    flops = 0
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return elements[::-1], flops, inversions, "loop at net %s" % net
        seen.add(net)
        source = design.drivers.get(net)
        if source is None:
            return elements[::-1], flops, inversions, "net %s has no driver" % net
        if source[0] == "port":
            if source[1] != "scan_in[%d]" % chain:
                return elements[::-1], flops, inversions, "starts at port %s" % source[1]
            return elements[::-1], flops, inversions, None
        instance, pin, position = source
        if gates.is_buffer(instance.cell):
            net = instance.pins["A"][0]
        elif gates.is_inverter(instance.cell):
            inversions += 1
            net = instance.pins["A"][0]
        elif gates.is_scan_flop(instance.cell) and pin == "QN":
            elements.append(instance)
            flops += 1
            inversions += 1
            net = instance.pins["SI"][0] if instance.pins.get("SI") else "(open SI of %s)" % instance.name
        elif block_chains is not None and instance.cell in block_chains and pin == "scan_out":
            width = len(instance.pins["scan_out"])
            index = width - 1 - position
            length, polarity = block_chains[instance.cell][index]
            elements.append((instance, index))
            flops += length
            inversions += polarity
            net = instance.pins["scan_in"][width - 1 - index]
        else:
            return elements[::-1], flops, inversions, "passes through %s %s pin %s" % (instance.cell, instance.name, pin)


def trace_level(design, count, block_chains=None):
    chains = []
    owner = {}
    errors = []
    for chain in range(count):
        elements, flops, inversions, error = trace(design, chain, block_chains)
        for element in elements:
            if isinstance(element, tuple):
                continue
            if element.name in owner:
                error = error or "flop %s is also on chain %d" % (element.name, owner[element.name])
            owner[element.name] = chain
        chains.append({"elements": elements, "length": flops, "polarity": inversions % 2, "error": error})
        if error:
            errors.append("chain %d: %s" % (chain, error))
    stray = [flop.name for flop in design.scan_flops if flop.name not in owner]
    if stray:
        errors.append("%d scan flops on no chain, first %s" % (len(stray), ", ".join(stray[:3])))
    return chains, errors


def mutate(text, design, chains, kind, log):
    """Applies a recipe for a broken netlist. Returns the new text."""
    edits = []

    def flops_of(chain):
        return [element for element in chains[chain]["elements"] if not isinstance(element, tuple)]

    def reconnect(instance, pin, bits):
        start, end = instance.spans[pin]
        edits.append((start, end, bits))
        instance.pins[pin] = [bits]

    if kind == "cut":
        flops = flops_of(1 if len(flops_of(1)) else 0)
        victim = flops[len(flops) // 2]
        log("mutation cut: SI of %s tied low" % victim.name)
        reconnect(victim, "SI", "1'b0")
    elif kind == "swap":
        first = flops_of(0)[len(flops_of(0)) // 3]
        second = flops_of(1)[2 * len(flops_of(1)) // 3]
        first_net, second_net = first.pins["SI"][0], second.pins["SI"][0]
        log("mutation swap: SI of %s (chain 0) and %s (chain 1) exchanged" % (first.name, second.name))
        reconnect(first, "SI", second_net)
        reconnect(second, "SI", first_net)
    elif kind == "cross":
        blocks = [instance for instance in design.module.instances if "scan_in" in instance.pins]
        if blocks:
            block = blocks[0]
            bits = list(block.pins["scan_in"])
            bits[-1], bits[-2] = bits[-2], bits[-1]
            log("mutation cross: scan_in[0] and scan_in[1] of %s exchanged" % block.name)
            reconnect(block, "scan_in", "{" + ", ".join(bits) + "}")
            block.pins["scan_in"] = bits
        else:
            # At a slice, the first flops of chains 0 and 1 take each other's input
            first, second = flops_of(0)[0], flops_of(1)[0]
            first_net, second_net = first.pins["SI"][0], second.pins["SI"][0]
            log("mutation cross: first flops %s and %s take each other's scan input" % (first.name, second.name))
            reconnect(first, "SI", second_net)
            reconnect(second, "SI", first_net)

    for start, end, bits in sorted(edits, reverse=True):
        text = text[:start] + bits + text[end:]
    return text


def netlist_of(level, odb, netlist, folder, log):
    if netlist:
        return netlist
    if not os.path.exists(odb):
        raise FileNotFoundError("no database %s" % odb)
    path = os.path.join(folder, level + ".v")
    started = time.time()
    gates.write_netlist_from_odb(odb, path, os.path.join(folder, level + "_write_verilog.log"))
    log("netlist: %s written from %s in %.0f s" % (os.path.relpath(path, ROOT), odb, time.time() - started))
    return path


def build_model(level, sources, folder, threads, log):
    started = time.time()
    model = os.path.join(folder, "model")

    # The C++ of a flat gate netlist is hundreds of megabytes, and gcc takes
    # hours on it at -Os, so it is compiled unoptimised
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(threads), "--prefix", "Vlevel",
               "--top-module", level, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique", "--verilate-jobs", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-CFLAGS", "-O0", "-Mdir", model] + sources + [os.path.join(ROOT, "scripts", "scan_shift_tb.cpp")]
    with open(os.path.join(folder, "verilator.log"), "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError("verilator failed (see %s)" % os.path.join(folder, "verilator.log"))
    log("model: built by Verilator in %.0f s" % (time.time() - started))
    return os.path.join(model, "Vlevel")


def simulate(binary, count, cycles, folder, seed, log):
    generator = random.Random(seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(count)]
    stimulus = os.path.join(folder, "stimulus.hex")
    response = os.path.join(folder, "response.hex")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(count))
            handle.write("%x\n" % word)
    started = time.time()
    subprocess.run([binary, stimulus, response, "+verilator+rand+reset+2", "+verilator+seed+%d" % seed],
                   check=True, timeout=3600)
    log("shift: %d cycles in %.0f s" % (cycles, time.time() - started))
    with open(response) as handle:
        words = [int(line, 16) for line in handle]
    if len(words) != cycles:
        raise RuntimeError("response has %d cycles, expected %d" % (len(words), cycles))
    outputs = [[(word >> chain) & 1 for word in words] for chain in range(count)]
    return streams, outputs


def measure(stream, output):
    """(delay, polarity) with output[t] == stream[t - delay] ^ polarity for every t >= delay, else None."""
    cycles = len(stream)
    stream_bits = sum(bit << index for index, bit in enumerate(stream))
    output_bits = sum(bit << index for index, bit in enumerate(output))
    for delay in range(0, cycles - WINDOW + 1):
        mask = (1 << (cycles - delay)) - 1
        difference = ((output_bits >> delay) ^ stream_bits) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan-shift simulation of a placed or routed netlist")
    parser.add_argument("--level", choices=("dbf_slice", "dbf_top"), default="dbf_slice")
    parser.add_argument("--odb", help="database of the level (default build/LEVEL/4_place.odb)")
    parser.add_argument("--netlist", help="Verilog netlist of the level in place of --odb")
    parser.add_argument("--report", help="chain report of the flow (default build/LEVEL/reports/scan_chains.rpt)")
    parser.add_argument("--no-report", action="store_true", help="check lengths against the netlist alone")
    parser.add_argument("--slice-odb", default="build/dbf_slice/4_place.odb")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-report", default="build/dbf_slice/reports/scan_chains.rpt")
    parser.add_argument("--mutate", choices=MUTATIONS,
                        help="break the netlist, and the run must fail: cut ties low the scan input of the middle "
                             "flop of chain 1; swap exchanges the scan inputs of a flop of chain 0 and one of "
                             "chain 1; cross exchanges scan inputs 0 and 1 of the first block instance, or at a "
                             "slice those of the first flops of chains 0 and 1")
    parser.add_argument("--out", help="work folder (default build/LEVEL/scan_shift[_MUTATION])")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.chdir(ROOT)
    level = args.level
    folder = os.path.abspath(args.out or os.path.join("build", level, "scan_shift" + ("_" + args.mutate if args.mutate else "")))
    os.makedirs(folder, exist_ok=True)
    log = Log(os.path.join(folder, "scan_shift.log"))
    started = time.time()
    failures = []
    log("scan shift: %s%s" % (level, ", mutation " + args.mutate if args.mutate else ""))

    # Netlists
    level_netlist = netlist_of(level, args.odb or os.path.join("build", level, "4_place.odb"), args.netlist, folder, log)
    sources = [os.path.join(ROOT, path) for path in SRAM_MODELS]
    netlist_files = [level_netlist]
    if level == "dbf_top":
        slice_netlist = netlist_of("dbf_slice", args.slice_odb, args.slice_netlist, folder, log)
        netlist_files.insert(0, slice_netlist)

    # Structure of every chain
    parsed = {}
    texts = {}
    for path in netlist_files:
        modules, text = gates.read_netlist(path)
        for name, module in modules.items():
            parsed[name] = module
            texts[name] = (path, text)
    if level not in parsed:
        raise RuntimeError("netlist %s has no module %s" % (level_netlist, level))
    cells = {instance.cell for module in parsed.values() for instance in module.instances} - set(parsed)
    cells -= {"fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x28"}
    cell_file = os.path.join(folder, "cells.v")
    gates.write_cell_models(cells, os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                            cell_file, os.path.join(folder, "cells_yosys.log"))
    directions = gates.cell_directions([cell_file] + sources)
    for name, module in parsed.items():
        directions[name] = {port: entry[0] for port, entry in module.ports.items()}

    block_chains = None
    expected = {}
    if level == "dbf_top":
        slice_design = Design(parsed["dbf_slice"], directions)
        slice_count = len(parsed["dbf_slice"].port_bits("scan_out"))
        slice_chains, errors = trace_level(slice_design, slice_count)
        failures += ["dbf_slice " + error for error in errors]
        block_chains = {"dbf_slice": [(chain["length"], chain["polarity"]) for chain in slice_chains]}
        log("dbf_slice chains: %s flops" % " ".join(str(chain["length"]) for chain in slice_chains))

        # One slice in gates takes about nine minutes to build in Verilator, so
        # at the top each slice instance shifts as its four traced chains. The
        # slice's own run covers its gates.
        chain_model = os.path.join(folder, "dbf_slice_chains.v")
        gates.write_chain_model(parsed["dbf_slice"], block_chains["dbf_slice"], chain_model)
        log("slices: modelled by their traced chains (%s)" % os.path.relpath(chain_model, ROOT))
        slice_report = read_report(args.slice_report)
        for index, chain in enumerate(slice_chains):
            if slice_report.get(index) != chain["length"]:
                failures.append("dbf_slice chain %d: %d flops in the netlist, %s in %s"
                                % (index, chain["length"], slice_report.get(index), args.slice_report))

    design = Design(parsed[level], directions)
    count = len(parsed[level].port_bits("scan_out"))
    if len(parsed[level].port_bits("scan_in")) != count:
        failures.append("scan_in and scan_out differ in width")
    chains, _ = trace_level(design, count, block_chains)

    if args.mutate:
        path, text = texts[level]
        text = mutate(text, design, chains, args.mutate, log)
        level_netlist = os.path.join(folder, level + "_" + args.mutate + ".v")
        with open(level_netlist, "w") as handle:
            handle.write(text)
        netlist_files[-1] = level_netlist
        design = Design(parsed[level], directions)
    chains, errors = trace_level(design, count, block_chains)
    failures += errors

    # Lengths against the flow's report
    # Each slice chain leaves the top through its exit and end registers
    if level == "dbf_top":
        expected.update({2 + 4 * s + c: slice_report[c] + 2 for s in range(8) for c in slice_report})
    if args.no_report:
        log("report: none, lengths from the netlist only")
    else:
        report = args.report or os.path.join("build", level, "reports", "scan_chains.rpt")
        own = read_report(report)
        expected.update(own)
        log("report: %s, %d chains" % (report, len(own)))
        unknown = sorted(set(expected) - set(range(count)))
        if unknown:
            failures.append("chains %s in the report are not in the netlist" % unknown)
        for chain in range(count):
            if chain not in expected:
                failures.append("chain %d is in no report" % chain)
            elif expected[chain] != chains[chain]["length"]:
                failures.append("chain %d: %d flops in the netlist, %d in the report"
                                % (chain, chains[chain]["length"], expected[chain]))

    # Shift
    longest = max(max(chain["length"] for chain in chains), max(expected.values(), default=0))
    cycles = longest + WINDOW
    simulated = [chain_model, level_netlist] if level == "dbf_top" else [level_netlist]
    binary = build_model(level, [cell_file] + sources + simulated, folder, args.threads, log)
    streams, outputs = simulate(binary, count, cycles, folder, args.seed, log)

    log()
    log("chain  netlist  report  shifted  polarity  result")
    for chain in range(count):
        structure = chains[chain]
        result = measure(streams[chain], outputs[chain])
        verdict = "ok"
        if structure["error"]:
            verdict = "broken: " + structure["error"]
        if result is None:
            verdict = "no delay up to %d cycles matches" % (cycles - WINDOW)
            shifted, polarity = "-", "-"
        else:
            shifted = str(result[0])
            polarity = "inverted" if result[1] else "true"
            if result[0] != structure["length"]:
                verdict = "shifts in %d cycles, netlist has %d flops" % (result[0], structure["length"])
            elif result[1] != structure["polarity"]:
                verdict = "polarity %s, netlist gives %s" % (polarity, "inverted" if structure["polarity"] else "true")
            elif chain in expected and expected[chain] != result[0]:
                verdict = "shifts in %d cycles, report has %d" % (result[0], expected[chain])
        if verdict != "ok":
            failures.append("chain %d: %s" % (chain, verdict))
        log("%5d  %7d  %6s  %7s  %8s  %s" % (chain, structure["length"], expected.get(chain, "-"), shifted, polarity, verdict))

    log()
    flops = len(design.scan_flops)
    log("%d chains, %d scan flops at this level, %d shift cycles, %.0f s in all"
        % (count, flops, cycles, time.time() - started))
    for failure in failures:
        log("FAIL " + failure)
    log("RESULT %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("RESULT FAIL (%s: %s)" % (type(error).__name__, error), flush=True)
        sys.exit(2)
