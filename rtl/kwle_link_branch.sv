module kwle_link_branch #(
  parameter int PORTS = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [PORTS-1:0]  link_valid,
  output logic [PORTS-1:0]  link_ready,
  input  logic [31:0]       link_data,
  input  logic [2:0]        link_kind,
  input  logic              link_last,
  output logic [PORTS-1:0]  partition_link_valid,
  input  logic [PORTS-1:0]  partition_link_ready,
  output logic [31:0]       partition_link_data,
  output logic [2:0]        partition_link_kind,
  output logic              partition_link_last,

  input  logic [PORTS-1:0]  partition_result_valid,
  output logic [PORTS-1:0]  partition_result_ready,
  input  logic [31:0]       partition_result_data [PORTS],
  input  logic [1:0]        partition_result_kind [PORTS],
  input  logic [PORTS-1:0]  partition_result_last,
  output logic [PORTS-1:0]  result_valid,
  input  logic [PORTS-1:0]  result_ready,
  output logic [31:0]       result_data [PORTS],
  output logic [1:0]        result_kind [PORTS],
  output logic [PORTS-1:0]  result_last
);

  // handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_link_valid <= '0;
      link_ready <= '0;
      result_valid <= '0;
      partition_result_ready <= '0;
    end else begin
      partition_link_valid <= link_valid;
      link_ready <= partition_link_ready;
      result_valid <= partition_result_valid;
      partition_result_ready <= result_ready;
    end
  end

  // words
  always_ff @(posedge clk) begin
    if (|link_valid) begin
      partition_link_data <= link_data;
      partition_link_kind <= link_kind;
      partition_link_last <= link_last;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (partition_result_valid[port]) begin
        result_data[port] <= partition_result_data[port];
        result_kind[port] <= partition_result_kind[port];
        result_last[port] <= partition_result_last[port];
      end
    end
  end

  // a word reaches the pins four cycles after the partition's ready that
  // allowed it (one cycle here, one in the distributor's view, two on the way
  // out), so a fifth word after ready falls would overrun the partition
  logic [PORTS-1:0] ready_history [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        ready_history[stage] <= '0;
      end
    end else begin
      ready_history[0] <= partition_link_ready;
      for (int stage = 1; stage < 4; stage++) begin
        ready_history[stage] <= ready_history[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((partition_link_valid & ~ready_history[3]) == '0);
    end
  end

endmodule
