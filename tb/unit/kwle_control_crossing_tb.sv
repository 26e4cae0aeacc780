`timescale 1ps / 1ps

module kwle_control_crossing_tb;

  localparam int TRIALS = 1200;
  localparam int FAB_PERIOD_PS = 2500;
  localparam int CORE_HIGH_PS = 471;
  localparam int CORE_LOW_PS = 472;
  localparam int SETTLE_CYCLES = 40;
  localparam int MAX_REPORTS = 10;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_TILES = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00c;

  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic fab_rst_n_late = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    #311;
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_PS / 2);
      fab_clk = 1'b0;
      #(FAB_PERIOD_PS - FAB_PERIOD_PS / 2);
    end
  end

  initial begin
    #97;
    forever begin
      core_clk = 1'b1;
      #CORE_HIGH_PS;
      core_clk = 1'b0;
      #CORE_LOW_PS;
    end
  end

  // ahb master, shared by both copies
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;

  // Two copies run in lockstep on the same inputs. The kept copy sees fab_rst_n fall just before a
  // fab_clk edge and the late copy just after it; the kept copy then takes, bit by bit, the value of
  // either copy in every flop that sampled the reset in that edge.
  logic        enable [2];
  logic [15:0] tiles [2];
  logic        commit [2];
  logic        core_in_reset [2];
  logic        commit_pending [2];
  logic [7:0]  dropped [2];
  logic [15:0] results [2];
  logic        core_enable [2];
  logic [15:0] core_tiles [2];
  logic        core_configured [2];
  logic [31:0] ahb_hrdata [2];
  logic        ahb_hreadyout [2];
  logic        ahb_hresp [2];

  kwle_register_file u_register_file (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata[0]),
    .ahb_hreadyout (ahb_hreadyout[0]),
    .ahb_hresp     (ahb_hresp[0]),
    .core_in_reset (core_in_reset[0]),
    .commit_pending(commit_pending[0]),
    .dropped       (dropped[0]),
    .results       (results[0]),
    .enable        (enable[0]),
    .tiles         (tiles[0]),
    .commit        (commit[0])
  );

  kwle_control_crossing u_crossing (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .enable         (enable[0]),
    .tiles          (tiles[0]),
    .commit         (commit[0]),
    .core_in_reset  (core_in_reset[0]),
    .commit_pending (commit_pending[0]),
    .dropped        (dropped[0]),
    .results        (results[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_dropped   (8'h5a),
    .core_results   (16'hc3a5),
    .core_enable    (core_enable[0]),
    .core_tiles     (core_tiles[0]),
    .core_configured(core_configured[0])
  );

  kwle_register_file u_register_file_late (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n_late),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata[1]),
    .ahb_hreadyout (ahb_hreadyout[1]),
    .ahb_hresp     (ahb_hresp[1]),
    .core_in_reset (core_in_reset[1]),
    .commit_pending(commit_pending[1]),
    .dropped       (dropped[1]),
    .results       (results[1]),
    .enable        (enable[1]),
    .tiles         (tiles[1]),
    .commit        (commit[1])
  );

  kwle_control_crossing u_crossing_late (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n_late),
    .enable         (enable[1]),
    .tiles          (tiles[1]),
    .commit         (commit[1]),
    .core_in_reset  (core_in_reset[1]),
    .commit_pending (commit_pending[1]),
    .dropped        (dropped[1]),
    .results        (results[1]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_dropped   (8'h5a),
    .core_results   (16'hc3a5),
    .core_enable    (core_enable[1]),
    .core_tiles     (core_tiles[1]),
    .core_configured(core_configured[1])
  );

  // random numbers, xorshift so that every simulator gives the same run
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

  // failures
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL %s", message);
  endfunction

  // fab_clk flops of each copy
  bit          merging = 1'b0;
  int          differing = 0;
  logic [31:0] merge_mask;
  logic [31:0] merge_value;

`define FAB_FLOP(kept, late) \
  if (kept !== late) begin \
    differing++; \
    if (merging) begin \
      merge_mask = random_next(); \
      merge_value = (kept & ~merge_mask) | (late & merge_mask); \
      force kept = merge_value; \
      release kept; \
    end \
  end
