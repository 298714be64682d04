// ==================================================================
// cdu_match.sv  Lane-to-bank match for environment and library
// ==================================================================

module cdu_match (
    input  logic        clk,
    input  logic        rst_n,

    // Environment, lane L in bits 8L+7:8L
    input  logic [31:0] env_request,
    input  logic [7:0]  env_blocked,
    output logic [31:0] env_grant,

    // Library, lane L in bits 2L+1:2L
    input  logic [7:0]  lib_request,
    input  logic [1:0]  lib_blocked,
    output logic [7:0]  lib_grant
);

    logic [4:0]      turn;
    logic [7:0][3:0] offer;
    logic [7:0][3:0] env_column;

    // The lane order at each bank moves every 8 cycles, and the bank
    // order of each lane every cycle. Within one lane order every lane
    // puts every bank first once, so no waiting entry can starve.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn <= 5'd0;
        end else begin
            turn <= turn + 5'd1;
        end
    end

    // ------------------------------------------------------------------
    // Environment: banks offer, lanes accept
    // ------------------------------------------------------------------

    for (genvar bank = 0; bank < 8; bank++) begin : gen_env_offer
        localparam logic [1:0] SHIFT = 2'(bank % 4);

        logic [3:0] asking;
        logic [1:0] first;

        for (genvar lane = 0; lane < 4; lane++) begin : gen_ask
            assign asking[lane] = env_request[8*lane + bank] && !env_blocked[bank];
        end

        assign first = turn[4:3] + SHIFT;

        cdu_rotate_pick #(.WIDTH(4)) u_pick (
            .request (asking),
            .first   (first),
            .grant   (offer[bank])
        );
    end

    for (genvar lane = 0; lane < 4; lane++) begin : gen_env_accept
        localparam logic [2:0] SHIFT = 3'(2 * lane);

        logic [7:0] offered;
        logic [2:0] first;

        for (genvar bank = 0; bank < 8; bank++) begin : gen_offered
            assign offered[bank]          = offer[bank][lane];
            assign env_column[bank][lane] = env_grant[8*lane + bank];
        end

        assign first = turn[2:0] + SHIFT;

        cdu_rotate_pick #(.WIDTH(8)) u_pick (
            .request (offered),
            .first   (first),
            .grant   (env_grant[8*lane +: 8])
        );
    end

    // ------------------------------------------------------------------
    // Library: one pick per bank
    // ------------------------------------------------------------------

    // A lane may win both library banks in one cycle, since each bank
    // has its own return bus.
    for (genvar bank = 0; bank < 2; bank++) begin : gen_lib_pick
        localparam logic [1:0] SHIFT = 2'(2 * bank);

        logic [3:0] asking;
        logic [3:0] chosen;
        logic [1:0] first;

        for (genvar lane = 0; lane < 4; lane++) begin : gen_ask
            assign asking[lane]             = lib_request[2*lane + bank] && !lib_blocked[bank];
            assign lib_grant[2*lane + bank] = chosen[lane];
        end

        assign first = turn[1:0] + SHIFT;

        cdu_rotate_pick #(.WIDTH(4)) u_pick (
            .request (asking),
            .first   (first),
            .grant   (chosen)
        );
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

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_check
        one_bank_per_lane : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
            $onehot0(env_grant[8*lane +: 8]));

        env_grant_open : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
            (env_grant[8*lane +: 8] & env_blocked) == 8'b0);

        lib_grant_open : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
            (lib_grant[2*lane +: 2] & lib_blocked) == 2'b0);
    end

    for (genvar bank = 0; bank < 8; bank++) begin : gen_bank_check
        one_lane_per_bank : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
            $onehot0(env_column[bank]));
    end

endmodule
