// Known outputs after reset, from an unknown start
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD = 2.0;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4C43_4531;

  // Clocks, synchronous, clk_cfg at half rate
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CORE_PERIOD) clk_cfg = ~clk_cfg;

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
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b0;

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

  // Unknown outputs, each reported once
  bit   checking = 1'b0;
  int   errors = 0;
  int   samples = 0;
  bit   reported [string];

  function automatic void unknown(string name, logic [63:0] value, int width);
    string bits;
    errors++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      bits = width > 8 ? $sformatf("%h", value) : $sformatf("%b", value);
      bits = bits.substr(bits.len() - (width > 8 ? (width + 3) / 4 : width), bits.len() - 1);
      $error("xprop: %s is %s at %t", name, bits, $realtime);
    end
  endfunction

  // Outputs are sampled between edges.
  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", s_axis_tready, 1);
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", m_axis_tvalid, 1);
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", m_axis_tlast, 1);
      if ($isunknown(s_axil_awready)) unknown("s_axil_awready", s_axil_awready, 1);
      if ($isunknown(s_axil_wready)) unknown("s_axil_wready", s_axil_wready, 1);
      if ($isunknown(s_axil_bvalid)) unknown("s_axil_bvalid", s_axil_bvalid, 1);
      if ($isunknown(s_axil_arready)) unknown("s_axil_arready", s_axil_arready, 1);
      if ($isunknown(s_axil_rvalid)) unknown("s_axil_rvalid", s_axil_rvalid, 1);
      if ($isunknown(irq)) unknown("irq", irq, 1);
      if ($isunknown(scan_out)) unknown("scan_out", scan_out, 8);
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) unknown("m_axis_tdata", m_axis_tdata, 64);
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) unknown("s_axil_bresp", s_axil_bresp, 2);
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) unknown("s_axil_rdata", s_axil_rdata, 32);
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp)) unknown("s_axil_rresp", s_axil_rresp, 2);
      if (m_axis_tvalid === 1'b1) begin
        $error("xprop: m_axis_tvalid high with no input at %t", $realtime);
        errors++;
      end
    end
  end

  // Register read, inputs driven a quarter period after the clk_cfg edge
  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    int waited;
    @(posedge clk_cfg);
    #(CORE_PERIOD / 2);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < 32);
    #(CORE_PERIOD / 2);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    while (s_axil_rvalid !== 1'b1 && waited < 64) begin
      @(posedge clk_cfg);
      waited++;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    #(CORE_PERIOD / 2);
    s_axil_rready = 1'b0;
    if (waited >= 64) begin
      $error("xprop: read of 0x%03h got no response", address);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    bit          hold_off_reset;

    $timeformat(-9, 1, " ns", 0);

    // A run without reset must fail, which tests the check itself.
    hold_off_reset = $test$plusargs("no_reset");
    if (hold_off_reset) begin
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
    end

    // Both resets, released together between edges
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    checking = 1'b1;

    repeat (8) @(posedge clk_cfg);
    read_register(REG_ID, data, response);
    if (data !== ID_VALUE || response !== 2'b00) begin
      $error("xprop: ID read %h with response %b, wanted %h", data, response, ID_VALUE);
      errors++;
    end else begin
      $display("xprop: ID reads %h", data);
    end
    read_register(REG_STATUS, data, response);
    if (data !== 32'd0 || response !== 2'b00) begin
      $error("xprop: STATUS read %h with response %b, wanted 0", data, response);
      errors++;
    end else begin
      $display("xprop: STATUS reads %h", data);
    end

    // Idle streams, with the result sink stalling for a while
    repeat (IDLE_CYCLES / 2) @(posedge clk_core);
    m_axis_tready = 1'b0;
    repeat (IDLE_CYCLES / 4) @(posedge clk_core);
    m_axis_tready = 1'b1;
    repeat (IDLE_CYCLES / 4) @(posedge clk_core);

    if (errors == 0 && samples > IDLE_CYCLES) begin
      $display("PASS  xprop: every output known over %0d clk_core cycles after reset", samples);
    end else begin
      $display("FAIL  xprop: %0d unknown or wrong samples in %0d clk_core cycles after reset", errors, samples);
      if (errors == 0) $error("xprop: too few samples");
    end
    $finish;
  end

endmodule
