module kwle_tile_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic        write_border,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        write_reference,

  input  logic        read_request,
  input  logic [7:0]  read_address,
  input  logic        read_pixel,
  output logic        read_grant,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_reference,

  output logic        neighbour_valid,
  output logic [31:0] pixel,
  output logic [31:0] left,
  output logic [31:0] top,
  output logic [31:0] top_left,
  output logic [31:0] top_right,
  output logic        first_row,
  output logic        first_column
);

  // border chain: left column 0..15, top row 16..33, right column 34..48
  localparam int BORDER_WORDS = 49;
  localparam int TOP_FIRST = 16;
  localparam int RIGHT_FIRST = 34;
  localparam int HISTORY = 17;

  logic        macro_write;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;

  logic        access_read;
  logic        access_pixel;
  logic        return_valid;
  logic        return_pixel;
  logic        return_reference;
  logic [7:0]  return_address;

  logic [255:0] kind_flags;
  logic        kind_write;
  logic [7:0]  kind_address;
  logic        kind_value;
  logic        border_write;
  logic [31:0] border_word;
  logic [31:0] border [BORDER_WORDS];
  logic [31:0] history [HISTORY];

  logic        pixel_return;
  logic [3:0]  x;
  logic [3:0]  y;
  logic        rotate_left;
  logic        rotate_top;
  logic        rotate_right;

  // port arbitration: link writes first
  assign macro_write = write_valid && !write_border;
  assign read_grant = read_request && !macro_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 8'd0;
      access_read <= 1'b0;
      access_pixel <= 1'b0;
    end else begin
      memory_enable <= macro_write || read_grant;
      memory_write <= macro_write;
      memory_address <= macro_write ? write_address : read_address;
      access_read <= read_grant;
      access_pixel <= read_pixel;
    end
  end

  always_ff @(posedge clk) begin
    memory_write_data <= write_data;
  end

  kwle_sram_256x32 u_tile_memory (
    .clk(clk),
    .enable(memory_enable),
    .write_enable(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // kind flags and border words are written a cycle late, from flops,
  // because each write fans out to hundreds of flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_write <= 1'b0;
      kind_address <= 8'd0;
      kind_value <= 1'b0;
      border_write <= 1'b0;
    end else begin
      kind_write <= macro_write;
      kind_address <= write_address;
      kind_value <= write_reference;
      border_write <= write_valid && write_border;
    end
  end

  always_ff @(posedge clk) begin
    border_word <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_flags <= '0;
    end else if (kind_write) begin
      kind_flags[kind_address] <= kind_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_pixel <= 1'b0;
      return_reference <= 1'b0;
      return_address <= 8'd0;
    end else begin
      return_valid <= access_read;
      return_pixel <= access_pixel;
      return_reference <= kind_flags[memory_address];
      return_address <= memory_address;
    end
  end

  assign word_valid = return_valid && !return_pixel;
  assign word_data = memory_read_data;
  assign word_reference = return_reference;

  // pixel position and border rotation
  assign pixel_return = return_valid && return_pixel;
  assign x = return_address[3:0];
  assign y = return_address[7:4];
  assign rotate_left = pixel_return && (x == 4'd15);
  assign rotate_top = pixel_return && ((y == 4'd0) || ((y == 4'd1) && (x < 4'd2)));
  assign rotate_right = pixel_return && (x == 4'd15) && (y != 4'd0);

  // border words shift in at the end of the chain, and each of the three
  // segments rotates once per use so that every pass finds it at its start
  always_ff @(posedge clk) begin
    for (int i = 0; i < BORDER_WORDS; i++) begin
      if (border_write) begin
        if (i == BORDER_WORDS - 1) begin
          border[i] <= border_word;
        end else begin
          border[i] <= border[i + 1];
        end
      end else if (i < TOP_FIRST) begin
        if (rotate_left) begin
          border[i] <= (i == TOP_FIRST - 1) ? border[0] : border[i + 1];
        end
      end else if (i < RIGHT_FIRST) begin
        if (rotate_top) begin
          border[i] <= (i == RIGHT_FIRST - 1) ? border[TOP_FIRST] : border[i + 1];
        end
      end else begin
        if (rotate_right) begin
          border[i] <= (i == BORDER_WORDS - 1) ? border[RIGHT_FIRST] : border[i + 1];
        end
      end
    end
  end

  // previous pixels, most recent first
  always_ff @(posedge clk) begin
    if (pixel_return) begin
      history[0] <= memory_read_data;
      for (int i = 1; i < HISTORY; i++) begin
        history[i] <= history[i - 1];
      end
    end
  end

  // neighbours
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      neighbour_valid <= 1'b0;
      first_row <= 1'b0;
      first_column <= 1'b0;
    end else begin
      neighbour_valid <= pixel_return;
      if (pixel_return) begin
        first_row <= (y == 4'd0);
        first_column <= (x == 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_return) begin
      pixel <= memory_read_data;
      left <= (x == 4'd0) ? border[0] : history[0];
      top <= (y == 4'd0) ? border[TOP_FIRST + 1] : history[15];
      if (y == 4'd0) begin
        top_left <= border[TOP_FIRST];
      end else if (x == 4'd0) begin
        top_left <= border[TOP_FIRST - 1];
      end else begin
        top_left <= history[16];
      end
      if (y == 4'd0) begin
        top_right <= border[TOP_FIRST + 2];
      end else if (x == 4'd15) begin
        top_right <= border[RIGHT_FIRST];
      end else begin
        top_right <= history[14];
      end
    end
  end

endmodule
