module kwle_symbol_engine
  import kwle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  operation,
  input  logic [2:0]  group,
  input  logic [8:0]  words_available,
  input  logic        words_final,
  output logic        busy,

  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_reference,

  output logic        request_valid [BANKS],
  output logic [8:0]  request_bin [BANKS],
  output logic [1:0]  request_op,
  output logic [7:0]  request_tag [BANKS]
);

  localparam logic [1:0] RUN_ADD = 2'd0;
  localparam logic [1:0] RUN_REMOVE = 2'd1;
  localparam logic [1:0] RUN_COST = 2'd2;

  logic        running;
  logic [1:0]  run_operation;
  logic [2:0]  run_group;
  logic [8:0]  next_word;
  logic        in_flight;

  logic [31:0] held_word;
  logic        held_reference;
  logic [1:0]  held_index;
  logic [2:0]  held_left;

  logic        emit;
  logic [31:0] emit_word;
  logic        emit_reference;
  logic [1:0]  emit_index;
  logic [2:0]  symbols_left;

  logic [7:0]  symbol_value;
  logic [2:0]  symbol_alphabet;
  logic [10:0] symbol_offset;

  // run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      run_operation <= RUN_ADD;
      run_group <= 3'd0;
      next_word <= 9'd0;
      in_flight <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        run_operation <= operation;
        run_group <= group;
        next_word <= 9'd0;
      end else if (read_grant && read_request) begin
        next_word <= next_word + 9'd1;
      end else if (running && words_final && (next_word == words_available) && !in_flight) begin
        running <= 1'b0;
      end
      in_flight <= read_grant && read_request;
    end
  end

  // symbols still to come from words already read
  assign symbols_left = word_valid ? (word_reference ? 3'd2 : 3'd4) : held_left;

  assign read_request = running && !start && !in_flight && (next_word < words_available) && (symbols_left <= 3'd2);
  assign read_address = next_word[7:0];

  assign busy = running || in_flight || word_valid || (held_left != 3'd0);

  // symbol sequence of a word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_left <= 3'd0;
      held_index <= 2'd0;
      held_reference <= 1'b0;
    end else if (word_valid) begin
      held_left <= word_reference ? 3'd1 : 3'd3;
      held_index <= 2'd1;
      held_reference <= word_reference;
    end else if (held_left != 3'd0) begin
      held_left <= held_left - 3'd1;
      held_index <= held_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      held_word <= word_data;
    end
  end

  assign emit = word_valid || (held_left != 3'd0);
  assign emit_word = word_valid ? word_data : held_word;
  assign emit_reference = word_valid ? word_reference : held_reference;
  assign emit_index = word_valid ? 2'd0 : held_index;

  // literal: green, red, blue, alpha; reference: length and distance prefix
  always_comb begin
    symbol_value = emit_word[15:8];
    symbol_alphabet = 3'd0;
    symbol_offset = 11'(GREEN_OFFSET);
    if (emit_reference) begin
      if (emit_index == 2'd0) begin
        symbol_value = emit_word[7:0];
        symbol_alphabet = 3'd0;
        symbol_offset = 11'(GREEN_OFFSET + 256);
      end else begin
        symbol_value = emit_word[15:8];
        symbol_alphabet = 3'd4;
        symbol_offset = 11'(DISTANCE_OFFSET);
      end
    end else begin
      case (emit_index)
        2'd0: begin
          symbol_value = emit_word[15:8];
          symbol_alphabet = 3'd0;
          symbol_offset = 11'(GREEN_OFFSET);
        end
        2'd1: begin
          symbol_value = emit_word[23:16];
          symbol_alphabet = 3'd1;
          symbol_offset = 11'(RED_OFFSET);
        end
        2'd2: begin
          symbol_value = emit_word[7:0];
          symbol_alphabet = 3'd2;
          symbol_offset = 11'(BLUE_OFFSET);
        end
        default: begin
          symbol_value = emit_word[31:24];
          symbol_alphabet = 3'd3;
          symbol_offset = 11'(ALPHA_OFFSET);
        end
      endcase
    end
  end

  // bank requests: every group of a symbol lies in its own bank
  assign request_op = (run_operation == RUN_ADD) ? OP_INCREMENT :
                      (run_operation == RUN_REMOVE) ? OP_DECREMENT : OP_READ;

  always_comb begin
    logic [12:0] bin_index;
    logic        group_enable;
    for (int j = 0; j < BANKS; j++) begin
      request_valid[j] = 1'b0;
      request_bin[j] = 9'd0;
      request_tag[j] = 8'd0;
    end
    for (int l = 0; l < GROUPS; l++) begin
      bin_index = 13'(l * GROUP_BINS) + 13'(symbol_offset) + 13'(symbol_value);
      group_enable = emit && ((run_operation == RUN_COST) || (run_group == 3'(l)));
      for (int j = 0; j < BANKS; j++) begin
        if (((l * GROUP_BINS) / 512 <= j) && (j <= (l * GROUP_BINS + GROUP_BINS - 1) / 512)) begin
          if (group_enable && (bin_index[12:9] == 4'(j))) begin
            request_valid[j] = 1'b1;
            request_bin[j] = bin_index[8:0];
            request_tag[j] = {run_operation == RUN_COST, run_operation == RUN_REMOVE, 3'(l), symbol_alphabet};
          end
        end
      end
    end
  end

endmodule
