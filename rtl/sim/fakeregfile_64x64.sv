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

  // a read and a write of one word on the same edge are found by time stamp,
  // whichever clock process runs first, and the read returns unknown; the
  // stamps are real, since $time rounds to whole nanoseconds and would take
  // two edges of a 943 ps clock for one
  realtime    read_time;
  logic [5:0] read_address_seen;
  realtime    write_time;
  logic [5:0] write_address_seen;

  // ren_in low leaves rdata_out unchanged
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_address_seen = raddr_in;
      if (write_time == $realtime && write_address_seen == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_address_seen = waddr_in;
      if (read_time == $realtime && read_address_seen == waddr_in) begin
        rdata_out <= 'x;
      end
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
