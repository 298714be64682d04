// ==================================================================
// cdu_reset_pipe.sv  Reset input registers and lane reset copies
// ==================================================================

module cdu_reset_pipe (
    input  logic       clk,
    input  logic       rst_n,
    output logic       pin_reset_n,
    output logic       top_reset_n,
    output logic [3:0] lane_reset_n,
    output logic       reset_active
);

    logic [2:0] settle;

    // ------------------------------------------------------------------
    // Pin stages
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        pin_reset_n <= rst_n;
        top_reset_n <= pin_reset_n;
    end

    // ------------------------------------------------------------------
    // Lane copies
    // ------------------------------------------------------------------

    // The four copies have one input, so they are kept to stop synthesis
    // from merging them. Each is placed next to its own lane.
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_copy
        (* keep *)
        always_ff @(posedge clk) begin
            lane_reset_n[lane] <= top_reset_n;
        end
    end

    // ------------------------------------------------------------------
    // Port release
    // ------------------------------------------------------------------

    // The lanes leave reset two cycles after the top, and their outputs
    // settle one cycle later. The ports stay closed until then.
    always_ff @(posedge clk) begin
        if (!top_reset_n) begin
            settle <= 3'b000;
        end else begin
            settle <= {settle[1:0], 1'b1};
        end
    end

    assign reset_active = !settle[2];

endmodule
