unit	registers	flops	gate_instance	enable	load_share_1.2	enable_duty	condition_unused_or_unchanged	decision_and_reason
g_lane	g_lane[].u_lane.cur_q[],g_lane[].u_lane.pred_q[],g_lane[].u_lane.row_q[],g_lane[].u_lane.g_bidir.bidir_q	-	g_lane[].u_lane.u_input_gate	in_load (lane feed's active flag)	1.0	0.8368	Unused in every cycle after one without in_load, since the first butterfly stage reads them only under load_q.	Gate: 131 flops a lane, enable from the feed's register.
g_lane	g_lane[].u_lane.g_bidir.pred_b_q[]	-	g_lane[].u_lane.g_bidir.u_backward_gate	in_load & in_bidir (feed's active and bidir flags)	1.0	0.0351	Read only when bidir_q is set, that is after a load in a bidirectional pass.	Gate: 64 flops in lane 0.
g_lane	g_lane[].u_lane.h1_row[],g_lane[].u_lane.pair_sum[][][],g_lane[].u_lane.pair_diff[][][]	-	g_lane[].u_lane.u_pair_gate	load_q	1.0	0.8368	Read by the second butterfly only under h1_valid, one cycle after load_q.	Gate: 83 flops a lane.
g_lane	g_lane[].u_lane.h2_row[],g_lane[].u_lane.restart,g_lane[].u_lane.negate[],g_lane[].u_lane.horizontal[][][]	-	g_lane[].u_lane.u_horizontal_gate	h1_valid	1.0	0.8368	Read by the accumulators and acc_done only under h2_valid, one cycle after h1_valid.	Gate: 96 flops a lane.
g_lane	g_lane[].u_lane.acc_bottom	-	joins g_lane[].u_lane.u_acc_gate	h2_valid	1.0	0.8368	Read by half_bottom, which is used only with half_valid, two cycles after h2_valid.	Joins the accumulators' gate.
g_lane	g_lane[].u_lane.half_bottom	-	joins g_lane[].u_lane.u_half_gate	acc_done	1.0	0.2092	Used only together with half_valid, one cycle after acc_done.	Joins the half-sum gate.
g_lane	g_lane[].u_lane.out_cost[]	-	g_lane[].u_lane.u_cost_gate	half_valid & half_bottom	1.0	0.1046	The best unit reads a lane's cost only under its out_valid, which is loaded on the same edge under half_valid & half_bottom & result_valid.	Gate: 16 flops a lane.
u_search	u_search.g_chain[].top_word[],u_search.g_chain[].right_word[],u_search.g_chain[].next_n_low[],u_search.g_chain[].left	136	u_search.u_neighbour_gate	neighbour_load (flop, D = fetch_start | (|vec_tag_data) | (|start))	1.0000	0.0131	Unchanged except in the cycle after a fetch, a line word arriving or a block start, because their inputs (ctx_top, ctx_topright, ctx_n, ctx_first_col of the next context, ch_ctx) move only then.	Gated with an exact cover shared by both chains (D differed from Q in 1.31% of cycles, never outside the enable).
u_search	u_search.g_chain[].low_x[],u_search.g_chain[].high_x[],u_search.g_chain[].low_y[],u_search.g_chain[].high_y[],u_search.g_chain[].neighbour_cost[],u_search.g_chain[].neighbours_zero	98	u_search.u_bound_gate	bound_load (flop, D = neighbour_load)	1.0000	0.0132	Unchanged except in the cycle after the neighbour step has loaded.	Gated with an exact cover shared by both chains.
u_search	u_search.g_chain[].low_place[],u_search.g_chain[].high_place[],u_search.g_chain[].low_row[],u_search.g_chain[].high_row[]	96	u_search.u_place_gate	bound_load | place_load (place_load is a flop, D = bound_load)	1.0000	0.0241	Unchanged except in the cycle after the neighbour step (next_n_low) or the bound step has loaded.	Gated with an exact cover shared by both chains.
u_search	u_search.g_chain[].seed_vector[],u_search.g_chain[].seed_number[]	38	u_search.g_chain[].u_vector_gate	changed_past[0] (flop, D = changed)	1.0000	0.0684	Unchanged except in the cycle after a change of the pass mask or the seeds, which happens only in a cycle with changed (start, seed_init, setup, stage_end or issue_pass).	Gated per chain with an exact cover (never changed outside the enable).
u_search	u_search.g_chain[].seed_place[],u_search.g_chain[].seed_window_row[],u_search.g_chain[].seed_vy[],u_search.g_chain[].seed_index[]	76	u_search.g_chain[].u_seed_gate	changed_past[0] | changed_past[1]	1.0000	0.1249	Unchanged except in the cycle after the vector step or n_low (loaded at a start) has changed.	Gated per chain with an exact cover.
u_search	u_search.desc_col[],u_search.desc_row[],u_search.desc_vph[],u_search.desc_stride2[],u_search.desc_base[],u_search.desc_lanes[],u_search.desc_idx0[],u_search.desc_vx0[],u_search.desc_vy[],u_search.desc_last[]	90	u_search.g_chain[].u_desc_gate	~desc_valid[r] & (|changed_past)	1.0000	0.1137	Read only while desc_valid is high, and then D equals Q because no input (mask, stage, tables, seed step) can have moved; otherwise unchanged except within three cycles after changed.	Gated per chain. Exact cover on 1.2 (no change outside the enable); a coarser ~desc_valid & busy enable was 0.22 duty.
u_search	u_search.bi_col[][],u_search.bi_q[][],u_search.bi_row[][],u_search.bi_vph[][],u_search.bi_dx[][],u_search.bi_dy[][],u_search.bi_bits_x[][],u_search.bi_bits_y[][],u_search.bi_total[][]	180	u_search.g_bidir[].u_bi_gate	(&ctx_final[c]) & (ctx_prep[c] != 2'd3)	1.0000	0.0066	Read only at the bidirectional issue of the context, which needs ctx_prep == 3; the inputs (ctx_n, final and predictor vectors) hold from the later final to that issue, and values before the count are unused.	Gated per context over all three steps. Superset in time only for the read: on 1.2 about 670 changes per context fall outside the enable (the first reference's final), none of them read, and the steps settle by ctx_prep == 3.
u_search	u_search.rec_number_next[]	16	u_search.u_rec_next_gate	rec_loaded (flop, D = frame_start | blk_rows_done)	1.0000	0.0044	Unchanged except in the cycle after rec_number has loaded.	Gated with an exact cover.
u_search	u_search.rows_seen[]	4	u_search.u_rows_gate	cols_done | (rows_allowed & (rows_seen != 4'd8))	0.0396	0.0396	Holds outside a column record end and the rows count up to 8.	Gated; the exact condition (with ~blk_rows_done) stays on the enable mux behind the gate.
u_search	u_search.ta_wait[],u_search.ta_tail[]	8	u_search.g_turn[].u_tail_gate	window (ta_wait | begin_wait | (ta_tail != 0))	0.0193	0.1152 (reference 1; reference 0 0.0725)	Hold outside the turnaround window, because they load only on begin_wait, on a start while waiting and while the tail counts down.	Gated per reference (4 flops each); the start select stays on the enable mux behind the gate. Reference 1 waits longer, so its window is 0.115.
u_search	u_search.ta_cycles[]	4	u_search.u_ta_cycles_gate	|ta_report	1.0000	0.0087	Read only with ta_valid (the register file's largest turnaround), which is ta_report one cycle late.	Gated; the value differs from 1.2 only in cycles with ta_valid low, where nothing reads it.
u_search	u_search.ctx_final[][],u_search.ctx_prep[][]	8	u_search.g_ctx_final[].u_final_gate	fetch_here | final_now[0] & (ch_ctx[0] == c) | final_now[1] & (ch_ctx[1] == c) | (&ctx_final[c]) & (ctx_prep[c] != 2'd3)	0.0131	0.0131	Hold outside the fetch of the context, the finals of its references and the three-cycle preparation count.	Gated per context (4 flops each) with the exact load condition, all terms register decodes.
u_search	u_search.ch_fin[]	10	-	-	0.0864	0.1660	Holds at zero between a chain's final countdowns; a cover would be (ch_fin != 0) | (desc_valid & ch_stage == HALF & desc_last), duty given.	Kept ungated because the specification's Clock gating section lists it as left ungated and the clock-gating report checks that list; 5 flops per reference would save only about 6 uW each.
u_search	u_search.ta_count[]	8	-	-	0.0725	0.0725	Holds outside ta_open, a register that is already its exact load enable.	Kept ungated because the specification lists it as left ungated; gating on ta_open would save about 5 uW per reference.
u_search	u_search.slot_wait[]	4	-	-	0.8674	-	Loads on every issue and while the slot counts down.	Kept: loads in 87% of cycles and changes in 38%, nothing to save.
u_search	u_search.ctx_state[][]	4	-	-	0.0088	-	Holds except on fetch, fetch ready, rows done and handover of the context.	Kept with its hold mux: 2 flops per context, below the break-even of about 3 flops.
u_search	u_search.ctx_started[][]	4	-	-	0.0066	-	Holds except at a fetch and a block start of the other context.	Kept: 2 flops per context, and the start is the scheduler's same-cycle select.
u_search	u_search.ctx_last_issued[][]	4	-	-	0.0066	-	Holds except at a fetch and the issue of a final half-pel pass.	Kept: 2 flops per context, and the issue is the scheduler's same-cycle select.
u_search	u_search.ch_stage[]	4	-	-	0.0120	-	Holds except at setup and start.	Kept: 2 flops per chain, below the break-even.
u_search	u_search.g_chain[].changed_seed[]	4	-	-	1.0000	-	Loads every cycle from changed; it feeds the descriptor valid.	Kept: 2 flops per chain, below the break-even, and changes in 3.7% of cycles.
u_best	u_best.group_best[][]	78	u_best.u_group_gate	(|lane_valid) | group_best[0].valid | group_best[1].valid	1.0000	0.2092	With no valid lane the winner is the empty candidate, so the register is unchanged whenever no lane is valid and both groups already hold the empty candidate.	Gated; the enable is exact (the value equals the free-running register in every cycle), because a pass_done-only gate held stale winners that a core reset copied through res_cost into the search and the output FIFO and onto m_axis_tdata with tvalid low in the axil case.
u_best	u_best.pass_best[]	39	u_best.u_pass_gate	group_best[0].valid | group_best[1].valid | pass_best.valid	1.0000	0.2092	It only follows group_best, so it is unchanged while both groups and itself hold the empty candidate.	Gated with the exact enable, for the same core reset path as group_best.
u_best	u_best.stage1_kind[],u_best.stage1_ref,u_best.stage1_first,u_best.stage1_last	5	-	-	1.0000	0.1046	Read by stage 2 only when stage1_done is high, but copied into res_kind, res_ref and res_last during a core reset.	Left ungated because pass_done as the enable would not match 1.2 after a reset, and an exact enable would need end_pipe from the lane feed. It is also only 5 flops.
u_best	u_best.stage2_kind[],u_best.stage2_ref,u_best.stage2_first,u_best.stage2_last	5	-	-	1.0000	0.1046	Read only when stage2_done is high, and loaded into the result registers during a core reset.	Left ungated, for the same reason as stage 1.
u_feed	u_feed.diff_x[][],u_feed.diff_y[]	72	u_feed.u_difference_gate	issued_e1	1.0000	0.1046	Unchanged unless the descriptor was loaded at the previous edge.	Gated. The enable is exact outside reset and matched 1.2 in every cycle of all 12 cases.
u_feed	u_feed.lane_bits[]	42	u_feed.u_bits_gate	issued_e2	1.0000	0.1046	The E2 value is half updated (new kind, old differences) and is not read, because the lanes take the bits only with row 0 at E4 or E5. Otherwise it changes only after the differences or the descriptor do.	Gated at E3 only, which skips the unread E2 load. It is the one gated register that differs from 1.2 internally, only in the E2 cycle, and it reaches best only through out_valid-masked lane results. The exact alternative issued_e1|issued_e2 has duty 0.2092.
u_feed	u_feed.end_kind[],u_feed.end_ref,u_feed.end_first,u_feed.end_last	5	u_feed.u_end_gate	end_row	0.1046	0.1046	Loaded only with end_row (hold mux in 1.2).	Gated, with the end_row mux kept behind the gate so that the registers still hold during reset. 5 flops at 10% duty save more than one gate costs.
u_feed	u_feed.end_pipe[]	6	-	-	1.0000	0.7322	A covering enable would be end_row or any bit of end_pipe.	Left ungated because the covering enable is high 73% of the time and the saving is below the cost of a gate.
u_feed	u_feed.active_row[]	3	-	-	0.8764	0.8764	Unchanged while the feed is idle.	Left ungated because it loads and changes in most cycles.
u_intra	u_intra.pred_planar[],u_intra.pred_horizontal[]	72	u_intra.u_row_gate	running_moved (new flop: load_e2 | step | ~rst_n, registered)	1.0000	0.0395	Unchanged unless planar_base or left_shift moved at the previous edge.	Gated with one new flop for the enable, which is exact, including after reset and the last step of a pass.
u_intra	u_intra.steps_left[]	4	joins u_intra.u_running_gate	load_e2 | step	0.0394	0.0394	Loads on the existing running gate enable, held otherwise.	Moved onto the existing gate, so the hold mux goes away at no extra gate.
u_win_fwd,u_win_bwd	u_win_fwd.pin_even_addr[],u_win_fwd.pin_odd_addr[],u_win_bwd.pin_even_addr[],u_win_bwd.pin_odd_addr[]	32	-	-	1.0000	0.7259 / 0.7232 (next cycle chip enable)	The address is unused when the SRAM chip enable is low in the next cycle.	Left ungated because the load includes read_now, which is the scheduler's select in the same cycle, and no earlier register in the window covers it. Even the exact condition is high about 72% of the time.
u_win_fwd,u_win_bwd	u_win_fwd.rows_left[],u_win_fwd.last_row[],u_win_fwd.repeat_row,u_win_bwd.rows_left[],u_win_bwd.last_row[],u_win_bwd.repeat_row	22	-	-	0.4372 / 0.4346	-	Held while no pass reads the pair.	Left ungated because this is the specification's listed exception: the enable is the same-cycle issue, and no register-driven enable covers it.
u_win_fwd,u_win_bwd	u_win_fwd.even_word[],u_win_fwd.odd_word[],u_win_fwd.odd_left,u_win_fwd.pass_vph,u_win_bwd.even_word[],u_win_bwd.odd_word[],u_win_bwd.odd_left,u_win_bwd.pass_vph	12	-	-	0.0525 / 0.0521	-	Loaded only on read_now.	Hold mux kept because the load is the same-cycle issue (too late) and each group is 6 flops.
u_win_fwd,u_win_bwd	u_win_fwd.rd_odd_left,u_win_fwd.rd_vph,u_win_bwd.rd_odd_left,u_win_bwd.rd_vph	4	-	-	1.0000	0.4372 / 0.4346 (pin_read)	Read by the interpolator only when rd_valid is high.	Left ungated because each window has only 2 flops, below break-even.
u_in	u_in.row[]	6	-	-	0.6168	0.9958 (head_valid or DRAIN)	Unchanged while no beat is taken.	Left ungated because it loads and changes in 62% of cycles, and the load depends on cols_allowed and wr_ready. A covering enable is high almost always.
u_in	u_in.state[],u_in.in_prefill,u_in.column_ref,u_in.prefill_column[]	8	u_in.u_parser_gate	~((state==PREFILL | state==COLUMNS) & row!=63) & ~(state==ROWS & row[2:0]!=7)	0.0178	0.0337	Unchanged while a prefill, column or row record is partway through.	Gated with a superset enable decoded from the state and row flops. The exact transitions stay on the case statement behind the gate, and the beat count row stays on the free clock.
u_in	u_in.count[],u_in.write_ptr,u_in.read_ptr	4	-	-	1.0000	0.6323 (push | pop)	Unchanged without a push or pop.	Left ungated because it changes in 63% of cycles, and push depends on the port tvalid.
u_out	u_out.wr_ptr[],u_out.rd_ptr[],u_out.fifo_count[]	13	u_out.u_pointer_gate	blk_take | summary_push | fifo_read	1.0000	0.01317	Unchanged without a take, a summary push or a read.	Gated with the exact enable, the same terms the existing sums gate uses.
u_out	u_out.thresh_count[],u_out.thresh_head[],u_out.thresh_tail[]	12	u_out.u_thresh_gate	frame_start | thresh_pop	0.00002	0.00002	Loaded only on frame_start or the last block's take.	Gated, with the head and tail muxes kept behind the gate.
u_out	u_out.frames_open[]	4	u_out.u_frames_gate	frame_start | frame_done	1.0000	0.00002	Unchanged without frame_start or frame_done.	Gated with the exact enable.
u_out	u_out.summary_step[]	3	joins u_out.u_product_gate	thresh_pop | (summary_busy & ~summary_ready)	0.00005	0.00005	Loads exactly under the product gate's enable.	Moved onto the existing gate.
u_out	u_out.main_last	1	joins u_out.u_main_gate	main_free	1.0000	1.0000	Loads exactly on main_free, as main_data does.	Moved onto the existing gate at no cost. It saves only under backpressure.
u_out	u_out.skid_last	1	-	-	1.0000	0.0000 (skid gate)	Read only while skid_valid is high.	Left as in 1.2 to keep its value exact. It is 1 flop.
u_regs	u_regs.core_both_reset[]	8	u_regs.u_both_reset_gate	(|core_both_reset) | ~core_rst_n	1.0000	0.00007	Outside core reset it shifts in zeros, so it is unchanged once it is all zero.	Gated with the exact enable.
u_regs	u_regs.core_event_req[],u_regs.core_event_more[],u_regs.core_abort_req	7	u_regs.u_event_gate	(|core_event_req) | (|core_event_more) | core_abort_req | frame_done | framing_error | (&core_both_reset) | ~core_rst_n	1.0000	0.00005	A request can change only while a request, a waiting event, a new event, the drop or the core reset is present.	Gated with a covering enable from clk_core flops. The exact logic, including cfg_event_ack, stays behind the gate.
u_regs	u_regs.core_max_turnaround[]	4	u_regs.u_turnaround_gate	ta_valid | core_clear_counters	0.00003	0.00873	Loaded only on a clear or on ta_valid with a larger count.	Gated with a covering enable. The comparison stays on the enable mux.
u_regs	u_regs.cfg_enable,u_regs.cfg_intra_en,u_regs.cfg_scene_thresh[],u_regs.cfg_irq_enable[],u_regs.cfg_cmd_bits[]	13	u_regs.u_settings_gate	cfg_write_go	0.00004 (of clk_cfg cycles)	0.00009 (of clk_cfg cycles)	Loaded only by a register write.	Gated on clk_cfg with the write strobes kept as muxes. cfg_cmd_bits is split from cfg_cmd_req, whose clear needs core_cmd_ack.
u_regs	u_regs.cfg_irq_status[],u_regs.cfg_event_ack[],u_regs.cfg_irq	9	-	-	1.0000 (clk_cfg)	-	They change only when the core's requests change.	Left ungated because the only enable is in the clk_core requests, from the other domain.
u_regs	u_regs.cfg_bresp[]	2	-	-	0.00004 (clk_cfg)	0.00009 (cfg_write_go)	Loaded only on cfg_write_go.	Moved onto u_settings_gate and then reverted, because in simulation s_axil_bresp then left X one clk_cfg edge earlier than 1.2 before the reset release. It is 2 half-rate flops.
