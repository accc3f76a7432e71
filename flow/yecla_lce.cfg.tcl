# Layout settings of yecla_lce, by stage

# Kit
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
# Tap distance of the kit's own tapcell script
set tap_distance 25
set corners {ss ff}
set buffer_cell BUFx4_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}
# SLVT waits for timing repair after the clock tree.
set dont_use_before_tree {*_SL}

# Routing
# Signals stay on M1 to M7, and M8 and M9 carry only the supply. The router
# starts on M2 because M1 holds the cells' own pins.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Decap cells carry M1 shapes that can crowd the pin-access wires, and the
# fill goes in after detailed routing, so plain fillers only. Every flavour
# is listed, because a gap takes the implant of the cells beside it.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Floorplan
# The outline was frozen at 54%. Clock gating then took 3% of the cell area
# off, and the guard band moved with the netlist while the outline stayed.
set core_utilization 53
# Band of the synthesized netlist's fill of the frozen core, in points
set core_utilization_tolerance 1.0
# Core width and height in um, fixed at RTL freeze; empty derives them
set core_size {173.340 144.450}
set core_aspect 1.2
set core_margin 2.16
set macro_halo 2.0
set window_channel 20.0
set window_pair_centres {0.25 0.75}
set line_channel 10.0
set keepout_size 14.0
set keepout_centre {0.60 0.40}
set keepout_layers {M1 M2 M3 M4}
# Sensor corridor
# The chip's wires reach the sensor on the vertical layers above M4, from the
# die's south edge across the keep-out, and drop through a landing on M6
# inside it. Each strip is 20 pitches wide, so that 16 signals fit with the
# wide-metal spacing to the abstract's obstruction on both sides.
set corridor_layers {M5 M7}
set corridor_landing_layer M6
set corridor_pitches 20
set corridor_signals 16
set window_srams {
  u_win_fwd*u_even*u_mem MY
  u_win_fwd*u_odd*u_mem R0
  u_win_bwd*u_even*u_mem MY
  u_win_bwd*u_odd*u_mem R0
}
set line_srams {
  u_line*u_pix*u_mem MY
  u_line*u_vec*u_mem R0
}

# Pins
# Each group is a name, its edge and its ports in order of rising x or y
# along the edge, every bus from bit 0. Buses in braces alternate bit by bit.
set pin_groups {
  stream_in  north {s_axis_tdata s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser}
  stream_out east  {m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast}
  config     south {s_axil_awaddr s_axil_awvalid s_axil_awready
                    s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
                    s_axil_bresp s_axil_bvalid s_axil_bready
                    s_axil_araddr s_axil_arvalid s_axil_arready
                    s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready irq}
  clocks     west  {clk_core clk_cfg rst_core_n rst_cfg_n}
  scan       west  {scan_en scan_mode {scan_in scan_out}}
}
# Pin pitch in tracks, and the space between groups on one edge in um
set pin_pitch 2
set pin_group_gap 1.0
# An obstruction on these layers that reaches an edge closes its stretch of
# that edge to pins, with a margin on each side.
set pin_clear_layers {M5 M7}
set pin_clear_margin 1.0

# Power grid
set rail_width 0.018
# layer width spacing pitch offset
set straps {
  M5 0.12  0.072 5.4  0.300
  M6 0.288 0.096 5.4  0.513
  M7 0.544 0.256 10.8 1.000
  M8 1.6   1.0   21.6 2.000
  M9 1.6   1.0   21.6 2.000
}
set sram_straps {M5 0.12 0.072 2.16 0.54}
set supply_pin_layers {M8 M9}
# Via cut pitches that keep V6 to V8 at their spacing rules
set cut_pitch {M6-M7 0.078 M7-M8 0.078 M8-M9 0.114}

# Scan
set scan_chains 8
set scan_flops {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
                DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L}
# Reset synchronizer stages stay plain flops, out of the chains
set scan_exempt {u_rst_*.stage[12]* *.u_stage[12]}
set scan_lockup DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24
# Largest fanout of a scan_en net once repair has rebuffered the tree
set scan_enable_max_fanout 64

# Placement
set place_density 0.62

# Spare cells
set spare_prefix spare_
# Grid of the clusters over the core, in um
set spare_pitch 20.0
set spare_cluster_rows 4
# Cells of one cluster besides its tie cell, all RVT. The flop is a plain
# one, so that the scan swap and the chains pass it by.
set spare_mix {
  INVx1_ASAP7_75t_R    4
  BUFx2_ASAP7_75t_R    3
  NAND2x1_ASAP7_75t_R  3
  NOR2x1_ASAP7_75t_R   3
  AO21x1_ASAP7_75t_R   2
  OA21x2_ASAP7_75t_R   2
  XOR2x1_ASAP7_75t_R   1
  DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock clk_core

# Clock tree
# Clock wires are estimated as M5, where the trunks are routed, instead of
# the platform's average of all layers.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
# Delay buffers at the root of the earlier clock: the first is the step, the
# others are tried for the last one.
set clock_delay_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L
                         BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL}
# Skew bound given to the tree builder, below the 40 ps of the tree report so
# that routing has some room.
set clock_max_skew 30
# Limits of the tree report at the slow corner, and the largest difference
# between the mean arrivals of the two clocks
set clock_skew_limit 40
set clock_insertion_limit 300
set clock_balance 20
set sram_clock_pin clk
set small_clock_sinks 10

# Timing repair, from the tree on
# Hold margin of the repairs. Sign-off's extraction read shift hold at the
# scan inputs 6 ps worse than the flow's.
set hold_margin 10
# Setup is repaired to 20 ps, so that a layout change such as the sensor
# corridor does not eat the margin that 1.0 had at sign-off.
set setup_margin 20
# Slew target of the repairs, 10% under the kit's 320 ps
set repair_max_slew 290
