// Behavioural models of the ASAP7 sequential cells, for Verilator.

// The kit's own models clock their UDPs through delayed_* nets that only the
// specify block drives, so under Verilator every flop and latch is dead.
// Combinational cells are taken from the kit's files unchanged.

// Flops without reset start with QN at SIM_FLOP_INIT (1 unless defined) and Q
// at its complement, so that no run depends on the simulator's random start.
`ifndef SIM_FLOP_INIT
`define SIM_FLOP_INIT 1'b1
`endif

// RISING EDGE, QN OUTPUT
// QN is public, so a testbench can check a phase port against a divider
module DFFHQNx1_ASAP7_75t_R (output reg QN /*verilator public_flat_rd*/, input D, input CLK);
  initial QN = `SIM_FLOP_INIT;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN /*verilator public_flat_rd*/, input D, input CLK);
  initial QN = `SIM_FLOP_INIT;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN /*verilator public_flat_rd*/, input D, input CLK);
  initial QN = `SIM_FLOP_INIT;
  always @(posedge CLK) QN <= ~D;
endmodule

// RISING EDGE, Q OUTPUT
module DFFHQx4_ASAP7_75t_R (output reg Q /*verilator public_flat_rd*/, input D, input CLK);
  initial Q = ~`SIM_FLOP_INIT;
  always @(posedge CLK) Q <= D;
endmodule

// FALLING EDGE
module DFFLQNx1_ASAP7_75t_R (output reg QN /*verilator public_flat_rd*/, input D, input CLK);
  initial QN = `SIM_FLOP_INIT;
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output reg QN /*verilator public_flat_rd*/, input D, input CLK);
  initial QN = `SIM_FLOP_INIT;
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output reg QN /*verilator public_flat_rd*/, input D, input CLK);
  initial QN = `SIM_FLOP_INIT;
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q /*verilator public_flat_rd*/, input D, input CLK);
  initial Q = ~`SIM_FLOP_INIT;
  always @(negedge CLK) Q <= D;
endmodule

// ASYNC SET AND RESET
// SETN wins when both are low, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN /*verilator public_flat_rd*/, input D, input RESETN,
                                input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

// SCAN FLOPS
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  initial QN = `SIM_FLOP_INIT;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  initial QN = `SIM_FLOP_INIT;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  initial QN = `SIM_FLOP_INIT;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// LATCHES
module DHLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

// CLOCK GATES
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
