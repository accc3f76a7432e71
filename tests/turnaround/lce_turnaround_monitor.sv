// Vector turnaround measured from the passes, the lanes and the stream ports
`timescale 1ns/1ps

// Largest turnaround measured since the last core reset, for the bench built with
// TURNAROUND_MONITOR defined
package lce_turnaround_seen;
  bit present = 1'b0;
  int largest = 0;
endpackage

// Bound into lce_search, so it drops out of a flat netlist. It keeps its own pass
// queue and its own parse of the input stream, and reads no part of the RTL counter
// except its ta_valid and ta_cycles reports, which it only compares.
module lce_turnaround_monitor #(
  parameter int LIMIT = 6
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       iss_valid,
  input  logic [1:0] iss_kind,
  input  logic       iss_ref,
  input  logic [1:0] iss_vph,
  input  logic       iss_first,

  input  logic       lane_load,
  input  logic [2:0] lane_row,

  input  logic       res_valid,
  input  logic [1:0] res_kind,
  input  logic       res_ref,

  input  logic       frame_start,
  input  logic [7:0] frame_width,
  input  logic [7:0] frame_height,

  input  logic       s_tvalid,
  input  logic       s_tready,
  input  logic       s_tuser,
  input  logic       m_tvalid,
  input  logic       m_tready,
  input  logic       blk_res_ready,
  input  logic       drain_wait,

  input  logic       ta_valid,
  input  logic [3:0] ta_cycles
);

  localparam int KIND_INTER    = 0;
  localparam int KIND_BIDIR    = 2;
  localparam int PREFILL_BEATS = 896;
  localparam int BLOCK_BEATS   = 137;
  localparam int HEAD_BEATS    = 9;

  typedef struct {
    int kind;
    int ref_index;
    int first;
    int late;
    int edge_issued;
    int block;
    int left_pair;
  } pass_t;

  pass_t captures [$];
  pass_t results [$];
  int    reports [$];

  int edge_now = 0;

  // Input stream parse: row, record (0 the prefill, 1 + n block n) and beat
  bit in_frame = 1'b0;
  int row = 0;
  int record = 0;
  int beat = 0;

  // Edge that ended the first cycle offering beat 8 of a block, for the last few blocks
  int head_block [4] = '{-1, -1, -1, -1};
  int head_edge [4];

  // Each chain: its block in raster order, and the wait after its last result
  int  chain_block [2] = '{-1, -1};
  bit  waiting [2] = '{1'b0, 1'b0};
  int  e0 [2];
  int  successor [2];
  int  counted [2];
  int  counted_strict [2];
  bit  full_at_e0 [2];
  int  freed_at [2];
  int  drain_held [2];
  bit  seed_out [2] = '{1'b0, 1'b0};

  // Figures
  int pairs = 0;
  int largest = 0;
  int largest_ref [2] = '{0, 0};
  int largest_strict = 0;
  int largest_early = 0;
  int full_pairs = 0;
  int full_edge_pairs = 0;
  bit full_before = 1'b0;
  int drain_cycles = 0;
  int largest_full = 0;
  int drain_pairs = 0;
  int largest_drain = 0;
  int early_pairs = 0;
  int rtl_largest = 0;
  int rtl_reports = 0;
  int rtl_equal = 0;
  int rtl_lower = 0;
  int rtl_higher = 0;
  int errors = 0;
  int over = 0;
  bit verbose = 1'b0;

  initial begin
    verbose = $test$plusargs("turnaround_verbose");
    lce_turnaround_seen::present = 1'b1;
  end

  function automatic int head_offered(input int block);
    for (int i = 0; i < 4; i++) begin
      if (head_block[i] == block) begin
        return head_edge[i];
      end
    end
    return -1;
  endfunction

  task automatic complain(input string text);
    errors++;
    if (errors <= 20) begin
      $error("turnaround monitor, edge %0d: %s", edge_now, text);
    end
  endtask

  task automatic clear_state();
    captures.delete();
    results.delete();
    reports.delete();
    in_frame = 1'b0;
    for (int r = 0; r < 2; r++) begin
      chain_block[r] = -1;
      waiting[r] = 1'b0;
      seed_out[r] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      head_block[i] = -1;
    end
  endtask

  always @(posedge clk) begin
    int  offered_block;
    int  offered_beat;
    bit  held;
    bit  full;
    int  width;
    int  height;

    edge_now++;
    if (!rst_n) begin
      clear_state();
      lce_turnaround_seen::largest = 0;
    end else begin
      width = int'(frame_width);
      height = int'(frame_height);

      // Cycle ending at this edge: the beat on offer and the output
      offered_block = -1;
      offered_beat = -1;
      if (in_frame && s_tvalid && record > 0 && beat < HEAD_BEATS) begin
        offered_block = row * width + record - 1;
        offered_beat = beat;
      end
      held = s_tvalid && !s_tready;
      full = (m_tvalid && !m_tready) || !blk_res_ready;

      // Result of a pass: the running best took it at the previous edge (E0)
      if (res_valid) begin
        if (results.size() == 0) begin
          complain("pass result without a pass");
        end else begin
          pass_t p;
          p = results.pop_front();
          if (p.kind != int'(res_kind) || (p.kind == KIND_INTER && p.ref_index != int'(res_ref))) begin
            complain($sformatf("result of kind %0d reference %0d, expected kind %0d reference %0d",
                               res_kind, res_ref, p.kind, p.ref_index));
          end
          if (edge_now - 1 != p.edge_issued + 18 + p.late) begin
            complain($sformatf("result %0d edges after its issue", edge_now - 1 - p.edge_issued));
          end
          if (p.kind == KIND_INTER) begin
            if (p.block != chain_block[p.ref_index] || seed_out[p.ref_index]) begin
              complain($sformatf("reference %0d result of block %0d after seed 0 of block %0d",
                                 p.ref_index, p.block, chain_block[p.ref_index] + 1));
            end
            waiting[p.ref_index] = 1'b1;
            e0[p.ref_index] = edge_now - 1;
            successor[p.ref_index] = p.block + 1;
            counted[p.ref_index] = 0;
            counted_strict[p.ref_index] = 0;
            full_at_e0[p.ref_index] = full_before;
            freed_at[p.ref_index] = -1;
            drain_held[p.ref_index] = 0;
          end
        end
      end

      if (drain_wait && held && offered_block >= 0) begin
        drain_cycles++;
      end

      // Count this cycle for each wait. Left out: the source has not yet offered the
      // next block's first nine beats, and does not wait on the engine for one of them;
      // or the output is full. The strict count also keeps the engine's stalls of
      // earlier beats.
      for (int r = 0; r < 2; r++) begin
        if (waiting[r] && !full && freed_at[r] < 0) begin
          freed_at[r] = edge_now;
        end
        if (waiting[r] && drain_wait && held && offered_block == successor[r]) begin
          drain_held[r]++;
        end
        if (waiting[r] && !full) begin
          int  offered_at;
          bit  ready;
          offered_at = head_offered(successor[r]);
          ready = offered_at >= 0 && offered_at < edge_now;
          if (ready || (held && offered_block == successor[r])) begin
            counted[r]++;
          end
          if (ready || held) begin
            counted_strict[r]++;
          end
        end
      end

      // Beat 8 of a block on offer
      if (offered_beat == HEAD_BEATS - 1 && head_offered(offered_block) < 0) begin
        head_block[offered_block % 4] = offered_block;
        head_edge[offered_block % 4] = edge_now;
      end

      // Beat taken
      if (s_tvalid && s_tready) begin
        if (!in_frame) begin
          if (s_tuser) begin
            in_frame = 1'b1;
            row = 0;
            record = 0;
            beat = 1;
          end
        end else begin
          beat++;
          if (beat == ((record == 0) ? PREFILL_BEATS : BLOCK_BEATS)) begin
            beat = 0;
            record++;
            if (record > width) begin
              record = 0;
              row++;
              if (row == height) begin
                in_frame = 1'b0;
              end
            end
          end
        end
      end

      // Lanes capture row 0 of the oldest pass at this edge
      if (lane_load && lane_row == 3'd0) begin
        if (captures.size() == 0) begin
          complain("lanes capture a pass that was not issued");
        end else begin
          pass_t p;
          p = captures.pop_front();
          if (edge_now != p.edge_issued + 3 + p.late) begin
            complain($sformatf("row 0 captured %0d edges after the issue", edge_now - p.edge_issued));
          end
          if (p.left_pair != 0) begin
            int r;
            int offered_at;
            r = p.ref_index;
            pairs++;
            if (counted[r] > largest) begin
              largest = counted[r];
            end
            if (counted[r] > largest_ref[r]) begin
              largest_ref[r] = counted[r];
            end
            if (counted[r] > lce_turnaround_seen::largest) begin
              lce_turnaround_seen::largest = counted[r];
            end
            if (counted_strict[r] > largest_strict) begin
              largest_strict = counted_strict[r];
            end
            // The output full at E0 and freed before the capture; the successor's
            // header held by a drain of more than one cycle
            if (full_at_e0[r] && freed_at[r] >= 0) begin
              full_pairs++;
              if (freed_at[r] == e0[r] + 1) begin
                full_edge_pairs++;
              end
              if (counted[r] > largest_full) begin
                largest_full = counted[r];
              end
            end
            if (drain_held[r] > 0) begin
              drain_pairs++;
              if (counted[r] > largest_drain) begin
                largest_drain = counted[r];
              end
            end
            offered_at = head_offered(p.block);
            if (offered_at >= 0 && offered_at < e0[r]) begin
              early_pairs++;
              if (counted[r] > largest_early) begin
                largest_early = counted[r];
              end
            end
            if (counted[r] > LIMIT) begin
              over++;
              complain($sformatf("reference %0d, blocks %0d and %0d: turnaround of %0d cycles (E0 at edge %0d, capture at %0d)",
                                 r, p.block - 1, p.block, counted[r], e0[r], edge_now));
            end
            if (verbose) begin
              $display("turnaround: reference %0d block %0d, E0 %0d, E1 %0d, capture %0d, counted %0d, strict %0d, rows at %0d, output %s, drain held %0d",
                       r, p.block, e0[r], p.edge_issued, edge_now, counted[r], counted_strict[r],
                       head_offered(p.block), !full_at_e0[r] ? "free at E0"
                       : freed_at[r] < 0 ? "full to the capture" : $sformatf("full at E0, freed at %0d", freed_at[r]),
                       drain_held[r]);
            end
            reports.push_back(counted[r]);
            waiting[r] = 1'b0;
            seed_out[r] = 1'b0;
          end
        end
      end

      // Pass issued in this cycle, E1 at this edge
      if (iss_valid) begin
        pass_t p;
        p.kind = int'(iss_kind);
        p.ref_index = int'(iss_ref);
        p.first = int'(iss_first);
        p.late = (iss_kind == 2'(KIND_BIDIR) || (iss_kind == 2'(KIND_INTER) && iss_vph[iss_ref])) ? 1 : 0;
        p.edge_issued = edge_now;
        p.block = -1;
        p.left_pair = 0;
        if (p.kind == KIND_INTER) begin
          if (iss_first) begin
            chain_block[p.ref_index]++;
            if (chain_block[p.ref_index] % width != 0) begin
              if (!waiting[p.ref_index]) begin
                complain($sformatf("reference %0d seed 0 of block %0d before the left block's result",
                                   p.ref_index, chain_block[p.ref_index]));
              end else begin
                p.left_pair = 1;
                seed_out[p.ref_index] = 1'b1;
              end
            end else begin
              waiting[p.ref_index] = 1'b0;
            end
          end
          p.block = chain_block[p.ref_index];
        end
        captures.push_back(p);
        results.push_back(p);
      end

      // The RTL counter's report of the same pair
      if (ta_valid) begin
        rtl_reports++;
        if (int'(ta_cycles) > rtl_largest) begin
          rtl_largest = int'(ta_cycles);
        end
        if (verbose) begin
          $display("turnaround: RTL counter %0d", ta_cycles);
        end
        if (reports.size() == 0) begin
          complain($sformatf("RTL counter reports %0d cycles without a measured pair", ta_cycles));
        end else begin
          int measured;
          measured = reports.pop_front();
          if (int'(ta_cycles) == measured) begin
            rtl_equal++;
          end else if (int'(ta_cycles) < measured) begin
            rtl_lower++;
          end else begin
            rtl_higher++;
          end
        end
      end
    end

    full_before = rst_n && ((m_tvalid && !m_tready) || !blk_res_ready);

    // A new frame restarts the raster order of both chains
    if (rst_n && frame_start) begin
      for (int r = 0; r < 2; r++) begin
        chain_block[r] = -1;
        waiting[r] = 1'b0;
        seed_out[r] = 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        head_block[i] = -1;
      end
    end
  end

  final begin
    $display("turnaround monitor: %0d left pairs, largest %0d cycles (forward %0d, backward %0d), %0d with stalls of earlier beats counted",
             pairs, largest, largest_ref[0], largest_ref[1], largest_strict);
    $display("turnaround monitor: %0d pairs above %0d cycles", over, LIMIT);
    $display("turnaround monitor: %0d pairs with the next block's first nine beats offered before E0, largest %0d cycles",
             early_pairs, largest_early);
    $display("turnaround monitor: %0d pairs with the output full at E0 and freed before the capture, %0d of them in the cycle after E0, largest %0d cycles",
             full_pairs, full_edge_pairs, largest_full);
    $display("turnaround monitor: %0d pairs with the next header held by a drain of more than one cycle, largest %0d cycles; %0d cycles of such a drain in all",
             drain_pairs, largest_drain, drain_cycles);
    $display("turnaround monitor: RTL counter %0d reports, largest %0d; %0d equal, %0d lower, %0d higher than measured",
             rtl_reports, rtl_largest, rtl_equal, rtl_lower, rtl_higher);
  end

endmodule

bind lce_search lce_turnaround_monitor u_turnaround_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .iss_valid     (iss_valid),
  .iss_kind      (iss_kind),
  .iss_ref       (iss_ref),
  .iss_vph       (iss_vph),
  .iss_first     (iss_first),
  .lane_load     (yecla_lce.lane_load),
  .lane_row      (yecla_lce.lane_row),
  .res_valid     (res_valid),
  .res_kind      (res_kind),
  .res_ref       (res_ref),
  .frame_start   (frame_start),
  .frame_width   (frame_width),
  .frame_height  (frame_height),
  .s_tvalid      (yecla_lce.s_axis_tvalid),
  .s_tready      (yecla_lce.s_axis_tready),
  .s_tuser       (yecla_lce.s_axis_tuser),
  .m_tvalid      (yecla_lce.m_axis_tvalid),
  .m_tready      (yecla_lce.m_axis_tready),
  .blk_res_ready (blk_res_ready),
  .drain_wait    (yecla_lce.u_in.state == yecla_lce.u_in.DRAIN && !yecla_lce.u_in.drained),
  .ta_valid      (ta_valid),
  .ta_cycles     (ta_cycles)
);
