// Frame start and end as seen at the ports: settings, BUSY_CYCLES, ABORTED and
// framing errors in a finished frame's tail
`timescale 1ns / 1ps

module frame_start_tb;

  localparam real PERIOD = 1.0;
  localparam real DRIVE = PERIOD / 4;
  localparam real SETTLE = PERIOD / 8;
  localparam real PIN = PERIOD * 0.3;

  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h00C;
  localparam logic [11:0] REG_LAMBDA = 12'h010;
  localparam logic [11:0] REG_SCENE_THRESH = 12'h014;
  localparam logic [11:0] REG_CMD = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_BUSY_CYCLES = 12'h038;

  localparam logic [31:0] SIZE_1X1 = 32'h0001_0001;
  localparam logic [31:0] SIZE_2X1 = 32'h0001_0002;
  localparam logic [31:0] SIZE_3X1 = 32'h0001_0003;

  localparam int MOST_FRAMES = 4;
  localparam int MOST_BEATS = 8192;
  localparam int MOST_RESULTS = 64;
  localparam int RUN_LIMIT = 400000;

  // Clocks, clk_cfg rising with every second clk_core edge
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  int   edge_count = 0;

  initial begin
    forever begin
      #(PERIOD / 2);
      edge_count++;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(PERIOD / 2);
      clk_core = 1'b0;
    end
  end

  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        m_axis_tready = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b1;

  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire        irq;
  wire [7:0]  scan_out;

  yecla_lce dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Frames of a case, and what the model gives for them
  string frames_dir = "build/yecla_lce/tests/frame_start/frames";

  logic [67:0] in_mem [0:MOST_BEATS-1];
  logic [67:0] file_mem [0:MOST_BEATS-1];
  logic [64:0] want_mem [0:MOST_RESULTS-1];
  logic [64:0] other_mem [0:MOST_RESULTS-1];
  logic [64:0] got_mem [0:MOST_RESULTS-1];

  int    frame_count = 0;
  int    in_total = 0;
  int    out_total = 0;
  int    in_first [0:MOST_FRAMES-1];
  int    in_beats [0:MOST_FRAMES-1];
  int    out_first [0:MOST_FRAMES-1];
  int    out_beats [0:MOST_FRAMES-1];
  string frame_name [0:MOST_FRAMES-1];
  string want_label [0:MOST_FRAMES-1];
  string other_label [0:MOST_FRAMES-1];

  function automatic int read_file(string path);
    int handle;
    int count;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL  frame start: no file %s (make_frames.py writes it)", path);
    end
    $fclose(handle);
    for (int i = 0; i < MOST_BEATS; i++) begin
      file_mem[i] = 'x;
    end
    $readmemh(path, file_mem);
    count = 0;
    while (count < MOST_BEATS && !$isunknown(file_mem[count])) begin
      count++;
    end
    return count;
  endfunction

  // Each frame names its input, the results it must give and the results
  // that a wrong choice of settings would give.
  task automatic add_frame(input string name, input string source, input string want, input string want_text,
                           input string other = "", input string other_text = "");
    int count;
    int f;
    f = frame_count;
    frame_name[f] = name;
    want_label[f] = want_text;
    other_label[f] = other_text;

    count = read_file({frames_dir, "/", source, ".in.hex"});
    in_first[f] = in_total;
    in_beats[f] = count;
    for (int i = 0; i < count; i++) begin
      in_mem[in_total + i] = file_mem[i];
    end
    in_total += count;

    count = read_file({frames_dir, "/", want, ".out.hex"});
    out_first[f] = out_total;
    out_beats[f] = count;
    for (int i = 0; i < count; i++) begin
      want_mem[out_total + i] = file_mem[i][64:0];
      other_mem[out_total + i] = file_mem[i][64:0];
    end
    if (other != "") begin
      void'(read_file({frames_dir, "/", other, ".out.hex"}));
      for (int i = 0; i < count; i++) begin
        other_mem[out_total + i] = file_mem[i][64:0];
      end
    end
    out_total += count;
    frame_count++;
  endtask

  // Port monitor and input source
  int started = 0;
  int summaries = 0;
  int out_pos = 0;
  int open_frames = 0;
  int busy_edges = 0;
  int first_edge [0:MOST_FRAMES-1];
  int last_edge [0:MOST_FRAMES-1];
  int summary_edge [0:MOST_FRAMES-1];

  bit src_on = 1'b0;
  int src_pos = 0;
  int src_wait = 0;
  int slow_first = -1;
  int slow_last = -1;
  int slow_every = 1;
  int error_pos = -1;
  int error_edge = -1;
  int hold_pos = -1;

  // A beat given tuser at error_pos is a framing error and starts no frame.
  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (src_pos == error_pos) begin
        error_edge = edge_count;
      end else if (s_axis_tuser) begin
        if (started < MOST_FRAMES) first_edge[started] = edge_count;
        started++;
        open_frames++;
      end
      for (int f = 0; f < frame_count; f++) begin
        if (src_pos == in_first[f] + in_beats[f] - 1) last_edge[f] = edge_count;
      end
      src_pos++;
      if (src_pos >= slow_first && src_pos <= slow_last) src_wait = slow_every - 1;
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (out_pos < MOST_RESULTS) got_mem[out_pos] = {m_axis_tlast, m_axis_tdata};
      out_pos++;
      if (m_axis_tlast === 1'b1) begin
        if (summaries < MOST_FRAMES) summary_edge[summaries] = edge_count;
        summaries++;
        if (open_frames > 0) open_frames--;
      end
    end

    // Edges with a frame between its first beat and its summary, overlaps once
    if (open_frames > 0) busy_edges++;

    #(DRIVE);
    if (src_wait > 0) begin
      src_wait--;
      s_axis_tvalid = 1'b0;
    end else if (src_on && src_pos == hold_pos) begin
      s_axis_tvalid = 1'b0;
    end else if (src_on && src_pos < in_total) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = in_mem[src_pos][65:0];
      if (src_pos == error_pos) s_axis_tuser = 1'b1;
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = '0;
    end
  end

  // Steps, resets and register accesses
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #(SETTLE);
    end
  endtask

  task automatic clear_case();
    src_on = 1'b0;
    src_pos = 0;
    src_wait = 0;
    slow_first = -1;
    slow_last = -1;
    slow_every = 1;
    error_pos = -1;
    error_edge = -1;
    hold_pos = -1;
    frame_count = 0;
    in_total = 0;
    out_total = 0;
    started = 0;
    summaries = 0;
    out_pos = 0;
    open_frames = 0;
    busy_edges = 0;
    for (int f = 0; f < MOST_FRAMES; f++) begin
      first_edge[f] = -1;
      last_edge[f] = -1;
      summary_edge[f] = -1;
    end
    for (int i = 0; i < MOST_RESULTS; i++) begin
      got_mem[i] = 'x;
    end
  endtask

  // Both domains in reset together for long enough that no event survives
  task automatic reset_all();
    src_on = 1'b0;
    step(2);
    #(PIN - SETTLE);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    step(24);
    #(PIN - SETTLE);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    step(12);
    clear_case();
  endtask

  task automatic pulse_core_reset(input int cycles);
    #(PIN - SETTLE);
    rst_core_n = 1'b0;
    step(cycles);
    #(PIN - SETTLE);
    rst_core_n = 1'b1;
  endtask

  // The edges before the pin falls and before it rises are returned.
  task automatic pulse_cfg_reset(input int cycles, output int fall, output int rise);
    @(posedge clk_cfg);
    #(PIN);
    rst_cfg_n = 1'b0;
    fall = edge_count;
    repeat (cycles) @(posedge clk_cfg);
    #(PIN);
    rst_cfg_n = 1'b1;
    rise = edge_count;
  endtask

  // The edge of the write's address and data handshake is returned.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output int handshake);
    int waited;
    @(posedge clk_cfg);
    #(DRIVE);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (s_axil_awready !== 1'b1 && waited < 64);
    handshake = edge_count;
    #(DRIVE);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1 && waited < 128) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (waited >= 64 || s_axil_bresp !== 2'b00) begin
      $fatal(1, "FAIL  frame start: write of %h to 0x%03h got no OKAY response", data, address);
    end
    #(DRIVE);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int handshake;
    write_register(address, data, handshake);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge clk_cfg);
    #(DRIVE);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < 64);
    #(DRIVE);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < 128) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (waited >= 64 || s_axil_rresp !== 2'b00) begin
      $fatal(1, "FAIL  frame start: read of 0x%03h got no OKAY response", address);
    end
    data = s_axil_rdata;
    #(DRIVE);
  endtask

  task automatic configure(input logic [31:0] size, input int lambda, input int thresh, input logic [31:0] ctrl);
    write(REG_FRAME_SIZE, size);
    write(REG_LAMBDA, lambda);
    write(REG_SCENE_THRESH, thresh);
    write(REG_CTRL, ctrl);
  endtask

  task automatic clear_counters();
    logic [31:0] status;
    int tries;
    write(REG_CMD, 32'h1);
    tries = 0;
    do begin
      read(REG_STATUS, status);
      tries++;
    end while (status[2] && tries < 20);
  endtask

  task automatic start_stream();
    src_on = 1'b1;
  endtask

  // Waits return 0 on a time-out.
  task automatic wait_started(input int count, input int limit, output bit ok);
    int start;
    start = edge_count;
    while (started < count && edge_count - start < limit) step();
    ok = started >= count;
  endtask

  task automatic wait_summaries(input int count, input int limit, output bit ok);
    int start;
    start = edge_count;
    while (summaries < count && edge_count - start < limit) step();
    ok = summaries >= count;
  endtask

  task automatic wait_input(input int position, input int limit, output bit ok);
    int start;
    start = edge_count;
    while (src_pos < position && edge_count - start < limit) step();
    ok = src_pos >= position;
  endtask

  // Results of each frame against the model
  function automatic int differing(input int f, input bit other);
    int count;
    count = 0;
    for (int i = out_first[f]; i < out_first[f] + out_beats[f]; i++) begin
      if (got_mem[i] !== (other ? other_mem[i] : want_mem[i])) count++;
    end
    return count;
  endfunction

  string case_name = "";
  string case_fault = "";

  task automatic fault(input string text);
    if (case_fault == "") case_fault = text;
  endtask

  task automatic show(input string text);
    $display("  %s: %s", case_name, text);
  endtask

  task automatic show_fault(input string text);
    show(text);
    fault(text);
  endtask

  task automatic check_results();
    int wrong;
    if (out_pos > out_total) begin
      show_fault($sformatf("%0d result beats, %0d expected", out_pos, out_total));
    end
    for (int f = 0; f < frame_count; f++) begin
      wrong = differing(f, 1'b0);
      if (wrong == 0) begin
        show($sformatf("%s gives the results of %s", frame_name[f], want_label[f]));
      end else if (other_label[f] != "" && differing(f, 1'b1) == 0) begin
        show_fault($sformatf("%s gives the results of %s, not %s (%0d of %0d beats differ)", frame_name[f],
                        other_label[f], want_label[f], wrong, out_beats[f]));
      end else begin
        show_fault($sformatf("%s: %0d of %0d beats differ from %s", frame_name[f], wrong, out_beats[f],
                        want_label[f]));
      end
    end
  endtask

  task automatic need_summaries(input int count, input int limit);
    bit ok;
    wait_summaries(count, limit, ok);
    if (!ok) begin
      show_fault($sformatf("no summary of %s within %0d edges (%0d input beats taken, %0d result beats)",
                      frame_name[count - 1], limit, src_pos, out_pos));
    end
  endtask

  // Test bookkeeping
  string test_name = "settings";
  string only_case = "";
  string passed [$];
  string failed [$];

  function automatic bit selected(input string name);
    return only_case == "" || only_case == name;
  endfunction

  task automatic begin_case(input string name);
    case_name = name;
    case_fault = "";
    reset_all();
    $display("case %s", name);
  endtask

  task automatic end_case(input string figure);
    if (case_fault == "") begin
      passed.push_back({case_name, " (", figure, ")"});
    end else begin
      failed.push_back({case_name, " (", case_fault, ")"});
    end
  endtask

  function automatic string joined(input string items [$]);
    string text;
    text = "";
    foreach (items[i]) text = {text, i == 0 ? "" : "; ", items[i]};
    return text;
  endfunction

  int early_thresh;
  int late_thresh;

  task automatic load_thresholds();
    void'(read_file({frames_dir, "/thresholds.hex"}));
    early_thresh = int'(file_mem[0][31:0]);
    late_thresh = int'(file_mem[1][31:0]);
  endtask

  // A write during frame B, a few edges after its first beat and
  // before A's summary, must reach the frame after B and not B.
  task automatic late_write(input string name, input logic [11:0] address, input logic [31:0] data,
                            input int delay, input string b_want, input string b_other, input string other_text);
    bit ok;
    int handshake;
    begin_case(name);
    add_frame("A", "a3", "a3.l18.c3.early", "its own settings");
    add_frame("B", "b3", b_want, "the settings at its first beat", b_other, other_text);
    configure(SIZE_3X1, 18, early_thresh, 32'h3);
    start_stream();
    wait_started(2, 8000, ok);
    step(delay);
    write_register(address, data, handshake);
    need_summaries(2, 8000);
    $display("  %s: B's first beat at edge %0d, write handshaken at %0d, A's summary at %0d",
             name, first_edge[1], handshake, summary_edge[0]);
    if (handshake <= first_edge[1] || handshake > summary_edge[0] - 10) begin
      show_fault("the write missed its window between B's first beat and A's summary");
    end
    check_results();
    end_case($sformatf("write %0d edges after B's first beat", handshake - first_edge[1]));
  endtask

  task automatic test_settings();
    bit ok;
    int handshake;
    int rise;
    int held;

    // LAMBDA, and the frame after B takes the new value
    if (selected("lambda")) begin
      begin_case("lambda");
      add_frame("A", "a3", "a3.l18.c3.early", "lambda 18");
      add_frame("B", "b3", "b3.l18.c3.early", "lambda 18", "b3.l35.c3.early", "lambda 35");
      add_frame("C", "c3", "c3.l35.c3.early", "lambda 35", "c3.l18.c3.early", "lambda 18");
      configure(SIZE_3X1, 18, early_thresh, 32'h3);
      start_stream();
      wait_started(2, 8000, ok);
      step(8);
      write_register(REG_LAMBDA, 35, handshake);
      need_summaries(3, 12000);
      $display("  lambda: A's first beat at edge %0d, last at %0d, B's first at %0d, LAMBDA 35 handshaken at %0d, A's summary at %0d",
               first_edge[0], last_edge[0], first_edge[1], handshake, summary_edge[0]);
      if (handshake <= first_edge[1] || handshake > summary_edge[0] - 10) begin
        show_fault("the write missed its window between B's first beat and A's summary");
      end
      check_results();
      end_case($sformatf("LAMBDA 35 %0d edges after B's first beat", handshake - first_edge[1]));
    end

    if (selected("intra_en")) begin
      late_write("intra_en", REG_CTRL, 32'h1, 8, "b3.l18.c3.early", "b3.l18.c1.early", "INTRA_EN 0");
    end
    if (selected("scene_thresh")) begin
      late_write("scene_thresh", REG_SCENE_THRESH, late_thresh, 8, "b3.l18.c3.early", "b3.l18.c3.late",
                 $sformatf("SCENE_THRESH %0d", late_thresh));
    end

    // FRAME_SIZE: B stays two blocks wide, and C is taken three wide
    if (selected("frame_size")) begin
      begin_case("frame_size");
      add_frame("A", "a2", "a2.l18.c3.early", "2x1");
      add_frame("B", "b2", "b2.l18.c3.early", "2x1");
      add_frame("C", "c3", "c3.l18.c3.early", "3x1");
      configure(SIZE_2X1, 18, early_thresh, 32'h3);
      start_stream();
      wait_started(2, 8000, ok);
      step(14);
      write_register(REG_FRAME_SIZE, SIZE_3X1, handshake);
      need_summaries(3, 12000);
      $display("  frame_size: B's first beat at edge %0d, FRAME_SIZE 3x1 handshaken at %0d, A's summary at %0d, B's last beat at %0d",
               first_edge[1], handshake, summary_edge[0], last_edge[1]);
      if (handshake <= first_edge[1] || (summary_edge[0] >= 0 && handshake > summary_edge[0] - 10)) begin
        show_fault("the write missed its window between B's first beat and A's summary");
      end
      check_results();
      end_case($sformatf("FRAME_SIZE 3x1 %0d edges after B's first beat", handshake - first_edge[1]));
    end

    // ENABLE cleared during B: B finishes, and C waits until ENABLE is set again
    if (selected("enable")) begin
      begin_case("enable");
      add_frame("A", "a3", "a3.l18.c3.early", "lambda 18");
      add_frame("B", "b3", "b3.l18.c3.early", "lambda 18");
      add_frame("C", "c3", "c3.l18.c3.early", "lambda 18");
      configure(SIZE_3X1, 18, early_thresh, 32'h3);
      start_stream();
      wait_started(2, 8000, ok);
      write_register(REG_CTRL, 32'h2, handshake);
      need_summaries(2, 8000);
      $display("  enable: B's first beat at edge %0d, CTRL 2 handshaken at %0d, A's summary at %0d, B's at %0d",
               first_edge[1], handshake, summary_edge[0], summary_edge[1]);
      if (case_fault == "") begin
        step(400);
        if (out_pos != out_first[2] || src_pos > in_first[2] + 2) begin
          show_fault($sformatf("C ran with ENABLE 0 (%0d of its beats taken, %0d results)",
                          src_pos - in_first[2], out_pos - out_first[2]));
        end
        write(REG_CTRL, 32'h3);
        need_summaries(3, 8000);
      end
      check_results();
      end_case($sformatf("CTRL 2 %0d edges after B's first beat", handshake - first_edge[1]));
    end

    // Register reset during B: B keeps its own settings. The registers are
    // then set up with other values, as software would for the next frame.
    if (selected("cfg_reset")) begin
      begin_case("cfg_reset");
      add_frame("A", "a3", "a3.l18.c3.early", "lambda 18");
      add_frame("B", "b3", "b3.l18.c3.early", "lambda 18", "b3.l35.c3.early", "lambda 35");
      configure(SIZE_3X1, 18, early_thresh, 32'h3);
      start_stream();
      wait_started(2, 8000, ok);
      step(2);
      pulse_cfg_reset(4, handshake, rise);
      wait_summaries(1, 8000, ok);
      step(100);
      configure(SIZE_3X1, 35, early_thresh, 32'h3);
      need_summaries(2, 8000);
      $display("  cfg_reset: B's first beat at edge %0d, rst_cfg_n low after edge %0d until after %0d, A's summary at %0d",
               first_edge[1], handshake, rise, summary_edge[0]);
      if (rise > summary_edge[0] - 10) begin
        show_fault("the register reset did not end before A's summary");
      end
      check_results();
      end_case($sformatf("rst_cfg_n low %0d edges after B's first beat", handshake - first_edge[1]));
    end

    // A first beat that arrives with ENABLE 0: the frame starts when ENABLE
    // is set and takes the settings standing then.
    if (selected("enable_zero")) begin
      begin_case("enable_zero");
      add_frame("A", "a1", "a1.l35.c3.early", "lambda 35", "a1.l18.c3.early", "lambda 18");
      configure(SIZE_1X1, 18, early_thresh, 32'h2);
      start_stream();
      step(300);
      held = src_pos;
      if (held > 2 || out_pos != 0) begin
        show_fault($sformatf("with ENABLE 0 the input took %0d beats and gave %0d results", held, out_pos));
      end
      write(REG_LAMBDA, 35);
      write_register(REG_CTRL, 32'h3, handshake);
      step(40);
      write(REG_LAMBDA, 50);
      need_summaries(1, 8000);
      $display("  enable_zero: %0d beats held with ENABLE 0, ENABLE set at edge %0d, summary at %0d",
               held, handshake, summary_edge[0]);
      check_results();
      end_case("frame held with ENABLE 0 took lambda 35");
    end
  endtask

  // BUSY_CYCLES against the edges of each frame at the ports
  task automatic busy_case(input string name, input int frames, input bit slow_tail);
    logic [31:0] count;
    string sum;
    begin_case(name);
    add_frame("A", "a1", "a1.l18.c3.early", "lambda 18");
    if (frames > 1) add_frame("B", "b1", "b1.l18.c3.early", "lambda 18");
    if (slow_tail) begin
      slow_first = in_beats[0] - 128;
      slow_last = in_beats[0] - 1;
      slow_every = 3;
    end
    clear_counters();
    configure(SIZE_1X1, 18, early_thresh, 32'h3);
    start_stream();
    need_summaries(frames, 8000);
    step(20);
    read(REG_BUSY_CYCLES, count);

    sum = "";
    for (int f = 0; f < frames; f++) begin
      $display("  %s: %s's first beat at edge %0d, last at %0d, summary at %0d", name, frame_name[f],
               first_edge[f], last_edge[f], summary_edge[f]);
      sum = {sum, f == 0 ? "" : " + ", $sformatf("(%0d - %0d)", summary_edge[f], first_edge[f])};
    end
    if (slow_tail && summary_edge[0] >= last_edge[0]) begin
      show_fault("A's summary did not leave before its last beat was taken");
    end
    if (frames > 1 && !slow_tail && first_edge[1] >= summary_edge[0]) begin
      show_fault("A and B did not overlap");
    end
    check_results();
    $display("  %s: BUSY_CYCLES %0d, the ports give %0d = %s%s", name, count, busy_edges, sum,
             frames > 1 && !slow_tail ? " less the overlap" : "");
    if (count != busy_edges) begin
      fault($sformatf("BUSY_CYCLES %0d, the ports give %0d", count, busy_edges));
    end
    end_case($sformatf("BUSY_CYCLES %0d", count));
  endtask

  task automatic test_busy();
    if (selected("tail")) busy_case("tail", 2, 1'b1);
    if (selected("alone")) busy_case("alone", 1, 1'b0);
    if (selected("overlap")) busy_case("overlap", 2, 1'b0);
  endtask

  // A core reset after the summary, while the frame's last beats
  // still arrive, reports the frame once as done. A reset mid-frame must
  // still report it as aborted.
  task automatic aborted_case(input string name, input int reset_at);
    bit ok;
    int reset_edge;
    logic [31:0] status;
    logic [31:0] expected;
    begin_case(name);
    add_frame("A", "a1", "a1.l18.c3.early", "lambda 18");
    if (name == "tail") begin
      slow_first = in_beats[0] - 128;
      slow_last = in_beats[0] - 1;
      slow_every = 4;
    end
    write(REG_IRQ_ENABLE, 32'hF);
    configure(SIZE_1X1, 18, early_thresh, 32'h3);
    start_stream();

    if (name == "middle") begin
      wait_input(reset_at, 8000, ok);
    end else begin
      need_summaries(1, 8000);
      if (name == "idle") wait_input(in_total, 8000, ok);
      step(reset_at);
    end
    reset_edge = edge_count;
    if (name == "tail" && src_pos >= in_total) begin
      show_fault("the frame's last beat was taken before the core reset");
    end

    // The source is reset with the core and offers nothing more.
    src_on = 1'b0;
    pulse_core_reset(3);
    step(600);
    read(REG_IRQ_STATUS, status);

    expected = name == "middle" ? 32'h8 : {30'd0, want_mem[out_beats[0] - 1][63], 1'b1};
    $display("  %s: first beat at edge %0d, summary at %0d, rst_core_n low after edge %0d with %0d of %0d beats taken",
             name, first_edge[0], summary_edge[0], reset_edge, src_pos, in_total);
    if (name != "middle") check_results();
    $display("  %s: IRQ_STATUS 0x%0h, wanted 0x%0h", name, status, expected);
    if (status !== expected) begin
      fault($sformatf("IRQ_STATUS 0x%0h, wanted 0x%0h", status, expected));
    end
    if (irq !== 1'b1) begin
      show_fault("irq is low with IRQ_ENABLE 0xF");
    end
    end_case($sformatf("IRQ_STATUS 0x%0h", status));
  endtask

  task automatic test_aborted();
    if (selected("tail")) aborted_case("tail", 10);
    if (selected("middle")) aborted_case("middle", 500);
    if (selected("idle")) aborted_case("idle", 20);
  endtask

  // A beat with tuser among the last column beats of a frame whose summary
  // has left. It is a framing error, so BUSY_CYCLES must not count it and a
  // core reset that takes it at its edge 2 must not report ABORTED.
  localparam int TAIL_ERROR_AHEAD = 8;

  task automatic tail_error_case(input string name, input bit at_reset, input bit wide);
    bit ok;
    int reset_edge;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] expected;
    begin_case(name);
    if (wide) begin
      add_frame("A", "a2", "a2.l18.c3.early", "lambda 18");
    end else begin
      add_frame("A", "a1", "a1.l18.c3.early", "lambda 18");
    end
    slow_first = in_beats[0] - 128;
    slow_last = in_beats[0] - 1;
    slow_every = 6;
    error_pos = in_beats[0] - 1 - TAIL_ERROR_AHEAD;
    write(REG_IRQ_ENABLE, 32'hF);
    clear_counters();
    configure(wide ? SIZE_2X1 : SIZE_1X1, 18, early_thresh, 32'h3);
    expected = {30'd0, want_mem[out_beats[0] - 1][63], 1'b1};

    if (!at_reset) begin
      start_stream();
      need_summaries(1, 8000);
      wait_input(in_total, 8000, ok);
      if (!ok) show_fault($sformatf("only %0d of %0d beats taken", src_pos, in_total));
      step(20);
      read(REG_BUSY_CYCLES, count);
      read(REG_STATUS, status);
      read(REG_IRQ_STATUS, irq_status);
      expected[2] = 1'b1;

      $display("  %s: first beat at edge %0d, summary at %0d, error beat at %0d, %0d beats before the last at %0d",
               name, first_edge[0], summary_edge[0], error_edge, TAIL_ERROR_AHEAD, last_edge[0]);
      if (error_edge < 0 || summary_edge[0] < 0 || error_edge <= summary_edge[0]) begin
        show_fault("the error beat was not taken after the summary left");
      end
      check_results();
      $display("  %s: BUSY_CYCLES %0d, the ports give %0d = (%0d - %0d)", name, count, busy_edges, summary_edge[0],
               first_edge[0]);
      $display("  %s: STATUS 0x%0h, IRQ_STATUS 0x%0h, wanted ERR_FRAMING and 0x%0h", name, status, irq_status, expected);
      if (count != busy_edges) begin
        fault($sformatf("BUSY_CYCLES %0d, the ports give %0d", count, busy_edges));
      end
      if (status[1] !== 1'b0 || status[8] !== 1'b1) begin
        fault($sformatf("STATUS 0x%0h, wanted ERR_FRAMING and no BUSY", status));
      end
      if (irq_status !== expected) begin
        fault($sformatf("IRQ_STATUS 0x%0h, wanted 0x%0h", irq_status, expected));
      end
      end_case($sformatf("BUSY_CYCLES %0d, IRQ_STATUS 0x%0h", count, irq_status));
    end else begin
      // The error beat is held back at the port, then offered after the
      // reset's edge 1 so that edge 2 takes it.
      hold_pos = error_pos;
      start_stream();
      need_summaries(1, 8000);
      wait_input(error_pos, 8000, ok);
      if (!ok) show_fault($sformatf("only %0d of the %0d beats before the error beat taken", src_pos, error_pos));

      // Pin falls after edge E, and the beat is offered from edge E + 1
      step(2 * slow_every);
      reset_edge = edge_count;
      #(PIN - SETTLE);
      rst_core_n = 1'b0;
      step();
      hold_pos = -1;
      step();
      src_on = 1'b0;
      step();
      #(PIN - SETTLE);
      rst_core_n = 1'b1;
      step(600);
      read(REG_IRQ_STATUS, irq_status);

      $display("  %s: first beat at edge %0d, summary at %0d, rst_core_n low after edge %0d, error beat at %0d",
               name, first_edge[0], summary_edge[0], reset_edge, error_edge);
      if (summary_edge[0] < 0 || error_edge != reset_edge + 2) begin
        show_fault($sformatf("the error beat was taken at edge %0d, not at the reset's edge 2 (%0d)", error_edge,
                             reset_edge + 2));
      end
      check_results();
      $display("  %s: IRQ_STATUS 0x%0h, wanted 0x%0h with ERROR free", name, irq_status, expected);
      if ((irq_status & ~32'h4) !== expected) begin
        fault($sformatf("IRQ_STATUS 0x%0h, wanted 0x%0h or 0x%0h", irq_status, expected, expected | 32'h4));
      end
      if (irq !== 1'b1) begin
        show_fault("irq is low with IRQ_ENABLE 0xF");
      end
      end_case($sformatf("IRQ_STATUS 0x%0h", irq_status));
    end
  endtask

  task automatic test_tail_error();
    if (selected("busy")) tail_error_case("busy", 1'b0, 1'b0);
    if (selected("reset")) tail_error_case("reset", 1'b1, 1'b0);
    if (selected("busy_2x1")) tail_error_case("busy_2x1", 1'b0, 1'b1);
    if (selected("reset_2x1")) tail_error_case("reset_2x1", 1'b1, 1'b1);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("frames=%s", frames_dir));
    void'($value$plusargs("case=%s", only_case));
    load_thresholds();
    clear_case();

    case (test_name)
      "settings": test_settings();
      "busy": test_busy();
      "aborted": test_aborted();
      "tail_error": test_tail_error();
      default: $fatal(1, "FAIL  frame start: no test %s", test_name);
    endcase

    if (passed.size() + failed.size() == 0) begin
      $fatal(1, "FAIL  frame start %s: no case %s", test_name, only_case);
    end
    if (failed.size() == 0) begin
      $display("PASS  frame start %s: %s", test_name, joined(passed));
      $finish;
    end
    $display("FAIL  frame start %s: %s", test_name, joined(failed));
    $fatal(1, "frame start %s failed", test_name);
  end

  // A run that cannot finish fails.
  initial begin
    #(RUN_LIMIT * PERIOD);
    $display("FAIL  frame start %s: no end after %0d edges, in case %s", test_name, RUN_LIMIT, case_name);
    $fatal(1, "frame start %s timed out", test_name);
  end

endmodule
