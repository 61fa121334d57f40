// ============================================================================
// qm_tb_bm.sv : buffer manager model and command scoreboard of one pipe
// ============================================================================

package qm_tb_bm_pkg;

    import qm_tb_pkg::*;

    typedef struct packed {
        logic [58:0] old_fields;
        logic [7:0]  old_weight;
        logic [58:0] new_fields;
        logic [7:0]  new_weight;
        logic        two;
        int          generation;
        longint      accepted;
        longint      ready_lows;
    } expect_t;

    typedef struct packed {
        logic [7:0] tag;
        int         length;
        int         queue;
        longint     due;
    } return_t;

    // Dequeue tag after a ring reset
    localparam int TAG_KEPT     = 0;
    localparam int TAG_SWEEPING = 1;
    localparam int TAG_SWEPT    = 2;

    class qm_tb_bm;

        int          pipe;

        // Enqueue scoreboard
        expect_t     expected [$];
        logic [63:0] model_enq [$];
        bit          use_model;
        bit          switched;
        int          generation;
        longint      last_old_ready_lows;
        int          enq_sequence;
        int          desc_to_enq_max;
        longint      enqueues;

        // Queues as the buffer manager holds them
        logic [31:0] packets [QUEUES][$];
        logic [7:0]  weight [QUEUES];
        int          number [QUEUES];
        longint      dequeues [QUEUES];
        longint      bytes [QUEUES];
        longint      last_enqueue [QUEUES];
        longint      last_dequeue [QUEUES];
        longint      last_head [QUEUES];
        longint      last_service [SLICES];
        int          tag_next;
        bit          tag_known;
        int          tag_restart;
        bit          tag_zero_due;
        logic [7:0]  stale_tag;
        longint      tag_restarts;
        longint      total_dequeues;
        longint      emptied;

        // Length returns
        return_t     returns [$];
        int          delay_min;
        int          delay_max;
        int          burst_period;
        int          burst_open;
        longint      head_transfers;

        function new(int pipe_index);
            pipe            = pipe_index;
            delay_min       = 8;
            delay_max       = 30;
            burst_period    = 0;
            burst_open      = 0;
            tag_known       = 0;
            tag_restart     = TAG_KEPT;
            desc_to_enq_max = 0;
            core_reset();
        endfunction

        // Rule of the interface: on a core reset every held length and packet is discarded
        function void core_reset();
            stale_tag = (returns.size() != 0) ? returns[0].tag : 8'(tag_next - 1);
            tag_known = 0;
            expected.delete();
            model_enq.delete();
            returns.delete();
            switched            = 0;
            last_old_ready_lows = -1;
            enq_sequence            = 0;
            for (int queue = 0; queue < QUEUES; queue++) begin
                packets[queue].delete();
                weight[queue] = '0;
                number[queue] = 0;
            end
            for (int slice = 0; slice < SLICES; slice++)
                last_service[slice] = cycle;
        endfunction

        // --------------------------------------------------------------------
        // Enqueue commands
        // --------------------------------------------------------------------

        function void expect_enqueue(logic [58:0] old_fields, logic [7:0] old_weight, bit two,
                                     logic [58:0] new_fields, logic [7:0] new_weight,
                                     longint ready_lows);
            expect_t entry;
            entry.old_fields = old_fields;
            entry.old_weight = old_weight;
            entry.new_fields = new_fields;
            entry.new_weight = new_weight;
            entry.two        = two;
            entry.generation = generation;
            entry.accepted   = cycle;
            entry.ready_lows = ready_lows;
            expected.push_back(entry);
        endfunction

        function void start_table_write();
            generation++;
            switched            = 0;
            last_old_ready_lows = -1;
        endfunction

        function void enqueue(logic [63:0] enq);
            expect_t     entry;
            logic [58:0] got;
            logic [7:0]  queue_weight;
            int          queue;
            int          latency;
            int          slice;

            got   = enq[58:0];
            queue = int'(enq[39:32]);
            slice = queue >> 3;
            enqueues++;

            if (expected.size() == 0) begin
                fail($sformatf("pipe %0d enqueue command with no accepted descriptor: %s", pipe, enq_text(enq)));
                return;
            end
            entry = expected.pop_front();

            latency = int'(cycle - entry.accepted);
            if (latency > desc_to_enq_max)
                desc_to_enq_max = latency;
            if (latency > DESC_TO_ENQ_MAX)
                fail($sformatf("pipe %0d enqueue command %0d cycles after its descriptor", pipe, latency));

            if (enq[63:59] != enq_sequence[4:0])
                fail($sformatf("pipe %0d enqueue enq_sequence %0d, expected %0d", pipe, enq[63:59], enq_sequence[4:0]));
            enq_sequence++;

            if (use_model) begin
                if (model_enq.size() != 0) begin
                    logic [63:0] reference;
                    reference = model_enq.pop_front();
                    compare_fields(got, reference[58:0], "model");
                end
                queue_weight = entry.old_weight;
            end else if (!entry.two) begin
                compare_fields(got, entry.old_fields, "table");
                queue_weight = entry.old_weight;
            end else if (entry.generation != generation) begin
                // Tail of an earlier write: either entry, the order was judged in its own window
                if (got != entry.new_fields)
                    compare_fields(got, entry.old_fields, "old or new table");
                queue_weight = (got == entry.new_fields) ? entry.new_weight : entry.old_weight;
            end else if (got == entry.new_fields && entry.new_fields != entry.old_fields) begin
                if (!switched && entry.ready_lows == last_old_ready_lows)
                    fail($sformatf("pipe %0d table write seen between two descriptors with no desc_ready low cycle", pipe));
                switched     = 1;
                queue_weight = entry.new_weight;
            end else if (got == entry.old_fields) begin
                if (switched && entry.new_fields != entry.old_fields)
                    fail($sformatf("pipe %0d old table entry seen after the new one: %s", pipe, enq_text(enq)));
                if (entry.new_fields != entry.old_fields)
                    last_old_ready_lows = entry.ready_lows;
                queue_weight = entry.old_weight;
            end else begin
                compare_fields(got, entry.new_fields, "new table");
                compare_fields(got, entry.old_fields, "old table");
                queue_weight = entry.new_weight;
            end

            if (!backlogged(slice))
                last_service[slice] = cycle;
            packets[queue].push_back(enq[31:0]);
            weight[queue] = queue_weight;
            last_enqueue[queue] = cycle;
        endfunction

        function void compare_fields(logic [58:0] got, logic [58:0] want, string source);
            string text;
            if (got == want)
                return;
            text = "";
            if (got[31:0]  != want[31:0])  text = {text, $sformatf(" handle %08h/%08h", got[31:0], want[31:0])};
            if (got[39:32] != want[39:32]) text = {text, $sformatf(" queue %0d/%0d", got[39:32], want[39:32])};
            if (got[44:40] != want[44:40]) text = {text, $sformatf(" slice %0d/%0d", got[44:40], want[44:40])};
            if (got[52:45] != want[52:45]) text = {text, $sformatf(" flex %0d/%0d", got[52:45], want[52:45])};
            if (got[55:53] != want[55:53]) text = {text, $sformatf(" tclass %0d/%0d", got[55:53], want[55:53])};
            if (got[56]    != want[56])    text = {text, $sformatf(" miss %0b/%0b", got[56], want[56])};
            if (got[57]    != want[57])    text = {text, $sformatf(" short %0b/%0b", got[57], want[57])};
            if (got[58]    != want[58])    text = {text, $sformatf(" decap %0b/%0b", got[58], want[58])};
            fail($sformatf("pipe %0d enqueue against %s, got/expected:%s", pipe, source, text));
        endfunction

        // --------------------------------------------------------------------
        // Dequeue commands
        // --------------------------------------------------------------------

        // Called before enqueue() in the same cycle: a dequeue never counts that cycle's enqueue
        function void dequeue(logic [31:0] deq);
            return_t     entry;
            logic [31:0] handle;
            int          queue;
            int          length;

            queue = int'(deq[7:0]);

            // Tag counter, cleared by the configuration sweep while no dequeue is outstanding
            if (tag_zero_due && deq[15:8] != 8'd0)
                fail($sformatf("pipe %0d dequeue tag %0d after a configuration sweep with no dequeue outstanding, expected 0",
                               pipe, deq[15:8]));
            tag_zero_due = 0;
            if (tag_known && deq[15:8] != tag_next[7:0]) begin
                if (tag_restart == TAG_KEPT || deq[15:8] != 8'd0)
                    fail($sformatf("pipe %0d dequeue tag %0d, expected %0d", pipe, deq[15:8], tag_next[7:0]));
                else if (returns.size() != 0)
                    fail($sformatf("pipe %0d dequeue tag restarted at 0 with %0d dequeues outstanding",
                                   pipe, returns.size()));
                else
                    tag_restarts++;
            end
            if (tag_restart == TAG_SWEPT)
                tag_restart = TAG_KEPT;
            tag_next  = int'(deq[15:8]) + 1;
            tag_known = 1;

            if (deq[31:16] != number[queue][15:0])
                fail($sformatf("pipe %0d queue %0d dequeue number %0d, expected %0d",
                               pipe, queue, deq[31:16], number[queue][15:0]));
            number[queue]++;

            if (packets[queue].size() == 0) begin
                fail($sformatf("pipe %0d dequeue of queue %0d, which holds no packet", pipe, queue));
                length = 64;
            end else begin
                if (weight[queue] == 0)
                    fail($sformatf("pipe %0d dequeue of queue %0d, whose weight is 0", pipe, queue));
                handle = packets[queue].pop_front();
                length = length_of(handle);
                if (packets[queue].size() == 0)
                    emptied++;
            end

            entry.tag    = deq[15:8];
            entry.length = length;
            entry.queue  = queue;
            entry.due    = cycle + longint'($urandom_range(delay_max, delay_min));
            returns.push_back(entry);

            dequeues[queue]++;
            bytes[queue] += length;
            last_dequeue[queue]     = cycle;
            last_service[queue >> 3] = cycle;
            total_dequeues++;
        endfunction

        // --------------------------------------------------------------------
        // Length returns
        // --------------------------------------------------------------------

        function bit length_ready(output logic [31:0] data);
            data = '0;
            if (returns.size() == 0)
                return 0;
            if (returns[0].due > cycle)
                return 0;
            if (burst_period > 0 && (cycle % burst_period) >= burst_open)
                return 0;
            data = {8'h00, returns[0].tag, 16'(returns[0].length)};
            return 1;
        endfunction

        function void length_taken();
            return_t entry;
            if (returns.size() == 0)
                return;
            entry = returns.pop_front();
            last_head[entry.queue] = cycle;
            head_transfers++;
        endfunction

        // --------------------------------------------------------------------
        // Queries
        // --------------------------------------------------------------------

        function bit backlogged(int slice);
            for (int select = 0; select < 8; select++)
                if (packets[slice * 8 + select].size() != 0 && weight[slice * 8 + select] != 0)
                    return 1;
            return 0;
        endfunction

        // Packets that the pipe must still dequeue
        function int packets_due();
            int count = 0;
            for (int queue = 0; queue < QUEUES; queue++)
                if (weight[queue] != 0)
                    count += packets[queue].size();
            return count;
        endfunction

    endclass

endpackage
