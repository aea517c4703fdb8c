// Buffer manager with the link memory, the free list and the per-queue packet lists.
module pktbuf_bufmgr #(
  parameter int QUEUES     = 16,
  parameter int QW         = 4,
  parameter int PW         = 8,
  parameter int NCW        = 4,
  parameter int LINK_BANKS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // spare cell for ingress
  input  logic                         alloc_req,
  output logic                         alloc_gnt,
  output logic [PW-1:0]                alloc_cell,
  output logic                         free_none,

  // ingress chain link
  input  logic                         lw_req,
  input  logic [PW-1:0]                lw_cell,
  input  logic [PW-1:0]                lw_next,
  output logic                         lw_gnt,

  // ingress packet end
  input  logic                         commit_req,
  output logic                         commit_gnt,
  input  logic                         drop_req,
  output logic                         drop_gnt,
  input  logic [QW-1:0]                pkt_queue,
  input  logic [PW-1:0]                pkt_first,
  input  logic [PW-1:0]                pkt_last,
  input  logic [7:0]                   pkt_len,
  input  logic [NCW-1:0]               pkt_cells,

  // readout next-cell lookup, data one cycle after the grant
  input  logic                         rl_req,
  input  logic [PW-1:0]                rl_cell,
  output logic                         rl_gnt,
  output logic [PW-1:0]                rl_next,

  // readout packet release
  input  logic                         deq_req,
  input  logic [QW-1:0]                deq_queue,
  input  logic [PW-1:0]                deq_first,
  input  logic [PW-1:0]                deq_last,
  input  logic [NCW-1:0]               deq_cells,
  output logic                         deq_gnt,

  // queue state
  output logic [QUEUES-1:0]            q_nonempty,
  output logic [QUEUES-1:0][PW-1:0]    q_head,
  output logic [QUEUES-1:0][7:0]       q_len,
  output logic [QUEUES-1:0][PW:0]      q_count,
  output logic [PW:0]                  free_count
);

  localparam int CELLS = 1 << PW;
  localparam int LBW   = (LINK_BANKS > 1) ? $clog2(LINK_BANKS) : 1;

  // LINK MEMORY
  // Entry: [PW-1:0] next cell, [PW+7:PW] length field of the packet starting at next.
  logic          lk_ce;
  logic          lk_we;
  logic [PW-1:0] lk_cell;
  logic [PW-1:0] lk_wnext;
  logic [7:0]    lk_wlen;
  logic [20:0]   lk_wdata;
  // Link entry bits above the length field are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]   lk_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LBW-1:0] rd_bank_q;
  logic [LINK_BANKS-1:0][20:0] bank_rdata;

  assign lk_wdata = 21'({lk_wlen, lk_wnext});

  for (genvar b = 0; b < LINK_BANKS; b++) begin : g_link
    logic sel;
    assign sel = (LINK_BANKS == 1) || ((int'(lk_cell) / 64) == b);
    fakeram7_64x21 u_sram (
      .rd_out  (bank_rdata[b]),
      .addr_in (lk_cell[5:0]),
      .we_in   (lk_we),
      .wd_in   (lk_wdata),
      .clk     (clk),
      .ce_in   (lk_ce & sel)
    );
  end

  always_ff @(posedge clk) begin
    if (lk_ce && !lk_we) rd_bank_q <= LBW'(int'(lk_cell) / 64);
  end

  assign lk_rdata = bank_rdata[(LINK_BANKS == 1) ? 0 : rd_bank_q];
  assign rl_next  = lk_rdata[PW-1:0];

  // FREE LIST
  // Cells are first handed out in order from fresh_cell, later from the linked free list.
  logic [PW:0]   fresh_cell;
  logic [PW-1:0] fl_head;
  logic [PW-1:0] fl_tail;
  logic [PW:0]   fl_len;
  logic [PW-1:0] fl_next;
  logic          fl_next_ok;
  logic          pf_pend;
  logic          fresh_left;
  logic          alloc_ok;

  assign fresh_left = (fresh_cell != (PW+1)'(CELLS));
  assign alloc_ok   = fresh_left || (fl_len == (PW+1)'(1)) || ((fl_len > (PW+1)'(1)) && fl_next_ok);
  assign alloc_cell = fresh_left ? fresh_cell[PW-1:0] : fl_head;
  assign free_none  = (free_count == '0);

  // QUEUE STATE
  logic [QUEUES-1:0][PW-1:0] q_tail;

  for (genvar q = 0; q < QUEUES; q++) begin : g_nonempty
    assign q_nonempty[q] = (q_count[q] != '0);
  end

  // OPERATION SELECT
  // One operation per cycle keeps every list update atomic.
  typedef enum logic [3:0] {
    OP_NONE, OP_DEQ_B, OP_RL, OP_LW, OP_COMMIT, OP_DROP, OP_DEQ_A, OP_ALLOC, OP_PREFETCH
  } op_t;

  op_t            op;
  logic           deq_b;           // second step of a release, link read done
  logic           deq_single;
  logic           commit_empty;
  logic           append;
  logic [PW-1:0]  app_first;
  logic [PW-1:0]  app_last;
  logic [NCW-1:0] app_cells;

  assign deq_single   = (q_count[deq_queue] == (PW+1)'(1));
  assign commit_empty = ~q_nonempty[pkt_queue];

  always_comb begin
    if (deq_b)                                       op = OP_DEQ_B;
    else if (rl_req)                                 op = OP_RL;
    else if (lw_req)                                 op = OP_LW;
    else if (commit_req)                             op = OP_COMMIT;
    else if (drop_req)                               op = OP_DROP;
    else if (deq_req)                                op = OP_DEQ_A;
    else if (alloc_req && alloc_ok)                  op = OP_ALLOC;
    else if ((fl_len > (PW+1)'(1)) && !fl_next_ok && !pf_pend) op = OP_PREFETCH;
    else                                             op = OP_NONE;
  end

  assign rl_gnt     = (op == OP_RL);
  assign lw_gnt     = (op == OP_LW);
  assign commit_gnt = (op == OP_COMMIT);
  assign drop_gnt   = (op == OP_DROP);
  assign alloc_gnt  = (op == OP_ALLOC);
  assign deq_gnt    = (op == OP_DEQ_B) || ((op == OP_DEQ_A) && deq_single);

  // chain append to the free list
  always_comb begin
    append    = 1'b0;
    app_first = deq_first;
    app_last  = deq_last;
    app_cells = deq_cells;
    if (op == OP_DROP) begin
      append    = 1'b1;
      app_first = pkt_first;
      app_last  = pkt_last;
      app_cells = pkt_cells;
    end else if ((op == OP_DEQ_B) || ((op == OP_DEQ_A) && deq_single)) begin
      append = 1'b1;
    end
  end

  // link port
  always_comb begin
    lk_ce    = 1'b0;
    lk_we    = 1'b0;
    lk_cell  = fl_tail;
    lk_wnext = app_first;
    lk_wlen  = '0;
    case (op)
      OP_RL: begin
        lk_ce   = 1'b1;
        lk_cell = rl_cell;
      end
      OP_LW: begin
        lk_ce    = 1'b1;
        lk_we    = 1'b1;
        lk_cell  = lw_cell;
        lk_wnext = lw_next;
      end
      OP_COMMIT: begin
        lk_ce    = ~commit_empty;
        lk_we    = 1'b1;
        lk_cell  = q_tail[pkt_queue];
        lk_wnext = pkt_first;
        lk_wlen  = pkt_len;
      end
      OP_DEQ_A: begin
        if (!deq_single) begin
          lk_ce   = 1'b1;
          lk_cell = deq_last;
        end else begin
          lk_ce = (fl_len != '0);
          lk_we = 1'b1;
        end
      end
      OP_DROP, OP_DEQ_B: begin
        lk_ce = (fl_len != '0);
        lk_we = 1'b1;
      end
      OP_PREFETCH: begin
        lk_ce   = 1'b1;
        lk_cell = fl_head;
      end
      default: ;
    endcase
  end

  // STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_cell <= '0;
      fl_len     <= '0;
      fl_next_ok <= 1'b0;
      pf_pend    <= 1'b0;
      deq_b      <= 1'b0;
      free_count <= (PW+1)'(CELLS);
      q_count    <= '0;
    end else begin
      pf_pend <= (op == OP_PREFETCH);
      if (pf_pend) fl_next_ok <= 1'b1;
      deq_b <= (op == OP_DEQ_A) && !deq_single;

      if (op == OP_ALLOC) begin
        free_count <= free_count - (PW+1)'(1);
        if (fresh_left) begin
          fresh_cell <= fresh_cell + (PW+1)'(1);
        end else begin
          fl_len     <= fl_len - (PW+1)'(1);
          fl_next_ok <= 1'b0;
        end
      end

      if (append) begin
        free_count <= free_count + (PW+1)'(app_cells);
        fl_len     <= fl_len + (PW+1)'(app_cells);
        if (fl_len == '0) fl_next_ok <= 1'b0;
      end

      if (op == OP_COMMIT) q_count[pkt_queue] <= q_count[pkt_queue] + (PW+1)'(1);
      if (op == OP_DEQ_B || (op == OP_DEQ_A && deq_single)) begin
        q_count[deq_queue] <= q_count[deq_queue] - (PW+1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pf_pend) fl_next <= lk_rdata[PW-1:0];
    if (op == OP_ALLOC && !fresh_left) fl_head <= fl_next;
    if (append) begin
      fl_tail <= app_last;
      if (fl_len == '0) fl_head <= app_first;
    end
    if (op == OP_COMMIT) begin
      q_tail[pkt_queue] <= pkt_last;
      if (commit_empty) begin
        q_head[pkt_queue] <= pkt_first;
        q_len[pkt_queue]  <= pkt_len;
      end
    end
    if (op == OP_DEQ_B) begin
      q_head[deq_queue] <= lk_rdata[PW-1:0];
      q_len[deq_queue]  <= lk_rdata[PW+7:PW];
    end
  end

endmodule
