// ==================================================================
// scan_harness.sv  Shift a random pattern through every scan chain
// ==================================================================

`timescale 1ps / 1ps

module scan_harness;

    parameter int CHAINS = 4;

    localparam int PERIOD     = 10000;
    localparam int MAX_CYCLES = 8192;

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------

    // Only the clock and scan pins are driven. Functional inputs float,
    // which leaves the D side unknown and so proves that every flop
    // takes SI while scan_en is high.
    logic              clk;
    logic              scan_en;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    `SCAN_DUT dut (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Chains
    // ------------------------------------------------------------------

    int                    length   [CHAINS];
    bit                    invert   [CHAINS];
    logic [MAX_CYCLES-1:0] pattern  [CHAINS];
    int                    checked  [CHAINS];
    int                    mismatch [CHAINS];
    int                    cycles;
    int                    seed;
    int                    state;
    int                    value;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        state = seed;
        void'($urandom(state));

        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("ERROR no length for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
                $display("ERROR no inversion for chain %0d", chain);
                $finish;
            end
            invert[chain] = value[0];
            if (length[chain] + 128 > cycles) begin
                cycles = length[chain] + 128;
            end
            for (int word = 0; word < MAX_CYCLES / 32; word++) begin
                pattern[chain][32*word +: 32] = $urandom;
            end
            checked[chain]  = 0;
            mismatch[chain] = 0;
        end
        if (cycles >= MAX_CYCLES) begin
            $display("ERROR a chain of %0d flops is longer than the harness allows", cycles - 128);
            $finish;
        end

        // Shift
        scan_en = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][0];
        end
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
                        mismatch[chain]++;
                        if (mismatch[chain] <= 3) begin
                            $display("MISMATCH chain %0d cycle %0d: %b, expected %b", chain, cycle,
                                     scan_out[chain], pattern[chain][cycle - length[chain]] ^ invert[chain]);
                        end
                    end
                end
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("CHAIN %0d length=%0d invert=%0d checked=%0d mismatches=%0d",
                     chain, length[chain], invert[chain], checked[chain], mismatch[chain]);
        end
        $finish;
    end

endmodule
