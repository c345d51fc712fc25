#!/usr/bin/env python3
# Static IR drop at both levels: 1.25 times the workload's peak power, and shift with every flop at 50% toggle
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models
from simulation import ROOT, MACRO_MODELS, run, sources

CHECKS = os.path.dirname(os.path.abspath(__file__))
ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
SRAM_MW = "fakeram_32x46 0.5 fakeregfile_128x64 1.0 fakeram7_2048x39 1.8"
ENGINE_SHARE = 0.6
TOP_SHARE = 1.8
TOTAL = 3.0
PEAK_FACTOR = 1.25
MAX_FLOPS_MISSED = 0.01


def powerless_sram_libs(out):
    """Run-time copies of the SRAM Liberty without power, whose place the estimates take."""
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    paths = []
    for name in SRAM_MW.split()[0::2]:
        text = open(os.path.join(lib_dir, name + ".lib")).read()
        text = re.sub(r"cell_leakage_power\s*:\s*[\d.]+\s*;", "cell_leakage_power : 0;", text)
        kept = []
        position = 0
        for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
            if match.start() < position:
                continue
            depth = 0
            for end in range(match.end() - 1, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            kept.append(text[position:match.start()])
            position = end + 1
        kept.append(text[position:])
        path = os.path.join(out, name + "_no_power.lib")
        with open(path, "w") as handle:
            handle.write("".join(kept))
        paths.append(path)
    return " ".join(paths)


def write_if_changed(path, text):
    """Leave a file with the same text untouched, so that Verilator's
    --skip-identical reuses the earlier build."""
    if os.path.isfile(path) and open(path).read() == text:
        return
    with open(path, "w") as handle:
        handle.write(text)


def workload_vcd(out, netlists, instance):
    """VCD of the bench's workload on the netlists, over its peak window only.

    The bench writes no files, so we build it again with a trace module of our
    own bound into it: a first run gives the window, a second dumps just that.
    """
    design_file = json.load(open(os.path.join(ROOT, "designs/andradite_tmu.json")))
    bench = design_file.get("bench")
    if not bench:
        sys.exit("FAIL: designs/andradite_tmu.json names no bench, so there is no workload to trace")
    top = bench["top"]
    # The netlists replace the RTL, but the bench still needs the design's packages.
    packages = [name for name in design_file["files"] if name.endswith("_pkg.sv")]
    keep = packages + [name for name in bench["files"] if not name.startswith("rtl/") and name not in packages]
    # Verilator elaborates only what --top-module reaches, so the trace module
    # is bound into the bench rather than left beside it as a second top.
    trace = os.path.join(out, "ir_trace.sv")
    write_if_changed(trace, """`timescale 1ns/1ps
module ir_trace;
  real start_ns;
  real end_ns;
  string file;
  initial begin
    if ($value$plusargs("peak_start_ns=%%f", start_ns) && $value$plusargs("peak_end_ns=%%f", end_ns)
        && $value$plusargs("vcd=%%s", file)) begin
      #(start_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, %s.%s);
      #((end_ns - start_ns) * 1ns);
      $dumpflush;
      $finish;
    end
  end
endmodule

bind %s ir_trace ir_trace_instance ();
""" % (top, instance, top))
    staged = asap7_models.write_models(os.path.join(out, "cells_staged"), ["HB4xp67_ASAP7_75t_R"], verilator=True)
    cells = os.path.join(out, "cells", os.path.basename(staged))
    os.makedirs(os.path.dirname(cells), exist_ok=True)
    write_if_changed(cells, open(staged).read())
    design = sources(["tests/cases/delay_cell_model.sv"] + MACRO_MODELS + keep, []) + sources(netlists, [])
    build = os.path.join(out, "obj")
    # Verilator leaves names with a leading underscore out of the trace, and
    # Yosys names most combinational cells _N_. Their activity is propagated
    # from the traced flops instead: --trace-underscore would double the
    # trace code, and with it a build of one to two hours and some 20 GB.
    run(["verilator", "--binary", "--timing", "--trace", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "--no-assert", "-O1", "-CFLAGS", "-O1", "--Mdir", build,
         "--top-module", top, cells] + design + [trace], os.path.join(out, "workload_build.log"), 4 * 3600)
    binary = os.path.join(build, "V" + top)
    plusargs = ["+test=workload"]
    if plusargs[0] not in bench.get("plusargs", []):
        sys.exit("FAIL: the bench has no run %s" % plusargs[0])
    first = os.path.join(out, "workload.log")
    run([binary] + plusargs, first, 7200)
    figures = dict(re.findall(r"FIGURE (peak_start_ns|peak_end_ns) (\d+)", open(first).read()))
    if len(figures) != 2:
        sys.exit("FAIL: the workload run printed no peak window, see %s" % first)
    dump = os.path.join(out, "workload_peak.dump.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    run([binary] + plusargs + ["+peak_start_ns=" + figures["peak_start_ns"], "+peak_end_ns=" + figures["peak_end_ns"],
                               "+vcd=" + dump], os.path.join(out, "workload_trace.log"), 7200)
    if not os.path.isfile(dump):
        sys.exit("FAIL: the trace run wrote no %s, see %s" % (dump, os.path.join(out, "workload_trace.log")))
    vcd = os.path.join(out, "workload_peak.vcd")
    mark_initial_values(dump, vcd)
    os.remove(dump)
    print("workload peak window %s to %s ns" % (figures["peak_start_ns"], figures["peak_end_ns"]))
    return vcd, top + "/" + instance


