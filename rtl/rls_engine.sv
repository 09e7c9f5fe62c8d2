// RLS engine partition: state of 64 bins and the whole RLS update for them
// A bin is registered at the ports, reads its P and W words, and returns y a
// fixed ENGINE_LATENCY cycles later and its error powers ERR_DELAY cycles after
// that. Its update (gain, P and W) runs on the MAC units left free by the
// output phase of the next bin and ends in the write-back of one P word and
// two W words.
module rls_engine
  import howse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Bins from the top
  input  logic         bc_valid,
  input  logic [5:0]   bc_addr,
  input  logic [95:0]  bc_x,
  input  logic [95:0]  bc_ref,
  input  logic         bc_train,

  // Configuration, static between frames
  input  logic [15:0]  cfg_lambda,
  input  logic [15:0]  cfg_lambda_inv,
  input  logic [5:0]   cfg_delta,
  input  logic         cfg_init,

  // Results
  output logic         rt_valid,
  output logic [127:0] rt_y,
  output logic         rt_err_valid,
  output logic [63:0]  rt_err,
  output logic         rt_wb_done,
  output logic         rt_init_done,

  // Scan, stitched by the flow
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  // Local reset
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  // Input registers
  logic         in_valid;
  logic [5:0]   in_addr;
  logic [95:0]  in_x;
  logic [95:0]  in_ref;
  logic         in_train;
  logic [15:0]  lambda;
  logic [15:0]  lambda_inv;
  logic [5:0]   delta;
  logic         init;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      init <= 1'b0;
    end else begin
      in_valid <= bc_valid;
      init <= cfg_init;
    end
  end

  // A bin arrives in about one cycle of forty, so the bin registers run on a
  // clock that only ticks with bc_valid.
  logic input_clk;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (bc_valid),
    .scan_en   (scan_en),
    .clk_gated (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_addr <= bc_addr;
    in_x <= bc_x;
    in_ref <= bc_ref;
    in_train <= bc_train;
  end

  always_ff @(posedge clk) begin
    lambda <= cfg_lambda;
    lambda_inv <= cfg_lambda_inv;
    delta <= cfg_delta;
  end

  // Sequencer
  logic                       newest_ctx;
  logic                       read_load;
  logic                       prepare;
  logic                       error_load;
  logic                       y_out;
  logic                       err_out;
  mac_op_t [MAC_UNITS-1:0]    issue_op;
  mac_select_t [MAC_UNITS-1:0] issue_select;
  mac_write_t [MAC_UNITS-1:0] write_op;
  logic                       recip_almost_done;
  logic                       recip_almost_ctx;
  logic                       norm_start;
  logic                       norm_ctx;
  logic [5:0]                 norm_addr;
  logic                       norm_apply;
  logic [2:0]                 sram_ce;
  logic [2:0]                 sram_we;
  logic [2:0][5:0]            sram_addr;
  logic [2:0]                 write_ctx;
  logic                       walk;
  logic [5:0]                 walk_addr;
  logic [1:0]                 update_enable;
  logic                       update_any;
  logic                       wb_done;
  logic                       init_done;

  engine_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (in_valid),
    .in_addr           (in_addr),
    .in_train          (in_train),
    .init              (init),
    .newest_ctx        (newest_ctx),
    .read_load         (read_load),
    .prepare           (prepare),
    .error_load        (error_load),
    .y_out             (y_out),
    .err_out           (err_out),
    .issue_op          (issue_op),
    .write_op          (write_op),
    .recip_almost_done (recip_almost_done),
    .recip_almost_ctx  (recip_almost_ctx),
    .norm_start        (norm_start),
    .norm_ctx          (norm_ctx),
    .norm_addr         (norm_addr),
    .norm_apply        (norm_apply),
    .sram_ce           (sram_ce),
    .sram_we           (sram_we),
    .sram_addr         (sram_addr),
    .write_ctx         (write_ctx),
    .walk              (walk),
    .walk_addr         (walk_addr),
    .update_enable     (update_enable),
    .update_any        (update_any),
    .wb_done           (wb_done),
    .init_done         (init_done)
  );

  for (genvar u = 0; u < MAC_UNITS; u++) begin : g_select
    assign issue_select[u] = issue_op[u].select;
  end

  // Update clocks, gated off while no training bin is in flight
  // The shared gate, for the reciprocal and the gain, also runs during reset,
  // so that the reciprocal's valid flops are cleared.
  logic [1:0] update_clk;
  logic       shared_update_clk;

  for (genvar c = 0; c < 2; c++) begin : g_update_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (update_enable[c]),
      .scan_en   (scan_en),
      .clk_gated (update_clk[c])
    );
  end

  clock_gate u_shared_gate (
    .clk       (clk),
    .enable    (update_any | rst),
    .scan_en   (scan_en),
    .clk_gated (shared_update_clk)
  );

  // SRAMs: P upper triangle, W rows 0 and 1, W rows 2 and 3
  // Each SRAM's clock is gated by its access enable inside sram_64x256.
  localparam logic [255:0] P_INIT = {192'd0, {4{16'd8192}}};
  localparam logic [255:0] W0_INIT = {80'd0, 16'd8192, 144'd0, 16'd8192};
  localparam logic [255:0] W1_INIT = {16'd0, 16'd8192, 144'd0, 16'd8192, 64'd0};

  logic [255:0] read_p;
  logic [255:0] read_w0;
  logic [255:0] read_w1;
  logic [255:0] write_p;
  logic [255:0] write_w0;
  logic [255:0] write_w1;

  sram_64x256 u_pmem (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[0]),
    .we      (sram_we[0]),
    .addr    (sram_addr[0]),
    .wdata   (walk ? P_INIT : write_p),
    .rdata   (read_p)
  );

  sram_64x256 u_wmem0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[1]),
    .we      (sram_we[1]),
    .addr    (sram_addr[1]),
    .wdata   (walk ? W0_INIT : write_w0),
    .rdata   (read_w0)
  );

  sram_64x256 u_wmem1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[2]),
    .we      (sram_we[2]),
    .addr    (sram_addr[2]),
    .wdata   (walk ? W1_INIT : write_w1),
    .rdata   (read_w1)
  );

  // Block exponents and renormalization
  logic [EXP_BITS-1:0]   read_exponent;
  logic [15:0][15:0]     norm_values;
  logic [EXP_BITS-1:0]   norm_exponent;
  logic [15:0][15:0]     norm_result;

  p_normalize u_normalize (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_addr     (in_addr),
    .read_exponent (read_exponent),
    .walk_write    (walk),
    .walk_addr     (walk_addr),
    .walk_exponent (delta),
    .start         (norm_start),
    .addr          (norm_addr),
    .exponent      (norm_exponent),
    .values        (norm_values),
    .apply         (norm_apply),
    .normalized    (norm_result)
  );

  // MAC units
  logic [MAC_UNITS-1:0]                  mac_valid;
  logic [MAC_UNITS-1:0][COEF_BITS-1:0]   mac_a_re;
  logic [MAC_UNITS-1:0][COEF_BITS-1:0]   mac_a_im;
  logic [MAC_UNITS-1:0][15:0]            mac_b_re;
  logic [MAC_UNITS-1:0][15:0]            mac_b_im;
  logic [MAC_UNITS-1:0]                  mac_conj;
  mac_base_t [MAC_UNITS-1:0]             mac_base;
  logic [MAC_UNITS-1:0][15:0]            mac_addend_re;
  logic [MAC_UNITS-1:0][15:0]            mac_addend_im;
  logic [MAC_UNITS-1:0][SHIFT_BITS-1:0]  mac_shift;
  logic [MAC_UNITS-1:0][ACC_BITS-1:0]    mac_link_re;
  logic [MAC_UNITS-1:0][ACC_BITS-1:0]    mac_link_im;
  logic [ACC_BITS-1:0]                   mac_term;
  logic [MAC_UNITS-1:0][ACC_BITS-1:0]    acc_re;
  logic [MAC_UNITS-1:0][ACC_BITS-1:0]    acc_im;
  logic [MAC_UNITS-1:0][15:0]            result_re;
  logic [MAC_UNITS-1:0][15:0]            result_im;

  for (genvar u = 0; u < MAC_UNITS; u++) begin : g_mac
    cmac u_cmac (
      .clk        (clk),
      .rst        (rst),
      .op_valid   (mac_valid[u]),
      .a_re       (mac_a_re[u]),
      .a_im       (mac_a_im[u]),
      .b_re       (mac_b_re[u]),
      .b_im       (mac_b_im[u]),
      .conj       (mac_conj[u]),
      .base       (mac_base[u]),
      .addend_re  (mac_addend_re[u]),
      .addend_im  (mac_addend_im[u]),
      .shift      (mac_shift[u]),
      .link_re    (mac_link_re[u]),
      .link_im    (mac_link_im[u]),
      .term       (mac_term),
      .acc_re     (acc_re[u]),
      .acc_im     (acc_im[u]),
      .result_re  (result_re[u]),
      .result_im  (result_im[u])
    );
  end

  // Reciprocal of alpha, taken from the accumulator of the last quadratic-form term
  logic                recip_start;
  logic                recip_start_ctx;
  logic [ACC_BITS-1:0] recip_alpha;
  logic                recip_done;
  logic                recip_ctx;
  logic [14:0]         recip_rm;
  logic [4:0]          recip_rsh;

  always_comb begin
    recip_start = 1'b0;
    recip_start_ctx = 1'b0;
    recip_alpha = acc_re[0];
    for (int u = 0; u < MAC_UNITS; u++) begin
      if (write_op[u].valid && (write_op[u].dest == DEST_ALPHA)) begin
        recip_start = 1'b1;
        recip_start_ctx = write_op[u].ctx;
        recip_alpha = acc_re[u];
      end
    end
  end

  recip u_recip (
    .clk             (shared_update_clk),
    .rst             (rst),
    .start           (recip_start),
    .start_ctx       (recip_start_ctx),
    .alpha           (recip_alpha),
    .almost_done     (recip_almost_done),
    .almost_done_ctx (recip_almost_ctx),
    .done            (recip_done),
    .done_ctx        (recip_ctx),
    .rm              (recip_rm),
    .rsh             (recip_rsh)
  );

  // Operands and results
  logic [127:0] lanes;

  operand_regs u_operands (
    .clk            (clk),
    .update_clk        (update_clk),
    .shared_update_clk (shared_update_clk),
    .scan_en           (scan_en),
    .x_samples      (in_x),
    .d_samples      (in_ref),
    .cfg_lambda     (lambda),
    .cfg_lambda_inv (lambda_inv),
    .cfg_delta      (delta),
    .newest_ctx     (newest_ctx),
    .read_load      (read_load),
    .read_exponent  (read_exponent),
    .prepare        (prepare),
    .read_p         (read_p),
    .read_w0        (read_w0),
    .read_w1        (read_w1),
    .error_load     (error_load),
    .issue          (issue_select),
    .mac_valid      (mac_valid),
    .mac_a_re       (mac_a_re),
    .mac_a_im       (mac_a_im),
    .mac_b_re       (mac_b_re),
    .mac_b_im       (mac_b_im),
    .mac_conj       (mac_conj),
    .mac_base       (mac_base),
    .mac_addend_re  (mac_addend_re),
    .mac_addend_im  (mac_addend_im),
    .mac_shift      (mac_shift),
    .mac_link_re    (mac_link_re),
    .mac_link_im    (mac_link_im),
    .mac_term       (mac_term),
    .acc_re         (acc_re),
    .acc_im         (acc_im),
    .write_op       (write_op),
    .result_re      (result_re),
    .result_im      (result_im),
    .recip_done     (recip_done),
    .recip_ctx      (recip_ctx),
    .recip_rm       (recip_rm),
    .recip_rsh      (recip_rsh),
    .norm_ctx       (norm_ctx),
    .norm_values    (norm_values),
    .norm_exponent  (norm_exponent),
    .norm_apply     (norm_apply),
    .norm_result    (norm_result),
    .p_write_ctx    (write_ctx[0]),
    .w0_write_ctx   (write_ctx[1]),
    .w1_write_ctx   (write_ctx[2]),
    .write_p        (write_p),
    .write_w0       (write_w0),
    .write_w1       (write_w1),
    .lanes          (lanes)
  );

  // Output registers, zero while not valid
  logic [63:0] powers;

  for (genvar i = 0; i < 4; i++) begin : g_power
    assign powers[16*i +: 16] = lanes[32*i +: 16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rt_valid <= 1'b0;
      rt_y <= '0;
      rt_err_valid <= 1'b0;
      rt_err <= '0;
      rt_wb_done <= 1'b0;
      rt_init_done <= 1'b0;
    end else begin
      rt_valid <= y_out;
      rt_y <= y_out ? lanes : '0;
      rt_err_valid <= err_out;
      rt_err <= err_out ? powers : '0;
      rt_wb_done <= wb_done;
      rt_init_done <= init_done;
    end
  end

  assign scan_out = '0;

endmodule
