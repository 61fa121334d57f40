// ============================================================================
// qm_shaper_node_check.sv : waiting node held in one place
// ============================================================================

module qm_shaper_node_check (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              run,

    // Node flags
    input  logic [127:0]      timely,
    input  logic [127:0]      reinsert,

    // Issue register (C1) and stages C2 to C6
    input  logic              issue_valid,
    input  logic              issue_reinsert,
    input  logic [6:0]        issue_node,
    input  logic [6:2]        stage_valid,
    input  logic [6:2]        stage_reinsert,
    input  logic [6:2][6:0]   stage_node,

    // Wheel insert (C7), read marks, expiry
    input  logic              insert_valid,
    input  logic [6:0]        insert_node,
    input  logic [127:0]      read_mark,
    input  logic [127:0]      expire,

    // Write ports of both bitmap macros
    input  logic              write_lo,
    input  logic              write_hi,
    input  logic [6:0]        write_row,
    input  logic [63:0]       write_data_lo,
    input  logic [63:0]       write_data_hi,
    input  logic [63:0]       write_mask
);

    localparam int NODES = 128;

    // ========================================================================
    // Wheel rows
    // ========================================================================

    // Rows are copied from the macros' write ports, because outside
    // simulation the macro is a black box. The sweep writes every row before
    // the check starts.
    logic [63:0] wheel_lo [128];
    logic [63:0] wheel_hi [128];

    always_ff @(posedge clk) begin
        if (write_lo) begin
            wheel_lo[write_row] <= (write_data_lo & write_mask) | (wheel_lo[write_row] & ~write_mask);
        end
        if (write_hi) begin
            wheel_hi[write_row] <= (write_data_hi & write_mask) | (wheel_hi[write_row] & ~write_mask);
        end
    end

    // ========================================================================
    // Places of each node
    // ========================================================================

    // A row that is read keeps its bits until it is rewritten, so a marked
    // row holds no node. In the expiry cycle the row is already marked and
    // its nodes are counted from the expiry vector instead.
    logic [NODES-1:0] placed_once;
    logic [NODES-1:0] placed_twice;
    logic [NODES-1:0] place [9];

    always_comb begin
        place[0] = expire;
        place[1] = reinsert;
        place[2] = NODES'(insert_valid) << insert_node;
        place[3] = NODES'(issue_valid && issue_reinsert) << issue_node;
        for (int stage = 2; stage <= 6; stage++) begin
            place[stage + 2] = NODES'(stage_valid[stage] && stage_reinsert[stage]) << stage_node[stage];
        end
    end

    always_comb begin
        logic [NODES-1:0] word;

        placed_once  = '0;
        placed_twice = '0;

        for (int row = 0; row < 128; row++) begin
            word         = read_mark[row] ? '0 : {wheel_hi[row], wheel_lo[row]};
            placed_twice = placed_twice | (placed_once & word);
            placed_once  = placed_once | word;
        end

        for (int source = 0; source < 9; source++) begin
            placed_twice = placed_twice | (placed_once & place[source]);
            placed_once  = placed_once | place[source];
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    logic [NODES-1:0] lost;
    logic [NODES-1:0] doubled;
    logic [NODES-1:0] stray;

    assign lost    = ~timely & ~placed_once;
    assign doubled = placed_twice;
    assign stray   = timely & placed_once;

    function automatic int first_node(logic [NODES-1:0] nodes);
        for (int n = 0; n < NODES; n++) begin
            if (nodes[n]) begin
                return n;
            end
        end
        return -1;
    endfunction

    // The wheel sweep after a core reset clears rows that the reset has
    // already unmarked, so nothing is judged until the sweep ends.
    always_ff @(posedge clk) begin
        if (rst_n && run) begin
            assert (lost == '0)
                else $error("shaper node %0d waits with no wheel bit, insert, re-insert or re-insert flag", first_node(lost));
            assert (doubled == '0)
                else $error("shaper node %0d is held in more than one place", first_node(doubled));
            assert (stray == '0)
                else $error("shaper node %0d is free but held in the wheel or for re-insert", first_node(stray));
        end
    end

endmodule

// RTL simulation only (tests/node_check.sh). Synthesis and sign-off do not
// read this file: sign-off's RTL readers keep the hierarchy and refuse the
// references into u_charge and u_wheel, and its bench may not reach inside
// the design.
bind qm_shaper qm_shaper_node_check u_node_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (!traffic_pending),
    .timely         (timely),
    .reinsert       (reinsert),
    .issue_valid    (issue_valid),
    .issue_reinsert (issue_reinsert),
    .issue_node     (issue_node),
    .stage_valid    ({u_charge.c6_valid, u_charge.c5_valid, u_charge.c4_valid, u_charge.c3_valid, u_charge.c2_valid}),
    .stage_reinsert ({u_charge.c6_reinsert, u_charge.c5_reinsert, u_charge.c4_reinsert, u_charge.c3_reinsert, u_charge.c2_reinsert}),
    .stage_node     ({u_charge.c6_node, u_charge.c5_node, u_charge.c4_node, u_charge.c3_node, u_charge.c2_node}),
    .insert_valid   (insert_valid),
    .insert_node    (insert_node),
    .read_mark      (u_wheel.read_mark),
    .expire         (expire),
    .write_lo       (u_wheel.write_lo),
    .write_hi       (u_wheel.write_hi),
    .write_row      (u_wheel.write_row),
    .write_data_lo  (u_wheel.write_data_lo),
    .write_data_hi  (u_wheel.write_data_hi),
    .write_mask     (u_wheel.write_mask)
);
