// Behavioural model of the fakeram7_64x21 single-port SRAM.

// The platform's model of this macro ORs the write data into the old word
// (mem <= wd_in | mem), a leftover of a dropped write mask, so a written bit
// can never be cleared there. The macro's Liberty has no mask pin and a write
// replaces the whole word, which is what this model does.

// Read data is defined only in the cycle after a read (ce_in high, we_in low).
// After a write or an idle cycle the platform's model drives X; we drive a
// scrambled word instead, so logic that uses rd_out at those times fails.
// The array also starts scrambled rather than zero.
module fakeram7_64x21 (
  output reg [20:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [20:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [20:0] mem [0:63];
  reg [31:0] scramble;
  integer    index;

  initial begin
    scramble = 32'h9e3779b9;
    for (index = 0; index < 64; index = index + 1)
      mem[index] = 21'h1b5a5 ^ 21'(index * 32'h01000193);
  end

  always @(posedge clk) begin
    scramble <= {scramble[30:0], scramble[31] ^ scramble[21] ^ scramble[1] ^ scramble[0]};
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= scramble[20:0];
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~scramble[20:0];
    end
  end

endmodule
