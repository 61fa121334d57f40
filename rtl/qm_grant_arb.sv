// ============================================================================
// qm_grant_arb.sv : round-robin grant pick over 128 nodes
// ============================================================================

module qm_grant_arb (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [127:0]     due,
    output logic [127:0]     pick,
    output logic [3:0]       pick_pipe,
    output logic [3:0]       grant_valid,
    output logic [3:0][4:0]  grant_slice
);

    localparam int PIPES  = 4;
    localparam int SLICES = 32;

    // Lowest set bit, as a one-hot vector
    function automatic logic [SLICES-1:0] first_slice(input logic [SLICES-1:0] request);
        logic [SLICES-1:0] result;
        for (int i = 0; i < SLICES; i++) begin
            result[i] = request[i] & ~|(request & SLICES'((64'd1 << i) - 64'd1));
        end
        return result;
    endfunction

    function automatic logic [PIPES-1:0] first_pipe(input logic [PIPES-1:0] request);
        logic [PIPES-1:0] result;
        for (int i = 0; i < PIPES; i++) begin
            result[i] = request[i] & ~|(request & PIPES'((1 << i) - 1));
        end
        return result;
    endfunction

    // ========================================================================
    // Pick within each pipe
    // ========================================================================

    // The pipes take turns, and each pipe's slices take turns from that
    // pipe's own last grant. A pointer shared by all nodes moved past a pipe
    // that waited at its charge limit, so the node after another pipe's
    // node took every grant that its pipe was given.
    logic [PIPES-1:0][SLICES-1:0] slice_after;
    logic [PIPES-1:0]             pipe_after;
    logic [PIPES-1:0][SLICES-1:0] due_pipe;
    logic [PIPES-1:0][SLICES-1:0] upper;
    logic [PIPES-1:0][SLICES-1:0] member;
    logic [PIPES-1:0]             due_any;

    // Both slice picks of each pipe are formed in parallel with the pipe
    // pick, so the wrap choice only steers the last AND-OR
    always_comb begin
        for (int p = 0; p < PIPES; p++) begin
            due_pipe[p] = due[p*SLICES +: SLICES];
            upper[p]    = due_pipe[p] & slice_after[p];
            member[p]   = |upper[p] ? first_slice(upper[p]) : first_slice(due_pipe[p]);
            due_any[p]  = |due_pipe[p];
        end
    end

    // ========================================================================
    // Pick of the pipe
    // ========================================================================

    logic [PIPES-1:0] pipe_upper;
    logic [PIPES-1:0] pipe_pick;
    logic             pick_any;

    assign pipe_upper = due_any & pipe_after;
    assign pipe_pick  = |pipe_upper ? first_pipe(pipe_upper) : first_pipe(due_any);
    assign pick_any   = |due_any;

    always_comb begin
        for (int p = 0; p < PIPES; p++) begin
            pick[p*SLICES +: SLICES] = {SLICES{pipe_pick[p]}} & member[p];
        end
    end

    assign pick_pipe = pipe_pick;

    // ========================================================================
    // Picked slice
    // ========================================================================

    logic [PIPES-1:0][4:0] member_slice;
    logic [4:0]            pick_slice;

    always_comb begin
        for (int p = 0; p < PIPES; p++) begin
            member_slice[p] = '0;
            for (int s = 0; s < SLICES; s++) begin
                member_slice[p] = member_slice[p] | ({5{member[p][s]}} & 5'(s));
            end
        end
        pick_slice = '0;
        for (int p = 0; p < PIPES; p++) begin
            pick_slice = pick_slice | ({5{pipe_pick[p]}} & member_slice[p]);
        end
    end

    // ========================================================================
    // Pointer and grant registers
    // ========================================================================

    // Each pointer is kept as the mask of the positions after the last grant
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slice_after <= '0;
            pipe_after  <= '0;
        end else if (pick_any) begin
            for (int p = 0; p < PIPES; p++) begin
                if (pipe_pick[p])
                    slice_after[p] <= ~SLICES'(0) << member_slice[p] << 1;
            end
            pipe_after <= ~PIPES'(0) << {pipe_pick[3] | pipe_pick[2], pipe_pick[3] | pipe_pick[1]} << 1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_valid <= '0;
        end else begin
            grant_valid <= pick_pipe;
        end
    end

    // One register per pipe, so each drives only its own partition's pins
    always_ff @(posedge clk) begin
        for (int p = 0; p < PIPES; p++) begin
            grant_slice[p] <= pick_slice;
        end
    end

endmodule
