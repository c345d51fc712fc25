#!/usr/bin/env python3
# Scan chains: one stagger group each, balanced and at most 350 flops between the ports, every flop covered, heads and tails as described
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from simulation import ROOT

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_PATH = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
INVERTING = re.compile(r"^(INV|CKINV)")
FALLING = re.compile(r"^(DFFL|SDFL)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TOP_MUX = "u_stagger.u_top_mux.u_mux"
ENGINE_MUX = re.compile(r"^u_stagger\.g_engine\[(\d+)\]\.u_mode_mux\.u_mux$")


def rtl_instances(path):
    """(module, instance, text) of every instance in one RTL file."""
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s*(#\s*\((?:[^;]*?)\))?\s*(u_\w+)\s*\(([^;]*?)\);", re.M | re.S)
    return [(match.group(1), match.group(3), (match.group(2) or "") + match.group(4))
            for match in pattern.finditer(text)]


def connections(text):
    """Port and parameter connections of one instance, by name."""
    return {port: " ".join(net.split()) for port, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", text)}


def top_rules():
    """Flops kept out of the chains, synchronizer first stages and reset synchronizers, from the top's RTL.

    The TAP side of a synchronizer runs on tck, so it counts as part of the TAP.
    """
    excluded = []
    first_stages = []
    resets = {}
    module_text = open(os.path.join(ROOT, "rtl/tmu_reset_sync.sv")).read()
    default_stages = int(re.search(r"parameter\s+int\s+STAGES\s*=\s*(\d+)", module_text).group(1))
    for module, name, text in rtl_instances(os.path.join(ROOT, "rtl/andradite_tmu.sv")):
        if module in ("tmu_tap", "tmu_reset_sync"):
            excluded.append(name + ".")
            if module == "tmu_reset_sync":
                ports = connections(text)
                resets[name] = (ports["clk"], ports["rst_n_in"], int(ports.get("STAGES", default_stages)))
        elif module == "tmu_sync":
            if re.search(r"\.clk\s*\(\s*tck\s*\)", text):
                excluded.append(name + ".")
            else:
                width = re.search(r"\.WIDTH\s*\(\s*(\d+)\s*\)", text)
                first_stages.append((name, int(width.group(1)) if width else 1))
    return excluded, first_stages, resets


def merged_into(name, resets, flops):
    """The reset synchronizer that holds the stages of name, if synthesis merged the two.

    Synthesis merges registers with the same clock and data, so two
    synchronizers of one reset on one clock share their first stages, under
    the name of one of them. The other must have at least as many stages, and
    each of them must be in the netlist.
    """
    if name not in resets:
        return None
    clock, source, stages = resets[name]
    for other, (other_clock, other_source, other_stages) in sorted(resets.items()):
        if other == name or (other_clock, other_source) != (clock, source) or other_stages < stages:
            continue
        if all(any(flop.startswith("%s.stage[%d]" % (other, k)) for flop in flops) for k in range(stages)):
            return other
    return None


def is_first_stage(flop, first_stages):
    """Stage 0 of tmu_sync, named stage[0][bit] or, flattened, stage[bit] with bit below WIDTH."""
    for name, width in first_stages:
        match = re.match(re.escape(name) + r"\.stage\[(\d+)\](\[\d+\])?", flop)
        if match and (int(match.group(1)) == 0 if match.group(2) else int(match.group(1)) < width):
            return True
    return False


class Level:
    """One netlist, with the driver of every net and the nets that buffers join."""

    def __init__(self, path):
        if not os.path.isfile(path):
            sys.exit("FAIL: %s not found" % path)
        self.module = netlist.top_module(netlist.read(path))
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.parent = {}
        for cell, name, pins in self.module.instances:
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (cell, name, pins)
            if re.match(r"^(BUF|HB|INV)", cell) and "A" in pins and "Y" in pins:
                self.join(pins["A"], pins["Y"])
        for left, right in self.module.assigns:
            for a, b in zip(netlist.bits(left, self.module), netlist.bits(right, self.module)):
                self.join(a, b)
        self.flops = {name for name, cell in self.cells.items() if FLOP.match(cell)}

    def root(self, net):
        net = net.strip()
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        self.parent[self.root(a)] = self.root(b)

    def clock_source(self, net):
        """Instance, port or undriven net at the root of a clock, through buffers, inverters and clock gates."""
        inversions = 0
        for _ in range(200):
            if net not in self.driver:
                kind = "port" if net.strip() in self.module.ports else "undriven net"
                return (kind, net.strip()), inversions
            cell, name, pins = self.driver[net]
            if not CLOCK_PATH.match(cell):
                return ("instance", name), inversions
            if INVERTING.match(cell):
                inversions += 1
            net = pins.get("CLK", pins.get("A"))
        return ("loop", net), inversions

    def flop_clock(self, name):
        """Stagger group and active edge of a flop's clock."""
        source, inversions = self.clock_source(self.pins[name].get("CLK", ""))
        falling = bool(FALLING.match(self.cells[name])) != bool(inversions % 2)
        return group_of(source), "falling" if falling else "rising"

    def port_bit(self, port, index):
        """Net of one bit of a port of the level, as the buffers join it."""
        return self.root("%s[%d]" % (port, index))


def group_of(source):
    """Stagger group of a clock root: the multiplexer that drives it, or None for a port of the level."""
    kind, name = source
    if kind == "port":
        return None
    if kind == "instance" and name == TOP_MUX:
        return 0
    match = ENGINE_MUX.match(name) if kind == "instance" else None
    if match:
        return int(match.group(1)) + 1
    return "%s %s" % (kind, name)


def group_name(group):
    return "-" if group is None else "g%s" % group


def port_index(name, port):
    match = re.match(r"^%s\[(\d+)\]$" % port, name or "")
    return int(match.group(1)) if match else None


def load_description(path):
    if not os.path.isfile(path):
        sys.exit("FAIL: %s not found" % path)
    try:
        description = json.load(open(path))
        chains = description["chains"]
        block_chains = description.get("block_chains", [])
        for chain in chains + block_chains:
            for key in ("chain", "scan_in", "scan_out", "group", "clock", "length", "order", "head", "tail"):
                chain[key]
    except (ValueError, KeyError, TypeError) as error:
        sys.exit("FAIL: %s is not a chain description with groups, heads and tails: missing %s" % (path, error))
    return chains, block_chains


def check_own(label, chains, level, excluded, first_stages, problems):
    """The level's own chains: real scan flops, each on one chain, in the group described, no head or tail."""
    seen = set()
    for chain in chains:
        order = chain["order"]
        tag = "%s chain %s (%s)" % (label, chain["chain"], chain["scan_in"])
        if chain["length"] != len(order):
            problems.append("%s: length %d, but %d flops listed" % (tag, chain["length"], len(order)))
        if chain["head"] is not None or chain["tail"] is not None:
            problems.append("%s: a chain of the level's own has a head or tail flop" % tag)
        groups = set()
        for flop in order:
            if flop not in level.cells:
                problems.append("%s: %s is not in the netlist" % (tag, flop))
                continue
            if not SCAN_FLOP.match(level.cells[flop]):
                problems.append("%s: %s is a %s, not a scan flop" % (tag, flop, level.cells[flop]))
            if flop in seen:
                problems.append("%s: %s is on more than one chain" % (tag, flop))
            if any(flop.startswith(prefix) for prefix in excluded):
                problems.append("%s: %s must stay out of the chains" % (tag, flop))
            seen.add(flop)
            groups.add(level.flop_clock(flop)[0])
        if groups and groups != {chain["group"]}:
            problems.append("%s: described in group %s, but its flops are clocked from %s"
                            % (tag, group_name(chain["group"]), ", ".join(sorted(map(group_name, groups)))))
        if order and is_first_stage(order[-1], first_stages):
            problems.append("%s: ends on synchronizer first stage %s" % (tag, order[-1]))
    return seen


def check_exclusions(label, level, excluded, first_stages, resets, problems):
    """Exclusions must name real flops, or a renamed unit would slip through."""
    for prefix in excluded:
        if any(flop.startswith(prefix) for flop in level.flops):
            continue
        holder = merged_into(prefix.rstrip("."), resets, level.flops)
        if holder:
            print("note: %s: %s has no flops of its own; %s, on the same clock and reset input, holds its stages"
                  % (label, prefix.rstrip("."), holder))
        else:
            problems.append("%s: no flop matches the exclusion %s" % (label, prefix))
    for name, _width in first_stages:
        if not any(is_first_stage(flop, first_stages) and flop.startswith(name + ".") for flop in level.flops):
            problems.append("%s: no first stage found for synchronizer %s" % (label, name))


def check_element(tag, kind, element, chain, top, source, target, problems):
    """A head or tail flop: a plain flop of the top, clocked as described, between the nets it must join.

    A head takes scan_in on the falling edge of the group ahead of the
    chain's, and a tail takes the engine's scan_out on the rising edge of the
    top's group.
    """
    if element is None:
        problems.append("%s: an engine chain without a %s flop" % (tag, kind))
        return None
    flop = element.get("flop")
    if flop not in top.cells or not FLOP.match(top.cells[flop]):
        problems.append("%s: %s %s is not a flop of the top netlist" % (tag, kind, flop))
        return None
    if SCAN_FLOP.match(top.cells[flop]):
        problems.append("%s: %s %s is a scan flop" % (tag, kind, flop))
    group, edge = top.flop_clock(flop)
    if (group, edge) != (element.get("group"), element.get("edge")):
        problems.append("%s: %s %s is clocked on the %s edge of %s, described as the %s edge of %s"
                        % (tag, kind, flop, edge, group_name(group), element.get("edge"),
                           group_name(element.get("group"))))
    wanted = ("falling", chain["group"] - 1) if kind == "head" else ("rising", 0)
    if (edge, group) != wanted:
        problems.append("%s: %s %s must take the %s edge of %s" % (tag, kind, flop, wanted[0], group_name(wanted[1])))
    pins = top.pins[flop]
    output = pins.get("Q", pins.get("QN", ""))
    if top.root(pins.get("D", "")) != source or top.root(output) != target:
        problems.append("%s: %s %s does not sit between %s and %s" % (tag, kind, flop, source, target))
    return flop


def check_blocks(block_chains, engine_chains, top, engine, problems):
    """Engine chains on the top's ports: the engine's own description, its group, its head and tail flops."""
    elements = set()
    instances = {name: pins for cell, name, pins in top.module.instances if cell == engine.module.name}
    by_index = {chain["chain"]: chain for chain in engine_chains}
    covered = set()
    for chain in block_chains:
        instance = chain.get("instance")
        tag = "engine chain %s (%s, %s chain %s)" % (chain["chain"], chain["scan_in"], instance, chain.get("block_chain"))
        inner = by_index.get(chain.get("block_chain"))
        if instance not in instances or inner is None:
            problems.append("%s: no such engine instance or chain" % tag)
            continue
        covered.add((instance, inner["chain"]))
        if chain["order"] != ["%s/%s" % (instance, flop) for flop in inner["order"]] or chain["length"] != inner["length"]:
            problems.append("%s: flops differ from the engine's own description" % tag)
        pins = instances[instance]
        group = group_of(top.clock_source(pins.get("clk", ""))[0])
        if group != chain["group"] or not isinstance(group, int) or group < 1:
            problems.append("%s: described in group %s, but %s is clocked from %s"
                            % (tag, group_name(chain["group"]), instance, group_name(group)))
            continue
        scan_in = dict(zip(netlist.bits("scan_in", engine.module), netlist.bits(pins.get("scan_in", ""), top.module)))
        scan_out = dict(zip(netlist.bits("scan_out", engine.module), netlist.bits(pins.get("scan_out", ""), top.module)))
        port_in = port_index(chain["scan_in"], "scan_in")
        port_out = port_index(chain["scan_out"], "scan_out")
        if inner["scan_in"] not in scan_in or inner["scan_out"] not in scan_out or port_in is None or port_out is None:
            problems.append("%s: scan ports not found" % tag)
            continue
        for kind, element, source, target in [
                ("head", chain["head"], top.port_bit("scan_in", port_in), top.root(scan_in[inner["scan_in"]])),
                ("tail", chain["tail"], top.root(scan_out[inner["scan_out"]]), top.port_bit("scan_out", port_out))]:
            flop = check_element(tag, kind, element, chain, top, source, target, problems)
            if flop is None:
                continue
            if flop in elements:
                problems.append("%s: %s %s serves more than one chain" % (tag, kind, flop))
            elements.add(flop)
    for instance in sorted(instances):
        missing = [index for index in by_index if (instance, index) not in covered]
        if missing:
            problems.append("top: %d chains of %s are not described on the top's ports" % (len(missing), instance))
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-chains", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--max-length", type=int, default=350)
    args = parser.parse_args()

    problems = []
    excluded, first_stages, resets = top_rules()
    top_own, block_chains = load_description(args.top_chains)
    engine_own, _engine_blocks = load_description(args.engine_chains)
    top = Level(args.top_netlist)
    engine = Level(args.engine_netlist)
    if not top_own or not engine_own or not block_chains:
        sys.exit("FAIL: a chain description lists no chains, or the top's lists no engine chains")

    # own chains of each level
    check_exclusions("top", top, excluded, first_stages, resets, problems)
    seen = check_own("top", top_own, top, excluded, first_stages, problems)
    engine_seen = check_own("engine", engine_own, engine, [], [], problems)
    elements = check_blocks(block_chains, engine_own, top, engine, problems)

    # every flop on a chain, kept out, or a head or tail
    for label, level, covered, kept in [("top", top, seen | elements, excluded), ("engine", engine, engine_seen, [])]:
        missing = sorted(flop for flop in level.flops - covered if not any(flop.startswith(prefix) for prefix in kept))
        for flop in missing[:20]:
            problems.append("%s: %s (%s) is on no chain" % (label, flop, level.cells[flop]))
        if len(missing) > 20:
            problems.append("%s: %d more flops on no chain" % (label, len(missing) - 20))

    # every scan port pair carries exactly one chain
    chains = top_own + block_chains
    high, low = top.module.ranges.get("scan_in", (-1, 0))
    width = high - low + 1
    for port in ("scan_in", "scan_out"):
        bits = sorted(port_index(chain[port], port) for chain in chains if port_index(chain[port], port) is not None)
        if bits != list(range(width)):
            problems.append("top: %d chains on %s bits that are not %s[%d:0] once each" % (len(chains), port, port,
                                                                                             width - 1))

    # lengths by group, counted in scan flops as stitched
    print("%-6s %-12s %7s %10s %5s %5s %12s" % ("group", "clock", "chains", "scan flops", "min", "max", "at the ports"))
    groups = {}
    for chain in chains:
        groups.setdefault(chain["group"], []).append(chain)
    for group in sorted(groups, key=lambda g: (g is not None, str(g))):
        members = groups[group]
        lengths = [len(chain["order"]) for chain in members]
        extra = [int(chain["head"] is not None) + int(chain["tail"] is not None) for chain in members]
        ports = [length + more for length, more in zip(lengths, extra)]
        print("%-6s %-12s %7d %10d %5d %5d %6d to %d" % (group_name(group), members[0]["clock"], len(members),
                                                         sum(lengths), min(lengths), max(lengths), min(ports),
                                                         max(ports)))
    # Balance and the limit count the flops that a chain shifts through
    # between its ports, its head and tail flops at the top included.
    shifts = [len(chain["order"]) + int(chain["head"] is not None) + int(chain["tail"] is not None)
              for chain in chains]
    if max(shifts) - min(shifts) > 1:
        top_shifts = shifts[:len(top_own)]
        block_shifts = shifts[len(top_own):]
        problems.append("chains are not balanced: %d to %d flops between the ports (top %d to %d in %d chains,"
                        " engines %d to %d in %d chains with heads and tails)"
                        % (min(shifts), max(shifts), min(top_shifts), max(top_shifts), len(top_shifts),
                           min(block_shifts), max(block_shifts), len(block_shifts)))
    if max(shifts) > args.max_length:
        problems.append("longest chain has %d flops between its ports, over %d" % (max(shifts), args.max_length))

    for problem in problems:
        print("FAIL " + problem)
    sys.stdout.flush()
    if problems:
        sys.exit("FAIL: %d scan chain problems" % len(problems))
    print("PASS: %d chains of %d to %d flops between their ports" % (len(shifts), min(shifts), max(shifts)))


if __name__ == "__main__":
    main()
