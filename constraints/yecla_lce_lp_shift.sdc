# Yecla-LCE, scan shift mode (times in ps, capacitance in fF)

# Clocks
# Both clocks shift at 100 MHz from the tester, edges aligned.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The chip may deliver either clock pin up to 30 ps ahead of the other
# (Yecla-LCE interface, Integration), so paths between the clocks carry that
# skew on top of their own uncertainty.
set pin_skew 30
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
  set_clock_uncertainty -setup [expr {25 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# fakeram_256x64 has a typical view only, so its clock-to-output delay gets
# twice the margin, and its setup and hold checks, which -cell_delay leaves
# alone, are lengthened by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# Mode
# Shift mode: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers are bypassed and clock gates are open.
set_case_analysis 1 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# clk_core: scan data (west)
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Ports without a clock
# Functional ports (north, east, south)
# The functional interfaces carry nothing while the chains shift, and the
# specification gives them no budget in this mode. Their paths are bounded
# to one shift period.
set functional_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready
                              s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                              s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set functional_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
                               s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                               s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_max_delay 10000 -ignore_clock_latency -from $functional_in
# No hold check on inputs that are idle during shift.
set_false_path -hold -from $functional_in
# Outputs that nobody samples during shift, bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -to $functional_out

# Resets (west)
# With the synchronizers bypassed, rst_core_n reaches its domain's reset
# logic directly. It is still asserted asynchronously, so it is bounded to
# one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold or removal check on an asynchronous input.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n likewise, bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# No hold or removal check on an asynchronous input.
set_false_path -hold -from [get_ports rst_cfg_n]
