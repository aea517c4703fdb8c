// Line port, header window assembly and record slot accounting.
module hdrparse_ingress #(
  parameter int WINDOW_BYTES = 64,
  parameter int LEN_W        = 7,
  parameter int RECORD_AW    = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,          // line datapath clear

  input  logic                      line_valid,
  output logic                      line_ready,
  input  logic                      line_sop,
  input  logic                      line_eop,
  input  logic [63:0]               line_data,
  input  logic [7:0]                line_keep,

  input  logic                      rule_wait,      // register access waits for the rule SRAM
  input  logic [9:0]                fifo_used,
  input  logic [RECORD_AW:0]        records_freed,  // record read pointer seen on this side

  // delay FIFO write
  output logic                      fifo_write,
  output logic [67:0]               fifo_entry,

  // completed window
  output logic                      window_done,
  output logic [WINDOW_BYTES*8-1:0] window,
  output logic [LEN_W-1:0]          window_len,
  output logic                      window_long,
  output logic                      window_frame
);

  localparam int BEATS   = WINDOW_BYTES / 8;
  localparam int INDEX_W = $clog2(BEATS + 1);

  // INPUT REGISTER
  logic               in_valid;
  logic               in_sop;
  logic               in_eop;
  logic [63:0]        in_data;
  logic [2:0]         in_last;        // valid bytes minus one
  logic [INDEX_W-1:0] in_index;       // beat in packet, BEATS past the window

  logic               open;
  logic [INDEX_W-1:0] next_index;
  logic [RECORD_AW:0] started;
  logic               slot_free;
  logic               accept;
  logic [2:0]         keep_last;

  assign slot_free  = (started - records_freed) < (RECORD_AW+1)'(1 << RECORD_AW);
  assign line_ready = !clear && ({1'b0, fifo_used} + 11'(in_valid) < 11'd512) &&
                      (open || (slot_free && !rule_wait));
  assign accept     = line_valid && line_ready;

  always_comb begin
    keep_last = 3'd7;
    for (int k = 0; k < 8; k++) begin
      if (line_keep[k]) keep_last = 3'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      open       <= 1'b0;
      next_index <= '0;
      started    <= '0;
    end else if (clear) begin
      in_valid   <= 1'b0;
      open       <= 1'b0;
      next_index <= '0;
      started    <= '0;
    end else begin
      in_valid <= accept;
      if (accept) begin
        open <= !line_eop;
        if (line_eop) next_index <= '0;
        else if (!open) next_index <= INDEX_W'(1);
        else if (next_index != INDEX_W'(BEATS)) next_index <= next_index + INDEX_W'(1);
        if (!open) started <= started + (RECORD_AW+1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_sop   <= line_sop;
      in_eop   <= line_eop;
      in_data  <= line_data;
      in_last  <= line_eop ? keep_last : 3'd7;
      in_index <= open ? next_index : '0;
    end
  end

  // DELAY FIFO WRITE
  assign fifo_write = in_valid;
  assign fifo_entry = {in_last, in_eop, in_data};

  // WINDOW
  logic in_window;
  logic frame_seen;
  logic frame_now;
  logic done_now;

  assign in_window = in_valid && (in_index != INDEX_W'(BEATS));
  assign frame_now = (in_index == '0) ? !in_sop : (frame_seen || in_sop);
  assign done_now  = in_window && (in_eop || in_index == INDEX_W'(BEATS - 1));

  // The last beat clears its invalid bytes and every later beat slot, so window
  // bytes past the end of the packet read as zero.
  logic [63:0] last_mask;

  always_comb begin
    for (int k = 0; k < 8; k++) last_mask[8*k +: 8] = (k <= int'(in_last)) ? 8'hFF : 8'h00;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BEATS; slot++) begin
      if (in_window && int'(in_index) == slot) begin
        window[64*slot +: 64] <= in_eop ? (in_data & last_mask) : in_data;
      end else if (in_window && in_eop && int'(in_index) < slot) begin
        window[64*slot +: 64] <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen   <= 1'b0;
      window_done  <= 1'b0;
      window_len   <= '0;
      window_long  <= 1'b0;
      window_frame <= 1'b0;
    end else if (clear) begin
      frame_seen   <= 1'b0;
      window_done  <= 1'b0;
      window_len   <= '0;
      window_long  <= 1'b0;
      window_frame <= 1'b0;
    end else begin
      window_done <= done_now;
      if (in_window) frame_seen <= frame_now;
      if (done_now) begin
        window_len   <= in_eop ? LEN_W'(32'({in_index, 3'b000}) + 32'(in_last) + 32'd1)
                               : LEN_W'(WINDOW_BYTES);
        window_long  <= !in_eop;
        window_frame <= frame_now;
      end
    end
  end

endmodule
