// ============================================================================
// xsim_pipe_tb.sv : four-state reset and traffic run of qm_pipe
// ============================================================================

`timescale 1ns/1ps

module xsim_pipe_tb;

    localparam int DESCRIPTORS    = 24;
    localparam int GRANTS         = 16;
    localparam int OUTPUTS        = 13;
    localparam int RING_IN_READY  = 6;
    localparam int RING_OUT_VALID = 7;
    localparam int RING_OUT_DATA  = 12;

    int seed = 20;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         desc_valid     = 1'b0;
    logic [255:0] desc_data      = '0;
    wire          desc_ready;
    wire          enq_valid;
    wire  [63:0]  enq_data;
    wire          deq_valid;
    wire  [31:0]  deq_data;
    logic         head_valid     = 1'b0;
    logic [31:0]  head_data      = '0;
    wire          head_ready;
    logic         grant_valid    = 1'b0;
    logic [4:0]   grant_slice    = '0;
    wire          result_valid;
    wire  [27:0]  result_data;
    wire          event_valid;
    wire  [5:0]   event_data;

    `include "xsim_common.svh"

    qm_pipe dut (.*);

    // ========================================================================
    // Unknown outputs
    // ========================================================================

    function automatic string output_name(int index);
        case (index)
            0:       return "desc_ready";
            1:       return "head_ready";
            2:       return "enq_valid";
            3:       return "deq_valid";
            4:       return "result_valid";
            5:       return "event_valid";
            6:       return "ring_in_ready";
            7:       return "ring_out_valid";
            8:       return "enq_data (with enq_valid)";
            9:       return "deq_data (with deq_valid)";
            10:      return "result_data (fields flagged)";
            11:      return "event_data (with event_valid)";
            default: return "ring_out_data (with ring_out_valid)";
        endcase
    endfunction

    // Result fields count only under their own flag
    function automatic logic [27:0] result_fields(logic [27:0] data);
        logic [27:0] shown;
        shown = {15'b0, 5'b0, data[7], 5'b0, 1'b0, data[0]};
        if (data[0] === 1'b1)
            shown[6:1] = data[6:1];
        if (data[7] === 1'b1)
            shown[27:8] = data[27:8];
        return shown;
    endfunction

    always @(negedge clk) begin
        if (judge_core) begin
            judge(0, desc_ready);
            judge(1, head_ready);
            judge(2, enq_valid);
            judge(3, deq_valid);
            judge(4, result_valid);
            judge(5, event_valid);
            if (enq_valid === 1'b1)
                judge(8, enq_data);
            if (deq_valid === 1'b1)
                judge(9, deq_data);
            if (result_valid === 1'b1)
                judge(10, result_fields(result_data));
            if (event_valid === 1'b1)
                judge(11, event_data);
        end
    end

    // ========================================================================
    // Traffic counts
    // ========================================================================

    int         enqueues;
    int         dequeues;
    int         results;
    int         heads;
    logic [7:0] tags [$];

    always @(posedge clk) begin
        if (enq_valid === 1'b1)
            enqueues++;
        if (result_valid === 1'b1)
            results++;
        if (head_valid && head_ready === 1'b1) begin
            heads++;
            void'(tags.pop_front());
        end
        if (deq_valid === 1'b1) begin
            dequeues++;
            tags.push_back(deq_data[15:8]);
        end
    end

    // Lengths go back in order, and never while head_ready is low
    always @(negedge clk) begin
        head_valid = tags.size() > 0 && head_ready === 1'b1;
        head_data  = {8'b0, tags.size() > 0 ? tags[0] : 8'b0, 16'd100};
    end

    // ========================================================================
    // Steps
    // ========================================================================

    task automatic send_descriptor(int serial, output bit taken);
        int waited = 0;
        @(negedge clk);
        desc_valid = 1'b1;
        desc_data  = random_descriptor(serial);
        do begin
            @(posedge clk);
            waited++;
        end while (desc_ready !== 1'b1 && waited < 600);
        @(negedge clk);
        desc_valid = 1'b0;
        taken = waited < 600;
    endtask

    task automatic grant(int slice);
        @(negedge clk);
        grant_valid = 1'b1;
        grant_slice = 5'(slice);
        @(negedge clk);
        grant_valid = 1'b0;
        repeat (3) @(negedge clk);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        bit taken;
        $display("CHECKED clk outputs: desc_ready head_ready enq_valid deq_valid result_valid event_valid");
        $display("CHECKED ring_clk outputs: ring_in_ready ring_out_valid");
        $display("CHECKED under valid: enq_data deq_data result_data event_data ring_out_data");

        // Both resets, as at power-up
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (20) @(posedge ring_clk);
        fork
            begin
                @(negedge ring_clk);
                release_ring();
            end
            begin
                @(negedge clk);
                release_core();
            end
        join
        $display("RESET released at %0.3f ns", $realtime);

        // Sweep, then idle
        await_sweep("desc_ready");

        // Class 0 of slice 0 to queue 0, weight 1; every descriptor misses
        // to the default slice 0
        ring_write(0, 16'h0800, {21'b0, 8'd1, 3'd0});
        ring_write(0, 16'h0A00, 32'd0);
        for (int serial = 0; serial < DESCRIPTORS; serial++) begin
            send_descriptor(serial, taken);
            if (!taken) begin
                $display("TRAFFIC desc_ready not high for 600 cycles, descriptors stopped");
                break;
            end
        end
        repeat (20) @(posedge clk);
        for (int index = 0; index < GRANTS; index++)
            grant(0);
        repeat (200) @(posedge clk);

        $display("TRAFFIC descriptors %0d, enqueues %0d, grants %0d, results %0d, dequeues %0d, lengths %0d, ring responses %0d (%0d with error)",
                 DESCRIPTORS, enqueues, GRANTS, results, dequeues, heads, responses, response_errors);
        finish_run(enqueues, dequeues);
    end

endmodule
