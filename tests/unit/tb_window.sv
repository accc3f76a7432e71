// Unit test of lce_window: slot and address mapping, read timing, write blocking

module tb_window;
  import lce_pkg::*;

  localparam bit REF    = 1'b1;
  localparam int PASSES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic        scan_en = 1'b0;
  logic        iss_valid;
  logic [1:0]  iss_kind;
  logic        iss_ref;
  logic [2:0]  iss_col;
  logic [5:0]  iss_row;
  logic        iss_vph;
  logic        wr_valid;
  logic [2:0]  wr_slot;
  logic [5:0]  wr_row;
  logic [63:0] wr_data;
  logic        wr_ready;
  logic [63:0] rd_even;
  logic [63:0] rd_odd;
  logic        rd_valid;
  logic        rd_odd_left;
  logic        rd_vph;

  lce_window #(.REF(REF)) dut (.*);

  // Window contents as written
  logic [63:0] window [64][8];

  // Reads expected in the cycle after an edge
  typedef struct {
    int edge_number;
    int row;
    int col;
    int vph;
  } read_t;

  read_t reads [$];

  // Accepted writes, applied when they reach the SRAM pins
  typedef struct {
    int          slot;
    int          row;
    logic [63:0] data;
  } write_t;

  write_t writes [$];

  int edge_count = 0;
  int passed = 0;
  int failed = 0;
  int held = 0;
  int reading_until = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Each cycle the read data, tags and timing are checked first, then writes land in
  // the model once the SRAM pins carry them, then write blocking is checked: ready
  // only without a held beat and without a read at the next edge.
  int reading_from = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (reads.size() > 0 && reads[0].edge_number == edge_count) begin
        read_t r;
        int    even_slot;
        int    odd_slot;
        r = reads.pop_front();
        even_slot = (r.col % 2 == 0) ? r.col : (r.col + 1) % 8;
        odd_slot  = (r.col % 2 == 1) ? r.col : (r.col + 1) % 8;
        if (!rd_valid || rd_even !== window[r.row][even_slot] || rd_odd !== window[r.row][odd_slot]
            || rd_odd_left != 1'(r.col % 2) || rd_vph != 1'(r.vph)) begin
          $display("FAIL edge %0d: row %0d col %0d read valid %0d even %h odd %h, expected %h %h",
                   edge_count, r.row, r.col, rd_valid, rd_even, rd_odd,
                   window[r.row][even_slot], window[r.row][odd_slot]);
          failed++;
        end else begin
          passed++;
        end
      end else if (rd_valid) begin
        $display("FAIL edge %0d: read data without a pass row", edge_count);
        failed++;
      end
    end

    if (rst_n) begin
      logic expected_ready;
      if (dut.pin_even_we || dut.pin_odd_we) begin
        write_t w;
        if (writes.size() == 0) begin
          $display("FAIL edge %0d: SRAM write without a beat", edge_count);
          failed++;
        end else begin
          w = writes.pop_front();
          if (dut.pin_even_we != 1'(w.slot % 2 == 0) || dut.pin_odd_we != 1'(w.slot % 2 == 1)) begin
            $display("FAIL edge %0d: write to slot %0d on the wrong SRAM", edge_count, w.slot);
            failed++;
          end
          window[w.row][w.slot] = w.data;
          held = 0;
        end
      end
      expected_ready = (held == 0) && !(edge_count >= reading_from && edge_count + 1 <= reading_until);
      if (wr_ready !== expected_ready) begin
        $display("FAIL edge %0d: wr_ready %0d, expected %0d", edge_count, wr_ready, expected_ready);
        failed++;
      end
    end
  end

  // Write source: every word once, then random beats. A beat stays until it is taken.
  int filled = 0;
  int held_beats = 0;

  initial begin
    logic taken;
    taken    = 1'b0;
    wr_valid = 1'b0;
    wr_slot  = '0;
    wr_row   = '0;
    wr_data  = '0;
    forever begin
      @(negedge clk);
      #0.1;
      if (taken) begin
        wr_valid = 1'b0;
        taken    = 1'b0;
      end
      if (!wr_valid && rst_n && (filled < 512 || $urandom_range(0, 2) == 0)) begin
        wr_valid = 1'b1;
        wr_slot  = (filled < 512) ? 3'(filled % 8) : 3'($urandom);
        wr_row   = (filled < 512) ? 6'(filled / 8) : 6'($urandom);
        wr_data  = {$urandom, $urandom};
        filled++;
      end
      if (wr_valid && wr_ready) begin
        write_t w;
        w.slot = int'(wr_slot);
        w.row  = int'(wr_row);
        w.data = wr_data;
        writes.push_back(w);
        // Taken in the issue cycle of a read: held until the pass has read
        if (iss_valid && ((iss_kind == KIND_INTER && iss_ref == REF) || iss_kind == KIND_BIDIR)) begin
          held = 1;
          held_beats++;
        end
        taken = 1'b1;
      end
    end
  end

  // Issue
  initial begin
    iss_valid = 1'b0;
    iss_kind  = '0;
    iss_ref   = 1'b0;
    iss_col   = '0;
    iss_row   = '0;
    iss_vph   = 1'b0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Let the write source fill the window before the first read
    wait (filled >= 512);
    repeat (20) @(negedge clk);

    for (int p = 0; p < PASSES; p++) begin
      int kind;
      int reference;
      int rows;
      int first_pin;
      int issue_edge;
      int slot_cycles;

      kind      = $urandom_range(0, 5) == 0 ? 1 : ($urandom_range(0, 3) == 0 ? 2 : 0);
      reference = $urandom_range(0, 1);
      iss_valid = 1'b1;
      iss_kind  = 2'(kind);
      iss_ref   = 1'(reference);
      iss_col   = 3'($urandom);
      iss_row   = 6'($urandom);
      iss_vph   = 1'($urandom);
      #0.2;

      // E1 is the next edge
      issue_edge = edge_count + 1;
      rows = 0;
      first_pin = issue_edge;
      if (kind == 0 && reference == int'(REF)) begin
        rows = iss_vph ? 9 : 8;
      end else if (kind == 2) begin
        // An integer phase reads its top row twice
        rows = 9;
      end
      for (int k = 0; k < rows; k++) begin
        read_t r;
        r.edge_number = first_pin + k + 1;
        r.row         = (int'(iss_row) + k - ((kind == 2 && !iss_vph && k > 0) ? 1 : 0)) % 64;
        r.col         = int'(iss_col);
        r.vph         = int'(iss_vph);
        reads.push_back(r);
      end
      if (rows > 0) begin
        // The sequencer loads the pins after E1 up to edge first_pin + rows - 1
        reading_from  = issue_edge;
        reading_until = first_pin + rows - 1;
      end

      // The next pass may be issued N cycles later
      slot_cycles = (kind == 2 || (kind == 0 && iss_vph)) ? 9 : 8;
      @(negedge clk);
      iss_valid = 1'b0;
      iss_kind  = 2'($urandom);
      iss_col   = 3'($urandom);
      iss_row   = 6'($urandom);
      repeat (slot_cycles - 1 + $urandom_range(0, 1) * $urandom_range(0, 6)) @(negedge clk);
    end

    repeat (20) @(negedge clk);
    if (reads.size() != 0) begin
      $display("FAIL %0d reads never appeared", reads.size());
      failed++;
    end
    if (held_beats == 0) begin
      $display("FAIL no beat was taken in the issue cycle of a read");
      failed++;
    end
    $display("tb_window: %0d beats held behind an issue", held_beats);
    $display("tb_window: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_window failed");
    end
    $finish;
  end

endmodule
