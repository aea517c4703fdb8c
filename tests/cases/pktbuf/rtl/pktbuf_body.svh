// Packet buffer body shared by pktbuf and its configurations.

  localparam int CELLS      = 64 * LINK_BANKS;
  localparam int PW         = $clog2(CELLS);
  localparam int CELL_WORDS = 256 * DATA_BANKS / CELLS;
  localparam int CWW        = $clog2(CELL_WORDS);
  localparam int QW         = (QUEUES > 1) ? $clog2(QUEUES) : 1;
  localparam int MAX_CELLS  = (63 + CELL_WORDS - 1) / CELL_WORDS;
  localparam int NCW        = $clog2(MAX_CELLS + 1);
  localparam int DW         = 13;

  // CLOCKS
  logic clkdiv_qn;
  logic clk_div2;
  logic clk_sel_n;
  logic egr_gclk;
  logic ing_rst_sync_n;

  pktbuf_rst_sync u_ing_rst_sync (.clk(ing_clk), .arst_n(ing_rst_n), .rst_n(ing_rst_sync_n));

  // The divider is reset with the ingress domain, so egr_phase knows its phase
  DFFASRHQNx1_ASAP7_75t_R u_clkdiv_ff (.QN(clkdiv_qn), .D(clkdiv_qn), .CLK(ing_clk),
                                       .RESETN(ing_rst_sync_n), .SETN(1'b1));
  BUFx2_ASAP7_75t_R       u_clkdiv_buf (.Y(clk_div2), .A(clkdiv_qn));
  INVx1_ASAP7_75t_R       u_clksel_inv (.Y(clk_sel_n), .A(clk_sel));
  AO22x1_ASAP7_75t_R      u_egr_clkmux (.Y(egr_gclk), .A1(egr_clk), .A2(clk_sel_n), .B1(clk_div2), .B2(clk_sel));

  // High before each rising edge of the divided clock
  always_ff @(posedge ing_clk or negedge ing_rst_sync_n) begin
    if (!ing_rst_sync_n) egr_phase <= 1'b0;
    else                 egr_phase <= clk_sel & clkdiv_qn;
  end

  // RESETS
  logic egr_rst_sync_n;
  logic rb_rst_sync_n;
  logic fifo_rst_sync_n;
  logic egr_hold_n;
  logic hs_rst_sync_n;
  logic hs_hold_n;
  logic fifo_down;
  logic hs_clear;

  // The egress and register bus pins reach ing_clk logic only through u_fifo_down_sync and
  // u_hs_down_sync, as a synchronous clear. u_fifo_rst_sync and u_hs_rst_sync stretch a
  // short pulse for them, and the hold synchronizers keep the egress domain and the bus
  // interface in reset until that clear is done, so neither sees ingress state from before it.
  pktbuf_rst_sync u_fifo_rst_sync (.clk(ing_clk),  .arst_n(egr_rst_n & ing_rst_n),             .rst_n(fifo_rst_sync_n));
  pktbuf_rst_sync u_egr_hold_sync (.clk(ing_clk),  .arst_n(fifo_rst_sync_n),                   .rst_n(egr_hold_n));
  pktbuf_rst_sync u_egr_rst_sync  (.clk(egr_gclk), .arst_n(egr_rst_n & ing_rst_n & egr_hold_n), .rst_n(egr_rst_sync_n));
  pktbuf_rst_sync u_hs_rst_sync   (.clk(ing_clk),  .arst_n(rb_rst_n & ing_rst_n),              .rst_n(hs_rst_sync_n));
  pktbuf_rst_sync u_hs_hold_sync  (.clk(ing_clk),  .arst_n(hs_rst_sync_n),                     .rst_n(hs_hold_n));
  pktbuf_rst_sync u_rb_rst_sync   (.clk(rb_clk),   .arst_n(rb_rst_n & ing_rst_n & hs_hold_n),  .rst_n(rb_rst_sync_n));

  pktbuf_sync #(.RESET_VAL(1'b1)) u_fifo_down_sync (
    .clk   (ing_clk),
    .rst_n (ing_rst_sync_n),
    .d     (~fifo_rst_sync_n),
    .q     (fifo_down)
  );

  pktbuf_sync #(.RESET_VAL(1'b1)) u_hs_down_sync (
    .clk   (ing_clk),
    .rst_n (ing_rst_sync_n),
    .d     (~hs_rst_sync_n),
    .q     (hs_clear)
  );

  // CLOCK GATES
  logic stats_en;
  logic cfg_we;
  logic snap_take;
  logic stats_gclk;
  logic cfg_gclk;
  logic snap_gclk;

  ICGx1_ASAP7_75t_R u_icg_stats (.GCLK(stats_gclk), .ENA(stats_en),  .SE(1'b0), .CLK(ing_clk));
  ICGx1_ASAP7_75t_R u_icg_cfg   (.GCLK(cfg_gclk),   .ENA(cfg_we),    .SE(1'b0), .CLK(ing_clk));
  ICGx1_ASAP7_75t_R u_icg_snap  (.GCLK(snap_gclk),  .ENA(snap_take), .SE(1'b0), .CLK(ing_clk));

  // REGISTER BUS
  logic        hs_req;
  logic        hs_we;
  logic [11:0] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;

  pktbuf_rbif u_rbif (
    .clk      (rb_clk),
    .rst_n    (rb_rst_sync_n),
    .rb_req   (rb_req),
    .rb_we    (rb_we),
    .rb_addr  (rb_addr),
    .rb_wdata (rb_wdata),
    .rb_ack   (rb_ack),
    .rb_rdata (rb_rdata),
    .hs_req   (hs_req),
    .hs_we    (hs_we),
    .hs_addr  (hs_addr),
    .hs_wdata (hs_wdata),
    .hs_ack   (hs_ack),
    .hs_rdata (hs_rdata)
  );

  // INGRESS DOMAIN NETS
  logic                        enable;
  logic [QUEUES-1:0]           q_enable;
  logic [QUEUES-1:0][11:0]     q_quantum;
  logic [CLASS_BITS-1:0]       cls_index;
  logic [QW-1:0]               cls_queue;

  logic                        alloc_req;
  logic                        alloc_gnt;
  logic [PW-1:0]               alloc_cell;
  logic                        free_none;
  logic                        spare_valid;
  logic                        lw_req;
  logic [PW-1:0]               lw_cell;
  logic [PW-1:0]               lw_next;
  logic                        lw_gnt;
  logic                        commit_req;
  logic                        commit_gnt;
  logic                        drop_req;
  logic                        drop_gnt;
  logic [QW-1:0]               pkt_queue;
  logic [PW-1:0]               pkt_first;
  logic [PW-1:0]               pkt_last;
  logic [7:0]                  pkt_len;
  logic [NCW-1:0]              pkt_cells;

  logic                        rl_req;
  logic [PW-1:0]               rl_cell;
  logic                        rl_gnt;
  logic [PW-1:0]               rl_next;
  logic                        deq_req;
  logic [QW-1:0]               deq_queue;
  logic [PW-1:0]               deq_first;
  logic [PW-1:0]               deq_last;
  logic [NCW-1:0]              deq_cells;
  logic                        deq_gnt;

  logic [QUEUES-1:0]           q_nonempty;
  logic [QUEUES-1:0][PW-1:0]   q_head;
  logic [QUEUES-1:0][7:0]      q_len;
  logic [QUEUES-1:0][PW:0]     q_count;
  logic [PW:0]                 free_count;
  logic [QUEUES-1:0][DW-1:0]   deficit;

  logic                        dw_req;
  logic [PW-1:0]               dw_cell;
  logic [CWW-1:0]              dw_word;
  logic [31:0]                 dw_data;
  logic                        dw_gnt;
  logic                        dr_req;
  logic [PW-1:0]               dr_cell;
  logic [CWW-1:0]              dr_word;
  logic                        dr_gnt;
  logic [31:0]                 dr_data;

  logic                        ev_enq;
  logic                        ev_crc;
  logic                        ev_ovf;
  logic                        ev_fmt;

  logic [FIFO_AW:0]            fifo_space;
  logic                        fifo_push;
  logic [35:0]                 fifo_wdata;
  logic                        fifo_valid;
  logic                        fifo_pop;
  logic [35:0]                 fifo_rdata;

  logic [QUEUES-1:0][31:0]     snap_enq_pkts;
  logic [QUEUES-1:0][31:0]     snap_enq_bytes;
  logic [QUEUES-1:0][31:0]     snap_deq_pkts;
  logic [31:0]                 snap_crc_drops;
  logic [31:0]                 snap_ovf_drops;
  logic [31:0]                 snap_fmt_drops;

  // CONFIGURATION
  pktbuf_regs #(
    .QUEUES(QUEUES), .QW(QW), .PW(PW), .DW(DW), .CLASS_BITS(CLASS_BITS)
  ) u_regs (
    .clk            (ing_clk),
    .cfg_clk        (cfg_gclk),
    .rst_n          (ing_rst_sync_n),
    .hs_clear       (hs_clear),
    .hs_req         (hs_req),
    .hs_we          (hs_we),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .cfg_we         (cfg_we),
    .snap_take      (snap_take),
    .enable         (enable),
    .q_enable       (q_enable),
    .q_quantum      (q_quantum),
    .cls_index      (cls_index),
    .cls_queue      (cls_queue),
    .free_cells     (free_count + (PW+1)'(spare_valid)),
    .egress_up      (~fifo_down),
    .q_count        (q_count),
    .deficit        (deficit),
    .snap_enq_pkts  (snap_enq_pkts),
    .snap_enq_bytes (snap_enq_bytes),
    .snap_deq_pkts  (snap_deq_pkts),
    .snap_crc_drops (snap_crc_drops),
    .snap_ovf_drops (snap_ovf_drops),
    .snap_fmt_drops (snap_fmt_drops)
  );

  // INGRESS
  pktbuf_ingress #(
    .QW(QW), .PW(PW), .CWW(CWW), .NCW(NCW), .CLASS_BITS(CLASS_BITS)
  ) u_ingress (
    .clk         (ing_clk),
    .rst_n       (ing_rst_sync_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_sop     (ing_sop),
    .ing_eop     (ing_eop),
    .ing_data    (ing_data),
    .ing_bytes   (ing_bytes),
    .cls_index   (cls_index),
    .cls_queue   (cls_queue),
    .alloc_req   (alloc_req),
    .alloc_gnt   (alloc_gnt),
    .alloc_cell  (alloc_cell),
    .free_none   (free_none),
    .spare_valid (spare_valid),
    .lw_req      (lw_req),
    .lw_cell     (lw_cell),
    .lw_next     (lw_next),
    .lw_gnt      (lw_gnt),
    .commit_req  (commit_req),
    .commit_gnt  (commit_gnt),
    .drop_req    (drop_req),
    .drop_gnt    (drop_gnt),
    .pkt_queue   (pkt_queue),
    .pkt_first   (pkt_first),
    .pkt_last    (pkt_last),
    .pkt_len     (pkt_len),
    .pkt_cells   (pkt_cells),
    .dw_req      (dw_req),
    .dw_cell     (dw_cell),
    .dw_word     (dw_word),
    .dw_data     (dw_data),
    .dw_gnt      (dw_gnt),
    .ev_enq      (ev_enq),
    .ev_crc      (ev_crc),
    .ev_ovf      (ev_ovf),
    .ev_fmt      (ev_fmt)
  );

  // BUFFER MANAGER
  pktbuf_bufmgr #(
    .QUEUES(QUEUES), .QW(QW), .PW(PW), .NCW(NCW), .LINK_BANKS(LINK_BANKS)
  ) u_bufmgr (
    .clk        (ing_clk),
    .rst_n      (ing_rst_sync_n),
    .alloc_req  (alloc_req),
    .alloc_gnt  (alloc_gnt),
    .alloc_cell (alloc_cell),
    .free_none  (free_none),
    .lw_req     (lw_req),
    .lw_cell    (lw_cell),
    .lw_next    (lw_next),
    .lw_gnt     (lw_gnt),
    .commit_req (commit_req),
    .commit_gnt (commit_gnt),
    .drop_req   (drop_req),
    .drop_gnt   (drop_gnt),
    .pkt_queue  (pkt_queue),
    .pkt_first  (pkt_first),
    .pkt_last   (pkt_last),
    .pkt_len    (pkt_len),
    .pkt_cells  (pkt_cells),
    .rl_req     (rl_req),
    .rl_cell    (rl_cell),
    .rl_gnt     (rl_gnt),
    .rl_next    (rl_next),
    .deq_req    (deq_req),
    .deq_queue  (deq_queue),
    .deq_first  (deq_first),
    .deq_last   (deq_last),
    .deq_cells  (deq_cells),
    .deq_gnt    (deq_gnt),
    .q_nonempty (q_nonempty),
    .q_head     (q_head),
    .q_len      (q_len),
    .q_count    (q_count),
    .free_count (free_count)
  );

  // PACKET DATA
  pktbuf_databank #(
    .PW(PW), .CWW(CWW), .DATA_BANKS(DATA_BANKS)
  ) u_data (
    .clk     (ing_clk),
    .rst_n   (ing_rst_sync_n),
    .wr_req  (dw_req),
    .wr_cell (dw_cell),
    .wr_word (dw_word),
    .wr_data (dw_data),
    .wr_gnt  (dw_gnt),
    .rd_req  (dr_req),
    .rd_cell (dr_cell),
    .rd_word (dr_word),
    .rd_gnt  (dr_gnt),
    .rd_data (dr_data)
  );

  // SCHEDULER AND READOUT
  pktbuf_sched #(
    .QUEUES(QUEUES), .QW(QW), .PW(PW), .CWW(CWW), .NCW(NCW), .FAW(FIFO_AW), .DW(DW)
  ) u_sched (
    .clk        (ing_clk),
    .rst_n      (ing_rst_sync_n),
    .enable     (enable),
    .q_enable   (q_enable),
    .q_quantum  (q_quantum),
    .q_nonempty (q_nonempty),
    .q_head     (q_head),
    .q_len      (q_len),
    .rl_req     (rl_req),
    .rl_cell    (rl_cell),
    .rl_gnt     (rl_gnt),
    .rl_next    (rl_next),
    .deq_req    (deq_req),
    .deq_queue  (deq_queue),
    .deq_first  (deq_first),
    .deq_last   (deq_last),
    .deq_cells  (deq_cells),
    .deq_gnt    (deq_gnt),
    .dr_req     (dr_req),
    .dr_cell    (dr_cell),
    .dr_word    (dr_word),
    .dr_gnt     (dr_gnt),
    .dr_data    (dr_data),
    .fifo_down  (fifo_down),
    .fifo_space (fifo_space),
    .fifo_push  (fifo_push),
    .fifo_wdata (fifo_wdata),
    .deficit    (deficit)
  );

  // STATISTICS
  pktbuf_stats #(
    .QUEUES(QUEUES), .QW(QW)
  ) u_stats (
    .clk            (ing_clk),
    .stats_clk      (stats_gclk),
    .snap_clk       (snap_gclk),
    .rst_n          (ing_rst_sync_n),
    .ev_enq         (ev_enq),
    .ev_enq_queue   (pkt_queue),
    .ev_enq_len     (pkt_len),
    .ev_deq         (deq_gnt),
    .ev_deq_queue   (deq_queue),
    .ev_crc         (ev_crc),
    .ev_ovf         (ev_ovf),
    .ev_fmt         (ev_fmt),
    .stats_en       (stats_en),
    .snap_enq_pkts  (snap_enq_pkts),
    .snap_enq_bytes (snap_enq_bytes),
    .snap_deq_pkts  (snap_deq_pkts),
    .snap_crc_drops (snap_crc_drops),
    .snap_ovf_drops (snap_ovf_drops),
    .snap_fmt_drops (snap_fmt_drops)
  );

  // EGRESS CROSSING
  pktbuf_afifo #(
    .WIDTH(36), .AW(FIFO_AW)
  ) u_fifo (
    .wr_clk   (ing_clk),
    .wr_rst_n (ing_rst_sync_n),
    .wr_clear (fifo_down),
    .wr_push  (fifo_push),
    .wr_first (fifo_wdata[35]),
    .wr_data  (fifo_wdata),
    .wr_space (fifo_space),
    .rd_clk   (egr_gclk),
    .rd_rst_n (egr_rst_sync_n),
    .rd_pop   (fifo_pop),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_rdata)
  );

  // EGRESS FRAMING
  pktbuf_egress u_egress (
    .clk        (egr_gclk),
    .rst_n      (egr_rst_sync_n),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_rdata),
    .fifo_pop   (fifo_pop),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_sop    (egr_sop),
    .egr_eop    (egr_eop),
    .egr_data   (egr_data),
    .egr_bytes  (egr_bytes)
  );

