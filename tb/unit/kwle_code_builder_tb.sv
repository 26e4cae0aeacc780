module kwle_code_builder_tb;
  import kwle_pkg::*;

  localparam int BINS = BANKS * 512;
  localparam int WORK_BASE = (BANKS - 1) * 512;
  localparam int MAX_WORDS = GROUPS * 137;
  localparam int MAX_LATENCY = 8;
  localparam int WATCHDOG_CYCLES = 4000000;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [2:0]  partition_index;
  logic        busy;
  logic [2:0]  total_group;
  logic [2:0]  total_alphabet;
  logic [24:0] total_value;
  logic        access_valid;
  logic [13:0] access_bin;
  logic [1:0]  access_op;
  logic [15:0] access_value;
  logic [7:0]  access_tag;
  logic        access_ready;
  logic        response_valid;
  logic [15:0] response_count;
  logic [7:0]  response_tag;
  logic        result_valid;
  logic        result_ready;
  logic [31:0] result_data;
  logic        result_last;

  kwle_code_builder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .partition_index(partition_index),
    .busy           (busy),
    .total_group    (total_group),
    .total_alphabet (total_alphabet),
    .total_value    (total_value),
    .access_valid   (access_valid),
    .access_bin     (access_bin),
    .access_op      (access_op),
    .access_value   (access_value),
    .access_tag     (access_tag),
    .access_ready   (access_ready),
    .response_valid (response_valid),
    .response_count (response_count),
    .response_tag   (response_tag),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .result_last    (result_last)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // bench state
  logic [15:0] bank_bins [BINS];
  logic [24:0] totals [GROUPS][ALPHABETS];
  logic [31:0] expected [MAX_WORDS];
  int          expected_alphabet_end [MAX_WORDS];
  int          expected_count;
  int          received_count;
  int          errors;
  longint      cycle;
  int unsigned random_state;
  int          latency;
  int          access_stall_percent;
  int          result_stall_percent;
  bit          checking;

  int alphabet_offsets [ALPHABETS] = '{GREEN_OFFSET, RED_OFFSET, BLUE_OFFSET, ALPHA_OFFSET, DISTANCE_OFFSET};
  int alphabet_sizes [ALPHABETS] = '{280, 256, 256, 256, 40};

  // coverage of the repair scans
  int lengthen_alphabets;
  int multiple_lengthen_alphabets;
  int shorten_alphabets;
  int multiple_shorten_alphabets;
  int single_symbol_alphabets;
  int zero_alphabets;
  int empty_groups;
  int saturated_alphabets;
  longint alphabet_cycles_sum;
  int alphabet_cycles_count;
  int alphabet_cycles_max;
  longint last_mark_cycle;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  // reference L(x) with a real-valued fraction table
  function automatic int log2_reference(longint x);
    int exponent;
    int mantissa;
    real fraction;
    if (x <= 0) begin
      return 0;
    end
    exponent = 0;
    while ((x >> (exponent + 1)) != 0) begin
      exponent++;
    end
    mantissa = int'(((x << 6) >> exponent) & 63);
    fraction = 64.0 * $ln(1.0 + mantissa / 64.0) / $ln(2.0);
    return 64 * exponent + int'($floor(fraction + 0.5));
  endfunction

  // reference code lengths of one alphabet
  task automatic reference_lengths(input int group, input int alphabet, output int lengths [280]);
    int size;
    int counts [280];
    int top;
    int distance;
    longint kraft;
    bit changed;
    int lengthen_scans;
    int shorten_scans;
    int used;
    bit stop;
    bit saturated;
    size = alphabet_sizes[alphabet];
    used = 0;
    saturated = 1'b0;
    for (int s = 0; s < 280; s++) begin
      lengths[s] = 0;
      counts[s] = 0;
      if (s < size) begin
        counts[s] = int'(bank_bins[group * GROUP_BINS + alphabet_offsets[alphabet] + s]);
      end
    end
    if (totals[group][alphabet] == 0) begin
      zero_alphabets++;
      return;
    end
    top = log2_reference(longint'(totals[group][alphabet]));
    kraft = 0;
    for (int s = 0; s < size; s++) begin
      if (counts[s] > 0) begin
        distance = top - log2_reference(longint'(counts[s]));
        lengths[s] = (distance + 63) >>> 6;
        if (lengths[s] < 1) begin
          lengths[s] = 1;
        end
        if (lengths[s] > 15) begin
          lengths[s] = 15;
        end
        kraft += longint'(1) << (15 - lengths[s]);
        used++;
        if (counts[s] == 65535) begin
          saturated = 1'b1;
        end
      end
    end
    if (used == 1) begin
      single_symbol_alphabets++;
    end
    if (saturated) begin
      saturated_alphabets++;
    end

    lengthen_scans = 0;
    while (kraft > 32768) begin
      lengthen_scans++;
      stop = 1'b0;
      for (int s = 0; s < size && !stop; s++) begin
        if (counts[s] > 0 && lengths[s] < 15) begin
          kraft -= longint'(1) << (14 - lengths[s]);
          lengths[s]++;
          if (kraft <= 32768) begin
            stop = 1'b1;
          end
        end
      end
    end

    shorten_scans = 0;
    while (kraft < 32768) begin
      shorten_scans++;
      changed = 1'b0;
      stop = 1'b0;
      for (int s = 0; s < size && !stop; s++) begin
        if (counts[s] > 0 && lengths[s] > 1 && kraft + (longint'(1) << (15 - lengths[s])) <= 32768) begin
          kraft += longint'(1) << (15 - lengths[s]);
          lengths[s]--;
          changed = 1'b1;
          if (kraft == 32768) begin
            stop = 1'b1;
          end
        end
      end
      if (!changed) begin
        break;
      end
    end

    if (lengthen_scans > 0) begin
      lengthen_alphabets++;
    end
    if (lengthen_scans > 1) begin
      multiple_lengthen_alphabets++;
    end
    if (shorten_scans > 0) begin
      shorten_alphabets++;
    end
    if (shorten_scans > 1) begin
      multiple_shorten_alphabets++;
    end
  endtask

  task automatic build_expected(input int partition);
    int lengths [280];
    logic [31:0] word;
    expected_count = 0;
    for (int l = 0; l < GROUPS; l++) begin
      bit empty;
      empty = 1'b1;
      for (int a = 0; a < ALPHABETS; a++) begin
        if (totals[l][a] != 0) begin
          empty = 1'b0;
        end
      end
      expected[expected_count] = {23'd0, empty, 2'd0, 6'(partition * GROUPS + l)};
      expected_alphabet_end[expected_count] = 1;
      expected_count++;
      if (empty) begin
        empty_groups++;
        continue;
      end
      for (int a = 0; a < ALPHABETS; a++) begin
        reference_lengths(l, a, lengths);
        for (int k = 0; k < alphabet_sizes[a] / 8; k++) begin
          for (int i = 0; i < 8; i++) begin
            word[4 * i +: 4] = 4'(lengths[8 * k + i]);
          end
          expected[expected_count] = word;
          expected_alphabet_end[expected_count] = (k == alphabet_sizes[a] / 8 - 1) ? 2 : 0;
          expected_count++;
        end
      end
    end
  endtask

  // histogram of one alphabet for a numbered shape
  task automatic fill_alphabet(input int group, input int alphabet, input int shape);
    int size;
    int base;
    longint sum;
    int count;
    int equal;
    size = alphabet_sizes[alphabet];
    base = group * GROUP_BINS + alphabet_offsets[alphabet];
    equal = 1 + int'(random_below(300));
    sum = 0;
    for (int s = 0; s < size; s++) begin
      case (shape)
        2: count = equal;
        3: count = (random_below(4) != 0) ? 65535 : int'(random_below(65536));
        4: count = (random_below(3) == 0) ? int'(random_below(32'd1 << (1 + random_below(16)))) : 0;
        5: count = 60000 / (s + 1);
        6: count = (s < 2) ? 30000 + int'(random_below(3000)) : int'(random_below(2));
        7: count = (s < 129) ? 1000 : 0;
        8: count = 1 + int'(random_below(65535));
        9: count = (random_below(5) == 0) ? 1 + int'(random_below(100)) : 0;
        10: count = (s == 0 || random_below(4) != 0) ? 1 + int'(random_below(65535)) : 0;
        11: count = 1 + int'(random_below(7));
        default: count = 0;
      endcase
      bank_bins[base + s] = 16'(count);
      sum += longint'(count);
    end
    if (shape == 1) begin
      count = int'(random_below(size));
      bank_bins[base + count] = 16'(1 + random_below(65535));
      sum = longint'(bank_bins[base + count]);
    end
    totals[group][alphabet] = 25'(sum);

    // stress shapes that the partition never gives: totals below the counts or zero
    if (shape == 10) begin
      totals[group][alphabet] = 25'(1 + random_below(4));
    end
    if (shape == 11) begin
      totals[group][alphabet] = 25'd0;
    end
  endtask

  task automatic fill_partition(input int mode);
    for (int n = 0; n < BINS; n++) begin
      bank_bins[n] = 16'(next_random());
    end
    for (int l = 0; l < GROUPS; l++) begin
      int group_shape;
      group_shape = int'(random_below(10));
      for (int a = 0; a < ALPHABETS; a++) begin
        int shape;
        shape = 4 + int'(random_below(6));
        if (random_below(8) == 0) begin
          shape = int'(random_below(4));
        end
        if (mode == 1 || group_shape == 0) begin
          shape = 0;
        end
        if (mode == 2) begin
          shape = (a == 0 && l == 0) ? 10 : 3;
        end
        if (mode == 3) begin
          shape = (l + a) % 12;
        end
        if (mode == 4) begin
          shape = 10 + int'(random_below(2));
        end
        if (mode == 5 && l == GROUPS - 1) begin
          shape = (a == ALPHABETS - 1) ? 0 : 8;
        end
        fill_alphabet(l, a, shape);
      end
    end
  endtask

  assign total_value = (int'(total_group) < GROUPS && int'(total_alphabet) < ALPHABETS) ? totals[total_group][total_alphabet] : 25'd0;

  // bank model: fixed latency, in-order responses, the access seen at the taking edge
  logic        pipe_valid [MAX_LATENCY];
  logic [15:0] pipe_count [MAX_LATENCY];
  logic [7:0]  pipe_tag [MAX_LATENCY];
  logic        held_valid;
  logic [13:0] held_bin;
  logic [1:0]  held_op;
  logic [15:0] held_value;

  assign response_valid = pipe_valid[latency - 1];
  assign response_count = pipe_count[latency - 1];
  assign response_tag = pipe_tag[latency - 1];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    access_ready <= random_below(100) >= access_stall_percent;
    result_ready <= random_below(100) >= result_stall_percent;
    for (int i = MAX_LATENCY - 1; i > 0; i--) begin
      pipe_valid[i] <= pipe_valid[i - 1];
      pipe_count[i] <= pipe_count[i - 1];
      pipe_tag[i] <= pipe_tag[i - 1];
    end
    pipe_valid[0] <= 1'b0;
    if (!rst_n) begin
      for (int i = 0; i < MAX_LATENCY; i++) begin
        pipe_valid[i] <= 1'b0;
      end
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !(access_valid && access_bin == held_bin && access_op == held_op && access_value == held_value)) begin
        $display("error: cycle %0d access withdrawn or changed before it was taken", cycle);
        errors++;
      end
      held_valid <= access_valid && !access_ready;
      held_bin <= access_bin;
      held_op <= access_op;
      held_value <= access_value;
      if (access_valid && access_ready) begin
        if (access_op == OP_WRITE) begin
          if (int'(access_bin) < WORK_BASE || int'(access_bin) >= WORK_BASE + 280 || access_value > 16'd15) begin
            $display("error: cycle %0d bad write bin %0d value %0d", cycle, access_bin, access_value);
            errors++;
          end
          bank_bins[13'(access_bin)] <= access_value;
        end else if (access_op == OP_READ) begin
          if (int'(access_bin) >= WORK_BASE + 280 || (int'(access_bin) >= GROUPS * GROUP_BINS && int'(access_bin) < WORK_BASE)) begin
            $display("error: cycle %0d read outside the groups and work area, bin %0d", cycle, access_bin);
            errors++;
          end
          pipe_valid[0] <= 1'b1;
          pipe_count[0] <= bank_bins[13'(access_bin)];
          pipe_tag[0] <= access_tag;
        end else begin
          $display("error: cycle %0d access op %0d", cycle, access_op);
          errors++;
        end
      end
    end
  end

  // result checker
  always @(posedge clk) begin
    if (rst_n && checking && result_valid && result_ready) begin
      if (received_count >= expected_count) begin
        $display("error: cycle %0d extra result word %08x", cycle, result_data);
        errors++;
      end else begin
        if (result_data !== expected[received_count] || result_last !== (received_count == expected_count - 1)) begin
          $display("error: cycle %0d word %0d got %08x last %0d, expected %08x last %0d", cycle, received_count,
                   result_data, result_last, expected[received_count], received_count == expected_count - 1);
          errors++;
        end
        if (expected_alphabet_end[received_count] == 2 && access_stall_percent == 0 && result_stall_percent == 0) begin
          alphabet_cycles_sum += cycle - last_mark_cycle;
          alphabet_cycles_count++;
          if (int'(cycle - last_mark_cycle) > alphabet_cycles_max) begin
            alphabet_cycles_max = int'(cycle - last_mark_cycle);
          end
        end
        if (expected_alphabet_end[received_count] != 0) begin
          last_mark_cycle = cycle;
        end
      end
      received_count++;
    end
  end

  task automatic run_build(input int partition, input int mode, input int abort_cycles);
    longint start_cycle;
    fill_partition(mode);
    build_expected(partition);
    received_count = 0;
    last_mark_cycle = cycle;
    @(negedge clk);
    partition_index = 3'(partition);
    start = 1'b1;
    checking = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      $display("error: busy low after start");
      errors++;
    end
    if (abort_cycles > 0) begin
      repeat (abort_cycles) @(negedge clk);
      rst_n = 1'b0;
      checking = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      if (busy || result_valid || access_valid) begin
        $display("error: builder active after reset");
        errors++;
      end
      return;
    end
    while (busy) begin
      @(negedge clk);
      if (cycle - start_cycle > longint'(WATCHDOG_CYCLES)) begin
        $display("BENCH FAIL: watchdog, build of partition %0d mode %0d stuck", partition, mode);
        $finish;
      end
    end
    repeat (12) @(negedge clk);
    if (received_count != expected_count) begin
      $display("error: partition %0d mode %0d received %0d words, expected %0d", partition, mode, received_count, expected_count);
      errors++;
    end
    $display("build partition %0d mode %0d latency %0d stalls %0d/%0d: %0d words in %0d cycles", partition, mode, latency,
             access_stall_percent, result_stall_percent, expected_count, cycle - start_cycle);
    checking = 1'b0;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    random_state = 32'h1f2e3d4c;
    latency = 5;
    access_stall_percent = 0;
    result_stall_percent = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    start = 1'b0;
    partition_index = 3'd0;
    lengthen_alphabets = 0;
    multiple_lengthen_alphabets = 0;
    shorten_alphabets = 0;
    multiple_shorten_alphabets = 0;
    single_symbol_alphabets = 0;
    zero_alphabets = 0;
    empty_groups = 0;
    saturated_alphabets = 0;
    alphabet_cycles_sum = 0;
    alphabet_cycles_count = 0;
    alphabet_cycles_max = 0;
    for (int i = 0; i < MAX_LATENCY; i++) begin
      pipe_valid[i] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // no stalls first, for the cycle figures
    run_build(0, 0, 0);
    run_build(3, 3, 0);

    // random stalls and both latencies
    for (int b = 0; b < 14; b++) begin
      latency = (b % 3 == 2) ? 6 : 5;
      access_stall_percent = int'(random_below(60));
      result_stall_percent = int'(random_below(60));
      run_build(int'(random_below(PARTITIONS)), (b % 4 == 3) ? 3 : 0, 0);
    end
    run_build(7, 1, 0);
    run_build(5, 2, 0);
    run_build(2, 4, 0);
    run_build(6, 5, 0);

    // reset in mid-build, then a full build
    access_stall_percent = 20;
    result_stall_percent = 20;
    latency = 5;
    run_build(1, 0, 900);
    run_build(1, 0, 0);

    $display("coverage: lengthen %0d (more than one scan %0d), shorten %0d (more than one scan %0d), single symbol %0d, zero total %0d, empty groups %0d, saturated %0d",
             lengthen_alphabets, multiple_lengthen_alphabets, shorten_alphabets, multiple_shorten_alphabets,
             single_symbol_alphabets, zero_alphabets, empty_groups, saturated_alphabets);
    if (alphabet_cycles_count > 0) begin
      $display("cycles per alphabet without stalls: mean %0d, max %0d over %0d alphabets",
               alphabet_cycles_sum / longint'(alphabet_cycles_count), alphabet_cycles_max, alphabet_cycles_count);
    end
    if (lengthen_alphabets == 0 || multiple_lengthen_alphabets == 0 || shorten_alphabets == 0 ||
        multiple_shorten_alphabets == 0 || single_symbol_alphabets == 0 || zero_alphabets == 0 ||
        empty_groups == 0 || saturated_alphabets == 0) begin
      $display("error: a case class was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
