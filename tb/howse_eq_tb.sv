// Self-checking top-level testbench of howse_eq, driven by the cases in tests/cases
module howse_eq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Action codes and flags, as written by model/gen_cases.py
  localparam int APB_WRITE = 1;
  localparam int APB_READ = 2;
  localparam int APB_POLL = 3;
  localparam int WAIT_APB = 4;
  localparam int DRAIN = 5;
  localparam int PAUSE = 6;
  localparam int RESET = 7;
  localparam int APB_AFTER_RESET = 8;
  localparam int SET_MODE = 9;
  localparam int SET_READY = 10;
  localparam int MARK = 11;
  localparam int FIGURES = 12;
  localparam int CHECK_INTERVAL = 13;
  localparam int CHECK_NO_STALL = 14;
  localparam int END = 15;
  localparam int SET_SCAN_MODE = 16;
  localparam int ALIGN_CLOCKS = 17;
  localparam int APB_FIND_COPY = 18;
  localparam int APB_WRITE_AT_COPY = 19;

  localparam int SLVERR = 1;
  localparam int ANY_SLVERR = 2;
  localparam int CORE = 1;
  localparam int APB = 2;
  localparam int HOLD_SOURCE = 4;
  localparam int CHECK_RELEASE = 8;
  localparam int NO_JUMP = 16'hFFFF;

  localparam int RATE = 0;
  localparam int SATURATED = 1;
  localparam int GAPS = 2;
  localparam int PACED = 3;
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // Bench limits
  localparam real APB_PERIOD = 10.0;
  localparam real SKEW = 0.1;
  localparam real EDGE_MARGIN = 0.02;
  localparam int MAX_BINS = 8192;
  localparam int MAX_ACTIONS = 8192;
  localparam int STALL_LIMIT = 20000;
  localparam real WATCHDOG_NS = 1000000.0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic bin_in_valid = 1'b0;
  logic bin_in_frame_start = 1'b0;
  logic bin_in_ready;
  logic [191:0] bin_in_data = '0;
  logic [8:0] bin_in_index = '0;
  logic eq_out_valid;
  logic eq_out_ready = 1'b1;
  logic [127:0] eq_out_data;
  logic [8:0] eq_out_index;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  howse_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .bin_in_valid(bin_in_valid),
    .bin_in_frame_start(bin_in_frame_start),
    .bin_in_ready(bin_in_ready),
    .bin_in_data(bin_in_data),
    .bin_in_index(bin_in_index),
    .eq_out_valid(eq_out_valid),
    .eq_out_ready(eq_out_ready),
    .eq_out_data(eq_out_data),
    .eq_out_index(eq_out_index),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real clk_period = 1.176;
  real reset_length = 4 * APB_PERIOD;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period > 2.0) reset_length = 7 * APB_PERIOD;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;

  // Number of clk cycles after which both clocks are back in the same phase
  function automatic longint align_cycles();
    longint clk_ps;
    longint apb_ps;
    longint a;
    longint b;
    longint r;
    clk_ps = 2 * longint'($rtoi(clk_period * 500.0 + 0.5));
    apb_ps = longint'($rtoi(APB_PERIOD * 1000.0 + 0.5));
    a = clk_ps;
    b = apb_ps;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return apb_ps / a;
  endfunction

  // Both resets fall just after time 0, as at power-up, so that the
  // synchronizers clear at once from any start state
  initial begin
    #0.01;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
  end

  // Case files
  string test_name;
  string stream;
  string case_dir;
  logic [207:0] bin_mem [MAX_BINS];
  logic [127:0] expect_mem [MAX_BINS];
  logic [143:0] action_mem [MAX_ACTIONS];
  int action_count;

  function automatic int action_position(int n);
    return int'(action_mem[n][143:128]);
  endfunction

  function automatic int action_code(int n);
    return int'(action_mem[n][127:120]);
  endfunction

  function automatic int action_flags(int n);
    return int'(action_mem[n][119:112]);
  endfunction

  function automatic logic [11:0] action_addr(int n);
    return action_mem[n][107:96];
  endfunction

  function automatic logic [31:0] action_value(int n);
    return action_mem[n][95:64];
  endfunction

  function automatic logic [31:0] action_mask(int n);
    return action_mem[n][63:32];
  endfunction

  function automatic int action_arg(int n);
    return int'(action_mem[n][31:0]);
  endfunction

  // Random numbers (xorshift, so every simulator draws the same sequence)
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Errors and the end of a run
  int errors = 0;
  int mismatches = 0;
  int error_limit = 12;
  int mismatch_limit = 4;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors - mismatches <= error_limit)
      $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, cycle, message);
  endfunction

  // Wrong outputs are counted apart, so that a wrong datapath does not hide other errors
  function automatic void mismatch(string message);
    errors++;
    mismatches++;
    if (mismatches <= mismatch_limit)
      $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, cycle, message);
  endfunction

  // Scoreboard
  int expected_position [$];
  longint expected_edge [$];
  int offer_position = 0;
  longint take_edge = -1;
  longint accepted = 0;
  longint delivered = 0;
  longint dropped = 0;
  longint first_take_edge = 0;
  longint last_take_edge = 0;
  longint last_progress_edge = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  bit head_seen = 1'b0;
  longint head_edge = 0;
  bit out_held = 1'b0;
  logic [127:0] held_data;
  logic [8:0] held_index;
  int reset_edges = 0;

  task automatic check_output();
    int position;
    longint taken;
    logic [8:0] index;
    logic [127:0] data;
    if (expected_position.size() == 0) begin
      fail($sformatf("output with no bin outstanding: index %0d data %h", eq_out_index, eq_out_data));
      return;
    end
    position = expected_position.pop_front();
    taken = expected_edge.pop_front();
    index = bin_mem[position][200:192];
    data = expect_mem[position];
    if (eq_out_index !== index || eq_out_data !== data)
      mismatch($sformatf("output %0d (case position %0d, taken at edge %0d): expected index %0d data %h, got index %0d data %h",
                     delivered, position, taken, index, data, eq_out_index, eq_out_data));
    delivered++;
    last_progress_edge = cycle;
    if (head_edge - taken > latency_max) latency_max = int'(head_edge - taken);
    if (head_edge - taken < latency_min) latency_min = int'(head_edge - taken);
  endtask

  int resets_released = 0;

  // The start state is random in gate-level runs, so the ports are judged
  // only once the first reset has been released.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (resets_released > 0) monitor_edge();
  end

  task automatic monitor_edge();
    // Reset gating
    if (!rst_n && bin_in_ready) fail("bin_in_ready high while rst_n is low");
    if (reset_edges > 0 && eq_out_valid) fail("eq_out_valid high after the first edge of a core reset");
    reset_edges = rst_n ? 0 : reset_edges + 1;

    // Input handshake
    if (bin_in_valid && bin_in_ready) begin
      expected_position.push_back(offer_position);
      expected_edge.push_back(cycle);
      if (accepted == 0) first_take_edge = cycle;
      last_take_edge = cycle;
      take_edge = cycle;
      accepted++;
    end

    // Output handshake, held outputs
    if (eq_out_valid) begin
      if (!head_seen) head_edge = cycle;
      head_seen = 1'b1;
      if (out_held && (eq_out_data !== held_data || eq_out_index !== held_index))
        fail("eq_out_data or eq_out_index changed while the output was held");
    end else if (out_held) begin
      fail("eq_out_valid fell before the output was taken");
    end
    out_held = eq_out_valid && !eq_out_ready;
    held_data = eq_out_data;
    held_index = eq_out_index;
    if (eq_out_valid && eq_out_ready) begin
      check_output();
      head_seen = 1'b0;
    end

    // A core reset drops every bin in the block
    if (!rst_n) begin
      dropped += expected_position.size();
      expected_position.delete();
      expected_edge.delete();
      out_held = 1'b0;
      head_seen = 1'b0;
      last_progress_edge = cycle;
    end
  endtask

  // Resets
  int resets_launched = 0;
  int core_resets = 0;
  int apb_resets = 0;
  bit core_in_reset = 1'b0;
  bit apb_in_reset = 1'b0;
  realtime apb_release_time = -1.0e9;
  bit apb_release_bypassed = 1'b0;
  longint core_release_edge = 0;
  bit core_release_bypassed = 1'b0;
  bit release_check = 1'b0;
  bit jump_pending = 1'b0;
  int jump_to = NO_JUMP;
  event reset_done;

  // Moves a time away from every clock edge, so that a reset pin never changes at an edge
  function automatic real clear_of_edges(real time_ns);
    real half;
    real since_clk;
    real since_apb;
    half = clk_period / 2.0;
    for (int n = 0; n < 1000; n++) begin
      since_clk = time_ns - half * $floor(time_ns / half);
      since_apb = time_ns - (APB_PERIOD / 2.0) * $floor(time_ns / (APB_PERIOD / 2.0));
      if (since_clk > EDGE_MARGIN && half - since_clk > EDGE_MARGIN
          && since_apb > EDGE_MARGIN && APB_PERIOD / 2.0 - since_apb > EDGE_MARGIN)
        return time_ns;
      time_ns += 0.037;
    end
    return time_ns;
  endfunction

  task automatic pulse_reset(int kind, int cycles, int picoseconds, int resume);
    real start;
    real release_time;
    start = clear_of_edges($realtime + cycles * clk_period + picoseconds / 1000.0);
    #(start - $realtime);
    if (kind & CORE) begin
      rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_resets++;
      jump_pending = 1'b1;
      jump_to = resume;
    end
    if (kind & APB) begin
      apb_presetn = 1'b0;
      apb_in_reset = 1'b1;
      apb_resets++;
    end
    release_time = clear_of_edges(start + reset_length);
    #(release_time - $realtime);
    if (kind & CORE) begin
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_release_edge = cycle;
      core_release_bypassed = scan_mode;
      release_check = (kind & CHECK_RELEASE) != 0;
    end
    if (kind & APB) begin
      apb_presetn = 1'b1;
      apb_in_reset = 1'b0;
      apb_release_time = $realtime;
      apb_release_bypassed = scan_mode;
    end
    resets_released++;
    -> reset_done;
  endtask

  task automatic wait_resets(int target);
    while (resets_released < target) @(reset_done);
  endtask

  // APB master
  typedef struct packed {
    logic [7:0] code;
    logic [7:0] flags;
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] arg;
    logic [31:0] target;
  } apb_item_t;

  apb_item_t apb_queue [$];
  event apb_posted;
  event apb_done;
  logic apb_sampled_ready;
  logic apb_sampled_slverr;
  logic [31:0] apb_sampled_rdata;
  int apb_transfers = 0;
  int apb_aborted = 0;
  longint apb_cycle = 0;
  longint apb_setup_edge = 0;

  always @(posedge apb_pclk) begin
    apb_cycle = apb_cycle + 1;
    apb_sampled_ready = apb_pready;
    apb_sampled_slverr = apb_pslverr;
    apb_sampled_rdata = apb_prdata;
    if (!apb_presetn && apb_pready) fail("apb_pready high while apb_presetn is low");
  end

  // Keeps the start of a setup phase away from an apb_pclk rising edge
  task automatic clear_of_apb_edge();
    real phase;
    phase = $realtime - APB_PERIOD * $floor($realtime / APB_PERIOD) - APB_PERIOD / 2.0;
    if (phase < 0.0) phase += APB_PERIOD;
    if (phase < EDGE_MARGIN || APB_PERIOD - phase < EDGE_MARGIN) #(2 * EDGE_MARGIN);
  endtask

  function automatic string access_name(bit write);
    return write ? "write" : "read";
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output bit aborted, output logic [31:0] rdata, output bit slverr);
    int waits;
    int resets_before;
    int extra_waits;
    aborted = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    while (apb_in_reset) @(reset_done);
    resets_before = apb_resets;
    clear_of_apb_edge();

    // The synchronized APB reset is released two apb_pclk edges after the pin,
    // and until then apb_pready stays low: up to two more wait states.
    // With scan_mode at 1 the pin drives the domain directly and there are none.
    extra_waits = (!apb_release_bypassed && $realtime - apb_release_time < 2 * APB_PERIOD) ? 2 : 0;

    // Setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #SKEW;
    apb_setup_edge = apb_cycle;

    // Access phase
    waits = 0;
    if (apb_resets != resets_before) begin
      aborted = 1'b1;
    end else begin
      apb_penable = 1'b1;
      forever begin
        @(posedge apb_pclk);
        #SKEW;
        if (apb_resets != resets_before) begin
          aborted = 1'b1;
          break;
        end
        if (apb_sampled_ready) break;
        waits++;
        if (waits > 16) begin
          fail($sformatf("APB %s of 0x%03h: no apb_pready after 16 cycles", access_name(write), addr));
          break;
        end
      end
    end
    rdata = apb_sampled_rdata;
    slverr = apb_sampled_slverr;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_transfers++;
    if (aborted) begin
      apb_aborted++;
      while (apb_in_reset) @(reset_done);
    end else if (waits < 1 || waits > 1 + extra_waits) begin
      fail($sformatf("APB %s of 0x%03h took %0d wait states", access_name(write), addr, waits));
    end
  endtask

  task automatic apb_check(apb_item_t item, bit write, bit aborted, logic [31:0] rdata, bit slverr);
    if (aborted) return;
    if (!item.flags[1] && slverr !== item.flags[0])
      fail($sformatf("APB %s of 0x%03h: apb_pslverr %0d, expected %0d", access_name(write), item.addr,
                     slverr, item.flags[0]));
    if (!write && (rdata & item.mask) !== (item.value & item.mask))
      fail($sformatf("APB read of 0x%03h: expected %h under mask %h, got %h", item.addr, item.value, item.mask,
                     rdata));
  endtask

  // Copy edge of the error-power crossing, counted in apb_pclk edges from the
  // clock alignment of a trial. A read returns the register as it stands after
  // the read's setup edge, so a read set up at the copy edge already shows the
  // new sums. Every trial repeats the same timing, so the bounds found in
  // different trials must agree.
  longint trial_edge = 0;
  longint copy_after = -1;
  longint copy_by = 1 << 30;

  task automatic wait_apb_edge(longint target);
    while (apb_cycle < target) begin
      @(posedge apb_pclk);
      #SKEW;
    end
  endtask

  task automatic find_copy(apb_item_t item);
    bit aborted;
    bit slverr;
    logic [31:0] rdata;
    bit matched;
    longint offset;
    wait_apb_edge(trial_edge + longint'(item.arg[15:0]));
    matched = 1'b0;
    for (int n = 0; n < int'(item.arg[31:16]) && !matched; n++) begin
      apb_transfer(1'b0, item.addr, '0, aborted, rdata, slverr);
      if (aborted || slverr) break;
      matched = (rdata & item.mask) == (item.value & item.mask);
      offset = apb_setup_edge - trial_edge;
      if (matched && offset < copy_by) copy_by = offset;
      if (!matched && offset > copy_after) copy_after = offset;
    end
    if (!matched)
      fail($sformatf("APB reads of 0x%03h: no %h under mask %h after %0d reads, last %h", item.addr, item.value,
                     item.mask, item.arg[31:16], rdata));
    else if (copy_after >= copy_by)
      fail($sformatf("the copy moved between trials: after edge %0d in one, by edge %0d in another", copy_after,
                     copy_by));
  endtask

  // A write takes effect at the edge that completes it, two after its setup edge
  task automatic write_at_copy(apb_item_t item);
    bit aborted;
    bit slverr;
    logic [31:0] rdata;
    longint complete;
    if (copy_by != copy_after + 1) begin
      fail($sformatf("APB write of 0x%03h: the copy edge is not known, only that it comes after edge %0d and by edge %0d",
                     item.addr, copy_after, copy_by));
      return;
    end
    complete = trial_edge + copy_by + longint'(signed'(item.arg));
    if (apb_cycle > complete - 3) begin
      fail($sformatf("APB write of 0x%03h: edge %0d of the trial has passed", item.addr, complete - 3 - trial_edge));
      return;
    end
    wait_apb_edge(complete - 3);
    apb_transfer(1'b1, item.addr, item.value, aborted, rdata, slverr);
    apb_check(item, 1'b1, aborted, rdata, slverr);
  endtask

  initial begin : apb_master
    apb_item_t item;
    bit aborted;
    bit slverr;
    logic [31:0] rdata;
    bit matched;
    forever begin
      while (apb_queue.size() == 0) @(apb_posted);
      item = apb_queue[0];
      case (int'(item.code))
        APB_AFTER_RESET: wait_resets(int'(item.target));
        APB_WRITE: begin
          apb_transfer(1'b1, item.addr, item.value, aborted, rdata, slverr);
          apb_check(item, 1'b1, aborted, rdata, slverr);
        end
        APB_READ: begin
          apb_transfer(1'b0, item.addr, '0, aborted, rdata, slverr);
          apb_check(item, 1'b0, aborted, rdata, slverr);
        end
        APB_POLL: begin
          matched = 1'b0;
          for (int n = 0; n < int'(item.arg) && !matched; n++) begin
            apb_transfer(1'b0, item.addr, '0, aborted, rdata, slverr);
            matched = !aborted && !slverr && (rdata & item.mask) == (item.value & item.mask);
          end
          if (!matched)
            fail($sformatf("APB poll of 0x%03h: no %h under mask %h after %0d reads, last %h", item.addr, item.value,
                           item.mask, item.arg, rdata));
        end
        APB_FIND_COPY: find_copy(item);
        APB_WRITE_AT_COPY: write_at_copy(item);
        default: fail($sformatf("unknown APB item %0d", item.code));
      endcase
      void'(apb_queue.pop_front());
      -> apb_done;
    end
  end

  task automatic apb_post(int n);
    apb_item_t item;
    item.code = 8'(action_code(n));
    item.flags = 8'(action_flags(n));
    item.addr = action_addr(n);
    item.value = action_value(n);
    item.mask = action_mask(n);
    item.arg = action_mem[n][31:0];
    item.target = 32'(resets_launched);
    apb_queue.push_back(item);
    -> apb_posted;
  endtask

  // Output sink
  int ready_mode = READY_HIGH;
  int low_min = 1;
  int low_max = 1;
  int high_min = 1;
  int high_max = 1;
  int ready_left = 0;

  initial begin : sink
    forever begin
      @(posedge clk);
      #SKEW;
      case (ready_mode)
        READY_LOW: eq_out_ready = 1'b0;
        READY_HIGH: eq_out_ready = 1'b1;
        default: begin
          if (ready_left > 0) begin
            ready_left--;
          end else begin
            eq_out_ready = !eq_out_ready;
            ready_left = eq_out_ready ? random_range(high_min, high_max) - 1 : random_range(low_min, low_max) - 1;
          end
        end
      endcase
    end
  end

  // Bin source
  int source_mode = RATE;
  int rate = 5;
  int gap_min = 1;
  int gap_max = 30;
  int paced_step = 128;
  longint next_offer_edge = 0;
  longint stalled_offers = 0;
  bit expect_wait = 1'b1;

  function automatic longint pace_after(longint taken, int position);
    case (source_mode)
      SATURATED: return taken + 1;
      GAPS: return taken + random_range(gap_min, gap_max);
      PACED: return taken + rate + (position / paced_step) % 4;
      default: return taken + rate;
    endcase
  endfunction

  // The first bin after a checked core reset is offered as the pin rises. With
  // scan_mode at 1 it must be taken at the next clk edge, and otherwise not
  // before the third, when the synchronized reset has been released.
  function automatic void check_release_take(longint offered);
    release_check = 1'b0;
    if (offered != core_release_edge + 1)
      fail("no bin was offered in the first cycle after the core reset was released");
    else if (core_release_bypassed && cycle != offered)
      fail($sformatf("with scan_mode at 1 the bin offered as rst_n rose was taken at the clk edge %0d after it, not the first",
                     cycle - core_release_edge));
    else if (!core_release_bypassed && cycle < offered + 2)
      fail($sformatf("the bin offered as rst_n rose was taken at the clk edge %0d after it, before the synchronized reset was released",
                     cycle - core_release_edge));
  endfunction

  // Offers the bin at a position until it is taken (returns 1) or a core reset drops it (returns 0)
  task automatic offer(input int position, output bit taken);
    longint offered;
    longint waited;
    taken = 1'b0;
    while (cycle + 1 < next_offer_edge && !core_in_reset) begin
      @(posedge clk);
      #SKEW;
    end
    if (!core_in_reset) begin
      offer_position = position;
      bin_in_index = bin_mem[position][200:192];
      bin_in_frame_start = bin_mem[position][201];
      bin_in_data = bin_mem[position][191:0];
      bin_in_valid = 1'b1;
      offered = cycle + 1;
      waited = 0;
      forever begin
        @(posedge clk);
        #SKEW;
        if (take_edge == cycle) begin
          taken = 1'b1;
          break;
        end
        if (core_in_reset) break;
        waited++;
        if (waited > STALL_LIMIT) begin
          fail($sformatf("bin at case position %0d (index %0d) not taken in %0d cycles", position, bin_in_index,
                         STALL_LIMIT));
          finish_run();
        end
      end
    end
    if (taken) begin
      if (release_check) check_release_take(offered);
      bin_in_valid = 1'b0;
      if (cycle > offered && !expect_wait) stalled_offers++;
      expect_wait = 1'b0;
      next_offer_edge = pace_after(cycle, position);
      return;
    end

    // The bin stays offered through the reset, which must not take it
    while (core_in_reset) @(reset_done);
    bin_in_valid = 1'b0;
    next_offer_edge = 0;
    expect_wait = 1'b1;
  endtask

  task automatic drain();
    while (expected_position.size() != 0) begin
      @(posedge clk);
      #SKEW;
      if (cycle - last_progress_edge > STALL_LIMIT) begin
        fail($sformatf("%0d outputs still missing after %0d cycles without output", expected_position.size(),
                       STALL_LIMIT));
        finish_run();
      end
    end
  endtask

  function automatic real measured_interval();
    if (accepted < 2) return 0.0;
    return real'(last_take_edge - first_take_edge) / real'(accepted - 1);
  endfunction

  bit run_ended = 1'b0;
  bit verbose = 1'b0;

  task automatic run_action(int n);
    int code;
    code = action_code(n);
    case (code)
      APB_WRITE, APB_READ, APB_POLL, APB_AFTER_RESET, APB_FIND_COPY, APB_WRITE_AT_COPY: apb_post(n);
      WAIT_APB: begin
        while (apb_queue.size() != 0) @(apb_done);
        // The last transfer can end at a clk edge, where a bin offered next
        // would race the edge and be taken twice.
        @(posedge clk);
        #SKEW;
      end
      DRAIN: drain();
      PAUSE: begin
        repeat (action_arg(n)) @(posedge clk);
        #SKEW;
      end
      RESET: begin
        automatic int kind = action_flags(n);
        automatic int cycles = action_arg(n);
        automatic int picoseconds = int'(action_value(n));
        automatic int resume = int'(action_mask(n));
        automatic int target;
        resets_launched++;
        target = resets_launched;
        fork
          pulse_reset(kind, cycles, picoseconds, resume);
        join_none
        if (kind & HOLD_SOURCE) begin
          wait_resets(target);
          next_offer_edge = 0;
          if (kind & CORE) expect_wait = 1'b1;
        end
      end
      SET_MODE: begin
        source_mode = int'(action_value(n));
        case (source_mode)
          GAPS: begin
            gap_min = int'(action_mask(n));
            gap_max = action_arg(n);
          end
          PACED: begin
            rate = int'(action_mask(n));
            paced_step = action_arg(n);
          end
          RATE: rate = int'(action_mask(n));
          default: ;
        endcase
      end
      SET_READY: begin
        ready_mode = int'(action_value(n));
        low_min = int'(action_mask(n) >> 16);
        low_max = int'(action_mask(n) & 32'hFFFF);
        high_min = action_arg(n) >> 16;
        high_max = action_arg(n) & 32'hFFFF;
        ready_left = 0;
      end
      SET_SCAN_MODE: scan_mode = action_value(n) != 0;
      ALIGN_CLOCKS: begin
        automatic longint period = align_cycles();
        while (cycle % period != 0) begin
          @(posedge clk);
          #SKEW;
        end
        trial_edge = apb_cycle;
      end
      MARK: if (verbose) $display("mark %0d at clk edge %0d", action_value(n), cycle);
      FIGURES: begin
        $display("FIGURE bin_interval_cycles %0.2f", measured_interval());
        $display("FIGURE bin_latency_cycles %0d", latency_max);
      end
      CHECK_INTERVAL: begin
        if (measured_interval() > real'(action_value(n)) / 1000.0)
          fail($sformatf("%0.3f cycles per bin, limit %0.3f", measured_interval(), real'(action_value(n)) / 1000.0));
      end
      CHECK_NO_STALL: begin
        if (stalled_offers != 0) fail($sformatf("%0d bins were not taken in the cycle they were offered", stalled_offers));
      end
      END: run_ended = 1'b1;
      default: fail($sformatf("unknown action %0d", code));
    endcase
  endtask

  task automatic finish_run();
    $display("%s: %0d bins taken, %0d outputs, %0d dropped by core resets, latency %0d to %0d cycles, %0.2f cycles per bin, %0d late offers, %0d APB transfers (%0d abandoned), %0d clk edges",
             test_name, accepted, delivered, dropped, latency_min, latency_max, measured_interval(), stalled_offers,
             apb_transfers, apb_aborted, cycle);
    if (resets_released == 0) fail("no reset was released, so no port was judged");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, %0d of them wrong outputs", errors, mismatches);
    $finish;
  endtask

  initial begin : watchdog
    #WATCHDOG_NS;
    fail("watchdog: the run did not end");
    finish_run();
  end

  initial begin : source
    int position;
    int next_action;
    bit taken;
    int seed;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("mismatches=%d", mismatch_limit));
    seed = 0;
    for (int n = 0; n < test_name.len(); n++) seed = seed * 31 + int'(test_name[n]);
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ 32'(seed);
    if (random_state == 0) random_state = 1;

    case (test_name)
      "workload", "saturated", "gaps", "paced", "backpressure": stream = "traffic";
      default: stream = test_name;
    endcase
    for (int n = 0; n < MAX_ACTIONS; n++) action_mem[n] = '0;
    $readmemh({case_dir, "/", stream, ".bins.hex"}, bin_mem);
    $readmemh({case_dir, "/", stream, ".expect.hex"}, expect_mem);
    $readmemh({case_dir, "/", test_name, ".act.hex"}, action_mem);
    action_count = 0;
    while (action_count < MAX_ACTIONS && action_code(action_count) != END) action_count++;
    if (action_count == MAX_ACTIONS) begin
      fail($sformatf("no actions for test %s in %s", test_name, case_dir));
      finish_run();
    end
    $display("%s: stream %s, %0d actions, clk %0.3f ns, apb_pclk %0.1f ns, resets %0.1f ns", test_name, stream,
             action_count, clk_period, APB_PERIOD, reset_length);

    position = 0;
    next_action = 0;
    while (!run_ended) begin
      if (jump_pending && !core_in_reset) begin
        jump_pending = 1'b0;
        if (jump_to != NO_JUMP && jump_to > position) begin
          position = jump_to;
          while (next_action < action_count && action_position(next_action) < position) next_action++;
        end
      end
      while (!run_ended && next_action <= action_count && action_position(next_action) == position) begin
        run_action(next_action);
        next_action++;
        if (jump_pending && !core_in_reset) break;
      end
      if (run_ended || (jump_pending && !core_in_reset)) continue;
      offer(position, taken);
      if (taken) position++;
    end

    drain();
    repeat (64) @(posedge clk);
    while (apb_queue.size() != 0) @(apb_done);
    finish_run();
  end

endmodule
