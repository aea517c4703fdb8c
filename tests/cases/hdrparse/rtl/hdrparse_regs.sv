// Line side of the register handshake, configuration and table staging.
module hdrparse_regs #(
  parameter int WINDOW_BYTES = 64,
  parameter int TCAM_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,          // line reset
  input  logic                    clear,          // register bus reset seen on this side

  // handshake with the register bus domain
  input  logic                    request_toggle,
  input  logic                    hold_write,
  input  logic [7:0]              hold_addr,
  input  logic [31:0]             hold_wdata,
  output logic                    answer_toggle,
  output logic [31:0]             read_data,

  // configuration
  output logic                    snap_take,
  output logic [3:0]              default_class,
  output logic [3:0]              error_class,

  // rule table access
  output logic                    rule_request,
  output logic                    rule_write,
  output logic [6:0]              rule_index,
  output logic [119:0]            rule_key,
  output logic [3:0]              rule_class,
  output logic                    rule_valid,
  input  logic                    rule_done,
  input  logic [119:0]            rule_read_key,
  input  logic [3:0]              rule_read_class,
  input  logic                    rule_read_valid,

  // ternary table write
  output logic                    tcam_write,
  output logic [3:0]              tcam_entry,
  output logic [119:0]            tcam_value,
  output logic [119:0]            tcam_mask,
  output logic [3:0]              tcam_class,
  output logic                    tcam_valid,
  input  logic [TCAM_ENTRIES-1:0] tcam_valid_bits,

  // status and counters
  input  logic                    path_up,
  input  logic [9:0]              fifo_used,
  input  logic [15:0][31:0]       snap_class,
  input  logic [8:0][31:0]        snap_error
);

  localparam logic [7:0] A_INFO        = 8'h00;
  localparam logic [7:0] A_CTRL        = 8'h01;
  localparam logic [7:0] A_STATUS      = 8'h02;
  localparam logic [7:0] A_RULE_ACTION = 8'h0C;
  localparam logic [7:0] A_RULE_CMD    = 8'h0D;
  localparam logic [7:0] A_TCAM_CMD    = 8'h18;
  localparam logic [7:0] A_TCAM_VALID  = 8'h19;

  // HANDSHAKE
  // The answer goes back one cycle after the access, when the gated ternary entry
  // and the snapshot have taken their clock edge.
  logic request_seen;
  logic start;
  logic answer_due;

  hdrparse_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // The clear holds the access back instead of clearing the synchronizer. The bus
  // reset keeps request_toggle low for longer than the clear takes to arrive, so
  // the synchronizer has flushed to 0 by the time the clear ends.
  assign start = !clear && (request_seen != answer_toggle) && !rule_request && !answer_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_toggle <= 1'b0;
      answer_due    <= 1'b0;
      rule_request  <= 1'b0;
    end else if (clear) begin
      answer_toggle <= 1'b0;
      answer_due    <= 1'b0;
      rule_request  <= 1'b0;
    end else begin
      answer_due <= start && !(hold_write && hold_addr == A_RULE_CMD);
      if (answer_due || (rule_request && rule_done)) answer_toggle <= ~answer_toggle;
      if (rule_request && rule_done) rule_request <= 1'b0;
      else if (start && hold_write && hold_addr == A_RULE_CMD) rule_request <= 1'b1;
    end
  end

  // WRITES
  logic [3:0][31:0] key_words;
  logic [3:0][31:0] value_words;
  logic [3:0][31:0] mask_words;
  logic             write_now;

  assign write_now = start && hold_write;

  // Word 3 of a key holds bits 119:96 only
  function automatic logic [31:0] key_word(input logic [1:0] index, input logic [31:0] value);
    return (index == 2'd3) ? {8'd0, value[23:0]} : value;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      default_class <= 4'd0;
      error_class   <= 4'd15;
      key_words     <= '0;
      value_words   <= '0;
      mask_words    <= '0;
      rule_class    <= 4'd0;
      rule_valid    <= 1'b0;
      rule_write    <= 1'b0;
      rule_index    <= 7'd0;
      tcam_class    <= 4'd0;
      tcam_valid    <= 1'b0;
      snap_take     <= 1'b0;
    end else begin
      snap_take <= write_now && hold_addr == A_CTRL && hold_wdata[8];

      if (write_now) begin
        case (hold_addr)
          A_CTRL: begin
            default_class <= hold_wdata[3:0];
            error_class   <= hold_wdata[7:4];
          end
          8'h08, 8'h09, 8'h0A, 8'h0B: key_words[hold_addr[1:0]]   <= key_word(hold_addr[1:0], hold_wdata);
          8'h10, 8'h11, 8'h12, 8'h13: value_words[hold_addr[1:0]] <= key_word(hold_addr[1:0], hold_wdata);
          8'h14, 8'h15, 8'h16, 8'h17: mask_words[hold_addr[1:0]]  <= key_word(hold_addr[1:0], hold_wdata);
          A_RULE_ACTION: begin
            rule_class <= hold_wdata[3:0];
            rule_valid <= hold_wdata[8];
          end
          A_RULE_CMD: begin
            rule_index <= hold_wdata[6:0];
            rule_write <= hold_wdata[8];
          end
          A_TCAM_CMD: begin
            tcam_valid <= hold_wdata[8];
            tcam_class <= hold_wdata[19:16];
          end
          default: ;
        endcase
      end

      // A rule read lands in the staging registers
      if (rule_request && rule_done && !rule_write) begin
        key_words  <= {8'd0, rule_read_key};
        rule_class <= rule_read_class;
        rule_valid <= rule_read_valid;
      end
    end
  end

  // The ternary table decodes its entry in the access cycle and loads one edge later
  assign tcam_write = write_now && hold_addr == A_TCAM_CMD && int'(hold_wdata[3:0]) < TCAM_ENTRIES;
  assign tcam_entry = hold_wdata[3:0];

  assign rule_key   = {key_words[3][23:0], key_words[2], key_words[1], key_words[0]};
  assign tcam_value = {value_words[3][23:0], value_words[2], value_words[1], value_words[0]};
  assign tcam_mask  = {mask_words[3][23:0], mask_words[2], mask_words[1], mask_words[0]};

  // READ MUX
  logic [31:0] read_mux;

  always_comb begin
    read_mux = '0;
    case (hold_addr[7:5])
      3'd0: begin
        case (hold_addr)
          A_INFO:        read_mux = {8'd16, 8'd128, 8'(TCAM_ENTRIES), 8'(WINDOW_BYTES)};
          A_CTRL:        read_mux = {24'd0, error_class, default_class};
          A_STATUS:      read_mux = {6'd0, fifo_used, 15'd0, path_up};
          8'h08, 8'h09, 8'h0A, 8'h0B:
                         read_mux = key_words[hold_addr[1:0]];
          A_RULE_ACTION: read_mux = {23'd0, rule_valid, 4'd0, rule_class};
          8'h10, 8'h11, 8'h12, 8'h13:
                         read_mux = value_words[hold_addr[1:0]];
          8'h14, 8'h15, 8'h16, 8'h17:
                         read_mux = mask_words[hold_addr[1:0]];
          A_TCAM_VALID:  read_mux = 32'(tcam_valid_bits);
          default:       read_mux = '0;
        endcase
      end
      3'd2: if (!hold_addr[4]) read_mux = snap_class[hold_addr[3:0]];
      3'd3: begin
        for (int i = 0; i < 9; i++) begin
          if (int'(hold_addr[4:0]) == i) read_mux = snap_error[i];
        end
      end
      default: read_mux = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) read_data <= hold_write ? '0 : read_mux;
  end

endmodule
