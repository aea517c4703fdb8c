// Flop FIFO with Gray-coded pointers from the line clock to the metadata clock.
module hdrparse_cdc_fifo #(
  parameter int WIDTH = 68,
  parameter int AW    = 3
) (
  // write side, line clock
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [AW:0]      read_seen,     // read pointer as seen by the write side, binary

  // read side, metadata clock
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 1 << AW;

  function automatic logic [AW:0] to_gray(input logic [AW:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [AW:0] to_binary(input logic [AW:0] gray);
    logic [AW:0] binary;
    for (int i = AW; i >= 0; i--) begin
      binary[i] = (i == AW) ? gray[i] : (binary[i+1] ^ gray[i]);
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  logic [AW:0]      write_bin;
  logic [AW:0]      write_gray;
  logic [AW:0]      read_bin;
  logic [AW:0]      read_gray;

  // WRITE SIDE
  logic [AW:0] read_gray_seen;

  hdrparse_sync #(.WIDTH(AW+1)) u_read_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign read_seen = to_binary(read_gray_seen);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin  <= write_bin + (AW+1)'(1);
      write_gray <= to_gray(write_bin + (AW+1)'(1));
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) storage[write_bin[AW-1:0]] <= push_data;
  end

  // READ SIDE
  logic [AW:0] write_gray_seen;

  hdrparse_sync #(.WIDTH(AW+1)) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign head_valid = (read_gray != write_gray_seen);
  assign head_data  = storage[read_bin[AW-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop && head_valid) begin
      read_bin  <= read_bin + (AW+1)'(1);
      read_gray <= to_gray(read_bin + (AW+1)'(1));
    end
  end

endmodule
