// Flow top of the header parser with its parameters set.
module hdrparse_top (
  input  logic         line_clk,
  input  logic         line_rst_n,
  input  logic         line_valid,
  output logic         line_ready,
  input  logic         line_sop,
  input  logic         line_eop,
  input  logic [63:0]  line_data,
  input  logic [7:0]   line_keep,

  input  logic         meta_rst_n,
  output logic         meta_valid,
  input  logic         meta_ready,
  output logic         meta_sop,
  output logic         meta_eop,
  output logic [63:0]  meta_data,
  output logic [7:0]   meta_keep,
  output logic [159:0] meta_record,
  output logic         meta_phase,
  input  logic         meta_half,

  input  logic         csr_clk,
  input  logic         csr_rst_n,
  input  logic         csr_sel,
  input  logic         csr_enable,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ready,
  output logic [31:0]  csr_rdata
);

  hdrparse #(
    .WINDOW_BYTES   (64),
    .TCAM_ENTRIES   (8),
    .BEAT_FIFO_AW   (3),
    .RECORD_FIFO_AW (2)
  ) u_core (
    .line_clk    (line_clk),
    .line_rst_n  (line_rst_n),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_sop    (line_sop),
    .line_eop    (line_eop),
    .line_data   (line_data),
    .line_keep   (line_keep),
    .meta_rst_n  (meta_rst_n),
    .meta_valid  (meta_valid),
    .meta_ready  (meta_ready),
    .meta_sop    (meta_sop),
    .meta_eop    (meta_eop),
    .meta_data   (meta_data),
    .meta_keep   (meta_keep),
    .meta_record (meta_record),
    .meta_phase  (meta_phase),
    .meta_half   (meta_half),
    .csr_clk     (csr_clk),
    .csr_rst_n   (csr_rst_n),
    .csr_sel     (csr_sel),
    .csr_enable  (csr_enable),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ready   (csr_ready),
    .csr_rdata   (csr_rdata)
  );

endmodule
