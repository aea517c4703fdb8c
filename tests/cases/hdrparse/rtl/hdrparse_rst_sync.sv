// Reset synchronizer with asynchronous assertion and release on the second edge.
module hdrparse_rst_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // Both stage nets keep their names through synthesis for the flow's dont-touch list
  (* keep *) logic first_stage;
  (* keep *) logic second_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = second_stage;

endmodule
