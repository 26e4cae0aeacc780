module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic [63:0] read_word;

  // a read and a write of one word on the same edge are found by time stamp,
  // whichever clock process runs first, and the read returns unknown
  time        read_time;
  logic [5:0] read_address_seen;
  logic       read_after_write;
  time        write_time;
  logic [5:0] write_address_seen;
  time        write_after_read_time;

  // ren_in low leaves rdata_out unchanged
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $time;
      read_address_seen = raddr_in;
      read_after_write = write_time == $time && write_address_seen == raddr_in;
      read_word <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $time;
      write_address_seen = waddr_in;
      if (read_time == $time && read_address_seen == waddr_in) begin
        write_after_read_time = $time;
      end
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  assign rdata_out = (read_after_write === 1'b1 || write_after_read_time === read_time) ? 'x : read_word;

endmodule
