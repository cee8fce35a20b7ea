// Scan shift through the layout netlist

// Every flop starts unknown, so a chain's output stays unknown until the
// first bit shifted in reaches it. That edge is the chain's measured length.
// From then on each output must repeat its input from exactly the recorded
// length earlier, inverted once for every flop, since the scan flops have
// only QN.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 64;
    localparam realtime HALF_PERIOD = 5.0;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic [7:0]  scan_in = 8'hxx;
    wire  [7:0]  scan_out;
    wire         cmd_valid;
    wire  [31:0] cmd_data;
    wire         ring_out;

    goshawk_mfb dut (
        .clk             (clk),
        .rst_n           (1'b0),
        .res_valid       (1'b0),
        .res_frame_start (1'b0),
        .res_data        (32'h0),
        .cmd_valid       (cmd_valid),
        .cmd_data        (cmd_data),
        .ring_clk        (ring_clk),
        .ring_rst_n      (1'b0),
        .ring_in         (1'b0),
        .ring_shift      (1'b0),
        .ring_capture    (1'b0),
        .ring_update     (1'b0),
        .ring_out        (ring_out),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Both clocks at 10 ns, in phase
    always #(HALF_PERIOD) clk = ~clk;
    always #(HALF_PERIOD) ring_clk = ~ring_clk;

    int length [CHAINS];
    int measured [CHAINS];
    int errors [CHAINS];
    bit pattern [CHAINS][$];
    logic [15:0] pattern_state [CHAINS];
    int longest;
    int failures;

    function automatic bit next_bit(int chain);
        pattern_state[chain] = {pattern_state[chain][14:0], pattern_state[chain][15] ^ pattern_state[chain][13] ^ pattern_state[chain][12] ^ pattern_state[chain][10]};
        return pattern_state[chain][0];
    endfunction

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string argument;
            argument = $sformatf("chain_length_%0d=%%d", chain);
            if (!$value$plusargs(argument, length[chain]) || length[chain] < 1) begin
                $error("no length given for chain %0d", chain);
                $finish;
            end
            longest = length[chain] > longest ? length[chain] : longest;
            measured[chain] = 0;
            errors[chain] = 0;
            pattern_state[chain] = 16'hACE1 + 16'(chain * 7919);
        end

        // Edge e takes bit e - 1 of the pattern, driven at the falling edge before it
        for (int edge_count = 1; edge_count <= longest + MARGIN; edge_count++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain].push_back(next_bit(chain));
                scan_in[chain] = pattern[chain][edge_count - 1];
            end
            @(posedge clk);
            #(HALF_PERIOD / 2);
            for (int chain = 0; chain < CHAINS; chain++)
                check_output(chain, edge_count);
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (measured[chain] == length[chain] && errors[chain] == 0) begin
                $display("PASS scan_chain_%0d %0d flops", chain, measured[chain]);
            end else begin
                failures++;
                if (measured[chain] == 0)
                    $display("FAIL scan_chain_%0d - output never known, %0d flops recorded", chain, length[chain]);
                else
                    $display("FAIL scan_chain_%0d %0d flops measured, %0d recorded, %0d wrong bits",
                             chain, measured[chain], length[chain], errors[chain]);
            end
        end
        if (failures != 0)
            $error("%0d of %0d chains fail", failures, CHAINS);
        $finish;
    end

    task automatic check_output(int chain, int edge_count);
        logic expected;
        logic actual;
        actual = scan_out[chain];
        if (measured[chain] == 0 && !$isunknown(actual))
            measured[chain] = edge_count;
        if (edge_count < length[chain]) begin
            if (!$isunknown(actual) && errors[chain]++ == 0)
                $display("chain %0d: output known after %0d edges, before the data can arrive", chain, edge_count);
            return;
        end
        expected = pattern[chain][edge_count - length[chain]] ^ length[chain][0];
        if (actual !== expected && errors[chain]++ == 0)
            $display("chain %0d: output %b after edge %0d, expected %b", chain, actual, edge_count, expected);
    endtask

endmodule
