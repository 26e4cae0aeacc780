module kwle_control_crossing (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        enable,
  input  logic [15:0] tiles,
  input  logic        commit,
  output logic        core_in_reset,
  output logic        commit_pending,
  output logic [7:0]  dropped,
  output logic [15:0] results,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  core_dropped,
  input  logic [15:0] core_results,
  output logic        core_enable,
  output logic [15:0] core_tiles,
  output logic        core_configured
);

  // each reset seen in the other domain, never cleared by the local reset, so
  // an access in the first cycle after fab_rst_n rises sees the true core state
  logic core_running;
  logic fab_running;
  logic fab_running_core;
  logic fab_side_rst_n;
  logic core_side_rst_n;

  kwle_synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_running_sync (
    .clk  (fab_clk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_running)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_running <= 1'b0;
    end else begin
      fab_running <= 1'b1;
    end
  end

  kwle_synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_fab_running_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (fab_running),
    .q    (fab_running_core)
  );

  assign core_in_reset = !core_running;
  assign fab_side_rst_n = fab_rst_n && core_running;
  assign core_side_rst_n = core_rst_n && fab_running_core;

  // fab side of the configuration handshake
  logic        request;
  logic        acknowledge;
  logic        core_needs;
  logic        pending;
  logic        commit_queued;
  logic        resend;
  logic        reload_served;
  logic        start;
  logic        load;
  logic        hold_enable;
  logic [15:0] hold_tiles;
  logic        request_core;
  logic        last_seen;
  logic        capture;
  logic        need_configuration;
  logic        status_request;
  logic        status_acknowledge;
  logic [23:0] status_hold;
  logic        status_request_fab;
  logic        status_seen;

  kwle_synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk  (fab_clk),
    .rst_n(fab_side_rst_n),
    .d    (last_seen),
    .q    (acknowledge)
  );

  kwle_synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_needs_sync (
    .clk  (fab_clk),
    .rst_n(fab_side_rst_n),
    .d    (need_configuration),
    .q    (core_needs)
  );

  // The start of a transfer and the holding copy see fab_rst_n only through fab_running. An assertion
  // between two edges then reaches all of the holding copy's flops in one sample, and it never loads in
  // part.
  assign pending = request != acknowledge;
  assign load = commit_queued || commit;
  assign start = fab_running && core_running && !pending && (load || resend || (core_needs && !reload_served));

  always_ff @(posedge fab_clk) begin
    if (!fab_side_rst_n) begin
      request <= 1'b0;
      reload_served <= 1'b0;
    end else begin
      if (start) begin
        request <= !request;
      end
      if (start) begin
        reload_served <= core_needs;
      end else if (!core_needs) begin
        reload_served <= 1'b0;
      end
    end
  end

  // a commit that meets a busy handshake waits for it, and the holding copy
  // is sent once more after a fab reset because that reset may cut a transfer
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      commit_queued <= 1'b0;
      resend <= 1'b1;
    end else begin
      commit_queued <= load && !start;
      if (start) begin
        resend <= 1'b0;
      end
    end
  end

  // the holding copy keeps the committed values through a fab reset alone, so
  // a false toggle from that reset, or the resend after it, only delivers what
  // was committed. It clears only while both domains are in reset together.
  always_ff @(posedge fab_clk) begin
    if (!fab_running && core_in_reset) begin
      hold_enable <= 1'b0;
      hold_tiles <= 16'd0;
    end else if (start && load) begin
      hold_enable <= enable;
      hold_tiles <= tiles;
    end
  end

  assign commit_pending = pending || commit_queued;

  // core side of the configuration handshake

  kwle_synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_request_sync (
    .clk  (core_clk),
    .rst_n(core_side_rst_n),
    .d    (request),
    .q    (request_core)
  );

  assign capture = request_core != last_seen;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      last_seen <= 1'b0;
    end else begin
      last_seen <= request_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      need_configuration <= 1'b1;
      core_enable <= 1'b0;
      core_tiles <= 16'd0;
    end else if (core_side_rst_n && capture) begin
      need_configuration <= 1'b0;
      core_enable <= hold_enable;
      core_tiles <= hold_tiles;
    end
  end

  assign core_configured = !need_configuration;

  // status snapshot, core to fab
  kwle_synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_status_acknowledge_sync (
    .clk  (core_clk),
    .rst_n(core_side_rst_n),
    .d    (status_seen),
    .q    (status_acknowledge)
  );

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      status_request <= 1'b0;
    end else if (status_request == status_acknowledge) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_hold <= 24'd0;
    end else if (core_side_rst_n && status_request == status_acknowledge) begin
      status_hold <= {core_dropped, core_results};
    end
  end

  kwle_synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_status_request_sync (
    .clk  (fab_clk),
    .rst_n(fab_side_rst_n),
    .d    (status_request),
    .q    (status_request_fab)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_side_rst_n) begin
      status_seen <= 1'b0;
      dropped <= 8'd0;
      results <= 16'd0;
    end else if (status_request_fab != status_seen) begin
      status_seen <= status_request_fab;
      dropped <= status_hold[23:16];
      results <= status_hold[15:0];
    end
  end

endmodule
