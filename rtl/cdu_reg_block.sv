// ==================================================================
// cdu_reg_block.sv  Register port, control registers and counters
// ==================================================================

module cdu_reg_block (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_reset_n,
    input  logic        reset_active,

    // Register port
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [9:0]  reg_addr,
    // Bits 31:23 of a write hold no field, so no register takes them
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Configuration
    output logic        env_valid_next,
    output logic [9:0]  cfg_env_root,
    output logic [7:0]  cfg_link_present,

    // Mesh load
    output logic        load_start,
    output logic [22:0] load_command,
    input  logic        load_active,
    output logic        queries_idle,

    // Events
    input  logic        query_accepted,
    input  logic        result_delivered,
    input  logic        result_collide,
    input  logic [3:0]  stat_node_test,
    input  logic [3:0]  stat_tri_test,
    input  logic [3:0]  stat_fetch_rt_valid,
    input  logic [23:0] stat_fetch_rt
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [9:0]  ADDR_CTRL         = 10'h000;
    localparam logic [9:0]  ADDR_STATUS       = 10'h001;
    localparam logic [9:0]  ADDR_LOAD_CMD     = 10'h002;
    localparam logic [9:0]  ADDR_ENV_ROOT     = 10'h003;
    localparam logic [9:0]  ADDR_LINK_PRESENT = 10'h004;
    localparam logic [9:0]  ADDR_QUERIES      = 10'h010;
    localparam logic [9:0]  ADDR_RESULTS      = 10'h011;
    localparam logic [9:0]  ADDR_COLLISIONS   = 10'h012;
    localparam logic [9:0]  ADDR_NODE_TESTS   = 10'h013;
    localparam logic [9:0]  ADDR_TRI_TESTS    = 10'h014;
    localparam logic [9:0]  ADDR_CYCLES       = 10'h015;
    localparam logic [9:0]  ADDR_FETCH_RT_MAX = 10'h016;
    localparam logic [9:0]  ADDR_ID           = 10'h0FF;

    localparam logic [31:0] BLOCK_ID          = 32'h4643_0001;

    // ------------------------------------------------------------------
    // Pin registers and handshake
    // ------------------------------------------------------------------

    logic        request;
    logic        write;
    logic [9:0]  address;
    logic [22:0] wdata;
    logic        stale;
    logic        served;
    logic        access;
    logic        write_access;
    logic [31:0] read_value;
    logic [31:0] read_data;

    always_ff @(posedge clk) begin
        request <= reg_req;
        write   <= reg_we;
        address <= reg_addr;
        wdata   <= reg_wdata[22:0];
    end

    // A request still high from before the reset belongs to a dropped
    // access. It is not served until reg_req has been low once.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stale <= request;
        end else if (!request) begin
            stale <= 1'b0;
        end
    end

    assign access       = request && !served && !stale && !reset_active;
    assign write_access = access && write;

    // served takes the top reset alone, so that a request already served
    // is not taken again in the cycles before the reset reaches the
    // registers.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            served <= 1'b0;
        end else if (access) begin
            served <= 1'b1;
        end else if (!request) begin
            served <= 1'b0;
        end
    end

    // The acknowledge rises one cycle after the access, so that the read
    // value crosses to the west pins from a register of its own. It falls
    // in the cycle after the registered request does. port_reset_n is the
    // rst_n pin, which clears it from the cycle after the pin falls.
    always_ff @(posedge clk) begin
        if (!rst_n || !port_reset_n) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= served && request;
        end
    end

    // ------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------

    logic env_valid;
    logic refused;
    logic command_refused;

    assign command_refused = env_valid || !queries_idle || load_active;

    // The query and load ports take the new value at the same edge as
    // the register, so no transfer crosses either port after the write.
    assign env_valid_next = (write_access && (address == ADDR_CTRL)) ? wdata[0] : env_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            env_valid        <= 1'b0;
            cfg_env_root     <= 10'd0;
            cfg_link_present <= 8'd0;
            load_command     <= 23'd0;
            load_start       <= 1'b0;
            refused          <= 1'b0;
        end else begin
            load_start <= write_access && (address == ADDR_LOAD_CMD) && !command_refused;

            env_valid <= env_valid_next;
            if (write_access && (address == ADDR_ENV_ROOT)) begin
                cfg_env_root <= wdata[9:0];
            end
            if (write_access && (address == ADDR_LINK_PRESENT)) begin
                cfg_link_present <= wdata[7:0];
            end
            if (write_access && (address == ADDR_LOAD_CMD) && !command_refused) begin
                load_command <= wdata;
            end

            if (write_access && (address == ADDR_LOAD_CMD) && command_refused) begin
                refused <= 1'b1;
            end else if (write_access && (address == ADDR_STATUS) && wdata[3]) begin
                refused <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Event registers
    // ------------------------------------------------------------------

    // The events come from across the strip and are registered here
    // before they are counted.
    logic            accept_seen;
    logic            deliver_seen;
    logic            collide_seen;
    logic [3:0]      node_seen;
    logic [3:0]      tri_seen;
    logic [3:0]      round_trip_seen;
    logic [3:0][5:0] round_trip;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_seen     <= 1'b0;
            deliver_seen    <= 1'b0;
            collide_seen    <= 1'b0;
            node_seen       <= 4'b0;
            tri_seen        <= 4'b0;
            round_trip_seen <= 4'b0;
        end else begin
            accept_seen     <= query_accepted;
            deliver_seen    <= result_delivered;
            collide_seen    <= result_collide;
            node_seen       <= stat_node_test;
            tri_seen        <= stat_tri_test;
            round_trip_seen <= stat_fetch_rt_valid;
        end
    end

    always_ff @(posedge clk) begin
        round_trip <= stat_fetch_rt;
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    logic [31:0] queries;
    logic [31:0] results;
    logic [31:0] collisions;
    logic [31:0] node_tests;
    logic [31:0] tri_tests;
    logic [31:0] cycles;
    logic [5:0]  fetch_rt_max;
    logic [5:0]  longest;
    logic [7:0]  queries_open;
    logic [2:0]  node_count;
    logic [2:0]  tri_count;

    assign node_count = {2'b0, node_seen[0]} + {2'b0, node_seen[1]} + {2'b0, node_seen[2]} + {2'b0, node_seen[3]};
    assign tri_count  = {2'b0, tri_seen[0]} + {2'b0, tri_seen[1]} + {2'b0, tri_seen[2]} + {2'b0, tri_seen[3]};

    always_comb begin
        longest = fetch_rt_max;
        for (int lane = 0; lane < 4; lane++) begin
            if (round_trip_seen[lane] && (round_trip[lane] > longest)) begin
                longest = round_trip[lane];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queries      <= 32'd0;
            results      <= 32'd0;
            collisions   <= 32'd0;
            node_tests   <= 32'd0;
            tri_tests    <= 32'd0;
            cycles       <= 32'd0;
            fetch_rt_max <= 6'd0;
        end else begin
            queries    <= queries + {31'd0, accept_seen};
            results    <= results + {31'd0, deliver_seen};
            collisions <= collisions + {31'd0, collide_seen};
            node_tests <= node_tests + {29'd0, node_count};
            tri_tests  <= tri_tests + {29'd0, tri_count};
            cycles     <= cycles + 32'd1;

            if (write_access && (address == ADDR_FETCH_RT_MAX)) begin
                fetch_rt_max <= 6'd0;
            end else begin
                fetch_rt_max <= longest;
            end
        end
    end

    // Accepted queries not yet answered, for the load rules
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queries_open <= 8'd0;
        end else begin
            queries_open <= queries_open + {7'd0, accept_seen} - {7'd0, deliver_seen};
        end
    end

    assign queries_idle = (queries_open == 8'd0);

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    always_comb begin
        case (address)
            ADDR_CTRL:         read_value = {31'd0, env_valid};
            ADDR_STATUS:       read_value = {28'd0, refused, reset_active, !queries_idle, load_active};
            ADDR_LOAD_CMD:     read_value = {9'd0, load_command};
            ADDR_ENV_ROOT:     read_value = {22'd0, cfg_env_root};
            ADDR_LINK_PRESENT: read_value = {24'd0, cfg_link_present};
            ADDR_QUERIES:      read_value = queries;
            ADDR_RESULTS:      read_value = results;
            ADDR_COLLISIONS:   read_value = collisions;
            ADDR_NODE_TESTS:   read_value = node_tests;
            ADDR_TRI_TESTS:    read_value = tri_tests;
            ADDR_CYCLES:       read_value = cycles;
            ADDR_FETCH_RT_MAX: read_value = {26'd0, fetch_rt_max};
            ADDR_ID:           read_value = BLOCK_ID;
            default:           read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (access) begin
            read_data <= write ? 32'd0 : read_value;
        end
    end

    always_ff @(posedge clk) begin
        if (served && !reg_ack) begin
            reg_rdata <= read_data;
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

    result_has_query : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !deliver_seen || !queries_idle || accept_seen);

endmodule
