// ==================================================================
// cdu_bank.sv  Bank macro with grant and read registers
// ==================================================================

module cdu_bank #(
    parameter int TAG_BITS  = 4,
    parameter int DATA_BITS = 256
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    // Match, lane L candidate {row, tag} in bits (8+TAG_BITS)*L upwards
    input  logic [3:0]                lane_grant,
    input  logic [4*(8+TAG_BITS)-1:0] lane_candidate,

    // Load write
    input  logic                      load_write,
    input  logic [7:0]                load_row,
    input  logic [255:0]              write_data,

    // Next return, one cycle ahead of the read register
    output logic [3:0]                next_select,
    output logic [TAG_BITS-1:0]       next_tag,

    // Read register
    output logic [3:0]                read_select,
    output logic [TAG_BITS-1:0]       read_tag,
    output logic [DATA_BITS-1:0]      read_data
);

    localparam int ENTRY_BITS = 8 + TAG_BITS;

    logic [ENTRY_BITS-1:0] chosen;
    logic [3:0]            grant_lanes;
    logic                  grant_write;
    logic [7:0]            grant_row;
    logic [TAG_BITS-1:0]   grant_tag;
    logic [3:0]            access_lanes;
    logic [TAG_BITS-1:0]   access_tag;
    logic                  read_clk;

    // Entry bits above DATA_BITS are always zero, so they are stored but
    // neither registered nor returned.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0]          sram_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------
    // Grant register
    // ------------------------------------------------------------------

    always_comb begin
        chosen = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_grant[lane]) begin
                chosen = chosen | lane_candidate[ENTRY_BITS*lane +: ENTRY_BITS];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_lanes <= 4'b0;
            grant_write <= 1'b0;
        end else begin
            grant_lanes <= load_write ? 4'b0 : lane_grant;
            grant_write <= load_write;
        end
    end

    always_ff @(posedge clk) begin
        grant_row <= load_write ? load_row : chosen[ENTRY_BITS-1:TAG_BITS];
        grant_tag <= chosen[TAG_BITS-1:0];
    end

    // ------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------

    cdu_sram_256x256 u_sram (
        .clk   (clk),
        .ce    (grant_write || (|grant_lanes)),
        .we    (grant_write),
        .addr  (grant_row),
        .wdata (write_data),
        .rdata (sram_data)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_lanes <= 4'b0;
        end else begin
            access_lanes <= grant_lanes;
        end
    end

    always_ff @(posedge clk) begin
        access_tag <= grant_tag;
    end

    // Early select, one cycle ahead of the read register
    assign next_select = access_lanes;
    assign next_tag    = access_tag;

    // ------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------

    // The lane select is registered with the data, so the return select
    // in the next cycle is a plain AND-OR. It has no reset of its own and
    // clears one cycle after the access register, so the early select
    // needs no reset term. Such a term would put the reset tree into a
    // path that crosses to the far lanes.
    always_ff @(posedge clk) begin
        read_select <= access_lanes;
    end

    cdu_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (|access_lanes),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_tag  <= access_tag;
        read_data <= sram_data[DATA_BITS-1:0];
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

    write_not_granted : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !load_write || (lane_grant == 4'b0));

    one_lane_per_bank : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        $onehot0(lane_grant));

endmodule
