--- a/tb/howse_eq_tb.sv
+++ b/tb/howse_eq_tb.sv
@@ -20,6 +20,9 @@
   localparam int CHECK_NO_STALL = 14;
   localparam int END = 15;
   localparam int SET_SCAN_MODE = 16;
+  localparam int ALIGN_CLOCKS = 17;
+  localparam int APB_FIND_COPY = 18;
+  localparam int APB_WRITE_AT_COPY = 19;
 
   localparam int SLVERR = 1;
   localparam int ANY_SLVERR = 2;
@@ -113,6 +116,25 @@
 
   initial forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
 
+  // Number of clk cycles after which both clocks are back in the same phase
+  function automatic longint align_cycles();
+    longint clk_ps;
+    longint apb_ps;
+    longint a;
+    longint b;
+    longint r;
+    clk_ps = 2 * longint'($rtoi(clk_period * 500.0 + 0.5));
+    apb_ps = longint'($rtoi(APB_PERIOD * 1000.0 + 0.5));
+    a = clk_ps;
+    b = apb_ps;
+    while (b != 0) begin
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    return apb_ps / a;
+  endfunction
+
   // Both resets fall just after time 0, as at power-up, so that the
   // synchronizers clear at once from any start state
   initial begin
@@ -379,8 +401,11 @@
   logic [31:0] apb_sampled_rdata;
   int apb_transfers = 0;
   int apb_aborted = 0;
+  longint apb_cycle = 0;
+  longint apb_setup_edge = 0;
 
   always @(posedge apb_pclk) begin
+    apb_cycle = apb_cycle + 1;
     apb_sampled_ready = apb_pready;
     apb_sampled_slverr = apb_pslverr;
     apb_sampled_rdata = apb_prdata;
@@ -424,6 +449,7 @@
     apb_pwdata = wdata;
     @(posedge apb_pclk);
     #SKEW;
+    apb_setup_edge = apb_cycle;
 
     // Access phase
     waits = 0;
@@ -470,6 +496,67 @@
                      rdata));
   endtask
 
+  // Copy edge of the error-power crossing, counted in apb_pclk edges from the
+  // clock alignment of a trial. A read returns the register as it stands after
+  // the read's setup edge, so a read set up at the copy edge already shows the
+  // new sums. Every trial repeats the same timing, so the bounds found in
+  // different trials must agree.
+  longint trial_edge = 0;
+  longint copy_after = -1;
+  longint copy_by = 1 << 30;
+
+  task automatic wait_apb_edge(longint target);
+    while (apb_cycle < target) begin
+      @(posedge apb_pclk);
+      #SKEW;
+    end
+  endtask
+
+  task automatic find_copy(apb_item_t item);
+    bit aborted;
+    bit slverr;
+    logic [31:0] rdata;
+    bit matched;
+    longint offset;
+    wait_apb_edge(trial_edge + longint'(item.arg[15:0]));
+    matched = 1'b0;
+    for (int n = 0; n < int'(item.arg[31:16]) && !matched; n++) begin
+      apb_transfer(1'b0, item.addr, '0, aborted, rdata, slverr);
+      if (aborted || slverr) break;
+      matched = (rdata & item.mask) == (item.value & item.mask);
+      offset = apb_setup_edge - trial_edge;
+      if (matched && offset < copy_by) copy_by = offset;
+      if (!matched && offset > copy_after) copy_after = offset;
+    end
+    if (!matched)
+      fail($sformatf("APB reads of 0x%03h: no %h under mask %h after %0d reads, last %h", item.addr, item.value,
+                     item.mask, item.arg[31:16], rdata));
+    else if (copy_after >= copy_by)
+      fail($sformatf("the copy moved between trials: after edge %0d in one, by edge %0d in another", copy_after,
+                     copy_by));
+  endtask
+
+  // A write takes effect at the edge that completes it, two after its setup edge
+  task automatic write_at_copy(apb_item_t item);
+    bit aborted;
+    bit slverr;
+    logic [31:0] rdata;
+    longint complete;
+    if (copy_by != copy_after + 1) begin
+      fail($sformatf("APB write of 0x%03h: the copy edge is not known, only that it comes after edge %0d and by edge %0d",
+                     item.addr, copy_after, copy_by));
+      return;
+    end
+    complete = trial_edge + copy_by + longint'(signed'(item.arg));
+    if (apb_cycle > complete - 3) begin
+      fail($sformatf("APB write of 0x%03h: edge %0d of the trial has passed", item.addr, complete - 3 - trial_edge));
+      return;
+    end
+    wait_apb_edge(complete - 3);
+    apb_transfer(1'b1, item.addr, item.value, aborted, rdata, slverr);
+    apb_check(item, 1'b1, aborted, rdata, slverr);
+  endtask
+
   initial begin : apb_master
     apb_item_t item;
     bit aborted;
@@ -499,6 +586,8 @@
             fail($sformatf("APB poll of 0x%03h: no %h under mask %h after %0d reads, last %h", item.addr, item.value,
                            item.mask, item.arg, rdata));
         end
+        APB_FIND_COPY: find_copy(item);
+        APB_WRITE_AT_COPY: write_at_copy(item);
         default: fail($sformatf("unknown APB item %0d", item.code));
       endcase
       void'(apb_queue.pop_front());
@@ -653,7 +742,7 @@
     int code;
     code = action_code(n);
     case (code)
-      APB_WRITE, APB_READ, APB_POLL, APB_AFTER_RESET: apb_post(n);
+      APB_WRITE, APB_READ, APB_POLL, APB_AFTER_RESET, APB_FIND_COPY, APB_WRITE_AT_COPY: apb_post(n);
       WAIT_APB: begin
         while (apb_queue.size() != 0) @(apb_done);
         // The last transfer can end at a clk edge, where a bin offered next
@@ -707,6 +796,14 @@
         ready_left = 0;
       end
       SET_SCAN_MODE: scan_mode = action_value(n) != 0;
+      ALIGN_CLOCKS: begin
+        automatic longint period = align_cycles();
+        while (cycle % period != 0) begin
+          @(posedge clk);
+          #SKEW;
+        end
+        trial_edge = apb_cycle;
+      end
       MARK: if (verbose) $display("mark %0d at clk edge %0d", action_value(n), cycle);
       FIGURES: begin
         $display("FIGURE bin_interval_cycles %0.2f", measured_interval());
