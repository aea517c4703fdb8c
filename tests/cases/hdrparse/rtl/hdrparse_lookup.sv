// Flow key, hash, rule table lookup in SRAM and the metadata record.
module hdrparse_lookup #(
  parameter int TCAM_ENTRIES = 8,
  parameter int LEN_W        = 7
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,         // line datapath clear

  // parse result
  input  logic                          in_valid,
  input  logic [8:0]                    in_errors,
  input  logic [LEN_W-1:0]              in_len,
  input  logic                          in_long,
  input  logic [1:0]                    in_vlans,
  input  logic [15:0]                   in_outer_tci,
  input  logic [1:0]                    in_l3_type,
  input  logic                          in_fragment,
  input  logic                          in_extension,
  input  logic [5:0]                    in_dscp,
  input  logic [7:0]                    in_protocol,
  input  logic [7:0]                    in_ttl,
  input  logic [2:0]                    in_l4_type,
  input  logic [31:0]                   in_source,
  input  logic [31:0]                   in_dest,
  input  logic [15:0]                   in_source_port,
  input  logic [15:0]                   in_dest_port,
  input  logic [7:0]                    in_l4_offset,

  // ternary table
  output logic [119:0]                  key,
  input  logic [TCAM_ENTRIES-1:0]       tcam_match,
  input  logic [TCAM_ENTRIES-1:0][3:0]  tcam_class,

  // configuration
  input  logic [3:0]                    default_class,
  input  logic [3:0]                    error_class,

  // rule access from the register bus
  input  logic                          rule_request,
  input  logic                          rule_write,
  input  logic [6:0]                    rule_index,
  input  logic [119:0]                  rule_key,
  input  logic [3:0]                    rule_class,
  input  logic                          rule_valid,
  output logic                          rule_done,
  output logic [119:0]                  rule_read_key,
  output logic [3:0]                    rule_read_class,
  output logic                          rule_read_valid,

  // record toward the crossing FIFO and the counters
  output logic                          record_push,
  output logic [159:0]                  record
);

  localparam int TW = (TCAM_ENTRIES > 1) ? $clog2(TCAM_ENTRIES) : 1;

  // KEY AND HASH
  logic [31:0] hash;

  assign key = {in_source, in_dest, in_source_port, in_dest_port, in_protocol,
                in_l3_type, 2'b00, in_outer_tci[11:0]};

  hdrparse_crc32c u_crc (
    .key  (key),
    .hash (hash)
  );

  // LOOKUP STAGE
  logic                          s4_valid;
  logic [119:0]                  s4_key;
  logic [31:0]                   s4_hash;
  logic [TCAM_ENTRIES-1:0]       s4_match;
  logic [TCAM_ENTRIES-1:0][3:0]  s4_class;    // entry classes at the edge of the match
  logic [127:0]                  s4_fields;   // record bits 159:32 before the lookups

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s4_valid <= 1'b0;
    else if (clear) s4_valid <= 1'b0;
    else s4_valid <= in_valid;
  end

  // Data registers run free, the valid bit qualifies them
  always_ff @(posedge clk) begin
    s4_key    <= key;
    s4_hash   <= hash;
    s4_match  <= tcam_match;
    s4_class  <= tcam_class;
    s4_fields <= {in_dest_port, in_source_port, in_ttl, in_protocol, in_outer_tci,
                  in_l4_offset, 8'(in_len), in_dscp, 1'b0, in_errors,
                  1'b0, in_l4_type, in_l3_type, in_vlans, 1'b0, in_extension, in_fragment, in_long,
                  4'd0, 3'd0, 7'd0, 2'd0, 4'd0};
  end

  // Priority encoder, lowest entry first
  logic          tcam_hit;
  logic [TW-1:0] tcam_index;

  always_comb begin
    tcam_hit   = 1'b0;
    tcam_index = '0;
    for (int e = TCAM_ENTRIES - 1; e >= 0; e--) begin
      if (s4_match[e]) begin
        tcam_hit   = 1'b1;
        tcam_index = TW'(e);
      end
    end
  end

  // RULE SRAM
  // Lookups go first. A register access takes a cycle without a lookup.
  logic         access_go;
  logic [6:0]   sram_addr;
  logic         sram_we;
  logic         sram_ce;
  logic [127:0] sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] sram_rdata;     // bits 127:124 are written as zero and never read
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] rule_valid_bits;

  assign access_go  = rule_request && !s4_valid && !rule_done;
  assign sram_ce    = s4_valid || access_go;
  assign sram_we    = access_go && rule_write;
  assign sram_addr  = s4_valid ? s4_hash[6:0] : rule_index;
  assign sram_wdata = {4'd0, rule_class, rule_key};

  fakeram7_128x64 u_rule_low (
    .rd_out  (sram_rdata[63:0]),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (sram_wdata[63:0]),
    .clk     (clk),
    .ce_in   (sram_ce)
  );

  fakeram7_128x64 u_rule_high (
    .rd_out  (sram_rdata[127:64]),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (sram_wdata[127:64]),
    .clk     (clk),
    .ce_in   (sram_ce)
  );

  // Valid bits live in flops so that a line reset clears every rule.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_valid_bits <= '0;
      rule_done       <= 1'b0;
      rule_read_valid <= 1'b0;
    end else begin
      rule_done <= access_go;
      if (sram_we) rule_valid_bits[rule_index] <= rule_valid;
      if (access_go && !rule_write) rule_read_valid <= rule_valid_bits[rule_index];
    end
  end

  assign rule_read_key   = sram_rdata[119:0];
  assign rule_read_class = sram_rdata[123:120];

  // COMPARE STAGE
  logic               s5_valid;
  logic [119:0]       s5_key;
  logic [31:0]        s5_hash;
  logic               s5_entry_valid;
  logic               s5_tcam_hit;
  logic [TW-1:0]      s5_tcam_index;
  logic [3:0]         s5_tcam_class;
  logic [127:0]       s5_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s5_valid <= 1'b0;
    else if (clear) s5_valid <= 1'b0;
    else s5_valid <= s4_valid;
  end

  // Data registers run free, the valid bit qualifies them
  always_ff @(posedge clk) begin
    s5_key         <= s4_key;
    s5_hash        <= s4_hash;
    s5_entry_valid <= rule_valid_bits[s4_hash[6:0]];
    s5_tcam_hit    <= tcam_hit;
    s5_tcam_index  <= tcam_index;
    s5_tcam_class  <= s4_class[tcam_index];
    s5_fields      <= s4_fields;
  end

  logic       clean;
  logic       rule_hit;
  logic       tcam_win;
  logic [3:0] class_out;

  assign clean     = (s5_fields[40:32] == 9'd0);
  assign rule_hit  = clean && s5_entry_valid && (sram_rdata[119:0] == s5_key);
  assign tcam_win  = clean && s5_tcam_hit;
  assign class_out = !clean   ? error_class :
                     rule_hit ? sram_rdata[123:120] :
                     tcam_win ? s5_tcam_class : default_class;

  assign record_push = s5_valid;

  always_comb begin
    record          = {s5_fields, s5_hash};
    record[35:32]   = class_out;
    record[36]      = rule_hit;
    record[37]      = tcam_win;
    record[44:38]   = s5_hash[6:0];
    record[51:48]   = tcam_win ? 4'(s5_tcam_index) : 4'd0;
  end

endmodule
