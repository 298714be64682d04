// ==================================================================
// cdu_lane.sv  Collision lane partition
// ==================================================================

module cdu_lane #(
    parameter int MULTIPLIERS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // Chains are stitched by the flow, so scan_in has no load in RTL
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out,

    input  logic         query_valid,
    output logic         query_ready,
    input  logic [255:0] query_data,
    output logic         result_valid,
    input  logic         result_ready,
    output logic [63:0]  result_data,

    output logic         env_req_valid,
    output logic [10:0]  env_req_addr,
    output logic [3:0]   env_req_tag,
    input  logic         env_req_credit,
    input  logic         env_rsp_next_valid,
    input  logic [3:0]   env_rsp_next_tag,
    input  logic         env_rsp_valid,
    input  logic [3:0]   env_rsp_tag,
    input  logic [255:0] env_rsp_data,

    output logic         lib_req_valid,
    output logic [8:0]   lib_req_addr,
    input  logic         lib_req_credit,
    input  logic [1:0]   lib_rsp_valid,
    input  logic [5:0]   lib_rsp_tag0,
    input  logic [5:0]   lib_rsp_tag1,
    input  logic [255:0] lib_rsp_data0,
    input  logic [255:0] lib_rsp_data1,

    input  logic [9:0]   cfg_env_root,
    input  logic [7:0]   cfg_link_present,

    output logic         stat_node_test,
    output logic         stat_tri_test,
    output logic         stat_fetch_rt_valid,
    output logic [5:0]   stat_fetch_rt
);

    localparam int OPERAND_BITS = 17 * MULTIPLIERS;
    localparam int PRODUCT_BITS = 34 * MULTIPLIERS;

    assign scan_out = 4'd0;

    // ------------------------------------------------------------------
    // Reset register
    // ------------------------------------------------------------------

    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ------------------------------------------------------------------
    // Unit connections
    // ------------------------------------------------------------------

    logic                    walk_start;
    logic [9:0]              walk_root;
    logic                    walk_half;
    logic                    walk_done;
    logic                    walk_collide;
    logic [9:0]              walk_hit_env_tri;
    logic [4:0]              walk_hit_link_tri;
    logic [15:0]             walk_node_count;

    logic                    tq_valid;
    logic                    tq_ready;
    logic [9:0]              tq_env_tri;
    logic [4:0]              tq_link_tri;
    logic                    tf_valid;
    logic                    tf_ready;
    logic [9:0]              tf_entry;
    logic                    tf_rsp_valid;
    logic [255:0]            tf_rsp_data;
    logic                    tester_idle;
    logic                    hit_valid;
    logic [9:0]              hit_env_tri;
    logic [4:0]              hit_link_tri;
    logic                    tri_done;
    logic                    flush;

    logic                    pool_t_req;
    logic [OPERAND_BITS-1:0] pool_t_a;
    logic [OPERAND_BITS-1:0] pool_t_b;
    logic                    pool_x_req;
    logic [OPERAND_BITS-1:0] pool_x_a;
    logic [OPERAND_BITS-1:0] pool_x_b;
    logic                    pool_x_grant;
    logic                    pool_t_valid;
    logic                    pool_x_valid;
    logic [PRODUCT_BITS-1:0] pool_p;

    logic                    xf_start;
    logic [143:0]            xf_rotation;
    logic [47:0]             xf_translation;
    logic [2:0]              xf_link;
    logic                    xf_half;
    logic                    xf_half_free;
    logic                    xf_busy;
    logic                    xf_out_of_range;

    logic                    node_rd_en;
    logic                    node_rd_return;
    logic [5:0]              node_rd_row;
    logic [255:0]            node_rd_data;
    logic                    pnode_wr_en;
    logic [5:0]              pnode_wr_row;
    logic [255:0]            pnode_wr_data;
    logic                    pnode_wr_grant;

    logic                    ptri_rd_en;
    logic [5:0]              ptri_rd_row;
    logic [255:0]            ptri_rd_data;
    logic                    ptri_wr_en;
    logic [5:0]              ptri_wr_row;
    logic [255:0]            ptri_wr_data;
    logic                    ptri_wr_grant;

    // ------------------------------------------------------------------
    // Query and result
    // ------------------------------------------------------------------

    cdu_query_result u_query_result (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .query_valid       (query_valid),
        .query_ready       (query_ready),
        .query_data        (query_data),
        .result_valid      (result_valid),
        .result_ready      (result_ready),
        .result_data       (result_data),
        .cfg_env_root      (cfg_env_root),
        .cfg_link_present  (cfg_link_present),
        .xf_start          (xf_start),
        .xf_rotation       (xf_rotation),
        .xf_translation    (xf_translation),
        .xf_link           (xf_link),
        .xf_half           (xf_half),
        .xf_half_free      (xf_half_free),
        .xf_busy           (xf_busy),
        .xf_out_of_range   (xf_out_of_range),
        .walk_start        (walk_start),
        .walk_root         (walk_root),
        .walk_half         (walk_half),
        .walk_done         (walk_done),
        .walk_collide      (walk_collide),
        .walk_hit_env_tri  (walk_hit_env_tri),
        .walk_hit_link_tri (walk_hit_link_tri),
        .walk_node_count   (walk_node_count)
    );

    // ------------------------------------------------------------------
    // Walk engine
    // ------------------------------------------------------------------

    cdu_walk u_walk (
        .clk                 (clk),
        .rst_n               (reset_n),
        .scan_en             (scan_en),
        .walk_start          (walk_start),
        .walk_root           (walk_root),
        .walk_half           (walk_half),
        .walk_done           (walk_done),
        .walk_collide        (walk_collide),
        .walk_hit_env_tri    (walk_hit_env_tri),
        .walk_hit_link_tri   (walk_hit_link_tri),
        .walk_node_count     (walk_node_count),
        .env_req_valid       (env_req_valid),
        .env_req_addr        (env_req_addr),
        .env_req_tag         (env_req_tag),
        .env_req_credit      (env_req_credit),
        .env_rsp_next_valid  (env_rsp_next_valid),
        .env_rsp_next_tag    (env_rsp_next_tag),
        .env_rsp_valid       (env_rsp_valid),
        .env_rsp_tag         (env_rsp_tag),
        .env_rsp_data        (env_rsp_data),
        .node_rd_en          (node_rd_en),
        .node_rd_return      (node_rd_return),
        .node_rd_row         (node_rd_row),
        .node_rd_data        (node_rd_data),
        .node_write_waiting  (pnode_wr_en),
        .tq_valid            (tq_valid),
        .tq_ready            (tq_ready),
        .tq_env_tri          (tq_env_tri),
        .tq_link_tri         (tq_link_tri),
        .tf_valid            (tf_valid),
        .tf_ready            (tf_ready),
        .tf_entry            (tf_entry),
        .tf_rsp_valid        (tf_rsp_valid),
        .tf_rsp_data         (tf_rsp_data),
        .tester_idle         (tester_idle),
        .hit_valid           (hit_valid),
        .hit_env_tri         (hit_env_tri),
        .hit_link_tri        (hit_link_tri),
        .flush               (flush),
        .stat_node_test      (stat_node_test),
        .stat_fetch_rt_valid (stat_fetch_rt_valid),
        .stat_fetch_rt       (stat_fetch_rt)
    );

    // ------------------------------------------------------------------
    // Triangle tester
    // ------------------------------------------------------------------

    cdu_tri_tester #(
        .MULTIPLIERS (MULTIPLIERS)
    ) u_tester (
        .clk          (clk),
        .rst_n        (reset_n),
        .walk_half    (walk_half),
        .tq_valid     (tq_valid),
        .tq_ready     (tq_ready),
        .tq_env_tri   (tq_env_tri),
        .tq_link_tri  (tq_link_tri),
        .tf_valid     (tf_valid),
        .tf_ready     (tf_ready),
        .tf_entry     (tf_entry),
        .tf_rsp_valid (tf_rsp_valid),
        .tf_rsp_data  (tf_rsp_data),
        .tester_idle  (tester_idle),
        .hit_valid    (hit_valid),
        .hit_env_tri  (hit_env_tri),
        .hit_link_tri (hit_link_tri),
        .tri_done     (tri_done),
        .flush        (flush),
        .ptri_rd_en   (ptri_rd_en),
        .ptri_rd_row  (ptri_rd_row),
        .ptri_rd_data (ptri_rd_data),
        .pool_t_req   (pool_t_req),
        .pool_t_a     (pool_t_a),
        .pool_t_b     (pool_t_b),
        .pool_t_valid (pool_t_valid),
        .pool_p       (pool_p)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stat_tri_test <= 1'b0;
        end
        else begin
            stat_tri_test <= tri_done;
        end
    end

    // ------------------------------------------------------------------
    // Multiplier pool
    // ------------------------------------------------------------------

    cdu_mul_pool #(
        .MULTIPLIERS (MULTIPLIERS)
    ) u_pool (
        .clk          (clk),
        .rst_n        (reset_n),
        .pool_t_req   (pool_t_req),
        .pool_t_a     (pool_t_a),
        .pool_t_b     (pool_t_b),
        .pool_x_req   (pool_x_req),
        .pool_x_a     (pool_x_a),
        .pool_x_b     (pool_x_b),
        .pool_x_grant (pool_x_grant),
        .pool_t_valid (pool_t_valid),
        .pool_x_valid (pool_x_valid),
        .pool_p       (pool_p)
    );

    // ------------------------------------------------------------------
    // Library port registers
    // ------------------------------------------------------------------

    logic         xf_lib_req_valid;
    logic [8:0]   xf_lib_req_addr;
    logic         lib_credit;
    logic [1:0]   lib_valid;
    logic [5:0]   lib_tag0;
    logic [5:0]   lib_tag1;
    logic [255:0] lib_data0;
    logic [255:0] lib_data1;
    logic [6:0]   lib_pending;
    logic         lib_clock;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lib_req_valid <= 1'b0;
            lib_credit    <= 1'b0;
            lib_valid     <= 2'b00;
            lib_pending   <= 7'd0;
        end
        else begin
            lib_req_valid <= xf_lib_req_valid;
            lib_credit    <= lib_req_credit;
            lib_valid     <= lib_rsp_valid;
            lib_pending   <= lib_pending + 7'(lib_req_valid) - 7'(lib_valid[0]) - 7'(lib_valid[1]);
        end
    end

    always_ff @(posedge clk) begin
        lib_req_addr <= xf_lib_req_addr;
        lib_tag0     <= lib_rsp_tag0;
        lib_tag1     <= lib_rsp_tag1;
    end

    // The library buses reach all four lanes, so the landing registers
    // are clocked only while this lane has library reads outstanding.
    cdu_clock_gate u_library_gate (
        .clk         (clk),
        .enable      (lib_pending != 7'd0),
        .test_enable (scan_en),
        .gated_clk   (lib_clock)
    );

    always_ff @(posedge lib_clock) begin
        lib_data0 <= lib_rsp_data0;
        lib_data1 <= lib_rsp_data1;
    end

    // ------------------------------------------------------------------
    // Transform engine
    // ------------------------------------------------------------------

    cdu_transform #(
        .MULTIPLIERS (MULTIPLIERS)
    ) u_transform (
        .clk             (clk),
        .rst_n           (reset_n),
        .xf_start        (xf_start),
        .xf_rotation     (xf_rotation),
        .xf_translation  (xf_translation),
        .xf_link         (xf_link),
        .xf_half         (xf_half),
        .xf_half_free    (xf_half_free),
        .xf_busy         (xf_busy),
        .xf_out_of_range (xf_out_of_range),
        .lib_req_valid   (xf_lib_req_valid),
        .lib_req_addr    (xf_lib_req_addr),
        .lib_req_credit  (lib_credit),
        .lib_rsp_valid   (lib_valid),
        .lib_rsp_tag0    (lib_tag0),
        .lib_rsp_tag1    (lib_tag1),
        .lib_rsp_data0   (lib_data0),
        .lib_rsp_data1   (lib_data1),
        .pool_x_req      (pool_x_req),
        .pool_x_a        (pool_x_a),
        .pool_x_b        (pool_x_b),
        .pool_x_grant    (pool_x_grant),
        .pool_x_valid    (pool_x_valid),
        .pool_p          (pool_p),
        .pnode_wr_en     (pnode_wr_en),
        .pnode_wr_row    (pnode_wr_row),
        .pnode_wr_data   (pnode_wr_data),
        .pnode_wr_grant  (pnode_wr_grant),
        .ptri_wr_en      (ptri_wr_en),
        .ptri_wr_row     (ptri_wr_row),
        .ptri_wr_data    (ptri_wr_data),
        .ptri_wr_grant   (ptri_wr_grant)
    );

    // ------------------------------------------------------------------
    // Posed link macros
    // ------------------------------------------------------------------

    // Reads always win, and a write waits for a cycle without one. A held
    // pair never reads while a write waits, so the grant looks only at the
    // returns, and the transform's request does not loop through the walk.
    // Every early tag holds the write off, even one that reads nothing, to
    // keep the tag table read out of the grant.
    logic       node_ce;
    logic       node_we;
    logic [5:0] node_addr;
    logic       tri_ce;
    logic       tri_we;
    logic [5:0] tri_addr;

    assign pnode_wr_grant = !node_rd_return;
    assign node_we        = pnode_wr_en && pnode_wr_grant;
    assign node_ce        = node_rd_en || node_we;
    assign node_addr      = node_rd_en ? node_rd_row : pnode_wr_row;

    cdu_sram_64x256 u_node_memory (
        .clk   (clk),
        .ce    (node_ce),
        .we    (node_we),
        .addr  (node_addr),
        .wdata (pnode_wr_data),
        .rdata (node_rd_data)
    );

    assign ptri_wr_grant = !ptri_rd_en;
    assign tri_we        = ptri_wr_en && ptri_wr_grant;
    assign tri_ce        = ptri_rd_en || tri_we;
    assign tri_addr      = ptri_rd_en ? ptri_rd_row : ptri_wr_row;

    cdu_sram_64x256 u_triangle_memory (
        .clk   (clk),
        .ce    (tri_ce),
        .we    (tri_we),
        .addr  (tri_addr),
        .wdata (ptri_wr_data),
        .rdata (ptri_rd_data)
    );

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // A run from a random state has no valid history before its first
    // reset, so the checks start three cycles after one has been seen.
    logic       reset_seen;
    logic [2:0] reset_history;
    logic       checks_off;

    initial begin
        reset_seen    = 1'b0;
        reset_history = 3'b000;
    end

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[1:0], reset_n};
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    assign checks_off = !reset_n || !reset_seen || (reset_history != 3'b111);

    node_read_kept : assert property (@(posedge clk) disable iff (checks_off)
        !node_rd_en || (node_ce && !node_we && (node_addr == node_rd_row)));

    triangle_read_kept : assert property (@(posedge clk) disable iff (checks_off)
        !ptri_rd_en || (tri_ce && !tri_we && (tri_addr == ptri_rd_row)));

endmodule
