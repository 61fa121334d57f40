// ============================================================================
// qm_tb.sv : self-checking top-level testbench of the QM block
// ============================================================================

// Clk edges until the condition holds, at most timeout of them
`define QM_TB_AWAIT(condition, timeout) \
    begin \
        int waited; \
        waited = 0; \
        do begin \
            @(posedge clk); \
            waited++; \
        end while (!(condition) && waited < (timeout)); \
    end

module qm_tb;

    import qm_tb_pkg::*;
    import qm_tb_bm_pkg::*;
    import qm_tb_ring_pkg::*;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real  period_ns = 1.1764;
    logic clk       = 1'b0;
    logic ring_clk  = 1'b0;
    logic rst_n     = 1'b0;
    logic ring_rst_n = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #2.5;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // Flops start at any value, and a reset reaches the logic of both levels
    // only on the fourth clk edge after rst_n falls. The RTL's assertions
    // therefore stay off until power_up has held the resets that long.
    initial
        $assertoff;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    logic         desc_valid [PIPES];
    logic [255:0] desc_data  [PIPES];
    wire          desc_ready [PIPES];
    wire          enq_valid  [PIPES];
    wire  [63:0]  enq_data   [PIPES];
    wire          deq_valid  [PIPES];
    wire  [31:0]  deq_data   [PIPES];
    logic         head_valid [PIPES];
    logic [31:0]  head_data  [PIPES];
    wire          head_ready [PIPES];

    logic         ring_in_valid;
    logic [53:0]  ring_in_data;
    wire          ring_in_ready;
    wire          ring_out_valid;
    wire  [53:0]  ring_out_data;
    logic         ring_out_ready;

    `include "qm_top_instance.svh"

    // ========================================================================
    // Bench state
    // ========================================================================

    qm_tb_bm     bm [PIPES];
    qm_tb_ring   ring;
    qm_tb_tables tables [PIPES];
    qm_tb_tables pending [PIPES];
    qm_tb_shaper shaper;

    // Judging
    bit          judging;
    bit          pipe_live [PIPES];
    int          quiet [PIPES];
    bit          ring_live;
    int          ready_in_reset [PIPES];
    int          ring_ready_in_reset;
    int          reset_edges;
    int          ring_reset_edges;
    longint      lost_in_reset [PIPES];
    longint      ring_lost_in_reset;
    longint      ready_lows [PIPES];
    longint      sweep_lows [PIPES];
    int          stall_limit;

    // Descriptor sources
    bit          source_on [PIPES];
    int          source_percent [PIPES];
    logic [47:0] flow_key [PIPES][$];
    logic [2:0]  flow_class [PIPES][$];
    logic [47:0] hot_key [PIPES][$];
    logic [255:0] script [PIPES][$];
    int          length_mode [PIPES];
    int          length_fixed [PIPES];
    int          serial [PIPES];
    longint      accepted [PIPES];

    // Length returns
    bit          stale_pending [PIPES];
    bit          stale_active [PIPES];
    logic [7:0]  stale_tag [PIPES];
    bit          head_hold [PIPES];
    int          head_allow [PIPES];

    // WDRR order of chosen slices, by the rules of scheduling
    bit          wdrr_on [PIPES][SLICES];
    longint      wdrr_deficit [PIPES][SLICES][8];
    int          wdrr_count [PIPES][SLICES][8];
    int          wdrr_weight [PIPES][SLICES][8];
    int          wdrr_pointer [PIPES][SLICES];
    int          wdrr_checked [PIPES];
    int          wdrr_refills [PIPES];
    logic [47:0] wdrr_key [PIPES][SLICES];
    logic [47:0] wdrr_fill_key [PIPES];
    int          expect_select [PIPES][SLICES][$];

    // Ring
    bit          ring_backpressure;

    // Measurements
    longint      dequeues_all;
    int          desc_to_enq_max;
    int          same_cycle_hits [PIPES];
    int          watch_queue_a;
    int          watch_queue_b;
    int          triple_hits;
    int          row_hits;
    int          heads_together;

    localparam int LENGTH_IMIX    = 0;
    localparam int LENGTH_FIXED   = 1;
    localparam int LENGTH_UNIFORM = 2;

    initial begin
        ring = new();
        shaper = new();
        for (int p = 0; p < PIPES; p++) begin
            bm[p]             = new(p);
            tables[p]         = new();
            pending[p]        = null;
            desc_valid[p]     = 1'b0;
            desc_data[p]      = '0;
            head_valid[p]     = 1'b0;
            head_data[p]      = '0;
            source_on[p]      = 0;
            source_percent[p] = 100;
            length_mode[p]    = LENGTH_IMIX;
            length_fixed[p]   = 64;
            serial[p]         = 1;
            pipe_live[p]      = 0;
            head_hold[p]      = 0;
            head_allow[p]     = 0;
            wdrr_checked[p]   = 0;
            wdrr_refills[p]   = 0;
            for (int slice = 0; slice < SLICES; slice++) begin
                wdrr_on[p][slice]  = 0;
                wdrr_key[p][slice] = '0;
            end
        end
        ring_in_valid  = 1'b0;
        ring_in_data   = '0;
        ring_out_ready = 1'b1;
        watch_queue_a  = -1;
        watch_queue_b  = -1;
    end

    // ========================================================================
    // Descriptor generation
    // ========================================================================

    function automatic int pick_length(int p);
        int draw;
        case (length_mode[p])
            LENGTH_FIXED:   return length_fixed[p];
            LENGTH_UNIFORM: return $urandom_range(length_fixed[p], 64);
            default: begin
                draw = $urandom_range(99, 0);
                if (draw < 58)
                    return 64;
                if (draw < 91)
                    return 594;
                return 1518;
            end
        endcase
    endfunction

    function automatic logic [255:0] build_descriptor(int p, logic [47:0] key, logic [2:0] tclass, int length);
        logic [31:0] handle;
        handle = make_handle(p, length, serial[p]);
        serial[p]++;
        return make_descriptor(key, {$urandom(), $urandom(), 16'($urandom())}, handle, tclass,
                               3'($urandom()), 1'($urandom()), {$urandom(), $urandom(), 25'($urandom())});
    endfunction

    function automatic logic [255:0] random_descriptor(int p);
        int          index;
        logic [47:0] key;
        logic [2:0]  tclass;
        index  = $urandom_range(flow_key[p].size() - 1, 0);
        key    = flow_key[p][index];
        tclass = flow_class[p][index];
        if (hot_key[p].size() != 0 && $urandom_range(1, 0) == 1) begin
            key    = hot_key[p][$urandom_range(hot_key[p].size() - 1, 0)];
            tclass = 3'($urandom());
        end
        return build_descriptor(p, key, tclass, pick_length(p));
    endfunction

    function automatic longint all_emptied();
        longint count = 0;
        for (int p = 0; p < PIPES; p++)
            count += bm[p].emptied;
        return count;
    endfunction

    function automatic longint slice_dequeues(int p, int slice);
        longint count = 0;
        for (int select = 0; select < 8; select++)
            count += bm[p].dequeues[slice * 8 + select];
        return count;
    endfunction

    function automatic void accept_descriptor(int p);
        logic [58:0] old_fields;
        logic [58:0] new_fields;
        logic [7:0]  old_weight;
        logic [7:0]  new_weight;
        old_fields = tables[p].classify(desc_data[p], old_weight);
        if (pending[p] != null) begin
            new_fields = pending[p].classify(desc_data[p], new_weight);
            bm[p].expect_enqueue(old_fields, old_weight, 1, new_fields, new_weight, ready_lows[p]);
        end else begin
            bm[p].expect_enqueue(old_fields, old_weight, 0, old_fields, old_weight, ready_lows[p]);
        end
        accepted[p]++;
    endfunction

    // ========================================================================
    // Core-clock ports
    // ========================================================================

    always @(posedge clk) begin
        logic [31:0]  length_word;
        logic [255:0] next;
        bit           loaded;
        int           head_queue;
        int           heads;

        cycle++;
        heads = 0;

        // Edges since rst_n was last asserted, counted up to the fourth after its
        // release. The ready outputs are seen low from the fourth, and a transfer
        // on the first three is lost even when a pulse shorter than a period has
        // already ended.
        if (rst_n !== 1'b1 || reset_edges < 4)
            reset_edges++;

        for (int p = 0; p < PIPES; p++) begin

            // Reset and sweep
            if (rst_n !== 1'b1 && reset_edges >= 4) begin
                if (desc_ready[p] === 1'b1 || head_ready[p] === 1'b1)
                    ready_in_reset[p]++;
            end
            if (desc_ready[p] !== 1'b1)
                ready_lows[p]++;
            if (!pipe_live[p]) begin
                quiet[p]++;
                if (judging && quiet[p] >= 8 && rst_n === 1'b1 && desc_ready[p] === 1'b1)
                    pipe_live[p] = 1;
            end

            // Descriptor transfer
            loaded = 0;
            if (desc_valid[p] && desc_ready[p] === 1'b1) begin
                if (reset_edges < 4) begin
                    // Lost with the traffic state
                    lost_in_reset[p]++;
                end else if (rst_n !== 1'b1) begin
                    fail($sformatf("pipe %0d descriptor accepted on clk edge %0d after rst_n was asserted",
                                   p, reset_edges));
                end else if (judging) begin
                    accept_descriptor(p);
                end
            end else if (desc_valid[p]) begin
                loaded = 1;
            end

            // Meetings on one queue or one row
            head_queue = -1;
            if (head_valid[p] && head_ready[p] === 1'b1 && !stale_active[p] && bm[p].returns.size() != 0) begin
                head_queue = bm[p].returns[0].queue;
                heads++;
            end
            if (judging && pipe_live[p] && enq_valid[p] === 1'b1 && deq_valid[p] === 1'b1) begin
                if (enq_data[p][39:32] == deq_data[p][7:0] && int'(deq_data[p][7:0]) == head_queue)
                    triple_hits++;
                if ((enq_data[p][39:32] ^ 8'd1) == deq_data[p][7:0])
                    row_hits++;
            end

            // Commands
            if (judging && pipe_live[p]) begin
                if ($isunknown(deq_valid[p]) || $isunknown(enq_valid[p]))
                    fail($sformatf("pipe %0d command valid unknown after reset", p));
                if (deq_valid[p] === 1'b1) begin
                    if (wdrr_on[p][deq_data[p][7:3]])
                        wdrr_dequeue(p, int'(deq_data[p][7:3]), int'(deq_data[p][2:0]));
                    else if (expect_select[p][deq_data[p][7:3]].size() != 0)
                        expect_dequeue(p, int'(deq_data[p][7:3]), int'(deq_data[p][2:0]));
                    bm[p].dequeue(deq_data[p]);
                    dequeues_all++;
                    if (int'(deq_data[p][7:0]) == watch_queue_a && enq_valid[p] === 1'b1
                        && int'(enq_data[p][39:32]) == watch_queue_b)
                        same_cycle_hits[p]++;
                end
                if (enq_valid[p] === 1'b1) begin
                    bm[p].enqueue(enq_data[p]);
                    if (wdrr_on[p][enq_data[p][39:35]])
                        wdrr_enqueue(p, int'(enq_data[p][39:35]), int'(enq_data[p][34:32]),
                                     int'(bm[p].weight[enq_data[p][39:32]]));
                end
            end else if (judging && quiet[p] >= 8) begin
                if (enq_valid[p] === 1'b1 || deq_valid[p] === 1'b1)
                    fail($sformatf("pipe %0d command sent in reset or sweep", p));
            end

            // Length transfer
            if (head_valid[p] && head_ready[p] === 1'b1) begin
                if (stale_active[p]) begin
                    stale_active[p] = 0;
                end else begin
                    if (bm[p].returns.size() != 0 && wdrr_on[p][bm[p].returns[0].queue >> 3])
                        wdrr_charge(p, bm[p].returns[0].queue >> 3, bm[p].returns[0].queue & 7,
                                    bm[p].returns[0].length);
                    bm[p].length_taken();
                end
            end

            // Next length, never while head_ready is low
            if (stale_pending[p] && rst_n === 1'b1 && head_ready[p] === 1'b1) begin
                stale_pending[p] = 0;
                stale_active[p]  = 1;
                head_valid[p] <= 1'b1;
                head_data[p]  <= {8'h00, stale_tag[p], 16'd1200};
            end else if (stale_active[p]) begin
                head_valid[p] <= 1'b1;
            end else if (rst_n === 1'b1 && head_ready[p] === 1'b1 && (!head_hold[p] || head_allow[p] > 0)
                         && bm[p].length_ready(length_word)) begin
                head_valid[p] <= 1'b1;
                head_data[p]  <= length_word;
                if (head_hold[p])
                    head_allow[p]--;
            end else begin
                head_valid[p] <= 1'b0;
            end

            // Next descriptor
            if (!loaded) begin
                if (script[p].size() != 0) begin
                    next = script[p].pop_front();
                    desc_valid[p] <= 1'b1;
                    desc_data[p]  <= next;
                end else if (source_on[p] && flow_key[p].size() != 0
                             && $urandom_range(99, 0) < source_percent[p]) begin
                    desc_valid[p] <= 1'b1;
                    desc_data[p]  <= random_descriptor(p);
                end else begin
                    desc_valid[p] <= 1'b0;
                end
            end

            // Slices left unserved
            if (judging && pipe_live[p] && stall_limit > 0) begin
                for (int slice = 0; slice < SLICES; slice++) begin
                    if (bm[p].backlogged(slice) && cycle - bm[p].last_service[slice] > stall_limit) begin
                        fail($sformatf("pipe %0d slice %0d backlogged without a dequeue for %0d cycles (%0d dequeues so far)",
                                       p, slice, stall_limit, slice_dequeues(p, slice)));
                        bm[p].last_service[slice] = cycle;
                    end
                end
            end
        end
        if (heads == PIPES)
            heads_together++;
    end

    // Rule of the interface: the buffer manager discards its lengths and packets at a core reset
    always @(negedge rst_n) begin
        reset_edges = 0;
        for (int p = 0; p < PIPES; p++) begin
            bm[p].core_reset();
            pipe_live[p]     = 0;
            quiet[p]         = 0;
            stale_active[p]  = 0;
            head_valid[p]    = 1'b0;
        end
    end

    // ========================================================================
    // Ring-clock ports
    // ========================================================================

    always @(posedge ring_clk) begin
        ring.now++;
        if (ring_rst_n !== 1'b1) begin
            ring_reset_edges++;
            if (ring_in_valid && ring_in_ready === 1'b1) begin
                if (ring_reset_edges >= 4) begin
                    fail($sformatf("ring request accepted on ring_clk edge %0d after ring_rst_n was asserted",
                                   ring_reset_edges));
                end else begin
                    ring.lost();
                    ring_lost_in_reset++;
                end
            end
            if (ring_reset_edges >= 4 && ring_in_ready === 1'b1)
                ring_ready_in_reset++;
        end else begin
            ring_reset_edges = 0;
            if (ring_in_valid && ring_in_ready === 1'b1)
                ring.sent();
            if (ring_live && ring_out_valid === 1'b1 && ring_out_ready)
                ring.response(ring_out_data);
            else if (judging && !ring_live && ring_in_ready === 1'b1)
                ring_live = 1;
        end
        ring_in_valid <= ring.waiting.size() != 0;
        if (ring.waiting.size() != 0)
            ring_in_data <= ring.waiting[0].flit;
        ring_out_ready <= ring_backpressure ? ring.out_ready() : 1'b1;
    end

    always @(negedge ring_rst_n) begin
        ring.ring_reset();
        ring_live = 0;
        for (int p = 0; p < PIPES; p++)
            bm[p].tag_restart = TAG_SWEEPING;
    end

    // ========================================================================
    // WDRR model of one slice
    // ========================================================================

    function automatic bit wdrr_can_send(int p, int slice, int select);
        return wdrr_count[p][slice][select] != 0 && wdrr_weight[p][slice][select] != 0
               && wdrr_deficit[p][slice][select] > 0;
    endfunction

    function automatic bit wdrr_backlog(int p, int slice);
        for (int select = 0; select < 8; select++)
            if (wdrr_count[p][slice][select] != 0 && wdrr_weight[p][slice][select] != 0)
                return 1;
        return 0;
    endfunction

    function automatic string wdrr_state(int p, int slice);
        string text;
        text = $sformatf("slice %0d pointer %0d:", slice, wdrr_pointer[p][slice]);
        for (int select = 0; select < 8; select++)
            text = {text, $sformatf(" q%0d %0d/w%0d/%0d", select, wdrr_count[p][slice][select],
                                    wdrr_weight[p][slice][select], wdrr_deficit[p][slice][select])};
        return text;
    endfunction

    // Queues that hold packets with a non-zero weight but none can send: each gets
    // weight x 16,384 bytes and the pointer moves on by one, until one can send
    function automatic void wdrr_refill(int p, int slice);
        bit able;
        for (int round = 0; round < 1024; round++) begin
            able = 0;
            for (int select = 0; select < 8; select++)
                if (wdrr_can_send(p, slice, select))
                    able = 1;
            if (!wdrr_backlog(p, slice) || able)
                return;
            for (int select = 0; select < 8; select++)
                if (wdrr_count[p][slice][select] != 0 && wdrr_weight[p][slice][select] != 0)
                    wdrr_deficit[p][slice][select] += longint'(wdrr_weight[p][slice][select]) * WEIGHT_UNIT;
            wdrr_pointer[p][slice] = (wdrr_pointer[p][slice] + 1) % 8;
            wdrr_refills[p]++;
        end
    endfunction

    // Slice checked from here on, from a cleared state
    function automatic void wdrr_start(int p, int slice);
        wdrr_on[p][slice]      = 1;
        wdrr_pointer[p][slice] = 0;
        for (int select = 0; select < 8; select++) begin
            wdrr_deficit[p][slice][select] = 0;
            wdrr_count[p][slice][select]   = 0;
            wdrr_weight[p][slice][select]  = 0;
        end
    endfunction

    function automatic void wdrr_enqueue(int p, int slice, int select, int weight);
        wdrr_count[p][slice][select]++;
        wdrr_weight[p][slice][select] = weight;
        wdrr_refill(p, slice);
    endfunction

    // The first queue at or after the pointer that can send
    function automatic void wdrr_dequeue(int p, int slice, int select);
        int expected;
        expected = -1;
        for (int offset = 7; offset >= 0; offset--)
            if (wdrr_can_send(p, slice, (wdrr_pointer[p][slice] + offset) % 8))
                expected = (wdrr_pointer[p][slice] + offset) % 8;
        if (select != expected)
            fail($sformatf("pipe %0d WDRR dequeue of queue select %0d, expected %0d, %s",
                           p, select, expected, wdrr_state(p, slice)));
        wdrr_checked[p]++;
        wdrr_pointer[p][slice] = select;
        if (wdrr_count[p][slice][select] != 0)
            wdrr_count[p][slice][select]--;
        wdrr_refill(p, slice);
    endfunction

    function automatic void wdrr_charge(int p, int slice, int select, int length);
        wdrr_deficit[p][slice][select] -= longint'(length);
        wdrr_refill(p, slice);
    endfunction

    // Selects listed in order, for a slice whose state the WDRR model cannot follow
    function automatic void expect_dequeue(int p, int slice, int select);
        int expected;
        expected = expect_select[p][slice].pop_front();
        if (select != expected)
            fail($sformatf("pipe %0d slice %0d dequeue of queue select %0d, expected %0d", p, slice, select, expected));
        wdrr_checked[p]++;
    endfunction

    // ========================================================================
    // Watchdog
    // ========================================================================

    initial begin
        real limit_us;
        limit_us = 400.0;
        if ($test$plusargs("test=match"))
            limit_us = 2500.0;
        void'($value$plusargs("watchdog_us=%f", limit_us));
        #(limit_us * 1000.0);
        $display("CHECK FAILED: watchdog expired after %0.1f us in test %s", limit_us, test_name);
        $display("BENCH FAIL");
        $finish;
    end

    // ========================================================================
    // Common steps
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    // Lengths return two cycles after their dequeue and wait in the bench
    // until head_allow lets them go
    function automatic void hold_lengths(int p);
        bm[p].delay_min = 2;
        bm[p].delay_max = 2;
        head_hold[p]    = 1;
        head_allow[p]   = 0;
    endfunction

    function automatic void release_lengths(int p);
        head_hold[p]  = 0;
        head_allow[p] = 0;
    endfunction

    // Every pipe holds count lengths and has nothing left to enqueue
    task automatic await_held(int count, string what, string held);
        int  waited;
        bit  busy;

        waited = 0;
        do begin
            wait_cycles(10);
            waited++;
            busy = 0;
            for (int p = 0; p < PIPES; p++)
                if (bm[p].returns.size() != count || script[p].size() != 0 || bm[p].expected.size() != 0)
                    busy = 1;
        end while (busy && waited < 100);
        if (busy)
            fail($sformatf("%s: the pipes did not reach %0d %s", what, count, held));
    endtask

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    function automatic bit pipes_ready();
        for (int p = 0; p < PIPES; p++)
            if (desc_ready[p] !== 1'b1 || head_ready[p] !== 1'b1)
                return 0;
        return 1;
    endfunction

    task automatic wait_pipes_ready(int timeout, string what);
        `QM_TB_AWAIT(pipes_ready(), timeout)
        if (!pipes_ready()) begin
            fail($sformatf("%s: pipes not ready %0d cycles after reset", what, timeout));
            finish_run();
        end
    endtask

    // rst_n low for six clk edges, asserted and released between edges, and
    // the sweep waited out
    task automatic core_reset_pulse(string what);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        wait_cycles(6);
        #(period_ns * 0.4);
        rst_n = 1'b1;
        wait_pipes_ready(2000, what);
        check_reset_ports(what);
    endtask

    task automatic power_up();
        judging    = 0;
        ring_live  = 0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        for (int p = 0; p < PIPES; p++) begin
            bm[p].core_reset();
            bm[p].tag_known = 0;
            tables[p].clear();
            pending[p] = null;
        end
        shaper.clear();
        ring.ring_reset();
        ring.waiting.delete();
        #(20.0 + 10.0 * $urandom_range(99, 0) / 100.0);
        $asserton;
        ring_rst_n = 1'b1;
        #(3.0 + period_ns * $urandom_range(99, 0) / 100.0);
        rst_n = 1'b1;
        wait_pipes_ready(3000, "power-up");
        while (ring_in_ready !== 1'b1)
            @(posedge ring_clk);
        for (int p = 0; p < PIPES; p++) begin
            pipe_live[p]      = 1;
            ready_in_reset[p] = 0;
        end
        ring_ready_in_reset = 0;
        ring_live = 1;
        wait_cycles(4);
        judging = 1;
    endtask

    // ========================================================================
    // Ring access
    // ========================================================================

    function automatic void ring_write(int target, logic [15:0] address, logic [31:0] data);
        if (target == 0)
            shaper.write(address, data);
        else
            void'(tables[target - 1].write(address, data));
        ring.push(target, address, 1'b1, data, ERROR_CLEAR, 0, '0);
    endfunction

    function automatic void ring_check(int target, logic [15:0] address, logic [1:0] error_mode);
        logic [31:0] expected;
        expected = (target == 0) ? shaper.read(address) : tables[target - 1].read(address);
        ring.push(target, address, 1'b0, '0, error_mode, 1, expected);
    endfunction

    task automatic ring_wait_idle(int timeout_ring_cycles);
        int waited = 0;
        while (!ring.idle() && waited < timeout_ring_cycles) begin
            @(posedge ring_clk);
            waited++;
        end
        if (!ring.idle()) begin
            fail($sformatf("ring: %0d requests unanswered after %0d ring cycles",
                           ring.waiting.size() + ring.outstanding.size(), timeout_ring_cycles));
            finish_run();
        end
    endtask

    // Both words of each way of every step-th set read back
    function automatic void check_locators(int p, int step);
        for (int set = 0; set < SETS; set += step)
            for (int way = 0; way < WAYS; way++) begin
                ring_check(p + 1, 16'({way[1:0], set[7:0], 1'b0}), ERROR_CLEAR);
                ring_check(p + 1, 16'({way[1:0], set[7:0], 1'b1}), ERROR_CLEAR);
            end
    endfunction

    // Costs and class maps of the slice read back, where a reset may meet them
    function automatic void check_slice_reads(int slice);
        for (int index = 0; index < 8; index++) begin
            ring_check(0, ADDR_COST + 16'(index * 32 + slice), ERROR_EITHER);
            for (int p = 0; p < PIPES; p++)
                ring_check(p + 1, ADDR_SLICE_MAP + 16'(slice * 8 + index), ERROR_EITHER);
        end
    endfunction

    task automatic ring_read(int target, logic [15:0] address, output logic [31:0] data, output logic error);
        ring_wait_idle(50000);
        ring.push(target, address, 1'b0, '0, ERROR_EITHER, 0, '0);
        ring_wait_idle(500);
        data  = ring.last_data;
        error = ring.last_error;
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    function automatic bit place_locator(int p, logic [47:0] key, int slice, int flex);
        int set;
        for (int way = 0; way < WAYS; way++) begin
            set = int'(locator_hash(way, key));
            if (!tables[p].locator_valid[way][set]) begin
                ring_write(p + 1, 16'({way[1:0], set[7:0], 1'b0}), key[31:0]);
                ring_write(p + 1, 16'({way[1:0], set[7:0], 1'b1}),
                           {1'b1, 2'b00, slice[4:0], flex[7:0], key[47:32]});
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic bit key_known(int p, logic [47:0] key);
        int set;
        for (int way = 0; way < WAYS; way++) begin
            set = int'(locator_hash(way, key));
            if (tables[p].locator_valid[way][set] && tables[p].locator_prefix[way][set] == key)
                return 1;
        end
        return 0;
    endfunction

    function automatic logic [47:0] random_key();
        return {16'($urandom()), $urandom()};
    endfunction

    // A random key placed as a locator; fresh skips keys that the pipe already holds
    function automatic logic [47:0] random_locator(int p, int slice, int flex, bit fresh = 0);
        logic [47:0] key;
        do key = random_key(); while ((fresh && key_known(p, key)) || !place_locator(p, key, slice, flex));
        return key;
    endfunction

    function automatic void add_flows(int p, logic [47:0] key, int classes);
        for (int tclass = 0; tclass < classes; tclass++) begin
            flow_key[p].push_back(key);
            flow_class[p].push_back(3'(tclass));
        end
    endfunction

    function automatic void write_slice_map(int p, int slice, int tclass, int select, int weight);
        ring_write(p + 1, ADDR_SLICE_MAP + 16'({slice[4:0], tclass[2:0]}), {21'b0, weight[7:0], select[2:0]});
    endfunction

    function automatic void write_short(int p, int entry, logic [47:0] prefix, int length, int slice, int flex);
        ring_write(p + 1, ADDR_SHORT + 16'({entry[5:0], 2'd0}), prefix[31:0]);
        ring_write(p + 1, ADDR_SHORT + 16'({entry[5:0], 2'd1}), {16'b0, prefix[47:32]});
        ring_write(p + 1, ADDR_SHORT + 16'({entry[5:0], 2'd2}),
                   {1'b1, 12'b0, slice[4:0], flex[7:0], length[5:0]});
    endfunction

    function automatic void write_cost(int p, int slice, int cost);
        ring_write(0, ADDR_COST + 16'(p * 32 + slice), {16'b0, cost[15:0]});
    endfunction

    function automatic void write_bucket(int slice, int fill, int burst);
        ring_write(0, ADDR_BUCKET + 16'(slice), {burst[15:0], fill[15:0]});
    endfunction

    // Slices with locators and an identity class map. Every class of one queue gets the same weight.
    task automatic setup_slices(int p, int first, int count, int locators, int weight_min, int weight_max);
        logic [47:0] key;
        int          weight;
        int          flex;
        for (int slice = first; slice < first + count; slice++) begin
            for (int index = 0; index < locators; index++) begin
                flex = $urandom_range(255, 0);
                key  = random_locator(p, slice, flex, 1);
                add_flows(p, key, 8);
            end
            for (int tclass = 0; tclass < 8; tclass++) begin
                weight = weight_min + (slice * 3 + tclass) % (weight_max - weight_min + 1);
                write_slice_map(p, slice, tclass, tclass, weight);
            end
        end
    endtask

    // One locator of the slice in every pipe, each class to the queue of its number
    task automatic node_in_every_pipe(output logic [47:0] key [PIPES], input int slice, int classes, int weight,
                                      int delay_max, int cost = -1);
        for (int p = 0; p < PIPES; p++) begin
            key[p] = random_locator(p, slice, 1);
            for (int tclass = 0; tclass < classes; tclass++)
                write_slice_map(p, slice, tclass, tclass, weight);
            if (cost >= 0)
                write_cost(p, slice, cost);
            bm[p].delay_min = 8;
            bm[p].delay_max = delay_max;
        end
        ring_wait_idle(20000);
    endtask

    function automatic logic [47:0] slice_key(int p, int slice);
        for (int index = 0; index < flow_key[p].size(); index++) begin
            logic [7:0] weight;
            logic [58:0] fields;
            fields = tables[p].classify({128'b0, 32'b0, flow_key[p][index], 80'b0}, weight);
            if (int'(fields[44:40]) == slice && !fields[56])
                return flow_key[p][index];
        end
        return '0;
    endfunction

    task automatic clear_flows();
        for (int p = 0; p < PIPES; p++) begin
            flow_key[p].delete();
            flow_class[p].delete();
            hot_key[p].delete();
        end
    endtask

    task automatic sources(bit on, int percent);
        for (int p = 0; p < PIPES; p++) begin
            source_on[p]      = on;
            source_percent[p] = percent;
        end
    endtask

    // Traffic for a while, every backlogged slice served within 400 cycles
    task automatic start_traffic(int percent, int cycles);
        stall_limit = 400;
        sources(1, percent);
        wait_cycles(cycles);
    endtask

    // ========================================================================
    // Traffic checks
    // ========================================================================

    function automatic bit pipes_busy(bit backlog_left);
        for (int p = 0; p < PIPES; p++)
            if (desc_valid[p] || script[p].size() != 0 || bm[p].expected.size() != 0
                || (!backlog_left && (bm[p].returns.size() != 0 || head_valid[p])))
                return 1;
        return 0;
    endfunction

    // Every accepted descriptor has left as a command and every length has returned
    task automatic settle(int timeout, string what, bit backlog_left = 0);
        sources(0, 0);
        `QM_TB_AWAIT(!pipes_busy(backlog_left), timeout)
        for (int p = 0; p < PIPES; p++) begin
            if (bm[p].expected.size() != 0)
                fail($sformatf("%s: pipe %0d has %0d accepted descriptors with no enqueue command",
                               what, p, bm[p].expected.size()));
            if (!backlog_left && bm[p].returns.size() != 0)
                fail($sformatf("%s: pipe %0d has %0d lengths not taken, head_ready %0b, oldest tag %0d due at cycle %0d",
                               what, p, bm[p].returns.size(), head_ready[p], bm[p].returns[0].tag,
                               bm[p].returns[0].due));
        end
    endtask

    function automatic int packets_left();
        int left;
        left = 0;
        for (int p = 0; p < PIPES; p++)
            left += bm[p].packets_due() + bm[p].returns.size() + bm[p].expected.size() + script[p].size();
        return left;
    endfunction

    // Every packet in a queue of non-zero weight is dequeued exactly once
    task automatic drain(int timeout, string what);
        sources(0, 0);
        `QM_TB_AWAIT(packets_left() == 0, timeout)
        if (packets_left() != 0) begin
            for (int p = 0; p < PIPES; p++)
                for (int queue = 0; queue < QUEUES; queue++)
                    if (bm[p].weight[queue] != 0 && bm[p].packets[queue].size() != 0)
                        fail($sformatf("%s: pipe %0d queue %0d still holds %0d packets after %0d cycles",
                                       what, p, queue, bm[p].packets[queue].size(), timeout));
        end
        settle(100, what);
    endtask

    task automatic check_reset_ports(string what);
        for (int p = 0; p < PIPES; p++) begin
            if (ready_in_reset[p] != 0)
                fail($sformatf("%s: pipe %0d desc_ready or head_ready high on %0d clk edges from the third after rst_n was asserted",
                               what, p, ready_in_reset[p]));
            ready_in_reset[p] = 0;
        end
        if (ring_ready_in_reset != 0)
            fail($sformatf("%s: ring_in_ready high on %0d ring_clk edges from the third after ring_rst_n was asserted",
                           what, ring_ready_in_reset));
        ring_ready_in_reset = 0;
    endtask

    // Every length carried the tag of its dequeue, so none was dropped
    task automatic check_dropped(string what);
        logic [31:0] data;
        logic        error;
        for (int p = 0; p < PIPES; p++) begin
            ring_read(p + 1, ADDR_STATUS, data, error);
            if (error || data != 32'd0)
                fail($sformatf("%s: pipe %0d status %08h error %0b, expected no dropped length", what, p, data, error));
        end
    endtask

    task automatic print_latency();
        for (int p = 0; p < PIPES; p++)
            if (bm[p].desc_to_enq_max > desc_to_enq_max)
                desc_to_enq_max = bm[p].desc_to_enq_max;
        $display("FIGURE desc_to_enq_max_cycles %0d", desc_to_enq_max);
    endtask

    // ========================================================================
    // Test selection
    // ========================================================================

    initial begin
        void'($value$plusargs("errors_shown=%d", error_print_limit));
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("test %s, clk period %0.4f ns", test_name, period_ns);
        #1;
        case (test_name)
            // Some runs carry a second test of their subject, since sign-off
            // allows twelve runs
            "workload":     begin
                                test_workload();
                                test_refill_load();
                            end
            "one_slice":    test_one_slice();
            "match":        test_match();
            "collide":      test_collide();
            "wakeup":       begin
                                test_wakeup();
                                test_event_order();
                            end
            "shaper":       test_shaper();
            "core_reset":   test_core_reset();
            "ring_reset":   test_ring_reset();
            "short_reset":  test_short_reset();
            "zero_weight":  test_zero_weight();
            "ring_traffic": begin
                                test_ring_traffic();
                                test_ring_ready();
                            end
            "event_order":  test_event_order();
            "ring_ready":   test_ring_ready();
            "late_charge":  test_late_charge();
            "refill_grant": test_refill_grant();
            "refill_load":  test_refill_load();
            "grant_share":  test_grant_share();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

    // ========================================================================
    // Run lengths and scenario slices
    // ========================================================================

    localparam int WORKLOAD_WARMUP     = 400;
    localparam int WORKLOAD_COLD_STALL = 800;
    localparam int WORKLOAD_WINDOW     = 2000;
    localparam int ONE_SLICE_WINDOW    = 1000;
    localparam int SHARE_WINDOW        = 3000;
    localparam int BUCKET_WINDOW       = 3000;
    localparam int FILL_LOCATORS       = 900;
    localparam int FILL_OTHER_PIPES    = 200;
    localparam int WDRR_SLICES         = 11;
    localparam int WDRR_FILLER         = 28;
    localparam int REFILL_TRIALS       = 7;
    localparam int REFILL_FIRST        = 8;
    localparam int REFILL_A            = 0;
    localparam int REFILL_PACKETS      = 17;
    localparam int REFILL_LOAD_WARMUP  = 1000;
    localparam int REFILL_LOAD_WINDOW  = 20000;
    localparam int REFILL_LOAD_STALL   = 400;
    localparam int GRANT_SHARE_WARMUP  = 400;
    localparam int GRANT_SHARE_WINDOW  = 4000;
    localparam int GRANT_SHARE_STALL   = 300;
    localparam int GRANT_SHARE_COST    = 512;
    localparam int EVENT_PIPE          = 3;
    localparam int EVENT_BURSTS        = 40;
    localparam int EVENT_PAUSE         = 64;
    localparam int EVENT_WAIT_LIMIT    = 128;
    localparam int RING_READY_FLITS    = 20;
    localparam int RING_READY_LIMIT    = 200;

    // ========================================================================
    // workload: every pipe busy every cycle, many slices and queues
    // ========================================================================

    task automatic test_workload();
        logic [47:0] key;
        int          length;
        int          swap;
        longint start_dequeues;
        longint start_accepted [PIPES];
        real    grants;
        real    lowest;
        real    rate;

        power_up();
        for (int p = 0; p < PIPES; p++) begin
            setup_slices(p, 0, 16, 2, 1, 4);
            ring_write(p + 1, ADDR_CONFIG, 32'd16);
            for (int tclass = 0; tclass < 8; tclass++)
                write_slice_map(p, 16, tclass, tclass, 1);
            write_short(p, 0, random_key(), 20, 17, 9);
            for (int tclass = 0; tclass < 8; tclass++)
                write_slice_map(p, 17, tclass, tclass, 2);

            // A length above 48, taken as 48
            key = random_key();
            write_short(p, 1, key, 60, 17, 12);
            flow_key[p].push_back(key);
            flow_class[p].push_back(3'($urandom()));

            // Keys at each prefix end: the first bit past it, and each of the last eight in it
            // Entry 8 swaps lengths with entry 3 (13 bits), or in pipe 3 with entry 13 (43 bits)
            for (int entry = 2; entry < SHORT_ENTRIES; entry++) begin
                swap   = (p == 3) ? 13 : 3;
                length = 4 + 3 * ((entry == swap) ? 8 : (entry == 8) ? swap : entry);
                key    = random_key();
                write_short(p, entry, key, length, 17, 16 + entry);
                if (length < 48) begin
                    flow_key[p].push_back(key ^ (48'd1 << (47 - length)));
                    flow_class[p].push_back(3'($urandom()));
                end
                if (length > 48)
                    length = 48;
                for (int back = 0; back < 8 && back < length; back++) begin
                    flow_key[p].push_back(key ^ (48'd1 << (48 - length + back)));
                    flow_class[p].push_back(3'($urandom()));
                end
            end
            for (int index = 0; index < 4; index++) begin
                flow_key[p].push_back(random_key());
                flow_class[p].push_back(3'($urandom()));
            end
        end
        ring_wait_idle(20000);

        // From a cold start every queue's first weight update and every
        // slice's first refill are pending at once. Refills wait for weight
        // updates and take the lowest slice first, so slices 16 and 17 can
        // wait about 400 cycles for their first dequeue. The steady window
        // is held to 400 cycles.
        stall_limit = WORKLOAD_COLD_STALL;
        sources(1, 100);
        wait_cycles(WORKLOAD_WARMUP);
        stall_limit = 400;
        for (int p = 0; p < PIPES; p++)
            for (int slice = 0; slice < SLICES; slice++)
                bm[p].last_service[slice] = cycle;

        start_dequeues = dequeues_all;
        for (int p = 0; p < PIPES; p++)
            start_accepted[p] = accepted[p];
        wait_cycles(WORKLOAD_WINDOW);
        grants = real'(dequeues_all - start_dequeues) / WORKLOAD_WINDOW;
        lowest = 4.0;
        for (int p = 0; p < PIPES; p++) begin
            rate = real'(accepted[p] - start_accepted[p]) / WORKLOAD_WINDOW;
            if (rate < lowest)
                lowest = rate;
        end
        $display("FIGURE grants_per_cycle %0.4f", grants);
        $display("FIGURE descriptors_per_cycle %0.4f", lowest);

        stall_limit = 0;
        settle(400, "workload", 1);
        check_dropped("workload");
        print_latency();
    endtask

    // ========================================================================
    // one_slice: four nodes carry all traffic, then one queue per pipe
    // ========================================================================

    task automatic test_one_slice();
        logic [47:0] key [PIPES];
        longint      start_dequeues;
        longint      start_emptied;
        longint      dequeues;
        longint      emptied;
        longint      start_queue [PIPES];
        real         grants;
        real         lowest;
        real         rate;

        power_up();
        for (int p = 0; p < PIPES; p++) begin
            key[p] = random_locator(p, 9, 1);
            write_slice_map(p, 9, 0, 0, 2);
            setup_slices(p, 5, 1, 4, 1, 8);
        end
        ring_wait_idle(20000);

        // All traffic in slice 5
        start_traffic(100, 150);
        sources(1, 30);
        wait_cycles(200);
        start_dequeues = dequeues_all;
        start_emptied  = all_emptied();
        wait_cycles(ONE_SLICE_WINDOW);
        dequeues = dequeues_all - start_dequeues;
        emptied  = all_emptied() - start_emptied;
        grants   = real'(dequeues) / ONE_SLICE_WINDOW;
        $display("FIGURE one_slice_grants_per_cycle %0.4f", grants);
        $display("one slice: %0d dequeues in %0d cycles, %0d of them emptied their queue", dequeues,
                 ONE_SLICE_WINDOW, emptied);

        // One a cycle, but for the grant after each dequeue that emptied its queue
        if (dequeues < ONE_SLICE_WINDOW - emptied)
            fail($sformatf("one slice: %0d dequeues in %0d cycles, at least %0d required (%0d emptied a queue)",
                           dequeues, ONE_SLICE_WINDOW, ONE_SLICE_WINDOW - emptied, emptied));
        drain(6000, "one slice");

        // One queue per pipe
        clear_flows();
        for (int p = 0; p < PIPES; p++) begin
            flow_key[p].push_back(key[p]);
            flow_class[p].push_back(3'd0);
        end
        sources(1, 40);
        wait_cycles(200);
        for (int p = 0; p < PIPES; p++)
            start_queue[p] = bm[p].dequeues[72];
        wait_cycles(ONE_SLICE_WINDOW);
        lowest = 1.0;
        for (int p = 0; p < PIPES; p++) begin
            rate = real'(bm[p].dequeues[72] - start_queue[p]) / ONE_SLICE_WINDOW;
            $display("pipe %0d one queue: %0.4f dequeues per cycle", p, rate);
            if (rate < lowest)
                lowest = rate;
        end
        $display("FIGURE one_queue_dequeues_per_cycle %0.4f", lowest);
        if (lowest < 0.1753)
            fail($sformatf("one queue per pipe: %0.4f dequeues per cycle, at least 0.1753 required", lowest));
        stall_limit = 0;
        drain(4000, "one queue");
        check_dropped("one slice");
        print_latency();
    endtask

    // ========================================================================
    // match: locator tables at the stated fill, short table and misses
    // ========================================================================

    logic [63:0]  case_ring [0:16383];
    logic [263:0] case_desc [0:16383];
    logic [67:0]  case_enq  [0:16383];

    function automatic bit case_present(string name);
        int handle;
        handle = $fopen(name, "r");
        if (handle == 0)
            return 0;
        $fclose(handle);
        return 1;
    endfunction

    task automatic run_case(string name);
        int pipe;
        int count;
        int enq_count [PIPES];
        logic [53:0] flit;

        power_up();
        $readmemh({"tests/cases/", name, "_ring.hex"}, case_ring);
        $readmemh({"tests/cases/", name, "_desc.hex"}, case_desc);
        $readmemh({"tests/cases/", name, "_enq.hex"}, case_enq);

        count = int'(case_ring[0]);
        $display("case %s: %0d ring flits", name, count);
        for (int index = 1; index <= count; index++) begin
            flit = case_ring[index][53:0];
            if (flit[51]) begin
                if (flit[50:48] == 3'd0)
                    shaper.write(flit[47:32], flit[31:0]);
                else if (flit[50:48] <= 3'd4)
                    void'(tables[flit[50:48] - 1].write(flit[47:32], flit[31:0]));
            end
            ring.push_flit(flit);
            if (ring.waiting.size() > 64)
                ring_wait_idle(100000);
        end
        ring_wait_idle(100000);

        for (int p = 0; p < PIPES; p++) begin
            bm[p].use_model = 1;
            enq_count[p]    = 0;
        end
        count = int'(case_enq[0]);
        for (int index = 1; index <= count; index++) begin
            pipe = int'(case_enq[index][65:64]);
            bm[pipe].model_enq.push_back(case_enq[index][63:0]);
            enq_count[pipe]++;
        end
        count = int'(case_desc[0]);
        $display("case %s: %0d descriptors", name, count);
        for (int index = 1; index <= count; index++) begin
            pipe = int'(case_desc[index][257:256]);
            script[pipe].push_back(case_desc[index][255:0]);
        end
        settle(count + 2000, name);
        for (int p = 0; p < PIPES; p++) begin
            if (bm[p].model_enq.size() != 0)
                fail($sformatf("case %s: pipe %0d sent %0d fewer enqueue commands than the model",
                               name, p, bm[p].model_enq.size()));
            bm[p].use_model = 0;
        end
    endtask

    task automatic own_match();
        logic [47:0] key;
        logic [47:0] base;
        int          placed;
        int          target;
        int          attempts;
        logic [255:0] lookups [PIPES][$];

        power_up();
        for (int p = 0; p < PIPES; p++) begin
            ring_write(p + 1, ADDR_CONFIG, 32'(17 + p));
            for (int slice = 0; slice < SLICES; slice++)
                for (int tclass = 0; tclass < 8; tclass++)
                    write_slice_map(p, slice, tclass, (slice + tclass * 3) % 8,
                                    (slice + (slice + tclass * 3) % 8) % 4);

            // Short entries: nested lengths, an equal-length pair and the last entry
            base = random_key();
            write_short(p, 0, base, 16, 20, 1);
            write_short(p, 1, {base[47:16], 16'h1234}, 32, 21, 2);
            write_short(p, 2, {base[47:16], 16'h8888}, 32, 22, 3);
            write_short(p, 3, {base[47:8], 8'h55}, 40, 23, 4);
            write_short(p, 5, {~base[47:40], 40'h0}, 8, 24, 5);
            write_short(p, 9, {base[47:24], ~base[23:22], 22'h0}, 47, 25, 6);
            write_short(p, SHORT_ENTRIES - 1, {base[47:32] ^ 16'h00f0, 32'h0}, 24, 26, 7);
            for (int index = 0; index < 8; index++) begin
                lookups[p].push_back(build_descriptor(p, {base[47:8], 8'(index)}, 3'(index), 64));
                lookups[p].push_back(build_descriptor(p, {base[47:32], base[31:24] ^ 8'h01, 24'(index)}, 3'(index), 64));
                lookups[p].push_back(build_descriptor(p, {base[47:16], 16'(index * 977)}, 3'(index), 64));
                lookups[p].push_back(build_descriptor(p, {base[47:40], 40'(index)}, 3'(index), 64));
                lookups[p].push_back(build_descriptor(p, {base[47:24], ~base[23:22], 22'(index)}, 3'(index), 64));
                lookups[p].push_back(build_descriptor(p, {base[47:32] ^ 16'h00f0, 32'(index)}, 3'(index), 64));
                lookups[p].push_back(build_descriptor(p, {~base[47:40], 40'(index * 3)}, 3'(index), 64));
                lookups[p].push_back(build_descriptor(p, random_key(), 3'(index), 64));
            end

            // A /48 entry inside the short prefixes wins over them
            key = {base[47:8], 8'h55};
            void'(place_locator(p, key, 27, 8));
            lookups[p].push_back(build_descriptor(p, key, 3'd1, 64));

            // Ways filled without moves
            target   = (p == 0) ? FILL_LOCATORS : FILL_OTHER_PIPES;
            placed   = 0;
            attempts = 0;
            while (placed < target && attempts < 20 * target) begin
                key = random_key();
                attempts++;
                if (!key_known(p, key) && place_locator(p, key, $urandom_range(31, 0), $urandom_range(255, 0))) begin
                    placed++;
                    flow_key[p].push_back(key);
                end
                if (ring.waiting.size() > 64)
                    ring_wait_idle(100000);
            end
            $display("pipe %0d: %0d locators placed of 1024 ways", p, placed + 1);
        end
        ring_wait_idle(100000);

        // Every locator looked up once, then the short and miss cases
        for (int p = 0; p < PIPES; p++) begin
            for (int index = 0; index < flow_key[p].size(); index++)
                script[p].push_back(build_descriptor(p, flow_key[p][index], 3'($urandom()), 64));
            foreach (lookups[p][index])
                script[p].push_back(lookups[p][index]);
        end
        settle(20000, "match");

        // Read back a sample of the tables
        for (int p = 0; p < PIPES; p++)
            for (int address = 0; address < 16'h0A01; address += 97)
                if (address < 16'h0900 || address >= 16'h0A00 || address % 4 != 3)
                    ring_check(p + 1, 16'(address), ERROR_CLEAR);
        ring_wait_idle(2000);
    endtask

    task automatic test_match();
        if (case_present("tests/cases/match_fill_ring.hex")) begin
            run_case("match_fill");
            if (case_present("tests/cases/match_short_ring.hex"))
                run_case("match_short");
            else
                fail("case match_short is missing");
        end else begin
            $display("tests/cases has no match cases, expected values come from the bench tables");
            own_match();
        end
        check_dropped("match");
        print_latency();
    endtask

    // ========================================================================
    // collide: enqueue, dequeue and length return on one queue and on q, q^1
    // ========================================================================

    task automatic test_collide();
        logic [47:0] key [PIPES];
        longint      start_queue;

        power_up();
        node_in_every_pipe(key, 3, 2, 2, 8);
        stall_limit = 400;

        // One queue, pipe 0 alone
        flow_key[0].push_back(key[0]);
        flow_class[0].push_back(3'd0);
        source_on[0] = 1;
        source_percent[0] = 100;
        start_queue = bm[0].dequeues[24];
        wait_cycles(600);
        $display("FIGURE collide_dequeues_per_cycle %0.4f", real'(bm[0].dequeues[24] - start_queue) / 600.0);

        // Two queues of one row
        flow_key[0].push_back(key[0]);
        flow_class[0].push_back(3'd1);
        wait_cycles(600);
        drain(3000, "collide one pipe");

        // All pipes, queues emptying and refilling
        for (int p = 0; p < PIPES; p++) begin
            flow_key[p].delete();
            flow_class[p].delete();
            flow_key[p].push_back(key[p]);
            flow_class[p].push_back(3'd0);
            flow_key[p].push_back(key[p]);
            flow_class[p].push_back(3'd1);
            bm[p].delay_max = 12;
        end
        for (int burst = 0; burst < 6; burst++) begin
            sources(1, 60);
            wait_cycles(80);
            sources(0, 0);
            wait_cycles(30);
        end
        stall_limit = 0;
        drain(3000, "collide");
        $display("same-cycle enqueue, dequeue and length return on one queue: %0d, on a shared row: %0d",
                 triple_hits, row_hits);
        if (triple_hits == 0)
            fail("collide: no cycle had an enqueue, a dequeue and a length return on one queue");
        if (row_hits == 0)
            fail("collide: no cycle had updates of q and q^1 together");
        check_dropped("collide");
        print_latency();
    endtask

    // ========================================================================
    // wakeup: a slice empties as another of its queues fills
    // ========================================================================

    function automatic bit served(int queue, longint target [PIPES]);
        for (int p = 0; p < PIPES; p++)
            if (bm[p].dequeues[queue] < target[p] || bm[p].returns.size() != 0)
                return 0;
        return 1;
    endfunction

    task automatic await_dequeues(int queue, longint target [PIPES], int timeout, string what);
        `QM_TB_AWAIT(served(queue, target), timeout)
        if (!served(queue, target))
            for (int p = 0; p < PIPES; p++)
                if (bm[p].dequeues[queue] < target[p])
                    fail($sformatf("%s: pipe %0d queue %0d not served within %0d cycles", what, p, queue, timeout));
    endtask

    // Pairs of packets to the slice of queues 48 and 49, the second sent 1 to
    // 25 cycles after the first and each pair served before the next. Hits
    // counts the cycles in which the watched queues met.
    task automatic spaced_pairs(logic [47:0] key [PIPES], int second_class, int queue, int more, string what,
                                output int hits);
        longint target [PIPES];
        for (int p = 0; p < PIPES; p++)
            same_cycle_hits[p] = 0;
        for (int offset = 0; offset <= 24; offset++) begin
            for (int p = 0; p < PIPES; p++) begin
                script[p].push_back(build_descriptor(p, key[p], 3'd0, 64));
                target[p] = bm[p].dequeues[queue] + more;
            end
            wait_cycles(offset + 1);
            for (int p = 0; p < PIPES; p++)
                script[p].push_back(build_descriptor(p, key[p], 3'(second_class), 64));
            await_dequeues(queue, target, 300, what);
        end
        hits = 0;
        for (int p = 0; p < PIPES; p++)
            hits += same_cycle_hits[p];
    endtask

    task automatic test_wakeup();
        int          hits;
        logic [47:0] key [PIPES];

        power_up();
        node_in_every_pipe(key, 6, 2, 1, 12);

        // Queue 48 empties while queue 49 gets its first packet
        watch_queue_a = 48;
        watch_queue_b = 49;
        spaced_pairs(key, 1, 49, 1, "wakeup", hits);
        $display("dequeue of queue 48 in the cycle of the first enqueue to queue 49: %0d times", hits);
        if (hits == 0)
            fail("wakeup: the dequeue and the first enqueue never met in one cycle");

        // Dequeue to empty, then at once an enqueue to the same queue
        watch_queue_b = 48;
        spaced_pairs(key, 0, 48, 2, "refill", hits);
        $display("dequeue to empty in the cycle of the next enqueue to that queue: %0d times", hits);
        if (hits == 0)
            fail("wakeup: dequeue to empty and the next enqueue never met in one cycle");
        drain(1000, "wakeup");
        check_dropped("wakeup");
        print_latency();
    endtask

    // ========================================================================
    // event_order: more slices change in a cycle than one event can report
    // ========================================================================

    // One packet into every queue, in a new random order
    task automatic event_burst(int p, logic [47:0] key [SLICES], inout int order [$]);
        order.shuffle();
        foreach (order[index])
            script[p].push_back(build_descriptor(p, key[order[index] / 8], 3'(order[index] % 8), 64));
    endtask

    // Nearly every enqueue of a burst finds its queue empty and makes its slice
    // able while dequeues make others not able, so about two slices change in
    // each cycle against one event. Weights of 4 to 7 keep every deficit
    // positive after the first packet, so a slice is able exactly while it
    // holds a packet, and its wait for a dequeue is the event's 64 cycles, one
    // turn of the round robin over the pipe's 32 nodes and the grant loop.
    task automatic test_event_order();
        int          p;
        int          order [$];
        bit          reported [SLICES];
        logic [47:0] key [SLICES];
        longint      waited;
        longint      longest;
        int          longest_slice;

        p = EVENT_PIPE;
        power_up();
        for (int slice = 0; slice < SLICES; slice++) begin
            key[slice] = random_locator(p, slice, slice, 1);
            for (int tclass = 0; tclass < 8; tclass++)
                write_slice_map(p, slice, tclass, tclass, 4 + (slice + tclass) % 4);
        end
        ring_wait_idle(20000);
        bm[p].delay_min = 0;
        bm[p].delay_max = 4;
        stall_limit     = 0;
        for (int queue = 0; queue < QUEUES; queue++)
            order.push_back(queue);

        // First packets, which wait for the weight updates and first refills
        event_burst(p, key, order);
        drain(5000, "event order, first packets");

        // Bursts with a pause between them, so the queues run empty
        for (int slice = 0; slice < SLICES; slice++)
            reported[slice] = 0;
        longest       = 0;
        longest_slice = 0;
        for (int burst = 0; burst < EVENT_BURSTS; burst++) begin
            event_burst(p, key, order);
            repeat (QUEUES + EVENT_PAUSE) begin
                @(posedge clk);
                for (int slice = 0; slice < SLICES; slice++) begin
                    waited = bm[p].backlogged(slice) ? cycle - bm[p].last_service[slice] : 0;
                    if (waited > longest) begin
                        longest       = waited;
                        longest_slice = slice;
                    end
                    if (waited > EVENT_WAIT_LIMIT && !reported[slice])
                        fail($sformatf("event order: pipe %0d slice %0d backlogged without a dequeue for %0d cycles",
                                       p, slice, EVENT_WAIT_LIMIT));
                    reported[slice] = waited > EVENT_WAIT_LIMIT;
                end
            end
        end
        $display("event order: longest wait of a backlogged slice for a dequeue %0d cycles (slice %0d)",
                 longest, longest_slice);
        $display("FIGURE event_order_wait_max %0d", longest);

        drain(5000, "event order");
        check_dropped("event order");
        print_latency();
    endtask

    // ========================================================================
    // shaper: node rates by cost, debt beyond one turn, inserts at the read slot
    // ========================================================================

    // One packet at a time, so each gap is set by the charge of the packet before it
    task automatic shaper_node(int p, logic [47:0] key, int slice, int cost, int length_a, int length_b,
                               int count = 6);
        int     queue;
        longint dequeued;
        longint count_at_send;
        longint head_cycle;
        longint debt;
        longint total;
        int     slots;
        int     length;
        int     gap;
        int     previous_gap;
        int     previous_slots;

        queue = slice * 8;
        debt  = 0;
        slots = 0;
        for (int index = 0; index < count; index++) begin
            length = (index % 2 == 0) ? length_a : length_b;
            count_at_send = bm[p].dequeues[queue];
            script[p].push_back(build_descriptor(p, key, 3'd0, length));
            while (bm[p].dequeues[queue] == count_at_send && cycle < 200000)
                @(posedge clk);
            dequeued = cycle;
            if (index > 0) begin
                gap = int'(dequeued - head_cycle);
                $display("pipe %0d cost %0d: gap %0d cycles after a wait of %0d slots", p, cost, gap, slots);
                if (length_a == length_b) begin
                    if (gap < 4 * (slots - 1) || gap > 4 * slots + 48)
                        fail($sformatf("shaper: pipe %0d node gap %0d cycles, expected %0d slots of 4 cycles",
                                       p, gap, slots));
                end else begin
                    // The debt may be paid in this wait or the next, so a long and a short wait are judged together
                    if (slots == 127 && gap < 4 * 126)
                        fail($sformatf("shaper: pipe %0d node gap %0d cycles after a clamped wait of 127 slots", p, gap));
                    if (index % 2 == 0 && (gap + previous_gap < 4 * (slots + previous_slots - 2)
                                           || gap + previous_gap > 4 * (slots + previous_slots) + 96))
                        fail($sformatf("shaper: pipe %0d node gaps %0d and %0d cycles, expected %0d slots of 4 cycles together",
                                       p, previous_gap, gap, slots + previous_slots));
                end
                previous_gap   = gap;
                previous_slots = slots;
            end
            while (bm[p].last_head[queue] < dequeued)
                @(posedge clk);
            head_cycle = bm[p].last_head[queue];

            // Wait of this charge, with the debt of the one before
            total = longint'(length) * cost + debt;
            if (total >= 4096) begin
                slots = int'(total >> 12);
                if (slots > 127)
                    slots = 127;
                debt = total - longint'(slots) * 4096;
            end else begin
                slots = 0;
                debt  = 0;
            end
            wait_cycles(16);
        end
    endtask

    // Two charges of one node a few cycles apart, the second while the first is
    // still in the charge pipeline or the node already waits in the wheel: the
    // node waits for both, 400 slots in all, at every spacing of the two
    task automatic shaper_debt(int p, logic [47:0] key, int slice);
        int     queue;
        int     sent;
        int     held;
        longint count_at_send;
        longint charged;
        int     gap;

        queue   = slice * 8;
        charged = -1;
        hold_lengths(p);
        for (int trial = 0; trial <= 5; trial++) begin
            sent = (trial < 5) ? 2 : 1;
            count_at_send = bm[p].dequeues[queue];
            for (int index = 0; index < sent; index++)
                script[p].push_back(build_descriptor(p, key, 3'd0, 200));
            while (bm[p].dequeues[queue] == count_at_send && cycle < 200000)
                @(posedge clk);
            if (charged >= 0) begin
                gap = int'(cycle - charged);
                $display("pipe %0d cost 4096: gap %0d cycles after two charges of 200 bytes", p, gap);
                if (gap < 4 * 398 || gap > 4 * 400 + 48)
                    fail($sformatf("shaper: pipe %0d node gap %0d cycles after two charges of 200 bytes %0d cycles apart, expected 400 slots of 4 cycles",
                                   p, gap, trial));
            end
            while (bm[p].dequeues[queue] < count_at_send + sent && cycle < 200000)
                @(posedge clk);
            wait_cycles(4);
            held = bm[p].returns.size();
            head_allow[p] = 1;
            while (bm[p].returns.size() == held && cycle < 200000)
                @(posedge clk);
            charged = bm[p].last_head[queue];
            if (sent == 2) begin
                wait_cycles(trial);
                head_allow[p] = 1;
                while (bm[p].returns.size() != 0 && cycle < 200000)
                    @(posedge clk);
            end
        end
        release_lengths(p);
        bm[p].delay_min = 8;
        bm[p].delay_max = 8;
    endtask

    // ------------------------------------------------------------------------
    // Charge pipeline collisions
    // ------------------------------------------------------------------------

    localparam int CHARGE_PIPE  = 1;
    localparam int CHARGE_SLICE = 21;

    int charge_trials;

    // Cycle of the next clk edge whose negedge raises head_allow, so that the
    // length leaves on the edge two cycles later
    task automatic release_at(int p, longint at);
        while (cycle < at)
            @(negedge clk);
        head_allow[p]++;
        @(negedge clk);
    endtask

    // One packet per length to queue 0 of the node's slice, all dequeued with
    // their lengths held. The lengths leave at the given offsets from the
    // first one, and one more packet of 1 byte is sent once all have been
    // charged. By the QM Block Interface, section 6.3, the node waits for
    // every charge exactly once, and a charge is decided after its length
    // arrives, so that packet is dequeued no earlier than the waits of each
    // length and of those after it, less two slots (the slot phase and a
    // fraction kept as debt), after that length. It is dequeued no later
    // than the last length plus the whole sum.
    task automatic charge_trial(int p, logic [47:0] key, int slice, int cost, int lengths [$], int offsets [$],
                                string what);
        int     queue;
        longint start_count;
        longint base;
        longint first;
        longint latest;
        longint total;
        longint after;
        longint low;
        longint high;
        longint gap;

        if (shaper.cost[p * 32 + slice] != cost) begin
            write_cost(p, slice, cost);
            ring_wait_idle(2000);
        end

        charge_trials++;
        queue       = slice * 8;
        start_count = bm[p].dequeues[queue];
        total       = 0;
        latest      = 0;
        foreach (lengths[index]) begin
            script[p].push_back(build_descriptor(p, key, 3'd0, lengths[index]));
            total += longint'(lengths[index]) * cost;
            if (offsets[index] > latest)
                latest = offsets[index];
        end
        `QM_TB_AWAIT(bm[p].dequeues[queue] == start_count + lengths.size(), 300)
        if (bm[p].dequeues[queue] != start_count + lengths.size()) begin
            fail($sformatf("%s: pipe %0d dequeued %0d of %0d packets of the node", what, p,
                           bm[p].dequeues[queue] - start_count, lengths.size()));
            return;
        end
        wait_cycles(6);

        @(negedge clk);
        base = cycle;
        foreach (offsets[index])
            release_at(p, base + offsets[index]);
        `QM_TB_AWAIT(bm[p].returns.size() == 0, 100)
        first = base + 2;

        // Sent once every charge has been decided at the top
        wait_cycles(40);
        script[p].push_back(build_descriptor(p, key, 3'd0, 1));
        `QM_TB_AWAIT(bm[p].dequeues[queue] == start_count + lengths.size() + 1, 4 * (total >> 12) + 400)
        gap   = bm[p].last_dequeue[queue] - first;
        high  = latest + 4 * (total >> 12) + 64;
        low   = 0;
        after = total;
        foreach (lengths[index]) begin
            if (offsets[index] + 4 * (after >> 12) - 8 > low)
                low = offsets[index] + 4 * (after >> 12) - 8;
            after -= longint'(lengths[index]) * cost;
        end
        if (bm[p].dequeues[queue] != start_count + lengths.size() + 1)
            fail($sformatf("%s: pipe %0d node never due again after charges of %0d slots", what, p, total >> 12));
        else if (gap < low || gap > high)
            fail($sformatf("%s: pipe %0d node due %0d cycles after its first charge, expected %0d to %0d (%0d slots, last length at %0d)",
                           what, p, gap, low, high, total >> 12, latest));

        // The last packet's own charge waited out
        head_allow[p] = 1;
        `QM_TB_AWAIT(bm[p].returns.size() == 0, 100)
        wait_cycles(4 * ((longint'(cost) >> 12) + 2) + 40);
    endtask

    // Charges decided around the expiry of the node's wait: B and C, back to
    // back, reach C6 and C5 from several cycles before the read of the slot
    // that A waits for to several after its expiry. Without debt at the
    // expiry the node is freed, with the debt of A2 it is issued again. A
    // long B alone then meets the expiry in C5, where only the registered
    // copy knows that the node is free, and must be waited from its arrival.
    task automatic charges_at_expiry(int p, logic [47:0] key, int slice, string what);
        for (int step = 56; step <= 72; step++) begin
            charge_trial(p, key, slice, 1024, '{64, 16, 16}, '{0, step, step + 1}, what);
            charge_trial(p, key, slice, 1024, '{64, 16, 16, 16}, '{0, 1, step, step + 1}, what);
            charge_trial(p, key, slice, 1024, '{64, 256}, '{0, step}, what);
        end
    endtask

    // Two and three charges of one node in C5 to C7, and at every spacing
    // up to four cycles
    task automatic charges_back_to_back(int p, logic [47:0] key, int slice, string what);
        for (int spacing = 1; spacing <= 4; spacing++) begin
            charge_trial(p, key, slice, 1024, '{64, 64}, '{0, spacing}, what);
            charge_trial(p, key, slice, 1024, '{64, 64, 64}, '{0, spacing, 2 * spacing}, what);
        end
    endtask

    // Waits of 127 and 128 slots, whose row is the one read a slot before,
    // and at 1.5 slots a wait of one slot decided in each cycle of a slot
    // with a charge of the same node one cycle behind it
    task automatic charges_wheel_wrap(int p, logic [47:0] key, int slice, string what);
        charge_trial(p, key, slice, 4096, '{127}, '{0}, what);
        charge_trial(p, key, slice, 4096, '{128}, '{0}, what);
        for (int phase = 0; phase < 8; phase++) begin
            charge_trial(p, key, slice, 96, '{64, 1000}, '{0, 1}, what);
            wait_cycles(1 + phase);
        end
    endtask

    // A charge of 60 slots met by a core reset from the cycle its length
    // leaves to about ten cycles after its decision, so the reset finds it
    // in each stage of the charge pipeline. After the sweep the node must be
    // due at once, and its first charge, of 60 slots, must be waited exactly
    // once: a wheel bit or debt left by the reset frees it early or late.
    task automatic charge_meets_reset(int p, logic [47:0] key, int slice, string what);
        int     queue;
        longint base;
        longint sent;
        longint first;
        longint gap;

        queue = slice * 8;
        write_cost(p, slice, 3840);
        ring_wait_idle(2000);
        for (int offset = 2; offset <= 26; offset++) begin
            charge_trials++;
            script[p].push_back(build_descriptor(p, key, 3'd0, 64));
            `QM_TB_AWAIT(bm[p].returns.size() == 1, 300)
            wait_cycles(6);
            @(negedge clk);
            base = cycle;
            release_at(p, base);
            while (cycle < base + offset)
                @(posedge clk);
            core_reset_pulse(what);
            head_allow[p] = 0;
            wait_cycles(4);

            // Due at once
            sent = cycle;
            script[p].push_back(build_descriptor(p, key, 3'd0, 64));
            `QM_TB_AWAIT(bm[p].returns.size() == 1, 300)
            if (bm[p].returns.size() != 1 || bm[p].last_dequeue[queue] - sent > 40) begin
                fail($sformatf("%s: pipe %0d node not due after a reset %0d cycles after its charge's length",
                               what, p, offset));
                continue;
            end

            // First charge after the sweep
            wait_cycles(4);
            @(negedge clk);
            base = cycle;
            release_at(p, base);
            first = base + 2;
            wait_cycles(30);
            script[p].push_back(build_descriptor(p, key, 3'd0, 1));
            `QM_TB_AWAIT(bm[p].returns.size() == 1, 600)
            gap = bm[p].last_dequeue[queue] - first;
            if (bm[p].returns.size() != 1)
                fail($sformatf("%s: pipe %0d node never due after its first charge following a reset", what, p));
            else if (gap < 4 * 58 || gap > 4 * 60 + 64)
                fail($sformatf("%s: pipe %0d node due %0d cycles after its first charge of 60 slots following a reset %0d cycles after a charge, expected %0d to %0d",
                               what, p, gap, offset, 4 * 58, 4 * 60 + 64));
            head_allow[p] = 1;
            `QM_TB_AWAIT(bm[p].returns.size() == 0, 100)
            wait_cycles(8);
        end
    endtask

    task automatic charge_collisions();
        logic [47:0] key;
        int          p;
        longint      start;

        start = cycle;
        p     = CHARGE_PIPE;
        key = random_locator(p, CHARGE_SLICE, 1, 1);
        write_slice_map(p, CHARGE_SLICE, 0, 0, 1);
        ring_wait_idle(20000);
        hold_lengths(p);
        charge_trials = 0;
        charges_back_to_back(p, key, CHARGE_SLICE, "shaper_back_to_back");
        charges_at_expiry(p, key, CHARGE_SLICE, "shaper_expire_decide");
        charges_wheel_wrap(p, key, CHARGE_SLICE, "shaper_wheel_wrap");
        charge_meets_reset(p, key, CHARGE_SLICE, "shaper_reset_insert");
        $display("charge collisions: %0d trials on node %0d, from cycle %0d", charge_trials,
                 p * 32 + CHARGE_SLICE, start);
        release_lengths(p);
        write_cost(p, CHARGE_SLICE, 0);
        ring_wait_idle(2000);
        settle(400, "charge collisions");
    endtask

    task automatic test_shaper();
        logic [47:0] key [PIPES];
        int          slice [PIPES] = '{10, 11, 12, 13};
        int          cost [PIPES]  = '{256, 512, 4096, 0};
        int          first [PIPES] = '{512, 512, 200, 512};
        int          second [PIPES] = '{512, 512, 20, 512};
        longint      start_node [PIPES][2];
        logic [47:0] late_key;

        power_up();
        for (int p = 0; p < PIPES; p++) begin
            key[p] = random_locator(p, slice[p], 1);
            write_slice_map(p, slice[p], 0, 0, 1);
            write_cost(p, slice[p], cost[p]);
            bm[p].delay_min = 8;
            bm[p].delay_max = 8;
        end
        // A second node of pipe 3, whose charges follow the first node's six and
        // so pass every entry of the pipe's charge queue up to the fourteenth:
        // lengths of 512 bytes, with only bit 9 set, must charge exactly
        late_key = random_locator(3, 27, 1, 1);
        write_slice_map(3, 27, 0, 0, 1);
        write_cost(3, 27, 256);
        ring_wait_idle(20000);

        fork
            shaper_node(0, key[0], slice[0], cost[0], first[0], second[0]);
            shaper_node(1, key[1], slice[1], cost[1], first[1], second[1]);
            shaper_node(2, key[2], slice[2], cost[2], first[2], second[2]);
            begin
                shaper_node(3, key[3], slice[3], cost[3], first[3], second[3]);
                shaper_node(3, late_key, 27, 256, 512, 512, 8);
            end
        join
        settle(200, "shaper rates");
        shaper_debt(2, key[2], slice[2]);
        settle(200, "shaper debt");

        // Waits of one and two slots, so inserts meet the slot being read
        for (int p = 0; p < PIPES; p++) begin
            setup_slices(p, 16, 2, 1, 1, 2);
            write_cost(p, 16, 64);
            write_cost(p, 17, 128);
            length_mode[p]  = LENGTH_FIXED;
            length_fixed[p] = 64;
            bm[p].delay_max = 14;
        end
        ring_wait_idle(20000);
        for (int p = 0; p < PIPES; p++) begin
            start_node[p][0] = bm[p].last_service[16];
            start_node[p][1] = bm[p].last_service[17];
        end
        stall_limit = 300;
        sources(1, 20);
        wait_cycles(1500);
        for (int p = 0; p < PIPES; p++)
            for (int index = 0; index < 2; index++)
                if (bm[p].last_service[16 + index] == start_node[p][index])
                    fail($sformatf("shaper: pipe %0d slice %0d never served", p, 16 + index));
        drain(3000, "shaper");
        stall_limit = 0;
        charge_collisions();
        check_dropped("shaper");
        print_latency();
    endtask

    // ========================================================================
    // core_reset: rst_n alone in mid-traffic
    // ========================================================================

    // Two packets in every queue of every slice, each of which must be
    // dequeued. Every deficit starts cleared and is refilled before its queue
    // is served, so every queue is left with a positive deficit.
    task automatic serve_every_queue(string what);
        for (int p = 0; p < PIPES; p++) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                wdrr_key[p][slice] = random_locator(p, slice, 6, 1);
                for (int tclass = 0; tclass < 8; tclass++)
                    write_slice_map(p, slice, tclass, tclass, 1 + (slice + tclass) % 3);
                if (ring.waiting.size() > 64)
                    ring_wait_idle(100000);
            end
        end
        ring_wait_idle(20000);

        for (int round = 0; round < 2; round++)
            for (int p = 0; p < PIPES; p++)
                for (int queue = 0; queue < QUEUES; queue++)
                    script[p].push_back(build_descriptor(p, wdrr_key[p][queue >> 3], 3'(queue & 7), 64));
        drain(8000, what);
    endtask

    // Select B has not been written since serve_every_queue, so after the
    // reset it cannot send. Its first enqueue sets its positive flag only
    // through the weight update, in W four cycles after D5, so the grant is
    // timed to reach G2 in those cycles: its dequeue command leaves 1 to 4
    // cycles after B's enqueue command. B - 1 is dequeued first, which leaves
    // the pointer ahead of B, and B - 2 is refilled, so the grant must take
    // B - 2. Both delays are measured on B - 1.
    task automatic first_enqueue_trial(int p, int slice, int target, output bit met);
        int     previous;
        int     able;
        int     enqueue_delay;
        int     grant_delay;
        int     lead;
        int     gap;
        longint start;

        previous = slice * 8 + (target + 7) % 8;
        able     = slice * 8 + (target + 6) % 8;

        @(negedge clk);
        start = cycle;
        script[p].push_back(build_descriptor(p, wdrr_key[p][slice], 3'(previous), 64));
        wait_cycles(40);
        enqueue_delay = int'(bm[p].last_enqueue[previous] - start);

        @(negedge clk);
        start = cycle;
        head_allow[p] = 1;
        wait_cycles(40);
        grant_delay = int'(bm[p].last_dequeue[previous] - start);

        script[p].push_back(build_descriptor(p, wdrr_key[p][slice], 3'(able), 64));
        wait_cycles(40);

        // B's enqueue command two cycles ahead of the grant's dequeue command
        lead = grant_delay - enqueue_delay - 2;
        @(negedge clk);
        start = cycle;
        if (lead >= 0) begin
            head_allow[p] = 1;
            repeat (lead) @(negedge clk);
            script[p].push_back(build_descriptor(p, wdrr_key[p][slice], 3'(target), 64));
        end else begin
            script[p].push_back(build_descriptor(p, wdrr_key[p][slice], 3'(target), 64));
            repeat (-lead) @(negedge clk);
            head_allow[p] = 1;
        end
        wait_cycles(40);
        gap = int'(bm[p].last_dequeue[able] - bm[p].last_enqueue[slice * 8 + target]);
        met = bm[p].last_dequeue[able] > start && gap >= 1 && gap <= 4;

        // B refilled and dequeued
        @(negedge clk);
        head_allow[p] = 1;
        wait_cycles(40);
    endtask

    // Every slice left to the checks of the buffer manager model
    task automatic wdrr_phase_end(string what);
        for (int p = 0; p < PIPES; p++) begin
            for (int slice = 0; slice < SLICES; slice++)
                wdrr_on[p][slice] = 0;
            release_lengths(p);
        end
        drain(2000, what);
        check_dropped(what);
    endtask

    // Sixteen held lengths of a queue that no trial uses, then two rounds of
    // trials in every slice, with another select in each pipe and round. The
    // pipes start 8 cycles apart, so that their charges and grants do not
    // meet at the top.
    task automatic first_enqueue(string what);
        bit met [PIPES];
        int meetings [PIPES];

        @(posedge clk);
        core_reset_pulse(what);
        wait_cycles(20);

        for (int p = 0; p < PIPES; p++) begin
            for (int slice = 0; slice < SLICES; slice++)
                wdrr_start(p, slice);
            hold_lengths(p);
            meetings[p] = 0;
            for (int index = 0; index < CHARGE_LIMIT; index++)
                script[p].push_back(build_descriptor(p, wdrr_key[p][31], 3'((2 * p + 2) % 8), 64));
        end
        await_held(CHARGE_LIMIT, what, "held lengths");

        for (int round = 0; round < 2; round++)
            for (int slice = 0; slice < SLICES; slice++) begin
                fork
                    first_enqueue_trial(0, slice, (slice + round) % 8, met[0]);
                    begin
                        wait_cycles(8);
                        first_enqueue_trial(1, slice, (slice + 2 + round) % 8, met[1]);
                    end
                    begin
                        wait_cycles(16);
                        first_enqueue_trial(2, slice, (slice + 4 + round) % 8, met[2]);
                    end
                    begin
                        wait_cycles(24);
                        first_enqueue_trial(3, slice, (slice + 6 + round) % 8, met[3]);
                    end
                join
                for (int p = 0; p < PIPES; p++)
                    meetings[p] += met[p];
            end

        for (int p = 0; p < PIPES; p++) begin
            $display("%s: pipe %0d, %0d of %0d first enqueues met by a grant, %0d dequeues checked",
                     what, p, meetings[p], 2 * SLICES, wdrr_checked[p]);
            if (meetings[p] < 2 * SLICES)
                fail($sformatf("%s: pipe %0d, only %0d of %0d trials had the grant's dequeue 1 to 4 cycles after the enqueue",
                               what, p, meetings[p], 2 * SLICES));
            wdrr_checked[p] = 0;
            wdrr_refills[p] = 0;
        end
        wdrr_phase_end(what);
    endtask

    // Lets count dequeues through pipe p. Lengths are held, so once sixteen
    // are held the pipe is granted nothing, and each length released lets one
    // grant through.
    task automatic pointer_grants(int p, int count, string what);
        longint target;
        int     waited;

        target = bm[p].total_dequeues + count;
        waited = 0;
        while (bm[p].total_dequeues < target && waited < 200 * count) begin
            if (bm[p].returns.size() >= CHARGE_LIMIT && head_allow[p] == 0)
                head_allow[p] = 1;
            @(posedge clk);
            waited++;
        end
        if (bm[p].total_dequeues < target)
            fail($sformatf("%s: pipe %0d made %0d of %0d dequeues", what, p,
                           count - int'(target - bm[p].total_dequeues), count));
    endtask

    task automatic pointer_grants_all(int count, string what);
        fork
            pointer_grants(0, count, what);
            pointer_grants(1, count, what);
            pointer_grants(2, count, what);
            pointer_grants(3, count, what);
        join
    endtask

    // One packet to the select in every slice of the pipe
    task automatic pointer_packets(int p, int select);
        for (int slice = 0; slice < SLICES; slice++)
            script[p].push_back(build_descriptor(p, wdrr_key[p][slice], 3'(select), 64));
    endtask

    task automatic pointer_packets_all(int select, int settle_cycles);
        for (int p = 0; p < PIPES; p++)
            pointer_packets(p, select);
        `QM_TB_AWAIT(!pipes_busy(1), 2000)
        wait_cycles(settle_cycles);
    endtask

    // Every slice of every pipe at once, from a core reset. A pick from
    // pointer X between queues X - 1 and X takes X only when the pointer is
    // exactly X, so each such pick checks the pointer that the step before
    // left: the reset value and the first refill, the value each grant
    // sets, and the step of each refill.
    task automatic wdrr_pointers(string what);
        int     pointer;
        longint checked [PIPES];

        @(posedge clk);
        core_reset_pulse(what);
        wait_cycles(20);
        for (int p = 0; p < PIPES; p++) begin
            hold_lengths(p);
            checked[p] = wdrr_checked[p];
        end

        // Queues 0 and 1 of a slice arrive together, so that the slice's first
        // refill covers both and moves the pointer from 0 to 1. The model
        // refills at the first enqueue, so the two picks are listed instead.
        for (int p = 0; p < PIPES; p++)
            for (int slice = 0; slice < SLICES; slice++) begin
                script[p].push_back(build_descriptor(p, wdrr_key[p][slice], 3'd0, 64));
                script[p].push_back(build_descriptor(p, wdrr_key[p][slice], 3'd1, 64));
                expect_select[p][slice].push_back(1);
                expect_select[p][slice].push_back(0);
            end
        pointer_grants_all(2 * SLICES, what);

        // Model from here on: both queues refilled, pointer 0
        for (int p = 0; p < PIPES; p++)
            for (int slice = 0; slice < SLICES; slice++) begin
                if (expect_select[p][slice].size() != 0)
                    fail($sformatf("%s: pipe %0d slice %0d missed %0d listed dequeues", what, p, slice,
                                   expect_select[p][slice].size()));
                expect_select[p][slice].delete();
                wdrr_start(p, slice);
                for (int select = 0; select < 2; select++) begin
                    wdrr_weight[p][slice][select]  = 1 + (slice + select) % 3;
                    wdrr_deficit[p][slice][select] = longint'(wdrr_weight[p][slice][select]) * WEIGHT_UNIT;
                end
            end
        pointer_packets_all(1, 20);
        pointer_grants_all(SLICES, what);

        // From pointer X, queue X + 1 is refilled alone, which moves the
        // pointer to X + 1, and X and X + 1 are then picked in that order
        for (pointer = 1; pointer < 7; pointer++) begin
            pointer_packets_all(pointer + 1, 400);
            pointer_packets_all(pointer, 20);
            pointer_grants_all(2 * SLICES, what);
            pointer_packets_all(pointer + 1, 20);
            pointer_grants_all(SLICES, what);
        end

        // Pointer 7 and queue 3 backlogged. Grants to the same slice of the
        // other pipes must leave the pointer where it is, so queue 7, given
        // a packet just before its own pipe is granted, is picked first.
        // Pipe 0 goes first in one round and last in the other.
        for (int round = 0; round < 2; round++) begin
            pointer_packets_all((round == 0) ? 3 : 6, 20);
            for (int index = 0; index < PIPES; index++) begin
                int p;
                p = (round == 0) ? index : PIPES - 1 - index;
                pointer_packets(p, (round == 0) ? 7 : 3);
                `QM_TB_AWAIT(!pipes_busy(1), 2000)
                wait_cycles(20);
                pointer_grants(p, 2 * SLICES, what);
            end
        end

        for (int p = 0; p < PIPES; p++) begin
            $display("%s: pipe %0d, %0d dequeues checked", what, p, wdrr_checked[p] - checked[p]);
            if (wdrr_checked[p] - checked[p] != 25 * SLICES)
                fail($sformatf("%s: pipe %0d, %0d dequeues checked, expected %0d", what, p,
                               wdrr_checked[p] - checked[p], 25 * SLICES));
        end
        wdrr_phase_end(what);
    endtask

    // ------------------------------------------------------------------------
    // Ring writes met by a core reset
    // ------------------------------------------------------------------------

    localparam int MEET_TOP_COST   = 0;
    localparam int MEET_TOP_BUCKET = 1;
    localparam int MEET_PIPE       = 2;

    int meet_errored;
    int meet_kept;
    int meet_split;

    function automatic logic [15:0] meet_address(int kind, int trial);
        case (kind)
            MEET_TOP_COST:   return ADDR_COST + 16'd5;
            MEET_TOP_BUCKET: return ADDR_BUCKET + 16'd6;
            default:         return (trial % 2 == 0) ? ADDR_SLICE_MAP + 16'h00FD : ADDR_CONFIG;
        endcase
    endfunction

    function automatic logic [31:0] meet_word(int kind, int trial, logic [15:0] address, logic [31:0] old_word);
        case (kind)
            MEET_TOP_COST:   return {16'b0, 16'(16'h0100 + trial)};
            MEET_TOP_BUCKET: return {16'(trial + 1), 16'(16'h0040 + trial)};
            default:         return (address == ADDR_CONFIG) ? 32'(old_word[4:0] ^ 5'(1 + trial % 31))
                                                             : {21'b0, 8'(trial % 200 + 1), 3'(trial)};
        endcase
    endfunction

    // One write presented on ring_in, with rst_n asserted offset clk edges
    // after the ring edge that raises ring_in_valid. A write answered without
    // error must be kept, and one answered with error must leave the old word.
    task automatic write_meets_reset(int target, int kind, int offset, int trial, string what,
                                     output bit errored);
        logic [15:0] address;
        logic [31:0] old_word;
        logic [31:0] new_word;
        logic [31:0] data;
        logic        error;
        bit          kept;

        address  = meet_address(kind, trial);
        old_word = (target == 0) ? shaper.read(address) : tables[target - 1].read(address);
        new_word = meet_word(kind, trial, address, old_word);

        ring_wait_idle(20000);
        @(posedge ring_clk);
        #8.0;
        ring.push(target, address, 1'b1, new_word, ERROR_EITHER, 0, '0);
        @(posedge ring_clk);
        repeat (offset) @(posedge clk);
        core_reset_pulse(what);
        ring_wait_idle(2000);
        errored = ring.last_error;

        // A pipe has ended its sweep once its readies are high, so only a top
        // register waits for the top's sweep
        if (target == 0)
            do ring_read(0, ADDR_TOP_STATUS, data, error);
            while (data[0] === 1'b1 && cycle < 2000000);

        ring_read(target, address, data, error);
        kept = (data == new_word);
        $display("%s: target %0d address %04h reset %0d clk edges after ring_in_valid: %s, %s", what, target,
                 address, offset, errored ? "error" : "no error", kept ? "written" : (data == old_word) ? "not written" : "other word");
        if (error)
            fail($sformatf("%s: read back of %04h answered with error", what, address));
        else if (!kept && data != old_word)
            fail($sformatf("%s: target %0d %04h reads %08h, neither the old %08h nor the new %08h", what, target,
                           address, data, old_word, new_word));
        else if (errored && kept)
            fail($sformatf("%s: target %0d write %04h = %08h answered with error but written (reset %0d clk edges after ring_in_valid)",
                           what, target, address, new_word, offset));
        else if (!errored && !kept)
            fail($sformatf("%s: target %0d write %04h = %08h answered without error but not written (reset %0d clk edges after ring_in_valid)",
                           what, target, address, new_word, offset));

        meet_errored += errored;
        meet_kept    += kept;
        meet_split   += (errored == kept);
        if (target == 0)
            shaper.write(address, kept ? new_word : old_word);
        else if (kept)
            void'(tables[target - 1].write(address, new_word));
    endtask

    // Steps of four clk edges until a write completes, then every edge from
    // the last step that failed, twice, so that the reset's first cycle in the logic
    // meets the acknowledge of the access exactly. Returns the first offset
    // at which a write completed.
    task automatic sweep_reset_write(int target, int kind, int start, string what, output int completed);
        bit errored;
        int trial;
        int offset;

        trial     = 0;
        completed = -1;
        for (offset = start; offset < start + 300 && completed < 0; offset += 4) begin
            write_meets_reset(target, kind, offset, trial++, what, errored);
            if (!errored)
                completed = offset;
        end
        if (completed < 0) begin
            fail($sformatf("%s: target %0d, no write completed with rst_n asserted up to %0d clk edges after it",
                           what, target, offset));
            return;
        end
        if (completed == start)
            fail($sformatf("%s: target %0d, the first write of the sweep already completed, so the sweep starts too late",
                           what, target));
        for (int round = 0; round < 2; round++)
            for (offset = completed - 4; offset <= completed; offset++)
                write_meets_reset(target, kind, offset, trial++, what, errored);
    endtask

    task automatic write_meets_reset_all(string what);
        int completed;
        int start;

        meet_errored = 0;
        meet_kept    = 0;
        meet_split   = 0;
        ring_wait_idle(20000);
        for (int p = 0; p < PIPES; p++)
            ring_check(p + 1, ADDR_CONFIG, ERROR_CLEAR);
        ring_wait_idle(2000);

        sweep_reset_write(0, MEET_TOP_COST, 0, what, completed);
        sweep_reset_write(0, MEET_TOP_BUCKET, 0, what, completed);
        start = 0;
        for (int target = 1; target <= PIPES; target++) begin
            sweep_reset_write(target, MEET_PIPE, start, what, completed);
            start = (completed > 6) ? completed - 6 : 0;
        end
        $display("%s: %0d writes answered with error, %0d written, %0d of them both or neither",
                 what, meet_errored, meet_kept, meet_split);

        // Rates off again
        write_cost(0, 5, 0);
        write_bucket(6, 0, 0);
        ring_wait_idle(2000);
    endtask

    task automatic test_core_reset();
        logic [31:0] data;
        logic        error;

        power_up();
        for (int p = 0; p < PIPES; p++) begin
            setup_slices(p, 1, 8, 1, 1, 3);
            ring_write(p + 1, ADDR_CONFIG, 32'd4);
            write_cost(p, 1, 8);
        end
        ring_wait_idle(20000);
        start_traffic(40, 600);

        // Ring reads to the pipes in flight across the reset
        check_slice_reads(1);
        wait_cycles(250);

        // Reset with lengths outstanding, every port kept busy
        @(posedge clk);
        #(period_ns * 0.37);
        rst_n = 1'b0;
        stall_limit = 0;
        sources(1, 100);
        wait_cycles(12);
        for (int p = 0; p < PIPES; p++)
            ring_check(p + 1, 16'h0001, ERROR_EITHER);
        ring_check(0, ADDR_COST + 16'd1, ERROR_EITHER);

        // Length of the oldest dequeue cut off by the reset
        for (int p = 0; p < PIPES; p++) begin
            stale_tag[p]     = bm[p].stale_tag;
            stale_pending[p] = 1;
        end
        #(period_ns * 0.21);
        rst_n = 1'b1;
        @(posedge ring_clk);
        for (int p = 0; p < PIPES; p++)
            ring_check(p + 1, 16'h0001, ERROR_EITHER);
        ring_check(0, ADDR_COST + 16'd1, ERROR_EITHER);
        wait_pipes_ready(2000, "core reset");
        sources(1, 40);
        check_reset_ports("core reset");
        for (int p = 0; p < PIPES; p++)
            $display("pipe %0d: %0d descriptors accepted on the two edges after rst_n, lost", p, lost_in_reset[p]);

        // Configuration kept
        wait_cycles(20);
        stall_limit = 400;
        for (int p = 0; p < PIPES; p++) begin
            check_locators(p, 37);
            ring_check(p + 1, ADDR_SLICE_MAP + 16'd9, ERROR_CLEAR);
            ring_check(p + 1, ADDR_CONFIG, ERROR_CLEAR);
            ring_check(0, ADDR_COST + 16'(p * 32 + 1), ERROR_CLEAR);
        end
        wait_cycles(800);
        stall_limit = 0;
        drain(4000, "core reset");

        // Stale lengths are dropped and counted
        for (int p = 0; p < PIPES; p++) begin
            ring_read(p + 1, ADDR_STATUS, data, error);
            if (error || data[7:0] != 8'd1 || data[8])
                fail($sformatf("core reset: pipe %0d status %08h error %0b, expected one dropped length",
                               p, data, error));
        end
        // Length with the next tag while no dequeue is outstanding
        for (int p = 0; p < PIPES; p++) begin
            stale_tag[p]     = 8'(bm[p].tag_next);
            stale_pending[p] = 1;
        end
        wait_cycles(30);
        for (int p = 0; p < PIPES; p++) begin
            ring_read(p + 1, ADDR_STATUS, data, error);
            if (error || data[7:0] != 8'd2)
                fail($sformatf("core reset: pipe %0d status %08h after a second stale length, expected 2 dropped",
                               p, data));
        end

        // Accesses to the top's registers that meet a core reset complete with
        // error and change nothing (2.1, 9). Twice a long reset that comes just
        // before the ring takes a read, so the request toggle meets it at both
        // levels, and the access must complete while rst_n is still low. Then a
        // pulse shorter than a period just before the ring takes a write, which
        // reaches the core in the sweep.
        for (int trial = 0; trial < 3; trial++) begin
            ring_wait_idle(20000);
            // The ring takes a flit on the second ring_clk edge after it is pushed
            @(posedge ring_clk);
            #8.0;
            if (trial < 2) begin
                ring.push(0, ADDR_COST + 16'd1, 1'b0, '0, ERROR_SET, 0, '0);
                #9.0;
                rst_n = 1'b0;
                wait_cycles(8);
                ring_wait_idle(400);
                if (rst_n !== 1'b0)
                    fail("core reset: rst_n released before an access in reset completed");
                @(posedge clk);
                #(period_ns * 0.4);
                rst_n = 1'b1;
            end else begin
                ring.push(0, ADDR_COST + 16'd5, 1'b1, 32'h0000_0f00, ERROR_SET, 0, '0);
                #5.0;
                rst_n = 1'b0;
                #(period_ns * 0.8);
                rst_n = 1'b1;
                ring_wait_idle(400);
            end
            wait_pipes_ready(2000, "core reset with a top access");
            check_reset_ports("core reset with a top access");
            do ring_read(0, ADDR_TOP_STATUS, data, error);
            while (data[0] === 1'b1 && cycle < 200000);
        end
        for (int index = 1; index < 6; index++) begin
            ring_check(0, ADDR_COST + 16'(index), ERROR_CLEAR);
            ring_check(0, ADDR_BUCKET + 16'(index), ERROR_CLEAR);
        end
        ring_wait_idle(2000);

        // Traffic state cleared: no positive flag outlasts a reset
        serve_every_queue("every queue");
        first_enqueue("first enqueue after a core reset");
        wdrr_pointers("pointers after a core reset");
        write_meets_reset_all("write met by a core reset");
        print_latency();
    endtask

    // ========================================================================
    // ring_reset: ring_rst_n alone in mid-traffic
    // ========================================================================

    function automatic bit swept(longint lows_at_start [PIPES]);
        for (int p = 0; p < PIPES; p++)
            if (ready_lows[p] - lows_at_start[p] < 16)
                return 0;
        return 1;
    endfunction

    task automatic await_sweep(longint lows_at_start [PIPES], int timeout, string what);
        `QM_TB_AWAIT(swept(lows_at_start), timeout)
        if (!swept(lows_at_start))
            for (int p = 0; p < PIPES; p++)
                if (ready_lows[p] - lows_at_start[p] < 16)
                    fail($sformatf("%s: pipe %0d showed no sweep (desc_ready low %0d cycles)",
                                   what, p, ready_lows[p] - lows_at_start[p]));
        wait_pipes_ready(2000, what);
    endtask

    task automatic clear_configuration();
        for (int p = 0; p < PIPES; p++) begin
            pending[p] = new();
            bm[p].start_table_write();
        end
        shaper.clear();
    endtask

    task automatic commit_configuration();
        for (int p = 0; p < PIPES; p++) begin
            if (pending[p] != null)
                tables[p] = pending[p];
            pending[p] = null;
            if (bm[p].tag_restart == TAG_SWEEPING)
                bm[p].tag_restart = TAG_SWEPT;
        end
    endtask

    task automatic check_cleared(string what);
        qm_tb_tables old [PIPES];
        for (int p = 0; p < PIPES; p++) begin
            check_locators(p, 29);
            for (int index = 0; index < 256; index += 17)
                ring_check(p + 1, ADDR_SLICE_MAP + 16'(index), ERROR_CLEAR);
            for (int entry = 0; entry < 4; entry++)
                for (int word = 0; word < 3; word++)
                    ring_check(p + 1, ADDR_SHORT + 16'({entry[5:0], word[1:0]}), ERROR_CLEAR);
            ring_check(p + 1, ADDR_CONFIG, ERROR_CLEAR);
        end
        for (int node = 0; node < NODES; node += 9)
            ring_check(0, ADDR_COST + 16'(node), ERROR_CLEAR);
        for (int slice = 0; slice < SLICES; slice += 5)
            ring_check(0, ADDR_BUCKET + 16'(slice), ERROR_CLEAR);
        ring.push(0, ADDR_TOP_STATUS, 1'b0, '0, ERROR_CLEAR, 1, 32'd0);
        ring.push_response(16'h0123, $urandom());
        ring_wait_idle(3000);
    endtask

    task automatic test_ring_reset();
        longint lows_at_start [PIPES];

        power_up();
        for (int p = 0; p < PIPES; p++) begin
            setup_slices(p, 1, 8, 1, 1, 3);
            write_short(p, 2, random_key(), 12, 3, 3);
            write_cost(p, 2, 16);

            // The last access before the reset, so the sweep must clear what it wrote
            ring_write(p + 1, ADDR_CONFIG, 32'd4);
        end
        write_bucket(3, 40000, 100);
        ring_wait_idle(20000);
        start_traffic(40, 500);

        // Reset with a request held at the ring input
        for (int p = 0; p < PIPES; p++)
            lows_at_start[p] = ready_lows[p];
        clear_configuration();
        @(posedge ring_clk);
        #(3.3);
        ring_rst_n = 1'b0;
        ring_check(1, 16'h0003, ERROR_EITHER);
        ring_check(0, ADDR_COST + 16'd2, ERROR_EITHER);

        // One request lost on the two edges before ring_in_ready falls, one held after
        repeat (6) @(posedge ring_clk);
        #(1.7);
        ring_rst_n = 1'b1;

        // Top status: the core is sweeping
        ring.push(0, ADDR_TOP_STATUS, 1'b0, '0, ERROR_CLEAR, 1, 32'd1);
        await_sweep(lows_at_start, 3000, "ring reset");
        wait_cycles(20);
        commit_configuration();
        ring_wait_idle(500);
        check_reset_ports("ring reset");
        $display("ring: %0d requests accepted on the two edges after ring_rst_n, lost", ring_lost_in_reset);

        // Tables cleared, descriptors now miss, the backlog still drains
        check_cleared("ring reset");
        wait_cycles(600);
        stall_limit = 0;
        drain(5000, "ring reset");
        for (int p = 0; p < PIPES; p++)
            $display("pipe %0d: dequeue tag restarted at 0 by the sweep %0d times", p, bm[p].tag_restarts);
        check_dropped("ring reset");
        print_latency();
    endtask

    // ========================================================================
    // short_reset: pulses shorter than one clk period
    // ========================================================================

    task automatic test_short_reset();
        logic [47:0] key [PIPES];
        longint      target [PIPES];
        longint      lows_at_start [PIPES];
        longint      start;

        power_up();
        node_in_every_pipe(key, 14, 1, 1, 8, 4096);

        // Every node charged a wait of 127 slots, twice back to back
        for (int p = 0; p < PIPES; p++) begin
            script[p].push_back(build_descriptor(p, key[p], 3'd0, 1500));
            script[p].push_back(build_descriptor(p, key[p], 3'd0, 1400));
            target[p] = bm[p].dequeues[112] + 2;
        end
        await_dequeues(112, target, 300, "short reset");
        wait_cycles(30);

        // Core reset pulse between clk edges, ring reads in flight
        for (int p = 0; p < PIPES; p++)
            lows_at_start[p] = ready_lows[p];
        check_slice_reads(14);
        wait_cycles(250);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        #(period_ns * 0.35);
        rst_n = 1'b1;
        await_sweep(lows_at_start, 2000, "short rst_n pulse");
        check_reset_ports("short rst_n pulse");

        // The wheel was cleared, so every node is due at once
        start = cycle;
        for (int p = 0; p < PIPES; p++) begin
            script[p].push_back(build_descriptor(p, key[p], 3'd0, 64));
            target[p] = bm[p].dequeues[112] + 1;
        end
        await_dequeues(112, target, 300, "short rst_n pulse");
        for (int p = 0; p < PIPES; p++)
            if (bm[p].last_dequeue[112] - start > 60)
                fail($sformatf("short rst_n pulse: pipe %0d node served %0d cycles after its packet, the top kept its wait",
                               p, bm[p].last_dequeue[112] - start));
        settle(200, "short rst_n pulse");

        // Ring reset pulse between clk and ring_clk edges, no dequeue outstanding
        for (int p = 0; p < PIPES; p++) begin
            lows_at_start[p] = ready_lows[p];
            if (bm[p].returns.size() == 0)
                bm[p].tag_zero_due = 1;
        end
        clear_configuration();
        @(posedge ring_clk);
        #(1.0 + period_ns * 0.3);
        ring_rst_n = 1'b0;
        #(period_ns * 0.4);
        ring_rst_n = 1'b1;
        await_sweep(lows_at_start, 3000, "short ring_rst_n pulse");
        wait_cycles(20);
        commit_configuration();
        check_reset_ports("short ring_rst_n pulse");
        check_cleared("short ring_rst_n pulse");

        for (int p = 0; p < PIPES; p++)
            for (int index = 0; index < 4; index++)
                script[p].push_back(build_descriptor(p, key[p], 3'(index), 64));
        settle(300, "short ring_rst_n pulse");

        // The sweep cleared the tag counter, so the next dequeue carries tag 0
        for (int p = 0; p < PIPES; p++) begin
            void'(place_locator(p, key[p], 14, 1));
            write_slice_map(p, 14, 1, 1, 1);
        end
        ring_wait_idle(2000);
        for (int p = 0; p < PIPES; p++)
            script[p].push_back(build_descriptor(p, key[p], 3'd1, 64));
        settle(300, "short ring_rst_n pulse");
        drain(1000, "short ring_rst_n pulse");
        for (int p = 0; p < PIPES; p++)
            if (bm[p].tag_zero_due)
                fail($sformatf("short ring_rst_n pulse: pipe %0d sent no dequeue after the sweep", p));
        check_dropped("short reset");

        // Core reset pulses in mid-traffic. The top grants every cycle, so each
        // pulse meets a grant on its way through some pipe. Nothing may be
        // outstanding after the sweep, so every later length is taken.
        for (int p = 0; p < PIPES; p++)
            setup_slices(p, 1, 8, 1, 1, 3);
        ring_wait_idle(20000);
        start_traffic(50, 300);
        for (int pulse = 0; pulse < 3; pulse++) begin
            for (int p = 0; p < PIPES; p++)
                lows_at_start[p] = ready_lows[p];
            @(posedge clk);
            #(period_ns * (0.2 + 0.2 * pulse));
            rst_n = 1'b0;
            #(period_ns * 0.3);
            rst_n = 1'b1;
            await_sweep(lows_at_start, 2000, "short rst_n pulse in traffic");
            check_reset_ports("short rst_n pulse in traffic");
            wait_cycles(300);
        end
        stall_limit = 0;
        drain(4000, "short rst_n pulse in traffic");
        check_dropped("short rst_n pulse in traffic");
        print_latency();
    endtask

    // ========================================================================
    // zero_weight: WDRR pick order, and queues of weight zero are never served
    // ========================================================================

    // Weight of a queue in the order scenario. Slice 2 has its weight-4 queue at
    // select 3 and slice 19 a weight-0 queue at select 7; the rest vary by pipe.
    function automatic int wdrr_weight_of(int p, int slice, int select);
        int base [8] = '{1, 2, 4, 1, 3, 1, 2, 0};
        if (slice == 2)
            return base[(select + 7) % 8];
        if (slice == 19)
            return base[select];
        return base[(select + slice + p) % 8];
    endfunction

    // Exact pick order of several slices of each pipe. The pipe charge limit lets
    // grants through one at a time: sixteen lengths are held and each is returned
    // at a known cycle, so every pick follows the charges and refills before it.
    // The first packet of a slice in a round goes to a queue that can send, or
    // starts the slice's only refill, so a refill never meets an enqueue.
    task automatic wdrr_order(int rounds, bit setup, string what);
        int          slices [WDRR_SLICES] = '{21, 0, 17, 22, 2, 6, 7, 19, 20, 26, 31};
        int          packets;
        int          waited;
        int          first;
        int          select;
        int          slice;
        bit          busy;

        for (int p = 0; p < PIPES; p++) begin
            foreach (slices[index]) begin
                slice = slices[index];
                if (setup) begin
                    wdrr_key[p][slice] = random_locator(p, slice, 2, 1);
                    for (int tclass = 0; tclass < 8; tclass++)
                        write_slice_map(p, slice, tclass, tclass, wdrr_weight_of(p, slice, tclass));
                end
                wdrr_start(p, slice);
            end
            if (setup) begin
                wdrr_fill_key[p] = random_locator(p, WDRR_FILLER, 3, 1);
                write_slice_map(p, WDRR_FILLER, 4, 4, 1);
            end
            hold_lengths(p);
        end
        ring_wait_idle(20000);

        for (int round = 0; round < rounds; round++) begin
            // Sixteen lengths held, so the pipe is granted nothing: fifteen of the
            // filler slice, then one of a slice of the scenario, whose slice the
            // pipe's last grant names while the round's packets arrive
            for (int count = 15; count <= 16; count++) begin
                for (int p = 0; p < PIPES; p++) begin
                    if (count == 15) begin
                        for (int index = bm[p].returns.size(); index < 15; index++)
                            script[p].push_back(build_descriptor(p, wdrr_fill_key[p], 3'd4, 64));
                    end else begin
                        slice = slices[round % WDRR_SLICES];
                        first = -1;
                        for (int queue = 0; queue < 8; queue++)
                            if (wdrr_weight_of(p, slice, queue) != 0
                                && (first < 0 || wdrr_deficit[p][slice][queue] > wdrr_deficit[p][slice][first]))
                                first = queue;
                        script[p].push_back(build_descriptor(p, wdrr_key[p][slice], 3'(first), 64));
                    end
                end
                await_held(count, what, "uncharged dequeues");
            end

            // The first packet of each slice: the queue that can send furthest from
            // the pointer, else the last of the lightest queues
            for (int p = 0; p < PIPES; p++) begin
                foreach (slices[index]) begin
                    slice = slices[index];
                    first = -1;
                    for (int offset = 0; offset < 8; offset++) begin
                        select = (wdrr_pointer[p][slice] + offset) % 8;
                        if (wdrr_deficit[p][slice][select] > 0 && wdrr_weight_of(p, slice, select) != 0)
                            first = select;
                    end
                    if (first < 0)
                        for (int queue = 0; queue < 8; queue++)
                            if (wdrr_weight_of(p, slice, queue) != 0
                                && (first < 0 || wdrr_weight_of(p, slice, queue) <= wdrr_weight_of(p, slice, first)))
                                first = queue;
                    script[p].push_back(build_descriptor(p, wdrr_key[p][slice], 3'(first), $urandom_range(14000, 1000)));
                end
            end
            wait_cycles(150);

            // One packet to one queue of each slice, five long ones to the heaviest
            // queue of one slice, and the rest at random
            for (int p = 0; p < PIPES; p++) begin
                foreach (slices[index])
                    script[p].push_back(build_descriptor(p, wdrr_key[p][slices[index]], 3'(round + 4),
                                                         $urandom_range(14000, 1000)));
                slice = slices[(round + 4) % WDRR_SLICES];
                first = 0;
                for (int queue = 1; queue < 8; queue++)
                    if (wdrr_weight_of(p, slice, queue) > wdrr_weight_of(p, slice, first))
                        first = queue;
                for (int index = 0; index < 5; index++)
                    script[p].push_back(build_descriptor(p, wdrr_key[p][slice], 3'(first), 14000));
            end
            packets = (round == rounds - 1) ? 30 : 6 + 4 * round;
            for (int index = 0; index < packets; index++) begin
                for (int p = 0; p < PIPES; p++)
                    script[p].push_back(build_descriptor(p, wdrr_key[p][slices[$urandom_range(WDRR_SLICES - 1, 0)]],
                                                         3'($urandom()), $urandom_range(14000, 1000)));
                wait_cycles(3);
            end
            wait_cycles(30);

            // One length at a time, each letting one grant through
            waited = 0;
            do begin
                busy = 0;
                for (int p = 0; p < PIPES; p++) begin
                    head_allow[p] = 0;
                    foreach (slices[index])
                        if (wdrr_backlog(p, slices[index])) begin
                            head_allow[p] = 1;
                            busy = 1;
                        end
                end
                wait_cycles(30);
                waited++;
            end while (busy && waited < 200);
            if (busy)
                fail($sformatf("%s: slices still hold packets after 200 single grants", what));

            // The rest back to back, so charges of one queue meet in the deficit pipeline
            for (int p = 0; p < PIPES; p++)
                head_allow[p] = bm[p].returns.size();
            wait_cycles(40);
            for (int p = 0; p < PIPES; p++)
                head_allow[p] = 0;
        end

        for (int p = 0; p < PIPES; p++) begin
            $display("%s: pipe %0d, %0d dequeues checked, %0d refills", what, p, wdrr_checked[p], wdrr_refills[p]);
            if (wdrr_checked[p] < rounds * WDRR_SLICES)
                fail($sformatf("%s: pipe %0d dequeued only %0d packets of the slices", what, p, wdrr_checked[p]));
            wdrr_checked[p] = 0;
            wdrr_refills[p] = 0;
            foreach (slices[index])
                wdrr_on[p][slices[index]] = 0;
            release_lengths(p);
        end
    endtask

    task automatic test_zero_weight();
        logic [47:0] key;
        longint      start_dequeues;
        real         grants;

        power_up();

        // WDRR order, then again from the cleared state that a core reset leaves
        wdrr_order(5, 1, "WDRR order");

        // A queue of each slice that can send when the reset comes
        for (int p = 0; p < PIPES; p++)
            foreach (wdrr_key[p][slice])
                if (wdrr_key[p][slice] != '0)
                    script[p].push_back(build_descriptor(p, wdrr_key[p][slice], 3'd4, 1));
        drain(3000, "WDRR order");
        @(posedge clk);
        core_reset_pulse("WDRR order after a core reset");
        wait_cycles(20);
        wdrr_order(3, 0, "WDRR order after a core reset");
        drain(3000, "WDRR order after a core reset");

        for (int p = 0; p < PIPES; p++) begin
            key = random_locator(p, 7, 1);
            write_slice_map(p, 7, 0, 0, 0);
            write_slice_map(p, 7, 1, 1, 3);
            add_flows(p, key, 2);
            key = random_locator(p, 8, 1);
            write_slice_map(p, 8, 0, 0, 0);
            write_slice_map(p, 8, 1, 0, 0);
            add_flows(p, key, 2);
            setup_slices(p, 9, 4, 1, 1, 2);
        end
        ring_wait_idle(20000);

        start_traffic(40, 300);
        start_dequeues = dequeues_all;
        wait_cycles(1500);
        grants = real'(dequeues_all - start_dequeues) / 1500.0;
        $display("FIGURE zero_weight_grants_per_cycle %0.4f", grants);
        if (grants < 0.95)
            fail($sformatf("zero weight: %0.4f dequeues per cycle while other slices are backlogged", grants));
        stall_limit = 0;
        drain(5000, "zero weight");
        for (int p = 0; p < PIPES; p++) begin
            if (bm[p].dequeues[57] == 0)
                fail($sformatf("zero weight: pipe %0d queue 57 never served", p));
            if (bm[p].packets[56].size() == 0 || bm[p].packets[64].size() == 0)
                fail($sformatf("zero weight: pipe %0d weight-0 queues hold no packets", p));
        end
        check_dropped("zero weight");
        print_latency();
    endtask

    // ========================================================================
    // ring_traffic: table writes during lookups of the same set
    // ========================================================================

    task automatic test_ring_traffic();
        int          p;
        int          operation;
        int          set;
        int          way;
        int          slice;
        int          switches;
        logic [47:0] key;
        logic [15:0] address;
        logic [31:0] data;

        power_up();
        for (int index = 0; index < PIPES; index++)
            setup_slices(index, 1, 8, 2, 1, 4);
        ring_wait_idle(20000);
        ring_backpressure = 1;
        start_traffic(35, 200);

        switches = 0;
        for (int write = 0; write < 18; write++) begin
            p         = $urandom_range(PIPES - 1, 0);
            operation = write % 3;
            key       = flow_key[p][$urandom_range(flow_key[p].size() - 1, 0)];
            way       = 0;
            for (int index = 0; index < WAYS; index++) begin
                set = int'(locator_hash(index, key));
                if (tables[p].locator_valid[index][set] && tables[p].locator_prefix[index][set] == key)
                    way = index;
            end
            set = int'(locator_hash(way, key));
            hot_key[p].push_back(key);

            if (operation == 0) begin
                // New slice for a locator in use, both words written in order
                ring_write(p + 1, 16'({way[1:0], set[7:0], 1'b0}), key[31:0]);
                slice   = 1 + (int'(tables[p].locator_slice[way][set]) + $urandom_range(6, 0)) % 8;
                address = 16'({way[1:0], set[7:0], 1'b1});
                data    = {1'b1, 2'b00, slice[4:0], 8'($urandom()), key[47:32]};
            end else if (operation == 1) begin
                logic [47:0] moved;

                // Same entry, new prefix. Word 0 alone must not change a lookup.
                do moved = random_key(); while (int'(locator_hash(way, moved)) != set || key_known(p, moved));
                ring_write(p + 1, 16'({way[1:0], set[7:0], 1'b0}), moved[31:0]);
                hot_key[p].push_back(moved);
                add_flows(p, moved, 8);
                slice   = 1 + $urandom_range(7, 0);
                address = 16'({way[1:0], set[7:0], 1'b1});
                data    = {1'b1, 2'b00, slice[4:0], 8'($urandom()), moved[47:32]};
                wait_cycles(60);
            end else begin
                int tclass;
                int select;

                // New queue for a class; the weight follows the queue
                slice   = int'(tables[p].locator_slice[way][set]);
                tclass  = $urandom_range(7, 0);
                select  = $urandom_range(7, 0);
                address = ADDR_SLICE_MAP + 16'({slice[4:0], tclass[2:0]});
                data    = {21'b0, 8'(1 + (slice * 3 + select) % 4), select[2:0]};
            end

            $display("cycle %0d: pipe %0d table write %04h = %08h", cycle, p, address, data);
            pending[p] = tables[p].copy();
            void'(pending[p].write(address, data));
            bm[p].start_table_write();
            ring.push(p + 1, address, 1'b1, data, ERROR_CLEAR, 0, '0);
            ring_wait_idle(1000);
            wait_cycles(60);
            if (bm[p].switched)
                switches++;
            commit_configuration();
            hot_key[p].delete();
        end
        $display("table writes seen to take effect between two lookups: %0d of 18", switches);
        if (switches < 6)
            fail($sformatf("ring traffic: only %0d writes were seen to change a lookup in flight", switches));

        ring_backpressure = 0;
        stall_limit = 0;
        drain(5000, "ring traffic");
        check_dropped("ring traffic");
        print_latency();
    endtask

    // ========================================================================
    // ring_ready: ring_out_ready in fixed patterns, whatever ring_out_valid does
    // ========================================================================

    // Half of the flits are served by the block's own nodes, a write and then a
    // read of one register of each, and half are for later nodes and leave as
    // requests. With ready in one cycle of four the twenty flits take 80 ring
    // cycles at ring_out, and a served request adds its two crossings, so
    // every flit must leave within RING_READY_LIMIT ring cycles.
    task automatic ring_ready_pattern(int every, int phase, int percent, int round, string what);
        int          node;
        int          target;
        int          waited;
        logic [15:0] address;
        logic [31:0] data;
        logic        write;

        ring_wait_idle(1000);
        ring.ready_every   = every;
        ring.ready_phase   = phase;
        ring.ready_percent = percent;
        ring.longest       = 0;
        ring_backpressure  = 1;

        // A flit for an own node, then one for a later node
        for (int index = 0; index < RING_READY_FLITS / 2; index++) begin
            node = index % 5;
            if (index < 5 && node == 0)
                write_cost(round % PIPES, round, $urandom_range(65535, 1));
            else if (index < 5)
                write_slice_map(node - 1, round, index, $urandom_range(7, 0), $urandom_range(255, 1));
            else if (node == 0)
                ring_check(0, ADDR_COST + 16'((round % PIPES) * 32 + round), ERROR_CLEAR);
            else
                ring_check(node, ADDR_SLICE_MAP + 16'({round[4:0], node[2:0]}), ERROR_CLEAR);

            target  = 5 + $urandom_range(2, 0);
            address = 16'($urandom());
            data    = $urandom();
            write   = 1'($urandom());
            ring.push_through(ring_request(target, address, write, data));
        end

        // Every flit out
        waited = 0;
        while (!ring.idle() && waited < RING_READY_LIMIT) begin
            @(posedge ring_clk);
            waited++;
        end
        if (!ring.idle()) begin
            fail($sformatf("ring_out_ready %s: %0d of %0d flits still in the ring after %0d ring cycles",
                           what, ring.waiting.size() + ring.outstanding.size(), RING_READY_FLITS, waited));
            finish_run();
        end else begin
            $display("ring_out_ready %s: longest flit %0d ring cycles from ring_in to ring_out", what, ring.longest);
            if (ring.longest > RING_READY_LIMIT)
                fail($sformatf("ring_out_ready %s: a flit took %0d ring cycles, at most %0d allowed",
                               what, ring.longest, RING_READY_LIMIT));
        end
        ring_backpressure  = 0;
        ring.ready_every   = 0;
        ring.ready_percent = 70;
    endtask

    task automatic test_ring_ready();
        power_up();
        ring_ready_pattern(2, 0, 0, 1, "high one cycle in two, phase 0");
        ring_ready_pattern(2, 1, 0, 2, "high one cycle in two, phase 1");
        ring_ready_pattern(4, 0, 0, 3, "high one cycle in four");
        ring_ready_pattern(0, 0, 30, 4, "high at random, 30%");
    endtask

    // ========================================================================
    // late_charge: bursts of lengths from all pipes, WDRR shares and buckets
    // ========================================================================

    // Bytes dequeued from the first four queues of the slice in all pipes
    function automatic longint slice_bytes(int slice);
        longint total;
        total = 0;
        for (int p = 0; p < PIPES; p++)
            for (int index = 0; index < 4; index++)
                total += bm[p].bytes[slice * 8 + index];
        return total;
    endfunction

    // Traffic moved to a new locator of the slice, classes 0 to 3 at weights
    // 1 to 4, under a bucket
    task automatic bucket_slice(int slice, int fill, int burst);
        logic [47:0] key;
        sources(0, 0);
        clear_flows();
        for (int p = 0; p < PIPES; p++) begin
            key = random_locator(p, slice, 1, 1);
            add_flows(p, key, 4);
            for (int tclass = 0; tclass < 4; tclass++)
                write_slice_map(p, slice, tclass, tclass, tclass + 1);
        end
        write_bucket(slice, fill, burst);
        ring_wait_idle(20000);
        sources(1, 100);
        wait_cycles(600);
    endtask

    task automatic test_late_charge();
        logic [47:0] key;
        longint      start_bytes [PIPES][4];
        longint      start_total;
        longint      total;
        longint      start_cycle;
        real         share;
        real         error;
        real         worst;
        real         rate;

        power_up();
        for (int p = 0; p < PIPES; p++) begin
            for (int index = 0; index < 2; index++) begin
                key = random_locator(p, 4, 1);
                add_flows(p, key, 4);
            end
            for (int tclass = 0; tclass < 4; tclass++)
                write_slice_map(p, 4, tclass, tclass, tclass + 1);
            length_mode[p]     = LENGTH_FIXED;
            length_fixed[p]    = 2048;
            bm[p].delay_min    = 8 + 4 * p;
            bm[p].delay_max    = 12 + 4 * p;
            bm[p].burst_period = 40;
            bm[p].burst_open   = 10;
        end
        ring_wait_idle(20000);

        // Shares by weight once deficits are negative
        sources(1, 100);
        wait_cycles(600);
        for (int p = 0; p < PIPES; p++)
            for (int index = 0; index < 4; index++)
                start_bytes[p][index] = bm[p].bytes[32 + index];
        wait_cycles(SHARE_WINDOW);
        worst = 0.0;
        for (int p = 0; p < PIPES; p++) begin
            total = 0;
            for (int index = 0; index < 4; index++)
                total += bm[p].bytes[32 + index] - start_bytes[p][index];
            for (int index = 0; index < 4; index++) begin
                share = real'(bm[p].bytes[32 + index] - start_bytes[p][index]) / real'(total > 0 ? total : 1);
                error = share / (real'(index + 1) / 10.0) - 1.0;
                if (error < 0.0)
                    error = -error;
                $display("pipe %0d queue %0d weight %0d: share %0.3f", p, 32 + index, index + 1, share);
                if (error > worst)
                    worst = error;
            end
        end
        $display("FIGURE wdrr_share_error_max %0.3f", worst);
        if (worst > 0.30)
            fail($sformatf("late charge: WDRR share off its weight by %0.0f%%, at most 30%% allowed", worst * 100.0));

        // The slice bucket limits the charged rate to 512 bytes a cycle
        write_bucket(4, 32768, 1024);
        ring_wait_idle(2000);
        wait_cycles(600);
        start_total = slice_bytes(4);
        wait_cycles(BUCKET_WINDOW);
        rate = real'(slice_bytes(4) - start_total) / BUCKET_WINDOW;
        $display("FIGURE bucket_rate_ratio %0.3f", rate / 512.0);
        if (rate > 512.0 * 1.10 || rate < 512.0 * 0.90)
            fail($sformatf("late charge: %0.1f bytes a cycle under a bucket of 512", rate));

        // A bucket of the third fill phase limits its slice in the same way
        bucket_slice(18, 32768, 1024);
        start_total = slice_bytes(18);
        wait_cycles(BUCKET_WINDOW);
        rate = real'(slice_bytes(18) - start_total) / BUCKET_WINDOW;
        $display("slice 18: %0.1f bytes a cycle under a bucket of 512", rate);
        if (rate > 512.0 * 1.10 || rate < 512.0 * 0.90)
            fail($sformatf("late charge: slice 18 sent %0.1f bytes a cycle under a bucket of 512", rate));
        $display("cycles with a length return on all four pipes: %0d", heads_together);
        if (heads_together == 0)
            fail("late charge: lengths of the four pipes never arrived in one cycle");

        // A bucket of the fourth fill phase limits slice 20 to its own fill of
        // 16 bytes a cycle, while the bucket of slice 4, filled by the same
        // lane, is written again and again
        for (int p = 0; p < PIPES; p++) begin
            length_fixed[p]    = 64;
            bm[p].burst_period = 0;
        end
        bucket_slice(20, 1024, 1024);
        start_total = slice_bytes(20);
        start_cycle = cycle;
        for (int index = 0; index < BUCKET_WINDOW / 60; index++) begin
            write_bucket(4, 65535, 1024);
            wait_cycles(59 + index % 3);
        end
        rate = real'(slice_bytes(20) - start_total) / real'(cycle - start_cycle);
        $display("slice 20: %0.1f bytes a cycle under a bucket of 16", rate);
        if (rate > 16.0 * 1.10 || rate < 16.0 * 0.90)
            fail($sformatf("late charge: slice 20 sent %0.1f bytes a cycle under a bucket of 16", rate));
        settle(1000, "late charge", 1);
        check_dropped("late charge");
        print_latency();

        refill_grant();
        grant_share();
    endtask

    // ========================================================================
    // refill_grant: a grant that reaches a slice during its refill
    // ========================================================================

    // Whether releasing the oldest held length of pipe p leaves the slice
    // waiting, with the queue at its pointer and one more queue positive after
    // one round of refills. The round writes the queue at the pointer first,
    // and the rule of the interface then expects the other queue.
    function automatic bit refill_meets(int p, int slice);
        longint after [8];
        int     select;
        int     pointer;
        bit     other;

        if (bm[p].returns.size() == 0 || (bm[p].returns[0].queue >> 3) != slice)
            return 0;
        select = bm[p].returns[0].queue & 7;
        for (int queue = 0; queue < 8; queue++) begin
            after[queue] = wdrr_deficit[p][slice][queue];
            if (queue == select)
                after[queue] -= longint'(bm[p].returns[0].length);
            if (wdrr_count[p][slice][queue] != 0 && wdrr_weight[p][slice][queue] != 0 && after[queue] > 0)
                return 0;
        end

        pointer = wdrr_pointer[p][slice];
        if (wdrr_count[p][slice][pointer] == 0 || wdrr_weight[p][slice][pointer] == 0)
            return 0;
        if (after[pointer] + longint'(wdrr_weight[p][slice][pointer]) * WEIGHT_UNIT <= 0)
            return 0;
        other = 0;
        for (int queue = 0; queue < 8; queue++)
            if (queue != pointer && wdrr_count[p][slice][queue] != 0 && wdrr_weight[p][slice][queue] != 0
                && after[queue] + longint'(wdrr_weight[p][slice][queue]) * WEIGHT_UNIT > 0)
                other = 1;
        return other;
    endfunction

    // Every pipe lets its oldest held length go in the same cycle, each length
    // letting one grant through. When two or more pipes meet a refill this
    // way, the top takes their charges one a cycle, so the second pipe's grant
    // leaves one cycle after the first. It reaches G2 at R + 7 (R being the
    // charge's cycle in the deficit unit), where the round's first write is
    // seen and its second is not.
    task automatic refill_release(int slice, inout int meetings);
        int meeting;

        meeting = 0;
        for (int p = 0; p < PIPES; p++)
            if (refill_meets(p, slice))
                meeting++;
        if (meeting >= 2)
            meetings++;
        @(negedge clk);
        for (int p = 0; p < PIPES; p++)
            head_allow[p] = (bm[p].returns.size() != 0) ? 1 : 0;
        wait_cycles(40);
    endtask

    // Each trial uses a fresh slice. Queue A is charged to a deficit of 1 and
    // then granted sixteen times, which fills the pipe's charge limit with its
    // lengths. Queue B, select 1 to 7 by trial, receives a packet while A can
    // still send, so it is backlogged at a deficit of 0. The first held length
    // then leaves the slice waiting in all four pipes at once.
    task automatic refill_grant();
        logic [47:0] key [PIPES];
        int          refill_slice;
        int          meetings;
        int          waited;
        bit          busy;

        power_up();
        clear_flows();
        sources(0, 0);
        stall_limit = 0;
        for (int p = 0; p < PIPES; p++) begin
            for (int trial = 0; trial < REFILL_TRIALS; trial++) begin
                refill_slice = REFILL_FIRST + trial;
                wdrr_key[p][refill_slice] = random_locator(p, refill_slice, 5, 1);
                write_slice_map(p, refill_slice, REFILL_A, REFILL_A, 1);
                write_slice_map(p, refill_slice, trial + 1, trial + 1, 1);
            end
            bm[p].burst_period = 0;
            hold_lengths(p);
        end
        ring_wait_idle(20000);

        meetings = 0;
        for (int trial = 0; trial < REFILL_TRIALS; trial++) begin
            refill_slice = REFILL_FIRST + trial;
            for (int p = 0; p < PIPES; p++) begin
                key[p] = wdrr_key[p][refill_slice];
                wdrr_start(p, refill_slice);
            end

            // A is refilled to 16,384 and charged 16,383
            for (int p = 0; p < PIPES; p++)
                script[p].push_back(build_descriptor(p, key[p], 3'(REFILL_A), 16383));
            await_held(1, "refill trial", "held lengths");
            for (int p = 0; p < PIPES; p++)
                head_allow[p] = 1;
            await_held(0, "refill trial", "held lengths");
            wait_cycles(20);

            // Sixteen grants to A fill the charge limit
            for (int p = 0; p < PIPES; p++)
                for (int index = 0; index < REFILL_PACKETS; index++)
                    script[p].push_back(build_descriptor(p, key[p], 3'(REFILL_A), (index == 0) ? 8000 : 4000));
            await_held(16, "refill trial", "held lengths");

            // B waits at a deficit of 0 behind A
            for (int p = 0; p < PIPES; p++)
                script[p].push_back(build_descriptor(p, key[p], 3'(trial + 1), 4000));
            await_held(16, "refill trial", "held lengths");
            wait_cycles(30);

            // One length at a time until the slice is empty
            waited = 0;
            do begin
                refill_release(refill_slice, meetings);
                waited++;
                busy = 0;
                for (int p = 0; p < PIPES; p++)
                    if (wdrr_backlog(p, refill_slice) || bm[p].returns.size() != 0)
                        busy = 1;
            end while (busy && waited < 100);
            if (busy)
                fail($sformatf("refill trial %0d: slice %0d still busy after 100 releases", trial, refill_slice));
            for (int p = 0; p < PIPES; p++)
                wdrr_on[p][refill_slice] = 0;
        end

        $display("grants that met a refill between its first and second write: %0d in %0d trials, %0d dequeues checked",
                 meetings, REFILL_TRIALS, wdrr_checked[0]);
        if (meetings < REFILL_TRIALS)
            fail($sformatf("refill grant: only %0d of %0d trials sent a grant into a refill", meetings, REFILL_TRIALS));
        for (int p = 0; p < PIPES; p++)
            release_lengths(p);
        drain(2000, "refill grant");
        check_dropped("refill grant");
    endtask

    task automatic test_refill_grant();
        refill_grant();
        print_latency();
    endtask

    // ========================================================================
    // refill_load: every slice refilled often under steady load
    // ========================================================================

    // Longest wait over the phases, the run's figure
    longint refill_load_worst = 0;

    // Every queue has weight 1, so each refill covers one or two long packets.
    // Each phase starts from a core reset, which keeps the slice maps.
    task automatic test_refill_load();
        logic [47:0] key [PIPES][SLICES];

        power_up();
        for (int p = 0; p < PIPES; p++) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                key[p][slice] = random_locator(p, slice, $urandom_range(255, 0), 1);
                for (int tclass = 0; tclass < 8; tclass++)
                    write_slice_map(p, slice, tclass, tclass, 1);
            end
        end
        ring_wait_idle(20000);
        stall_limit = 0;

        refill_load_flows(key, 8, LENGTH_UNIFORM);
        refill_load_phase("eight queues a slice, 64 to 16,383 bytes, sources at 50%", 50);

        core_reset_pulse("refill load");
        refill_load_flows(key, 1, LENGTH_FIXED);
        refill_load_phase("one queue a slice, 16,383 bytes, sources at 50%", 50);

        core_reset_pulse("refill load");
        refill_load_phase("one queue a slice, 16,383 bytes, sources at 20%", 20);
        $display("FIGURE refill_load_wait_max %0d", refill_load_worst);

        settle(4000, "refill load", 1);
        check_dropped("refill load");
        print_latency();
    endtask

    task automatic refill_load_flows(logic [47:0] key [PIPES][SLICES], int classes, int mode);
        clear_flows();
        for (int p = 0; p < PIPES; p++) begin
            for (int slice = 0; slice < SLICES; slice++)
                add_flows(p, key[p][slice], classes);
            length_mode[p]  = mode;
            length_fixed[p] = 16383;
        end
    endtask

    // Longest wait of a backlogged slice for a dequeue, from its last dequeue
    // or from the enqueue that made it backlogged, and the longest wait for
    // the first dequeue after such an enqueue
    task automatic refill_load_phase(string what, int percent);
        bit     backlog [PIPES][SLICES];
        bit     first [PIPES][SLICES];
        longint since [PIPES][SLICES];
        longint served [PIPES][SLICES];
        longint slice_worst [SLICES];
        longint start_dequeues;
        longint count;
        longint waited;
        longint gap_max;
        longint first_max;
        int     firsts;
        int     gap_pipe;
        int     gap_slice;
        int     first_slice;
        string  text;

        sources(1, percent);
        wait_cycles(REFILL_LOAD_WARMUP);

        gap_max     = 0;
        first_max   = 0;
        firsts      = 0;
        gap_pipe    = 0;
        gap_slice   = 0;
        first_slice = 0;
        for (int slice = 0; slice < SLICES; slice++)
            slice_worst[slice] = 0;
        for (int p = 0; p < PIPES; p++) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                backlog[p][slice] = bm[p].backlogged(slice);
                first[p][slice]   = 0;
                served[p][slice]  = slice_dequeues(p, slice);
                if (backlog[p][slice])
                    bm[p].last_service[slice] = cycle;
            end
        end
        start_dequeues = dequeues_all;

        repeat (REFILL_LOAD_WINDOW) begin
            @(posedge clk);
            for (int p = 0; p < PIPES; p++) begin
                for (int slice = 0; slice < SLICES; slice++) begin
                    count = slice_dequeues(p, slice);
                    if (count != served[p][slice]) begin
                        if (first[p][slice]) begin
                            waited = cycle - since[p][slice];
                            firsts++;
                            if (waited > first_max) begin
                                first_max   = waited;
                                first_slice = slice;
                            end
                        end
                        first[p][slice]  = 0;
                        served[p][slice] = count;
                    end
                    if (bm[p].backlogged(slice)) begin
                        if (!backlog[p][slice] && count == served[p][slice]) begin
                            first[p][slice] = 1;
                            since[p][slice] = cycle;
                        end
                        backlog[p][slice] = 1;
                        waited = cycle - bm[p].last_service[slice];
                        if (waited > slice_worst[slice])
                            slice_worst[slice] = waited;
                        if (waited > gap_max) begin
                            gap_max   = waited;
                            gap_pipe  = p;
                            gap_slice = slice;
                        end
                    end else begin
                        backlog[p][slice] = 0;
                        first[p][slice]   = 0;
                    end
                end
            end
        end

        $display("refill load, %s: %0.3f grants a cycle", what,
                 real'(dequeues_all - start_dequeues) / REFILL_LOAD_WINDOW);
        $display("refill load, %s: longest wait for a dequeue %0d cycles (pipe %0d slice %0d)", what,
                 gap_max, gap_pipe, gap_slice);
        $display("refill load, %s: longest wait for a first dequeue %0d cycles (slice %0d), %0d first dequeues",
                 what, first_max, first_slice, firsts);
        text = "";
        for (int slice = 0; slice < SLICES; slice++)
            text = {text, $sformatf(" %0d", slice_worst[slice])};
        $display("refill load, %s: longest wait by slice:%s", what, text);
        if (gap_max > refill_load_worst)
            refill_load_worst = gap_max;
        if (gap_max > REFILL_LOAD_STALL)
            fail($sformatf("refill load, %s: pipe %0d slice %0d backlogged without a dequeue for %0d cycles, at most %0d allowed",
                           what, gap_pipe, gap_slice, gap_max, REFILL_LOAD_STALL));
        sources(0, 0);
    endtask

    // ========================================================================
    // grant_share: the due nodes of a pipe at its charge limit
    // ========================================================================

    // Longest wait of a backlogged node over the phases, the run's figure
    longint share_wait_worst = 0;

    // Node n is slice n % 32 of pipe n / 32. It gets one flow of 64-byte
    // packets to queue 0 of the slice at weight 1.
    function automatic void share_node(int node, int cost);
        int          p;
        int          slice;
        logic [47:0] key;

        p     = node / SLICES;
        slice = node % SLICES;
        key   = random_locator(p, slice, 1, 1);
        add_flows(p, key, 1);
        write_slice_map(p, slice, 0, 0, 1);
        if (cost != 0)
            write_cost(p, slice, cost);
        length_mode[p]  = LENGTH_FIXED;
        length_fixed[p] = 64;
    endfunction

    function automatic void share_returns(int p, int delay_min, int delay_max);
        bm[p].delay_min    = delay_min;
        bm[p].delay_max    = delay_max;
        bm[p].burst_period = 0;
        release_lengths(p);
    endfunction

    function automatic void share_counts(output longint count [NODES]);
        for (int node = 0; node < NODES; node++)
            count[node] = slice_dequeues(node / SLICES, node % SLICES);
    endfunction

    // Dequeues of each node in the window, and the longest time that a
    // backlogged node went without one, counted from the window's start.
    // A stall limit of 0 leaves the wait unchecked. The run's limit of 300
    // cycles is two turns of a pipe's 32 nodes at its rate of 16 / (60 + 16)
    // grants a cycle with lengths returned after 60 cycles.
    task automatic share_window(string what, int stall, output longint count [NODES]);
        longint start [NODES];
        longint waited;
        longint longest;
        int     longest_node;

        share_counts(start);
        for (int p = 0; p < PIPES; p++)
            for (int slice = 0; slice < SLICES; slice++)
                bm[p].last_service[slice] = cycle;
        longest      = 0;
        longest_node = 0;

        repeat (GRANT_SHARE_WINDOW) begin
            @(posedge clk);
            for (int node = 0; node < NODES; node++) begin
                if (bm[node / SLICES].backlogged(node % SLICES)) begin
                    waited = cycle - bm[node / SLICES].last_service[node % SLICES];
                    if (waited > longest) begin
                        longest      = waited;
                        longest_node = node;
                    end
                end
            end
        end

        share_counts(count);
        for (int node = 0; node < NODES; node++)
            count[node] -= start[node];
        $display("%s: longest wait of a backlogged node %0d cycles (node %0d)", what, longest, longest_node);
        if (stall > 0 && longest > share_wait_worst)
            share_wait_worst = longest;
        if (stall > 0 && longest > stall)
            fail($sformatf("%s: node %0d backlogged without a dequeue for %0d cycles, at most %0d allowed",
                           what, longest_node, longest, stall));
    endtask

    task automatic share_stop(string what);
        settle(1000, what, 1);
        check_dropped(what);
    endtask

    // Pipe 2 returns its lengths 45 cycles after the dequeue, so it sits at
    // its 16 uncharged grants and is due only when a charge frees one. Pipe 1
    // returns them within 4 cycles and is due in almost every cycle. Node 79
    // is shaped when cost is not 0.
    task automatic share_pair(string what, int cost);
        longint count [NODES];
        real    share;
        real    rate;
        real    expected;

        power_up();
        clear_flows();
        sources(0, 0);
        stall_limit = 0;
        share_node(56, 0);
        share_node(79, cost);
        share_node(92, 0);
        share_returns(1, 1, 4);
        share_returns(2, 45, 45);
        ring_wait_idle(20000);

        for (int p = 1; p <= 2; p++) begin
            source_on[p]      = 1;
            source_percent[p] = 100;
        end
        wait_cycles(GRANT_SHARE_WARMUP);

        // A shaped node waits out its own debt
        share_window(what, (cost == 0) ? GRANT_SHARE_STALL : 0, count);
        $display("%s: node 56 %0d, node 79 %0d, node 92 %0d dequeues in %0d cycles",
                 what, count[56], count[79], count[92], GRANT_SHARE_WINDOW);

        if (cost == 0) begin
            // The rotation within pipe 2 alternates its two due nodes. A node
            // misses its turn only during its slice's refill, one in 256
            // dequeues at weight 1, or on a response sent low, a few grants in
            // a thousand, so 0.45 to 0.55 leaves a wide margin.
            share = real'(count[79]) / real'(count[79] + count[92] > 0 ? count[79] + count[92] : 1);
            $display("%s: node 79 took %0.3f of pipe 2's dequeues", what, share);
            if (share < 0.45 || share > 0.55)
                fail($sformatf("%s: node 79 took %0.3f of pipe 2's dequeues beside node 92, 0.45 to 0.55 required",
                               what, share));
        end else begin
            // A 64-byte packet at this cost waits 64 x cost / 4,096 slots of 4
            // cycles (32 cycles at 512). Each wait counts from the packet's
            // charge, and from its expiry until its first charge lands the
            // node takes every other grant of pipe 2, one in about 7 cycles,
            // so it sends about 32 / (32 + 7) = 0.82 of that rate. The window's
            // ends move this by one burst of about 8 packets in 125.
            expected = real'(GRANT_SHARE_WINDOW) * 1024.0 / (64.0 * cost);
            rate     = real'(count[79]) / expected;
            $display("%s: node 79 sent %0.3f of its shaped rate", what, rate);
            if (rate < 0.7 || rate > 1.0)
                fail($sformatf("%s: node 79 sent %0d packets, %0.0f at its shaped rate, 0.7 to 1.0 of it required",
                               what, count[79], expected));
        end
        share_stop(what);
    endtask

    // Every node backlogged and every length returned 60 cycles after its
    // dequeue, so every pipe sits at its charge limit
    task automatic share_all(string what);
        longint count [NODES];
        longint pipe_total;
        longint fewest;
        int     fewest_node;
        real    ratio;

        power_up();
        clear_flows();
        sources(0, 0);
        stall_limit = 0;
        for (int node = 0; node < NODES; node++)
            share_node(node, 0);
        for (int p = 0; p < PIPES; p++)
            share_returns(p, 60, 60);
        ring_wait_idle(50000);

        sources(1, 100);
        wait_cycles(GRANT_SHARE_WARMUP);
        share_window(what, GRANT_SHARE_STALL, count);

        // Each pipe's rotation gives every due node one grant a turn, about
        // 28 turns in the window, so 0.9 of the pipe's mean lets a node miss
        // two turns to refills or responses sent low.
        for (int p = 0; p < PIPES; p++) begin
            pipe_total  = 0;
            fewest_node = p * SLICES;
            for (int node = p * SLICES; node < (p + 1) * SLICES; node++) begin
                pipe_total += count[node];
                if (count[node] < count[fewest_node])
                    fewest_node = node;
            end
            fewest = count[fewest_node];
            ratio  = real'(fewest) * SLICES / real'(pipe_total > 0 ? pipe_total : 1);
            $display("%s: pipe %0d %0d dequeues, fewest %0d (node %0d), %0.3f of the mean",
                     what, p, pipe_total, fewest, fewest_node, ratio);
            if (ratio < 0.9)
                fail($sformatf("%s: node %0d took %0.3f of its pipe's mean dequeues, at least 0.9 required",
                               what, fewest_node, ratio));
        end
        share_stop(what);
    endtask

    task automatic grant_share();
        share_pair("grant share, two nodes", 0);
        share_pair("grant share, shaped node", GRANT_SHARE_COST);
        share_all("grant share, all nodes");
        $display("FIGURE grant_share_wait_max %0d", share_wait_worst);
    endtask

    task automatic test_grant_share();
        grant_share();
        print_latency();
    endtask

endmodule
