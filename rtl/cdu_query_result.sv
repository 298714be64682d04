// ==================================================================
// cdu_query_result.sv  Query register, buffer swap and result register
// ==================================================================

module cdu_query_result (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         query_valid,
    output logic         query_ready,
    // Bits 199:195 and 255:216 of a query are zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0] query_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         result_valid,
    input  logic         result_ready,
    output logic [63:0]  result_data,
    input  logic [9:0]   cfg_env_root,
    input  logic [7:0]   cfg_link_present,

    output logic         xf_start,
    output logic [143:0] xf_rotation,
    output logic [47:0]  xf_translation,
    output logic [2:0]   xf_link,
    output logic         xf_half,
    output logic         xf_half_free,
    input  logic         xf_busy,
    input  logic         xf_out_of_range,

    output logic         walk_start,
    output logic [9:0]   walk_root,
    output logic         walk_half,
    input  logic         walk_done,
    input  logic         walk_collide,
    input  logic [9:0]   walk_hit_env_tri,
    input  logic [4:0]   walk_hit_link_tri,
    input  logic [15:0]  walk_node_count
);

    // ------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------

    logic [9:0] env_root;
    logic [7:0] link_present;

    always_ff @(posedge clk) begin
        env_root     <= cfg_env_root;
        link_present <= cfg_link_present;
    end

    // ------------------------------------------------------------------
    // Query register
    // ------------------------------------------------------------------

    typedef enum logic [2:0] {
        SLOT_EMPTY,
        SLOT_CHECK,
        SLOT_START,
        SLOT_BUSY,
        SLOT_DONE
    } slot_state_t;

    slot_state_t slot_state;
    logic        slot_taken;
    logic        swap;
    logic        promote;
    logic        query_clock;
    logic [15:0] query_id;
    logic [9:0]  query_root;
    logic [7:0]  query_links;
    logic        query_missing;
    logic        query_out_of_range;

    assign slot_taken = query_valid && query_ready;

    // The register loads every cycle while ready is high, so the gate
    // enable comes from a flop and not from the query_valid pin.
    cdu_clock_gate u_query_gate (
        .clk         (clk),
        .enable      (query_ready),
        .test_enable (scan_en),
        .gated_clk   (query_clock)
    );

    always_ff @(posedge query_clock) begin
        xf_rotation    <= query_data[143:0];
        xf_translation <= query_data[191:144];
        xf_link        <= query_data[194:192];
        query_id       <= query_data[215:200];
        query_root     <= env_root;
        query_links    <= link_present;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            query_ready <= 1'b0;
        end
        else if (slot_taken) begin
            query_ready <= 1'b0;
        end
        else begin
            query_ready <= (slot_state == SLOT_EMPTY) || promote;
        end
    end

    // ------------------------------------------------------------------
    // Transform control
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_state         <= SLOT_EMPTY;
            xf_start           <= 1'b0;
            query_missing      <= 1'b0;
            query_out_of_range <= 1'b0;
        end
        else begin
            xf_start <= 1'b0;
            case (slot_state)
                SLOT_EMPTY : begin
                    if (slot_taken) begin
                        slot_state <= SLOT_CHECK;
                    end
                end
                SLOT_CHECK : begin
                    query_missing      <= !query_links[xf_link];
                    query_out_of_range <= 1'b0;
                    if (query_links[xf_link]) begin
                        xf_start   <= 1'b1;
                        slot_state <= SLOT_START;
                    end
                    else begin
                        slot_state <= SLOT_DONE;
                    end
                end
                SLOT_START : begin
                    if (xf_busy) begin
                        slot_state <= SLOT_BUSY;
                    end
                end
                SLOT_BUSY : begin
                    if (xf_out_of_range) begin
                        query_out_of_range <= 1'b1;
                    end
                    if (!xf_busy) begin
                        slot_state <= SLOT_DONE;
                    end
                end
                default : begin
                    if (promote) begin
                        slot_state <= SLOT_EMPTY;
                    end
                end
            endcase
        end
    end

    // The transform always fills the half that the walk does not use. A
    // transform that starts while the previous query waits for the walk
    // poses at once, but may write only after that query has started its
    // walk, because until then the free half holds its posed link.
    assign xf_half = !walk_half;

    // ------------------------------------------------------------------
    // Walk control and half swap
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        WALK_IDLE,
        WALK_RUN,
        WALK_RESULT
    } walk_state_t;

    walk_state_t walk_state;
    logic        result_load;
    logic [15:0] walk_id;
    logic        walk_missing;
    logic        walk_out_of_range;
    logic        walked;

    // A transformed query waits here for the walk, so that the slot can
    // take the next query and start its transform.
    logic        ready_valid;
    logic [15:0] ready_id;
    logic [9:0]  ready_root;
    logic        ready_missing;
    logic        ready_out_of_range;

    assign xf_half_free = !ready_valid;
    assign swap         = ready_valid && (walk_state == WALK_IDLE);
    assign promote      = (slot_state == SLOT_DONE) && (!ready_valid || swap);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_valid <= 1'b0;
        end
        else if (promote) begin
            ready_valid <= 1'b1;
        end
        else if (swap) begin
            ready_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (promote) begin
            ready_id           <= query_id;
            ready_root         <= query_root;
            ready_missing      <= query_missing;
            ready_out_of_range <= query_out_of_range;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_state <= WALK_IDLE;
            walk_half  <= 1'b0;
            walk_start <= 1'b0;
        end
        else begin
            walk_start <= 1'b0;
            case (walk_state)
                WALK_IDLE : begin
                    if (swap) begin
                        walk_half <= !walk_half;
                        if (ready_missing || ready_out_of_range) begin
                            walk_state <= WALK_RESULT;
                        end
                        else begin
                            walk_start <= 1'b1;
                            walk_state <= WALK_RUN;
                        end
                    end
                end
                WALK_RUN : begin
                    if (walk_done) begin
                        walk_state <= WALK_RESULT;
                    end
                end
                default : begin
                    if (result_load) begin
                        walk_state <= WALK_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (swap) begin
            walk_root         <= ready_root;
            walk_id           <= ready_id;
            walk_missing      <= ready_missing;
            walk_out_of_range <= ready_out_of_range;
            walked            <= !(ready_missing || ready_out_of_range);
        end
    end

    // ------------------------------------------------------------------
    // Result register
    // ------------------------------------------------------------------

    // The register loads only while empty, so result_ready reaches one
    // flip-flop alone. Results are far apart, so the lost cycle is free.
    logic [63:0] result_word;

    assign result_load = (walk_state == WALK_RESULT) && !result_valid;

    always_comb begin
        result_word        = 64'd0;
        result_word[15:0]  = walk_id;
        result_word[16]    = walk_out_of_range || (walked && walk_collide);
        result_word[17]    = walk_out_of_range;
        result_word[18]    = walk_missing;
        if (walked) begin
            result_word[28:19] = walk_hit_env_tri;
            result_word[33:29] = walk_hit_link_tri;
            result_word[49:34] = walk_node_count;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end
        else if (result_valid) begin
            result_valid <= !result_ready;
        end
        else begin
            result_valid <= result_load;
        end
    end

    always_ff @(posedge clk) begin
        if (result_load) begin
            result_data <= result_word;
        end
    end

endmodule
