{
  "top": "ssb_search",
  "files": [
    "rtl/ssb_tables_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_buffer.sv",
    "rtl/mem_metric.sv",
    "rtl/mem_fft.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/capture_writer.sv",
    "rtl/search_sequencer.sv",
    "rtl/search_lane.sv",
    "rtl/burst_combiner.sv",
    "rtl/peak_sorter.sv",
    "rtl/sss_unit.sv",
    "rtl/ssb_search.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ssb_search_tb",
    "files": ["tb/ssb_search_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=ties",
      "+test=root0",
      "+test=engine_reset",
      "+test=fabric_reset",
      "+test=reset_phases",
      "+test=ahb",
      "+test=capture_rules",
      "+test=registers",
      "+test=abort"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssb_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/ssb_search.sdc", "constraints/common.sdc"]},
  "goal": {"figure": "bench_pss_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["3GPP TS 38.211, sections 7.4.2.2, 7.4.2.3 and 7.4.3.1", "AMBA 3 AHB-Lite Protocol Specification"]}
}
