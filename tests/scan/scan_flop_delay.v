// Kit scan flops with a clock-to-output delay
//
// The kit's flop models switch QN in the time step of the clock edge, and the
// clock reaches each flop through a different number of buffers and gates. A
// flop late on the tree would then take its neighbour's new value. run.sh
// renames the kit's scan flops with a _kit suffix, and these wrappers add
// 10 ps to QN.
`timescale 1ns/10ps

`define SCAN_FLOP(cell) \
module cell (QN, D, SE, SI, CLK); \
  output QN; \
  input D, SE, SI, CLK; \
  wire kit_qn; \
  cell``_kit kit (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
  assign #0.01 QN = kit_qn; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFLx1_ASAP7_75t_L)
`SCAN_FLOP(SDFLx2_ASAP7_75t_L)
`SCAN_FLOP(SDFLx3_ASAP7_75t_L)
`SCAN_FLOP(SDFLx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
`SCAN_FLOP(SDFLx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFLx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFLx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFLx4_ASAP7_75t_SL)
