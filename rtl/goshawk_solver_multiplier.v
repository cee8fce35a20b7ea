// Signed 32x32 multiplier for the solver: 16-bit partial products, then their sum
module goshawk_solver_multiplier (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] operand_x,
    input  wire [31:0] operand_y,
    output wire [63:0] product
);

    // partial products of the signed high and unsigned low halves
    wire signed [15:0] x_high = operand_x[31:16];
    wire signed [15:0] y_high = operand_y[31:16];
    wire signed [16:0] x_low = {1'b0, operand_x[15:0]};
    wire signed [16:0] y_low = {1'b0, operand_y[15:0]};

    wire signed [31:0] high_high_d = x_high * y_high;
    wire signed [32:0] high_low_d = x_high * y_low;
    wire signed [32:0] low_high_d = x_low * y_high;
    wire [31:0] low_low_d = operand_x[15:0] * operand_y[15:0];

    reg [31:0] high_high_q;
    reg [32:0] high_low_q;
    reg [32:0] low_high_q;
    reg [31:0] low_low_q;
    reg [63:0] product_q;

    always @(posedge clk) begin
        if (rst) begin
            high_high_q <= 32'd0;
            high_low_q <= 33'd0;
            low_high_q <= 33'd0;
            low_low_q <= 32'd0;
        end else begin
            high_high_q <= high_high_d;
            high_low_q <= high_low_d;
            low_high_q <= low_high_d;
            low_low_q <= low_low_d;
        end
    end

    // sum of the partial products
    wire [63:0] outer_term = {high_high_q, low_low_q};
    wire [63:0] high_low_term = {{15{high_low_q[32]}}, high_low_q, 16'd0};
    wire [63:0] low_high_term = {{15{low_high_q[32]}}, low_high_q, 16'd0};
    wire [63:0] product_d = outer_term + high_low_term + low_high_term;

    always @(posedge clk) begin
        if (rst) begin
            product_q <= 64'd0;
        end else begin
            product_q <= product_d;
        end
    end

    assign product = product_q;

endmodule
