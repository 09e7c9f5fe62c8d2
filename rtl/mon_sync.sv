// Crossing of the error-power sums and of order errors from the core clock
// to the APB clock. A finished frame or an order error starts a four-phase
// request and acknowledge over one held word. A frame that finishes while
// the previous crossing is still under way is not sent, which can happen
// only when bins arrive out of order. After an APB reset the APB side first
// completes, without taking it, any crossing that the core opened before the
// APB side's first edge out of reset, so the registers take only words that
// the core sent after that edge.
module mon_sync (
  // core side
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_done,
  input  logic [127:0] frame_sums,
  input  logic         order_error,

  // APB side
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  output logic [127:0] error_power,
  output logic         order_error_set,
  output logic         sums_copied
);

  // Core side: held word and request
  logic         request;
  logic         acknowledge_seen;
  logic         order_due;
  logic         start;
  logic [127:0] held_sums;
  logic         held_frame;
  logic         held_order;

  assign start = ~request & ~acknowledge_seen & (frame_done | order_due | order_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      order_due <= 1'b0;
    end else begin
      request <= start | (request & ~acknowledge_seen);
      order_due <= (order_due | order_error) & ~start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held_frame <= frame_done;
      held_order <= order_due | order_error;
    end
  end

  always_ff @(posedge clk) begin
    if (start & frame_done) begin
      held_sums <= frame_sums;
    end
  end

  // APB side: acknowledge follows the request
  // After an APB reset, settle counts the first two edges out of reset. From
  // the third on, request_seen shows the request as sampled after the
  // release, so a low request_seen then ends the wait of stale. Until then
  // the acknowledge still follows the request, so a crossing that was open
  // across the reset ends without its word being taken.
  logic       request_seen;
  logic       acknowledge;
  logic       capture;
  logic [1:0] settle;
  logic       stale;

  assign capture = request_seen & ~acknowledge & ~stale;
  assign order_error_set = capture & held_order;
  assign sums_copied = capture & held_frame;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      acknowledge <= 1'b0;
      error_power <= '0;
      settle <= 2'b00;
      stale <= 1'b1;
    end else begin
      acknowledge <= request_seen;
      settle <= {settle[0], 1'b1};
      stale <= stale & ~(settle[1] & ~request_seen);
      if (capture & held_frame) begin
        error_power <= held_sums;
      end
    end
  end

  // Synchronizers
  sync_bit u_request_sync (
    .clk (apb_clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

endmodule
