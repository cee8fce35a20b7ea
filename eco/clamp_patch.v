// Release 1.1 command clamp, as logic added to the 1.0 netlist. Every input
// is the QN net of a 1.0 register (the complement of its value) or the D net
// of a result register; the outputs replace the round registers' functional
// loads (as complements) and the result registers' D nets. The three new
// registers are those of the executor in the patched RTL.
module goshawk_clamp_patch (
    input  wire        clk,
    input  wire        rst,
    input  wire        output_load_n,
    input  wire [15:0] lane0_round_n,
    input  wire [15:0] lane1_round_n,
    input  wire [2:0]  state_n,
    input  wire [3:0]  operation_n,
    input  wire [7:0]  address_n,
    input  wire [14:0] data_n,
    input  wire        request_sync_n,
    input  wire        abandoned_n,
    input  wire [14:0] result_data_d,
    input  wire        result_code_high_d,
    output wire [15:0] lane0_command_n,
    output wire [15:0] lane1_command_n,
    output wire [14:0] result_data_next,
    output wire        result_code_high_next
);

    localparam [2:0] STATE_EXECUTE = 3'd2;
    localparam [3:0] OP_READ_REG = 4'd1;
    localparam [3:0] OP_WRITE_REG = 4'd2;
    localparam [7:0] REG_CONTROL = 8'h00;
    localparam [7:0] REG_STATUS = 8'h08;
    localparam [7:0] REG_COMMAND_LIMIT = 8'h0D;

    wire [2:0]  state = ~state_n;
    wire [3:0]  operation = ~operation_n;
    wire [7:0]  address = ~address_n;
    wire [14:0] data = ~data_n;

    reg         clamp_enable_q;
    reg  [14:0] command_limit_q;
    reg         command_clamped_q;

    // Executor decode
    wire execute = state == STATE_EXECUTE;
    // The result word has no reset and holds while the core is in reset
    wire allowed = ~request_sync_n & abandoned_n & ~rst;
    wire register_write = execute & (operation == OP_WRITE_REG);
    wire register_read = execute & (operation == OP_READ_REG) & allowed;
    wire limit_access = execute & ((operation == OP_READ_REG) | (operation == OP_WRITE_REG)) & allowed
                      & (address == REG_COMMAND_LIMIT);

    // Lane clamps
    wire [15:0] lane0_round = ~lane0_round_n;
    wire [15:0] lane1_round = ~lane1_round_n;
    wire signed [16:0] limit_value = {2'b00, command_limit_q};
    wire signed [16:0] lane0_value = {lane0_round[15], lane0_round};
    wire signed [16:0] lane1_value = {lane1_round[15], lane1_round};
    wire [15:0] limit_negative = ~{1'b0, command_limit_q} + 16'd1;

    wire lane0_high = clamp_enable_q & (lane0_value > limit_value);
    wire lane0_low = clamp_enable_q & (lane0_value < -limit_value);
    wire lane1_high = clamp_enable_q & (lane1_value > limit_value);
    wire lane1_low = clamp_enable_q & (lane1_value < -limit_value);

    wire [15:0] lane0_command = lane0_high ? {1'b0, command_limit_q} : (lane0_low ? limit_negative : lane0_round);
    wire [15:0] lane1_command = lane1_high ? {1'b0, command_limit_q} : (lane1_low ? limit_negative : lane1_round);
    wire clamp_event = ~output_load_n & (lane0_high | lane0_low | lane1_high | lane1_low);

    assign lane0_command_n = ~lane0_command;
    assign lane1_command_n = ~lane1_command;

    // New registers
    always @(posedge clk) begin
        if (rst) begin
            clamp_enable_q <= 1'b0;
            command_limit_q <= 15'h7FFF;
        end else if (register_write) begin
            if (address == REG_CONTROL) begin
                clamp_enable_q <= data[1];
            end
            if (address == REG_COMMAND_LIMIT) begin
                command_limit_q <= data;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            command_clamped_q <= 1'b0;
        end else if (clamp_event) begin
            command_clamped_q <= 1'b1;
        end else if (register_write & (address == REG_STATUS) & data[4]) begin
            command_clamped_q <= 1'b0;
        end
    end

    // Result word: read data and the code of 0x0D
    // 1.0 reads zero in these bits and gives ERROR for 0x0D, so the new
    // terms are ORed into the data and clear the code's high bit.
    wire [14:0] read_terms = ({15{register_read & (address == REG_COMMAND_LIMIT)}} & command_limit_q)
                           | {13'd0, register_read & (address == REG_CONTROL) & clamp_enable_q, 1'b0}
                           | {10'd0, register_read & (address == REG_STATUS) & command_clamped_q, 4'd0};

    assign result_data_next = result_data_d | read_terms;
    assign result_code_high_next = result_code_high_d & ~limit_access;

endmodule
