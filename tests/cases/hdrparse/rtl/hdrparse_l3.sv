// IPv4 and IPv6 parse with the header checksum, then the transport ports.
module hdrparse_l3 #(
  parameter int LEN_W      = 7,
  parameter int VIEW_BYTES = 50
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,

  input  logic                    in_valid,
  input  logic [VIEW_BYTES*8-1:0] in_view,
  input  logic [LEN_W-1:0]        in_offset,
  input  logic [LEN_W-1:0]        in_len,
  input  logic                    in_long,
  input  logic                    in_frame,
  input  logic                    in_stop,
  input  logic                    in_trunc,
  input  logic                    in_depth,
  input  logic                    in_tags,
  input  logic [1:0]              in_vlans,
  input  logic [15:0]             in_outer_tci,
  input  logic [1:0]              in_type,

  output logic                    out_valid,
  output logic [8:0]              out_errors,
  output logic [LEN_W-1:0]        out_len,
  output logic                    out_long,
  output logic [1:0]              out_vlans,
  output logic [15:0]             out_outer_tci,
  output logic [1:0]              out_l3_type,
  output logic                    out_fragment,
  output logic                    out_extension,
  output logic [5:0]              out_dscp,
  output logic [7:0]              out_protocol,
  output logic [7:0]              out_ttl,
  output logic [2:0]              out_l4_type,
  output logic [31:0]             out_source,
  output logic [31:0]             out_dest,
  output logic [15:0]             out_source_port,
  output logic [15:0]             out_dest_port,
  output logic [7:0]              out_l4_offset
);

  localparam int VIEW_SW   = $clog2(VIEW_BYTES);
  localparam int SUM_WORDS = (VIEW_BYTES / 2 < 30) ? VIEW_BYTES / 2 : 30;
  localparam int REACH_W   = 13;            // L4 offset within the view, up to 40 + 2048 + 4

  localparam logic [2:0] L4_NONE  = 3'd0;
  localparam logic [2:0] L4_TCP   = 3'd1;
  localparam logic [2:0] L4_UDP   = 3'd2;
  localparam logic [2:0] L4_ICMP  = 3'd3;
  localparam logic [2:0] L4_OTHER = 3'd4;

  // Error flag bits
  localparam int E_FRAME     = 0;
  localparam int E_TRUNC     = 1;
  localparam int E_DEPTH     = 2;
  localparam int E_TAGS      = 3;
  localparam int E_VERSION   = 4;
  localparam int E_IHL       = 5;
  localparam int E_EXTENSION = 6;
  localparam int E_LENGTH    = 7;
  localparam int E_CHECKSUM  = 8;

  function automatic logic [7:0] byte_at(input logic [VIEW_BYTES*8-1:0] view, input int index);
    return view[8*index +: 8];
  endfunction

  function automatic logic [15:0] word_at(input logic [VIEW_BYTES*8-1:0] view, input int index);
    return {view[8*index +: 8], view[8*(index+1) +: 8]};
  endfunction

  function automatic logic [31:0] long_at(input logic [VIEW_BYTES*8-1:0] view, input int index);
    return {word_at(view, index), word_at(view, index + 2)};
  endfunction

  function automatic logic is_extension(input logic [7:0] value);
    return (value == 8'd0) || (value == 8'd43) || (value == 8'd44) || (value == 8'd60);
  endfunction

  // Bytes of the view that lie in the packet
  logic [REACH_W-1:0] remain;

  assign remain = REACH_W'(in_len - in_offset);

  // IPV4
  logic [3:0]         version;
  logic [3:0]         ihl;
  logic [REACH_W-1:0] v4_header;
  logic [15:0]        v4_total;
  logic               v4_stop_short;
  logic               v4_stop_version;
  logic               v4_stop_ihl;
  logic               v4_length;
  logic               v4_fragment;
  logic               v4_later;
  logic [20:0]        sum;
  logic [16:0]        sum_fold;
  logic [15:0]        sum_final;
  logic               v4_checksum;

  assign version   = in_view[7:4];
  assign ihl       = in_view[3:0];
  assign v4_header = REACH_W'({ihl, 2'b00});
  assign v4_total  = word_at(in_view, 2);

  assign v4_stop_short   = (remain < REACH_W'(20)) || (version == 4'd4 && ihl >= 4'd5 && remain < v4_header);
  assign v4_stop_version = !(remain < REACH_W'(20)) && version != 4'd4;
  assign v4_stop_ihl     = !(remain < REACH_W'(20)) && version == 4'd4 && ihl < 4'd5;

  assign v4_length   = (17'(v4_total) < 17'(v4_header)) ||
                       (!in_long && 17'(v4_total) > 17'(remain));
  assign v4_fragment = in_view[8*6+5] || (word_at(in_view, 6) & 16'h1FFF) != 16'h0000;
  assign v4_later    = (word_at(in_view, 6) & 16'h1FFF) != 16'h0000;

  // The header words are summed as a tree of five levels. A running sum over 30 words became a
  // chain of about 60 full adders, 3.6 ns at the slow corner.
  logic [20:0] level [32];

  always_comb begin
    for (int i = 0; i < 32; i++)
      level[i] = (i < SUM_WORDS && i < 2 * int'(ihl)) ? 21'(word_at(in_view, 2*i)) : 21'd0;
    for (int i = 0; i < 16; i++) level[i] = level[2*i] + level[2*i+1];
    for (int i = 0; i < 8; i++)  level[i] = level[2*i] + level[2*i+1];
    for (int i = 0; i < 4; i++)  level[i] = level[2*i] + level[2*i+1];
    for (int i = 0; i < 2; i++)  level[i] = level[2*i] + level[2*i+1];
    sum = level[0] + level[1];
  end

  assign sum_fold    = 17'(sum[15:0]) + 17'(sum[20:16]);
  assign sum_final   = sum_fold[15:0] + 16'(sum_fold[16]);
  assign v4_checksum = (sum_final != 16'hFFFF);

  // IPV6
  logic [7:0]         next_header;
  logic               ext_generic;
  logic               ext_fragment;
  logic [7:0]         ext_next;
  logic [REACH_W-1:0] v6_reach;
  logic               v6_stop_short;
  logic               v6_stop_version;
  logic               v6_stop_extension;
  logic               v6_length;
  logic               v6_later;
  logic [31:0]        v6_source;
  logic [31:0]        v6_dest;

  assign next_header  = byte_at(in_view, 6);
  assign ext_generic  = (next_header == 8'd0) || (next_header == 8'd43) || (next_header == 8'd60);
  assign ext_fragment = (next_header == 8'd44);
  assign ext_next     = byte_at(in_view, 40);
  assign v6_reach     = ext_generic  ? REACH_W'(40) + REACH_W'({byte_at(in_view, 41), 3'b000}) + REACH_W'(8) :
                        ext_fragment ? REACH_W'(48) : REACH_W'(40);

  assign v6_stop_short     = (remain < REACH_W'(40)) ||
                             (version == 4'd6 && ext_generic  && remain < REACH_W'(42)) ||
                             (version == 4'd6 && ext_fragment && remain < REACH_W'(44));
  assign v6_stop_version   = !(remain < REACH_W'(40)) && version != 4'd6;
  assign v6_stop_extension = (ext_generic || ext_fragment) && is_extension(ext_next);
  assign v6_length         = !in_long && (17'd40 + 17'(word_at(in_view, 4)) > 17'(remain));
  assign v6_later          = ext_fragment && (word_at(in_view, 42) & 16'hFFF8) != 16'h0000;

  assign v6_source = long_at(in_view, 8)  ^ long_at(in_view, 12) ^ long_at(in_view, 16) ^ long_at(in_view, 20);
  assign v6_dest   = long_at(in_view, 24) ^ long_at(in_view, 28) ^ long_at(in_view, 32) ^ long_at(in_view, 36);

  // LAYER 3 RESULT
  logic               is_v4;
  logic               is_v6;
  logic               l3_short;
  logic               l3_version;
  logic               l3_ihl;
  logic               l3_extension;
  logic               l3_stop;
  logic [7:0]         protocol;
  logic               later;
  logic [REACH_W-1:0] reach;
  logic [2:0]         l4_type;

  assign is_v4 = !in_stop && in_type == 2'd1;
  assign is_v6 = !in_stop && in_type == 2'd2;

  assign l3_short     = (is_v4 && v4_stop_short) || (is_v6 && v6_stop_short);
  assign l3_version   = (is_v4 && v4_stop_version) || (is_v6 && v6_stop_version);
  assign l3_ihl       = is_v4 && v4_stop_ihl;
  assign l3_extension = is_v6 && !v6_stop_short && !v6_stop_version && v6_stop_extension;
  assign l3_stop      = l3_short || l3_version || l3_ihl || l3_extension;

  assign protocol = is_v4 ? byte_at(in_view, 9) :
                    (ext_generic || ext_fragment) ? ext_next : next_header;
  assign later    = is_v4 ? v4_later : v6_later;
  assign reach    = is_v4 ? v4_header : v6_reach;

  always_comb begin
    l4_type = L4_NONE;
    if ((is_v4 || is_v6) && !later) begin
      case (protocol)
        8'd6:    l4_type = L4_TCP;
        8'd17:   l4_type = L4_UDP;
        8'd1:    l4_type = is_v4 ? L4_ICMP : L4_OTHER;
        8'd58:   l4_type = is_v6 ? L4_ICMP : L4_OTHER;
        default: l4_type = L4_OTHER;
      endcase
    end
  end

  // TRANSPORT
  logic [REACH_W-1:0] l4_need;
  logic               l4_wanted;
  logic               l4_short;
  logic [31:0]        l4_bytes;
  logic [VIEW_SW-1:0] l4_shift;

  assign l4_wanted = (l4_type == L4_TCP) || (l4_type == L4_UDP) || (l4_type == L4_ICMP);
  assign l4_need   = (l4_type == L4_ICMP) ? REACH_W'(2) : REACH_W'(4);
  assign l4_short  = l4_wanted && (reach + l4_need > remain);
  assign l4_shift  = (reach < REACH_W'(VIEW_BYTES)) ? VIEW_SW'(reach) : '0;

  hdrparse_byteshift #(
    .IN_BYTES(VIEW_BYTES), .OUT_BYTES(4), .SHIFT_W(VIEW_SW)
  ) u_l4_shift (
    .in_bytes  (in_view),
    .shift     (l4_shift),
    .out_bytes (l4_bytes)
  );

  // STAGE REGISTER
  logic       l3_ok;
  logic       l4_ok;
  logic [8:0] errors;

  assign l3_ok     = (is_v4 || is_v6) && !l3_stop;
  assign l4_ok     = l3_ok && l4_wanted && !l4_short;

  always_comb begin
    errors              = '0;
    errors[E_FRAME]     = in_frame;
    errors[E_TRUNC]     = in_trunc || ((l3_short || (l3_ok && l4_short)) && !in_long);
    errors[E_DEPTH]     = in_depth || ((l3_short || (l3_ok && l4_short)) && in_long);
    errors[E_TAGS]      = in_tags;
    errors[E_VERSION]   = l3_version;
    errors[E_IHL]       = l3_ihl;
    errors[E_EXTENSION] = l3_extension;
    errors[E_LENGTH]    = l3_ok && (is_v4 ? v4_length : v6_length);
    errors[E_CHECKSUM]  = l3_ok && is_v4 && v4_checksum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_valid <= 1'b0;
    else if (clear) out_valid <= 1'b0;
    else out_valid <= in_valid;
  end

  // Data registers run free, the valid bit qualifies them
  always_ff @(posedge clk) begin
    out_errors      <= errors;
    out_len         <= in_len;
    out_long        <= in_long;
    out_vlans       <= in_vlans;
    out_outer_tci   <= in_outer_tci;
    out_l3_type     <= in_type;
    out_fragment    <= l3_ok && (is_v4 ? v4_fragment : ext_fragment);
    out_extension   <= l3_ok && is_v6 && (ext_generic || ext_fragment);
    out_dscp        <= !l3_ok ? 6'd0 :
                       is_v4  ? in_view[15:10] : {in_view[3:0], in_view[15:14]};
    out_protocol    <= l3_ok ? protocol : 8'd0;
    out_ttl         <= !l3_ok ? 8'd0 : is_v4 ? byte_at(in_view, 8) : byte_at(in_view, 7);
    out_l4_type     <= l3_ok ? l4_type : L4_NONE;
    out_source      <= !l3_ok ? 32'd0 : is_v4 ? long_at(in_view, 12) : v6_source;
    out_dest        <= !l3_ok ? 32'd0 : is_v4 ? long_at(in_view, 16) : v6_dest;
    out_source_port <= l4_ok ? {l4_bytes[7:0], l4_bytes[15:8]} : 16'd0;
    out_dest_port   <= (l4_ok && l4_type != L4_ICMP) ? {l4_bytes[23:16], l4_bytes[31:24]} : 16'd0;
    out_l4_offset   <= l4_ok ? 8'(REACH_W'(in_offset) + reach) : 8'd0;
  end

endmodule
