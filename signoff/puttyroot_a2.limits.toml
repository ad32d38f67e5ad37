# Puttyroot-ECC revision A2 limits, equal to the frozen design's: revision A2 is a
# metal-only change of function on revision A1, with the base layers of revision A0
kind = "block"
kit = "asap7"

# The planned size of about 48,000 placed cells was corrected to about
# 60,000 at the closure of the RS decoder within its cycle budgets; this
# ceiling is twice the corrected estimate
cells = 120000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Each SRAM counts as 2 mW in the static IR-drop analysis
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 2.0 }

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

# Scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Stream input from the channel sequencer alongside
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Stream output to the host buffer across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 2

# Resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40]
output_pct = [0.0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40]
output_pct = [0.0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Sustained workload: 4,096 data bytes every 1,184 cycles of clk
[[goal]]
figure = "bench_throughput_mbyte_s"
min = 3800

# First input beat to first output beat, the same for every frame
[[goal]]
figure = "bench_latency_cycles"
max = 1780

# Outline at 48% utilization for the corrected size, as a 1.6:1 rectangle:
# about 12,220 um2 of synthesized cells, taps and macros over a core of about
# 25,460 um2, with the core margin a die of about 26,900 um2
[[goal]]
figure = "die_area_um2"
min = 26300
max = 27500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.52
max = 1.68
