// ==================================================================
// cdu_rotate_pick.sv  One-hot pick with rotating priority
// ==================================================================

module cdu_rotate_pick #(
    parameter int WIDTH = 4
) (
    input  logic [WIDTH-1:0]         request,
    input  logic [$clog2(WIDTH)-1:0] first,
    output logic [WIDTH-1:0]         grant
);

    localparam int INDEX_BITS = $clog2(WIDTH);

    logic [WIDTH-1:0] rotated;
    logic [WIDTH-1:0] lowest;

    // Rotate so that index first sits in bit 0
    always_comb begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            rotated[bit_index] = request[INDEX_BITS'(bit_index) + first];
        end
    end

    assign lowest = rotated & (~rotated + 1'b1);

    // Rotate back
    always_comb begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            grant[bit_index] = lowest[INDEX_BITS'(bit_index) - first];
        end
    end

endmodule
