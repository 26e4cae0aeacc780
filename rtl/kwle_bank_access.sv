module kwle_bank_access
  import kwle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        search_first_pass,
  input  logic        search_second_pass,
  input  logic        building,
  input  logic        sub_pass,

  input  logic        residual_valid,
  input  logic [1:0]  residual_channel,
  input  logic [7:0]  residual [PREDICTORS],

  input  logic        candidate_valid,
  input  logic [1:0]  candidate_slot,
  input  logic [7:0]  candidate_value [BANKS],
  input  logic        candidate_active [BANKS],

  input  logic        symbol_valid [BANKS],
  input  logic [8:0]  symbol_bin [BANKS],
  input  logic [1:0]  symbol_op,
  input  logic [7:0]  symbol_tag [BANKS],

  input  logic        access_valid,
  input  logic [13:0] access_bin,
  input  logic [1:0]  access_op,
  input  logic [15:0] access_value,
  input  logic [7:0]  access_tag,
  output logic        access_ready,
  output logic        response_valid,
  output logic [15:0] response_count,
  output logic [7:0]  response_tag,

  input  logic        probe_request,
  input  logic [3:0]  probe_request_bank,
  input  logic [9:0]  probe_request_bin,

  output logic        update_valid [BANKS],
  output logic [9:0]  update_bin [BANKS],
  output logic [1:0]  update_op [BANKS],
  output logic [15:0] update_value,
  output logic [7:0]  update_tag [BANKS],
  output logic        probe_valid [BANKS],
  output logic [9:0]  probe_bin,

  input  logic        result_valid [BANKS],
  input  logic [15:0] result_count [BANKS],
  input  logic [7:0]  result_tag [BANKS]
);

  // bank results arrive one cycle after S4
  localparam int RESULT_LATENCY = 4;

  logic [RESULT_LATENCY-1:0] read_pending;
  logic        access_read;

  // predictor of a bank in this sub-pass
  function automatic int predictor_of(input int bank, input logic pass);
    if ((PREDICTOR_PASSES > 1) && pass) begin
      return BANKS + bank;
    end
    return bank;
  endfunction

  assign access_ready = building;

  // S1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        update_valid[b] <= 1'b0;
        update_bin[b] <= 10'd0;
        update_op[b] <= OP_INCREMENT;
        update_tag[b] <= 8'd0;
      end
      update_value <= 16'd0;
    end else begin
      update_value <= access_value;
      for (int b = 0; b < BANKS; b++) begin
        if (search_first_pass) begin
          update_valid[b] <= residual_valid && (predictor_of(b, sub_pass) < PREDICTORS);
          update_bin[b] <= {residual_channel, residual[(predictor_of(b, sub_pass) < PREDICTORS) ? predictor_of(b, sub_pass) : 0]};
          update_op[b] <= OP_INCREMENT;
          update_tag[b] <= 8'd0;
        end else if (search_second_pass) begin
          update_valid[b] <= candidate_valid && candidate_active[b];
          update_bin[b] <= {candidate_slot, candidate_value[b]};
          update_op[b] <= OP_INCREMENT;
          update_tag[b] <= 8'd0;
        end else if (building) begin
          update_valid[b] <= access_valid && (access_bin[13:9] == 5'(b));
          update_bin[b] <= {1'b0, access_bin[8:0]};
          update_op[b] <= access_op;
          update_tag[b] <= access_tag;
        end else begin
          update_valid[b] <= symbol_valid[b];
          update_bin[b] <= {1'b0, symbol_bin[b]};
          update_op[b] <= symbol_op;
          update_tag[b] <= symbol_tag[b];
        end
      end
    end
  end

  // code builder responses, reads only
  assign access_read = building && access_valid && (access_op == OP_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[RESULT_LATENCY-2:0], access_read};
    end
  end

  always_comb begin
    response_count = 16'd0;
    response_tag = 8'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (result_valid[b]) begin
        response_count = response_count | result_count[b];
        response_tag = response_tag | result_tag[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    response_valid <= rst_n && read_pending[RESULT_LATENCY-1];
  end

  // probes
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      probe_valid[b] = probe_request && (probe_request_bank == 4'(b));
    end
  end

  assign probe_bin = probe_request_bin;

endmodule
