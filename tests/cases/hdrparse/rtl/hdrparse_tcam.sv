// Ternary match table in flops, one clock gate per entry.
module hdrparse_tcam #(
  parameter int ENTRIES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,         // line reset

  // entry write from the staging registers
  input  logic                     write,
  input  logic [3:0]               write_entry,
  input  logic [119:0]             write_value,
  input  logic [119:0]             write_mask,
  input  logic [3:0]               write_class,
  input  logic                     write_valid,

  input  logic [119:0]             key,
  output logic [ENTRIES-1:0]       match,
  output logic [ENTRIES-1:0][3:0]  entry_class,
  output logic [ENTRIES-1:0]       entry_valid
);

  // GATE ENABLES
  logic [ENTRIES-1:0] entry_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) entry_write <= '0;
    else begin
      for (int e = 0; e < ENTRIES; e++) entry_write[e] <= write && (int'(write_entry) == e);
    end
  end

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [119:0] value;
    logic [119:0] mask;
    logic [3:0]   class_q;
    logic         valid_q;

    ICGx1_ASAP7_75t_R u_icg (.GCLK(entry_clk), .ENA(entry_write[e]), .SE(1'b0), .CLK(clk));

    // The staging registers hold still for the cycle after the command, so the
    // gated entry takes them one edge later without an enable.
    always_ff @(posedge entry_clk) begin
      value   <= write_value;
      mask    <= write_mask;
      class_q <= write_class;
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) valid_q <= 1'b0;
      else valid_q <= write_valid;
    end

    assign entry_class[e] = class_q;
    assign entry_valid[e] = valid_q;
    assign match[e]       = valid_q && (((key ^ value) & mask) == '0);
  end

endmodule
