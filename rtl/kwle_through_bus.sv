module kwle_through_bus (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         west_write_valid,
  output logic         west_write_ready,
  input  logic [255:0] west_write_data,
  output logic         east_write_valid,
  input  logic         east_write_ready,
  output logic [255:0] east_write_data,

  input  logic         east_read_valid,
  output logic         east_read_ready,
  input  logic [255:0] east_read_data,
  output logic         west_read_valid,
  input  logic         west_read_ready,
  output logic [255:0] west_read_data
);

  logic         write_west_valid;
  logic         write_west_ready;
  logic [255:0] write_west_data;
  logic         write_middle_valid;
  logic         write_middle_ready;
  logic [255:0] write_middle_data;
  logic         read_east_valid;
  logic         read_east_ready;
  logic [255:0] read_east_data;
  logic         read_middle_valid;
  logic         read_middle_ready;
  logic [255:0] read_middle_data;

  // write path, west to east
  kwle_through_bus_slice #(.WIDTH(256)) u_write_west (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (west_write_valid),
    .in_ready (west_write_ready),
    .in_data  (west_write_data),
    .out_valid(write_west_valid),
    .out_ready(write_west_ready),
    .out_data (write_west_data)
  );

  kwle_through_bus_slice #(.WIDTH(256)) u_write_middle (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (write_west_valid),
    .in_ready (write_west_ready),
    .in_data  (write_west_data),
    .out_valid(write_middle_valid),
    .out_ready(write_middle_ready),
    .out_data (write_middle_data)
  );

  kwle_through_bus_slice #(.WIDTH(256)) u_write_east (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (write_middle_valid),
    .in_ready (write_middle_ready),
    .in_data  (write_middle_data),
    .out_valid(east_write_valid),
    .out_ready(east_write_ready),
    .out_data (east_write_data)
  );

  // read return, east to west
  kwle_through_bus_slice #(.WIDTH(256)) u_read_east (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (east_read_valid),
    .in_ready (east_read_ready),
    .in_data  (east_read_data),
    .out_valid(read_east_valid),
    .out_ready(read_east_ready),
    .out_data (read_east_data)
  );

  kwle_through_bus_slice #(.WIDTH(256)) u_read_middle (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (read_east_valid),
    .in_ready (read_east_ready),
    .in_data  (read_east_data),
    .out_valid(read_middle_valid),
    .out_ready(read_middle_ready),
    .out_data (read_middle_data)
  );

  kwle_through_bus_slice #(.WIDTH(256)) u_read_west (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (read_middle_valid),
    .in_ready (read_middle_ready),
    .in_data  (read_middle_data),
    .out_valid(west_read_valid),
    .out_ready(west_read_ready),
    .out_data (west_read_data)
  );

  // latency checks
  logic [2:0]   write_count;
  logic [2:0]   read_count;
  logic [2:0]   write_probe;
  logic [2:0]   read_probe;
  logic [255:0] write_probe_data [3];
  logic [255:0] read_probe_data [3];
  logic         write_in;
  logic         write_out;
  logic         read_in;
  logic         read_out;

  assign write_in = west_write_valid && west_write_ready;
  assign write_out = east_write_valid && east_write_ready;
  assign read_in = east_read_valid && east_read_ready;
  assign read_out = west_read_valid && west_read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 3'd0;
      read_count <= 3'd0;
      write_probe <= 3'd0;
      read_probe <= 3'd0;
    end else begin
      write_count <= write_count + 3'(write_in) - 3'(write_out);
      read_count <= read_count + 3'(read_in) - 3'(read_out);
      write_probe <= {write_probe[1:0], write_in && write_count == 3'd0};
      read_probe <= {read_probe[1:0], read_in && read_count == 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    write_probe_data[0] <= west_write_data;
    write_probe_data[1] <= write_probe_data[0];
    write_probe_data[2] <= write_probe_data[1];
    read_probe_data[0] <= east_read_data;
    read_probe_data[1] <= read_probe_data[0];
    read_probe_data[2] <= read_probe_data[1];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!write_probe[2] || (east_write_valid && east_write_data == write_probe_data[2]));
      assert (!read_probe[2] || (west_read_valid && west_read_data == read_probe_data[2]));
      assert (write_count <= 3'd6);
      assert (read_count <= 3'd6);
    end
  end

endmodule
