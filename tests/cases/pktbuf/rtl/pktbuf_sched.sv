// Deficit round robin scheduler and packet readout into the egress FIFO.
module pktbuf_sched #(
  parameter int QUEUES = 16,
  parameter int QW     = 4,
  parameter int PW     = 8,
  parameter int CWW    = 3,
  parameter int NCW    = 4,
  parameter int FAW    = 4,
  parameter int DW     = 13
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // configuration
  input  logic                          enable,
  input  logic [QUEUES-1:0]             q_enable,
  input  logic [QUEUES-1:0][11:0]       q_quantum,

  // queue state
  input  logic [QUEUES-1:0]             q_nonempty,
  input  logic [QUEUES-1:0][PW-1:0]     q_head,
  input  logic [QUEUES-1:0][7:0]        q_len,

  // next-cell lookup
  output logic                          rl_req,
  output logic [PW-1:0]                 rl_cell,
  input  logic                          rl_gnt,
  input  logic [PW-1:0]                 rl_next,

  // packet release
  output logic                          deq_req,
  output logic [QW-1:0]                 deq_queue,
  output logic [PW-1:0]                 deq_first,
  output logic [PW-1:0]                 deq_last,
  output logic [NCW-1:0]                deq_cells,
  input  logic                          deq_gnt,

  // data read, data one cycle after the grant
  output logic                          dr_req,
  output logic [PW-1:0]                 dr_cell,
  output logic [CWW-1:0]                dr_word,
  input  logic                          dr_gnt,
  input  logic [31:0]                   dr_data,

  // egress FIFO write side
  input  logic                          fifo_down,
  input  logic [FAW:0]                  fifo_space,
  output logic                          fifo_push,
  output logic [35:0]                   fifo_wdata,

  // status
  output logic [QUEUES-1:0][DW-1:0]     deficit
);

  localparam int CW = 1 << CWW;

  typedef enum logic [1:0] {S_PICK, S_VISIT, S_SEND, S_DEQ} state_t;

  state_t        state;
  logic [QW-1:0] rr;               // search start for the next visit
  logic [QW-1:0] cur;
  logic [QW-1:0] cur_plus;

  // ROUND ROBIN SEARCH
  logic [QUEUES-1:0] eligible;
  logic              found;
  logic [QW-1:0]     pick;

  assign eligible = q_nonempty & q_enable & {QUEUES{enable}};

  always_comb begin
    found = 1'b0;
    pick  = rr;
    for (int i = QUEUES - 1; i >= 0; i--) begin
      int idx;
      idx = int'(rr) + i;
      if (idx >= QUEUES) idx = idx - QUEUES;
      if (eligible[idx]) begin
        found = 1'b1;
        pick  = QW'(idx);
      end
    end
  end

  assign cur_plus = (int'(cur) == QUEUES - 1) ? '0 : cur + QW'(1);

  // VISIT DECISION
  logic [DW-1:0] cur_deficit;
  logic [8:0]    head_bytes;
  logic          head_fits;
  logic [DW:0]   credit_sum;

  assign cur_deficit = deficit[cur];
  assign head_bytes  = {1'b0, q_len[cur]} + 9'd1;
  assign head_fits   = (DW'(head_bytes) <= cur_deficit);
  assign credit_sum  = {1'b0, deficit[pick]} + (DW+1)'(q_quantum[pick]);

  // READOUT STATE
  logic [7:0]    rd_len;
  logic [PW-1:0] rd_first;
  logic [PW-1:0] rd_cur;
  logic [PW-1:0] rd_next;
  logic          next_ok;
  logic          rl_pend;
  logic [5:0]    rd_word;
  logic          push_q;
  logic [3:0]    push_meta;

  logic [5:0]    last_word;
  logic          more_cells;
  logic          is_last;
  logic          boundary;
  logic          space_ok;

  assign last_word  = rd_len[7:2];
  assign more_cells = (rd_word >> CWW) < (last_word >> CWW);
  assign is_last    = (rd_word == last_word);
  assign boundary   = (rd_word[CWW-1:0] == CWW'(CW - 1)) && !is_last;
  assign space_ok   = (fifo_space > {{FAW{1'b0}}, push_q});

  assign rl_req  = (state == S_SEND) && more_cells && !next_ok && !rl_pend;
  assign rl_cell = rd_cur;

  assign dr_req  = (state == S_SEND) && !fifo_down && space_ok && (!boundary || next_ok);
  assign dr_cell = rd_cur;
  assign dr_word = rd_word[CWW-1:0];

  assign deq_req   = (state == S_DEQ);
  assign deq_queue = cur;
  assign deq_first = rd_first;
  assign deq_last  = rd_cur;
  assign deq_cells = NCW'(last_word >> CWW) + NCW'(1);

  assign fifo_push  = push_q;
  assign fifo_wdata = {push_meta, dr_data};

  // STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= S_PICK;
      rr      <= '0;
      cur     <= '0;
      deficit <= '0;
      next_ok <= 1'b0;
      rl_pend <= 1'b0;
      push_q  <= 1'b0;
    end else begin
      push_q <= dr_gnt;
      if (rl_gnt) rl_pend <= 1'b1;
      if (rl_pend) begin
        rl_pend <= 1'b0;
        next_ok <= 1'b1;
      end

      case (state)
        S_PICK: begin
          if (found) begin
            cur   <= pick;
            state <= S_VISIT;
            deficit[pick] <= credit_sum[DW] ? {DW{1'b1}} : credit_sum[DW-1:0];
          end
        end

        S_VISIT: begin
          if (!q_nonempty[cur]) begin
            deficit[cur] <= '0;
            rr    <= cur_plus;
            state <= S_PICK;
          end else if (!(enable && q_enable[cur]) || !head_fits) begin
            rr    <= cur_plus;
            state <= S_PICK;
          end else if (!fifo_down) begin
            next_ok <= 1'b0;
            rl_pend <= 1'b0;
            state   <= S_SEND;
          end
        end

        S_SEND: begin
          if (fifo_down) begin
            state <= S_VISIT;
          end else if (dr_gnt) begin
            if (boundary) next_ok <= 1'b0;
            if (is_last) state <= S_DEQ;
          end
        end

        S_DEQ: begin
          if (deq_gnt) begin
            deficit[cur] <= cur_deficit - DW'({1'b0, rd_len} + 9'd1);
            state        <= S_VISIT;
          end
        end

        default: state <= S_PICK;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rl_pend) rd_next <= rl_next;
    if (state == S_VISIT) begin
      rd_len   <= q_len[cur];
      rd_first <= q_head[cur];
      rd_cur   <= q_head[cur];
      rd_word  <= '0;
    end
    if (state == S_SEND && dr_gnt) begin
      rd_word   <= rd_word + 6'd1;
      push_meta <= {rd_word == '0, is_last, rd_len[1:0]};
      if (boundary) rd_cur <= rd_next;
    end
  end

endmodule
