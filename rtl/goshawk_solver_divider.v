// Truncating fractional divider for the solver. It first compares the numerator
// magnitude with the divisor scaled to the quotient range and stops with
// overflow when the quotient would not fit, then develops 31 quotient bits by
// restoring division, one bit a cycle, and applies the numerator sign last.
module goshawk_solver_divider (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        fraction_31,
    input  wire [39:0] numerator,
    input  wire [30:0] denominator,
    output wire        done,
    output wire        overflow,
    output wire [31:0] quotient
);

    localparam [1:0] PHASE_IDLE = 2'd0;
    localparam [1:0] PHASE_CHECK = 2'd1;
    localparam [1:0] PHASE_STEP = 2'd2;
    localparam [1:0] PHASE_SIGN = 2'd3;

    reg [1:0] phase_q;
    reg [4:0] step_q;
    reg [39:0] magnitude_q;
    reg negative_q;
    reg fraction_31_q;
    reg [30:0] divisor_q;
    reg [30:0] remainder_q;
    reg [3:0] low_bits_q;
    reg [30:0] quotient_bits_q;
    reg done_q;
    reg overflow_q;
    reg [31:0] quotient_q;

    // numerator magnitude
    wire numerator_negative = numerator[39];
    wire [39:0] numerator_magnitude = numerator_negative ? 40'd0 - numerator : numerator;

    // overflow test: |n| * 2^f >= d * 2^31
    wire [39:0] scaled_divisor = fraction_31_q ? {9'd0, divisor_q} : {5'd0, divisor_q, 4'd0};
    wire overflow_found = magnitude_q >= scaled_divisor;
    wire [30:0] initial_remainder = fraction_31_q ? magnitude_q[30:0] : magnitude_q[34:4];

    // restoring step
    // With f = 27 the four low magnitude bits follow the initial remainder, with
    // f = 31 only zeros do. The remainder stays below the divisor, so 31 bits hold it.
    wire [31:0] partial = {remainder_q, low_bits_q[3]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] difference = {1'b0, partial} - {2'b00, divisor_q};
    /* verilator lint_on UNUSEDSIGNAL */
    wire quotient_bit = ~difference[32];
    wire [30:0] next_remainder = quotient_bit ? difference[30:0] : partial[30:0];

    always @(posedge clk) begin
        if (rst) begin
            phase_q <= PHASE_IDLE;
            step_q <= 5'd0;
            magnitude_q <= 40'd0;
            negative_q <= 1'b0;
            fraction_31_q <= 1'b0;
            divisor_q <= 31'd0;
            remainder_q <= 31'd0;
            low_bits_q <= 4'd0;
            quotient_bits_q <= 31'd0;
            done_q <= 1'b0;
            overflow_q <= 1'b0;
            quotient_q <= 32'd0;
        end else begin
            done_q <= 1'b0;
            case (phase_q)
                PHASE_IDLE: begin
                    if (start) begin
                        magnitude_q <= numerator_magnitude;
                        negative_q <= numerator_negative;
                        fraction_31_q <= fraction_31;
                        divisor_q <= denominator;
                        phase_q <= PHASE_CHECK;
                    end
                end

                PHASE_CHECK: begin
                    remainder_q <= initial_remainder;
                    low_bits_q <= fraction_31_q ? 4'd0 : magnitude_q[3:0];
                    quotient_bits_q <= 31'd0;
                    step_q <= 5'd0;
                    overflow_q <= overflow_found;
                    if (overflow_found) begin
                        done_q <= 1'b1;
                        phase_q <= PHASE_IDLE;
                    end else begin
                        phase_q <= PHASE_STEP;
                    end
                end

                PHASE_STEP: begin
                    remainder_q <= next_remainder;
                    low_bits_q <= {low_bits_q[2:0], 1'b0};
                    quotient_bits_q <= {quotient_bits_q[29:0], quotient_bit};
                    step_q <= step_q + 5'd1;
                    if (step_q == 5'd30) begin
                        phase_q <= PHASE_SIGN;
                    end
                end

                default: begin
                    quotient_q <= negative_q ? 32'd0 - {1'b0, quotient_bits_q} : {1'b0, quotient_bits_q};
                    done_q <= 1'b1;
                    phase_q <= PHASE_IDLE;
                end
            endcase
        end
    end

    assign done = done_q;
    assign overflow = overflow_q;
    assign quotient = quotient_q;

endmodule
