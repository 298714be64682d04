// ==================================================================
// cdu_walk.sv  Walk engine of the lane
// ==================================================================

module cdu_walk (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         walk_start,
    input  logic [9:0]   walk_root,
    input  logic         walk_half,
    output logic         walk_done,
    output logic         walk_collide,
    output logic [9:0]   walk_hit_env_tri,
    output logic [4:0]   walk_hit_link_tri,
    output logic [15:0]  walk_node_count,

    output logic         env_req_valid,
    output logic [10:0]  env_req_addr,
    output logic [3:0]   env_req_tag,
    input  logic         env_req_credit,
    input  logic         env_rsp_valid,
    input  logic [3:0]   env_rsp_tag,
    // Entries carry data only in bits 212:0
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0] env_rsp_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         node_rd_en,
    output logic [5:0]   node_rd_row,
    input  logic [255:0] node_rd_data,

    output logic         tq_valid,
    input  logic         tq_ready,
    output logic [9:0]   tq_env_tri,
    output logic [4:0]   tq_link_tri,
    input  logic         tf_valid,
    output logic         tf_ready,
    input  logic [9:0]   tf_entry,
    output logic         tf_rsp_valid,
    output logic [255:0] tf_rsp_data,
    input  logic         tester_idle,
    input  logic         hit_valid,
    input  logic [9:0]   hit_env_tri,
    input  logic [4:0]   hit_link_tri,
    output logic         flush,

    output logic         stat_node_test,
    output logic         stat_fetch_rt_valid,
    output logic [5:0]   stat_fetch_rt
);

    localparam logic [3:0] TESTER_TAG = 4'd15;

    // ------------------------------------------------------------------
    // Walk control
    // ------------------------------------------------------------------

    logic        walking;
    logic        root_pending;
    logic [9:0]  root_entry;
    logic        end_seen;
    logic        walk_idle;
    logic        walk_end_free;
    logic        walk_hit;
    logic        restart;

    // A start or a hit clears the stack, the queue and the test pipeline
    assign walk_hit = walking && hit_valid;
    assign restart  = walk_start || flush;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walking      <= 1'b0;
            root_pending <= 1'b0;
            end_seen     <= 1'b0;
            walk_done    <= 1'b0;
            flush        <= 1'b0;
            walk_collide <= 1'b0;
        end
        else begin
            walk_done <= walk_hit || walk_end_free;
            flush     <= walk_hit;
            end_seen  <= walk_idle && !walk_hit;
            if (walk_start) begin
                walking      <= 1'b1;
                root_pending <= 1'b1;
                walk_collide <= 1'b0;
            end
            else begin
                root_pending <= 1'b0;
                if (walk_hit) begin
                    walking      <= 1'b0;
                    walk_collide <= 1'b1;
                end
                else if (walk_end_free) begin
                    walking <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (walk_start) begin
            root_entry        <= walk_root;
            walk_hit_env_tri  <= 10'd0;
            walk_hit_link_tri <= 5'd0;
        end
        else if (walk_hit) begin
            walk_hit_env_tri  <= hit_env_tri;
            walk_hit_link_tri <= hit_link_tri;
        end
    end

    // ------------------------------------------------------------------
    // Stack
    // ------------------------------------------------------------------

    logic        stack_pop;
    logic [2:0]  stack_push_count;
    logic [63:0] stack_push_data;
    logic [6:0]  reserved_slots;
    logic        stack_top_valid;
    logic [15:0] stack_top;
    logic [6:0]  stack_free_slots;
    logic        stack_empty;

    cdu_pair_stack u_stack (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (restart),
        .push_count     (stack_push_count),
        .push_data      (stack_push_data),
        .pop            (stack_pop),
        .reserved_slots (reserved_slots),
        .top_valid      (stack_top_valid),
        .top_data       (stack_top),
        .free_slots     (stack_free_slots),
        .empty          (stack_empty)
    );

    // ------------------------------------------------------------------
    // Credits, tags and reservations
    // ------------------------------------------------------------------

    logic [3:0]  credits;
    logic        credit_return;
    logic [15:0] outstanding;
    logic [15:0] discard;
    logic [3:0]  reserved;
    logic [9:0]  tag_entry [16];
    logic [4:0]  tag_link [16];
    logic [6:0]  tag_time [16];
    logic [6:0]  cycle_stamp;

    logic        node_tag_free;
    logic [3:0]  node_tag;
    logic        reservation_ok;
    logic        issue_node;
    logic        issue_tester;
    logic        pop_triangle;
    logic        triangle_stage;
    logic        push_release;
    logic [2:0]  tq_count;

    // Lowest free node tag; tag 15 is the tester's
    always_comb begin
        node_tag_free = 1'b0;
        node_tag      = 4'd0;
        for (int t = 14; t >= 0; t--) begin
            if (!outstanding[t]) begin
                node_tag_free = 1'b1;
                node_tag      = 4'(t);
            end
        end
    end

    // Four free stack slots for every node fetch outstanding, the new one included
    assign reserved_slots = {1'b0, reserved, 2'b00};
    assign reservation_ok = stack_free_slots >= ({1'b0, reserved, 2'b00} + 7'd4);

    assign issue_tester = tf_valid
                       && !outstanding[TESTER_TAG]
                       && (credits != 4'd0)
                       && !flush;

    // One credit stays free for the tester
    assign issue_node = walking
                     && !flush
                     && !root_pending
                     && stack_top_valid
                     && !stack_top[15]
                     && reservation_ok
                     && node_tag_free
                     && (credits >= 4'd2)
                     && !issue_tester;

    assign pop_triangle = walking
                       && !flush
                       && !root_pending
                       && stack_top_valid
                       && stack_top[15]
                       && (tq_count != 3'd4)
                       && !triangle_stage;

    assign stack_pop = issue_node || pop_triangle;
    assign tf_ready  = issue_tester;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits       <= 4'd8;
            credit_return <= 1'b0;
            reserved      <= 4'd0;
            cycle_stamp   <= 7'd0;
        end
        else begin
            credit_return <= env_req_credit;
            credits       <= credits + 4'(credit_return) - 4'(issue_node) - 4'(issue_tester);
            cycle_stamp   <= cycle_stamp + 7'd1;
            if (restart) begin
                reserved <= 4'd0;
            end
            else begin
                reserved <= reserved + 4'(issue_node) - 4'(push_release);
            end
        end
    end

    // ------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            env_req_valid <= 1'b0;
        end
        else begin
            env_req_valid <= issue_node || issue_tester;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_tester) begin
            env_req_addr <= {1'b1, tf_entry};
            env_req_tag  <= TESTER_TAG;
        end
        else begin
            env_req_addr <= {1'b0, stack_top[14:5]};
            env_req_tag  <= node_tag;
        end
    end

    // ------------------------------------------------------------------
    // Response registers
    // ------------------------------------------------------------------

    logic         response_valid;
    logic [3:0]   response_tag;
    logic [212:0] response_data;
    logic         response_tester;
    logic         response_discard;
    logic [9:0]   response_entry;
    logic [4:0]   response_link;
    logic [6:0]   response_time;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end
        else begin
            response_valid <= env_rsp_valid;
        end
    end

    // Data only arrives for a tag that is outstanding, so the landing
    // register is clocked only while one is.
    logic response_clock;

    cdu_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (outstanding != 16'd0),
        .test_enable (scan_en),
        .gated_clk   (response_clock)
    );

    always_ff @(posedge response_clock) begin
        response_tag  <= env_rsp_tag;
        response_data <= env_rsp_data[212:0];
    end

    assign response_tester  = (response_tag == TESTER_TAG);
    assign response_discard = discard[response_tag];
    assign response_entry   = tag_entry[response_tag];
    assign response_link    = tag_link[response_tag];
    assign response_time    = tag_time[response_tag];

    // Link entry read as the environment data arrives
    assign node_rd_en  = response_valid && !response_tester;
    assign node_rd_row = {walk_half, response_link};

    // ------------------------------------------------------------------
    // Tag table
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 16'd0;
            discard     <= 16'd0;
        end
        else begin
            for (int t = 0; t < 16; t++) begin
                if ((issue_node && (node_tag == 4'(t))) || (issue_tester && (t == 15))) begin
                    outstanding[t] <= 1'b1;
                    discard[t]     <= 1'b0;
                end
                else if (response_valid && (response_tag == 4'(t))) begin
                    outstanding[t] <= 1'b0;
                    discard[t]     <= 1'b0;
                end
                else if (restart && (t != 15)) begin
                    discard[t] <= outstanding[t];
                end
            end
        end
    end

    logic [3:0] env_req_tag_next;

    assign env_req_tag_next = issue_tester ? TESTER_TAG : node_tag;

    always_ff @(posedge clk) begin
        if (issue_node) begin
            tag_entry[node_tag] <= stack_top[14:5];
            tag_link[node_tag]  <= stack_top[4:0];
        end
        if (issue_node || issue_tester) begin
            tag_time[env_req_tag_next] <= cycle_stamp + 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // Round trip statistics
    // ------------------------------------------------------------------

    logic [6:0] round_trip;

    assign round_trip = cycle_stamp - response_time;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_fetch_rt_valid <= 1'b0;
        end
        else begin
            stat_fetch_rt_valid <= response_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (round_trip[6]) begin
            stat_fetch_rt <= 6'd63;
        end
        else begin
            stat_fetch_rt <= round_trip[5:0];
        end
    end

    // ------------------------------------------------------------------
    // Box-test stage
    // ------------------------------------------------------------------

    logic         test_valid;
    logic [212:0] test_data;
    logic [9:0]   test_entry;
    logic [4:0]   test_link;
    logic         test_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            test_valid   <= 1'b0;
            tf_rsp_valid <= 1'b0;
        end
        else begin
            test_valid   <= response_valid && !response_tester && !response_discard && walking && !restart;
            tf_rsp_valid <= response_valid && response_tester;
        end
    end

    // The stage register also carries the tester's triangle entry
    cdu_clock_gate u_test_gate (
        .clk         (clk),
        .enable      (response_valid),
        .test_enable (scan_en),
        .gated_clk   (test_clock)
    );

    always_ff @(posedge test_clock) begin
        test_data  <= response_data[212:0];
        test_entry <= response_entry;
        test_link  <= response_link;
    end

    assign tf_rsp_data = {43'd0, test_data};

    // Environment child i against link child j, in order (0,0) (0,1) (1,0) (1,1)
    function automatic logic box_overlap(input logic [95:0] a, input logic [95:0] b);
        logic result;
        result = 1'b1;
        for (int axis = 0; axis < 3; axis++) begin
            if ($signed(a[16*axis +: 16]) > $signed(b[48 + 16*axis +: 16])) begin
                result = 1'b0;
            end
            if ($signed(b[16*axis +: 16]) > $signed(a[48 + 16*axis +: 16])) begin
                result = 1'b0;
            end
        end
        return result;
    endfunction

    logic [3:0] overlap;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            for (int j = 0; j < 2; j++) begin
                overlap[2*i + j] = box_overlap(test_data[96*i +: 96], node_rd_data[96*j +: 96]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Push stage
    // ------------------------------------------------------------------

    logic       push_valid;
    logic [3:0] push_overlap;
    logic       push_env_leaf;
    logic       push_link_leaf;
    logic [9:0] push_child [2];
    logic [9:0] push_entry;
    logic [4:0] push_link;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push_valid     <= 1'b0;
            stat_node_test <= 1'b0;
        end
        else begin
            push_valid     <= test_valid && !restart;
            stat_node_test <= test_valid && !restart;
        end
    end

    always_ff @(posedge clk) begin
        push_overlap   <= overlap;
        push_env_leaf  <= test_data[212];
        push_link_leaf <= (test_link >= 5'd15);
        push_child[0]  <= test_data[201:192];
        push_child[1]  <= test_data[211:202];
        push_entry     <= test_entry;
        push_link      <= test_link;
    end

    assign push_release   = push_valid && !restart;
    assign triangle_stage = push_valid && push_env_leaf && push_link_leaf;

    // Candidate pairs in push order
    logic [3:0]  candidate_valid;
    logic [15:0] candidate [4];
    logic [4:0]  link_child [2];
    logic [3:0]  link_triangle;

    assign link_child[0] = {push_link[3:0], 1'b1};
    assign link_child[1] = {push_link[3:0], 1'b0} + 5'd2;
    assign link_triangle = 4'(push_link - 5'd15);

    always_comb begin
        candidate_valid = 4'd0;
        for (int k = 0; k < 4; k++) begin
            candidate[k] = 16'd0;
        end
        case ({push_env_leaf, push_link_leaf})
            2'b00 : begin
                for (int k = 0; k < 4; k++) begin
                    candidate_valid[k] = push_overlap[k];
                    candidate[k]       = {1'b0, push_child[k / 2], link_child[k % 2]};
                end
            end
            2'b01 : begin
                for (int i = 0; i < 2; i++) begin
                    candidate_valid[i] = push_overlap[2*i] || push_overlap[2*i + 1];
                    candidate[i]       = {1'b0, push_child[i], push_link};
                end
            end
            2'b10 : begin
                for (int j = 0; j < 2; j++) begin
                    candidate_valid[j] = push_overlap[j] || push_overlap[2 + j];
                    candidate[j]       = {1'b0, push_entry, link_child[j]};
                end
            end
            default : begin
                // Link triangle 2l+1+j-31 of leaf node l
                for (int k = 0; k < 4; k++) begin
                    candidate_valid[k] = push_overlap[k];
                    candidate[k]       = {1'b1, push_child[k / 2], link_triangle, 1'(k % 2)};
                end
            end
        endcase
        if (!push_release) begin
            candidate_valid = 4'd0;
        end
    end

    // Dense list of the chosen pairs
    logic [15:0] chosen [4];
    logic [2:0]  chosen_count;

    always_comb begin
        chosen_count = 3'd0;
        for (int k = 0; k < 4; k++) begin
            chosen[k] = 16'd0;
        end
        for (int k = 0; k < 4; k++) begin
            if (candidate_valid[k]) begin
                chosen[chosen_count[1:0]] = candidate[k];
                chosen_count              = chosen_count + 3'd1;
            end
        end
    end

    // Triangle pairs fill the queue first, the rest go onto the stack
    logic [1:0] tq_head;
    logic [2:0] queue_take;
    logic [2:0] queue_free;

    assign queue_free = 3'd4 - tq_count;

    always_comb begin
        queue_take = 3'd0;
        if (triangle_stage) begin
            if (chosen_count < queue_free) begin
                queue_take = chosen_count;
            end
            else begin
                queue_take = queue_free;
            end
        end
    end

    always_comb begin
        stack_push_data = 64'd0;
        if (root_pending) begin
            stack_push_count      = 3'd1;
            stack_push_data[15:0] = {1'b0, root_entry, 5'd0};
        end
        else begin
            stack_push_count = chosen_count - queue_take;
            for (int s = 0; s < 4; s++) begin
                if (3'(s) + queue_take < 3'd4) begin
                    stack_push_data[16*s +: 16] = chosen[2'(3'(s) + queue_take)];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Triangle queue
    // ------------------------------------------------------------------

    logic [14:0] tq_entry [4];
    logic [1:0]  tq_tail;
    logic        tq_take;
    logic [2:0]  tq_add;

    assign tq_tail     = tq_head + tq_count[1:0];
    assign tq_valid    = (tq_count != 3'd0);
    assign tq_env_tri  = tq_entry[tq_head][14:5];
    assign tq_link_tri = tq_entry[tq_head][4:0];
    assign tq_take     = tq_valid && tq_ready;
    assign tq_add      = queue_take + 3'(pop_triangle);

    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            tq_count <= 3'd0;
            tq_head  <= 2'd0;
        end
        else begin
            tq_count <= tq_count + tq_add - 3'(tq_take);
            tq_head  <= tq_head + 2'(tq_take);
        end
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < 4; d++) begin
            if (3'(d) < queue_take) begin
                tq_entry[tq_tail + 2'(d)] <= chosen[d][14:0];
            end
        end
        if (pop_triangle) begin
            tq_entry[tq_tail] <= stack_top[14:0];
        end
    end

    // ------------------------------------------------------------------
    // Node-pair count and end of walk
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (walk_start) begin
            walk_node_count <= 16'd0;
        end
        else if (test_valid && !restart && (walk_node_count != 16'hffff)) begin
            walk_node_count <= walk_node_count + 16'd1;
        end
    end

    // The end must hold for two cycles, so a hit that the tester reports
    // in the cycle after it turns idle still ends the walk collide.
    assign walk_idle = walking
                    && !root_pending
                    && stack_empty
                    && (tq_count == 3'd0)
                    && tester_idle
                    && (reserved == 4'd0);

    assign walk_end_free = walk_idle && end_seen && !walk_hit;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    return_not_outstanding : assert property (@(posedge clk) disable iff (!rst_n)
        !response_valid || outstanding[response_tag]);

    issue_outstanding_node : assert property (@(posedge clk) disable iff (!rst_n)
        !issue_node || !outstanding[node_tag]);

    issue_outstanding_tester : assert property (@(posedge clk) disable iff (!rst_n)
        !issue_tester || !outstanding[TESTER_TAG]);

    request_without_credit : assert property (@(posedge clk) disable iff (!rst_n)
        !(issue_node || issue_tester) || (credits != 4'd0));

    stack_capacity : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !push_release || (stack_free_slots + 7'(stack_pop) >= 7'(stack_push_count)));

    push_reserved : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !push_release || (reserved != 4'd0));

    queue_overflow : assert property (@(posedge clk) disable iff (!rst_n || restart)
        tq_count + tq_add <= 3'd4);

    credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
        credits <= 4'd8);

    node_credit_kept : assert property (@(posedge clk) disable iff (!rst_n)
        !issue_node || (credits >= 4'd2));

endmodule
