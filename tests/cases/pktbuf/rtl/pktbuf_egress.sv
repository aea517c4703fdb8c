// Egress framing that regenerates the CRC word after each packet.
module pktbuf_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_valid,
  input  logic [35:0] fifo_data,   // sop, last, bytes, data
  output logic        fifo_pop,

  output logic        egr_valid,
  input  logic        egr_ready,
  output logic        egr_sop,
  output logic        egr_eop,
  output logic [31:0] egr_data,
  output logic [1:0]  egr_bytes
);

  logic        in_sop;
  logic        in_last;
  logic [1:0]  in_bytes;
  logic [31:0] in_data;
  logic        load;
  logic        crc_pend;
  logic [31:0] crc_q;
  logic [1:0]  last_bytes;
  logic [31:0] crc_next;

  assign {in_sop, in_last, in_bytes, in_data} = fifo_data;

  assign load     = ~egr_valid | egr_ready;
  assign fifo_pop = load & ~crc_pend & fifo_valid;

  pktbuf_crc32 u_crc (
    .crc_in   (in_sop ? 32'hFFFF_FFFF : crc_q),
    .data     (in_data),
    .bytes_m1 (in_last ? in_bytes : 2'd3),
    .crc_out  (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_sop   <= 1'b0;
      egr_eop   <= 1'b0;
      egr_data  <= '0;
      egr_bytes <= '0;
      crc_pend  <= 1'b0;
    end else if (load) begin
      if (crc_pend) begin
        egr_valid <= 1'b1;
        egr_sop   <= 1'b0;
        egr_eop   <= 1'b1;
        egr_data  <= ~crc_q;
        egr_bytes <= last_bytes;
        crc_pend  <= 1'b0;
      end else if (fifo_valid) begin
        egr_valid <= 1'b1;
        egr_sop   <= in_sop;
        egr_eop   <= 1'b0;
        egr_data  <= in_data;
        egr_bytes <= 2'd3;
        crc_pend  <= in_last;
      end else begin
        egr_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      crc_q      <= crc_next;
      last_bytes <= in_bytes;
    end
  end

endmodule
