// One filter lane from the read register to the output register. It forms the POL
// value from the residual and the command of two frames ago, multiplies the five
// POL values by the mode's taps, sums the products exactly, rounds half up and
// saturates to the 16-bit command.
module goshawk_lane (
    input  wire         lane_clk,
    input  wire         rst,
    input  wire         output_load,
    input  wire [15:0]  residual,
    input  wire [127:0] history,
    input  wire [89:0]  taps,
    output wire [31:0]  history_tail,
    output wire [79:0]  history_pol,
    output wire [15:0]  command
);

    // E2 read register
    // Bits 95:80 hold pol[n-6], which only the statistics unit reads.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [127:0] read_history_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [89:0]  read_taps_q;
    reg [15:0]  read_residual_q;

    always @(posedge lane_clk) begin
        if (rst) begin
            read_history_q <= 128'd0;
            read_taps_q <= 90'd0;
            read_residual_q <= 16'd0;
        end else begin
            read_history_q <= history;
            read_taps_q <= taps;
            read_residual_q <= residual;
        end
    end

    // POL add and saturate
    wire [16:0] pol_sum = {read_residual_q[15], read_residual_q} + {read_history_q[127], read_history_q[127:112]};
    wire        pol_overflow = pol_sum[16] ^ pol_sum[15];
    wire [15:0] pol_new = pol_overflow ? {pol_sum[16], {15{~pol_sum[16]}}} : pol_sum[15:0];

    // E3 operand register
    reg [79:0] operand_pol_q;
    reg [89:0] operand_taps_q;

    always @(posedge lane_clk) begin
        if (rst) begin
            operand_pol_q <= 80'd0;
            operand_taps_q <= 90'd0;
        end else begin
            operand_pol_q <= {read_history_q[63:0], pol_new};
            operand_taps_q <= read_taps_q;
        end
    end

    // Tap products
    wire [169:0] product;

    genvar j;
    generate
        for (j = 0; j < 5; j = j + 1) begin : g_tap
            wire signed [15:0] pol_operand = operand_pol_q[16*j +: 16];
            wire signed [17:0] tap_operand = operand_taps_q[18*j +: 18];
            wire signed [33:0] tap_product = pol_operand * tap_operand;
            assign product[34*j +: 34] = tap_product;
        end
    endgenerate

    // E4 product register
    reg [169:0] product_q;

    always @(posedge lane_clk) begin
        if (rst) begin
            product_q <= 170'd0;
        end else begin
            product_q <= product;
        end
    end

    // Exact tap sum
    wire [36:0] sum = {{3{product_q[33]}}, product_q[33:0]}
                    + {{3{product_q[67]}}, product_q[67:34]}
                    + {{3{product_q[101]}}, product_q[101:68]}
                    + {{3{product_q[135]}}, product_q[135:102]}
                    + {{3{product_q[169]}}, product_q[169:136]};

    // E5 tap-sum register
    // Bits 14:0 lie below the rounding point and have no load.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [36:0] sum_q;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge lane_clk) begin
        if (rst) begin
            sum_q <= 37'd0;
        end else begin
            sum_q <= sum;
        end
    end

    // Round half up and saturate
    // (sum + 2^15) >>> 16 is the top 21 bits plus bit 15, widened by one bit so the
    // increment cannot wrap.
    wire [21:0] rounded = {sum_q[36], sum_q[36:16]} + {21'd0, sum_q[15]};
    wire        round_high = ~rounded[21] & (|rounded[20:15]);
    wire        round_low = rounded[21] & ~(&rounded[20:15]);
    wire [15:0] round_sat = round_high ? 16'h7fff : (round_low ? 16'h8000 : rounded[15:0]);

    // E6 round register
    reg [15:0] round_q;

    always @(posedge lane_clk) begin
        if (rst) begin
            round_q <= 16'd0;
        end else begin
            round_q <= round_sat;
        end
    end

    // E7 output register
    // It loads only with a valid beat because cmd_data must hold the last pair.
    reg [15:0] out_q;

    always @(posedge lane_clk) begin
        if (rst) begin
            out_q <= 16'd0;
        end else if (output_load) begin
            out_q <= round_q;
        end
    end

    assign history_tail = {read_history_q[111:96], read_history_q[79:64]};
    assign history_pol = operand_pol_q;
    assign command = out_q;

endmodule
