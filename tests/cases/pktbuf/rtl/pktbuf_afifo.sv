// Asynchronous FIFO with Gray-coded pointers from ingress to egress.
module pktbuf_afifo #(
  parameter int WIDTH = 36,
  parameter int AW    = 4
) (
  // write side, ingress clock
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,    // synchronous, while the read side is held in reset
  input  logic             wr_push,
  input  logic             wr_first,    // first word of a packet
  input  logic [WIDTH-1:0] wr_data,
  output logic [AW:0]      wr_space,

  // read side, egress clock
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << AW;

  function automatic logic [AW:0] bin2gray(input logic [AW:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [AW:0] gray2bin(input logic [AW:0] gray);
    logic [AW:0] bin;
    for (int i = AW; i >= 0; i--) begin
      bin[i] = (i == AW) ? gray[i] : (bin[i+1] ^ gray[i]);
    end
    return bin;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];
  logic [AW:0]      wr_bin;
  logic [AW:0]      wr_gray;
  logic [AW:0]      rd_bin;
  logic [AW:0]      rd_gray;

  // WRITE SIDE
  logic [AW:0] rd_gray_sync;
  logic [AW:0] wr_used;
  logic        wr_open;
  logic        wr_take;

  pktbuf_sync #(.WIDTH(AW+1)) u_rptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign wr_used  = wr_bin - gray2bin(rd_gray_sync);
  assign wr_space = (AW+1)'(DEPTH) - wr_used;

  // The clear can end before the readout has seen it, so words are refused until the
  // first word of a packet arrives and the stream restarts cleanly.
  assign wr_take = wr_push && !wr_clear && (wr_first || wr_open) && (wr_space != '0);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_open <= 1'b0;
    end else if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_open <= 1'b0;
    end else if (wr_take) begin
      wr_bin  <= wr_bin + (AW+1)'(1);
      wr_gray <= bin2gray(wr_bin + (AW+1)'(1));
      wr_open <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_take) mem[wr_bin[AW-1:0]] <= wr_data;
  end

  // READ SIDE
  logic [AW:0] wr_gray_sync;

  pktbuf_sync #(.WIDTH(AW+1)) u_wptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign rd_valid = (rd_gray != wr_gray_sync);
  assign rd_data  = mem[rd_bin[AW-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_bin  <= rd_bin + (AW+1)'(1);
      rd_gray <= bin2gray(rd_bin + (AW+1)'(1));
    end
  end

endmodule
