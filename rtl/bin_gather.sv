// Return path of the equalized bins. The four pair return buses come from the
// pair stages, are zero when idle and are ORed where they meet, then
// registered. Each admitted bin reserves a slot of the 8-entry output FIFO
// that already holds its index, and its output fills that slot on return,
// since returns come back in admission order. The head goes to the output
// register, which is loaded straight from the gather register when the FIFO
// is empty.
module bin_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // admitted bins
  input  logic              alloc_valid,
  input  logic [8:0]        alloc_index,

  // returns of the partition pairs
  input  logic [3:0]        rt_valid,
  input  logic [3:0][127:0] rt_y,
  input  logic [3:0]        rt_err_valid,
  input  logic [3:0][63:0]  rt_err,

  // error powers to the monitor
  output logic              err_valid,
  output logic [63:0]       err_power,

  // output port
  output logic              eq_out_valid,
  input  logic              eq_out_ready,
  output logic [127:0]      eq_out_data,
  output logic [8:0]        eq_out_index,
  output logic              credit_release
);

  // Merge along the west spine, then with the southeast spine
  // The upper merge (pairs 1 and 2) is kept as a net of its own, so that its
  // gates stand in the west spine beside pair 1's return registers and one
  // return bus, not two, runs down the spine to the gather.
  (* keep *) logic         upper_valid;
  logic         lower_valid;
  logic         east_valid;
  (* keep *) logic [127:0] upper_y;
  logic [127:0] lower_y;
  logic [127:0] east_y;
  (* keep *) logic         upper_err_valid;
  logic         lower_err_valid;
  logic         east_err_valid;
  (* keep *) logic [63:0]  upper_err;
  logic [63:0]  lower_err;
  logic [63:0]  east_err;

  assign upper_valid = rt_valid[2] | rt_valid[1];
  assign lower_valid = rt_valid[0];
  assign east_valid = rt_valid[3];
  assign upper_y = rt_y[2] | rt_y[1];
  assign lower_y = rt_y[0];
  assign east_y = rt_y[3];

  assign upper_err_valid = rt_err_valid[2] | rt_err_valid[1];
  assign lower_err_valid = rt_err_valid[0];
  assign east_err_valid = rt_err_valid[3];
  assign upper_err = rt_err[2] | rt_err[1];
  assign lower_err = rt_err[0];
  assign east_err = rt_err[3];

  // Gather registers
  logic         gather_valid;
  logic [127:0] gather_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      gather_valid <= upper_valid | lower_valid | east_valid;
      err_valid <= upper_err_valid | lower_err_valid | east_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_y <= upper_y | lower_y | east_y;
    err_power <= upper_err | lower_err | east_err;
  end

  // Output FIFO slots
  logic [7:0][8:0]   slot_index;
  logic [7:0][127:0] slot_data;
  logic [7:0]        slot_filled;
  logic [2:0]        alloc_ptr;
  logic [2:0]        fill_ptr;
  logic [2:0]        read_ptr;
  logic              head_filled;
  logic              pop;
  logic              move;
  logic              bypass;

  assign head_filled = slot_filled[read_ptr];
  assign pop = eq_out_valid & eq_out_ready;
  assign move = (~eq_out_valid | eq_out_ready) & (head_filled | gather_valid);
  assign bypass = move & ~head_filled;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_index[alloc_ptr] <= alloc_index;
    end
  end

  // Each slot is filled once in eight returns, so each has a clock of its own
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (gather_valid && (fill_ptr == 3'(slot))),
      .scan_en   (scan_en),
      .clk_gated (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= gather_y;
    end

    assign slot_data[slot] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_filled <= '0;
      alloc_ptr <= '0;
      fill_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (move & head_filled) begin
        slot_filled[read_ptr] <= 1'b0;
      end
      if (gather_valid & ~bypass) begin
        slot_filled[fill_ptr] <= 1'b1;
      end
      alloc_ptr <= alloc_ptr + {2'b00, alloc_valid};
      fill_ptr <= fill_ptr + {2'b00, gather_valid};
      read_ptr <= read_ptr + {2'b00, move};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_out_valid <= 1'b0;
      credit_release <= 1'b0;
    end else begin
      eq_out_valid <= move | (eq_out_valid & ~eq_out_ready);
      credit_release <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      eq_out_data <= head_filled ? slot_data[read_ptr] : gather_y;
      eq_out_index <= slot_index[read_ptr];
    end
  end

  // Returns must never overlap, or the OR corrupts both
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(rt_valid));
      assert ($onehot0(rt_err_valid));
      assert (head_filled | ~gather_valid | (fill_ptr == read_ptr));
    end
  end

endmodule
