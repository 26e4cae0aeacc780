module kwle_collector
  import kwle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [PARTITIONS-1:0] result_valid,
  output logic [PARTITIONS-1:0] result_ready,
  input  logic [31:0]           result_data [PARTITIONS],
  input  logic [1:0]            result_kind [PARTITIONS],
  input  logic [PARTITIONS-1:0] result_last,

  output logic                  cost_valid,
  output logic [31:0]           cost_data,

  input  logic                  decision_valid,
  output logic                  decision_ready,
  input  logic [127:0]          decision_data,

  output logic                  noc_out_valid,
  input  logic                  noc_out_ready,
  output logic [127:0]          noc_out_data,

  output logic [15:0]           results
);

  // up to four words still arrive after result_ready falls, and one more in
  // the cycle before the registered ready sees the fill level
  localparam int DEPTH = 6;
  localparam int HEADROOM = 5;
  localparam int POLL_CYCLES = 4;
  localparam int QUIET_CYCLES = 4;
  localparam int LENGTH_WORDS = 136;

  // arriving word, only the partition being served can send
  logic        arrive;
  logic [31:0] arrive_data;
  logic [1:0]  arrive_kind;
  logic        arrive_last;

  always_comb begin
    arrive = 1'b0;
    arrive_data = 32'd0;
    arrive_kind = 2'd0;
    arrive_last = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      arrive = arrive || result_valid[p];
      arrive_data = arrive_data | (result_valid[p] ? result_data[p] : 32'd0);
      arrive_kind = arrive_kind | (result_valid[p] ? result_kind[p] : 2'd0);
      arrive_last = arrive_last || (result_valid[p] && result_last[p]);
    end
  end

  // partitions are served one at a time, each until its result is whole and
  // its link has been quiet long enough for every word in flight to land.
  // Words of different partitions never interleave, so one buffer and one
  // assembler serve all eight, and completion order is arrival order.
  typedef enum logic {
    PHASE_OPEN,
    PHASE_CLOSING
  } phase_t;

  phase_t     phase;
  logic [2:0] current;
  logic       in_result;
  logic [2:0] timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_OPEN;
      current <= 3'd0;
      in_result <= 1'b0;
      timer <= 3'd0;
    end else begin
      if (arrive) begin
        in_result <= !arrive_last;
      end
      case (phase)
        PHASE_OPEN: begin
          if (arrive) begin
            timer <= 3'd0;
            if (arrive_last) begin
              phase <= PHASE_CLOSING;
            end
          end else if (!in_result) begin
            timer <= timer + 3'd1;
            if (timer == 3'(POLL_CYCLES - 1)) begin
              timer <= 3'd0;
              phase <= PHASE_CLOSING;
            end
          end
        end
        default: begin
          if (arrive) begin
            timer <= 3'd0;
            if (!arrive_last) begin
              phase <= PHASE_OPEN;
            end
          end else begin
            timer <= timer + 3'd1;
            if (timer == 3'(QUIET_CYCLES - 1)) begin
              timer <= 3'd0;
              current <= current + 3'd1;
              phase <= PHASE_OPEN;
            end
          end
        end
      endcase
    end
  end

  // result fifo
  logic [37:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  fill;
  logic [2:0]  fill_next;
  logic        pop;
  logic [37:0] head;
  logic        head_valid;
  logic [2:0]  head_partition;
  logic [1:0]  head_kind;
  logic [31:0] head_data;
  logic        room;

  assign fill_next = fill + 3'(arrive) - 3'(pop);
  assign head = entry[read_pointer];
  assign head_valid = fill != 3'd0;
  assign head_partition = head[37:35];
  assign head_kind = head[34:33];
  assign head_data = head[31:0];
  assign room = fill_next <= 3'(DEPTH - HEADROOM);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 3'd0;
    end else begin
      if (arrive) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      fill <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      entry[write_pointer] <= {current, arrive_kind, arrive_last, arrive_data};
    end
  end

  // ready to the partition being served
  logic [2:0] current_next;
  logic       open_next;

  always_comb begin
    current_next = current;
    open_next = phase == PHASE_OPEN;
    if (phase == PHASE_OPEN) begin
      if (arrive ? arrive_last : (!in_result && timer == 3'(POLL_CYCLES - 1))) begin
        open_next = 1'b0;
      end
    end else if (arrive) begin
      open_next = !arrive_last;
    end else if (timer == 3'(QUIET_CYCLES - 1)) begin
      current_next = current + 3'd1;
      open_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= '0;
    end else begin
      result_ready <= open_next && room ? PARTITIONS'(1) << current_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((result_valid & ~(PARTITIONS'(1) << current)) == '0);
      assert (!arrive || fill != 3'(DEPTH) || pop);
    end
  end

  // cost words go to the grouping controller
  logic take_cost;
  logic take_word;
  logic held;

  assign take_cost = head_valid && head_kind == RESULT_COST;
  assign take_word = head_valid && head_kind != RESULT_COST && !held;
  assign pop = take_cost || take_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= take_cost;
    end
  end

  always_ff @(posedge clk) begin
    if (take_cost) begin
      cost_data <= head_data;
    end
  end

  // word assembly
  logic [3:0]  held_type;
  logic [2:0]  held_partition;
  logic [23:0] tag;
  logic [95:0] payload;
  logic [1:0]  position;
  logic        in_group;
  logic [5:0]  group;
  logic [7:0]  group_left;
  logic [7:0]  length_index;
  logic        head_last;
  logic        granted;

  assign head_last = head[32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_type <= OUT_SEARCH;
      position <= 2'd0;
      in_group <= 1'b0;
      group <= 6'd0;
      group_left <= 8'd0;
      length_index <= 8'd0;
    end else begin
      if (granted) begin
        held <= 1'b0;
      end
      if (take_word) begin
        case (head_kind)
          RESULT_SEARCH: begin
            position <= head_last ? 2'd0 : position + 2'd1;
            if (head_last) begin
              held <= 1'b1;
              held_type <= OUT_SEARCH;
            end
          end
          RESULT_LENGTHS: begin
            if (!in_group) begin
              group <= head_data[5:0];
              length_index <= 8'd0;
              position <= 2'd0;
              group_left <= 8'(LENGTH_WORDS);
              in_group <= !head_data[8];
              if (head_data[8]) begin
                held <= 1'b1;
                held_type <= OUT_LENGTHS;
              end
            end else begin
              group_left <= group_left - 8'd1;
              if (position == 2'd2 || group_left == 8'd1) begin
                position <= 2'd0;
                length_index <= length_index + 8'd1;
                held <= 1'b1;
                held_type <= OUT_LENGTHS;
              end else begin
                position <= position + 2'd1;
              end
              if (group_left == 8'd1) begin
                in_group <= 1'b0;
              end
            end
          end
          default: begin
            held <= 1'b1;
            held_type <= OUT_PROBE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      held_partition <= head_partition;
      case (head_kind)
        RESULT_SEARCH: begin
          case (position)
            2'd0: tag <= head_data[23:0];
            2'd1: payload[95:64] <= head_data;
            2'd2: payload[63:32] <= head_data;
            default: payload[31:0] <= head_data;
          endcase
        end
        RESULT_LENGTHS: begin
          if (!in_group) begin
            tag <= {head_data[8], 1'b0, head_data[5:0], 16'd0};
            payload <= 96'd0;
          end else begin
            tag <= {2'b00, group, 8'd0, length_index};
            case (position)
              2'd0: payload <= {head_data, 64'd0};
              2'd1: payload[63:32] <= head_data;
              default: payload[31:0] <= head_data;
            endcase
          end
        end
        default: begin
          tag <= {10'd0, head_data[29:16]};
          payload <= {80'd0, head_data[15:0]};
        end
      endcase
    end
  end

  // partition words first, then decisions
  logic         space;
  logic         offer;
  logic [127:0] offered_word;

  assign granted = space && held;
  assign decision_ready = space && !held && decision_valid;
  assign offer = granted || decision_ready;
  assign offered_word = held ? {held_type, 1'b0, held_partition, tag, payload} : decision_data;

  // output register with a skid entry, so noc_out_ready reaches no arbiter
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         output_free;

  assign output_free = !noc_out_valid || noc_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_out_valid <= 1'b0;
      skid_valid <= 1'b0;
      space <= 1'b0;
    end else begin
      if (output_free) begin
        noc_out_valid <= skid_valid || offer;
        skid_valid <= 1'b0;
        space <= 1'b1;
      end else begin
        skid_valid <= skid_valid || offer;
        space <= !(skid_valid || offer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        noc_out_data <= skid_data;
      end else if (offer) begin
        noc_out_data <= offered_word;
      end
    end else if (offer) begin
      skid_data <= offered_word;
    end
  end

  // search results sent
  logic search_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_sent <= 1'b0;
      results <= 16'd0;
    end else begin
      search_sent <= noc_out_valid && noc_out_ready && noc_out_data[127:124] == OUT_SEARCH;
      if (search_sent) begin
        results <= results + 16'd1;
      end
    end
  end

endmodule
