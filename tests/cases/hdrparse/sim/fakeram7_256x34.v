// Behavioural model of the fakeram7_256x34 single-port SRAM.

// Read data is defined only in the cycle after a read (ce_in high, we_in low).
// At other times a scrambled word is driven, so that logic which uses rd_out
// then fails. The array starts scrambled as well, because the macro has no reset.
module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [33:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [33:0] mem [0:255];
  reg [33:0] scramble;
  reg [63:0] seed;
  integer    index;

  initial begin
    seed     = 64'h9e37_79b9_7f4a_7c15;
    scramble = seed[33:0];
    for (index = 0; index < 256; index = index + 1) begin
      seed       = {seed[62:0], seed[63] ^ seed[62] ^ seed[60] ^ seed[59]};
      mem[index] = seed[33:0];
    end
  end

  always @(posedge clk) begin
    scramble <= {scramble[32:0], scramble[33] ^ scramble[23] ^ scramble[1] ^ scramble[0]};
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= scramble;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~scramble;
    end
  end

endmodule
