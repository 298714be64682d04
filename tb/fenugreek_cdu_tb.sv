// ==================================================================
// fenugreek_cdu_tb.sv  Self-checking top-level testbench
// ==================================================================

`timescale 1ns/1ps

module fenugreek_cdu_tb;

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------

  localparam logic [9:0]  REG_CTRL         = 10'h000;
  localparam logic [9:0]  REG_STATUS       = 10'h001;
  localparam logic [9:0]  REG_LOAD_CMD     = 10'h002;
  localparam logic [9:0]  REG_ENV_ROOT     = 10'h003;
  localparam logic [9:0]  REG_LINK_PRESENT = 10'h004;
  localparam logic [9:0]  REG_QUERIES      = 10'h010;
  localparam logic [9:0]  REG_RESULTS      = 10'h011;
  localparam logic [9:0]  REG_COLLISIONS   = 10'h012;
  localparam logic [9:0]  REG_NODE_TESTS   = 10'h013;
  localparam logic [9:0]  REG_TRI_TESTS    = 10'h014;
  localparam logic [9:0]  REG_CYCLES       = 10'h015;
  localparam logic [9:0]  REG_FETCH_RT_MAX = 10'h016;
  localparam logic [9:0]  REG_ID           = 10'h0FF;

  localparam logic [31:0] ID_VALUE         = 32'h4643_0001;

  localparam int          MEM_NODES        = 0;
  localparam int          MEM_TRIS         = 1;
  localparam int          MEM_LIBRARY      = 2;
  localparam int          MEM_NONE         = 3;

  localparam int          SOURCE_NODES     = 0;
  localparam int          SOURCE_TRIS      = 1;
  localparam int          SOURCE_LIBRARY   = 2;
  localparam int          SOURCE_RANDOM    = 3;

  localparam int          READY_ALWAYS     = 0;
  localparam int          READY_RANDOM     = 1;
  localparam int          READY_STALLS     = 2;
  localparam int          READY_NEVER      = 3;
  localparam int          READY_ALTERNATE  = 4;

  localparam int          RESET_CYCLES     = 16;
  // Cycle R is the first with rst_n low at the pin and E the first with
  // it high again. The ports are closed from R + 2, the reset clears the
  // lanes from R + 4, and the first access takes place in E + 5. The
  // outputs of a lane are defined from E + 2 of the reset at its own pin.
  localparam int          RESET_QUIET      = 2;
  localparam int          RESET_REACH      = 4;
  localparam int          RESET_OPEN       = 5;
  localparam int          LANE_SETTLE      = 2;
  localparam int          ROUND_TRIP_LIMIT = 5;

  localparam int          MAX_QUERIES      = 16384;
  localparam int          SPARE_QUERY      = MAX_QUERIES - 1;
  localparam int          SPARE_WALKER     = MAX_QUERIES - 2;
  localparam int          MAX_CASE_QUERIES = 15360;
  localparam int          MAX_HITS         = 1 << 20;
  localparam logic [31:0] HIT_END          = 32'hFFFF_FFFF;

  localparam int          REG_TIMEOUT      = 64;

  // The lane is built with the MULTIPLIERS value chosen at first
  // synthesis (the specification, section 8.6)
  localparam int          MULTIPLIERS      = 4;
  localparam int          LINK_TRIANGLES   = 32;
  localparam int          TESTER_WINDOW    = (36 + MULTIPLIERS - 1) / MULTIPLIERS;

  localparam logic [63:0] ANSWER_OUT_OF_RANGE = 64'h0000_0000_0003_0000;
  localparam logic [63:0] ANSWER_MISSING_LINK = 64'h0000_0000_0004_0000;
  localparam logic [63:0] ANSWER_COLLIDE      = 64'h0000_0000_0001_0000;
  localparam logic [95:0] EMPTY_BOX           = {{3{16'h8000}}, {3{16'h7FFF}}};

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         scan_en      = 1'b0;
  logic [19:0]  scan_in      = '0;
  logic [19:0]  scan_out;
  logic         query_valid  = 1'b0;
  logic         query_ready;
  logic [255:0] query_data   = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [63:0]  result_data;
  logic         load_valid   = 1'b0;
  logic         load_ready;
  logic [255:0] load_data    = '0;
  logic         reg_req      = 1'b0;
  logic         reg_we       = 1'b0;
  logic [9:0]   reg_addr     = '0;
  logic [31:0]  reg_wdata    = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  fenugreek_cdu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .query_valid  (query_valid),
    .query_ready  (query_ready),
    .query_data   (query_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // ----------------------------------------------------------------
  // Lane at its own ports
  // ----------------------------------------------------------------

  // The top's banks return every fetch within a few cycles, so a second
  // lane stands beside the top and the bench serves its fetches as late
  // as a test needs. Its clock runs only while a test uses it, to keep
  // the other runs fast.
  logic         solo_clock_on           = 1'b0;
  logic         solo_reset_hold         = 1'b0;
  logic         solo_clk;
  logic         solo_rst_n;
  logic [3:0]   solo_scan_out;
  logic         solo_query_valid        = 1'b0;
  logic         solo_query_ready;
  logic [255:0] solo_query_data         = '0;
  logic         solo_result_valid;
  logic         solo_result_ready       = 1'b0;
  logic [63:0]  solo_result_data;
  logic         solo_env_req_valid;
  logic [10:0]  solo_env_req_addr;
  logic [3:0]   solo_env_req_tag;
  logic         solo_env_req_credit     = 1'b0;
  logic         solo_env_rsp_next_valid = 1'b0;
  logic [3:0]   solo_env_rsp_next_tag   = '0;
  logic         solo_env_rsp_valid      = 1'b0;
  logic [3:0]   solo_env_rsp_tag        = '0;
  logic [255:0] solo_env_rsp_data       = '0;
  logic         solo_lib_req_valid;
  logic [8:0]   solo_lib_req_addr;
  logic         solo_lib_req_credit     = 1'b0;
  logic [1:0]   solo_lib_rsp_valid      = '0;
  logic [5:0]   solo_lib_rsp_tag0       = '0;
  logic [5:0]   solo_lib_rsp_tag1       = '0;
  logic [255:0] solo_lib_rsp_data0      = '0;
  logic [255:0] solo_lib_rsp_data1      = '0;
  logic [9:0]   solo_env_root           = '0;
  logic [7:0]   solo_link_present       = '0;
  logic         solo_node_test;
  logic         solo_tri_test;
  logic         solo_fetch_rt_valid;
  logic [5:0]   solo_fetch_rt;

  assign solo_clk   = clk & solo_clock_on;
  assign solo_rst_n = rst_n & !solo_reset_hold;

  cdu_lane u_solo_lane (
    .clk                 (solo_clk),
    .rst_n               (solo_rst_n),
    .scan_en             (1'b0),
    .scan_in             (4'b0),
    .scan_out            (solo_scan_out),
    .query_valid         (solo_query_valid),
    .query_ready         (solo_query_ready),
    .query_data          (solo_query_data),
    .result_valid        (solo_result_valid),
    .result_ready        (solo_result_ready),
    .result_data         (solo_result_data),
    .env_req_valid       (solo_env_req_valid),
    .env_req_addr        (solo_env_req_addr),
    .env_req_tag         (solo_env_req_tag),
    .env_req_credit      (solo_env_req_credit),
    .env_rsp_next_valid  (solo_env_rsp_next_valid),
    .env_rsp_next_tag    (solo_env_rsp_next_tag),
    .env_rsp_valid       (solo_env_rsp_valid),
    .env_rsp_tag         (solo_env_rsp_tag),
    .env_rsp_data        (solo_env_rsp_data),
    .lib_req_valid       (solo_lib_req_valid),
    .lib_req_addr        (solo_lib_req_addr),
    .lib_req_credit      (solo_lib_req_credit),
    .lib_rsp_valid       (solo_lib_rsp_valid),
    .lib_rsp_tag0        (solo_lib_rsp_tag0),
    .lib_rsp_tag1        (solo_lib_rsp_tag1),
    .lib_rsp_data0       (solo_lib_rsp_data0),
    .lib_rsp_data1       (solo_lib_rsp_data1),
    .cfg_env_root        (solo_env_root),
    .cfg_link_present    (solo_link_present),
    .stat_node_test      (solo_node_test),
    .stat_tri_test       (solo_tri_test),
    .stat_fetch_rt_valid (solo_fetch_rt_valid),
    .stat_fetch_rt       (solo_fetch_rt)
  );

  // ----------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------

  real period_ns = 0.938;

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ----------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------

  logic [255:0] env_nodes    [0:1023];
  logic [255:0] env_tris     [0:1023];
  logic [255:0] link_library [0:511];
  logic [31:0]  case_config  [0:5];
  logic [255:0] query_words  [0:MAX_QUERIES-1];
  logic [63:0]  answers      [0:MAX_QUERIES-1];
  logic [31:0]  hit_list     [0:MAX_HITS-1];
  int           hit_first    [0:MAX_QUERIES-1];
  int           hit_total    [0:MAX_QUERIES-1];

  string        case_dir = "tests/cases";
  string        case_name = "";
  int           node_entries;
  int           tri_entries;
  int           library_entries;
  int           query_count;
  int           synthetic_count;
  logic [9:0]   case_root;
  logic [7:0]   case_links;

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  string        test_name = "smoke";
  int           seed = 1;
  int           cycle_limit = 400000;
  int           hang_cycles = 20000;
  bit           failed = 1'b0;
  bit           verbose = 1'b0;

  int           cycle = 0;
  int           low_run = 0;
  int           high_run = 0;
  int           last_low_run = 0;
  int           release_cycle = 0;
  int           reset_count = 0;
  bit           armed = 1'b0;
  bit           bench_reset = 1'b0;
  bit           cut_allowed = 1'b0;
  bit           quiet = 1'b0;
  bit           settling = 1'b1;

  bit           drivers_enabled = 1'b1;
  bit           stop_reads = 1'b0;
  bit           probe_queries = 1'b0;
  bit           probe_loads = 1'b0;

  // Loop lengths are kept in variables and not in constants, because the
  // simulator unrolls a constant loop with every register access inside.
  int           status_polls = 16;
  int           round_trip_rounds = 12;
  int           lane_count = 4;
  int           register_sweep = 16;
  int           load_sweep = 28;
  int           address_bits = 10;
  int           unmapped_probes = 12;
  int           flush_passes = 8;
  int           result_sweep = 8;
  int           skid_hold = 200;

  // query stream
  int           send_list [$];
  bit           query_flush = 1'b0;
  bit           query_taken = 1'b0;
  int           query_gap_percent = 0;
  int           offer_index = -1;
  logic [15:0]  offer_id = '0;
  int           send_sequence = 0;
  logic [15:0]  id_salt = '0;

  // scoreboard
  int           pending_index [0:65535];
  bit           query_allowed = 1'b0;
  int           outstanding = 0;
  int           accepted_count = 0;
  int           delivered_count = 0;
  int           collide_count = 0;
  int           walked_collides = 0;
  longint       free_node_sum = 0;
  bit           free_saturated = 1'b0;
  int           first_accept_cycle = -1;
  int           last_accept_cycle = 0;
  int           last_result_cycle = 0;
  int           last_progress_cycle = 0;
  int           run_queries = 0;
  int           run_collides = 0;

  // result port
  int           ready_mode = READY_ALWAYS;
  int           ready_percent = 100;
  int           stall_left = 0;
  bit           held_result_valid = 1'b0;
  logic [63:0]  held_result_data = '0;
  int           query_waits = 0;
  int           result_waits = 0;

  // load stream
  int           dma_source = SOURCE_RANDOM;
  int           dma_index = 0;
  int           dma_left = 0;
  int           dma_junk_first = 0;
  bit           dma_stop = 1'b0;
  bit           load_taken = 1'b0;
  int           load_gap_percent = 0;
  int           load_credit = 0;
  int           beats_taken = 0;

  // register port
  int           access_posted = 0;
  int           access_served = 0;
  bit           access_write = 1'b0;
  logic [9:0]   access_address = '0;
  logic [31:0]  access_data = '0;
  int           access_hold = 0;
  logic [31:0]  access_read_data = '0;
  bit           access_checked = 1'b0;
  bit           access_compare = 1'b0;
  logic [31:0]  access_expected = '0;
  int           request_mode = 0;
  bit           access_completed = 1'b0;
  int           ack_cycle = 0;
  int           reg_hold_max = 2;
  bit           previous_ack = 1'b0;
  bit           previous_req = 1'b0;
  int           request_edge = -1;
  int           release_edge = -1;
  int           port_queries = 0;
  int           port_results = 0;
  int           queries_by_edge [4];
  int           results_by_edge [4];
  int           queries_due = 0;
  int           results_due = 0;
  bit           env_valid_model = 1'b0;
  bit           ctrl_value = 1'b0;
  int           ctrl_edge = -1;
  int           ctrl_open_edge = -1;
  int           accept_edge [0:65535];
  bit           link_switch_armed = 1'b0;
  int           link_switch_edge = -1;
  int           link_switch_after = 0;
  logic [31:0]  previous_rdata = '0;

  // ----------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------

  function automatic void bench_fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    end
    $finish;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic [15:0] query_id(input int number);
    return 16'(number * 40503) ^ id_salt;
  endfunction

  function automatic bit is_mapped(input logic [9:0] address);
    return address inside {REG_CTRL, REG_STATUS, REG_LOAD_CMD, REG_ENV_ROOT, REG_LINK_PRESENT,
                           REG_QUERIES, REG_RESULTS, REG_COLLISIONS, REG_NODE_TESTS,
                           REG_TRI_TESTS, REG_CYCLES, REG_FETCH_RT_MAX, REG_ID};
  endfunction

  function automatic bit hit_listed(input int index, input logic [9:0] env_tri, input logic [4:0] link_tri);
    for (int k = hit_first[index]; k < hit_first[index] + hit_total[index]; k++)
      if (hit_list[k][14:5] == env_tri && hit_list[k][4:0] == link_tri)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string check_answer(input int index, input logic [15:0] id, input logic [63:0] got);
    logic [63:0] want;
    want = answers[index];
    want[15:0] = id;
    if (!want[16])
      return (got == want) ? "" : "free answer differs";
    if (got[63:50] != '0)
      return "bits 63:50 not zero";
    if (got[18:0] != want[18:0])
      return "status bits differ";
    if (want[17])
      return (got[49:19] == '0) ? "" : "out-of-range answer carries a hit or node-pair tests";
    if (got[49:34] == '0)
      return "collide answer counts no node-pair test";
    if (!hit_listed(index, got[28:19], got[33:29]))
      return "reported hit pair is not a hit of the reference model";
    return "";
  endfunction

  function automatic int add_synthetic(input logic [255:0] word, input logic [63:0] answer);
    int index;
    index = query_count + synthetic_count;
    if (index >= MAX_QUERIES)
      bench_fail("too many synthetic queries");
    query_words[index] = word;
    answers[index] = answer;
    hit_first[index] = 0;
    hit_total[index] = 0;
    synthetic_count++;
    return index;
  endfunction

  function automatic void clear_scoreboard();
    for (int i = 0; i < 65536; i++)
      pending_index[i] = -1;
    outstanding = 0;
    accepted_count = 0;
    delivered_count = 0;
    collide_count = 0;
    walked_collides = 0;
    free_node_sum = 0;
    free_saturated = 1'b0;
    load_credit = 0;
    query_allowed = 1'b0;
    held_result_valid = 1'b0;
    port_queries = 0;
    port_results = 0;
    env_valid_model = 1'b0;
    ctrl_edge = -1;
    foreach (queries_by_edge[i]) begin
      queries_by_edge[i] = 0;
      results_by_edge[i] = 0;
    end
  endfunction

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------

  task automatic read_case(input string name);
    string path;
    int    previous;
    int    index;
    int    k;

    path = {case_dir, "/", name, "/"};
    case_name = name;
    synthetic_count = 0;

    foreach (case_config[i])
      case_config[i] = '1;
    foreach (env_nodes[i])
      env_nodes[i] = '1;
    foreach (env_tris[i])
      env_tris[i] = '1;
    foreach (link_library[i])
      link_library[i] = '1;
    for (int i = 0; i < MAX_QUERIES; i++) begin
      query_words[i] = '1;
      answers[i] = '1;
      hit_first[i] = 0;
      hit_total[i] = 0;
    end
    for (int i = 0; i < MAX_HITS; i++)
      hit_list[i] = '0;

    $readmemh({path, "config.hex"}, case_config);
    foreach (case_config[i])
      if (case_config[i] == '1)
        bench_fail({"cannot read ", path, "config.hex"});
    node_entries    = int'(case_config[0]);
    tri_entries     = int'(case_config[1]);
    library_entries = int'(case_config[2]);
    case_root       = case_config[3][9:0];
    case_links      = case_config[4][7:0];
    query_count     = int'(case_config[5]);
    if (node_entries > 1024 || tri_entries > 1024 || library_entries > 512)
      bench_fail({"entry counts out of range in ", path, "config.hex"});
    if (query_count < 1 || query_count > MAX_CASE_QUERIES)
      bench_fail({"query count out of range in ", path, "config.hex"});

    if (node_entries > 0)
      $readmemh({path, "env_nodes.hex"}, env_nodes);
    if (tri_entries > 0)
      $readmemh({path, "env_tris.hex"}, env_tris);
    if (library_entries > 0)
      $readmemh({path, "library.hex"}, link_library);
    $readmemh({path, "queries.hex"}, query_words);
    $readmemh({path, "expect.hex"}, answers);
    $readmemh({path, "hits.hex"}, hit_list);

    // unread lines keep the all-ones fill, which no valid entry has
    for (int i = 0; i < node_entries; i++)
      if (env_nodes[i][255])
        bench_fail({"short or unreadable ", path, "env_nodes.hex"});
    for (int i = 0; i < tri_entries; i++)
      if (env_tris[i][255])
        bench_fail({"short or unreadable ", path, "env_tris.hex"});
    for (int i = 0; i < library_entries; i++)
      if (link_library[i][255])
        bench_fail({"short or unreadable ", path, "library.hex"});
    for (int i = 0; i < query_count; i++) begin
      if (query_words[i][255] || answers[i][63])
        bench_fail({"short or unreadable ", path, "queries.hex or expect.hex"});
      if (answers[i][15:0] != query_words[i][215:200])
        bench_fail($sformatf("%sexpect.hex line %0d has another ID than its query", path, i));
    end

    // hit index
    previous = 0;
    k = 0;
    while (k < MAX_HITS && hit_list[k] != HIT_END) begin
      index = int'(hit_list[k][31:16]);
      if (index >= query_count || index < previous)
        bench_fail($sformatf("%shits.hex line %0d out of order or range", path, k));
      if (hit_total[index] == 0)
        hit_first[index] = k;
      hit_total[index]++;
      previous = index;
      k++;
    end
    if (k == MAX_HITS)
      bench_fail({"no end marker in ", path, "hits.hex"});
    for (int i = 0; i < query_count; i++)
      if (answers[i][16] && !answers[i][17] && hit_total[i] == 0)
        bench_fail($sformatf("%s: collide query %0d has no hit listed", path, i));
  endtask

  // ----------------------------------------------------------------
  // Port sampling and checks
  // ----------------------------------------------------------------

  always @(posedge clk) begin : sample
    int          index;
    logic [15:0] id;
    string       reason;

    cycle++;

    // reset phase
    if (!rst_n) begin
      low_run++;
      high_run = 0;
      if (low_run == 1)
        reset_count++;
    end else begin
      if (low_run > 0)
        last_low_run = low_run;
      low_run = 0;
      high_run++;
    end
    if (!rst_n && low_run == RESET_REACH + 1 && bench_reset) begin
      armed = 1'b1;
      clear_scoreboard();
    end
    if (rst_n && high_run == 1)
      release_cycle = cycle;
    quiet    = armed && ((!rst_n && low_run > RESET_QUIET) ||
                         (rst_n && high_run <= RESET_OPEN + 1 && last_low_run > RESET_QUIET));
    settling = !armed || !rst_n || high_run < RESET_OPEN;

    if (cycle > cycle_limit)
      bench_fail($sformatf("watchdog, run longer than %0d cycles", cycle_limit));
    if ((outstanding > 0 || send_list.size() > 0) && cycle - last_progress_cycle > hang_cycles)
      bench_fail($sformatf("hang, no query taken or answered for %0d cycles with %0d in flight",
                           hang_cycles, outstanding));

    if (armed) begin
      if (quiet && (query_ready || load_ready || reg_ack || result_valid))
        bench_fail($sformatf("output high during reset (query_ready %b load_ready %b reg_ack %b result_valid %b)",
                             query_ready, load_ready, reg_ack, result_valid));

      // A request raised inside the pipeline is served in E + 5, so no
      // acknowledge comes before E + 7, and one raised in E + 1 gets it then
      if (rst_n && reg_ack && high_run < RESET_OPEN + 3 && last_low_run > RESET_QUIET)
        bench_fail($sformatf("reg_ack in cycle E + %0d after the reset", high_run - 1));
      if (rst_n && reg_ack && !previous_ack && request_mode == 2 && high_run != RESET_OPEN + 3)
        bench_fail($sformatf("request raised in E + 1 acknowledged in E + %0d", high_run - 1));

      // A CTRL write acts at the query and load ports in the cycle after
      // its access, which is the cycle after the request is at the pin
      if (reg_req && !previous_req && !settling && reg_we && reg_addr == REG_CTRL) begin
        ctrl_edge      = cycle + 2;
        ctrl_value     = reg_wdata[0];
        ctrl_open_edge = reg_wdata[0] ? cycle + 2 : -1;
      end
      if (ctrl_edge >= 0 && cycle >= ctrl_edge) begin
        env_valid_model = ctrl_value;
        ctrl_edge       = -1;
      end
      if (reg_ack && !previous_ack && reg_we && reg_addr == REG_LINK_PRESENT && link_switch_armed)
        link_switch_edge = cycle;

      // query taken, where a probe may still be taken before the reset
      // reaches the block and is then dropped by it
      if (query_valid && query_ready && offer_index < 0) begin
        if (rst_n || low_run > RESET_REACH)
          bench_fail("query taken while ENV_VALID is clear after reset");
        query_taken = 1'b1;
      end else if (query_valid && query_ready) begin
        if (!query_allowed || !env_valid_model)
          bench_fail("query taken while ENV_VALID is clear");
        if (pending_index[offer_id] >= 0)
          bench_fail("query ID reused while in flight");
        pending_index[offer_id] = offer_index;
        accept_edge[offer_id] = cycle;
        outstanding++;
        accepted_count++;
        run_queries++;
        if (first_accept_cycle < 0)
          first_accept_cycle = cycle;
        last_accept_cycle = cycle;
        last_progress_cycle = cycle;
        query_taken = 1'b1;
      end

      // result taken
      if (result_valid && result_ready) begin
        id = result_data[15:0];
        index = pending_index[id];
        if (index < 0)
          bench_fail($sformatf("result %016h matches no query in flight", result_data));
        else begin
          if (verbose)
            $display("result %016h for query %0d of %s at cycle %0d", result_data, index, case_name, cycle);
          // Once LINK_PRESENT is cleared under a stream, a query taken from
          // the first cycle of the write's reg_ack is a missing link, and
          // one taken earlier may be either
          if (link_switch_armed && link_switch_edge >= 0 && accept_edge[id] >= link_switch_edge) begin
            link_switch_after++;
            if (result_data != (ANSWER_MISSING_LINK | 64'(id)))
              bench_fail($sformatf("query %0d taken after LINK_PRESENT was cleared answered %016h",
                                   index, result_data));
            reason = "";
          end else if (link_switch_armed && result_data == (ANSWER_MISSING_LINK | 64'(id)))
            reason = "";
          else
            reason = check_answer(index, id, result_data);
          if (reason != "")
            bench_fail($sformatf("case %s query %0d: %s, expected %016h got %016h",
                                 case_name, index, reason,
                                 {answers[index][63:16], id}, result_data));
          pending_index[id] = -1;
          outstanding--;
          delivered_count++;
          last_result_cycle = cycle;
          last_progress_cycle = cycle;
          if (result_data[16]) begin
            collide_count++;
            run_collides++;
            if (!result_data[17])
              walked_collides++;
          end else begin
            free_node_sum += longint'(result_data[49:34]);
            if (result_data[49:34] == 16'hFFFF)
              free_saturated = 1'b1;
          end
        end
      end

      // load beat taken
      if (load_valid && load_ready) begin
        if (load_credit <= 0)
          bench_fail("load beat taken with no load beats remaining");
        if (env_valid_model)
          bench_fail("load beat taken while ENV_VALID is set");
        load_credit--;
        beats_taken++;
        load_taken = 1'b1;
      end

      // result and register handshakes
      if (!settling) begin
        if (held_result_valid && (!result_valid || result_data != held_result_data))
          bench_fail("result dropped or changed before it was taken");
        if (reg_ack && !previous_ack && !reg_req)
          bench_fail("reg_ack rose with no request");
        if (!reg_ack && previous_ack && reg_req)
          bench_fail("reg_ack fell while reg_req was high");
        if (reg_ack && previous_ack && !access_write && reg_rdata != previous_rdata)
          bench_fail("reg_rdata changed while reg_ack was high");
      end
      held_result_valid = !settling && result_valid && !result_ready;

      // transfers by cycle, for the counters
      if (query_valid && query_ready)
        port_queries++;
      if (result_valid && result_ready)
        port_results++;
      queries_by_edge[cycle % 4] = port_queries;
      results_by_edge[cycle % 4] = port_results;

      // acknowledge three cycles after the request, released two after it,
      // and a read of QUERIES or RESULTS counting transfers up to two
      // cycles before the request
      if (reg_req && !previous_req) begin
        request_edge = settling ? -1 : cycle;
        queries_due  = queries_by_edge[(cycle + 2) % 4];
        results_due  = results_by_edge[(cycle + 2) % 4];
      end
      if (!reg_req && previous_req)
        release_edge = settling ? -1 : cycle;
      if (!settling && reg_ack && !previous_ack && request_edge >= 0) begin
        if (cycle - request_edge != 3)
          bench_fail($sformatf("reg_ack rose %0d cycles after reg_req", cycle - request_edge));
        if (!reg_we && reg_addr == REG_QUERIES && reg_rdata != 32'(queries_due))
          bench_fail($sformatf("QUERIES read %0d with %0d queries taken two cycles before the request",
                               reg_rdata, queries_due));
        if (!reg_we && reg_addr == REG_RESULTS && reg_rdata != 32'(results_due))
          bench_fail($sformatf("RESULTS read %0d with %0d results taken two cycles before the request",
                               reg_rdata, results_due));
        request_edge = -1;
      end
      if (!settling && !reg_ack && previous_ack && release_edge >= 0) begin
        if (cycle - release_edge != 2)
          bench_fail($sformatf("reg_ack fell %0d cycles after reg_req", cycle - release_edge));
        release_edge = -1;
      end
      if (!settling && query_valid && !query_ready && offer_index >= 0)
        query_waits++;
      if (!settling && result_valid && !result_ready)
        result_waits++;
      held_result_data  = result_data;
    end

    previous_ack   = reg_ack;
    previous_req   = reg_req;
    previous_rdata = reg_rdata;
  end

  // ----------------------------------------------------------------
  // Stimulus drivers
  // ----------------------------------------------------------------

  always @(negedge clk) begin : drive_queries
    if (drivers_enabled) begin
      if (query_flush) begin
        send_list.delete();
        query_valid = 1'b0;
        query_taken = 1'b0;
        query_flush = 1'b0;
        offer_index = -1;
      end
      if (query_taken) begin
        query_valid = 1'b0;
        query_taken = 1'b0;
      end
      if (query_valid && offer_index < 0 && !probe_queries)
        query_valid = 1'b0;

      if (!query_valid && send_list.size() > 0 && $urandom_range(99) >= query_gap_percent) begin
        offer_index = send_list.pop_front();
        offer_id = query_id(send_sequence);
        send_sequence++;
        query_data = query_words[offer_index];
        query_data[215:200] = offer_id;
        query_valid = 1'b1;
      end else if (!query_valid && probe_queries) begin
        offer_index = -1;
        offer_id = query_id(send_sequence);
        send_sequence++;
        query_data = query_words[0];
        query_data[215:200] = offer_id;
        query_valid = 1'b1;
      end
    end
  end

  always @(negedge clk) begin : drive_results
    if (drivers_enabled) begin
      case (ready_mode)
        READY_ALWAYS: result_ready = 1'b1;
        READY_NEVER:  result_ready = 1'b0;
        READY_ALTERNATE: result_ready = !result_ready;
        READY_RANDOM: result_ready = $urandom_range(99) < ready_percent;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            result_ready = 1'b0;
          end else if ($urandom_range(999) < 6) begin
            stall_left = $urandom_range(400, 40);
            result_ready = 1'b0;
          end else
            result_ready = $urandom_range(99) < ready_percent;
        end
      endcase
    end
  end

  always @(negedge clk) begin : drive_load
    int position;
    if (drivers_enabled) begin
      if (dma_stop) begin
        dma_left = 0;
        load_valid = 1'b0;
        load_taken = 1'b0;
        dma_stop = 1'b0;
      end
      if (load_taken) begin
        load_valid = 1'b0;
        load_taken = 1'b0;
        dma_index++;
        if (dma_left > 0)
          dma_left--;
      end
      if (load_valid && dma_left == 0 && !probe_loads)
        load_valid = 1'b0;

      if (!load_valid && dma_left > 0 && $urandom_range(99) >= load_gap_percent) begin
        position = dma_index - dma_junk_first;
        case (position < 0 ? SOURCE_RANDOM : dma_source)
          SOURCE_NODES:   load_data = env_nodes[position % 1024];
          SOURCE_TRIS:    load_data = env_tris[position % 1024];
          SOURCE_LIBRARY: load_data = link_library[position % 512];
          default:        load_data = random_word();
        endcase
        load_valid = 1'b1;
      end else if (!load_valid && dma_left == 0 && probe_loads) begin
        load_data = random_word();
        load_valid = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  // One process drives the port, so that each access in the runs is a
  // short wait and not another copy of the handshake.
  initial begin : register_agent
    int waited;
    forever begin
      wait (access_served != access_posted);
      access_completed = 1'b0;
      access_read_data = '0;

      waited = 0;
      while (reg_ack) begin
        @(posedge clk);
        if (++waited > REG_TIMEOUT)
          bench_fail("reg_ack stuck high before a request");
      end

      @(negedge clk);
      if (rst_n) begin
        reg_we    = access_write;
        reg_addr  = access_address;
        reg_wdata = access_data;
        reg_req   = 1'b1;
        serve_access();
      end
      check_access();
      access_served++;
    end
  end

  task automatic serve_access();
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        @(negedge clk);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      if (++waited > REG_TIMEOUT)
        bench_fail($sformatf("no reg_ack for %s of address %03h", access_write ? "write" : "read",
                             access_address));
    end
    access_read_data = reg_rdata;
    ack_cycle = cycle;

    repeat (access_hold) begin
      @(posedge clk);
      if (!rst_n)
        break;
    end
    @(negedge clk);
    reg_req   = 1'b0;
    reg_we    = 1'($urandom);
    reg_addr  = 10'($urandom);
    reg_wdata = $urandom;
    if (!rst_n)
      return;

    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n)
        return;
      if (!reg_ack)
        break;
      if (++waited > REG_TIMEOUT)
        bench_fail("reg_ack did not fall after reg_req fell");
    end
    access_completed = 1'b1;
  endtask

  function automatic void check_access();
    if (!access_completed && access_checked && !cut_allowed)
      bench_fail($sformatf("register %s of address %03h cut by reset", access_write ? "write" : "read",
                           access_address));
    if (access_completed && !access_write && access_address == REG_STATUS && access_read_data[2])
      bench_fail("STATUS bit 2 read as 1");
    if (access_completed && access_compare && access_read_data != access_expected)
      bench_fail($sformatf("register %03h read %08h, expected %08h", access_address, access_read_data,
                           access_expected));
  endfunction

  task automatic post_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                             input int hold, input bit checked, input bit compare);
    access_write    = write;
    access_address  = address;
    access_data     = data;
    access_hold     = hold;
    access_checked  = checked;
    access_compare  = compare;
    access_expected = data;
    access_posted++;
    wait (access_served == access_posted);
  endtask

  // Returns with completed clear when a reset cuts the access, after
  // dropping reg_req as a requester in reset would.
  task automatic register_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                                 input int hold, output logic [31:0] read_data, output bit completed);
    post_access(write, address, data, hold, 1'b0, 1'b0);
    read_data = access_read_data;
    completed = access_completed;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    post_access(1'b1, address, data, $urandom_range(reg_hold_max), 1'b1, 1'b0);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    post_access(1'b0, address, '0, $urandom_range(reg_hold_max), 1'b1, 1'b0);
    data = access_read_data;
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] value);
    post_access(1'b0, address, value, $urandom_range(reg_hold_max), 1'b1, 1'b1);
  endtask

  task automatic check_reset_values(input int queries, input logic [31:0] command);
    logic [9:0]  cleared [$];
    logic [31:0] data;
    int          elapsed;
    cleared = '{REG_CTRL, REG_STATUS, REG_ENV_ROOT, REG_LINK_PRESENT, REG_COLLISIONS, REG_NODE_TESTS,
                REG_TRI_TESTS, REG_FETCH_RT_MAX};
    foreach (cleared[i])
      reg_expect(cleared[i], '0);
    reg_expect(REG_QUERIES, 32'(queries));
    reg_expect(REG_RESULTS, 32'(queries));
    reg_expect(REG_LOAD_CMD, command);
    reg_expect(REG_ID, ID_VALUE);
    reg_read(REG_CYCLES, data);
    elapsed = cycle - release_cycle + 2;
    if (data == 0 || data > 32'(elapsed))
      bench_fail($sformatf("CYCLES read %0d, %0d cycles after reset", data, elapsed));
  endtask

  // ----------------------------------------------------------------
  // Fetches of the lane beside the top
  // ----------------------------------------------------------------

  int           solo_cycle = 0;
  int           solo_high_run = 0;
  bit           solo_settled = 1'b0;
  int           solo_index = -1;
  logic [15:0]  solo_id = '0;
  bit           solo_query_taken = 1'b0;
  bit           solo_answered = 1'b0;

  // return calendars, by the cycle of the data or credit at the lane port
  int           planned_trips [$];
  int           fetches_planned = 0;
  int           env_return_entry [int];
  int           env_return_tag [int];
  int           env_return_trip [int];
  bit           env_credit_due [int];
  int           lib_return_entry [int];
  bit           lib_credit_due [int];
  int           trips_unreported [$];

  int           short_reports = 0;
  int           late_reports = 0;
  int           wrapped_reports = 0;
  int           longest_trip = 0;

  // The round trip runs from the request at the lane port to the data in
  // the lane's input register, so the data is at the port one cycle
  // earlier and its tag one more cycle ahead. The credit comes back two
  // cycles before the data, as from a station that grants three cycles
  // ahead of the data.
  always @(posedge solo_clk) begin : serve_solo_lane
    int    slot;
    int    trip;
    int    expected;
    string reason;

    solo_cycle++;

    // A netlist starts its flip-flops from random values and the lane
    // registers its reset, so no output is read before E + 2.
    if (!solo_rst_n)
      solo_high_run = 0;
    else if (!solo_settled)
      solo_high_run++;
    solo_settled = solo_high_run > LANE_SETTLE;

    // environment request
    if (solo_settled && solo_env_req_valid) begin
      if (planned_trips.size() == 0)
        bench_fail("environment fetch of the lane beside the top with no round trip planned");
      trip = planned_trips[fetches_planned % planned_trips.size()];
      fetches_planned++;
      slot = solo_cycle + trip - 1;
      while (env_return_entry.exists(slot))
        slot++;
      env_return_entry[slot]   = int'(solo_env_req_addr);
      env_return_tag[slot]     = int'(solo_env_req_tag);
      env_return_trip[slot]    = slot + 1 - solo_cycle;
      env_credit_due[slot - 2] = 1'b1;
    end

    // library request, served as by an idle library bank
    if (solo_settled && solo_lib_req_valid) begin
      lib_return_entry[solo_cycle + 4] = int'(solo_lib_req_addr);
      lib_credit_due[solo_cycle + 2]   = 1'b1;
    end

    // environment data at the port
    if (env_return_entry.exists(solo_cycle)) begin
      trips_unreported.push_back(env_return_trip[solo_cycle]);
      env_return_entry.delete(solo_cycle);
      env_return_tag.delete(solo_cycle);
      env_return_trip.delete(solo_cycle);
    end
    env_credit_due.delete(solo_cycle);
    lib_return_entry.delete(solo_cycle);
    lib_credit_due.delete(solo_cycle);

    // round trip reports, one for each return in the order of return
    if (solo_settled && solo_fetch_rt_valid) begin
      if (trips_unreported.size() == 0)
        bench_fail("fetch round trip reported with no environment return");
      trip     = trips_unreported.pop_front();
      expected = trip > 63 ? 63 : trip;
      if (verbose)
        $display("fetch of the lane beside the top returned after %0d cycles, reported as %0d", trip, solo_fetch_rt);
      if (int'(solo_fetch_rt) != expected)
        bench_fail($sformatf("fetch returned %0d cycles after its request reported as %0d, expected %0d",
                             trip, solo_fetch_rt, expected));
      if (trip < 64)
        short_reports++;
      else
        late_reports++;
      if (trip >= 128 && trip % 128 < 64)
        wrapped_reports++;
      if (trip > longest_trip)
        longest_trip = trip;
    end

    // query and result
    if (solo_settled && solo_query_valid && solo_query_ready)
      solo_query_taken = 1'b1;
    if (solo_settled && solo_result_valid && solo_result_ready) begin
      if (solo_index < 0 || solo_answered || solo_result_data[15:0] != solo_id)
        bench_fail($sformatf("lane beside the top gave result %016h for no query in flight", solo_result_data));
      reason = check_answer(solo_index, solo_id, solo_result_data);
      if (reason != "")
        bench_fail($sformatf("case %s query %0d on the lane beside the top: %s, expected %016h got %016h",
                             case_name, solo_index, reason, {answers[solo_index][63:16], solo_id},
                             solo_result_data));
      solo_answered = 1'b1;
    end
  end

  always @(negedge clk) begin : drive_solo_lane
    int next;
    int entry;
    if (solo_clock_on) begin
      next = solo_cycle + 1;
      if (solo_query_taken) begin
        solo_query_valid = 1'b0;
        solo_query_taken = 1'b0;
      end

      // environment return, with tags of no meaning while nothing is valid
      solo_env_rsp_next_valid = env_return_entry.exists(next + 1);
      solo_env_rsp_next_tag   = solo_env_rsp_next_valid ? 4'(env_return_tag[next + 1]) : 4'($urandom);
      solo_env_rsp_valid      = env_return_entry.exists(next);
      solo_env_rsp_tag        = solo_env_rsp_valid ? 4'(env_return_tag[next]) : 4'($urandom);
      if (solo_env_rsp_valid) begin
        entry = env_return_entry[next];
        solo_env_rsp_data = entry[10] ? env_tris[entry % 1024] : env_nodes[entry % 1024];
      end
      solo_env_req_credit = env_credit_due.exists(next);

      // library return on the bus of the entry's bank
      solo_lib_rsp_valid = '0;
      if (lib_return_entry.exists(next)) begin
        entry = lib_return_entry[next];
        solo_lib_rsp_valid[entry % 2] = 1'b1;
        if (entry % 2 == 0) begin
          solo_lib_rsp_tag0  = 6'(entry);
          solo_lib_rsp_data0 = link_library[entry];
        end else begin
          solo_lib_rsp_tag1  = 6'(entry);
          solo_lib_rsp_data1 = link_library[entry];
        end
      end
      solo_lib_req_credit = lib_credit_due.exists(next);
    end
  end

  // ----------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------

  // scan_en stays low, because a scanned netlist would shift in place of
  // the reset while it is high
  task automatic randomize_inputs();
    scan_in      = 20'($urandom);
    query_valid  = 1'($urandom);
    query_data   = random_word();
    result_ready = 1'($urandom);
    load_valid   = 1'($urandom);
    load_data    = random_word();
    reg_req      = 1'($urandom);
    reg_we       = 1'($urandom);
    reg_addr     = 10'($urandom);
    reg_wdata    = $urandom;
  endtask

  task automatic idle_inputs();
    scan_en      = 1'b0;
    scan_in      = '0;
    query_valid  = 1'b0;
    result_ready = 1'b0;
    load_valid   = 1'b0;
    reg_req      = 1'b0;
    dma_left     = 0;
    load_taken   = 1'b0;
    query_taken  = 1'b0;
    offer_index  = -1;
    send_list.delete();
  endtask

  // Holds rst_n low for exactly length edges and returns at the end of
  // cycle E + 3, so the next negedge puts a request at the pin in E + 4
  // and its access in E + 5, the first cycle that takes one.
  task automatic pulse_reset(input int length, input bit random_inputs);
    bit offered;
    @(negedge clk);
    probe_queries = 1'b1;
    probe_loads   = 1'b1;
    query_flush   = 1'b1;
    rst_n = 1'b0;
    bench_reset = 1'b1;
    if (random_inputs)
      drivers_enabled = 1'b0;
    // A read is offered inside every reset that no access spans, and
    // dropped before the release except where it is held across it
    offered = !random_inputs && access_served == access_posted && length >= RESET_REACH + 5;
    for (int edge_count = 0; edge_count < length; edge_count++) begin
      if (random_inputs)
        randomize_inputs();
      if (offered && edge_count == RESET_REACH + 1) begin
        reg_we   = 1'b0;
        reg_addr = REG_ID;
        reg_req  = 1'b1;
      end
      if (offered && edge_count == length - 3)
        reg_req = 1'b0;
      @(negedge clk);
    end
    if (random_inputs) begin
      idle_inputs();
      drivers_enabled = 1'b1;
    end

    // A read is held across every third reset, and another is raised
    // inside the pipeline after every third reset
    request_mode = reset_count % 3;
    if (access_served != access_posted)
      request_mode = 0;
    if (request_mode == 1) begin
      reg_we   = 1'b0;
      reg_addr = REG_ID;
      reg_req  = 1'b1;
    end
    rst_n = 1'b1;
    @(posedge clk);
    if (request_mode == 2) begin
      @(negedge clk);
      reg_we   = 1'b0;
      reg_addr = REG_ID;
      reg_req  = 1'b1;
    end
    repeat (RESET_OPEN - 2) @(posedge clk);
  endtask

  // A request held across a reset belongs to the dropped transfer, so no
  // acknowledge may follow it until it falls. One raised in E + 1 is
  // served once the ports open.
  task automatic finish_held_request();
    int waited;
    waited = 0;
    while (!reg_ack && waited < REG_TIMEOUT / 4) begin
      @(posedge clk);
      waited++;
    end
    if (reg_ack && request_mode == 1)
      bench_fail("reg_ack for a request held across reset");
    if (!reg_ack && request_mode == 2)
      bench_fail("no reg_ack for a request raised in E + 1");
    if (reg_ack && reg_rdata != ID_VALUE)
      bench_fail($sformatf("read raised during the reset pipeline returned %08h", reg_rdata));
    @(negedge clk);
    reg_req = 1'b0;
    while (reg_ack)
      @(posedge clk);
    request_mode = 0;
  endtask

  // First of two resets of the minimum length, gap cycles ahead of the
  // second, which pulse_reset then gives
  task automatic reset_ahead(input int gap);
    @(negedge clk);
    probe_queries = 1'b1;
    probe_loads   = 1'b1;
    query_flush   = 1'b1;
    bench_reset   = 1'b1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (gap - 1) @(negedge clk);
  endtask

  task automatic random_start();
    drivers_enabled = 1'b0;
    repeat (40) begin
      @(negedge clk);
      randomize_inputs();
      rst_n = 1'($urandom);
    end
    pulse_reset(RESET_CYCLES, 1'b1);
  endtask

  // Access in the first cycle after reset, then the reset values with
  // a query and a load beat still offered. Variant 2 sets ENV_VALID in
  // that cycle with a query waiting, and variant 3 starts a load with
  // beats waiting.
  task automatic after_reset(input int variant);
    logic [31:0] data;
    logic [31:0] root;
    logic [31:0] command;
    bit          completed;
    int          queries;
    int          waited;
    int          taken;
    int          held;
    held = request_mode;
    if (request_mode != 0)
      finish_held_request();
    queries = 0;
    command = '0;
    case (variant % 4)
      0: begin
        register_access(1'b0, REG_ID, '0, 0, data, completed);
        if (!completed || data != ID_VALUE)
          bench_fail($sformatf("first read after reset returned %08h", data));
      end
      1: begin
        root = 32'($urandom_range(1023, 1));
        register_access(1'b1, REG_ENV_ROOT, root, 0, data, completed);
        if (!completed)
          bench_fail("first write after reset not completed");
        reg_expect(REG_ENV_ROOT, root);
        reg_write(REG_ENV_ROOT, '0);
      end
      2: begin
        query_words[SPARE_QUERY] = posed_query(0, 0, 0, 0);
        answers[SPARE_QUERY]     = ANSWER_MISSING_LINK;
        hit_first[SPARE_QUERY]   = 0;
        hit_total[SPARE_QUERY]   = 0;
        query_allowed = 1'b1;
        probe_queries = 1'b0;
        send_list.push_back(SPARE_QUERY);
        register_access(1'b1, REG_CTRL, 32'h1, 0, data, completed);
        if (!completed)
          bench_fail("first ENV_VALID write after reset not completed");
        wait_idle();
        if (last_accept_cycle != ctrl_open_edge || (held == 0 && ctrl_open_edge != release_cycle + RESET_OPEN + 1))
          bench_fail($sformatf("query waiting at reset taken in cycle E + %0d, ENV_VALID open from E + %0d",
                               last_accept_cycle - release_cycle, ctrl_open_edge - release_cycle));
        disable_queries();
        queries = 1;
      end
      default: begin
        command = load_command(MEM_NONE, $urandom_range(1023), 4);
        taken = beats_taken;
        load_credit = 4;
        register_access(1'b1, REG_LOAD_CMD, command, 0, data, completed);
        if (!completed)
          bench_fail("first LOAD_CMD write after reset not completed");
        waited = 0;
        while (load_credit > 0) begin
          @(posedge clk);
          if (++waited > 64)
            bench_fail("load beats not taken after the first LOAD_CMD after reset");
        end
        repeat (8) @(posedge clk);
        if (beats_taken != taken + 4)
          bench_fail($sformatf("%0d beats taken for a load of 4", beats_taken - taken));
        reg_expect(REG_STATUS, '0);
      end
    endcase
    check_reset_values(queries, command);

    probe_queries = 1'b0;
    probe_loads   = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Mesh load
  // ----------------------------------------------------------------

  task automatic start_dma(input int source, input int count, input int junk_first);
    dma_source     = source;
    dma_junk_first = junk_first;
    dma_index      = 0;
    dma_left       = count;
  endtask

  task automatic stop_dma();
    dma_stop = 1'b1;
    @(negedge clk);
    @(posedge clk);
  endtask

  function automatic logic [31:0] load_command(input int memory, input int base, input int count);
    return {9'b0, 11'(count), 10'(base), 2'(memory)};
  endfunction

  task automatic wait_load(input int resets);
    int waited;
    logic [31:0] status;
    waited = 0;
    while (dma_left > 0) begin
      @(posedge clk);
      if (reset_count != resets)
        return;
      if (++waited > 8 * 1024 + 2000)
        bench_fail($sformatf("load stalled with %0d beats left", dma_left));
    end
    for (int poll = 0; poll < status_polls; poll++) begin
      reg_read(REG_STATUS, status);
      if (reset_count != resets)
        return;
      if (status[3])
        bench_fail("load command refused");
      if (!status[0])
        return;
    end
    bench_fail("STATUS load active stuck after the last beat");
  endtask

  task automatic load_memory(input int memory, input int base, input int count, input int source,
                             input int junk_first);
    int resets;
    resets = reset_count;
    load_credit = count;
    reg_write(REG_LOAD_CMD, load_command(memory, base, count));
    if (reset_count != resets)
      return;
    start_dma(source, count, junk_first);
    wait_load(resets);
  endtask

  // Loads the three images of the case, each ending on its last entry.
  // With wrapped set, each load starts a few entries before the end of
  // its memory and sends junk beats until the base wraps to entry 0. It
  // stops at a reset that lands in the middle.
  task automatic load_images(input bit wrapped);
    int resets;
    int count;
    int size;
    int junk;
    resets = reset_count;
    for (int memory = MEM_NODES; memory <= MEM_LIBRARY; memory++) begin
      count = memory == MEM_NODES ? node_entries : memory == MEM_TRIS ? tri_entries : library_entries;
      size  = memory == MEM_LIBRARY ? 512 : 1024;
      junk  = wrapped ? 3 - memory : 0;
      if (count + junk > size)
        junk = 0;
      if (count > 0 && reset_count == resets)
        load_memory(memory, (size - junk) % size, count + junk, memory, junk);
    end
  endtask

  task automatic load_mesh();
    load_images(1'b0);
    reg_write(REG_ENV_ROOT, 32'(case_root));
    reg_write(REG_LINK_PRESENT, 32'(case_links));
    enable_queries();
  endtask

  task automatic enable_queries();
    query_allowed = 1'b1;
    reg_write(REG_CTRL, 32'h1);
  endtask

  task automatic disable_queries();
    reg_write(REG_CTRL, '0);
    repeat (4) @(posedge clk);
    query_allowed = 1'b0;
  endtask

  task automatic restore_registers();
    reg_write(REG_ENV_ROOT, 32'(case_root));
    reg_write(REG_LINK_PRESENT, 32'(case_links));
    enable_queries();
  endtask

  // ----------------------------------------------------------------
  // Query stream
  // ----------------------------------------------------------------

  task automatic send_range(input int first, input int count);
    for (int i = first; i < first + count; i++)
      send_list.push_back(i);
  endtask

  task automatic flush_queries();
    query_flush = 1'b1;
    @(negedge clk);
    @(posedge clk);
  endtask

  task automatic wait_idle();
    while (send_list.size() > 0 || query_valid || outstanding > 0)
      @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  task automatic check_counters();
    logic [31:0] data;
    reg_expect(REG_QUERIES, 32'(accepted_count));
    reg_expect(REG_RESULTS, 32'(delivered_count));
    reg_expect(REG_COLLISIONS, 32'(collide_count));
    reg_read(REG_NODE_TESTS, data);
    if (longint'(data) < free_node_sum + longint'(walked_collides))
      bench_fail($sformatf("NODE_TESTS %0d below the %0d tests reported by answers", data,
                           free_node_sum + longint'(walked_collides)));
    if (walked_collides == 0 && !free_saturated && longint'(data) != free_node_sum)
      bench_fail($sformatf("NODE_TESTS %0d differs from the %0d tests of free answers", data, free_node_sum));
    reg_read(REG_TRI_TESTS, data);
    if (data < 32'(walked_collides))
      bench_fail($sformatf("TRI_TESTS %0d below the %0d walked collide answers", data, walked_collides));
    reg_expect(REG_STATUS, '0);
  endtask

  task automatic run_case(input string name, input int mode, input int percent, input int gap);
    read_case(name);
    load_mesh();
    ready_mode = mode;
    ready_percent = percent;
    query_gap_percent = gap;
    send_range(0, query_count);
    wait_idle();
    ready_mode = READY_ALWAYS;
    query_gap_percent = 0;
  endtask

  // Identity pose pushed out of range on the first non-zero axis of
  // the walker's link, so the lane transforms but never walks.
  function automatic logic [255:0] out_of_range_query(input int walker);
    logic [255:0]       word;
    logic [2:0]         link;
    logic signed [15:0] coordinate;
    word = '0;
    link = query_words[walker][194:192];
    word[15:0]    = 16'h4000;
    word[79:64]   = 16'h4000;
    word[143:128] = 16'h4000;
    word[194:192] = link;
    for (int vertex = 0; vertex < 24; vertex++)
      for (int axis = 0; axis < 3; axis++) begin
        coordinate = link_library[64 * int'(link) + vertex][16 * axis +: 16];
        if (coordinate != 0) begin
          word[144 + 16 * axis +: 16] = (coordinate > 0) ? 16'h7FFF : 16'h8000;
          return word;
        end
      end
    return '1;
  endfunction

  function automatic logic [255:0] posed_query(input int x, input int y, input int z, input int link);
    logic [255:0] word;
    word = '0;
    word[15:0]    = 16'h4000;
    word[79:64]   = 16'h4000;
    word[143:128] = 16'h4000;
    word[191:144] = {16'(z), 16'(y), 16'(x)};
    word[194:192] = 3'(link);
    return word;
  endfunction

  // ----------------------------------------------------------------
  // Bench-built mesh
  // ----------------------------------------------------------------

  function automatic logic [47:0] point(input int x, input int y, input int z);
    return {16'(z), 16'(y), 16'(x)};
  endfunction

  function automatic logic [95:0] triangle_box(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic signed [15:0] low;
    logic signed [15:0] high;
    logic [95:0]        box;
    for (int axis = 0; axis < 3; axis++) begin
      low  = a[16*axis +: 16];
      high = a[16*axis +: 16];
      if ($signed(b[16*axis +: 16]) < low)  low  = b[16*axis +: 16];
      if ($signed(c[16*axis +: 16]) < low)  low  = c[16*axis +: 16];
      if ($signed(b[16*axis +: 16]) > high) high = b[16*axis +: 16];
      if ($signed(c[16*axis +: 16]) > high) high = c[16*axis +: 16];
      box[16*axis +: 16]      = low;
      box[48 + 16*axis +: 16] = high;
    end
    return box;
  endfunction

  // Rounded normal and exact flag of a triangle entry
  function automatic logic [51:0] plane_of(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    longint u [3];
    longint w [3];
    longint product [3];
    longint largest;
    int     length;
    int     shift;
    logic [51:0] plane;
    for (int axis = 0; axis < 3; axis++) begin
      u[axis] = longint'($signed(b[16*axis +: 16])) - longint'($signed(a[16*axis +: 16]));
      w[axis] = longint'($signed(c[16*axis +: 16])) - longint'($signed(a[16*axis +: 16]));
    end
    product[0] = u[1] * w[2] - u[2] * w[1];
    product[1] = u[2] * w[0] - u[0] * w[2];
    product[2] = u[0] * w[1] - u[1] * w[0];
    largest = 0;
    for (int axis = 0; axis < 3; axis++)
      if ((product[axis] < 0 ? -product[axis] : product[axis]) > largest)
        largest = product[axis] < 0 ? -product[axis] : product[axis];
    length = 0;
    while ((largest >> length) != 0)
      length++;
    shift = length > 16 ? length - 16 : 0;
    for (int axis = 0; axis < 3; axis++)
      plane[17*axis +: 17] = 17'(product[axis] >>> shift);
    plane[51] = (shift == 0);
    return plane;
  endfunction

  // One vertical environment triangle and a link whose 32 triangles are
  // one small triangle. The link is posed in the plane of the wall, so
  // every pair goes to the coplanar branch, which then projects onto x
  // and z. The apex sits at z = 12000, so bit 13 of its z is set.
  task automatic build_wall_case();
    logic [47:0] corner [3];
    logic [47:0] link_vertex [3];

    case_name = "wall";
    synthetic_count = 0;
    foreach (env_nodes[i])
      env_nodes[i] = '0;
    foreach (env_tris[i])
      env_tris[i] = '0;
    foreach (link_library[i])
      link_library[i] = '0;

    corner[0] = point(-8000, 2000, -4000);
    corner[1] = point(8000, 2000, -4000);
    corner[2] = point(0, 2000, 12000);
    env_tris[0]  = {60'd0, plane_of(corner[0], corner[1], corner[2]), corner[2], corner[1], corner[0]};
    env_nodes[0] = {43'd0, 1'b1, 10'd0, 10'd0, EMPTY_BOX, triangle_box(corner[0], corner[1], corner[2])};

    link_vertex[0] = point(-200, 0, -200);
    link_vertex[1] = point(200, 0, -200);
    link_vertex[2] = point(0, 0, 200);
    for (int vertex = 0; vertex < 3; vertex++)
      link_library[vertex] = {208'd0, link_vertex[vertex]};
    link_library[65] = {208'd0, point(-400, 0, 400)};
    link_library[66] = {208'd0, point(0, 0, 400)};
    for (int triangle = 0; triangle < 32; triangle++) begin
      link_library[32 + triangle] = {241'd0, 5'd2, 5'd1, 5'd0};
      link_library[96 + triangle] = {241'd0, 5'd2, 5'd1, 5'd0};
    end

    node_entries    = 1;
    tri_entries     = 1;
    library_entries = 128;
    case_root       = 10'd0;
    case_links      = 8'h03;
    query_count     = 3;

    // inside the wall near its apex, so any link triangle is a hit
    query_words[0] = posed_query(0, 2000, 9700, 0);
    answers[0]     = ANSWER_COLLIDE;
    hit_first[0]   = 0;
    hit_total[0]   = 32;
    for (int triangle = 0; triangle < 32; triangle++)
      hit_list[triangle] = {16'd0, 11'd0, 5'(triangle)};
    hit_list[32] = HIT_END;

    // in the wall's box but beside the wall, so all 31 node pairs are tested
    query_words[1] = posed_query(-7000, 2000, 9700, 0);
    answers[1]     = 64'(31) << 34;
    hit_first[1]   = 0;
    hit_total[1]   = 0;

    // Link 1 lies 10 units outside the edge from the apex to (-8000, -4000).
    // Its first vertex is nearest that edge and 4000 left of the apex, so
    // an error in the apex term of its orientation turns the answer to
    // collide.
    query_words[2] = posed_query(-4000, 2000, 4010, 1);
    answers[2]     = 64'(31) << 34;
    hit_first[2]   = 0;
    hit_total[2]   = 0;
  endtask

  // ----------------------------------------------------------------
  // Every lane
  // ----------------------------------------------------------------

  // Sends copies of one query to an idle block, where each lane takes
  // one, and returns the cycles from the first offer to the last answer.
  task automatic send_copies(input int index, input int copies, output int span);
    int start;
    wait_idle();
    start = cycle;
    for (int copy = 0; copy < copies; copy++)
      send_list.push_back(index);
    wait_idle();
    span = last_result_cycle - start;
  endtask

  task automatic run_every_lane(input int first, input int count);
    int span;
    for (int i = first; i < first + count; i++)
      send_copies(i, lane_count, span);
  endtask

  // The four copies walk side by side, so they take little longer than
  // one copy alone. A copy that waits for a lane takes a second walk.
  task automatic check_lanes_parallel();
    int walker;
    int alone;
    int together;
    walker = -1;
    for (int i = 0; i < query_count; i++)
      if (!answers[i][16] && !answers[i][18] && (walker < 0 || answers[i][49:34] > answers[walker][49:34]))
        walker = i;
    if (walker < 0)
      bench_fail({"case ", case_name, " has no free query that walks"});
    send_copies(walker, 1, alone);
    send_copies(walker, lane_count, together);
    $display("lanes: one copy of query %0d in %0d cycles, %0d copies in %0d cycles", walker, alone,
             lane_count, together);
    if (2 * together > 3 * alone)
      bench_fail($sformatf("%0d copies took %0d cycles against %0d for one, so a lane did not take part",
                           lane_count, together, alone));
  endtask


  // Sends every query of the case once for each lane, back to back, so
  // that the lanes walk the same entries at once and contend at the banks
  task automatic run_contended(input string name);
    disable_queries();
    wait_idle();
    read_case(name);
    load_mesh();
    for (int i = 0; i < query_count; i++)
      for (int copy = 0; copy < lane_count; copy++)
        send_list.push_back(i);
    wait_idle();
    check_counters();
  endtask

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  // Runs each case in turn, clearing ENV_VALID and reloading between them
  task automatic run_case_list(input string names [$], input int mode, input int percent, input int gap);
    foreach (names[i]) begin
      if (i > 0) begin
        disable_queries();
        wait_idle();
      end
      run_case(names[i], mode, percent, gap);
    end
    check_counters();
  endtask

  // Each lane has its own tester, so the cases of the coplanar branch
  // and the exact sign test are run on every lane
  task automatic run_coplanar();
    string names [$];
    run_case_list('{"coplanar", "wide", "near_miss", "graze"}, READY_RANDOM, 80, 0);
    run_every_lane(0, query_count);

    names = '{"coplanar", "wide", "side_miss", "lone_hit", "exact_dots"};
    foreach (names[i]) begin
      disable_queries();
      wait_idle();
      read_case(names[i]);
      load_mesh();
      run_every_lane(0, query_count);
    end

    disable_queries();
    wait_idle();
    build_wall_case();
    load_mesh();
    run_every_lane(0, query_count);
    check_counters();
  endtask

  // A hit with fetches in flight, followed on the same lane by a query
  // with another answer. Which lane takes a query is not visible, so the
  // collide and free queries are sent in several orders and groupings.
  task automatic run_hit_flush();
    int collides [$];
    int frees [$];
    int order [$];
    read_case("hit_flush");
    load_mesh();
    for (int i = 0; i < query_count; i++)
      if (answers[i][16])
        collides.push_back(i);
      else
        frees.push_back(i);
    if (collides.size() == 0 || frees.size() == 0)
      bench_fail("hit_flush case needs both collide and free queries");

    for (int pass = 0; pass < flush_passes; pass++) begin
      order.delete();
      case (pass % 4)
        0: for (int i = 0; i < query_count; i++)
             order.push_back(i);
        1: for (int i = 0; i < 4 * lane_count; i++)
             order.push_back((i / lane_count) % 2 == 0 ? collides[i % collides.size()] : frees[i % frees.size()]);
        2: begin
          for (int i = 0; i < query_count; i++)
            order.push_back(i);
          order.shuffle();
        end
        default: for (int i = 0; i < 2 * lane_count; i++)
                   order.push_back(i < lane_count ? collides[i % collides.size()] : frees[i % frees.size()]);
      endcase
      foreach (order[i])
        send_list.push_back(order[i]);
      wait_idle();
    end
    check_counters();
  endtask

  // One query on an idle block, so one lane tests every pair of the
  // general_pairs case. TRI_TESTS is read back to back between an eighth
  // and seven eighths of the pairs, away from the transform and the first
  // descent. With a pair started every window, the ack cycle less the
  // window times TRI_TESTS spans under one window over all the reads, and
  // a single pair that starts a window late widens the span to a window.
  task automatic run_pair_rate();
    logic [31:0] start_tests;
    logic [31:0] end_tests;
    logic [31:0] tests;
    int          pairs;
    int          low;
    int          high;
    int          polls;
    int          samples;
    int          first_tests;
    int          first_cycle;
    int          last_tests;
    int          last_cycle;
    int          residue;
    int          residue_min;
    int          residue_max;
    bit          completed;
    real         rate;
    read_case("general_pairs");
    load_mesh();
    pairs = tri_entries * LINK_TRIANGLES;
    reg_read(REG_TRI_TESTS, start_tests);
    low  = int'(start_tests) + pairs / 8;
    high = int'(start_tests) + 7 * pairs / 8;
    send_range(0, 1);

    polls   = 0;
    samples = 0;
    do begin
      register_access(1'b0, REG_TRI_TESTS, '0, 0, tests, completed);
      polls++;
      if (!completed || polls > 8192)
        bench_fail($sformatf("TRI_TESTS stopped at %0d before %0d", tests, high));
      if (int'(tests) >= low && int'(tests) <= high) begin
        residue = ack_cycle - TESTER_WINDOW * int'(tests);
        if (samples == 0) begin
          first_tests = int'(tests);
          first_cycle = ack_cycle;
          residue_min = residue;
          residue_max = residue;
        end
        residue_min = residue < residue_min ? residue : residue_min;
        residue_max = residue > residue_max ? residue : residue_max;
        last_tests  = int'(tests);
        last_cycle  = ack_cycle;
        samples++;
      end
    end while (int'(tests) <= high);

    wait_idle();
    reg_read(REG_TRI_TESTS, end_tests);
    if (end_tests - start_tests != 32'(pairs))
      bench_fail($sformatf("%0d triangle-pair tests for the %0d general pairs", end_tests - start_tests, pairs));
    if (last_tests - first_tests < pairs / 2)
      bench_fail("pair rate window holds under half the pairs");
    rate = real'(last_cycle - first_cycle) / real'(last_tests - first_tests);
    $display("tester: %0d general pairs in %0d cycles on one lane, start phase spread %0d of %0d cycles",
             last_tests - first_tests, last_cycle - first_cycle, residue_max - residue_min, TESTER_WINDOW);
    $display("FIGURE triangle_pair_cycles %.3f", rate);
    $display("FIGURE multipliers %0d", MULTIPLIERS);
    if (residue_max - residue_min >= TESTER_WINDOW)
      bench_fail($sformatf("back-to-back general pairs not started every %0d cycles (spread %0d over %0d reads)",
                           TESTER_WINDOW, residue_max - residue_min, samples));
    check_counters();
  endtask

  // Four copies of the held_pairs query, one on each lane. Once a lane
  // holds its two environment triangles it fetches nothing more, so it
  // starts a pair in every window whatever the other lanes fetch, and
  // between two reads a whole number of windows apart TRI_TESTS rises by
  // exactly one per lane and window.
  task automatic run_held_rate();
    int          read_cycles [$];
    int          read_counts [$];
    logic [31:0] start_tests;
    logic [31:0] end_tests;
    logic [31:0] tests;
    int          env_triangles;
    int          pairs;
    int          low;
    int          high;
    int          polls;
    int          span;
    int          spans;
    bit          completed;
    read_case("held_pairs");
    load_mesh();
    env_triangles = 0;
    for (int i = 0; i < tri_entries; i++)
      if (env_tris[i] != '0)
        env_triangles++;
    pairs = lane_count * env_triangles * LINK_TRIANGLES;
    reg_read(REG_TRI_TESTS, start_tests);
    low  = int'(start_tests) + pairs / 8;
    high = int'(start_tests) + 7 * pairs / 8;
    for (int copy = 0; copy < lane_count; copy++)
      send_list.push_back(0);

    polls = 0;
    do begin
      register_access(1'b0, REG_TRI_TESTS, '0, 0, tests, completed);
      polls++;
      if (!completed || polls > 8192)
        bench_fail($sformatf("TRI_TESTS stopped at %0d before %0d", tests, high));
      if (int'(tests) >= low && int'(tests) <= high) begin
        read_cycles.push_back(ack_cycle);
        read_counts.push_back(int'(tests));
      end
    end while (int'(tests) <= high);

    wait_idle();
    reg_read(REG_TRI_TESTS, end_tests);
    if (end_tests - start_tests != 32'(pairs))
      bench_fail($sformatf("%0d triangle-pair tests for the %0d held pairs", end_tests - start_tests, pairs));

    spans = 0;
    foreach (read_cycles[i])
      for (int j = i + 1; j < read_cycles.size(); j++) begin
        span = read_cycles[j] - read_cycles[i];
        if (span % TESTER_WINDOW == 0) begin
          spans++;
          if (read_counts[j] - read_counts[i] != lane_count * span / TESTER_WINDOW)
            bench_fail($sformatf("TRI_TESTS rose by %0d in %0d windows on %0d lanes with held triangles",
                                 read_counts[j] - read_counts[i], span / TESTER_WINDOW, lane_count));
        end
      end
    $display("tester: %0d held pairs on %0d lanes, %0d read intervals of whole windows checked", pairs,
             lane_count, spans);
    if (spans < 16)
      bench_fail($sformatf("only %0d reads of TRI_TESTS a whole number of windows apart", spans));
    check_counters();
  endtask

  // The figure depends on the cycle in which the first query is taken,
  // through the free-running arbitration turn and tester window, so
  // +start_gap=N holds the queries back N cycles after the NODE_TESTS
  // read (0 if not given) and the start cycle is printed relative to E.
  task automatic run_workload();
    logic [31:0] tests_start;
    logic [31:0] tests_end;
    int          window;
    int          start_gap;
    real         rate;
    read_case("workload");
    load_mesh();
    reg_read(REG_NODE_TESTS, tests_start);
    start_gap = 0;
    void'($value$plusargs("start_gap=%d", start_gap));
    if (start_gap < 0)
      bench_fail($sformatf("negative start gap %0d", start_gap));
    repeat (start_gap) @(posedge clk);
    first_accept_cycle = -1;
    send_range(0, query_count);
    wait_idle();
    reg_read(REG_NODE_TESTS, tests_end);
    window = last_result_cycle - first_accept_cycle;
    if (window <= 0)
      bench_fail("empty measurement window");
    rate = real'(tests_end - tests_start) / real'(window);
    $display("workload: first query taken in cycle E + %0d, after a start gap of %0d cycles",
             first_accept_cycle - release_cycle, start_gap);
    $display("workload: %0d node-pair tests in %0d cycles, %0d results of which %0d collide",
             tests_end - tests_start, window, delivered_count, collide_count);
    $display("FIGURE node_tests_per_cycle %.3f", rate);
    check_counters();
  endtask

  task automatic run_round_trip();
    int          walkers [$];
    int          walker;
    int          blocker;
    int          worst;
    logic [31:0] data;
    logic [255:0] word;
    read_case("smoke");
    load_mesh();
    for (int i = 0; i < query_count; i++)
      if (answers[i][18:17] == 2'b00 && case_links[query_words[i][194:192]])
        walkers.push_back(i);
    if (walkers.size() == 0)
      bench_fail("smoke case has no query that walks");

    worst = 0;
    for (int round = 0; round < round_trip_rounds; round++) begin
      walker = walkers[round % walkers.size()];
      word = out_of_range_query(walker);
      if (word == '1)
        bench_fail("walker link has no non-zero vertex coordinate");
      synthetic_count = 0;
      blocker = add_synthetic(word, ANSWER_OUT_OF_RANGE);
      reg_write(REG_FETCH_RT_MAX, '0);
      for (int slot = 0; slot < lane_count; slot++)
        send_list.push_back(slot == round % 4 ? walker : blocker);
      wait_idle();
      reg_read(REG_FETCH_RT_MAX, data);
      if (data[31:6] != '0 || data == 0)
        bench_fail($sformatf("FETCH_RT_MAX read %08h after a walk", data));
      if (int'(data) > worst)
        worst = int'(data);
    end
    reg_write(REG_FETCH_RT_MAX, 32'h3F);
    reg_expect(REG_FETCH_RT_MAX, '0);
    $display("FIGURE fetch_round_trip_cycles %0d", worst);
    if (worst > ROUND_TRIP_LIMIT)
      bench_fail($sformatf("uncontended fetch round trip %0d cycles, over %0d", worst, ROUND_TRIP_LIMIT));
    check_counters();
  endtask

  // The longest free walk of the smoke case and a walked collide query
  // on the lane beside the top, with its environment fetches returned
  // after the round trips below in turn. A wrapping cycle stamp of 7 to
  // 10 bits would read each trip of 128 or more in the list below 64. The
  // short trips must read exactly, also on a tag that last returned late.
  task automatic run_late_fetch();
    int queries [$];
    int waited;
    read_case("smoke");
    queries.push_back(longest_walker());
    for (int i = 0; i < query_count; i++)
      if (answers[i][18:16] == 3'b001 && case_links[query_words[i][194:192]]) begin
        queries.push_back(i);
        break;
      end
    if (queries.size() != 2)
      bench_fail("smoke case has no walked collide query");

    planned_trips = '{136, 5, 155, 100, 165, 9, 272, 128, 520, 63, 1030, 64};
    fetches_planned = 0;
    env_return_entry.delete();
    env_return_tag.delete();
    env_return_trip.delete();
    env_credit_due.delete();
    lib_return_entry.delete();
    lib_credit_due.delete();
    trips_unreported.delete();
    short_reports   = 0;
    late_reports    = 0;
    wrapped_reports = 0;
    longest_trip    = 0;

    // lane reset
    solo_env_root     = case_root;
    solo_link_present = case_links;
    @(negedge clk);
    solo_reset_hold = 1'b1;
    solo_clock_on   = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    solo_reset_hold   = 1'b0;
    solo_result_ready = 1'b1;

    foreach (queries[q]) begin
      @(negedge clk);
      solo_index    = queries[q];
      solo_id       = query_words[solo_index][215:200];
      solo_answered = 1'b0;
      solo_query_data  = query_words[solo_index];
      solo_query_valid = 1'b1;
      waited = 0;
      while (!solo_answered) begin
        @(posedge solo_clk);
        if (++waited > hang_cycles)
          bench_fail($sformatf("query %0d unanswered on the lane beside the top after %0d cycles",
                               solo_index, waited));
      end
    end

    // returns of fetches discarded at the hit
    waited = 0;
    while (env_return_entry.size() > 0 || trips_unreported.size() > 0) begin
      @(posedge solo_clk);
      if (++waited > 4096)
        bench_fail("fetches of the lane beside the top not returned or not reported");
    end
    repeat (8) @(posedge solo_clk);
    @(negedge clk);
    solo_clock_on     = 1'b0;
    solo_result_ready = 1'b0;
    solo_index        = -1;

    $display("late_fetch: %0d fetches, %0d returned 64 to %0d cycles late and read 63, %0d of them at a wrap of a 7-bit stamp, %0d short ones read exactly",
             fetches_planned, late_reports, longest_trip, wrapped_reports, short_reports);
    if (fetches_planned < planned_trips.size())
      bench_fail($sformatf("%0d fetches leave planned round trips untried", fetches_planned));
    if (short_reports + late_reports != fetches_planned)
      bench_fail($sformatf("%0d of %0d fetches reported a round trip", short_reports + late_reports,
                           fetches_planned));
  endtask

  task automatic run_reset();
    logic [31:0] data;
    bit          completed;
    int          variant;
    int          offsets [$];
    int          gaps [$];
    int          beats;
    int          waited;

    // traffic after the random start
    read_case("smoke");
    load_mesh();
    send_range(0, query_count);
    wait_idle();
    check_counters();
    variant = 1;

    // register access cut at every cycle
    cut_allowed = 1'b1;
    for (int offset = 0; offset < register_sweep; offset++) begin
      fork
        register_access(offset % 2 == 0, offset % 2 == 0 ? REG_LINK_PRESENT : REG_ID, 32'h5A, 1,
                        data, completed);
        begin
          repeat (offset) @(negedge clk);
          pulse_reset(RESET_CYCLES, 1'b0);
        end
      join
      after_reset(variant++);
    end

    // query handshake and query life cut at chosen cycles
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 24, 40, 64, 100, 160};
    foreach (offsets[i]) begin
      restore_registers();
      fork
        send_list.push_back(i % query_count);
        begin
          repeat (offsets[i]) @(negedge clk);
          pulse_reset(RESET_CYCLES, 1'b0);
        end
      join
      after_reset(variant++);
      flush_queries();
      restore_registers();
      send_range(i % query_count, 1);
      wait_idle();
    end

    // results pending at reset
    restore_registers();
    ready_mode = READY_NEVER;
    send_range(0, query_count < 8 ? query_count : 8);
    waited = 0;
    while (!result_valid) begin
      @(posedge clk);
      if (++waited > hang_cycles / 2)
        bench_fail("no result offered before the mid-traffic reset");
    end
    repeat (8) @(posedge clk);
    pulse_reset(RESET_CYCLES, 1'b0);
    ready_mode = READY_ALWAYS;
    after_reset(variant++);
    flush_queries();

    // result handshake swept across the reset assertion
    for (int offset = 0; offset < result_sweep; offset++) begin
      restore_registers();
      ready_mode = READY_NEVER;
      send_range(offset % query_count, 1);
      waited = 0;
      while (!result_valid) begin
        @(posedge clk);
        if (++waited > hang_cycles / 2)
          bench_fail("no result offered before the reset");
      end
      fork
        begin
          repeat (offset) @(posedge clk);
          ready_mode = READY_ALWAYS;
        end
        pulse_reset(RESET_CYCLES, 1'b0);
      join
      after_reset(variant++);
      flush_queries();
    end

    // load command and beats cut at every cycle, rewriting the same entries
    beats = node_entries < 8 ? node_entries : 8;
    for (int offset = 0; offset < load_sweep; offset++) begin
      fork
        begin
          load_credit = beats;
          start_dma(SOURCE_NODES, beats, 0);
          register_access(1'b1, REG_LOAD_CMD, load_command(MEM_NODES, 0, beats), 0, data, completed);
          if (completed)
            wait_load(reset_count);
        end
        begin
          repeat (offset) @(negedge clk);
          pulse_reset(RESET_CYCLES, 1'b0);
        end
      join
      after_reset(variant++);
      stop_dma();
    end
    cut_allowed = 1'b0;
    restore_registers();
    send_range(0, query_count);
    wait_idle();
    check_counters();

    // mid-traffic reset with results held, then reload
    ready_mode = READY_STALLS;
    ready_percent = 70;
    send_range(0, query_count);
    send_range(0, query_count);
    while (delivered_count < query_count / 2 + 1)
      @(posedge clk);
    ready_mode = READY_NEVER;
    waited = 0;
    while (!result_valid && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    pulse_reset(RESET_CYCLES, 1'b0);
    ready_mode = READY_ALWAYS;
    flush_queries();
    after_reset(variant++);
    load_mesh();
    send_range(0, query_count);
    wait_idle();
    check_counters();

    // minimum-length resets from random traffic, alone and back to back
    gaps = '{0, 1, 2, 3, 4, 5, 6, 8};
    foreach (gaps[i]) begin
      traffic_then_reset(gaps[i]);
      after_reset(variant++);
      restore_registers();
      send_range(0, query_count);
      wait_idle();
      check_counters();
    end

    sweep_fetch_reset(variant);
    $display("reset: %0d resets of %0d cycles", reset_count, RESET_CYCLES);
  endtask

  // Queries with random result stalls and register reads on the port,
  // then a reset of the minimum length after a random wait. A gap above
  // 0 puts a second reset that many cycles after the first.
  task automatic traffic_then_reset(input int gap);
    logic [31:0] data;
    bit          completed;
    restore_registers();
    ready_mode        = READY_RANDOM;
    ready_percent     = 50;
    query_gap_percent = 20;
    send_range(0, query_count);
    send_range(0, query_count);
    stop_reads  = 1'b0;
    cut_allowed = 1'b1;
    fork
      while (!stop_reads)
        register_access(1'b0, 10'(32'(REG_QUERIES) + $urandom_range(6)), '0, $urandom_range(2), data, completed);
      begin
        repeat ($urandom_range(400, 20)) @(posedge clk);
        stop_reads = 1'b1;
        if (gap > 0)
          reset_ahead(gap);
        pulse_reset(RESET_CYCLES, 1'b0);
      end
    join
    cut_allowed       = 1'b0;
    ready_mode        = READY_ALWAYS;
    query_gap_percent = 0;
  endtask

  // A query whose walk is one node pair, far above the smoke mesh, makes
  // one environment fetch shortly before its answer. Resets swept over
  // the cycles before the answer cut that fetch in each of its cycles.
  task automatic sweep_fetch_reset(inout int variant);
    int span;
    int taken;
    query_words[SPARE_WALKER] = posed_query(0, 0, 10000, 0);
    answers[SPARE_WALKER]     = 64'(1) << 34;
    hit_first[SPARE_WALKER]   = 0;
    hit_total[SPARE_WALKER]   = 0;
    restore_registers();
    send_list.push_back(SPARE_WALKER);
    wait_idle();
    span = last_result_cycle - last_accept_cycle;
    for (int offset = span - 20; offset <= span; offset++) begin
      restore_registers();
      taken = accepted_count;
      send_list.push_back(SPARE_WALKER);
      while (accepted_count == taken)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      pulse_reset(RESET_CYCLES, 1'b0);
      after_reset(variant++);
    end
    restore_registers();
    send_list.push_back(SPARE_WALKER);
    send_range(0, query_count);
    wait_idle();
    check_counters();
    $display("reset: fetch of a %0d-cycle query cut at offsets %0d to %0d", span, span - 20, span);
  endtask

  // The free query with the longest walk, and a query answered at once
  function automatic int longest_walker();
    int walker;
    walker = -1;
    for (int i = 0; i < query_count; i++)
      if (answers[i][18:16] == 3'b000 && (walker < 0 || answers[i][49:34] > answers[walker][49:34]))
        walker = i;
    if (walker < 0)
      bench_fail({"case ", case_name, " has no free query that walks"});
    return walker;
  endfunction

  function automatic int missing_link_query();
    for (int i = 0; i < query_count; i++)
      if (answers[i][18])
        return i;
    bench_fail({"case ", case_name, " has no query with a missing link"});
    return -1;
  endfunction

  // Groups of four queries with long walks in the slots of mask and
  // missing-link answers in the others. The missing-link queries free
  // their lanes at once, so whichever lanes take the walks hold off the
  // query port while the others drain.
  task automatic send_groups(input int walker, input int instant, input logic [3:0] mask, input int groups);
    for (int group = 0; group < groups; group++)
      for (int slot = 0; slot < lane_count; slot++)
        send_list.push_back(mask[slot] ? walker : instant);
  endtask

  task automatic run_lane_backpressure();
    logic [3:0] masks [$];
    int         walker;
    int         instant;
    int         sent;
    int         query_start;
    int         result_start;
    walker  = longest_walker();
    instant = missing_link_query();
    masks   = '{4'b1001, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0110};
    query_gap_percent = 0;
    foreach (masks[m]) begin
      ready_mode    = (m == 0) ? READY_ALTERNATE : READY_STALLS;
      ready_percent = 60;
      query_start   = query_waits;
      result_start  = result_waits;
      sent          = accepted_count;
      send_groups(walker, instant, masks[m], 6);
      wait_idle();
      if (accepted_count - sent != 6 * lane_count || delivered_count != accepted_count)
        bench_fail($sformatf("mask %b: %0d queries taken and %0d answered of %0d sent", masks[m],
                             accepted_count - sent, delivered_count - sent, 6 * lane_count));
      $display("backpressure: mask %b, query_ready low in %0d offered cycles, results held %0d cycles",
               masks[m], query_waits - query_start, result_waits - result_start);
      if (query_waits == query_start || result_waits == result_start)
        bench_fail($sformatf("mask %b held back neither the query nor the result port", masks[m]));
    end
    ready_mode = READY_ALWAYS;

    // a duplicated result would arrive after its query was answered
    repeat (400) @(posedge clk);
  endtask

  // A collide query of the loaded case whose every listed hit has the
  // given bit of the result word set
  function automatic int query_with_hit_bit(input int position);
    logic [63:0] word;
    bit          every;
    for (int i = 0; i < query_count; i++) begin
      if (answers[i][18:16] != 3'b001 || hit_total[i] == 0)
        continue;
      every = 1'b1;
      for (int k = hit_first[i]; k < hit_first[i] + hit_total[i]; k++) begin
        word = '0;
        word[28:19] = hit_list[k][14:5];
        word[33:29] = hit_list[k][4:0];
        if (!word[position])
          every = 1'b0;
      end
      if (every)
        return i;
    end
    bench_fail($sformatf("case %s has no collide query with bit %0d set in every hit", case_name, position));
    return -1;
  endfunction

  // Four copies of the query are answered while result_ready is held low,
  // which fills the output and skid registers and keeps the other two
  // results in their lanes. The copies walk side by side and end within a
  // few dozen cycles of each other, well inside the hold. result_ready then
  // alternates, so the second and later copies each wait in the skid
  // register before they are shown. Any hit that a copy can report has the
  // bit set, and the same pair with the bit clear is no hit of the model.
  task automatic run_result_skid(input int position);
    int query;
    int sent;
    int shown;
    query = query_with_hit_bit(position);
    wait_idle();
    sent = accepted_count;
    ready_mode = READY_NEVER;
    for (int copy = 0; copy < lane_count; copy++)
      send_list.push_back(query);
    while (accepted_count - sent < lane_count || !result_valid)
      @(posedge clk);
    shown = cycle;

    repeat (skid_hold) @(posedge clk);
    ready_mode = READY_ALTERNATE;
    wait_idle();
    ready_mode = READY_ALWAYS;
    $display("backpressure: %0d copies of %s query %0d with result bit %0d in every hit, first shown %0d cycles after the last was taken",
             lane_count, case_name, query, position, shown - last_accept_cycle);
  endtask

  task automatic run_backpressure();
    read_case("smoke");
    load_mesh();
    run_lane_backpressure();
    ready_mode = READY_STALLS;
    ready_percent = 40;
    query_gap_percent = 30;
    for (int pass = 0; pass < 3; pass++)
      send_range(0, query_count);
    wait_idle();
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    query_gap_percent = 0;
    send_range(0, query_count);
    wait_idle();
    ready_mode = READY_ALWAYS;

    // hit fields through the skid register
    disable_queries();
    wait_idle();
    read_case("reload_a");
    load_mesh();
    run_result_skid(21);
    run_result_skid(22);
    check_counters();
  endtask

  task automatic run_registers();
    logic [9:0]  mapped [$];
    logic [9:0]  alias_address;
    logic [31:0] data;
    logic [31:0] first_cycles;
    logic [31:0] second_cycles;
    logic [31:0] command;
    int          first_edge;
    int          second_edge;
    int          taken;
    int          walker;
    int          index;
    bit          completed;
    logic [2:0]  dropped_link;

    mapped = '{REG_CTRL, REG_STATUS, REG_LOAD_CMD, REG_ENV_ROOT, REG_LINK_PRESENT, REG_QUERIES,
               REG_RESULTS, REG_COLLISIONS, REG_NODE_TESTS, REG_TRI_TESTS, REG_CYCLES,
               REG_FETCH_RT_MAX, REG_ID};

    // read-only registers ignore writes
    reg_write(REG_ID, '0);
    reg_expect(REG_ID, ID_VALUE);
    for (int i = 5; i < 10; i++) begin
      reg_write(mapped[i], '1);
      reg_expect(mapped[i], '0);
    end
    reg_write(REG_STATUS, 32'hFFFF_FFF7);
    reg_expect(REG_STATUS, '0);
    reg_read(REG_CYCLES, first_cycles);
    first_edge = ack_cycle;
    reg_write(REG_CYCLES, '0);
    reg_read(REG_CYCLES, second_cycles);
    second_edge = ack_cycle;
    if (second_cycles <= first_cycles ||
        (second_cycles - first_cycles) > 32'(second_edge - first_edge + 2) ||
        (second_cycles - first_cycles) + 2 < 32'(second_edge - first_edge))
      bench_fail($sformatf("CYCLES went from %0d to %0d in %0d cycles", first_cycles, second_cycles,
                           second_edge - first_edge));

    // read-write fields
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, '0);
    enable_queries();
    reg_expect(REG_CTRL, 32'h1);
    disable_queries();
    reg_expect(REG_CTRL, '0);
    for (int pattern = 0; pattern < 5; pattern++) begin
      case (pattern)
        0: data = 32'h0000_03FF;
        1: data = 32'h0000_0155;
        2: data = 32'h0000_02AA;
        3: data = 32'hFFFF_FFFF;
        default: data = 32'hFFFF_FC00;
      endcase
      reg_write(REG_ENV_ROOT, data);
      reg_expect(REG_ENV_ROOT, data & 32'h3FF);
      reg_write(REG_LINK_PRESENT, ~data);
      reg_expect(REG_LINK_PRESENT, ~data & 32'hFF);
    end

    // LOAD_CMD fields, each write starting a load into no memory
    for (int pattern = 0; pattern < 3; pattern++) begin
      case (pattern)
        0: command = load_command(MEM_NONE, 10'h2AA, 5);
        1: command = load_command(MEM_NONE, 10'h155, 1);
        default: command = load_command(MEM_NONE, 10'h3FF, 1024);
      endcase
      load_credit = int'(command[22:12]);
      reg_write(REG_LOAD_CMD, command | 32'hFF80_0000);
      reg_expect(REG_LOAD_CMD, command);
      reg_expect(REG_STATUS, 32'h1);
      start_dma(SOURCE_RANDOM, int'(command[22:12]) + 3, 0);
      while (load_credit > 0)
        @(posedge clk);
      repeat (24) @(posedge clk);
      if (dma_left != 3)
        bench_fail("load took more beats than its count");
      stop_dma();
      reg_expect(REG_STATUS, '0);
    end

    // LOAD_CMD during a load is refused and the load goes on unchanged
    load_credit = 6;
    reg_write(REG_LOAD_CMD, load_command(MEM_NONE, 10'h1F0, 6));
    start_dma(SOURCE_RANDOM, 2, 0);
    while (dma_left > 0)
      @(posedge clk);
    reg_write(REG_LOAD_CMD, load_command(MEM_NONE, 10'h0F, 40));
    reg_expect(REG_STATUS, 32'h9);
    reg_expect(REG_LOAD_CMD, load_command(MEM_NONE, 10'h1F0, 6));
    start_dma(SOURCE_RANDOM, 40, 0);
    while (load_credit > 0)
      @(posedge clk);
    repeat (24) @(posedge clk);
    if (dma_left != 36)
      bench_fail($sformatf("%0d beats taken after a refused LOAD_CMD, expected the 4 of the load under way",
                           40 - dma_left));
    stop_dma();
    reg_expect(REG_STATUS, 32'h8);
    reg_write(REG_STATUS, 32'h8);
    reg_expect(REG_STATUS, '0);

    // ENV_VALID set in mid-load holds the beats back from the cycle
    // after its access, with beats offered all the while
    load_credit = 64;
    reg_write(REG_LOAD_CMD, load_command(MEM_NONE, 0, 64));
    start_dma(SOURCE_RANDOM, 3, 0);
    while (dma_left > 0)
      @(posedge clk);
    load_gap_percent = 60;
    start_dma(SOURCE_RANDOM, 61, 0);
    enable_queries();
    taken = beats_taken;
    repeat (24) @(posedge clk);
    if (beats_taken != taken || dma_left == 0)
      bench_fail("load beat taken while ENV_VALID was set");
    reg_expect(REG_STATUS, 32'h1);
    disable_queries();
    wait_load(reset_count);
    load_gap_percent = 0;

    // unmapped addresses, including every one-bit alias of a register
    reg_write(REG_ENV_ROOT, 32'h155);
    reg_write(REG_LINK_PRESENT, 32'h5A);
    foreach (mapped[i]) begin
      for (int bit_index = 0; bit_index < address_bits; bit_index++) begin
        alias_address = mapped[i] ^ (10'h1 << bit_index);
        if (!is_mapped(alias_address)) begin
          reg_write(alias_address, '1);
          reg_expect(alias_address, '0);
        end
      end
    end
    for (int i = 0; i < unmapped_probes; i++) begin
      alias_address = (i < 4) ? 10'(32'h005 + i) : 10'($urandom_range(1023, 23));
      if (!is_mapped(alias_address)) begin
        reg_write(alias_address, '1);
        reg_expect(alias_address, '0);
      end
    end
    reg_expect(REG_CTRL, '0);
    reg_expect(REG_STATUS, '0);
    reg_expect(REG_LOAD_CMD, load_command(MEM_NONE, 0, 64));
    reg_expect(REG_ENV_ROOT, 32'h155);
    reg_expect(REG_LINK_PRESENT, 32'h5A);
    for (int i = 5; i < 10; i++)
      reg_expect(mapped[i], '0);

    // acknowledge held until the request falls
    register_access(1'b0, REG_ID, '0, 30, data, completed);
    if (data != ID_VALUE)
      bench_fail("long read returned the wrong ID");
    load_credit = 2;
    register_access(1'b1, REG_LOAD_CMD, load_command(MEM_NONE, 7, 2), 30, data, completed);
    reg_expect(REG_STATUS, 32'h1);
    start_dma(SOURCE_RANDOM, 2, 0);
    wait_load(reset_count);

    // mesh loaded with wrapping base entries
    read_case("smoke");
    load_images(1'b1);
    reg_write(REG_ENV_ROOT, 32'(case_root));
    reg_write(REG_LINK_PRESENT, 32'(case_links));
    enable_queries();
    send_range(0, query_count);
    wait_idle();

    // junk load into no memory leaves the mesh intact
    disable_queries();
    load_gap_percent = 20;
    load_memory(MEM_NONE, 0, 64, SOURCE_RANDOM, 0);
    load_gap_percent = 0;
    enable_queries();
    send_range(0, query_count);
    wait_idle();

    // LOAD_CMD refused while ENV_VALID is set
    load_credit = 0;
    start_dma(SOURCE_RANDOM, 4, 0);
    reg_write(REG_LOAD_CMD, load_command(MEM_NODES, 0, 4));
    reg_expect(REG_STATUS, 32'h8);
    repeat (20) @(posedge clk);
    reg_write(REG_STATUS, 32'h7);
    reg_expect(REG_STATUS, 32'h8);
    reg_write(REG_STATUS, 32'h8);
    reg_expect(REG_STATUS, '0);
    stop_dma();

    // LOAD_CMD refused while a query is unanswered
    walker = -1;
    for (int i = 0; i < query_count; i++)
      if (answers[i][18:17] == 2'b00 && case_links[query_words[i][194:192]])
        if (walker < 0 || answers[i][49:34] > answers[walker][49:34])
          walker = i;
    if (walker < 0)
      bench_fail("smoke case has no query that walks");
    taken = accepted_count;
    for (int i = 0; i < 2 * lane_count; i++)
      send_list.push_back(walker);
    while (accepted_count < taken + lane_count)
      @(posedge clk);
    reg_write(REG_CTRL, '0);
    flush_queries();
    load_credit = 0;
    start_dma(SOURCE_RANDOM, 4, 0);
    reg_write(REG_LOAD_CMD, load_command(MEM_NODES, 0, 4));
    reg_read(REG_STATUS, data);
    if (outstanding == 0)
      bench_fail("queries answered before the refused LOAD_CMD could be checked");
    if (data[3:0] != 4'b1010)
      bench_fail($sformatf("STATUS %08h with a query in flight after LOAD_CMD, expected 0000000a", data));
    query_allowed = 1'b0;
    wait_idle();
    repeat (20) @(posedge clk);
    stop_dma();
    reg_expect(REG_STATUS, 32'h8);
    reg_write(REG_STATUS, 32'h8);
    reg_expect(REG_STATUS, '0);

    // LINK_PRESENT cleared while walks stream in
    enable_queries();
    link_switch_edge  = -1;
    link_switch_after = 0;
    link_switch_armed = 1'b1;
    taken = accepted_count;
    for (int i = 0; i < 3 * lane_count; i++)
      send_list.push_back(walker);
    while (accepted_count < taken + 2)
      @(posedge clk);
    reg_write(REG_LINK_PRESENT, '0);
    wait_idle();
    link_switch_armed = 1'b0;
    $display("registers: %0d of %0d queries taken after LINK_PRESENT was cleared", link_switch_after,
             3 * lane_count);
    if (link_switch_after == 0)
      bench_fail("every query was taken before LINK_PRESENT was cleared");

    // missing link status
    synthetic_count = 0;
    reg_write(REG_LINK_PRESENT, '0);
    for (int i = 0; i < query_count; i++)
      send_list.push_back(add_synthetic(query_words[i], ANSWER_MISSING_LINK));
    wait_idle();
    dropped_link = query_words[walker][194:192];
    reg_write(REG_LINK_PRESENT, 32'(case_links & ~(8'h1 << dropped_link)));
    synthetic_count = 0;
    for (int i = 0; i < query_count; i++) begin
      index = i;
      if (query_words[i][194:192] == dropped_link)
        index = add_synthetic(query_words[i], ANSWER_MISSING_LINK);
      send_list.push_back(index);
    end
    wait_idle();
    reg_write(REG_LINK_PRESENT, 32'(case_links));

    // fetch round trip register
    reg_read(REG_FETCH_RT_MAX, data);
    if (data == 0 || data[31:6] != '0)
      bench_fail($sformatf("FETCH_RT_MAX read %08h after walks", data));
    reg_write(REG_FETCH_RT_MAX, '0);
    reg_expect(REG_FETCH_RT_MAX, '0);
    check_counters();
  endtask

  task automatic run_reset_load();
    int target;
    int total;
    int resets;
    bit cut;
    read_case("workload");
    total = node_entries + tri_entries + library_entries;
    target = total / 2;
    if (target < 1)
      bench_fail("workload case has no mesh to load");
    if (target == node_entries || target == node_entries + tri_entries)
      target++;
    beats_taken = 0;
    resets = reset_count;
    cut = 1'b0;
    cut_allowed = 1'b1;

    // reset near the middle of the stream while the source keeps offering
    fork
      begin
        load_images(1'b0);
      end
      begin
        while (beats_taken < target)
          @(posedge clk);
        cut = 1'b1;
        pulse_reset(RESET_CYCLES, 1'b0);
      end
    join
    cut_allowed = 1'b0;
    if (!cut || dma_left == 0)
      bench_fail("reset did not land inside the load");
    after_reset(1);
    repeat (200) @(posedge clk);
    stop_dma();

    // reload and query
    load_mesh();
    send_range(0, query_count < 96 ? query_count : 96);
    wait_idle();
    check_counters();
    $display("reset_load: reset after %0d of %0d beats", target, total);
    run_reload();
  endtask

  // Mesh A, then mesh B at the same entries with the same root, then a
  // reset and mesh A again. Every query answers differently on the two
  // meshes, so an entry kept by a lane from the earlier mesh shows.
  task automatic run_reload();
    string meshes [$];
    meshes = '{"reload_a", "reload_b", "reload_a"};
    foreach (meshes[i]) begin
      if (i == 2) begin
        pulse_reset(RESET_CYCLES, 1'b0);
        after_reset(2);
      end else begin
        disable_queries();
        wait_idle();
      end
      read_case(meshes[i]);
      load_mesh();
      run_every_lane(0, query_count);
      check_counters();
    end
    $display("reset_load: %0d queries on each lane over two reloads", 3 * query_count);
  endtask

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    id_salt = 16'($urandom);
    load_gap_percent = 0;
    clear_scoreboard();

    if (test_name == "reset")
      random_start();
    else
      pulse_reset(RESET_CYCLES, 1'b0);
    after_reset(0);

    case (test_name)
      "smoke": begin
        run_case_list('{"smoke", "upper"}, READY_ALWAYS, 100, 0);
        check_lanes_parallel();
        run_every_lane(0, query_count);
        check_counters();
      end
      "workload":     run_workload();
      "round_trip": begin
        run_round_trip();
        run_late_fetch();
      end
      "late_fetch":   run_late_fetch();
      "reset":        run_reset();
      "backpressure": run_backpressure();
      "registers":    run_registers();
      "dense": begin
        // one dense query tests up to about 2,600 triangle pairs, each
        // behind its own fetch, so a long quiet stretch is normal here
        hang_cycles = 150000;
        run_case_list('{"dense"}, READY_ALWAYS, 100, 0);
        disable_queries();
        wait_idle();
        run_pair_rate();
        disable_queries();
        wait_idle();
        run_held_rate();
      end
      "two_banks": begin
        run_case_list('{"two_banks", "end_cap", "siblings"}, READY_ALWAYS, 100, 0);
        run_contended("terrace");
        run_contended("deep_stack");
      end
      "hit_flush":    run_hit_flush();
      "range":        run_case_list('{"range", "wide"}, READY_RANDOM, 70, 10);
      "coplanar":     run_coplanar();
      "reset_load":   run_reset_load();
      default:        bench_fail({"unknown test ", test_name});
    endcase

    if (outstanding != 0)
      bench_fail($sformatf("%0d queries unanswered at the end", outstanding));
    if (!failed) begin
      $display("%s: case %s, %0d queries answered, %0d collide, %0d cycles",
               test_name, case_name, run_queries, run_collides, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
