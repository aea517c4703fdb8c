// Per-class and per-error packet counters with a snapshot for register reads.
module hdrparse_counters (
  input  logic              clk,
  input  logic              snap_clk,      // gated by the snapshot command
  input  logic              rst_n,         // line reset

  input  logic              record_push,
  input  logic [3:0]        record_class,
  input  logic [8:0]        record_errors,

  output logic [15:0][31:0] snap_class,
  output logic [8:0][31:0]  snap_error
);

  // EVENT REGISTER
  logic       event_valid;
  logic [3:0] event_class;
  logic [8:0] event_errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) event_valid <= 1'b0;
    else event_valid <= record_push;
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      event_class  <= record_class;
      event_errors <= record_errors;
    end
  end

  // COUNTERS
  logic [15:0][31:0] class_count;
  logic [8:0][31:0]  error_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_count <= '0;
      error_count <= '0;
    end else if (event_valid) begin
      for (int c = 0; c < 16; c++) begin
        if (int'(event_class) == c) class_count[c] <= class_count[c] + 32'd1;
      end
      for (int i = 0; i < 9; i++) begin
        if (event_errors[i] && error_count[i] != 32'hFFFF_FFFF) error_count[i] <= error_count[i] + 32'd1;
      end
    end
  end

  // SNAPSHOT
  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_class <= '0;
      snap_error <= '0;
    end else begin
      snap_class <= class_count;
      snap_error <= error_count;
    end
  end

endmodule
