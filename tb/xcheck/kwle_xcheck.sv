`timescale 1ps / 1ps

module kwle_xcheck;

  import kwle_pkg::*;

  // minimum reset lengths, in cycles of each reset's own clock
  // Every run starts from power-up with all resets asserted together, so fab_rst_n takes its power-up length.
  localparam int CORE_RESET_CYCLES = 11;
  localparam int FAB_RESET_CYCLES = 5;
  localparam int XB_RESET_CYCLES = 4;

  // a reset held this much longer than the others
  localparam int CORE_LATE_CYCLES = 300;
  localparam int FAB_LATE_CYCLES = 100;
  localparam int XB_LATE_CYCLES = 300;

  localparam int CHECK_CYCLES = 1000;
  localparam int MAX_REPORTS = 10;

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
  logic [1:0]             ahb_htrans = 2'b00;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [2:0]             ahb_hburst = '0;
  logic [3:0]             ahb_hprot = 4'b0011;
  logic                   ahb_hmastlock = 1'b0;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready = 1'b1;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   xbw_wr_valid = 1'b0;
  logic                   xbw_wr_ready;
  logic [255:0]           xbw_wr_data = '0;
  logic                   xbw_rd_valid;
  logic                   xbw_rd_ready = 1'b1;
  logic [255:0]           xbw_rd_data;
  logic                   xbe_wr_valid;
  logic                   xbe_wr_ready = 1'b1;
  logic [255:0]           xbe_wr_data;
  logic                   xbe_rd_valid = 1'b0;
  logic                   xbe_rd_ready;
  logic [255:0]           xbe_rd_data = '0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // clocks, asynchronous to one another
  always begin
    #471 core_clk = 1'b1;
    #472 core_clk = 1'b0;
  end

  initial begin
    #317;
    forever begin
      #1250 fab_clk = 1'b1;
      #1250 fab_clk = 1'b0;
    end
  end

  initial begin
    #611;
    forever begin
      #500 xb_clk = 1'b1;
      #500 xb_clk = 1'b0;
    end
  end

  kwle dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .xb_clk        (xb_clk),
    .xb_rst_n      (xb_rst_n),
    .noc_in_valid  (noc_in_valid),
    .noc_in_ready  (noc_in_ready),
    .noc_in_data   (noc_in_data),
    .noc_out_valid (noc_out_valid),
    .noc_out_ready (noc_out_ready),
    .noc_out_data  (noc_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .xbw_wr_valid  (xbw_wr_valid),
    .xbw_wr_ready  (xbw_wr_ready),
    .xbw_wr_data   (xbw_wr_data),
    .xbw_rd_valid  (xbw_rd_valid),
    .xbw_rd_ready  (xbw_rd_ready),
    .xbw_rd_data   (xbw_rd_data),
    .xbe_wr_valid  (xbe_wr_valid),
    .xbe_wr_ready  (xbe_wr_ready),
    .xbe_wr_data   (xbe_wr_data),
    .xbe_rd_valid  (xbe_rd_valid),
    .xbe_rd_ready  (xbe_rd_ready),
    .xbe_rd_data   (xbe_rd_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // partition ports, seen through the hierarchy
  logic [PARTITIONS-1:0] link_ready;
  logic [PARTITIONS-1:0] result_valid;

  assign link_ready = {dut.u_partition_7.link_ready, dut.u_partition_6.link_ready, dut.u_partition_5.link_ready,
                       dut.u_partition_4.link_ready, dut.u_partition_3.link_ready, dut.u_partition_2.link_ready,
                       dut.u_partition_1.link_ready, dut.u_partition_0.link_ready};
  assign result_valid = {dut.u_partition_7.result_valid, dut.u_partition_6.result_valid,
                         dut.u_partition_5.result_valid, dut.u_partition_4.result_valid,
                         dut.u_partition_3.result_valid, dut.u_partition_2.result_valid,
                         dut.u_partition_1.result_valid, dut.u_partition_0.result_valid};

  // reset order
  string order;
  int core_cycles = CORE_RESET_CYCLES;
  int fab_cycles = FAB_RESET_CYCLES;
  int xb_cycles = XB_RESET_CYCLES;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "together";
    if (order == "core_late") begin
      core_cycles += CORE_LATE_CYCLES;
    end else if (order == "fab_late") begin
      fab_cycles += FAB_LATE_CYCLES;
    end else if (order == "xb_late") begin
      xb_cycles += XB_LATE_CYCLES;
    end else if (order != "together") begin
      $display("XCHECK FAIL unknown order %s", order);
      $finish;
    end
  end

  // each reset is asserted from power-up and released just after an edge of its own clock
  bit core_released = 1'b0;
  bit fab_released = 1'b0;
  bit xb_released = 1'b0;

  initial begin
    #1;
    repeat (core_cycles) @(posedge core_clk);
    #100 core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #1;
    repeat (fab_cycles) @(posedge fab_clk);
    #100 fab_rst_n = 1'b1;
    fab_released = 1'b1;
  end

  initial begin
    #1;
    repeat (xb_cycles) @(posedge xb_clk);
    #100 xb_rst_n = 1'b1;
    xb_released = 1'b1;
  end

  // checks from each domain's own release
  int unknowns = 0;
  int core_cycle = 0;
  int fab_cycle = 0;
  int xb_cycle = 0;
  int ready_cycle = -1;

  // the first unknown cycle of each output, and the first few overall
  string reported [$];

  task automatic report(input string name, input string domain, input int cycle);
    bit first = 1'b1;
    foreach (reported[index]) begin
      if (reported[index] == name) first = 1'b0;
    end
    unknowns++;
    if (unknowns <= MAX_REPORTS || first) begin
      $display("XCHECK unknown %s in %s cycle %0d after its reset", name, domain, cycle);
    end
    if (first) reported.push_back(name);
  endtask

  always @(negedge core_clk) begin
    if (core_released) begin
      core_cycle++;
      if ($isunknown(noc_in_ready)) report("noc_in_ready", "core", core_cycle);
      if ($isunknown(noc_out_valid)) report("noc_out_valid", "core", core_cycle);
      if (noc_out_valid === 1'b1 && $isunknown(noc_out_data)) report("noc_out_data", "core", core_cycle);
      if ($isunknown(link_ready)) report("a partition's link_ready", "core", core_cycle);
      if ($isunknown(result_valid)) report("a partition's result_valid", "core", core_cycle);
      if ($isunknown(scan_out)) report("scan_out", "core", core_cycle);
      if (noc_in_ready === 1'b1 && ready_cycle < 0) ready_cycle = core_cycle;
    end
  end

  always @(negedge fab_clk) begin
    if (fab_released) begin
      fab_cycle++;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", "fab", fab_cycle);
      if ($isunknown(ahb_hresp)) report("ahb_hresp", "fab", fab_cycle);
      if ($isunknown(ahb_hrdata)) report("ahb_hrdata", "fab", fab_cycle);
    end
  end

  always @(negedge xb_clk) begin
    if (xb_released) begin
      xb_cycle++;
      if ($isunknown(xbw_wr_ready)) report("xbw_wr_ready", "xb", xb_cycle);
      if ($isunknown(xbe_rd_ready)) report("xbe_rd_ready", "xb", xb_cycle);
      if ($isunknown(xbe_wr_valid)) report("xbe_wr_valid", "xb", xb_cycle);
      if ($isunknown(xbw_rd_valid)) report("xbw_rd_valid", "xb", xb_cycle);
      if (xbe_wr_valid === 1'b1 && $isunknown(xbe_wr_data)) report("xbe_wr_data", "xb", xb_cycle);
      if (xbw_rd_valid === 1'b1 && $isunknown(xbw_rd_data)) report("xbw_rd_data", "xb", xb_cycle);
    end
  end

  initial begin
    wait (core_released && fab_released && xb_released);
    $display("XCHECK resets released at %0t", $time);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("XCHECK order %s: %0d core, %0d fab and %0d xb cycles checked", order, core_cycle, fab_cycle, xb_cycle);
    if (ready_cycle < 0) begin
      $display("XCHECK noc_in_ready low throughout");
    end else begin
      $display("XCHECK noc_in_ready first high in core cycle %0d after reset", ready_cycle);
    end
    if (unknowns != 0) begin
      $display("XCHECK FAIL %0d unknown control outputs", unknowns);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
