module kwle_cost
  import kwle_pkg::*;
  import kwle_log2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_restart,
  input  logic        scan_start,
  input  logic        scan_second_pass,
  input  logic        sub_pass,
  output logic        scan_busy,
  input  logic [3:0][20:0] cost_sum [BANKS],
  output logic [3:0]  best_predictor,
  output logic [31:0] predictor_cost,
  output logic [23:0] cross_color_word,
  output logic [31:0] cross_color_cost,

  input  logic        counting,
  input  logic        totals_clear,
  input  logic        result_valid [BANKS],
  input  logic [15:0] result_count [BANKS],
  input  logic        result_changed [BANKS],
  input  logic [7:0]  result_tag [BANKS],
  input  logic        log_start,
  input  logic        group_cost_clear,
  output logic        grouping_busy,
  output logic [23:0] group_cost [GROUPS],

  input  logic [2:0]  total_group,
  input  logic [2:0]  total_alphabet,
  output logic [24:0] total_value
);

  localparam int TOTALS = GROUPS * ALPHABETS;
  localparam int PREDICTOR_BASE = 4 * CHANNEL_COST;

  // search scan, one bank a cycle
  logic        scan_active;
  logic [3:0]  scan_bank;
  logic        s1_valid;
  logic [3:0]  s1_bank;
  logic [20:0] s1_sum [4];
  logic        s2_valid;
  logic [3:0]  s2_group;
  logic [22:0] s2_total;
  logic [1:0]  s2_slot;
  logic [20:0] s2_best;

  logic        have_predictor;
  logic [22:0] best_predictor_sum;
  logic        have_red;
  logic [4:0]  best_red;
  logic [20:0] best_red_sum;
  logic        have_pair;
  logic [4:0]  best_pair;
  logic [20:0] best_pair_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_bank <= 4'd0;
    end else if (scan_start) begin
      scan_active <= 1'b1;
      scan_bank <= 4'd0;
    end else if (scan_active) begin
      scan_active <= (scan_bank != 4'(BANKS - 1));
      scan_bank <= scan_bank + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_bank <= 4'd0;
    end else begin
      s1_valid <= scan_active;
      s1_bank <= scan_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      s1_sum[k] <= cost_sum[scan_bank][k];
    end
  end

  // group index of a bank: predictor in pass 1, candidates 4m..4m+3 in pass 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_group <= 4'd0;
      s2_total <= 23'd0;
      s2_slot <= 2'd0;
      s2_best <= 21'd0;
    end else begin
      s2_valid <= s1_valid;
      if ((PREDICTOR_PASSES > 1 || CANDIDATE_PASSES > 1) && sub_pass) begin
        s2_group <= s1_bank + 4'(BANKS);
      end else begin
        s2_group <= s1_bank;
      end
      s2_total <= 23'(s1_sum[0]) + 23'(s1_sum[1]) + 23'(s1_sum[2]) + 23'(s1_sum[3]);
      if ((s1_sum[1] > s1_sum[0]) && (s1_sum[1] >= s1_sum[2]) && (s1_sum[1] >= s1_sum[3])) begin
        s2_slot <= 2'd1;
        s2_best <= s1_sum[1];
      end else if ((s1_sum[2] > s1_sum[0]) && (s1_sum[2] > s1_sum[1]) && (s1_sum[2] >= s1_sum[3])) begin
        s2_slot <= 2'd2;
        s2_best <= s1_sum[2];
      end else if ((s1_sum[3] > s1_sum[0]) && (s1_sum[3] > s1_sum[1]) && (s1_sum[3] > s1_sum[2])) begin
        s2_slot <= 2'd3;
        s2_best <= s1_sum[3];
      end else begin
        s2_slot <= 2'd0;
        s2_best <= s1_sum[0];
      end
    end
  end

  // lowest cost is the largest entropy sum; ties keep the lower index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_predictor <= 1'b0;
      best_predictor <= 4'd0;
      best_predictor_sum <= 23'd0;
      have_red <= 1'b0;
      best_red <= 5'd0;
      best_red_sum <= 21'd0;
      have_pair <= 1'b0;
      best_pair <= 5'd0;
      best_pair_sum <= 21'd0;
    end else if (scan_restart) begin
      have_predictor <= 1'b0;
      have_red <= 1'b0;
      have_pair <= 1'b0;
    end else if (s2_valid) begin
      if (!scan_second_pass) begin
        if ((s2_group < 4'(PREDICTORS)) && (!have_predictor || (s2_total > best_predictor_sum))) begin
          have_predictor <= 1'b1;
          best_predictor <= s2_group;
          best_predictor_sum <= s2_total;
        end
      end else if (s2_group < 4'(RED_CANDIDATES / 4)) begin
        if (!have_red || (s2_best > best_red_sum)) begin
          have_red <= 1'b1;
          best_red <= {s2_group[2:0], s2_slot};
          best_red_sum <= s2_best;
        end
      end else if (s2_group < 4'(CANDIDATES / 4)) begin
        if (!have_pair || (s2_best > best_pair_sum)) begin
          have_pair <= 1'b1;
          best_pair <= 5'({s2_group, s2_slot} - 6'(RED_CANDIDATES));
          best_pair_sum <= s2_best;
        end
      end
    end
  end

  assign scan_busy = scan_active || s1_valid || s2_valid;

  // result words from flops, settled long before the result is sent
  always_ff @(posedge clk) begin
    predictor_cost <= 32'(PREDICTOR_BASE) - 32'(best_predictor_sum);
    cross_color_word[7:0] <= 8'(4 * best_red - 48);
    cross_color_word[15:8] <= 8'(8 * best_pair[4:2] - 32);
    cross_color_word[23:16] <= 8'(8 * best_pair[1:0] - 16);
    cross_color_cost <= 32'(2 * CHANNEL_COST) - 32'(best_red_sum) - 32'(best_pair_sum);
  end

  // alphabet totals
  logic [24:0] totals [TOTALS];
  logic        update_valid;
  logic        update_decrement;
  logic [TOTALS-1:0] update_select;
  logic [24:0] update_total;
  logic        log_active;
  logic [2:0]  log_group;
  logic [2:0]  log_alphabet;
  logic [10:0] log_totals [TOTALS];
  logic        log_write;
  logic [TOTALS-1:0] log_select;
  logic [24:0] log_input;
  logic [2:0]  read_group;
  logic [2:0]  read_alphabet;
  logic [24:0] selected_total;

  // the total to step is kept one-hot, so that its read is a single and-or
  always_ff @(posedge clk) begin
    logic [7:0] tag;
    logic       hit;
    tag = 8'd0;
    hit = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (result_valid[b] && result_changed[b] && !result_tag[b][7]) begin
        hit = 1'b1;
        tag = tag | result_tag[b];
      end
    end
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_decrement <= 1'b0;
      update_select <= '0;
    end else begin
      update_valid <= counting && hit;
      update_decrement <= tag[6];
      for (int i = 0; i < TOTALS; i++) begin
        update_select[i] <= (tag[5:3] == 3'(i / ALPHABETS)) && (tag[2:0] == 3'(i % ALPHABETS));
      end
    end
  end

  always_comb begin
    update_total = 25'd0;
    for (int i = 0; i < TOTALS; i++) begin
      update_total = update_total | ({25{update_select[i]}} & totals[i]);
    end
  end

  always_ff @(posedge clk) begin
    logic [24:0] stepped;
    stepped = update_decrement ? update_total - 25'd1 : update_total + 25'd1;
    for (int i = 0; i < TOTALS; i++) begin
      if (!rst_n || totals_clear) begin
        totals[i] <= 25'd0;
      end else if (update_valid && update_select[i]) begin
        totals[i] <= stepped;
      end
    end
  end

  // read port of the log table and the code builder, group first
  assign read_group = log_active ? log_group : total_group;
  assign read_alphabet = log_active ? log_alphabet : total_alphabet;

  always_comb begin
    logic [24:0] group_totals [ALPHABETS];
    for (int a = 0; a < ALPHABETS; a++) begin
      group_totals[a] = totals[a];
      for (int l = 1; l < GROUPS; l++) begin
        if (read_group == 3'(l)) begin
          group_totals[a] = totals[l * ALPHABETS + a];
        end
      end
    end
    selected_total = group_totals[0];
    for (int a = 1; a < ALPHABETS; a++) begin
      if (read_alphabet == 3'(a)) begin
        selected_total = group_totals[a];
      end
    end
  end

  assign total_value = selected_total;

  // log2 of every total, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_active <= 1'b0;
      log_group <= 3'd0;
      log_alphabet <= 3'd0;
    end else if (log_start) begin
      log_active <= 1'b1;
      log_group <= 3'd0;
      log_alphabet <= 3'd0;
    end else if (log_active) begin
      if (log_alphabet == 3'(ALPHABETS - 1)) begin
        log_alphabet <= 3'd0;
        log_group <= log_group + 3'd1;
        log_active <= (log_group != 3'(GROUPS - 1));
      end else begin
        log_alphabet <= log_alphabet + 3'd1;
      end
    end
  end

  // the total is registered before its log2 to keep the read mux and the
  // leading-one search in separate cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_write <= 1'b0;
      log_select <= '0;
    end else begin
      log_write <= log_active;
      for (int i = 0; i < TOTALS; i++) begin
        log_select[i] <= (log_group == 3'(i / ALPHABETS)) && (log_alphabet == 3'(i % ALPHABETS));
      end
    end
  end

  always_ff @(posedge clk) begin
    log_input <= selected_total;
  end

  always_ff @(posedge clk) begin
    logic [10:0] value;
    value = log2_fixed(log_input);
    for (int i = 0; i < TOTALS; i++) begin
      if (log_write && log_select[i]) begin
        log_totals[i] <= value;
      end
    end
  end

  // group cost accumulation
  logic        r1_valid [GROUPS];
  logic [15:0] r1_count [GROUPS];
  logic [2:0]  r1_alphabet [GROUPS];
  logic        r2_valid [GROUPS];
  logic        r2_empty [GROUPS];
  logic [10:0] r2_count_log [GROUPS];
  logic [10:0] r2_total_log [GROUPS];
  logic [23:0] accumulator [GROUPS];
  logic        pipeline_busy;

  always_ff @(posedge clk) begin
    for (int l = 0; l < GROUPS; l++) begin
      logic        hit;
      logic [15:0] count;
      logic [2:0]  alphabet;
      hit = 1'b0;
      count = 16'd0;
      alphabet = 3'd0;
      for (int b = 0; b < BANKS; b++) begin
        if (((l * GROUP_BINS) / 512 <= b) && (b <= (l * GROUP_BINS + GROUP_BINS - 1) / 512)) begin
          if (result_valid[b] && result_tag[b][7] && (result_tag[b][5:3] == 3'(l))) begin
            hit = 1'b1;
            count = count | result_count[b];
            alphabet = alphabet | result_tag[b][2:0];
          end
        end
      end
      if (!rst_n) begin
        r1_valid[l] <= 1'b0;
      end else begin
        r1_valid[l] <= counting && hit;
      end
      r1_count[l] <= count;
      r1_alphabet[l] <= alphabet;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < GROUPS; l++) begin
      if (!rst_n) begin
        r2_valid[l] <= 1'b0;
      end else begin
        r2_valid[l] <= r1_valid[l];
      end
      r2_empty[l] <= (r1_count[l] == 16'd0);
      r2_count_log[l] <= log2_fixed({9'd0, r1_count[l]});
      r2_total_log[l] <= log_totals[l * ALPHABETS];
      for (int a = 1; a < ALPHABETS; a++) begin
        if (r1_alphabet[l] == 3'(a)) begin
          r2_total_log[l] <= log_totals[l * ALPHABETS + a];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < GROUPS; l++) begin
      if (!rst_n || group_cost_clear) begin
        accumulator[l] <= 24'd0;
      end else if (r2_valid[l]) begin
        accumulator[l] <= accumulator[l] + (r2_empty[l] ? 24'(EMPTY_BIN_COST) : 24'(r2_total_log[l] - r2_count_log[l]));
      end
    end
  end

  assign group_cost = accumulator;

  always_comb begin
    pipeline_busy = update_valid || log_active || log_write;
    for (int l = 0; l < GROUPS; l++) begin
      pipeline_busy = pipeline_busy || r1_valid[l] || r2_valid[l];
    end
  end

  assign grouping_busy = pipeline_busy;

endmodule
