// ============================================================================
// qm_refill.sv : deficit refill of slices that cannot send
// ============================================================================

module qm_refill (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [255:0]     nonempty,
    input  logic [255:0]     zero_weight,
    input  logic [255:0]     positive,
    input  logic [31:0][2:0] pointer,
    input  logic             hold,
    output logic             refill_valid,
    output logic [7:0]       refill_queue,
    input  logic             refill_taken,
    output logic             advance_valid,
    output logic [4:0]       advance_slice,
    input  logic             refill_modify,
    input  logic [4:0]       refill_modify_slice,
    input  logic             refill_write,
    input  logic [4:0]       refill_write_slice,
    output logic [31:0]      refilling
);

    // ========================================================================
    // Slice select
    // ========================================================================

    logic [31:0][7:0] backlog;
    logic [31:0]      waiting;
    logic [31:0]      chosen;
    logic [7:0]       chosen_backlog;
    logic [2:0]       chosen_pointer;
    logic [7:0]       remaining;

    // Slices whose backlogged queues are all non-positive
    always_comb begin
        for (int s = 0; s < 32; s++) begin
            backlog[s] = nonempty[s*8 +: 8] & ~zero_weight[s*8 +: 8];
            waiting[s] = |backlog[s] && !(|(backlog[s] & positive[s*8 +: 8]));
        end
    end

    // Waiting slices in rotation: the lowest waiting slice above the last
    // one refilled, else the lowest waiting slice. Lowest first alone
    // starves the high slices where each round covers one packet.
    logic [4:0]  last;
    logic [31:0] later;

    always_comb begin
        for (int s = 0; s < 32; s++)
            later[s] = waiting[s] && 5'(s) > last;
        chosen = '0;
        for (int s = 31; s >= 0; s--) begin
            if (waiting[s])
                chosen = 32'd1 << s;
        end
        if (|later) begin
            chosen = '0;
            for (int s = 31; s >= 0; s--) begin
                if (later[s])
                    chosen = 32'd1 << s;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            last <= 5'd31;
        else if (advance_valid)
            last <= advance_slice;
    end

    // One-hot select of its queues and pointer
    always_comb begin
        chosen_backlog = '0;
        chosen_pointer = '0;
        advance_slice  = '0;
        for (int s = 0; s < 32; s++) begin
            if (chosen[s]) begin
                chosen_backlog = chosen_backlog | backlog[s];
                chosen_pointer = chosen_pointer | pointer[s];
                advance_slice  = advance_slice | 5'(s);
            end
        end
    end

    // The pointer moves as the refill starts, not after its last write. No
    // queue of the slice can be granted before the first write, so grants
    // see the same order either way.
    assign advance_valid = remaining == 8'd0 && !hold && |waiting;

    // ========================================================================
    // Refill sequence
    // ========================================================================

    logic [4:0]  slice;
    logic [2:0]  start;
    logic [7:0]  rotated;
    logic [2:0]  offset;
    logic [2:0]  select;

    // Next queue in rotation order from the start pointer
    always_comb begin
        rotated = 8'({remaining, remaining} >> start);
        offset  = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (rotated[i])
                offset = 3'(i);
        end
        select = start + offset;
    end

    assign refill_valid = remaining != 8'd0;
    assign refill_queue = {slice, select};

    // ========================================================================
    // Slices in refill
    // ========================================================================

    // A slice is not picked from until the last refill of its round has set
    // its flag. Between the first and the last write only some queues would
    // show a positive deficit, and a grant then would take the wrong queue.
    always_comb begin
        for (int s = 0; s < 32; s++) begin
            refilling[s] = (refill_valid && slice == 5'(s))
                         || (refill_modify && refill_modify_slice == 5'(s))
                         || (refill_write && refill_write_slice == 5'(s));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            remaining <= 8'd0;
        else if (advance_valid)
            remaining <= chosen_backlog;
        else if (refill_taken)
            remaining[select] <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (advance_valid) begin
            slice <= advance_slice;
            start <= chosen_pointer;
        end
    end

endmodule
