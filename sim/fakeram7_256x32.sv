// ==================================================================
// fakeram7_256x32.sv  Behavioural macro model for simulation only
// ==================================================================

module fakeram7_256x32 (
    output reg [31:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [31:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [31:0] memory [0:255];

    // Write replaces the word, read returns the old word, idle holds
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
