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
    input  logic [255:0]              tf_rsp_data,

    input  logic                      walk_half,
    output logic                      ptri_rd_en,
    output logic [5:0]                ptri_rd_row,
    input  logic [255:0]              ptri_rd_data,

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
    localparam int PRODUCTS   = 36;
    localparam int MAX_CHUNKS = (PRODUCTS + M - 1) / M;
    localparam logic signed [35:0] THRESHOLD = 36'sd196608;

    typedef enum logic [3:0] {
        IDLE,
        FETCH,
        WAIT,
        ISSUE,
        COLLECT,
        SUM,
        DECIDE,
        ROUND,
        DISCARD
    } state_t;

    typedef enum logic [2:0] {
        SIDE_LINK,
        SIDE_ENV,
        CROSS,
        DOT,
        COPLANAR
    } phase_t;

    state_t state;
    phase_t phase;

    function automatic int phase_products(input phase_t p);
        case (p)
            SIDE_LINK: return 9;
            SIDE_ENV:  return 9;
            CROSS:     return 12;
            DOT:       return 6;
            default:   return 36;
        endcase
    endfunction

    function automatic logic [3:0] phase_last_chunk(input phase_t p);
        return 4'((phase_products(p) + M - 1) / M - 1);
    endfunction

    // ------------------------------------------------------------------
    // Pair and fetch
    // ------------------------------------------------------------------

    logic accept;
    logic link_capture;

    assign tester_idle = (state == IDLE);
    assign tq_ready    = (state == IDLE) && !flush;
    assign accept      = tq_valid && tq_ready;
    assign tf_valid    = (state == FETCH);
    assign tf_entry    = hit_env_tri;

    always_ff @(posedge clk) begin
        if (accept) begin
            hit_env_tri  <= tq_env_tri;
            hit_link_tri <= tq_link_tri;
            ptri_rd_row  <= {walk_half, tq_link_tri};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ptri_rd_en   <= 1'b0;
            link_capture <= 1'b0;
        end else begin
            ptri_rd_en   <= accept;
            link_capture <= ptri_rd_en;
        end
    end

    // ------------------------------------------------------------------
    // Triangle registers
    // ------------------------------------------------------------------

    logic [47:0] env_vertex [3];
    logic [47:0] link_vertex [3];
    logic [50:0] env_normal;
    logic [50:0] link_normal;
    logic        env_exact;
    logic        link_exact;

    always_ff @(posedge clk) begin
        if (state == WAIT && tf_rsp_valid) begin
            for (int v = 0; v < 3; v++) begin
                env_vertex[v] <= tf_rsp_data[48*v +: 48];
            end
            env_normal <= tf_rsp_data[194:144];
            env_exact  <= tf_rsp_data[195];
        end
        if (link_capture) begin
            for (int v = 0; v < 3; v++) begin
                link_vertex[v] <= ptri_rd_data[48*v +: 48];
            end
            link_normal <= ptri_rd_data[194:144];
            link_exact  <= ptri_rd_data[195];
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
        if (state == SUM) begin
            if (normal_magnitude[0] >= normal_magnitude[1] && normal_magnitude[0] >= normal_magnitude[2]) begin
                drop_axis <= 2'd0;
            end else if (normal_magnitude[1] >= normal_magnitude[2]) begin
                drop_axis <= 2'd1;
            end else begin
                drop_axis <= 2'd2;
            end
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
        t = '0;
        u = axis_u(drop_axis);
        v = axis_v(drop_axis);
        case (p)
            SIDE_LINK: begin
                t.a_plus  = coordinate(link_vertex[g / 3], 2'(g % 3));
                t.a_minus = coordinate(env_vertex[0], 2'(g % 3));
                t.b_plus  = env_normal[17*(g % 3) +: 17];
            end
            SIDE_ENV: begin
                t.a_plus  = coordinate(env_vertex[g / 3], 2'(g % 3));
                t.a_minus = coordinate(link_vertex[0], 2'(g % 3));
                t.b_plus  = link_normal[17*(g % 3) +: 17];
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
                    first[k]  = (g < 18) ? env_vertex[k] : link_vertex[k];
                    second[k] = (g < 18) ? link_vertex[k] : env_vertex[k];
                end
                edge_from = first[((g / 2) % 9) / 3];
                edge_to   = first[(((g / 2) % 9) / 3 + 1) % 3];
                point     = second[(g / 2) % 3];
                if (g % 2 == 0) begin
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

    logic [3:0] issue_chunk;
    terms_t     terms [M];

    always_comb begin
        for (int i = 0; i < M; i++) begin
            terms[i] = '0;
            for (int c = 0; c < MAX_CHUNKS; c++) begin
                if (issue_chunk == 4'(c) && c * M + i < phase_products(phase)) begin
                    terms[i] = product_terms(phase, c * M + i);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pool_t_req <= 1'b0;
        end else begin
            pool_t_req <= (state == ISSUE);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < M; i++) begin
            pool_t_a[17*i +: 17] <= terms[i].a_plus - terms[i].a_minus;
            pool_t_b[17*i +: 17] <= terms[i].b_plus - terms[i].b_minus;
        end
    end

    // ------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------

    logic [3:0]  return_chunk;
    logic        last_return;
    logic [33:0] product [PRODUCTS];

    assign last_return = pool_t_valid && (return_chunk == phase_last_chunk(phase));

    always_ff @(posedge clk) begin
        for (int g = 0; g < PRODUCTS; g++) begin
            if (pool_t_valid && return_chunk == 4'(g / M)) begin
                product[g] <= pool_p[34*(g % M) +: 34];
            end
        end
    end

    // Dot sums and orientation signs
    logic signed [35:0] dot_sum [3];
    logic               orient_positive [18];
    logic               orient_negative [18];

    always_ff @(posedge clk) begin
        for (int v = 0; v < 3; v++) begin
            dot_sum[v] <= 36'($signed(product[3*v])) + 36'($signed(product[3*v+1])) + 36'($signed(product[3*v+2]));
        end
        for (int r = 0; r < 18; r++) begin
            orient_positive[r] <= $signed(product[2*r]) > $signed(product[2*r+1]);
            orient_negative[r] <= $signed(product[2*r]) < $signed(product[2*r+1]);
        end
    end

    // Sign tests
    logic sign_positive [3];
    logic sign_negative [3];
    logic sum_exact [3];

    always_comb begin
        for (int v = 0; v < 3; v++) begin
            case (phase)
                SIDE_LINK: sum_exact[v] = env_exact;
                SIDE_ENV:  sum_exact[v] = link_exact;
                default:   sum_exact[v] = (v == 0) ? cross_exact[0] : cross_exact[1];
            endcase
        end
    end

    always_comb begin
        for (int v = 0; v < 3; v++) begin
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

    logic [2:0] link_positive;
    logic [2:0] link_negative;
    logic [2:0] side_positive;
    logic [2:0] side_negative;
    logic       side_miss;
    logic       side_zero;
    logic [2:0] second_positive;
    logic [11:0] outer;
    logic [11:0] inner;
    logic [1:0] first_pick [3];
    logic [1:0] second_pick [3];

    assign side_positive = {sign_positive[0], sign_positive[1], sign_positive[2]};
    assign side_negative = {sign_negative[0], sign_negative[1], sign_negative[2]};
    assign side_miss     = (side_positive == 3'b111) || (side_negative == 3'b111);
    assign side_zero     = ((side_positive | side_negative) != 3'b111) || ((link_positive | link_negative) != 3'b111);

    always_comb begin
        outer = outer_order(side_positive);
        for (int k = 0; k < 3; k++) begin
            first_pick[k]  = outer[11 - 2*k -: 2];
            second_pick[k] = outer[5 - 2*k -: 2];
        end
        for (int k = 0; k < 3; k++) begin
            second_positive[2 - k] = link_positive[2 - second_pick[k]];
        end
        inner = inner_order(second_positive);
    end

    // ------------------------------------------------------------------
    // Rounding of the two cross products
    // ------------------------------------------------------------------

    logic         round_valid;
    logic [203:0] round_products;
    logic         normal_valid;
    logic [50:0]  normal;
    logic         normal_exact;
    logic         round_second;
    logic         normal_second;

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            round_products[34*k +: 34] = round_second ? product[6 + k] : product[k];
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
            cross_normal[normal_second] <= normal;
            cross_exact[normal_second]  <= normal_exact;
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            phase         <= SIDE_LINK;
            issue_chunk   <= 4'd0;
            return_chunk  <= 4'd0;
            round_valid   <= 1'b0;
            round_second  <= 1'b0;
            normal_second <= 1'b0;
            hit_valid     <= 1'b0;
            tri_done      <= 1'b0;
        end else begin
            hit_valid   <= 1'b0;
            tri_done    <= 1'b0;
            round_valid <= 1'b0;

            if (pool_t_valid) begin
                return_chunk <= last_return ? 4'd0 : return_chunk + 4'd1;
            end

            if (normal_valid) begin
                normal_second <= !normal_second;
            end

            if (flush && state != IDLE) begin
                state <= ((state == WAIT || state == DISCARD) && !tf_rsp_valid) ? DISCARD : IDLE;
            end else begin
                case (state)
                    IDLE: begin
                        if (accept) begin
                            state <= FETCH;
                        end
                    end

                    FETCH: begin
                        if (tf_ready) begin
                            state <= WAIT;
                        end
                    end

                    WAIT: begin
                        if (tf_rsp_valid) begin
                            state        <= ISSUE;
                            phase        <= SIDE_LINK;
                            issue_chunk  <= 4'd0;
                            return_chunk <= 4'd0;
                        end
                    end

                    ISSUE: begin
                        issue_chunk <= issue_chunk + 4'd1;
                        if (issue_chunk == phase_last_chunk(phase)) begin
                            state <= COLLECT;
                        end
                    end

                    COLLECT: begin
                        if (last_return) begin
                            state <= SUM;
                        end
                    end

                    SUM: begin
                        if (phase == CROSS) begin
                            state         <= ROUND;
                            round_valid   <= 1'b1;
                            round_second  <= 1'b0;
                            normal_second <= 1'b0;
                        end else begin
                            state <= DECIDE;
                        end
                    end

                    ROUND: begin
                        if (!round_second) begin
                            round_valid  <= 1'b1;
                            round_second <= 1'b1;
                        end
                        if (normal_valid && normal_second) begin
                            state       <= ISSUE;
                            phase       <= DOT;
                            issue_chunk <= 4'd0;
                        end
                    end

                    DECIDE: begin
                        issue_chunk <= 4'd0;
                        case (phase)
                            SIDE_LINK: begin
                                link_positive <= side_positive;
                                link_negative <= side_negative;
                                if (side_miss) begin
                                    state    <= IDLE;
                                    tri_done <= 1'b1;
                                end else begin
                                    state <= ISSUE;
                                    phase <= SIDE_ENV;
                                end
                            end

                            SIDE_ENV: begin
                                if (side_miss) begin
                                    state    <= IDLE;
                                    tri_done <= 1'b1;
                                end else if ((side_positive | side_negative | link_positive | link_negative) == 3'b000) begin
                                    state <= ISSUE;
                                    phase <= COPLANAR;
                                end else if (side_zero) begin
                                    state     <= IDLE;
                                    tri_done  <= 1'b1;
                                    hit_valid <= 1'b1;
                                end else begin
                                    state <= ISSUE;
                                    phase <= CROSS;
                                    for (int k = 0; k < 3; k++) begin
                                        order_env[k]  <= first_pick[inner[11 - 2*k -: 2]];
                                        order_link[k] <= second_pick[inner[5 - 2*k -: 2]];
                                    end
                                end
                            end

                            DOT: begin
                                state     <= IDLE;
                                tri_done  <= 1'b1;
                                hit_valid <= !sign_positive[0] && !sign_positive[1];
                            end

                            default: begin
                                state     <= IDLE;
                                tri_done  <= 1'b1;
                                hit_valid <= coplanar_hit;
                            end
                        endcase
                    end

                    DISCARD: begin
                        if (tf_rsp_valid) begin
                            state <= IDLE;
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
