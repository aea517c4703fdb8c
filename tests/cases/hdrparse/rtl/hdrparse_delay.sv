// Delay FIFO of 512 beats in two SRAM banks, read toward the beat crossing FIFO.
module hdrparse_delay #(
  parameter int BEAT_AW = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             write,
  input  logic [67:0]      write_entry,
  output logic [9:0]       used,

  input  logic [BEAT_AW:0] beat_freed,    // beat FIFO read pointer seen on this side
  output logic             beat_push,
  output logic [67:0]      beat_entry
);

  // POINTERS
  logic [9:0]       write_ptr;
  logic [9:0]       read_ptr;
  logic             read_issue;
  logic             read_bank_q;
  logic [BEAT_AW:0] beat_pushed;
  logic [BEAT_AW:0] beat_space;

  assign used       = write_ptr - read_ptr;
  assign beat_space = (BEAT_AW+1)'(1 << BEAT_AW) - (beat_pushed - beat_freed);

  // The write always goes first, so a read waits when it wants the written bank.
  assign read_issue = (write_ptr != read_ptr) &&
                      !(write && (write_ptr[0] == read_ptr[0])) &&
                      (beat_space > (BEAT_AW+1)'(beat_push));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      beat_push   <= 1'b0;
      beat_pushed <= '0;
    end else if (clear) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      beat_push   <= 1'b0;
      beat_pushed <= '0;
    end else begin
      if (write) write_ptr <= write_ptr + 10'd1;
      if (read_issue) read_ptr <= read_ptr + 10'd1;
      beat_push <= read_issue;
      if (beat_push) beat_pushed <= beat_pushed + (BEAT_AW+1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) read_bank_q <= read_ptr[0];
  end

  // SRAM BANKS
  logic [1:0][67:0] bank_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic [7:0] row;

    assign write_here = write && (write_ptr[0] == 1'(b));
    assign read_here  = read_issue && (read_ptr[0] == 1'(b));
    assign row        = write_here ? write_ptr[8:1] : read_ptr[8:1];

    fakeram7_256x34 u_sram_low (
      .rd_out  (bank_data[b][33:0]),
      .addr_in (row),
      .we_in   (write_here),
      .wd_in   (write_entry[33:0]),
      .clk     (clk),
      .ce_in   (write_here | read_here)
    );

    fakeram7_256x34 u_sram_high (
      .rd_out  (bank_data[b][67:34]),
      .addr_in (row),
      .we_in   (write_here),
      .wd_in   (write_entry[67:34]),
      .clk     (clk),
      .ce_in   (write_here | read_here)
    );
  end

  assign beat_entry = bank_data[read_bank_q];

endmodule
