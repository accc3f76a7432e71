// Register file. The AXI4-Lite slave, the registers and the interrupt run on
// clk_cfg, and the counters and last frame sums on clk_core. The clocks share
// a source and every path between them is timed at one core period, so the
// domains read each other's flops directly. A command is a level in clk_cfg
// that the core answers with a level of its own, and an event is a level in
// clk_core that clk_cfg answers in the same way, so either side may sit in
// reset without a command or an event being lost or taken twice.

module lce_regs #(
  parameter int LANES = 8
) (
  input  logic        clk_cfg,
  input  logic        clk_core,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AXI4-Lite, every ready and valid from a flop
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

  // settings, clk_cfg flops read by the core at frame start
  output logic        cfg_enable,
  output logic        cfg_intra_en,
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic [7:0]  cfg_lambda,
  output logic [4:0]  cfg_scene_thresh,

  // core activity and events
  input  logic        blk_done,
  input  logic        frame_done,
  input  logic [31:0] frame_intra_sum,
  input  logic [30:0] frame_inter_sum,
  input  logic        frame_scene_cut,
  input  logic        busy,
  input  logic        frame_open,
  input  logic        stall,
  input  logic        framing_error,
  input  logic        ta_valid,
  input  logic [3:0]  ta_cycles
);

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONFIG         = 12'h004;
  localparam logic [11:0] ADDR_CTRL           = 12'h008;
  localparam logic [11:0] ADDR_FRAME_SIZE     = 12'h00C;
  localparam logic [11:0] ADDR_LAMBDA         = 12'h010;
  localparam logic [11:0] ADDR_SCENE_THRESH   = 12'h014;
  localparam logic [11:0] ADDR_CMD            = 12'h018;
  localparam logic [11:0] ADDR_STATUS         = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h024;
  localparam logic [11:0] ADDR_FRAME_COUNT    = 12'h028;
  localparam logic [11:0] ADDR_LAST_INTRA_SUM = 12'h02C;
  localparam logic [11:0] ADDR_LAST_INTER_SUM = 12'h030;
  localparam logic [11:0] ADDR_BLOCK_COUNT    = 12'h034;
  localparam logic [11:0] ADDR_BUSY_CYCLES    = 12'h038;
  localparam logic [11:0] ADDR_MAX_TURNAROUND = 12'h03C;
  localparam logic [11:0] ADDR_STALL_CYCLES   = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4C434531;
  localparam logic [7:0]  MAX_WIDTH_BLOCKS = 8'd240;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Event bits, as in IRQ_STATUS
  localparam int EVENT_FRAME_DONE = 0;
  localparam int EVENT_SCENE_CUT = 1;
  localparam int EVENT_ERROR = 2;
  localparam int EVENT_ABORTED = 3;

  // ---------------------------------------------------------------- clk_cfg

  function automatic logic mapped(input logic [11:0] address);
    return address[1:0] == 2'b00 && address <= ADDR_STALL_CYCLES;
  endfunction

  // Write channel: address and data are taken together, then answered
  logic        cfg_write_ready;
  logic        cfg_write_go;
  logic [11:0] cfg_write_addr;
  logic [7:0]  cfg_write_byte0;
  logic [7:0]  cfg_write_byte2;
  logic        cfg_write_strb0;
  logic        cfg_write_strb2;
  logic        cfg_bvalid;
  logic [1:0]  cfg_bresp;
  logic        cfg_write_take;

  assign cfg_write_take = cfg_write_ready & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_write_ready <= 1'b0;
      cfg_write_go <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
    end else begin
      cfg_write_ready <= ~cfg_write_ready & ~cfg_write_go & ~cfg_bvalid & s_axil_awvalid & s_axil_wvalid;
      cfg_write_go <= cfg_write_take;
      if (cfg_write_go) begin
        cfg_bvalid <= 1'b1;
        cfg_bresp <= mapped(cfg_write_addr) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_bready) begin
        cfg_bvalid <= 1'b0;
      end
    end
  end

  logic cfg_write_clk;

  lce_clock_gate u_write_gate (
    .clk     (clk_cfg),
    .en      (cfg_write_take | ~cfg_rst_n),
    .test_en (scan_en),
    .gclk    (cfg_write_clk)
  );

  always_ff @(posedge cfg_write_clk) begin
    cfg_write_addr <= s_axil_awaddr;
    cfg_write_byte0 <= s_axil_wdata[7:0];
    cfg_write_byte2 <= s_axil_wdata[23:16];
    cfg_write_strb0 <= s_axil_wstrb[0];
    cfg_write_strb2 <= s_axil_wstrb[2];
  end

  // No register has bits in bytes 1 and 3.
  logic unused_write_bytes;

  assign unused_write_bytes = ^{s_axil_wdata[31:24], s_axil_wdata[15:8], s_axil_wstrb[3], s_axil_wstrb[1]};

  // Write strobes of each register
  logic cfg_write_low;
  logic cfg_write_ctrl;
  logic cfg_write_width;
  logic cfg_write_height;
  logic cfg_write_lambda;
  logic cfg_write_thresh;
  logic cfg_write_cmd;
  logic cfg_write_irq_status;
  logic cfg_write_irq_enable;

  assign cfg_write_low = cfg_write_go & cfg_write_strb0;
  assign cfg_write_ctrl = cfg_write_low & (cfg_write_addr == ADDR_CTRL);
  assign cfg_write_width = cfg_write_low & (cfg_write_addr == ADDR_FRAME_SIZE);
  assign cfg_write_height = cfg_write_go & cfg_write_strb2 & (cfg_write_addr == ADDR_FRAME_SIZE);
  assign cfg_write_lambda = cfg_write_low & (cfg_write_addr == ADDR_LAMBDA);
  assign cfg_write_thresh = cfg_write_low & (cfg_write_addr == ADDR_SCENE_THRESH);
  assign cfg_write_cmd = cfg_write_low & (cfg_write_addr == ADDR_CMD);
  assign cfg_write_irq_status = cfg_write_low & (cfg_write_addr == ADDR_IRQ_STATUS);
  assign cfg_write_irq_enable = cfg_write_low & (cfg_write_addr == ADDR_IRQ_ENABLE);

  // Settings
  logic [3:0] cfg_irq_enable;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_intra_en <= 1'b1;
      cfg_scene_thresh <= 5'd12;
      cfg_irq_enable <= '0;
    end else begin
      if (cfg_write_ctrl) begin
        cfg_enable <= cfg_write_byte0[0];
        cfg_intra_en <= cfg_write_byte0[1];
      end
      if (cfg_write_thresh) begin
        cfg_scene_thresh <= cfg_write_byte0[4:0];
      end
      if (cfg_write_irq_enable) begin
        cfg_irq_enable <= cfg_write_byte0[3:0];
      end
    end
  end

  // Frame size and lambda, each on its own gate
  logic cfg_width_clk;
  logic cfg_height_clk;
  logic cfg_lambda_clk;

  lce_clock_gate u_width_gate (
    .clk     (clk_cfg),
    .en      (cfg_write_width | ~cfg_rst_n),
    .test_en (scan_en),
    .gclk    (cfg_width_clk)
  );

  lce_clock_gate u_height_gate (
    .clk     (clk_cfg),
    .en      (cfg_write_height | ~cfg_rst_n),
    .test_en (scan_en),
    .gclk    (cfg_height_clk)
  );

  lce_clock_gate u_lambda_gate (
    .clk     (clk_cfg),
    .en      (cfg_write_lambda | ~cfg_rst_n),
    .test_en (scan_en),
    .gclk    (cfg_lambda_clk)
  );

  always_ff @(posedge cfg_width_clk) begin
    cfg_width <= cfg_rst_n ? cfg_write_byte0 : 8'd240;
  end

  always_ff @(posedge cfg_height_clk) begin
    cfg_height <= cfg_rst_n ? cfg_write_byte2 : 8'd135;
  end

  always_ff @(posedge cfg_lambda_clk) begin
    cfg_lambda <= cfg_rst_n ? cfg_write_byte0 : 8'd4;
  end

  // Command request, held until the core has answered
  logic       cfg_cmd_req;
  logic [1:0] cfg_cmd_bits;
  logic       cfg_cmd_pending;
  logic       core_cmd_ack;

  assign cfg_cmd_pending = cfg_cmd_req | core_cmd_ack;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_cmd_req <= 1'b0;
      cfg_cmd_bits <= '0;
    end else if (cfg_cmd_req && core_cmd_ack) begin
      cfg_cmd_req <= 1'b0;
    end else if (cfg_write_cmd && !cfg_cmd_pending && cfg_write_byte0[1:0] != 2'b00) begin
      cfg_cmd_req <= 1'b1;
      cfg_cmd_bits <= cfg_write_byte0[1:0];
    end
  end

  // Events: a new one sets its status bit, even under a clear in the same cycle
  logic [3:0] cfg_irq_status;
  logic [3:0] cfg_event_ack;
  logic [3:0] cfg_event_new;
  logic [3:0] cfg_irq_clear;
  logic [2:0] core_event_req;
  logic       core_abort_req;
  logic [3:0] core_requests;
  logic       cfg_irq;

  assign core_requests = {core_abort_req, core_event_req};
  assign cfg_event_new = core_requests & ~cfg_event_ack;
  assign cfg_irq_clear = cfg_write_irq_status ? cfg_write_byte0[3:0] : 4'b0000;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_event_ack <= '0;
      cfg_irq_status <= '0;
      cfg_irq <= 1'b0;
    end else begin
      cfg_event_ack <= core_requests;
      cfg_irq_status <= (cfg_irq_status & ~cfg_irq_clear) | cfg_event_new;
      cfg_irq <= |(cfg_irq_status & cfg_irq_enable);
    end
  end

  // Read channel
  logic        cfg_read_ready;
  logic        cfg_read_go;
  logic [11:0] cfg_read_addr;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_read_take;
  logic [31:0] cfg_read_value;

  assign cfg_read_take = cfg_read_ready & s_axil_arvalid;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_read_ready <= 1'b0;
      cfg_read_go <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_read_ready <= ~cfg_read_ready & ~cfg_read_go & ~cfg_rvalid & s_axil_arvalid;
      cfg_read_go <= cfg_read_take;
      if (cfg_read_go) begin
        cfg_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

  logic cfg_rdata_clk;
  logic cfg_read_addr_clk;

  lce_clock_gate u_rdata_gate (
    .clk     (clk_cfg),
    .en      (cfg_read_go | ~cfg_rst_n),
    .test_en (scan_en),
    .gclk    (cfg_rdata_clk)
  );

  always_ff @(posedge cfg_rdata_clk) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
      cfg_rresp <= RESP_OKAY;
    end else begin
      cfg_rdata <= cfg_read_value;
      cfg_rresp <= mapped(cfg_read_addr) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  lce_clock_gate u_read_addr_gate (
    .clk     (clk_cfg),
    .en      (cfg_read_take | ~cfg_rst_n),
    .test_en (scan_en),
    .gclk    (cfg_read_addr_clk)
  );

  always_ff @(posedge cfg_read_addr_clk) begin
    cfg_read_addr <= s_axil_araddr;
  end

  // Read data. The core's registers read 0 while the core is in reset,
  // because they clear only at the first core edge of the reset.
  logic [31:0] core_frame_count;
  logic [31:0] core_block_count;
  logic [31:0] core_busy_cycles;
  logic [31:0] core_stall_cycles;
  logic [3:0]  core_max_turnaround;
  logic [31:0] core_last_intra_sum;
  logic [30:0] core_last_inter_sum;
  logic        core_err_framing;
  logic        core_busy;
  logic [31:0] cfg_core_value;
  logic [31:0] cfg_status;

  always_comb begin
    case (cfg_read_addr)
      ADDR_FRAME_COUNT:    cfg_core_value = core_frame_count;
      ADDR_LAST_INTRA_SUM: cfg_core_value = core_last_intra_sum;
      ADDR_LAST_INTER_SUM: cfg_core_value = {1'b0, core_last_inter_sum};
      ADDR_BLOCK_COUNT:    cfg_core_value = core_block_count;
      ADDR_BUSY_CYCLES:    cfg_core_value = core_busy_cycles;
      ADDR_MAX_TURNAROUND: cfg_core_value = {28'd0, core_max_turnaround};
      ADDR_STALL_CYCLES:   cfg_core_value = core_stall_cycles;
      default:             cfg_core_value = '0;
    endcase
  end

  assign cfg_status = {23'd0, core_err_framing & core_rst_n, 5'd0, cfg_cmd_pending, core_busy & core_rst_n, ~core_rst_n};

  always_comb begin
    case (cfg_read_addr)
      ADDR_ID:           cfg_read_value = ID_VALUE;
      ADDR_CONFIG:       cfg_read_value = {16'd0, MAX_WIDTH_BLOCKS, 8'(LANES)};
      ADDR_CTRL:         cfg_read_value = {30'd0, cfg_intra_en, cfg_enable};
      ADDR_FRAME_SIZE:   cfg_read_value = {8'd0, cfg_height, 8'd0, cfg_width};
      ADDR_LAMBDA:       cfg_read_value = {24'd0, cfg_lambda};
      ADDR_SCENE_THRESH: cfg_read_value = {27'd0, cfg_scene_thresh};
      ADDR_STATUS:       cfg_read_value = cfg_status;
      ADDR_IRQ_STATUS:   cfg_read_value = {28'd0, cfg_irq_status};
      ADDR_IRQ_ENABLE:   cfg_read_value = {28'd0, cfg_irq_enable};
      default:           cfg_read_value = core_rst_n ? cfg_core_value : 32'd0;
    endcase
  end

  assign s_axil_awready = cfg_write_ready;
  assign s_axil_wready = cfg_write_ready;
  assign s_axil_bvalid = cfg_bvalid;
  assign s_axil_bresp = cfg_bresp;
  assign s_axil_arready = cfg_read_ready;
  assign s_axil_rvalid = cfg_rvalid;
  assign s_axil_rdata = cfg_rdata;
  assign s_axil_rresp = cfg_rresp;
  assign irq = cfg_irq;

  // --------------------------------------------------------------- clk_core

  // Command: taken on the rising request, answered until it falls
  logic core_cmd_take;
  logic core_clear_counters;
  logic core_clear_errors;

  assign core_cmd_take = cfg_cmd_req & ~core_cmd_ack;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_cmd_ack <= 1'b0;
      core_clear_counters <= 1'b0;
      core_clear_errors <= 1'b0;
    end else begin
      core_cmd_ack <= cfg_cmd_req;
      core_clear_counters <= core_cmd_take & cfg_cmd_bits[0];
      core_clear_errors <= core_cmd_take & cfg_cmd_bits[1];
    end
  end

  // Events: each is held as a request until clk_cfg answers. One that comes
  // while the answer is still high waits in core_event_more.
  logic [2:0] core_event;
  logic [2:0] core_event_more;

  assign core_event[EVENT_FRAME_DONE] = frame_done;
  assign core_event[EVENT_SCENE_CUT] = frame_done & frame_scene_cut;
  assign core_event[EVENT_ERROR] = framing_error;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_event_req <= '0;
      core_event_more <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (cfg_event_ack[i]) begin
          core_event_req[i] <= 1'b0;
          core_event_more[i] <= core_event_more[i] | core_event[i];
        end else begin
          core_event_req[i] <= core_event_req[i] | core_event_more[i] | core_event[i];
          core_event_more[i] <= core_event_req[i] & core_event_more[i];
        end
      end
    end
  end

  // Aborted frame. The core reset raises this request itself, at its first
  // edge, while the flops behind frame_open still hold the state from before
  // the reset, so the request has no core reset of its own and waits for
  // clk_cfg like the other events. At power-on it starts at random, and
  // nothing tells that from a core reset inside a register reset. Power-on
  // holds both resets together, so eight core edges with both domains in
  // reset drop the request.
  logic [7:0] core_both_reset;

  always_ff @(posedge clk_core) begin
    core_both_reset <= {core_both_reset[6:0], ~core_rst_n & ~cfg_rst_n};
    if (&core_both_reset) begin
      core_abort_req <= 1'b0;
    end else if (!core_rst_n && frame_open) begin
      core_abort_req <= 1'b1;
    end else if (cfg_event_ack[EVENT_ABORTED]) begin
      core_abort_req <= 1'b0;
    end
  end

  // Status. The stall input comes straight from the input port's tvalid,
  // so it is registered before it reaches the counter's clock gate.
  logic core_stall;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      core_stall <= 1'b0;
      core_err_framing <= 1'b0;
    end else begin
      core_busy <= busy;
      core_stall <= stall;
      if (framing_error) begin
        core_err_framing <= 1'b1;
      end else if (core_clear_errors) begin
        core_err_framing <= 1'b0;
      end
    end
  end

  // Saturating counters, each behind its own clock gate
  localparam int COUNTERS = 4;

  logic [COUNTERS-1:0] core_count_up;
  logic [31:0]         core_count [COUNTERS];

  assign core_count_up = {core_stall, busy, blk_done, frame_done};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        enable;
    logic        count_clk;
    logic [31:0] value;

    assign enable = (core_count_up[c] & ~&value) | core_clear_counters | ~core_rst_n;

    lce_clock_gate u_gate (
      .clk     (clk_core),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!core_rst_n || core_clear_counters) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign core_count[c] = value;
  end

  assign core_frame_count = core_count[0];
  assign core_block_count = core_count[1];
  assign core_busy_cycles = core_count[2];
  assign core_stall_cycles = core_count[3];

  // Largest turnaround
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || core_clear_counters) begin
      core_max_turnaround <= '0;
    end else if (ta_valid && ta_cycles > core_max_turnaround) begin
      core_max_turnaround <= ta_cycles;
    end
  end

  // Last frame sums
  logic last_sum_clk;

  lce_clock_gate u_last_sum_gate (
    .clk     (clk_core),
    .en      (frame_done | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (last_sum_clk)
  );

  always_ff @(posedge last_sum_clk) begin
    if (!core_rst_n) begin
      core_last_intra_sum <= '0;
      core_last_inter_sum <= '0;
    end else begin
      core_last_intra_sum <= frame_intra_sum;
      core_last_inter_sum <= frame_inter_sum;
    end
  end

endmodule
