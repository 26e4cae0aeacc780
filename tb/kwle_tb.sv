module kwle_tb;

  import kwle_pkg::*;

  localparam int CORE_RESET_CYCLES = 11;
  localparam int FAB_RESET_CYCLES = 2;
  localparam int FAB_POWER_UP_RESET_CYCLES = 5;
  localparam int XB_RESET_CYCLES = 4;
  localparam int CORE_RESET_SETTLE = 4;
  localparam int FAB_RESET_SETTLE = 1;
  localparam int XB_RESET_SETTLE = 3;
  localparam int RESET_RELEASE_HOLD = 2;
  localparam int XB_LATENCY = 3;
  localparam int FAB_PERIOD_PS = 2500;
  localparam int XB_PERIOD_PS = 1000;
  localparam int MAX_BEATS = 16384;
  localparam int CHECK_BEAT = MAX_BEATS - 4;
  localparam int MAX_OUT = 16384;
  localparam int MAX_REGS = 64;
  localparam int MAX_REPORTS = 8;
  localparam int INPUT_DELAY_PS = 60;
  localparam int TILE_PIXELS = 256;
  localparam int INPUT_STALL_LIMIT = 20000;
  localparam int STATUS_TRIALS = 4;
  localparam int STATUS_FIRST_TILE = 19;
  localparam int STATUS_READS = 24;
  localparam int STATUS_RESET_PS = 30000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_TILES = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00c;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_PARAMETERS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4b57_4c45;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   fab_clk = 1'b0;
  logic                   fab_rst_n = 1'b0;
  logic                   xb_clk = 1'b0;
  logic                   xb_rst_n = 1'b0;
  logic                   noc_in_valid = 1'b0;
  logic                   noc_in_ready;
  logic [255:0]           noc_in_data = '0;
  logic                   noc_out_valid;
  logic                   noc_out_ready = 1'b1;
  logic [127:0]           noc_out_data;
  logic                   ahb_hsel = 1'b0;
  logic [31:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = HTRANS_IDLE;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [2:0]             ahb_hburst = '0;
  logic [3:0]             ahb_hprot = 4'b0011;
  logic                   ahb_hmastlock = 1'b0;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   xbw_wr_valid;
  logic                   xbw_wr_ready;
  logic [255:0]           xbw_wr_data;
  logic                   xbw_rd_valid;
  logic                   xbw_rd_ready;
  logic [255:0]           xbw_rd_data;
  logic                   xbe_wr_valid;
  logic                   xbe_wr_ready;
  logic [255:0]           xbe_wr_data;
  logic                   xbe_rd_valid;
  logic                   xbe_rd_ready;
  logic [255:0]           xbe_rd_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // inputs reach the pins a little after the clock edge, so no process order at an edge can race them
  wire core_rst_n_pin;
  wire fab_rst_n_pin;
  wire xb_rst_n_pin;
  wire noc_in_valid_pin;
  wire [255:0] noc_in_data_pin;
  wire noc_out_ready_pin;
  wire ahb_hsel_pin;
  wire [31:0] ahb_haddr_pin;
  wire [1:0] ahb_htrans_pin;
  wire ahb_hwrite_pin;
  wire [2:0] ahb_hsize_pin;
  wire [2:0] ahb_hburst_pin;
  wire [3:0] ahb_hprot_pin;
  wire ahb_hmastlock_pin;
  wire [31:0] ahb_hwdata_pin;
  wire ahb_hready_pin;
  wire xbw_wr_valid_pin;
  wire [255:0] xbw_wr_data_pin;
  wire xbe_rd_valid_pin;
  wire [255:0] xbe_rd_data_pin;
  wire xbe_wr_ready_pin;
  wire xbw_rd_ready_pin;
  wire scan_en_pin;
  wire [SCAN_CHAINS-1:0] scan_in_pin;
  assign #(INPUT_DELAY_PS * 1ps) core_rst_n_pin = core_rst_n;
  assign #(INPUT_DELAY_PS * 1ps) fab_rst_n_pin = fab_rst_n;
  assign #(INPUT_DELAY_PS * 1ps) xb_rst_n_pin = xb_rst_n;
  assign #(INPUT_DELAY_PS * 1ps) noc_in_valid_pin = noc_in_valid;
  assign #(INPUT_DELAY_PS * 1ps) noc_in_data_pin = noc_in_data;
  assign #(INPUT_DELAY_PS * 1ps) noc_out_ready_pin = noc_out_ready;
  assign #(INPUT_DELAY_PS * 1ps) ahb_hsel_pin = ahb_hsel;
  assign #(INPUT_DELAY_PS * 1ps) ahb_haddr_pin = ahb_haddr;
  assign #(INPUT_DELAY_PS * 1ps) ahb_htrans_pin = ahb_htrans;
  assign #(INPUT_DELAY_PS * 1ps) ahb_hwrite_pin = ahb_hwrite;
  assign #(INPUT_DELAY_PS * 1ps) ahb_hsize_pin = ahb_hsize;
  assign #(INPUT_DELAY_PS * 1ps) ahb_hburst_pin = ahb_hburst;
  assign #(INPUT_DELAY_PS * 1ps) ahb_hprot_pin = ahb_hprot;
  assign #(INPUT_DELAY_PS * 1ps) ahb_hmastlock_pin = ahb_hmastlock;
  assign #(INPUT_DELAY_PS * 1ps) ahb_hwdata_pin = ahb_hwdata;
  assign #(INPUT_DELAY_PS * 1ps) ahb_hready_pin = ahb_hready;
  assign #(INPUT_DELAY_PS * 1ps) xbw_wr_valid_pin = xbw_wr_valid;
  assign #(INPUT_DELAY_PS * 1ps) xbw_wr_data_pin = xbw_wr_data;
  assign #(INPUT_DELAY_PS * 1ps) xbe_rd_valid_pin = xbe_rd_valid;
  assign #(INPUT_DELAY_PS * 1ps) xbe_rd_data_pin = xbe_rd_data;
  assign #(INPUT_DELAY_PS * 1ps) xbe_wr_ready_pin = xbe_wr_ready;
  assign #(INPUT_DELAY_PS * 1ps) xbw_rd_ready_pin = xbw_rd_ready;
  assign #(INPUT_DELAY_PS * 1ps) scan_en_pin = scan_en;
  assign #(INPUT_DELAY_PS * 1ps) scan_in_pin = scan_in;

  kwle dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_pin),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n_pin),
    .xb_clk        (xb_clk),
    .xb_rst_n      (xb_rst_n_pin),
    .noc_in_valid  (noc_in_valid_pin),
    .noc_in_ready  (noc_in_ready),
    .noc_in_data   (noc_in_data_pin),
    .noc_out_valid (noc_out_valid),
    .noc_out_ready (noc_out_ready_pin),
    .noc_out_data  (noc_out_data),
    .ahb_hsel      (ahb_hsel_pin),
    .ahb_haddr     (ahb_haddr_pin),
    .ahb_htrans    (ahb_htrans_pin),
    .ahb_hwrite    (ahb_hwrite_pin),
    .ahb_hsize     (ahb_hsize_pin),
    .ahb_hburst    (ahb_hburst_pin),
    .ahb_hprot     (ahb_hprot_pin),
    .ahb_hmastlock (ahb_hmastlock_pin),
    .ahb_hwdata    (ahb_hwdata_pin),
    .ahb_hready    (ahb_hready_pin),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .xbw_wr_valid  (xbw_wr_valid_pin),
    .xbw_wr_ready  (xbw_wr_ready),
    .xbw_wr_data   (xbw_wr_data_pin),
    .xbw_rd_valid  (xbw_rd_valid),
    .xbw_rd_ready  (xbw_rd_ready_pin),
    .xbw_rd_data   (xbw_rd_data),
    .xbe_wr_valid  (xbe_wr_valid),
    .xbe_wr_ready  (xbe_wr_ready_pin),
    .xbe_wr_data   (xbe_wr_data),
    .xbe_rd_valid  (xbe_rd_valid_pin),
    .xbe_rd_ready  (xbe_rd_ready),
    .xbe_rd_data   (xbe_rd_data_pin),
    .scan_en       (scan_en_pin),
    .scan_in       (scan_in_pin),
    .scan_out      (scan_out)
  );

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.943;
  int core_period_ps;
  longint watchdog_cycles = 200000;

  // clocks, with start offsets so that no two edges line up at first
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    #(137 * 1ps);
    forever begin
      core_clk = 1'b1;
      #((core_period_ps / 2) * 1ps);
      core_clk = 1'b0;
      #((core_period_ps - core_period_ps / 2) * 1ps);
    end
  end

  initial begin
    #(611 * 1ps);
    forever begin
      fab_clk = 1'b1;
      #((FAB_PERIOD_PS / 2) * 1ps);
      fab_clk = 1'b0;
      #((FAB_PERIOD_PS - FAB_PERIOD_PS / 2) * 1ps);
    end
  end

  initial begin
    #(389 * 1ps);
    forever begin
      xb_clk = 1'b1;
      #((XB_PERIOD_PS / 2) * 1ps);
      xb_clk = 1'b0;
      #((XB_PERIOD_PS - XB_PERIOD_PS / 2) * 1ps);
    end
  end

  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint xb_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fab_clk) fab_cycle <= fab_cycle + 1;
  always @(posedge xb_clk) xb_cycle <= xb_cycle + 1;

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

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random_next();
    return value;
  endfunction

  // a random beat never carries a probe command, because a probe to a busy bank is outside the interface
  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    value = random_wide();
    if (value[31:28] == COMMAND_PROBE)
      value[31:28] = 4'd7;
    return value;
  endfunction

  // failures
  int error_count = 0;
  string phase = "start";

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("BENCH FAIL [%s] %s", phase, message);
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

  // bench state shared by the agents
  int check_tile = 7;
  bit random_start = 1'b0;
  bit out_stalls = 1'b0;
  bit in_gaps = 1'b0;
  int stall_run = 0;
  int output_hold = 0;
  bit core_reset_window = 1'b0;
  bit check_outputs = 1'b0;
  bit by_tile = 1'b0;
  int core_reset_low = 0;
  int core_reset_hold = 0;
  int xb_reset_low = 0;
  int xb_reset_hold [2] = '{0, 0};
  int fab_reset_low = 0;
  int fab_reset_request = 0;
  int fab_reset_left = 0;
  bit ahb_checks_on = 1'b0;
  longint ahb_reset_release = 0;
  bit abort_input = 1'b0;
  longint last_beat_cycle = 0;
  int outstanding_tiles [int];
  int abandoned_tiles [int];
  logic [127:0] expected_by_partition [16][$];
  logic [127:0] expected_by_tile [int];
  int out_received = 0;
  int out_expected_total = 0;
  longint last_out_cycle = 0;
  longint first_completion [8];
  longint search_completions [$];
  longint last_completion = 0;
  int decisions_received = 0;
  int lengths_received = 0;
  logic [127:0] last_decision = '0;

  initial begin
    @(posedge core_clk);
    while (core_cycle < watchdog_cycles)
      @(posedge core_clk);
    fail($sformatf("watchdog at core cycle %0d: %0d of %0d result words received",
                   core_cycle, out_received, out_expected_total));
    finish_run();
  end

  // case files
  logic [255:0] noc_beats [MAX_BEATS];
  logic [127:0] out_words [MAX_OUT];
  logic [47:0]  reg_writes [MAX_REGS];
  logic [31:0]  case_counts [3];
  int beat_count = 0;
  int reg_count = 0;
  int out_count = 0;
  int packet_first [$];
  int packet_beats [$];

  task automatic load_case(input string name);
    string base;
    int index;
    base = {"tests/cases/top/", name};
    for (int i = 0; i < 3; i++)
      case_counts[i] = '1;
    $readmemh({base, ".count.hex"}, case_counts);
    if (case_counts[0] == '1 || case_counts[1] == '1 || case_counts[2] == '1
        || case_counts[0] == 0 || case_counts[0] > MAX_BEATS || case_counts[1] > MAX_REGS
        || case_counts[2] > MAX_OUT) begin
      fail($sformatf("case %s: %s.count.hex missing or out of range", name, base));
      finish_run();
    end
    beat_count = int'(case_counts[0]);
    reg_count = int'(case_counts[1]);
    out_count = int'(case_counts[2]);
    for (int i = 0; i < MAX_BEATS; i++)
      noc_beats[i] = '1;
    for (int i = 0; i < MAX_OUT; i++)
      out_words[i] = '1;
    for (int i = 0; i < MAX_REGS; i++)
      reg_writes[i] = '1;
    $readmemh({base, ".noc.hex"}, noc_beats);
    if (reg_count > 0)
      $readmemh({base, ".regs.hex"}, reg_writes);
    if (out_count > 0)
      $readmemh({base, ".out.hex"}, out_words);
    if (beat_count > CHECK_BEAT || noc_beats[beat_count - 1] == '1 || (reg_count > 0 && reg_writes[reg_count - 1] == '1)
        || (out_count > 0 && out_words[out_count - 1] == '1)) begin
      fail($sformatf("case %s: a case file is shorter than its count", name));
      finish_run();
    end

    // packet framing: header, kind beat for GROUP, then ceil(D/8) data beats
    packet_first.delete();
    packet_beats.delete();
    index = 0;
    while (index < beat_count) begin
      int beats;
      beats = 1 + (noc_beats[index][31:28] == COMMAND_GROUP ? 1 : 0) + (int'(noc_beats[index][72:64]) + 7) / 8;
      packet_first.push_back(index);
      packet_beats.push_back(beats);
      index += beats;
    end
    if (index != beat_count) begin
      fail($sformatf("case %s: the last packet runs past the %0d beats", name, beat_count));
      finish_run();
    end
    $display("case %s: %0d beats in %0d packets, %0d register writes, %0d result words",
             name, beat_count, packet_first.size(), reg_count, out_count);
  endtask


  task automatic note_packet(input logic [255:0] header);
    if (header[31:28] == COMMAND_SEARCH && by_tile) begin
      if (outstanding_tiles.exists(int'(header[15:0])))
        outstanding_tiles[int'(header[15:0])]++;
      else
        outstanding_tiles[int'(header[15:0])] = 1;
    end
  endtask

  // sends beats first..stop-1 at full rate, or with random idle cycles between beats when in_gaps
  // is set; stops early when abort_input is set
  task automatic send_beats(input int first, input int stop);
    int index;
    int waited;
    index = first;
    waited = 0;
    @(posedge core_clk);
    noc_in_valid <= 1'b1;
    noc_in_data <= noc_beats[index];
    while (index < stop) begin
      @(posedge core_clk);
      waited++;
      if (waited > INPUT_STALL_LIMIT) begin
        fail($sformatf("core cycle %0d: noc_in_ready low for %0d cycles with beat %0d offered", core_cycle,
                       INPUT_STALL_LIMIT, index));
        noc_in_valid <= 1'b0;
        abort_input = 1'b1;
        return;
      end
      if (abort_input) begin
        noc_in_valid <= 1'b0;
        return;
      end
      if (noc_in_valid && noc_in_ready) begin
        waited = 0;
        if (index == first)
          note_packet(noc_beats[first]);
        last_beat_cycle = core_cycle;
        index++;
        if (index < stop && in_gaps) begin
          noc_in_valid <= 1'b0;
          repeat (random_range(0, 24))
            @(posedge core_clk);
          noc_in_valid <= 1'b1;
          noc_in_data <= noc_beats[index];
        end else if (index < stop) begin
          noc_in_data <= noc_beats[index];
        end else begin
          noc_in_valid <= 1'b0;
          noc_in_data <= '0;
        end
      end
    end
  endtask

  task automatic send_packet(input int packet);
    send_beats(packet_first[packet], packet_first[packet] + packet_beats[packet]);
  endtask

  // a probe goes to a bank that has finished its updates
  task automatic send_case_packets(input int first, input int stop);
    for (int packet = first; packet < stop && !abort_input; packet++) begin
      logic [255:0] header;
      header = noc_beats[packet_first[packet]];
      if (header[31:28] == COMMAND_PROBE && packet > 0
          && noc_beats[packet_first[packet - 1]][31:28] != COMMAND_PROBE) begin
        longint gap;
        gap = 300 + 4 * longint'(noc_beats[packet_first[packet - 1]][72:64]);
        while (core_cycle - last_beat_cycle < gap || core_cycle - last_out_cycle < 100)
          @(posedge core_clk);
      end
      send_packet(packet);
    end
  endtask


  localparam logic [127:0] PARTITION_FIELD = 128'hf << 120;

  function automatic string out_text(input logic [127:0] word);
    return $sformatf("type %0d partition %0d tag %06h payload %08h %08h %08h",
                     word[127:124], word[123:120], word[119:96], word[95:64], word[63:32], word[31:0]);
  endfunction

  task automatic expect_case_outputs();
    for (int p = 0; p < 16; p++)
      expected_by_partition[p].delete();
    for (int i = 0; i < out_count; i++)
      expected_by_partition[out_words[i][123:120]].push_back(out_words[i]);
    out_expected_total = out_count;
    out_received = 0;
  endtask

  task automatic take_output(input logic [127:0] word);
    int partition;
    partition = int'(word[123:120]);
    out_received++;
    last_out_cycle = core_cycle;
    if (word[127:124] == OUT_LENGTHS)
      lengths_received++;
    if (word[127:124] == OUT_SEARCH) begin
      search_completions.push_back(core_cycle);
      last_completion = core_cycle;
      if (partition < 8 && first_completion[partition] < 0)
        first_completion[partition] = core_cycle;
    end
    if (!by_tile) begin
      if (expected_by_partition[partition].size() == 0) begin
        fail($sformatf("core cycle %0d: unexpected result word %s", core_cycle, out_text(word)));
      end else begin
        logic [127:0] expected;
        expected = expected_by_partition[partition].pop_front();
        if (word !== expected)
          fail($sformatf("core cycle %0d: partition %0d result: expected %s, got %s",
                         core_cycle, partition, out_text(expected), out_text(word)));
      end
      return;
    end

    // reset runs: search results are matched by tile, decisions in order
    if (word[127:124] == OUT_SEARCH) begin
      int tile;
      tile = int'(word[111:96]);
      if (!expected_by_tile.exists(tile)) begin
        fail($sformatf("core cycle %0d: result for unknown tile %0d: %s", core_cycle, tile, out_text(word)));
      end else if ((word & ~PARTITION_FIELD) !== (expected_by_tile[tile] & ~PARTITION_FIELD)) begin
        fail($sformatf("core cycle %0d: tile %0d: expected %s, got %s",
                       core_cycle, tile, out_text(expected_by_tile[tile]), out_text(word)));
      end
      if (outstanding_tiles.exists(tile) && outstanding_tiles[tile] > 0) begin
        outstanding_tiles[tile]--;
        if (outstanding_tiles[tile] == 0)
          outstanding_tiles.delete(tile);
      end else if (abandoned_tiles.exists(tile) && core_reset_window) begin
        abandoned_tiles.delete(tile);
      end else begin
        fail($sformatf("core cycle %0d: result for tile %0d, which is not in flight (sent before a core reset?)",
                       core_cycle, tile));
      end
    end else if (word[127:124] == OUT_DECISION) begin
      decisions_received++;
      last_decision = word;
      if (word[111:96] != 16'(check_tile) || word[95:70] != 0 || word[63:0] != 0)
        fail($sformatf("core cycle %0d: decision for the check tile %0d: %s", core_cycle, check_tile, out_text(word)));
    end else begin
      fail($sformatf("core cycle %0d: unexpected result word %s", core_cycle, out_text(word)));
    end
  endtask

  // A scan flop ignores its synchronous reset while scan_en is high, so a reset cycle counts toward
  // the settling time only with scan_en low.
  always @(posedge core_clk) begin
    if (!core_rst_n_pin && !scan_en_pin)
      core_reset_low <= core_reset_low + 1;
    else
      core_reset_low <= 0;
    if (core_reset_low >= CORE_RESET_SETTLE)
      core_reset_hold = RESET_RELEASE_HOLD + 1;
    if (core_reset_hold > 0 && !random_start) begin
      if (noc_in_ready)
        fail($sformatf("core cycle %0d: noc_in_ready high in a core reset (%0d cycles after assertion)",
                       core_cycle, core_reset_low));
      if (noc_out_valid)
        fail($sformatf("core cycle %0d: noc_out_valid high in a core reset (%0d cycles after assertion)",
                       core_cycle, core_reset_low));
    end
    if (core_reset_hold > 0)
      core_reset_hold--;
    if (check_outputs && noc_out_valid && noc_out_ready)
      take_output(noc_out_data);
    if (random_start) begin
      noc_out_ready <= 1'(random_next());
    end else if (output_hold > 0) begin
      output_hold--;
      noc_out_ready <= 1'b0;
    end else if (!out_stalls) begin
      noc_out_ready <= 1'b1;
    end else if (stall_run > 0) begin
      stall_run--;
    end else begin
      stall_run = noc_out_ready ? random_range(0, 16) : random_range(0, 24);
      noc_out_ready <= !noc_out_ready;
    end
  end

  task automatic wait_outputs(input int quiet_cycles);
    while (out_received < out_expected_total)
      @(posedge core_clk);
    repeat (quiet_cycles) @(posedge core_clk);
  endtask

  // ahb master, with the protocol checks on the slave's response
  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [31:0] address;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] write_data;
    int          response;
    logic [31:0] read_mask;
    logic [31:0] read_value;
  } ahb_request_t;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ANY = 2;

  ahb_request_t ahb_queue [$];
  int ahb_issued = 0;
  int ahb_done = 0;
  logic [31:0] ahb_read_data [int];
  longint ahb_done_cycle [int];
  bit ahb_address_active = 1'b0;
  bit ahb_data_active = 1'b0;
  ahb_request_t ahb_address_request;
  ahb_request_t ahb_data_request;
  int ahb_address_id = 0;
  int ahb_data_id = 0;
  bit error_second_due = 1'b0;
  logic hready_other = 1'b0;

  assign ahb_hready = hready_other ? 1'b1 : ahb_hreadyout;

  function automatic string ahb_text(input ahb_request_t request);
    return $sformatf("%s %08h size %0d trans %0d sel %0d", request.write ? "write" : "read",
                     request.address, request.size, request.trans, request.select);
  endfunction

  task automatic ahb_complete(input ahb_request_t request, input int id, input logic response,
                              input logic [31:0] read_data);
    ahb_read_data[id] = read_data;
    ahb_done_cycle[id] = fab_cycle;
    if (request.select && request.trans[1]) begin
      if (request.response == RESPONSE_OKAY && response)
        fail($sformatf("fab cycle %0d: %s got ERROR, expected OKAY", fab_cycle, ahb_text(request)));
      if (request.response == RESPONSE_ERROR && !response)
        fail($sformatf("fab cycle %0d: %s got OKAY, expected ERROR", fab_cycle, ahb_text(request)));
      if (!request.write && !response && ((read_data ^ request.read_value) & request.read_mask) != 0)
        fail($sformatf("fab cycle %0d: %s returned %08h, expected %08h under mask %08h", fab_cycle,
                       ahb_text(request), read_data, request.read_value, request.read_mask));
    end
    ahb_done++;
  endtask

  always @(posedge fab_clk) begin
    bit slave_data;
    bit reset_next;

    // response checks on the cycle that just ended
    slave_data = ahb_data_active && ahb_data_request.select && ahb_data_request.trans[1];
    if (fab_rst_n && ahb_checks_on) begin
      if (!ahb_hreadyout && !ahb_hresp)
        fail($sformatf("fab cycle %0d: HREADYOUT low with OKAY (wait state)", fab_cycle));
      if (error_second_due) begin
        if (!(ahb_hreadyout && ahb_hresp))
          fail($sformatf("fab cycle %0d: second ERROR cycle missing (HREADYOUT %0d HRESP %0d)",
                         fab_cycle, ahb_hreadyout, ahb_hresp));
      end else if (ahb_hreadyout && ahb_hresp) begin
        fail($sformatf("fab cycle %0d: ERROR with HREADYOUT high in its first cycle", fab_cycle));
      end
      if (!slave_data && (ahb_hresp || !ahb_hreadyout) && !error_second_due)
        fail($sformatf("fab cycle %0d: response with no data phase (HREADYOUT %0d HRESP %0d)",
                       fab_cycle, ahb_hreadyout, ahb_hresp));
      error_second_due = ahb_hresp && !ahb_hreadyout;
    end else begin
      error_second_due = 1'b0;
      if (fab_reset_low >= FAB_RESET_SETTLE && ahb_checks_on && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("fab cycle %0d: HREADYOUT %0d HRESP %0d during fab reset", fab_cycle,
                       ahb_hreadyout, ahb_hresp));
    end
    if (!fab_rst_n)
      fab_reset_low <= fab_reset_low + 1;
    else
      fab_reset_low <= 0;

    // reset of master and slave
    if (fab_reset_request > 0) begin
      fab_reset_left = fab_reset_request;
      fab_reset_request = 0;
    end
    reset_next = fab_reset_left > 0;
    if (fab_reset_left > 0)
      fab_reset_left--;
    if (random_start)
      fab_rst_n <= random_range(0, 15) != 0;
    else
      fab_rst_n <= !reset_next;
    if (!fab_rst_n && !reset_next)
      ahb_reset_release = fab_cycle + 1;

    if (random_start) begin
      if (ahb_hready) begin
        ahb_hsel <= 1'(random_next());
        ahb_haddr <= random_next();
        ahb_htrans <= 2'(random_next());
        ahb_hwrite <= 1'(random_next());
        ahb_hsize <= 3'(random_next());
        ahb_hburst <= 3'(random_next());
        ahb_hprot <= 4'(random_next());
        ahb_hmastlock <= 1'(random_next());
        ahb_hwdata <= random_next();
      end
      hready_other <= 1'b0;
      ahb_address_active = 1'b0;
      ahb_data_active = 1'b0;
    end else if (ahb_hready) begin
      if (ahb_data_active && fab_rst_n)
        ahb_complete(ahb_data_request, ahb_data_id, ahb_hresp, ahb_hrdata);
      ahb_data_active = ahb_address_active && fab_rst_n;
      ahb_data_request = ahb_address_request;
      ahb_data_id = ahb_address_id;
      hready_other <= ahb_data_active && !ahb_data_request.select;
      if (ahb_data_active && ahb_data_request.write)
        ahb_hwdata <= ahb_data_request.write_data;
      else
        ahb_hwdata <= '0;
      if (ahb_data_active && !ahb_data_request.trans[1]) begin
        ahb_complete(ahb_data_request, ahb_data_id, 1'b0, '0);
        ahb_data_active = 1'b0;
      end
      if (ahb_queue.size() > 0 && !reset_next) begin
        ahb_address_request = ahb_queue.pop_front();
        ahb_address_id = ahb_issued;
        ahb_issued++;
        ahb_address_active = 1'b1;
        ahb_hsel <= ahb_address_request.select;
        ahb_haddr <= ahb_address_request.address;
        ahb_htrans <= ahb_address_request.trans;
        ahb_hwrite <= ahb_address_request.write;
        ahb_hsize <= ahb_address_request.size;
        ahb_hburst <= ahb_address_request.burst;
        ahb_hprot <= 4'b0011;
        ahb_hmastlock <= 1'b0;
      end else begin
        ahb_address_active = 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= HTRANS_IDLE;
        ahb_hwrite <= 1'b0;
        ahb_hsize <= 3'd2;
        ahb_hburst <= '0;
        ahb_hmastlock <= 1'b0;
      end
    end
    if (reset_next) begin
      if (ahb_data_active)
        ahb_done++;
      if (ahb_address_active)
        ahb_done++;
      ahb_address_active = 1'b0;
      ahb_data_active = 1'b0;
      hready_other <= 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
    end
  end

  function automatic ahb_request_t ahb_request(input bit write, input logic [31:0] address,
                                               input logic [31:0] write_data, input int response);
    ahb_request_t request;
    request.select = 1'b1;
    request.trans = HTRANS_NONSEQ;
    request.write = write;
    request.address = address;
    request.size = 3'd2;
    request.burst = 3'd0;
    request.write_data = write_data;
    request.response = response;
    request.read_mask = '0;
    request.read_value = '0;
    return request;
  endfunction

  task automatic ahb_run(input ahb_request_t request, output logic [31:0] read_data);
    int id;
    id = ahb_issued + ahb_queue.size();
    ahb_queue.push_back(request);
    while (ahb_done <= id)
      @(posedge fab_clk);
    read_data = ahb_read_data[id];
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] value, input int response = RESPONSE_OKAY);
    logic [31:0] unused;
    ahb_run(ahb_request(1'b1, address, value, response), unused);
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] value);
    ahb_run(ahb_request(1'b0, address, '0, RESPONSE_OKAY), value);
  endtask

  task automatic ahb_check(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value);
    ahb_request_t request;
    logic [31:0] unused;
    request = ahb_request(1'b0, address, '0, RESPONSE_OKAY);
    request.read_mask = mask;
    request.read_value = value;
    ahb_run(request, unused);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ahb_read({20'b0, REG_STATUS}, status);
      if (status[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d did not become %0d", bit_index, value));
  endtask

  task automatic commit_config(input logic [31:0] control, input logic [31:0] tiles);
    ahb_write({20'b0, REG_CONTROL}, control);
    ahb_write({20'b0, REG_TILES}, tiles);
    ahb_write({20'b0, REG_COMMIT}, 32'd1);
  endtask

  // through-bus agent: path 0 is the write path (west to east), path 1 the read return
  typedef struct {
    logic [255:0] data;
    longint       accepted;
    bit           empty_path;
    bit           droppable;
    longint       first_seen;
  } xb_entry_t;

  logic [1:0]   xb_source_valid = '0;
  logic [255:0] xb_source_data_0 = '0;
  logic [255:0] xb_source_data_1 = '0;
  logic [255:0] xb_source_data [2];
  logic [1:0]   xb_sink_ready = '1;
  logic [1:0]   xb_source_ready;
  logic [1:0]   xb_sink_valid;
  logic [255:0] xb_sink_data [2];

  assign xbw_wr_valid = xb_source_valid[0];
  assign xb_source_data[0] = xb_source_data_0;
  assign xb_source_data[1] = xb_source_data_1;
  assign xbw_wr_data = xb_source_data[0];
  assign xbe_rd_valid = xb_source_valid[1];
  assign xbe_rd_data = xb_source_data[1];
  assign xbe_wr_ready = xb_sink_ready[0];
  assign xbw_rd_ready = xb_sink_ready[1];
  assign xb_source_ready = {xbe_rd_ready, xbw_wr_ready};
  assign xb_sink_valid = {xbw_rd_valid, xbe_wr_valid};
  assign xb_sink_data[0] = xbe_wr_data;
  assign xb_sink_data[1] = xbw_rd_data;

  xb_entry_t xb_queue [2][$];
  int xb_source_percent = 0;
  int xb_sink_percent = 100;
  int xb_words_left [2] = '{0, 0};
  int xb_sent [2] = '{0, 0};
  int xb_delivered [2] = '{0, 0};
  int xb_dropped [2] = '{0, 0};
  int xb_latency_checked [2] = '{0, 0};
  int xb_sequence [2] = '{0, 0};
  longint xb_last_delivery [2] = '{-1, -1};
  int xb_gaps [2] = '{0, 0};
  int xb_input_stalls [2] = '{0, 0};
  bit xb_full_rate = 1'b0;

  always @(posedge xb_clk) begin
    logic [1:0]   valid_next;
    logic [255:0] data_next [2];
    logic [1:0]   ready_next;
    valid_next = xb_source_valid;
    data_next = xb_source_data;
    ready_next = xb_sink_ready;
    if (!xb_rst_n_pin && !scan_en_pin)
      xb_reset_low <= xb_reset_low + 1;
    else
      xb_reset_low <= 0;
    for (int p = 0; p < 2; p++) begin
      bit accepted;
      if (random_start) begin
        valid_next[p] = 1'(random_next());
        data_next[p] = random_wide();
        ready_next[p] = 1'(random_next());
        xb_queue[p].delete();
        xb_words_left[p] = 0;
        continue;
      end

      // an xb reset may empty the path of every word taken before it
      if (!xb_rst_n_pin)
        for (int i = 0; i < xb_queue[p].size(); i++)
          xb_queue[p][i].droppable = 1'b1;
      if (xb_reset_low >= XB_RESET_SETTLE)
        xb_reset_hold[p] = RESET_RELEASE_HOLD + 1;
      if (xb_reset_hold[p] > 0) begin
        xb_reset_hold[p]--;
        if (xb_source_ready[p])
          fail($sformatf("xb cycle %0d: path %0d input ready high in an xb reset (%0d cycles after assertion)",
                         xb_cycle, p, xb_reset_low));
        if (xb_sink_valid[p])
          fail($sformatf("xb cycle %0d: path %0d output valid in an xb reset (%0d cycles after assertion)",
                         xb_cycle, p, xb_reset_low));
      end

      // output side
      if (xb_sink_valid[p] && xb_rst_n_pin) begin
        while (xb_queue[p].size() > 0 && xb_queue[p][0].droppable && xb_queue[p][0].data !== xb_sink_data[p]) begin
          void'(xb_queue[p].pop_front());
          xb_dropped[p]++;
        end
        if (xb_queue[p].size() == 0) begin
          fail($sformatf("xb cycle %0d: path %0d output word that was never sent: %h", xb_cycle, p, xb_sink_data[p][255:192]));
        end else if (xb_queue[p][0].data !== xb_sink_data[p]) begin
          fail($sformatf("xb cycle %0d: path %0d word %0d: expected %h, got %h", xb_cycle, p,
                         xb_delivered[p], xb_queue[p][0].data[255:192], xb_sink_data[p][255:192]));
          if (xb_sink_ready[p])
            void'(xb_queue[p].pop_front());
        end else begin
          if (xb_queue[p][0].first_seen < 0) begin
            xb_queue[p][0].first_seen = xb_cycle;
            if (xb_queue[p][0].empty_path && !xb_queue[p][0].droppable) begin
              xb_latency_checked[p]++;
              if (xb_cycle - xb_queue[p][0].accepted != longint'(XB_LATENCY))
                fail($sformatf("xb cycle %0d: path %0d latency %0d cycles, expected %0d", xb_cycle, p,
                               xb_cycle - xb_queue[p][0].accepted, XB_LATENCY));
            end
          end
          if (xb_sink_ready[p]) begin
            if (xb_full_rate && xb_last_delivery[p] >= 0 && xb_cycle != xb_last_delivery[p] + 1)
              xb_gaps[p]++;
            xb_last_delivery[p] = xb_cycle;
            void'(xb_queue[p].pop_front());
            xb_delivered[p]++;
          end
        end
      end

      // input side, valid held until the word is taken
      accepted = xb_source_valid[p] && xb_source_ready[p];
      if (xb_full_rate && xb_source_valid[p] && !xb_source_ready[p])
        xb_input_stalls[p]++;
      if (accepted) begin
        xb_entry_t entry;
        entry.data = xb_source_data[p];
        entry.accepted = xb_cycle;
        entry.empty_path = xb_queue[p].size() == 0;
        entry.droppable = !xb_rst_n_pin;
        entry.first_seen = -1;
        xb_queue[p].push_back(entry);
        xb_sent[p]++;
      end
      if (!xb_source_valid[p] || accepted) begin
        if (xb_words_left[p] > 0 && random_range(1, 100) <= xb_source_percent) begin
          xb_sequence[p]++;
          xb_words_left[p]--;
          data_next[p] = random_wide() ^ {8'(p), 24'(xb_sequence[p]), 224'b0};
          valid_next[p] = 1'b1;
        end else begin
          valid_next[p] = 1'b0;
        end
      end
      ready_next[p] = random_range(1, 100) <= xb_sink_percent;
    end

    // whole signals only: a delayed assignment to one element of a vector is not reliable in every simulator
    xb_source_valid <= valid_next;
    xb_source_data_0 <= data_next[0];
    xb_source_data_1 <= data_next[1];
    xb_sink_ready <= ready_next;
  end

  task automatic xb_wait_idle(input int limit);
    int cycles;
    cycles = 0;
    @(negedge xb_clk);
    while ((xb_words_left[0] > 0 || xb_words_left[1] > 0 || xb_queue[0].size() > 0 || xb_queue[1].size() > 0
            || xb_source_valid != 0) && cycles < limit) begin
      @(negedge xb_clk);
      cycles++;
    end
    if (cycles >= limit)
      fail($sformatf("through-bus not idle after %0d cycles: %0d and %0d words outstanding", limit,
                     xb_queue[0].size(), xb_queue[1].size()));
  endtask

  // resets: core and xb are asynchronous, fab is released on a fab_clk edge
  task automatic core_reset(input int cycles);
    #(random_range(20, core_period_ps - 20) * 1ps);
    core_rst_n = 1'b0;
    core_reset_window = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #(random_range(20, core_period_ps - 20) * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic xb_reset(input int cycles);
    #(random_range(20, XB_PERIOD_PS - 20) * 1ps);
    xb_rst_n = 1'b0;
    repeat (cycles) @(posedge xb_clk);
    #(random_range(20, XB_PERIOD_PS - 20) * 1ps);
    xb_rst_n = 1'b1;
  endtask

  task automatic fab_reset(input int cycles);
    @(negedge fab_clk);
    fab_reset_request = cycles;
    @(posedge fab_clk);
    while (fab_reset_left > 0)
      @(posedge fab_clk);
  endtask

  // the request is queued while master and slave are in reset, so its address phase is the first cycle after
  task automatic fab_reset_then(input int cycles, input ahb_request_t request);
    int id;
    @(negedge fab_clk);
    fab_reset_request = cycles;
    @(negedge fab_clk);
    id = ahb_issued + ahb_queue.size();
    ahb_queue.push_back(request);
    while (ahb_done <= id)
      @(posedge fab_clk);
    if (ahb_done_cycle[id] != ahb_reset_release + 1)
      fail($sformatf("the access after the fab reset ended in fab cycle %0d, %0d cycles after the release",
                     ahb_done_cycle[id], ahb_done_cycle[id] - ahb_reset_release));
  endtask

  task automatic random_inputs(input int core_cycles);
    random_start = 1'b1;
    for (int i = 0; i < core_cycles; i++) begin
      @(posedge core_clk);
      noc_in_valid <= 1'(random_next());
      noc_in_data <= random_beat();
      scan_en <= random_range(0, 15) == 0;
      scan_in <= SCAN_CHAINS'(random_wide());
      if (random_range(0, 7) == 0)
        core_rst_n = !core_rst_n;
      if (random_range(0, 7) == 0)
        xb_rst_n = !xb_rst_n;
    end
    @(negedge core_clk);
    noc_in_valid <= 1'b0;
    noc_in_data <= '0;
    scan_en <= 1'b0;
    scan_in <= '0;
  endtask

  task automatic reset_all();
    fork
      core_reset(CORE_RESET_CYCLES);
      xb_reset(XB_RESET_CYCLES);
      begin
        @(negedge fab_clk);
        random_start = 1'b0;
        fab_reset(FAB_POWER_UP_RESET_CYCLES);
        @(negedge fab_clk);
        ahb_checks_on = 1'b1;
      end
    join
    random_start = 1'b0;
    core_reset_window = 1'b0;
  endtask

  task automatic wait_core_ready(input int limit);
    wait_status(0, 1'b0, limit);
  endtask


  function automatic int seed_group(input int tiles);
    int seed;
    if (tiles == 0)
      return 0;
    seed = (8 * GROUPS * check_tile) / tiles;
    return seed > 8 * GROUPS - 1 ? 8 * GROUPS - 1 : seed;
  endfunction

  task automatic check_tiles(input int tiles_a, input int tiles_b, input string what);
    int decisions_before;
    longint start;
    noc_beats[CHECK_BEAT] = '0;
    noc_beats[CHECK_BEAT][31:0] = {COMMAND_GROUP, 4'b0, 1'b1, 1'b1, 6'b0, 16'(check_tile)};
    noc_beats[CHECK_BEAT][35:32] = 4'd8;
    noc_beats[CHECK_BEAT][72:64] = 9'd1;
    noc_beats[CHECK_BEAT + 1] = '0;
    noc_beats[CHECK_BEAT + 2] = '0;
    noc_beats[CHECK_BEAT + 2][31:0] = 32'h4030_2010 ^ 32'(check_tile);
    decisions_before = decisions_received;
    send_beats(CHECK_BEAT, CHECK_BEAT + 3);
    start = core_cycle;
    while (decisions_received == decisions_before && core_cycle - start < 4000)
      @(posedge core_clk);
    if (decisions_received == decisions_before) begin
      fail($sformatf("%s: no grouping decision within 4000 cycles", what));
      return;
    end
    if (last_decision[69:64] != 6'(seed_group(tiles_a)) && last_decision[69:64] != 6'(seed_group(tiles_b)))
      fail($sformatf("%s: decision group %0d, expected %0d (TILES %0d) or %0d (TILES %0d)", what,
                     last_decision[69:64], seed_group(tiles_a), tiles_a, seed_group(tiles_b), tiles_b));
  endtask

  // tests
  task automatic start_clean();
    reset_all();
    check_outputs = 1'b1;
    wait_core_ready(200);
  endtask

  task automatic program_case();
    for (int i = 0; i < reg_count; i++)
      ahb_write({16'b0, reg_writes[i][47:32]}, reg_writes[i][31:0]);
    ahb_write({20'b0, REG_COMMIT}, 32'd1);
  endtask

  task automatic run_stream(input string name);
    load_case(name);
    expect_case_outputs();
    program_case();
    send_case_packets(0, packet_first.size());
    wait_outputs(300);
    for (int p = 0; p < 16; p++)
      if (expected_by_partition[p].size() > 0)
        fail($sformatf("partition %0d: %0d result words missing, next %s", p,
                       expected_by_partition[p].size(), out_text(expected_by_partition[p][0])));
  endtask

  task automatic run_workload();
    longint window_start;
    int window_tiles;
    int expected_search;
    logic [31:0] status;
    for (int p = 0; p < 8; p++)
      first_completion[p] = -1;
    run_stream("workload");
    expected_search = 0;
    for (int i = 0; i < out_count; i++)
      if (out_words[i][127:124] == OUT_SEARCH)
        expected_search++;
    ahb_read({20'b0, REG_STATUS}, status);
    if (status[31:16] != 16'(expected_search))
      fail($sformatf("STATUS reports %0d search results, %0d sent", status[31:16], expected_search));
    window_start = -1;
    for (int p = 0; p < 8; p++) begin
      if (first_completion[p] < 0) begin
        fail($sformatf("partition %0d completed no tile", p));
        return;
      end
      if (first_completion[p] > window_start)
        window_start = first_completion[p];
    end
    window_tiles = 0;
    foreach (search_completions[i])
      if (search_completions[i] > window_start)
        window_tiles++;
    if (window_tiles == 0 || last_completion <= window_start) begin
      fail("no tile completed after every partition had finished its first");
      return;
    end
    $display("%0d tiles in cycles %0d to %0d", window_tiles, window_start, last_completion);
    if (!out_stalls)
      $display("FIGURE pixels_per_kcycle %0d",
               (1000 * TILE_PIXELS * longint'(window_tiles)) / (last_completion - window_start));
  endtask

  // packets that the NoC input accepts
  function automatic bit packet_accepted(input logic [255:0] header);
    logic [3:0] command;
    logic [3:0] target;
    int count;
    command = header[31:28];
    target = header[35:32];
    count = int'(header[72:64]);
    case (command)
      COMMAND_SEARCH: return target == 4'd15 && count == 305;
      COMMAND_GROUP: return target == 4'd8 && count >= 1 && count <= 256;
      COMMAND_BUILD: return target == 4'd8 && count == 0;
      COMMAND_PROBE: return target < 4'd8 && count == 0;
      default: return 1'b0;
    endcase
  endfunction

  // A BUILD's code lengths are not ordered against the decisions of the packets after it, so the
  // host waits for them before it sends on.
  task automatic run_mixed();
    int expected_dropped;
    int expected_search;
    int build_ends [$];
    int lengths_seen;
    bit held_first;
    bit held_later;
    logic [31:0] status;
    load_case("mixed");
    expect_case_outputs();
    lengths_seen = 0;
    held_first = 1'b0;
    held_later = 1'b0;
    expected_search = 0;
    for (int i = 0; i < out_count; i++) begin
      if (out_words[i][127:124] == OUT_SEARCH)
        expected_search++;
      if (out_words[i][127:124] == OUT_LENGTHS) begin
        lengths_seen++;
        if (i + 1 == out_count || out_words[i + 1][127:124] != OUT_LENGTHS)
          build_ends.push_back(lengths_seen);
      end
    end
    program_case();
    foreach (packet_first[packet]) begin
      logic [255:0] header;
      header = noc_beats[packet_first[packet]];
      // the output stops at the first one-word tile and, once every search result is out, at the
      // first later-pass tile, so that grouping decisions queue up behind it
      if (header[31:28] == COMMAND_GROUP && packet_accepted(header) && header[22] && header[72:64] == 9'd1
          && !held_first) begin
        output_hold = 400;
        held_first = 1'b1;
      end
      if (header[31:28] == COMMAND_GROUP && packet_accepted(header) && !header[22] && !held_later) begin
        while (search_completions.size() < expected_search)
          @(posedge core_clk);
        output_hold = 1500;
        held_later = 1'b1;
      end
      send_case_packets(packet, packet + 1);
      if (header[31:28] == COMMAND_BUILD && packet_accepted(header) && build_ends.size() > 0) begin
        longint start;
        start = core_cycle;
        while (lengths_received < build_ends[0] && core_cycle - start < 40000)
          @(posedge core_clk);
        if (lengths_received < build_ends[0])
          fail($sformatf("%0d of %0d code-length words after BUILD", lengths_received, build_ends[0]));
        void'(build_ends.pop_front());
      end
    end
    wait_outputs(300);
    for (int p = 0; p < 16; p++)
      if (expected_by_partition[p].size() > 0)
        fail($sformatf("partition %0d: %0d result words missing, next %s", p,
                       expected_by_partition[p].size(), out_text(expected_by_partition[p][0])));

    // status counts
    expected_dropped = 0;
    foreach (packet_first[i])
      if (!packet_accepted(noc_beats[packet_first[i]]))
        expected_dropped++;
    if (expected_dropped == 0)
      fail("case mixed: no packet to drop");
    ahb_read({20'b0, REG_STATUS}, status);
    if (status[15:8] != 8'(expected_dropped))
      fail($sformatf("STATUS reports %0d dropped packets, %0d sent", status[15:8], expected_dropped));
    if (status[31:16] != 16'(expected_search))
      fail($sformatf("STATUS reports %0d search results, %0d sent", status[31:16], expected_search));
    $display("%0d packets dropped, %0d search results", expected_dropped, expected_search);
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    ahb_request_t request;
    logic [31:0] unused;
    logic [11:0] offsets [5];
    logic [31:0] values [4];
    offsets = '{12'h018, 12'h01c, 12'h100, 12'h7fc, 12'hffc};
    values = '{ID_VALUE, 32'h1, 32'h77, 32'h0};

    // reset values
    phase = "reset values";
    ahb_check({20'b0, REG_ID}, '1, ID_VALUE);
    ahb_check({20'b0, REG_CONTROL}, 32'h1, 32'h0);
    ahb_check({20'b0, REG_TILES}, 32'hffff, 32'h0);
    ahb_check({20'b0, REG_COMMIT}, '1, 32'h0);
    ahb_check({20'b0, REG_STATUS}, '1, 32'h0);
    ahb_check({20'b0, REG_PARAMETERS}, 32'h0f0f, {20'b0, 4'(GROUPS), 4'b0, 4'(BANKS)});

    // read and write
    phase = "read write";
    ahb_write({20'b0, REG_CONTROL}, 32'hffff_ffff);
    ahb_check({20'b0, REG_CONTROL}, 32'h1, 32'h1);
    ahb_write({20'b0, REG_CONTROL}, 32'h0);
    ahb_check({20'b0, REG_CONTROL}, 32'h1, 32'h0);
    ahb_write({20'b0, REG_TILES}, 32'hffff_a5c3);
    ahb_check({20'b0, REG_TILES}, 32'hffff, 32'ha5c3);
    ahb_write({20'b0, REG_TILES}, 32'h0000_5a3c);
    ahb_check({20'b0, REG_TILES}, 32'hffff, 32'h5a3c);
    ahb_check(32'hfedc_b008, 32'hffff, 32'h5a3c);
    ahb_check(32'h8000_1000, '1, ID_VALUE);
    ahb_write(32'h4000_2004, 32'h1);
    ahb_check({20'b0, REG_CONTROL}, 32'h1, 32'h1);

    // read-only registers keep their values
    ahb_run(ahb_request(1'b1, {20'b0, REG_ID}, 32'h0, RESPONSE_ANY), unused);
    ahb_run(ahb_request(1'b1, {20'b0, REG_PARAMETERS}, 32'h0, RESPONSE_ANY), unused);
    ahb_run(ahb_request(1'b1, {20'b0, REG_STATUS}, 32'hffff_ffff, RESPONSE_ANY), unused);
    ahb_check({20'b0, REG_ID}, '1, ID_VALUE);
    ahb_check({20'b0, REG_PARAMETERS}, 32'h0f0f, {20'b0, 4'(GROUPS), 4'b0, 4'(BANKS)});
    ahb_check({20'b0, REG_STATUS}, 32'hffff_fffd, 32'h0);

    // commit
    phase = "commit";
    ahb_write({20'b0, REG_COMMIT}, 32'h1);
    ahb_check({20'b0, REG_COMMIT}, '1, 32'h0);
    wait_status(1, 1'b0, 40);

    // unmapped and sub-word accesses
    phase = "errors";
    for (int i = 0; i < 5; i++) begin
      ahb_run(ahb_request(1'b1, {20'b0, offsets[i]}, 32'hffff_ffff, RESPONSE_ERROR), unused);
      ahb_run(ahb_request(1'b0, {20'b0, offsets[i]}, 32'h0, RESPONSE_ERROR), unused);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      request = ahb_request(1'b1, {20'b0, REG_TILES}, 32'h0000_1111, RESPONSE_ERROR);
      request.size = 3'(size);
      ahb_run(request, unused);
      request = ahb_request(1'b1, {20'b0, REG_CONTROL}, 32'h0, RESPONSE_ERROR);
      request.size = 3'(size);
      ahb_run(request, unused);
      request = ahb_request(1'b0, {20'b0, REG_ID}, 32'h0, RESPONSE_ERROR);
      request.size = 3'(size);
      ahb_run(request, unused);
    end
    ahb_check({20'b0, REG_TILES}, 32'hffff, 32'h5a3c);
    ahb_check({20'b0, REG_CONTROL}, 32'h1, 32'h1);

    // back-to-back: errors between mapped accesses, a burst, other slaves and idle cycles
    phase = "pipelined";
    ahb_queue.push_back(ahb_request(1'b1, {20'b0, REG_TILES}, 32'h0000_0077, RESPONSE_OKAY));
    ahb_queue.push_back(ahb_request(1'b1, {20'b0, 12'h020}, 32'h0000_0000, RESPONSE_ERROR));
    request = ahb_request(1'b0, {20'b0, REG_TILES}, '0, RESPONSE_OKAY);
    request.read_mask = 32'hffff;
    request.read_value = 32'h77;
    ahb_queue.push_back(request);
    request = ahb_request(1'b1, {20'b0, REG_TILES}, 32'h0000_0099, RESPONSE_OKAY);
    request.select = 1'b0;
    ahb_queue.push_back(request);
    request = ahb_request(1'b1, {20'b0, REG_TILES}, 32'h0000_0055, RESPONSE_OKAY);
    request.trans = HTRANS_IDLE;
    ahb_queue.push_back(request);
    request = ahb_request(1'b1, {20'b0, REG_TILES}, 32'h0000_0066, RESPONSE_OKAY);
    request.trans = HTRANS_BUSY;
    ahb_queue.push_back(request);
    for (int i = 0; i < 4; i++) begin
      request = ahb_request(1'b0, {20'b0, 12'(4 * i)}, '0, RESPONSE_OKAY);
      request.trans = i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ;
      request.burst = 3'b011;
      request.read_mask = i == 2 ? 32'hffff : (i == 1 ? 32'h1 : '1);
      request.read_value = values[i];
      ahb_queue.push_back(request);
    end
    ahb_queue.push_back(ahb_request(1'b0, {20'b0, 12'h024}, '0, RESPONSE_ERROR));
    request = ahb_request(1'b1, {20'b0, REG_CONTROL}, '0, RESPONSE_ERROR);
    request.size = 3'd1;
    ahb_queue.push_back(request);
    ahb_check({20'b0, REG_CONTROL}, 32'h1, 32'h1);
    ahb_check({20'b0, REG_TILES}, 32'hffff, 32'h77);

    // writes while the core is in reset
    phase = "core in reset";
    fork
      core_reset(400);
      begin
        repeat (20) @(posedge fab_clk);
        ahb_check({20'b0, REG_STATUS}, 32'h1, 32'h1);
        ahb_write({20'b0, REG_CONTROL}, 32'h0, RESPONSE_ERROR);
        ahb_write({20'b0, REG_TILES}, 32'h1234, RESPONSE_ERROR);
        ahb_write({20'b0, REG_COMMIT}, 32'h1, RESPONSE_ERROR);
        ahb_check({20'b0, REG_CONTROL}, 32'h1, 32'h1);
        ahb_check({20'b0, REG_TILES}, 32'hffff, 32'h77);
        ahb_check({20'b0, REG_ID}, '1, ID_VALUE);
      end
    join
    core_reset_window = 1'b0;
    wait_core_ready(200);
    ahb_write({20'b0, REG_TILES}, 32'h0000_0031);
    ahb_check({20'b0, REG_TILES}, 32'hffff, 32'h31);

    // fab reset, then an access in its first cycle
    phase = "fab reset";
    fab_reset_then(FAB_RESET_CYCLES, ahb_request(1'b1, {20'b0, REG_TILES}, 32'h0000_0042, RESPONSE_OKAY));
    ahb_check({20'b0, REG_TILES}, 32'hffff, 32'h42);
    ahb_check({20'b0, REG_CONTROL}, 32'h1, 32'h0);
    ahb_check({20'b0, REG_ID}, '1, ID_VALUE);
    fab_reset(FAB_RESET_CYCLES);
    ahb_check({20'b0, REG_TILES}, 32'hffff, 32'h0);
  endtask

  task automatic run_xbus();
    phase = "latency";
    xb_source_percent = 100;
    xb_sink_percent = 100;
    for (int i = 0; i < 6; i++) begin
      xb_words_left[i % 2] = 1;
      xb_wait_idle(50);
      repeat (random_range(0, 4)) @(posedge xb_clk);
    end
    xb_words_left = '{1, 1};
    xb_wait_idle(50);
    if (xb_latency_checked[0] < 4 || xb_latency_checked[1] < 4)
      fail($sformatf("only %0d and %0d latency checks made", xb_latency_checked[0], xb_latency_checked[1]));

    phase = "full rate";
    @(negedge xb_clk);
    xb_last_delivery = '{-1, -1};
    xb_full_rate = 1'b1;
    xb_words_left = '{64, 64};
    xb_wait_idle(200);
    xb_full_rate = 1'b0;
    if (xb_gaps[0] != 0 || xb_gaps[1] != 0 || xb_input_stalls[0] != 0 || xb_input_stalls[1] != 0)
      fail($sformatf("not one word a cycle: output gaps %0d and %0d, input stalls %0d and %0d",
                     xb_gaps[0], xb_gaps[1], xb_input_stalls[0], xb_input_stalls[1]));

    phase = "stalls";
    for (int round = 0; round < 4; round++) begin
      @(negedge xb_clk);
      xb_source_percent = random_range(30, 100);
      xb_sink_percent = random_range(20, 100);
      xb_words_left = '{300, 300};
      xb_wait_idle(20000);
    end
    xb_sink_percent = 100;
    if (xb_delivered[0] != xb_sent[0] || xb_delivered[1] != xb_sent[1])
      fail($sformatf("words sent %0d/%0d, delivered %0d/%0d", xb_sent[0], xb_sent[1],
                     xb_delivered[0], xb_delivered[1]));
    $display("through-bus: %0d and %0d words, %0d latency checks", xb_delivered[0], xb_delivered[1],
             xb_latency_checked[0] + xb_latency_checked[1]);
  endtask

  // resets in mid-traffic and swept over the configuration handshake
  int handshake_fab_cycles = 0;
  string reset_names [3] = '{"core", "fab", "xb"};

  task automatic send_search_tiles(input int first, input int count);
    int sent;
    sent = 0;
    for (int packet = 0; packet < packet_first.size() && sent < first + count && !abort_input; packet++) begin
      if (noc_beats[packet_first[packet]][31:28] != COMMAND_SEARCH)
        continue;
      if (sent >= first)
        send_packet(packet);
      sent++;
    end
  endtask

  task automatic wait_tiles(input int limit, input string what);
    longint start;
    start = core_cycle;
    while (outstanding_tiles.num() > 0 && core_cycle - start < longint'(limit))
      @(posedge core_clk);
    if (outstanding_tiles.num() > 0)
      fail($sformatf("%s: %0d tiles without a result after %0d cycles", what, outstanding_tiles.num(), limit));
  endtask

  task automatic measure_handshake(input int tiles);
    longint start;
    logic [31:0] status;
    ahb_write({20'b0, REG_TILES}, tiles);
    ahb_write({20'b0, REG_COMMIT}, 32'h1);
    start = fab_cycle;
    for (int i = 0; i < 50; i++) begin
      ahb_read({20'b0, REG_STATUS}, status);
      if (!status[1])
        break;
    end
    handshake_fab_cycles = int'(fab_cycle - start);
    if (status[1])
      fail("commit still pending after 50 reads");
  endtask

  task automatic sweep_point(input int kind, input int offset, input int old_tiles, input int new_tiles);
    string what;
    what = $sformatf("%s reset %0d cycles after COMMIT", reset_names[kind], offset);
    ahb_write({20'b0, REG_TILES}, new_tiles);
    ahb_write({20'b0, REG_COMMIT}, 32'h1);
    case (kind)
      0: begin
        repeat (offset) @(posedge core_clk);
        core_reset(CORE_RESET_CYCLES);
        core_reset_window = 1'b0;
        wait_core_ready(200);
        check_tiles(new_tiles, new_tiles, what);
      end
      1: begin
        repeat (offset) @(posedge fab_clk);
        fab_reset(FAB_RESET_CYCLES);
        check_tiles(old_tiles, new_tiles, what);
        commit_config(32'h1, new_tiles);
        wait_status(1, 1'b0, 40);
        check_tiles(new_tiles, new_tiles, {what, ", after a new commit"});
      end
      default: begin
        repeat (offset) @(posedge xb_clk);
        xb_reset(XB_RESET_CYCLES);
        wait_status(1, 1'b0, 40);
        check_tiles(new_tiles, new_tiles, what);
      end
    endcase
  endtask

  // STATUS read in every fab cycle while a core reset begins and ends
  task automatic status_reset_trial(input int trial, input bit double_commit);
    int first;
    int in_reset;
    int bad;
    int offset_ps;
    logic [31:0] status;

    // one packet that the distributor drops and one search tile
    noc_beats[CHECK_BEAT + 3] = '0;
    noc_beats[CHECK_BEAT + 3][31:28] = COMMAND_BUILD;
    noc_beats[CHECK_BEAT + 3][35:32] = 4'd2;
    send_beats(CHECK_BEAT + 3, CHECK_BEAT + 4);
    send_search_tiles(STATUS_FIRST_TILE + trial, 1);
    wait_tiles(10000, phase);
    for (int i = 0; i < 40; i++) begin
      ahb_read({20'b0, REG_STATUS}, status);
      if (status == 32'h0001_0100)
        break;
    end
    if (status != 32'h0001_0100)
      fail($sformatf("trial %0d: STATUS %08h before the reset, expected 00010100", trial, status));

    // the second COMMIT waits behind the first transfer
    if (double_commit) begin
      for (int i = 0; i < 2; i++) begin
        ahb_queue.push_back(ahb_request(1'b1, {20'b0, REG_TILES}, 32'd5, RESPONSE_OKAY));
        ahb_queue.push_back(ahb_request(1'b1, {20'b0, REG_COMMIT}, 32'd1, RESPONSE_OKAY));
      end
    end
    first = ahb_issued + ahb_queue.size();
    for (int i = 0; i < STATUS_READS; i++)
      ahb_queue.push_back(ahb_request(1'b0, {20'b0, REG_STATUS}, '0, RESPONSE_OKAY));
    while (ahb_issued <= first)
      @(posedge fab_clk);
    repeat (random_range(0, 2)) @(posedge fab_clk);
    offset_ps = random_range(1, FAB_PERIOD_PS - 1);
    #(offset_ps * 1ps);
    core_rst_n = 1'b0;
    core_reset_window = 1'b1;
    #(STATUS_RESET_PS * 1ps);
    core_rst_n = 1'b1;
    while (ahb_done < first + STATUS_READS)
      @(posedge fab_clk);

    in_reset = 0;
    bad = 0;
    for (int id = first; id < first + STATUS_READS; id++) begin
      if (ahb_read_data[id][0]) begin
        in_reset++;
        if (ahb_read_data[id] != 32'h1) begin
          bad++;
          fail($sformatf("trial %0d: STATUS read %0d of the reset returned %08h, expected 00000001",
                         trial, id - first, ahb_read_data[id]));
        end
      end
    end
    if (in_reset == 0)
      fail($sformatf("trial %0d: no STATUS read showed the core in reset", trial));
    if (ahb_read_data[first + STATUS_READS - 1][0])
      fail($sformatf("trial %0d: the core still read as in reset after %0d reads", trial, STATUS_READS));
    $display("core reset %0d ps into a fab cycle, %0s: %0d STATUS reads in reset, %0d with other bits", offset_ps,
             double_commit ? "a COMMIT waiting" : "no COMMIT", in_reset, bad);

    // counts restart from zero
    wait_core_ready(200);
    core_reset_window = 1'b0;
    wait_status(1, 1'b0, 40);
    ahb_check({20'b0, REG_STATUS}, '1, 32'h0);
  endtask

  task automatic run_resets();
    int tiles_a;
    int tiles_b;
    int points;
    logic [31:0] unused;
    load_case("workload");
    by_tile = 1'b1;
    for (int i = 0; i < out_count; i++)
      if (out_words[i][127:124] == OUT_SEARCH)
        expected_by_tile[int'(out_words[i][111:96])] = out_words[i];

    // The random start pulses scan_en, which shifts the scan flops of a netlist, the partitions' reset
    // flops among them, so the design's own checks are off until every reset has been applied.
    phase = "random start";
    $assertoff;
    random_inputs(random_range(10, 300));
    reset_all();
    $asserton;
    check_outputs = 1'b1;
    wait_core_ready(200);

    tiles_a = 20;
    tiles_b = 44;
    commit_config(32'h1, tiles_a);
    wait_status(1, 1'b0, 40);
    @(negedge xb_clk);
    xb_source_percent = 70;
    xb_sink_percent = 70;
    xb_words_left = '{1000000, 1000000};
    check_tiles(tiles_a, tiles_a, "after the first reset");

    // fab and xb resets alone while the partitions search
    phase = "fab and xb reset in mid-traffic";
    fork
      send_search_tiles(0, 8);
      begin
        repeat (random_range(300, 2000)) @(posedge core_clk);
        $display("fab reset at core cycle %0d with %0d tiles in flight", core_cycle, outstanding_tiles.num());
        fab_reset_then(FAB_RESET_CYCLES, ahb_request(1'b1, {20'b0, REG_TILES}, tiles_b, RESPONSE_OKAY));
        ahb_check({20'b0, REG_TILES}, 32'hffff, tiles_b);
        ahb_check({20'b0, REG_CONTROL}, 32'h1, 32'h0);
        repeat (random_range(100, 1500)) @(posedge core_clk);
        $display("xb reset at core cycle %0d with %0d tiles in flight", core_cycle, outstanding_tiles.num());
        xb_reset(XB_RESET_CYCLES);
      end
    join
    wait_tiles(20000, phase);
    check_tiles(tiles_a, tiles_a, "after a fab reset alone");

    // core reset alone in mid-tile, then a beat offered from the first ready cycle
    phase = "core reset in mid-traffic";
    commit_config(32'h1, tiles_a);
    wait_status(1, 1'b0, 40);
    fork
      send_search_tiles(8, 8);
      begin
        repeat (random_range(200, 2500)) @(posedge core_clk);
        @(negedge core_clk);
        abort_input = 1'b1;
        abandoned_tiles = outstanding_tiles;
        outstanding_tiles.delete();
        $display("core reset at core cycle %0d with %0d tiles in flight", core_cycle, abandoned_tiles.num());
        core_reset(CORE_RESET_CYCLES);
        @(negedge core_clk);
        abort_input = 1'b0;
      end
    join
    abort_input = 1'b0;
    core_reset_window = 1'b0;
    send_search_tiles(16, 3);
    wait_tiles(20000, phase);
    check_tiles(tiles_a, tiles_a, "after a core reset alone");

    // each reset swept over the configuration handshake
    measure_handshake(tiles_b);
    $display("configuration handshake about %0d fab cycles", handshake_fab_cycles);
    points = handshake_fab_cycles + 2;
    for (int kind = 0; kind < 3; kind++) begin
      int limit;
      limit = kind == 1 ? points : (points * FAB_PERIOD_PS) / (kind == 0 ? core_period_ps : XB_PERIOD_PS);
      $display("%s reset swept over %0d cycles after COMMIT", reset_names[kind], limit + 1);
      phase = $sformatf("%s reset sweep", reset_names[kind]);
      for (int offset = 0; offset <= limit; offset += (kind == 2 ? 3 : 1)) begin
        sweep_point(kind, offset, tiles_b, tiles_a);
        {tiles_a, tiles_b} = {tiles_b, tiles_a};
      end
    end

    // STATUS while the core enters and leaves reset, with and without a COMMIT waiting
    phase = "status in a core reset";
    commit_config(32'h1, 5);
    wait_status(1, 1'b0, 40);
    for (int trial = 0; trial < STATUS_TRIALS; trial++)
      status_reset_trial(trial, trial[0]);

    phase = "end";
    @(negedge xb_clk);
    xb_words_left = '{0, 0};
    xb_wait_idle(2000);
    $display("through-bus: %0d and %0d words delivered, %0d and %0d dropped by xb resets",
             xb_delivered[0], xb_delivered[1], xb_dropped[0], xb_dropped[1]);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    $display("test %s seed %0d", test_name, seed);

    if (test_name != "resets")
      start_clean();

    case (test_name)
      "workload": begin
        watchdog_cycles = 60000;
        run_workload();
      end
      "backpressure": begin
        watchdog_cycles = 80000;
        out_stalls = 1'b1;
        run_workload();
      end
      "grouping": begin
        watchdog_cycles = 400000;
        run_stream("grouping");
      end
      "gaps": begin
        watchdog_cycles = 400000;
        in_gaps = 1'b1;
        run_stream("grouping");
      end
      "probe": begin
        // poll first: probes of partitions 7 to 1 as the first packets after reset, partition 0
        // sending nothing; the probe case follows without a reset
        watchdog_cycles = 60000;
        run_stream("poll");
        run_stream("probe");
      end
      "poll": begin
        watchdog_cycles = 20000;
        run_stream("poll");
      end
      "clusters": begin
        watchdog_cycles = 400000;
        run_stream("clusters");
      end
      "spread": begin
        watchdog_cycles = 100000;
        run_stream("spread");
      end
      "mixed": begin
        watchdog_cycles = 200000;
        out_stalls = 1'b1;
        run_mixed();
      end
      "ahb": begin
        watchdog_cycles = 40000;
        run_ahb();
      end
      "xbus": begin
        watchdog_cycles = 40000;
        run_xbus();
      end
      "resets": begin
        watchdog_cycles = 200000;
        run_resets();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s done at core cycle %0d", test_name, core_cycle);
    finish_run();
  end

endmodule
