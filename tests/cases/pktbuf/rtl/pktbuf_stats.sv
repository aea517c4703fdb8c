// Statistics counters on a gated clock with a snapshot copy for register reads.
module pktbuf_stats #(
  parameter int QUEUES = 16,
  parameter int QW     = 4
) (
  input  logic                     clk,
  input  logic                     stats_clk,   // gated by stats_en
  input  logic                     snap_clk,    // gated by the snapshot command
  input  logic                     rst_n,

  input  logic                     ev_enq,
  input  logic [QW-1:0]            ev_enq_queue,
  input  logic [7:0]               ev_enq_len,
  input  logic                     ev_deq,
  input  logic [QW-1:0]            ev_deq_queue,
  input  logic                     ev_crc,
  input  logic                     ev_ovf,
  input  logic                     ev_fmt,

  output logic                     stats_en,

  output logic [QUEUES-1:0][31:0]  snap_enq_pkts,
  output logic [QUEUES-1:0][31:0]  snap_enq_bytes,
  output logic [QUEUES-1:0][31:0]  snap_deq_pkts,
  output logic [31:0]              snap_crc_drops,
  output logic [31:0]              snap_ovf_drops,
  output logic [31:0]              snap_fmt_drops
);

  // EVENT REGISTERS
  logic          enq_q;
  logic [QW-1:0] enq_queue_q;
  logic [8:0]    enq_bytes_q;
  logic          deq_q;
  logic [QW-1:0] deq_queue_q;
  logic          crc_q;
  logic          ovf_q;
  logic          fmt_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_q    <= 1'b0;
      deq_q    <= 1'b0;
      crc_q    <= 1'b0;
      ovf_q    <= 1'b0;
      fmt_q    <= 1'b0;
      stats_en <= 1'b0;
    end else begin
      enq_q    <= ev_enq;
      deq_q    <= ev_deq;
      crc_q    <= ev_crc;
      ovf_q    <= ev_ovf;
      fmt_q    <= ev_fmt;
      stats_en <= ev_enq | ev_deq | ev_crc | ev_ovf | ev_fmt;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_enq) begin
      enq_queue_q <= ev_enq_queue;
      enq_bytes_q <= {1'b0, ev_enq_len} + 9'd1;
    end
    if (ev_deq) deq_queue_q <= ev_deq_queue;
  end

  // COUNTERS
  logic [QUEUES-1:0][31:0] enq_pkts;
  logic [QUEUES-1:0][31:0] enq_bytes;
  logic [QUEUES-1:0][31:0] deq_pkts;
  logic [31:0]             crc_drops;
  logic [31:0]             ovf_drops;
  logic [31:0]             fmt_drops;

  always_ff @(posedge stats_clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_pkts  <= '0;
      enq_bytes <= '0;
      deq_pkts  <= '0;
      crc_drops <= '0;
      ovf_drops <= '0;
      fmt_drops <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (enq_q && int'(enq_queue_q) == q) begin
          enq_pkts[q]  <= enq_pkts[q] + 32'd1;
          enq_bytes[q] <= enq_bytes[q] + 32'(enq_bytes_q);
        end
        if (deq_q && int'(deq_queue_q) == q) deq_pkts[q] <= deq_pkts[q] + 32'd1;
      end
      if (crc_q) crc_drops <= crc_drops + 32'd1;
      if (ovf_q) ovf_drops <= ovf_drops + 32'd1;
      if (fmt_q) fmt_drops <= fmt_drops + 32'd1;
    end
  end

  // SNAPSHOT
  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_enq_pkts  <= '0;
      snap_enq_bytes <= '0;
      snap_deq_pkts  <= '0;
      snap_crc_drops <= '0;
      snap_ovf_drops <= '0;
      snap_fmt_drops <= '0;
    end else begin
      snap_enq_pkts  <= enq_pkts;
      snap_enq_bytes <= enq_bytes;
      snap_deq_pkts  <= deq_pkts;
      snap_crc_drops <= crc_drops;
      snap_ovf_drops <= ovf_drops;
      snap_fmt_drops <= fmt_drops;
    end
  end

endmodule
