// Scan flops with a clock-to-output delay
// The kit's flops update their output in the same time step as the clock
// edge. Clock buffers and gates take delta cycles of their own, so in a
// zero-delay run a flop clocked late would take its neighbour's new value.
// Each wrapper holds the kit cell and delays its output by 20 ps.
`timescale 1ns / 1ps

module SDFHx1_shift (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx1_ASAP7_75t_R flop (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = cell_qn;
endmodule

module SDFHx2_shift (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx2_ASAP7_75t_R flop (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = cell_qn;
endmodule

module SDFHx3_shift (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx3_ASAP7_75t_R flop (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = cell_qn;
endmodule

module SDFHx4_shift (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx4_ASAP7_75t_R flop (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = cell_qn;
endmodule
