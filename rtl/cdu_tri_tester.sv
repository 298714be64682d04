// ==================================================================
// cdu_tri_tester.sv  Triangle-pair tester on the multiplier pool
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

    localparam int M          = MULTIPLIERS;
    localparam int PRODUCTS   = 18;
    localparam int MAX_CHUNKS = (PRODUCTS + M - 1) / M;
    localparam logic signed [35:0] THRESHOLD = 36'sd196608;

    typedef enum logic [1:0] {
        SLOT_EMPTY,
        SLOT_WAIT,
        SLOT_FULL,
        SLOT_DISCARD
    } slot_t;

    typedef enum logic [1:0] {
        IDLE,
        ISSUE,
        BUSY
    } state_t;

    typedef enum logic [2:0] {
        SIDES,
        CROSS,
        DOT,
        COPLANAR_P,
        COPLANAR_Q
    } phase_t;

    function automatic int phase_products(input phase_t p);
        case (p)
            CROSS:   return 12;
            DOT:     return 6;
            default: return 18;
        endcase
    endfunction

    function automatic logic [3:0] phase_last_chunk(input phase_t p);
        return 4'((phase_products(p) + M - 1) / M - 1);
    endfunction

    slot_t  slot;
    state_t state;
    logic   finish;
    logic   finish_hit;
    logic   promote;

    // ------------------------------------------------------------------
    // Queued pair and its fetch
    // ------------------------------------------------------------------

    logic         accept;
    logic         fetch;
    logic         arrive;
    logic         queue_valid;
    logic [9:0]   queue_env_tri;
    logic [4:0]   queue_link_tri;
    logic         queue_half;
    logic         link_capture;
    logic         link_ready;
    logic [9:0]   slot_env_tri;
    logic [4:0]   slot_link_tri;
    logic [195:0] slot_env;
    logic [195:0] slot_link;

    assign tester_idle = (state == IDLE) && (slot == SLOT_EMPTY) && !queue_valid;
    assign tq_ready    = !queue_valid && !flush;
    assign accept      = tq_valid && tq_ready;
    assign tf_valid    = queue_valid && (slot == SLOT_EMPTY);
    assign tf_entry    = queue_env_tri;
    assign fetch       = tf_valid && tf_ready;
    assign arrive      = (slot == SLOT_WAIT) && tf_rsp_valid;

    always_ff @(posedge clk) begin
        if (accept) begin
            queue_env_tri  <= tq_env_tri;
            queue_link_tri <= tq_link_tri;
            queue_half     <= walk_half;
        end
        if (fetch) begin
            slot_env_tri  <= queue_env_tri;
            slot_link_tri <= queue_link_tri;
            ptri_rd_row   <= {queue_half, queue_link_tri};
        end
        if (arrive) begin
            slot_env <= tf_rsp_data[195:0];
        end
        if (link_capture) begin
            slot_link <= ptri_rd_data[195:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_valid  <= 1'b0;
            slot         <= SLOT_EMPTY;
            ptri_rd_en   <= 1'b0;
            link_capture <= 1'b0;
            link_ready   <= 1'b0;
        end else begin
            ptri_rd_en   <= fetch && !flush;
            link_capture <= ptri_rd_en;

            if (flush || fetch) begin
                queue_valid <= 1'b0;
            end else if (accept) begin
                queue_valid <= 1'b1;
            end

            if (fetch) begin
                link_ready <= 1'b0;
            end else if (link_capture) begin
                link_ready <= 1'b1;
            end

            // A fetch in flight at a flush still returns, so its slot waits for it
            if (flush) begin
                if ((slot == SLOT_WAIT || slot == SLOT_DISCARD) && !tf_rsp_valid) begin
                    slot <= SLOT_DISCARD;
                end else begin
                    slot <= SLOT_EMPTY;
                end
            end else begin
                case (slot)
                    SLOT_EMPTY: begin
                        if (fetch) begin
                            slot <= SLOT_WAIT;
                        end
                    end

                    SLOT_WAIT: begin
                        if (promote) begin
                            slot <= SLOT_EMPTY;
                        end else if (tf_rsp_valid) begin
                            slot <= SLOT_FULL;
                        end
                    end

                    SLOT_FULL: begin
                        if (promote) begin
                            slot <= SLOT_EMPTY;
                        end
                    end

                    SLOT_DISCARD: begin
                        if (tf_rsp_valid) begin
                            slot <= SLOT_EMPTY;
                        end
                    end

                    default: begin
                        slot <= SLOT_EMPTY;
                    end
                endcase
            end
        end
    end

    // A returning triangle goes straight to the test when the tester is free
    assign promote = ((slot == SLOT_FULL) || arrive) && link_ready && !flush && (state == IDLE || finish);

    // ------------------------------------------------------------------
    // Pair under test
    // ------------------------------------------------------------------

    logic [9:0]   pair_env_tri;
    logic [4:0]   pair_link_tri;
    logic [195:0] promote_env;
    logic [47:0]  env_vertex [3];
    logic [47:0]  link_vertex [3];
    logic [50:0]  env_normal;
    logic [50:0]  link_normal;
    logic         env_exact;
    logic         link_exact;

    assign promote_env = (slot == SLOT_FULL) ? slot_env : tf_rsp_data[195:0];

    always_ff @(posedge clk) begin
        if (promote) begin
            pair_env_tri  <= slot_env_tri;
            pair_link_tri <= slot_link_tri;
            for (int v = 0; v < 3; v++) begin
                env_vertex[v]  <= promote_env[48*v +: 48];
                link_vertex[v] <= slot_link[48*v +: 48];
            end
            env_normal  <= promote_env[194:144];
            env_exact   <= promote_env[195];
            link_normal <= slot_link[194:144];
            link_exact  <= slot_link[195];
        end
    end

    // Coplanar projection drops the axis of the largest environment normal
    logic [1:0]  drop_axis;
    logic [16:0] normal_magnitude [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            normal_magnitude[k] = env_normal[17*k + 16] ? (~env_normal[17*k +: 17] + 17'd1) : env_normal[17*k +: 17];
        end
    end

    always_ff @(posedge clk) begin
        if (normal_magnitude[0] >= normal_magnitude[1] && normal_magnitude[0] >= normal_magnitude[2]) begin
            drop_axis <= 2'd0;
        end else if (normal_magnitude[1] >= normal_magnitude[2]) begin
            drop_axis <= 2'd1;
        end else begin
            drop_axis <= 2'd2;
        end
    end

    // ------------------------------------------------------------------
    // Canonical order
    // ------------------------------------------------------------------

    logic [1:0]  order_env [3];
    logic [1:0]  order_link [3];
    logic [50:0] cross_normal [2];
    logic        cross_exact [2];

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

    // ------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------

    function automatic logic [16:0] coordinate(input logic [47:0] vertex, input logic [1:0] axis);
        return 17'($signed(vertex[16*axis +: 16]));
    endfunction

    function automatic logic [1:0] axis_u(input logic [1:0] dropped);
        return (dropped == 2'd0) ? 2'd1 : 2'd0;
    endfunction

    function automatic logic [1:0] axis_v(input logic [1:0] dropped);
        return (dropped == 2'd2) ? 2'd1 : 2'd2;
    endfunction

    // Each product is (a_plus - a_minus) * (b_plus - b_minus)
    typedef struct packed {
        logic [16:0] a_plus;
        logic [16:0] a_minus;
        logic [16:0] b_plus;
        logic [16:0] b_minus;
    } terms_t;

    localparam int CROSS_U [6] = '{1, 2, 2, 0, 0, 1};
    localparam int CROSS_W [6] = '{2, 1, 0, 2, 1, 0};

    function automatic terms_t product_terms(input phase_t p, input int g);
        terms_t t;
        logic [47:0] first [3];
        logic [47:0] second [3];
        logic [47:0] edge_from;
        logic [47:0] edge_to;
        logic [47:0] point;
        logic [1:0]  u;
        logic [1:0]  v;
        int          c;
        t = '0;
        u = axis_u(drop_axis);
        v = axis_v(drop_axis);
        c = (p == COPLANAR_Q) ? g + 18 : g;
        case (p)
            SIDES: begin
                if (g < 9) begin
                    t.a_plus  = coordinate(link_vertex[g / 3], 2'(g % 3));
                    t.a_minus = coordinate(env_vertex[0], 2'(g % 3));
                    t.b_plus  = env_normal[17*(g % 3) +: 17];
                end else begin
                    t.a_plus  = coordinate(env_vertex[(g - 9) / 3], 2'(g % 3));
                    t.a_minus = coordinate(link_vertex[0], 2'(g % 3));
                    t.b_plus  = link_normal[17*(g % 3) +: 17];
                end
            end
            CROSS: begin
                t.a_plus  = coordinate(link_vertex[order_link[0]], 2'(CROSS_U[g % 6]));
                t.a_minus = coordinate(env_vertex[order_env[(g < 6) ? 1 : 0]], 2'(CROSS_U[g % 6]));
                if (g < 6) begin
                    t.b_plus  = coordinate(env_vertex[order_env[0]], 2'(CROSS_W[g % 6]));
                    t.b_minus = coordinate(env_vertex[order_env[1]], 2'(CROSS_W[g % 6]));
                end else begin
                    t.b_plus  = coordinate(env_vertex[order_env[2]], 2'(CROSS_W[g % 6]));
                    t.b_minus = coordinate(env_vertex[order_env[0]], 2'(CROSS_W[g % 6]));
                end
            end
            DOT: begin
                if (g < 3) begin
                    t.a_plus  = coordinate(link_vertex[order_link[1]], 2'(g % 3));
                    t.a_minus = coordinate(env_vertex[order_env[1]], 2'(g % 3));
                end else begin
                    t.a_plus  = coordinate(link_vertex[order_link[2]], 2'(g % 3));
                    t.a_minus = coordinate(env_vertex[order_env[0]], 2'(g % 3));
                end
                t.b_plus = cross_normal[g / 3][17*(g % 3) +: 17];
            end
            default: begin
                for (int k = 0; k < 3; k++) begin
                    first[k]  = (c < 18) ? env_vertex[k] : link_vertex[k];
                    second[k] = (c < 18) ? link_vertex[k] : env_vertex[k];
                end
                edge_from = first[((c / 2) % 9) / 3];
                edge_to   = first[(((c / 2) % 9) / 3 + 1) % 3];
                point     = second[(c / 2) % 3];
                if (c % 2 == 0) begin
                    t.a_plus  = coordinate(edge_to, u);
                    t.a_minus = coordinate(edge_from, u);
                    t.b_plus  = coordinate(point, v);
                    t.b_minus = coordinate(edge_from, v);
                end else begin
                    t.a_plus  = coordinate(edge_to, v);
                    t.a_minus = coordinate(edge_from, v);
                    t.b_plus  = coordinate(point, u);
                    t.b_minus = coordinate(edge_from, u);
                end
            end
        endcase
        return t;
    endfunction

    phase_t     issue_phase;
    logic [3:0] issue_chunk;
    logic       issue_last;
    terms_t     terms [M];

    assign issue_last = (issue_chunk == phase_last_chunk(issue_phase));

    always_comb begin
        for (int i = 0; i < M; i++) begin
            terms[i] = '0;
            for (int c = 0; c < MAX_CHUNKS; c++) begin
                if (issue_chunk == 4'(c) && c * M + i < phase_products(issue_phase)) begin
                    terms[i] = product_terms(issue_phase, c * M + i);
                end
            end
        end
    end

    // The operand select and the differences take one cycle each, to keep
    // the chunk decode out of the subtractor's carry path.
    terms_t terms_q [M];

    always_ff @(posedge clk) begin
        for (int i = 0; i < M; i++) begin
            terms_q[i] <= terms[i];
            pool_t_a[17*i +: 17] <= terms_q[i].a_plus - terms_q[i].a_minus;
            pool_t_b[17*i +: 17] <= terms_q[i].b_plus - terms_q[i].b_minus;
        end
    end

    // ------------------------------------------------------------------
    // Request tags
    // ------------------------------------------------------------------

    // Each chunk carries its phase and index through the pool, so that
    // issue can run ahead of the returns.
    typedef struct packed {
        phase_t     phase;
        logic [3:0] chunk;
        logic       last;
    } tag_t;

    tag_t issue_tag;
    tag_t tag_stage [4];
    logic select_valid;
    logic tag_valid [2];
    logic return_valid;

    assign issue_tag = '{phase: issue_phase, chunk: issue_chunk, last: issue_last};

    always_ff @(posedge clk) begin
        tag_stage[0] <= issue_tag;
        tag_stage[1] <= tag_stage[0];
        tag_stage[2] <= tag_stage[1];
        tag_stage[3] <= tag_stage[2];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            pool_t_req   <= 1'b0;
            tag_valid[0] <= 1'b0;
            tag_valid[1] <= 1'b0;
        end else begin
            select_valid <= (state == ISSUE) && !flush;
            pool_t_req   <= select_valid && !flush;
            tag_valid[0] <= pool_t_req && !flush;
            tag_valid[1] <= tag_valid[0] && !flush;
        end
    end

    assign return_valid = pool_t_valid && tag_valid[1];

    // ------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------

    // The chunk that is returning is read from the pool output, so the
    // product registers hold the whole phase one cycle after its last return.
    logic [33:0] product [PRODUCTS];
    logic [33:0] product_now [PRODUCTS];
    logic        complete;
    phase_t      complete_phase;

    always_comb begin
        for (int g = 0; g < PRODUCTS; g++) begin
            if (return_valid && tag_stage[3].chunk == 4'(g / M)) begin
                product_now[g] = pool_p[34*(g % M) +: 34];
            end else begin
                product_now[g] = product[g];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < PRODUCTS; g++) begin
            product[g] <= product_now[g];
        end
    end

    assign complete       = return_valid && tag_stage[3].last && !flush;
    assign complete_phase = tag_stage[3].phase;

    // Sums and rounding start from the product registers, a cycle after
    // the last return, to keep the pool output off the adders.
    logic   collect;
    phase_t collect_phase;
    logic   decide_valid;
    phase_t decide_phase;

    always_ff @(posedge clk) begin
        collect_phase <= complete_phase;
        decide_phase  <= collect_phase;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            collect      <= 1'b0;
            decide_valid <= 1'b0;
        end else begin
            collect      <= complete;
            decide_valid <= collect && !flush && (collect_phase == SIDES || collect_phase == DOT || collect_phase == COPLANAR_Q);
        end
    end

    // Dot sums and orientation signs
    logic signed [35:0] dot_sum [6];
    logic               orient_positive [18];
    logic               orient_negative [18];

    always_ff @(posedge clk) begin
        if (collect) begin
            for (int v = 0; v < 6; v++) begin
                dot_sum[v] <= 36'($signed(product[3*v])) + 36'($signed(product[3*v+1])) + 36'($signed(product[3*v+2]));
            end
        end
        if (collect && (collect_phase == COPLANAR_P || collect_phase == COPLANAR_Q)) begin
            for (int r = 0; r < 9; r++) begin
                orient_positive[(collect_phase == COPLANAR_Q) ? 9 + r : r] <= $signed(product[2*r]) > $signed(product[2*r+1]);
                orient_negative[(collect_phase == COPLANAR_Q) ? 9 + r : r] <= $signed(product[2*r]) < $signed(product[2*r+1]);
            end
        end
    end

    // Sign tests
    logic sign_positive [6];
    logic sign_negative [6];
    logic sum_exact [6];

    always_comb begin
        for (int v = 0; v < 6; v++) begin
            if (decide_phase == DOT) begin
                sum_exact[v] = (v == 0) ? cross_exact[0] : cross_exact[1];
            end else begin
                sum_exact[v] = (v < 3) ? env_exact : link_exact;
            end
        end
    end

    always_comb begin
        for (int v = 0; v < 6; v++) begin
            if (sum_exact[v]) begin
                sign_positive[v] = dot_sum[v] > 36'sd0;
                sign_negative[v] = dot_sum[v] < 36'sd0;
            end else begin
                sign_positive[v] = dot_sum[v] >= THRESHOLD;
                sign_negative[v] = dot_sum[v] <= -THRESHOLD;
            end
        end
    end

    // ------------------------------------------------------------------
    // Coplanar decision
    // ------------------------------------------------------------------

    // o1[j][i] is orientation 3j+i, o2[j][i] is 9+3j+i
    logic coplanar_hit;

    always_comb begin
        coplanar_hit = 1'b0;
        for (int i = 0; i < 3; i++) begin
            if (!(orient_negative[i] || orient_negative[3+i] || orient_negative[6+i])) begin
                coplanar_hit = 1'b1;
            end
            if (!(orient_positive[i] || orient_positive[3+i] || orient_positive[6+i])) begin
                coplanar_hit = 1'b1;
            end
            if (!(orient_negative[9+i] || orient_negative[12+i] || orient_negative[15+i])) begin
                coplanar_hit = 1'b1;
            end
            if (!(orient_positive[9+i] || orient_positive[12+i] || orient_positive[15+i])) begin
                coplanar_hit = 1'b1;
            end
        end
        for (int j = 0; j < 3; j++) begin
            for (int m = 0; m < 3; m++) begin
                if (!((orient_positive[3*j+m] && orient_positive[3*j+(m+1)%3])
                      || (orient_negative[3*j+m] && orient_negative[3*j+(m+1)%3]))
                    && !((orient_positive[9+3*m+j] && orient_positive[9+3*m+(j+1)%3])
                      || (orient_negative[9+3*m+j] && orient_negative[9+3*m+(j+1)%3]))) begin
                    coplanar_hit = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Side decisions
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

    assign link_positive = {sign_positive[0], sign_positive[1], sign_positive[2]};
    assign link_negative = {sign_negative[0], sign_negative[1], sign_negative[2]};
    assign env_positive  = {sign_positive[3], sign_positive[4], sign_positive[5]};
    assign env_negative  = {sign_negative[3], sign_negative[4], sign_negative[5]};
    assign side_miss     = (link_positive == 3'b111) || (link_negative == 3'b111)
                           || (env_positive == 3'b111) || (env_negative == 3'b111);
    assign side_zero     = ((env_positive | env_negative) != 3'b111) || ((link_positive | link_negative) != 3'b111);
    assign side_flat     = (env_positive | env_negative | link_positive | link_negative) == 3'b000;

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
    end

    always_comb begin
        finish     = 1'b0;
        finish_hit = 1'b0;
        if (state == BUSY && decide_valid && !flush) begin
            case (decide_phase)
                SIDES: begin
                    if (side_miss) begin
                        finish = 1'b1;
                    end else if (side_zero && !side_flat) begin
                        finish     = 1'b1;
                        finish_hit = 1'b1;
                    end
                end

                DOT: begin
                    finish     = 1'b1;
                    finish_hit = !sign_positive[0] && !sign_positive[1];
                end

                COPLANAR_Q: begin
                    finish     = 1'b1;
                    finish_hit = coplanar_hit;
                end

                default: begin
                    finish = 1'b0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Rounding of the two cross products
    // ------------------------------------------------------------------

    logic         round_valid;
    logic         round_second;
    logic [203:0] round_products;
    logic [2:0]   second_stage;
    logic         normal_valid;
    logic [50:0]  normal;
    logic         normal_exact;

    assign round_valid = (collect && collect_phase == CROSS) || round_second;

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            round_products[34*k +: 34] = round_second ? product[6 + k] : product[k];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            round_second <= 1'b0;
            second_stage <= 3'd0;
        end else begin
            round_second <= collect && !flush && collect_phase == CROSS;
            second_stage <= {second_stage[1:0], round_second};
        end
    end

    cdu_tri_round u_round (
        .clk            (clk),
        .rst_n          (rst_n),
        .round_valid    (round_valid),
        .round_products (round_products),
        .normal_valid   (normal_valid),
        .normal         (normal),
        .normal_exact   (normal_exact)
    );

    always_ff @(posedge clk) begin
        if (normal_valid) begin
            cross_normal[second_stage[2]] <= normal;
            cross_exact[second_stage[2]]  <= normal_exact;
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (finish) begin
            hit_env_tri  <= pair_env_tri;
            hit_link_tri <= pair_link_tri;
        end
        if (state == BUSY && decide_valid && decide_phase == SIDES) begin
            for (int k = 0; k < 3; k++) begin
                order_env[k]  <= first_pick[inner[11 - 2*k -: 2]];
                order_link[k] <= second_pick[inner[5 - 2*k -: 2]];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= IDLE;
            issue_phase <= SIDES;
            issue_chunk <= 4'd0;
            hit_valid   <= 1'b0;
            tri_done    <= 1'b0;
        end else begin
            hit_valid <= finish_hit;
            tri_done  <= finish;

            if (flush) begin
                state <= IDLE;
            end else if (promote) begin
                state       <= ISSUE;
                issue_phase <= SIDES;
                issue_chunk <= 4'd0;
            end else begin
                case (state)
                    ISSUE: begin
                        issue_chunk <= issue_chunk + 4'd1;
                        if (issue_last) begin
                            issue_chunk <= 4'd0;
                            if (issue_phase == COPLANAR_P) begin
                                issue_phase <= COPLANAR_Q;
                            end else begin
                                state <= BUSY;
                            end
                        end
                    end

                    BUSY: begin
                        if (finish) begin
                            state <= IDLE;
                        end else if (decide_valid && decide_phase == SIDES) begin
                            state       <= ISSUE;
                            issue_phase <= side_flat ? COPLANAR_P : CROSS;
                        end else if (normal_valid && second_stage[2]) begin
                            state       <= ISSUE;
                            issue_phase <= DOT;
                        end
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
