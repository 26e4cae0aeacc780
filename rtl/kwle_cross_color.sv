module kwle_cross_color
  import kwle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sub_pass,
  input  logic        residual_valid,
  input  logic [1:0]  residual_channel,
  input  logic [7:0]  residual,

  output logic        candidate_valid,
  output logic [1:0]  candidate_slot,
  output logic [7:0]  candidate_value [BANKS],
  output logic        candidate_active [BANKS]
);

  localparam int BANK_CANDIDATES = 4;
  localparam int RED_GROUPS = RED_CANDIDATES / BANK_CANDIDATES;
  localparam int CANDIDATE_GROUPS = CANDIDATES / BANK_CANDIDATES;

  logic [7:0]  blue_residual;
  logic [7:0]  green_residual;

  logic        x1_valid;
  logic [7:0]  x1_blue;
  logic [7:0]  x1_green;
  logic [7:0]  x1_red;

  logic        x2_active;
  logic [1:0]  x2_slot;
  logic [7:0]  x2_blue;
  logic [7:0]  x2_green;
  logic [7:0]  x2_red;
  logic [12:0] x2_base [BANKS];

  logic [3:0]  bank_group [BANKS];

  // candidate group m of a bank: candidates 4m..4m+3
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (CANDIDATE_PASSES > 1) begin
        bank_group[b] = sub_pass ? 4'(BANKS + b) : 4'(b);
      end else begin
        bank_group[b] = 4'(b);
      end
    end
  end

  // (t * c) >>> 5, modulo 256
  function automatic logic [7:0] color_delta(input logic [7:0] multiplier, input logic [7:0] color);
    logic signed [15:0] product;
    product = 16'(signed'(multiplier)) * 16'(signed'(color));
    return product[12:5];
  endfunction

  // residuals of one pixel
  always_ff @(posedge clk) begin
    if (residual_valid && (residual_channel == 2'd0)) begin
      blue_residual <= residual;
    end
    if (residual_valid && (residual_channel == 2'd1)) begin
      green_residual <= residual;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= residual_valid && (residual_channel == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (residual_valid && (residual_channel == 2'd2)) begin
      x1_blue <= blue_residual;
      x1_green <= green_residual;
      x1_red <= residual;
    end
  end

  // per-bank products, once per pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x2_active <= 1'b0;
      x2_slot <= 2'd0;
    end else if (x1_valid) begin
      x2_active <= 1'b1;
      x2_slot <= 2'd0;
    end else if (x2_active) begin
      x2_active <= (x2_slot != 2'd3);
      x2_slot <= x2_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_valid) begin
      x2_blue <= x1_blue;
      x2_green <= x1_green;
      x2_red <= x1_red;
      for (int b = 0; b < BANKS; b++) begin
        logic signed [15:0] product;
        if (bank_group[b] < 4'(RED_GROUPS)) begin
          product = 16'(signed'(8'(16 * bank_group[b] - 48))) * 16'(signed'(x1_green));
          x2_base[b] <= product[12:0];
        end else begin
          x2_base[b] <= {5'd0, color_delta(8'(8 * bank_group[b] - 80), x1_green)};
        end
      end
    end
  end

  // one candidate of every bank a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_slot <= 2'd0;
      for (int b = 0; b < BANKS; b++) begin
        candidate_active[b] <= 1'b0;
      end
    end else begin
      candidate_valid <= x2_active;
      candidate_slot <= x2_slot;
      for (int b = 0; b < BANKS; b++) begin
        candidate_active[b] <= x2_active && (bank_group[b] < 4'(CANDIDATE_GROUPS));
      end
    end
  end

  always_ff @(posedge clk) begin
    logic signed [15:0] step;
    logic [12:0] sum;
    logic [7:0] red_to_blue_delta;
    step = 16'(signed'({1'b0, x2_slot, 2'b00})) * 16'(signed'(x2_green));
    red_to_blue_delta = color_delta(8'(8 * x2_slot - 16), x2_red);
    for (int b = 0; b < BANKS; b++) begin
      if (bank_group[b] < 4'(RED_GROUPS)) begin
        sum = x2_base[b] + step[12:0];
        candidate_value[b] <= x2_red - sum[12:5];
      end else begin
        candidate_value[b] <= x2_blue - x2_base[b][7:0] - red_to_blue_delta;
      end
    end
  end

endmodule
