// ==================================================================
// cdu_result_merge.sv  Lane result arbiter and result port registers
// ==================================================================

module cdu_result_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_reset_n,
    input  logic         reset_active,

    // Lanes, lane L data in bits 64L+63:64L
    input  logic [3:0]   lane_result_valid,
    output logic [3:0]   lane_result_ready,
    input  logic [255:0] lane_result_data,

    // Result port
    output logic         result_valid,
    input  logic         result_ready,
    output logic [63:0]  result_data,
    output logic         result_delivered,
    output logic         result_collide
);

    logic [3:0]  valid_seen;
    logic [3:0]  asked_before;
    logic [3:0]  taken;
    logic        any_taken;
    logic [63:0] taken_data;
    logic        sent;
    logic        out_open;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic [1:0]  occupied;
    logic        room;
    logic [3:0]  eligible;
    logic [3:0]  chosen;
    logic [1:0]  chosen_lane;
    logic [1:0]  last_lane;
    logic [1:0]  first_lane;

    // ------------------------------------------------------------------
    // Lane transfer
    // ------------------------------------------------------------------

    // Every ask finds its lane's result valid, so the ask register alone
    // marks a transfer. The far lanes' result_valid takes no part in it.
    assign taken     = lane_result_ready;
    assign any_taken = |taken;

    always_comb begin
        taken_data = '0;
        for (int lane = 0; lane < 4; lane++) begin
            taken_data = taken_data | (lane_result_data[64*lane +: 64] & {64{taken[lane]}});
        end
    end

    // ------------------------------------------------------------------
    // Output and skid registers
    // ------------------------------------------------------------------

    // result_ready is used in its own cycle. Seen through a register it
    // would report a transfer one cycle late and the result would be
    // offered twice.
    assign sent     = result_valid && result_ready;
    assign out_open = !result_valid || sent;

    always_ff @(posedge clk) begin
        if (!rst_n || !port_reset_n) begin
            result_valid <= 1'b0;
        end else if (out_open) begin
            result_valid <= skid_valid || any_taken;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= out_open ? (skid_valid && any_taken) : (skid_valid || any_taken);
        end
    end

    always_ff @(posedge clk) begin
        if (out_open) begin
            result_data <= skid_valid ? skid_data : taken_data;
        end
        if (any_taken && (skid_valid || !out_open)) begin
            skid_data <= taken_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_delivered <= 1'b0;
            result_collide   <= 1'b0;
        end else begin
            result_delivered <= sent;
            result_collide   <= sent && result_data[16];
        end
    end

    // ------------------------------------------------------------------
    // Lane arbiter
    // ------------------------------------------------------------------

    // A lane asked now delivers in the next cycle, when the port may not
    // drain, so it is asked only while one slot stays free after this edge.
    assign occupied = {1'b0, result_valid} + {1'b0, skid_valid} + {1'b0, any_taken};
    assign room     = occupied <= (2'd1 + {1'b0, sent});

    // The lanes' result_valid is sampled here before any decision uses
    // it. A lane's valid stays high until a transfer, so a lane seen
    // valid and asked in neither of the last two cycles still holds its
    // result in the next one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_seen   <= 4'b0;
            asked_before <= 4'b0;
        end else begin
            valid_seen   <= lane_result_valid;
            asked_before <= lane_result_ready;
        end
    end

    assign eligible   = valid_seen & ~lane_result_ready & ~asked_before;
    assign first_lane = last_lane + 2'd1;

    cdu_rotate_pick #(.WIDTH(4)) u_pick (
        .request (eligible),
        .first   (first_lane),
        .grant   (chosen)
    );

    assign chosen_lane = {chosen[3] || chosen[2], chosen[3] || chosen[1]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_result_ready <= 4'b0;
            last_lane         <= 2'd0;
        end else if (room && !reset_active) begin
            lane_result_ready <= chosen;
            if (|chosen) begin
                last_lane <= chosen_lane;
            end
        end else begin
            lane_result_ready <= 4'b0;
        end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    // A run from a random state has no valid history before its first
    // reset, and the lanes leave reset two cycles after this block, so
    // the lane checks start three cycles after a reset has ended.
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

    result_overrun : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !any_taken || !skid_valid || out_open);

    one_lane_taken : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        $onehot0(taken));

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_check
        ask_finds_result : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || reset_history != 3'b111)
            !lane_result_ready[lane] || lane_result_valid[lane]);

        lane_result_kept : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || reset_history != 3'b111)
            !$past(lane_result_valid[lane]) || $past(lane_result_ready[lane]) || lane_result_valid[lane]);

        ask_spaced : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
            !lane_result_ready[lane] || !asked_before[lane]);
    end

endmodule
