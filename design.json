{
  "top": "puttyroot",
  "files": [
    "rtl/puttyroot_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/stream_receiver.sv",
    "rtl/row_syndrome.sv",
    "rtl/data_writer.sv",
    "rtl/bm_solver.sv",
    "rtl/chien_search.sv",
    "rtl/rs_decoder.sv",
    "rtl/corrector.sv",
    "rtl/frame_sequencer.sv",
    "rtl/ecc_regs.sv",
    "rtl/axil_slave.sv",
    "rtl/puttyroot.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "axil_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": true}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/puttyroot_model_pkg.sv",
  "macros": ["macros/fakeram_256x64.v", "macros/fakeram7_128x64.v"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_mbyte_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
