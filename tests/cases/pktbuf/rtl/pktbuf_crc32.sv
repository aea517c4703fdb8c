// CRC-32 (IEEE 802.3, reflected) update over one to four bytes of a word.
module pktbuf_crc32 (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  input  logic [1:0]  bytes_m1,   // valid bytes minus one, byte 0 is data[7:0]
  output logic [31:0] crc_out
);

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      c = (c[0] ^ value[i]) ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    end
    return c;
  endfunction

  logic [31:0] crc1, crc2, crc3, crc4;

  assign crc1 = crc_byte(crc_in, data[7:0]);
  assign crc2 = crc_byte(crc1, data[15:8]);
  assign crc3 = crc_byte(crc2, data[23:16]);
  assign crc4 = crc_byte(crc3, data[31:24]);

  always_comb begin
    case (bytes_m1)
      2'd0:    crc_out = crc1;
      2'd1:    crc_out = crc2;
      2'd2:    crc_out = crc3;
      default: crc_out = crc4;
    endcase
  end

endmodule
