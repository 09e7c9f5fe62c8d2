// Per-lane error-power sums over a frame. Every admitted bin leaves a flag
// in a queue that says whether it is index 511, and each returning error
// power takes the oldest flag, because errors come back in admission order.
// The error power of index 511 finishes the frame and hands its sums on.
module err_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         alloc_valid,
  input  logic [8:0]   alloc_index,
  input  logic         err_valid,
  input  logic [63:0]  err_power,
  output logic         frame_done,
  output logic [127:0] frame_sums
);

  import howse_pkg::*;

  // Bins between admission and error return, rounded up from one per partition
  localparam int QUEUE_DEPTH = 2 * ENGINES;

  // Returned error powers
  // They are registered here before they are summed, because the gather's
  // registers stand at the far end of the trunk and the 32-bit sums leave no
  // time for that wire in the same cycle.
  logic        power_valid;
  logic [63:0] power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    power <= err_power;
  end

  logic [QUEUE_DEPTH-1:0] last_flags;
  logic [3:0]             write_ptr;
  logic [3:0]             read_ptr;
  logic                   last_bin;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      last_flags[write_ptr] <= (alloc_index == 9'd511);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + {3'b000, alloc_valid};
      read_ptr <= read_ptr + {3'b000, power_valid};
    end
  end

  assign last_bin = last_flags[read_ptr];

  // Lane sums
  logic [LANES-1:0][31:0] lane_sums;
  logic [LANES-1:0][31:0] lane_totals;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_totals[lane] = lane_sums[lane] + {16'h0000, power[lane*16 +: 16]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_sums <= '0;
    end else if (power_valid) begin
      lane_sums <= last_bin ? '0 : lane_totals;
    end
  end

  assign frame_done = power_valid & last_bin;
  assign frame_sums = lane_totals;

endmodule
