// Input stream: a two-entry skid buffer in front of a record parser that counts beats.
// The parser sends column beats to the window write ports and block rows to lce_cur_block,
// and tells lce_search when a block's rows or a record's columns are in. Between frames
// it discards beats until one with tuser, and within a frame it keeps counting through
// framing errors.

module lce_in_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Input port
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        tready_q,

  // Settings
  input  logic        cfg_enable,
  input  logic [7:0]  frame_width,
  input  logic [7:0]  frame_height,

  // Block sequencing
  output logic        frame_start,
  output logic        blk_rows_done,
  output logic        blk_buf,
  output logic [15:0] blk_col_f,
  output logic [15:0] blk_col_b,
  output logic        cols_done,
  input  logic        cols_allowed,
  input  logic        rows_allowed,

  // Window write ports, bit r for reference r
  output logic [1:0]  wr_valid,
  output logic [2:0]  wr_slot,
  output logic [5:0]  wr_row,
  output logic [63:0] wr_data,
  input  logic [1:0]  wr_ready,

  // Current block rows
  output logic        cur_wr_valid,
  output logic        cur_wr_buf,
  output logic [2:0]  cur_wr_row,
  output logic [63:0] cur_wr_data,

  // First nine beats of the next block at the port, for the turnaround count
  output logic        head_offered,
  output logic        head_held,

  // Events
  output logic        framing_error,
  output logic        stall,
  output logic        frame_open
);

  // Skid buffer
  logic [63:0] entry_data [2];
  logic        entry_last [2];
  logic        entry_user [2];
  logic [1:0]  count;
  logic        write_ptr;
  logic        read_ptr;
  logic        push;
  logic        pop;
  logic [1:0]  count_next;

  assign push       = s_axis_tvalid & tready_q;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign stall      = s_axis_tvalid & ~tready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      tready_q  <= 1'b0;
    end else begin
      count     <= count_next;
      write_ptr <= write_ptr ^ push;
      read_ptr  <= read_ptr ^ pop;
      tready_q  <= (count_next != 2'd2);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic        last;
    logic        user;

    lce_clock_gate u_gate (
      .clk     (clk),
      .en      ((push & (write_ptr == 1'(e))) | ~rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= s_axis_tdata;
      last <= s_axis_tlast;
      user <= s_axis_tuser;
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
    assign entry_user[e] = user;
  end

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_user;

  assign head_valid = (count != 2'd0);
  assign head_data  = entry_data[read_ptr];
  assign head_last  = entry_last[read_ptr];
  assign head_user  = entry_user[read_ptr];

  // Parser state
  typedef enum logic [2:0] {
    IDLE,
    PREFILL,
    HEADER,
    ROWS,
    COLUMNS,
    DRAIN
  } state_t;

  state_t     state;
  logic       in_prefill;
  logic       column_ref;
  logic [2:0] prefill_column;
  logic [5:0] row;
  logic [7:0] block_n;
  logic [7:0] block_m;
  logic       next_buf;

  // Beat roles
  logic       frame_beat;
  logic       column_beat;
  logic       header_beat;
  logic       row_beat;
  logic       discard_beat;
  logic [2:0] prefill_slot;
  logic [2:0] block_slot;
  logic       column_take;
  logic       row_take;
  logic       header_take;

  assign frame_beat   = (state == IDLE) & head_valid & head_user;
  assign discard_beat = (state == IDLE) & head_valid & ~head_user & cfg_enable;
  assign column_beat  = (state == PREFILL) | (state == COLUMNS) | (frame_beat & cfg_enable);
  assign row_beat     = (state == ROWS);

  // Prefill columns -3 to +3 sit in slots 5, 6, 7, 0, 1, 2, 3.
  assign prefill_slot = prefill_column + 3'd5;
  assign block_slot   = block_n[2:0] + 3'd4;

  assign wr_slot = (state == COLUMNS) ? block_slot : prefill_slot;
  assign wr_row  = row;
  assign wr_data = head_data;

  always_comb begin
    wr_valid = 2'b00;
    wr_valid[column_ref] = head_valid & column_beat & cols_allowed;
  end

  assign column_take = |(wr_valid & wr_ready);
  assign header_take = header_beat & head_valid & rows_allowed;
  assign row_take    = row_beat & head_valid & rows_allowed;
  assign pop         = column_take | header_take | row_take | discard_beat;

  assign cur_wr_valid = row_take;
  assign cur_wr_buf   = next_buf;
  assign cur_wr_row   = row[2:0];
  assign cur_wr_data  = head_data;

  // Last beats of records and rows
  logic last_prefill_beat;
  logic last_column_beat;
  logic last_row_beat;
  logic last_block_n;
  logic last_block_m;

  assign last_prefill_beat = column_ref & (prefill_column == 3'd6) & (row == 6'd63);
  assign last_column_beat  = column_ref & (row == 6'd63);
  assign last_row_beat     = (row[2:0] == 3'd7);
  assign last_block_n      = (block_n == frame_width - 8'd1);
  assign last_block_m      = (block_m == frame_height - 8'd1);

  // Window writes in flight: a beat may wait in the window's holding register,
  // so a record's columns count as written only once wr_ready has been seen high.
  logic [1:0] pending;
  logic       drained;

  assign drained = &(~pending | wr_ready);

  // A block's header may be taken in the cycle that ends the drain.
  assign header_beat = (state == HEADER) | ((state == DRAIN) & drained & (in_prefill | ~last_block_n));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
    end else begin
      pending <= (pending & ~wr_ready) | (wr_valid & wr_ready);
    end
  end

  // Record parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      in_prefill     <= 1'b0;
      column_ref     <= 1'b0;
      prefill_column <= '0;
      row            <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (column_take) begin
            state          <= PREFILL;
            in_prefill     <= 1'b1;
            column_ref     <= 1'b0;
            prefill_column <= '0;
            row            <= 6'd1;
          end
        end

        PREFILL: begin
          if (column_take) begin
            row <= row + 6'd1;
            if (row == 6'd63) begin
              prefill_column <= (prefill_column == 3'd6) ? 3'd0 : prefill_column + 3'd1;
              if (prefill_column == 3'd6) begin
                column_ref <= ~column_ref;
              end
              if (last_prefill_beat) begin
                state <= DRAIN;
              end
            end
          end
        end

        HEADER: begin
          if (header_take) begin
            state <= ROWS;
            row   <= '0;
          end
        end

        ROWS: begin
          if (row_take) begin
            row <= row + 6'd1;
            if (last_row_beat) begin
              state      <= COLUMNS;
              column_ref <= 1'b0;
              row        <= '0;
            end
          end
        end

        COLUMNS: begin
          if (column_take) begin
            row <= row + 6'd1;
            if (row == 6'd63) begin
              column_ref <= ~column_ref;
              if (last_column_beat) begin
                state <= DRAIN;
              end
            end
          end
        end

        DRAIN: begin
          if (drained) begin
            in_prefill <= 1'b0;
            if (in_prefill) begin
              state <= header_take ? ROWS : HEADER;
            end else if (!last_block_n) begin
              state <= header_take ? ROWS : HEADER;
            end else if (!last_block_m) begin
              state          <= PREFILL;
              in_prefill     <= 1'b1;
              column_ref     <= 1'b0;
              prefill_column <= '0;
              row            <= '0;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Block position: cleared by a frame's first column beat, stepped as a block record's
  // drain ends
  logic block_clk;
  logic block_first;
  logic block_step;

  assign block_first = (state == IDLE) & column_take;
  assign block_step  = (state == DRAIN) & drained & ~in_prefill & ~(last_block_n & last_block_m);

  lce_clock_gate u_block_gate (
    .clk     (clk),
    .en      (block_first | block_step | ~rst_n),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n || (state == IDLE)) begin
      block_n <= '0;
      block_m <= '0;
    end else if (!last_block_n) begin
      block_n <= block_n + 8'd1;
    end else begin
      block_n <= '0;
      block_m <= block_m + 8'd1;
    end
  end

  // Block buffers alternate in raster order, across rows and frames.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_buf <= 1'b0;
    end else if (row_take & last_row_beat) begin
      next_buf <= ~next_buf;
    end
  end

  // Sequencing pulses. cols_done is given in the cycle that the parser leaves DRAIN, so
  // that cols_allowed is up to date for the next record's first column beat.
  assign cols_done = (state == DRAIN) & drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start   <= 1'b0;
      blk_rows_done <= 1'b0;
    end else begin
      frame_start   <= frame_beat & column_take;
      blk_rows_done <= row_take & last_row_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (row_take & last_row_beat) begin
      blk_buf <= next_buf;
    end
  end

  logic header_clk;

  lce_clock_gate u_header_gate (
    .clk     (clk),
    .en      (header_take | ~rst_n),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    blk_col_f <= head_data[15:0];
    blk_col_b <= head_data[31:16];
  end

  // A frame is open from the edge that takes its first beat at the port, so a
  // frame start still waiting in the skid buffer counts.
  assign frame_open = (state != IDLE) | ((count != 2'd0) & entry_user[read_ptr]) |
                      ((count == 2'd2) & entry_user[~read_ptr]);

  // The beat on offer at the port is the parser's next beat advanced by the beats in the
  // skid buffer. It is among a block's first nine beats in the header and rows, and in
  // the drain or the last two beats of a record that a block record follows.
  logic       next_is_block;
  logic       tail_column;
  logic       record_wraps;
  logic [3:0] port_row;
  logic       port_in_head;
  logic       port_at_last;

  assign next_is_block = in_prefill | ~last_block_n;
  assign tail_column   = column_ref & ((state == COLUMNS) | (prefill_column == 3'd6));
  assign record_wraps  = tail_column & (((row == 6'd63) & (count != 2'd0)) | ((row == 6'd62) & (count == 2'd2)));
  assign port_row      = {1'b0, row[2:0]} + {2'b00, count};

  always_comb begin
    port_in_head = 1'b0;
    port_at_last = 1'b0;
    case (state)
      HEADER:  port_in_head = 1'b1;
      ROWS: begin
        port_in_head = (port_row <= 4'd7);
        port_at_last = (port_row == 4'd7);
      end
      DRAIN:   port_in_head = next_is_block;
      PREFILL, COLUMNS: port_in_head = next_is_block & record_wraps;
      default: port_in_head = 1'b0;
    endcase
  end

  // head_offered: the source has offered the last of the nine beats, up to the edge at
  // which the parser takes it. head_held: one of them was held in the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_offered <= 1'b0;
      head_held    <= 1'b0;
    end else begin
      if (row_take & last_row_beat) begin
        head_offered <= 1'b0;
      end else if (s_axis_tvalid & port_at_last) begin
        head_offered <= 1'b1;
      end
      head_held <= s_axis_tvalid & ~tready_q & port_in_head;
    end
  end

  // Framing checks on every beat that the parser takes
  logic taken;
  logic record_end;
  logic bad_last;
  logic bad_user;

  assign taken      = column_take | header_take | row_take;
  assign record_end = ((state == PREFILL) & last_prefill_beat) | ((state == COLUMNS) & last_column_beat);
  assign bad_last   = taken & (head_last != record_end);
  assign bad_user   = taken & head_user & (state != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= bad_last | bad_user;
    end
  end

endmodule
