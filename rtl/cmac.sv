// Complex multiply-accumulate unit
// An operation passes three register stages: operands, the four real partial
// products of a * b, and the accumulator, which adds to itself or restarts
// from a base (zero, a P or W component shifted up, the alpha term, or another
// unit's accumulator). For a * conj(b) the operands already hold conj(a) and
// the imaginary products are subtracted. The output stage rounds half up,
// shifts and saturates to 16 bits, and is registered at the result's destination.
module cmac
  import howse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Operation
  input  logic                        op_valid,
  input  logic signed [COEF_BITS-1:0] a_re,
  input  logic signed [COEF_BITS-1:0] a_im,
  input  logic signed [15:0]          b_re,
  input  logic signed [15:0]          b_im,
  input  logic                        conj,
  input  mac_base_t                   base,
  input  logic signed [15:0]          addend_re,
  input  logic signed [15:0]          addend_im,
  input  logic [SHIFT_BITS-1:0]       shift,

  // Start values that are read in the accumulator stage
  input  logic signed [ACC_BITS-1:0]  link_re,
  input  logic signed [ACC_BITS-1:0]  link_im,
  input  logic signed [ACC_BITS-1:0]  term,

  // Accumulator and rounded result
  output logic signed [ACC_BITS-1:0]  acc_re,
  output logic signed [ACC_BITS-1:0]  acc_im,
  output logic signed [15:0]          result_re,
  output logic signed [15:0]          result_im
);

  localparam int PRODUCT_BITS = COEF_BITS + 16;
  localparam logic signed [ACC_BITS-1:0] RESULT_MAX = 32767;
  localparam logic signed [ACC_BITS-1:0] RESULT_MIN = -32768;

  // Operand stage
  logic                        op_valid_q;
  logic signed [COEF_BITS-1:0] a_re_q;
  logic signed [COEF_BITS-1:0] a_im_q;
  logic signed [15:0]          b_re_q;
  logic signed [15:0]          b_im_q;
  logic                        conj_q;
  mac_base_t                   base_q;
  logic signed [15:0]          addend_re_q;
  logic signed [15:0]          addend_im_q;
  logic [SHIFT_BITS-1:0]       shift_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      a_re_q <= a_re;
      a_im_q <= a_im;
      b_re_q <= b_re;
      b_im_q <= b_im;
      conj_q <= conj;
      base_q <= base;
      addend_re_q <= addend_re;
      addend_im_q <= addend_im;
      shift_q <= shift - 1'b1;
    end
  end

  // Partial product stage
  // The operand registers hold still between operations, so the product
  // registers need no enable.
  logic                           product_valid_q;
  logic signed [PRODUCT_BITS-1:0] re_re_q;
  logic signed [PRODUCT_BITS-1:0] im_im_q;
  logic signed [PRODUCT_BITS-1:0] im_re_q;
  logic signed [PRODUCT_BITS-1:0] re_im_q;
  logic                           conj_p_q;
  mac_base_t                      base_p_q;
  logic signed [15:0]             addend_re_p_q;
  logic signed [15:0]             addend_im_p_q;
  logic [SHIFT_BITS-1:0]          shift_p_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= op_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    re_re_q <= a_re_q * b_re_q;
    im_im_q <= a_im_q * b_im_q;
    im_re_q <= a_im_q * b_re_q;
    re_im_q <= a_re_q * b_im_q;
    conj_p_q <= conj_q;
    base_p_q <= base_q;
    addend_re_p_q <= addend_re_q;
    addend_im_p_q <= addend_im_q;
    shift_p_q <= shift_q;
  end

  // Accumulator stage
  logic signed [ACC_BITS-1:0] start_re;
  logic signed [ACC_BITS-1:0] start_im;
  logic signed [ACC_BITS-1:0] sum_re;
  logic signed [ACC_BITS-1:0] sum_im;
  logic [SHIFT_BITS-1:0]      shift_a_q;

  always_comb begin
    case (base_p_q)
      BASE_ACC: begin
        start_re = acc_re;
        start_im = acc_im;
      end
      BASE_P: begin
        start_re = ACC_BITS'(addend_re_p_q) <<< 11;
        start_im = ACC_BITS'(addend_im_p_q) <<< 11;
      end
      BASE_W: begin
        start_re = ACC_BITS'(addend_re_p_q) <<< 12;
        start_im = ACC_BITS'(addend_im_p_q) <<< 12;
      end
      BASE_TERM: begin
        start_re = term;
        start_im = '0;
      end
      BASE_LINK: begin
        start_re = link_re;
        start_im = link_im;
      end
      default: begin
        start_re = '0;
        start_im = '0;
      end
    endcase
  end

  assign sum_re = start_re + ACC_BITS'(re_re_q) - ACC_BITS'(im_im_q);
  assign sum_im = conj_p_q ? start_im - ACC_BITS'(im_re_q) - ACC_BITS'(re_im_q) : start_im + ACC_BITS'(im_re_q) + ACC_BITS'(re_im_q);

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      acc_re <= sum_re;
      acc_im <= sum_im;
      shift_a_q <= shift_p_q;
    end
  end

  // Output stage
  // The accumulator is shifted by one less than the amount, so that the last
  // bit shifted out is at hand for rounding.
  function automatic logic signed [15:0] round_saturate(
    input logic signed [ACC_BITS-1:0] value,
    input logic [SHIFT_BITS-1:0]      shift_less_one
  );
    logic signed [ACC_BITS-1:0] partial;
    logic signed [ACC_BITS-1:0] halved;
    logic signed [ACC_BITS-1:0] rounded;
    partial = value >>> shift_less_one;
    halved = partial >>> 1;
    rounded = halved + ACC_BITS'(partial[0]);
    if (rounded > RESULT_MAX) begin
      return 16'sh7fff;
    end else if (rounded < RESULT_MIN) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  assign result_re = round_saturate(acc_re, shift_a_q);
  assign result_im = round_saturate(acc_im, shift_a_q);

endmodule
