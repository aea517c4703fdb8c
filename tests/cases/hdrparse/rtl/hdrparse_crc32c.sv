// CRC-32C (Castagnoli, reflected) of the 15-byte flow key, key byte 0 first.
module hdrparse_crc32c (
  input  logic [119:0] key,
  output logic [31:0]  hash
);

  always_comb begin
    logic [31:0] crc;
    logic [7:0]  value;
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < 15; j++) begin
      value = key[119 - 8*j -: 8];
      for (int i = 0; i < 8; i++) begin
        crc = (crc[0] ^ value[i]) ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
    end
    hash = ~crc;
  end

endmodule
