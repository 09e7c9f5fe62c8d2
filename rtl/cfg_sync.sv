// Control word crossing from the APB clock to the core clock. One word is
// held on the APB side while a four-phase request and acknowledge moves it,
// and the core keeps the received word as pending until admission applies
// it. After a core reset the core first completes, without taking it, any
// crossing that the APB side opened before the release, and then asks for
// the word again, so the walk after a core reset runs with a word sent after
// the release. Its busy and init state come back as levels for the status
// register.
module cfg_sync (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        send_request,
  input  logic        send_train,
  input  logic [15:0] send_lambda,
  input  logic [15:0] send_lambda_inv,
  input  logic [5:0]  send_delta,
  input  logic        send_init,
  output logic        send_taken,
  output logic        crossing_busy,
  output logic        init_crossing,
  output logic        resend_request,
  output logic        core_busy,
  output logic        core_init_busy,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apply,
  input  logic        init_busy,
  output logic        pending,
  output logic        pending_init,
  output logic        pending_train,
  output logic [15:0] pending_lambda,
  output logic [15:0] pending_lambda_inv,
  output logic [5:0]  pending_delta
);

  // APB side: held word and request
  logic        request;
  logic        acknowledge_seen;
  logic        held_train;
  logic [15:0] held_lambda;
  logic [15:0] held_lambda_inv;
  logic [5:0]  held_delta;
  logic        held_init;

  assign send_taken = send_request & ~request & ~acknowledge_seen & apb_rst_n;
  assign crossing_busy = request | acknowledge_seen;
  assign init_crossing = crossing_busy & held_init;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (send_taken) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // The held word has no reset and loads only outside reset, so a reset of
  // the APB side never changes it while the core may still be sampling it.
  always_ff @(posedge apb_clk) begin
    if (send_taken) begin
      held_train <= send_train;
      held_lambda <= send_lambda;
      held_lambda_inv <= send_lambda_inv;
      held_delta <= send_delta;
      held_init <= send_init;
    end
  end

  // Core side: acknowledge follows the request
  // After a core reset, settle counts the first two edges out of reset. From
  // the third on, request_seen shows the request as sampled after the
  // release, so a low request_seen then ends the wait of stale: any request
  // seen later was raised after the release. Until then the acknowledge still
  // follows the request, so a crossing that was open across the reset ends
  // without its word being taken.
  logic       request_seen;
  logic       acknowledge;
  logic       capture;
  logic       word_wanted;
  logic [1:0] settle;
  logic       stale;
  logic       stale_end;
  logic       pending_next;
  logic       word_wanted_next;

  assign capture = request_seen & ~acknowledge & ~stale;
  assign stale_end = stale & settle[1] & ~request_seen;
  assign pending_next = capture | (pending & ~apply);
  assign word_wanted_next = stale_end | (word_wanted & ~capture);

  // busy tells the APB side that the core waits for a word or holds one it
  // has not applied
  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      pending <= 1'b0;
      pending_init <= 1'b1;
      word_wanted <= 1'b0;
      settle <= 2'b00;
      stale <= 1'b1;
      busy <= 1'b1;
    end else begin
      acknowledge <= request_seen;
      pending <= pending_next;
      pending_init <= (capture & held_init) | (pending_init & ~apply);
      word_wanted <= word_wanted_next;
      settle <= {settle[0], 1'b1};
      stale <= stale & ~stale_end;
      busy <= pending_next | word_wanted_next | (stale & ~stale_end);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      pending_train <= held_train;
      pending_lambda <= held_lambda;
      pending_lambda_inv <= held_lambda_inv;
      pending_delta <= held_delta;
    end
  end

  // Synchronizers into the core
  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Synchronizers into the APB side
  sync_bit u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_bit u_wanted_sync (
    .clk (apb_clk),
    .d   (word_wanted),
    .q   (resend_request)
  );

  sync_bit u_busy_sync (
    .clk (apb_clk),
    .d   (busy),
    .q   (core_busy)
  );

  sync_bit u_init_busy_sync (
    .clk (apb_clk),
    .d   (init_busy),
    .q   (core_init_busy)
  );

endmodule
