// Configuration registers and the ingress side of the register bus handshake.
module pktbuf_regs #(
  parameter int QUEUES     = 16,
  parameter int QW         = 4,
  parameter int PW         = 8,
  parameter int DW         = 13,
  parameter int CLASS_BITS = 8
) (
  input  logic                          clk,
  input  logic                          cfg_clk,     // gated by cfg_we
  input  logic                          rst_n,       // ingress reset
  input  logic                          hs_clear,    // register bus reset, synchronized

  // handshake with the register bus domain
  input  logic                          hs_req,
  input  logic                          hs_we,
  input  logic [11:0]                   hs_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   hs_wdata,     // reserved bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          hs_ack,
  output logic [31:0]                   hs_rdata,

  // clock gate enables
  output logic                          cfg_we,
  output logic                          snap_take,

  // configuration
  output logic                          enable,
  output logic [QUEUES-1:0]             q_enable,
  output logic [QUEUES-1:0][11:0]       q_quantum,
  input  logic [CLASS_BITS-1:0]         cls_index,
  output logic [QW-1:0]                 cls_queue,

  // status
  input  logic [PW:0]                   free_cells,
  input  logic                          egress_up,
  input  logic [QUEUES-1:0][PW:0]       q_count,
  input  logic [QUEUES-1:0][DW-1:0]     deficit,
  input  logic [QUEUES-1:0][31:0]       snap_enq_pkts,
  input  logic [QUEUES-1:0][31:0]       snap_enq_bytes,
  input  logic [QUEUES-1:0][31:0]       snap_deq_pkts,
  input  logic [31:0]                   snap_crc_drops,
  input  logic [31:0]                   snap_ovf_drops,
  input  logic [31:0]                   snap_fmt_drops
);

  localparam int CLASSES = 1 << CLASS_BITS;
  localparam int CELLS   = 1 << PW;

  localparam logic [11:0] A_INFO   = 12'h000;
  localparam logic [11:0] A_CTRL   = 12'h001;
  localparam logic [11:0] A_STATUS = 12'h002;
  localparam logic [11:0] A_CRC    = 12'h004;
  localparam logic [11:0] A_OVF    = 12'h005;
  localparam logic [11:0] A_FMT    = 12'h006;

  // HANDSHAKE
  logic req_sync;
  logic op_busy;
  logic op_start;

  pktbuf_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_req),
    .q     (req_sync)
  );

  assign op_start = req_sync && !hs_ack && !op_busy && !hs_clear;

  // The clock gate enables change only at clk edges, so a write or a snapshot is done whole
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_ack    <= 1'b0;
      op_busy   <= 1'b0;
      cfg_we    <= 1'b0;
      snap_take <= 1'b0;
    end else if (hs_clear) begin
      hs_ack    <= 1'b0;
      op_busy   <= 1'b0;
      cfg_we    <= 1'b0;
      snap_take <= 1'b0;
    end else begin
      cfg_we    <= op_start && hs_we;
      snap_take <= op_start && hs_we && (hs_addr == A_CTRL) && hs_wdata[1];
      if (op_start) begin
        op_busy <= 1'b1;
      end else if (op_busy) begin
        op_busy <= 1'b0;
        hs_ack  <= 1'b1;
      end else if (!req_sync) begin
        hs_ack  <= 1'b0;
      end
    end
  end

  // ADDRESS DECODE
  logic          sel_queue;        // hs_addr[7:0] names an existing queue
  logic          sel_class;
  logic          sel_stat;
  logic [QW-1:0] addr_queue;
  logic [QW-1:0] stat_queue;

  assign addr_queue = QW'(hs_addr[7:0]);
  assign stat_queue = QW'(hs_addr[9:2]);
  assign sel_queue  = (int'(hs_addr[7:0]) < QUEUES);
  assign sel_class  = (int'(hs_addr[9:0]) < CLASSES);
  assign sel_stat   = (int'(hs_addr[9:2]) < QUEUES);

  // CONFIGURATION REGISTERS
  logic [CLASSES-1:0][QW-1:0] class_table;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 1'b1;
      q_enable  <= '1;
      for (int q = 0; q < QUEUES; q++) q_quantum[q] <= 12'h100;
      for (int c = 0; c < CLASSES; c++) class_table[c] <= QW'(c % QUEUES);
    end else if (cfg_we) begin
      if (hs_addr == A_CTRL) enable <= hs_wdata[0];
      if (hs_addr[11:8] == 4'h1 && sel_queue) begin
        q_quantum[addr_queue] <= hs_wdata[11:0];
        q_enable[addr_queue]  <= hs_wdata[16];
      end
      if (hs_addr[11:10] == 2'b01 && sel_class && (int'(hs_wdata[QW-1:0]) < QUEUES)) begin
        class_table[hs_addr[CLASS_BITS-1:0]] <= hs_wdata[QW-1:0];
      end
    end
  end

  assign cls_queue = class_table[cls_index];

  // READ MUX
  logic [31:0] rd_mux;

  always_comb begin
    rd_mux = '0;
    case (hs_addr[11:8])
      4'h0: begin
        case (hs_addr)
          A_INFO:   rd_mux = {4'(CLASS_BITS), 11'(CELLS), 1'b0, 16'(QUEUES)};
          A_CTRL:   rd_mux = {31'd0, enable};
          A_STATUS: rd_mux = {15'd0, egress_up, 16'(free_cells)};
          A_CRC:    rd_mux = snap_crc_drops;
          A_OVF:    rd_mux = snap_ovf_drops;
          A_FMT:    rd_mux = snap_fmt_drops;
          default:  rd_mux = '0;
        endcase
      end
      4'h1: if (sel_queue) rd_mux = {15'd0, q_enable[addr_queue], 4'd0, q_quantum[addr_queue]};
      4'h2: if (sel_queue) rd_mux = {3'd0, 13'(deficit[addr_queue]), 16'(q_count[addr_queue])};
      4'h4, 4'h5, 4'h6, 4'h7: if (sel_class) rd_mux = 32'(class_table[hs_addr[CLASS_BITS-1:0]]);
      4'h8, 4'h9, 4'hA, 4'hB: begin
        if (sel_stat) begin
          case (hs_addr[1:0])
            2'd0:    rd_mux = snap_enq_pkts[stat_queue];
            2'd1:    rd_mux = snap_enq_bytes[stat_queue];
            2'd2:    rd_mux = snap_deq_pkts[stat_queue];
            default: rd_mux = '0;
          endcase
        end
      end
      default: rd_mux = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (op_start) hs_rdata <= hs_we ? '0 : rd_mux;
  end

endmodule
