// Howse-EQ top level: bin admission and broadcast, eight RLS partitions with
// a bus stage for each pair, the ordered return path, the error-power monitor
// and the APB registers with their crossings to the core clock.
module howse_eq (
  input  logic         clk,
  input  logic         rst_n,

  // bin input
  input  logic         bin_in_valid,
  input  logic         bin_in_frame_start,
  output logic         bin_in_ready,
  input  logic [191:0] bin_in_data,
  input  logic [8:0]   bin_in_index,

  // equalized output
  output logic         eq_out_valid,
  input  logic         eq_out_ready,
  output logic [127:0] eq_out_data,
  output logic [8:0]   eq_out_index,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // Broadcast and configuration
  logic [7:0]  bc_valid;
  logic [5:0]  bc_addr;
  logic [95:0] bc_x;
  logic [95:0] bc_ref;
  logic        bc_train;
  logic [15:0] cfg_lambda;
  logic [15:0] cfg_lambda_inv;
  logic [5:0]  cfg_delta;
  logic        cfg_init;

  // Broadcast and configuration after the pair stages
  logic [7:0]       stage_bc_valid;
  logic [3:0][5:0]  stage_bc_addr;
  logic [3:0][95:0] stage_bc_x;
  logic [3:0][95:0] stage_bc_ref;
  logic [3:0]       stage_bc_train;
  logic [3:0][15:0] stage_cfg_lambda;
  logic [3:0][15:0] stage_cfg_lambda_inv;
  logic [3:0][5:0]  stage_cfg_delta;
  logic [3:0]       stage_cfg_init;

  // Partition returns
  logic [7:0]        rt_valid;
  logic [7:0][127:0] rt_y;
  logic [7:0]        rt_err_valid;
  logic [7:0][63:0]  rt_err;
  logic [7:0]        rt_wb_done;
  logic [7:0]        rt_init_done;

  // Returns after the pair stages
  logic [3:0]        pair_rt_valid;
  logic [3:0][127:0] pair_rt_y;
  logic [3:0]        pair_rt_err_valid;
  logic [3:0][63:0]  pair_rt_err;
  logic [7:0]        stage_wb_done;
  logic [7:0]        stage_init_done;

  // Between the units
  logic         alloc_valid;
  logic [8:0]   alloc_index;
  logic         credit_release;
  logic         err_valid;
  logic [63:0]  err_power;
  logic         frame_done;
  logic [127:0] frame_sums;
  logic         order_error;
  logic         order_error_set;
  logic         sums_copied;
  logic [127:0] error_power;

  // Control word
  logic        pending;
  logic        pending_init;
  logic        pending_train;
  logic [15:0] pending_lambda;
  logic [15:0] pending_lambda_inv;
  logic [5:0]  pending_delta;
  logic        apply;
  logic        init_busy;
  logic        send_request;
  logic        send_train;
  logic [15:0] send_lambda;
  logic [15:0] send_lambda_inv;
  logic [5:0]  send_delta;
  logic        send_init;
  logic        send_taken;
  logic        crossing_busy;
  logic        init_crossing;
  logic        resend_request;
  logic        core_busy;
  logic        core_init_busy;

  bin_ingress u_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bin_in_valid       (bin_in_valid),
    .bin_in_ready       (bin_in_ready),
    .bin_in_frame_start (bin_in_frame_start),
    .bin_in_data        (bin_in_data),
    .bin_in_index       (bin_in_index),
    .bc_valid           (bc_valid),
    .bc_addr            (bc_addr),
    .bc_x               (bc_x),
    .bc_ref             (bc_ref),
    .bc_train           (bc_train),
    .cfg_lambda         (cfg_lambda),
    .cfg_lambda_inv     (cfg_lambda_inv),
    .cfg_delta          (cfg_delta),
    .cfg_init           (cfg_init),
    .rt_wb_done         (stage_wb_done),
    .rt_init_done       (stage_init_done),
    .alloc_valid        (alloc_valid),
    .alloc_index        (alloc_index),
    .credit_release     (credit_release),
    .pending            (pending),
    .pending_init       (pending_init),
    .pending_train      (pending_train),
    .pending_lambda     (pending_lambda),
    .pending_lambda_inv (pending_lambda_inv),
    .pending_delta      (pending_delta),
    .apply              (apply),
    .init_busy          (init_busy),
    .order_error        (order_error)
  );

  // Partitions
  rls_engine u_engine0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bc_valid       (stage_bc_valid[0]),
    .bc_addr        (stage_bc_addr[0]),
    .bc_x           (stage_bc_x[0]),
    .bc_ref         (stage_bc_ref[0]),
    .bc_train       (stage_bc_train[0]),
    .cfg_lambda     (stage_cfg_lambda[0]),
    .cfg_lambda_inv (stage_cfg_lambda_inv[0]),
    .cfg_delta      (stage_cfg_delta[0]),
    .cfg_init       (stage_cfg_init[0]),
    .rt_valid       (rt_valid[0]),
    .rt_y           (rt_y[0]),
    .rt_err_valid   (rt_err_valid[0]),
    .rt_err         (rt_err[0]),
    .rt_wb_done     (rt_wb_done[0]),
    .rt_init_done   (rt_init_done[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  rls_engine u_engine1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bc_valid       (stage_bc_valid[1]),
    .bc_addr        (stage_bc_addr[0]),
    .bc_x           (stage_bc_x[0]),
    .bc_ref         (stage_bc_ref[0]),
    .bc_train       (stage_bc_train[0]),
    .cfg_lambda     (stage_cfg_lambda[0]),
    .cfg_lambda_inv (stage_cfg_lambda_inv[0]),
    .cfg_delta      (stage_cfg_delta[0]),
    .cfg_init       (stage_cfg_init[0]),
    .rt_valid       (rt_valid[1]),
    .rt_y           (rt_y[1]),
    .rt_err_valid   (rt_err_valid[1]),
    .rt_err         (rt_err[1]),
    .rt_wb_done     (rt_wb_done[1]),
    .rt_init_done   (rt_init_done[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  rls_engine u_engine2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bc_valid       (stage_bc_valid[2]),
    .bc_addr        (stage_bc_addr[1]),
    .bc_x           (stage_bc_x[1]),
    .bc_ref         (stage_bc_ref[1]),
    .bc_train       (stage_bc_train[1]),
    .cfg_lambda     (stage_cfg_lambda[1]),
    .cfg_lambda_inv (stage_cfg_lambda_inv[1]),
    .cfg_delta      (stage_cfg_delta[1]),
    .cfg_init       (stage_cfg_init[1]),
    .rt_valid       (rt_valid[2]),
    .rt_y           (rt_y[2]),
    .rt_err_valid   (rt_err_valid[2]),
    .rt_err         (rt_err[2]),
    .rt_wb_done     (rt_wb_done[2]),
    .rt_init_done   (rt_init_done[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  rls_engine u_engine3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bc_valid       (stage_bc_valid[3]),
    .bc_addr        (stage_bc_addr[1]),
    .bc_x           (stage_bc_x[1]),
    .bc_ref         (stage_bc_ref[1]),
    .bc_train       (stage_bc_train[1]),
    .cfg_lambda     (stage_cfg_lambda[1]),
    .cfg_lambda_inv (stage_cfg_lambda_inv[1]),
    .cfg_delta      (stage_cfg_delta[1]),
    .cfg_init       (stage_cfg_init[1]),
    .rt_valid       (rt_valid[3]),
    .rt_y           (rt_y[3]),
    .rt_err_valid   (rt_err_valid[3]),
    .rt_err         (rt_err[3]),
    .rt_wb_done     (rt_wb_done[3]),
    .rt_init_done   (rt_init_done[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  rls_engine u_engine4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bc_valid       (stage_bc_valid[4]),
    .bc_addr        (stage_bc_addr[2]),
    .bc_x           (stage_bc_x[2]),
    .bc_ref         (stage_bc_ref[2]),
    .bc_train       (stage_bc_train[2]),
    .cfg_lambda     (stage_cfg_lambda[2]),
    .cfg_lambda_inv (stage_cfg_lambda_inv[2]),
    .cfg_delta      (stage_cfg_delta[2]),
    .cfg_init       (stage_cfg_init[2]),
    .rt_valid       (rt_valid[4]),
    .rt_y           (rt_y[4]),
    .rt_err_valid   (rt_err_valid[4]),
    .rt_err         (rt_err[4]),
    .rt_wb_done     (rt_wb_done[4]),
    .rt_init_done   (rt_init_done[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  rls_engine u_engine5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bc_valid       (stage_bc_valid[5]),
    .bc_addr        (stage_bc_addr[2]),
    .bc_x           (stage_bc_x[2]),
    .bc_ref         (stage_bc_ref[2]),
    .bc_train       (stage_bc_train[2]),
    .cfg_lambda     (stage_cfg_lambda[2]),
    .cfg_lambda_inv (stage_cfg_lambda_inv[2]),
    .cfg_delta      (stage_cfg_delta[2]),
    .cfg_init       (stage_cfg_init[2]),
    .rt_valid       (rt_valid[5]),
    .rt_y           (rt_y[5]),
    .rt_err_valid   (rt_err_valid[5]),
    .rt_err         (rt_err[5]),
    .rt_wb_done     (rt_wb_done[5]),
    .rt_init_done   (rt_init_done[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  rls_engine u_engine6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bc_valid       (stage_bc_valid[6]),
    .bc_addr        (stage_bc_addr[3]),
    .bc_x           (stage_bc_x[3]),
    .bc_ref         (stage_bc_ref[3]),
    .bc_train       (stage_bc_train[3]),
    .cfg_lambda     (stage_cfg_lambda[3]),
    .cfg_lambda_inv (stage_cfg_lambda_inv[3]),
    .cfg_delta      (stage_cfg_delta[3]),
    .cfg_init       (stage_cfg_init[3]),
    .rt_valid       (rt_valid[6]),
    .rt_y           (rt_y[6]),
    .rt_err_valid   (rt_err_valid[6]),
    .rt_err         (rt_err[6]),
    .rt_wb_done     (rt_wb_done[6]),
    .rt_init_done   (rt_init_done[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  rls_engine u_engine7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bc_valid       (stage_bc_valid[7]),
    .bc_addr        (stage_bc_addr[3]),
    .bc_x           (stage_bc_x[3]),
    .bc_ref         (stage_bc_ref[3]),
    .bc_train       (stage_bc_train[3]),
    .cfg_lambda     (stage_cfg_lambda[3]),
    .cfg_lambda_inv (stage_cfg_lambda_inv[3]),
    .cfg_delta      (stage_cfg_delta[3]),
    .cfg_init       (stage_cfg_init[3]),
    .rt_valid       (rt_valid[7]),
    .rt_y           (rt_y[7]),
    .rt_err_valid   (rt_err_valid[7]),
    .rt_err         (rt_err[7]),
    .rt_wb_done     (rt_wb_done[7]),
    .rt_init_done   (rt_init_done[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  // Chains 16 and 17 are the top's own, stitched after synthesis
  assign scan_out[17:16] = 2'b00;

  // Bus stages, one for each partition pair in the spine that the pair faces
  pair_stage u_stage0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .root_bc_valid       (bc_valid[1:0]),
    .root_bc_addr        (bc_addr),
    .root_bc_x           (bc_x),
    .root_bc_ref         (bc_ref),
    .root_bc_train       (bc_train),
    .root_cfg_lambda     (cfg_lambda),
    .root_cfg_lambda_inv (cfg_lambda_inv),
    .root_cfg_delta      (cfg_delta),
    .root_cfg_init       (cfg_init),
    .bc_valid            (stage_bc_valid[1:0]),
    .bc_addr             (stage_bc_addr[0]),
    .bc_x                (stage_bc_x[0]),
    .bc_ref              (stage_bc_ref[0]),
    .bc_train            (stage_bc_train[0]),
    .cfg_lambda          (stage_cfg_lambda[0]),
    .cfg_lambda_inv      (stage_cfg_lambda_inv[0]),
    .cfg_delta           (stage_cfg_delta[0]),
    .cfg_init            (stage_cfg_init[0]),
    .rt_valid            (rt_valid[1:0]),
    .rt_y                (rt_y[1:0]),
    .rt_err_valid        (rt_err_valid[1:0]),
    .rt_err              (rt_err[1:0]),
    .rt_wb_done          (rt_wb_done[1:0]),
    .rt_init_done        (rt_init_done[1:0]),
    .root_rt_valid       (pair_rt_valid[0]),
    .root_rt_y           (pair_rt_y[0]),
    .root_rt_err_valid   (pair_rt_err_valid[0]),
    .root_rt_err         (pair_rt_err[0]),
    .root_rt_wb_done     (stage_wb_done[1:0]),
    .root_rt_init_done   (stage_init_done[1:0])
  );

  pair_stage u_stage1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .root_bc_valid       (bc_valid[3:2]),
    .root_bc_addr        (bc_addr),
    .root_bc_x           (bc_x),
    .root_bc_ref         (bc_ref),
    .root_bc_train       (bc_train),
    .root_cfg_lambda     (cfg_lambda),
    .root_cfg_lambda_inv (cfg_lambda_inv),
    .root_cfg_delta      (cfg_delta),
    .root_cfg_init       (cfg_init),
    .bc_valid            (stage_bc_valid[3:2]),
    .bc_addr             (stage_bc_addr[1]),
    .bc_x                (stage_bc_x[1]),
    .bc_ref              (stage_bc_ref[1]),
    .bc_train            (stage_bc_train[1]),
    .cfg_lambda          (stage_cfg_lambda[1]),
    .cfg_lambda_inv      (stage_cfg_lambda_inv[1]),
    .cfg_delta           (stage_cfg_delta[1]),
    .cfg_init            (stage_cfg_init[1]),
    .rt_valid            (rt_valid[3:2]),
    .rt_y                (rt_y[3:2]),
    .rt_err_valid        (rt_err_valid[3:2]),
    .rt_err              (rt_err[3:2]),
    .rt_wb_done          (rt_wb_done[3:2]),
    .rt_init_done        (rt_init_done[3:2]),
    .root_rt_valid       (pair_rt_valid[1]),
    .root_rt_y           (pair_rt_y[1]),
    .root_rt_err_valid   (pair_rt_err_valid[1]),
    .root_rt_err         (pair_rt_err[1]),
    .root_rt_wb_done     (stage_wb_done[3:2]),
    .root_rt_init_done   (stage_init_done[3:2])
  );

  pair_stage u_stage2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .root_bc_valid       (bc_valid[5:4]),
    .root_bc_addr        (bc_addr),
    .root_bc_x           (bc_x),
    .root_bc_ref         (bc_ref),
    .root_bc_train       (bc_train),
    .root_cfg_lambda     (cfg_lambda),
    .root_cfg_lambda_inv (cfg_lambda_inv),
    .root_cfg_delta      (cfg_delta),
    .root_cfg_init       (cfg_init),
    .bc_valid            (stage_bc_valid[5:4]),
    .bc_addr             (stage_bc_addr[2]),
    .bc_x                (stage_bc_x[2]),
    .bc_ref              (stage_bc_ref[2]),
    .bc_train            (stage_bc_train[2]),
    .cfg_lambda          (stage_cfg_lambda[2]),
    .cfg_lambda_inv      (stage_cfg_lambda_inv[2]),
    .cfg_delta           (stage_cfg_delta[2]),
    .cfg_init            (stage_cfg_init[2]),
    .rt_valid            (rt_valid[5:4]),
    .rt_y                (rt_y[5:4]),
    .rt_err_valid        (rt_err_valid[5:4]),
    .rt_err              (rt_err[5:4]),
    .rt_wb_done          (rt_wb_done[5:4]),
    .rt_init_done        (rt_init_done[5:4]),
    .root_rt_valid       (pair_rt_valid[2]),
    .root_rt_y           (pair_rt_y[2]),
    .root_rt_err_valid   (pair_rt_err_valid[2]),
    .root_rt_err         (pair_rt_err[2]),
    .root_rt_wb_done     (stage_wb_done[5:4]),
    .root_rt_init_done   (stage_init_done[5:4])
  );

  pair_stage u_stage3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .root_bc_valid       (bc_valid[7:6]),
    .root_bc_addr        (bc_addr),
    .root_bc_x           (bc_x),
    .root_bc_ref         (bc_ref),
    .root_bc_train       (bc_train),
    .root_cfg_lambda     (cfg_lambda),
    .root_cfg_lambda_inv (cfg_lambda_inv),
    .root_cfg_delta      (cfg_delta),
    .root_cfg_init       (cfg_init),
    .bc_valid            (stage_bc_valid[7:6]),
    .bc_addr             (stage_bc_addr[3]),
    .bc_x                (stage_bc_x[3]),
    .bc_ref              (stage_bc_ref[3]),
    .bc_train            (stage_bc_train[3]),
    .cfg_lambda          (stage_cfg_lambda[3]),
    .cfg_lambda_inv      (stage_cfg_lambda_inv[3]),
    .cfg_delta           (stage_cfg_delta[3]),
    .cfg_init            (stage_cfg_init[3]),
    .rt_valid            (rt_valid[7:6]),
    .rt_y                (rt_y[7:6]),
    .rt_err_valid        (rt_err_valid[7:6]),
    .rt_err              (rt_err[7:6]),
    .rt_wb_done          (rt_wb_done[7:6]),
    .rt_init_done        (rt_init_done[7:6]),
    .root_rt_valid       (pair_rt_valid[3]),
    .root_rt_y           (pair_rt_y[3]),
    .root_rt_err_valid   (pair_rt_err_valid[3]),
    .root_rt_err         (pair_rt_err[3]),
    .root_rt_wb_done     (stage_wb_done[7:6]),
    .root_rt_init_done   (stage_init_done[7:6])
  );

  bin_gather u_gather (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .rt_valid       (pair_rt_valid),
    .rt_y           (pair_rt_y),
    .rt_err_valid   (pair_rt_err_valid),
    .rt_err         (pair_rt_err),
    .err_valid      (err_valid),
    .err_power      (err_power),
    .eq_out_valid   (eq_out_valid),
    .eq_out_ready   (eq_out_ready),
    .eq_out_data    (eq_out_data),
    .eq_out_index   (eq_out_index),
    .credit_release (credit_release)
  );

  err_monitor u_monitor (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .alloc_valid (alloc_valid),
    .alloc_index (alloc_index),
    .err_valid   (err_valid),
    .err_power   (err_power),
    .frame_done  (frame_done),
    .frame_sums  (frame_sums)
  );

  // Crossings
  cfg_sync u_cfg_sync (
    .apb_clk            (apb_pclk),
    .apb_rst_n          (apb_rst_n),
    .send_request       (send_request),
    .send_train         (send_train),
    .send_lambda        (send_lambda),
    .send_lambda_inv    (send_lambda_inv),
    .send_delta         (send_delta),
    .send_init          (send_init),
    .send_taken         (send_taken),
    .crossing_busy      (crossing_busy),
    .init_crossing      (init_crossing),
    .resend_request     (resend_request),
    .core_busy          (core_busy),
    .core_init_busy     (core_init_busy),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .apply              (apply),
    .init_busy          (init_busy),
    .pending            (pending),
    .pending_init       (pending_init),
    .pending_train      (pending_train),
    .pending_lambda     (pending_lambda),
    .pending_lambda_inv (pending_lambda_inv),
    .pending_delta      (pending_delta)
  );

  mon_sync u_mon_sync (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_done      (frame_done),
    .frame_sums      (frame_sums),
    .order_error     (order_error),
    .apb_clk         (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .error_power     (error_power),
    .order_error_set (order_error_set),
    .sums_copied     (sums_copied)
  );

  // APB registers
  apb_regs u_apb_regs (
    .apb_clk         (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .send_request    (send_request),
    .send_train      (send_train),
    .send_lambda     (send_lambda),
    .send_lambda_inv (send_lambda_inv),
    .send_delta      (send_delta),
    .send_init       (send_init),
    .send_taken      (send_taken),
    .crossing_busy   (crossing_busy),
    .init_crossing   (init_crossing),
    .resend_request  (resend_request),
    .core_busy       (core_busy),
    .core_init_busy  (core_init_busy),
    .error_power     (error_power),
    .order_error_set (order_error_set),
    .sums_copied     (sums_copied)
  );

endmodule
