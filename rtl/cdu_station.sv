// ==================================================================
// cdu_station.sv  Per-lane environment and library request station
// ==================================================================

module cdu_station (
    input  logic        clk,
    input  logic        rst_n,

    // Lane requests
    input  logic        env_req_valid,
    input  logic [10:0] env_req_addr,
    input  logic [3:0]  env_req_tag,
    output logic        env_req_credit,
    input  logic        lib_req_valid,
    input  logic [8:0]  lib_req_addr,
    output logic        lib_req_credit,

    // Match
    output logic [7:0]  env_request,
    output logic [95:0] env_candidate,
    input  logic [7:0]  env_grant,
    output logic [1:0]  lib_request,
    output logic [27:0] lib_candidate,
    input  logic [1:0]  lib_grant
);

    // Bit of the pair i < j in an order vector over size entries
    function automatic int pair_index(input int i, input int j, input int size);
        return i * size - (i * (i + 1)) / 2 + (j - i - 1);
    endfunction

    // ------------------------------------------------------------------
    // Environment entries
    // ------------------------------------------------------------------

    logic [7:0]      env_valid;
    logic [7:0][2:0] env_bank;
    logic [7:0][7:0] env_row;
    logic [7:0][3:0] env_tag;
    logic [27:0]     env_order;
    logic [7:0]      env_before [8];
    logic [7:0]      env_slot;
    logic [7:0]      env_waiting [8];
    logic [7:0]      env_oldest [8];
    logic [7:0]      env_granted;

    // Lowest free entry
    assign env_slot = ~env_valid & (env_valid + 1'b1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            env_valid <= '0;
        end else begin
            env_valid <= (env_valid & ~env_granted) | (env_req_valid ? env_slot : 8'b0);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 8; entry++) begin
            if (env_req_valid && env_slot[entry]) begin
                env_bank[entry] <= {env_req_addr[10], env_req_addr[1:0]};
                env_row[entry]  <= env_req_addr[9:2];
                env_tag[entry]  <= env_req_tag;
            end
        end
    end

    // Arrival order, one bit for each pair of entries i < j, set when
    // entry i is older. The pairs are packed in one vector so that each
    // bit is one register of its own in the netlist.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            for (int j = i + 1; j < 8; j++) begin
                if (env_req_valid && env_slot[j]) begin
                    env_order[pair_index(i, j, 8)] <= 1'b1;
                end else if (env_req_valid && env_slot[i]) begin
                    env_order[pair_index(i, j, 8)] <= 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
                if (i < j) begin
                    env_before[i][j] = env_order[pair_index(i, j, 8)];
                end else if (i > j) begin
                    env_before[i][j] = !env_order[pair_index(j, i, 8)];
                end else begin
                    env_before[i][j] = 1'b0;
                end
            end
        end
    end

    // Oldest waiting entry for each bank
    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            for (int entry = 0; entry < 8; entry++) begin
                env_waiting[bank][entry] = env_valid[entry] && (env_bank[entry] == 3'(bank));
            end
        end

        for (int bank = 0; bank < 8; bank++) begin
            for (int entry = 0; entry < 8; entry++) begin
                env_oldest[bank][entry] = env_waiting[bank][entry];
                for (int other = 0; other < 8; other++) begin
                    if (other != entry && env_waiting[bank][other] && !env_before[entry][other]) begin
                        env_oldest[bank][entry] = 1'b0;
                    end
                end
            end
        end
    end

    always_comb begin
        env_candidate = '0;
        env_granted   = '0;
        for (int bank = 0; bank < 8; bank++) begin
            env_request[bank] = |env_waiting[bank];
            for (int entry = 0; entry < 8; entry++) begin
                if (env_oldest[bank][entry]) begin
                    env_candidate[12*bank +: 12] = env_candidate[12*bank +: 12] | {env_row[entry], env_tag[entry]};
                end
                if (env_oldest[bank][entry] && env_grant[bank]) begin
                    env_granted[entry] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            env_req_credit <= 1'b0;
        end else begin
            env_req_credit <= |env_granted;
        end
    end

    // ------------------------------------------------------------------
    // Library entries
    // ------------------------------------------------------------------

    logic [3:0]      lib_valid;
    logic [8:0]      lib_addr [4];
    logic [5:0]      lib_order;
    logic [3:0]      lib_before [4];
    logic [3:0]      lib_slot;
    logic [3:0]      lib_waiting [2];
    logic [3:0]      lib_oldest [2];
    logic [3:0]      lib_granted;
    logic [2:0]      lib_owed;
    logic [2:0]      lib_due;

    assign lib_slot = ~lib_valid & (lib_valid + 1'b1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lib_valid <= '0;
        end else begin
            lib_valid <= (lib_valid & ~lib_granted) | (lib_req_valid ? lib_slot : 4'b0);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 4; entry++) begin
            if (lib_req_valid && lib_slot[entry]) begin
                lib_addr[entry] <= lib_req_addr;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                if (lib_req_valid && lib_slot[j]) begin
                    lib_order[pair_index(i, j, 4)] <= 1'b1;
                end else if (lib_req_valid && lib_slot[i]) begin
                    lib_order[pair_index(i, j, 4)] <= 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i < j) begin
                    lib_before[i][j] = lib_order[pair_index(i, j, 4)];
                end else if (i > j) begin
                    lib_before[i][j] = !lib_order[pair_index(j, i, 4)];
                end else begin
                    lib_before[i][j] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            for (int entry = 0; entry < 4; entry++) begin
                lib_waiting[bank][entry] = lib_valid[entry] && (lib_addr[entry][0] == bank[0]);
            end
        end

        for (int bank = 0; bank < 2; bank++) begin
            for (int entry = 0; entry < 4; entry++) begin
                lib_oldest[bank][entry] = lib_waiting[bank][entry];
                for (int other = 0; other < 4; other++) begin
                    if (other != entry && lib_waiting[bank][other] && !lib_before[entry][other]) begin
                        lib_oldest[bank][entry] = 1'b0;
                    end
                end
            end
        end
    end

    // Candidate: row addr[8:1], entry offset addr[5:0]
    always_comb begin
        lib_candidate = '0;
        lib_granted   = '0;
        for (int bank = 0; bank < 2; bank++) begin
            lib_request[bank] = |lib_waiting[bank];
            for (int entry = 0; entry < 4; entry++) begin
                if (lib_oldest[bank][entry]) begin
                    lib_candidate[14*bank +: 14] = lib_candidate[14*bank +: 14] | {lib_addr[entry][8:1], lib_addr[entry][5:0]};
                end
                if (lib_oldest[bank][entry] && lib_grant[bank]) begin
                    lib_granted[entry] = 1'b1;
                end
            end
        end
    end

    // Credits: the port returns one a cycle, but both banks can grant
    // this lane in one cycle, so the surplus waits in lib_owed.
    assign lib_due = lib_owed + {2'b00, lib_grant[0]} + {2'b00, lib_grant[1]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lib_owed       <= 3'd0;
            lib_req_credit <= 1'b0;
        end else begin
            lib_owed       <= (lib_due == 3'd0) ? 3'd0 : lib_due - 3'd1;
            lib_req_credit <= (lib_due != 3'd0);
        end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    // A run from a random state has no valid history before its first
    // reset, so the checks start once the reset has been seen.
    logic reset_seen;

    initial reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    env_station_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !env_req_valid || !(&env_valid));

    lib_station_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !lib_req_valid || !(&lib_valid));

    env_grant_requested : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        (env_grant & ~env_request) == 8'b0);

    lib_grant_requested : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        (lib_grant & ~lib_request) == 2'b0);

endmodule
