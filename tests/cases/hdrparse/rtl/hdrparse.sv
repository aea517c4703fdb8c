// Packet header parser with flow lookup, delay FIFO and metadata port.
module hdrparse #(
  parameter int WINDOW_BYTES   = 64,
  parameter int TCAM_ENTRIES   = 8,
  parameter int BEAT_FIFO_AW   = 3,
  parameter int RECORD_FIFO_AW = 2
) (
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

  localparam int LEN_W      = $clog2(WINDOW_BYTES + 1);
  localparam int VIEW_BYTES = WINDOW_BYTES - 14;

  // CLOCKS
  logic half_qn;
  logic half_clk;
  logic meta_full;
  logic line_leg_n;
  logic half_leg_n;
  logic meta_clk;
  logic line_reset_n;

  hdrparse_rst_sync u_line_rst_sync (.clk(line_clk), .arst_n(line_rst_n), .rst_n(line_reset_n));

  // The divider is reset with the line domain, so meta_phase knows its phase
  DFFASRHQNx1_ASAP7_75t_R u_half_ff        (.QN(half_qn), .D(half_qn), .CLK(line_clk),
                                            .RESETN(line_reset_n), .SETN(1'b1));
  INVx2_ASAP7_75t_R       u_half_inv       (.Y(half_clk), .A(half_qn));
  INVx1_ASAP7_75t_R       u_meta_sel_inv   (.Y(meta_full), .A(meta_half));
  NAND2xp5_ASAP7_75t_R    u_meta_nand_line (.Y(line_leg_n), .A(line_clk), .B(meta_full));
  NAND2xp5_ASAP7_75t_R    u_meta_nand_half (.Y(half_leg_n), .A(half_clk), .B(meta_half));
  NAND2x1_ASAP7_75t_R     u_meta_clkmux    (.Y(meta_clk), .A(line_leg_n), .B(half_leg_n));

  // High before each rising edge of meta_clk, so always in full_rate
  always_ff @(posedge line_clk or negedge line_reset_n) begin
    if (!line_reset_n) meta_phase <= 1'b1;
    else               meta_phase <= ~(meta_half & half_qn);
  end

  // RESETS
  logic meta_reset_n;
  logic csr_reset_n;
  logic path_clear;     // metadata reset seen on the line clock
  logic handshake_clear;

  hdrparse_rst_sync u_meta_rst_sync (.clk(meta_clk), .arst_n(meta_rst_n & line_rst_n), .rst_n(meta_reset_n));
  hdrparse_rst_sync u_csr_rst_sync  (.clk(csr_clk),  .arst_n(csr_rst_n & line_rst_n),  .rst_n(csr_reset_n));

  hdrparse_sync #(.RESET_VAL(1'b1)) u_meta_down_sync (
    .clk   (line_clk),
    .rst_n (line_reset_n),
    .d     (~meta_rst_n),
    .q     (path_clear)
  );

  hdrparse_sync #(.RESET_VAL(1'b1)) u_csr_down_sync (
    .clk   (line_clk),
    .rst_n (line_reset_n),
    .d     (~csr_rst_n),
    .q     (handshake_clear)
  );

  // REGISTER BUS
  logic        request_toggle;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        answer_toggle;
  logic [31:0] read_data;

  hdrparse_csr u_csr (
    .clk            (csr_clk),
    .rst_n          (csr_reset_n),
    .csr_sel        (csr_sel),
    .csr_enable     (csr_enable),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ready      (csr_ready),
    .csr_rdata      (csr_rdata),
    .request_toggle (request_toggle),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .answer_toggle  (answer_toggle),
    .read_data      (read_data)
  );

  // LINE DOMAIN NETS
  logic                          snap_take;
  logic                          snap_clk;
  logic [3:0]                    default_class;
  logic [3:0]                    error_class;

  logic                          rule_request;
  logic                          rule_write;
  logic [6:0]                    rule_index;
  logic [119:0]                  rule_key;
  logic [3:0]                    rule_class;
  logic                          rule_valid;
  logic                          rule_done;
  logic [119:0]                  rule_read_key;
  logic [3:0]                    rule_read_class;
  logic                          rule_read_valid;

  logic                          tcam_write;
  logic [3:0]                    tcam_entry;
  logic [119:0]                  tcam_value;
  logic [119:0]                  tcam_mask;
  logic [3:0]                    tcam_class;
  logic                          tcam_valid;
  logic [TCAM_ENTRIES-1:0]       tcam_match;
  logic [TCAM_ENTRIES-1:0][3:0]  tcam_entry_class;
  logic [TCAM_ENTRIES-1:0]       tcam_entry_valid;
  logic [119:0]                  flow_key;

  logic [9:0]                    fifo_used;
  logic                          fifo_write;
  logic [67:0]                   fifo_entry;
  logic [BEAT_FIFO_AW:0]         beats_freed;
  logic                          beat_push;
  logic [67:0]                   beat_push_entry;
  logic [RECORD_FIFO_AW:0]       records_freed;

  logic                          record_push;
  logic [159:0]                  record;
  logic [15:0][31:0]             snap_class;
  logic [8:0][31:0]              snap_error;

  // CONFIGURATION
  hdrparse_regs #(
    .WINDOW_BYTES(WINDOW_BYTES), .TCAM_ENTRIES(TCAM_ENTRIES)
  ) u_regs (
    .clk             (line_clk),
    .rst_n           (line_reset_n),
    .clear           (handshake_clear),
    .request_toggle  (request_toggle),
    .hold_write      (hold_write),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .answer_toggle   (answer_toggle),
    .read_data       (read_data),
    .snap_take       (snap_take),
    .default_class   (default_class),
    .error_class     (error_class),
    .rule_request    (rule_request),
    .rule_write      (rule_write),
    .rule_index      (rule_index),
    .rule_key        (rule_key),
    .rule_class      (rule_class),
    .rule_valid      (rule_valid),
    .rule_done       (rule_done),
    .rule_read_key   (rule_read_key),
    .rule_read_class (rule_read_class),
    .rule_read_valid (rule_read_valid),
    .tcam_write      (tcam_write),
    .tcam_entry      (tcam_entry),
    .tcam_value      (tcam_value),
    .tcam_mask       (tcam_mask),
    .tcam_class      (tcam_class),
    .tcam_valid      (tcam_valid),
    .tcam_valid_bits (tcam_entry_valid),
    .path_up         (~path_clear),
    .fifo_used       (fifo_used),
    .snap_class      (snap_class),
    .snap_error      (snap_error)
  );

  // INGRESS AND WINDOW
  logic                      window_done;
  logic [WINDOW_BYTES*8-1:0] window;
  logic [LEN_W-1:0]          window_len;
  logic                      window_long;
  logic                      window_frame;

  hdrparse_ingress #(
    .WINDOW_BYTES(WINDOW_BYTES), .LEN_W(LEN_W), .RECORD_AW(RECORD_FIFO_AW)
  ) u_ingress (
    .clk           (line_clk),
    .rst_n         (line_reset_n),
    .clear         (path_clear),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_sop      (line_sop),
    .line_eop      (line_eop),
    .line_data     (line_data),
    .line_keep     (line_keep),
    .rule_wait     (rule_request),
    .fifo_used     (fifo_used),
    .records_freed (records_freed),
    .fifo_write    (fifo_write),
    .fifo_entry    (fifo_entry),
    .window_done   (window_done),
    .window        (window),
    .window_len    (window_len),
    .window_long   (window_long),
    .window_frame  (window_frame)
  );

  // DELAY FIFO
  hdrparse_delay #(
    .BEAT_AW(BEAT_FIFO_AW)
  ) u_delay (
    .clk         (line_clk),
    .rst_n       (line_reset_n),
    .clear       (path_clear),
    .write       (fifo_write),
    .write_entry (fifo_entry),
    .used        (fifo_used),
    .beat_freed  (beats_freed),
    .beat_push   (beat_push),
    .beat_entry  (beat_push_entry)
  );

  // ETHERNET
  logic                    l3_valid;
  logic [VIEW_BYTES*8-1:0] l3_view;
  logic [LEN_W-1:0]        l3_offset;
  logic [LEN_W-1:0]        l3_len;
  logic                    l3_long;
  logic                    l3_frame;
  logic                    l3_stop;
  logic                    l3_trunc;
  logic                    l3_depth;
  logic                    l3_tags;
  logic [1:0]              l3_vlans;
  logic [15:0]             l3_outer_tci;
  logic [1:0]              l3_type;

  hdrparse_l2 #(
    .WINDOW_BYTES(WINDOW_BYTES), .LEN_W(LEN_W), .VIEW_BYTES(VIEW_BYTES)
  ) u_l2 (
    .clk          (line_clk),
    .rst_n        (line_reset_n),
    .clear        (path_clear),
    .window_done  (window_done),
    .window       (window),
    .window_len   (window_len),
    .window_long  (window_long),
    .window_frame (window_frame),
    .l3_valid     (l3_valid),
    .l3_view      (l3_view),
    .l3_offset    (l3_offset),
    .l3_len       (l3_len),
    .l3_long      (l3_long),
    .l3_frame     (l3_frame),
    .l3_stop      (l3_stop),
    .l3_trunc     (l3_trunc),
    .l3_depth     (l3_depth),
    .l3_tags      (l3_tags),
    .l3_vlans     (l3_vlans),
    .l3_outer_tci (l3_outer_tci),
    .l3_type      (l3_type)
  );

  // IP AND TRANSPORT
  logic             p_valid;
  logic [8:0]       p_errors;
  logic [LEN_W-1:0] p_len;
  logic             p_long;
  logic [1:0]       p_vlans;
  logic [15:0]      p_outer_tci;
  logic [1:0]       p_l3_type;
  logic             p_fragment;
  logic             p_extension;
  logic [5:0]       p_dscp;
  logic [7:0]       p_protocol;
  logic [7:0]       p_ttl;
  logic [2:0]       p_l4_type;
  logic [31:0]      p_source;
  logic [31:0]      p_dest;
  logic [15:0]      p_source_port;
  logic [15:0]      p_dest_port;
  logic [7:0]       p_l4_offset;

  hdrparse_l3 #(
    .LEN_W(LEN_W), .VIEW_BYTES(VIEW_BYTES)
  ) u_l3 (
    .clk             (line_clk),
    .rst_n           (line_reset_n),
    .clear           (path_clear),
    .in_valid        (l3_valid),
    .in_view         (l3_view),
    .in_offset       (l3_offset),
    .in_len          (l3_len),
    .in_long         (l3_long),
    .in_frame        (l3_frame),
    .in_stop         (l3_stop),
    .in_trunc        (l3_trunc),
    .in_depth        (l3_depth),
    .in_tags         (l3_tags),
    .in_vlans        (l3_vlans),
    .in_outer_tci    (l3_outer_tci),
    .in_type         (l3_type),
    .out_valid       (p_valid),
    .out_errors      (p_errors),
    .out_len         (p_len),
    .out_long        (p_long),
    .out_vlans       (p_vlans),
    .out_outer_tci   (p_outer_tci),
    .out_l3_type     (p_l3_type),
    .out_fragment    (p_fragment),
    .out_extension   (p_extension),
    .out_dscp        (p_dscp),
    .out_protocol    (p_protocol),
    .out_ttl         (p_ttl),
    .out_l4_type     (p_l4_type),
    .out_source      (p_source),
    .out_dest        (p_dest),
    .out_source_port (p_source_port),
    .out_dest_port   (p_dest_port),
    .out_l4_offset   (p_l4_offset)
  );

  // TERNARY TABLE
  hdrparse_tcam #(
    .ENTRIES(TCAM_ENTRIES)
  ) u_tcam (
    .clk         (line_clk),
    .rst_n       (line_reset_n),
    .write       (tcam_write),
    .write_entry (tcam_entry),
    .write_value (tcam_value),
    .write_mask  (tcam_mask),
    .write_class (tcam_class),
    .write_valid (tcam_valid),
    .key         (flow_key),
    .match       (tcam_match),
    .entry_class (tcam_entry_class),
    .entry_valid (tcam_entry_valid)
  );

  // LOOKUP AND RECORD
  hdrparse_lookup #(
    .TCAM_ENTRIES(TCAM_ENTRIES), .LEN_W(LEN_W)
  ) u_lookup (
    .clk             (line_clk),
    .rst_n           (line_reset_n),
    .clear           (path_clear),
    .in_valid        (p_valid),
    .in_errors       (p_errors),
    .in_len          (p_len),
    .in_long         (p_long),
    .in_vlans        (p_vlans),
    .in_outer_tci    (p_outer_tci),
    .in_l3_type      (p_l3_type),
    .in_fragment     (p_fragment),
    .in_extension    (p_extension),
    .in_dscp         (p_dscp),
    .in_protocol     (p_protocol),
    .in_ttl          (p_ttl),
    .in_l4_type      (p_l4_type),
    .in_source       (p_source),
    .in_dest         (p_dest),
    .in_source_port  (p_source_port),
    .in_dest_port    (p_dest_port),
    .in_l4_offset    (p_l4_offset),
    .key             (flow_key),
    .tcam_match      (tcam_match),
    .tcam_class      (tcam_entry_class),
    .default_class   (default_class),
    .error_class     (error_class),
    .rule_request    (rule_request),
    .rule_write      (rule_write),
    .rule_index      (rule_index),
    .rule_key        (rule_key),
    .rule_class      (rule_class),
    .rule_valid      (rule_valid),
    .rule_done       (rule_done),
    .rule_read_key   (rule_read_key),
    .rule_read_class (rule_read_class),
    .rule_read_valid (rule_read_valid),
    .record_push     (record_push),
    .record          (record)
  );

  // COUNTERS
  ICGx1_ASAP7_75t_R u_icg_snapshot (.GCLK(snap_clk), .ENA(snap_take), .SE(1'b0), .CLK(line_clk));

  hdrparse_counters u_counters (
    .clk           (line_clk),
    .snap_clk      (snap_clk),
    .rst_n         (line_reset_n),
    .record_push   (record_push),
    .record_class  (record[35:32]),
    .record_errors (record[72:64]),
    .snap_class    (snap_class),
    .snap_error    (snap_error)
  );

  // CROSSINGS TO THE METADATA CLOCK
  logic         beat_valid;
  logic [67:0]  beat_head;
  logic         beat_pop;
  logic         record_valid;
  logic [159:0] record_head;
  logic         record_pop;

  hdrparse_cdc_fifo #(
    .WIDTH(68), .AW(BEAT_FIFO_AW)
  ) u_beat_fifo (
    .write_clk   (line_clk),
    .write_rst_n (line_reset_n),
    .write_clear (path_clear),
    .push        (beat_push),
    .push_data   (beat_push_entry),
    .read_seen   (beats_freed),
    .read_clk    (meta_clk),
    .read_rst_n  (meta_reset_n),
    .pop         (beat_pop),
    .head_valid  (beat_valid),
    .head_data   (beat_head)
  );

  // Record slots are reserved by the ingress, so the record FIFO never runs full.
  hdrparse_cdc_fifo #(
    .WIDTH(160), .AW(RECORD_FIFO_AW)
  ) u_record_fifo (
    .write_clk   (line_clk),
    .write_rst_n (line_reset_n),
    .write_clear (path_clear),
    .push        (record_push),
    .push_data   (record),
    .read_seen   (records_freed),
    .read_clk    (meta_clk),
    .read_rst_n  (meta_reset_n),
    .pop         (record_pop),
    .head_valid  (record_valid),
    .head_data   (record_head)
  );

  // METADATA PORT
  hdrparse_output u_output (
    .clk          (meta_clk),
    .rst_n        (meta_reset_n),
    .beat_valid   (beat_valid),
    .beat_entry   (beat_head),
    .beat_pop     (beat_pop),
    .record_valid (record_valid),
    .record_head  (record_head),
    .record_pop   (record_pop),
    .meta_valid   (meta_valid),
    .meta_ready   (meta_ready),
    .meta_sop     (meta_sop),
    .meta_eop     (meta_eop),
    .meta_data    (meta_data),
    .meta_keep    (meta_keep),
    .meta_record  (meta_record)
  );

endmodule
