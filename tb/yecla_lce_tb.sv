// Top-level testbench of yecla_lce
`timescale 1ns/1ps
/* verilator lint_off ZERODLY */

module yecla_lce_tb;

  // register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONFIG         = 12'h004;
  localparam logic [11:0] REG_CTRL           = 12'h008;
  localparam logic [11:0] REG_FRAME_SIZE     = 12'h00C;
  localparam logic [11:0] REG_LAMBDA         = 12'h010;
  localparam logic [11:0] REG_SCENE_THRESH   = 12'h014;
  localparam logic [11:0] REG_CMD            = 12'h018;
  localparam logic [11:0] REG_STATUS         = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h024;
  localparam logic [11:0] REG_FRAME_COUNT    = 12'h028;
  localparam logic [11:0] REG_LAST_INTRA_SUM = 12'h02C;
  localparam logic [11:0] REG_LAST_INTER_SUM = 12'h030;
  localparam logic [11:0] REG_BLOCK_COUNT    = 12'h034;
  localparam logic [11:0] REG_BUSY_CYCLES    = 12'h038;
  localparam logic [11:0] REG_MAX_TURNAROUND = 12'h03C;
  localparam logic [11:0] REG_STALL_CYCLES   = 12'h040;

  localparam logic [31:0] ID_VALUE           = 32'h4C43_4531;
  localparam logic [31:0] CTRL_RESET         = 32'h0000_0002;
  localparam logic [31:0] FRAME_SIZE_RESET   = 32'h0087_00F0;
  localparam logic [31:0] LAMBDA_RESET       = 32'd4;
  localparam logic [31:0] SCENE_THRESH_RESET = 32'd12;

  localparam logic [31:0] CTRL_MASK          = 32'h0000_0003;
  localparam logic [31:0] FRAME_SIZE_MASK    = 32'h00FF_00FF;
  localparam logic [31:0] LAMBDA_MASK        = 32'h0000_00FF;
  localparam logic [31:0] SCENE_THRESH_MASK  = 32'h0000_001F;
  localparam logic [31:0] IRQ_ENABLE_MASK    = 32'h0000_000F;

  localparam logic [31:0] CMD_CLEAR_COUNTERS = 32'h1;
  localparam logic [31:0] CMD_CLEAR_ERRORS   = 32'h2;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_BUSY       = 1;
  localparam int STATUS_CMD_PENDING = 2;
  localparam int STATUS_ERR_FRAMING = 8;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int IN_DEPTH   = 262144;
  localparam int OUT_DEPTH  = 16384;
  localparam int MAX_FRAMES = 4;

  // run settings
  string test_name = "workload";
  string case_name = "workload";
  real period_ns = 0.8417;
  real half_ns;
  real drive_ns;
  real settle_ns;
  real async_ns;
  int unsigned seed_state = 32'h1234_5678;

  // case data
  logic [67:0] in_mem [0:IN_DEPTH-1];
  logic [65:0] out_mem [0:OUT_DEPTH-1];
  logic [31:0] cfg_mem [0:15];
  int in_beats = 0;
  int out_beats = 0;
  int frames = 0;
  int blocks = 0;
  int width_blocks = 0;
  int per_frame = 0;
  int frame_in_start [0:MAX_FRAMES];
  logic [31:0] frame_turnaround = '0;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  // Both resets fall at time 0 and reach their domains at the second edge of
  // each clock.
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  int core_cycle = 0;
  int cfg_cycle = 0;
  bit checks_on = 1'b0;

  // DUT ports
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tlast;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  wire         irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  yecla_lce dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Reporting

  int errors = 0;
  int mismatches = 0;
  int progress_cycle = 0;
  int cycle_limit = 0;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d output mismatches)", errors, mismatches);
    end
    $finish;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    end
    if (errors == 200) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endtask

  task automatic fatal(input string text);
    fail(text);
    finish_bench();
  endtask

  function automatic int unsigned next_random();
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 17);
    seed_state = seed_state ^ (seed_state << 5);
    return seed_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // output beat decoding
  function automatic string describe_beat(input int index, input logic [64:0] beat);
    int pos;
    pos = index % per_frame;
    if (pos == per_frame - 1) begin
      return $sformatf("summary: intra sum %0d, inter sum %0d, scene cut %b, tlast %b",
                       beat[31:0], beat[62:32], beat[63], beat[64]);
    end
    if (pos % 2 == 0) begin
      return $sformatf("intra cost %0d mode %0d (bits 31:18 %h), forward cost %0d vector (%0d, %0d), tlast %b",
                       beat[15:0], beat[17:16], beat[31:18], beat[47:32],
                       $signed(beat[55:48]), $signed(beat[63:56]), beat[64]);
    end
    return $sformatf("backward cost %0d vector (%0d, %0d), bidirectional cost %0d, block %0d, tlast %b",
                     beat[15:0], $signed(beat[23:16]), $signed(beat[31:24]), beat[47:32],
                     beat[63:48], beat[64]);
  endfunction

  task automatic report_mismatch(input int index, input logic [64:0] expected, input logic [64:0] got);
    int pos;
    mismatches++;
    pos = index % per_frame;
    if (mismatches <= 6) begin
      if (pos == per_frame - 1) begin
        fail($sformatf("output beat %0d (frame %0d summary) differs", index, index / per_frame));
      end else begin
        fail($sformatf("output beat %0d (frame %0d, block %0d, beat %0d) differs",
                       index, index / per_frame, pos / 2, pos % 2));
      end
      $display("  expected %h  %s", expected, describe_beat(index, expected));
      $display("  got      %h  %s", got, describe_beat(index, got));
    end else begin
      errors++;
    end
  endtask

  // Clocks

  task automatic run_clocks();
    forever begin
      #(half_ns);
      core_cycle++;
      if (!clk_cfg) begin
        cfg_cycle++;
      end
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #(half_ns);
      clk_core = 1'b0;
    end
  endtask

  task automatic core_step();
    @(posedge clk_core);
    #(settle_ns);
  endtask

  task automatic cfg_step();
    @(posedge clk_cfg);
    #(settle_ns);
  endtask

  task automatic core_wait(input int count);
    repeat (count) core_step();
  endtask

  task automatic cfg_wait(input int count);
    repeat (count) cfg_step();
  endtask

  // Reset pins as the domains see them. A pin passes two flops of its
  // domain's clock, so the ports follow it two edges late. The views below
  // give, at each edge, the pin as it was two edges before. They start in
  // reset, because from a random start the ports mean nothing until the
  // reset has reached them.
  realtime core_edge_time = 0.0;
  realtime cfg_edge_time = 0.0;
  logic core_pin_seen = 1'b0;
  logic core_ports_n = 1'b0;
  logic cfg_pin_seen = 1'b0;
  logic cfg_ports_n = 1'b0;

  always @(posedge clk_core) begin
    logic pin;
    core_edge_time = $realtime;
    pin = rst_core_n;
    #(settle_ns);
    core_ports_n = core_pin_seen;
    core_pin_seen = pin;
  end

  always @(posedge clk_cfg) begin
    logic pin;
    cfg_edge_time = $realtime;
    pin = rst_cfg_n;
    #(settle_ns);
    cfg_ports_n = cfg_pin_seen;
    cfg_pin_seen = pin;
  end

  // Ready, valid and irq outputs come from flops of their own clock, so they
  // may change only at its rising edge, wherever the reset pins move.
  always @(s_axis_tready or m_axis_tvalid) begin
    if (checks_on && $realtime != core_edge_time) begin
      fail($sformatf("s_axis_tready %b or m_axis_tvalid %b changed %0.3f ns after a clk_core edge (rst_core_n %b)",
                     s_axis_tready, m_axis_tvalid, $realtime - core_edge_time, rst_core_n));
    end
  end

  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_arready or s_axil_rvalid or irq) begin
    if (checks_on && $realtime != cfg_edge_time) begin
      fail($sformatf("AXI4-Lite ready, valid or irq changed %0.3f ns after a clk_cfg edge (rst_cfg_n %b, rst_core_n %b)",
                     $realtime - cfg_edge_time, rst_cfg_n, rst_core_n));
    end
  end

  // watchdog
  always @(posedge clk_core) begin
    if (checks_on && core_cycle - progress_cycle > 60000) begin
      fatal("watchdog: no transfer on any interface for 60000 core cycles");
    end
    if (cycle_limit > 0 && core_cycle > cycle_limit) begin
      fatal($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
    end
  end

  // Input stream source

  int src_pos = 0;
  int src_stop_at = 0;
  bit src_on = 1'b0;
  int src_jump = -1;
  int src_gap_pct = 0;
  bit src_long_gaps = 1'b0;
  int src_gap_left = 0;
  bit src_pending = 1'b0;
  int first_in_cycle = -1;
  int stall_count = 0;
  int inject_tlast_clear = -1;
  int inject_tlast_set = -1;
  int inject_tuser_set = -1;

  function automatic logic [67:0] offered_beat(input int pos);
    logic [67:0] beat;
    beat = in_mem[pos];
    if (pos == inject_tlast_clear) begin
      beat[64] = 1'b0;
    end
    if (pos == inject_tlast_set) begin
      beat[64] = 1'b1;
    end
    if (pos == inject_tuser_set) begin
      beat[65] = 1'b1;
    end
    return beat;
  endfunction

  function automatic bit source_gap();
    if (turnaround_gap()) begin
      return 1'b1;
    end
    if (src_gap_left > 0) begin
      src_gap_left--;
      return 1'b1;
    end
    if (src_long_gaps && random_below(500) == 0) begin
      src_gap_left = 20 + random_below(280);
      return 1'b1;
    end
    if (src_gap_pct > 0 && random_below(100) < src_gap_pct) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_source();
    logic [67:0] beat;
    if (src_jump >= 0) begin
      src_pos = src_jump;
      src_jump = -1;
      src_pending = 1'b0;
    end
    if (src_pending) begin
      return;
    end
    if (src_on && src_pos < src_stop_at && !source_gap()) begin
      beat = offered_beat(src_pos);
      s_axis_tdata = beat[63:0];
      s_axis_tlast = beat[64];
      s_axis_tuser = beat[65];
      s_axis_tvalid = 1'b1;
      src_pending = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
      s_axis_tuser = 1'b0;
    end
  endtask

  always @(posedge clk_core) begin
    if (checks_on) begin
      if (!core_ports_n && s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is not low during the core reset");
      end
      if (rst_core_n && $isunknown(s_axis_tready)) begin
        fail("s_axis_tready is unknown");
      end
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (first_in_cycle < 0) begin
        first_in_cycle = core_cycle;
      end
      progress_cycle = core_cycle;
      src_pos++;
      src_pending = 1'b0;
    end
    if (s_axis_tvalid && s_axis_tready === 1'b0 && rst_core_n) begin
      stall_count++;
    end
    #(drive_ns);
    drive_source();
  end

  // Output stream sink

  int out_pos = 0;
  int out_stop = 0;
  int summaries = 0;
  int summary_cycle = -1;
  bit outputs_forbidden = 1'b0;
  int sink_mode = 0;
  int sink_phase = 0;
  int sink_phase_left = 0;
  bit hold_check = 1'b0;
  logic [64:0] hold_beat = '0;
  bit scene_pending = 1'b0;

  task automatic take_output();
    logic [64:0] got;
    got = {m_axis_tlast, m_axis_tdata};
    progress_cycle = core_cycle;
    if ($isunknown(got)) begin
      fail($sformatf("output beat %0d has unknown bits: %h", out_pos, got));
    end
    if (outputs_forbidden) begin
      fail($sformatf("output beat %h while no frame can be in progress", got));
    end else if (out_pos >= out_stop) begin
      fail($sformatf("unexpected output beat %h after the last expected beat %0d", got, out_stop - 1));
    end else begin
      if (got !== out_mem[out_pos][64:0]) begin
        report_mismatch(out_pos, out_mem[out_pos][64:0], got);
      end
      if (out_mem[out_pos][64]) begin
        scene_pending = scene_pending | out_mem[out_pos][63];
      end
      out_pos++;
    end
    if (got[64] === 1'b1) begin
      summaries++;
      summary_cycle = core_cycle;
    end
  endtask

  task automatic drive_sink();
    int choice;
    case (sink_mode)
      0: m_axis_tready = !turnaround_stall();
      2: m_axis_tready = 1'b0;
      default: begin
        if (sink_phase_left == 0) begin
          choice = random_below(10);
          if (choice < 3) begin
            sink_phase = 0;
            sink_phase_left = 20 + random_below(300);
          end else if (choice < 7) begin
            sink_phase = 1;
            sink_phase_left = 50 + random_below(300);
          end else begin
            sink_phase = 2;
            sink_phase_left = 100 + random_below(600);
          end
        end
        sink_phase_left--;
        case (sink_phase)
          0: m_axis_tready = 1'b1;
          1: m_axis_tready = random_below(2) == 0;
          default: m_axis_tready = 1'b0;
        endcase
      end
    endcase
  endtask

  always @(posedge clk_core) begin
    if (checks_on) begin
      if (!core_ports_n) begin
        if (m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid is not low during the core reset");
        end
      end else begin
        if ($isunknown(m_axis_tvalid)) begin
          fail("m_axis_tvalid is unknown");
        end
        if (hold_check && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== hold_beat)) begin
          fail($sformatf("output beat changed while stalled: held %h, now valid %b beat %h",
                         hold_beat, m_axis_tvalid, {m_axis_tlast, m_axis_tdata}));
        end
      end
    end
    hold_check = rst_core_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
    hold_beat = {m_axis_tlast, m_axis_tdata};
    if (m_axis_tvalid === 1'b1 && m_axis_tready && core_ports_n) begin
      take_output();
    end
    #(drive_ns);
    drive_sink();
  end

  // Turnaround stalls. Words 12 and 13 of a case's configuration may each give a sweep
  // over one frame: frame + 1 in bits 31:28, a step in bits 23:16 and a first length in
  // bits 15:0, in cycles. With word 12 the output takes no beat for a stall after the
  // first beat of a block appears, and with word 13 the source waits before the last
  // beat of every block record but a row's last. Each stall is a step longer than the
  // one before.
  int stall_left = 0;
  int stall_count_out = 0;
  int stall_beat = -1;
  int gap_left = 0;
  int gap_count = 0;
  int gap_beat = -1;

  function automatic int sweep_length(input logic [31:0] word, input int index);
    return int'(word[15:0]) + index * int'(word[23:16]);
  endfunction

  function automatic bit turnaround_stall();
    int pos;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b1;
    end
    if (cfg_mem[12][31:28] == 0 || m_axis_tvalid !== 1'b1 || out_pos == stall_beat ||
        out_pos / per_frame != int'(cfg_mem[12][31:28]) - 1) begin
      return 1'b0;
    end
    pos = out_pos % per_frame;
    if (pos % 2 != 0 || pos == per_frame - 1) begin
      return 1'b0;
    end
    stall_beat = out_pos;
    stall_left = sweep_length(cfg_mem[12], stall_count_out) - 1;
    stall_count_out++;
    return 1'b1;
  endfunction

  function automatic bit turnaround_gap();
    int frame;
    int row_beats;
    int offset;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b1;
    end
    frame = int'(cfg_mem[13][31:28]) - 1;
    if (frame < 0 || frame >= frames || src_pos == gap_beat || src_pos < frame_in_start[frame] ||
        src_pos >= frame_in_start[frame + 1]) begin
      return 1'b0;
    end
    row_beats = 896 + 137 * width_blocks;
    offset = (src_pos - frame_in_start[frame]) % row_beats - 896;
    if (offset < 0 || offset % 137 != 136 || offset / 137 == width_blocks - 1) begin
      return 1'b0;
    end
    gap_beat = src_pos;
    gap_left = sweep_length(cfg_mem[13], gap_count) - 1;
    gap_count++;
    return 1'b1;
  endfunction

  // AXI4-Lite master and monitor

  bit axil_manual = 1'b0;
  bit axil_lock = 1'b0;

  bit wr_busy = 1'b0;
  logic [11:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic [3:0] wr_strb = '0;
  int wr_aw_wait = 0;
  int wr_w_wait = 0;
  int wr_b_wait = 0;
  int wr_age = 0;
  bit wr_aw_done = 1'b0;
  bit wr_w_done = 1'b0;

  bit rd_busy = 1'b0;
  logic [11:0] rd_addr = '0;
  int rd_r_wait = 0;
  int rd_age = 0;
  bit rd_ar_done = 1'b0;

  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  int aw_cycle = 0;
  int w_cycle = 0;
  int b_cycle = 0;
  int ar_cycle = 0;
  int r_cycle = 0;
  logic [1:0] last_bresp = '0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] b_hold_value = '0;
  logic [33:0] r_hold_value = '0;

  task automatic check_axil_edge(input bit aw_hs, input bit w_hs, input bit ar_hs);
    if (!cfg_ports_n) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
          s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        fail($sformatf("AXI4-Lite ready or valid high during the register reset (aw %b w %b ar %b b %b r %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
      if (irq !== 1'b0) begin
        fail("irq is not low during the register reset");
      end
      return;
    end
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq})) begin
      fail("AXI4-Lite ready, valid or irq is unknown");
    end
    if (s_axil_awready !== s_axil_wready) begin
      fail($sformatf("awready %b and wready %b differ", s_axil_awready, s_axil_wready));
    end
    if (aw_hs != w_hs) begin
      fail("write address and write data taken in different cycles");
    end
    if (aw_hs && write_open) begin
      fail("write taken before the previous write response was accepted");
    end
    if (ar_hs && read_open) begin
      fail("read taken before the previous read response was accepted");
    end
    if (s_axil_bvalid === 1'b1 && !write_open) begin
      fail("write response without an outstanding write");
    end
    if (s_axil_rvalid === 1'b1 && !read_open) begin
      fail("read response without an outstanding read");
    end
    if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
      fail("bresp is unknown");
    end
    if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) begin
      fail($sformatf("read response has unknown bits: %b %h", s_axil_rresp, s_axil_rdata));
    end
    if (b_hold && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_hold_value)) begin
      fail("write response changed while bready was low");
    end
    if (r_hold && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_hold_value)) begin
      fail($sformatf("read response changed while rready was low: held %h, now valid %b %h",
                     r_hold_value, s_axil_rvalid, {s_axil_rresp, s_axil_rdata}));
    end
  endtask

  task automatic drive_axil();
    if (wr_busy) begin
      wr_age++;
      s_axil_awaddr = wr_addr;
      s_axil_wdata = wr_data;
      s_axil_wstrb = wr_strb;
      s_axil_awvalid = !wr_aw_done && wr_age > wr_aw_wait;
      s_axil_wvalid = !wr_w_done && wr_age > wr_w_wait;
      s_axil_bready = wr_age > wr_b_wait;
    end else begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b1;
    end
    if (rd_busy) begin
      rd_age++;
      s_axil_araddr = rd_addr;
      s_axil_arvalid = !rd_ar_done;
      s_axil_rready = rd_age > rd_r_wait;
    end else begin
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b1;
    end
  endtask

  always @(posedge clk_cfg) begin
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    aw_hs = s_axil_awvalid && s_axil_awready === 1'b1;
    w_hs = s_axil_wvalid && s_axil_wready === 1'b1;
    b_hs = s_axil_bready && s_axil_bvalid === 1'b1;
    ar_hs = s_axil_arvalid && s_axil_arready === 1'b1;
    r_hs = s_axil_rready && s_axil_rvalid === 1'b1;
    if (checks_on) begin
      check_axil_edge(aw_hs, w_hs, ar_hs);
    end
    if (aw_hs || w_hs || b_hs || ar_hs || r_hs) begin
      progress_cycle = core_cycle;
    end
    if (b_hs) begin
      write_open = 1'b0;
      b_count++;
      b_cycle = cfg_cycle;
      last_bresp = s_axil_bresp;
      if (wr_busy && wr_aw_done) begin
        wr_busy = 1'b0;
      end
    end
    if (aw_hs) begin
      write_open = 1'b1;
      aw_count++;
      aw_cycle = cfg_cycle;
      wr_aw_done = 1'b1;
    end
    if (w_hs) begin
      w_count++;
      w_cycle = cfg_cycle;
      wr_w_done = 1'b1;
    end
    if (r_hs) begin
      read_open = 1'b0;
      r_count++;
      r_cycle = cfg_cycle;
      last_rresp = s_axil_rresp;
      last_rdata = s_axil_rdata;
      if (rd_busy && rd_ar_done) begin
        rd_busy = 1'b0;
      end
    end
    if (ar_hs) begin
      read_open = 1'b1;
      ar_count++;
      ar_cycle = cfg_cycle;
      rd_ar_done = 1'b1;
    end
    b_hold = rst_cfg_n && s_axil_bvalid === 1'b1 && !s_axil_bready;
    b_hold_value = s_axil_bresp;
    r_hold = rst_cfg_n && s_axil_rvalid === 1'b1 && !s_axil_rready;
    r_hold_value = {s_axil_rresp, s_axil_rdata};
    if (!cfg_ports_n) begin
      write_open = 1'b0;
      read_open = 1'b0;
    end
    #(drive_ns);
    if (!axil_manual) begin
      drive_axil();
    end
  end

  // transactions
  task automatic take_axil();
    while (axil_lock) begin
      cfg_step();
    end
    axil_lock = 1'b1;
  endtask

  task automatic give_axil();
    axil_lock = 1'b0;
  endtask

  task automatic start_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int aw_wait = 0, input int w_wait = 0, input int b_wait = 0);
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_aw_wait = aw_wait;
    wr_w_wait = w_wait;
    wr_b_wait = b_wait;
    wr_age = 0;
    wr_aw_done = 1'b0;
    wr_w_done = 1'b0;
    wr_busy = 1'b1;
  endtask

  task automatic start_read(input logic [11:0] addr, input int r_wait = 0);
    rd_addr = addr;
    rd_r_wait = r_wait;
    rd_age = 0;
    rd_ar_done = 1'b0;
    rd_busy = 1'b1;
  endtask

  task automatic finish_write(output logic [1:0] resp);
    int start;
    start = cfg_cycle;
    while (wr_busy) begin
      cfg_step();
      if (cfg_cycle - start > 3000) begin
        fatal($sformatf("no write response for address %h", wr_addr));
      end
    end
    resp = last_bresp;
  endtask

  task automatic finish_read(output logic [31:0] data, output logic [1:0] resp);
    int start;
    start = cfg_cycle;
    while (rd_busy) begin
      cfg_step();
      if (cfg_cycle - start > 3000) begin
        fatal($sformatf("no read response for address %h", rd_addr));
      end
    end
    data = last_rdata;
    resp = last_rresp;
  endtask

  task automatic abort_axil();
    wr_busy = 1'b0;
    rd_busy = 1'b0;
  endtask

  // Register accesses of the test sequences are carried out one at a time by
  // the process below. Keeping the transaction and its checks in one place
  // keeps the simulator's generated code small.
  localparam int EXPECT_ANY    = 0;
  localparam int EXPECT_OKAY   = 1;
  localparam int EXPECT_SLVERR = 2;

  bit op_write = 1'b0;
  logic [11:0] op_addr = '0;
  logic [31:0] op_data = '0;
  logic [3:0] op_strb = '0;
  int op_expect = 0;
  logic [31:0] op_value = '0;
  logic [31:0] op_mask = '0;
  string op_name = "";
  int op_requested = 0;
  int op_served = 0;
  logic [31:0] op_rdata = '0;
  logic [1:0] op_resp = '0;

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, input int expect_resp, input logic [31:0] mask,
                            input string name);
    op_write = write;
    op_addr = addr;
    op_data = data;
    op_strb = strb;
    op_expect = expect_resp;
    op_value = data;
    op_mask = mask;
    op_name = name;
    op_requested++;
    wait (op_served == op_requested);
  endtask

  initial begin
    forever begin
      wait (op_requested != op_served);
      take_axil();
      if (op_write) begin
        start_write(op_addr, op_data, op_strb);
        finish_write(op_resp);
      end else begin
        start_read(op_addr);
        finish_read(op_rdata, op_resp);
      end
      give_axil();
      if (op_expect == EXPECT_OKAY && op_resp !== RESP_OKAY) begin
        fail($sformatf("%s of %h answered %b, expected OKAY", op_write ? "write" : "read", op_addr, op_resp));
      end
      if (op_expect == EXPECT_SLVERR && op_resp !== RESP_SLVERR) begin
        fail($sformatf("%s of unmapped %h answered %b, expected SLVERR", op_write ? "write" : "read",
                       op_addr, op_resp));
      end
      if (!op_write && op_mask != 0 && (op_rdata & op_mask) !== (op_value & op_mask)) begin
        fail($sformatf("%s (%h) reads %h, expected %h under mask %h", op_name, op_addr, op_rdata,
                       op_value, op_mask));
      end
      op_served = op_requested;
    end
  end

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    reg_access(1'b1, addr, data, strb, EXPECT_OKAY, '0, "");
  endtask

  task automatic write_any(input logic [11:0] addr, input logic [31:0] data);
    reg_access(1'b1, addr, data, 4'hF, EXPECT_ANY, '0, "");
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, 4'h0, EXPECT_OKAY, '0, "");
    data = op_rdata;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    reg_access(1'b0, addr, expected, 4'h0, EXPECT_OKAY, 32'hFFFF_FFFF, name);
  endtask

  task automatic read_field(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    reg_access(1'b0, addr, expected, 4'h0, EXPECT_OKAY, mask, name);
  endtask

  task automatic check_unmapped(input logic [11:0] addr);
    reg_access(1'b0, addr, '0, 4'h0, EXPECT_SLVERR, '0, "");
    reg_access(1'b1, addr, '0, 4'hF, EXPECT_SLVERR, '0, "");
  endtask

  task automatic check_irq(input bit expected, input string when);
    cfg_wait(4);
    if (irq !== expected) begin
      fail($sformatf("irq is %b %s, expected %b", irq, when, expected));
    end
  endtask

  // polls STATUS until CMD_PENDING and CORE_RESET are clear
  task automatic wait_status_idle(input string when);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_ok(REG_STATUS, status);
      tries++;
    end while ((status[STATUS_CMD_PENDING] || status[STATUS_CORE_RESET]) && tries < 40);
    if (status[STATUS_CMD_PENDING] || status[STATUS_CORE_RESET]) begin
      fail($sformatf("STATUS stays %h %s", status, when));
    end
  endtask

  // Case data

  task automatic load_case();
    int tuser_count;
    int height;
    string base;
    base = {"tests/cases/", case_name};
    for (int i = 0; i < 16; i++) begin
      cfg_mem[i] = '0;
    end
    $readmemh({base, ".cfg.hex"}, cfg_mem);
    in_beats = int'(cfg_mem[0]);
    out_beats = int'(cfg_mem[1]);
    frames = int'(cfg_mem[5]);
    blocks = int'(cfg_mem[10]);
    frame_turnaround = cfg_mem[11];
    width_blocks = int'(cfg_mem[2][7:0]);
    height = int'(cfg_mem[2][23:16]);
    if (in_beats <= 0 || in_beats >= IN_DEPTH || out_beats <= 0 || out_beats >= OUT_DEPTH) begin
      fatal($sformatf("case %s: missing or oversized %s.cfg.hex (%0d input, %0d output beats)",
                      case_name, base, in_beats, out_beats));
    end
    if (frames < 1 || frames > MAX_FRAMES || blocks != width_blocks * height || blocks == 0) begin
      fatal($sformatf("case %s: inconsistent configuration (%0d frames, %0d blocks, frame size %h)",
                      case_name, frames, blocks, cfg_mem[2]));
    end
    per_frame = 2 * blocks + 1;

    // largest turnaround of each frame: 4, or 5 with a seed 0 on a half-pel row
    for (int f = 0; f < frames; f++) begin
      int given;
      given = int'(frame_turnaround[4*f +: 4]);
      if (width_blocks == 1 ? given != 0 : (given < 4 || given > 5)) begin
        fatal($sformatf("case %s: turnaround %0d given for frame %0d", case_name, given, f));
      end
    end
    if (out_beats != frames * per_frame) begin
      fatal($sformatf("case %s: %0d output beats for %0d frames of %0d blocks", case_name, out_beats,
                      frames, blocks));
    end

    // sentinels show a short or long file
    in_mem[in_beats - 1] = {4'b1000, 64'h0};
    in_mem[in_beats] = {4'b1000, 64'h0};
    out_mem[out_beats - 1] = {2'b10, 64'h0};
    out_mem[out_beats] = {2'b10, 64'h0};
    $readmemh({base, ".in.hex"}, in_mem);
    $readmemh({base, ".out.hex"}, out_mem);
    if (in_mem[in_beats - 1][67] || !in_mem[in_beats][67] || out_mem[out_beats - 1][65] ||
        !out_mem[out_beats][65]) begin
      fatal($sformatf("case %s: input or output file does not hold %0d and %0d beats", case_name,
                      in_beats, out_beats));
    end

    tuser_count = 0;
    for (int i = 0; i < in_beats; i++) begin
      if (in_mem[i][65]) begin
        if (tuser_count < MAX_FRAMES) begin
          frame_in_start[tuser_count] = i;
        end
        tuser_count++;
      end
    end
    if (tuser_count != frames || frame_in_start[0] != 0) begin
      fatal($sformatf("case %s: %0d frame starts in the input, expected %0d", case_name, tuser_count, frames));
    end
    frame_in_start[frames] = in_beats;
    for (int i = 0; i < out_beats; i++) begin
      if (out_mem[i][64] != ((i % per_frame) == per_frame - 1)) begin
        fatal($sformatf("case %s: tlast of expected output beat %0d is misplaced", case_name, i));
      end
    end
    $display("case %s: %0d x %0d blocks, %0d frames, %0d input beats, %0d output beats",
             case_name, width_blocks, height, frames, in_beats, out_beats);
  endtask

  function automatic logic [31:0] ctrl_of(input int frame);
    return cfg_mem[6 + frame];
  endfunction

  function automatic logic [64:0] summary_of(input int frame);
    return out_mem[(frame + 1) * per_frame - 1][64:0];
  endfunction

  // Bring-up

  task automatic init_bench(input bit hold_core);
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      seed_state = 32'h9E37_79B9 ^ seed;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.1 || period_ns > 1000.0) begin
      fatal($sformatf("period_ns %f out of range", period_ns));
    end
    half_ns = period_ns / 2.0;
    drive_ns = period_ns / 4.0;
    settle_ns = period_ns / 8.0;
    async_ns = (period_ns > 0.6) ? 0.3 : period_ns * 0.4;
    $display("test %s, case %s, clk_core period %0.5f ns", test_name, case_name, period_ns);

    load_case();
    cycle_limit = 20 * (in_beats + 600 * blocks * frames) + 400000;

    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      run_clocks();
    join_none
    core_wait(24);

    // releases away from the clock edges
    #(async_ns - settle_ns);
    rst_cfg_n = 1'b1;
    if (!hold_core) begin
      rst_core_n = 1'b1;
    end
    core_wait(12);
    progress_cycle = core_cycle;
    checks_on = 1'b1;
  endtask

  task automatic configure(input int frame);
    write_ok(REG_FRAME_SIZE, cfg_mem[2]);
    write_ok(REG_LAMBDA, cfg_mem[3]);
    write_ok(REG_SCENE_THRESH, cfg_mem[4]);
    write_ok(REG_CTRL, ctrl_of(frame));
    read_expect(REG_FRAME_SIZE, cfg_mem[2] & FRAME_SIZE_MASK, "FRAME_SIZE");
    read_expect(REG_LAMBDA, cfg_mem[3] & LAMBDA_MASK, "LAMBDA");
    read_expect(REG_SCENE_THRESH, cfg_mem[4] & SCENE_THRESH_MASK, "SCENE_THRESH");
    read_expect(REG_CTRL, ctrl_of(frame) & CTRL_MASK, "CTRL");
    if (!ctrl_of(frame)[0]) begin
      $display("note: CTRL of frame %0d has ENABLE clear", frame);
    end
  endtask

  // Stream control

  task automatic wait_summaries(input int count, input int limit = 400000);
    int start;
    start = core_cycle;
    while (summaries < count) begin
      core_step();
      if (core_cycle - start > limit) begin
        fatal($sformatf("frame %0d summary not received after %0d core cycles (%0d input beats taken, %0d output beats)",
                        count - 1, limit, src_pos, out_pos));
      end
    end
  endtask

  task automatic wait_input(input int position, input int limit = 400000);
    int start;
    start = core_cycle;
    while (src_pos < position) begin
      core_step();
      if (core_cycle - start > limit) begin
        fatal($sformatf("input beat %0d not taken after %0d core cycles", position - 1, limit));
      end
    end
  endtask

  task automatic wait_outputs(input int count, input int limit = 400000);
    int start;
    start = core_cycle;
    while (out_pos < count) begin
      core_step();
      if (core_cycle - start > limit) begin
        fatal($sformatf("output beat %0d not received after %0d core cycles", count - 1, limit));
      end
    end
  endtask

  // lets the source finish its beat, then parks it
  task automatic stop_source();
    int start;
    start = core_cycle;
    src_on = 1'b0;
    while (s_axis_tvalid) begin
      core_step();
      if (core_cycle - start > 100000) begin
        fatal("input beat not taken while stopping the source");
      end
    end
  endtask

  task automatic restart_counts();
    out_pos = 0;
    out_stop = out_beats;
    summaries = 0;
    summary_cycle = -1;
    first_in_cycle = -1;
    scene_pending = 1'b0;
  endtask

  function automatic bit needs_sync(input int frame, input bit sync_all);
    if (frame == 0) begin
      return 1'b1;
    end
    return sync_all || ctrl_of(frame) != ctrl_of(frame - 1);
  endfunction

  function automatic int next_stop(input int frame, input bit sync_all);
    for (int g = frame + 1; g < frames; g++) begin
      if (needs_sync(g, sync_all)) begin
        return frame_in_start[g];
      end
    end
    return in_beats;
  endfunction

  // settings changed during a frame belong to the next frame
  task automatic perturb_settings(input int frame);
    logic [31:0] size;
    size = cfg_mem[2];
    size[7:0] = 8'((int'(size[7:0]) % 240) + 1);
    size[23:16] = 8'((int'(size[23:16]) % 255) + 1);
    write_ok(REG_LAMBDA, cfg_mem[3] ^ 32'h5A);
    write_ok(REG_SCENE_THRESH, (cfg_mem[4] ^ 32'h0F) & SCENE_THRESH_MASK);
    write_ok(REG_FRAME_SIZE, size);
    write_ok(REG_CTRL, ctrl_of(frame) ^ 32'h2);
  endtask

  task automatic restore_settings(input int frame);
    write_ok(REG_LAMBDA, cfg_mem[3]);
    write_ok(REG_SCENE_THRESH, cfg_mem[4]);
    write_ok(REG_FRAME_SIZE, cfg_mem[2]);
    write_ok(REG_CTRL, ctrl_of(frame));
  endtask

  // MAX_TURNAROUND is compared exactly with the largest turnaround that the monitor of
  // tests/turnaround measures by the specification's rule. The monitor is bound inside the
  // design, which this bench may not do, so its figure at each check of a run is recorded
  // in tests/turnaround/figures, and make check-turnaround fails when a figure is stale.
  // The bench built with TURNAROUND_MONITOR defined reads the monitor itself.
  localparam int MOST_TURNAROUND_CHECKS = 16;

  logic [31:0] turnaround_figures [0:MOST_TURNAROUND_CHECKS];
  bit turnaround_loaded = 1'b0;
  int turnaround_checks = 0;
  string turnaround_file = "";

  task automatic load_turnaround_figures();
    int seed;
    int handle;
    turnaround_file = {"tests/turnaround/figures/", test_name, ".", case_name};
    if ($value$plusargs("seed=%d", seed)) begin
      turnaround_file = {turnaround_file, $sformatf(".seed%0d", seed)};
    end
    turnaround_file = {turnaround_file, ".hex"};
    for (int i = 0; i <= MOST_TURNAROUND_CHECKS; i++) begin
      turnaround_figures[i] = 32'hFFFF_FFFF;
    end
    handle = $fopen(turnaround_file, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(turnaround_file, turnaround_figures);
    end
    turnaround_loaded = 1'b1;
  endtask

  function automatic int measured_turnaround(input int check);
`ifdef TURNAROUND_MONITOR
    return lce_turnaround_seen::present ? lce_turnaround_seen::largest : -1;
