// Block exponent store and renormalization of P
// The 64 block exponents of P live here in flops. After the lambda multiply
// of a bin we look at the largest magnitude of its 16 P components: if it has
// reached 2^14 we halve them and raise the exponent, and if it is below 2^13
// we shift them up as far as the exponent allows. The decision is registered
// and the shift is applied combinationally while the context takes the values.
module p_normalize
  import howse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Exponent of a newly admitted bin
  input  logic [5:0]           read_addr,
  output logic [EXP_BITS-1:0]  read_exponent,

  // Initialization walk
  input  logic                 walk_write,
  input  logic [5:0]           walk_addr,
  input  logic [EXP_BITS-1:0]  walk_exponent,

  // Renormalization of one bin
  input  logic                 start,
  input  logic [5:0]           addr,
  input  logic [EXP_BITS-1:0]  exponent,
  input  logic [15:0][15:0]    values,
  output logic                 apply,
  output logic [15:0][15:0]    normalized
);

  localparam int EXP_MAX = (1 << (EXP_BITS - 1)) - 1;
  localparam int EXP_MIN = -(1 << (EXP_BITS - 1));

  // Exponent store
  logic [EXP_BITS-1:0] store [64];

  assign read_exponent = store[read_addr];

  // Largest magnitude, as the OR of all magnitudes
  logic [15:0] magnitude_or;
  logic [3:0]  bit_length;
  logic        halve;
  logic        raise;
  logic [6:0]  room;
  logic [3:0]  wanted;
  logic [3:0]  left;

  always_comb begin
    magnitude_or = '0;
    for (int n = 0; n < 16; n++) begin
      if (values[n][15]) begin
        magnitude_or = magnitude_or | (16'd0 - values[n]);
      end else begin
        magnitude_or = magnitude_or | values[n];
      end
    end
  end

  always_comb begin
    bit_length = '0;
    for (int i = 0; i < 13; i++) begin
      if (magnitude_or[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  end

  assign halve = (magnitude_or[15:14] != 2'b00) & ($signed(exponent) < EXP_BITS'(EXP_MAX));
  assign raise = (magnitude_or[15:13] == 3'b000) & (magnitude_or[12:0] != '0);
  assign room = 7'(signed'(exponent)) - 7'(EXP_MIN);
  assign wanted = 4'd14 - bit_length;
  assign left = (7'(wanted) < room) ? wanted : room[3:0];

  // Decision
  logic                apply_q;
  logic                right_q;
  logic [3:0]          left_q;
  logic [EXP_BITS-1:0] exponent_q;
  logic [5:0]          addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_q <= 1'b0;
    end else begin
      apply_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      addr_q <= addr;
      if (halve) begin
        right_q <= 1'b1;
        left_q <= '0;
        exponent_q <= exponent + 1'b1;
      end else if (raise) begin
        right_q <= 1'b0;
        left_q <= left;
        exponent_q <= exponent - EXP_BITS'(left);
      end else begin
        right_q <= 1'b0;
        left_q <= '0;
        exponent_q <= exponent;
      end
    end
  end

  assign apply = apply_q;

  for (genvar n = 0; n < 16; n++) begin : g_shift
    assign normalized[n] = right_q ? 16'($signed(values[n]) >>> 1) : (values[n] << left_q);
  end

  // Exponent store, one clock gate a word
  // A word is written once in each bin of its address, or by the walk, so each
  // word's flops run on a clock of their own.
  logic [EXP_BITS-1:0] store_data;

  assign store_data = walk_write ? walk_exponent : exponent_q;

  for (genvar w = 0; w < 64; w++) begin : g_store
    logic                store_clk;
    logic [EXP_BITS-1:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((walk_write && (walk_addr == 6'(w))) || (!walk_write && apply_q && (addr_q == 6'(w)))),
      .scan_en   (scan_en),
      .clk_gated (store_clk)
    );

    always_ff @(posedge store_clk) begin
      word <= store_data;
    end

    assign store[w] = word;
  end

endmodule
