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
    input  logic                      xf_half_free,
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
    localparam int VERTICES     = 24;
    localparam int TRIANGLES    = 32;
    // Buffer slots are taken by the low bits of the triangle number
    localparam int DEPTH        = 8;

    typedef enum logic [2:0] {
        IDLE,
        POSE,
        SELECT,
        PLANE,
        DRAIN
    } state_t;

    state_t state;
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
    logic [TRIANGLES-1:0] triangle_ready;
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

    // Posed vertices replace the library words in place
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
            triangle_ready     <= '0;
            triangles_received <= 6'd0;
        end else if (start) begin
            vertex_ready       <= '0;
            triangle_ready     <= '0;
            triangles_received <= 6'd0;
        end else begin
            for (int j = 0; j < TRIANGLES; j++) begin
                for (int b = 0; b < 2; b++) begin
                    if (return_valid[b] && return_tag[b] == 6'(32 + j)) begin
                        triangle_ready[j] <= 1'b1;
                    end
                end
            end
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
    // Pose operands
    // ------------------------------------------------------------------

    // The 216 pose products are issued as one stream, M a cycle, so a
    // cycle can end one vertex and begin the next.
    logic [4:0]  issue_vertex;
    logic [3:0]  issue_element;
    logic        issue_pose;
    logic        issue_plane;
    logic        operand_free;
    logic        pose_ready;
    logic [47:0] pose_vertex [2];
    logic [4:0]  vertex_address [3];
    logic [47:0] vertex_read [3];
    logic [47:0] corner [2][3];
    logic        current_set;
    logic [2:0]  plane_element;
    logic [3:0]  take_current;
    logic [3:0]  take_next;
    logic [16:0] next_a [M];
    logic [16:0] next_b [M];

    localparam int CROSS_U [6] = '{1, 2, 2, 0, 0, 1};
    localparam int CROSS_W [6] = '{2, 1, 0, 2, 1, 0};

    function automatic logic [16:0] coordinate(input logic [47:0] value, input int axis);
        return 17'($signed(value[16*axis +: 16]));
    endfunction

    function automatic logic [16:0] coordinate_at(input logic [47:0] value, input logic [1:0] axis);
        case (axis)
            2'd0    : return 17'($signed(value[15:0]));
            2'd1    : return 17'($signed(value[31:16]));
            default : return 17'($signed(value[47:32]));
        endcase
    endfunction

    // Element e of a vertex multiplies r[e] by coordinate e mod 3
    function automatic logic [1:0] axis_of(input logic [3:0] element);
        case (element)
            4'd0, 4'd3, 4'd6 : return 2'd0;
            4'd1, 4'd4, 4'd7 : return 2'd1;
            default          : return 2'd2;
        endcase
    endfunction

    logic [4:0] next_vertex;

    assign next_vertex    = issue_vertex + 5'd1;
    assign pose_vertex[0] = vertex_read[0];
    assign pose_vertex[1] = vertex_read[1];
    assign operand_free   = !pool_x_req || pool_x_grant;

    // The stream reaches into the next vertex only when 9 - element < M
    assign pose_ready = vertex_ready[issue_vertex]
                     && ((32'(issue_element) + M <= 9) || (next_vertex == 5'(VERTICES)) || vertex_ready[next_vertex]);

    assign issue_pose = (state == POSE) && (issue_vertex != 5'(VERTICES)) && pose_ready && operand_free;

    always_comb begin
        for (int i = 0; i < M; i++) begin
            logic [4:0] offset;
            logic       second;
            logic [3:0] element;
            offset  = 5'(issue_element) + 5'(i);
            second  = (offset >= 5'd9);
            element = second ? 4'(offset - 5'd9) : 4'(offset);
            next_a[i] = 17'd0;
            next_b[i] = 17'd0;
            if (state == POSE) begin
                if (!(second && (next_vertex == 5'(VERTICES)))) begin
                    next_a[i] = 17'($signed(xf_rotation[16*element +: 16]));
                    next_b[i] = coordinate_at(pose_vertex[second], axis_of(element));
                end
            end else begin
                for (int k = 0; k < 6; k++) begin
                    if ((4'(i) < take_current) && (4'(plane_element) + 4'(i) == 4'(k))) begin
                        next_a[i] = coordinate(corner[current_set][1], CROSS_U[k]) - coordinate(corner[current_set][0], CROSS_U[k]);
                        next_b[i] = coordinate(corner[current_set][2], CROSS_W[k]) - coordinate(corner[current_set][0], CROSS_W[k]);
                    end
                    if ((4'(i) >= take_current) && (4'(i) < take_current + take_next) && (4'(i) - take_current == 4'(k))) begin
                        next_a[i] = coordinate(corner[!current_set][1], CROSS_U[k]) - coordinate(corner[!current_set][0], CROSS_U[k]);
                        next_b[i] = coordinate(corner[!current_set][2], CROSS_W[k]) - coordinate(corner[!current_set][0], CROSS_W[k]);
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
    // Pose products
    // ------------------------------------------------------------------

    // Products are kept for two vertices, by vertex parity and element.
    // Both factors are 16-bit values, so 32 bits hold every product.
    logic [4:0]  return_vertex_index;
    logic [3:0]  return_element;
    logic [31:0] pose_product [2][9];
    logic        vertex_complete;
    logic        sum_ready;
    logic        sum_ready_parity;
    logic [4:0]  sum_ready_index;
    logic        sum_valid;
    logic [4:0]  sum_index;

    assign vertex_complete = (state == POSE) && pool_x_valid && (32'(return_element) + M >= 9);

    always_ff @(posedge clk) begin
        if (state == POSE && pool_x_valid) begin
            for (int i = 0; i < M; i++) begin
                logic [4:0] offset;
                logic       second;
                logic [3:0] element;
                offset  = 5'(return_element) + 5'(i);
                second  = (offset >= 5'd9);
                element = second ? 4'(offset - 5'd9) : 4'(offset);
                pose_product[return_vertex_index[0] ^ second][element] <= pool_p[34*i +: 32];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            return_vertex_index <= 5'd0;
            return_element      <= 4'd0;
            sum_ready           <= 1'b0;
            sum_valid           <= 1'b0;
        end else begin
            sum_ready <= vertex_complete;
            sum_valid <= sum_ready;
            if (start) begin
                return_vertex_index <= 5'd0;
                return_element      <= 4'd0;
            end else if (state == POSE && pool_x_valid) begin
                if (32'(return_element) + M >= 9) begin
                    return_vertex_index <= return_vertex_index + 5'd1;
                    return_element      <= 4'(32'(return_element) + M - 9);
                end else begin
                    return_element <= 4'(32'(return_element) + M);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        sum_ready_parity <= return_vertex_index[0];
        sum_ready_index  <= return_vertex_index;
        sum_index        <= sum_ready_index;
    end

    // ------------------------------------------------------------------
    // Posing
    // ------------------------------------------------------------------

    logic signed [34:0] pose_sum [3];
    logic signed [21:0] posed [3];
    logic [2:0]         outside;
    logic [4:0]         posed_count;

    // The translation and the rounding half enter the sum as one operand
    // ({translation, 14'h2000}), so the posed vertex needs no adder behind
    // the sum register. The shift then gives the same value as a separate
    // add of the translation after rounding.
    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            pose_sum[k] <= 35'($signed(pose_product[sum_ready_parity][3*k]))
                         + 35'($signed(pose_product[sum_ready_parity][3*k+1]))
                         + 35'($signed(pose_product[sum_ready_parity][3*k+2]))
                         + 35'($signed({xf_translation[16*k +: 16], 14'h2000}));
        end
    end

    // The sum is kept at full width, so an out-of-range vertex never wraps back in
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            posed[k]   = 22'(pose_sum[k] >>> 14);
            outside[k] = (posed[k] < -22'sd32768) || (posed[k] > 22'sd32767);
        end
        posed_vertex = {posed[2][15:0], posed[1][15:0], posed[0][15:0]};
    end

    assign posed_write = sum_valid;
    assign posed_index = sum_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            posed_count     <= 5'd0;
            xf_out_of_range <= 1'b0;
        end else if (start) begin
            posed_count     <= 5'd0;
            xf_out_of_range <= 1'b0;
        end else if (sum_valid) begin
            posed_count <= posed_count + 5'd1;
            if (outside != 3'd0) begin
                xf_out_of_range <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Triangle buffer
    // ------------------------------------------------------------------

    // Each selected triangle keeps its normal here until its posed word
    // is written. The corners are read again from the vertex store.
    logic [50:0]  buffer_normal [DEPTH];
    logic         buffer_exact [DEPTH];
    logic [5:0]   selected;
    logic [5:0]   normals;
    logic [5:0]   written;
    logic [5:0]   leaves;
    logic         buffer_full;
    logic         triangle_written;
    logic         leaf_full;
    logic         select;
    logic [4:0]   select_triangle;
    logic [14:0]  select_indices;
    logic         select_ready;
    logic [4:0]   select_following;

    // The buffer count is kept as a flag, so the select does not wait for
    // the subtract of the two counters. At most one triangle enters and
    // one leaves in a cycle.
    logic [5:0] buffered;

    assign buffered = selected - written;

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            buffer_full <= 1'b0;
        end
        else begin
            buffer_full <= ((buffered == 6'(DEPTH)) && (select == triangle_written))
                        || ((buffered == 6'(DEPTH - 1)) && select && !triangle_written);
        end
    end
    assign select_triangle = selected[4:0];
    assign select_following = selected[4:0] + 5'd1;

    // The indices of the triangle to select are read a cycle ahead, so
    // the vertex reads start from a register. Both the current and the
    // following triangle are read, and the select only picks one of the
    // two. A triangle word that lands in the cycle of the read is taken
    // from the return itself.
    logic [1:0]  select_landing;
    logic [14:0] select_landed [2];
    logic [4:0]  select_candidate [2];

    assign select_candidate[0] = select_triangle;
    assign select_candidate[1] = select_following;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            select_landing[c] = triangle_ready[select_candidate[c]];
            select_landed[c]  = triangle_index[select_candidate[c]];
            for (int b = 0; b < 2; b++) begin
                if (return_valid[b] && (return_tag[b] == {1'b1, select_candidate[c]})) begin
                    select_landing[c] = 1'b1;
                    select_landed[c]  = return_triangle[b];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        select_indices <= select_landed[select];
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            select_ready <= 1'b0;
        end
        else begin
            select_ready <= select_landing[select];
        end
    end

    // Posing and selection never overlap, so they share two read ports
    always_comb begin
        if (state == POSE) begin
            vertex_address[0] = issue_vertex;
            vertex_address[1] = next_vertex;
        end else begin
            vertex_address[0] = select_indices[4:0];
            vertex_address[1] = select_indices[9:5];
        end
        vertex_address[2] = select_indices[14:10];
        for (int k = 0; k < 3; k++) begin
            vertex_read[k] = vertex[vertex_address[k]];
        end
    end

    // ------------------------------------------------------------------
    // Plane operands
    // ------------------------------------------------------------------

    // The 6 plane products of each triangle are one stream as well. A
    // cycle that ends a triangle can begin the next one when its corners
    // are loaded, and at most one triangle ends in a cycle.
    logic [1:0] set_valid;
    logic       load_set;
    logic       load_free;
    logic       plane_ends;
    logic [3:0] plane_left;

    assign plane_left   = 4'd6 - 4'(plane_element);
    assign take_current = (plane_left < 4'(M)) ? plane_left : 4'(M);
    assign plane_ends   = (take_current == plane_left);

    always_comb begin
        take_next = 4'd0;
        if (plane_ends && set_valid[!current_set]) begin
            take_next = 4'(M) - take_current;
            if (take_next > 4'd5) begin
                take_next = 4'd5;
            end
        end
    end

    assign issue_plane = (state == PLANE) && set_valid[current_set] && operand_free;

    assign load_free = !set_valid[current_set] || !set_valid[!current_set];
    assign load_set  = set_valid[current_set] ? !current_set : current_set;

    assign select = (state == PLANE)
                 && (selected != 6'(TRIANGLES))
                 && select_ready
                 && !buffer_full
                 && !leaf_full
                 && load_free;

    always_ff @(posedge clk) begin
        if (select) begin
            for (int k = 0; k < 3; k++) begin
                corner[load_set][k] <= vertex_read[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            set_valid     <= 2'b00;
            current_set   <= 1'b0;
            plane_element <= 3'd0;
        end else begin
            for (int k = 0; k < 2; k++) begin
                if (select && (load_set == 1'(k))) begin
                    set_valid[k] <= 1'b1;
                end else if (issue_plane && plane_ends && (current_set == 1'(k))) begin
                    set_valid[k] <= 1'b0;
                end
            end
            if (issue_plane) begin
                if (plane_ends) begin
                    current_set   <= !current_set;
                    plane_element <= 3'(take_next);
                end else begin
                    plane_element <= plane_element + 3'(take_current);
                end
            end
        end
    end

    // Chunk split, carried with the operands and through the pool
    typedef struct packed {
        logic       ends;
        logic       parity;
        logic [2:0] element;
        logic [3:0] current;
        logic [3:0] next;
    } chunk_t;

    chunk_t chunk_operand;
    chunk_t chunk_stage;
    chunk_t chunk_return;
    logic   plane_parity;

    always_ff @(posedge clk) begin
        if (operand_free) begin
            chunk_operand.ends    <= plane_ends;
            chunk_operand.parity  <= plane_parity;
            chunk_operand.element <= plane_element;
            chunk_operand.current <= take_current;
            chunk_operand.next    <= take_next;
        end
        chunk_stage  <= chunk_operand;
        chunk_return <= chunk_stage;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            plane_parity <= 1'b0;
        end else if (issue_plane && plane_ends) begin
            plane_parity <= !plane_parity;
        end
    end

    // ------------------------------------------------------------------
    // Plane products and normals
    // ------------------------------------------------------------------

    logic         plane_phase;
    logic         last_return;
    logic [33:0]  product [2][6];
    logic         round_valid;
    logic         round_parity;
    logic [203:0] round_products;
    logic         normal_valid;
    logic [50:0]  normal;
    logic         normal_exact;

    assign plane_phase = (state == PLANE) || (state == DRAIN);
    assign last_return = plane_phase && pool_x_valid && chunk_return.ends;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= last_return;
        end
    end

    always_ff @(posedge clk) begin
        round_parity <= chunk_return.parity;
    end

    // The next chunk may write the other triangle of this parity only in
    // the cycle in which the round unit takes these products.
    always_ff @(posedge clk) begin
        if (plane_phase && pool_x_valid) begin
            for (int i = 0; i < M; i++) begin
                for (int k = 0; k < 6; k++) begin
                    if ((4'(i) < chunk_return.current) && (4'(chunk_return.element) + 4'(i) == 4'(k))) begin
                        product[chunk_return.parity][k] <= pool_p[34*i +: 34];
                    end
                    if ((4'(i) >= chunk_return.current) && (4'(i) < chunk_return.current + chunk_return.next) && (4'(i) - chunk_return.current == 4'(k))) begin
                        product[!chunk_return.parity][k] <= pool_p[34*i +: 34];
                    end
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            round_products[34*k +: 34] = product[round_parity][k];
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
            buffer_normal[normals[2:0]] <= normal;
            buffer_exact[normals[2:0]]  <= normal_exact;
        end
    end

    // ------------------------------------------------------------------
    // Posed triangle writes
    // ------------------------------------------------------------------

    // The write stage holds the corners of triangle written, read one
    // cycle ahead from the vertex store, which is stable after posing.
    logic [2:0]   write_slot;
    logic [5:0]   loaded;
    logic         stage_load;
    logic [14:0]  stage_indices;
    logic [4:0]   load_following;
    logic [143:0] stage_corners;

    assign load_following   = loaded[4:0] + 5'd1;
    assign triangle_written = ptri_wr_en && ptri_wr_grant;
    assign stage_load       = plane_phase && (loaded < selected) && ((loaded == written) || triangle_written);

    // Read a cycle ahead like the select indices. A loaded triangle was
    // selected at least a cycle before, so its index is stable by then.
    always_ff @(posedge clk) begin
        if (stage_load) begin
            stage_indices <= triangle_index[load_following];
        end
        else begin
            stage_indices <= triangle_index[loaded[4:0]];
        end
    end

    always_ff @(posedge clk) begin
        if (stage_load) begin
            stage_corners <= {vertex[stage_indices[14:10]], vertex[stage_indices[9:5]], vertex[stage_indices[4:0]]};
        end
    end

    assign write_slot   = written[2:0];
    assign ptri_wr_en   = plane_phase && (loaded != written) && (written < normals);
    assign ptri_wr_row  = {xf_half, written[4:0]};
    assign ptri_wr_data = {60'd0, buffer_exact[write_slot], buffer_normal[write_slot], stage_corners};

    // ------------------------------------------------------------------
    // Refit
    // ------------------------------------------------------------------

    // Leaves are taken in triangle order. A left child waits in pending
    // for its level, and a right child writes its parent's entry.
    logic [95:0]  leaf_box;
    logic         leaf_push;
    logic [95:0]  leaf_queue [DEPTH];
    logic [5:0]   boxes;
    logic [95:0]  refit_box;
    logic [95:0]  pending [6];
    logic [95:0]  union_box;
    logic         refit_active;
    logic [5:0]   refit_node;
    logic [2:0]   refit_level;
    logic [4:0]   parent;
    logic         take_leaf;

    function automatic logic [15:0] smaller(input logic [15:0] x, input logic [15:0] y);
        return ($signed(x) < $signed(y)) ? x : y;
    endfunction

    function automatic logic [15:0] larger(input logic [15:0] x, input logic [15:0] y);
        return ($signed(x) > $signed(y)) ? x : y;
    endfunction

    // The leaf box is taken from the corner registers in the cycle after
    // the select, and waits in the leaf queue for the refit.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            leaf_push <= 1'b0;
        end else begin
            leaf_push <= select;
        end
    end

    logic leaf_set;

    always_ff @(posedge clk) begin
        leaf_set <= load_set;
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            leaf_box[16*k +: 16]      = smaller(smaller(corner[leaf_set][0][16*k +: 16], corner[leaf_set][1][16*k +: 16]), corner[leaf_set][2][16*k +: 16]);
            leaf_box[48 + 16*k +: 16] = larger(larger(corner[leaf_set][0][16*k +: 16], corner[leaf_set][1][16*k +: 16]), corner[leaf_set][2][16*k +: 16]);
        end
    end

    always_ff @(posedge clk) begin
        if (leaf_push) begin
            leaf_queue[boxes[2:0]] <= leaf_box;
        end
    end

    // The oldest leaf box is kept in its own register, so the refit
    // union does not wait for the queue read select. A push lands at the
    // head only when the queue is empty at the time.
    logic [95:0] leaf_head;
    logic [2:0]  leaf_following;
    logic        leaf_waiting;

    // The queue holds a leaf while leaves is below boxes. A flag keeps
    // that compare out of the refit enables.
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            leaf_waiting <= 1'b0;
        end
        else if (take_leaf) begin
            leaf_waiting <= (boxes + 6'(leaf_push)) > (leaves + 6'd1);
        end
        else begin
            leaf_waiting <= (boxes + 6'(leaf_push)) > leaves;
        end
    end

    assign leaf_following = leaves[2:0] + 3'd1;

    always_ff @(posedge clk) begin
        if (take_leaf) begin
            if (leaf_push && (boxes == leaves + 6'd1)) begin
                leaf_head <= leaf_box;
            end
            else begin
                leaf_head <= leaf_queue[leaf_following];
            end
        end
        else if (leaf_push && (boxes == leaves)) begin
            leaf_head <= leaf_box;
        end
    end

    assign leaf_full = (6'(boxes) + 6'(leaf_push) - leaves) >= 6'(DEPTH);

    // The node in work is the climbing one, or else the next leaf
    logic [5:0]  work_node;
    logic [2:0]  work_level;
    logic [95:0] work_box;
    logic        work_valid;
    logic [5:0]  work_parent;
    logic        node_written;

    assign work_valid  = refit_active || (plane_phase && leaf_waiting);
    assign work_node   = refit_active ? refit_node : 6'd31 + leaves;
    assign work_level  = refit_active ? refit_level : 3'd5;
    assign work_box    = refit_active ? refit_box : leaf_head;
    assign work_parent = (work_node >> 1) - 6'd1;
    assign parent      = work_parent[4:0];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            union_box[16*k +: 16]      = smaller(pending[work_level][16*k +: 16], work_box[16*k +: 16]);
            union_box[48 + 16*k +: 16] = larger(pending[work_level][48 + 16*k +: 16], work_box[48 + 16*k +: 16]);
        end
    end

    assign take_leaf     = plane_phase && !refit_active && leaf_waiting && (work_node[0] || node_written);
    assign pnode_wr_en   = work_valid && !work_node[0];
    assign pnode_wr_row  = {xf_half, parent};
    assign pnode_wr_data = {64'd0, work_box, pending[work_level]};
    assign node_written  = pnode_wr_en && pnode_wr_grant;

    // A written right child hands the union to its parent, which waits in
    // pending when it is a left child and climbs on when it is a right one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            refit_active <= 1'b0;
        end else if (node_written) begin
            refit_active <= !work_parent[0] && (work_parent != 6'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (work_valid && work_node[0]) begin
            pending[work_level] <= work_box;
        end
        if (node_written) begin
            if (work_parent[0]) begin
                pending[work_level - 3'd1] <= union_box;
            end
            refit_box   <= union_box;
            refit_node  <= work_parent;
            refit_level <= work_level - 3'd1;
        end
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            selected <= 6'd0;
            boxes    <= 6'd0;
            loaded   <= 6'd0;
            normals  <= 6'd0;
            written  <= 6'd0;
            leaves   <= 6'd0;
        end else begin
            selected <= selected + 6'(select);
            boxes    <= boxes + 6'(leaf_push);
            loaded   <= loaded + 6'(stage_load);
            normals  <= normals + 6'(normal_valid);
            written  <= written + 6'(triangle_written);
            leaves   <= leaves + 6'(take_leaf);
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            xf_busy       <= 1'b0;
            issue_vertex  <= 5'd0;
            issue_element <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state         <= POSE;
                        xf_busy       <= 1'b1;
                        issue_vertex  <= 5'd0;
                        issue_element <= 4'd0;
                    end
                end

                POSE: begin
                    if (issue_pose) begin
                        if (32'(issue_element) + M >= 9) begin
                            issue_vertex  <= next_vertex;
                            issue_element <= 4'(32'(issue_element) + M - 9);
                        end else begin
                            issue_element <= 4'(32'(issue_element) + M);
                        end
                    end
                    if (sum_valid && posed_count == 5'(VERTICES - 1)) begin
                        state <= SELECT;
                    end
                end

                // Every library return must be in before the next start,
                // so an out-of-range query also waits for its triangle words.
                SELECT: begin
                    if (xf_out_of_range) begin
                        if (triangles_received == 6'(TRIANGLES)) begin
                            state   <= IDLE;
                            xf_busy <= 1'b0;
                        end
                    end else if (xf_half_free) begin
                        state <= PLANE;
                    end
                end

                PLANE: begin
                    if (selected == 6'(TRIANGLES) && (set_valid == 2'b00)) begin
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    if (written == 6'(TRIANGLES) && leaves == 6'(TRIANGLES) && !refit_active) begin
                        state   <= IDLE;
                        xf_busy <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
