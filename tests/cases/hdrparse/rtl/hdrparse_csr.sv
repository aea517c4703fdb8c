// Register bus slave with a toggle handshake into the line clock.
module hdrparse_csr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_sel,
  input  logic        csr_enable,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ready,
  output logic [31:0] csr_rdata,

  // toward the line clock, held stable while the request is open
  output logic        request_toggle,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        answer_toggle,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {S_IDLE, S_WAIT, S_DONE} state_t;

  state_t state;
  logic   answer_seen;

  hdrparse_sync u_answer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (answer_toggle),
    .q     (answer_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      request_toggle <= 1'b0;
      csr_ready      <= 1'b0;
      csr_rdata      <= '0;
    end else begin
      csr_ready <= 1'b0;
      case (state)
        S_IDLE: begin
          if (csr_sel && csr_enable) begin
            request_toggle <= ~request_toggle;
            state          <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (answer_seen == request_toggle) begin
            csr_ready <= 1'b1;
            csr_rdata <= hold_write ? '0 : read_data;
            state     <= S_DONE;
          end
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  // Hold registers have no reset so that a bus reset never changes an access in flight.
  always_ff @(posedge clk) begin
    if (state == S_IDLE && csr_sel && csr_enable) begin
      hold_write <= csr_write;
      hold_addr  <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

endmodule
