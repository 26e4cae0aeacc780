module kwle_register_file
  import kwle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        core_in_reset,
  input  logic        commit_pending,
  input  logic [7:0]  dropped,
  input  logic [15:0] results,
  output logic        enable,
  output logic [15:0] tiles,
  output logic        commit
);

  localparam logic [31:0] IDENTIFIER = 32'h4B574C45;
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CONTROL = 12'h004;
  localparam logic [11:0] OFFSET_TILES = 12'h008;
  localparam logic [11:0] OFFSET_COMMIT = 12'h00C;
  localparam logic [11:0] OFFSET_STATUS = 12'h010;
  localparam logic [11:0] OFFSET_PARAMETERS = 12'h014;

  // address phase decode
  logic        transfer;
  logic [11:0] offset;
  logic [5:0]  select;
  logic        mapped;
  logic        refused;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign offset = ahb_haddr[11:0];

  assign select[0] = offset == OFFSET_ID;
  assign select[1] = offset == OFFSET_CONTROL;
  assign select[2] = offset == OFFSET_TILES;
  assign select[3] = offset == OFFSET_COMMIT;
  assign select[4] = offset == OFFSET_STATUS;
  assign select[5] = offset == OFFSET_PARAMETERS;

  assign mapped = |select;
  assign refused = !mapped || ahb_hsize != 3'b010 || (ahb_hwrite && core_in_reset);

  // data phase
  logic       write_phase;
  logic       read_phase;
  logic [5:0] phase_select;
  logic       error_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      phase_select <= 6'd0;
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      write_phase <= transfer && !refused && ahb_hwrite;
      read_phase <= transfer && !refused && !ahb_hwrite;
      phase_select <= select;
      error_first <= transfer && refused;
      ahb_hreadyout <= !(transfer && refused);
      ahb_hresp <= (transfer && refused) || error_first;
    end
  end

  // registers
  // CONTROL and TILES clear from one registered sample of rst_n. An assertion between two edges then
  // clears all of their bits or none, and the crossing never loads them cleared in part.
  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= write_phase && phase_select[3] && ahb_hwdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      enable <= 1'b0;
      tiles <= 16'd0;
    end else begin
      if (write_phase && phase_select[1]) begin
        enable <= ahb_hwdata[0];
      end
      if (write_phase && phase_select[2]) begin
        tiles <= ahb_hwdata[15:0];
      end
    end
  end

  // read data
  logic [31:0] status_word;
  logic [31:0] parameters_word;

  // The counts clear one edge after core_in_reset rises, and a COMMIT waiting through a core reset keeps
  // commit_pending set, so STATUS shows bit 0 alone while the core is in reset.
  assign status_word = core_in_reset ? 32'd1 : {results, dropped, 6'd0, commit_pending, 1'b0};
  assign parameters_word = {20'd0, 4'(GROUPS), 4'd0, 4'(BANKS)};

  always_comb begin
    ahb_hrdata = 32'd0;
    if (read_phase) begin
      case (1'b1)
        phase_select[0]: ahb_hrdata = IDENTIFIER;
        phase_select[1]: ahb_hrdata = {31'd0, enable};
        phase_select[2]: ahb_hrdata = {16'd0, tiles};
        phase_select[4]: ahb_hrdata = status_word;
        phase_select[5]: ahb_hrdata = parameters_word;
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

  // two-cycle error response
  logic previous_error_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_error_first <= 1'b0;
    end else begin
      previous_error_first <= error_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!error_first || (ahb_hresp && !ahb_hreadyout));
      assert (!previous_error_first || (ahb_hresp && ahb_hreadyout));
      assert (!ahb_hresp || error_first || previous_error_first);
      assert (ahb_hreadyout || error_first);
    end
  end

endmodule
