// ==================================================================
// cdu_return.sv  Environment return select for one lane
// ==================================================================

module cdu_return #(
    parameter int DATA_BITS = 213
) (
    input  logic [7:0]             bank_next_select,
    input  logic [31:0]            bank_next_tag,
    input  logic [7:0]             bank_select,
    input  logic [31:0]            bank_tag,
    input  logic [8*DATA_BITS-1:0] bank_data,
    output logic                   env_rsp_next_valid,
    output logic [3:0]             env_rsp_next_tag,
    output logic                   env_rsp_valid,
    output logic [3:0]             env_rsp_tag,
    output logic [DATA_BITS-1:0]   env_rsp_data
);

    // Early valid and tag
    always_comb begin
        env_rsp_next_valid = |bank_next_select;
        env_rsp_next_tag   = '0;
        for (int bank = 0; bank < 8; bank++) begin
            env_rsp_next_tag = env_rsp_next_tag | (bank_next_tag[4*bank +: 4] & {4{bank_next_select[bank]}});
        end
    end

    // At most one bank selects a lane in a cycle, so an OR of the
    // selected read registers is the whole multiplexer.
    always_comb begin
        env_rsp_valid = |bank_select;
        env_rsp_tag   = '0;
        env_rsp_data  = '0;
        for (int bank = 0; bank < 8; bank++) begin
            env_rsp_tag  = env_rsp_tag | (bank_tag[4*bank +: 4] & {4{bank_select[bank]}});
            env_rsp_data = env_rsp_data | (bank_data[DATA_BITS*bank +: DATA_BITS] & {DATA_BITS{bank_select[bank]}});
        end
    end

endmodule
