{
  "top": "puttyroot",
  "files": [
    "rtl/puttyroot_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/metal_revision.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/stream_receiver.sv",
    "rtl/row_syndrome.sv",
    "rtl/data_writer.sv",
    "rtl/bm_solver.sv",
    "rtl/chien_slice.sv",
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
  "bench": {"top": "puttyroot_tb", "files": ["model/puttyroot_model_pkg.sv", "tb/puttyroot_tb.sv"], "inc": [], "data": ["tests/cases/rows_level1_fail_roots.hex", "tests/cases/rows_level2_fail_roots.hex", "tests/cases/level1_miscorrection.txt", "tests/cases/level2_miscorrection.txt", "tests/cases/level1_miscorrection_o11_right.txt", "tests/cases/level1_miscorrection_o9_right.txt", "tests/cases/level2_miscorrection_o15_right.txt", "tests/cases/level2_miscorrection_o13_right.txt"], "seconds": 15, "timescale": "1ns/1ps", "plusargs": ["+test=clean +seed=1", "+test=level1 +seed=2", "+test=level2 +seed=3", "+test=level3 +seed=4", "+test=miscorrect +seed=5", "+test=uncorrectable +seed=6", "+test=framing +seed=7", "+test=registers +seed=8", "+test=reset_core +seed=9", "+test=reset_axil +seed=10", "+test=reset_both +seed=11", "+test=workload +seed=12"]},
  "spec": "doc/specification.rst",
  "model": "model/puttyroot_model_pkg.sv",
  "macros": ["macros/fakeram_256x64.v", "macros/fakeram7_128x64.v"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_mbyte_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
