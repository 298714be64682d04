// ==================================================================
// reset_harness.sv  Four-state reset check of the top level
// ==================================================================

`define CHECK_LANE(lane, label) \
    check_bit({label, ".query_valid"},         lane.query_valid); \
    check_bit({label, ".query_ready"},         lane.query_ready); \
    check_bit({label, ".result_valid"},        lane.result_valid); \
    check_bit({label, ".result_ready"},        lane.result_ready); \
    check_bit({label, ".env_req_valid"},       lane.env_req_valid); \
    check_bit({label, ".env_req_credit"},      lane.env_req_credit); \
    check_bit({label, ".env_rsp_valid"},       lane.env_rsp_valid); \
    check_bit({label, ".env_rsp_next_valid"},  lane.env_rsp_next_valid); \
    check_bit({label, ".lib_req_valid"},       lane.lib_req_valid); \
    check_bit({label, ".lib_req_credit"},      lane.lib_req_credit); \
    check_bit({label, ".lib_rsp_valid[0]"},    lane.lib_rsp_valid[0]); \
    check_bit({label, ".lib_rsp_valid[1]"},    lane.lib_rsp_valid[1]); \
    check_bit({label, ".stat_node_test"},      lane.stat_node_test); \
    check_bit({label, ".stat_tri_test"},       lane.stat_tri_test); \
    check_bit({label, ".stat_fetch_rt_valid"}, lane.stat_fetch_rt_valid);

module reset_harness;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam int PERIOD        = 938;
    localparam int BEFORE_CYCLES = 8;
    localparam int RESET_CYCLES  = 16;
    localparam int AFTER_CYCLES  = 48;

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         scan_en;
    logic [19:0]  scan_in;
    logic [19:0]  scan_out;
    logic         query_valid;
    logic         query_ready;
    logic [255:0] query_data;
    logic         result_valid;
    logic         result_ready;
    logic [63:0]  result_data;
    logic         load_valid;
    logic         load_ready;
    logic [255:0] load_data;
    logic         reg_req;
    logic         reg_we;
    logic [9:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    fenugreek_cdu dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .query_valid  (query_valid),
        .query_ready  (query_ready),
        .query_data   (query_data),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data),
        .load_valid   (load_valid),
        .load_ready   (load_ready),
        .load_data    (load_data),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Input drive
    // ------------------------------------------------------------------

    bit random_inputs;
    int seed;
    int state;

    // Every data input, and every control input before the reset ends
    task automatic drive_any(input bit controls);
        if (random_inputs) begin
            scan_in   = 20'($urandom);
            query_data = {8{$urandom}};
            load_data = {8{$urandom}};
            reg_we    = 1'($urandom);
            reg_addr  = 10'($urandom);
            reg_wdata = $urandom;
            if (controls) begin
                query_valid  = 1'($urandom);
                result_ready = 1'($urandom);
                load_valid   = 1'($urandom);
                reg_req      = 1'($urandom);
            end
        end else begin
            scan_in    = 'x;
            query_data = 'x;
            load_data  = 'x;
            reg_we     = 'x;
            reg_addr   = 'x;
            reg_wdata  = 'x;
            if (controls) begin
                query_valid  = 'x;
                result_ready = 'x;
                load_valid   = 'x;
                reg_req      = 'x;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    int samples;
    int unknown;
    int cycle;

    task automatic check_bit(input string name, input logic value);
        samples++;
        if (value !== 1'b0 && value !== 1'b1) begin
            unknown++;
            if (unknown <= 20) begin
                $display("UNKNOWN %s = %b at cycle %0d after reset", name, value, cycle);
            end
        end
    endtask

    task automatic check_all();
        check_bit("query_ready",  query_ready);
        check_bit("result_valid", result_valid);
        check_bit("load_ready",   load_ready);
        check_bit("reg_ack",      reg_ack);
        `CHECK_LANE(dut.u_lane0, "u_lane0")
        `CHECK_LANE(dut.u_lane1, "u_lane1")
        `CHECK_LANE(dut.u_lane2, "u_lane2")
        `CHECK_LANE(dut.u_lane3, "u_lane3")
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        random_inputs = $test$plusargs("random");
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        state = seed;
        void'($urandom(state));

        // Before reset
        scan_en = random_inputs ? 1'($urandom) : 1'bx;
        rst_n   = random_inputs ? 1'($urandom) : 1'bx;
        drive_any(1);
        repeat (BEFORE_CYCLES) begin
            @(negedge clk);
            drive_any(1);
        end

        // Reset, function mode, controls left free
        scan_en = 1'b0;
        rst_n   = 1'b0;
        repeat (RESET_CYCLES) begin
            @(negedge clk);
            drive_any(1);
        end

        // Idle controls, data left unknown or random
        rst_n        = 1'b1;
        query_valid  = 1'b0;
        load_valid   = 1'b0;
        reg_req      = 1'b0;
        result_ready = 1'b1;
        for (cycle = 0; cycle < AFTER_CYCLES; cycle++) begin
            check_all();
            @(negedge clk);
            drive_any(0);
        end

        $display("RESULT inputs=%s seed=%0d samples=%0d unknown=%0d",
                 random_inputs ? "random" : "unknown", seed, samples, unknown);
        $finish;
    end

endmodule
