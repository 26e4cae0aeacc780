`timescale 1ps / 1ps

module kwle_top_smoke_tb;
  import kwle_pkg::*;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic xb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic xb_rst_n = 1'b0;

  initial begin
    #137;
    forever #471.5 core_clk = !core_clk;
  end
  initial begin
    #411;
    forever #1250 fab_clk = !fab_clk;
  end
  initial begin
    #59;
    forever #500 xb_clk = !xb_clk;
  end

  logic         noc_in_valid = 1'b0;
  logic         noc_in_ready;
  logic [255:0] noc_in_data = '0;
  logic         noc_out_valid;
  logic         noc_out_ready = 1'b1;
  logic [127:0] noc_out_data;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         xbw_wr_valid = 1'b0;
  logic         xbw_wr_ready;
  logic [255:0] xbw_wr_data = '0;
  logic         xbw_rd_valid;
  logic         xbw_rd_ready = 1'b1;
  logic [255:0] xbw_rd_data;
  logic         xbe_wr_valid;
  logic         xbe_wr_ready = 1'b1;
  logic [255:0] xbe_wr_data;
  logic         xbe_rd_valid = 1'b0;
  logic         xbe_rd_ready;
  logic [255:0] xbe_rd_data = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  kwle dut (
    .core_clk, .core_rst_n, .fab_clk, .fab_rst_n, .xb_clk, .xb_rst_n,
    .noc_in_valid, .noc_in_ready, .noc_in_data,
    .noc_out_valid, .noc_out_ready, .noc_out_data,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize,
    .ahb_hburst(3'b000), .ahb_hprot(4'b0011), .ahb_hmastlock(1'b0),
    .ahb_hwdata, .ahb_hready(ahb_hreadyout), .ahb_hrdata, .ahb_hreadyout, .ahb_hresp,
    .xbw_wr_valid, .xbw_wr_ready, .xbw_wr_data, .xbw_rd_valid, .xbw_rd_ready, .xbw_rd_data,
    .xbe_wr_valid, .xbe_wr_ready, .xbe_wr_data, .xbe_rd_valid, .xbe_rd_ready, .xbe_rd_data,
    .scan_en(1'b0), .scan_in('0), .scan_out
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $time);
    errors++;
  endtask

  // watchdog
  initial begin
    #400us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ahb master
  task automatic ahb(input logic write, input logic [31:0] address, input logic [31:0] data,
                     input logic [2:0] size, output logic [31:0] read_data, output logic error);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge fab_clk);
    while (!ahb_hreadyout) @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge fab_clk);
    while (!ahb_hreadyout) @(posedge fab_clk);
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic        error;
    ahb(1'b1, address, data, 3'b010, unused, error);
    if (error != expect_error) fail($sformatf("write %h response %0d", address, error));
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] data);
    logic error;
    ahb(1'b0, address, 32'd0, 3'b010, data, error);
    if (error) fail($sformatf("read %h error", address));
  endtask

  task automatic check_register(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // ahb protocol monitor
  logic error_cycle = 1'b0;
  always @(posedge fab_clk) begin
    if (fab_rst_n) begin
      if (error_cycle && !(ahb_hresp && ahb_hreadyout)) fail("second ERROR cycle");
      if (ahb_hresp && ahb_hreadyout && !error_cycle) fail("one-cycle ERROR");
      if (!ahb_hreadyout && !ahb_hresp) fail("wait state");
      error_cycle <= ahb_hresp && !ahb_hreadyout;
    end
  end

  // noc input
  task automatic send_beat(input logic [255:0] beat);
    @(negedge core_clk);
    noc_in_valid = 1'b1;
    noc_in_data = beat;
    @(posedge core_clk);
    while (!noc_in_ready) @(posedge core_clk);
    @(negedge core_clk);
    noc_in_valid = 1'b0;
  endtask

  function automatic logic [255:0] header(input logic [31:0] command, input logic [3:0] target, input logic [8:0] count);
    return {160'd0, 23'd0, count, 28'd0, target, command};
  endfunction

  task automatic send_search(input logic [15:0] tile);
    logic [255:0] beat;
    send_beat(header({COMMAND_SEARCH, 12'd0, tile}, 4'd15, 9'd305));
    for (int b = 0; b < 39; b++) begin
      for (int w = 0; w < 8; w++) beat[32*w +: 32] = $urandom;
      send_beat(beat);
    end
  endtask

  logic [255:0] group_beats [$];

  task automatic send_group(input logic [31:0] command, input int words, input logic again);
    logic [255:0] beat;
    logic [255:0] kinds;
    send_beat(header(command, 4'd8, 9'(words)));
    if (!again) begin
      group_beats.delete();
      for (int w = 0; w < 8; w++) kinds[32*w +: 32] = $urandom;
      group_beats.push_back(kinds);
      for (int b = 0; b < (words + 7) / 8; b++) begin
        for (int w = 0; w < 8; w++) begin
          if (kinds[8*b+w]) begin
            beat[32*w +: 32] = {16'd0, 8'($urandom % 40), 8'($urandom % 24)};
          end else begin
            beat[32*w +: 32] = $urandom;
          end
        end
        group_beats.push_back(beat);
      end
    end
    foreach (group_beats[b]) send_beat(group_beats[b]);
  endtask

  // noc output
  logic [127:0] received [$];
  logic         random_stall = 1'b0;

  always @(posedge core_clk) begin
    if (noc_out_valid && noc_out_ready) received.push_back(noc_out_data);
  end

  always @(negedge core_clk) begin
    noc_out_ready = random_stall ? ($urandom % 3 != 0) : 1'b1;
  end

  task automatic expect_word(input logic [3:0] kind, input logic [3:0] partition, input logic [23:0] tag,
                             input int timeout, output logic [127:0] word);
    int waited = 0;
    int found = -1;
    while (found < 0 && waited < timeout) begin
      foreach (received[i]) begin
        if (found < 0 && received[i][127:124] == kind
            && (partition == 4'hF || received[i][123:120] == partition)) found = i;
      end
      if (found < 0) begin
        @(posedge core_clk);
        waited++;
      end
    end
    if (found < 0) begin
      fail($sformatf("no result word of type %0d from partition %0d", kind, partition));
      word = '0;
    end else begin
      word = received[found];
      received.delete(found);
      if (kind == OUT_SEARCH ? word[111:96] != tag[15:0] : word[119:96] != tag) fail($sformatf("result %h, expected tag %h", word, tag));
    end
  endtask

  task automatic wait_input_ready(input int timeout);
    int waited = 0;
    while (!noc_in_ready && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (!noc_in_ready) fail("noc_in_ready stays low");
  endtask

  // through-bus
  logic [255:0] write_sent [$];
  logic [255:0] read_sent [$];
  int           write_checked = 0;
  int           read_checked = 0;
  logic         xb_stall = 1'b0;
  logic         xb_check = 1'b1;

  always @(negedge xb_clk) begin
    xbe_wr_ready = xb_stall ? ($urandom % 4 != 0) : 1'b1;
    xbw_rd_ready = xb_stall ? ($urandom % 4 != 0) : 1'b1;
  end

  always @(posedge xb_clk) begin
    if (xb_rst_n && xb_check) begin
      if (xbe_wr_valid && xbe_wr_ready) begin
        if (write_sent.size() == 0 || write_sent.pop_front() != xbe_wr_data) fail("write path word");
        write_checked++;
      end
      if (xbw_rd_valid && xbw_rd_ready) begin
        if (read_sent.size() == 0 || read_sent.pop_front() != xbw_rd_data) fail("read path word");
        read_checked++;
      end
    end
  end

  task automatic through_bus_burst(input int words);
    int sent = 0;
    int returned = 0;
    while (sent < words || returned < words) begin
      @(negedge xb_clk);
      if (xbw_wr_valid && xbw_wr_ready_seen) begin
        write_sent.push_back(xbw_wr_data);
        sent++;
      end
      if (xbe_rd_valid && xbe_rd_ready_seen) begin
        read_sent.push_back(xbe_rd_data);
        returned++;
      end
      xbw_wr_valid = sent < words && ($urandom % 5 != 0);
      xbw_wr_data = {8{$urandom}};
      xbe_rd_valid = returned < words && ($urandom % 5 != 0);
      xbe_rd_data = {8{$urandom}};
    end
    @(negedge xb_clk);
    xbw_wr_valid = 1'b0;
    xbe_rd_valid = 1'b0;
  endtask

  logic xbw_wr_ready_seen;
  logic xbe_rd_ready_seen;

  always @(posedge xb_clk) begin
    xbw_wr_ready_seen <= xbw_wr_ready;
    xbe_rd_ready_seen <= xbe_rd_ready;
  end

  task automatic through_bus_latency();
    logic [255:0] word;
    int cycles = 0;
    @(negedge xb_clk);
    while (!xbw_wr_ready) @(negedge xb_clk);
    word = {8{$urandom}};
    xbw_wr_valid = 1'b1;
    xbw_wr_data = word;
    write_sent.push_back(word);
    @(posedge xb_clk);
    @(negedge xb_clk);
    xbw_wr_valid = 1'b0;
    while (!xbe_wr_valid) begin
      @(negedge xb_clk);
      cycles++;
    end
    if (cycles + 1 != 3) fail($sformatf("write path latency %0d", cycles + 1));
  endtask

  // ready while in reset
  int core_reset_low = 0;
  always @(posedge core_clk) begin
    core_reset_low <= core_rst_n ? 0 : core_reset_low + 1;
    if (core_reset_low > 4 && noc_in_ready) fail("noc_in_ready high in core reset");
  end

  int xb_reset_low = 0;
  always @(posedge xb_clk) begin
    xb_reset_low <= xb_rst_n ? 0 : xb_reset_low + 1;
    if (xb_reset_low > 3 && (xbw_wr_ready || xbe_rd_ready)) fail("through-bus ready high in reset");
  end

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(input int cycles);
    @(posedge fab_clk);
    #100;
    fab_rst_n = 1'b0;
    repeat (cycles) @(posedge fab_clk);
    #100;
    fab_rst_n = 1'b1;
  endtask

  initial begin
    logic [127:0] word;
    logic [31:0]  data;
    logic         error;
    int           lengths;
    int           expected_group;
    logic         use_stub;

    use_stub = $test$plusargs("stub");
    expected_group = 15;
    repeat (20) @(posedge fab_clk);
    @(posedge fab_clk);
    #100;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    xb_rst_n = 1'b1;

    // registers
    check_register(32'h000, 32'hFFFF_FFFF, 32'h4B574C45);
    check_register(32'h014, 32'h0000_0F0F, {20'd0, 4'(GROUPS), 4'd0, 4'(BANKS)});
    ahb(1'b0, 32'h018, 32'd0, 3'b010, data, error);
    if (!error) fail("unmapped read OKAY");
    ahb(1'b1, 32'h004, 32'd1, 3'b000, data, error);
    if (!error) fail("byte write OKAY");
    write_register(32'h004, 32'd1, 1'b0);
    write_register(32'h008, 32'd16, 1'b0);
    check_register(32'h004, 32'hFFFF_FFFF, 32'd1);
    check_register(32'h008, 32'hFFFF_FFFF, 32'd16);
    write_register(32'h00C, 32'd1, 1'b0);
    repeat (10) @(posedge fab_clk);
    check_register(32'h010, 32'h0000_0003, 32'd0);
    wait_input_ready(2000);
    $display("registers done");

    // search tile, bad packet, probe
    send_search(16'h0042);
    send_beat(header({COMMAND_MOVE, 28'd0}, 4'd3, 9'd0));
    send_beat(header({COMMAND_PROBE, 4'd2, 14'd0, 10'd33}, 4'd3, 9'd0));
    expect_word(OUT_PROBE, 4'd3, 24'({4'd2, 10'd33}), 4000, word);
    expect_word(OUT_SEARCH, 4'd0, 24'h000042, 6000, word);
    repeat (40) @(posedge fab_clk);
    check_register(32'h010, 32'hFFFF_FF03, {16'd1, 8'd1, 8'd0});
    $display("search done");

    // grouping: first pass then a later pass of the same tile
    send_group({COMMAND_GROUP, 4'd0, 2'b11, 6'd0, 16'd5}, 20, 1'b0);
    expect_word(OUT_DECISION, 4'(15 / GROUPS), 24'd5, 4000, word);
    if (word[69:64] != 6'd15 || word[63:32] != 32'd0) fail("first-pass decision");
    if (use_stub) begin
      expected_group = 0;
      for (int g = 1; g < ALL_GROUPS; g++) begin
        if ((g * 7 + 5) % 13 < (expected_group * 7 + 5) % 13) expected_group = g;
      end
    end
    send_group({COMMAND_GROUP, 4'd0, 2'b00, 6'd15, 16'd5}, 20, 1'b1);
    expect_word(OUT_DECISION, use_stub ? 4'(expected_group / GROUPS) : 4'hF, 24'd5, 8000, word);
    if (use_stub && word[69:64] != 6'(expected_group)) fail("later-pass decision");
    if (32'(word[123:120]) != 32'(word[69:64]) / GROUPS) fail("decision owner");
    $display("grouping done, group %0d cost %0d", word[69:64], word[63:32]);

    // code lengths under output stalls
    random_stall = 1'b1;
    send_beat(header({COMMAND_BUILD, 28'd0}, 4'd8, 9'd0));
    lengths = 0;
    repeat (60000) begin
      @(posedge core_clk);
      while (received.size() > 0) begin
        word = received.pop_front();
        if (word[127:124] != OUT_LENGTHS) fail("code length type");
        lengths++;
      end
    end
    random_stall = 1'b0;
    $display("code length words %0d", lengths);
    if (lengths == 0) fail("no code lengths");

    // through-bus
    through_bus_latency();
    xb_stall = 1'b1;
    through_bus_burst(64);
    xb_stall = 1'b0;
    repeat (10) @(posedge xb_clk);
    if (write_sent.size() != 0 || read_sent.size() != 0) fail("through-bus words left");
    $display("through-bus done, %0d and %0d words", write_checked, read_checked);

    // core reset alone
    fork
      pulse_core_reset(16);
      begin
        repeat (4) @(posedge fab_clk);
        write_register(32'h004, 32'd1, 1'b1);
        check_register(32'h010, 32'h1, 32'h1);
      end
    join
    wait_input_ready(2000);
    send_search(16'h0101);
    expect_word(OUT_SEARCH, 4'd0, 24'h000101, 6000, word);
    $display("core reset done");

    // fab reset alone: the core keeps enable
    pulse_fab_reset(4);
    check_register(32'h000, 32'hFFFF_FFFF, 32'h4B574C45);
    check_register(32'h004, 32'hFFFF_FFFF, 32'd0);
    send_search(16'h0102);
    expect_word(OUT_SEARCH, 4'd1, 24'h000102, 6000, word);
    $display("fab reset done");

    // either reset in each cycle of a commit transfer
    for (int offset = 0; offset < 12; offset++) begin
      write_register(32'h004, 32'd1, 1'b0);
      write_register(32'h00C, 32'd1, 1'b0);
      repeat (offset / 2) @(posedge fab_clk);
      if (offset % 2 == 0) begin
        pulse_fab_reset(4);
      end else begin
        repeat (offset) @(posedge core_clk);
        pulse_core_reset(16);
      end
      repeat (20) @(posedge fab_clk);
      wait_input_ready(100);
      check_register(32'h010, 32'h3, 32'h0);
    end
    $display("reset sweep done");

    // xb reset alone in mid-traffic
    xb_check = 1'b0;
    fork
      begin
        xb_stall = 1'b1;
        through_bus_burst(30);
      end
      begin
        repeat (12) @(posedge xb_clk);
        xb_rst_n = 1'b0;
        repeat (6) @(posedge xb_clk);
        xb_rst_n = 1'b1;
      end
    join
    xb_stall = 1'b0;
    repeat (10) @(posedge xb_clk);
    write_sent.delete();
    read_sent.delete();
    xb_check = 1'b1;
    through_bus_latency();
    through_bus_burst(16);
    repeat (10) @(posedge xb_clk);
    if (write_sent.size() != 0 || read_sent.size() != 0) fail("through-bus words left after reset");
    $display("xb reset done");

    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
