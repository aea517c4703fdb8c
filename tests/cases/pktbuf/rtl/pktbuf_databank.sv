// Banked packet data memory shared by the ingress writer and the readout.
module pktbuf_databank #(
  parameter int PW         = 8,
  parameter int CWW        = 3,
  parameter int DATA_BANKS = 8
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           wr_req,
  input  logic [PW-1:0]  wr_cell,
  input  logic [CWW-1:0] wr_word,
  input  logic [31:0]    wr_data,
  output logic           wr_gnt,

  input  logic           rd_req,
  input  logic [PW-1:0]  rd_cell,
  input  logic [CWW-1:0] rd_word,
  output logic           rd_gnt,
  output logic [31:0]    rd_data
);

  localparam int DBW  = (DATA_BANKS > 1) ? $clog2(DATA_BANKS) : 1;
  localparam int WPB  = (1 << CWW) / DATA_BANKS;   // words of a cell in one bank

  // BANK SELECT
  logic [DBW-1:0] wr_bank;
  logic [DBW-1:0] rd_bank;
  logic [7:0]     wr_addr;
  logic [7:0]     rd_addr;
  logic           conflict;
  logic           write_first;     // write side wins the next conflict
  logic [DBW-1:0] rd_bank_q;

  assign wr_bank = DBW'(int'(wr_word) % DATA_BANKS);
  assign rd_bank = DBW'(int'(rd_word) % DATA_BANKS);
  assign wr_addr = 8'(int'(wr_cell) * WPB + int'(wr_word) / DATA_BANKS);
  assign rd_addr = 8'(int'(rd_cell) * WPB + int'(rd_word) / DATA_BANKS);

  assign conflict = wr_req && rd_req && (wr_bank == rd_bank);
  assign wr_gnt   = wr_req && (!conflict || write_first);
  assign rd_gnt   = rd_req && (!conflict || !write_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_first <= 1'b1;
    else if (conflict) write_first <= ~write_first;
  end

  always_ff @(posedge clk) begin
    if (rd_gnt) rd_bank_q <= rd_bank;
  end

  // SRAM BANKS
  logic [DATA_BANKS-1:0][31:0] bank_rdata;

  for (genvar b = 0; b < DATA_BANKS; b++) begin : g_bank
    logic wr_here;
    logic rd_here;
    assign wr_here = wr_gnt && (int'(wr_bank) == b);
    assign rd_here = rd_gnt && (int'(rd_bank) == b);
    fakeram7_256x32 u_sram (
      .rd_out  (bank_rdata[b]),
      .addr_in (wr_here ? wr_addr : rd_addr),
      .we_in   (wr_here),
      .wd_in   (wr_data),
      .clk     (clk),
      .ce_in   (wr_here | rd_here)
    );
  end

  assign rd_data = bank_rdata[(DATA_BANKS == 1) ? 0 : rd_bank_q];

endmodule
