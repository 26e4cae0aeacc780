module kwle_link_receiver
  import kwle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_valid,
  output logic        link_ready,
  input  logic [31:0] link_data,
  input  logic [2:0]  link_kind,
  input  logic        link_last,

  input  logic        accepting,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [2:0]  word_kind,
  output logic        word_last,
  input  logic        word_pop,

  output logic [2:0]  partition_index,

  output logic        probe_valid,
  output logic [3:0]  probe_bank,
  output logic [9:0]  probe_bin,

  output logic        pin_symbol
);

  // up to six words still land after link_ready falls (pin register, pins
  // and four in flight), so ready needs seven free entries
  localparam int DEPTH = 8;
  localparam int READY_LEVEL = DEPTH - 7;

  logic        pin_valid;
  logic [31:0] pin_data;
  logic [2:0]  pin_kind;
  logic        pin_last;

  logic [35:0] queue [DEPTH];
  logic [2:0]  write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [35:0] head;
  logic [3:0]  count;
  logic        push;
  logic        pop;
  logic        queued_kind;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_kind <= 3'd0;
      pin_last <= 1'b0;
      pin_data <= 32'd0;
    end else begin
      pin_valid <= link_valid;
      pin_kind <= link_kind;
      pin_last <= link_last;
      pin_data <= link_data;
    end
  end

  always_comb begin
    queued_kind = 1'b0;
    case (pin_kind)
      LINK_HEADER: queued_kind = 1'b1;
      LINK_BORDER: queued_kind = 1'b1;
      LINK_PIXEL: queued_kind = 1'b1;
      LINK_LITERAL: queued_kind = 1'b1;
      LINK_REFERENCE: queued_kind = 1'b1;
      default: queued_kind = 1'b0;
    endcase
  end

  // word queue
  assign push = pin_valid && queued_kind;
  assign pop = word_pop && (count != 4'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= {pin_last, pin_kind, pin_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_select <= DEPTH'(1);
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // one-hot read select keeps the head mux to one and-or level
  always_comb begin
    head = 36'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({36{read_select[i]}} & queue[i]);
    end
  end

  assign word_valid = (count != 4'd0);
  assign word_data = head[31:0];
  assign word_kind = head[34:32];
  assign word_last = head[35];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= accepting && (count <= 4'(READY_LEVEL));
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_index <= 3'd0;
    end else if (pin_valid && (pin_kind == LINK_CONFIG)) begin
      partition_index <= pin_data[2:0];
    end
  end

  // probes bypass the queue
  assign probe_valid = pin_valid && (pin_kind == LINK_PROBE);
  assign probe_bank = pin_data[27:24];
  assign probe_bin = pin_data[9:0];

  assign pin_symbol = pin_valid && ((pin_kind == LINK_LITERAL) || (pin_kind == LINK_REFERENCE)) && (count == 4'd0);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (count == 4'(DEPTH)) && !pop))
        else $error("link queue overflow");
    end
  end

endmodule
