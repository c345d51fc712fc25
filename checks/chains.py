#!/usr/bin/env python3
# Scan chains: one stagger group each, balanced, at most 350 flops, every flop covered, no synchronizer at an end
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
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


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
        elif module == "tmu_stagger":
            excluded.append(name + ".shift_select")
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


def clock_roots(module):
    """Net at the root of each flop's clock, through buffers, inverters and clock gates."""
    driver = {}
    for cell, name, pins in module.instances:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (cell, pins)
    roots = {}
    for cell, name, pins in module.instances:
        if not FLOP.match(cell):
            continue
        net = pins.get("CLK")
        for _ in range(200):
            if net not in driver or not CLOCK_PATH.match(driver[net][0]):
                break
            cell_pins = driver[net][1]
            net = cell_pins.get("CLK", cell_pins.get("A"))
        roots[name] = net
    return roots


# The chain description is the flow's scan_chains.json: for each scan port
# pair, its flops in order from scan_in, named as in the netlist.
def check_level(label, chains_path, netlist_path, excluded, first_stages, resets, problems):
    for path in (chains_path, netlist_path):
        if not os.path.isfile(path):
            sys.exit("FAIL: %s not found" % path)
    try:
        chains = json.load(open(chains_path))["chains"]
    except (ValueError, KeyError) as error:
        sys.exit("FAIL: %s is not a chain description: %s" % (chains_path, error))
    module = netlist.top_module(netlist.read(netlist_path))
    cells = {name: cell for cell, name, _pins in module.instances}
    flops = {name for name, cell in cells.items() if FLOP.match(cell)}
    roots = clock_roots(module)

    # exclusions must name real flops, or a renamed unit would slip through
    for prefix in excluded:
        if any(flop.startswith(prefix) for flop in flops):
            continue
        holder = merged_into(prefix.rstrip("."), resets, flops)
        if holder:
            print("note: %s: %s has no flops of its own; %s, on the same clock and reset input, holds its stages"
                  % (label, prefix.rstrip("."), holder))
        else:
            problems.append("%s: no flop matches the exclusion %s" % (label, prefix))
    for name, _width in first_stages:
        if not any(is_first_stage(flop, first_stages) and flop.startswith(name + ".") for flop in flops):
            problems.append("%s: no first stage found for synchronizer %s" % (label, name))

    seen = set()
    for chain in chains:
        order = chain["order"]
        tag = "%s chain %s (%s)" % (label, chain["chain"], chain["scan_in"])
        if chain["length"] != len(order):
            problems.append("%s: length %d, but %d flops listed" % (tag, chain["length"], len(order)))
        for flop in order:
            if flop not in cells:
                problems.append("%s: %s is not in the netlist" % (tag, flop))
            elif not SCAN_FLOP.match(cells[flop]):
                problems.append("%s: %s is a %s, not a scan flop" % (tag, flop, cells[flop]))
            if flop in seen:
                problems.append("%s: %s is on more than one chain" % (tag, flop))
            if any(flop.startswith(prefix) for prefix in excluded):
                problems.append("%s: %s must stay out of the chains" % (tag, flop))
            seen.add(flop)
        groups = {roots.get(flop) for flop in order if flop in roots}
        if len(groups) > 1:
            problems.append("%s: flops on %d clock roots (%s)" % (tag, len(groups), ", ".join(sorted(map(str, groups)))))
        if order and is_first_stage(order[-1], first_stages):
            problems.append("%s: ends on synchronizer first stage %s" % (tag, order[-1]))

    missing = sorted(flop for flop in flops - seen if not any(flop.startswith(prefix) for prefix in excluded))
    for flop in missing[:20]:
        problems.append("%s: %s (%s) is on no chain" % (label, flop, cells[flop]))
    if len(missing) > 20:
        problems.append("%s: %d more flops on no chain" % (label, len(missing) - 20))
    return [len(chain["order"]) for chain in chains], module


def best_split(top_flops, engine_flops, engines, ports):
    """Chains per engine and at the top with the shortest longest chain, and whether any split gives one length.

    Every chain stays inside its stagger group, and the engines are identical.
    """
    best = None
    one_length = False
    for per_engine in range(1, ports // engines + 1):
        for top in range(1, ports - engines * per_engine + 1):
            longest = max(-(-engine_flops // per_engine), -(-top_flops // top))
            if best is None or longest < best[0]:
                best = (longest, per_engine, top)
            shortest = min(engine_flops // per_engine, top_flops // top)
            if longest - shortest <= 1:
                one_length = True
    return best, one_length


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
    top_lengths, top = check_level("top", args.top_chains, args.top_netlist, excluded, first_stages, resets, problems)
    engine_lengths, _engine = check_level("engine", args.engine_chains, args.engine_netlist, [], [], {}, problems)

    # every scan port pair carries one chain
    engines = sum(1 for cell, _n, _p in top.instances if cell == "tmu_engine")
    high, low = top.ranges.get("scan_in", (-1, 0))
    width = high - low + 1
    chains = len(top_lengths) + engines * len(engine_lengths)
    if engines == 0:
        problems.append("top: no tmu_engine instance in %s" % args.top_netlist)
    if width != chains:
        problems.append("top: scan_in has %s bits for %d chains" % (width, chains))

    # one length for every chain
    lengths = top_lengths + engine_lengths * engines
    if not top_lengths or not engine_lengths:
        sys.exit("FAIL: a chain description lists no chains")
    print("%-8s %7s %7s %7s %7s" % ("group", "chains", "flops", "min", "max"))
    print("%-8s %7d %7d %7d %7d" % ("top", len(top_lengths), sum(top_lengths), min(top_lengths), max(top_lengths)))
    for k in range(engines):
        print("%-8s %7d %7d %7d %7d" % ("engine%d" % k, len(engine_lengths), sum(engine_lengths), min(engine_lengths),
                                         max(engine_lengths)))
    if max(lengths) - min(lengths) > 1:
        problems.append("chain lengths run from %d to %d, not one length" % (min(lengths), max(lengths)))
        if engines and width > engines:
            (longest, per_engine, top_chains), one_length = best_split(sum(top_lengths), sum(engine_lengths),
                                                                       engines, width)
            print("note: %s split of %d scan ports gives one length; the shortest longest chain is %d"
                  " (%d chains an engine, %d at the top)"
                  % ("some" if one_length else "no", width, longest, per_engine, top_chains))
    if max(lengths) > args.max_length:
        problems.append("longest chain has %d flops, over %d" % (max(lengths), args.max_length))

    for problem in problems:
        print("FAIL " + problem)
    sys.stdout.flush()
    if problems:
        sys.exit("FAIL: %d scan chain problems" % len(problems))
    print("PASS: %d chains of %d to %d flops" % (len(lengths), min(lengths), max(lengths)))


if __name__ == "__main__":
    main()
