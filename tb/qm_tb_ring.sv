// ============================================================================
// qm_tb_ring.sv : register ring master model and response checks
// ============================================================================

package qm_tb_ring_pkg;

    import qm_tb_pkg::*;

    localparam logic [1:0] ERROR_CLEAR  = 2'd0;
    localparam logic [1:0] ERROR_SET    = 2'd1;
    localparam logic [1:0] ERROR_EITHER = 2'd2;

    typedef struct packed {
        logic [53:0] flit;
        logic [1:0]  error_mode;
        logic        check_data;
        logic [31:0] data;
        logic        through;
        longint      accepted;
    } request_t;

    class qm_tb_ring;

        request_t    waiting [$];
        request_t    outstanding [$];
        longint      responses;
        logic [31:0] last_data;
        logic        last_error;
        longint      now;
        longint      longest;

        // ring_out_ready under backpressure: high in one cycle of every
        // ready_every at ready_phase, or at random when ready_every is 0
        int          ready_every   = 0;
        int          ready_phase   = 0;
        int          ready_percent = 70;

        function void push(int target, logic [15:0] address, logic write, logic [31:0] data,
                           logic [1:0] error_mode, logic check_data, logic [31:0] expected);
            request_t request;
            request.flit       = ring_request(target, address, write, data);
            request.error_mode = error_mode;
            request.check_data = check_data;
            request.data       = expected;
            request.through    = 0;
            waiting.push_back(request);
        endfunction

        function void push_flit(logic [53:0] flit, bit through = 0);
            request_t request;
            request.flit       = flit;
            request.error_mode = ERROR_CLEAR;
            request.check_data = 0;
            request.data       = '0;
            request.through    = through;
            waiting.push_back(request);
        endfunction

        // A request for a node beyond the block leaves unserved, its target lowered by five
        function void push_through(logic [53:0] flit);
            push_flit(flit, 1);
        endfunction

        // A response passes every node unchanged
        function void push_response(logic [15:0] address, logic [31:0] data);
            request_t request;
            request.flit       = {1'b0, 1'b1, 1'b0, 3'd0, address, data};
            request.error_mode = ERROR_CLEAR;
            request.check_data = 1;
            request.data       = data;
            request.through    = 0;
            waiting.push_back(request);
        endfunction

        function void sent();
            request_t request;
            request          = waiting.pop_front();
            request.accepted = now;
            outstanding.push_back(request);
        endfunction

        // Ready for the next ring cycle
        function logic out_ready();
            if (ready_every > 0)
                return (now + 1) % ready_every == ready_phase;
            return $urandom_range(99, 0) < ready_percent;
        endfunction

        // Accepted on the edges before ring_in_ready falls, and lost
        function void lost();
            void'(waiting.pop_front());
        endfunction

        // Requests in flight are lost with the ring's registers
        function void ring_reset();
            outstanding.delete();
        endfunction

        function bit idle();
            return waiting.size() == 0 && outstanding.size() == 0;
        endfunction

        function void response(logic [53:0] flit);
            request_t    request;
            string       name;
            logic [53:0] expected;
            if (outstanding.size() == 0) begin
                fail($sformatf("ring response %014h with no request outstanding", flit));
                return;
            end
            request = outstanding.pop_front();
            if (now - request.accepted > longest)
                longest = now - request.accepted;
            if (request.through) begin
                expected        = request.flit;
                expected[50:48] = request.flit[50:48] - 3'd5;
                if (flit != expected)
                    fail($sformatf("ring request %014h for a later node left as %014h, expected %014h",
                                   request.flit, flit, expected));
                responses++;
                return;
            end
            name    = $sformatf("ring %s target %0d address %04h",
                                request.flit[51] ? "write" : "read", request.flit[50:48], request.flit[47:32]);
            responses++;
            last_data  = flit[31:0];
            last_error = flit[53];

            if (!flit[52])
                fail($sformatf("%s: flit on ring_out without the response bit", name));
            if (flit[51] != request.flit[51] || flit[47:32] != request.flit[47:32] || flit[50:48] != 3'd0)
                fail($sformatf("%s: response %014h is out of order or altered", name, flit));
            if (request.error_mode == ERROR_CLEAR && flit[53])
                fail($sformatf("%s: error response", name));
            if (request.error_mode == ERROR_SET && !flit[53])
                fail($sformatf("%s: expected an error response", name));
            if (request.check_data && !flit[51] && !flit[53] && flit[31:0] != request.data)
                fail($sformatf("%s: read %08h, expected %08h", name, flit[31:0], request.data));
        endfunction

    endclass

endpackage
