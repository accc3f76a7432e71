// Yecla-LCE top level. The input stream fills two reference windows and the
// current block buffers, the search issues passes that run through the
// windows, interpolators, lane feed and cost lanes into the minimum tree, and
// the finished blocks leave through the result stream. The register file sits
// on clk_cfg. Each clock domain has its own reset synchronizer, whose output
// also gates the domain's ready and valid ports, so that they fall one edge
// before the flops behind them clear.

module yecla_lce #(
  parameter int LANES = 7
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic core_sync_n;
  logic cfg_sync_n;

  lce_reset_sync u_rst_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n),
    .sync_n      (core_sync_n)
  );

  lce_reset_sync u_rst_cfg (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .scan_mode   (scan_mode),
    .rst_n       (cfg_rst_n),
    .sync_n      (cfg_sync_n)
  );

  // Settings
  logic       cfg_enable;
  logic       cfg_intra_en;
  logic [7:0] cfg_width;
  logic [7:0] cfg_height;
  logic [7:0] cfg_lambda;
  logic [4:0] cfg_scene_thresh;
  logic [7:0] frame_width;
  logic [7:0] frame_height;
  logic [7:0] frame_lambda;

  // Input stream
  logic        in_tready;
  logic        frame_start;
  logic        blk_rows_done;
  logic        blk_buf;
  logic [15:0] blk_col_f;
  logic [15:0] blk_col_b;
  logic        cols_done;
  logic        cols_allowed;
  logic        rows_allowed;
  logic [1:0]  wr_valid;
  logic [2:0]  wr_slot;
  logic [5:0]  wr_row;
  logic [63:0] wr_data;
  logic [1:0]  wr_ready;
  logic        cur_wr_valid;
  logic        cur_wr_buf;
  logic [2:0]  cur_wr_row;
  logic [63:0] cur_wr_data;
  logic        framing_error;
  logic        stall;
  logic        in_frame_open;
  logic        head_offered;
  logic        head_held;
  logic        full_seen;

  lce_in_stream u_in (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .tready_q      (in_tready),
    .cfg_enable    (cfg_enable),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .frame_start   (frame_start),
    .blk_rows_done (blk_rows_done),
    .blk_buf       (blk_buf),
    .blk_col_f     (blk_col_f),
    .blk_col_b     (blk_col_b),
    .cols_done     (cols_done),
    .cols_allowed  (cols_allowed),
    .rows_allowed  (rows_allowed),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .cur_wr_valid  (cur_wr_valid),
    .cur_wr_buf    (cur_wr_buf),
    .cur_wr_row    (cur_wr_row),
    .cur_wr_data   (cur_wr_data),
    .head_offered  (head_offered),
    .head_held     (head_held),
    .framing_error (framing_error),
    .stall         (stall),
    .frame_open    (in_frame_open)
  );

  // Pass issue
  logic                   iss_valid;
  logic [1:0]             iss_kind;
  logic                   iss_ref;
  logic                   iss_buf;
  logic [1:0][2:0]        iss_col;
  logic [1:0][5:0]        iss_row;
  logic [1:0]             iss_vph;
  logic [1:0][3:0]        iss_bq;
  logic                   iss_stride2;
  logic [3:0]             iss_base;
  logic [LANES-1:0]       iss_lane_valid;
  logic [5:0]             iss_idx0;
  logic [7:0]             iss_vx0;
  logic [7:0]             iss_vy;
  logic [7:0]             iss_pvx;
  logic [7:0]             iss_pvy;
  logic [5:0]             iss_bits;
  logic                   iss_first;
  logic                   iss_last;

  // Windows and interpolators
  logic [1:0][63:0]  rd_even;
  logic [1:0][63:0]  rd_odd;
  logic [1:0]        rd_valid;
  logic [1:0]        rd_odd_left;
  logic [1:0]        rd_vph;
  logic [247:0]      samples_fwd;
  logic [247:0]      samples_bwd;

  lce_window #(
    .REF (1'b0)
  ) u_win_fwd (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .iss_valid   (iss_valid),
    .iss_kind    (iss_kind),
    .iss_ref     (iss_ref),
    .iss_col     (iss_col[0]),
    .iss_row     (iss_row[0]),
    .iss_vph     (iss_vph[0]),
    .wr_valid    (wr_valid[0]),
    .wr_slot     (wr_slot),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready[0]),
    .rd_even     (rd_even[0]),
    .rd_odd      (rd_odd[0]),
    .rd_valid    (rd_valid[0]),
    .rd_odd_left (rd_odd_left[0]),
    .rd_vph      (rd_vph[0])
  );

  lce_window #(
    .REF (1'b1)
  ) u_win_bwd (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .iss_valid   (iss_valid),
    .iss_kind    (iss_kind),
    .iss_ref     (iss_ref),
    .iss_col     (iss_col[1]),
    .iss_row     (iss_row[1]),
    .iss_vph     (iss_vph[1]),
    .wr_valid    (wr_valid[1]),
    .wr_slot     (wr_slot),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready[1]),
    .rd_even     (rd_even[1]),
    .rd_odd      (rd_odd[1]),
    .rd_valid    (rd_valid[1]),
    .rd_odd_left (rd_odd_left[1]),
    .rd_vph      (rd_vph[1])
  );

  lce_interp u_interp_fwd (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rd_even     (rd_even[0]),
    .rd_odd      (rd_odd[0]),
    .rd_valid    (rd_valid[0]),
    .rd_odd_left (rd_odd_left[0]),
    .rd_vph      (rd_vph[0]),
    .samples     (samples_fwd)
  );

  lce_interp u_interp_bwd (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rd_even     (rd_even[1]),
    .rd_odd      (rd_odd[1]),
    .rd_valid    (rd_valid[1]),
    .rd_odd_left (rd_odd_left[1]),
    .rd_vph      (rd_vph[1]),
    .samples     (samples_bwd)
  );

  // Current block, intra predictors and line store
  logic        cur_rd_buf;
  logic [2:0]  cur_rd_row;
  logic [63:0] cur_row;
  logic [63:0] left_col;
  logic        last_row_buf;
  logic [63:0] last_row;
  logic        top_avail;
  logic        left_avail;
  logic [7:0]  pred_dc;
  logic [63:0] pred_vertical;
  logic [7:0]  pred_horizontal;
  logic [63:0] pred_planar;
  logic        pix_ce;
  logic        pix_we;
  logic [7:0]  pix_addr;
  logic [63:0] pix_rdata;
  logic        vec_ce;
  logic        vec_we;
  logic [7:0]  vec_addr;
  logic [63:0] vec_wdata;
  logic [63:0] vec_rdata;

  lce_cur_block u_cur (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cur_wr_valid (cur_wr_valid),
    .cur_wr_buf   (cur_wr_buf),
    .cur_wr_row   (cur_wr_row),
    .cur_wr_data  (cur_wr_data),
    .rd_buf       (cur_rd_buf),
    .rd_row       (cur_rd_row),
    .rd_data      (cur_row),
    .iss_buf      (iss_buf),
    .left_col     (left_col),
    .last_row_buf (last_row_buf),
    .last_row     (last_row)
  );

  lce_intra_pred u_intra (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .iss_valid       (iss_valid),
    .iss_kind        (iss_kind),
    .top_row         (pix_rdata),
    .left_col        (left_col),
    .top_avail       (top_avail),
    .left_avail      (left_avail),
    .pred_dc         (pred_dc),
    .pred_vertical   (pred_vertical),
    .pred_horizontal (pred_horizontal),
    .pred_planar     (pred_planar)
  );

  lce_line_store u_line (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .pix_ce    (pix_ce),
    .pix_we    (pix_we),
    .pix_addr  (pix_addr),
    .pix_wdata (last_row),
    .pix_rdata (pix_rdata),
    .vec_ce    (vec_ce),
    .vec_we    (vec_we),
    .vec_addr  (vec_addr),
    .vec_wdata (vec_wdata),
    .vec_rdata (vec_rdata)
  );

  // Lane feed and cost lanes
  logic                   lane_load;
  logic [2:0]             lane_row;
  logic [LANES-1:0][63:0] lane_pred;
  logic [63:0]            lane_pred_b;
  logic                   lane_bidir;
  logic [LANES-1:0]       lane_cand_valid;
  logic [LANES-1:0][5:0]  lane_idx;
  logic [LANES-1:0][7:0]  lane_vx;
  logic [7:0]             lane_vy;
  logic [LANES-1:0][5:0]  lane_bits;
  logic                   pass_done;
  logic [1:0]             pass_kind;
  logic                   pass_ref;
  logic                   pass_first;
  logic                   pass_last;

  lce_lane_feed #(
    .LANES (LANES)
  ) u_feed (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .iss_valid       (iss_valid),
    .iss_kind        (iss_kind),
    .iss_ref         (iss_ref),
    .iss_buf         (iss_buf),
    .iss_vph         (iss_vph),
    .iss_bq          (iss_bq),
    .iss_stride2     (iss_stride2),
    .iss_base        (iss_base),
    .iss_lane_valid  (iss_lane_valid),
    .iss_idx0        (iss_idx0),
    .iss_vx0         (iss_vx0),
    .iss_vy          (iss_vy),
    .iss_pvx         (iss_pvx),
    .iss_pvy         (iss_pvy),
    .iss_bits        (iss_bits),
    .iss_first       (iss_first),
    .iss_last        (iss_last),
    .samples_fwd     (samples_fwd),
    .samples_bwd     (samples_bwd),
    .pred_dc         (pred_dc),
    .pred_vertical   (pred_vertical),
    .pred_horizontal (pred_horizontal),
    .pred_planar     (pred_planar),
    .cur_rd_buf      (cur_rd_buf),
    .cur_rd_row      (cur_rd_row),
    .lane_load       (lane_load),
    .lane_row        (lane_row),
    .lane_pred       (lane_pred),
    .lane_pred_b     (lane_pred_b),
    .lane_bidir      (lane_bidir),
    .lane_cand_valid (lane_cand_valid),
    .lane_idx        (lane_idx),
    .lane_vx         (lane_vx),
    .lane_vy         (lane_vy),
    .lane_bits       (lane_bits),
    .pass_done       (pass_done),
    .pass_kind       (pass_kind),
    .pass_ref        (pass_ref),
    .pass_first      (pass_first),
    .pass_last       (pass_last)
  );

  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][15:0] lane_out_cost;
  logic [LANES-1:0][5:0]  lane_out_idx;
  logic [LANES-1:0][7:0]  lane_out_vx;
  logic [LANES-1:0][7:0]  lane_out_vy;

  // Lane 0 also takes the bidirectional pass.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lce_lane #(
      .BIDIR (l == 0)
    ) u_lane (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .lambda        (frame_lambda),
      .in_load       (lane_load),
      .in_row        (lane_row),
      .in_pred       (lane_pred[l]),
      .in_pred_b     (lane_pred_b),
      .in_bidir      (lane_bidir),
      .in_cur        (cur_row),
      .in_cand_valid (lane_cand_valid[l]),
      .in_idx        (lane_idx[l]),
      .in_vx         (lane_vx[l]),
      .in_vy         (lane_vy),
      .in_bits       (lane_bits[l]),
      .out_valid     (lane_out_valid[l]),
      .out_cost      (lane_out_cost[l]),
      .out_idx       (lane_out_idx[l]),
      .out_vx        (lane_out_vx[l]),
      .out_vy        (lane_out_vy[l])
    );
  end

  // Minimum over the lanes and running best
  logic             res_valid;
  logic [1:0]       res_kind;
  logic             res_ref;
  logic             res_last;
  logic             res_any;
  logic [15:0]      res_cost;
  logic [5:0]       res_idx;
  logic [7:0]       res_vx;
  logic [7:0]       res_vy;
  logic [1:0][15:0] best_cost;
  logic [1:0][5:0]  best_idx;
  logic [1:0][7:0]  best_vx;
  logic [1:0][7:0]  best_vy;

  lce_best #(
    .LANES (LANES)
  ) u_best (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid),
    .lane_cost  (lane_out_cost),
    .lane_idx   (lane_out_idx),
    .lane_vx    (lane_out_vx),
    .lane_vy    (lane_out_vy),
    .pass_done  (pass_done),
    .pass_kind  (pass_kind),
    .pass_ref   (pass_ref),
    .pass_first (pass_first),
    .pass_last  (pass_last),
    .res_valid  (res_valid),
    .res_kind   (res_kind),
    .res_ref    (res_ref),
    .res_last   (res_last),
    .res_any    (res_any),
    .res_cost   (res_cost),
    .res_idx    (res_idx),
    .res_vx     (res_vx),
    .res_vy     (res_vy),
    .best_cost  (best_cost),
    .best_idx   (best_idx),
    .best_vx    (best_vx),
    .best_vy    (best_vy)
  );

  // Search and pass scheduler
  logic        blk_res_valid;
  logic        blk_res_ready;
  logic        blk_res_last;
  logic        blk_res_intra_en;
  logic [15:0] blk_res_intra_cost;
  logic [1:0]  blk_res_intra_mode;
  logic [15:0] blk_res_fwd_cost;
  logic [7:0]  blk_res_fwd_vx;
  logic [7:0]  blk_res_fwd_vy;
  logic [15:0] blk_res_bwd_cost;
  logic [7:0]  blk_res_bwd_vx;
  logic [7:0]  blk_res_bwd_vy;
  logic [15:0] blk_res_bi_cost;
  logic [15:0] blk_res_number;
  logic        ta_valid;
  logic [3:0]  ta_cycles;

  lce_search #(
    .LANES (LANES)
  ) u_search (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_intra_en       (cfg_intra_en),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_lambda         (cfg_lambda),
    .frame_intra_en     (),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .frame_lambda       (frame_lambda),
    .frame_start        (frame_start),
    .blk_rows_done      (blk_rows_done),
    .blk_buf            (blk_buf),
    .blk_col_f          (blk_col_f),
    .blk_col_b          (blk_col_b),
    .cols_done          (cols_done),
    .cols_allowed       (cols_allowed),
    .rows_allowed       (rows_allowed),
    .wr_valid           (wr_valid),
    .iss_valid          (iss_valid),
    .iss_kind           (iss_kind),
    .iss_ref            (iss_ref),
    .iss_buf            (iss_buf),
    .iss_col            (iss_col),
    .iss_row            (iss_row),
    .iss_vph            (iss_vph),
    .iss_bq             (iss_bq),
    .iss_stride2        (iss_stride2),
    .iss_base           (iss_base),
    .iss_lane_valid     (iss_lane_valid),
    .iss_idx0           (iss_idx0),
    .iss_vx0            (iss_vx0),
    .iss_vy             (iss_vy),
    .iss_pvx            (iss_pvx),
    .iss_pvy            (iss_pvy),
    .iss_bits           (iss_bits),
    .iss_first          (iss_first),
    .iss_last           (iss_last),
    .res_valid          (res_valid),
    .res_kind           (res_kind),
    .res_ref            (res_ref),
    .res_last           (res_last),
    .res_any            (res_any),
    .res_cost           (res_cost),
    .res_idx            (res_idx),
    .res_vx             (res_vx),
    .res_vy             (res_vy),
    .best_cost          (best_cost),
    .best_idx           (best_idx),
    .best_vx            (best_vx),
    .best_vy            (best_vy),
    .top_avail          (top_avail),
    .left_avail         (left_avail),
    .last_row_buf       (last_row_buf),
    .pix_ce             (pix_ce),
    .pix_we             (pix_we),
    .pix_addr           (pix_addr),
    .vec_ce             (vec_ce),
    .vec_we             (vec_we),
    .vec_addr           (vec_addr),
    .vec_wdata          (vec_wdata),
    .vec_rdata          (vec_rdata),
    .blk_res_valid      (blk_res_valid),
    .blk_res_ready      (blk_res_ready),
    .blk_res_last       (blk_res_last),
    .blk_res_intra_en   (blk_res_intra_en),
    .blk_res_intra_cost (blk_res_intra_cost),
    .blk_res_intra_mode (blk_res_intra_mode),
    .blk_res_fwd_cost   (blk_res_fwd_cost),
    .blk_res_fwd_vx     (blk_res_fwd_vx),
    .blk_res_fwd_vy     (blk_res_fwd_vy),
    .blk_res_bwd_cost   (blk_res_bwd_cost),
    .blk_res_bwd_vx     (blk_res_bwd_vx),
    .blk_res_bwd_vy     (blk_res_bwd_vy),
    .blk_res_bi_cost    (blk_res_bi_cost),
    .blk_res_number     (blk_res_number),
    .head_offered       (head_offered),
    .head_held          (head_held),
    .full_seen          (full_seen),
    .ta_valid           (ta_valid),
    .ta_cycles          (ta_cycles)
  );

  // Result stream
  logic        out_tvalid;
  logic        blk_done;
  logic        frame_done;
  logic [31:0] frame_intra_sum;
  logic [30:0] frame_inter_sum;
  logic        frame_scene_cut;
  logic        busy;
  logic        out_frame_open;

  lce_out_stream u_out (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .cfg_scene_thresh   (cfg_scene_thresh),
    .blk_res_valid      (blk_res_valid),
    .blk_res_ready      (blk_res_ready),
    .blk_res_last       (blk_res_last),
    .blk_res_intra_en   (blk_res_intra_en),
    .blk_res_intra_cost (blk_res_intra_cost),
    .blk_res_intra_mode (blk_res_intra_mode),
    .blk_res_fwd_cost   (blk_res_fwd_cost),
    .blk_res_fwd_vx     (blk_res_fwd_vx),
    .blk_res_fwd_vy     (blk_res_fwd_vy),
    .blk_res_bwd_cost   (blk_res_bwd_cost),
    .blk_res_bwd_vx     (blk_res_bwd_vx),
    .blk_res_bwd_vy     (blk_res_bwd_vy),
    .blk_res_bi_cost    (blk_res_bi_cost),
    .blk_res_number     (blk_res_number),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (out_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast),
    .full_seen          (full_seen),
    .blk_done           (blk_done),
    .frame_done         (frame_done),
    .frame_intra_sum    (frame_intra_sum),
    .frame_inter_sum    (frame_inter_sum),
    .frame_scene_cut    (frame_scene_cut),
    .busy               (busy),
    .frame_open         (out_frame_open)
  );

  // Register file
  logic regs_awready;
  logic regs_wready;
  logic regs_bvalid;
  logic regs_arready;
  logic regs_rvalid;
  logic regs_irq;

  lce_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_cfg          (clk_cfg),
    .clk_core         (clk_core),
    .cfg_rst_n        (cfg_rst_n),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (regs_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (regs_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (regs_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (regs_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (regs_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (regs_irq),
    .cfg_enable       (cfg_enable),
    .cfg_intra_en     (cfg_intra_en),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_lambda       (cfg_lambda),
    .cfg_scene_thresh (cfg_scene_thresh),
    .blk_done         (blk_done),
    .frame_done       (frame_done),
    .frame_intra_sum  (frame_intra_sum),
    .frame_inter_sum  (frame_inter_sum),
    .frame_scene_cut  (frame_scene_cut),
    .busy             (busy),
    .frame_open       (in_frame_open | out_frame_open),
    .stall            (stall),
    .framing_error    (framing_error),
    .ta_valid         (ta_valid),
    .ta_cycles        (ta_cycles)
  );

  // Ready and valid ports fall with the domain reset, an edge ahead of the flops behind them.
  assign s_axis_tready = in_tready & core_sync_n;
  assign m_axis_tvalid = out_tvalid & core_sync_n;
  assign s_axil_awready = regs_awready & cfg_sync_n;
  assign s_axil_wready = regs_wready & cfg_sync_n;
  assign s_axil_bvalid = regs_bvalid & cfg_sync_n;
  assign s_axil_arready = regs_arready & cfg_sync_n;
  assign s_axil_rvalid = regs_rvalid & cfg_sync_n;
  assign irq = regs_irq & cfg_sync_n;

  // Scan chains are stitched in layout.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
