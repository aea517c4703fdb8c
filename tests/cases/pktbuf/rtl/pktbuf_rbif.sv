// Register bus side of the four-phase handshake into the ingress domain.
module pktbuf_rbif (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  // toward the ingress domain, held stable while hs_req is high
  output logic        hs_req,
  output logic        hs_we,
  output logic [11:0] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata
);

  typedef enum logic [1:0] {R_IDLE, R_LOAD, R_WAIT, R_DRAIN} state_t;

  state_t state;
  logic   ack_sync;

  pktbuf_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= R_DRAIN;   // no hold register load while in reset
      hs_req   <= 1'b0;
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= 1'b0;
      case (state)
        R_IDLE: begin
          if (rb_req) state <= R_LOAD;
        end
        R_LOAD: begin
          hs_req <= 1'b1;
          state  <= R_WAIT;
        end
        R_WAIT: begin
          if (ack_sync) begin
            hs_req   <= 1'b0;
            rb_ack   <= 1'b1;
            rb_rdata <= hs_rdata;
            state    <= R_DRAIN;
          end
        end
        R_DRAIN: begin
          if (!ack_sync) state <= R_IDLE;
        end
        default: state <= R_IDLE;
      endcase
    end
  end

  // The hold registers have no reset, load a cycle before hs_req rises and never in reset, so
  // a register bus reset cannot change a request that the ingress side may still apply.
  always_ff @(posedge clk) begin
    if (state == R_IDLE && rb_req) begin
      hs_we    <= rb_we;
      hs_addr  <= rb_addr;
      hs_wdata <= rb_wdata;
    end
  end

endmodule
