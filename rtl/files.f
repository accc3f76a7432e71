rtl/lce_pkg.sv
rtl/lce_sram_256x64.sv
rtl/lce_clock_gate.sv
rtl/lce_reset_sync.sv
rtl/lce_in_stream.sv
rtl/lce_window.sv
rtl/lce_interp.sv
rtl/lce_lane_feed.sv
rtl/lce_intra_pred.sv
rtl/lce_cur_block.sv
rtl/lce_lane.sv
rtl/lce_best.sv
rtl/lce_search.sv
rtl/lce_line_store.sv
rtl/lce_out_stream.sv
rtl/lce_regs.sv
rtl/yecla_lce.sv