`define CROSSING_FLOP(name) `FAB_FLOP(u_crossing.name, u_crossing_late.name)
`define REGISTER_FLOP(name) `FAB_FLOP(u_register_file.name, u_register_file_late.name)

  task automatic compare_copies(input bit merge);
    differing = 0;
    merging = merge;
    `CROSSING_FLOP(fab_running)
    `CROSSING_FLOP(u_core_running_sync.stage)
    `CROSSING_FLOP(u_acknowledge_sync.stage)
    `CROSSING_FLOP(u_core_needs_sync.stage)
    `CROSSING_FLOP(u_status_request_sync.stage)
    `CROSSING_FLOP(request)
    `CROSSING_FLOP(reload_served)
    `CROSSING_FLOP(commit_queued)
    `CROSSING_FLOP(resend)
    `CROSSING_FLOP(hold_enable)
    `CROSSING_FLOP(hold_tiles)
    `CROSSING_FLOP(status_seen)
    `CROSSING_FLOP(dropped)
    `CROSSING_FLOP(results)
    `REGISTER_FLOP(running)
    `REGISTER_FLOP(write_phase)
    `REGISTER_FLOP(read_phase)
    `REGISTER_FLOP(phase_select)
    `REGISTER_FLOP(error_first)
    `REGISTER_FLOP(previous_error_first)
    `REGISTER_FLOP(ahb_hreadyout)
    `REGISTER_FLOP(ahb_hresp)
    `REGISTER_FLOP(enable)
    `REGISTER_FLOP(tiles)
    `REGISTER_FLOP(commit)
    merging = 1'b0;
  endtask

  // ahb writes, back to back from the next edge
  logic [11:0] write_offsets [$];
  logic [31:0] write_values [$];

  task automatic ahb_writes();
    for (int i = 0; i <= write_offsets.size(); i++) begin
      @(posedge fab_clk);
      ahb_hsel <= i < write_offsets.size();
      ahb_htrans <= i < write_offsets.size() ? 2'b10 : 2'b00;
      ahb_haddr <= i < write_offsets.size() ? {20'd0, write_offsets[i]} : '0;
      ahb_hwrite <= i < write_offsets.size();
      ahb_hwdata <= i > 0 ? write_values[i - 1] : '0;
    end
    @(posedge fab_clk);
    ahb_hwdata <= '0;
  endtask

  task automatic add_write(input logic [11:0] offset, input logic [31:0] value);
    write_offsets.push_back(offset);
    write_values.push_back(value);
  endtask

  // both copies start alike from power-up with both resets
  task automatic power_up();
    @(posedge fab_clk);
    fab_rst_n <= 1'b0;
    fab_rst_n_late <= 1'b0;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (8) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    fab_rst_n_late <= 1'b1;
    repeat (random_range(0, 3)) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge fab_clk);
  endtask

  // configurations the core may hold, {enable, tiles}
  logic [16:0] allowed [$];
  bit          watching = 1'b0;

  function automatic bit is_allowed(input logic [16:0] configuration);
    foreach (allowed[i])
      if (configuration === allowed[i])
        return 1'b1;
    return 1'b0;
  endfunction

  bit          unsent = 1'b0;
  logic [16:0] unsent_configuration;

  always @(posedge core_clk) begin
    if (watching && !unsent && !is_allowed({core_enable[0], core_tiles[0]})) begin
      unsent = 1'b1;
      unsent_configuration = {core_enable[0], core_tiles[0]};
    end
  end

  // counts
  int load_edges = 0;
  int release_edges = 0;
  int merged_flops = 0;
  int ended_old = 0;
  int ended_new = 0;
  int ended_first = 0;
  int ended_cleared = 0;
  int failed_trials = 0;

  // fab_rst_n falls between the two copies' samples of the edge that is edges_ahead from the last one
  task automatic straddle(input int edges_ahead, input int low_cycles);
    int before_ps;
    int after_ps;
    before_ps = random_range(1, 100);
    after_ps = random_range(1, 100);
    repeat (edges_ahead - 1) @(posedge fab_clk);
    #(FAB_PERIOD_PS - before_ps);
    fab_rst_n = 1'b0;
    if (u_crossing_late.start && u_crossing_late.load)
      load_edges++;
    if (u_crossing_late.u_core_running_sync.stage == 2'b01)
      release_edges++;
    #(before_ps + after_ps);
    fab_rst_n_late = 1'b0;
    #1;
    compare_copies(1'b1);
    merged_flops += differing;
    repeat (low_cycles - 1) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    fab_rst_n_late <= 1'b1;
  endtask

  task automatic trial(input int number);
    logic        old_enable;
    logic        new_enable;
    logic [15:0] old_tiles;
    logic [15:0] first_tiles;
    logic [15:0] new_tiles;
    bit          queued;
    bit          core_reset;
    int          release_cycles;
    int          offset;
    int          low_cycles;
    int          writes;
    string       what;

    old_enable = 1'(random_next());
    old_tiles = 16'(random_next()) | 16'h0001;
    new_enable = random_range(0, 1) == 1 ? !old_enable : 1'(random_next());
    new_tiles = random_range(0, 1) == 1 ? ~old_tiles : 16'(random_next());
    first_tiles = ~new_tiles;
    queued = random_range(0, 3) == 0;
    core_reset = random_range(0, 4) == 0;
    low_cycles = random_range(2, 4);

    // old configuration committed and idle
    power_up();
    write_offsets.delete();
    write_values.delete();
    add_write(REG_CONTROL, 32'(old_enable));
    add_write(REG_TILES, 32'(old_tiles));
    add_write(REG_COMMIT, 32'd1);
    ahb_writes();
    repeat (SETTLE_CYCLES) @(posedge fab_clk);
    if ({core_enable[0], core_tiles[0]} !== {old_enable, old_tiles}
        || {core_enable[1], core_tiles[1]} !== {old_enable, old_tiles})
      fail($sformatf("trial %0d: the old configuration did not arrive", number));
    compare_copies(1'b0);
    if (differing != 0)
      fail($sformatf("trial %0d: %0d registers differ between the copies before the reset", number, differing));
    allowed.delete();
    allowed.push_back({old_enable, old_tiles});
    unsent = 1'b0;

    if (core_reset) begin
      // the fabric reset falls near the edge at which the fabric side sees the core reset end, and
      // clears the holding copy whole or not at all
      allowed.push_back(17'd0);
      offset = random_range(1, 6);
      release_cycles = random_range(0, 8);
      watching = 1'b1;
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      repeat (12) @(posedge core_clk);
      @(posedge fab_clk);
      fork
        begin
          repeat (release_cycles) @(posedge core_clk);
          core_rst_n <= 1'b1;
        end
        straddle(offset, low_cycles);
      join
      what = $sformatf("trial %0d (old %b %04h, core reset released %0d core cycles after a fab_clk edge, fabric reset at edge %0d after it, %0d cycles)",
                       number, old_enable, old_tiles, release_cycles, offset, low_cycles);
    end else begin
      // new configuration, one COMMIT or a second one waiting behind the first
      write_offsets.delete();
      write_values.delete();
      add_write(REG_CONTROL, 32'(new_enable));
      add_write(REG_TILES, 32'(queued ? first_tiles : new_tiles));
      add_write(REG_COMMIT, 32'd1);
      if (queued) begin
        allowed.push_back({new_enable, first_tiles});
        add_write(REG_TILES, 32'(new_tiles));
        add_write(REG_COMMIT, 32'd1);
      end
      allowed.push_back({new_enable, new_tiles});
      writes = write_offsets.size();

      // offset 0 is the edge at which the last COMMIT reaches the crossing
      offset = random_range(-2, queued ? 9 : 2);
      watching = 1'b1;
      fork
        ahb_writes();
        straddle(writes + 3 + offset, low_cycles);
      join
      what = $sformatf("trial %0d (old %b %04h, new %b %04h, %0s, reset at edge %0d from the last COMMIT's arrival, %0d cycles)",
                       number, old_enable, old_tiles, new_enable, new_tiles, queued ? "two COMMITs" : "one COMMIT",
                       offset, low_cycles);
    end

    // the resend after the reset
    repeat (SETTLE_CYCLES) @(posedge fab_clk);
    watching = 1'b0;
    if (unsent || commit_pending[0] || !core_configured[0] || !is_allowed({core_enable[0], core_tiles[0]}))
      failed_trials++;
    if (unsent)
      fail($sformatf("%s: the core took enable %b TILES %04h, which no COMMIT sent", what,
                     unsent_configuration[16], unsent_configuration[15:0]));
    if (commit_pending[0] || !core_configured[0])
      fail($sformatf("%s: handshake not settled (commit pending %b, configured %b)", what,
                     commit_pending[0], core_configured[0]));
    if (!is_allowed({core_enable[0], core_tiles[0]}))
      fail($sformatf("%s: the core ended with enable %b TILES %04h", what, core_enable[0], core_tiles[0]));
    else if ({core_enable[0], core_tiles[0]} === {old_enable, old_tiles})
      ended_old++;
    else if ({core_enable[0], core_tiles[0]} === 17'd0)
      ended_cleared++;
    else if ({core_enable[0], core_tiles[0]} === {new_enable, new_tiles})
      ended_new++;
    else
      ended_first++;
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;

    for (int number = 0; number < TRIALS; number++)
      trial(number);

    $display("%0d trials: the reset on the edge that starts a COMMIT's transfer %0d times, on the edge that ends a core reset %0d times; %0d registers mixed from both copies",
             TRIALS, load_edges, release_edges, merged_flops);
    $display("the core ended with the old configuration %0d times, the new %0d, the first of two %0d, cleared %0d",
             ended_old, ended_new, ended_first, ended_cleared);
    if (load_edges < TRIALS / 10 || release_edges < TRIALS / 50)
      fail("too few resets fell on the edges that start a transfer or end a core reset");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d of %0d trials failed", errors, failed_trials, TRIALS);
      $display("BENCH FAIL");
    end
    $finish(0);
  end

  initial begin
    #(longint'(TRIALS) * 400 * FAB_PERIOD_PS);
    $display("watchdog: the trials did not finish");
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
