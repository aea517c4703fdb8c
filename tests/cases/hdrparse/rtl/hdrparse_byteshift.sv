// Byte-granular right shift of a byte vector, byte 0 in the low bits.
module hdrparse_byteshift #(
  parameter int IN_BYTES  = 64,
  parameter int OUT_BYTES = 50,
  parameter int SHIFT_W   = 6
) (
  input  logic [IN_BYTES*8-1:0]  in_bytes,
  input  logic [SHIFT_W-1:0]     shift,
  output logic [OUT_BYTES*8-1:0] out_bytes
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [IN_BYTES*8-1:0] shifted;     // only the low OUT_BYTES are kept
  /* verilator lint_on UNUSEDSIGNAL */

  assign shifted   = in_bytes >> {shift, 3'b000};
  assign out_bytes = shifted[OUT_BYTES*8-1:0];

endmodule
