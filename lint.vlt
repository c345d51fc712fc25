`verilator_config

// kit cell models
// The ASAP7 models are read as the kit ships them and are never edited. Their
// specify blocks carry timing that lint has no use for, and each file holds
// many cells, so no module is named after its file.
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"
lint_off -rule DECLFILENAME -file "*/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"

// The latch primitive table of the clock gate model becomes a process with
// blocking assignments. Only the ignored specify block drives the notifier
// and reads the timing conditions.
lint_off -rule BLKSEQ -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule UNDRIVEN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule UNUSEDSIGNAL -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"

// package constants
// The package gives every field of the operation, completion, table and
// register formats, and each level uses only its own part of them.
lint_off -rule UNUSEDPARAM -file "*rtl/tmu_pkg.sv"

// AXI slave
// Nothing in the AXI slave uses clk. The port can only be removed together
// with its connection in the top.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmu_top_axi.sv" -match "*'clk'*"