`else
    if (turnaround_figures[0] > MOST_TURNAROUND_CHECKS || check >= int'(turnaround_figures[0])) begin
      return -1;
    end
    return int'(turnaround_figures[check + 1]);
`endif
  endfunction

  // The model's figure holds for rows that are in at E0. Rows that the source offers
  // later add up to a cycle, or two on a half-pel row, up to the limit of 6.
  task automatic check_turnaround(input logic [31:0] value, input int last);
    int expected;
    int measured;
    expected = 0;
    for (int f = 0; f <= last; f++) begin
      if (frame_turnaround[4*f +: 4] > expected) begin
        expected = frame_turnaround[4*f +: 4];
      end
    end
    if (expected == 0 ? value !== 32'd0 : (value < 32'(expected) || value > 32'd6)) begin
      fail($sformatf("MAX_TURNAROUND is %0d after frame %0d, expected %s", value, last,
                     expected == 0 ? "0 with one block a row"
                                   : $sformatf("%0d to 6 from the medians of the model", expected)));
    end

`ifndef TURNAROUND_MONITOR
    if (!turnaround_loaded) begin
      load_turnaround_figures();
    end
`endif
    measured = measured_turnaround(turnaround_checks);
    $display("turnaround check %0d: MAX_TURNAROUND %0d, measured %0d", turnaround_checks, value, measured);
    if (measured < 0) begin
      fail($sformatf("no measured turnaround for check %0d of this run (%s)", turnaround_checks,
                     turnaround_file));
    end else if (value !== 32'(measured)) begin
      fail($sformatf("MAX_TURNAROUND is %0d after frame %0d, the monitor measured %0d", value, last,
                     measured));
    end
    turnaround_checks++;
  endtask

  // register view of a finished frame while no other frame runs
  task automatic check_frame(input int frame, input int frames_done);
    logic [64:0] summary;
    logic [31:0] turnaround;
    summary = summary_of(frame);
    cfg_wait(8);
    read_expect(REG_FRAME_COUNT, frames_done, "FRAME_COUNT");
    read_expect(REG_BLOCK_COUNT, frames_done * blocks, "BLOCK_COUNT");
    read_expect(REG_LAST_INTRA_SUM, summary[31:0], "LAST_INTRA_SUM");
    read_expect(REG_LAST_INTER_SUM, {1'b0, summary[62:32]}, "LAST_INTER_SUM");
    read_expect(REG_IRQ_STATUS, {30'b0, scene_pending, 1'b1}, "IRQ_STATUS");
    read_expect(REG_STATUS, 0, "STATUS");
    read_ok(REG_MAX_TURNAROUND, turnaround);
    check_turnaround(turnaround, frame);
    write_ok(REG_IRQ_STATUS, 32'h7);
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    scene_pending = 1'b0;
  endtask

  // Every frame of the case is streamed from beat 0 by the process below.
  // Frames whose CTRL changes, or every frame with sync_all, wait for the
  // previous summary before their first beat is offered.
  bit stream_sync_all = 1'b0;
  bit stream_perturb = 1'b0;
  bit stream_checks = 1'b0;
  int stream_frames_before = 0;
  int stream_requested = 0;
  int stream_served = 0;

  task automatic run_stream(input bit sync_all, input bit perturb, input bit frame_checks,
                            input int frames_before = 0);
    stream_sync_all = sync_all;
    stream_perturb = perturb && sync_all;
    stream_checks = frame_checks;
    stream_frames_before = frames_before;
    stream_requested++;
    wait (stream_served == stream_requested);
  endtask

  initial begin
    logic [31:0] status;
    int done_before;
    forever begin
      wait (stream_requested != stream_served);
      for (int f = 0; f < frames; f++) begin
        if (f > 0 && needs_sync(f, stream_sync_all)) begin
          wait_summaries(f);
          if (stream_checks) begin
            check_frame(f - 1, stream_frames_before + f);
          end
          if (stream_perturb) begin
            restore_settings(f);
          end else begin
            write_ok(REG_CTRL, ctrl_of(f));
          end
          core_wait(4);
        end
        if (needs_sync(f, stream_sync_all)) begin
          src_stop_at = next_stop(f, stream_sync_all);
          src_on = 1'b1;
          if (stream_perturb) begin
            wait_input(frame_in_start[f] + 1);
            perturb_settings(f);
            done_before = summaries;
            read_ok(REG_STATUS, status);
            if (done_before == f && summaries == f && !status[STATUS_BUSY]) begin
              fail($sformatf("STATUS.BUSY clear during frame %0d (STATUS %h)", f, status));
            end
            if (status[STATUS_ERR_FRAMING]) begin
              fail($sformatf("STATUS.ERR_FRAMING set at the start of well-formed frame %0d (STATUS %h)", f,
                             status));
            end
          end
        end
      end
      wait_summaries(frames);
      wait_outputs(out_beats, 20000);
      if (stream_perturb) begin
        restore_settings(0);
      end
      if (stream_checks) begin
        check_frame(frames - 1, stream_frames_before + frames);
      end
      src_on = 1'b0;
      stream_served = stream_requested;
    end
  end

  // no further beats may appear
  task automatic drain_check(input int cycles);
    int seen;
    seen = out_pos;
    sink_mode = 0;
    core_wait(cycles);
    if (out_pos != seen) begin
      fail("output beats after the last expected beat");
    end
  endtask

  // Reset pins move a few hundred ps before a rising edge of their clock.
  function automatic real reset_lead_ns();
    return 0.05 + 0.001 * real'(random_below(300));
  endfunction

  task automatic before_edge(input bit cfg_clock, input real lead_ns);
    real period;
    realtime at;
    period = cfg_clock ? 2.0 * period_ns : period_ns;
    at = (cfg_clock ? cfg_edge_time : core_edge_time) + period - lead_ns;
    while (at <= $realtime) begin
      at += period;
    end
    #(at - $realtime);
  endtask

  task automatic drive_core_reset(input logic value);
    before_edge(1'b0, reset_lead_ns());
    rst_core_n = value;
  endtask

  task automatic drive_cfg_reset(input logic value);
    before_edge(1'b1, reset_lead_ns());
    rst_cfg_n = value;
  endtask

  // The ports follow the pin two edges later, and the tasks return then.
  task automatic assert_core_reset();
    drive_core_reset(1'b0);
    repeat (2) @(posedge clk_core);
    #(settle_ns);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("s_axis_tready %b and m_axis_tvalid %b not low two clk_core edges after rst_core_n fell",
                     s_axis_tready, m_axis_tvalid));
    end
  endtask

  task automatic assert_cfg_reset();
    drive_cfg_reset(1'b0);
    repeat (2) @(posedge clk_cfg);
    #(settle_ns);
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
        s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || irq !== 1'b0) begin
      fail($sformatf("AXI4-Lite outputs not low two clk_cfg edges after rst_cfg_n fell (aw %b w %b ar %b b %b r %b irq %b)",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq));
    end
  endtask

  // The register file captures a STATUS read at the first clk_cfg edge after
  // rst_core_n falls. The core domain's reset reaches it only through the
  // synchronizer, two clk_core edges late, so CORE_RESET still reads 0.
  task automatic assert_core_reset_under_read();
    logic [31:0] status;
    logic [1:0] resp;
    int taken;
    int start;
    take_axil();
    taken = ar_count;
    start = cfg_cycle;
    start_read(REG_STATUS);
    while (ar_count == taken) begin
      cfg_step();
      if (cfg_cycle - start > 100) begin
        fatal("STATUS read not taken");
      end
    end
    before_edge(1'b1, reset_lead_ns());
    rst_core_n = 1'b0;
    finish_read(status, resp);
    give_axil();
    if (status[STATUS_CORE_RESET] !== 1'b0) begin
      fail($sformatf("STATUS captured at the clk_cfg edge after rst_core_n fell reads %h: the core reset reached the register file ahead of its synchronizer",
                     status));
    end
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("s_axis_tready %b and m_axis_tvalid %b not low after the core reset under a read",
                     s_axis_tready, m_axis_tvalid));
    end
  endtask

  // Core reset after beat 60 of a block record. The source is not reset, so
  // it sends the rest of the record, then a new frame from its first beat,
  // whose results must match. ABORTED is the only interrupt enabled.
  task automatic abort_block_record();
    int record;
    write_ok(REG_IRQ_ENABLE, 32'h8);
    stop_source();
    restart_counts();
    src_pos = 0;
    src_stop_at = frame_in_start[1];
    src_on = 1'b1;
    record = frame_in_start[0] + 896 + 3 * 137;
    wait_input(record + 61);
    assert_core_reset();
    $display("core reset after beat %0d of a block record, %0d output beats out", src_pos - record - 1, out_pos);
    outputs_forbidden = 1'b1;
    src_stop_at = record + 137;
    core_wait(2);
    drive_core_reset(1'b1);

    // the new frame's first beat follows the record's last beat
    wait_input(record + 137, 20000);
    src_jump = frame_in_start[0];
    src_stop_at = frame_in_start[1];
    restart_counts();
    out_stop = per_frame;
    outputs_forbidden = 1'b0;

    check_irq(1'b1, "after a core reset in mid-frame with ABORTED enabled");
    read_expect(REG_IRQ_STATUS, 32'h8, "IRQ_STATUS after a core reset in mid-frame");
    write_ok(REG_IRQ_STATUS, 32'h8);
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing ABORTED");
    check_irq(1'b0, "after clearing ABORTED");
    wait_summaries(1);
    wait_outputs(per_frame, 20000);
    read_field(REG_IRQ_STATUS, 32'h9, 32'h1, "IRQ_STATUS after the frame that followed the core reset");
    write_ok(REG_IRQ_STATUS, 32'hF);
  endtask

  // A core reset while idle leaves ABORTED clear.
  task automatic idle_core_reset();
    stop_source();
    core_wait(50);
    assert_core_reset_under_read();
    core_wait(10);
    drive_core_reset(1'b1);
    wait_status_idle("after a core reset while idle");
    read_field(REG_IRQ_STATUS, 32'h8, 32'h0, "IRQ_STATUS.ABORTED after a core reset while idle");
    check_irq(1'b0, "after a core reset while idle, with ABORTED enabled");
  endtask

  // With CTRL.ENABLE clear a frame start taken at the port waits in the skid
  // buffer. Its frame is in progress, so a core reset sets ABORTED.
  task automatic waiting_frame_reset();
    write_ok(REG_CTRL, ctrl_of(0) & ~32'h1);
    outputs_forbidden = 1'b1;
    restart_counts();
    src_pos = 0;
    src_stop_at = frame_in_start[1];
    src_on = 1'b1;
    wait_input(2, 2000);
    core_wait(4);
    assert_core_reset();
    src_on = 1'b0;
    core_wait(2);
    drive_core_reset(1'b1);
    stop_source();
    write_ok(REG_CTRL, ctrl_of(0));
    wait_status_idle("after a core reset with a frame start waiting");
    read_expect(REG_IRQ_STATUS, 32'h8, "IRQ_STATUS after a core reset with a frame start waiting in the skid buffer");
    write_ok(REG_IRQ_STATUS, 32'h8);
  endtask

  // Core reset inside a register reset, in mid-frame. ABORTED is delivered
  // after the register reset, unless both domains were in reset together for
  // eight clk_core cycles or more, which the engine takes for power-on.
  task automatic core_reset_in_register_reset(input int cycles, input bit expected);
    configure(0);
    stop_source();
    restart_counts();
    outputs_forbidden = 1'b0;
    src_pos = 0;
    src_stop_at = frame_in_start[1];
    src_on = 1'b1;
    wait_input(frame_in_start[0] + 1500);
    assert_cfg_reset();
    abort_axil();
    assert_core_reset();
    outputs_forbidden = 1'b1;
    core_wait(cycles);
    drive_core_reset(1'b1);
    core_wait(20);
    drive_cfg_reset(1'b1);
    cfg_wait(4);
    read_expect(REG_IRQ_STATUS, expected ? 32'h8 : 32'h0,
                $sformatf("IRQ_STATUS after a core reset of %0d cycles inside a register reset", cycles + 2));
    write_ok(REG_IRQ_STATUS, 32'hF);
    configure(0);
    stop_source();
  endtask

  // Resets in test mode with the clock gates open. scan_mode takes each pin
  // straight to its domain's reset, so a pulse over a single edge of the
  // domain's clock must clear the domain. The synchronizer alone misses it.
  task automatic bypass_core_reset();
    logic [31:0] count;
    stop_source();
    core_wait(50);
    read_ok(REG_FRAME_COUNT, count);
    if (count == 0) begin
      fail("FRAME_COUNT is 0 before the core reset in test mode, so the reset cannot show");
    end
    scan_mode = 1'b1;
    core_wait(4);
    drive_core_reset(1'b0);
    @(posedge clk_core);
    #(async_ns);
    rst_core_n = 1'b1;
    core_wait(4);
    scan_mode = 1'b0;
    core_wait(4);
    read_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after a one-edge core reset in test mode");
    read_expect(REG_BLOCK_COUNT, 0, "BLOCK_COUNT after a one-edge core reset in test mode");
    read_field(REG_IRQ_STATUS, 32'h8, 32'h0, "IRQ_STATUS.ABORTED after a core reset in test mode while idle");
  endtask

  task automatic bypass_register_reset();
    write_ok(REG_LAMBDA, 32'h5A);
    write_ok(REG_IRQ_ENABLE, 32'h5);
    read_expect(REG_LAMBDA, 32'h5A, "LAMBDA before the register reset in test mode");
    scan_mode = 1'b1;
    cfg_wait(2);
    drive_cfg_reset(1'b0);
    @(posedge clk_cfg);
    #(async_ns);
    rst_cfg_n = 1'b1;
    cfg_wait(3);
    scan_mode = 1'b0;
    cfg_wait(2);
    read_expect(REG_LAMBDA, LAMBDA_RESET, "LAMBDA after a one-edge register reset in test mode");
    read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a one-edge register reset in test mode");
  endtask

  // Tests, one process each

  localparam int TEST_WORKLOAD     = 1;
  localparam int TEST_STREAM       = 2;
  localparam int TEST_BACKPRESSURE = 3;
  localparam int TEST_RESET_CORE   = 4;
  localparam int TEST_RESET_CFG    = 5;
  localparam int TEST_AXIL         = 6;

  int test_selected = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    if (test_name == "workload") begin
      test_selected = TEST_WORKLOAD;
    end else if (test_name == "stream" || test_name == case_name) begin
      test_selected = TEST_STREAM;
    end else if (test_name == "backpressure") begin
      test_selected = TEST_BACKPRESSURE;
    end else if (test_name == "reset_core") begin
      test_selected = TEST_RESET_CORE;
    end else if (test_name == "reset_cfg") begin
      test_selected = TEST_RESET_CFG;
    end else if (test_name == "axil") begin
      test_selected = TEST_AXIL;
    end else begin
      fatal($sformatf("unknown test %s", test_name));
    end
    init_bench(test_selected == TEST_AXIL);
  end

  // sustained workload, throughput and turnaround figures
  initial begin
    int cycles;
    logic [31:0] value;
    logic [31:0] lanes;
    logic [31:0] turnaround;
    wait (checks_on && test_selected == TEST_WORKLOAD);
    configure(0);
    sink_mode = 0;
    restart_counts();
    stall_count = 0;
    src_pos = 0;
    run_stream(1'b1, 1'b0, 1'b1);

    cycles = summary_cycle - first_in_cycle;
    $display("workload: %0d core cycles from the first input beat to the summary, %0d blocks",
             cycles, blocks * frames);
    read_ok(REG_CONFIG, lanes);
    if (lanes[31:16] != 0 || lanes[15:8] != 8'd240 || lanes[7:0] < 7 || lanes[7:0] > 8) begin
      fail($sformatf("CONFIG reads %h, expected lanes 7 or 8 and width 240", lanes));
    end
    read_ok(REG_MAX_TURNAROUND, turnaround);
    check_turnaround(turnaround, frames - 1);

    // counters against the bench's own count
    read_ok(REG_BUSY_CYCLES, value);
    if (frames == 1 && (int'(value) < cycles - 1 || int'(value) > cycles + 1)) begin
      fail($sformatf("BUSY_CYCLES reads %0d, the frame took %0d cycles", value, cycles));
    end
    read_expect(REG_STALL_CYCLES, stall_count, "STALL_CYCLES");

    $display("FIGURE cycles_per_block %0.2f", real'(cycles) / real'(blocks * frames));
    $display("FIGURE lanes %0d", lanes[7:0]);
    $display("FIGURE turnaround_cycles %0d", turnaround[3:0]);
    drain_check(200);
    finish_bench();
  end

  // one case at full rate, settings changed during each frame
  initial begin
    int cycles;
    logic [31:0] turnaround;
    wait (checks_on && test_selected == TEST_STREAM);
    configure(0);
    sink_mode = 0;
    restart_counts();
    stall_count = 0;
    src_pos = 0;
    run_stream(1'b1, 1'b1, 1'b1);
    read_expect(REG_STALL_CYCLES, stall_count, "STALL_CYCLES");
    cycles = summary_cycle - first_in_cycle;
    $display("%s: %0d core cycles for %0d frames, %0.2f cycles a block", case_name, cycles, frames,
             real'(cycles) / real'(blocks * frames));
    if (case_name == "halfpel") begin
      read_ok(REG_MAX_TURNAROUND, turnaround);
      $display("FIGURE turnaround_cycles %0d", turnaround[3:0]);
    end
    drain_check(200);
    finish_bench();
  end

  // Side processes of the backpressure and register reset runs. They are
  // started by a flag rather than a fork, because a fork inside a long initial
  // block breaks the simulator's C++ once its functions are split.
  logic stall_go = 1'b0;
  logic stall_done = 1'b0;
  logic register_reset_go = 1'b0;
  logic register_reset_done = 1'b0;
  int register_reset_last;

  initial begin
    wait (stall_go);
    backpressure_stall();
    stall_done = 1'b1;
  end

  initial begin
    wait (register_reset_go);
    register_reset_in_frame(register_reset_last);
    register_reset_done = 1'b1;
  end

  task automatic backpressure_stall();
    int stall_start;
    int taken_at;
    // one stall long enough to fill the output
    wait_outputs(per_frame / 3);
    sink_mode = 2;
    stall_start = core_cycle;
    core_wait(7000);
    taken_at = src_pos;
    core_wait(2000);
    if (src_pos != taken_at) begin
      fail($sformatf("input still taken %0d cycles into an output stall (%0d beats in the last 2000 cycles)",
                     core_cycle - stall_start, src_pos - taken_at));
    end
    if (m_axis_tvalid !== 1'b1) begin
      fail("m_axis_tvalid low after a long output stall");
    end
    sink_mode = 1;
  endtask

  task automatic register_reset_in_frame(input int last);
    logic [31:0] data;
    logic [1:0] resp;
    if (frames > 1) begin
      wait_summaries(1);
      check_irq(1'b1, "after the first frame with FRAME_DONE enabled");
      // new settings during the last frame must not reach it
      wait_input(frame_in_start[last] + 1);
      write_ok(REG_LAMBDA, cfg_mem[3] ^ 32'hA5);
    end
    wait_outputs(last * per_frame + per_frame / 2);

    // one read and one write in flight with their responses held
    take_axil();
    start_read(REG_LAMBDA, 100000);
    start_write(REG_IRQ_ENABLE, 32'h7, 4'hF, 0, 0, 100000);
    while (!(s_axil_rvalid === 1'b1 && s_axil_bvalid === 1'b1)) begin
      cfg_step();
      if (summaries == frames) begin
        fatal("read and write responses not both pending before the last frame ended");
      end
    end
    assert_cfg_reset();
    abort_axil();

    // requests offered through the reset, taken in the first cycle after it
    start_read(REG_ID);
    start_write(REG_IRQ_ENABLE, 32'h1, 4'hF);
    wait_summaries(frames);
    core_wait(40);
    @(posedge clk_cfg);
    #(async_ns);
    rst_cfg_n = 1'b1;
    finish_read(data, resp);
    if (data !== ID_VALUE || resp !== RESP_OKAY) begin
      fail($sformatf("read of ID offered across the register reset gives %h, response %b", data, resp));
    end
    finish_write(resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("write offered across the register reset answered %b", resp));
    end
    give_axil();
  endtask

  // random gaps at the input, long output stalls
  initial begin
    int stall_start;
    int taken_at;
    logic [31:0] turnaround;
    wait (checks_on && test_selected == TEST_BACKPRESSURE);
    configure(0);
    src_gap_pct = 30;
    src_long_gaps = 1'b1;
    sink_mode = 1;
    restart_counts();
    stall_count = 0;
    src_pos = 0;
    stall_go = 1'b1;
    run_stream(1'b0, 1'b0, 1'b0);
    wait (stall_done);
    check_frame(frames - 1, frames);
    read_expect(REG_STALL_CYCLES, stall_count, "STALL_CYCLES");
    read_ok(REG_MAX_TURNAROUND, turnaround);
    check_turnaround(turnaround, frames - 1);
    drain_check(1000);
    finish_bench();
  end

  // core reset alone, twice in mid-frame
  initial begin
    logic [31:0] value;
    int start;
    int junk;
    wait (checks_on && test_selected == TEST_RESET_CORE);
    configure(0);
    sink_mode = 0;
    restart_counts();
    src_pos = 0;
    src_stop_at = frame_in_start[1];
    src_on = 1'b1;

    // busy streams with the output stalled
    wait_outputs(6);
    sink_mode = 2;
    core_wait(200);
    read_ok(REG_BLOCK_COUNT, value);
    if (int'(value) < out_pos / 2) begin
      fail($sformatf("BLOCK_COUNT %0d below the %0d blocks already sent", value, out_pos / 2));
    end
    start = core_cycle;
    forever begin
      @(posedge clk_core);
      #(async_ns);
      if (s_axis_tvalid && s_axis_tready === 1'b1 && m_axis_tvalid === 1'b1) begin
        break;
      end
      if (core_cycle - start > 50000) begin
        fatal("never saw both streams busy with the output stalled");
      end
    end
    $display("core reset asserted at input beat %0d with %0d output beats out", src_pos, out_pos);
    assert_core_reset();
    sink_mode = 0;
    outputs_forbidden = 1'b1;

    // register file during the core reset
    cfg_wait(4);
    read_expect(REG_ID, ID_VALUE, "ID during the core reset");
    read_field(REG_STATUS, 32'h0000_0107, 32'h1, "STATUS during the core reset");
    read_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT during the core reset");
    read_expect(REG_BLOCK_COUNT, 0, "BLOCK_COUNT during the core reset");
    read_expect(REG_BUSY_CYCLES, 0, "BUSY_CYCLES during the core reset");
    read_expect(REG_MAX_TURNAROUND, 0, "MAX_TURNAROUND during the core reset");
    read_expect(REG_STALL_CYCLES, 0, "STALL_CYCLES during the core reset");
    write_ok(REG_CMD, CMD_CLEAR_COUNTERS);
    read_field(REG_STATUS, 32'h5, 32'h5, "STATUS after a command during the core reset");
    write_ok(REG_CMD, CMD_CLEAR_ERRORS);
    read_field(REG_STATUS, 32'h5, 32'h5, "STATUS after a second command during the core reset");
    read_expect(REG_CMD, 0, "CMD");
    read_field(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS.ABORTED after a core reset in mid-frame");
    write_ok(REG_IRQ_STATUS, 32'h8);
    core_wait(20);

    // restart from the first frame, offered at the first edge after release
    restart_counts();
    src_stop_at = next_stop(0, 1'b0);
    src_jump = 0;
    core_wait(2);
    outputs_forbidden = 1'b0;
    @(posedge clk_core);
    #(async_ns);
    rst_core_n = 1'b1;
    if (!s_axis_tvalid || !s_axis_tuser) begin
      fail("frame start not offered at the core reset release");
    end
    wait_status_idle("after the core reset");
    read_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after the core reset");
    read_expect(REG_BLOCK_COUNT, 0, "BLOCK_COUNT after the core reset");
    read_expect(REG_MAX_TURNAROUND, 0, "MAX_TURNAROUND after the core reset");
    read_field(REG_IRQ_STATUS, 32'h8, 32'h0, "IRQ_STATUS.ABORTED set again after clearing it in the core reset");
    for (int f = 1; f < frames; f++) begin
      if (needs_sync(f, 1'b0)) begin
        wait_summaries(f);
        write_ok(REG_CTRL, ctrl_of(f));
        core_wait(4);
        src_stop_at = next_stop(f, 1'b0);
      end
    end
    wait_summaries(frames);
    wait_outputs(out_beats, 20000);
    check_frame(frames - 1, frames);

    // second reset in mid-frame, released into beats of the broken frame
    stop_source();
    restart_counts();
    src_pos = 0;
    src_stop_at = frame_in_start[1];
    src_on = 1'b1;
    wait_input(1200);
    start = core_cycle;
    forever begin
      @(posedge clk_core);
      #(async_ns);
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        break;
      end
      if (core_cycle - start > 50000) begin
        fatal("input never busy for the second core reset");
      end
    end
    assert_core_reset();
    outputs_forbidden = 1'b1;
    core_wait(30);
    junk = src_stop_at - src_pos - 1;
    if (junk > 300) begin
      junk = 300;
    end
    src_stop_at = src_pos + junk;
    @(posedge clk_core);
    #(async_ns);
    rst_core_n = 1'b1;
    wait_input(src_stop_at, 20000);
    stop_source();
    core_wait(200);
    $display("%0d beats without a frame start offered after the second core reset", junk);
    outputs_forbidden = 1'b0;
    read_field(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS.ABORTED after the second core reset");
    write_ok(REG_IRQ_STATUS, 32'h8);
    restart_counts();
    src_pos = 0;
    run_stream(1'b0, 1'b0, 1'b0);
    check_frame(frames - 1, frames);
    bypass_core_reset();
    abort_block_record();
    idle_core_reset();
    waiting_frame_reset();
    drain_check(200);
    finish_bench();
  end

  // register reset alone, in the last frame
  initial begin
    logic [31:0] data;
    logic [1:0] resp;
    logic [64:0] summary;
    int last;
    wait (checks_on && test_selected == TEST_RESET_CFG);
    configure(0);
    write_ok(REG_IRQ_ENABLE, 32'h1);
    sink_mode = 0;
    restart_counts();
    src_pos = 0;
    last = frames - 1;
    register_reset_last = last;
    register_reset_go = 1'b1;
    run_stream(1'b0, 1'b0, 1'b0);
    wait (register_reset_done);

    // reset values, and the event of the frame that ended during the reset
    summary = summary_of(last);
    read_expect(REG_ID, ID_VALUE, "ID");
    read_expect(REG_CTRL, CTRL_RESET, "CTRL after the register reset");
    read_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE after the register reset");
    read_expect(REG_LAMBDA, LAMBDA_RESET, "LAMBDA after the register reset");
    read_expect(REG_SCENE_THRESH, SCENE_THRESH_RESET, "SCENE_THRESH after the register reset");
    read_expect(REG_CMD, 0, "CMD after the register reset");
    read_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written in the first cycle after the register reset");
    read_expect(REG_IRQ_STATUS, {30'b0, summary[63], 1'b1}, "IRQ_STATUS after the register reset");
    read_expect(REG_STATUS, 0, "STATUS after the register reset");
    read_expect(REG_LAST_INTRA_SUM, summary[31:0], "LAST_INTRA_SUM");
    read_expect(REG_LAST_INTER_SUM, {1'b0, summary[62:32]}, "LAST_INTER_SUM");
    read_expect(REG_FRAME_COUNT, frames, "FRAME_COUNT");
    read_expect(REG_BLOCK_COUNT, frames * blocks, "BLOCK_COUNT");
    check_irq(1'b1, "with the delivered FRAME_DONE enabled");
    write_ok(REG_IRQ_STATUS, 32'h7);
    check_irq(1'b0, "after clearing IRQ_STATUS");
    bypass_register_reset();
    core_reset_in_register_reset(1, 1'b1);
    core_reset_in_register_reset(16, 1'b0);
    drain_check(200);
    finish_bench();
  end

  // register file
  logic [11:0] reset_addr [0:16];
  logic [31:0] reset_value [0:16];
  logic [31:0] reset_mask [0:16];

  initial begin
    logic [11:0] rw_addr [0:4];
    logic [31:0] rw_mask [0:4];
    logic [31:0] rw_first [0:4];
    logic [31:0] rw_second [0:4];
    logic [11:0] unmapped [0:4];
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] resp;
    logic [64:0] summary;
    int start;
    string kind;
    wait (checks_on && test_selected == TEST_AXIL);
    sink_mode = 0;
    for (int i = 0; i <= 16; i++) begin
      reset_addr[i] = 12'(4 * i);
      reset_value[i] = 32'h0;
      reset_mask[i] = 32'hFFFF_FFFF;
    end
    reset_value[0] = ID_VALUE;
    reset_value[1] = {16'h0, 8'd240, 8'd0};
    reset_mask[1] = 32'hFFFF_FF00;
    reset_value[2] = CTRL_RESET;
    reset_value[3] = FRAME_SIZE_RESET;
    reset_value[4] = LAMBDA_RESET;
    reset_value[5] = SCENE_THRESH_RESET;

    // core held in reset: the register file answers and holds commands
    read_expect(REG_ID, ID_VALUE, "ID during the core reset");
    read_field(REG_STATUS, 32'h0000_0107, 32'h1, "STATUS during the core reset");
    read_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT during the core reset");
    write_ok(REG_CMD, CMD_CLEAR_COUNTERS);
    read_field(REG_STATUS, 32'h5, 32'h5, "STATUS after a command during the core reset");
    write_ok(REG_CMD, CMD_CLEAR_ERRORS);
    read_field(REG_STATUS, 32'h5, 32'h5, "STATUS after a command while one is pending");
    read_expect(REG_CMD, 0, "CMD");
    @(posedge clk_core);
    #(async_ns);
    rst_core_n = 1'b1;
    wait_status_idle("after the core reset");

    // reset values, then again after writes to read-only registers
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i <= 16; i++) begin
        read_field(reset_addr[i], reset_mask[i], reset_value[i], $sformatf("register %h at reset", reset_addr[i]));
      end
      read_ok(REG_CONFIG, data);
      if (data[7:0] < 7 || data[7:0] > 8) begin
        fail($sformatf("CONFIG gives %0d lanes", data[7:0]));
      end
      if (pass == 0) begin
        for (int i = 0; i <= 16; i++) begin
          if (i < 2 || i == 7 || i > 9) begin
            write_any(reset_addr[i], 32'hFFFF_FFFF);
          end
        end
      end
    end

    // byte strobes of the read-write registers
    rw_addr[0] = REG_CTRL;
    rw_mask[0] = CTRL_MASK;
    rw_first[0] = 32'h0000_0002;
    rw_second[0] = 32'hFFFF_FFFD;
    rw_addr[1] = REG_FRAME_SIZE;
    rw_mask[1] = FRAME_SIZE_MASK;
    rw_first[1] = 32'h0005_000A;
    rw_second[1] = 32'hFFFF_FFF0;
    rw_addr[2] = REG_LAMBDA;
    rw_mask[2] = LAMBDA_MASK;
    rw_first[2] = 32'h0000_00A5;
    rw_second[2] = 32'hFFFF_FF5A;
    rw_addr[3] = REG_SCENE_THRESH;
    rw_mask[3] = SCENE_THRESH_MASK;
    rw_first[3] = 32'h0000_0015;
    rw_second[3] = 32'hFFFF_FF0A;
    rw_addr[4] = REG_IRQ_ENABLE;
    rw_mask[4] = IRQ_ENABLE_MASK;
    rw_first[4] = 32'h0000_0005;
    rw_second[4] = 32'hFFFF_FFFA;
    for (int r = 0; r < 5; r++) begin
      write_ok(rw_addr[r], rw_first[r]);
      expected = rw_first[r] & rw_mask[r];
      read_expect(rw_addr[r], expected, $sformatf("register %h", rw_addr[r]));
      for (int lane = -1; lane < 4; lane++) begin
        if (lane < 0) begin
          write_ok(rw_addr[r], rw_second[r], 4'h0);
        end else begin
          write_ok(rw_addr[r], rw_second[r], 4'(1 << lane));
          expected[8*lane +: 8] = rw_second[r][8*lane +: 8] & rw_mask[r][8*lane +: 8];
        end
        read_expect(rw_addr[r], expected, $sformatf("register %h after a write with strobes %b", rw_addr[r],
                                                    lane < 0 ? 4'h0 : 4'(1 << lane)));
      end
    end
    write_ok(REG_IRQ_ENABLE, 32'h0);
    write_ok(REG_CTRL, CTRL_RESET);

    // unmapped addresses, including aliases of mapped ones
    write_ok(REG_LAMBDA, 32'h33);
    unmapped[0] = 12'h044;
    unmapped[1] = 12'h07C;
    unmapped[2] = 12'h100;
    unmapped[3] = 12'h810;
    unmapped[4] = 12'hFFC;
    for (int i = 0; i < 5; i++) begin
      check_unmapped(unmapped[i]);
    end
    read_expect(REG_LAMBDA, 32'h33, "LAMBDA after writes to unmapped addresses");
    read_expect(REG_CTRL, CTRL_RESET, "CTRL after writes to unmapped addresses");

    // write and read of one register in the same cycle
    take_axil();
    start_write(REG_LAMBDA, 32'h77, 4'hF);
    start_read(REG_LAMBDA);
    finish_read(data, resp);
    finish_write(resp);
    give_axil();
    $display("same-cycle write and read: write taken in cfg cycle %0d, read in %0d", aw_cycle, ar_cycle);
    if (data !== 32'h33) begin
      fail($sformatf("read in the cycle of a write returns %h, expected the old value 33", data));
    end
    read_expect(REG_LAMBDA, 32'h77, "LAMBDA after the same-cycle write");

    // address and data in different cycles
    take_axil();
    start_write(REG_SCENE_THRESH, 32'h07, 4'hF, 0, 6, 0);
    finish_write(resp);
    start_write(REG_SCENE_THRESH, 32'h19, 4'hF, 6, 0, 0);
    finish_write(resp);
    give_axil();
    read_expect(REG_SCENE_THRESH, 32'h19, "SCENE_THRESH after split writes");

    // held responses, and a second request waiting behind each
    take_axil();
    axil_manual = 1'b1;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = REG_LAMBDA;
    s_axil_wdata = 32'h5C;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = REG_SCENE_THRESH;
    s_axil_arvalid = 1'b1;
    manual_requests(0);
    start = cfg_cycle;
    while (!(s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1)) begin
      cfg_step();
      if (cfg_cycle - start > 200) begin
        fatal("no responses to the first requests");
      end
    end
    s_axil_wdata = 32'h6D;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    start = aw_count + ar_count;
    cfg_wait(30);
    if (aw_count + ar_count != start) begin
      fail("a request was taken while the previous response was held");
    end
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    manual_requests(2);
    axil_manual = 1'b0;
    give_axil();
    read_expect(REG_LAMBDA, 32'h6D, "LAMBDA after the write behind a held response");

    // the tiny case, then interrupts
    configure(0);
    restart_counts();
    src_pos = 0;
    run_stream(1'b1, 1'b0, 1'b0);
    summary = summary_of(frames - 1);
    cfg_wait(8);
    read_expect(REG_IRQ_STATUS, {30'b0, scene_pending, 1'b1}, "IRQ_STATUS after the frame");
    read_expect(REG_FRAME_COUNT, frames, "FRAME_COUNT");
    read_expect(REG_BLOCK_COUNT, frames * blocks, "BLOCK_COUNT");
    read_expect(REG_LAST_INTRA_SUM, summary[31:0], "LAST_INTRA_SUM");
    read_expect(REG_LAST_INTER_SUM, {1'b0, summary[62:32]}, "LAST_INTER_SUM");
    read_expect(REG_STATUS, 0, "STATUS after the frame");
    read_ok(REG_MAX_TURNAROUND, data);
    check_turnaround(data, frames - 1);
    check_irq(1'b0, "with IRQ_ENABLE clear");
    write_ok(REG_IRQ_ENABLE, 32'h6);
    check_irq(scene_pending, "with SCENE_CUT and ERROR enabled");
    write_ok(REG_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "with FRAME_DONE enabled");
    write_ok(REG_IRQ_STATUS, 32'h6);
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing bits 2:1");
    check_irq(1'b1, "after clearing other bits");
    write_ok(REG_IRQ_STATUS, 32'h0);
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing zero");
    write_ok(REG_IRQ_STATUS, 32'h1);
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing FRAME_DONE");
    check_irq(1'b0, "after clearing FRAME_DONE");
    write_ok(REG_IRQ_ENABLE, 32'h0);

    // framing faults: each replay still matches, parsed by count
    for (int fault = 0; fault < 3; fault++) begin
      case (fault)
        0: begin
          inject_tlast_clear = frame_in_start[0] + 895;
          kind = "tlast missing at the end of the prefill";
        end
        1: begin
          inject_tuser_set = frame_in_start[0] + 896 + 5;
          kind = "tuser in a block record";
        end
        default: begin
          inject_tlast_set = frame_in_start[0] + 100;
          kind = "tlast inside the prefill";
        end
      endcase
      restart_counts();
      src_pos = 0;
      run_stream(1'b1, 1'b0, 1'b0);
      cfg_wait(8);
      read_field(REG_STATUS, 32'h0000_0106, 32'h0000_0100, {"STATUS after a frame with ", kind});
      read_field(REG_IRQ_STATUS, 32'h5, 32'h5, {"IRQ_STATUS after a frame with ", kind});
      read_expect(REG_FRAME_COUNT, (fault + 2) * frames, "FRAME_COUNT");
      write_ok(REG_IRQ_ENABLE, 32'h4);
      check_irq(1'b1, {"with ERROR enabled after ", kind});
      write_ok(REG_CMD, CMD_CLEAR_ERRORS);
      wait_status_idle("after CLEAR_ERRORS");
      read_field(REG_STATUS, 32'h0000_0100, 32'h0, {"STATUS.ERR_FRAMING after CLEAR_ERRORS, ", kind});
      read_field(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS.ERROR after CLEAR_ERRORS");
      write_ok(REG_IRQ_STATUS, 32'h7);
      check_irq(1'b0, "after clearing IRQ_STATUS");
      write_ok(REG_IRQ_ENABLE, 32'h0);
      inject_tlast_clear = -1;
      inject_tlast_set = -1;
      inject_tuser_set = -1;
    end

    // counters clear, the last sums stay
    read_ok(REG_BUSY_CYCLES, data);
    if (data == 0) begin
      fail("BUSY_CYCLES is 0 after four frames");
    end
    write_ok(REG_CMD, CMD_CLEAR_COUNTERS);
    wait_status_idle("after CLEAR_COUNTERS");
    read_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after CLEAR_COUNTERS");
    read_expect(REG_BLOCK_COUNT, 0, "BLOCK_COUNT after CLEAR_COUNTERS");
    read_expect(REG_BUSY_CYCLES, 0, "BUSY_CYCLES after CLEAR_COUNTERS");
    read_expect(REG_MAX_TURNAROUND, 0, "MAX_TURNAROUND after CLEAR_COUNTERS");
    read_expect(REG_STALL_CYCLES, 0, "STALL_CYCLES after CLEAR_COUNTERS");
    read_expect(REG_LAST_INTRA_SUM, summary[31:0], "LAST_INTRA_SUM after CLEAR_COUNTERS");
    read_expect(REG_LAST_INTER_SUM, {1'b0, summary[62:32]}, "LAST_INTER_SUM after CLEAR_COUNTERS");
    drain_check(200);
    finish_bench();
  end

  // Drops each request once taken and checks every response, until the
  // requests are taken and the given number of responses accepted.
  task automatic manual_requests(input int count);
    int aw_start;
    int ar_start;
    int b_start;
    int r_start;
    int b_seen;
    int r_seen;
    int start;
    aw_start = aw_count;
    ar_start = ar_count;
    b_start = b_count;
    r_start = r_count;
    b_seen = b_count;
    r_seen = r_count;
    start = cfg_cycle;
    while (s_axil_awvalid || s_axil_arvalid || b_count - b_start < count || r_count - r_start < count) begin
      cfg_step();
      if (aw_count != aw_start) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (ar_count != ar_start) begin
        s_axil_arvalid = 1'b0;
      end
      if (b_count != b_seen && last_bresp !== RESP_OKAY) begin
        fail($sformatf("held write answered %b", last_bresp));
      end
      if (r_count != r_seen && (last_rresp !== RESP_OKAY || last_rdata !== 32'h19)) begin
        fail($sformatf("held read of SCENE_THRESH answered %b with %h, expected OKAY and 19",
                       last_rresp, last_rdata));
      end
      b_seen = b_count;
      r_seen = r_count;
      if (cfg_cycle - start > 400) begin
        fatal("requests or responses of the held-response sequence missing");
      end
    end
  endtask

endmodule
