// One reference window: the even/odd SRAM pair, its read sequencer and write port.
// A pass that reads the pair loads the pin registers with its top row at E1 and then
// one row a cycle. In the bidirectional pass an integer-phase window reads its top row
// twice and the interpolator ignores the first, so the E1 address never depends on
// the phase. Column beats are written in cycles without a read, and a beat taken in
// the issue cycle of a read waits in a one-entry holding register.

module lce_window
  import lce_pkg::*;
#(
  parameter bit REF = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pass issue
  input  logic        iss_valid,
  input  logic [1:0]  iss_kind,
  input  logic        iss_ref,
  input  logic [2:0]  iss_col,
  input  logic [5:0]  iss_row,
  input  logic        iss_vph,

  // Column writes
  input  logic        wr_valid,
  input  logic [2:0]  wr_slot,
  input  logic [5:0]  wr_row,
  input  logic [63:0] wr_data,
  output logic        wr_ready,

  // Span row to the interpolator, valid in the cycle after the SRAM read
  output logic [63:0] rd_even,
  output logic [63:0] rd_odd,
  output logic        rd_valid,
  output logic        rd_odd_left,
  output logic        rd_vph
);

  // Issue decode
  logic inter_here;
  logic bidir_here;
  logic read_now;

  assign inter_here = iss_valid & (iss_kind == KIND_INTER) & (iss_ref == REF);
  assign bidir_here = iss_valid & (iss_kind == KIND_BIDIR);
  assign read_now   = inter_here | bidir_here;

  // Sequencer state
  // The issued row goes to a register unchanged and is counted up behind it, to keep
  // the late issue signals short. The integer-phase repeat of the top row holds the
  // count for one read.
  logic [3:0] rows_left;
  logic [5:0] last_row;
  logic       repeat_row;
  logic [5:0] next_row;
  logic [1:0] even_word;
  logic [1:0] odd_word;
  logic       odd_left;
  logic       pass_vph;

  logic       rows_pending;

  assign rows_pending = (rows_left != 4'd0);

  // Slot words of the span's two columns
  logic [1:0] iss_even_word;
  logic [1:0] iss_odd_word;

  assign iss_odd_word  = iss_col[2:1];
  assign iss_even_word = iss_col[2:1] + {1'b0, iss_col[0]};

  // A pass must not be issued to this pair while it still reads
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_now & rows_pending))
    else $error("pass issued while the window still reads");

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_left <= '0;
    end else if (read_now) begin
      rows_left <= (iss_vph | bidir_here) ? 4'd8 : 4'd7;
    end else if (rows_pending) begin
      rows_left <= rows_left - 4'd1;
    end
  end

  assign next_row = last_row + {5'd0, ~repeat_row};

  always_ff @(posedge clk) begin
    if (read_now) begin
      last_row   <= iss_row;
      repeat_row <= bidir_here & ~iss_vph;
    end else if (rows_pending) begin
      last_row   <= next_row;
      repeat_row <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      even_word <= iss_even_word;
      odd_word  <= iss_odd_word;
      odd_left  <= iss_col[0];
      pass_vph  <= iss_vph;
    end
  end

  // Write holding register
  logic       hold_valid;
  logic [2:0] hold_slot;
  logic [5:0] hold_row;
  logic       wr_take;
  logic       read_pins;
  logic       write_new;
  logic       write_held;

  assign wr_ready   = ~hold_valid & ~rows_pending;
  assign wr_take    = wr_valid & wr_ready;
  assign read_pins  = read_now | rows_pending;
  assign write_held = hold_valid & ~read_pins;
  assign write_new  = wr_take & ~read_pins;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (wr_take & read_pins) begin
      hold_valid <= 1'b1;
    end else if (write_held) begin
      hold_valid <= 1'b0;
    end
  end

  // A taken beat's place and data, on one gate
  logic wdata_clk;

  lce_clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (wr_take | ~rst_n),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    hold_slot <= wr_slot;
    hold_row  <= wr_row;
  end

  // SRAM pin registers
  logic [7:0]  pin_even_addr;
  logic [7:0]  pin_odd_addr;
  logic        pin_even_ce;
  logic        pin_odd_ce;
  logic        pin_even_we;
  logic        pin_odd_we;
  logic [63:0] pin_wdata;

  logic [2:0]  write_slot;
  logic [5:0]  write_row;

  assign write_slot = hold_valid ? hold_slot : wr_slot;
  assign write_row  = hold_valid ? hold_row : wr_row;

  always_ff @(posedge clk) begin
    if (read_now) begin
      pin_even_addr <= {iss_row, iss_even_word};
      pin_odd_addr  <= {iss_row, iss_odd_word};
    end else if (rows_pending) begin
      pin_even_addr <= {next_row, even_word};
      pin_odd_addr  <= {next_row, odd_word};
    end else begin
      pin_even_addr <= {write_row, write_slot[2:1]};
      pin_odd_addr  <= {write_row, write_slot[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_even_ce <= 1'b0;
      pin_odd_ce  <= 1'b0;
      pin_even_we <= 1'b0;
      pin_odd_we  <= 1'b0;
    end else begin
      pin_even_ce <= read_pins | ((write_held | write_new) & ~write_slot[0]);
      pin_odd_ce  <= read_pins | ((write_held | write_new) & write_slot[0]);
      pin_even_we <= ~read_pins & (write_held | write_new) & ~write_slot[0];
      pin_odd_we  <= ~read_pins & (write_held | write_new) & write_slot[0];
    end
  end

  always_ff @(posedge wdata_clk) begin
    pin_wdata <= wr_data;
  end

  lce_sram_256x64 u_even (
    .clk   (clk),
    .ce    (pin_even_ce),
    .we    (pin_even_we),
    .addr  (pin_even_addr),
    .wdata (pin_wdata),
    .rdata (rd_even)
  );

  lce_sram_256x64 u_odd (
    .clk   (clk),
    .ce    (pin_odd_ce),
    .we    (pin_odd_we),
    .addr  (pin_odd_addr),
    .wdata (pin_wdata),
    .rdata (rd_odd)
  );

  // Row tags, one stage at the pins and one in the SRAM read cycle
  logic pin_read;
  logic pin_odd_left;
  logic pin_vph;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_read <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      pin_read <= read_pins;
      rd_valid <= pin_read;
    end
  end

  always_ff @(posedge clk) begin
    pin_odd_left <= read_now ? iss_col[0] : odd_left;
    pin_vph      <= read_now ? iss_vph : pass_vph;
    rd_odd_left  <= pin_odd_left;
    rd_vph       <= pin_vph;
  end

endmodule
