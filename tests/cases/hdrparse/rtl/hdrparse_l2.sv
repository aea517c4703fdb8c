// Ethernet and VLAN decode, then the shift of the window to the L3 header.
module hdrparse_l2 #(
  parameter int WINDOW_BYTES = 64,
  parameter int LEN_W        = 7,
  parameter int VIEW_BYTES   = 50
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,

  input  logic                      window_done,    // window complete, held for this cycle
  input  logic [WINDOW_BYTES*8-1:0] window,
  input  logic [LEN_W-1:0]          window_len,
  input  logic                      window_long,
  input  logic                      window_frame,

  output logic                      l3_valid,
  output logic [VIEW_BYTES*8-1:0]   l3_view,      // window from the L3 offset on
  output logic [LEN_W-1:0]          l3_offset,
  output logic [LEN_W-1:0]          l3_len,
  output logic                      l3_long,
  output logic                      l3_frame,
  output logic                      l3_stop,      // L2 stopping error
  output logic                      l3_trunc,
  output logic                      l3_depth,
  output logic                      l3_tags,
  output logic [1:0]                l3_vlans,
  output logic [15:0]               l3_outer_tci,
  output logic [1:0]                l3_type
);

  localparam int SHIFT_W = $clog2(WINDOW_BYTES);

  // TAGS
  function automatic logic [15:0] word_at(input logic [WINDOW_BYTES*8-1:0] bytes, input int offset);
    return {bytes[8*offset +: 8], bytes[8*(offset+1) +: 8]};
  endfunction

  function automatic logic is_tpid(input logic [15:0] value);
    return (value == 16'h8100) || (value == 16'h88A8);
  endfunction

  logic [15:0]      type0;
  logic [15:0]      type1;
  logic [15:0]      type2;
  logic             short;
  logic             tags_error;
  logic [1:0]       vlans;
  logic [15:0]      ethertype;
  logic [LEN_W-1:0] offset;

  assign type0 = word_at(window, 12);
  assign type1 = word_at(window, 16);
  assign type2 = word_at(window, 20);

  always_comb begin
    short      = 1'b0;
    tags_error = 1'b0;
    vlans      = 2'd0;
    ethertype  = type0;
    if (window_len < LEN_W'(14)) begin
      short = 1'b1;
    end else if (is_tpid(type0)) begin
      if (window_len < LEN_W'(18)) begin
        short = 1'b1;
      end else if (is_tpid(type1)) begin
        if (window_len < LEN_W'(22)) short = 1'b1;
        else if (is_tpid(type2)) tags_error = 1'b1;
        else begin
          vlans     = 2'd2;
          ethertype = type2;
        end
      end else begin
        vlans     = 2'd1;
        ethertype = type1;
      end
    end
  end

  assign offset = LEN_W'(14) + LEN_W'({vlans, 2'b00});

  // L3 VIEW
  logic [VIEW_BYTES*8-1:0] view;

  hdrparse_byteshift #(
    .IN_BYTES(WINDOW_BYTES), .OUT_BYTES(VIEW_BYTES), .SHIFT_W(SHIFT_W)
  ) u_l3_shift (
    .in_bytes  (window),
    .shift     (offset[SHIFT_W-1:0]),
    .out_bytes (view)
  );

  // STAGE REGISTER
  logic stop;

  assign stop = short || tags_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) l3_valid <= 1'b0;
    else if (clear) l3_valid <= 1'b0;
    else l3_valid <= window_done;
  end

  // The window register holds still for the cycle after it completes, because the
  // next packet's first beat is written one edge later, so it is decoded in place.
  // Data registers run free, the valid bit qualifies them.
  always_ff @(posedge clk) begin
    l3_view      <= view;
    l3_offset    <= offset;
    l3_len       <= window_len;
    l3_long      <= window_long;
    l3_frame     <= window_frame;
    l3_stop      <= stop;
    l3_trunc     <= short && !window_long;
    l3_depth     <= short && window_long;
    l3_tags      <= tags_error;
    l3_vlans     <= stop ? 2'd0 : vlans;
    l3_outer_tci <= (stop || vlans == 2'd0) ? 16'h0000 : word_at(window, 14);
    l3_type      <= stop                   ? 2'd0 :
                    (ethertype == 16'h0800) ? 2'd1 :
                    (ethertype == 16'h86DD) ? 2'd2 : 2'd0;
  end

endmodule
