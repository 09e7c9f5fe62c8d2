// Operand and result registers of the two bins in flight
// Each bin owns one of two contexts until it retires: its P and W words (read
// from the SRAMs and later overwritten in place), pi, e and the reciprocal.
// x, y and the error powers belong to the newest bin, and the gain k to the
// bin in its update phase, since output phases never overlap and updates issue
// one bin after the other. Every cycle we select the operands of each MAC unit
// here and take back the rounded results.
module operand_regs
  import howse_pkg::*;
(
  input  logic                             clk,
  input  logic [1:0]                       update_clk,
  input  logic                             shared_update_clk,
  input  logic                             scan_en,

  // Newest bin and configuration
  input  logic [95:0]                      x_samples,
  input  logic [95:0]                      d_samples,
  input  logic [15:0]                      cfg_lambda,
  input  logic [15:0]                      cfg_lambda_inv,
  input  logic [EXP_BITS-1:0]              cfg_delta,

  // Context loads, all for the newest bin
  input  logic                             newest_ctx,
  input  logic                             read_load,
  input  logic [EXP_BITS-1:0]              read_exponent,
  input  logic                             prepare,
  input  logic [255:0]                     read_p,
  input  logic [255:0]                     read_w0,
  input  logic [255:0]                     read_w1,
  input  logic                             error_load,

  // MAC operations at issue
  input  mac_select_t [MAC_UNITS-1:0]      issue,
  output logic [MAC_UNITS-1:0]             mac_valid,
  output logic [MAC_UNITS-1:0][COEF_BITS-1:0] mac_a_re,
  output logic [MAC_UNITS-1:0][COEF_BITS-1:0] mac_a_im,
  output logic [MAC_UNITS-1:0][15:0]       mac_b_re,
  output logic [MAC_UNITS-1:0][15:0]       mac_b_im,
  output logic [MAC_UNITS-1:0]             mac_conj,
  output mac_base_t [MAC_UNITS-1:0]        mac_base,
  output logic [MAC_UNITS-1:0][15:0]       mac_addend_re,
  output logic [MAC_UNITS-1:0][15:0]       mac_addend_im,
  output logic [MAC_UNITS-1:0][SHIFT_BITS-1:0] mac_shift,
  output logic [MAC_UNITS-1:0][ACC_BITS-1:0] mac_link_re,
  output logic [MAC_UNITS-1:0][ACC_BITS-1:0] mac_link_im,
  output logic [ACC_BITS-1:0]              mac_term,

  // MAC accumulators and results
  // Read only where three units hand on partial sums
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MAC_UNITS-1:0][ACC_BITS-1:0] acc_re,
  input  logic [MAC_UNITS-1:0][ACC_BITS-1:0] acc_im,
  /* verilator lint_on UNUSEDSIGNAL */
  input  mac_write_t [MAC_UNITS-1:0]       write_op,
  input  logic [MAC_UNITS-1:0][15:0]       result_re,
  input  logic [MAC_UNITS-1:0][15:0]       result_im,

  // Reciprocal
  input  logic                             recip_done,
  input  logic                             recip_ctx,
  input  logic [14:0]                      recip_rm,
  input  logic [4:0]                       recip_rsh,

  // Renormalization
  input  logic                             norm_ctx,
  output logic [15:0][15:0]                norm_values,
  output logic [EXP_BITS-1:0]              norm_exponent,
  input  logic                             norm_apply,
  input  logic [15:0][15:0]                norm_result,

  // SRAM write data
  input  logic                             p_write_ctx,
  input  logic                             w0_write_ctx,
  input  logic                             w1_write_ctx,
  output logic [255:0]                     write_p,
  output logic [255:0]                     write_w0,
  output logic [255:0]                     write_w1,

  // Results of the newest bin, y and then the error powers
  output logic [127:0]                     lanes
);

  typedef struct packed {
    logic [15:0] re;
    logic [15:0] im;
  } complex_t;

  localparam logic [ACC_BITS-1:0] TERM_MAX = ACC_BITS'((64'd1 << 40) + (64'd1 << 30));

  // Context registers
  logic [1:0][15:0][15:0]     p_field;
  logic [1:0][31:0][15:0]     w_field;
  complex_t [3:0]             pi [2];
  complex_t [3:0]             e [2];
  complex_t [3:0]             k;
  logic [14:0]                rm [2];
  logic [4:0]                 rsh [2];
  logic                       divide [2];
  logic [EXP_BITS-1:0]        exponent [2];

  // Newest bin
  complex_t [3:0]             lane;
  logic [ACC_BITS-1:0]        term;

  // Samples of the newest bin
  complex_t [3:0] x_value;
  complex_t [3:0] d_value;

  for (genvar j = 0; j < 4; j++) begin : g_sample
    assign x_value[j].re = 16'($signed(x_samples[24*j +: 12]));
    assign x_value[j].im = 16'($signed(x_samples[24*j+12 +: 12]));
    assign d_value[j].re = 16'($signed(d_samples[24*j +: 12]));
    assign d_value[j].im = 16'($signed(d_samples[24*j+12 +: 12]));
  end

  // P component as a complex operand: diagonal, off-diagonal, or two diagonals
  function automatic complex_t p_complex(input logic [15:0][15:0] fields, input logic [3:0] index);
    complex_t value;
    case (index)
      4'd0:    value = {fields[0], 16'd0};
      4'd1:    value = {fields[1], 16'd0};
      4'd2:    value = {fields[2], 16'd0};
      4'd3:    value = {fields[3], 16'd0};
      4'd4:    value = {fields[4], fields[5]};
      4'd5:    value = {fields[6], fields[7]};
      4'd6:    value = {fields[8], fields[9]};
      4'd7:    value = {fields[10], fields[11]};
      4'd8:    value = {fields[12], fields[13]};
      4'd9:    value = {fields[14], fields[15]};
      4'd10:   value = {fields[0], fields[1]};
      default: value = {fields[2], fields[3]};
    endcase
    return value;
  endfunction

  function automatic complex_t w_complex(input logic [31:0][15:0] fields, input logic [3:0] index);
    complex_t value;
    value.re = fields[2*index];
    value.im = fields[2*index+1];
    return value;
  endfunction

  function automatic complex_t saturated_error(input complex_t reference_value, input complex_t y_value);
    logic signed [17:0] error_re;
    logic signed [17:0] error_im;
    complex_t value;
    error_re = (18'($signed(reference_value.re)) <<< 2) - 18'($signed(y_value.re));
    error_im = (18'($signed(reference_value.im)) <<< 2) - 18'($signed(y_value.im));
    value.re = (error_re > 18'sd32767) ? 16'h7fff : (error_re < -18'sd32768) ? 16'h8000 : error_re[15:0];
    value.im = (error_im > 18'sd32767) ? 16'h7fff : (error_im < -18'sd32768) ? 16'h8000 : error_im[15:0];
    return value;
  endfunction

  // Operand selection
  // Scalars and the first factor go to a, words from the SRAMs to b. For
  // a * conj(b) the unit gets conj(a), and for the P update -conj(a), so that
  // it only has to subtract the imaginary part of the product.
  for (genvar u = 0; u < MAC_UNITS; u++) begin : g_select
    mac_select_t          op;
    complex_t             a;
    logic [COEF_BITS-1:0] a_re;
    logic [COEF_BITS-1:0] a_im;
    complex_t             b;
    complex_t             addend;

    assign op = issue[u];

    always_comb begin
      case (op.a_source)
        SRC_X:   a = x_value[op.a_index[1:0]];
        SRC_E:   a = e[op.ctx][op.a_index[1:0]];
        default: a = k[op.a_index[1:0]];
      endcase
      case (op.a_source)
        SRC_RECIP: begin
          a_re = COEF_BITS'(rm[op.ctx]);
          a_im = '0;
        end
        SRC_SCALE: begin
          a_re = divide[op.ctx] ? COEF_BITS'(cfg_lambda_inv) : COEF_BITS'(1 << 14);
          a_im = '0;
        end
        default: begin
          a_re = COEF_BITS'($signed(a.re));
          a_im = COEF_BITS'($signed(a.im));
          if (op.negate) begin
            a_re = -a_re;
          end else if (op.conj) begin
            a_im = -a_im;
          end
        end
      endcase
    end

    // One W and one P read serve both b and the addend, since no operation
    // takes the same kind of word for both
    logic [3:0] w_index;
    logic [3:0] p_index;
    complex_t   w_read;
    complex_t   p_read;

    assign w_index = (op.base == BASE_W) ? op.base_index : op.b_index;
    assign p_index = (op.base == BASE_P) ? op.base_index : op.b_index;
    assign w_read = w_complex(w_field[op.ctx], w_index);
    assign p_read = p_complex(p_field[op.ctx], p_index);
    assign addend = (op.base == BASE_W) ? w_read : p_read;

    always_comb begin
      case (op.b_source)
        SRC_W:   b = w_read;
        SRC_P:   b = p_read;
        SRC_PI:  b = pi[op.ctx][op.b_index[1:0]];
        SRC_E:   b = e[op.ctx][op.b_index[1:0]];
        default: b = k[op.b_index[1:0]];
      endcase
    end

    assign mac_valid[u] = op.valid;
    assign mac_a_re[u] = a_re;
    assign mac_a_im[u] = a_im;
    assign mac_b_re[u] = b.re;
    assign mac_b_im[u] = b.im;
    assign mac_conj[u] = op.conj;
    assign mac_base[u] = op.base;
    assign mac_addend_re[u] = addend.re;
    assign mac_addend_im[u] = addend.im;
    assign mac_shift[u] = (op.shift == '0) ? rsh[op.ctx] : op.shift;
  end

  // Accumulators handed from one unit to another, delayed to the accumulator
  // stage of the receiving unit. Only the three-unit tables split a sum.
  if (MAC_UNITS == 3) begin : g_link
    for (genvar u = 0; u < MAC_UNITS; u++) begin : g_unit
      logic [ACC_BITS-1:0] link_re;
      logic [ACC_BITS-1:0] link_im;
      logic [ACC_BITS-1:0] link_re_q;
      logic [ACC_BITS-1:0] link_im_q;

      always_comb begin
        link_re = acc_re[0];
        link_im = acc_im[0];
        for (int v = 1; v < MAC_UNITS; v++) begin
          if (issue[u].base_index == 4'(v)) begin
            link_re = acc_re[v];
            link_im = acc_im[v];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (issue[u].valid && (issue[u].base == BASE_LINK)) begin
          link_re_q <= link_re;
          link_im_q <= link_im;
        end
        mac_link_re[u] <= link_re_q;
        mac_link_im[u] <= link_im_q;
      end
    end
  end else begin : g_no_link
    assign mac_link_re = '0;
    assign mac_link_im = '0;
  end

  assign mac_term = term;

  // Admission: exponent, then the alpha term and the lambda rule
  logic signed [EXP_BITS-1:0] newest_exponent;
  logic [55:0]                term_shifted;

  assign newest_exponent = $signed(exponent[newest_ctx]);
  assign term_shifted = (newest_exponent <= 7) ? (56'(cfg_lambda) << (7 - newest_exponent)) : (56'(cfg_lambda) >> (newest_exponent - 7));

  always_ff @(posedge clk) begin
    if (read_load) begin
      exponent[newest_ctx] <= read_exponent;
    end
  end

  // Any term above 2^40 + 2^30 gives the same clamped alpha
  logic term_clk;

  clock_gate u_term_gate (
    .clk       (clk),
    .enable    (prepare),
    .scan_en   (scan_en),
    .clk_gated (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term <= (term_shifted > 56'(TERM_MAX)) ? TERM_MAX : term_shifted[ACC_BITS-1:0];
  end

  // Context clocks
  // A context's P, W and e registers load in a few cycles of each bin that it
  // holds, so each bank runs on a clock that ticks only when one of its loads
  // is due. The loads keep their own conditions below.
  logic [1:0] p_load;
  logic [1:0] w_load;
  logic       lane_load;
  logic [1:0] p_clk;
  logic [1:0] w_clk;
  logic [1:0] e_clk;
  logic       lane_clk;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      p_load[c] = (read_load && (newest_ctx == 1'(c))) || (norm_apply && (norm_ctx == 1'(c)));
      w_load[c] = read_load && (newest_ctx == 1'(c));
      for (int u = 0; u < MAC_UNITS; u++) begin
        if (write_op[u].valid && (write_op[u].ctx == 1'(c))) begin
          if ((write_op[u].dest == DEST_U) || (write_op[u].dest == DEST_V)) begin
            p_load[c] = 1'b1;
          end
          if (write_op[u].dest == DEST_W) begin
            w_load[c] = 1'b1;
          end
        end
      end
    end
    lane_load = 1'b0;
    for (int u = 0; u < MAC_UNITS; u++) begin
      if (write_op[u].valid && (write_op[u].dest == DEST_LANE)) begin
        lane_load = 1'b1;
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_context_gate
    clock_gate u_p_gate (
      .clk       (clk),
      .enable    (p_load[c]),
      .scan_en   (scan_en),
      .clk_gated (p_clk[c])
    );

    clock_gate u_w_gate (
      .clk       (clk),
      .enable    (w_load[c]),
      .scan_en   (scan_en),
      .clk_gated (w_clk[c])
    );

    clock_gate u_e_gate (
      .clk       (clk),
      .enable    (error_load && (newest_ctx == 1'(c))),
      .scan_en   (scan_en),
      .clk_gated (e_clk[c])
    );
  end

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_load),
    .scan_en   (scan_en),
    .clk_gated (lane_clk)
  );

  // P words: SRAM read, P entry and lambda results, renormalization
  for (genvar c = 0; c < 2; c++) begin : g_p_words
    logic [15:0][15:0] p_q;

    always_ff @(posedge p_clk[c]) begin
      if (read_load && (newest_ctx == 1'(c))) begin
        p_q <= read_p;
      end else if (norm_apply && (norm_ctx == 1'(c))) begin
        p_q <= norm_result;
      end else begin
        for (int u = 0; u < MAC_UNITS; u++) begin
          if (write_op[u].valid && (write_op[u].ctx == 1'(c)) && ((write_op[u].dest == DEST_U) || (write_op[u].dest == DEST_V))) begin
            if (write_op[u].index < 4'd4) begin
              p_q[write_op[u].index] <= result_re[u];
            end else if (write_op[u].index < 4'd10) begin
              p_q[2*write_op[u].index-4] <= result_re[u];
              p_q[2*write_op[u].index-3] <= result_im[u];
            end else begin
              p_q[2*write_op[u].index-20] <= result_re[u];
              p_q[2*write_op[u].index-19] <= result_im[u];
            end
          end
        end
      end
    end

    assign p_field[c] = p_q;
  end

  // W words: SRAM read and W update results
  for (genvar c = 0; c < 2; c++) begin : g_w_words
    logic [31:0][15:0] w_q;

    always_ff @(posedge w_clk[c]) begin
      if (read_load && (newest_ctx == 1'(c))) begin
        w_q <= {read_w1, read_w0};
      end else begin
        for (int u = 0; u < MAC_UNITS; u++) begin
          if (write_op[u].valid && (write_op[u].ctx == 1'(c)) && (write_op[u].dest == DEST_W)) begin
            w_q[2*write_op[u].index] <= result_re[u];
            w_q[2*write_op[u].index+1] <= result_im[u];
          end
        end
      end
    end

    assign w_field[c] = w_q;
  end

  // Errors, e = 4 d - y, formed once y is complete
  for (genvar c = 0; c < 2; c++) begin : g_errors
    complex_t [3:0] e_q;

    always_ff @(posedge e_clk[c]) begin
      for (int i = 0; i < 4; i++) begin
        e_q[i] <= saturated_error(d_value[i], lane[i]);
      end
    end

    assign e[c] = e_q;
  end

  // Update registers of each context, on the context's gated clock
  for (genvar c = 0; c < 2; c++) begin : g_update
    complex_t [3:0] pi_q;
    logic [14:0]    rm_q;
    logic [4:0]     rsh_q;
    logic           divide_q;

    always_ff @(posedge update_clk[c]) begin
      if (prepare && (newest_ctx == 1'(c))) begin
        divide_q <= (newest_exponent < $signed(cfg_delta));
      end
      if (recip_done && (recip_ctx == 1'(c))) begin
        rm_q <= recip_rm;
        rsh_q <= recip_rsh;
      end
      for (int u = 0; u < MAC_UNITS; u++) begin
        if (write_op[u].valid && (write_op[u].ctx == 1'(c))) begin
          if (write_op[u].dest == DEST_PI) begin
            pi_q[write_op[u].index[1:0]] <= {result_re[u], result_im[u]};
          end
        end
      end
    end

    assign pi[c] = pi_q;
    assign rm[c] = rm_q;
    assign rsh[c] = rsh_q;
    assign divide[c] = divide_q;
  end

  // Gain of the bin in its update phase
  always_ff @(posedge shared_update_clk) begin
    for (int u = 0; u < MAC_UNITS; u++) begin
      if (write_op[u].valid && (write_op[u].dest == DEST_K)) begin
        k[write_op[u].index[1:0]] <= {result_re[u], result_im[u]};
      end
    end
  end

  // Lanes of the newest bin
  always_ff @(posedge lane_clk) begin
    for (int u = 0; u < MAC_UNITS; u++) begin
      if (write_op[u].valid && (write_op[u].dest == DEST_LANE)) begin
        lane[write_op[u].index[1:0]] <= {result_re[u], result_im[u]};
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_lanes
    assign lanes[32*i +: 16] = lane[i].re;
    assign lanes[32*i+16 +: 16] = lane[i].im;
  end

  // Renormalization and write data
  assign norm_values = p_field[norm_ctx];
  assign norm_exponent = exponent[norm_ctx];
  assign write_p = p_field[p_write_ctx];
  assign write_w0 = w_field[w0_write_ctx][15:0];
  assign write_w1 = w_field[w1_write_ctx][31:16];

endmodule
