// Four-state reset check of howse_eq: no control output unknown after both resets
module howse_eq_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.176;
  localparam real APB_PERIOD = 10.0;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic bin_in_ready;
  logic eq_out_valid;
  logic [127:0] eq_out_data;
  logic [8:0] eq_out_index;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [17:0] scan_out;

  // Inputs idle, scan off
  howse_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .bin_in_valid(1'b0),
    .bin_in_frame_start(1'b0),
    .bin_in_ready(bin_in_ready),
    .bin_in_data('0),
    .bin_in_index('0),
    .eq_out_valid(eq_out_valid),
    .eq_out_ready(1'b1),
    .eq_out_data(eq_out_data),
    .eq_out_index(eq_out_index),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;
  initial forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;

  // Partition ports, seen from the top
  logic [7:0] rt_valid;
  logic [7:0] rt_err_valid;
  logic [7:0] rt_wb_done;
  logic [7:0] rt_init_done;

  assign rt_valid = {dut.u_engine7.rt_valid, dut.u_engine6.rt_valid, dut.u_engine5.rt_valid,
                     dut.u_engine4.rt_valid, dut.u_engine3.rt_valid, dut.u_engine2.rt_valid,
                     dut.u_engine1.rt_valid, dut.u_engine0.rt_valid};
  assign rt_err_valid = {dut.u_engine7.rt_err_valid, dut.u_engine6.rt_err_valid, dut.u_engine5.rt_err_valid,
                         dut.u_engine4.rt_err_valid, dut.u_engine3.rt_err_valid, dut.u_engine2.rt_err_valid,
                         dut.u_engine1.rt_err_valid, dut.u_engine0.rt_err_valid};
  assign rt_wb_done = {dut.u_engine7.rt_wb_done, dut.u_engine6.rt_wb_done, dut.u_engine5.rt_wb_done,
                       dut.u_engine4.rt_wb_done, dut.u_engine3.rt_wb_done, dut.u_engine2.rt_wb_done,
                       dut.u_engine1.rt_wb_done, dut.u_engine0.rt_wb_done};
  assign rt_init_done = {dut.u_engine7.rt_init_done, dut.u_engine6.rt_init_done, dut.u_engine5.rt_init_done,
                         dut.u_engine4.rt_init_done, dut.u_engine3.rt_init_done, dut.u_engine2.rt_init_done,
                         dut.u_engine1.rt_init_done, dut.u_engine0.rt_init_done};

  int unknowns = 0;
  int core_checks = 0;
  int apb_checks = 0;
  bit released = 0;
  bit data_unknown = 0;

  function automatic void check(string name, logic [127:0] value, int width);
    logic [127:0] mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
    string bits;
    if ($isunknown(value & mask)) begin
      unknowns++;
      bits = $sformatf("%b", value);
      if (unknowns <= REPORT_LIMIT)
        $display("%0.3f ns: %s is %s", $realtime, name, bits.substr(128 - width, 127));
    end
  endfunction

  // The ready outputs fall as soon as their reset is asserted
  always @(negedge clk) begin
    check("bin_in_ready", bin_in_ready, 1);
    if (released) begin
      check("eq_out_valid", eq_out_valid, 1);
      check("scan_out", scan_out, 18);
      check("rt_valid", rt_valid, 8);
      check("rt_err_valid", rt_err_valid, 8);
      check("rt_wb_done", rt_wb_done, 8);
      check("rt_init_done", rt_init_done, 8);
      if ($isunknown({eq_out_data, eq_out_index}))
        data_unknown = 1;
      core_checks++;
    end
  end

  always @(negedge apb_pclk) begin
    check("apb_pready", apb_pready, 1);
    if (released) begin
      check("apb_pslverr", apb_pslverr, 1);
      check("apb_prdata", apb_prdata, 32);
      apb_checks++;
    end
  end

  // Both resets from an unknown start, then idle inputs
  real reset_ns = 4 * APB_PERIOD;
  int cycles = 2000;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("cycles=%d", cycles));
    #(reset_ns + 0.3);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    released = 1;
    repeat (cycles) @(posedge clk);
    #1;

    $display("reset %0.1f ns, %0d clk and %0d apb_pclk cycles checked after release", reset_ns, core_checks,
             apb_checks);
    $display("bin_in_ready %b, eq_out_valid %b, apb_pready %b, apb_pslverr %b, apb_prdata %h, rt_init_done %b",
             bin_in_ready, eq_out_valid, apb_pready, apb_pslverr, apb_prdata, rt_init_done);
    if (data_unknown)
      $display("note: eq_out_data or eq_out_index unknown while eq_out_valid is low, which is allowed");
    if (unknowns > 0)
      $error("%0d unknown control values after reset", unknowns);
    else
      $display("reset check passed");
    $finish;
  end

endmodule
