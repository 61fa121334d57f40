// ============================================================================
// xsim_pipe_tb.sv : four-state reset and traffic run of qm_pipe
// ============================================================================

`timescale 1ns/1ps

module xsim_pipe_tb;

    localparam real CLK_PERIOD  = 1.1764;
    localparam real RING_PERIOD = 10.0;
    localparam int  LATENCY     = 4;
    localparam int  IDLE        = 300;
    localparam int  DESCRIPTORS = 24;
    localparam int  GRANTS      = 16;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         clk            = 1'b0;
    logic         ring_clk       = 1'b0;
    logic         rst_n          = 1'b1;
    logic         ring_rst_n     = 1'b1;
    logic         scan_en        = 1'b0;
    logic [7:0]   scan_in        = '0;
    wire  [7:0]   scan_out;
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
    logic         ring_in_valid  = 1'b0;
    logic [53:0]  ring_in_data   = '0;
    wire          ring_in_ready;
    wire          ring_out_valid;
    wire  [53:0]  ring_out_data;
    logic         ring_out_ready = 1'b1;

    qm_pipe dut (.*);

    always #(CLK_PERIOD / 2.0) clk = !clk;
    always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

    // ========================================================================
    // Unknown outputs
    // ========================================================================

    localparam int OUTPUTS = 13;

    bit judge_core = 0;
    bit judge_ring = 0;
    int checked [OUTPUTS];
    int unknown [OUTPUTS];
    int failures;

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

    function automatic void judge(int index, logic [63:0] value);
        checked[index]++;
        if ((^value) !== 1'bx)
            return;
        unknown[index]++;
        failures++;
        if (failures <= 20)
            $display("UNKNOWN at %0.3f ns: %s = %h", $realtime, output_name(index), value);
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

    always @(negedge ring_clk) begin
        if (judge_ring) begin
            judge(6, ring_in_ready);
            judge(7, ring_out_valid);
            if (ring_out_valid === 1'b1)
                judge(12, ring_out_data);
        end
    end

    // ========================================================================
    // Traffic counts
    // ========================================================================

    int         enqueues;
    int         dequeues;
    int         results;
    int         heads;
    int         responses;
    int         response_errors;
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

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1 && ring_out_ready) begin
            responses++;
            if (ring_out_data[53] !== 1'b0)
                response_errors++;
        end
    end

    // ========================================================================
    // Steps
    // ========================================================================

    task automatic ring_write(logic [15:0] address, logic [31:0] data);
        int answered;
        int waited;
        answered = responses;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b0, 1'b0, 1'b1, 3'd0, address, data};
        waited = 0;
        do begin
            @(posedge ring_clk);
            waited++;
        end while (ring_in_ready !== 1'b1 && waited < 200);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        waited = 0;
        while (responses == answered && waited < 200) begin
            @(posedge ring_clk);
            waited++;
        end
        if (responses == answered)
            $display("TRAFFIC no ring response to the write of %h", address);
    endtask

    int seed = 20;

    task automatic send_descriptor(int serial, output bit taken);
        int waited = 0;
        @(negedge clk);
        desc_valid = 1'b1;
        desc_data  = {89'b0, 1'b0, 3'd0, 3'd0, 32'(serial), 48'($random(seed)), 80'($random(seed))};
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
        int waited;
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
                ring_rst_n = 1'b1;
                repeat (LATENCY) @(posedge ring_clk);
                judge_ring = 1;
            end
            begin
                @(negedge clk);
                rst_n = 1'b1;
                repeat (LATENCY) @(posedge clk);
                judge_core = 1;
            end
        join
        $display("RESET released at %0.3f ns", $realtime);

        // Sweep, then idle
        waited = 0;
        while (desc_ready !== 1'b1 && waited < 600) begin
            @(posedge clk);
            waited++;
        end
        if (desc_ready === 1'b1)
            $display("SWEEP desc_ready high %0d cycles after release", waited);
        else
            $display("SWEEP desc_ready %b after %0d cycles, traffic goes on", desc_ready, waited);
        repeat (IDLE) @(posedge clk);

        // Class 0 of slice 0 to queue 0, weight 1; every descriptor misses
        // to the default slice 0
        ring_write(16'h0800, {21'b0, 8'd1, 3'd0});
        ring_write(16'h0A00, 32'd0);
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
        for (int index = 0; index < OUTPUTS; index++)
            $display("OUTPUT %-36s checked %6d  unknown %6d", output_name(index), checked[index], unknown[index]);
        if (failures > 0)
            $display("XSIM FAIL: %0d unknown output samples", failures);
        if (enqueues == 0 || dequeues == 0 || responses == 0)
            $display("XSIM FAIL: no traffic reached the outputs");
        if (failures == 0 && enqueues > 0 && dequeues > 0 && responses > 0)
            $display("XSIM PASS");
        $finish;
    end

endmodule
