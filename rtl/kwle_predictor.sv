module kwle_predictor
  import kwle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        neighbour_valid,
  input  logic [31:0] pixel,
  input  logic [31:0] left,
  input  logic [31:0] top,
  input  logic [31:0] top_left,
  input  logic [31:0] top_right,
  input  logic        first_row,
  input  logic        first_column,
  input  logic        top_edge,
  input  logic        left_edge,

  output logic        residual_valid,
  output logic [1:0]  residual_channel,
  output logic [7:0]  residual [PREDICTORS]
);

  typedef enum logic [1:0] {
    EDGE_NONE,
    EDGE_BLACK,
    EDGE_LEFT,
    EDGE_TOP
  } edge_mode_t;

  logic [9:0]  gradient_left;
  logic [9:0]  gradient_top;
  logic [9:0]  held_gradient_left;
  logic [9:0]  held_gradient_top;
  logic        select_left;
  edge_mode_t  edge_mode;

  logic [1:0]  channel;
  logic        channel_active;

  logic        a_valid;
  logic [1:0]  a_channel;
  logic [7:0]  a_pixel;
  logic [7:0]  a_left;
  logic [7:0]  a_top;
  logic [7:0]  a_top_left;
  logic [7:0]  a_top_right;
  logic [7:0]  a_average_left_top_right;
  logic [7:0]  a_average_left_top_left;
  logic [7:0]  a_average_left_top;
  logic [7:0]  a_average_top_left_top;
  logic [7:0]  a_average_top_top_right;
  logic signed [9:0] a_gradient;

  logic        b_valid;
  logic [1:0]  b_channel;
  logic [7:0]  b_pixel;
  logic [7:0]  b_prediction [PREDICTORS];
  logic [7:0]  prediction [PREDICTORS];

  function automatic logic [7:0] average(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[8:1];
  endfunction

  function automatic logic [8:0] distance(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? 9'(a - b) : 9'(b - a);
  endfunction

  function automatic logic [7:0] clamp(input logic signed [10:0] value);
    if (value < 0) begin
      return 8'd0;
    end else if (value > 255) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  function automatic logic [7:0] channel_of(input logic [31:0] word, input logic [1:0] index);
    return word[8 * index +: 8];
  endfunction

  // select decision and edge rule, once per pixel
  always_comb begin
    gradient_left = '0;
    gradient_top = '0;
    for (int c = 0; c < 4; c++) begin
      gradient_left = gradient_left + 10'(distance(top[8 * c +: 8], top_left[8 * c +: 8]));
      gradient_top = gradient_top + 10'(distance(left[8 * c +: 8], top_left[8 * c +: 8]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_gradient_left <= 10'd0;
      held_gradient_top <= 10'd0;
      edge_mode <= EDGE_NONE;
    end else if (neighbour_valid) begin
      held_gradient_left <= gradient_left;
      held_gradient_top <= gradient_top;
      if (top_edge && left_edge && first_row && first_column) begin
        edge_mode <= EDGE_BLACK;
      end else if (top_edge && first_row) begin
        edge_mode <= EDGE_LEFT;
      end else if (left_edge && first_column) begin
        edge_mode <= EDGE_TOP;
      end else begin
        edge_mode <= EDGE_NONE;
      end
    end
  end

  assign select_left = (held_gradient_left < held_gradient_top);

  // one channel a cycle, blue first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel <= 2'd0;
      channel_active <= 1'b0;
    end else if (neighbour_valid) begin
      channel <= 2'd1;
      channel_active <= 1'b1;
    end else if (channel_active) begin
      channel <= channel + 2'd1;
      channel_active <= (channel != 2'd3);
    end
  end

  // stage a: channel values and first averages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_channel <= 2'd0;
    end else begin
      a_valid <= neighbour_valid || channel_active;
      a_channel <= neighbour_valid ? 2'd0 : channel;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0]  index;
    logic [7:0]  l;
    logic [7:0]  t;
    logic [7:0]  tl;
    logic [7:0]  tr;
    index = neighbour_valid ? 2'd0 : channel;
    l = channel_of(left, index);
    t = channel_of(top, index);
    tl = channel_of(top_left, index);
    tr = channel_of(top_right, index);
    a_pixel <= channel_of(pixel, index);
    a_left <= l;
    a_top <= t;
    a_top_left <= tl;
    a_top_right <= tr;
    a_average_left_top_right <= average(l, tr);
    a_average_left_top_left <= average(l, tl);
    a_average_left_top <= average(l, t);
    a_average_top_left_top <= average(tl, t);
    a_average_top_top_right <= average(t, tr);
    a_gradient <= 10'(signed'({2'b0, l}) + signed'({2'b0, t}) - signed'({2'b0, tl}));
  end

  // stage b: the 14 predictions with the image-edge rules
  always_comb begin
    logic signed [9:0] difference;
    logic signed [9:0] half;
    logic signed [10:0] sum;
    difference = signed'({2'b0, a_average_left_top}) - signed'({2'b0, a_top_left});
    half = (difference + ((difference < 0) ? 10'sd1 : 10'sd0)) >>> 1;
    sum = 11'(signed'({3'b0, a_average_left_top})) + 11'(half);

    prediction[0] = (a_channel == 2'd3) ? 8'hff : 8'h00;
    prediction[1] = a_left;
    prediction[2] = a_top;
    prediction[3] = a_top_right;
    prediction[4] = a_top_left;
    prediction[5] = average(a_average_left_top_right, a_top);
    prediction[6] = a_average_left_top_left;
    prediction[7] = a_average_left_top;
    prediction[8] = a_average_top_left_top;
    prediction[9] = a_average_top_top_right;
    prediction[10] = average(a_average_left_top_left, a_average_top_top_right);
    prediction[11] = select_left ? a_left : a_top;
    prediction[12] = clamp(11'(a_gradient));
    prediction[13] = clamp(sum);

    for (int i = 0; i < PREDICTORS; i++) begin
      case (edge_mode)
        EDGE_BLACK: prediction[i] = (a_channel == 2'd3) ? 8'hff : 8'h00;
        EDGE_LEFT: prediction[i] = a_left;
        EDGE_TOP: prediction[i] = a_top;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_channel <= 2'd0;
    end else begin
      b_valid <= a_valid;
      b_channel <= a_channel;
    end
  end

  always_ff @(posedge clk) begin
    b_pixel <= a_pixel;
    for (int i = 0; i < PREDICTORS; i++) begin
      b_prediction[i] <= prediction[i];
    end
  end

  // stage c: residuals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      residual_channel <= 2'd0;
    end else begin
      residual_valid <= b_valid;
      residual_channel <= b_channel;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PREDICTORS; i++) begin
      residual[i] <= b_pixel - b_prediction[i];
    end
  end

endmodule
