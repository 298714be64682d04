// ==================================================================
// cdu_mul_pool.sv  Shared signed 17x17 multiplier pool
// ==================================================================

module cdu_mul_pool #(
    parameter int MULTIPLIERS = 6
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      pool_t_req,
    input  logic [17*MULTIPLIERS-1:0] pool_t_a,
    input  logic [17*MULTIPLIERS-1:0] pool_t_b,

    input  logic                      pool_x_req,
    input  logic [17*MULTIPLIERS-1:0] pool_x_a,
    input  logic [17*MULTIPLIERS-1:0] pool_x_b,
    output logic                      pool_x_grant,

    output logic                      pool_t_valid,
    output logic                      pool_x_valid,
    output logic [34*MULTIPLIERS-1:0] pool_p
);

    // Radix-4 Booth rows carry their sign as an inverted top bit, and the
    // sum of the -2^17 terms of all nine rows is added back as one constant.
    localparam logic [33:0] SIGN_CORRECTION = 34'(43691) << 17;

    function automatic logic [33:0] csa_sum(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
        return x ^ y ^ z;
    endfunction

    function automatic logic [33:0] csa_carry(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
        return ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // ------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------

    logic stage1_t_valid;
    logic stage1_x_valid;

    assign pool_x_grant = pool_x_req && !pool_t_req;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_t_valid <= 1'b0;
            stage1_x_valid <= 1'b0;
            pool_t_valid   <= 1'b0;
            pool_x_valid   <= 1'b0;
        end else begin
            stage1_t_valid <= pool_t_req;
            stage1_x_valid <= pool_x_grant;
            pool_t_valid   <= stage1_t_valid;
            pool_x_valid   <= stage1_x_valid;
        end
    end

    // ------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------

    for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier

        logic [16:0] a;
        logic [16:0] b;
        logic [18:0] b_booth;
        logic [33:0] row [10];
        logic [33:0] sum_q;
        logic [33:0] carry_q;

        assign a = pool_t_req ? pool_t_a[17*m +: 17] : pool_x_a[17*m +: 17];
        assign b = pool_t_req ? pool_t_b[17*m +: 17] : pool_x_b[17*m +: 17];
        assign b_booth = {b[16], b, 1'b0};

        // Partial products
        always_comb begin
            row[9] = SIGN_CORRECTION;
            for (int d = 0; d < 9; d++) begin
                logic [2:0]  triple;
                logic        one;
                logic        two;
                logic        negative;
                logic [17:0] magnitude;
                logic [17:0] term;
                triple    = b_booth[2*d +: 3];
                one       = triple[0] ^ triple[1];
                two       = (triple == 3'b100) || (triple == 3'b011);
                negative  = triple[2];
                magnitude = one ? {a[16], a} : (two ? {a, 1'b0} : 18'd0);
                term      = magnitude ^ {18{negative}};
                row[d]    = 34'({~term[17], term[16:0]}) << (2 * d);
                row[9][2*d] = negative;
            end
        end

        // Carry-save tree, ten rows to two
        logic [33:0] sum1 [3];
        logic [33:0] carry1 [3];
        logic [33:0] sum2 [2];
        logic [33:0] carry2 [2];
        logic [33:0] sum3;
        logic [33:0] carry3;
        logic [33:0] sum4;
        logic [33:0] carry4;
        logic [33:0] sum5;
        logic [33:0] carry5;

        always_comb begin
            for (int g = 0; g < 3; g++) begin
                sum1[g]   = csa_sum(row[3*g], row[3*g+1], row[3*g+2]);
                carry1[g] = csa_carry(row[3*g], row[3*g+1], row[3*g+2]);
            end

            sum2[0]   = csa_sum(sum1[0], carry1[0], sum1[1]);
            carry2[0] = csa_carry(sum1[0], carry1[0], sum1[1]);
            sum2[1]   = csa_sum(carry1[1], sum1[2], carry1[2]);
            carry2[1] = csa_carry(carry1[1], sum1[2], carry1[2]);

            sum3   = csa_sum(sum2[0], carry2[0], sum2[1]);
            carry3 = csa_carry(sum2[0], carry2[0], sum2[1]);

            sum4   = csa_sum(sum3, carry3, carry2[1]);
            carry4 = csa_carry(sum3, carry3, carry2[1]);

            sum5   = csa_sum(sum4, carry4, row[9]);
            carry5 = csa_carry(sum4, carry4, row[9]);
        end

        // Stage 1 holds the redundant product, stage 2 the sum
        always_ff @(posedge clk) begin
            sum_q   <= sum5;
            carry_q <= carry5;
            pool_p[34*m +: 34] <= sum_q + carry_q;
        end

    end

endmodule
