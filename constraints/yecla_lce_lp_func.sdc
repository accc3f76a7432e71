# Yecla-LCE, functional mode (times in ps, capacitance in fF)

# Clocks
create_clock -name clk_core -period 841.7 [get_ports clk_core]
create_clock -name clk_cfg -period 1683.4 -waveform {0 841.7} [get_ports clk_cfg]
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
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers and clock gates work normally.
set_case_analysis 0 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# clk_core: input stream (north)
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -max 340 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 340 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# clk_core: results (east)
set result_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 420 $result_out
set_output_delay {*}$core_outside -min 0 $result_out
set_input_delay {*}$core_outside -max 420 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# clk_cfg: AXI4-Lite and interrupt (south)
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                        s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                         s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$cfg_outside -max 760 $axil_in
set_input_delay {*}$cfg_outside -min 0 $axil_in
set_output_delay {*}$cfg_outside -max 760 $axil_out
set_output_delay {*}$cfg_outside -min 0 $axil_out

# Ports without a clock
# Scan data (west)
# Scan data carries nothing in this mode, and the specification gives it no
# budget here. Its paths are bounded to one core period.
set_max_delay 841.7 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No hold check on scan inputs, which are idle in this mode.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Scan outputs need no constraint here: scan_mode at 0 holds them at 0.

# Resets (west)
# rst_core_n is an asynchronous input, sampled only by the first stage of its
# synchronizer, and its path there is bounded to one core period. The bound
# also covers the paths through the scan bypass, which timing still sees in
# this mode.
set_max_delay 841.7 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n likewise, bounded to one clk_cfg period.
set_max_delay 1683.4 -ignore_clock_latency -from [get_ports rst_cfg_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_cfg_n]
