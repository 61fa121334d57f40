// ============================================================================
// qm_event.sv : slice credit events to the shaper
// ============================================================================

module qm_event (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [255:0] nonempty,
    input  logic [255:0] zero_weight,
    input  logic [255:0] positive,
    output logic         event_valid_next,
    output logic [5:0]   event_data_next
);

    // ========================================================================
    // Sendable slices
    // ========================================================================

    logic [31:0] sendable;

    always_comb begin
        for (int s = 0; s < 32; s++)
            sendable[s] = |(nonempty[s*8 +: 8] & ~zero_weight[s*8 +: 8] & positive[s*8 +: 8]);
    end

    // ========================================================================
    // Event against the shaper's copy
    // ========================================================================

    logic [31:0] told;
    logic [31:0] changed;
    logic [31:0] after_last;
    logic [31:0] changed_after;
    logic [4:0]  slice_after;
    logic [4:0]  slice_any;
    logic [4:0]  slice;

    assign changed       = sendable ^ told;
    assign changed_after = changed & after_last;

    // Lowest changed slice above the last one reported, and lowest of all
    always_comb begin
        slice_after = 5'd0;
        slice_any   = 5'd0;
        for (int s = 31; s >= 0; s--) begin
            if (changed_after[s])
                slice_after = 5'(s);
            if (changed[s])
                slice_any = 5'(s);
        end
    end

    // The slices are reported in rotation from the one after the last
    // reported, so a changed slice waits for at most 31 others
    assign slice            = |changed_after ? slice_after : slice_any;
    assign event_valid_next = |changed;
    assign event_data_next  = {sendable[slice], slice};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            told       <= '0;
            after_last <= '0;
        end else if (event_valid_next) begin
            told[slice] <= sendable[slice];
            after_last  <= ~32'd0 << slice << 1;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Cycles that a slice has differed from the copy, for the check alone
    for (genvar s = 0; s < 32; s++) begin : g_wakeup
        logic [6:0] waited;

        always_ff @(posedge clk) begin
            if (!rst_n || sendable[s] == told[s])
                waited <= 7'd0;
            else
                waited <= waited + 7'd1;
        end

        no_lost_wakeup : assert property (@(posedge clk) disable iff (!rst_n)
            waited < 7'd64);
    end

endmodule
