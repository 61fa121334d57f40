// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam real PERIOD  = 10.0;
    localparam int  PATTERN = 64;
    localparam int  TAIL    = 16;

    localparam int CYCLES = CHAIN_LONGEST + PATTERN + TAIL;

    // ========================================================================
    // Device
    // ========================================================================

    logic                   clk        = 1'b0;
    logic                   ring_clk   = 1'b0;
    logic                   rst_n      = 1'b1;
    logic                   ring_rst_n = 1'b1;
    logic                   scan_en    = 1'b1;
    logic [CHAIN_COUNT-1:0] scan_in    = '0;
    wire  [CHAIN_COUNT-1:0] scan_out;

    // Functional inputs float; with scan_en high no flop takes its D
    `GATE_DUT dut (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Both clocks run at the shift period, edges together
    always #(PERIOD / 2.0) begin
        clk      = !clk;
        ring_clk = !ring_clk;
    end

    // ========================================================================
    // Patterns
    // ========================================================================

    // Each chain gets a walking one, a walking zero and random bits, placed
    // so that no two chains carry the same stream; zeros follow
    bit [PATTERN-1:0] pattern [CHAIN_COUNT];

    function automatic bit stream(int chain, int shift);
        return shift < PATTERN ? pattern[chain][shift] : 1'b0;
    endfunction

    int seed = 7;

    initial begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            pattern[chain] = '0;
            pattern[chain][2 + chain] = 1'b1;
            for (int shift = 20; shift < 40; shift++)
                pattern[chain][shift] = (shift != 22 + chain);
            for (int shift = 40; shift < PATTERN; shift++)
                pattern[chain][shift] = $random(seed) & 1;
        end
    end

    // ========================================================================
    // Shift and compare
    // ========================================================================

    int mismatches [CHAIN_COUNT];
    int compared   [CHAIN_COUNT];
    int first_bad  [CHAIN_COUNT];

    initial begin
        int  length;
        bit  expected;
        int  failed;

        #1;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            scan_in[chain]    = stream(chain, 0);
            first_bad[chain]  = -1;
        end

        // After shift edge N, scan_out shows what entered L edges earlier
        for (int shift = 1; shift <= CYCLES; shift++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                length = chain_length(chain);
                if (length >= 0 && shift >= length && shift < length + PATTERN + TAIL) begin
                    expected = stream(chain, shift - length) ^ chain_inverted(chain);
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = shift;
                        if (mismatches[chain] <= 3)
                            $display("MISMATCH chain %0d after shift %0d: scan_out %b, expected %b",
                                     chain, shift, scan_out[chain], expected);
                    end
                end
            end
            for (int chain = 0; chain < CHAIN_COUNT; chain++)
                scan_in[chain] = stream(chain, shift);
        end

        failed = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (chain_length(chain) < 0) begin
                $display("CHAIN %0d not traced, not shifted", chain);
                failed++;
            end else if (mismatches[chain] > 0) begin
                $display("CHAIN %0d length %0d: FAIL, %0d of %0d bits wrong, first after shift %0d",
                         chain, chain_length(chain), mismatches[chain], compared[chain], first_bad[chain]);
                failed++;
            end else begin
                $display("CHAIN %0d length %0d: pass, %0d bits out after exactly %0d shifts",
                         chain, chain_length(chain), compared[chain], chain_length(chain));
            end
        end
        $display("SHIFTS %0d at %0.1f ns", CYCLES, PERIOD);
        if (failed == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL: %0d chains", failed);
        $finish;
    end

endmodule
