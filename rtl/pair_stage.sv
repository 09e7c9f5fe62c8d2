// Bus register stage of one partition pair, placed in the spine next to the
// pair's port edges. The broadcast and the configuration pass one register on
// their way to the pair, and the pair's two return buses are ORed and pass one
// register on their way back. Every partition port then has a short hop to a
// top register, and the long haul through the spines runs register to register.
module pair_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // from the broadcast root
  input  logic [1:0]        root_bc_valid,
  input  logic [5:0]        root_bc_addr,
  input  logic [95:0]       root_bc_x,
  input  logic [95:0]       root_bc_ref,
  input  logic              root_bc_train,
  input  logic [15:0]       root_cfg_lambda,
  input  logic [15:0]       root_cfg_lambda_inv,
  input  logic [5:0]        root_cfg_delta,
  input  logic              root_cfg_init,

  // to the pair
  output logic [1:0]        bc_valid,
  output logic [5:0]        bc_addr,
  output logic [95:0]       bc_x,
  output logic [95:0]       bc_ref,
  output logic              bc_train,
  output logic [15:0]       cfg_lambda,
  output logic [15:0]       cfg_lambda_inv,
  output logic [5:0]        cfg_delta,
  output logic              cfg_init,

  // from the pair
  input  logic [1:0]        rt_valid,
  input  logic [1:0][127:0] rt_y,
  input  logic [1:0]        rt_err_valid,
  input  logic [1:0][63:0]  rt_err,
  input  logic [1:0]        rt_wb_done,
  input  logic [1:0]        rt_init_done,

  // to the gather root and admission
  output logic              root_rt_valid,
  output logic [127:0]      root_rt_y,
  output logic              root_rt_err_valid,
  output logic [63:0]       root_rt_err,
  output logic [1:0]        root_rt_wb_done,
  output logic [1:0]        root_rt_init_done
);

  // Broadcast stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 2'b00;
      cfg_init <= 1'b0;
    end else begin
      bc_valid <= root_bc_valid;
      cfg_init <= root_cfg_init;
    end
  end

  // The bin bus loads only for the pair's own bins, about two cycles in forty,
  // and holds its last bin otherwise, which the partitions read only with
  // their bc_valid.
  logic bin_clk;

  clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (root_bc_valid[0] | root_bc_valid[1]),
    .scan_en   (scan_en),
    .clk_gated (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bc_addr <= root_bc_addr;
    bc_x <= root_bc_x;
    bc_ref <= root_bc_ref;
    bc_train <= root_bc_train;
  end

  always_ff @(posedge clk) begin
    cfg_lambda <= root_cfg_lambda;
    cfg_lambda_inv <= root_cfg_lambda_inv;
    cfg_delta <= root_cfg_delta;
  end

  // Return stage
  // The returns are zero when idle, so the OR of the pair stays zero without a
  // valid, as the gather root requires.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_rt_valid <= 1'b0;
      root_rt_err_valid <= 1'b0;
      root_rt_wb_done <= 2'b00;
      root_rt_init_done <= 2'b00;
    end else begin
      root_rt_valid <= rt_valid[0] | rt_valid[1];
      root_rt_err_valid <= rt_err_valid[0] | rt_err_valid[1];
      root_rt_wb_done <= rt_wb_done;
      root_rt_init_done <= rt_init_done;
    end
  end

  always_ff @(posedge clk) begin
    root_rt_y <= rt_y[0] | rt_y[1];
    root_rt_err <= rt_err[0] | rt_err[1];
  end

  // The two partitions of a pair never return in the same cycle, and the
  // return data stay zero without their valids
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rt_valid[0] & rt_valid[1]));
      assert (!(rt_err_valid[0] & rt_err_valid[1]));
      assert (root_rt_valid | (root_rt_y == '0));
      assert (root_rt_err_valid | (root_rt_err == '0));
    end
  end

endmodule
