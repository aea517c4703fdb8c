// Metadata port, pairing each packet's first beat with its record.
module hdrparse_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [67:0]  beat_entry,
  output logic         beat_pop,
  input  logic         record_valid,
  input  logic [159:0] record_head,
  output logic         record_pop,

  output logic         meta_valid,
  input  logic         meta_ready,
  output logic         meta_sop,
  output logic         meta_eop,
  output logic [63:0]  meta_data,
  output logic [7:0]   meta_keep,
  output logic [159:0] meta_record
);

  logic at_start;     // next beat starts a packet
  logic record_held;  // record head belongs to the first beat on the port
  logic take;

  // The record stays in the FIFO until its first beat is taken, because its read
  // pointer returns the record slot to the line port. A first beat behind a
  // one-beat packet therefore waits a cycle for the next record.
  assign record_held = meta_valid && meta_sop;
  assign take        = beat_valid && (!meta_valid || meta_ready) &&
                       (!at_start || (record_valid && !record_held));
  assign beat_pop    = take;
  assign record_pop  = record_held && meta_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_start    <= 1'b1;
      meta_valid  <= 1'b0;
      meta_sop    <= 1'b0;
      meta_eop    <= 1'b0;
      meta_data   <= '0;
      meta_keep   <= '0;
      meta_record <= '0;
    end else if (take) begin
      at_start   <= beat_entry[64];
      meta_valid <= 1'b1;
      meta_sop   <= at_start;
      meta_eop   <= beat_entry[64];
      meta_data  <= beat_entry[63:0];
      meta_keep  <= beat_entry[64] ? 8'((9'd2 << beat_entry[67:65]) - 9'd1) : 8'hFF;
      if (at_start) meta_record <= record_head;
    end else if (meta_ready) begin
      meta_valid <= 1'b0;
    end
  end

endmodule
