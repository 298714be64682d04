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
    input  logic         env_rsp_next_valid,
    input  logic [3:0]   env_rsp_next_tag,
    input  logic         env_rsp_valid,
    input  logic [3:0]   env_rsp_tag,
    // Entries carry data only in bits 212:0
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0] env_rsp_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         node_rd_en,
    output logic         node_rd_return,
    output logic [5:0]   node_rd_row,
    input  logic [255:0] node_rd_data,
    input  logic         node_write_waiting,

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

    localparam logic [3:0] TESTER_TAG  = 4'd15;
    localparam int         LOCAL_DEPTH = 4;
    localparam int         CACHE_SLOTS = 6;
    localparam int         LOCAL_BITS  = $clog2(LOCAL_DEPTH + 1);
    localparam int         LOCAL_INDEX = $clog2(LOCAL_DEPTH);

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

    // A start or a hit clears the stack, the queues and the entry cache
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
    // Input registers
    // ------------------------------------------------------------------

    logic         early_valid;
    logic [3:0]   early_tag;
    logic         response_valid;
    logic [3:0]   response_tag;
    logic [15:0]  outstanding;
    logic         response_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            early_valid    <= 1'b0;
            response_valid <= 1'b0;
        end
        else begin
            early_valid    <= env_rsp_next_valid;
            response_valid <= env_rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        early_tag <= env_rsp_next_tag;
    end

    // Data only arrives for a tag that is outstanding, so the landing
    // register is clocked only while one is.
    cdu_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (outstanding != 16'd0),
        .test_enable (scan_en),
        .gated_clk   (response_clock)
    );

    always_ff @(posedge response_clock) begin
        response_tag <= env_rsp_tag;
    end

    // ------------------------------------------------------------------
    // Tag table
    // ------------------------------------------------------------------

    logic [15:0] discard;
    logic [9:0]  tag_entry [16];
    logic [4:0]  tag_link [16];
    logic [6:0]  tag_time [16];
    logic [15:0] tag_aged;
    logic [6:0]  cycle_stamp;
    logic [3:0]  credits;
    logic        credit_return;
    logic [3:0]  credits_free;

    logic        node_tag_free;
    logic [3:0]  node_tag;
    logic        issue_node;
    logic        issue_tester;
    logic        tester_slot;
    logic [9:0]  issue_entry;
    logic [4:0]  issue_link;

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

    assign env_req_tag_next = tester_slot ? TESTER_TAG : node_tag;

    // A request's table row is written one cycle after its issue, from
    // these registers, to keep the walk's decision off the row enables.
    // No return can read the row that early, and the in-flight compare
    // of that cycle takes the entry from here.
    logic       issued_valid;
    logic       issued_node;
    logic [3:0] issued_tag;
    logic [9:0] issued_entry;
    logic [4:0] issued_link;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
            issued_node  <= 1'b0;
        end
        else begin
            issued_valid <= issue_node || issue_tester;
            issued_node  <= issue_node;
        end
    end

    always_ff @(posedge clk) begin
        issued_tag   <= env_req_tag_next;
        issued_entry <= issue_entry;
        issued_link  <= issue_link;
    end

    always_ff @(posedge clk) begin
        if (issued_node) begin
            tag_entry[issued_tag] <= issued_entry;
            tag_link[issued_tag]  <= issued_link;
        end
        if (issued_valid) begin
            tag_time[issued_tag] <= cycle_stamp;
        end
    end

    // A tag's age (cycle stamp less its row's stamp) counts 1, 2, 3 ...
    // from the cycle after its row is written, so its low six bits are
    // zero again first at an age of 64. The flag holds from then until
    // the tag's next row write, however long the tag stays out, which
    // the wrapping seven-bit stamp alone cannot tell.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_aged <= 16'd0;
        end
        else begin
            for (int t = 0; t < 16; t++) begin
                if (issued_valid && (issued_tag == 4'(t))) begin
                    tag_aged[t] <= 1'b0;
                end
                else if (cycle_stamp[5:0] == tag_time[t][5:0]) begin
                    tag_aged[t] <= 1'b1;
                end
            end
        end
    end

    assign credits_free = credits;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits       <= 4'd8;
            credit_return <= 1'b0;
            cycle_stamp   <= 7'd0;
        end
        else begin
            credit_return <= env_req_credit;
            credits       <= credits + 4'(credit_return) - 4'(issue_node) - 4'(issue_tester);
            cycle_stamp   <= cycle_stamp + 7'd1;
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
        if (tester_slot) begin
            env_req_addr <= {1'b1, tf_entry};
            env_req_tag  <= TESTER_TAG;
        end
        else begin
            env_req_addr <= {1'b0, issue_entry};
            env_req_tag  <= node_tag;
        end
    end

    // ------------------------------------------------------------------
    // Returns
    // ------------------------------------------------------------------

    logic         response_node;
    logic         response_live;
    logic [9:0]   response_entry;
    logic [4:0]   response_link;
    logic [6:0]   response_time;
    logic         response_aged;
    logic         early_live;
    logic         stage_valid;
    logic [3:0]   stage_tag;
    logic         on_time;
    logic         late;

    logic         response_discard;
    logic         response_tester;
    logic [14:0]  response_hit;
    logic         stage_return;

    // The tag table is read with the early tag, one cycle ahead of the
    // data. The return's tag equals it, so the data cycle keeps only the
    // data compares. An outstanding tag is never reissued before it
    // returns, so its table row cannot change in between.
    always_ff @(posedge clk) begin
        response_entry   <= tag_entry[early_tag];
        response_link    <= tag_link[early_tag];
        response_time    <= tag_time[early_tag];
        response_aged    <= tag_aged[early_tag];
        response_tester  <= (early_tag == TESTER_TAG);
        response_discard <= discard[early_tag] || (restart && (early_tag != TESTER_TAG) && outstanding[early_tag]);
        for (int t = 0; t < 15; t++) begin
            response_hit[t] <= early_valid && (early_tag == 4'(t));
        end
    end

    assign response_node  = response_valid && !response_tester;
    assign response_live  = response_node && !response_discard && walking && !restart;

    // A return is tested in its own cycle when its early tag came one
    // cycle ahead and the link node was read then. Otherwise it is late
    // and is tested in the next cycle from the delayed copy.
    assign early_live = early_valid && (early_tag != TESTER_TAG) && !discard[early_tag] && walking && !restart;
    assign on_time    = stage_valid && stage_return && response_valid && (response_tag == stage_tag);
    assign late       = response_live && !on_time;

    // ------------------------------------------------------------------
    // Round trip statistics
    // ------------------------------------------------------------------

    // The seven-bit difference is right up to 127 cycles. A tag aged
    // in the cycle before its return is at least 66 cycles old, so the
    // two together tell every round trip of 64 cycles or more.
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
        if (round_trip[6] || response_aged) begin
            stat_fetch_rt <= 6'd63;
        end
        else begin
            stat_fetch_rt <= round_trip[5:0];
        end
    end

    // ------------------------------------------------------------------
    // Delayed return
    // ------------------------------------------------------------------

    logic [212:0] tester_data;
    logic         tester_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tf_rsp_valid <= 1'b0;
        end
        else begin
            tf_rsp_valid <= response_valid && response_tester;
        end
    end

    // The tester's triangle lands here from the port, beside the test
    // data register, and stays until the tester takes it.
    cdu_clock_gate u_tester_gate (
        .clk         (clk),
        .enable      (early_valid && (early_tag == TESTER_TAG)),
        .test_enable (scan_en),
        .gated_clk   (tester_clock)
    );

    always_ff @(posedge tester_clock) begin
        tester_data <= env_rsp_data[212:0];
    end

    assign tf_rsp_data = {43'd0, tester_data};

    // ------------------------------------------------------------------
    // Local queue
    // ------------------------------------------------------------------

    // Node pairs whose entry is held in the cache, or still being
    // fetched (waiting on that fetch's tag)
    logic                   local_valid [LOCAL_DEPTH];
    logic                   local_held [LOCAL_DEPTH];
    logic [9:0]             local_entry [LOCAL_DEPTH];
    logic [4:0]             local_link [LOCAL_DEPTH];
    logic [2:0]             local_slot [LOCAL_DEPTH];
    logic [3:0]             local_tag [LOCAL_DEPTH];
    logic [LOCAL_BITS-1:0]  local_count;

    logic                   local_take;
    logic [LOCAL_INDEX-1:0] local_pick;
    logic                   local_insert;
    logic                   insert_held;
    logic [2:0]             insert_slot;
    logic [3:0]             insert_tag;

    always_comb begin
        local_count = '0;
        for (int q = 0; q < LOCAL_DEPTH; q++) begin
            local_count = local_count + LOCAL_BITS'(local_valid[q]);
        end
    end

    // ------------------------------------------------------------------
    // Posed node read and test stage
    // ------------------------------------------------------------------

    logic        fill_valid;
    logic [2:0]  fill_slot;
    logic        held_ready;
    logic [9:0]  stage_entry;
    logic [4:0]  stage_link;
    logic        stage_hold;

    // Node macro read, one cycle ahead of the test: an early tag first,
    // then a late return, then a held pair of the local queue. A held
    // pair lets a waiting posed node write go first, because returns
    // leave the transform few free cycles on the macro.
    always_comb begin
        held_ready = 1'b0;
        local_pick = '0;
        for (int q = LOCAL_DEPTH - 1; q >= 0; q--) begin
            if (local_valid[q] && local_held[q]) begin
                held_ready = 1'b1;
                local_pick = LOCAL_INDEX'(q);
            end
        end
    end

    assign local_take = !early_live && !late && held_ready && !restart && !node_write_waiting;

    assign node_rd_en     = early_live || late || local_take;
    assign node_rd_return = early_valid || late;

    always_comb begin
        if (early_live) begin
            node_rd_row = {walk_half, tag_link[early_tag]};
        end
        else if (late) begin
            node_rd_row = {walk_half, response_link};
        end
        else begin
            node_rd_row = {walk_half, local_link[local_pick]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            stage_valid <= 1'b0;
        end
        else begin
            stage_valid <= node_rd_en;
        end
    end

    always_ff @(posedge clk) begin
        stage_return <= early_live;
        if (early_live) begin
            stage_tag    <= early_tag;
            stage_entry  <= tag_entry[early_tag];
            stage_link   <= tag_link[early_tag];
        end
        else if (late) begin
            stage_tag    <= response_tag;
            stage_entry  <= response_entry;
            stage_link   <= response_link;
        end
        else begin
            stage_tag    <= 4'd0;
            stage_entry  <= local_entry[local_pick];
            stage_link   <= local_link[local_pick];
        end
    end

    // A late or held pair has left its counter but is not yet tested
    assign stage_hold = stage_valid && !stage_return;

    // ------------------------------------------------------------------
    // Entry cache
    // ------------------------------------------------------------------

    logic [CACHE_SLOTS-1:0] pinned;
    logic [39:0]  lookup_entry;
    logic [3:0]   lookup_hit;
    logic [11:0]  lookup_slot;
    logic [212:0] held_data;
    logic [212:0] test_data;
    logic         test_clock;
    logic         test_valid;

    // Returns of the running walk fill the cache. The restart is left out
    // because it clears the cache and the queues in the same cycle, and
    // it would otherwise head the lookup and pop decision path.
    assign fill_valid = response_node && !response_discard && walking;

    cdu_entry_cache #(
        .SLOTS (CACHE_SLOTS)
    ) u_entry_cache (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .clear           (restart),
        .fill_valid      (fill_valid),
        .fill_entry      (response_entry),
        .next_fill_entry (tag_entry[early_tag]),
        .fill_data       (test_data),
        .fill_slot       (fill_slot),
        .pinned          (pinned),
        .lookup_entry    (lookup_entry),
        .lookup_hit      (lookup_hit),
        .lookup_slot     (lookup_slot),
        .read_slot       (local_slot[local_pick]),
        .read_data       (held_data)
    );

    // One register holds the entry under test: the port for a return, or
    // the cache entry of a held pair, loaded in its node read cycle. That
    // cycle has no live early tag, and the tester's returns land in their
    // own register, so no other return needs it in the test cycle.
    // A late return keeps the register for one more cycle. The select
    // leaves out the posed node write and the restart, which arrive late
    // from the transform and the query port. A held pair that one of them
    // stops loads the register in a cycle without a live early tag, so no
    // test or fill needs the port data then.
    logic held_load;

    assign held_load = held_ready && !(early_valid && (early_tag != TESTER_TAG) && !discard[early_tag] && walking);

    cdu_clock_gate u_test_gate (
        .clk         (clk),
        .enable      (local_take || ((outstanding != 16'd0) && !late)),
        .test_enable (scan_en),
        .gated_clk   (test_clock)
    );

    always_ff @(posedge test_clock) begin
        if (held_load) begin
            test_data <= held_data;
        end
        else begin
            test_data <= env_rsp_data[212:0];
        end
    end

    assign test_valid = stage_valid && !restart && (!stage_return || on_time);

    // ------------------------------------------------------------------
    // Box tests
    // ------------------------------------------------------------------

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
    // Decision stage
    // ------------------------------------------------------------------

    // The box results are registered, and the pushes and the pop of a
    // test are decided in the next cycle. The node macro output and the
    // compares then stay out of the stack and tag updates.
    logic        decide_valid;
    logic [3:0]  decide_overlap;
    logic        decide_leaf;
    logic [9:0]  decide_child [2];
    logic [9:0]  decide_entry;
    logic [4:0]  decide_link;

    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            decide_valid <= 1'b0;
        end
        else begin
            decide_valid <= test_valid;
        end
    end

    always_ff @(posedge clk) begin
        decide_overlap  <= overlap;
        decide_leaf     <= test_data[212];
        decide_child[0] <= test_data[201:192];
        decide_child[1] <= test_data[211:202];
        decide_entry    <= stage_entry;
        decide_link     <= stage_link;
    end

    // ------------------------------------------------------------------
    // Child pairs
    // ------------------------------------------------------------------

    logic        env_leaf;
    logic        link_leaf;
    logic [9:0]  env_child [2];
    logic [4:0]  link_child [2];
    logic [3:0]  link_triangle;

    assign env_leaf      = decide_leaf;
    assign link_leaf     = (decide_link >= 5'd15);
    assign env_child[0]  = decide_child[0];
    assign env_child[1]  = decide_child[1];
    assign link_child[0] = {decide_link[3:0], 1'b1};
    assign link_child[1] = {decide_link[3:0], 1'b0} + 5'd2;
    assign link_triangle = 4'(decide_link - 5'd15);

    // Entries that a child pair or the stack top can name
    logic [15:0] stack_top;
    logic        stack_top_valid;

    assign lookup_entry = {stack_top[14:5], decide_entry, env_child[1], env_child[0]};

    // A candidate carries, above its 16-bit pair, whether its entry is
    // held (with the slot) or in flight (with the tag).
    logic [14:0] in_flight;
    logic [3:0]  flight_tag [4];
    logic [3:0]  flight_hit;

    logic [9:0]  flight_entry [15];

    always_comb begin
        for (int t = 0; t < 15; t++) begin
            flight_entry[t] = tag_entry[t];
            if (issued_node && (issued_tag == 4'(t))) begin
                flight_entry[t] = issued_entry;
            end
            in_flight[t] = outstanding[t] && !discard[t] && !response_hit[t];
        end
        for (int l = 0; l < 4; l++) begin
            flight_hit[l] = 1'b0;
            flight_tag[l] = 4'd0;
            for (int t = 0; t < 15; t++) begin
                if (in_flight[t] && (flight_entry[t] == lookup_entry[10*l +: 10])) begin
                    flight_hit[l] = 1'b1;
                    flight_tag[l] = 4'(t);
                end
            end
        end
    end

    logic [24:0] lookup_word [4];

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            lookup_word[l] = {lookup_hit[l], lookup_slot[3*l +: 3], flight_hit[l], flight_tag[l], 16'd0};
        end
    end

    logic [3:0]  candidate_valid;
    logic [24:0] candidate [4];

    always_comb begin
        candidate_valid = 4'd0;
        for (int k = 0; k < 4; k++) begin
            candidate[k] = 25'd0;
        end
        case ({env_leaf, link_leaf})
            2'b00 : begin
                for (int k = 0; k < 4; k++) begin
                    candidate_valid[k] = decide_overlap[k];
                    candidate[k]       = lookup_word[k / 2] | {9'd0, 1'b0, env_child[k / 2], link_child[k % 2]};
                end
            end
            2'b01 : begin
                for (int i = 0; i < 2; i++) begin
                    candidate_valid[i] = decide_overlap[2*i] || decide_overlap[2*i + 1];
                    candidate[i]       = lookup_word[i] | {9'd0, 1'b0, env_child[i], decide_link};
                end
            end
            2'b10 : begin
                for (int j = 0; j < 2; j++) begin
                    candidate_valid[j] = decide_overlap[j] || decide_overlap[2 + j];
                    candidate[j]       = lookup_word[2] | {9'd0, 1'b0, decide_entry, link_child[j]};
                end
            end
            default : begin
                // Link triangle 2l+1+j-31 of leaf node l
                for (int k = 0; k < 4; k++) begin
                    candidate_valid[k] = decide_overlap[k];
                    candidate[k]       = {9'd0, 1'b1, env_child[k / 2], link_triangle, 1'(k % 2)};
                end
            end
        endcase
        if (!decide_valid) begin
            candidate_valid = 4'd0;
        end
    end

    // Dense list of the chosen pairs, the last one on top
    logic [24:0] chosen [4];
    logic [2:0]  chosen_count;
    logic [3:0]  last_pick;

    always_comb begin
        chosen_count = 3'd0;
        for (int k = 0; k < 4; k++) begin
            chosen[k] = 25'd0;
        end
        for (int k = 0; k < 4; k++) begin
            if (candidate_valid[k]) begin
                chosen[chosen_count[1:0]] = candidate[k];
                chosen_count              = chosen_count + 3'd1;
            end
        end
    end

    // The last chosen pair is picked one-hot, so the box results reach
    // the pop decision through a single AND-OR.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            last_pick[k] = candidate_valid[k] && ((candidate_valid >> (k + 1)) == 4'd0);
        end
    end

    // ------------------------------------------------------------------
    // Pop: one pair a cycle leaves the top of the stack
    // ------------------------------------------------------------------

    logic        stack_empty;
    logic [6:0]  stack_free_slots;
    logic [4:0]  reserved;
    logic [5:0]  pending;
    logic [6:0]  reserved_slots;
    logic        reservation_ok;
    logic [2:0]  tq_count;

    logic        pop_from_tests;
    logic        pop_valid;
    logic [24:0] pop_word;
    logic        pop_triangle;
    logic        pop_held;
    logic        pop_in_flight;
    logic        take_triangle;
    logic        take_local;
    logic        take_fetch;
    logic        taken;

    // Pending tests: node fetches of this walk, local pairs, a late or
    // held pair in the test stage, and the pair in the decision stage.
    // Each keeps four stack slots free.
    assign pending        = 6'(reserved) + 6'(local_count) + 6'(stage_hold) + 6'(decide_valid);
    assign reserved_slots = {pending[4:0], 2'b00};
    assign reservation_ok = {1'b0, stack_free_slots} >= ({pending, 2'b00} + 8'd4);

    assign pop_from_tests = (candidate_valid != 4'd0);
    assign pop_valid      = !restart && (pop_from_tests || (stack_top_valid && walking && !root_pending));

    always_comb begin
        pop_word = pop_from_tests ? 25'd0 : {lookup_word[3][24:16], stack_top};
        for (int k = 0; k < 4; k++) begin
            pop_word = pop_word | (candidate[k] & {25{last_pick[k]}});
        end
    end

    assign pop_triangle   = pop_word[15];
    assign pop_held       = pop_word[24];
    assign pop_in_flight  = pop_word[20];

    // A tester fetch is issued in the cycle after its request is first
    // seen, which is kept free of node fetches. The node fetch decision
    // then does not wait for the tester's request logic.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tester_slot <= 1'b0;
        end
        else begin
            tester_slot <= tf_valid && !issue_tester && !flush;
        end
    end

    assign issue_tester = tf_valid
                       && tester_slot
                       && !outstanding[TESTER_TAG]
                       && (credits_free != 4'd0)
                       && !flush;

    assign take_triangle = pop_valid && pop_triangle && (tq_count != 3'd4);

    assign take_local = pop_valid
                     && !pop_triangle
                     && (pop_held || pop_in_flight)
                     && ((local_count != LOCAL_BITS'(LOCAL_DEPTH)) || local_take)
                     && reservation_ok;

    // One credit stays free for the tester. A pair whose entry is held
    // waits for room in the local queue rather than fetching the entry
    // again, because a second fetch costs a crossbar grant.
    assign take_fetch = pop_valid
                     && !pop_triangle
                     && !pop_held
                     && !take_local
                     && reservation_ok
                     && node_tag_free
                     && (credits_free >= 4'd2)
                     && !tester_slot;

    assign taken       = take_triangle || take_local || take_fetch;
    assign issue_node  = take_fetch;
    assign issue_entry = pop_word[14:5];
    assign issue_link  = pop_word[4:0];

    assign insert_held = pop_held;
    assign insert_slot = pop_word[23:21];
    assign insert_tag  = pop_word[19:16];
    assign local_insert = take_local;

    assign tf_ready = issue_tester;

    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            reserved <= 5'd0;
        end
        else begin
            reserved <= reserved + 5'(issue_node) - 5'(on_time && test_valid) - 5'(late);
        end
    end

    // ------------------------------------------------------------------
    // Local queue update
    // ------------------------------------------------------------------

    // Entry 0 is the oldest. A fill turns a waiting pair into a held one.
    logic                   keep_valid [LOCAL_DEPTH];
    logic                   keep_held [LOCAL_DEPTH];
    logic [2:0]             keep_slot [LOCAL_DEPTH];
    logic                   next_valid [LOCAL_DEPTH];
    logic                   next_held [LOCAL_DEPTH];
    logic [9:0]             next_entry [LOCAL_DEPTH];
    logic [4:0]             next_link [LOCAL_DEPTH];
    logic [2:0]             next_slot [LOCAL_DEPTH];
    logic [3:0]             next_tag [LOCAL_DEPTH];
    logic [LOCAL_BITS-1:0]  position;
    logic [LOCAL_INDEX-1:0] place;

    always_comb begin
        for (int q = 0; q < LOCAL_DEPTH; q++) begin
            keep_valid[q] = local_valid[q] && !(local_take && (local_pick == LOCAL_INDEX'(q)));
            keep_held[q]  = local_held[q];
            keep_slot[q]  = local_slot[q];
            if (!local_held[q] && fill_valid && (local_tag[q] == response_tag)) begin
                keep_held[q] = 1'b1;
                keep_slot[q] = fill_slot;
            end
        end
    end

    // Kept pairs move down in order, and the new pair goes behind them
    always_comb begin
        position = '0;
        place    = '0;
        for (int q = 0; q < LOCAL_DEPTH; q++) begin
            next_valid[q] = 1'b0;
            next_held[q]  = insert_held;
            next_entry[q] = issue_entry;
            next_link[q]  = issue_link;
            next_slot[q]  = insert_slot;
            next_tag[q]   = insert_tag;
        end
        for (int q = 0; q < LOCAL_DEPTH; q++) begin
            if (keep_valid[q]) begin
                next_valid[place] = 1'b1;
                next_held[place]  = keep_held[q];
                next_entry[place] = local_entry[q];
                next_link[place]  = local_link[q];
                next_slot[place]  = keep_slot[q];
                next_tag[place]   = local_tag[q];
                position          = position + 1'b1;
                place             = position[LOCAL_INDEX-1:0];
            end
        end
        if (local_insert && (position != LOCAL_BITS'(LOCAL_DEPTH))) begin
            next_valid[place] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < LOCAL_DEPTH; q++) begin
            if (!rst_n || restart) begin
                local_valid[q] <= 1'b0;
            end
            else begin
                local_valid[q] <= next_valid[q];
            end
        end
    end

    // Cache slots in use by held pairs of the queue and of the test stage.
    // They are registered from the queue update, so the cache victim does
    // not wait for a decode of the queue. A taken pair keeps its pin in
    // the test stage.
    logic [CACHE_SLOTS-1:0] pinned_next;

    always_comb begin
        pinned_next = '0;
        for (int q = 0; q < LOCAL_DEPTH; q++) begin
            if (local_valid[q] && keep_held[q]) begin
                pinned_next[keep_slot[q]] = 1'b1;
            end
        end
        if (local_insert && insert_held && (position != LOCAL_BITS'(LOCAL_DEPTH))) begin
            pinned_next[insert_slot] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            pinned <= '0;
        end
        else begin
            pinned <= pinned_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < LOCAL_DEPTH; q++) begin
            local_held[q]  <= next_held[q];
            local_entry[q] <= next_entry[q];
            local_link[q]  <= next_link[q];
            local_slot[q]  <= next_slot[q];
            local_tag[q]   <= next_tag[q];
        end
    end

    // ------------------------------------------------------------------
    // Stack
    // ------------------------------------------------------------------

    logic        stack_pop;
    logic        push_taken;
    logic [2:0]  stack_push_count;
    logic [63:0] stack_push_data;

    // Every chosen pair is written, and the top one is taken at once when
    // the pop takes it, so the slot writes do not wait for the pop.
    assign stack_pop  = taken && !pop_from_tests;
    assign push_taken = taken && pop_from_tests;

    always_comb begin
        stack_push_data = 64'd0;
        if (root_pending) begin
            stack_push_count      = 3'd1;
            stack_push_data[15:0] = {1'b0, root_entry, 5'd0};
        end
        else begin
            stack_push_count = chosen_count;
            for (int s = 0; s < 4; s++) begin
                stack_push_data[16*s +: 16] = chosen[s][15:0];
            end
        end
    end

    cdu_pair_stack u_stack (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (restart),
        .push_count     (stack_push_count),
        .push_data      (stack_push_data),
        .push_taken     (push_taken),
        .pop            (stack_pop),
        .reserved_slots (reserved_slots),
        .top_valid      (stack_top_valid),
        .top_data       (stack_top),
        .free_slots     (stack_free_slots),
        .empty          (stack_empty)
    );

    // ------------------------------------------------------------------
    // Triangle queue
    // ------------------------------------------------------------------

    logic [14:0] tq_entry [4];
    logic [1:0]  tq_head;
    logic [1:0]  tq_tail;
    logic        tq_take;

    assign tq_tail     = tq_head + tq_count[1:0];
    assign tq_valid    = (tq_count != 3'd0);
    assign tq_env_tri  = tq_entry[tq_head][14:5];
    assign tq_link_tri = tq_entry[tq_head][4:0];
    assign tq_take     = tq_valid && tq_ready;

    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            tq_count <= 3'd0;
            tq_head  <= 2'd0;
        end
        else begin
            tq_count <= tq_count + 3'(take_triangle) - 3'(tq_take);
            tq_head  <= tq_head + 2'(tq_take);
        end
    end

    always_ff @(posedge clk) begin
        if (take_triangle) begin
            tq_entry[tq_tail] <= pop_word[14:0];
        end
    end

    // ------------------------------------------------------------------
    // Node-pair count and end of walk
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_node_test <= 1'b0;
        end
        else begin
            stat_node_test <= test_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_start) begin
            walk_node_count <= 16'd0;
        end
        else if (test_valid && (walk_node_count != 16'hffff)) begin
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
                    && (reserved == 5'd0)
                    && (local_count == '0)
                    && !stage_valid
                    && !decide_valid;

    assign walk_end_free = walk_idle && end_seen && !walk_hit;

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
        reset_history <= {reset_history[1:0], rst_n};
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    assign checks_off = !rst_n || !reset_seen || (reset_history != 3'b111);

    return_not_outstanding : assert property (@(posedge clk) disable iff (checks_off)
        !response_valid || outstanding[response_tag]);

    early_tag_outstanding : assert property (@(posedge clk) disable iff (checks_off)
        !early_valid || outstanding[early_tag]);

    // env_rsp_valid in cycle N+1 equals env_rsp_next_valid in cycle N
    return_follows_early_tag : assert property (@(posedge clk) disable iff (checks_off)
        (env_rsp_valid == early_valid) && (!early_valid || (env_rsp_tag == early_tag)));

    late_return_read : assert property (@(posedge clk) disable iff (checks_off)
        !(late && early_live));

    issue_outstanding_node : assert property (@(posedge clk) disable iff (checks_off)
        !issue_node || !outstanding[node_tag]);

    issue_outstanding_tester : assert property (@(posedge clk) disable iff (checks_off)
        !issue_tester || !outstanding[TESTER_TAG]);

    request_without_credit : assert property (@(posedge clk) disable iff (checks_off)
        !(issue_node || issue_tester) || (credits_free != 4'd0));

    stack_capacity : assert property (@(posedge clk) disable iff (checks_off || restart)
        stack_free_slots + 7'(stack_pop) + 7'(push_taken) >= 7'(stack_push_count));

    test_reserved : assert property (@(posedge clk) disable iff (checks_off || restart)
        !test_valid || (pending != 6'd0));

    local_overflow : assert property (@(posedge clk) disable iff (checks_off || restart)
        !local_insert || (local_count != LOCAL_BITS'(LOCAL_DEPTH)) || local_take);

    queue_overflow : assert property (@(posedge clk) disable iff (checks_off || restart)
        tq_count + 3'(take_triangle) <= 3'd4);

    credit_overflow : assert property (@(posedge clk) disable iff (checks_off)
        credits <= 4'd8);

    node_credit_kept : assert property (@(posedge clk) disable iff (checks_off)
        !issue_node || (credits_free >= 4'd2));

endmodule
