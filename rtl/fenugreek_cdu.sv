// ==================================================================
// fenugreek_cdu.sv  Fenugreek-CDU top level
// ==================================================================

module fenugreek_cdu (
    // Clock, reset and scan
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // Chains 16 to 19 are the top's own and are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0]  scan_out,

    // Query and result
    input  logic         query_valid,
    output logic         query_ready,
    input  logic [255:0] query_data,
    output logic         result_valid,
    input  logic         result_ready,
    output logic [63:0]  result_data,

    // Mesh load
    input  logic         load_valid,
    output logic         load_ready,
    input  logic [255:0] load_data,

    // Register port
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [9:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata
);

    // ------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------

    // Only bits 212:0 of an environment entry and 47:0 of a library entry
    // can be non-zero. The return buses carry those bits alone, and the
    // lane data ports take constant zeros above them.
    localparam int ENV_DATA_BITS = 213;
    localparam int LIB_DATA_BITS = 48;

    // Reset
    logic             pin_reset_n;
    logic             top_reset_n;
    logic [3:0]       lane_reset_n;
    logic             reset_active;

    // Registers
    logic             env_valid_next;
    logic [9:0]       cfg_env_root;
    logic [7:0]       cfg_link_present;
    logic             load_start;
    logic [22:0]      load_command;
    logic             load_active;
    logic             queries_idle;
    logic             query_accepted;
    logic             result_delivered;
    logic             result_collide;

    // Lane query and result
    logic [3:0]       lane_query_valid;
    logic [3:0]       lane_query_ready;
    logic [255:0]     lane_query_data;
    logic [3:0]       lane_result_valid;
    logic [3:0]       lane_result_ready;
    logic [3:0][63:0] lane_result_data;

    // Lane fetch ports
    logic [3:0]        env_req_valid;
    logic [3:0][10:0]  env_req_addr;
    logic [3:0][3:0]   env_req_tag;
    logic [3:0]        env_req_credit;
    logic [3:0]        env_rsp_next_valid;
    logic [3:0][3:0]   env_rsp_next_tag;
    logic [3:0]        env_rsp_valid;
    logic [3:0][3:0]   env_rsp_tag;
    logic [3:0][212:0] env_rsp_data;
    logic [3:0]        lib_req_valid;
    logic [3:0][8:0]   lib_req_addr;
    logic [3:0]        lib_req_credit;
    logic [3:0][1:0]   lib_rsp_valid;

    // Lane events
    logic [3:0]        stat_node_test;
    logic [3:0]        stat_tri_test;
    logic [3:0]        stat_fetch_rt_valid;
    logic [3:0][5:0]   stat_fetch_rt;

    // Stations and match, by lane
    logic [3:0][7:0]   env_request;
    logic [3:0][95:0]  env_candidate;
    logic [3:0][7:0]   env_grant;
    logic [3:0][1:0]   lib_request;
    logic [3:0][27:0]  lib_candidate;
    logic [3:0][1:0]   lib_grant;

    // Banks, by bank
    logic [7:0][3:0]   env_bank_grant;
    logic [7:0][47:0]  env_bank_candidate;
    logic [7:0][3:0]   env_next_select;
    logic [7:0][3:0]   env_next_tag;
    logic [7:0][3:0]   env_read_select;
    logic [7:0][3:0]   env_read_tag;
    logic [7:0][212:0] env_read_data;
    logic [1:0][3:0]   lib_bank_grant;
    logic [1:0][55:0]  lib_bank_candidate;
    logic [1:0][3:0]   lib_read_select;
    logic [1:0][5:0]   lib_read_tag;
    logic [1:0][47:0]  lib_read_data;

    // Return select, by lane
    logic [3:0][7:0]   lane_next_select;
    logic [3:0][7:0]   lane_bank_select;

    // Load writes
    logic [7:0]        env_write;
    logic [1:0]        lib_write;
    logic [7:0]        write_row;
    logic [255:0]      write_data;

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------

    assign scan_out[19:16] = 4'b0;

    // ------------------------------------------------------------------
    // Reset, registers, query, result, load
    // ------------------------------------------------------------------

    // query_ready, load_ready and reg_ack are cleared by rst_n from the
    // pin itself, so that they are low from the cycle after it falls and
    // no transfer is taken that the reset would then drop. result_valid
    // only offers, and it is cleared from the first reset stage.

    cdu_reset_pipe u_reset (
        .clk          (clk),
        .rst_n        (rst_n),
        .pin_reset_n  (pin_reset_n),
        .top_reset_n  (top_reset_n),
        .lane_reset_n (lane_reset_n),
        .reset_active (reset_active)
    );

    cdu_reg_block u_regs (
        .clk                 (clk),
        .rst_n               (top_reset_n),
        .port_reset_n        (rst_n),
        .reset_active        (reset_active),
        .reg_req             (reg_req),
        .reg_we              (reg_we),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (reg_ack),
        .reg_rdata           (reg_rdata),
        .env_valid_next      (env_valid_next),
        .cfg_env_root        (cfg_env_root),
        .cfg_link_present    (cfg_link_present),
        .load_start          (load_start),
        .load_command        (load_command),
        .load_active         (load_active),
        .queries_idle        (queries_idle),
        .query_accepted      (query_accepted),
        .result_delivered    (result_delivered),
        .result_collide      (result_collide),
        .stat_node_test      (stat_node_test),
        .stat_tri_test       (stat_tri_test),
        .stat_fetch_rt_valid (stat_fetch_rt_valid),
        .stat_fetch_rt       (stat_fetch_rt)
    );

    cdu_dispatch u_dispatch (
        .clk              (clk),
        .rst_n            (top_reset_n),
        .port_reset_n     (rst_n),
        .scan_en          (scan_en),
        .reset_active     (reset_active),
        .env_valid_next   (env_valid_next),
        .query_valid      (query_valid),
        .query_ready      (query_ready),
        .query_data       (query_data),
        .query_accepted   (query_accepted),
        .lane_query_valid (lane_query_valid),
        .lane_query_ready (lane_query_ready),
        .lane_query_data  (lane_query_data)
    );

    cdu_result_merge u_merge (
        .clk               (clk),
        .rst_n             (top_reset_n),
        .port_reset_n      (pin_reset_n),
        .reset_active      (reset_active),
        .lane_result_valid (lane_result_valid),
        .lane_result_ready (lane_result_ready),
        .lane_result_data  (lane_result_data),
        .result_valid      (result_valid),
        .result_ready      (result_ready),
        .result_data       (result_data),
        .result_delivered  (result_delivered),
        .result_collide    (result_collide)
    );

    cdu_mesh_load u_load (
        .clk          (clk),
        .rst_n        (top_reset_n),
        .port_reset_n (rst_n),
        .scan_en      (scan_en),
        .reset_active (reset_active),
        .load_valid   (load_valid),
        .load_ready   (load_ready),
        .load_data    (load_data),
        .start        (load_start),
        .command      (load_command),
        .env_valid_next (env_valid_next),
        .queries_idle (queries_idle),
        .load_active  (load_active),
        .env_write    (env_write),
        .lib_write    (lib_write),
        .write_row    (write_row),
        .write_data   (write_data)
    );

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------

    cdu_lane u_lane0 (
        .clk                 (clk),
        .rst_n               (lane_reset_n[0]),
        .scan_en             (scan_en),
        .scan_in             (scan_in[3:0]),
        .scan_out            (scan_out[3:0]),
        .query_valid         (lane_query_valid[0]),
        .query_ready         (lane_query_ready[0]),
        .query_data          (lane_query_data),
        .result_valid        (lane_result_valid[0]),
        .result_ready        (lane_result_ready[0]),
        .result_data         (lane_result_data[0]),
        .env_req_valid       (env_req_valid[0]),
        .env_req_addr        (env_req_addr[0]),
        .env_req_tag         (env_req_tag[0]),
        .env_req_credit      (env_req_credit[0]),
        .env_rsp_next_valid  (env_rsp_next_valid[0]),
        .env_rsp_next_tag    (env_rsp_next_tag[0]),
        .env_rsp_valid       (env_rsp_valid[0]),
        .env_rsp_tag         (env_rsp_tag[0]),
        .env_rsp_data        ({{(256-ENV_DATA_BITS){1'b0}}, env_rsp_data[0]}),
        .lib_req_valid       (lib_req_valid[0]),
        .lib_req_addr        (lib_req_addr[0]),
        .lib_req_credit      (lib_req_credit[0]),
        .lib_rsp_valid       (lib_rsp_valid[0]),
        .lib_rsp_tag0        (lib_read_tag[0]),
        .lib_rsp_tag1        (lib_read_tag[1]),
        .lib_rsp_data0       ({{(256-LIB_DATA_BITS){1'b0}}, lib_read_data[0]}),
        .lib_rsp_data1       ({{(256-LIB_DATA_BITS){1'b0}}, lib_read_data[1]}),
        .cfg_env_root        (cfg_env_root),
        .cfg_link_present    (cfg_link_present),
        .stat_node_test      (stat_node_test[0]),
        .stat_tri_test       (stat_tri_test[0]),
        .stat_fetch_rt_valid (stat_fetch_rt_valid[0]),
        .stat_fetch_rt       (stat_fetch_rt[0])
    );

    cdu_lane u_lane1 (
        .clk                 (clk),
        .rst_n               (lane_reset_n[1]),
        .scan_en             (scan_en),
        .scan_in             (scan_in[7:4]),
        .scan_out            (scan_out[7:4]),
        .query_valid         (lane_query_valid[1]),
        .query_ready         (lane_query_ready[1]),
        .query_data          (lane_query_data),
        .result_valid        (lane_result_valid[1]),
        .result_ready        (lane_result_ready[1]),
        .result_data         (lane_result_data[1]),
        .env_req_valid       (env_req_valid[1]),
        .env_req_addr        (env_req_addr[1]),
        .env_req_tag         (env_req_tag[1]),
        .env_req_credit      (env_req_credit[1]),
        .env_rsp_next_valid  (env_rsp_next_valid[1]),
        .env_rsp_next_tag    (env_rsp_next_tag[1]),
        .env_rsp_valid       (env_rsp_valid[1]),
        .env_rsp_tag         (env_rsp_tag[1]),
        .env_rsp_data        ({{(256-ENV_DATA_BITS){1'b0}}, env_rsp_data[1]}),
        .lib_req_valid       (lib_req_valid[1]),
        .lib_req_addr        (lib_req_addr[1]),
        .lib_req_credit      (lib_req_credit[1]),
        .lib_rsp_valid       (lib_rsp_valid[1]),
        .lib_rsp_tag0        (lib_read_tag[0]),
        .lib_rsp_tag1        (lib_read_tag[1]),
        .lib_rsp_data0       ({{(256-LIB_DATA_BITS){1'b0}}, lib_read_data[0]}),
        .lib_rsp_data1       ({{(256-LIB_DATA_BITS){1'b0}}, lib_read_data[1]}),
        .cfg_env_root        (cfg_env_root),
        .cfg_link_present    (cfg_link_present),
        .stat_node_test      (stat_node_test[1]),
        .stat_tri_test       (stat_tri_test[1]),
        .stat_fetch_rt_valid (stat_fetch_rt_valid[1]),
        .stat_fetch_rt       (stat_fetch_rt[1])
    );

    cdu_lane u_lane2 (
        .clk                 (clk),
        .rst_n               (lane_reset_n[2]),
        .scan_en             (scan_en),
        .scan_in             (scan_in[11:8]),
        .scan_out            (scan_out[11:8]),
        .query_valid         (lane_query_valid[2]),
        .query_ready         (lane_query_ready[2]),
        .query_data          (lane_query_data),
        .result_valid        (lane_result_valid[2]),
        .result_ready        (lane_result_ready[2]),
        .result_data         (lane_result_data[2]),
        .env_req_valid       (env_req_valid[2]),
        .env_req_addr        (env_req_addr[2]),
        .env_req_tag         (env_req_tag[2]),
        .env_req_credit      (env_req_credit[2]),
        .env_rsp_next_valid  (env_rsp_next_valid[2]),
        .env_rsp_next_tag    (env_rsp_next_tag[2]),
        .env_rsp_valid       (env_rsp_valid[2]),
        .env_rsp_tag         (env_rsp_tag[2]),
        .env_rsp_data        ({{(256-ENV_DATA_BITS){1'b0}}, env_rsp_data[2]}),
        .lib_req_valid       (lib_req_valid[2]),
        .lib_req_addr        (lib_req_addr[2]),
        .lib_req_credit      (lib_req_credit[2]),
        .lib_rsp_valid       (lib_rsp_valid[2]),
        .lib_rsp_tag0        (lib_read_tag[0]),
        .lib_rsp_tag1        (lib_read_tag[1]),
        .lib_rsp_data0       ({{(256-LIB_DATA_BITS){1'b0}}, lib_read_data[0]}),
        .lib_rsp_data1       ({{(256-LIB_DATA_BITS){1'b0}}, lib_read_data[1]}),
        .cfg_env_root        (cfg_env_root),
        .cfg_link_present    (cfg_link_present),
        .stat_node_test      (stat_node_test[2]),
        .stat_tri_test       (stat_tri_test[2]),
        .stat_fetch_rt_valid (stat_fetch_rt_valid[2]),
        .stat_fetch_rt       (stat_fetch_rt[2])
    );

    cdu_lane u_lane3 (
        .clk                 (clk),
        .rst_n               (lane_reset_n[3]),
        .scan_en             (scan_en),
        .scan_in             (scan_in[15:12]),
        .scan_out            (scan_out[15:12]),
        .query_valid         (lane_query_valid[3]),
        .query_ready         (lane_query_ready[3]),
        .query_data          (lane_query_data),
        .result_valid        (lane_result_valid[3]),
        .result_ready        (lane_result_ready[3]),
        .result_data         (lane_result_data[3]),
        .env_req_valid       (env_req_valid[3]),
        .env_req_addr        (env_req_addr[3]),
        .env_req_tag         (env_req_tag[3]),
        .env_req_credit      (env_req_credit[3]),
        .env_rsp_next_valid  (env_rsp_next_valid[3]),
        .env_rsp_next_tag    (env_rsp_next_tag[3]),
        .env_rsp_valid       (env_rsp_valid[3]),
        .env_rsp_tag         (env_rsp_tag[3]),
        .env_rsp_data        ({{(256-ENV_DATA_BITS){1'b0}}, env_rsp_data[3]}),
        .lib_req_valid       (lib_req_valid[3]),
        .lib_req_addr        (lib_req_addr[3]),
        .lib_req_credit      (lib_req_credit[3]),
        .lib_rsp_valid       (lib_rsp_valid[3]),
        .lib_rsp_tag0        (lib_read_tag[0]),
        .lib_rsp_tag1        (lib_read_tag[1]),
        .lib_rsp_data0       ({{(256-LIB_DATA_BITS){1'b0}}, lib_read_data[0]}),
        .lib_rsp_data1       ({{(256-LIB_DATA_BITS){1'b0}}, lib_read_data[1]}),
        .cfg_env_root        (cfg_env_root),
        .cfg_link_present    (cfg_link_present),
        .stat_node_test      (stat_node_test[3]),
        .stat_tri_test       (stat_tri_test[3]),
        .stat_fetch_rt_valid (stat_fetch_rt_valid[3]),
        .stat_fetch_rt       (stat_fetch_rt[3])
    );

    // ------------------------------------------------------------------
    // Request stations
    // ------------------------------------------------------------------

    cdu_station u_station0 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .env_req_valid  (env_req_valid[0]),
        .env_req_addr   (env_req_addr[0]),
        .env_req_tag    (env_req_tag[0]),
        .env_req_credit (env_req_credit[0]),
        .lib_req_valid  (lib_req_valid[0]),
        .lib_req_addr   (lib_req_addr[0]),
        .lib_req_credit (lib_req_credit[0]),
        .env_request    (env_request[0]),
        .env_candidate  (env_candidate[0]),
        .env_grant      (env_grant[0]),
        .lib_request    (lib_request[0]),
        .lib_candidate  (lib_candidate[0]),
        .lib_grant      (lib_grant[0])
    );

    cdu_station u_station1 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .env_req_valid  (env_req_valid[1]),
        .env_req_addr   (env_req_addr[1]),
        .env_req_tag    (env_req_tag[1]),
        .env_req_credit (env_req_credit[1]),
        .lib_req_valid  (lib_req_valid[1]),
        .lib_req_addr   (lib_req_addr[1]),
        .lib_req_credit (lib_req_credit[1]),
        .env_request    (env_request[1]),
        .env_candidate  (env_candidate[1]),
        .env_grant      (env_grant[1]),
        .lib_request    (lib_request[1]),
        .lib_candidate  (lib_candidate[1]),
        .lib_grant      (lib_grant[1])
    );

    cdu_station u_station2 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .env_req_valid  (env_req_valid[2]),
        .env_req_addr   (env_req_addr[2]),
        .env_req_tag    (env_req_tag[2]),
        .env_req_credit (env_req_credit[2]),
        .lib_req_valid  (lib_req_valid[2]),
        .lib_req_addr   (lib_req_addr[2]),
        .lib_req_credit (lib_req_credit[2]),
        .env_request    (env_request[2]),
        .env_candidate  (env_candidate[2]),
        .env_grant      (env_grant[2]),
        .lib_request    (lib_request[2]),
        .lib_candidate  (lib_candidate[2]),
        .lib_grant      (lib_grant[2])
    );

    cdu_station u_station3 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .env_req_valid  (env_req_valid[3]),
        .env_req_addr   (env_req_addr[3]),
        .env_req_tag    (env_req_tag[3]),
        .env_req_credit (env_req_credit[3]),
        .lib_req_valid  (lib_req_valid[3]),
        .lib_req_addr   (lib_req_addr[3]),
        .lib_req_credit (lib_req_credit[3]),
        .env_request    (env_request[3]),
        .env_candidate  (env_candidate[3]),
        .env_grant      (env_grant[3]),
        .lib_request    (lib_request[3]),
        .lib_candidate  (lib_candidate[3]),
        .lib_grant      (lib_grant[3])
    );

    // ------------------------------------------------------------------
    // Match
    // ------------------------------------------------------------------

    cdu_match u_match (
        .clk         (clk),
        .rst_n       (top_reset_n),
        .env_request (env_request),
        .env_blocked (env_write),
        .env_grant   (env_grant),
        .lib_request (lib_request),
        .lib_blocked (lib_write),
        .lib_grant   (lib_grant)
    );

    // Regroup by bank
    for (genvar bank = 0; bank < 8; bank++) begin : gen_env_bus
        for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
            assign env_bank_grant[bank][lane]               = env_grant[lane][bank];
            assign env_bank_candidate[bank][12*lane +: 12]  = env_candidate[lane][12*bank +: 12];
            assign lane_next_select[lane][bank]             = env_next_select[bank][lane];
            assign lane_bank_select[lane][bank]             = env_read_select[bank][lane];
        end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : gen_lib_bus
        for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
            assign lib_bank_grant[bank][lane]               = lib_grant[lane][bank];
            assign lib_bank_candidate[bank][14*lane +: 14]  = lib_candidate[lane][14*bank +: 14];
            assign lib_rsp_valid[lane][bank]                = lib_read_select[bank][lane];
        end
    end

    // ------------------------------------------------------------------
    // Environment node-pair banks
    // ------------------------------------------------------------------

    cdu_bank #(.TAG_BITS(4), .DATA_BITS(ENV_DATA_BITS)) u_bank_node0 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .scan_en        (scan_en),
        .lane_grant     (env_bank_grant[0]),
        .lane_candidate (env_bank_candidate[0]),
        .load_write     (env_write[0]),
        .load_row       (write_row),
        .write_data     (write_data),
        .next_select    (env_next_select[0]),
        .next_tag       (env_next_tag[0]),
        .read_select    (env_read_select[0]),
        .read_tag       (env_read_tag[0]),
        .read_data      (env_read_data[0])
    );

    cdu_bank #(.TAG_BITS(4), .DATA_BITS(ENV_DATA_BITS)) u_bank_node1 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .scan_en        (scan_en),
        .lane_grant     (env_bank_grant[1]),
        .lane_candidate (env_bank_candidate[1]),
        .load_write     (env_write[1]),
        .load_row       (write_row),
        .write_data     (write_data),
        .next_select    (env_next_select[1]),
        .next_tag       (env_next_tag[1]),
        .read_select    (env_read_select[1]),
        .read_tag       (env_read_tag[1]),
        .read_data      (env_read_data[1])
    );

    cdu_bank #(.TAG_BITS(4), .DATA_BITS(ENV_DATA_BITS)) u_bank_node2 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .scan_en        (scan_en),
        .lane_grant     (env_bank_grant[2]),
        .lane_candidate (env_bank_candidate[2]),
        .load_write     (env_write[2]),
        .load_row       (write_row),
        .write_data     (write_data),
        .next_select    (env_next_select[2]),
        .next_tag       (env_next_tag[2]),
        .read_select    (env_read_select[2]),
        .read_tag       (env_read_tag[2]),
        .read_data      (env_read_data[2])
    );

    cdu_bank #(.TAG_BITS(4), .DATA_BITS(ENV_DATA_BITS)) u_bank_node3 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .scan_en        (scan_en),
        .lane_grant     (env_bank_grant[3]),
        .lane_candidate (env_bank_candidate[3]),
        .load_write     (env_write[3]),
        .load_row       (write_row),
        .write_data     (write_data),
        .next_select    (env_next_select[3]),
        .next_tag       (env_next_tag[3]),
        .read_select    (env_read_select[3]),
        .read_tag       (env_read_tag[3]),
        .read_data      (env_read_data[3])
    );

    // ------------------------------------------------------------------
    // Environment triangle banks
    // ------------------------------------------------------------------

    cdu_bank #(.TAG_BITS(4), .DATA_BITS(ENV_DATA_BITS)) u_bank_tri0 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .scan_en        (scan_en),
        .lane_grant     (env_bank_grant[4]),
        .lane_candidate (env_bank_candidate[4]),
        .load_write     (env_write[4]),
        .load_row       (write_row),
        .write_data     (write_data),
        .next_select    (env_next_select[4]),
        .next_tag       (env_next_tag[4]),
        .read_select    (env_read_select[4]),
        .read_tag       (env_read_tag[4]),
        .read_data      (env_read_data[4])
    );

    cdu_bank #(.TAG_BITS(4), .DATA_BITS(ENV_DATA_BITS)) u_bank_tri1 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .scan_en        (scan_en),
        .lane_grant     (env_bank_grant[5]),
        .lane_candidate (env_bank_candidate[5]),
        .load_write     (env_write[5]),
        .load_row       (write_row),
        .write_data     (write_data),
        .next_select    (env_next_select[5]),
        .next_tag       (env_next_tag[5]),
        .read_select    (env_read_select[5]),
        .read_tag       (env_read_tag[5]),
        .read_data      (env_read_data[5])
    );

    cdu_bank #(.TAG_BITS(4), .DATA_BITS(ENV_DATA_BITS)) u_bank_tri2 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .scan_en        (scan_en),
        .lane_grant     (env_bank_grant[6]),
        .lane_candidate (env_bank_candidate[6]),
        .load_write     (env_write[6]),
        .load_row       (write_row),
        .write_data     (write_data),
        .next_select    (env_next_select[6]),
        .next_tag       (env_next_tag[6]),
        .read_select    (env_read_select[6]),
        .read_tag       (env_read_tag[6]),
        .read_data      (env_read_data[6])
    );

    cdu_bank #(.TAG_BITS(4), .DATA_BITS(ENV_DATA_BITS)) u_bank_tri3 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .scan_en        (scan_en),
        .lane_grant     (env_bank_grant[7]),
        .lane_candidate (env_bank_candidate[7]),
        .load_write     (env_write[7]),
        .load_row       (write_row),
        .write_data     (write_data),
        .next_select    (env_next_select[7]),
        .next_tag       (env_next_tag[7]),
        .read_select    (env_read_select[7]),
        .read_tag       (env_read_tag[7]),
        .read_data      (env_read_data[7])
    );

    // ------------------------------------------------------------------
    // Library banks
    // ------------------------------------------------------------------

    cdu_bank #(.TAG_BITS(6), .DATA_BITS(LIB_DATA_BITS)) u_bank_lib0 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .scan_en        (scan_en),
        .lane_grant     (lib_bank_grant[0]),
        .lane_candidate (lib_bank_candidate[0]),
        .load_write     (lib_write[0]),
        .load_row       (write_row),
        .write_data     (write_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .next_select    (),
        .next_tag       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .read_select    (lib_read_select[0]),
        .read_tag       (lib_read_tag[0]),
        .read_data      (lib_read_data[0])
    );

    cdu_bank #(.TAG_BITS(6), .DATA_BITS(LIB_DATA_BITS)) u_bank_lib1 (
        .clk            (clk),
        .rst_n          (top_reset_n),
        .scan_en        (scan_en),
        .lane_grant     (lib_bank_grant[1]),
        .lane_candidate (lib_bank_candidate[1]),
        .load_write     (lib_write[1]),
        .load_row       (write_row),
        .write_data     (write_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .next_select    (),
        .next_tag       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .read_select    (lib_read_select[1]),
        .read_tag       (lib_read_tag[1]),
        .read_data      (lib_read_data[1])
    );

    // ------------------------------------------------------------------
    // Environment return select
    // ------------------------------------------------------------------

    cdu_return #(.DATA_BITS(ENV_DATA_BITS)) u_return0 (
        .bank_next_select   (lane_next_select[0]),
        .bank_next_tag      (env_next_tag),
        .bank_select        (lane_bank_select[0]),
        .bank_tag           (env_read_tag),
        .bank_data          (env_read_data),
        .env_rsp_next_valid (env_rsp_next_valid[0]),
        .env_rsp_next_tag   (env_rsp_next_tag[0]),
        .env_rsp_valid      (env_rsp_valid[0]),
        .env_rsp_tag        (env_rsp_tag[0]),
        .env_rsp_data       (env_rsp_data[0])
    );

    cdu_return #(.DATA_BITS(ENV_DATA_BITS)) u_return1 (
        .bank_next_select   (lane_next_select[1]),
        .bank_next_tag      (env_next_tag),
        .bank_select        (lane_bank_select[1]),
        .bank_tag           (env_read_tag),
        .bank_data          (env_read_data),
        .env_rsp_next_valid (env_rsp_next_valid[1]),
        .env_rsp_next_tag   (env_rsp_next_tag[1]),
        .env_rsp_valid      (env_rsp_valid[1]),
        .env_rsp_tag        (env_rsp_tag[1]),
        .env_rsp_data       (env_rsp_data[1])
    );

    cdu_return #(.DATA_BITS(ENV_DATA_BITS)) u_return2 (
        .bank_next_select   (lane_next_select[2]),
        .bank_next_tag      (env_next_tag),
        .bank_select        (lane_bank_select[2]),
        .bank_tag           (env_read_tag),
        .bank_data          (env_read_data),
        .env_rsp_next_valid (env_rsp_next_valid[2]),
        .env_rsp_next_tag   (env_rsp_next_tag[2]),
        .env_rsp_valid      (env_rsp_valid[2]),
        .env_rsp_tag        (env_rsp_tag[2]),
        .env_rsp_data       (env_rsp_data[2])
    );

    cdu_return #(.DATA_BITS(ENV_DATA_BITS)) u_return3 (
        .bank_next_select   (lane_next_select[3]),
        .bank_next_tag      (env_next_tag),
        .bank_select        (lane_bank_select[3]),
        .bank_tag           (env_read_tag),
        .bank_data          (env_read_data),
        .env_rsp_next_valid (env_rsp_next_valid[3]),
        .env_rsp_next_tag   (env_rsp_next_tag[3]),
        .env_rsp_valid      (env_rsp_valid[3]),
        .env_rsp_tag        (env_rsp_tag[3]),
        .env_rsp_data       (env_rsp_data[3])
    );

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    // Every grant returns on its lane's bus three cycles later, with the
    // tag or offset that was granted, and no return comes without one.
    function automatic logic [3:0] granted_tag(input logic [7:0] grant, input logic [95:0] candidate);
        logic [3:0] tag;
        tag = '0;
        for (int bank = 0; bank < 8; bank++) begin
            if (grant[bank]) begin
                tag = tag | candidate[12*bank +: 4];
            end
        end
        return tag;
    endfunction

    // A run from a random state has no valid history before its first
    // reset, and the returns compare with grants three cycles back, so
    // the checks start three cycles after a reset has ended.
    logic       reset_seen;
    logic [2:0] reset_history;

    initial begin
        reset_seen    = 1'b0;
        reset_history = 3'b000;
    end

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[1:0], top_reset_n};
        if (!top_reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_check
        env_one_return : assert property (@(posedge clk) disable iff (!top_reset_n || !reset_seen || reset_history != 3'b111)
            env_rsp_valid[lane] == $past(|env_grant[lane], 3));

        env_return_tag : assert property (@(posedge clk) disable iff (!top_reset_n || !reset_seen || reset_history != 3'b111)
            !env_rsp_valid[lane] || (env_rsp_tag[lane] == $past(granted_tag(env_grant[lane], env_candidate[lane]), 3)));

        // The early valid matches the read register through a reset too
        env_next_ahead : assert property (@(posedge clk) disable iff (!reset_seen)
            env_rsp_valid[lane] == $past(env_rsp_next_valid[lane]));

        env_next_tag_ahead : assert property (@(posedge clk) disable iff (!top_reset_n || !reset_seen || reset_history != 3'b111)
            !env_rsp_valid[lane] || (env_rsp_tag[lane] == $past(env_rsp_next_tag[lane])));

        for (genvar bank = 0; bank < 2; bank++) begin : gen_lib_check
            lib_one_return : assert property (@(posedge clk) disable iff (!top_reset_n || !reset_seen || reset_history != 3'b111)
                lib_rsp_valid[lane][bank] == $past(lib_grant[lane][bank], 3));

            lib_return_tag : assert property (@(posedge clk) disable iff (!top_reset_n || !reset_seen || reset_history != 3'b111)
                !lib_rsp_valid[lane][bank] || (lib_read_tag[bank] == $past(lib_candidate[lane][14*bank +: 6], 3)));
        end
    end

endmodule
