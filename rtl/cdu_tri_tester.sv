// ==================================================================
// cdu_tri_tester.sv  Pipelined triangle-pair tester on the multiplier pool
// ==================================================================

module cdu_tri_tester #(
    parameter int MULTIPLIERS = 6
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      tq_valid,
    output logic                      tq_ready,
    input  logic [9:0]                tq_env_tri,
    input  logic [4:0]                tq_link_tri,

    output logic                      tf_valid,
    input  logic                      tf_ready,
    output logic [9:0]                tf_entry,
    input  logic                      tf_rsp_valid,
    // Bits 255:196 of a triangle entry are zero and are never read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0]              tf_rsp_data,

    input  logic                      walk_half,
    output logic                      ptri_rd_en,
    output logic [5:0]                ptri_rd_row,
    input  logic [255:0]              ptri_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic                      pool_t_req,
    output logic [17*MULTIPLIERS-1:0] pool_t_a,
    output logic [17*MULTIPLIERS-1:0] pool_t_b,
    input  logic                      pool_t_valid,
    input  logic [34*MULTIPLIERS-1:0] pool_p,

    input  logic                      flush,
    output logic                      tester_idle,
    output logic                      hit_valid,
    output logic [9:0]                hit_env_tri,
    output logic [4:0]                hit_link_tri,
    output logic                      tri_done
);

    // ------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------

    // A window of WINDOW cycles gives the pool 36 product slots, laid out
    // as sides (0-17), first cross (18-23), first dot (24-26), second
    // cross (27-32) and second dot (33-35). A pair enters at a window
    // start and moves one stage on at every window end, and each block
    // is issued in the window in which its inputs are ready.
    localparam int M      = MULTIPLIERS;
    localparam int WINDOW = (36 + M - 1) / M;

    localparam int BLOCK_SIDES = 0;
    localparam int BLOCK_X1    = 1;
    localparam int BLOCK_D1    = 2;
    localparam int BLOCK_X2    = 3;
    localparam int BLOCK_D2    = 4;
    localparam int BLOCK_NONE  = 5;

    function automatic int slot_block(input int slot);
        if (slot < 18) begin
            return BLOCK_SIDES;
        end else if (slot < 24) begin
            return BLOCK_X1;
        end else if (slot < 27) begin
            return BLOCK_D1;
        end else if (slot < 33) begin
            return BLOCK_X2;
        end else if (slot < 36) begin
            return BLOCK_D2;
        end
        return BLOCK_NONE;
    endfunction

    function automatic int block_base(input int block);
        case (block)
            BLOCK_X1: return 18;
            BLOCK_D1: return 24;
            BLOCK_X2: return 27;
            BLOCK_D2: return 33;
            default:  return 0;
        endcase
    endfunction

    function automatic int block_size(input int block);
        case (block)
            BLOCK_SIDES: return 18;
            BLOCK_D1:    return 3;
            BLOCK_D2:    return 3;
            default:     return 6;
        endcase
    endfunction

    function automatic int block_last(input int block);
        return (block_base(block) + block_size(block) - 1) / M;
    endfunction

    function automatic int windows_until(input int ready, input int first);
        return (ready > first) ? (ready - first + WINDOW - 1) / WINDOW : 0;
    endfunction

    function automatic int max2(input int x, input int y);
        return (x > y) ? x : y;
    endfunction

    // Times in cycles from the start of a pair. A product returns
    // RETURN cycles after its slot.
    localparam int RETURN     = 3;
    localparam int SIDES_LAST = block_last(BLOCK_SIDES);
    localparam int SIDES_SUM  = SIDES_LAST + RETURN;
    localparam int SIDES_T    = SIDES_LAST + RETURN + 1;

    localparam int PERMUTE_T   = SIDES_T + 1;
    localparam int CROSS_STAGE = windows_until(PERMUTE_T + 1, block_base(BLOCK_X1) / M);
    localparam int X1_LAST     = CROSS_STAGE * WINDOW + block_last(BLOCK_X1);
    localparam int X2_LAST     = CROSS_STAGE * WINDOW + block_last(BLOCK_X2);
    localparam int N1_T        = X1_LAST + RETURN + 1;
    localparam int N2_T        = X2_LAST + RETURN + 1;

    localparam int DOT_STAGE = max2(windows_until(N1_T + 1, block_base(BLOCK_D1) / M),
                                    windows_until(N2_T + 1, block_base(BLOCK_D2) / M));
    localparam int D1_LAST   = DOT_STAGE * WINDOW + block_last(BLOCK_D1);
    localparam int D2_LAST   = DOT_STAGE * WINDOW + block_last(BLOCK_D2);
    localparam int DOT_T     = max2(D1_LAST, D2_LAST) + RETURN + 1;

    localparam int SIDES_STAGE   = SIDES_T / WINDOW;
    localparam int PERMUTE_STAGE = PERMUTE_T / WINDOW;
    localparam int FINAL_STAGE = DOT_T / WINDOW;
    localparam int N1_STAGE    = N1_T / WINDOW;
    localparam int N2_STAGE    = N2_T / WINDOW;
    localparam int E1_STAGE    = (D1_LAST + RETURN) / WINDOW;
    localparam int E2_STAGE    = (D2_LAST + RETURN) / WINDOW;
    localparam int EXACT_STAGE = SIDES_SUM / WINDOW;

    localparam logic signed [35:0] THRESHOLD = 36'sd196608;

    typedef enum logic [1:0] {
        MODE_SIDES,
        MODE_COPLANAR_P,
        MODE_COPLANAR_Q
    } mode_t;

    // One-hot cycle of the window, so that every slot select comes
    // straight from a flip-flop
    logic [WINDOW-1:0] cycle;
    logic              window_end;

    assign window_end = cycle[WINDOW-1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycle <= WINDOW'(1);
        end else begin
            cycle <= {cycle[WINDOW-2:0], cycle[WINDOW-1]};
        end
    end

    function automatic logic at(input int time_from_start);
        return cycle[time_from_start % WINDOW];
    endfunction

    // ------------------------------------------------------------------
    // Pair queues
    // ------------------------------------------------------------------

    // Pairs from the walk wait in pending. A coplanar pair goes back to
    // replay after its sides, and runs again ahead of pending.
    logic [1:0]  pending_count;
    logic [14:0] pending [2];
    logic [1:0]  replay_count;
    logic [14:0] replay [2];
    logic        accept;
    logic        replay_push;
    logic [14:0] replay_pair;
    logic        commit;
    logic        commit_replay;

    logic        head_valid;
    logic [14:0] head;
    logic        second_valid;
    logic [9:0]  second_env;

    assign tq_ready = (pending_count != 2'd2) && !flush;
    assign accept   = tq_valid && tq_ready;

    always_comb begin
        head_valid   = (replay_count != 2'd0) || (pending_count != 2'd0);
        head         = (replay_count != 2'd0) ? replay[0] : pending[0];
        second_valid = (3'(replay_count) + 3'(pending_count)) >= 3'd2;
        case (replay_count)
            2'd2:    second_env = replay[1][14:5];
            2'd1:    second_env = pending[0][14:5];
            default: second_env = pending[1][14:5];
        endcase
    end

    assign commit_replay = (replay_count != 2'd0);

    logic pending_pop;
    logic replay_pop;

    assign pending_pop = commit && !commit_replay;
    assign replay_pop  = commit && commit_replay;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            pending_count <= 2'd0;
            replay_count  <= 2'd0;
        end else begin
            pending_count <= pending_count + 2'(accept) - 2'(pending_pop);
            replay_count  <= replay_count + 2'(replay_push) - 2'(replay_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (pending_pop) begin
            pending[0] <= pending[1];
        end
        if (accept) begin
            pending[2'(pending_count) - 2'(pending_pop) == 2'd0 ? 0 : 1] <= {tq_env_tri, tq_link_tri};
        end
        if (replay_pop) begin
            replay[0] <= replay[1];
        end
        if (replay_push) begin
            replay[2'(replay_count) - 2'(replay_pop) == 2'd0 ? 0 : 1] <= replay_pair;
        end
    end

    // ------------------------------------------------------------------
    // Environment triangle store
    // ------------------------------------------------------------------

    // Two entries, so that the pairs of one environment triangle with
    // both link children need one fetch. Entries are dropped whenever the
    // tester is idle or flushed, because a new mesh can be loaded between
    // queries.
    logic [1:0]   entry_valid;
    logic [1:0]   entry_filling;
    logic [9:0]   entry_tri [2];
    logic [195:0] entry_data [2];
    logic         entry_older;
    logic         fetch_busy;
    logic         fetch_discard;
    logic         fetch_target;
    logic [1:0]   head_hit;
    logic [1:0]   head_filling;
    logic [1:0]   second_hit;
    logic [1:0]   second_filling;
    logic [1:0]   protect;
    logic         load_busy;
    logic         load_entry;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            head_hit[e]       = entry_valid[e] && (entry_tri[e] == head[14:5]);
            head_filling[e]   = entry_filling[e] && (entry_tri[e] == head[14:5]);
            second_hit[e]     = entry_valid[e] && (entry_tri[e] == second_env);
            second_filling[e] = entry_filling[e] && (entry_tri[e] == second_env);
            protect[e]        = (head_valid && head_hit[e]) || (load_busy && (load_entry == 1'(e)));
        end
    end

    // Fetch for the head pair first, else ahead for the one behind it
    logic       fetch_for_head;
    logic       fetch_want;
    logic       target_free;
    logic       target;

    assign fetch_for_head = head_valid && (head_hit == 2'b00) && (head_filling == 2'b00);
    assign fetch_want     = fetch_for_head
                            || (second_valid && (second_hit == 2'b00) && (second_filling == 2'b00));

    always_comb begin
        target_free = 1'b1;
        target      = entry_older;
        if (protect[0] && protect[1]) begin
            target_free = 1'b0;
        end else if (protect[0]) begin
            target = 1'b1;
        end else if (protect[1]) begin
            target = 1'b0;
        end else if (!entry_valid[0]) begin
            target = 1'b0;
        end else if (!entry_valid[1]) begin
            target = 1'b1;
        end else if (fetch_for_head && second_hit[0]) begin
            target = 1'b1;
        end else if (fetch_for_head && second_hit[1]) begin
            target = 1'b0;
        end
    end

    assign tf_valid = fetch_want && target_free && !fetch_busy && !flush;
    assign tf_entry = fetch_for_head ? head[14:5] : second_env;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid   <= 2'b00;
            entry_filling <= 2'b00;
            entry_older   <= 1'b0;
            fetch_busy    <= 1'b0;
            fetch_discard <= 1'b0;
        end else begin
            if (tf_rsp_valid) begin
                fetch_busy    <= 1'b0;
                fetch_discard <= 1'b0;
            end else if (flush) begin
                fetch_discard <= fetch_busy;
            end
            if (tf_valid && tf_ready) begin
                fetch_busy <= 1'b1;
            end

            if (flush || tester_idle) begin
                entry_valid   <= 2'b00;
                entry_filling <= 2'b00;
            end else begin
                if (tf_valid && tf_ready) begin
                    entry_valid[target]   <= 1'b0;
                    entry_filling[target] <= 1'b1;
                end
                if (tf_rsp_valid && !fetch_discard) begin
                    entry_valid[fetch_target]   <= 1'b1;
                    entry_filling[fetch_target] <= 1'b0;
                end
            end

            if (commit) begin
                entry_older <= !head_hit[1];
            end else if (tf_rsp_valid && !fetch_discard) begin
                entry_older <= !fetch_target;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tf_valid && tf_ready) begin
            fetch_target      <= target;
            entry_tri[target] <= tf_entry;
        end
        if (tf_rsp_valid && fetch_busy && !fetch_discard) begin
            entry_data[fetch_target] <= tf_rsp_data[195:0];
        end
    end

    // ------------------------------------------------------------------
    // Start of a pair
    // ------------------------------------------------------------------

    // A pair is committed three cycles before a window starts. Its link
    // triangle is read in the next cycle and arrives in the last cycle of
    // the window, when the pair is loaded into stage 0.
    logic        stage_valid [FINAL_STAGE+1];
    mode_t       stage_mode [SIDES_STAGE+1];
    logic [14:0] stage_pair [FINAL_STAGE+1];
    logic        hold_coplanar;
    logic        load_replay;
    logic [9:0]  load_env_tri;

    assign hold_coplanar = stage_valid[0] && (stage_mode[0] == MODE_COPLANAR_P);
    assign commit        = at(WINDOW - 3) && head_valid && (head_hit != 2'b00)
                           && !hold_coplanar && !flush;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            ptri_rd_en <= 1'b0;
            load_busy  <= 1'b0;
        end else begin
            ptri_rd_en <= commit;
            load_busy  <= commit || ptri_rd_en;
        end
    end

    always_ff @(posedge clk) begin
        if (commit) begin
            ptri_rd_row  <= {walk_half, head[4:0]};
            load_entry   <= head_hit[1];
            load_replay  <= commit_replay;
            load_env_tri <= head[14:5];
        end
    end

    logic         load;
    logic [195:0] load_env;
    logic [195:0] load_link;

    assign load      = window_end && load_busy && !ptri_rd_en;
    assign load_env  = entry_data[load_entry];
    assign load_link = ptri_rd_data[195:0];

    // ------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------

    // Vertices are held as p1 q1 r1 p2 q2 r2 until the sides decide, and
    // as a1 b1 c1 a2 b2 c2 after it. c1 and a2 are only read by the cross
    // products, so they are not carried on to the dots.
    logic [47:0] vertex_long [DOT_STAGE+1][4];
    logic [47:0] vertex_short [CROSS_STAGE+1][2];
    logic [47:0] vertex [FINAL_STAGE+1][6];
    logic [50:0] env_normal;
    logic [50:0] link_normal;
    // Kept in binary, because synthesis otherwise recodes it one-hot under
    // the same register names, which then hold other values than the RTL's.
    (* fsm_encoding = "none" *)
    logic [1:0]  drop_axis;
    logic [1:0]  stage_exact [EXACT_STAGE+1];
    logic        stage_live [SIDES_STAGE:FINAL_STAGE];
    logic [50:0] normal_first [N1_STAGE:DOT_STAGE];
    logic [50:0] normal_second [N2_STAGE:DOT_STAGE];
    logic        exact_first [N1_STAGE:E1_STAGE];
    logic        exact_second [N2_STAGE:E2_STAGE];

    always_comb begin
        for (int s = 0; s <= FINAL_STAGE; s++) begin
            for (int r = 0; r < 6; r++) begin
                vertex[s][r] = '0;
            end
            if (s <= DOT_STAGE) begin
                vertex[s][0] = vertex_long[s][0];
                vertex[s][1] = vertex_long[s][1];
                vertex[s][4] = vertex_long[s][2];
                vertex[s][5] = vertex_long[s][3];
            end
            if (s <= CROSS_STAGE) begin
                vertex[s][2] = vertex_short[s][0];
                vertex[s][3] = vertex_short[s][1];
            end
        end
    end

    // Drop axis of the coplanar projection, from the loaded normal
    logic [16:0] load_magnitude [3];
    logic [1:0]  load_drop;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            load_magnitude[k] = load_env[144 + 17*k + 16] ? (~load_env[144 + 17*k +: 17] + 17'd1)
                                                          : load_env[144 + 17*k +: 17];
        end
        if (load_magnitude[0] >= load_magnitude[1] && load_magnitude[0] >= load_magnitude[2]) begin
            load_drop = 2'd0;
        end else if (load_magnitude[1] >= load_magnitude[2]) begin
            load_drop = 2'd1;
        end else begin
            load_drop = 2'd2;
        end
    end

    // Sides decision at SIDES_T, canonical order written a cycle later
    logic        sides_event;
    logic        sides_general;
    logic        permute;
    logic [47:0] canonical [6];

    // Valid, pair and mode
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            for (int s = 0; s <= FINAL_STAGE; s++) begin
                stage_valid[s] <= 1'b0;
            end
        end else if (window_end) begin
            stage_valid[0] <= load || hold_coplanar;
            for (int s = 1; s <= FINAL_STAGE; s++) begin
                stage_valid[s] <= stage_valid[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (window_end) begin
            if (load) begin
                stage_pair[0] <= {load_env_tri, ptri_rd_row[4:0]};
                stage_mode[0] <= load_replay ? MODE_COPLANAR_P : MODE_SIDES;
            end else if (hold_coplanar) begin
                stage_mode[0] <= MODE_COPLANAR_Q;
            end
            for (int s = 1; s <= FINAL_STAGE; s++) begin
                stage_pair[s] <= stage_pair[s-1];
            end
            for (int s = 1; s <= SIDES_STAGE; s++) begin
                stage_mode[s] <= stage_mode[s-1];
            end
        end
    end

    // Stage 0 data
    always_ff @(posedge clk) begin
        if (window_end && load) begin
            for (int v = 0; v < 3; v++) begin
                if (v < 2) begin
                    vertex_long[0][v] <= load_env[48*v +: 48];
                end else begin
                    vertex_short[0][0] <= load_env[48*v +: 48];
                end
            end
            vertex_short[0][1] <= load_link[47:0];
            vertex_long[0][2]  <= load_link[95:48];
            vertex_long[0][3]  <= load_link[143:96];
            env_normal         <= load_env[194:144];
            link_normal        <= load_link[194:144];
            stage_exact[0]     <= {load_link[195], load_env[195]};
            drop_axis          <= load_drop;
        end
    end

    // Vertices move on, and are put in canonical order by the sides decision
    logic [47:0] vertex_next [FINAL_STAGE+1][6];

    always_comb begin
        for (int s = 0; s <= FINAL_STAGE; s++) begin
            for (int r = 0; r < 6; r++) begin
                vertex_next[s][r] = (s == PERMUTE_STAGE && permute) ? canonical[r] : vertex[s][r];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 1; s <= DOT_STAGE; s++) begin
            if (window_end ? stage_valid[s-1] : (s == PERMUTE_STAGE && permute)) begin
                vertex_long[s][0] <= vertex_next[window_end ? s-1 : s][0];
                vertex_long[s][1] <= vertex_next[window_end ? s-1 : s][1];
                vertex_long[s][2] <= vertex_next[window_end ? s-1 : s][4];
                vertex_long[s][3] <= vertex_next[window_end ? s-1 : s][5];
            end
        end
        for (int s = 1; s <= CROSS_STAGE; s++) begin
            if (window_end ? stage_valid[s-1] : (s == PERMUTE_STAGE && permute)) begin
                vertex_short[s][0] <= vertex_next[window_end ? s-1 : s][2];
                vertex_short[s][1] <= vertex_next[window_end ? s-1 : s][3];
            end
        end
        if (window_end) begin
            for (int s = 1; s <= EXACT_STAGE; s++) begin
                stage_exact[s] <= stage_exact[s-1];
            end
        end
    end

    // A pair is live while it goes on past its sides to the cross products
    always_ff @(posedge clk) begin
        if (window_end) begin
            for (int s = SIDES_STAGE + 1; s <= FINAL_STAGE; s++) begin
                stage_live[s] <= (s - 1 == SIDES_STAGE && sides_event) ? sides_general : stage_live[s-1];
            end
        end
        if (sides_event && !(window_end && SIDES_STAGE < FINAL_STAGE)) begin
            stage_live[SIDES_STAGE] <= sides_general;
        end
    end

    // ------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------

    // Each product is (a_plus - a_minus) * (b_plus - b_minus). Coordinates
    // are held at 16 bits and only the 17-bit differences are registered,
    // so that no register holds a copy of a sign bit.
    typedef struct packed {
        logic [15:0] a_plus;
        logic [15:0] a_minus;
        logic [16:0] b_plus;
        logic [15:0] b_minus;
    } terms_t;

    localparam int CROSS_U [6] = '{1, 2, 2, 0, 0, 1};
    localparam int CROSS_W [6] = '{2, 1, 0, 2, 1, 0};

    function automatic logic [15:0] coordinate(input logic [47:0] point, input int axis);
        return point[16*axis +: 16];
    endfunction

    function automatic logic [15:0] coordinate_at(input logic [47:0] point, input logic [1:0] axis);
        case (axis)
            2'd0:    return point[15:0];
            2'd1:    return point[31:16];
            default: return point[47:32];
        endcase
    endfunction

    function automatic logic [16:0] extend(input logic [15:0] value);
        return {value[15], value};
    endfunction

    function automatic logic [1:0] axis_u(input logic [1:0] dropped);
        return (dropped == 2'd0) ? 2'd1 : 2'd0;
    endfunction

    function automatic logic [1:0] axis_v(input logic [1:0] dropped);
        return (dropped == 2'd2) ? 2'd1 : 2'd2;
    endfunction

    function automatic terms_t sides_terms(input int j);
        terms_t t;
        t.b_minus = '0;
        if (j < 9) begin
            t.a_plus  = coordinate(vertex[0][3 + j / 3], j % 3);
            t.a_minus = coordinate(vertex[0][0], j % 3);
            t.b_plus  = env_normal[17*(j % 3) +: 17];
        end else begin
            t.a_plus  = coordinate(vertex[0][(j - 9) / 3], j % 3);
            t.a_minus = coordinate(vertex[0][3], j % 3);
            t.b_plus  = link_normal[17*(j % 3) +: 17];
        end
        return t;
    endfunction

    // o1 (environment edges against link vertices) for c < 18, o2 after
    function automatic terms_t coplanar_terms(input int c);
        terms_t      t;
        int          first;
        int          other;
        int          edge_index;
        logic [1:0]  along;
        logic [1:0]  across;
        first      = (c < 18) ? 0 : 3;
        other      = (c < 18) ? 3 : 0;
        edge_index = ((c / 2) % 9) / 3;
        along      = (c % 2 == 0) ? axis_u(drop_axis) : axis_v(drop_axis);
        across     = (c % 2 == 0) ? axis_v(drop_axis) : axis_u(drop_axis);
        t.a_plus   = coordinate_at(vertex[0][first + (edge_index + 1) % 3], along);
        t.a_minus  = coordinate_at(vertex[0][first + edge_index], along);
        t.b_plus   = extend(coordinate_at(vertex[0][other + (c / 2) % 3], across));
        t.b_minus  = coordinate_at(vertex[0][first + edge_index], across);
        return t;
    endfunction

    // Cross products of the canonical call, n1 = (a2 - b1) x (a1 - b1)
    // and n2 = (a2 - a1) x (c1 - a1)
    function automatic terms_t cross_terms(input logic [2:0] j, input logic second_cross);
        terms_t t;
        t.a_plus  = coordinate(vertex[CROSS_STAGE][3], CROSS_U[j]);
        t.a_minus = coordinate(vertex[CROSS_STAGE][second_cross ? 0 : 1], CROSS_U[j]);
        t.b_plus  = extend(coordinate(vertex[CROSS_STAGE][second_cross ? 2 : 0], CROSS_W[j]));
        t.b_minus = coordinate(vertex[CROSS_STAGE][second_cross ? 0 : 1], CROSS_W[j]);
        return t;
    endfunction

    // Dots (b2 - b1) . n1 and (c2 - a1) . n2
    function automatic terms_t dot_terms(input logic [1:0] axis, input logic second_dot);
        terms_t t;
        t.a_plus  = coordinate(vertex[DOT_STAGE][second_dot ? 5 : 4], int'(axis));
        t.a_minus = coordinate(vertex[DOT_STAGE][second_dot ? 0 : 1], int'(axis));
        t.b_plus  = second_dot ? normal_second[DOT_STAGE][17*axis +: 17] : normal_first[DOT_STAGE][17*axis +: 17];
        t.b_minus = '0;
        return t;
    endfunction

    function automatic terms_t slot_terms(input int slot);
        terms_t t;
        int     j;
        t = '0;
        j = slot - block_base(slot_block(slot));
        case (slot_block(slot))
            BLOCK_SIDES: begin
                case (stage_mode[0])
                    MODE_COPLANAR_P: t = coplanar_terms(j);
                    MODE_COPLANAR_Q: t = coplanar_terms(j + 18);
                    default:         t = sides_terms(j);
                endcase
            end
            BLOCK_X1: t = cross_terms(3'(j), 1'b0);
            BLOCK_X2: t = cross_terms(3'(j), 1'b1);
            BLOCK_D1: t = dot_terms(2'(j), 1'b0);
            BLOCK_D2: t = dot_terms(2'(j), 1'b1);
            default:  t = '0;
        endcase
        return t;
    endfunction

    function automatic logic slot_valid(input int slot);
        case (slot_block(slot))
            BLOCK_SIDES: return stage_valid[0];
            BLOCK_X1:    return stage_valid[CROSS_STAGE] && stage_live[CROSS_STAGE];
            BLOCK_X2:    return stage_valid[CROSS_STAGE] && stage_live[CROSS_STAGE];
            BLOCK_D1:    return stage_valid[DOT_STAGE] && stage_live[DOT_STAGE];
            BLOCK_D2:    return stage_valid[DOT_STAGE] && stage_live[DOT_STAGE];
            default:     return 1'b0;
        endcase
    endfunction

    terms_t terms [M];
    logic   lane_valid [M];
    logic   any_valid;

    always_comb begin
        any_valid = 1'b0;
        for (int i = 0; i < M; i++) begin
            terms[i]      = '0;
            lane_valid[i] = 1'b0;
            for (int c = 0; c < WINDOW; c++) begin
                terms[i]      = terms[i] | ({$bits(terms_t){cycle[c]}} & slot_terms(c * M + i));
                lane_valid[i] = lane_valid[i] || (cycle[c] && slot_valid(c * M + i));
            end
            any_valid = any_valid || lane_valid[i];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < M; i++) begin
            pool_t_a[17*i +: 17] <= extend(terms[i].a_plus) - extend(terms[i].a_minus);
            pool_t_b[17*i +: 17] <= terms[i].b_plus - extend(terms[i].b_minus);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            pool_t_req <= 1'b0;
        end else begin
            pool_t_req <= any_valid;
        end
    end

    // ------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------

    // Sums of three are added up as their products return, and only the
    // first product of a pair that returns a cycle before its partner is
    // held.
    localparam int PAIRS  = 15;
    localparam int GROUPS = 8;

    function automatic int pair_base(input int n);
        if (n < 9) begin
            return 2 * n;
        end else if (n < 12) begin
            return 18 + 2 * (n - 9);
        end
        return 27 + 2 * (n - 12);
    endfunction

    function automatic int group_base(input int g);
        if (g < 6) begin
            return 3 * g;
        end
        return (g == 6) ? 24 : 33;
    endfunction

    function automatic logic [33:0] returned(input int slot);
        return pool_p[34*(slot % M) +: 34];
    endfunction

    logic [33:0] pair_first [PAIRS];
    logic [33:0] pair_second [PAIRS];

    for (genvar n = 0; n < PAIRS; n++) begin : g_pair
        localparam int SLOT = pair_base(n);

        assign pair_second[n] = returned(SLOT + 1);

        if (SLOT / M == (SLOT + 1) / M) begin : g_direct
            assign pair_first[n] = returned(SLOT);
        end else begin : g_held
            logic [33:0] held;

            always_ff @(posedge clk) begin
                if (pool_t_valid && at(SLOT / M + RETURN)) begin
                    held <= returned(SLOT);
                end
            end

            assign pair_first[n] = held;
        end
    end

    // ------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------

    // Groups 0 to 5 are the sides and 6 and 7 the dots. Only the signs
    // of a sum are registered, in the cycle in which its last product
    // returns. A group whose products return in two cycles keeps its
    // partial sum until then.
    function automatic logic sign_positive(input logic signed [35:0] sum, input logic exact);
        return exact ? (sum > 36'sd0) : (sum >= THRESHOLD);
    endfunction

    function automatic logic sign_negative(input logic signed [35:0] sum, input logic exact);
        return exact ? (sum < 36'sd0) : (sum <= -THRESHOLD);
    endfunction

    logic       side_positive [6];
    logic       side_negative [6];
    logic       dot_positive [2];
    logic [8:0] orient_positive;
    logic [8:0] orient_negative;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int BASE  = group_base(g);
        localparam int FIRST = BASE / M;
        localparam int LAST  = (BASE + 2) / M;

        logic signed [35:0] total;
        logic               exact;

        if (FIRST == LAST) begin : g_single
            assign total = 36'($signed(returned(BASE))) + 36'($signed(returned(BASE + 1)))
                           + 36'($signed(returned(BASE + 2)));
        end else begin : g_split
            localparam int PARTIAL_BITS = 33 + M - BASE % M;

            logic signed [PARTIAL_BITS-1:0] partial;
            logic signed [35:0]             term [3];

            always_comb begin
                for (int k = 0; k < 3; k++) begin
                    if ((BASE + k) / M == FIRST) begin
                        term[k] = at(FIRST + RETURN) ? 36'($signed(returned(BASE + k))) : ((k == 0) ? 36'(partial) : '0);
                    end else begin
                        term[k] = at(FIRST + RETURN) ? '0 : 36'($signed(returned(BASE + k)));
                    end
                end
            end

            assign total = term[0] + term[1] + term[2];

            always_ff @(posedge clk) begin
                if (at(FIRST + RETURN)) begin
                    partial <= PARTIAL_BITS'(total);
                end
            end
        end

        if (g < 6) begin : g_side
            assign exact = stage_exact[(LAST + RETURN) / WINDOW][g / 3];

            always_ff @(posedge clk) begin
                if (at(LAST + RETURN)) begin
                    side_positive[g] <= sign_positive(total, exact);
                    side_negative[g] <= sign_negative(total, exact);
                end
            end
        end else begin : g_dot
            assign exact = (g == 6) ? exact_first[E1_STAGE] : exact_second[E2_STAGE];

            always_ff @(posedge clk) begin
                if (at(LAST + RETURN)) begin
                    dot_positive[g - 6] <= sign_positive(total, exact);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < 9; r++) begin
            if (at((2 * r + 1) / M + RETURN)) begin
                orient_positive[r] <= $signed(pair_first[r]) > $signed(pair_second[r]);
                orient_negative[r] <= $signed(pair_first[r]) < $signed(pair_second[r]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Rounding of the cross products
    // ------------------------------------------------------------------

    // Component k of n1 comes from pair 9 + k and of n2 from pair 12 + k.
    // The components can load in two cycles, so their magnitudes are
    // gathered into one OR, which has the bit length of the largest.
    localparam int X1_FIRST_T = (pair_base(9) + 1) / M + RETURN;
    localparam int X2_FIRST_T = (pair_base(12) + 1) / M + RETURN;

    function automatic logic first_cross_load(input int k);
        return at((pair_base(9 + k) + 1) / M + RETURN);
    endfunction

    function automatic logic second_cross_load(input int k);
        return at((pair_base(12 + k) + 1) / M + RETURN);
    endfunction

    logic [34:0] cross_value [3];
    logic [33:0] cross_plus  [3];
    logic [33:0] cross_minus [3];
    logic [34:0] difference  [3];
    logic [34:0] magnitude_new;
    logic [34:0] magnitude_or;

    always_comb begin
        magnitude_new = '0;
        for (int k = 0; k < 3; k++) begin
            cross_plus[k]  = first_cross_load(k) ? pair_first[9 + k] : pair_first[12 + k];
            cross_minus[k] = first_cross_load(k) ? pair_second[9 + k] : pair_second[12 + k];
            difference[k]  = 35'($signed(cross_plus[k])) - 35'($signed(cross_minus[k]));
            if (first_cross_load(k) || second_cross_load(k)) begin
                magnitude_new = magnitude_new | (difference[k][34] ? (~difference[k] + 35'd1) : difference[k]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            if (first_cross_load(k) || second_cross_load(k)) begin
                cross_value[k] <= difference[k];
            end
        end
        magnitude_or <= ((at(X1_FIRST_T) || at(X2_FIRST_T)) ? 35'd0 : magnitude_or) | magnitude_new;
    end

    logic [5:0]  bit_length;
    logic [4:0]  shift;
    logic [50:0] normal;
    logic        normal_exact;

    always_comb begin
        bit_length = 6'd0;
        for (int b = 0; b < 35; b++) begin
            if (magnitude_or[b]) begin
                bit_length = 6'(b + 1);
            end
        end
        shift = (bit_length > 6'd16) ? 5'(bit_length - 6'd16) : 5'd0;
        for (int k = 0; k < 3; k++) begin
            normal[17*k +: 17] = 17'($signed(cross_value[k]) >>> shift);
        end
        normal_exact = (shift == 5'd0);
    end

    logic first_ready;
    logic second_ready;

    assign first_ready  = at(N1_T);
    assign second_ready = at(N2_T);

    always_ff @(posedge clk) begin
        if (window_end) begin
            for (int s = N1_STAGE + 1; s <= DOT_STAGE; s++) begin
                normal_first[s] <= (s - 1 == N1_STAGE && first_ready) ? normal : normal_first[s-1];
            end
            for (int s = N1_STAGE + 1; s <= E1_STAGE; s++) begin
                exact_first[s] <= (s - 1 == N1_STAGE && first_ready) ? normal_exact : exact_first[s-1];
            end
            for (int s = N2_STAGE + 1; s <= DOT_STAGE; s++) begin
                normal_second[s] <= (s - 1 == N2_STAGE && second_ready) ? normal : normal_second[s-1];
            end
            for (int s = N2_STAGE + 1; s <= E2_STAGE; s++) begin
                exact_second[s] <= (s - 1 == N2_STAGE && second_ready) ? normal_exact : exact_second[s-1];
            end
        end
        if (first_ready) begin
            normal_first[N1_STAGE] <= normal;
            exact_first[N1_STAGE]  <= normal_exact;
        end
        if (second_ready) begin
            normal_second[N2_STAGE] <= normal;
            exact_second[N2_STAGE]  <= normal_exact;
        end
    end

    // ------------------------------------------------------------------
    // Sides decision
    // ------------------------------------------------------------------

    logic [2:0]  link_positive;
    logic [2:0]  link_negative;
    logic [2:0]  env_positive;
    logic [2:0]  env_negative;
    logic        side_miss;
    logic        side_zero;
    logic        side_flat;
    logic [2:0]  second_positive;
    logic [11:0] outer;
    logic [11:0] inner;
    logic [1:0]  first_pick [3];
    logic [1:0]  second_pick [3];
    logic [1:0]  order_env [3];
    logic [1:0]  order_link [3];

    function automatic logic [11:0] outer_order(input logic [2:0] positive);
        case (positive)
            3'b110:  return {2'd2, 2'd0, 2'd1, 2'd0, 2'd2, 2'd1};
            3'b101:  return {2'd1, 2'd2, 2'd0, 2'd0, 2'd2, 2'd1};
            3'b100:  return {2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2};
            3'b001:  return {2'd2, 2'd0, 2'd1, 2'd0, 2'd1, 2'd2};
            3'b010:  return {2'd1, 2'd2, 2'd0, 2'd0, 2'd1, 2'd2};
            default: return {2'd0, 2'd1, 2'd2, 2'd0, 2'd2, 2'd1};
        endcase
    endfunction

    function automatic logic [11:0] inner_order(input logic [2:0] positive);
        case (positive)
            3'b110:  return {2'd0, 2'd2, 2'd1, 2'd2, 2'd0, 2'd1};
            3'b101:  return {2'd0, 2'd2, 2'd1, 2'd1, 2'd2, 2'd0};
            3'b100:  return {2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2};
            3'b001:  return {2'd0, 2'd1, 2'd2, 2'd2, 2'd0, 2'd1};
            3'b010:  return {2'd0, 2'd1, 2'd2, 2'd1, 2'd2, 2'd0};
            default: return {2'd0, 2'd2, 2'd1, 2'd0, 2'd1, 2'd2};
        endcase
    endfunction

    always_comb begin
        for (int v = 0; v < 3; v++) begin
            link_positive[2 - v] = side_positive[v];
            link_negative[2 - v] = side_negative[v];
            env_positive[2 - v]  = side_positive[3 + v];
            env_negative[2 - v]  = side_negative[3 + v];
        end
    end

    assign side_miss = (link_positive == 3'b111) || (link_negative == 3'b111)
                       || (env_positive == 3'b111) || (env_negative == 3'b111);
    assign side_zero = ((env_positive | env_negative) != 3'b111) || ((link_positive | link_negative) != 3'b111);
    assign side_flat = (env_positive | env_negative | link_positive | link_negative) == 3'b000;

    always_comb begin
        outer = outer_order(env_positive);
        for (int k = 0; k < 3; k++) begin
            first_pick[k]  = outer[11 - 2*k -: 2];
            second_pick[k] = outer[5 - 2*k -: 2];
        end
        for (int k = 0; k < 3; k++) begin
            second_positive[2 - k] = link_positive[2 - second_pick[k]];
        end
        inner = inner_order(second_positive);
        for (int k = 0; k < 3; k++) begin
            order_env[k]  = first_pick[inner[11 - 2*k -: 2]];
            order_link[k] = second_pick[inner[5 - 2*k -: 2]];
        end
    end

    logic [1:0] canonical_env [3];
    logic [1:0] canonical_link [3];
    logic       general_seen;

    always_ff @(posedge clk) begin
        if (sides_event) begin
            canonical_env  <= order_env;
            canonical_link <= order_link;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            general_seen <= 1'b0;
        end else begin
            general_seen <= sides_general;
        end
    end

    assign permute = general_seen && at(PERMUTE_T);

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            canonical[k]     = vertex[PERMUTE_STAGE][3'(canonical_env[k])];
            canonical[3 + k] = vertex[PERMUTE_STAGE][3'd3 + 3'(canonical_link[k])];
        end
    end

    logic  sides_valid;
    mode_t sides_mode;

    assign sides_valid   = at(SIDES_T) && stage_valid[SIDES_STAGE] && !flush;
    assign sides_mode    = stage_mode[SIDES_STAGE];
    assign sides_event   = at(SIDES_T);
    assign sides_general = sides_valid && (sides_mode == MODE_SIDES) && !side_miss && !side_zero;
    assign replay_push   = sides_valid && (sides_mode == MODE_SIDES) && side_flat;
    assign replay_pair   = stage_pair[SIDES_STAGE];

    // Coplanar branch, o1 kept from the first window and o2 from the second
    logic [8:0] first_positive;
    logic [8:0] first_negative;
    logic       coplanar_hit;

    always_ff @(posedge clk) begin
        if (sides_valid && sides_mode == MODE_COPLANAR_P) begin
            first_positive <= orient_positive;
            first_negative <= orient_negative;
        end
    end

    always_comb begin
        coplanar_hit = 1'b0;
        for (int i = 0; i < 3; i++) begin
            if (!(first_negative[i] || first_negative[3+i] || first_negative[6+i])) begin
                coplanar_hit = 1'b1;
            end
            if (!(first_positive[i] || first_positive[3+i] || first_positive[6+i])) begin
                coplanar_hit = 1'b1;
            end
            if (!(orient_negative[i] || orient_negative[3+i] || orient_negative[6+i])) begin
                coplanar_hit = 1'b1;
            end
            if (!(orient_positive[i] || orient_positive[3+i] || orient_positive[6+i])) begin
                coplanar_hit = 1'b1;
            end
        end
        for (int j = 0; j < 3; j++) begin
            for (int m = 0; m < 3; m++) begin
                if (!((first_positive[3*j+m] && first_positive[3*j+(m+1)%3])
                      || (first_negative[3*j+m] && first_negative[3*j+(m+1)%3]))
                    && !((orient_positive[3*m+j] && orient_positive[3*m+(j+1)%3])
                      || (orient_negative[3*m+j] && orient_negative[3*m+(j+1)%3]))) begin
                    coplanar_hit = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Finish
    // ------------------------------------------------------------------

    // Sides and dots decide at different cycles of the window, so at most
    // one pair finishes in a cycle.
    logic finish;
    logic finish_hit;
    logic dot_valid;
    logic dot_hit;

    assign dot_valid = at(DOT_T) && stage_valid[FINAL_STAGE] && stage_live[FINAL_STAGE] && !flush;
    assign dot_hit   = !dot_positive[0] && !dot_positive[1];

    always_comb begin
        finish     = 1'b0;
        finish_hit = 1'b0;
        if (dot_valid) begin
            finish     = 1'b1;
            finish_hit = dot_hit;
        end else if (sides_valid) begin
            case (sides_mode)
                MODE_SIDES: begin
                    finish     = side_miss || (side_zero && !side_flat);
                    finish_hit = !side_miss && side_zero && !side_flat;
                end
                MODE_COPLANAR_Q: begin
                    finish     = 1'b1;
                    finish_hit = coplanar_hit;
                end
                default: begin
                    finish = 1'b0;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hit_valid <= 1'b0;
            tri_done  <= 1'b0;
        end else begin
            hit_valid <= finish_hit;
            tri_done  <= finish;
        end
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            {hit_env_tri, hit_link_tri} <= dot_valid ? stage_pair[FINAL_STAGE] : stage_pair[SIDES_STAGE];
        end
    end

    // ------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------

    logic stages_empty;

    always_comb begin
        stages_empty = 1'b1;
        for (int s = 0; s <= FINAL_STAGE; s++) begin
            if (stage_valid[s]) begin
                stages_empty = 1'b0;
            end
        end
    end

    assign tester_idle = stages_empty && (pending_count == 2'd0) && (replay_count == 2'd0)
                         && !load_busy && !fetch_busy;

endmodule
