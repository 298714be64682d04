// ==================================================================
// cdu_dispatch.sv  Query port registers and lane dispatch
// ==================================================================

module cdu_dispatch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_reset_n,
    input  logic         scan_en,
    input  logic         reset_active,
    input  logic         env_valid_next,

    // Query port
    input  logic         query_valid,
    output logic         query_ready,
    input  logic [255:0] query_data,
    output logic         query_accepted,

    // Lanes
    output logic [3:0]   lane_query_valid,
    input  logic [3:0]   lane_query_ready,
    output logic [255:0] lane_query_data
);

    logic         pin_valid;
    logic [255:0] pin_data;
    logic         pin_clk;
    logic         pin_may_hold;
    logic         held;
    logic         held_clk;
    logic         held_after;
    logic         held_next;
    logic         move;
    logic [3:0]   taken;
    logic [3:0]   free_lanes;
    logic [3:0]   chosen;
    logic [1:0]   chosen_lane;
    logic [1:0]   last_lane;
    logic [1:0]   first_lane;
    logic [3:0]   target_next;

    // ------------------------------------------------------------------
    // Pin register
    // ------------------------------------------------------------------

    cdu_clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (query_ready),
        .test_enable (scan_en),
        .gated_clk   (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
        pin_data <= query_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pin_valid      <= 1'b0;
            query_accepted <= 1'b0;
        end else begin
            pin_valid      <= query_ready ? query_valid : (pin_valid && !move);
            query_accepted <= query_ready && query_valid;
        end
    end

    // ------------------------------------------------------------------
    // Dispatch register
    // ------------------------------------------------------------------

    assign taken      = lane_query_valid & lane_query_ready;
    assign held_after = held && !(|taken);
    assign move       = pin_valid && !held_after;
    assign held_next  = held_after || move;

    cdu_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        lane_query_data <= pin_data;
    end

    // ------------------------------------------------------------------
    // Lane choice
    // ------------------------------------------------------------------

    // A lane sees its handshake inputs through flops and learns of a
    // transfer one cycle late, so a lane that takes a query now is not
    // offered another in the next cycle. A lane's ready does not depend
    // on its valid, so the held query is offered afresh every cycle and
    // never waits on a busy lane while another is free.
    assign free_lanes = lane_query_ready & ~taken;
    assign first_lane = last_lane + 2'd1;

    cdu_rotate_pick #(.WIDTH(4)) u_pick (
        .request (free_lanes),
        .first   (first_lane),
        .grant   (chosen)
    );

    assign chosen_lane = {chosen[3] || chosen[2], chosen[3] || chosen[1]};
    assign target_next = held_next ? chosen : 4'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held             <= 1'b0;
            lane_query_valid <= 4'b0;
            last_lane        <= 2'd0;
        end else begin
            held             <= held_next;
            lane_query_valid <= target_next;
            if (|target_next) begin
                last_lane <= chosen_lane;
            end
        end
    end

    // ------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------

    // The pin register may hold a query in the next cycle if one can
    // cross the port now or the one there cannot move. Ready is raised
    // only when the dispatch register can then take it.
    assign pin_may_hold = query_ready || (pin_valid && !move);

    always_ff @(posedge clk) begin
        if (!rst_n || !port_reset_n) begin
            query_ready <= 1'b0;
        end else begin
            query_ready <= env_valid_next && !reset_active && (!pin_may_hold || !held_next);
        end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    // A run from a random state has no valid history before its first
    // reset, so the checks start once the reset has been seen.
    logic reset_seen;

    initial reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    pin_overrun : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !query_ready || !pin_valid || move);

    one_lane_offered : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        $onehot0(lane_query_valid));

endmodule
