#!/usr/bin/env python3
# Four-state reset simulation (Icarus): no control output of andradite_tmu is unknown after reset
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models
from simulation import ROOT, MACRO_MODELS, run, sources, design_files, expect

NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist, top and engine")
    parser.add_argument("--replace", action="append", default=[], help="OLD=NEW[,NEW] among the sources")
    parser.add_argument("--after-sweep", type=int, default=300)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # The delay cell gets our own model: the kit's has no delay.
    cells = asap7_models.write_models(os.path.join(args.out, "cells"), ["HB4xp67_ASAP7_75t_R"])
    delay_model = os.path.join(ROOT, "tests/cases/delay_cell_model.sv")

    if args.netlist:
        design = sources(MACRO_MODELS, args.replace) + sources(args.netlist, [])
    else:
        # Icarus cannot elaborate our RTL (part selects of struct members, loop
        # indices in constant positions), so we let yosys-slang elaborate it and
        # simulate its word-level output. Its muxes pass X where an RTL if would
        # take the else branch, so this is the stricter reading.
        rtl = sources(design_files("andradite_tmu") + MACRO_MODELS, args.replace)
        libs = ["asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
                "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]
        elaborated = os.path.join(args.out, "andradite_tmu_elab.v")
        script = "read_liberty -lib %s; read_slang --ignore-assertions %s --top andradite_tmu; " \
                 "bwmuxmap; write_verilog -noattr %s" % (" ".join(os.path.join(NLDM, lib) for lib in libs),
                                                         " ".join(rtl), elaborated)
        run(["yosys", "-q", "-p", script], os.path.join(args.out, "elaborate.log"), 600)
        design = [elaborated]

    compiled = os.path.join(args.out, "fourstate.vvp")
    run(["iverilog", "-g2012", "-gno-specify", "-o", compiled, "-s", "fourstate_tb",
         os.path.join(ROOT, "checks/fourstate_tb.sv"), cells, delay_model] + design,
        os.path.join(args.out, "compile.log"), 1800)

    log = os.path.join(args.out, "simulate.log")
    run(["vvp", "-n", compiled, "+after_sweep=%d" % args.after_sweep], log, args.timeout)
    expect(log, "FOURSTATE PASS", "four-state simulation")
    print("PASS: no control output unknown after reset")


if __name__ == "__main__":
    main()
