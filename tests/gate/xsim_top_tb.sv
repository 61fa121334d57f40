// ============================================================================
// xsim_top_tb.sv : four-state reset and traffic run of qm_top
// ============================================================================

`timescale 1ns/1ps

module xsim_top_tb;

    localparam int PIPES          = 4;

    // One descriptor every 16 cycles in each pipe for one turn of the timing
    // wheel (128 slots of 4 cycles), so the shaper keeps granting well after
    // the top's register accesses
    localparam int DESCRIPTORS    = 32;
    localparam int GAP            = 14;

    // 100-byte packets at 20 x 2^-12 slots a byte, so node 0 waits in the
    // wheel about every third charge
    localparam logic [15:0] NODE_COST_ADDRESS = 16'h0000;
    localparam logic [31:0] NODE_COST         = 32'd20;

    // Six a pipe (readies, valids, commands), then the ring's three
    localparam int OUTPUTS        = PIPES * 6 + 3;
    localparam int RING_IN_READY  = PIPES * 6;
    localparam int RING_OUT_VALID = PIPES * 6 + 1;
    localparam int RING_OUT_DATA  = PIPES * 6 + 2;

    int seed = 30;

    // ========================================================================
    // Ports
    // ========================================================================

    logic [PIPES-1:0]   desc_valid     = '0;
    logic [255:0]       desc_data [PIPES];
    wire  [PIPES-1:0]   desc_ready;
    wire  [PIPES-1:0]   enq_valid;
    wire  [63:0]        enq_data [PIPES];
    wire  [PIPES-1:0]   deq_valid;
    wire  [31:0]        deq_data [PIPES];
    logic [PIPES-1:0]   head_valid     = '0;
    logic [31:0]        head_data [PIPES];
    wire  [PIPES-1:0]   head_ready;

    `include "xsim_common.svh"

    `include "qm_top_instance.svh"

    // ========================================================================
    // Unknown outputs
    // ========================================================================

    function automatic string output_name(int index);
        if (index >= PIPES * 6) begin
            case (index - PIPES * 6)
                0:       return "ring_in_ready";
                1:       return "ring_out_valid";
                default: return "ring_out_data (with ring_out_valid)";
            endcase
        end
        case (index % 6)
            0:       return $sformatf("p%0d_desc_ready", index / 6);
            1:       return $sformatf("p%0d_head_ready", index / 6);
            2:       return $sformatf("p%0d_enq_valid", index / 6);
            3:       return $sformatf("p%0d_deq_valid", index / 6);
            4:       return $sformatf("p%0d_enq_data (with valid)", index / 6);
            default: return $sformatf("p%0d_deq_data (with valid)", index / 6);
        endcase
    endfunction

    always @(negedge clk) begin
        if (judge_core) begin
            for (int pipe = 0; pipe < PIPES; pipe++) begin
                judge(pipe * 6 + 0, desc_ready[pipe]);
                judge(pipe * 6 + 1, head_ready[pipe]);
                judge(pipe * 6 + 2, enq_valid[pipe]);
                judge(pipe * 6 + 3, deq_valid[pipe]);
                if (enq_valid[pipe] === 1'b1)
                    judge(pipe * 6 + 4, enq_data[pipe]);
                if (deq_valid[pipe] === 1'b1)
                    judge(pipe * 6 + 5, deq_data[pipe]);
            end
        end
    end

    // ========================================================================
    // Traffic counts and length returns
    // ========================================================================

    int         enqueues [PIPES];
    int         dequeues [PIPES];
    int         heads [PIPES];
    logic [7:0] tags0 [$];
    logic [7:0] tags1 [$];
    logic [7:0] tags2 [$];
    logic [7:0] tags3 [$];

    always @(posedge clk) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            if (enq_valid[pipe] === 1'b1)
                enqueues[pipe]++;
            if (head_valid[pipe] && head_ready[pipe] === 1'b1)
                heads[pipe]++;
            if (deq_valid[pipe] === 1'b1)
                dequeues[pipe]++;
        end
        if (head_valid[0] && head_ready[0] === 1'b1) void'(tags0.pop_front());
        if (head_valid[1] && head_ready[1] === 1'b1) void'(tags1.pop_front());
        if (head_valid[2] && head_ready[2] === 1'b1) void'(tags2.pop_front());
        if (head_valid[3] && head_ready[3] === 1'b1) void'(tags3.pop_front());
        if (deq_valid[0] === 1'b1) tags0.push_back(deq_data[0][15:8]);
        if (deq_valid[1] === 1'b1) tags1.push_back(deq_data[1][15:8]);
        if (deq_valid[2] === 1'b1) tags2.push_back(deq_data[2][15:8]);
        if (deq_valid[3] === 1'b1) tags3.push_back(deq_data[3][15:8]);
    end

    // Lengths go back in order, and never while head_ready is low
    function automatic void offer(int pipe, int waiting, logic [7:0] tag);
        head_valid[pipe] = waiting > 0 && head_ready[pipe] === 1'b1;
        head_data[pipe]  = {8'b0, waiting > 0 ? tag : 8'b0, 16'd100};
    endfunction

    always @(negedge clk) begin
        offer(0, tags0.size(), tags0.size() > 0 ? tags0[0] : 8'b0);
        offer(1, tags1.size(), tags1.size() > 0 ? tags1[0] : 8'b0);
        offer(2, tags2.size(), tags2.size() > 0 ? tags2[0] : 8'b0);
        offer(3, tags3.size(), tags3.size() > 0 ? tags3[0] : 8'b0);
    end

    // ========================================================================
    // Steps
    // ========================================================================

    task automatic send_descriptors(int pipe);
        int waited;
        for (int serial = 0; serial < DESCRIPTORS; serial++) begin
            @(negedge clk);
            desc_valid[pipe] = 1'b1;
            desc_data[pipe]  = random_descriptor(serial);
            waited = 0;
            do begin
                @(posedge clk);
                waited++;
            end while (desc_ready[pipe] !== 1'b1 && waited < 600);
            @(negedge clk);
            desc_valid[pipe] = 1'b0;
            if (waited >= 600) begin
                $display("TRAFFIC pipe %0d: desc_ready not high for 600 cycles, descriptors stopped", pipe);
                break;
            end
            repeat (GAP) @(posedge clk);
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        int total_enqueues;
        int total_dequeues;

        for (int pipe = 0; pipe < PIPES; pipe++) begin
            desc_data[pipe] = '0;
            head_data[pipe] = '0;
        end
        $display("CHECKED clk outputs: pN_desc_ready pN_head_ready pN_enq_valid pN_deq_valid, N = 0 to 3");
        $display("CHECKED ring_clk outputs: ring_in_ready ring_out_valid");
        $display("CHECKED under valid: pN_enq_data pN_deq_data ring_out_data");

        // Both resets at power-up, asserted and released off the clock edges
        #3.3;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(20 * RING_PERIOD + 1.7);
        fork
            release_ring();
            begin
                #0.41;
                release_core();
            end
        join
        $display("RESET released at %0.3f ns", $realtime);

        // Sweeps, then idle
        await_sweep("every desc_ready");

        // Class 0 of slice 0 to queue 0, weight 1, in every pipe; every
        // descriptor misses to the default slice 0
        for (int pipe = 0; pipe < PIPES; pipe++)
            ring_write(pipe + 1, 16'h0800, {21'b0, 8'd1, 3'd0}, $sformatf(" at target %0d", pipe + 1));

        // Node 0 (slice 0 of pipe 0) is rate limited, the other nodes and
        // the buckets stay cleared
        ring_write(0, NODE_COST_ADDRESS, NODE_COST, " at target 0");
        ring_read_check(0, NODE_COST_ADDRESS, NODE_COST, " at target 0");

        // Traffic, with the cost read again while it flows
        fork
            send_descriptors(0);
            send_descriptors(1);
            send_descriptors(2);
            send_descriptors(3);
            ring_read_check(0, NODE_COST_ADDRESS, NODE_COST, " at target 0 in traffic");
        join
        repeat (300) @(posedge clk);

        total_enqueues = 0;
        total_dequeues = 0;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
            $display("TRAFFIC pipe %0d: descriptors %0d, enqueues %0d, dequeues %0d, lengths %0d",
                     pipe, DESCRIPTORS, enqueues[pipe], dequeues[pipe], heads[pipe]);
            total_enqueues += enqueues[pipe];
            total_dequeues += dequeues[pipe];
        end
        $display("TRAFFIC ring responses %0d (%0d with error)", responses, response_errors);
        finish_run(total_enqueues, total_dequeues);
    end

endmodule
