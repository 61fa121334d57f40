// ============================================================================
// qm_pipe_ring.sv : register ring node of the pipe
// ============================================================================

module qm_pipe_ring
    import qm_pkg::*;
(
    input  logic        ring_clk,
    input  logic        ring_reset_n,

    // Ring pins
    input  logic        ring_in_valid,
    input  logic [53:0] ring_in_data,
    output logic        ring_in_ready,
    output logic        ring_out_valid,
    output logic [53:0] ring_out_data,
    input  logic        ring_out_ready,

    // Crossing into the core
    output logic        request_toggle,
    output logic [15:0] request_address,
    output logic [31:0] request_data,
    output logic        request_write,
    input  logic        acknowledge_toggle,
    input  logic [31:0] response_data,
    input  logic        response_error,
    input  logic        core_busy
);

    // ========================================================================
    // Crossing from the core
    // ========================================================================

    logic acknowledge_seen;
    logic busy_seen;

    qm_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .async_in (acknowledge_toggle),
        .sync_out (acknowledge_seen)
    );

    qm_sync u_busy_sync (
        .clk      (ring_clk),
        .async_in (core_busy),
        .sync_out (busy_seen)
    );

    // ========================================================================
    // Input flit register
    // ========================================================================

    logic        in_full;
    logic        in_full_next;
    logic        in_load;
    logic        in_take;
    logic [53:0] in_flit;

    assign in_load      = ring_in_valid & ring_in_ready;
    assign in_full_next = in_load | (in_full & !in_take);

    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            in_full       <= 1'b0;
            ring_in_ready <= 1'b0;
        end else begin
            in_full       <= in_full_next;
            ring_in_ready <= !in_full_next;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (in_load)
            in_flit <= ring_in_data;
    end

    // ------------------------------------------------------------------------
    // Flit fields
    // ------------------------------------------------------------------------

    logic        in_response;
    logic        in_write;
    logic [2:0]  in_target;
    logic [15:0] in_address;
    logic [31:0] in_data;

    assign in_response     = in_flit[RING_RESP];
    assign in_write        = in_flit[RING_WRITE];
    assign in_target       = in_flit[RING_TGT_LSB +: 3];
    assign in_address      = in_flit[RING_ADDR_LSB +: 16];
    assign in_data         = in_flit[31:0];

    assign request_address = in_address;
    assign request_data    = in_data;
    assign request_write   = in_write;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic decoded;

    // Word 3 of a short entry and writes to the status word are not decoded
    assign decoded = (in_address[15:11] == 5'h00)
                   | (in_address[15:8] == 8'h08)
                   | ((in_address[15:8] == 8'h09) & (in_address[1:0] != 2'd3))
                   | (in_address == 16'h0A00)
                   | ((in_address == 16'h0A01) & !in_write);

    // ========================================================================
    // Serving
    // ========================================================================

    logic waiting;
    logic sweep_seen;
    logic core_available;
    logic pass_on;
    logic served;
    logic refuse;
    logic start;
    logic answered;
    logic out_free;

    // The core sweeps after every ring reset. Until that sweep has been
    // seen, the acknowledge from before the reset may still be in the
    // synchronizer, so the core is not asked.
    assign core_available = sweep_seen & !busy_seen;

    assign pass_on  = in_full & (in_response | (in_target != 3'd0));
    assign served   = in_full & !in_response & (in_target == 3'd0);
    assign refuse   = served & !waiting & (!decoded | !core_available);
    assign start    = served & !waiting & decoded & core_available;
    assign answered = waiting & (acknowledge_seen == request_toggle);
    assign in_take  = out_free & (pass_on | refuse | answered);

    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            request_toggle <= 1'b0;
            waiting        <= 1'b0;
            sweep_seen     <= 1'b0;
        end else begin
            if (start) begin
                request_toggle <= !request_toggle;
                waiting        <= 1'b1;
            end else if (answered & out_free) begin
                waiting <= 1'b0;
            end
            if (busy_seen)
                sweep_seen <= 1'b1;
        end
    end

    // ========================================================================
    // Output flit register
    // ========================================================================

    logic [53:0] out_flit;
    logic        out_sent;

    always_comb begin
        if (pass_on & in_response)
            out_flit = in_flit;
        else if (pass_on)
            out_flit = {in_flit[53:51], in_target - 3'd1, in_flit[47:0]};
        else if (answered)
            out_flit = {response_error, 1'b1, in_flit[51:32], in_write ? in_data : response_data};
        else
            out_flit = {2'b11, in_flit[51:0]};
    end

    // ring_out_valid stays high until a cycle with ring_out_ready high, and
    // a flit taken in that cycle is shown in the next
    assign out_sent = ring_out_valid & ring_out_ready;
    assign out_free = !ring_out_valid | out_sent;

    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= in_take | (ring_out_valid & !out_sent);
    end

    always_ff @(posedge ring_clk) begin
        if (in_take)
            ring_out_data <= out_flit;
    end

endmodule
