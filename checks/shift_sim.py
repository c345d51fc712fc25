#!/usr/bin/env python3
# Scan shift simulation (Verilator) through every chain of the top and engine netlists, at given stagger delays
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models
import netlist
from simulation import ROOT, MACRO_MODELS, run, sources

TEST_PORTS = {"scan_clk", "test_mode", "scan_en", "scan_in", "scan_out"}
DELAY_CELL = re.compile(r"^u_stagger\.g_line\[(\d+)\]\.u_line\.g_cell\[(\d+)\]\.u_delay$")
DELAY_MODEL = "tests/cases/shift_delay_cell.sv"
GROUP_ROOTS = ["u_stagger.u_top_mux.u_mux"] + ["u_stagger.g_engine[%d].u_mode_mux.u_mux" % k for k in range(4)]
EDGES = {None: 0, "rising": 1, "falling": 2}


def verilog_bit(bit):
    """A net bit as a Verilog reference, escaped where its name needs it."""
    if bit.startswith("\\"):
        return bit + " "
    name, index = re.match(r"^(.*?)(\[\d+\])?$", bit).groups()
    if not re.match(r"^[A-Za-z_][\w$]*$", name):
        name = "\\" + name + " "
    return name + (index or "")


def port_index(name, port):
    match = re.match(r"^%s\[(\d+)\]$" % port, name or "")
    if not match:
        sys.exit("FAIL: %s is not a bit of %s" % (name, port))
    return int(match.group(1))


def element_edge(element, top, tag):
    """Edge code of a head or tail flop, which must be a flop of the top netlist."""
    if element is None:
        return 0
    if element.get("flop") not in top or element.get("edge") not in ("rising", "falling"):
        sys.exit("FAIL: %s: %s is not a flop of the top netlist with a rising or falling edge" % (tag, element))
    return EDGES[element["edge"]]


def load_chains(top_path, engine_path, top, engine_name, blocks):
    """Every chain on the top's ports: (label, scan_in bit, scan_out bit, flops, head edge, tail edge).

    The engine chains come from the top's description, and their flops must
    match the engine's own description.
    """
    for path in (top_path, engine_path):
        if not os.path.isfile(path):
            sys.exit("FAIL: %s not found" % path)
    try:
        description = json.load(open(top_path))
        own = description["chains"]
        block_chains = description["block_chains"]
        inner = {chain["chain"]: chain["order"] for chain in json.load(open(engine_path))["chains"]}
    except (ValueError, KeyError, TypeError) as error:
        sys.exit("FAIL: chain description not understood: %s" % error)
    names = {name for _cell, name, _pins in top.instances}
    chains = []
    for chain in own + block_chains:
        try:
            instance = chain.get("instance")
            tag = "chain %d" % chain["chain"]
            if instance:
                tag += " (%s chain %d)" % (instance, chain["block_chain"])
                if instance not in blocks or chain["block_chain"] not in inner:
                    sys.exit("FAIL: %s: no such %s instance or chain" % (tag, engine_name))
                flops = [tuple(flop.split("/", 1)) for flop in chain["order"]]
                if [name for _block, name in flops] != inner[chain["block_chain"]] or \
                        any(block != instance for block, _name in flops):
                    sys.exit("FAIL: %s: flops differ from the engine's own description" % tag)
            else:
                flops = [(None, flop) for flop in chain["order"]]
            if not flops or len(flops) != chain["length"]:
                sys.exit("FAIL: %s: length %s for %d flops" % (tag, chain["length"], len(flops)))
            chains.append((tag, port_index(chain["scan_in"], "scan_in"), port_index(chain["scan_out"], "scan_out"),
                           flops, element_edge(chain["head"], names, tag), element_edge(chain["tail"], names, tag)))
        except KeyError as error:
            sys.exit("FAIL: chain description %s lacks %s" % (top_path, error))
    return chains


