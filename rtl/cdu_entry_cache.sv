// ==================================================================
// cdu_entry_cache.sv  Recently returned environment entries
// ==================================================================

module cdu_entry_cache #(
    parameter int SLOTS   = 6,
    parameter int LOOKUPS = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   clear,

    input  logic                   fill_valid,
    input  logic [9:0]             fill_entry,
    input  logic [9:0]             next_fill_entry,
    input  logic [212:0]           fill_data,
    output logic [2:0]             fill_slot,
    input  logic [SLOTS-1:0]       pinned,

    input  logic [10*LOOKUPS-1:0]  lookup_entry,
    output logic [LOOKUPS-1:0]     lookup_hit,
    output logic [3*LOOKUPS-1:0]   lookup_slot,

    input  logic [2:0]             read_slot,
    output logic [212:0]           read_data
);

    // ------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------

    logic [SLOTS-1:0] valid;
    logic [9:0]       entry [SLOTS];
    logic [2:0]       next_victim;
    logic [SLOTS-1:0] present;
    logic             refill;
    logic [2:0]       refill_slot;
    logic [2:0]       victim;

    // Slot arithmetic modulo SLOTS, for values below twice SLOTS
    function automatic logic [2:0] slot_wrap(input logic [3:0] value);
        return (value >= 4'(SLOTS)) ? 3'(value - 4'(SLOTS)) : 3'(value);
    endfunction

    // The slot that already holds a return's entry is found one cycle
    // ahead, from the row that the early tag reads, so the fill slot and
    // the lookups behind it do not wait for this compare. The cycle's own
    // fill and clear are applied first, because the next fill sees them.
    logic [SLOTS-1:0] present_next;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            if (fill_valid && (fill_slot == 3'(i))) begin
                present_next[i] = (fill_entry == next_fill_entry);
            end
            else begin
                present_next[i] = valid[i] && (entry[i] == next_fill_entry);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            present <= '0;
        end
        else begin
            present <= present_next;
        end
    end

    // An entry that is already held is written in place, so no entry is
    // ever held twice.
    always_comb begin
        refill      = 1'b0;
        refill_slot = 3'd0;
        for (int i = SLOTS - 1; i >= 0; i--) begin
            if (present[i]) begin
                refill      = 1'b1;
                refill_slot = 3'(i);
            end
        end
    end

    // Oldest unpinned slot in turn from the replacement pointer. Each
    // pointer value gets its own fixed priority order, so the pins pass
    // one encoder and a pointer mux rather than a chain of wrapped adds.
    always_comb begin
        victim = next_victim;
        for (int first = 0; first < SLOTS; first++) begin
            if (next_victim == 3'(first)) begin
                for (int k = SLOTS - 1; k >= 0; k--) begin
                    if (!pinned[(first + k) % SLOTS]) begin
                        victim = 3'((first + k) % SLOTS);
                    end
                end
            end
        end
    end

    assign fill_slot = refill ? refill_slot : victim;

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            valid       <= '0;
            next_victim <= 3'd0;
        end
        else if (fill_valid) begin
            valid[fill_slot] <= 1'b1;
            if (!refill) begin
                next_victim <= slot_wrap(4'(victim) + 4'd1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fill_valid) begin
            entry[fill_slot] <= fill_entry;
        end
    end

    // ------------------------------------------------------------------
    // Lookups
    // ------------------------------------------------------------------

    // Lookups see the cache as it stands after this cycle's fill. The
    // fill is compared on its own, beside the stored slots, so that the
    // fill slot only masks the slot it replaces and is not in series
    // with the compares.
    logic [SLOTS-1:0] replaced;
    logic [SLOTS-1:0] stored_hit [LOOKUPS];
    logic [LOOKUPS-1:0] fill_hit;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            replaced[i] = fill_valid && (fill_slot == 3'(i));
        end
        for (int l = 0; l < LOOKUPS; l++) begin
            fill_hit[l] = fill_valid && (fill_entry == lookup_entry[10*l +: 10]);
            for (int i = 0; i < SLOTS; i++) begin
                stored_hit[l][i] = valid[i] && (entry[i] == lookup_entry[10*l +: 10]);
            end
        end
    end

    // An entry is held in at most one slot, so the hits are one-hot
    always_comb begin
        for (int l = 0; l < LOOKUPS; l++) begin
            lookup_hit[l]         = fill_hit[l] || |(stored_hit[l] & ~replaced);
            lookup_slot[3*l +: 3] = fill_hit[l] ? fill_slot : 3'd0;
            for (int i = 0; i < SLOTS; i++) begin
                if (stored_hit[l][i] && !replaced[i]) begin
                    lookup_slot[3*l +: 3] = lookup_slot[3*l +: 3] | 3'(i);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Data
    // ------------------------------------------------------------------

    logic [212:0] data [SLOTS];

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        logic slot_clock;

        cdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (fill_valid && (fill_slot == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (slot_clock)
        );

        logic [212:0] slot_data;

        always_ff @(posedge slot_clock) begin
            slot_data <= fill_data;
        end

        assign data[i] = slot_data;
    end

    assign read_data = data[read_slot];

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // A run from a random state has no valid history before its first
    // reset, so the checks start three cycles after one has been seen.
    logic       reset_seen;
    logic [2:0] reset_history;
    logic       checks_off;

    initial begin
        reset_seen    = 1'b0;
        reset_history = 3'b000;
    end

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[1:0], rst_n};
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    assign checks_off = !rst_n || !reset_seen || (reset_history != 3'b111);

    // The walk pins fewer slots than the cache holds, so a new entry
    // always finds a slot that no waiting pair reads.
    victim_unpinned : assert property (@(posedge clk) disable iff (checks_off || clear)
        !fill_valid || refill || !pinned[victim]);

    logic [SLOTS-1:0] present_now;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            present_now[i] = valid[i] && (entry[i] == fill_entry);
        end
    end

    present_stale : assert property (@(posedge clk) disable iff (checks_off)
        !fill_valid || (present == present_now));

endmodule
