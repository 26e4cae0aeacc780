module kwle_partition_smoke_tb;

  import kwle_pkg::*;

  localparam int MAX_WORDS = 4096;
  localparam int WATCHDOG = 400000;
  localparam int PROBE_GAP = 300;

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

  kwle_partition dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .link_data   (link_data),
    .link_kind   (link_kind),
    .link_last   (link_last),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data (result_data),
    .result_kind (result_kind),
    .result_last (result_last),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 core_clk = !core_clk;

  int unsigned cycle = 0;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // sender's registered copy of link_ready
  logic ready_copy = 1'b0;
  always @(posedge core_clk) begin
    ready_copy <= link_ready;
  end

  // expected results
  logic [39:0] link_words [MAX_WORDS];
  logic [39:0] expected [MAX_WORDS];
  logic [31:0] counts [2];
  int          expected_count = 0;
  int          received = 0;
  int          errors = 0;
  bit          stall = 0;
  bit          check_data = 1;
  int unsigned tile_start = 0;
  int unsigned longest_tile = 0;
  logic [15:0] search_tile = 16'd0;

  always @(posedge core_clk) begin
    if (stall) begin
      result_ready <= ($urandom_range(3) != 0);
    end
  end

  always @(posedge core_clk) begin
    if (result_valid) begin
      if (received >= expected_count) begin
        $display("BENCH FAIL extra result %0d kind %0d data %08h", received, result_kind, result_data);
        errors++;
      end else if (check_data && ({result_kind, 2'b00, 3'b000, result_last, result_data} != {expected[received][37:36], 2'b00, 3'b000, expected[received][32], expected[received][31:0]})) begin
        $display("BENCH FAIL result %0d at cycle %0d: kind %0d last %0d data %08h, expected kind %0d last %0d data %08h",
                 received, cycle, result_kind, result_last, result_data,
                 expected[received][39:36], expected[received][32], expected[received][31:0]);
        errors++;
      end else if (!check_data && (result_kind == RESULT_SEARCH) && (expected[received][39:36] == 4'd0)
                   && (received % 4 == 0) && (result_data[15:0] != search_tile)) begin
        $display("BENCH FAIL search tile index %04h, expected %04h", result_data[15:0], search_tile);
        errors++;
      end
      if ((result_kind == RESULT_SEARCH) && result_last) begin
        if (cycle - tile_start > longest_tile) begin
          longest_tile = cycle - tile_start;
        end
      end
      received++;
    end
  end

  // inputs change one time unit after the clock edge
  task automatic send(input logic [2:0] kind, input logic last, input logic [31:0] data);
    while (!ready_copy) begin
      @(posedge core_clk);
    end
    #1;
    link_valid = 1'b1;
    link_kind = kind;
    link_last = last;
    link_data = data;
    @(posedge core_clk);
    #1;
    link_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_results(input int total, input int limit);
    int waited;
    waited = 0;
    while ((received < total) && (waited < limit)) begin
      @(posedge core_clk);
      waited++;
    end
    if (received < total) begin
      $display("BENCH FAIL %0d of %0d results after %0d cycles", received, total, limit);
      errors++;
    end
  endtask

  task automatic reset_dut();
    core_rst_n = 1'b0;
    idle(8);
    #1;
    core_rst_n = 1'b1;
    idle(2);
  endtask

  // a model case: link words at full rate, a pause before each run of probes
  task automatic run_case(input string name);
    string base;
    int    previous_kind;
    base = {"tests/cases/partition/", name};
    $readmemh({base, ".count.hex"}, counts);
    $readmemh({base, ".link.hex"}, link_words);
    $readmemh({base, ".result.hex"}, expected);
    expected_count = counts[1];
    $display("case %s: %0d link words, %0d results", name, counts[0], counts[1]);
    previous_kind = -1;
    for (int i = 0; i < int'(counts[0]); i++) begin
      if ((link_words[i][39:36] == 4'(LINK_PROBE)) && (previous_kind != LINK_PROBE)) begin
        idle(PROBE_GAP);
      end
      if ((link_words[i][39:36] == 4'(LINK_HEADER)) && (link_words[i][31:28] == COMMAND_SEARCH)) begin
        while (!ready_copy) begin
          @(posedge core_clk);
        end
        tile_start = cycle;
      end
      previous_kind = int'(link_words[i][39:36]);
      send(link_words[i][38:36], link_words[i][32], link_words[i][31:0]);
    end
    wait_results(expected_count, 200000);
  endtask

  // directed: random search tile, then the link-to-probe latency of one symbol
  task automatic run_directed();
    int          start_cycle;
    check_data = 0;
    expected_count = 4;
    for (int i = 0; i < 4; i++) begin
      expected[i] = 40'd0;
    end
    send(LINK_CONFIG, 1'b1, 32'd0);
    search_tile = 16'h1234;
    while (!ready_copy) begin
      @(posedge core_clk);
    end
    tile_start = cycle;
    send(LINK_HEADER, 1'b0, {COMMAND_SEARCH, 12'd0, search_tile});
    for (int i = 0; i < 49; i++) begin
      send(LINK_BORDER, 1'b0, $urandom);
    end
    for (int i = 0; i < 256; i++) begin
      send(LINK_PIXEL, i == 255, $urandom);
    end
    wait_results(4, 4000);

    // image start, first pass, group 0: one reference word (length prefix 5)
    check_data = 1;
    expected_count = 7;
    expected[4] = {4'd3, 4'd1, 32'h0105_0000};
    expected[5] = {4'd3, 4'd1, 32'h0105_0001};
    expected[6] = {4'd3, 4'd1, 32'h0105_0001};
    send(LINK_HEADER, 1'b0, {COMMAND_GROUP, 4'd0, 2'b11, 6'd0, 16'd0});
    idle(200);
    start_cycle = cycle;
    fork
      send(LINK_REFERENCE, 1'b1, 32'h0000_0705);
      begin
        // read edges at c+8 (before the write at the end of c+9), c+10 and c+11
        idle(6);
        send(LINK_PROBE, 1'b1, {COMMAND_PROBE, 4'd0, 14'd0, 10'h105});
        idle(1);
        send(LINK_PROBE, 1'b1, {COMMAND_PROBE, 4'd0, 14'd0, 10'h105});
        send(LINK_PROBE, 1'b1, {COMMAND_PROBE, 4'd0, 14'd0, 10'h105});
      end
    join
    wait_results(7, 200);
  endtask

  initial begin
    string name;
    if ($test$plusargs("stall")) begin
      stall = 1;
    end
    reset_dut();
    if ($value$plusargs("case=%s", name)) begin
      run_case(name);
    end else begin
      run_directed();
    end
    idle(200);
    if (received != expected_count) begin
      $display("BENCH FAIL %0d results, expected %0d", received, expected_count);
      errors++;
    end
    $display("longest search tile %0d cycles", longest_tile);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
