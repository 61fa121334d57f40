// ============================================================================
// xsim_common.svh : clocks, ring and output judging of the four-state runs
// ============================================================================

    localparam real CLK_PERIOD  = 1.1764;
    localparam real RING_PERIOD = 10.0;
    localparam int  LATENCY     = 4;
    localparam int  IDLE        = 300;

    // ========================================================================
    // Clocks, resets, scan and ring
    // ========================================================================

    logic         clk            = 1'b0;
    logic         ring_clk       = 1'b0;
    logic         rst_n          = 1'b1;
    logic         ring_rst_n     = 1'b1;
    logic         scan_en        = 1'b0;
    logic [7:0]   scan_in        = '0;
    wire  [7:0]   scan_out;
    logic         ring_in_valid  = 1'b0;
    logic [53:0]  ring_in_data   = '0;
    wire          ring_in_ready;
    wire          ring_out_valid;
    wire  [53:0]  ring_out_data;
    logic         ring_out_ready = 1'b1;

    always #(CLK_PERIOD / 2.0) clk = !clk;
    always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

    // ========================================================================
    // Unknown outputs
    // ========================================================================

    bit judge_core = 0;
    bit judge_ring = 0;
    int checked [OUTPUTS];
    int unknown [OUTPUTS];
    int failures;

    function automatic void judge(int index, logic [63:0] value);
        checked[index]++;
        if ((^value) !== 1'bx)
            return;
        unknown[index]++;
        failures++;
        if (failures <= 20)
            $display("UNKNOWN at %0.3f ns: %s = %h", $realtime, output_name(index), value);
    endfunction

    always @(negedge ring_clk) begin
        if (judge_ring) begin
            judge(RING_IN_READY, ring_in_ready);
            judge(RING_OUT_VALID, ring_out_valid);
            if (ring_out_valid === 1'b1)
                judge(RING_OUT_DATA, ring_out_data);
        end
    end

    // ========================================================================
    // Ring responses
    // ========================================================================

    int          responses;
    int          response_errors;
    int          read_faults;
    logic [53:0] last_response;

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1 && ring_out_ready) begin
            responses++;
            last_response = ring_out_data;
            if (ring_out_data[53] !== 1'b0)
                response_errors++;
        end
    end

    // ========================================================================
    // Steps
    // ========================================================================

    // Each output is judged from the fourth edge of its clock after its reset ends
    task automatic release_ring();
        ring_rst_n = 1'b1;
        repeat (LATENCY) @(posedge ring_clk);
        judge_ring = 1;
    endtask

    task automatic release_core();
        rst_n = 1'b1;
        repeat (LATENCY) @(posedge clk);
        judge_core = 1;
    endtask

    task automatic await_sweep(string what);
        int waited;
        waited = 0;
        while (desc_ready !== '1 && waited < 600) begin
            @(posedge clk);
            waited++;
        end
        if (desc_ready === '1)
            $display("SWEEP %s high %0d cycles after release", what, waited);
        else
            $display("SWEEP desc_ready %b after %0d cycles, traffic goes on", desc_ready, waited);
        repeat (IDLE) @(posedge clk);
    endtask

    task automatic ring_access(int target, bit write, logic [15:0] address, logic [31:0] data,
                               string where, output logic [53:0] response);
        int answered;
        int waited;
        answered = responses;
        response = 'x;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b0, 1'b0, write, 3'(target), address, data};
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
            $display("TRAFFIC no ring response to the access of %h%s", address, where);
        else
            response = last_response;
    endtask

    task automatic ring_write(int target, logic [15:0] address, logic [31:0] data, string where = "");
        logic [53:0] response;
        ring_access(target, 1'b1, address, data, where, response);
    endtask

    // A read that fails or returns other data than expected fails the run
    task automatic ring_read_check(int target, logic [15:0] address, logic [31:0] expected, string where = "");
        logic [53:0] response;
        ring_access(target, 1'b0, address, 32'd0, where, response);
        $display("TRAFFIC read of %h%s: %h, error %b, expected %h", address, where, response[31:0], response[53], expected);
        if (response[53] !== 1'b0 || response[31:0] !== expected)
            read_faults++;
    endtask

    function automatic logic [255:0] random_descriptor(int serial);
        return {89'b0, 1'b0, 3'd0, 3'd0, 32'(serial), 48'($random(seed)), 80'($random(seed))};
    endfunction

    task automatic finish_run(int enqueued, int dequeued);
        for (int index = 0; index < OUTPUTS; index++)
            $display("OUTPUT %-36s checked %6d  unknown %6d", output_name(index), checked[index], unknown[index]);
        if (failures > 0)
            $display("XSIM FAIL: %0d unknown output samples", failures);
        if (enqueued == 0 || dequeued == 0 || responses == 0)
            $display("XSIM FAIL: no traffic reached the outputs");
        if (read_faults > 0)
            $display("XSIM FAIL: %0d ring reads failed or returned other data", read_faults);
        if (failures == 0 && read_faults == 0 && enqueued > 0 && dequeued > 0 && responses > 0)
            $display("XSIM PASS");
        $finish;
    endtask
