// ============================================================================
// qm_top_ring.sv : top ring node and its crossing into the core
// ============================================================================

module qm_top_ring (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        config_rst_n,
    input  logic        core_busy,

    // Ring hop in and out
    input  logic        in_valid,
    input  logic [53:0] in_data,
    output logic        in_ready,
    output logic        out_valid,
    output logic [53:0] out_data,
    input  logic        out_ready,

    // Register access in the core
    output logic        config_valid,
    output logic        config_write,
    output logic [7:0]  config_address,
    output logic [31:0] config_data,
    input  logic        config_done,
    input  logic [31:0] config_read_data
);

    import qm_pkg::*;

    localparam logic [1:0] EMPTY = 2'd0;
    localparam logic [1:0] WAIT  = 2'd1;
    localparam logic [1:0] SEND  = 2'd2;

    localparam logic [15:0] STATUS_ADDRESS = 16'h00C0;

    // ========================================================================
    // Ring side
    // ========================================================================

    logic [1:0]  state;
    logic [53:0] flit;
    logic        request_toggle;
    logic        acknowledge_toggle;
    logic        acknowledge_sync;
    logic        busy_sync;
    logic [31:0] core_read_data;
    logic        core_error;

    // The busy level is formed from two sweep registers, so it is registered
    // once more ahead of the synchronizer, which must see a single flop.
    logic busy_level;

    always_ff @(posedge clk) begin
        busy_level <= core_busy;
    end

    qm_sync u_busy_sync (
        .clk      (ring_clk),
        .async_in (busy_level),
        .sync_out (busy_sync)
    );

    qm_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .async_in (acknowledge_toggle),
        .sync_out (acknowledge_sync)
    );

    // Arriving flit
    logic        arrive_request;
    logic        arrive_here;
    logic        arrive_write;
    logic [15:0] arrive_address;
    logic        arrive_core;
    logic        arrive_status;
    logic [53:0] passed;
    logic [53:0] answered;

    assign arrive_request = !in_data[RING_RESP];
    assign arrive_here    = arrive_request && in_data[RING_TGT_LSB +: 3] == 3'd0;
    assign arrive_write   = in_data[RING_WRITE];
    assign arrive_address = in_data[RING_ADDR_LSB +: 16];

    // Node costs at 0x00-0x7F, bucket settings at 0x80-0x9F
    assign arrive_core   = arrive_address[15:8] == 8'd0 && (!arrive_address[7] || arrive_address[6:5] == 2'b00);
    assign arrive_status = arrive_address == STATUS_ADDRESS;

    always_comb begin
        passed = in_data;
        if (arrive_request) begin
            passed[RING_TGT_LSB +: 3] = in_data[RING_TGT_LSB +: 3] - 3'd1;
        end
    end

    // Served here at once: the status word, and errors. A write to the
    // read-only status word is answered with an error.
    always_comb begin
        answered             = in_data;
        answered[RING_RESP]  = 1'b1;
        answered[RING_ERROR] = 1'b1;
        if (arrive_status && !arrive_write) begin
            answered[31:0]       = {31'd0, busy_sync};
            answered[RING_ERROR] = 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            state          <= EMPTY;
            request_toggle <= 1'b0;
        end else begin
            case (state)
                EMPTY: begin
                    if (in_valid) begin
                        if (arrive_here && arrive_core && !busy_sync) begin
                            state          <= WAIT;
                            request_toggle <= !request_toggle;
                        end else begin
                            state <= SEND;
                        end
                    end
                end
                WAIT: begin
                    if (acknowledge_sync == request_toggle) begin
                        state <= SEND;
                    end
                end
                default: begin
                    if (out_ready) begin
                        state <= EMPTY;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge ring_clk) begin
        if (state == EMPTY && in_valid) begin
            if (!arrive_here) begin
                flit <= passed;
            end else if (arrive_core && !busy_sync) begin
                flit <= in_data;
            end else begin
                flit <= answered;
            end
        end else if (state == WAIT && acknowledge_sync == request_toggle) begin
            flit[RING_RESP]  <= 1'b1;
            flit[RING_ERROR] <= core_error;
            if (!flit[RING_WRITE]) begin
                flit[31:0] <= core_read_data;
            end
        end
    end

    assign in_ready  = ring_rst_n && state == EMPTY;
    assign out_valid = state == SEND;
    assign out_data  = flit;

    // Held stable from the request toggle until the acknowledge returns
    assign config_write   = flit[RING_WRITE];
    assign config_address = flit[RING_ADDR_LSB +: 8];
    assign config_data    = flit[31:0];

    // ========================================================================
    // Core side
    // ========================================================================

    // In either reset a waiting request is acknowledged at once with an
    // error, so none is served afterwards. An access whose register step was
    // made before the reset is answered without one, and a finished answer
    // keeps its error bit until the ring side has taken it. The ring's reset
    // loads the acknowledge and the error bit whatever they held, so neither
    // starts unknown.
    logic request_sync;
    logic serving;
    logic core_enable;

    qm_sync u_request_sync (
        .clk      (clk),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    assign core_enable  = rst_n && config_rst_n;
    assign config_valid = core_enable && !serving && request_sync != acknowledge_toggle && !core_busy;

    always_ff @(posedge clk) begin
        if (serving && config_done) begin
            acknowledge_toggle <= !acknowledge_toggle;
            core_error         <= 1'b0;
            serving            <= 1'b0;
        end else if (!core_enable) begin
            if (!config_rst_n || request_sync != acknowledge_toggle) begin
                acknowledge_toggle <= request_sync;
                core_error         <= 1'b1;
            end
            serving <= 1'b0;
        end else if (!serving && request_sync != acknowledge_toggle) begin
            if (core_busy) begin
                acknowledge_toggle <= request_sync;
                core_error         <= 1'b1;
            end else begin
                serving <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (serving && config_done) begin
            core_read_data <= config_read_data;
        end
    end

endmodule
