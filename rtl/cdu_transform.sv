// ==================================================================
// cdu_transform.sv  Link transform, planes and refit
// ==================================================================

module cdu_transform #(
    parameter int MULTIPLIERS = 6
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      xf_start,
    input  logic [143:0]              xf_rotation,
    input  logic [47:0]               xf_translation,
    input  logic [2:0]                xf_link,
    input  logic                      xf_half,
    output logic                      xf_busy,
    output logic                      xf_out_of_range,

    output logic                      lib_req_valid,
    output logic [8:0]                lib_req_addr,
    input  logic                      lib_req_credit,
    input  logic [1:0]                lib_rsp_valid,
    input  logic [5:0]                lib_rsp_tag0,
    input  logic [5:0]                lib_rsp_tag1,
    // Library words carry data only in their low 48 bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0]              lib_rsp_data0,
    input  logic [255:0]              lib_rsp_data1,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic                      pool_x_req,
    output logic [17*MULTIPLIERS-1:0] pool_x_a,
    output logic [17*MULTIPLIERS-1:0] pool_x_b,
    input  logic                      pool_x_grant,
    input  logic                      pool_x_valid,
    input  logic [34*MULTIPLIERS-1:0] pool_p,

    output logic                      pnode_wr_en,
    output logic [5:0]                pnode_wr_row,
    output logic [255:0]              pnode_wr_data,
    input  logic                      pnode_wr_grant,
    output logic                      ptri_wr_en,
    output logic [5:0]                ptri_wr_row,
    output logic [255:0]              ptri_wr_data,
    input  logic                      ptri_wr_grant
);

    localparam int M            = MULTIPLIERS;
    localparam int POSE_CHUNKS  = (9 + M - 1) / M;
    localparam int PLANE_CHUNKS = (6 + M - 1) / M;
    localparam int VERTICES     = 24;
    localparam int TRIANGLES    = 32;

    typedef enum logic [2:0] {
        IDLE,
        POSE,
        SELECT,
        PLANE,
        HOLD,
        DRAIN
    } state_t;

    typedef enum logic [1:0] {
        WRITE_IDLE,
        WRITE_TRIANGLE,
        WRITE_REFIT,
        WRITE_NODE
    } write_state_t;

    state_t       state;
    write_state_t write_state;
    logic   start;

    // A start while busy is ignored
    assign start = xf_start && !xf_busy;

    // ------------------------------------------------------------------
    // Library fetch
    // ------------------------------------------------------------------

    // Offsets 0..23 hold the vertices and 32..63 the triangles
    logic       fetching;
    logic [5:0] fetch_offset;
    logic [2:0] credits;
    logic       fetch_issue;

    assign fetch_issue = fetching && (credits != 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetching      <= 1'b0;
            fetch_offset  <= 6'd0;
            credits       <= 3'd4;
            lib_req_valid <= 1'b0;
        end else begin
            lib_req_valid <= fetch_issue;
            credits       <= credits - 3'(fetch_issue) + 3'(lib_req_credit);
            if (start) begin
                fetching     <= 1'b1;
                fetch_offset <= 6'd0;
            end else if (fetch_issue) begin
                fetch_offset <= (fetch_offset == 6'd23) ? 6'd32 : fetch_offset + 6'd1;
                if (fetch_offset == 6'd63) begin
                    fetching <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_issue) begin
            lib_req_addr <= {xf_link, fetch_offset};
        end
    end

    // ------------------------------------------------------------------
    // Vertex and triangle stores
    // ------------------------------------------------------------------

    logic [47:0]         vertex [VERTICES];
    logic [VERTICES-1:0] vertex_ready;
    logic [14:0]         triangle_index [TRIANGLES];
    logic [5:0]          triangles_received;
    logic                posed_write;
    logic [4:0]          posed_index;
    logic [47:0]         posed_vertex;

    logic [1:0]  return_valid;
    logic [5:0]  return_tag [2];
    logic [47:0] return_vertex [2];
    logic [14:0] return_triangle [2];

    assign return_valid       = lib_rsp_valid;
    assign return_tag[0]      = lib_rsp_tag0;
    assign return_tag[1]      = lib_rsp_tag1;
    assign return_vertex[0]   = lib_rsp_data0[47:0];
    assign return_vertex[1]   = lib_rsp_data1[47:0];
    assign return_triangle[0] = lib_rsp_data0[14:0];
    assign return_triangle[1] = lib_rsp_data1[14:0];

    always_ff @(posedge clk) begin
        for (int e = 0; e < VERTICES; e++) begin
            for (int b = 0; b < 2; b++) begin
                if (return_valid[b] && return_tag[b] == 6'(e)) begin
                    vertex[e] <= return_vertex[b];
                end
            end
            if (posed_write && posed_index == 5'(e)) begin
                vertex[e] <= posed_vertex;
            end
        end
        for (int j = 0; j < TRIANGLES; j++) begin
            for (int b = 0; b < 2; b++) begin
                if (return_valid[b] && return_tag[b] == 6'(32 + j)) begin
                    triangle_index[j] <= return_triangle[b];
                end
            end
        end
    end

    logic [1:0] triangle_returns;

    always_comb begin
        triangle_returns = 2'd0;
        for (int b = 0; b < 2; b++) begin
            if (return_valid[b] && return_tag[b][5]) begin
                triangle_returns = triangle_returns + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vertex_ready       <= '0;
            triangles_received <= 6'd0;
        end else if (start) begin
            vertex_ready       <= '0;
            triangles_received <= 6'd0;
        end else begin
            for (int e = 0; e < VERTICES; e++) begin
                for (int b = 0; b < 2; b++) begin
                    if (return_valid[b] && return_tag[b] == 6'(e)) begin
                        vertex_ready[e] <= 1'b1;
                    end
                end
            end
            triangles_received <= triangles_received + 6'(triangle_returns);
        end
    end

    // ------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------

    localparam int CROSS_U [6] = '{1, 2, 2, 0, 0, 1};
    localparam int CROSS_W [6] = '{2, 1, 0, 2, 1, 0};

    logic [4:0]  issue_vertex;
    logic [1:0]  issue_chunk;
    logic        issue_pose;
    logic        issue_plane;
    logic        operand_free;
    logic [47:0] current_vertex;
    logic [47:0] corner [3];
    logic [16:0] next_a [M];
    logic [16:0] next_b [M];

    function automatic logic [16:0] coordinate(input logic [47:0] value, input int axis);
        return 17'($signed(value[16*axis +: 16]));
    endfunction

    assign operand_free   = !pool_x_req || pool_x_grant;
    assign current_vertex = vertex[issue_vertex];
    assign issue_pose     = (state == POSE) && (issue_vertex != 5'(VERTICES)) && vertex_ready[issue_vertex] && operand_free;

    always_comb begin
        for (int i = 0; i < M; i++) begin
            next_a[i] = 17'd0;
            next_b[i] = 17'd0;
            if (state == POSE) begin
                for (int c = 0; c < POSE_CHUNKS; c++) begin
                    if (issue_chunk == 2'(c) && c * M + i < 9) begin
                        next_a[i] = 17'($signed(xf_rotation[16*(c * M + i) +: 16]));
                        next_b[i] = coordinate(current_vertex, (c * M + i) % 3);
                    end
                end
            end else begin
                for (int c = 0; c < PLANE_CHUNKS; c++) begin
                    if (issue_chunk == 2'(c) && c * M + i < 6) begin
                        next_a[i] = coordinate(corner[1], CROSS_U[c * M + i]) - coordinate(corner[0], CROSS_U[c * M + i]);
                        next_b[i] = coordinate(corner[2], CROSS_W[c * M + i]) - coordinate(corner[0], CROSS_W[c * M + i]);
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pool_x_req <= 1'b0;
        end else if (operand_free) begin
            pool_x_req <= issue_pose || issue_plane;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_free) begin
            for (int i = 0; i < M; i++) begin
                pool_x_a[17*i +: 17] <= next_a[i];
                pool_x_b[17*i +: 17] <= next_b[i];
            end
        end
    end

    // ------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------

    logic [1:0]  return_chunk;
    logic [1:0]  last_chunk;
    logic        last_return;
    logic [33:0] product [9];

    assign last_chunk  = (state == POSE) ? 2'(POSE_CHUNKS - 1) : 2'(PLANE_CHUNKS - 1);
    assign last_return = pool_x_valid && (return_chunk == last_chunk);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            return_chunk <= 2'd0;
        end else if (pool_x_valid) begin
            return_chunk <= last_return ? 2'd0 : return_chunk + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 9; g++) begin
            if (pool_x_valid && return_chunk == 2'(g / M)) begin
                product[g] <= pool_p[34*(g % M) +: 34];
            end
        end
    end

    // ------------------------------------------------------------------
    // Posing
    // ------------------------------------------------------------------

    logic               sum_ready;
    logic [4:0]         sum_ready_index;
    logic               sum_valid;
    logic [4:0]         sum_index;
    logic [4:0]         return_index;
    logic signed [34:0] pose_sum [3];
    logic signed [21:0] posed [3];
    logic [2:0]         outside;
    logic [4:0]         posed_count;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            pose_sum[k] <= 35'($signed(product[3*k])) + 35'($signed(product[3*k+1])) + 35'($signed(product[3*k+2]));
        end
    end

    // The sum is kept at full width, so an out-of-range vertex never wraps back in
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            posed[k]   = 22'($signed(xf_translation[16*k +: 16])) + 22'((pose_sum[k] + 35'sd8192) >>> 14);
            outside[k] = (posed[k] < -22'sd32768) || (posed[k] > 22'sd32767);
        end
        posed_vertex = {posed[2][15:0], posed[1][15:0], posed[0][15:0]};
    end

    assign posed_write = sum_valid;
    assign posed_index = sum_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_ready       <= 1'b0;
            sum_ready_index <= 5'd0;
            sum_valid       <= 1'b0;
            sum_index       <= 5'd0;
            return_index    <= 5'd0;
            posed_count     <= 5'd0;
            xf_out_of_range <= 1'b0;
        end else begin
            sum_ready       <= (state == POSE) && last_return;
            sum_ready_index <= return_index;
            sum_valid       <= sum_ready;
            sum_index       <= sum_ready_index;
            if (start) begin
                return_index    <= 5'd0;
                posed_count     <= 5'd0;
                xf_out_of_range <= 1'b0;
            end else begin
                if ((state == POSE) && last_return) begin
                    return_index <= return_index + 5'd1;
                end
                if (sum_valid) begin
                    posed_count <= posed_count + 5'd1;
                    if (outside != 3'd0) begin
                        xf_out_of_range <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Planes
    // ------------------------------------------------------------------

    logic [4:0]  triangle;
    logic [14:0] indices;
    logic        indices_ready;
    logic        plane_issued;
    logic        normal_valid;
    logic [50:0] normal;
    logic        normal_exact;
    logic [50:0] plane;
    logic        plane_exact;
    logic        round_valid;
    logic [203:0] round_products;

    assign issue_plane = (state == PLANE) && !plane_issued && operand_free;

    // The index lookup is registered ahead of the vertex select. While a
    // plane is in work it looks up the next triangle, so that the indices
    // are ready in the first SELECT cycle after the handoff.
    always_ff @(posedge clk) begin
        if (state == PLANE || state == HOLD) begin
            indices <= triangle_index[triangle + 5'd1];
        end else begin
            indices <= triangle_index[triangle];
        end
        if (state == SELECT && indices_ready) begin
            for (int k = 0; k < 3; k++) begin
                corner[k] <= vertex[indices[5*k +: 5]];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            indices_ready <= 1'b0;
        end else begin
            indices_ready <= (triangles_received == 6'(TRIANGLES));
        end
    end

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            round_products[34*k +: 34] = product[k];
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

    // ------------------------------------------------------------------
    // Leaf box and refit
    // ------------------------------------------------------------------

    logic [95:0] leaf_box;
    logic [95:0] refit_box;
    logic [95:0] pending [6];
    logic [95:0] union_box;
    logic [5:0]  refit_node;
    logic [2:0]  refit_level;
    logic [4:0]  parent;

    function automatic logic [15:0] smaller(input logic [15:0] x, input logic [15:0] y);
        return ($signed(x) < $signed(y)) ? x : y;
    endfunction

    function automatic logic [15:0] larger(input logic [15:0] x, input logic [15:0] y);
        return ($signed(x) > $signed(y)) ? x : y;
    endfunction

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            leaf_box[16*k +: 16]      = smaller(smaller(corner[0][16*k +: 16], corner[1][16*k +: 16]), corner[2][16*k +: 16]);
            leaf_box[48 + 16*k +: 16] = larger(larger(corner[0][16*k +: 16], corner[1][16*k +: 16]), corner[2][16*k +: 16]);
            union_box[16*k +: 16]      = smaller(pending[refit_level][16*k +: 16], refit_box[16*k +: 16]);
            union_box[48 + 16*k +: 16] = larger(pending[refit_level][48 + 16*k +: 16], refit_box[48 + 16*k +: 16]);
        end
    end

    assign parent = 5'((refit_node >> 1) - 6'd1);

    // ------------------------------------------------------------------
    // Posed writes
    // ------------------------------------------------------------------

    // Write data is taken from registers that hold still until the grant
    logic [4:0]   write_triangle;
    logic [195:0] write_word;
    logic         handoff;

    assign ptri_wr_row   = {xf_half, write_triangle};
    assign ptri_wr_data  = {60'd0, write_word};
    assign pnode_wr_row  = {xf_half, parent};
    assign pnode_wr_data = {64'd0, refit_box, pending[refit_level]};

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    // The next plane is computed while the previous triangle and its
    // nodes are written, so a triangle waits in HOLD only when the writes
    // are slower than the pool.
    assign handoff = ((state == PLANE && normal_valid) || state == HOLD) && (write_state == WRITE_IDLE);

    always_ff @(posedge clk) begin
        if (handoff) begin
            write_triangle <= triangle;
            if (state == PLANE) begin
                write_word <= {normal_exact, normal, corner[2], corner[1], corner[0]};
            end else begin
                write_word <= {plane_exact, plane, corner[2], corner[1], corner[0]};
            end
        end
        if (state == PLANE && normal_valid) begin
            plane       <= normal;
            plane_exact <= normal_exact;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            xf_busy      <= 1'b0;
            issue_vertex <= 5'd0;
            issue_chunk  <= 2'd0;
            plane_issued <= 1'b0;
            round_valid  <= 1'b0;
            triangle     <= 5'd0;
        end else begin
            round_valid <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state        <= POSE;
                        xf_busy      <= 1'b1;
                        issue_vertex <= 5'd0;
                        issue_chunk  <= 2'd0;
                        triangle     <= 5'd0;
                    end
                end

                POSE: begin
                    if (issue_pose) begin
                        if (issue_chunk == 2'(POSE_CHUNKS - 1)) begin
                            issue_chunk  <= 2'd0;
                            issue_vertex <= issue_vertex + 5'd1;
                        end else begin
                            issue_chunk <= issue_chunk + 2'd1;
                        end
                    end

                    if (sum_valid && posed_count == 5'(VERTICES - 1)) begin
                        state <= SELECT;
                    end
                end

                // Every library return must be in before the next start,
                // so an out-of-range query also waits for its triangle words.
                SELECT: begin
                    if (indices_ready) begin
                        if (xf_out_of_range) begin
                            state   <= IDLE;
                            xf_busy <= 1'b0;
                        end else begin
                            state        <= PLANE;
                            issue_chunk  <= 2'd0;
                            plane_issued <= 1'b0;
                        end
                    end
                end

                PLANE: begin
                    if (issue_plane) begin
                        if (issue_chunk == 2'(PLANE_CHUNKS - 1)) begin
                            plane_issued <= 1'b1;
                        end else begin
                            issue_chunk <= issue_chunk + 2'd1;
                        end
                    end
                    if (last_return) begin
                        round_valid <= 1'b1;
                    end
                    if (normal_valid && !handoff) begin
                        state <= HOLD;
                    end
                end

                HOLD: begin
                    state <= HOLD;
                end

                DRAIN: begin
                    if (write_state == WRITE_IDLE) begin
                        state   <= IDLE;
                        xf_busy <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            if (handoff) begin
                triangle <= triangle + 5'd1;
                if (triangle == 5'(TRIANGLES - 1)) begin
                    state <= DRAIN;
                end else begin
                    state <= SELECT;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Triangle and node writes
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_state <= WRITE_IDLE;
            pnode_wr_en <= 1'b0;
            ptri_wr_en  <= 1'b0;
            refit_node  <= 6'd0;
            refit_level <= 3'd0;
        end else begin
            case (write_state)
                WRITE_IDLE: begin
                    if (handoff) begin
                        write_state <= WRITE_TRIANGLE;
                        ptri_wr_en  <= 1'b1;
                        refit_box   <= leaf_box;
                        refit_node  <= 6'd31 + 6'(triangle);
                        refit_level <= 3'd5;
                    end
                end

                WRITE_TRIANGLE: begin
                    if (ptri_wr_grant) begin
                        ptri_wr_en  <= 1'b0;
                        write_state <= WRITE_REFIT;
                    end
                end

                WRITE_REFIT: begin
                    if (refit_node[0]) begin
                        pending[refit_level] <= refit_box;
                        write_state          <= WRITE_IDLE;
                    end else if (refit_node != 6'd0) begin
                        write_state <= WRITE_NODE;
                        pnode_wr_en <= 1'b1;
                    end else begin
                        write_state <= WRITE_IDLE;
                    end
                end

                WRITE_NODE: begin
                    if (pnode_wr_grant) begin
                        pnode_wr_en <= 1'b0;
                        write_state <= WRITE_REFIT;
                        refit_box   <= union_box;
                        refit_node  <= {1'b0, parent};
                        refit_level <= refit_level - 3'd1;
                    end
                end

                default: begin
                    write_state <= WRITE_IDLE;
                end
            endcase
        end
    end

endmodule
