module kwle_bank_tb;
  import kwle_pkg::*;

  localparam int PROBE_LATENCY = 4;
  localparam int RESULT_LATENCY = 4;
  localparam int CLEAR_CYCLES = 64;
  localparam int WATCHDOG_CYCLES = 400000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic        grouping;
  logic        update_valid;
  logic [9:0]  update_bin;
  logic [1:0]  update_op;
  logic [15:0] update_value;
  logic [7:0]  update_tag;
  logic        clear_start;
  logic        busy;
  logic        probe_valid;
  logic [9:0]  probe_bin;
  logic        probe_done;
  logic [15:0] probe_count;
  logic        result_valid;
  logic [15:0] result_count;
  logic        result_changed;
  logic [7:0]  result_tag;
  logic        cost_clear;
  logic [20:0] cost_sum [4];

  always #5 clk = ~clk;

  kwle_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grouping      (grouping),
    .update_valid  (update_valid),
    .update_bin    (update_bin),
    .update_op     (update_op),
    .update_value  (update_value),
    .update_tag    (update_tag),
    .clear_start   (clear_start),
    .busy          (busy),
    .probe_valid   (probe_valid),
    .probe_bin     (probe_bin),
    .probe_done    (probe_done),
    .probe_count   (probe_count),
    .result_valid  (result_valid),
    .result_count  (result_count),
    .result_changed(result_changed),
    .result_tag    (result_tag),
    .cost_clear    (cost_clear),
    .cost_sum      (cost_sum)
  );

  // reference state
  int unsigned reference_bins [1024];
  longint unsigned reference_cost [4];
  int cycle;
  int errors;
  int updates_checked;
  int probes_checked;
  int last_update_cycle;

  // expected results and probes, in order
  int expected_result_due [$];
  int expected_result_count [$];
  bit expected_result_changed [$];
  int expected_result_tag [$];
  int expected_probe_due [$];
  int expected_probe_count [$];
  bit expected_probe_check [$];

  function automatic int entropy_reference(int n);
    real old_count;
    real new_count;
    if (n >= 255) begin
      return 0;
    end
    old_count = (n == 0) ? 0.0 : n * $ln(real'(n)) / $ln(2.0);
    new_count = (n + 1) * $ln(real'(n + 1)) / $ln(2.0);
    return int'($floor(64.0 * (new_count - old_count) + 0.5));
  endfunction

  function automatic int bin_limit();
    return grouping ? 65535 : 255;
  endfunction

  task automatic drop_result();
    void'(expected_result_due.pop_front());
    void'(expected_result_count.pop_front());
    void'(expected_result_changed.pop_front());
    void'(expected_result_tag.pop_front());
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // cycle boundary, outputs checked at the falling edge
  task automatic advance();
    int count;
    bit changed;
    int tag;
    bit check;
    @(negedge clk);
    cycle++;
    if (rst_n && cycle <= last_update_cycle + 3 && busy !== 1'b1) begin
      fail("busy low with an update in S2 to S4");
    end
    if (expected_result_due.size() > 0 && expected_result_due[0] < cycle) begin
      fail("result missing");
      drop_result();
    end
    if (expected_result_due.size() > 0 && expected_result_due[0] == cycle) begin
      count = expected_result_count[0];
      changed = expected_result_changed[0];
      tag = expected_result_tag[0];
      drop_result();
      if (result_valid !== 1'b1) begin
        fail("result_valid low");
      end else if (result_count !== 16'(count) || result_changed !== changed || result_tag !== 8'(tag)) begin
        fail($sformatf("result count %0d changed %0d tag %0d, expected %0d %0d %0d", result_count,
                       result_changed, result_tag, count, changed, tag));
      end
      updates_checked++;
    end else if (result_valid !== 1'b0) begin
      fail("unexpected result_valid");
    end
    if (expected_probe_due.size() > 0 && expected_probe_due[0] == cycle) begin
      count = expected_probe_count.pop_front();
      check = expected_probe_check.pop_front();
      void'(expected_probe_due.pop_front());
      if (probe_done !== 1'b1) begin
        fail("probe_done low");
      end else if (check && probe_count !== 16'(count)) begin
        fail($sformatf("probe count %0d, expected %0d", probe_count, count));
      end
      probes_checked++;
    end else if (probe_done !== 1'b0) begin
      fail("unexpected probe_done");
    end
    update_valid = 1'b0;
    probe_valid = 1'b0;
    clear_start = 1'b0;
    cost_clear = 1'b0;
    update_bin = 10'($urandom);
    update_op = 2'($urandom);
    update_value = 16'($urandom);
    probe_bin = 10'($urandom);
  endtask

  // one update in S1 this cycle, reference updated at once
  task automatic update(int bin, logic [1:0] op, int value);
    int old_count;
    int new_count;
    old_count = int'(reference_bins[bin]);
    new_count = old_count;
    case (op)
      OP_INCREMENT: new_count = (old_count == bin_limit()) ? old_count : old_count + 1;
      OP_DECREMENT: new_count = (old_count == bin_limit() || old_count == 0) ? old_count : old_count - 1;
      OP_WRITE: new_count = value & bin_limit();
      default: new_count = old_count;
    endcase
    reference_bins[bin] = new_count;
    if (!grouping && op == OP_INCREMENT) begin
      reference_cost[bin / 256] += longint'(entropy_reference(old_count));
    end
    last_update_cycle = cycle;
    update_valid = 1'b1;
    update_bin = 10'(bin);
    update_op = op;
    update_value = 16'(value);
    update_tag = 8'($urandom);
    expected_result_due.push_back(cycle + RESULT_LATENCY);
    expected_result_count.push_back(old_count);
    expected_result_changed.push_back(new_count != old_count);
    expected_result_tag.push_back(int'(update_tag));
    advance();
  endtask

  task automatic probe(int bin, bit check, int count);
    probe_valid = 1'b1;
    probe_bin = 10'(bin);
    expected_probe_due.push_back(cycle + PROBE_LATENCY);
    expected_probe_count.push_back(count);
    expected_probe_check.push_back(check);
    advance();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) advance();
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (busy || expected_result_due.size() > 0 || expected_probe_due.size() > 0) begin
      advance();
      waited++;
      if (waited > 200) begin
        fail("bank never idle");
        return;
      end
    end
  endtask

  task automatic check_costs();
    wait_idle();
    for (int index = 0; index < 4; index++) begin
      if (cost_sum[index] !== 21'(reference_cost[index])) begin
        fail($sformatf("cost_sum[%0d] %0d, expected %0d", index, cost_sum[index], reference_cost[index]));
      end
    end
  endtask

  task automatic clear_bank();
    int length;
    wait_idle();
    clear_start = 1'b1;
    advance();
    length = 0;
    while (busy) begin
      length++;
      advance();
      if (length > 2 * CLEAR_CYCLES) begin
        fail("clear never ends");
        break;
      end
    end
    if (length != CLEAR_CYCLES) begin
      fail($sformatf("clear took %0d cycles", length));
    end
    foreach (reference_bins[bin]) begin
      reference_bins[bin] = 0;
    end
    foreach (reference_cost[index]) begin
      reference_cost[index] = 0;
    end
    check_costs();
  endtask

  // clear requested with updates still in the pipeline
  task automatic clear_behind_updates(int updates);
    int length;
    wait_idle();
    for (int step = 0; step < updates; step++) begin
      clear_start = step == updates - 1;
      update($urandom_range(0, bin_count() - 1), OP_INCREMENT, 0);
    end
    length = 0;
    while (busy && length < 4 * CLEAR_CYCLES) begin
      length++;
      advance();
    end
    if (length < CLEAR_CYCLES || busy) begin
      fail($sformatf("clear behind updates took %0d cycles", length));
    end
    foreach (reference_bins[bin]) begin
      reference_bins[bin] = 0;
    end
    foreach (reference_cost[index]) begin
      reference_cost[index] = 0;
    end
    check_costs();
    probe_all();
  endtask

  task automatic set_mode(bit new_mode);
    wait_idle();
    grouping = new_mode;
    clear_bank();
  endtask

  function automatic int bin_count();
    return grouping ? 512 : 1024;
  endfunction

  // every bin through the probe, back to back
  task automatic probe_all();
    wait_idle();
    for (int bin = 0; bin < bin_count(); bin++) begin
      probe(bin, 1'b1, int'(reference_bins[bin]));
    end
    wait_idle();
  endtask

  // a few bins in two words of each macro, so equal, neighbouring and
  // unrelated bins meet at every spacing
  task automatic random_stream(int length, int pool_size, bit back_to_back);
    int pool [];
    int lanes;
    int macro_bit;
    int word_shift;
    int word;
    int bin;
    int choice;
    int value;
    logic [1:0] op;
    lanes = grouping ? 4 : 8;
    macro_bit = grouping ? 256 : 512;
    pool = new[pool_size];
    word = $urandom_range(0, 62);
    foreach (pool[index]) begin
      word_shift = $urandom_range(0, 1);
      bin = (word + word_shift) * lanes + $urandom_range(0, lanes - 1);
      if ($urandom_range(0, 3) == 0) begin
        bin += macro_bit;
      end
      if (!grouping && $urandom_range(0, 1) == 0) begin
        bin = (bin + 256 * $urandom_range(0, 3)) % 1024;
      end
      pool[index] = bin;
    end
    for (int step = 0; step < length; step++) begin
      bin = pool[$urandom_range(0, pool_size - 1)];
      choice = $urandom_range(0, 99);
      if (choice < 60) begin
        op = OP_INCREMENT;
      end else if (choice < 78) begin
        op = OP_DECREMENT;
      end else if (choice < 90) begin
        op = OP_WRITE;
      end else begin
        op = OP_READ;
      end
      if (!grouping && choice < 90 && choice >= 78 && $urandom_range(0, 1) == 0) begin
        op = OP_INCREMENT;
      end
      case ($urandom_range(0, 3))
        0: value = $urandom_range(0, 2);
        1: value = bin_limit() - $urandom_range(0, 3);
        default: value = $urandom_range(0, bin_limit());
      endcase
      update(bin, op, value);
      if (!back_to_back) begin
        idle($urandom_range(0, 3));
      end
    end
    wait_idle();
    foreach (pool[index]) begin
      probe(pool[index], 1'b1, int'(reference_bins[pool[index]]));
      if ($urandom_range(0, 1) == 0) begin
        idle($urandom_range(1, 2));
      end
    end
    check_costs();
  endtask

  // write edge at the end of S1 + 3: a probe reading one edge earlier sees
  // the old count, the probe reading on that edge is unknown
  task automatic write_timing(int bin);
    int old_count;
    int new_count;
    wait_idle();
    old_count = int'(reference_bins[bin]);
    update(bin, OP_WRITE, old_count ^ 3);
    new_count = int'(reference_bins[bin]);
    probe(bin, 1'b1, old_count);
    probe(bin, 1'b0, 0);
    probe(bin, 1'b1, new_count);
    probe(bin, 1'b1, new_count);
    wait_idle();
  endtask

  // saturation and floor
  task automatic limits(int bin);
    int limit;
    limit = bin_limit();
    update(bin, OP_WRITE, limit - 2);
    repeat (5) update(bin, OP_INCREMENT, 0);
    repeat (3) update(bin, OP_DECREMENT, 0);
    update(bin, OP_WRITE, 1);
    repeat (4) update(bin, OP_DECREMENT, 0);
    update(bin, OP_READ, 0);
    repeat (3) update(bin, OP_INCREMENT, 0);
    repeat (5) update(bin + 1, OP_DECREMENT, 0);
    wait_idle();
    probe(bin, 1'b1, int'(reference_bins[bin]));
    probe(bin + 1, 1'b1, int'(reference_bins[bin + 1]));
    check_costs();
  endtask

  // a full search histogram, four channels in turn
  task automatic search_pass(int pixels, bit flat);
    int value;
    for (int pixel = 0; pixel < pixels; pixel++) begin
      for (int channel = 0; channel < 4; channel++) begin
        value = flat ? 7 * channel : $urandom_range(0, 15) * $urandom_range(0, 17);
        update(channel * 256 + value % 256, OP_INCREMENT, 0);
      end
    end
    check_costs();
  endtask

  initial begin
    #(WATCHDOG_CYCLES * 10);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    cycle = 0;
    errors = 0;
    updates_checked = 0;
    probes_checked = 0;
    last_update_cycle = -10;
    rst_n = 1'b0;
    scan_en = 1'b0;
    grouping = 1'b0;
    update_valid = 1'b0;
    update_bin = '0;
    update_op = OP_INCREMENT;
    update_value = '0;
    update_tag = '0;
    clear_start = 1'b0;
    probe_valid = 1'b0;
    probe_bin = '0;
    cost_clear = 1'b0;
    foreach (reference_cost[index]) begin
      reference_cost[index] = 0;
    end
    idle(4);
    rst_n = 1'b1;
    idle(2);
    if (busy !== 1'b0) begin
      fail("busy new_count reset");
    end

    set_mode(1'b0);
    probe_all();
    search_pass(256, 1'b0);
    search_pass(300, 1'b1);
    probe_all();
    cost_clear = 1'b1;
    advance();
    foreach (reference_cost[index]) begin
      reference_cost[index] = 0;
    end
    search_pass(40, 1'b0);
    limits(8);
    limits(517);
    clear_behind_updates(1);
    clear_behind_updates(6);
    write_timing(300);
    for (int run = 0; run < 40; run++) begin
      random_stream(200, $urandom_range(1, 6), run % 3 == 0);
    end
    probe_all();

    set_mode(1'b1);
    probe_all();
    limits(12);
    limits(300);
    write_timing(77);
    clear_behind_updates(1);
    clear_behind_updates(6);
    for (int run = 0; run < 40; run++) begin
      random_stream(200, $urandom_range(1, 6), run % 3 == 0);
    end
    check_costs();
    probe_all();

    set_mode(1'b0);
    search_pass(64, 1'b0);
    probe_all();

    // reset in the middle of a stream
    for (int step = 0; step < 6; step++) begin
      update_valid = 1'b1;
      update_bin = 10'($urandom);
      update_op = OP_INCREMENT;
      @(negedge clk);
      cycle++;
    end
    update_valid = 1'b0;
    rst_n = 1'b0;
    idle(3);
    expected_result_due.delete();
    expected_result_count.delete();
    expected_result_changed.delete();
    expected_result_tag.delete();
    expected_probe_due.delete();
    expected_probe_count.delete();
    expected_probe_check.delete();
    rst_n = 1'b1;
    idle(1);
    foreach (reference_cost[index]) begin
      reference_cost[index] = 0;
    end
    check_costs();
    set_mode(1'b1);
    random_stream(300, 4, 1'b1);
    probe_all();

    idle(8);
    $display("bank bench: %0d updates, %0d probes, %0d cycles", updates_checked, probes_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
