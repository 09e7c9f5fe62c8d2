// Partition rls_engine fed at a constant bin spacing or random gaps, with ages of rt_wb_done
module rls_engine_spacing_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import howse_pkg::*;

  // Bench limits
  localparam real CLK_PERIOD = 1.176;
  localparam real SKEW = 0.1;
  localparam int MAX_BINS = 16384;
  localparam int MAX_AGE = 1024;
  localparam int RESET_CYCLES = 8;
  localparam int INIT_LIMIT = 2000;
  localparam int DRAIN_LIMIT = 4 * MAX_AGE;

  // A pulse passes the top's return stage, retire counter, broadcast register and the
  // pair's broadcast stage before the bin after next can reach the partition.
  localparam int RETIRE_DELAY = 4;

  // Settings
  int spacing = OCCUPANCY;
  int gap_max = OCCUPANCY + 50;
  bit random_gaps = 1'b0;
  int age_limit = 2 * OCCUPANCY - RETIRE_DELAY;
  int unsigned seed = 1;
  int unsigned random_state;
  string case_dir = "build/spacing/cases";

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bc_valid = 1'b0;
  logic [5:0] bc_addr = '0;
  logic [95:0] bc_x = '0;
  logic [95:0] bc_ref = '0;
  logic bc_train = 1'b1;
  logic [15:0] cfg_lambda = 16'hFC00;
  logic [15:0] cfg_lambda_inv = 16'h4104;
  logic [5:0] cfg_delta = 6'd2;
  logic cfg_init = 1'b0;
  logic rt_valid;
  logic [127:0] rt_y;
  logic rt_err_valid;
  logic [63:0] rt_err;
  logic rt_wb_done;
  logic rt_init_done;
  logic [1:0] scan_out;

  rls_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(bc_valid),
    .bc_addr(bc_addr),
    .bc_x(bc_x),
    .bc_ref(bc_ref),
    .bc_train(bc_train),
    .cfg_lambda(cfg_lambda),
    .cfg_lambda_inv(cfg_lambda_inv),
    .cfg_delta(cfg_delta),
    .cfg_init(cfg_init),
    .rt_valid(rt_valid),
    .rt_y(rt_y),
    .rt_err_valid(rt_err_valid),
    .rt_err(rt_err),
    .rt_wb_done(rt_wb_done),
    .rt_init_done(rt_init_done),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // Cases
  logic [198:0] bin_mem [MAX_BINS];
  logic [191:0] expect_mem [MAX_BINS];
  int bin_count = 0;

  // Errors
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("ERROR at clk edge %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Scoreboard, by position in the case
  longint issue_edge [MAX_BINS];
  longint output_edge [MAX_BINS];
  longint retire_edge [MAX_BINS];
  bit output_match [MAX_BINS];
  int sent = 0;
  int outputs = 0;
  int powers = 0;
  int retired = 0;
  int compared = 0;
  int held = 0;
  int age_count [MAX_AGE];
  int measured = 0;
  int worst = 0;
  int least = MAX_AGE;
  bit init_seen = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) monitor_edge();
  end

  task automatic monitor_edge();
    int age;

    // Conditions the top keeps at the partition ports
    if (bc_valid) begin
      if (sent > 0 && cycle - issue_edge[sent - 1] < OCCUPANCY)
        fail($sformatf("bin %0d only %0d cycles after the last", sent, cycle - issue_edge[sent - 1]));
      if (sent - retired > 1) fail($sformatf("bin %0d with %0d bins not retired", sent, sent - retired));
      issue_edge[sent] = cycle;
      sent++;
    end
    if (rt_init_done) init_seen = 1'b1;

    // Outputs at their fixed latencies
    if (rt_valid) begin
      if (outputs >= sent) begin
        fail("rt_valid with no bin outstanding");
      end else begin
        if (cycle - issue_edge[outputs] != ENGINE_LATENCY)
          fail($sformatf("bin %0d: rt_valid %0d cycles after bc_valid", outputs, cycle - issue_edge[outputs]));
        output_match[outputs] = rt_y === expect_mem[outputs][127:0];
        if (!output_match[outputs])
          fail($sformatf("bin %0d: rt_y %h, expected %h", outputs, rt_y, expect_mem[outputs][127:0]));
        output_edge[outputs] = cycle;
        outputs++;
      end
    end else if (rt_y !== '0) begin
      fail("rt_y not zero while rt_valid is low");
    end
    if (rt_err_valid) begin
      if (powers >= outputs) begin
        fail("rt_err_valid with no output outstanding");
      end else begin
        if (cycle - output_edge[powers] != ERR_DELAY)
          fail($sformatf("bin %0d: rt_err_valid %0d cycles after rt_valid", powers, cycle - output_edge[powers]));
        if (rt_err !== expect_mem[powers][191:128])
          fail($sformatf("bin %0d: rt_err %h, expected %h", powers, rt_err, expect_mem[powers][191:128]));
        else if (output_match[powers])
          compared++;
        powers++;
      end
    end else if (rt_err !== '0) begin
      fail("rt_err not zero while rt_err_valid is low");
    end

    // Retirement and its age
    if (rt_wb_done) begin
      if (retired >= sent) begin
        fail("rt_wb_done with no bin outstanding");
      end else begin
        age = int'(cycle - issue_edge[retired]);
        retire_edge[retired] = cycle;
        if (age > age_limit)
          fail($sformatf("bin %0d retired at age %0d, above the limit of %0d", retired, age, age_limit));
        if (bin_mem[retired][198] && age < MAX_AGE) begin
          age_count[age]++;
          measured++;
          if (age > worst) worst = age;
          if (age < least) least = age;
        end
        retired++;
      end
    end
  endtask

  function automatic int median_age();
    int total = 0;
    for (int age = 0; age < MAX_AGE; age++) begin
      total += age_count[age];
      if (2 * total >= measured) return age;
    end
    return -1;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
    #SKEW;
  endtask

  // Stimulus
  longint next_edge;
  longint ready_edge;
  int gap;

  initial begin
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("gap_max=%d", gap_max));
    void'($value$plusargs("age_limit=%d", age_limit));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    random_gaps = $test$plusargs("random_gaps");
    random_state = 32'h2545_F491 ^ seed;

    $readmemh({case_dir, "/bins.hex"}, bin_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    while (bin_count < MAX_BINS && !$isunknown(bin_mem[bin_count]) && !$isunknown(expect_mem[bin_count]))
      bin_count++;
    if (bin_count == 0) $fatal(1, "no bins read from %s", case_dir);
    if (spacing < OCCUPANCY || gap_max < OCCUPANCY)
      $fatal(1, "spacing %0d or gap_max %0d below OCCUPANCY %0d", spacing, gap_max, OCCUPANCY);

    // Reset, then the reset values and a walk, as the top applies them
    wait_edges(RESET_CYCLES);
    rst_n = 1'b1;
    wait_edges(4);
    cfg_init = 1'b1;
    wait_edges(1);
    cfg_init = 1'b0;
    for (int n = 0; n < INIT_LIMIT && !init_seen; n++) wait_edges(1);
    if (!init_seen) $fatal(1, "no rt_init_done within %0d cycles", INIT_LIMIT);
    wait_edges(1);

    next_edge = cycle;
    for (int n = 0; n < bin_count; n++) begin
      // Train changes only with the partition empty
      if (n > 0 && bin_mem[n][198] != bin_mem[n - 1][198]) begin
        for (int k = 0; k < DRAIN_LIMIT && retired < sent; k++) wait_edges(1);
        if (cycle > next_edge) next_edge = cycle;
      end

      // Two-bin limit as the top sees it
      ready_edge = next_edge;
      if (n >= 2) begin
        for (int k = 0; k < DRAIN_LIMIT && retired < n - 1; k++) wait_edges(1);
        if (retire_edge[n - 2] + RETIRE_DELAY > ready_edge) ready_edge = retire_edge[n - 2] + RETIRE_DELAY;
        if (ready_edge > next_edge && bin_mem[n][198] == bin_mem[n - 2][198]) held++;
      end
      while (cycle + 1 < ready_edge) wait_edges(1);

      bc_valid = 1'b1;
      {bc_train, bc_addr, bc_ref, bc_x} = bin_mem[n];
      wait_edges(1);
      bc_valid = 1'b0;
      gap = random_gaps ? OCCUPANCY + int'(random_next() % (gap_max - OCCUPANCY + 1)) : spacing;
      next_edge = cycle + gap;
    end

    for (int k = 0; k < DRAIN_LIMIT && (retired < sent || powers < sent); k++) wait_edges(1);
    wait_edges(8);
    if (retired != bin_count || powers != bin_count)
      fail($sformatf("%0d bins sent, %0d outputs, %0d error powers, %0d retired", sent, outputs, powers, retired));

    $display("units %0d spacing %s: bins %0d, ages of %0d, worst %0d, median %0d, least %0d, held back %0d, compared %0d, errors %0d",
             MAC_UNITS, random_gaps ? $sformatf("random %0d-%0d seed %0d", OCCUPANCY, gap_max, seed) : $sformatf("%0d", spacing),
             sent, measured, worst, median_age(), least, held, compared, errors);
    if (errors > 0) $error("%0d errors", errors);
    $finish;
  end

endmodule
