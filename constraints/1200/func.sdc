# Puttyroot 1,200 MHz grade, functional mode

# Clocks
# axil_clk is clk divided by two in the chip's clock generator, with rising
# edges aligned, so both are declared on their own ports and timed together.
create_clock -name clk -period 833 [get_ports clk]
create_clock -name axil_clk -period 1666 -waveform {0 833} [get_ports axil_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# The two clock ports may be skewed by up to 40 ps at the block boundary, so
# paths between the clocks carry that skew on top of the 30 ps and 8 ps.
set_clock_uncertainty -setup 70 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 70 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 48 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 48 -from [get_clocks axil_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Scan enable
if {![info exists ::scan_en_free]} {
  # Hold scan_en low in functional mode. The layout flow sets ::scan_en_free
  # to leave it open, so that shift paths also get hold repair there.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk axil_clk}]
set_load 2 [get_ports {clk axil_clk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports s_axis_*]
set_load 6 [get_ports m_axis_*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_load 4 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n axil_rst_n scan_en scan_in*}]
set_load 4 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival axil_clk]

# Stream input from the channel sequencer
set_input_delay {*}$core_clock -max 360 [get_ports s_axis_*]
set_input_delay {*}$core_clock -min 0 [get_ports s_axis_*]

# Stream output to the host buffer
set_output_delay {*}$core_clock -max 450 [get_ports m_axis_*]
set_output_delay {*}$core_clock -min 0 [get_ports m_axis_*]

# AXI4-Lite and interrupt
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$bus_clock -max 1000 $axil_inputs
set_input_delay {*}$bus_clock -min 0 $axil_inputs
set_output_delay {*}$bus_clock -max 1000 $axil_outputs
set_output_delay {*}$bus_clock -min 0 $axil_outputs

# Resets and scan, at 40% of their clock's period
set_input_delay {*}$core_clock -max 333.2 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$bus_clock -max 666.4 [get_ports axil_rst_n]
set_input_delay {*}$bus_clock -min 0 [get_ports axil_rst_n]
set_output_delay {*}$core_clock -max 333.2 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
