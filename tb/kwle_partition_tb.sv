module kwle_partition_tb;

  import kwle_pkg::*;

  localparam int LINK_TO_S1 = 6;
  localparam int PROBE_TO_READ = 2;
  localparam int MAX_BIN_UPDATE_CYCLES = 4;
  localparam int RESET_CYCLES = 4;
  localparam int RESET_SETTLE = 4;
  localparam int RESET_HOLD = 4;
  localparam int RESULT_IN_FLIGHT = 4;
  localparam int CLEAR_RESET_EARLIEST = 4;
  localparam int CLEAR_RESET_LATEST = 40;
  localparam int MAX_WORDS = 81920;
  localparam int MAX_REPORTS = 8;
  localparam int INPUT_DELAY_PS = 60;
  localparam logic [39:0] NO_WORD = 40'hff_ffff_ffff;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_valid = 1'b0;
  logic        link_ready;
  logic [31:0] link_data = '0;
  logic [2:0]  link_kind = '0;
  logic        link_last = 1'b0;
  logic        result_valid;
  logic        result_ready = 1'b1;
  logic [31:0] result_data;
  logic [1:0]  result_kind;
  logic        result_last;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // inputs reach the pins a little after the clock edge, so no process order at an edge can race them
  wire core_rst_n_pin;
  wire link_valid_pin;
  wire [31:0] link_data_pin;
  wire [2:0] link_kind_pin;
  wire link_last_pin;
  wire result_ready_pin;
  wire scan_en_pin;
  wire [23:0] scan_in_pin;
  assign #(INPUT_DELAY_PS * 1ps) core_rst_n_pin = core_rst_n;
  assign #(INPUT_DELAY_PS * 1ps) link_valid_pin = link_valid;
  assign #(INPUT_DELAY_PS * 1ps) link_data_pin = link_data;
  assign #(INPUT_DELAY_PS * 1ps) link_kind_pin = link_kind;
  assign #(INPUT_DELAY_PS * 1ps) link_last_pin = link_last;
  assign #(INPUT_DELAY_PS * 1ps) result_ready_pin = result_ready;
  assign #(INPUT_DELAY_PS * 1ps) scan_en_pin = scan_en;
  assign #(INPUT_DELAY_PS * 1ps) scan_in_pin = scan_in;

  kwle_partition dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_pin),
    .link_valid   (link_valid_pin),
    .link_ready   (link_ready),
    .link_data    (link_data_pin),
    .link_kind    (link_kind_pin),
    .link_last    (link_last_pin),
    .result_valid (result_valid),
    .result_ready (result_ready_pin),
    .result_data  (result_data),
    .result_kind  (result_kind),
    .result_last  (result_last),
    .scan_en      (scan_en_pin),
    .scan_in      (scan_in_pin),
    .scan_out     (scan_out)
  );

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  int ready_lag = 2;
  bit result_stalls = 1'b0;
  bit back_to_back = 1'b0;
  real period_ns = 0.943;
  int period_ps;
  longint watchdog_cycles = 400000;

  // clock
  initial begin
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #(137 * 1ps);
    forever begin
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // random numbers, xorshift so every simulator gives the same run
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // bench state
  bit random_phase = 1'b0;
  int link_index = 0;
  longint last_word_cycle = 0;
  int packet_words = 0;
  int later_tiles_sent = 0;
  longint tile_start [$];
  longint probe_cycles [$];
  bit monitor_on = 1'b0;
  bit latency_mode = 1'b0;
  int received_count = 0;
  int cost_sets_received = 0;
  int stall_words = 0;
  int stall_run = 0;
  longint tile_cycles_max = 0;
  int tiles_measured = 0;
  int bin_update_cycles = -1;
  int probe_results = 0;
  logic [31:0] latency_probe = '0;
  logic [15:0] latency_counts [$];
  logic [15:0] latency_expected [$];
  int latency_edges [$];
  longint latency_s1 = 0;


  // failures
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("BENCH FAIL %s", message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    repeat (1) @(posedge core_clk);
    while (cycle < watchdog_cycles)
      @(posedge core_clk);
    fail($sformatf("watchdog at cycle %0d: %0d of %0d link words sent, %0d of %0d result words received",
                   cycle, link_index, link_count, received_count, expected_count));
    finish_run();
  end

  // case files
  logic [39:0] link_words [MAX_WORDS];
  logic [39:0] expected_words [MAX_WORDS];
  logic [31:0] case_counts [2];
  int link_count = 0;
  int expected_count = 0;

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/partition/", name};
    case_counts[0] = '1;
    case_counts[1] = '1;
    $readmemh({base, ".count.hex"}, case_counts);
    if (case_counts[0] == '1 || case_counts[1] == '1 || case_counts[0] == 0
        || case_counts[0] > MAX_WORDS || case_counts[1] > MAX_WORDS) begin
      fail($sformatf("case %s: %s.count.hex missing or out of range", name, base));
      finish_run();
    end
    link_count = int'(case_counts[0]);
    expected_count = int'(case_counts[1]);
    for (int i = 0; i < MAX_WORDS; i++) begin
      link_words[i] = NO_WORD;
      expected_words[i] = NO_WORD;
    end
    $readmemh({base, ".link.hex"}, link_words);
    if (expected_count > 0)
      $readmemh({base, ".result.hex"}, expected_words);
    for (int i = 0; i < link_count; i++)
      if (link_words[i][39:36] > 4'd7) begin
        fail($sformatf("case %s: link word %0d missing", name, i));
        finish_run();
      end
    for (int i = 0; i < expected_count; i++)
      if (expected_words[i][39:36] > 4'd3) begin
        fail($sformatf("case %s: result word %0d missing", name, i));
        finish_run();
      end
    $display("case %s: %0d link words, %0d result words", name, link_count, expected_count);
  endtask

  function automatic string word_text(input logic [39:0] word);
    return $sformatf("kind %0d last %0d data %08h", word[39:36], word[32], word[31:0]);
  endfunction

  // registered view of link_ready
  logic [7:0] ready_history = '0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      ready_history <= '0;
    else
      ready_history <= {ready_history[6:0], link_ready};
  end

  function automatic bit ready_view();
    if (!core_rst_n)
      return 1'b0;
    if (ready_lag <= 1)
      return link_ready;
    return ready_history[ready_lag - 2];
  endfunction


  task automatic idle_link();
    link_valid <= 1'b0;
    link_data <= '0;
    link_kind <= '0;
    link_last <= 1'b0;
  endtask

  task automatic present_word(input int index);
    logic [39:0] word;
    word = link_words[index];
    link_valid <= 1'b1;
    link_data <= word[31:0];
    link_kind <= word[38:36];
    link_last <= word[32];
    last_word_cycle = cycle + 1;
    packet_words = word[39:36] == 4'(LINK_HEADER) ? 1 : packet_words + 1;
    if (word[39:36] == 4'(LINK_HEADER) && word[31:28] == COMMAND_SEARCH)
      tile_start.push_back(cycle + 1);
    if (word[39:36] == 4'(LINK_HEADER) && word[31:28] == COMMAND_GROUP && !word[22])
      later_tiles_sent++;
    if (word[39:36] == 4'(LINK_PROBE))
      probe_cycles.push_back(cycle + 1);
  endtask

  // a later-pass tile is followed by its cost words before the next packet,
  // and a probe goes to a bank that has finished its updates
  function automatic bit word_allowed(input int index);
    logic [39:0] word;
    logic [39:0] previous;
    word = link_words[index];
    previous = index > 0 ? link_words[index - 1] : NO_WORD;
    if (!ready_view())
      return 1'b0;

    // a tile is timed from an idle partition unless tiles are sent back to back
    if (!back_to_back && word[39:36] == 4'(LINK_HEADER) && word[31:28] == COMMAND_SEARCH && tile_start.size() != 0)
      return 1'b0;
    if (word[39:36] == 4'(LINK_HEADER) && later_tiles_sent > cost_sets_received)
      return 1'b0;
    if (word[39:36] == 4'(LINK_PROBE) && previous[39:36] != 4'(LINK_PROBE)) begin
      if (later_tiles_sent > cost_sets_received)
        return 1'b0;
      if (cycle + 1 - last_word_cycle < longint'(128 + 4 * packet_words))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drive_link(input int stop, input longint cycle_limit);
    longint start;
    start = cycle;
    while (link_index < stop && cycle - start < cycle_limit) begin
      @(posedge core_clk);
      if (word_allowed(link_index)) begin
        present_word(link_index);
        link_index++;
      end else begin
        idle_link();
      end
    end
    @(posedge core_clk);
    idle_link();
  endtask


  always @(posedge core_clk) begin
    if (core_rst_n && !random_phase && result_valid && !result_ready) begin
      stall_words++;
      if (stall_words > RESULT_IN_FLIGHT)
        fail($sformatf("cycle %0d: result word %0d sent while result_ready low, %0d words after it fell",
                       cycle, received_count, stall_words));
    end else if (result_ready) begin
      stall_words = 0;
    end
    if (monitor_on && result_valid)
      take_result({2'b0, result_kind, 3'b0, result_last, result_data});
    if (random_phase) begin
      result_ready <= 1'(random_next());
    end else if (!core_rst_n || !result_stalls) begin
      result_ready <= 1'b1;
    end else if (stall_run > 0) begin
      stall_run--;
    end else begin
      stall_run = result_ready ? random_range(1, 12) : random_range(2, 24);
      result_ready <= !result_ready;
    end
  end

  task automatic take_result(input logic [39:0] word);
    logic [39:0] expected;
    if (received_count >= expected_count) begin
      fail($sformatf("cycle %0d: extra result word %0d: %s", cycle, received_count, word_text(word)));
      received_count++;
      return;
    end
    expected = expected_words[received_count];
    if (latency_mode && word[39:36] == 4'(RESULT_PROBE))
      check_probe(word, expected);
    else if (word !== expected)
      fail($sformatf("cycle %0d: result word %0d: expected %s, got %s",
                     cycle, received_count, word_text(expected), word_text(word)));
    if (word[39:36] == 4'(RESULT_SEARCH) && word[32]) begin
      if (tile_start.size() == 0) begin
        fail($sformatf("cycle %0d: search result with no tile sent", cycle));
      end else begin
        longint tile_cycles;
        tile_cycles = cycle - tile_start.pop_front() + 1;
        tiles_measured++;
        $display("tile %0d: %0d cycles", tiles_measured, tile_cycles);
        if (tile_cycles > tile_cycles_max)
          tile_cycles_max = tile_cycles;
      end
    end
    if (word[39:36] == 4'(RESULT_COST) && word[32])
      cost_sets_received <= cost_sets_received + 1;
    received_count++;
  endtask

  // probes of the measured bin are judged once all have returned
  task automatic check_probe(input logic [39:0] word, input logic [39:0] expected);
    longint probe_cycle;
    probe_cycle = probe_results < probe_cycles.size() ? probe_cycles[probe_results] : 0;
    probe_results++;
    if (word[39:16] !== expected[39:16]) begin
      fail($sformatf("cycle %0d: probe result %0d: expected %s, got %s",
                     cycle, received_count, word_text(expected), word_text(word)));
    end else if (word[31:16] != latency_probe[31:16]) begin
      if (word !== expected)
        fail($sformatf("cycle %0d: probe result %0d (probe in cycle %0d): expected %s, got %s",
                       cycle, received_count, probe_cycle, word_text(expected), word_text(word)));
    end else begin
      latency_counts.push_back(word[15:0]);
      latency_expected.push_back(expected[15:0]);
      latency_edges.push_back(int'(probe_cycle + longint'(PROBE_TO_READ) - latency_s1));
    end
  endtask

  // the latency is the first read edge from which every probe sees the new count; before it a probe
  // sees the cleared bin, except that a read on the write edge itself returns an unknown value
  task automatic judge_latency();
    int first_new;
    int unknown;
    first_new = latency_counts.size();
    while (first_new > 0 && latency_counts[first_new - 1] == latency_expected[first_new - 1])
      first_new--;
    if (first_new == latency_counts.size()) begin
      fail($sformatf("the last probe of the measured bin saw count %0d, expected %0d",
                     latency_counts.size() > 0 ? latency_counts[$] : 0,
                     latency_counts.size() > 0 ? latency_expected[$] : 0));
      return;
    end
    unknown = 0;
    for (int i = 0; i < first_new; i++) begin
      $display("probe read edge %0d cycles after S1: count %0d", latency_edges[i], latency_counts[i]);
      if (latency_counts[i] != 16'd0)
        unknown++;
    end
    if (unknown > 1)
      fail($sformatf("%0d probes before the new count saw neither the cleared bin nor the new count", unknown));
    if (first_new == 0)
      $display("note: the first probe already sees the new count, so the latency is at most %0d", latency_edges[0]);
    bin_update_cycles = latency_edges[first_new];
  endtask

  task automatic wait_results(input int quiet_cycles);
    while (received_count < expected_count)
      @(posedge core_clk);
    repeat (quiet_cycles) @(posedge core_clk);
  endtask

  // reset
  // a reset returns the partition to one state whatever it was doing, so link_ready
  // must rise the same number of cycles after every release
  longint release_cycle = -1;
  bit ready_fell = 1'b0;
  longint first_ready_offset = -1;
  int resets_measured = 0;

  always @(posedge core_clk) begin
    if (release_cycle >= 0 && !link_ready)
      ready_fell = 1'b1;
    if (release_cycle >= 0 && ready_fell && link_ready) begin
      longint offset;
      offset = cycle - release_cycle;
      resets_measured++;
      $display("reset %0d: link_ready high %0d cycles after the release", resets_measured, offset);
      if (first_ready_offset < 0)
        first_ready_offset = offset;
      else if (offset != first_ready_offset)
        fail($sformatf("cycle %0d: link_ready high %0d cycles after the release of reset %0d, %0d after the first",
                       cycle, offset, resets_measured, first_ready_offset));
      release_cycle = -1;
    end
  end

  // ports must refuse from the cycle in which the reset has reached every flop
  // until the partition leaves reset
  task automatic apply_reset();
    monitor_on = 1'b0;
    release_cycle = -1;
    for (int i = 0; i <= RESET_CYCLES + RESET_HOLD; i++) begin
      @(posedge core_clk);
      core_rst_n <= i >= RESET_CYCLES;
      if (i == RESET_CYCLES) begin
        release_cycle = cycle;
        ready_fell = 1'b0;
      end
      idle_link();
      scan_en <= 1'b0;
      scan_in <= '0;
      if (i - 1 >= RESET_SETTLE) begin
        if (link_ready)
          fail($sformatf("cycle %0d: link_ready high %0d cycles after reset assertion", cycle, i - 1));
        if (result_valid)
          fail($sformatf("cycle %0d: result_valid high %0d cycles after reset assertion", cycle, i - 1));
      end
    end
    link_index = 0;
    received_count = 0;
    probe_results = 0;
    later_tiles_sent = 0;
    cost_sets_received <= 0;
    tile_start.delete();
    probe_cycles.delete();
    monitor_on = 1'b1;
  endtask

  // random words still follow the link's ready rule, and no random probe is sent,
  // because a probe to a busy bank is outside the interface
  task automatic random_inputs(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      logic [2:0] kind;
      @(posedge core_clk);
      kind = 3'(random_next());
      release_cycle = -1;
      core_rst_n <= random_range(0, 7) != 0;
      link_valid <= ready_view() && 1'(random_next());
      link_data <= random_next();
      link_kind <= kind == LINK_PROBE ? 3'd7 : kind;
      link_last <= 1'(random_next());
      scan_en <= random_range(0, 15) == 0;
      scan_in <= 24'(random_next());
    end
  endtask

  // tests
  task automatic run_stream(input string name);
    load_case(name);
    drive_link(link_count, watchdog_cycles);
    wait_results(200);
  endtask

  task automatic run_latency();
    int first_symbol;
    longint symbol_cycle;
    load_case("latency");
    latency_mode = 1'b1;
    first_symbol = 0;
    while (first_symbol < link_count
           && link_words[first_symbol][39:36] != 4'(LINK_LITERAL)
           && link_words[first_symbol][39:36] != 4'(LINK_REFERENCE))
      first_symbol++;
    if (first_symbol >= link_count - 1) begin
      fail("case latency: no symbol word followed by probes");
      finish_run();
    end
    drive_link(first_symbol, watchdog_cycles);

    // the owner must be idle when the symbol word arrives
    repeat (200) @(posedge core_clk);
    do
      @(posedge core_clk);
    while (!ready_view());
    present_word(link_index);
    symbol_cycle = cycle + 1;
    latency_s1 = symbol_cycle + longint'(LINK_TO_S1);
    link_index++;
    while (link_index < link_count && link_words[link_index][39:36] != 4'(LINK_PROBE)) begin
      @(posedge core_clk);
      if (ready_view()) begin
        present_word(link_index);
        link_index++;
      end else begin
        idle_link();
      end
    end
    while (cycle + 1 < latency_s1) begin
      @(posedge core_clk);
      idle_link();
    end
    latency_probe = {2'b0, link_words[link_index][27:24], link_words[link_index][9:0], 16'b0};
    while (link_index < link_count) begin
      if (ready_view()) begin
        if (cycle + 1 != longint'(probe_cycles.size()) + latency_s1)
          $display("note: probe %0d waited for link_ready until %0d cycles after S1",
                   probe_cycles.size(), cycle + 1 - latency_s1);
        present_word(link_index);
        link_index++;
      end else begin
        idle_link();
      end
      @(posedge core_clk);
    end
    idle_link();
    wait_results(100);
    judge_latency();
    if (bin_update_cycles < 0) begin
      fail("no probe saw the new count of the length-prefix bin");
    end else begin
      $display("FIGURE bin_update_cycles %0d", bin_update_cycles);
      if (bin_update_cycles > MAX_BIN_UPDATE_CYCLES)
        fail($sformatf("bin-update latency %0d cycles, more than %0d", bin_update_cycles, MAX_BIN_UPDATE_CYCLES));
    end
  endtask

  task automatic run_reset();
    longint interrupt;
    int measured;
    int clear_reset;
    load_case("reset");
    monitor_on = 1'b0;
    random_phase = 1'b1;
    random_inputs(random_range(20, 400));
    random_phase = 1'b0;
    apply_reset();

    // cut the case short in mid-tile, then run it whole
    interrupt = longint'(random_range(10, 2400));
    $display("reset in mid-traffic after %0d cycles", interrupt);
    drive_link(link_count, interrupt);
    if (received_count > 0)
      $display("%0d result words before the second reset", received_count);
    random_inputs(random_range(0, 3));
    apply_reset();
    drive_link(link_count, watchdog_cycles);
    wait_results(200);

    // from idle, then inside the bank clear that follows a release
    measured = resets_measured;
    apply_reset();
    while (resets_measured == measured)
      @(posedge core_clk);
    apply_reset();
    clear_reset = random_range(CLEAR_RESET_EARLIEST, CLEAR_RESET_LATEST);
    $display("reset %0d cycles into the clear after a reset", clear_reset);
    repeat (clear_reset) @(posedge core_clk);
    if (link_ready)
      fail($sformatf("cycle %0d: link_ready high during the bank clear after a reset", cycle));
    apply_reset();
    drive_link(link_count, watchdog_cycles);
    wait_results(200);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_lag=%d", ready_lag));
    if ($test$plusargs("stalls"))
      result_stalls = 1'b1;
    if ($test$plusargs("back_to_back"))
      back_to_back = 1'b1;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    if (ready_lag < 1 || ready_lag > 8) begin
      fail($sformatf("ready_lag %0d outside 1 to 8", ready_lag));
      finish_run();
    end
    $display("test %s seed %0d ready lag %0d", test_name, seed, ready_lag);

    if (test_name != "reset")
      apply_reset();

    case (test_name)
      "workload": begin
        watchdog_cycles = 40000;
        run_stream("search");
        if (tiles_measured == 0)
          fail("no search tile completed");
        else if (back_to_back)
          $display("FIGURE queued_tile_cycles %0d", tile_cycles_max);
        else if (!result_stalls)
          $display("FIGURE tile_cycles %0d", tile_cycles_max);
      end
      "latency": begin
        watchdog_cycles = 20000;
        run_latency();
      end
      "neighbours": begin
        watchdog_cycles = 200000;
        run_stream("neighbours");
      end
      "group": begin
        watchdog_cycles = 400000;
        run_stream("group");
        apply_reset();
        run_stream("totals");
      end
      "images": begin
        watchdog_cycles = 200000;
        run_stream("images");
      end
      "saturation": begin
        watchdog_cycles = 1000000;
        run_stream("saturation");
      end
      "banks": begin
        watchdog_cycles = 100000;
        run_stream("banks");
      end
      "switches": begin
        watchdog_cycles = 200000;
        result_stalls = 1'b1;
        run_stream("switches");
      end
      "reset": begin
        watchdog_cycles = 40000;
        run_reset();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (received_count != expected_count)
      fail($sformatf("%0d result words received, %0d expected", received_count, expected_count));
    $display("test %s done at cycle %0d", test_name, cycle);
    finish_run();
  end

endmodule
