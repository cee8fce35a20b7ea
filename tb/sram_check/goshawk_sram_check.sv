// A gated SRAM against the free-running macro of release 1.1
//
// The shadow copy is clocked by clk and acts on ce as the macro did before
// its gate, so its read data must equal the real macro's in every cycle. The
// edges on the macro's own clock pin are counted in each clk cycle: one in
// every cycle with ce or scan_en high at the edge, none in any other, and
// never one in the low phase.
module goshawk_sram_check #(
    parameter int WORDS        = 256,
    parameter int ADDRESS_BITS = 8,
    parameter int DATA_BITS    = 256
) (
    input logic                    clk,
    input logic                    scan_en,
    input logic                    ce,
    input logic                    we,
    input logic [ADDRESS_BITS-1:0] addr,
    input logic [DATA_BITS-1:0]    wdata,
    input logic [DATA_BITS-1:0]    rdata,
    input logic                    macro_clk
);

    localparam int REPORT_LIMIT = 5;

    logic [DATA_BITS-1:0] shadow [WORDS];
    logic [DATA_BITS-1:0] shadow_rdata;
    logic                 ce_at_edge;
    logic                 scan_at_edge;
    int                   high_edges;
    int                   low_edges;
    int                   unknown_edges;
    longint               cycles;
    longint               compared;
    longint               enabled_cycles;
    longint               open_cycles;
    longint               stopped_cycles;
    int                   failures;
    string                where;

    initial begin
        where = $sformatf("%m");
        high_edges = 0;
        low_edges = 0;
        unknown_edges = 0;
        cycles = 0;
        compared = 0;
        enabled_cycles = 0;
        open_cycles = 0;
        stopped_cycles = 0;
        failures = 0;
    end

    function automatic void report(input string message);
        failures++;
        if (failures <= REPORT_LIMIT)
            $display("SRAM CHECK FAIL: %s: %s (%0t)", where, message, $realtime);
        if (failures == REPORT_LIMIT)
            $display("SRAM CHECK FAIL: %s: further failures are counted only", where);
    endfunction

    // Shadow macro on the free clock
    always @(posedge clk) begin
        ce_at_edge <= ce;
        scan_at_edge <= scan_en;
        if (ce) begin
            if (we)
                shadow[addr] <= wdata;
            shadow_rdata <= shadow[addr];
        end
    end

    always @(posedge macro_clk) begin
        if (macro_clk !== 1'b1)
            unknown_edges++;
        else if (clk)
            high_edges++;
        else
            low_edges++;
    end

    // Judged in the middle of the cycle, once both copies have settled
    always @(negedge clk) begin
        cycles++;
        if (rdata !== shadow_rdata)
            report($sformatf("read data %h, the ungated macro gives %h", rdata, shadow_rdata));
        else if (!$isunknown(shadow_rdata))
            compared++;

        if (!$isunknown({ce_at_edge, scan_at_edge})) begin
            if (ce_at_edge)
                enabled_cycles++;
            else if (scan_at_edge)
                open_cycles++;
            else
                stopped_cycles++;

            if (unknown_edges != 0)
                report("clock pin unknown");
            else if (high_edges > 1)
                report($sformatf("%0d clock edges in one cycle", high_edges));
            else if (high_edges == 1 && !ce_at_edge && !scan_at_edge)
                report("clock edge with ce and scan_en low");
            else if (high_edges == 0 && ce_at_edge)
                report("no clock edge with ce high");
            else if (high_edges == 0 && scan_at_edge)
                report("no clock edge with scan_en high");
        end
        if (low_edges != 0)
            report($sformatf("%0d clock edges while clk was low", low_edges));
        high_edges = 0;
        low_edges = 0;
        unknown_edges = 0;
    end

    final begin
        $display("SRAM CHECK %m: %0d cycles, %0d with ce, %0d opened by scan_en alone, %0d stopped, %0d read words compared, %0d failures",
                 cycles, enabled_cycles, open_cycles, stopped_cycles, compared, failures);
        if (failures != 0)
            $error("SRAM CHECK FAIL: %m: %0d failures", failures);
    end

endmodule
