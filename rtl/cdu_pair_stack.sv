// ==================================================================
// cdu_pair_stack.sv  Pair stack with register cache and spill SRAM
// ==================================================================

module cdu_pair_stack (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic [2:0]  push_count,
    input  logic [63:0] push_data,
    input  logic        push_taken,
    input  logic        pop,
    input  logic [6:0]  reserved_slots,
    output logic        top_valid,
    output logic [15:0] top_data,
    output logic [6:0]  free_slots,
    output logic        empty
);

    // Push entry s is push_data[16*s +: 16]; the highest one ends on top.
    // With push_taken the highest one is written but taken at once, so
    // the slot writes do not wait for the walk's decision.

    // Slot pointers are 6 bits and wrap with the 64-entry cache
    localparam int ENTRIES       = 64;
    localparam int SPILL_ENTRIES = 256;
    localparam int SPILL_MARK    = 8;
    localparam int FILL_MARK     = 4;

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    logic [15:0]        cache [ENTRIES];
    logic [5:0]         top;
    logic [ENTRIES-1:0] top_select;
    logic [5:0]         bottom;
    logic [6:0]         count;
    logic [8:0]         spill_count;
    logic               fill_pending;
    logic               take_one;

    logic        spill;
    logic        fill_issue;
    logic        fill_write;
    logic [5:0]  fill_slot;
    logic [15:0] spill_word;
    // Stack entries use the low half of the spill word
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] memory_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  memory_addr;

    // Cache slot arithmetic, offsets -1 and 1
    function automatic logic [5:0] slot_add(input logic [5:0] base, input logic signed [3:0] offset);
        return base + 6'($signed(offset));
    endfunction

    // ------------------------------------------------------------------
    // Capacity
    // ------------------------------------------------------------------

    assign top_valid  = (count != 7'd0);
    assign free_slots = 7'(ENTRIES) - count - {6'd0, fill_pending};
    assign empty      = (count == 7'd0) && (spill_count == 9'd0) && !fill_pending;

    // ------------------------------------------------------------------
    // Spill and fill
    // ------------------------------------------------------------------

    // Spill and fill never meet, because fills stop below FILL_MARK
    // and spills start above SPILL_MARK, and both move one entry a cycle.
    assign spill = !clear
                && (count > 7'(SPILL_MARK))
                && (spill_count < 9'(SPILL_ENTRIES))
                && !fill_pending;

    // A fill takes only a slot that no outstanding fetch has reserved
    assign fill_issue = !clear
                     && !spill
                     && ((count + {6'd0, fill_pending}) < 7'(FILL_MARK))
                     && (spill_count != 9'd0)
                     && (free_slots > reserved_slots);

    assign fill_write = fill_pending && !clear;
    assign fill_slot  = slot_add(bottom, -4'sd1);
    assign spill_word = cache[bottom];

    always_comb begin
        if (spill) begin
            memory_addr = spill_count[7:0];
        end
        else begin
            memory_addr = spill_count[7:0] - 8'd1;
        end
    end

    cdu_sram_256x32 u_spill_memory (
        .clk   (clk),
        .ce    (spill || fill_issue),
        .we    (spill),
        .addr  (memory_addr),
        .wdata ({16'd0, spill_word}),
        .rdata (memory_rdata)
    );

    // ------------------------------------------------------------------
    // Cache writes
    // ------------------------------------------------------------------

    // The pushes of a cycle are registered and written in the next cycle,
    // so the bank decode is not in the walk's test cycle. The walk never
    // pops in a cycle with pushes, so the first push goes to the slot
    // above the top and the writes do not wait for the pop decision.
    logic [2:0]  write_count;
    logic [63:0] write_data;
    logic [5:0]  write_base;

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            write_count <= 3'd0;
        end
        else begin
            write_count <= push_count;
        end
    end

    always_ff @(posedge clk) begin
        write_data <= push_data;
        write_base <= top;
    end

    // The writes of a cycle land in consecutive slots, so each bank (slot
    // bits 1:0) takes at most one of them.
    logic [1:0]  push_index [4];
    logic        bank_write [4];
    logic [3:0]  bank_row [4];
    logic [15:0] bank_data [4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            push_index[b] = 2'(b) - write_base[1:0];
            bank_write[b] = write_count > {1'b0, push_index[b]};
            bank_row[b]   = write_base[5:2] + 4'(2'(b) < write_base[1:0]);
            bank_data[b]  = write_data[16*push_index[b] +: 16];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (bank_write[i % 4] && (bank_row[i % 4] == 4'(i / 4))) begin
                cache[i] <= bank_data[i % 4];
            end
            else if (fill_write && (fill_slot == 6'(i))) begin
                cache[i] <= memory_rdata[15:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Top entry
    // ------------------------------------------------------------------

    // A push that ends on top is still on its way to the cache in the
    // next cycle, so it is kept here for that cycle's read. Of the pushes
    // of a cycle, the last one ends on top, or the one below it when the
    // walk takes the last one at once.
    logic        pushed_top_valid;
    logic [15:0] pushed_top;
    logic [15:0] pushed_last;
    logic [15:0] pushed_below;

    always_comb begin
        pushed_last  = push_data[15:0];
        pushed_below = push_data[15:0];
        for (int s = 1; s < 4; s++) begin
            if (push_count == 3'(s + 1)) begin
                pushed_last  = push_data[16*s +: 16];
                pushed_below = push_data[16*(s - 1) +: 16];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            pushed_top_valid <= 1'b0;
        end
        else if (take_one) begin
            pushed_top_valid <= (push_count >= 3'd2);
        end
        else begin
            pushed_top_valid <= (push_count != 3'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (take_one) begin
            pushed_top <= pushed_below;
        end
        else begin
            pushed_top <= pushed_last;
        end
    end

    // The cached top entry is a register, loaded with the entry that is on
    // top in the next cycle. The entry below the top is read in advance,
    // so the pop only selects between two values at the register. Both
    // reads see this cycle's cache writes and fill.
    logic [15:0]        cached_top;
    logic [15:0]        staying_top;
    logic [15:0]        below_top;
    logic [15:0]        below_cached;
    logic [ENTRIES-1:0] below_select;
    logic [5:0]         top_slot;
    logic [5:0]         below_slot;
    logic [5:0]         below_offset;
    logic               below_written;

    assign top_slot      = top - 6'd1;
    assign below_slot    = top - 6'd2;
    assign below_select  = {top_select[0], top_select[ENTRIES-1:1]};
    assign below_offset  = below_slot - write_base;
    assign below_written = {3'd0, write_count} > below_offset;

    always_comb begin
        below_cached = 16'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            below_cached = below_cached | (cache[i] & {16{below_select[i]}});
        end
    end

    always_comb begin
        if (below_written) begin
            below_top = write_data[16*below_offset[1:0] +: 16];
        end
        else if (fill_write && (fill_slot == below_slot)) begin
            below_top = memory_rdata[15:0];
        end
        else begin
            below_top = below_cached;
        end
    end

    always_comb begin
        if (pushed_top_valid) begin
            staying_top = pushed_top;
        end
        else if (fill_write && (fill_slot == top_slot)) begin
            staying_top = memory_rdata[15:0];
        end
        else begin
            staying_top = cached_top;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            cached_top <= below_top;
        end
        else begin
            cached_top <= staying_top;
        end
    end

    assign top_data = pushed_top_valid ? pushed_top : cached_top;

    // ------------------------------------------------------------------
    // Pointers and counts
    // ------------------------------------------------------------------

    // The pushes move the pointers first, and the one entry that the walk
    // takes (a pop or the top push) is subtracted last, because it is the
    // latest input of the cycle.
    logic [5:0]         top_pushed;
    logic [5:0]         top_taken;
    logic [6:0]         count_pushed;
    logic [6:0]         count_taken;
    logic [ENTRIES-1:0] select_pushed;
    logic [ENTRIES-1:0] select_taken;

    assign take_one     = push_taken || pop;
    assign top_pushed   = top + 6'(push_count);
    assign top_taken    = top_pushed - 6'd1;
    assign count_pushed = count + 7'(push_count) - 7'(spill) + 7'(fill_write);
    assign count_taken  = count_pushed - 7'd1;
    assign select_taken = {select_pushed[0], select_pushed[ENTRIES-1:1]};

    always_comb begin
        case (push_count)
            3'd1    : select_pushed = {top_select[ENTRIES-2:0], top_select[ENTRIES-1]};
            3'd2    : select_pushed = {top_select[ENTRIES-3:0], top_select[ENTRIES-1:ENTRIES-2]};
            3'd3    : select_pushed = {top_select[ENTRIES-4:0], top_select[ENTRIES-1:ENTRIES-3]};
            3'd4    : select_pushed = {top_select[ENTRIES-5:0], top_select[ENTRIES-1:ENTRIES-4]};
            default : select_pushed = top_select;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            top          <= 6'd0;
            top_select   <= {1'b1, {(ENTRIES - 1){1'b0}}};
            bottom       <= 6'd0;
            count        <= 7'd0;
            spill_count  <= 9'd0;
            fill_pending <= 1'b0;
        end
        else begin
            if (take_one) begin
                top        <= top_taken;
                top_select <= select_taken;
                count      <= count_taken;
            end
            else begin
                top        <= top_pushed;
                top_select <= select_pushed;
                count      <= count_pushed;
            end
            if (spill) begin
                bottom <= slot_add(bottom, 4'sd1);
            end
            else if (fill_write) begin
                bottom <= fill_slot;
            end
            spill_count  <= spill_count + 9'(spill) - 9'(fill_issue);
            fill_pending <= fill_issue;
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // A run from a random state has no valid history before its first
    // reset, so the checks start three cycles after one has been seen.
    logic       reset_seen;
    logic [2:0] reset_history;
    logic       checks_off;
    logic [7:0] count_next;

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

    assign count_next = 8'(count) + 8'(push_count) - 8'(push_taken) - 8'(pop) - 8'(spill) + 8'(fill_write);

    cache_overflow : assert property (@(posedge clk) disable iff (checks_off || clear)
        count_next <= 8'(ENTRIES));

    spill_overflow : assert property (@(posedge clk) disable iff (checks_off)
        spill_count <= 9'(SPILL_ENTRIES));

    pop_when_empty : assert property (@(posedge clk) disable iff (checks_off || clear)
        !pop || top_valid);

    push_with_pop : assert property (@(posedge clk) disable iff (checks_off || clear)
        !pop || (push_count == 3'd0));

    pop_and_take : assert property (@(posedge clk) disable iff (checks_off || clear)
        !(pop && push_taken));

    push_too_many : assert property (@(posedge clk) disable iff (checks_off || clear)
        push_count <= 3'd4);

    cached_top_stale : assert property (@(posedge clk) disable iff (checks_off || clear)
        !top_valid || pushed_top_valid || (cached_top == cache[top_slot]));

endmodule
