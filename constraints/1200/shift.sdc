# Puttyroot 1,200 MHz grade, scan shift mode

# Clocks
# In shift both clock ports carry the 200 MHz test clock with aligned edges.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axil_clk -period 5000 [get_ports axil_clk]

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
# Hold scan_en high: every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk axil_clk}]
set_load 2 [get_ports {clk axil_clk}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {s_axis_* s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n axil_rst_n scan_en scan_in*}]
set_load 4 [get_ports {m_axis_* s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq scan_out*}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival axil_clk]

# Every port at 40% of the shift period
set core_inputs [get_ports {s_axis_* rst_n scan_en scan_in*}]
set core_outputs [get_ports {m_axis_* scan_out*}]
set bus_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready axil_rst_n}]
set bus_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]

set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$bus_clock -max 2000 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 2000 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs
