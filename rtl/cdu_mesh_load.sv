// ==================================================================
// cdu_mesh_load.sv  Mesh load port, write pointer and bank select
// ==================================================================

module cdu_mesh_load (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_reset_n,
    input  logic         scan_en,
    input  logic         reset_active,

    // Load port
    input  logic         load_valid,
    output logic         load_ready,
    input  logic [255:0] load_data,

    // Command from LOAD_CMD
    input  logic         start,
    input  logic [22:0]  command,
    input  logic         env_valid_next,
    input  logic         queries_idle,
    output logic         load_active,

    // Bank writes
    output logic [7:0]   env_write,
    output logic [1:0]   lib_write,
    output logic [7:0]   write_row,
    output logic [255:0] write_data
);

    localparam logic [1:0] MEMORY_NODES     = 2'd0;
    localparam logic [1:0] MEMORY_TRIANGLES = 2'd1;
    localparam logic [1:0] MEMORY_LIBRARY   = 2'd2;

    logic         beat_valid;
    logic [255:0] beat_data;
    logic         beat_clk;
    logic [10:0]  beats_owed;
    logic [10:0]  beats_moving;
    logic [1:0]   memory;
    logic [9:0]   pointer;
    logic         write_pending;
    logic         write_clk;

    // ------------------------------------------------------------------
    // Pin register
    // ------------------------------------------------------------------

    cdu_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (load_ready),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= load_data;
    end

    // A beat is written the cycle after it arrives, so no skid is needed.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= load_ready && load_valid;
        end
    end

    // ------------------------------------------------------------------
    // Command and pointer
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beats_owed <= 11'd0;
        end else if (start) begin
            beats_owed <= command[22:12];
        end else if (beat_valid) begin
            beats_owed <= beats_owed - 11'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            memory  <= command[1:0];
            pointer <= command[11:2];
        end else if (beat_valid) begin
            pointer <= pointer + 10'd1;
        end
    end

    // ------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------

    // load_ready is registered and the pin register shows a beat one
    // cycle late, so the beats still owed must cover the one in the pin
    // register and the one that may be crossing the port now.
    // port_reset_n is the rst_n pin, which closes the port from the cycle
    // after it falls.
    assign beats_moving = {10'd0, beat_valid} + {10'd0, load_ready};

    always_ff @(posedge clk) begin
        if (!rst_n || !port_reset_n) begin
            load_ready <= 1'b0;
        end else begin
            load_ready <= !reset_active && !env_valid_next && queries_idle && (beats_owed > beats_moving);
        end
    end

    // ------------------------------------------------------------------
    // Bank write
    // ------------------------------------------------------------------

    always_comb begin
        env_write = '0;
        lib_write = '0;
        if (beat_valid) begin
            case (memory)
                MEMORY_NODES:     env_write[{1'b0, pointer[1:0]}] = 1'b1;
                MEMORY_TRIANGLES: env_write[{1'b1, pointer[1:0]}] = 1'b1;
                MEMORY_LIBRARY:   lib_write[pointer[0]] = 1'b1;
                default:          ;
            endcase
        end
    end

    assign write_row = (memory == MEMORY_LIBRARY) ? pointer[8:1] : pointer[9:2];

    cdu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      ((|env_write) || (|lib_write)),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data <= beat_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= (|env_write) || (|lib_write);
        end
    end

    assign load_active = (beats_owed != 11'd0) || beat_valid || write_pending;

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

    beat_expected : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !beat_valid || (beats_owed != 11'd0));

    start_when_idle : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !start || !load_active);

endmodule
