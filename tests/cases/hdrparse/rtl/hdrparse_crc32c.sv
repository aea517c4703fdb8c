// CRC-32C (Castagnoli, reflected) of the 15-byte flow key, key byte 0 first.
module hdrparse_crc32c (
  input  logic [119:0] key,
  output logic [31:0]  hash
);

  // BITWISE REFERENCE
  function automatic logic [31:0] serial(input logic [119:0] data);
    logic [31:0] crc;
    logic [7:0]  value;
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < 15; j++) begin
      value = data[119 - 8*j -: 8];
      for (int i = 0; i < 8; i++)
        crc = (crc[0] ^ value[i]) ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    end
    return crc;
  endfunction

  // The CRC is affine in the key, so each bit is the parity of a fixed set of key bits. The sets
  // are found at elaboration from the bitwise form, which as logic was a 120-deep mux chain.
  function automatic logic [119:0] taps(input int position);
    logic [119:0] mask;
    logic [31:0]  empty;
    logic [31:0]  single;
    empty = serial('0);
    for (int k = 0; k < 120; k++) begin
      single  = serial(120'(1) << k);
      mask[k] = single[position] ^ empty[position];
    end
    return mask;
  endfunction

  localparam logic [31:0] EMPTY = serial('0);

  for (genvar position = 0; position < 32; position++) begin : g_bit
    localparam logic [119:0] TAPS = taps(position);
    assign hash[position] = ~(^(key & TAPS) ^ EMPTY[position]);
  end

endmodule
