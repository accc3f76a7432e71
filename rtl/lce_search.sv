// Search control and pass scheduler. Two block contexts follow the two current block
// buffers, and each reference has a search chain that takes the blocks in raster order
// through seeds, integer rows and half-pel rows. In every cycle with a free issue slot we
// pick one pass: seed 0 of a chain's next block as soon as its left neighbour's final
// result is in, then a bidirectional pass, then refinement passes of the older block,
// then intra. The policy and its timing rules are those of the schedule model.

module lce_search
  import lce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Settings from the register file, latched at frame_start
  input  logic                    cfg_intra_en,
  input  logic [7:0]              cfg_width,
  input  logic [7:0]              cfg_height,
  input  logic [7:0]              cfg_lambda,
  output logic                    frame_intra_en,
  output logic [7:0]              frame_width,
  output logic [7:0]              frame_height,
  output logic [7:0]              frame_lambda,

  // Block sequencing
  input  logic                    frame_start,
  input  logic                    blk_rows_done,
  input  logic                    blk_buf,
  input  logic [15:0]             blk_col_f,
  input  logic [15:0]             blk_col_b,
  input  logic                    cols_done,
  output logic                    cols_allowed,
  output logic                    rows_allowed,
  input  logic [1:0]              wr_valid,

  // Pass issue
  output logic                    iss_valid,
  output logic [1:0]              iss_kind,
  output logic                    iss_ref,
  output logic                    iss_buf,
  output logic [1:0][2:0]         iss_col,
  output logic [1:0][5:0]         iss_row,
  output logic [1:0]              iss_vph,
  output logic [1:0][3:0]         iss_bq,
  output logic                    iss_stride2,
  output logic [3:0]              iss_base,
  output logic [LANES-1:0]        iss_lane_valid,
  output logic [5:0]              iss_idx0,
  output logic [7:0]              iss_vx0,
  output logic [7:0]              iss_vy,
  output logic [7:0]              iss_pvx,
  output logic [7:0]              iss_pvy,
  output logic [5:0]              iss_bits,
  output logic                    iss_first,
  output logic                    iss_last,

  // Pass results
  input  logic                    res_valid,
  input  logic [1:0]              res_kind,
  input  logic                    res_ref,
  input  logic                    res_last,
  input  logic                    res_any,
  input  logic [15:0]             res_cost,
  // The pass vector and the running best's index are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]              res_idx,
  input  logic [7:0]              res_vx,
  input  logic [7:0]              res_vy,
  input  logic [1:0][15:0]        best_cost,
  input  logic [1:0][5:0]         best_idx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][7:0]         best_vx,
  input  logic [1:0][7:0]         best_vy,

  // Intra neighbours and current block
  output logic                    top_avail,
  output logic                    left_avail,
  output logic                    last_row_buf,

  // Line store requests
  output logic                    pix_ce,
  output logic                    pix_we,
  output logic [7:0]              pix_addr,
  output logic                    vec_ce,
  output logic                    vec_we,
  output logic [7:0]              vec_addr,
  output logic [63:0]             vec_wdata,
  input  logic [63:0]             vec_rdata,

  // Block results
  output logic                    blk_res_valid,
  input  logic                    blk_res_ready,
  output logic                    blk_res_last,
  output logic                    blk_res_intra_en,
  output logic [15:0]             blk_res_intra_cost,
  output logic [1:0]              blk_res_intra_mode,
  output logic [15:0]             blk_res_fwd_cost,
  output logic [7:0]              blk_res_fwd_vx,
  output logic [7:0]              blk_res_fwd_vy,
  output logic [15:0]             blk_res_bwd_cost,
  output logic [7:0]              blk_res_bwd_vx,
  output logic [7:0]              blk_res_bwd_vy,
  output logic [15:0]             blk_res_bi_cost,
  output logic [15:0]             blk_res_number,

  // Vector turnaround of each left-neighbour pair
  input  logic                    head_offered,
  input  logic                    head_held,
  input  logic                    full_seen,
  output logic                    ta_valid,
  output logic [3:0]              ta_cycles
);

  // Edges from a pass's E1 to its result at the running best
  localparam int RESULT = ISSUE_TO_ROW0 + 7 + LANE_LATENCY + BEST_LATENCY;

  // A reference's last pass must land this many edges after the other's seed 0 is due.
  localparam int LONGEST_PASS = 9;

  localparam logic [7:0] VX_MIN = 8'hC8;
  localparam logic [7:0] VX_MAX = 8'd39;
  localparam logic [7:0] VY_MIN = 8'hC8;
  localparam logic [7:0] VY_MAX = 8'd55;

  localparam logic [1:0] CTX_FREE   = 2'd0;
  localparam logic [1:0] CTX_FETCH  = 2'd1;
  localparam logic [1:0] CTX_READY  = 2'd2;
  localparam logic [1:0] CTX_ACTIVE = 2'd3;

  localparam logic [1:0] STAGE_SEEDS   = 2'd0;
  localparam logic [1:0] STAGE_INTEGER = 2'd1;
  localparam logic [1:0] STAGE_HALF    = 2'd2;

  localparam logic [LANES-1:0] ALL_LANES = {LANES{1'b1}};

  // Horizontal placement of one candidate in a stride-1 pass
  typedef struct packed {
    logic [2:0] col;
    logic [3:0] base;
    logic [2:0] lane;
    logic [7:0] vx0;
  } place_t;

  // The span is (vx + 8) >>> 4 and the position (vx + 8) & 15, so the low nibble's
  // carry is vx[3] and no full adder is needed.
  function automatic logic [3:0] span_of(input logic [7:3] vx);
    return vx[7:4] + {3'b000, vx[3]};
  endfunction

  function automatic logic [3:0] position_of(input logic [3:0] vx);
    return {~vx[3], vx[2:0]};
  endfunction

  function automatic place_t place_x(input logic [7:0] vx, input logic [2:0] n);
    place_t     p;
    logic [3:0] q;
    q     = position_of(vx[3:0]);
    p.col = n + vx[6:4] + {2'b00, vx[3]};
    if (q > 4'd9) begin
      p.base = 4'd9;
      p.lane = 3'(q - 4'd9);
    end else begin
      p.base = q;
      p.lane = 3'd0;
    end
    p.vx0 = vx - {5'd0, p.lane};
    return p;
  endfunction

  // Top window row of a candidate: 28 + (vy >>> 1), from bits 6:1 of vy
  function automatic logic [5:0] window_row(input logic [5:0] iy);
    return 6'd28 + iy;
  endfunction

  function automatic logic [7:0] clamp(input logic [7:0] v, input logic [7:0] high);
    if ($signed(v) < $signed(VX_MIN)) begin
      return VX_MIN;
    end
    if ($signed(v) > $signed(high)) begin
      return high;
    end
    return v;
  endfunction

  function automatic logic [7:0] min_signed(input logic [7:0] a, input logic [7:0] b);
    return ($signed(a) < $signed(b)) ? a : b;
  endfunction

  function automatic logic [7:0] max_signed(input logic [7:0] a, input logic [7:0] b);
    return ($signed(a) < $signed(b)) ? b : a;
  endfunction

  // ------------------------------------------------------------------------
  // Settings and frame

  logic [7:0] last_n;
  logic [7:0] last_m;
  logic       settings_clk;

  lce_clock_gate u_settings_gate (
    .clk     (clk),
    .en      (frame_start | ~rst_n),
    .test_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      frame_intra_en <= 1'b0;
      frame_width    <= 8'd1;
      frame_height   <= 8'd1;
      frame_lambda   <= 8'd0;
      last_n         <= 8'd0;
      last_m         <= 8'd0;
    end else begin
      frame_intra_en <= cfg_intra_en;
      frame_width    <= cfg_width;
      frame_height   <= cfg_height;
      frame_lambda   <= cfg_lambda;
      last_n         <= cfg_width - 8'd1;
      last_m         <= cfg_height - 8'd1;
    end
  end

  logic frame_active;
  logic frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
    end else if (frame_end) begin
      frame_active <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Records: rows of the next block, columns of the next record

  logic        rec_buf;
  logic [7:0]  rec_n;
  logic [7:0]  rec_m;
  logic [15:0] rec_number;
  logic [15:0] rec_number_next;
  logic        rec_more;

  always_ff @(posedge clk) begin
    rec_number_next <= rec_number + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_buf <= 1'b0;
    end else if (blk_rows_done) begin
      rec_buf <= ~rec_buf;
    end
  end

  logic rec_clk;

  lce_clock_gate u_rec_gate (
    .clk     (clk),
    .en      (frame_start | blk_rows_done | ~rst_n),
    .test_en (scan_en),
    .gclk    (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    if (!rst_n) begin
      rec_n      <= '0;
      rec_m      <= '0;
      rec_number <= '0;
      rec_more   <= 1'b0;
    end else if (frame_start) begin
      rec_n      <= '0;
      rec_m      <= '0;
      rec_number <= '0;
      rec_more   <= 1'b1;
    end else begin
      rec_number <= rec_number_next;
      if (rec_n == last_n) begin
        rec_n <= '0;
        rec_m <= rec_m + 8'd1;
        if (rec_m == last_m) begin
          rec_more <= 1'b0;
        end
      end else begin
        rec_n <= rec_n + 8'd1;
      end
    end
  end

  // The credit is the number of block column records written minus the number of blocks
  // released (bidirectional pass issued). A column record may start once its block's
  // left neighbour is released, which is a credit of zero or less.
  logic              col_prefill;
  logic [7:0]        col_n;
  logic [7:0]        col_m;
  logic              col_more;
  logic signed [1:0] credit;
  logic              release_block;

  logic col_clk;

  lce_clock_gate u_col_gate (
    .clk     (clk),
    .en      (frame_start | cols_done | ~rst_n),
    .test_en (scan_en),
    .gclk    (col_clk)
  );

  always_ff @(posedge col_clk) begin
    if (!rst_n) begin
      col_prefill <= 1'b1;
      col_n       <= '0;
      col_m       <= '0;
      col_more    <= 1'b0;
    end else if (frame_start) begin
      col_prefill <= 1'b1;
      col_n       <= '0;
      col_m       <= '0;
      col_more    <= 1'b1;
    end else if (col_prefill) begin
      col_prefill <= 1'b0;
    end else if (col_n == last_n) begin
      col_n       <= '0;
      col_m       <= col_m + 8'd1;
      col_prefill <= 1'b1;
      if (col_m == last_m) begin
        col_more <= 1'b0;
      end
    end else begin
      col_n <= col_n + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      credit <= '0;
    end else begin
      credit <= credit + $signed({1'b0, cols_done & ~col_prefill}) - $signed({1'b0, release_block});
    end
  end

  // A new frame's first beat waits until the last frame has left the search.
  assign cols_allowed = frame_active ? (col_more & (credit <= 2'sd0)) : 1'b1;

  // Rows of the next record: the cycles in which its beats could move since the last
  // column record ended give the earliest edge at which its block can be complete.
  logic       rows_counting;
  logic [3:0] rows_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_counting <= 1'b0;
      rows_seen     <= '0;
    end else if (cols_done) begin
      rows_counting <= 1'b1;
      rows_seen     <= '0;
    end else if (blk_rows_done) begin
      rows_counting <= 1'b0;
    end else if (rows_allowed & (rows_seen != 4'd8)) begin
      rows_seen <= rows_seen + 4'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Block contexts, one for each current block buffer

  logic [1:0]       ctx_state       [2];
  logic [7:0]       ctx_n           [2];
  logic [15:0]      ctx_number      [2];
  logic             ctx_first_row   [2];
  logic             ctx_first_col   [2];
  logic             ctx_last_col    [2];
  logic             ctx_last        [2];
  logic [63:0]      ctx_top         [2];
  logic [63:0]      ctx_topright    [2];
  logic [1:0][15:0] ctx_colvec      [2];
  logic [1:0]       ctx_colzero     [2];
  logic [1:0]       ctx_started     [2];
  logic [1:0]       ctx_last_issued [2];
  logic [1:0]       ctx_final       [2];
  logic [1:0][7:0]  ctx_fvx         [2];
  logic [1:0][7:0]  ctx_fvy         [2];
  logic [1:0][15:0] ctx_fcost       [2];
  logic [1:0][7:0]  ctx_pvx         [2];
  logic [1:0][7:0]  ctx_pvy         [2];
  logic [1:0]       ctx_prep        [2];
  logic             ctx_pix_served  [2];
  logic             ctx_intra_ready [2];
  logic             ctx_intra_issued[2];
  logic             ctx_intra_done  [2];
  logic [15:0]      ctx_intra_cost  [2];
  logic [1:0]       ctx_intra_mode  [2];
  logic             ctx_vec_written [2];
  logic             ctx_bidir_issued[2];
  logic             ctx_bidir_done  [2];
  logic [15:0]      ctx_bi_cost     [2];

  logic             free_ptr;
  logic             ctx_active      [2];
  logic             ctx_present     [2];
  logic             intra_clear     [2];
  logic             vec_pending     [2];
  logic             bidir_ready     [2];
  logic             block_done      [2];

  for (genvar c = 0; c < 2; c++) begin : g_ctx_view
    assign ctx_active[c]  = (ctx_state[c] == CTX_ACTIVE);
    assign ctx_present[c] = ctx_active[c] | (blk_rows_done & (blk_buf == 1'(c)));
    assign intra_clear[c] = ~frame_intra_en | ctx_intra_issued[c];
    assign vec_pending[c] = ctx_active[c] & (&ctx_final[c]) & ~ctx_vec_written[c];
    assign bidir_ready[c] = ctx_active[c] & (&ctx_final[c]) & (ctx_prep[c] == 2'd3) & ~ctx_bidir_issued[c];
    assign block_done[c]  = ctx_active[c] & ctx_bidir_done[c] & (ctx_intra_done[c] | ~frame_intra_en)
                          & ctx_vec_written[c] & ctx_pix_served[c];
  end

  assign rows_allowed = frame_active & rec_more & (ctx_state[rec_buf] == CTX_READY);

  // Line vector words of the next block are read as soon as its buffer is free. A first
  // block of a row waits for the previous row's last vector write.
  logic fetch_start;

  assign fetch_start = frame_active & rec_more & (ctx_state[rec_buf] == CTX_FREE)
                     & ~((rec_n == 8'd0) & ctx_active[~rec_buf] & ~ctx_vec_written[~rec_buf]);

  // ------------------------------------------------------------------------
  // Line vector SRAM: result writes first, then the next block's top and top-right reads

  logic       fetch_top_sent;
  logic       fetch_right_sent;
  logic       fetch_top_need;
  logic       fetch_right_need;
  logic [1:0] vec_tag;
  logic [1:0] vec_tag_sram;
  logic [1:0] vec_tag_data;
  logic       vec_write;
  logic       vec_write_ctx;
  logic       vec_read_top;
  logic       vec_read_right;
  logic       fetch_ready;

  assign vec_write_ctx  = vec_pending[free_ptr] ? free_ptr : ~free_ptr;
  assign vec_write      = vec_pending[vec_write_ctx];
  assign vec_read_top   = (ctx_state[rec_buf] == CTX_FETCH) & fetch_top_need & ~fetch_top_sent & ~vec_write;
  assign vec_read_right = (ctx_state[rec_buf] == CTX_FETCH) & fetch_right_need & fetch_top_sent
                        & ~fetch_right_sent & ~vec_write;
  assign fetch_ready    = (ctx_state[rec_buf] == CTX_FETCH)
                        & (~fetch_top_need | fetch_top_sent) & (~fetch_right_need | fetch_right_sent)
                        & (vec_tag == 2'd0) & (vec_tag_sram == 2'd0) & (vec_tag_data == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_top_sent   <= 1'b0;
      fetch_right_sent <= 1'b0;
      fetch_top_need   <= 1'b0;
      fetch_right_need <= 1'b0;
      vec_ce           <= 1'b0;
      vec_we           <= 1'b0;
      vec_tag          <= '0;
      vec_tag_sram     <= '0;
      vec_tag_data     <= '0;
    end else begin
      if (fetch_start) begin
        fetch_top_sent   <= 1'b0;
        fetch_right_sent <= 1'b0;
        fetch_top_need   <= (rec_m != 8'd0);
        fetch_right_need <= (rec_m != 8'd0) & (rec_n != last_n);
      end else begin
        fetch_top_sent   <= fetch_top_sent | vec_read_top;
        fetch_right_sent <= fetch_right_sent | vec_read_right;
      end
      vec_ce       <= vec_write | vec_read_top | vec_read_right;
      vec_we       <= vec_write;
      vec_tag      <= {vec_read_right, vec_read_top};
      vec_tag_sram <= vec_tag;
      vec_tag_data <= vec_tag_sram;
    end
  end

  logic vec_addr_clk;
  logic vec_data_clk;

  lce_clock_gate u_vec_addr_gate (
    .clk     (clk),
    .en      (vec_write | vec_read_right | vec_read_top | ~rst_n),
    .test_en (scan_en),
    .gclk    (vec_addr_clk)
  );

  lce_clock_gate u_vec_data_gate (
    .clk     (clk),
    .en      (vec_write | ~rst_n),
    .test_en (scan_en),
    .gclk    (vec_data_clk)
  );

  always_ff @(posedge vec_addr_clk) begin
    if (vec_write) begin
      vec_addr <= ctx_n[vec_write_ctx];
    end else if (vec_read_right) begin
      vec_addr <= ctx_n[rec_buf] + 8'd1;
    end else begin
      vec_addr <= ctx_n[rec_buf];
    end
  end

  always_ff @(posedge vec_data_clk) begin
    vec_wdata <= {ctx_fcost[vec_write_ctx][1], ctx_fcost[vec_write_ctx][0],
                  ctx_fvy[vec_write_ctx][1], ctx_fvx[vec_write_ctx][1],
                  ctx_fvy[vec_write_ctx][0], ctx_fvx[vec_write_ctx][0]};
  end

  // ------------------------------------------------------------------------
  // Line pixels: read the row above for intra, then write the block's last row. The
  // read data register must hold a block's row until its intra pass has been issued.

  logic       pix_ptr;
  logic       pix_serve;
  logic       pix_write_next;
  logic       pix_ready_next;
  logic       pix_ready_now;

  assign pix_serve = ctx_active[pix_ptr] & ~ctx_pix_served[pix_ptr]
                   & ~pix_write_next & ~pix_ready_next & ~pix_ready_now
                   & ~(ctx_active[~pix_ptr] & ctx_pix_served[~pix_ptr] & ~intra_clear[~pix_ptr]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_ptr        <= 1'b0;
      pix_ce         <= 1'b0;
      pix_we         <= 1'b0;
      pix_write_next <= 1'b0;
      pix_ready_next <= 1'b0;
      pix_ready_now  <= 1'b0;
    end else begin
      pix_ce         <= pix_serve | pix_write_next;
      pix_we         <= (pix_serve & ctx_first_row[pix_ptr]) | pix_write_next;
      pix_write_next <= pix_serve & ~ctx_first_row[pix_ptr];
      pix_ready_next <= pix_write_next;
      pix_ready_now  <= (pix_serve & ctx_first_row[pix_ptr]) | pix_ready_next;
      if (pix_ready_now) begin
        pix_ptr <= ~pix_ptr;
      end
    end
  end

  logic pix_clk;

  lce_clock_gate u_pix_gate (
    .clk     (clk),
    .en      (pix_serve | ~rst_n),
    .test_en (scan_en),
    .gclk    (pix_clk)
  );

  always_ff @(posedge pix_clk) begin
    pix_addr     <= ctx_n[pix_ptr];
    last_row_buf <= pix_ptr;
  end

  // ------------------------------------------------------------------------
  // Search chains, one per reference

  logic [1:0]       ch_busy;
  logic [1:0]       ch_ctx;
  logic [1:0][1:0]  ch_stage;
  logic [1:0]       ch_final_issued;
  logic [1:0][4:0]  ch_fin;
  logic [1:0]       ch_armed;
  logic [1:0][7:0]  ch_px;
  logic [1:0][7:0]  ch_py;

  // Descriptor of each chain's next pass
  logic [1:0]             desc_valid;
  logic [1:0][2:0]        desc_col;
  logic [1:0][5:0]        desc_row;
  logic [1:0]             desc_vph;
  logic [1:0]             desc_stride2;
  logic [1:0][3:0]        desc_base;
  logic [1:0][LANES-1:0]  desc_lanes;
  logic [1:0][5:0]        desc_idx0;
  logic [1:0][7:0]        desc_vx0;
  logic [1:0][7:0]        desc_vy;
  logic [1:0]             desc_last;

  // Seed 0 of each chain's next block, formed in the issue cycle
  logic [1:0]             seed_ready;
  logic [1:0][2:0]        seed_col;
  logic [1:0][5:0]        seed_row;
  logic [1:0]             seed_vph;
  logic [1:0][3:0]        seed_base;
  logic [1:0][LANES-1:0]  seed_lanes;
  logic [1:0][5:0]        seed_idx0;
  logic [1:0][7:0]        seed_vx0;
  logic [1:0][7:0]        seed_px;
  logic [1:0][7:0]        seed_py;
  logic [1:0]             seed_last;

  logic [1:0]             succ_present;
  logic [1:0]             chain_free;
  logic [1:0]             start;
  logic [1:0]             issue_pass;
  logic [1:0]             final_now;

  for (genvar r = 0; r < 2; r++) begin : g_chain
    localparam logic REF = 1'(r);

    logic next_ctx;
    logic res_here;
    logic stage_end;

    assign next_ctx        = ~ch_ctx[r];
    assign succ_present[r] = ctx_present[next_ctx] & ~ctx_started[next_ctx][r];
    assign chain_free[r]   = ~ch_busy[r] | (ch_final_issued[r] & (ch_fin[r] == 5'd0));
    assign seed_ready[r]   = chain_free[r] & succ_present[r];
    assign res_here        = res_valid & (res_kind == KIND_INTER) & (res_ref == REF);
    assign stage_end       = res_here & res_last;
    assign final_now[r]    = ch_final_issued[r] & (ch_fin[r] == 5'd0);

    // Top and top-right of the next block, prepared in three steps while its rows stream in
    logic [31:0] top_word;
    logic [31:0] right_word;
    logic [2:0]  next_n_low;
    logic        left;

    always_ff @(posedge clk) begin
      top_word   <= {ctx_top[next_ctx][32+16*r +: 16], ctx_top[next_ctx][16*r +: 16]};
      right_word <= {ctx_topright[next_ctx][32+16*r +: 16], ctx_topright[next_ctx][16*r +: 16]};
      next_n_low <= ctx_n[next_ctx][2:0];
      left       <= ~ctx_first_col[next_ctx];
    end

    logic [7:0]  top_x;
    logic [7:0]  top_y;
    logic [15:0] top_cost;
    logic [7:0]  right_x;
    logic [7:0]  right_y;
    logic [15:0] right_cost;

    assign top_x      = top_word[7:0];
    assign top_y      = top_word[15:8];
    assign top_cost   = top_word[31:16];
    assign right_x    = right_word[7:0];
    assign right_y    = right_word[15:8];
    assign right_cost = right_word[31:16];

    logic [7:0]  low_x;
    logic [7:0]  high_x;
    logic [7:0]  low_y;
    logic [7:0]  high_y;
    place_t      low_place;
    place_t      high_place;
    logic [5:0]  low_row;
    logic [5:0]  high_row;
    logic [15:0] neighbour_cost;
    logic        neighbours_zero;

    always_ff @(posedge clk) begin
      low_x           <= min_signed(top_x, right_x);
      high_x          <= max_signed(top_x, right_x);
      low_y           <= min_signed(top_y, right_y);
      high_y          <= max_signed(top_y, right_y);
      neighbour_cost  <= (top_cost > right_cost) ? top_cost : right_cost;
      neighbours_zero <= ({top_y, top_x, right_y, right_x} == 32'd0);
    end

    always_ff @(posedge clk) begin
      low_place  <= place_x(low_x, next_n_low);
      high_place <= place_x(high_x, next_n_low);
      low_row    <= window_row(low_y[6:1]);
      high_row   <= window_row(high_y[6:1]);
    end

    // Seed 0: median of left, top and top-right. The left vector is the running best,
    // updated at E0, and we reach the window pins at E1. Each component picks among
    // three placements that are formed side by side, so the path is one compare and a
    // mux. Every neighbour is a final vector and so in range, and the clamp is not needed.
    logic [7:0]  left_x;
    logic [7:0]  left_y;
    place_t      left_place;
    logic [5:0]  left_row;
    logic        x_low;
    logic        x_high;
    logic        y_low;
    logic        y_high;
    place_t      median_place;

    assign left_x     = left ? best_vx[r] : 8'd0;
    assign left_y     = left ? best_vy[r] : 8'd0;
    assign left_place = place_x(left_x, next_n_low);
    assign left_row   = window_row(left_y[6:1]);
    assign x_low      = $signed(left_x) < $signed(low_x);
    assign x_high     = $signed(left_x) > $signed(high_x);
    assign y_low      = $signed(left_y) < $signed(low_y);
    assign y_high     = $signed(left_y) > $signed(high_y);

    assign median_place  = x_low ? low_place : x_high ? high_place : left_place;
    assign seed_px[r]    = x_low ? low_x : x_high ? high_x : left_x;
    assign seed_py[r]    = y_low ? low_y : y_high ? high_y : left_y;
    assign seed_row[r]   = y_low ? low_row : y_high ? high_row : left_row;
    assign seed_vph[r]   = seed_py[r][0];
    assign seed_col[r]   = median_place.col;
    assign seed_base[r]  = median_place.base;
    assign seed_lanes[r] = LANES'(1) << median_place.lane;
    assign seed_idx0[r]  = 6'd0 - {3'd0, median_place.lane};
    assign seed_vx0[r]   = median_place.vx0;

    // With every neighbour and the co-located vector at zero, seed 0 is the only seed.
    assign seed_last[r] = (left_x == 8'd0) & (left_y == 8'd0) & neighbours_zero & ctx_colzero[next_ctx][r];

    // Chain state
    logic [4:0][15:0] seeds;
    logic             seed_init;
    logic             seed0_wait;
    logic [15:0]      seed0_cost;
    logic [15:0]      max_cost;
    logic [8:0]       remaining;
    logic             setup;
    logic [1:0]       setup_from;
    logic [2:0]       n_low;
    logic [7:0]       centre_x;
    logic [7:0]       centre_y;
    logic [6:0]       centre_iy;
    logic [3:0]       centre_q;
    logic [3:0]       centre_span;
    logic             changed;

    // Seeds 1 to 5 are left, top, top-right, co-located and zero; one equal to an earlier
    // seed is dropped.
    logic [5:0][15:0] seed_list;
    logic [4:0]       dup_free;

    assign seed_list = {seeds, ch_py[r], ch_px[r]};

    always_comb begin
      for (int k = 1; k < 6; k++) begin
        dup_free[k-1] = 1'b1;
        for (int j = 0; j < k; j++) begin
          if (seed_list[k] == seed_list[j]) begin
            dup_free[k-1] = 1'b0;
          end
        end
      end
    end

    // Stage setup, one cycle after the stage's last result: the skip test, the pass mask
    // and the tables from which each pass is read.
    logic             skip;
    logic [1:0]       next_stage;
    logic [8:0]       integer_mask;
    logic [8:0]       half_mask;

    assign skip        = seed0_cost < max_cost;
    assign next_stage  = ((setup_from == STAGE_SEEDS) & ~skip) ? STAGE_INTEGER : STAGE_HALF;

    // Integer rows iy-1, iy and iy+1 inside -28 to 27, each one pass (two at 7 lanes)
    always_comb begin
      logic [2:0] rows;
      rows = {centre_iy != 7'd27, 1'b1, centre_iy != 7'h64};
      integer_mask = '0;
      for (int i = 0; i < 3; i++) begin
        if (LANES == 8) begin
          integer_mask[i] = rows[i];
        end else begin
          integer_mask[2*i]   = rows[i];
          integer_mask[2*i+1] = rows[i];
        end
      end
    end

    // Half-pel rows By-1, By and By+1, each a main pass in the centre's span, a left pass
    // in the span before when the centre is at q = 0, and at 7 lanes a right pass in the
    // span after when it is at q = 15.
    always_comb begin
      logic [2:0] rows;
      logic       left_part;
      logic       right_part;
      rows       = {centre_y != VY_MAX, 1'b1, centre_y != VY_MIN};
      left_part  = (centre_q == 4'd0) & (centre_x != VX_MIN);
      right_part = (LANES < 8) & (centre_q == 4'd15) & (centre_x != VX_MAX);
      for (int i = 0; i < 3; i++) begin
        half_mask[3*i]   = rows[i] & left_part;
        half_mask[3*i+1] = rows[i];
        half_mask[3*i+2] = rows[i] & right_part;
      end
    end

    // Pass tables: per row its window row and vector, per part its span, base, lanes and
    // first index. An integer row's second part (7 lanes) is offset 7 alone.
    logic [2:0][5:0]        table_row;
    logic [2:0][7:0]        table_vy;
    logic [2:0]             table_vph;
    logic [2:0][2:0]        table_col;
    logic [2:0][3:0]        table_base;
    logic [2:0][7:0]        table_vx0;
    logic [2:0][LANES-1:0]  table_lanes;
    logic [2:0][LANES-1:0]  table_centre;
    logic [2:0][2:0][5:0]   table_idx0;
    logic                   table_stride2;

    logic [2:0][5:0]        new_row;
    logic [2:0][7:0]        new_vy;
    logic [2:0]             new_vph;
    logic [2:0][2:0]        new_col;
    logic [2:0][3:0]        new_base;
    logic [2:0][7:0]        new_vx0;
    logic [2:0][LANES-1:0]  new_lanes;
    logic [2:0][LANES-1:0]  new_centre;
    logic [2:0][2:0][5:0]   new_idx0;

    // The left part exists only at q = 0 (base 9, lane 6) and the right part only at
    // q = 15 (base 0, lane 0), so their offsets q - base are constants.
    always_comb begin
      logic [3:0] half_base;
      logic [5:0] half_offset;
      logic [3:0] span;
      logic [5:0] offset;
      logic [5:0] lane;

      half_base   = (centre_q == 4'd0) ? 4'd0 : (centre_q > 4'd10) ? 4'd9 : centre_q - 4'd1;
      half_offset = (centre_q == 4'd0) ? 6'd0 : (centre_q > 4'd10) ? 6'(centre_q - 4'd9) : 6'd1;
      new_lanes  = '0;
      new_centre = '0;
      span       = '0;
      offset     = '0;
      lane       = '0;

      for (int i = 0; i < 3; i++) begin
        if (next_stage == STAGE_INTEGER) begin
          new_vy[i]  = {centre_iy + 7'(i) - 7'd1, 1'b0};
          new_row[i] = window_row(new_vy[i][6:1]);
          new_vph[i] = 1'b0;
        end else begin
          new_vy[i]  = centre_y + ((i == 0) ? 8'hFF : (i == 2) ? 8'h01 : 8'h00);
          new_row[i] = window_row(new_vy[i][6:1]);
          new_vph[i] = new_vy[i][0];
        end
      end

      for (int p = 0; p < 3; p++) begin
        if (next_stage == STAGE_INTEGER) begin
          new_col[p]  = n_low + centre_span[2:0];
          new_base[p] = (p == 1) ? 4'd9 : 4'd0;
          new_vx0[p]  = {centre_span - 4'd1, 4'b1000} + ((p == 1) ? 8'd9 : 8'd0);
          new_lanes[p] = (p == 1) ? LANES'(1) << 5 : ALL_LANES;
          for (int i = 0; i < 3; i++) begin
            new_idx0[p][i] = 6'(6 + 8 * i) + ((p == 1) ? 6'd2 : 6'd0);
          end
        end else begin
          // The lane of dx is q + dx - base, a span further for the side passes.
          span        = centre_span + 4'(p) - 4'd1;
          new_col[p]  = n_low + span[2:0];
          new_base[p] = (p == 0) ? 4'd9 : (p == 2) ? 4'd0 : half_base;
          new_vx0[p]  = {span - 4'd1, 4'b1000} + {4'd0, new_base[p]};
          offset      = (p == 0) ? 6'd7 : (p == 2) ? 6'd63 : half_offset;
          for (int i = 0; i < 3; i++) begin
            new_idx0[p][i] = 6'd31 + 6'(3 * i) - offset;
          end
          for (int dx = -1; dx <= 1; dx++) begin
            lane = offset + 6'(dx);
            if ((lane < 6'(LANES)) & (p == dx + 1 | p == 1)) begin
              if (dx == 0) begin
                new_centre[p][lane[2:0]] = 1'b1;
              end else if ((dx == -1) ? (centre_x != VX_MIN) : (centre_x != VX_MAX)) begin
                new_lanes[p][lane[2:0]] = 1'b1;
              end
            end
          end
        end
      end
    end

    logic table_clk;

    lce_clock_gate u_table_gate (
      .clk     (clk),
      .en      (setup | ~rst_n),
      .test_en (scan_en),
      .gclk    (table_clk)
    );

    always_ff @(posedge table_clk) begin
      table_row     <= new_row;
      table_vy      <= new_vy;
      table_vph     <= new_vph;
      table_col     <= new_col;
      table_base    <= new_base;
      table_vx0     <= new_vx0;
      table_lanes   <= new_lanes;
      table_centre  <= new_centre;
      table_idx0    <= new_idx0;
      table_stride2 <= (next_stage == STAGE_INTEGER);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ch_busy[r]         <= 1'b0;
        ch_ctx[r]          <= 1'b1;
        ch_stage[r]        <= STAGE_SEEDS;
        ch_final_issued[r] <= 1'b0;
        ch_fin[r]          <= '0;
        ch_armed[r]        <= 1'b0;
        seed_init          <= 1'b0;
        seed0_wait         <= 1'b0;
        setup              <= 1'b0;
      end else begin
        seed_init <= 1'b0;
        setup     <= 1'b0;

        if (ch_fin[r] != 5'd0) begin
          ch_fin[r] <= ch_fin[r] - 5'd1;
        end

        if (res_here) begin
          seed0_wait <= 1'b0;
        end

        if (stage_end & (ch_stage[r] != STAGE_HALF)) begin
          setup <= 1'b1;
        end

        if (final_now[r]) begin
          ch_busy[r]         <= 1'b0;
          ch_final_issued[r] <= 1'b0;
        end

        if (setup) begin
          ch_stage[r] <= next_stage;
        end

        if (issue_pass[r]) begin
          if ((ch_stage[r] == STAGE_HALF) & desc_last[r]) begin
            ch_final_issued[r] <= 1'b1;
            ch_fin[r]          <= 5'(RESULT) + {4'd0, desc_vph[r]};
            ch_armed[r]        <= ~ctx_last_col[ch_ctx[r]];
          end
        end

        if (start[r]) begin
          ch_busy[r]         <= 1'b1;
          ch_ctx[r]          <= next_ctx;
          ch_stage[r]        <= STAGE_SEEDS;
          ch_final_issued[r] <= 1'b0;
          ch_armed[r]        <= 1'b0;
          seed_init          <= ~seed_last[r];
          seed0_wait         <= 1'b1;
        end
      end
    end

    // Pass mask. A pass issues only with a valid descriptor, so the gate opens on
    // desc_valid rather than on the issue select, which comes too late for the gate.
    logic remaining_clk;

    lce_clock_gate u_remaining_gate (
      .clk     (clk),
      .en      (start[r] | seed_init | setup | desc_valid[r] | ~rst_n),
      .test_en (scan_en),
      .gclk    (remaining_clk)
    );

    always_ff @(posedge remaining_clk) begin
      if (!rst_n || start[r]) begin
        remaining <= '0;
      end else if (issue_pass[r]) begin
        remaining <= remaining & (remaining - 9'd1);
      end else if (seed_init) begin
        remaining <= {4'd0, dup_free};
      end else if (setup) begin
        remaining <= (next_stage == STAGE_INTEGER) ? integer_mask : half_mask;
      end
    end

    // Block start, seed 0's result and stage end, each on its own gated clock
    logic start_clk;
    logic seed0_clk;
    logic stage_clk;

    lce_clock_gate u_start_gate (
      .clk     (clk),
      .en      (start[r] | ~rst_n),
      .test_en (scan_en),
      .gclk    (start_clk)
    );

    lce_clock_gate u_seed0_gate (
      .clk     (clk),
      .en      ((res_here & seed0_wait) | ~rst_n),
      .test_en (scan_en),
      .gclk    (seed0_clk)
    );

    lce_clock_gate u_stage_gate (
      .clk     (clk),
      .en      (stage_end | ~rst_n),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    logic [7:0] px;
    logic [7:0] py;

    always_ff @(posedge start_clk) begin
      n_low    <= next_n_low;
      px       <= seed_px[r];
      py       <= seed_py[r];
      seeds    <= {16'd0, ctx_colvec[next_ctx][r], right_word[15:0], top_word[15:0], left_y, left_x};
      max_cost <= (left ? best_cost[r] : 16'd0) > neighbour_cost ? (left ? best_cost[r] : 16'd0) : neighbour_cost;
    end

    assign ch_px[r] = px;
    assign ch_py[r] = py;

    always_ff @(posedge seed0_clk) begin
      seed0_cost <= res_cost;
    end

    always_ff @(posedge stage_clk) begin
      setup_from  <= ch_stage[r];
      centre_x    <= best_vx[r];
      centre_y    <= best_vy[r];
      centre_iy   <= best_vy[r][7:1];
      centre_q    <= position_of(best_vx[r][3:0]);
      centre_span <= span_of(best_vx[r][7:3]);
    end

    // Next pass. Refinement passes are read from the tables in one step. Seeds take three:
    // the next seed's vector, its placement, then the descriptor.
    logic [8:0]  first_bit;
    logic [2:0]  row_pick;
    logic [2:0]  part_pick;
    logic [15:0] seed_vector;
    logic [2:0]  seed_number;

    assign first_bit = remaining & (~remaining + 9'd1);

    always_comb begin
      if ((ch_stage[r] == STAGE_INTEGER) & (LANES == 8)) begin
        row_pick  = first_bit[2:0];
        part_pick = 3'b001;
      end else if (ch_stage[r] == STAGE_INTEGER) begin
        row_pick  = {|first_bit[5:4], |first_bit[3:2], |first_bit[1:0]};
        part_pick = {1'b0, first_bit[1] | first_bit[3] | first_bit[5], first_bit[0] | first_bit[2] | first_bit[4]};
      end else begin
        row_pick  = {|first_bit[8:6], |first_bit[5:3], |first_bit[2:0]};
        part_pick = {first_bit[2] | first_bit[5] | first_bit[8], first_bit[1] | first_bit[4] | first_bit[7],
                     first_bit[0] | first_bit[3] | first_bit[6]};
      end
    end

    always_ff @(posedge clk) begin
      seed_vector <= '0;
      seed_number <= '0;
      for (int k = 0; k < 5; k++) begin
        if (first_bit[k]) begin
          seed_vector <= seeds[k];
          seed_number <= 3'(k + 1);
        end
      end
    end

    place_t     seed_place;
    logic [5:0] seed_window_row;
    logic [7:0] seed_vy;
    logic [5:0] seed_index;

    always_ff @(posedge clk) begin
      seed_place      <= place_x(seed_vector[7:0], n_low);
      seed_window_row <= window_row(seed_vector[14:9]);
      seed_vy         <= seed_vector[15:8];
      seed_index      <= {3'd0, seed_number} - {3'd0, place_x(seed_vector[7:0], n_low).lane};
    end

    logic [2:0]       next_col;
    logic [5:0]       next_row;
    logic             next_vph;
    logic             next_stride2;
    logic [3:0]       next_base;
    logic [LANES-1:0] next_lanes;
    logic [5:0]       next_idx0;
    logic [7:0]       next_vx0;
    logic [7:0]       next_vy;

    always_comb begin
      next_col     = '0;
      next_row     = '0;
      next_vph     = 1'b0;
      next_stride2 = 1'b0;
      next_base    = '0;
      next_lanes   = '0;
      next_idx0    = '0;
      next_vx0     = '0;
      next_vy      = '0;

      if (ch_stage[r] == STAGE_SEEDS) begin
        next_col   = seed_place.col;
        next_row   = seed_window_row;
        next_vph   = seed_vy[0];
        next_base  = seed_place.base;
        next_lanes = LANES'(1) << seed_place.lane;
        next_idx0  = seed_index;
        next_vx0   = seed_place.vx0;
        next_vy    = seed_vy;
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (row_pick[i]) begin
            next_row = table_row[i];
            next_vy  = table_vy[i];
            next_vph = table_vph[i];
          end
        end
        for (int p = 0; p < 3; p++) begin
          if (part_pick[p]) begin
            next_col     = table_col[p];
            next_base    = table_base[p];
            next_vx0     = table_vx0[p];
            next_lanes   = table_lanes[p] | (row_pick[1] ? '0 : table_centre[p]);
            next_stride2 = table_stride2 & (p == 0);
            for (int i = 0; i < 3; i++) begin
              if (row_pick[i]) begin
                next_idx0 = table_idx0[p][i];
              end
            end
          end
        end
      end
    end

    // The descriptor is valid once its inputs have settled: one cycle after a change of
    // the mask, three for a seed.
    logic [1:0] changed_seed;

    assign changed = start[r] | seed_init | setup | stage_end | issue_pass[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_valid[r] <= 1'b0;
        changed_seed  <= '0;
      end else begin
        changed_seed  <= {changed_seed[0], changed & ((ch_stage[r] == STAGE_SEEDS) | start[r])};
        desc_valid[r] <= ch_busy[r] & ~ch_final_issued[r] & (remaining != 9'd0) & ~changed
                       & ~((|changed_seed) & (ch_stage[r] == STAGE_SEEDS));
      end
    end

    always_ff @(posedge clk) begin
      desc_col[r]     <= next_col;
      desc_row[r]     <= next_row;
      desc_vph[r]     <= next_vph;
      desc_stride2[r] <= next_stride2;
      desc_base[r]    <= next_base;
      desc_lanes[r]   <= next_lanes;
      desc_idx0[r]    <= next_idx0;
      desc_vx0[r]     <= next_vx0;
      desc_vy[r]      <= next_vy;
      desc_last[r]    <= ((remaining & (remaining - 9'd1)) == 9'd0);
    end

    // The final result must reach the running best exactly when the countdown ends.
    always_ff @(posedge clk) begin
      if (rst_n & (final_now[r] | (stage_end & (ch_stage[r] == STAGE_HALF)))) begin
        assert (final_now[r] & stage_end & (ch_stage[r] == STAGE_HALF))
          else $error("search: reference %0d final result not at its scheduled edge", r);
      end
      if (rst_n & res_here) begin
        assert (res_any)
          else $error("search: inter pass of reference %0d without a candidate", r);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Context updates

  logic [1:0] issue_bidir;
  logic [1:0] issue_intra;
  logic       intra_result_ctx;
  logic       bidir_result_ctx;
  logic       handover;

  assign intra_result_ctx = (ctx_intra_issued[free_ptr] & ~ctx_intra_done[free_ptr]) ? free_ptr : ~free_ptr;
  assign bidir_result_ctx = (ctx_bidir_issued[free_ptr] & ~ctx_bidir_done[free_ptr]) ? free_ptr : ~free_ptr;
  assign handover         = blk_res_valid & blk_res_ready;
  assign frame_end        = handover & ctx_last[free_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ptr <= 1'b0;
    end else if (handover) begin
      free_ptr <= ~free_ptr;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        ctx_state[c]        <= CTX_FREE;
        ctx_started[c]      <= '0;
        ctx_last_issued[c]  <= '0;
        ctx_final[c]        <= '0;
        ctx_prep[c]         <= '0;
        ctx_pix_served[c]   <= 1'b0;
        ctx_intra_ready[c]  <= 1'b0;
        ctx_intra_issued[c] <= 1'b0;
        ctx_intra_done[c]   <= 1'b0;
        ctx_vec_written[c]  <= 1'b0;
        ctx_bidir_issued[c] <= 1'b0;
        ctx_bidir_done[c]   <= 1'b0;
      end else begin
        if (fetch_start & (rec_buf == 1'(c))) begin
          ctx_state[c]        <= CTX_FETCH;
          ctx_started[c]      <= '0;
          ctx_last_issued[c]  <= '0;
          ctx_final[c]        <= '0;
          ctx_prep[c]         <= '0;
          ctx_pix_served[c]   <= 1'b0;
          ctx_intra_ready[c]  <= 1'b0;
          ctx_intra_issued[c] <= 1'b0;
          ctx_intra_done[c]   <= 1'b0;
          ctx_vec_written[c]  <= 1'b0;
          ctx_bidir_issued[c] <= 1'b0;
          ctx_bidir_done[c]   <= 1'b0;
        end
        if (fetch_ready & (rec_buf == 1'(c))) begin
          ctx_state[c] <= CTX_READY;
        end
        if (blk_rows_done & (blk_buf == 1'(c))) begin
          ctx_state[c] <= CTX_ACTIVE;
        end
        if (handover & (free_ptr == 1'(c))) begin
          ctx_state[c] <= CTX_FREE;
        end

        for (int r = 0; r < 2; r++) begin
          if (start[r] & (ch_ctx[r] != 1'(c))) begin
            ctx_started[c][r] <= 1'b1;
          end
          if (issue_pass[r] & (ch_ctx[r] == 1'(c)) & (ch_stage[r] == STAGE_HALF) & desc_last[r]) begin
            ctx_last_issued[c][r] <= 1'b1;
          end
          if (final_now[r] & (ch_ctx[r] == 1'(c))) begin
            ctx_final[c][r] <= 1'b1;
          end
        end

        // Bidirectional geometry and bits take three cycles after the later final.
        if ((&ctx_final[c]) & (ctx_prep[c] != 2'd3)) begin
          ctx_prep[c] <= ctx_prep[c] + 2'd1;
        end

        if (pix_ready_now & (pix_ptr == 1'(c))) begin
          ctx_pix_served[c]  <= 1'b1;
          ctx_intra_ready[c] <= 1'b1;
        end
        if (issue_intra[c]) begin
          ctx_intra_issued[c] <= 1'b1;
        end
        if (res_valid & (res_kind == KIND_INTRA) & (intra_result_ctx == 1'(c))) begin
          ctx_intra_done[c] <= 1'b1;
        end
        if (vec_write & (vec_write_ctx == 1'(c))) begin
          ctx_vec_written[c] <= 1'b1;
        end
        if (issue_bidir[c]) begin
          ctx_bidir_issued[c] <= 1'b1;
        end
        if (res_valid & (res_kind == KIND_BIDIR) & (bidir_result_ctx == 1'(c))) begin
          ctx_bidir_done[c] <= 1'b1;
        end
      end
    end
  end

  // Context data, one gate for each event of each context
  for (genvar c = 0; c < 2; c++) begin : g_ctx_data
    logic here;
    logic fetch_here;
    logic top_here;
    logic right_here;
    logic intra_here;
    logic bidir_here;

    assign here       = (rec_buf == 1'(c));
    assign fetch_here = fetch_start & here;
    assign top_here   = vec_tag_data[0] & here;
    assign right_here = vec_tag_data[1] & here;
    assign intra_here = res_valid & (res_kind == KIND_INTRA) & (intra_result_ctx == 1'(c));
    assign bidir_here = res_valid & (res_kind == KIND_BIDIR) & (bidir_result_ctx == 1'(c));

    // Block position
    logic        fetch_clk;
    logic [7:0]  n;
    logic [15:0] number;
    logic        first_row;
    logic        first_col;
    logic        last_col;
    logic        last;

    lce_clock_gate u_fetch_gate (
      .clk     (clk),
      .en      (fetch_here | ~rst_n),
      .test_en (scan_en),
      .gclk    (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
      n         <= rec_n;
      number    <= rec_number;
      first_row <= (rec_m == 8'd0);
      first_col <= (rec_n == 8'd0);
      last_col  <= (rec_n == last_n);
      last      <= (rec_n == last_n) & (rec_m == last_m);
    end

    assign ctx_n[c]         = n;
    assign ctx_number[c]    = number;
    assign ctx_first_row[c] = first_row;
    assign ctx_first_col[c] = first_col;
    assign ctx_last_col[c]  = last_col;
    assign ctx_last[c]      = last;

    // Top and top-right words clear at the fetch and take the line word when it arrives.
    logic        top_clk;
    logic        right_clk;
    logic [63:0] top;
    logic [63:0] topright;

    lce_clock_gate u_top_gate (
      .clk     (clk),
      .en      (fetch_here | top_here | ~rst_n),
      .test_en (scan_en),
      .gclk    (top_clk)
    );

    lce_clock_gate u_right_gate (
      .clk     (clk),
      .en      (fetch_here | right_here | ~rst_n),
      .test_en (scan_en),
      .gclk    (right_clk)
    );

    always_ff @(posedge top_clk) begin
      top <= top_here ? vec_rdata : '0;
    end

    always_ff @(posedge right_clk) begin
      topright <= right_here ? vec_rdata : '0;
    end

    assign ctx_top[c]      = top;
    assign ctx_topright[c] = topright;

    // The co-located vectors are followed while the rows come in, so that they are in
    // place when seed 0 issues in the cycle the rows are done.
    logic             colvec_clk;
    logic [1:0][15:0] colvec;
    logic [1:0]       colzero;

    lce_clock_gate u_colvec_gate (
      .clk     (clk),
      .en      ((ctx_state[c] == CTX_READY) | ~rst_n),
      .test_en (scan_en),
      .gclk    (colvec_clk)
    );

    always_ff @(posedge colvec_clk) begin
      colvec[0]  <= {clamp(blk_col_f[15:8], VY_MAX), clamp(blk_col_f[7:0], VX_MAX)};
      colvec[1]  <= {clamp(blk_col_b[15:8], VY_MAX), clamp(blk_col_b[7:0], VX_MAX)};
      colzero[0] <= ({clamp(blk_col_f[15:8], VY_MAX), clamp(blk_col_f[7:0], VX_MAX)} == 16'd0);
      colzero[1] <= ({clamp(blk_col_b[15:8], VY_MAX), clamp(blk_col_b[7:0], VX_MAX)} == 16'd0);
    end

    assign ctx_colvec[c]  = colvec;
    assign ctx_colzero[c] = colzero;

    // Final result and predictor of each reference
    for (genvar r = 0; r < 2; r++) begin : g_final
      logic        final_clk;
      logic [7:0]  fvx;
      logic [7:0]  fvy;
      logic [15:0] fcost;
      logic [7:0]  pvx;
      logic [7:0]  pvy;

      lce_clock_gate u_gate (
        .clk     (clk),
        .en      ((final_now[r] & (ch_ctx[r] == 1'(c))) | ~rst_n),
        .test_en (scan_en),
        .gclk    (final_clk)
      );

      always_ff @(posedge final_clk) begin
        fvx   <= best_vx[r];
        fvy   <= best_vy[r];
        fcost <= best_cost[r];
        pvx   <= ch_px[r];
        pvy   <= ch_py[r];
      end

      assign ctx_fvx[c][r]   = fvx;
      assign ctx_fvy[c][r]   = fvy;
      assign ctx_fcost[c][r] = fcost;
      assign ctx_pvx[c][r]   = pvx;
      assign ctx_pvy[c][r]   = pvy;
    end

    // Intra and bidirectional results
    logic        intra_clk;
    logic        bidir_clk;
    logic [15:0] intra_cost;
    logic [1:0]  intra_mode;
    logic [15:0] bi_cost;

    lce_clock_gate u_intra_gate (
      .clk     (clk),
      .en      (intra_here | ~rst_n),
      .test_en (scan_en),
      .gclk    (intra_clk)
    );

    always_ff @(posedge intra_clk) begin
      intra_cost <= res_cost;
      intra_mode <= res_idx[1:0];
    end

    lce_clock_gate u_bidir_gate (
      .clk     (clk),
      .en      (bidir_here | ~rst_n),
      .test_en (scan_en),
      .gclk    (bidir_clk)
    );

    always_ff @(posedge bidir_clk) begin
      bi_cost <= res_cost;
    end

    assign ctx_intra_cost[c] = intra_cost;
    assign ctx_intra_mode[c] = intra_mode;
    assign ctx_bi_cost[c]    = bi_cost;
  end

  // Bidirectional pass geometry and table bits, from the final vectors
  logic [1:0][2:0] bi_col   [2];
  logic [1:0][3:0] bi_q     [2];
  logic [1:0][5:0] bi_row   [2];
  logic [1:0]      bi_vph   [2];
  logic [1:0][8:0] bi_dx    [2];
  logic [1:0][8:0] bi_dy    [2];
  logic [1:0][4:0] bi_bits_x [2];
  logic [1:0][4:0] bi_bits_y [2];
  logic [5:0]      bi_total  [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 2; r++) begin
        bi_col[c][r] <= ctx_n[c][2:0] + ctx_fvx[c][r][6:4] + {2'b00, ctx_fvx[c][r][3]};
        bi_q[c][r]   <= position_of(ctx_fvx[c][r][3:0]);
        bi_row[c][r] <= window_row(ctx_fvy[c][r][6:1]);
        bi_vph[c][r] <= ctx_fvy[c][r][0];
        bi_dx[c][r]  <= {ctx_fvx[c][r][7], ctx_fvx[c][r]} - {ctx_pvx[c][r][7], ctx_pvx[c][r]};
        bi_dy[c][r]  <= {ctx_fvy[c][r][7], ctx_fvy[c][r]} - {ctx_pvy[c][r][7], ctx_pvy[c][r]};
        bi_bits_x[c][r] <= lce_bits(bi_dx[c][r]);
        bi_bits_y[c][r] <= lce_bits(bi_dy[c][r]);
      end
      bi_total[c] <= 6'(bi_bits_x[c][0]) + 6'(bi_bits_y[c][0]) + 6'(bi_bits_x[c][1]) + 6'(bi_bits_y[c][1]);
    end
  end

  // ------------------------------------------------------------------------
  // Issue

  logic [3:0] slot_wait;
  logic       slot_free;
  logic [1:0] wr_wait;

  assign slot_free = (slot_wait == 4'd0);

  // The stream's wish to write a pair, a cycle late, which is enough for a preference.
  // It holds through gaps in the source until the other pair is written or the column
  // record ends. A pass issued in a gap would hold the rest of the column for a whole
  // pass, and the next block's rows queue behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_wait <= 2'b00;
    end else begin
      for (int r = 0; r < 2; r++) begin
        wr_wait[r] <= wr_valid[r] | (wr_wait[r] & ~wr_valid[1 - r] & ~cols_done);
      end
    end
  end

  // Room before each armed chain's seed 0 may fall due, in issue edges from now
  logic [4:0] rows_slack;
  logic [1:0] room8;
  logic [1:0] room9;

  assign rows_slack = rows_counting ? 5'd8 - {1'b0, rows_seen} : 5'd15;

  for (genvar a = 0; a < 2; a++) begin : g_room
    logic [4:0] slack;
    assign slack    = succ_present[a] ? ch_fin[a]
                    : ((ch_fin[a] > rows_slack) ? ch_fin[a] : rows_slack);
    assign room8[a] = ~ch_armed[a] | (slack >= 5'd8);
    assign room9[a] = ~ch_armed[a] | (slack >= 5'd9);
  end

  logic fits8;
  logic fits9;

  assign fits8 = &room8;
  assign fits9 = &room9;

  // Refinement candidates
  logic [1:0] pass_ok;

  for (genvar r = 0; r < 2; r++) begin : g_pass_ok
    localparam int OTHER = 1 - r;

    logic holds_final;
    logic spaced;
    logic stream_first;
    logic final_pass;
    logic buffer_waits;

    assign final_pass = (ch_stage[r] == STAGE_HALF) & desc_last[r] & ~ctx_last_col[ch_ctx[r]];

    // The last half-pel pass waits for the next block's rows and lands at least
    // LONGEST_PASS edges after the other reference's seed 0 is due.
    assign holds_final = final_pass & ch_armed[OTHER] & (ch_ctx[OTHER] == ch_ctx[r]);
    assign spaced      = succ_present[OTHER]
                       & ({1'b0, ch_fin[OTHER]} + 6'(LONGEST_PASS) <= 6'(RESULT + 1) + {5'd0, desc_vph[r]});

    // A final pass also waits until the next block's context is ready for its rows. While
    // the output is stalled an older block holds that context, and the rows could not
    // follow the final result in time.
    assign buffer_waits = (ctx_state[~ch_ctx[r]] != CTX_READY) & ~succ_present[r];

    assign stream_first = wr_wait[r] & ctx_last_issued[ch_ctx[r]][OTHER];

    assign pass_ok[r] = desc_valid[r] & (desc_vph[r] ? fits9 : fits8) & (~holds_final | spaced) & ~stream_first
                      & ~(final_pass & buffer_waits);
  end

  // Older block first, then the pair the stream is not writing, then the earlier stage
  logic pass_first;

  always_comb begin
    if (ch_ctx[0] != ch_ctx[1]) begin
      pass_first = (ch_ctx[1] == free_ptr);
    end else if (wr_wait[0] != wr_wait[1]) begin
      pass_first = wr_wait[0];
    end else begin
      pass_first = (ch_stage[1] < ch_stage[0]);
    end
  end

  logic [1:0] bidir_ok;
  logic [1:0] intra_ok;

  for (genvar c = 0; c < 2; c++) begin : g_other_ok
    assign bidir_ok[c] = bidir_ready[c] & fits9;
    assign intra_ok[c] = ctx_active[c] & ctx_intra_ready[c] & ~ctx_intra_issued[c] & frame_intra_en & fits8;
  end

  // Priority select
  logic [1:0] issue_seed;
  logic       pick_second_pass;
  logic       bidir_pick;

  assign bidir_pick = bidir_ok[free_ptr] ? free_ptr : ~free_ptr;

  always_comb begin
    issue_seed       = 2'b00;
    issue_bidir      = 2'b00;
    issue_pass       = 2'b00;
    issue_intra      = 2'b00;
    pick_second_pass = 1'b0;
    if (slot_free) begin
      if (seed_ready[0]) begin
        issue_seed[0] = 1'b1;
      end else if (seed_ready[1]) begin
        issue_seed[1] = 1'b1;
      end else if (bidir_ok[bidir_pick]) begin
        issue_bidir[bidir_pick] = 1'b1;
      end else if (intra_ok[free_ptr]) begin
        issue_intra[free_ptr] = 1'b1;
      end else if (pass_ok[pass_first]) begin
        issue_pass[pass_first] = 1'b1;
      end else if (pass_ok[~pass_first]) begin
        issue_pass[~pass_first] = 1'b1;
        pick_second_pass        = 1'b1;
      end else if (intra_ok[~free_ptr]) begin
        issue_intra[~free_ptr] = 1'b1;
      end
    end
  end

  assign start         = issue_seed;
  assign release_block = |issue_bidir;

  logic pass_ref;
  logic bidir_ctx;
  logic intra_ctx;

  assign pass_ref  = pick_second_pass ? ~pass_first : pass_first;
  assign bidir_ctx = issue_bidir[1];
  assign intra_ctx = issue_intra[1];

  always_comb begin
    iss_valid      = |{issue_seed, issue_bidir, issue_pass, issue_intra};
    iss_kind       = KIND_INTER;
    iss_ref        = 1'b0;
    iss_buf        = 1'b0;
    iss_col        = '0;
    iss_row        = '0;
    iss_vph        = '0;
    iss_bq         = '0;
    iss_stride2    = 1'b0;
    iss_base       = '0;
    iss_lane_valid = '0;
    iss_idx0       = '0;
    iss_vx0        = '0;
    iss_vy         = '0;
    iss_pvx        = '0;
    iss_pvy        = '0;
    iss_bits       = '0;
    iss_first      = 1'b0;
    iss_last       = 1'b0;
    top_avail      = 1'b0;
    left_avail     = 1'b0;

    if (|issue_seed) begin
      iss_ref        = issue_seed[1];
      iss_buf        = ~ch_ctx[issue_seed[1]];
      iss_col        = {2{seed_col[issue_seed[1]]}};
      iss_row        = {2{seed_row[issue_seed[1]]}};
      iss_vph        = {2{seed_vph[issue_seed[1]]}};
      iss_base       = seed_base[issue_seed[1]];
      iss_lane_valid = seed_lanes[issue_seed[1]];
      iss_idx0       = seed_idx0[issue_seed[1]];
      iss_vx0        = seed_vx0[issue_seed[1]];
      iss_vy         = seed_py[issue_seed[1]];
      iss_pvx        = seed_px[issue_seed[1]];
      iss_pvy        = seed_py[issue_seed[1]];
      iss_first      = 1'b1;
      iss_last       = seed_last[issue_seed[1]];
    end else if (|issue_bidir) begin
      iss_kind       = KIND_BIDIR;
      iss_buf        = bidir_ctx;
      iss_col        = bi_col[bidir_ctx];
      iss_row        = bi_row[bidir_ctx];
      iss_vph        = bi_vph[bidir_ctx];
      iss_bq         = bi_q[bidir_ctx];
      iss_lane_valid = LANES'(1);
      iss_bits       = bi_total[bidir_ctx];
    end else if (|issue_pass) begin
      iss_ref        = pass_ref;
      iss_buf        = ch_ctx[pass_ref];
      iss_col        = {2{desc_col[pass_ref]}};
      iss_row        = {2{desc_row[pass_ref]}};
      iss_vph        = {2{desc_vph[pass_ref]}};
      iss_stride2    = desc_stride2[pass_ref];
      iss_base       = desc_base[pass_ref];
      iss_lane_valid = desc_lanes[pass_ref];
      iss_idx0       = desc_idx0[pass_ref];
      iss_vx0        = desc_vx0[pass_ref];
      iss_vy         = desc_vy[pass_ref];
      iss_pvx        = ch_px[pass_ref];
      iss_pvy        = ch_py[pass_ref];
      iss_last       = desc_last[pass_ref];
    end else if (|issue_intra) begin
      iss_kind       = KIND_INTRA;
      iss_buf        = intra_ctx;
      iss_lane_valid = LANES'(4'b1111);
      top_avail      = ~ctx_first_row[intra_ctx];
      left_avail     = ~ctx_first_col[intra_ctx];
    end
  end

  // Slot occupancy: a pass holds the slot for its rows
  logic [3:0] pass_rows;

  always_comb begin
    if (|issue_seed) begin
      pass_rows = 4'd8 + {3'd0, seed_vph[issue_seed[1]]};
    end else if (|issue_bidir) begin
      pass_rows = 4'd9;
    end else if (|issue_pass) begin
      pass_rows = 4'd8 + {3'd0, desc_vph[pass_ref]};
    end else begin
      pass_rows = 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= '0;
    end else if (iss_valid) begin
      slot_wait <= pass_rows - 4'd1;
    end else if (!slot_free) begin
      slot_wait <= slot_wait - 4'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Block results to the output stream, oldest context first

  assign blk_res_valid      = block_done[free_ptr];
  assign blk_res_last       = ctx_last[free_ptr];
  assign blk_res_intra_en   = frame_intra_en;
  assign blk_res_intra_cost = ctx_intra_cost[free_ptr];
  assign blk_res_intra_mode = ctx_intra_mode[free_ptr];
  assign blk_res_fwd_cost   = ctx_fcost[free_ptr][0];
  assign blk_res_fwd_vx     = ctx_fvx[free_ptr][0];
  assign blk_res_fwd_vy     = ctx_fvy[free_ptr][0];
  assign blk_res_bwd_cost   = ctx_fcost[free_ptr][1];
  assign blk_res_bwd_vx     = ctx_fvx[free_ptr][1];
  assign blk_res_bwd_vy     = ctx_fvy[free_ptr][1];
  assign blk_res_bi_cost    = ctx_bi_cost[free_ptr];
  assign blk_res_number     = ctx_number[free_ptr];

  // ------------------------------------------------------------------------
  // Turnaround: the cycles from the left neighbour's final result (E0) to the capture of
  // seed 0's first row, 3 edges after its issue edge or 4 on a half-pel row. A cycle
  // counts once the source has offered the next block's first nine beats, or while it
  // waits on us for one of them, unless the output is full. The held beats and the full
  // output are seen a cycle late, so every cycle is added at the edge after it.

  logic [1:0]      ta_wait;
  logic [1:0][2:0] ta_tail;
  logic [1:0][3:0] ta_count;
  logic [1:0]      ta_report;
  logic [1:0]      ta_first;
  logic [1:0]      ta_open;
  logic [1:0]      ta_ready;
  logic [1:0]      ta_end;

  for (genvar r = 0; r < 2; r++) begin : g_turn
    logic       begin_wait;
    logic       window;
    logic       counted;
    logic [3:0] count_next;

    assign begin_wait = final_now[r] & ch_armed[r];
    assign window     = ta_wait[r] | begin_wait | (ta_tail[r] != 3'd0);
    assign counted    = (ta_ready[r] | (ta_open[r] & head_held)) & ~full_seen;
    assign count_next = (ta_first[r] ? 4'd0 : ta_count[r])
                      + (((ta_count[r] == 4'd15) & ~ta_first[r]) ? 4'd0 : {3'd0, counted});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ta_wait[r]   <= 1'b0;
        ta_tail[r]   <= '0;
        ta_count[r]  <= '0;
        ta_report[r] <= 1'b0;
        ta_first[r]  <= 1'b0;
        ta_open[r]   <= 1'b0;
        ta_ready[r]  <= 1'b0;
        ta_end[r]    <= 1'b0;
      end else begin
        ta_first[r]  <= begin_wait;
        ta_open[r]   <= window;
        ta_ready[r]  <= window & ((ta_tail[r] != 3'd0) | succ_present[r] | head_offered);
        ta_end[r]    <= (ta_tail[r] == 3'd1);
        ta_report[r] <= ta_end[r];
        if (ta_open[r]) begin
          ta_count[r] <= count_next;
        end
        if (begin_wait) begin
          ta_wait[r] <= 1'b1;
        end
        if (start[r] & (ta_wait[r] | begin_wait)) begin
          ta_wait[r] <= 1'b0;
          ta_tail[r] <= 3'd3 + {2'd0, seed_vph[r]};
        end else if (ta_tail[r] != 3'd0) begin
          ta_tail[r] <= ta_tail[r] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ta_valid  <= 1'b0;
      ta_cycles <= '0;
    end else begin
      ta_valid  <= |ta_report;
      ta_cycles <= ta_report[1] ? ta_count[1] : ta_count[0];
    end
  end

  // The left column register of a buffer is taken with its block's first row, so the
  // block that used the buffer before must have issued its intra pass by then.
  logic [1:0] intra_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intra_owed <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (blk_rows_done & (blk_buf == 1'(c)) & frame_intra_en) begin
          intra_owed[c] <= 1'b1;
        end else if (issue_intra[c]) begin
          intra_owed[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ta_report[0] & ta_report[1]))
        else $error("search: two turnarounds end in one cycle");
      for (int r = 0; r < 2; r++) begin
        if (ta_report[r]) begin
          assert (ta_count[r] <= 4'd6)
            else $error("search: reference %0d turnaround of %0d cycles", r, ta_count[r]);
        end
      end
      if (rows_allowed) begin
        assert (!intra_owed[rec_buf])
          else $error("search: rows for buffer %0d before its last block's intra pass", rec_buf);
      end
      if (blk_rows_done) begin
        assert (blk_buf == rec_buf)
          else $error("search: block rows in buffer %0d, expected %0d", blk_buf, rec_buf);
        assert (ctx_state[blk_buf] == CTX_READY)
          else $error("search: block rows for a context that is not ready");
      end
    end
  end

endmodule
