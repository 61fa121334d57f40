// ============================================================================
// qm_head_in.sv : outstanding dequeues, head-length match and charges
// ============================================================================

module qm_head_in
    import qm_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        config_clear,
    input  logic        head_valid,
    input  logic [31:0] head_data,
    input  logic        pick_valid,
    input  logic        dequeue_valid,
    input  logic [7:0]  dequeue_queue,
    input  logic        charge_taken,
    output logic [7:0]  tag,
    output logic        charge_valid,
    output logic [7:0]  charge_queue,
    output logic [14:0] charge_length,
    output logic [7:0]  stale_count
);

    // ========================================================================
    // Tag match
    // ========================================================================

    // The expected tag is that of the oldest dequeue awaiting its length, or
    // the next tag when none awaits one
    logic [7:0]  expected_tag;
    logic [4:0]  write_pointer;
    logic [4:0]  match_pointer;
    logic [4:0]  apply_pointer;
    logic        tag_clear;
    logic        match;
    logic        match_valid;
    logic [14:0] match_length;

    assign match = head_valid && expected_tag != tag && head_data[23:16] == expected_tag;

    // Kept through a core reset, so a length from before it never matches.
    // The clear waits until no dequeue awaits a length, because the expected
    // tag follows the counter. That is read from the pointers, which the
    // reset clears, since the tags are unknown after power-up.
    assign tag_clear = config_clear && write_pointer == match_pointer + 5'(match_valid) && !dequeue_valid;

    always_ff @(posedge clk) begin
        if (tag_clear)
            tag <= 8'd0;
        else if (dequeue_valid)
            tag <= tag + 8'd1;
    end

    always_ff @(posedge clk) begin
        if (tag_clear)
            expected_tag <= 8'd0;
        else if (!rst_n)
            expected_tag <= tag;
        else if (match)
            expected_tag <= expected_tag + 8'd1;
    end

    // The decision is registered before it drives the entry gates
    always_ff @(posedge clk) begin
        if (!rst_n)
            match_valid <= 1'b0;
        else
            match_valid <= match;
    end

    always_ff @(posedge clk) begin
        if (head_valid)
            match_length <= head_data[14:0];
    end

    // ========================================================================
    // Pointers
    // ========================================================================

    // Entries from write_pointer back to match_pointer await their length,
    // and from match_pointer back to apply_pointer their charge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            match_pointer <= '0;
            apply_pointer <= '0;
        end else begin
            if (dequeue_valid)
                write_pointer <= write_pointer + 5'd1;
            if (match_valid)
                match_pointer <= match_pointer + 5'd1;
            if (charge_taken)
                apply_pointer <= apply_pointer + 5'd1;
        end
    end

    // ========================================================================
    // Entries
    // ========================================================================

    logic [7:0]  entry_queue  [PIPE_CHARGES];
    logic [14:0] entry_length [PIPE_CHARGES];

    // The free entry takes the queue of every pick, because the dequeue test
    // settles late in G3. The top's limit of 16 uncharged grants keeps the
    // entry free, and only a dequeue moves the pointer on.
    for (genvar i = 0; i < PIPE_CHARGES; i++) begin : g_entry
        logic        queue_clock;
        logic        length_clock;
        logic [7:0]  queue;
        logic [14:0] length;

        qm_clock_gate u_queue_gate (
            .clk         (clk),
            .enable      (pick_valid && write_pointer[3:0] == 4'(i)),
            .test_enable (scan_en),
            .gated_clk   (queue_clock)
        );

        qm_clock_gate u_length_gate (
            .clk         (clk),
            .enable      (match_valid && match_pointer[3:0] == 4'(i)),
            .test_enable (scan_en),
            .gated_clk   (length_clock)
        );

        always_ff @(posedge queue_clock) begin
            queue <= dequeue_queue;
        end

        always_ff @(posedge length_clock) begin
            length <= match_length;
        end

        assign entry_queue[i]  = queue;
        assign entry_length[i] = length;
    end

    assign charge_valid  = apply_pointer != match_pointer;
    assign charge_queue  = entry_queue[apply_pointer[3:0]];
    assign charge_length = entry_length[apply_pointer[3:0]];

    // ========================================================================
    // Dropped lengths
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n)
            stale_count <= 8'd0;
        else if (head_valid && !match && stale_count != 8'hFF)
            stale_count <= stale_count + 8'd1;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    always_ff @(posedge clk) begin
        if (rst_n && pick_valid)
            dequeue_room : assert ((write_pointer - apply_pointer) != 5'(PIPE_CHARGES));
    end

endmodule
