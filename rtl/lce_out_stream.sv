// Result stream. Each finished block is packed into two beats and written
// into a 16-beat FIFO, and the frame's cost sums are kept on the way in. After
// the frame's last block the scene-cut product is formed by shift and add over
// five cycles and the summary beat follows the block beats. The FIFO drains
// through a two-entry skid buffer, so the port's tvalid and tdata come from
// flops and m_axis_tready only steers the output register.

module lce_out_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // frame settings
  input  logic        frame_start,
  input  logic [4:0]  cfg_scene_thresh,

  // block results
  input  logic        blk_res_valid,
  output logic        blk_res_ready,
  input  logic        blk_res_last,
  input  logic        blk_res_intra_en,
  input  logic [15:0] blk_res_intra_cost,
  input  logic [1:0]  blk_res_intra_mode,
  input  logic [15:0] blk_res_fwd_cost,
  input  logic [7:0]  blk_res_fwd_vx,
  input  logic [7:0]  blk_res_fwd_vy,
  input  logic [15:0] blk_res_bwd_cost,
  input  logic [7:0]  blk_res_bwd_vx,
  input  logic [7:0]  blk_res_bwd_vy,
  input  logic [15:0] blk_res_bi_cost,
  input  logic [15:0] blk_res_number,

  // output port, tvalid gated at the top
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // the output was full in the cycle before, for the turnaround count
  output logic        full_seen,

  // to the register file
  output logic        blk_done,
  output logic        frame_done,
  output logic [31:0] frame_intra_sum,
  output logic [30:0] frame_inter_sum,
  output logic        frame_scene_cut,
  output logic        busy,
  output logic        frame_open
);

  localparam int DEPTH = 16;
  localparam int BEAT = 65;

  // Beat packing
  logic             blk_take;
  logic [15:0]      intra_cost;
  logic [1:0]       intra_mode;
  logic [BEAT-1:0]  block_beat0;
  logic [BEAT-1:0]  block_beat1;

  assign blk_take = blk_res_valid & blk_res_ready;

  // A frame without intra reports the largest cost and mode 0.
  assign intra_cost = blk_res_intra_en ? blk_res_intra_cost : 16'hFFFF;
  assign intra_mode = blk_res_intra_en ? blk_res_intra_mode : 2'd0;

  assign block_beat0 = {1'b0, blk_res_fwd_vy, blk_res_fwd_vx, blk_res_fwd_cost, 14'd0, intra_mode, intra_cost};
  assign block_beat1 = {1'b0, blk_res_number, blk_res_bi_cost, blk_res_bwd_vy, blk_res_bwd_vx, blk_res_bwd_cost};

  // Frame sums
  logic [31:0] intra_sum;
  logic [30:0] inter_sum;
  logic [31:0] inter_next;
  logic        summary_push;

  // Only a frame taller than 135 block rows can reach the inter limit
  assign inter_next = {1'b0, inter_sum} + 32'(blk_res_fwd_cost);

  logic sums_clk;

  lce_clock_gate u_sums_gate (
    .clk     (clk),
    .en      (blk_take | summary_push | ~rst_n),
    .test_en (scan_en),
    .gclk    (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (!rst_n || summary_push) begin
      intra_sum <= '0;
      inter_sum <= '0;
    end else begin
      intra_sum <= intra_sum + (blk_res_intra_en ? 32'(blk_res_intra_cost) : 32'd0);
      inter_sum <= inter_next[31] ? '1 : inter_next[30:0];
    end
  end

  // Scene threshold of each started frame, in frame order
  logic [1:0] thresh_count;
  logic [4:0] thresh_head;
  logic [4:0] thresh_tail;
  logic       thresh_pop;

  assign thresh_pop = blk_take & blk_res_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thresh_count <= '0;
    end else begin
      thresh_count <= thresh_count + 2'(frame_start) - 2'(thresh_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start && (thresh_count == 2'd0 || (thresh_count == 2'd1 && thresh_pop))) begin
      thresh_head <= cfg_scene_thresh;
    end else if (thresh_pop) begin
      thresh_head <= thresh_tail;
    end
    if (frame_start) begin
      thresh_tail <= cfg_scene_thresh;
    end
  end

  // Scene cut: 16 * inter_sum > thresh * intra_sum
  logic        summary_busy;
  logic [2:0]  summary_step;
  logic [4:0]  summary_thresh;
  logic        summary_intra_en;
  logic [36:0] product;
  logic        summary_ready;
  logic        scene_cut;
  logic [BEAT-1:0] summary_beat;
  logic [4:0]  fifo_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_busy <= 1'b0;
      summary_step <= '0;
    end else if (thresh_pop) begin
      summary_busy <= 1'b1;
      summary_step <= '0;
    end else if (summary_push) begin
      summary_busy <= 1'b0;
    end else if (summary_busy && !summary_ready) begin
      summary_step <= summary_step + 3'd1;
    end
  end

  logic product_clk;

  lce_clock_gate u_product_gate (
    .clk     (clk),
    .en      (thresh_pop | (summary_busy & ~summary_ready) | ~rst_n),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (thresh_pop) begin
      summary_thresh <= thresh_head;
      summary_intra_en <= blk_res_intra_en;
      product <= '0;
    end else begin
      summary_thresh <= {summary_thresh[3:0], 1'b0};
      product <= {product[35:0], 1'b0} + (summary_thresh[4] ? 37'(intra_sum) : 37'd0);
    end
  end

  assign summary_ready = summary_step == 3'd5;
  assign scene_cut = summary_intra_en & ({2'b00, inter_sum, 4'b0000} > product);
  assign summary_beat = {1'b1, scene_cut, inter_sum, intra_sum};
  assign summary_push = summary_busy & summary_ready & (fifo_count < 5'(DEPTH));

  // A block is taken only with room for both beats and no summary due.
  assign blk_res_ready = ~summary_busy & (fifo_count <= 5'(DEPTH - 2));

  // Result FIFO, even and odd entries take the two beats of a block
  logic [3:0]      wr_ptr;
  logic [3:0]      rd_ptr;
  logic            fifo_read;
  logic [BEAT-1:0] first_beat;
  logic [BEAT-1:0] bank_data [2];
  logic [BEAT-1:0] entry [DEPTH];
  logic [BEAT-1:0] fifo_data;
  logic            skid_valid;

  assign fifo_read = (fifo_count != 5'd0) & ~skid_valid;
  assign first_beat = summary_busy ? summary_beat : block_beat0;
  assign bank_data[0] = wr_ptr[0] ? block_beat1 : first_beat;
  assign bank_data[1] = wr_ptr[0] ? first_beat : block_beat1;
  assign fifo_data = entry[rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fifo_count <= '0;
    end else begin
      wr_ptr <= wr_ptr + (blk_take ? 4'd2 : 4'(summary_push));
      rd_ptr <= rd_ptr + 4'(fifo_read);
      fifo_count <= fifo_count + (blk_take ? 5'd2 : 5'(summary_push)) - 5'(fifo_read);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic            write;
    logic            entry_clk;
    logic [BEAT-1:0] stored;

    assign write = (blk_take && (wr_ptr == 4'(e) || wr_ptr + 4'd1 == 4'(e))) || (summary_push && wr_ptr == 4'(e));

    lce_clock_gate u_gate (
      .clk     (clk),
      .en      (write | ~rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= bank_data[e % 2];
    end

    assign entry[e] = stored;
  end

  // Output skid buffer
  logic            main_valid;
  logic            port_valid;
  logic            main_free;
  logic [63:0]     main_data;
  logic            main_last;
  logic [63:0]     skid_data;
  logic            skid_last;

  assign main_free = ~main_valid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | fifo_read;
      port_valid <= skid_valid | fifo_read;
      skid_valid <= 1'b0;
    end else if (fifo_read) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_last <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (main_free) begin
        main_last <= skid_valid ? skid_last : fifo_data[64];
      end
      if (!skid_valid) begin
        skid_last <= fifo_data[64];
      end
    end
  end

  // The skid register is read only while skid_valid is high, so it loads only in the
  // cycle that sets skid_valid instead of in every cycle in which it is empty.
  logic main_clk;
  logic skid_clk;

  lce_clock_gate u_main_gate (
    .clk     (clk),
    .en      (main_free | ~rst_n),
    .test_en (scan_en),
    .gclk    (main_clk)
  );

  lce_clock_gate u_skid_gate (
    .clk     (clk),
    .en      ((fifo_read & ~main_free) | ~rst_n),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : fifo_data[63:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= fifo_data[63:0];
  end

  assign m_axis_tdata = main_data;
  // A copy of main_valid drives the port alone, so it can sit at the pin.
  assign m_axis_tvalid = port_valid;
  assign m_axis_tlast = main_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_seen <= 1'b0;
    end else begin
      full_seen <= (port_valid & ~m_axis_tready) | ~blk_res_ready;
    end
  end

  // Frame and block events
  logic       summary_out;
  logic [3:0] frames_open;

  assign summary_out = main_valid & main_last & m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_done <= 1'b0;
      frame_done <= 1'b0;
      frames_open <= '0;
    end else begin
      blk_done <= blk_take;
      frame_done <= summary_out;
      frames_open <= frames_open + 4'(frame_start) - 4'(frame_done);
    end
  end

  // The frame start pulse comes two edges after the port took the first beat,
  // and a frame closes one edge after its summary left, from the registered
  // handshake, so that m_axis_tready reaches no adder.
  assign busy = (frames_open != 4'd0) | frame_start;

  // Frames whose summary beat has not left. frames_open still counts a frame
  // for one edge after its summary.
  assign frame_open = frames_open != {3'd0, frame_done};

  // The summary stays in the output register until it leaves, and the next
  // one comes two beats later at the earliest, so it is held from there.
  logic summary_clk;

  lce_clock_gate u_summary_gate (
    .clk     (clk),
    .en      ((main_valid & main_last) | ~rst_n),
    .test_en (scan_en),
    .gclk    (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    frame_intra_sum <= main_data[31:0];
    frame_inter_sum <= main_data[62:32];
    frame_scene_cut <= main_data[63];
  end

  // Frame bookkeeping
  thresh_queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(frame_start && !thresh_pop && thresh_count == 2'd2));
  frames_open_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(frame_start && !frame_done && frames_open == 4'hF));

endmodule
