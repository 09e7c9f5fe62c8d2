// APB slave with the control and status registers. Every access takes one
// wait state, and read data and the error flag are registered with PREADY.
// Writes to the control registers mark the control word for the next
// crossing to the core, as do an APB reset and a request from the core.
module apb_regs (
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // control word crossing
  output logic         send_request,
  output logic         send_train,
  output logic [15:0]  send_lambda,
  output logic [15:0]  send_lambda_inv,
  output logic [5:0]   send_delta,
  output logic         send_init,
  input  logic         send_taken,
  input  logic         crossing_busy,
  input  logic         init_crossing,
  input  logic         resend_request,
  input  logic         core_busy,
  input  logic         core_init_busy,

  // monitor crossing
  input  logic [127:0] error_power,
  input  logic         order_error_set,
  input  logic         sums_copied
);

  localparam logic [2:0] CONTROL = 3'd0;
  localparam logic [2:0] LAMBDA = 3'd1;
  localparam logic [2:0] DELTA = 3'd2;
  localparam logic [2:0] STATUS = 3'd3;

  // Access phases
  logic       ready;
  logic       access_wait;
  logic       access_done;
  logic       mapped;
  logic [2:0] word;
  logic       write;

  assign access_wait = apb_psel & apb_penable & ~ready;
  assign access_done = apb_psel & apb_penable & ready;
  assign mapped = (apb_paddr[11:5] == 7'd0) & (apb_paddr[1:0] == 2'd0);
  assign word = apb_paddr[4:2];
  assign write = access_done & apb_pwrite & mapped;

  // Registers
  logic order_error;
  logic sums_new;
  logic resend_seen;
  logic init_status;
  logic busy_status;

  assign init_status = send_init | init_crossing | core_init_busy;
  assign busy_status = send_request | crossing_busy | core_busy;

  // The request edge detector starts set, because the reset values are sent
  // after an APB reset anyway and a core request already high needs no second
  // crossing.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      send_train <= 1'b1;
      send_lambda <= 16'hFC00;
      send_lambda_inv <= 16'h4104;
      send_delta <= 6'd2;
      send_init <= 1'b0;
      send_request <= 1'b1;
      order_error <= 1'b0;
      sums_new <= 1'b0;
      resend_seen <= 1'b1;
    end else begin
      if (write & (word == CONTROL)) begin
        send_train <= apb_pwdata[0];
      end
      if (write & (word == LAMBDA)) begin
        send_lambda <= apb_pwdata[15:0];
        send_lambda_inv <= apb_pwdata[31:16];
      end
      if (write & (word == DELTA)) begin
        send_delta <= apb_pwdata[5:0];
      end
      send_init <= (write & (word == CONTROL) & apb_pwdata[1]) | (send_init & ~send_taken);
      send_request <= (write & (word <= DELTA)) | (resend_request & ~resend_seen) | (send_request & ~send_taken);
      order_error <= order_error_set | (order_error & ~(write & (word == STATUS) & apb_pwdata[1]));
      sums_new <= sums_copied | (sums_new & ~(write & (word == STATUS) & apb_pwdata[3]));
      resend_seen <= resend_request;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (word)
      CONTROL: read_value = {31'd0, send_train};
      LAMBDA: read_value = {send_lambda_inv, send_lambda};
      DELTA: read_value = {26'd0, send_delta};
      STATUS: read_value = {28'd0, sums_new, busy_status, order_error, init_status};
      3'd4: read_value = error_power[31:0];
      3'd5: read_value = error_power[63:32];
      3'd6: read_value = error_power[95:64];
      default: read_value = error_power[127:96];
    endcase
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= access_wait;
      apb_prdata <= (access_wait & ~apb_pwrite & mapped) ? read_value : 32'd0;
      apb_pslverr <= access_wait & ~mapped;
    end
  end

  // The flop alone would still show ready in the cycle a reset asserts
  assign apb_pready = ready & apb_rst_n;

endmodule
