{
  "top": "andradite_tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_clock_mux.sv",
    "rtl/tmu_delay_line.sv",
    "rtl/tmu_clock_div.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_sync.sv",
    "rtl/tmu_sram_32x46.sv",
    "rtl/tmu_sram_2048x39.sv",
    "rtl/tmu_regfile_128x64.sv",
    "rtl/tmu_mbist.sv",
    "rtl/tmu_mbist_top.sv",
    "rtl/tmu_tap.sv",
    "rtl/tmu_stagger.sv",
    "rtl/tmu_engine_age.sv",
    "rtl/tmu_engine_buffer.sv",
    "rtl/tmu_engine_list.sv",
    "rtl/tmu_engine_overflow.sv",
    "rtl/tmu_engine_records.sv",
    "rtl/tmu_engine.sv",
    "rtl/tmu_top_arbiter.sv",
    "rtl/tmu_top_axi.sv",
    "rtl/tmu_top_bus.sv",
    "rtl/tmu_top_control.sv",
    "rtl/tmu_top_dispatch.sv",
    "rtl/tmu_top_input.sv",
    "rtl/tmu_top_marks.sv",
    "rtl/tmu_top_migrate.sv",
    "rtl/tmu_top_reorder.sv",
    "rtl/tmu_top_result_queue.sv",
    "rtl/tmu_top_table.sv",
    "rtl/andradite_tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "andradite_tmu_tb",
    "files": [
      "model/tmu_model_pkg.sv",
      "tb/tmu_stimulus_pkg.sv",
      "tb/tmu_in_driver.sv",
      "tb/tmu_cpl_monitor.sv",
      "tb/tmu_bus_checker.sv",
      "tb/tmu_axi_master.sv",
      "tb/tmu_tap_driver.sv",
      "tb/andradite_tmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +fakeram7_2048x39_coupling=14,13,38",
      "+test=traffic +seed=1",
      "+test=forward",
      "+test=broadcast",
      "+test=overflow",
      "+test=migrate",
      "+test=epoch",
      "+test=axi",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+8",
      "+test=tap +fakeram_32x46_coupling=24,23,5 +fakeregfile_128x64_coupling=14,13,0",
      "+test=traffic +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model_pkg.sv",
  "macros": [
    "tmu_engine",
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/andradite_tmu/config.mk",
    "sdc": [
      "constraints/andradite_tmu/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
