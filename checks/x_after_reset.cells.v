// X check standard-cell models
`timescale 1ps / 100fs

// Model the scan flops
module SDFHx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  model_flop u_flop (.q(QN), .d(~((SE & SI) | (~SE & D))), .clk(CLK));
endmodule
module SDFHx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  model_flop u_flop (.q(QN), .d(~((SE & SI) | (~SE & D))), .clk(CLK));
endmodule
module SDFHx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  model_flop u_flop (.q(QN), .d(~((SE & SI) | (~SE & D))), .clk(CLK));
endmodule
module SDFHx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  model_flop u_flop (.q(QN), .d(~((SE & SI) | (~SE & D))), .clk(CLK));
endmodule
module SDFLx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  model_flop u_flop (.q(QN), .d(~((SE & SI) | (~SE & D))), .clk(~CLK));
endmodule
module SDFLx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  model_flop u_flop (.q(QN), .d(~((SE & SI) | (~SE & D))), .clk(~CLK));
endmodule
module SDFLx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  model_flop u_flop (.q(QN), .d(~((SE & SI) | (~SE & D))), .clk(~CLK));
endmodule
module SDFLx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  model_flop u_flop (.q(QN), .d(~((SE & SI) | (~SE & D))), .clk(~CLK));
endmodule

// Model the plain flops
module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  model_flop u_flop (.q(QN), .d(~D), .clk(CLK));
endmodule
module DFFHQNx2_ASAP7_75t_R (output QN, input D, input CLK);
  model_flop u_flop (.q(QN), .d(~D), .clk(CLK));
endmodule
module DFFHQNx3_ASAP7_75t_R (output QN, input D, input CLK);
  model_flop u_flop (.q(QN), .d(~D), .clk(CLK));
endmodule
module DFFHQx4_ASAP7_75t_R (output Q, input D, input CLK);
  model_flop u_flop (.q(Q), .d(D), .clk(CLK));
endmodule
module DFFLQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  model_flop u_flop (.q(QN), .d(~D), .clk(~CLK));
endmodule
module DFFLQNx2_ASAP7_75t_R (output QN, input D, input CLK);
  model_flop u_flop (.q(QN), .d(~D), .clk(~CLK));
endmodule
module DFFLQNx3_ASAP7_75t_R (output QN, input D, input CLK);
  model_flop u_flop (.q(QN), .d(~D), .clk(~CLK));
endmodule
module DFFLQx4_ASAP7_75t_R (output Q, input D, input CLK);
  model_flop u_flop (.q(Q), .d(D), .clk(~CLK));
endmodule

// Model the latches
module DLLx1_ASAP7_75t_R (output Q, input D, input CLK);
  model_latch u_latch (.q(Q), .d(D), .open(~CLK));
endmodule
module DLLx2_ASAP7_75t_R (output Q, input D, input CLK);
  model_latch u_latch (.q(Q), .d(D), .open(~CLK));
endmodule
module DLLx3_ASAP7_75t_R (output Q, input D, input CLK);
  model_latch u_latch (.q(Q), .d(D), .open(~CLK));
endmodule
module DHLx1_ASAP7_75t_R (output Q, input D, input CLK);
  model_latch u_latch (.q(Q), .d(D), .open(CLK));
endmodule
module DHLx2_ASAP7_75t_R (output Q, input D, input CLK);
  model_latch u_latch (.q(Q), .d(D), .open(CLK));
endmodule
module DHLx3_ASAP7_75t_R (output Q, input D, input CLK);
  model_latch u_latch (.q(Q), .d(D), .open(CLK));
endmodule

// Model the clock gates
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  model_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test(SE), .clk(CLK));
endmodule
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  model_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test(SE), .clk(CLK));
endmodule
module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  model_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test(SE), .clk(CLK));
endmodule
module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  model_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test(SE), .clk(CLK));
endmodule
module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  model_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test(SE), .clk(CLK));
endmodule
module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  model_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test(SE), .clk(CLK));
endmodule
module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  model_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test(SE), .clk(CLK));
endmodule
module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  model_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test(SE), .clk(CLK));
endmodule
module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  model_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test(SE), .clk(CLK));
endmodule
module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  model_clock_gate u_gate (.gclk(GCLK), .enable(ENA), .test(SE), .clk(CLK));
endmodule

// Stub the physical-only cells
module TAPCELL_ASAP7_75t_R ();
endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_R ();
endmodule
module FILLER_ASAP7_75t_R ();
endmodule
module FILLERxp5_ASAP7_75t_R ();
endmodule
module DECAPx1_ASAP7_75t_R ();
endmodule
module DECAPx2_ASAP7_75t_R ();
endmodule
module DECAPx2b_ASAP7_75t_R ();
endmodule
module DECAPx4_ASAP7_75t_R ();
endmodule
module DECAPx6_ASAP7_75t_R ();
endmodule
module DECAPx10_ASAP7_75t_R ();
endmodule
