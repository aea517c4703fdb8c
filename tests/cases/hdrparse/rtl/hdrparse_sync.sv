// Two-flop synchronizer for a level, a toggle or a Gray-coded pointer.
module hdrparse_sync #(
  parameter int   WIDTH     = 1,
  parameter logic RESET_VAL = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Both stage nets keep their names through synthesis, and nothing may sit
  // between the stages, because the first stage's net is dont-touch in the flow.
  (* keep *) logic [WIDTH-1:0] first_stage;
  (* keep *) logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= {WIDTH{RESET_VAL}};
      second_stage <= {WIDTH{RESET_VAL}};
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
