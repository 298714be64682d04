// ==================================================================
// cdu_tri_round.sv  Cross product rounding to a 17-bit normal
// ==================================================================

module cdu_tri_round (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         round_valid,
    input  logic [203:0] round_products,

    output logic         normal_valid,
    output logic [50:0]  normal,
    output logic         normal_exact
);

    // ------------------------------------------------------------------
    // Stage 1: cross product components
    // ------------------------------------------------------------------

    logic        stage1_valid;
    logic [34:0] cross_q [3];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            cross_q[k] <= 35'($signed(round_products[68*k +: 34])) - 35'($signed(round_products[68*k + 34 +: 34]));
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: magnitudes
    // ------------------------------------------------------------------

    // The bit length of the largest magnitude equals that of the OR of all three
    logic        stage2_valid;
    logic [34:0] cross_d [3];
    logic [34:0] magnitude_or;
    logic [34:0] magnitude [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            magnitude[k] = cross_q[k][34] ? (~cross_q[k] + 35'd1) : cross_q[k];
        end
    end

    always_ff @(posedge clk) begin
        magnitude_or <= magnitude[0] | magnitude[1] | magnitude[2];
        for (int k = 0; k < 3; k++) begin
            cross_d[k] <= cross_q[k];
        end
    end

    // ------------------------------------------------------------------
    // Stage 3: shift
    // ------------------------------------------------------------------

    logic [5:0] bit_length;
    logic [4:0] shift;

    always_comb begin
        bit_length = 6'd0;
        for (int b = 0; b < 35; b++) begin
            if (magnitude_or[b]) begin
                bit_length = 6'(b + 1);
            end
        end
        shift = (bit_length > 6'd16) ? 5'(bit_length - 6'd16) : 5'd0;
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            normal[17*k +: 17] <= 17'($signed(cross_d[k]) >>> shift);
        end
        normal_exact <= (shift == 5'd0);
    end

    // ------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            normal_valid <= 1'b0;
        end else begin
            stage1_valid <= round_valid;
            stage2_valid <= stage1_valid;
            normal_valid <= stage2_valid;
        end
    end

endmodule