def delay_lines(top, text):
    """The stagger delay-line cells, renamed to the bench's delay model in a copy of the netlist."""
    lines = {}
    for cell, name, _pins in top.instances:
        match = DELAY_CELL.match(name)
        if match:
            if not re.match(r"^(BUF|HB)", cell):
                sys.exit("FAIL: delay-line cell %s is a %s, not a buffer" % (name, cell))
            lines.setdefault(int(match.group(1)), []).append(name)
    counts = {len(cells) for cells in lines.values()}
    if sorted(lines) != list(range(len(GROUP_ROOTS) - 1)) or len(counts) != 1:
        sys.exit("FAIL: expected %d delay lines of equal length, found %s"
                 % (len(GROUP_ROOTS) - 1, {k: len(v) for k, v in sorted(lines.items())}))
    pattern = re.compile(r"^(\s*)\w+(\s+\\u_stagger\.g_line\[\d+\]\.u_line\.g_cell\[\d+\]\.u_delay\s)", re.M)
    text, renamed = pattern.subn(r"\1shift_delay_cell\2", text)
    if renamed != sum(len(cells) for cells in lines.values()):
        sys.exit("FAIL: renamed %d delay-line cells in the netlist copy, found %d" % (renamed, len(lines) * counts.pop()))
    return text, len(lines), counts.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-chains", required=True)
    parser.add_argument("--line-delay", action="append", required=True, metavar="NAME=PS",
                        help="delay of one stagger line for a run, e.g. slow=825")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--short-load", action="store_true",
                        help="shift one bit less than a full load, which the bench must catch")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    runs = []
    for item in args.line_delay:
        match = re.match(r"^(\w+)=(\d+(?:\.\d+)?)$", item)
        if not match:
            sys.exit("FAIL: --line-delay %s is not NAME=PS" % item)
        runs.append((match.group(1), float(match.group(2))))

    top_path = sources([args.top_netlist], [])[0]
    top = netlist.top_module(netlist.read(top_path))
    engine = netlist.top_module(netlist.read(sources([args.engine_netlist], [])[0]))
    blocks = {name for cell, name, _pins in top.instances if cell == engine.name}
    chains = load_chains(args.top_chains, args.engine_chains, top, engine.name, blocks)
    high, low = top.ranges.get("scan_in", (-1, 0))
    for position in (1, 2):
        if sorted(chain[position] for chain in chains) != list(range(low, high + 1)):
            sys.exit("FAIL: %d chains described, not one on each of the %d scan port pairs"
                     % (len(chains), high - low + 1))
    length = max(len(chain[3]) for chain in chains)
    shifts = max(len(chain[3]) + (chain[4] > 0) + (chain[5] > 0) for chain in chains)
    print("%d chains of %d to %d scan flops, %d shifts a load with heads and tails"
          % (len(chains), min(len(chain[3]) for chain in chains), length, shifts))

    # run-time copy of the top netlist with the delay model on the lines
    text, line_count, cells = delay_lines(top, open(top_path).read())
    netlist_copy = os.path.join(args.out, "top_netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text)
    print("%d delay lines of %d cells, each cell given 1/%d of a line's delay" % (line_count, cells, cells))

    # design instance and chain tables for the bench
    lines = ["localparam int CHAINS = %d;" % len(chains), "localparam int LENGTH = %d;" % length,
             "localparam int SHIFTS = %d;" % shifts, "localparam int GROUPS = %d;" % len(GROUP_ROOTS)]
    connections = []
    for port, direction in top.ports.items():
        port_high, port_low = top.ranges.get(port, (0, 0))
        if port in ("scan_in", "scan_out"):
            lines.append("%s [%d:%d] %s;" % ("logic" if direction == "input" else "wire", port_high, port_low, port))
        if port in TEST_PORTS:
            connections.append(".%s(%s)" % (port, port))
        elif direction == "input":
            # Functional inputs are held, resets inactive, clk stopped low.
            value = 1 if port.endswith("_n") else 0
            connections.append(".%s(%d'd%d)" % (port, port_high - port_low + 1, value))
        else:
            connections.append(".%s()" % port)
    lines.append("%s dut (\n  %s\n);" % (top.name, ",\n  ".join(connections)))
    for name, position in [("chain_in", 1), ("chain_out", 2), ("chain_head", 4), ("chain_tail", 5)]:
        lines.append("int %s [CHAINS] = '{%s};" % (name, ", ".join(str(chain[position]) for chain in chains)))
    lines.append("int chain_length [CHAINS] = '{%s};" % ", ".join(str(len(chain[3])) for chain in chains))

    # Each flop is read at the net on its QN pin: Verilator does not resolve a
    # reference to a port of a cell instance.
    outputs = {}
    for block, module in [(None, top), ("engine", engine)]:
        for cell, name, pins in module.instances:
            if "QN" in pins:
                outputs[(block, name)] = verilog_bit(netlist.bits(pins["QN"], module)[0])
    lines.append("wire [LENGTH-1:0] chain_qn [CHAINS];")
    for index, chain in enumerate(chains):
        peeks = ["1'b0"] * (length - len(chain[3]))
        for block, flop in reversed(chain[3]):
            key = ("engine" if block else None, flop)
            if key not in outputs:
                sys.exit("FAIL: %s: flop %s has no QN net in the netlist" % (chain[0], flop))
            peeks.append("dut.%s%s" % (block + "." if block else "", outputs[key]))
        lines.append("assign chain_qn[%d] = {%s};" % (index, ", ".join(peeks)))

    # group clocks at the stagger multiplexers
    drivers = {name: pins for _cell, name, pins in top.instances}
    lines.append("wire [GROUPS-1:0] group_clk;")
    for group, name in enumerate(GROUP_ROOTS):
        if name not in drivers or "Y" not in drivers[name]:
            sys.exit("FAIL: stagger multiplexer %s not found in the top netlist" % name)
        lines.append("assign group_clk[%d] = dut.%s;" % (group, verilog_bit(netlist.bits(drivers[name]["Y"], top)[0])))
    with open(os.path.join(args.out, "shift_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    cells_file = asap7_models.write_models(os.path.join(args.out, "cells"), [], verilator=True)
    design = sources([DELAY_MODEL] + MACRO_MODELS + [netlist_copy, args.engine_netlist], [])
    build = os.path.join(args.out, "obj")
    run(["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "--no-assert", "--x-assign", "unique", "--x-initial", "unique",
         "-O1", "-CFLAGS", "-O1", "-I" + args.out, "--Mdir", build, "--top-module", "shift_tb",
         os.path.join(ROOT, "checks/shift_tb.sv"), cells_file] + design,
        os.path.join(args.out, "build.log"), 3600)

    # one simulation for each line delay
    failed = []
    for name, delay in runs:
        log = os.path.join(args.out, "simulate_%s.log" % name)
        print("%s: %g ps a line, %g ps a cell" % (name, delay, delay / cells))
        run([os.path.join(build, "Vshift_tb"), "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed,
             "+line_delay=%.6f" % (delay / 1000), "+cell_delay=%.9f" % (delay / cells / 1000)]
            + (["+short_load"] if args.short_load else []), log, args.timeout)
        passed = False
        for line in open(log).read().splitlines():
            match = re.match(r"^CHAIN (\d+) WRONG (\d+) (\d+)$", line)
            if match:
                tag, scan_in, scan_out, _flops, head, tail = chains[int(match.group(1))]
                print("FAIL: %s from scan_in[%d] to scan_out[%d], with %s head and %s tail: %s strobes at scan_out"
                      " and %s flops after loads wrong"
                      % (tag, scan_in, scan_out, ["no", "a rising", "a falling"][head],
                         ["no", "a rising", "a falling"][tail], match.group(2), match.group(3)))
            elif line.startswith(("FAIL", "chains", "  ")):
                print("%s: %s" % (name, line))
            passed = passed or line == "SHIFT PASS"
        if not passed:
            failed.append(name)
        print("%s: %s" % (name, "SHIFT PASS" if passed else "failed, see %s" % log))

    if failed:
        sys.exit("FAIL: scan shift simulation failed at line delay %s" % ", ".join(failed))
    print("PASS: every chain loads, captures and unloads at line delays %s"
          % ", ".join("%g ps (%s)" % (delay, name) for name, delay in runs))


if __name__ == "__main__":
    main()
