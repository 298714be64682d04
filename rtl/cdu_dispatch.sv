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
    logic [3:0]   ready_seen;
    logic [3:0]   offered_before;
    logic [3:0]   eligible;
    logic [3:0]   spare;
    logic         move;
    logic         offer_clk;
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
    // Lane readiness
    // ------------------------------------------------------------------

    // The lanes' query_ready arrives from up to 500 um away, so it is
    // sampled here and no decision uses it in its own cycle. A lane's
    // ready stays high until a transfer, so a lane seen ready and offered
    // nothing in the last two cycles is still ready in the next one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_seen     <= 4'b0;
            offered_before <= 4'b0;
        end else begin
            ready_seen     <= lane_query_ready;
            offered_before <= lane_query_valid;
        end
    end

    assign eligible = ready_seen & ~lane_query_valid & ~offered_before;

    // ------------------------------------------------------------------
    // Lane choice
    // ------------------------------------------------------------------

    assign first_lane = last_lane + 2'd1;

    cdu_rotate_pick #(.WIDTH(4)) u_pick (
        .request (eligible),
        .first   (first_lane),
        .grant   (chosen)
    );

    assign chosen_lane = {chosen[3] || chosen[2], chosen[3] || chosen[1]};
    assign move        = pin_valid && (|eligible);
    assign target_next = move ? chosen : 4'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_query_valid <= 4'b0;
            last_lane        <= 2'd0;
        end else begin
            lane_query_valid <= target_next;
            if (move) begin
                last_lane <= chosen_lane;
            end
        end
    end

    // ------------------------------------------------------------------
    // Offer register
    // ------------------------------------------------------------------

    // Every offer is taken in its own cycle, so the broadcast register
    // holds a query for one cycle and loads only with a move.
    cdu_clock_gate u_offer_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (offer_clk)
    );

    always_ff @(posedge offer_clk) begin
        lane_query_data <= pin_data;
    end

    // ------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------

    // The pin register may hold a query in the next cycle if one can
    // cross the port now or the one there cannot move. Ready is then
    // raised only if a lane other than the one chosen now is sure to be
    // eligible in the next cycle. port_reset_n is the rst_n pin, which
    // closes the port from the cycle after it falls.
    assign pin_may_hold = query_ready || (pin_valid && !move);
    assign spare        = eligible & ~target_next;

    always_ff @(posedge clk) begin
        if (!rst_n || !port_reset_n) begin
            query_ready <= 1'b0;
        end else begin
            query_ready <= env_valid_next && !reset_active && (!pin_may_hold || (|spare));
        end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    // A run from a random state has no valid history before its first
    // reset, and the lanes leave reset two cycles after this block, so
    // the checks start three cycles after a reset has ended.
    logic       reset_seen;
    logic [2:0] reset_history;

    initial begin
        reset_seen    = 1'b0;
        reset_history = 3'b000;
    end

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[1:0], rst_n};
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    pin_overrun : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !query_ready || !pin_valid || move);

    one_lane_offered : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        $onehot0(lane_query_valid));

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_check
        offer_taken : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || reset_history != 3'b111)
            !lane_query_valid[lane] || lane_query_ready[lane]);

        lane_ready_kept : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || reset_history != 3'b111)
            !$past(lane_query_ready[lane]) || $past(lane_query_valid[lane]) || lane_query_ready[lane]);

        offer_spaced : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
            !lane_query_valid[lane] || !offered_before[lane]);
    end

    move_offered : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || reset_history != 3'b111)
        !$past(move) || (|lane_query_valid));

endmodule
