// Port list shared by pktbuf and its configurations.
  input  logic        ing_clk,
  input  logic        ing_rst_n,
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic        ing_sop,
  input  logic        ing_eop,
  input  logic [31:0] ing_data,
  input  logic [1:0]  ing_bytes,

  input  logic        egr_clk,
  input  logic        egr_rst_n,
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic        egr_sop,
  output logic        egr_eop,
  output logic [31:0] egr_data,
  output logic [1:0]  egr_bytes,

  input  logic        rb_clk,
  input  logic        rb_rst_n,
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  input  logic        clk_sel