def mark_initial_values(dump, vcd):
    """Copy of Verilator's VCD with $dumpvars after its first time stamp.

    Verilator writes the values without a $dumpvars section, and OpenSTA's
    reader skips every value outside one, so the activity would be empty. The
    first time stamp stays outside, since the reader takes the window's start
    from it.
    """
    with open(dump, "rb") as source, open(vcd, "wb") as target:
        for line in source:
            target.write(line)
            if line.startswith(b"#"):
                target.write(b"$dumpvars\n")
                break
        else:
            sys.exit("FAIL: %s holds no time stamp" % dump)
        shutil.copyfileobj(source, target, 1 << 24)


def analyze(out, name, settings):
    """One OpenROAD run of ir.tcl: {(activity, net): (power W, drop %)}."""
    log = os.path.join(out, name + ".log")
    env = dict(os.environ, IR_OUT=out, **settings)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                                     os.path.join(CHECKS, "ir.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=7200)
    except FileNotFoundError:
        sys.exit("FAIL: openroad is not installed")
    except subprocess.TimeoutExpired:
        sys.exit("FAIL: %s timed out" % name)
    text = open(log).read()
    if result.returncode != 0:
        print("\n".join(line for line in text.splitlines() if "ERROR" in line or line.startswith("FAIL"))[-2000:])
        sys.exit("FAIL: %s did not run, see %s" % (name, log))
    results = {}
    activity = None
    for block in re.split(r"(?=^IR activity )", text, flags=re.M):
        match = re.match(r"IR activity (.*)", block)
        if match:
            activity = match.group(1)
        # Pins the VCD misses get their activity propagated from the flops, so
        # nearly every flop output must be in it. The few that are not carry
        # Yosys names (_N_) too, and take their activity from their D input.
        flops = re.search(r"^IR flops (\d+) of (\d+) outputs from the VCD", block, re.M)
        if flops:
            annotated = re.search(r"^vcd\s+(\d+)\s*$", block, re.M)
            unannotated = re.search(r"^unannotated\s+(\d+)\s*$", block, re.M)
            count = int(annotated.group(1)) if annotated else 0
            total = count + (int(unannotated.group(1)) if unannotated else 0)
            print("%s %s: %s of %s flop outputs and %d of %d pins from the VCD"
                  % (name, activity, flops.group(1), flops.group(2), count, total))
            missed = int(flops.group(2)) - int(flops.group(1))
            if missed > MAX_FLOPS_MISSED * int(flops.group(2)):
                sys.exit("FAIL: %s %s: %d flop outputs have no activity in the VCD, over %g%%, see %s"
                         % (name, activity, missed, 100 * MAX_FLOPS_MISSED, log))
        elif activity and settings.get("IR_VCD"):
            sys.exit("FAIL: %s %s gave no annotation report, see %s" % (name, activity, log))
        for net, power, percent in re.findall(r"Net\s+:\s*(\S+).*?Total power\s+:\s*(\S+) W.*?"
                                              r"Percentage drop\s+:\s*(\S+) %", block, re.S):
            results[(activity, net)] = (float(power), float(percent))
    if not results:
        sys.exit("FAIL: %s reported no IR drop, see %s" % (name, log))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--engine-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--engine-spef", default="none")
    parser.add_argument("--top-spef", default="none")
    parser.add_argument("--vcd", help="workload VCD over the peak window, in place of a new run")
    parser.add_argument("--scope", help="the design's scope in the VCD, as bench/dut")
    parser.add_argument("--netlist", action="append", default=[], help="netlists for the workload run")
    parser.add_argument("--dut", default="dut", help="the design's instance in the bench")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--engine-only", action="store_true", help="judge the engine level alone")
    parser.add_argument("--sram-power", help="file of master and mW pairs, in place of the estimates")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for path in [args.engine_odb, args.engine_spef] + ([] if args.engine_only else [args.top_odb, args.top_spef]):
        if path != "none" and not os.path.isfile(path):
            sys.exit("FAIL: %s not found" % path)

    rows = []
    failed = []
    sram_libs = powerless_sram_libs(args.out)
    sram_mw = SRAM_MW
    if args.sram_power:
        sram_mw = " ".join(line.split("#")[0].strip() for line in open(args.sram_power) if line.split("#")[0].strip())
        print("SRAM power from %s: %s" % (args.sram_power, sram_mw))
    for mode in args.modes.split():
        engine = dict(IR_ODB=args.engine_odb, IR_TOP="tmu_engine", IR_SPEF=args.engine_spef, IR_SRAM_LIBS=sram_libs,
                      IR_SDC=os.path.join(ROOT, "constraints/tmu_engine/%s.sdc" % mode), IR_MACRO_POWER=sram_mw)
        top = dict(IR_ODB=args.top_odb, IR_TOP="andradite_tmu", IR_SPEF=args.top_spef, IR_SOURCES="bumps",
                   IR_SRAM_LIBS=sram_libs,
                   IR_SDC=os.path.join(ROOT, "constraints/andradite_tmu/%s.sdc" % mode), IR_MACRO_POWER=sram_mw)
        if mode == "func":
            if args.vcd:
                vcd, scope = args.vcd, args.scope
            else:
                vcd, scope = workload_vcd(args.out, args.netlist, args.dut)
            engine.update(IR_VCD=vcd, IR_SCOPES=" ".join(scope + "/" + name for name in ENGINES))
            top.update(IR_VCD=vcd, IR_SCOPES=scope)
            factor = PEAK_FACTOR
        else:
            engine.update(IR_TOGGLE="0.5")
            top.update(IR_TOGGLE="0.5")
            factor = 1.0

        # Every engine instance has its own activity. Each is analyzed on the
        # engine's grid, and its power feeds the top's analysis.
        engine_results = analyze(args.out, "engine_" + mode, engine)
        engine_power = {}
        for (activity, net), (power, _percent) in engine_results.items():
            name = activity.split("/")[-1] if mode == "func" else None
            for instance in ([name] if name in ENGINES else ENGINES):
                engine_power[instance] = max(engine_power.get(instance, 0.0), power)
        levels = [("engine", engine_results, ENGINE_SHARE)]
        if not args.engine_only:
            top["IR_INST_POWER"] = " ".join("%s %.4f" % (name, power * 1e3) for name, power in engine_power.items())
            levels.append(("top", analyze(args.out, "top_" + mode, top), TOP_SHARE))

        for net in ("VDD", "VSS"):
            total = 0.0
            for level, results, share in levels:
                drops = [percent for (_a, result_net), (_p, percent) in results.items() if result_net == net]
                power = max(power for (_a, result_net), (power, _d) in results.items() if result_net == net)
                worst = max(drops)
                total += worst
                over = worst > share
                rows.append((mode, level, net, power * 1e3, worst, share, "over" if over else ""))
                if over:
                    failed.append("%s %s %s %.3f%% over its %.1f%% share" % (mode, level, net, worst, share))
            scaled = total * factor
            rows.append((mode, "sum x%.2f" % factor, net, None, scaled, TOTAL, "over" if scaled > TOTAL else ""))
            if scaled > TOTAL:
                failed.append("%s %s sum %.3f%% over %.1f%%" % (mode, net, scaled, TOTAL))

    print("%-6s %-10s %-4s %10s %9s %7s" % ("mode", "level", "net", "power mW", "drop %", "limit"))
    for mode, level, net, power, drop, limit, verdict in rows:
        print("%-6s %-10s %-4s %10s %9.3f %7.1f %s" % (mode, level, net, "" if power is None else "%.2f" % power,
                                                         drop, limit, verdict))
    if failed:
        sys.exit("FAIL: " + "; ".join(failed))
    print("PASS: static IR drop within the shares and the 3% total")


if __name__ == "__main__":
    main()
