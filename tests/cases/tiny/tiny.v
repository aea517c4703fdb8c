// Accumulator ALU with a free-running counter and a serial delay line, used by the worker tests.
module tiny (
    input  wire       clk,
    input  wire       reset,
    input  wire [7:0] a,
    input  wire [7:0] b,
    input  wire [2:0] op,
    input  wire       serial_in,
    output reg  [7:0] result,
    output wire       zero,
    output wire       serial_out,
    output wire [7:0] count
);

    // INPUT REGISTERS
    reg [7:0] a_q, b_q;
    reg [2:0] op_q;
    always @(posedge clk) begin
        a_q  <= a;
        b_q  <= b;
        op_q <= op;
    end

    // ALU
    reg  [7:0] accumulator;
    wire [7:0] product = a_q * b_q;
    reg  [7:0] next_value;
    always @(*) begin
        case (op_q)
            3'd0: next_value = accumulator + a_q;
            3'd1: next_value = accumulator - b_q;
            3'd2: next_value = product + accumulator;
            3'd3: next_value = a_q & b_q;
            3'd4: next_value = a_q | b_q;
            3'd5: next_value = accumulator ^ product;
            3'd6: next_value = {accumulator[6:0], accumulator[7]};
            default: next_value = accumulator;
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            accumulator <= 8'd0;
            result      <= 8'd0;
        end else begin
            accumulator <= next_value;
            result      <= accumulator;
        end
    end

    assign zero = (accumulator == 8'd0);

    // COUNTER
    reg [7:0] counter;
    always @(posedge clk) begin
        if (reset)
            counter <= 8'd0;
        else
            counter <= counter + 8'd1;
    end
    assign count = counter;

    // DELAY LINE
    // Register to register with no logic between, so the fast corner has short paths.
    reg [5:0] line;
    always @(posedge clk) line <= {line[4:0], serial_in};
    assign serial_out = line[5];

endmodule
