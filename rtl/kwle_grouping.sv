module kwle_grouping
  import kwle_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  tiles,

  input  logic         seed_request,
  input  logic [15:0]  seed_tile,
  output logic         seed_done,
  output logic [5:0]   seed_group,

  input  logic         group_start,
  input  logic [15:0]  group_tile,
  output logic         barrier,

  output logic         move_valid,
  output logic [2:0]   move_partition,
  output logic [31:0]  move_data,
  input  logic         move_taken,

  input  logic         cost_valid,
  input  logic [31:0]  cost_data,

  output logic         decision_valid,
  input  logic         decision_ready,
  output logic [127:0] decision_data
);

  localparam int QUOTIENT_BITS = $clog2(ALL_GROUPS);
  localparam int NUMERATOR_BITS = 16 + $clog2(ALL_GROUPS + 1);

  function automatic logic [2:0] owner(input logic [5:0] group);
    logic [2:0] partition;
    partition = 3'd0;
    for (int p = 1; p < PARTITIONS; p++) begin
      if (group >= 6'(p * GROUPS)) begin
        partition = 3'(p);
      end
    end
    return partition;
  endfunction

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DIVIDE,
    STATE_SEED,
    STATE_COSTS,
    STATE_DECIDE,
    STATE_MOVE
  } state_t;

  state_t state;

  logic [15:0]                tile;
  logic [NUMERATOR_BITS-1:0]  remainder;
  logic [15:0]                divisor;
  logic [QUOTIENT_BITS-1:0]   quotient;
  logic [$clog2(QUOTIENT_BITS+1)-1:0] step;
  logic                       clamp_high;
  logic                       clamp_zero;
  logic [5:0]                 cost_count;
  logic [23:0]                best_cost;
  logic [5:0]                 best_group;
  logic                       decision_free;
  logic [5:0]                 seed_choice;

  assign decision_free = !decision_valid || decision_ready;

  // restoring division, one quotient bit a cycle
  logic [NUMERATOR_BITS-1:0] shifted_divisor;
  logic [NUMERATOR_BITS:0]   difference;

  assign shifted_divisor = NUMERATOR_BITS'(divisor) << step;
  assign difference = {1'b0, remainder} - {1'b0, shifted_divisor};

  // cost minimum, ties to the lower group
  logic [23:0] cost;
  logic [5:0]  cost_group;
  logic        better;

  assign cost = cost_data[23:0];
  assign cost_group = cost_data[29:24];
  assign better = cost < best_cost || (cost == best_cost && cost_group < best_group);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      seed_done <= 1'b0;
      decision_valid <= 1'b0;
      move_valid <= 1'b0;
    end else begin
      seed_done <= 1'b0;
      if (decision_ready) begin
        decision_valid <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          if (group_start) begin
            state <= STATE_COSTS;
          end else if (seed_request && !seed_done) begin
            state <= STATE_DIVIDE;
          end
        end
        STATE_DIVIDE: begin
          if (step == '0) begin
            state <= STATE_SEED;
          end
        end
        STATE_SEED: begin
          if (decision_free) begin
            seed_done <= 1'b1;
            decision_valid <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_COSTS: begin
          if (cost_valid && cost_count == 6'(ALL_GROUPS - 1)) begin
            state <= STATE_DECIDE;
          end
        end
        STATE_DECIDE: begin
          if (decision_free) begin
            decision_valid <= 1'b1;
            move_valid <= 1'b1;
            state <= STATE_MOVE;
          end
        end
        STATE_MOVE: begin
          if (move_taken) begin
            move_valid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (group_start) begin
          tile <= group_tile;
          cost_count <= 6'd0;
          best_cost <= '1;
          best_group <= '1;
        end else begin
          tile <= seed_tile;
          remainder <= NUMERATOR_BITS'(seed_tile) * NUMERATOR_BITS'(ALL_GROUPS);
          divisor <= tiles;
          step <= $bits(step)'(QUOTIENT_BITS - 1);
          quotient <= '0;
          clamp_zero <= tiles == 16'd0;
          clamp_high <= seed_tile >= tiles;
        end
      end
      STATE_DIVIDE: begin
        if (!difference[NUMERATOR_BITS]) begin
          remainder <= difference[NUMERATOR_BITS-1:0];
          quotient[step] <= 1'b1;
        end
        step <= step - 1'b1;
      end
      STATE_SEED: begin
        best_group <= seed_choice;
      end
      STATE_COSTS: begin
        if (cost_valid) begin
          cost_count <= cost_count + 6'd1;
          if (better) begin
            best_cost <= cost;
            best_group <= cost_group;
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign barrier = state == STATE_COSTS || state == STATE_DECIDE || state == STATE_MOVE;
  assign seed_group = best_group;

  // decision word, loaded in the cycle that sets decision_valid
  logic [5:0]  chosen_group;
  logic [23:0] chosen_cost;

  assign chosen_group = state == STATE_SEED ? seed_choice : best_group;
  assign chosen_cost = state == STATE_SEED ? 24'd0 : best_cost;

  always_comb begin
    if (clamp_zero) begin
      seed_choice = 6'd0;
    end else if (clamp_high) begin
      seed_choice = 6'(ALL_GROUPS - 1);
    end else begin
      seed_choice = 6'(quotient);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_SEED || state == STATE_DECIDE) && decision_free) begin
      decision_data <= {OUT_DECISION, 1'b0, owner(chosen_group), 8'd0, tile,
                        26'd0, chosen_group, 8'd0, chosen_cost, 32'd0};
      move_partition <= owner(chosen_group);
      move_data <= {COMMAND_MOVE, 6'd0, chosen_group, tile};
    end
  end

endmodule
