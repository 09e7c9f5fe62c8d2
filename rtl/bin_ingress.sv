// Bin input, admission and broadcast. Bins wait in a 2-entry skid buffer,
// and the head goes to partition index % 8 once that partition, the output
// FIFO and the configuration state allow it, then leaves through the
// broadcast register. Pending configuration changes and init walks are
// applied here too, between frames and once every partition has written back.
module bin_ingress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // bin input port
  input  logic          bin_in_valid,
  output logic          bin_in_ready,
  input  logic          bin_in_frame_start,
  input  logic [191:0]  bin_in_data,
  input  logic [8:0]    bin_in_index,

  // broadcast to the partitions
  output logic [7:0]    bc_valid,
  output logic [5:0]    bc_addr,
  output logic [95:0]   bc_x,
  output logic [95:0]   bc_ref,
  output logic          bc_train,
  output logic [15:0]   cfg_lambda,
  output logic [15:0]   cfg_lambda_inv,
  output logic [5:0]    cfg_delta,
  output logic          cfg_init,

  // partition status
  input  logic [7:0]    rt_wb_done,
  input  logic [7:0]    rt_init_done,

  // output FIFO
  output logic          alloc_valid,
  output logic [8:0]    alloc_index,
  input  logic          credit_release,

  // pending configuration
  input  logic          pending,
  input  logic          pending_init,
  input  logic          pending_train,
  input  logic [15:0]   pending_lambda,
  input  logic [15:0]   pending_lambda_inv,
  input  logic [5:0]    pending_delta,
  output logic          apply,
  output logic          init_busy,
  output logic          order_error
);

  import howse_pkg::*;

  // Width of the occupancy timers
  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int TIMER_BITS = bits_for(OCCUPANCY - 1);

  // Skid buffer
  logic [1:0][191:0] entry_data;
  logic [1:0][8:0]   entry_index;
  logic [1:0]        entry_start;
  logic              write_ptr;
  logic              read_ptr;
  logic [1:0]        held;
  logic [1:0]        held_next;
  logic              ready;
  logic              push;
  logic              admit;

  assign push = bin_in_valid & ready;
  assign held_next = held + {1'b0, push} - {1'b0, admit};

  // One clock gate an entry, since an entry loads once in two bins
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [191:0] data;
    logic [8:0]   index;
    logic         start;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_ptr == 1'(entry))),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= bin_in_data;
      index <= bin_in_index;
      start <= bin_in_frame_start;
    end

    assign entry_data[entry] = data;
    assign entry_index[entry] = index;
    assign entry_start[entry] = start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      held <= 2'd0;
      ready <= 1'b1;
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ admit;
      held <= held_next;
      ready <= (held_next != 2'd2);
    end
  end

  // The flop alone would still show ready in the cycle a reset asserts
  assign bin_in_ready = ready & rst_n;

  // Head of the buffer
  logic [191:0] head_data;
  logic [8:0]   head_index;
  logic         head_start;
  logic         head_valid;
  logic [2:0]   head_partition;
  logic [5:0]   head_addr;

  assign head_data = entry_data[read_ptr];
  assign head_index = entry_index[read_ptr];
  assign head_start = entry_start[read_ptr];
  assign head_valid = (held != 2'd0);
  assign head_partition = head_index[2:0];
  assign head_addr = head_index[8:3];

  // Partition state
  logic [7:0][TIMER_BITS-1:0] busy_timer;
  logic [7:0][1:0]            unretired;
  logic [7:0][5:0]            last_addr;
  logic [7:0]                 admit_to;
  logic                       partition_free;
  logic                       address_clash;
  logic                       all_retired;

  assign partition_free = (busy_timer[head_partition] == '0) & (unretired[head_partition] != 2'd2);
  assign address_clash = (unretired[head_partition] != 2'd0) & (last_addr[head_partition] == head_addr);

  for (genvar p = 0; p < ENGINES; p++) begin : g_partition
    assign admit_to[p] = admit & (head_partition == p);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_timer[p] <= '0;
        unretired[p] <= 2'd0;
      end else begin
        if (admit_to[p]) begin
          busy_timer[p] <= TIMER_BITS'(OCCUPANCY - 1);
        end else if (busy_timer[p] != '0) begin
          busy_timer[p] <= busy_timer[p] - 1'b1;
        end
        unretired[p] <= unretired[p] + {1'b0, admit_to[p]} - {1'b0, rt_wb_done[p]};
      end
    end

    always_ff @(posedge clk) begin
      if (admit_to[p]) begin
        last_addr[p] <= head_addr;
      end
    end

    // A partition retires only bins it was given
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(rt_wb_done[p] & (unretired[p] == 2'd0)));
      end
    end
  end

  assign all_retired = (unretired == '0);

  // Output FIFO credits
  logic [3:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - {3'b000, admit} + {3'b000, credit_release};
    end
  end

  // Frame tracking and order check
  logic       frame_open;
  logic [8:0] expected_index;
  logic       out_of_order;

  assign out_of_order = (head_index != expected_index) | (head_start != (head_index == 9'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      expected_index <= 9'd0;
      order_error <= 1'b0;
    end else begin
      if (admit) begin
        frame_open <= (head_start | frame_open) & (head_index != 9'd511);
        expected_index <= head_index + 9'd1;
      end
      order_error <= admit & out_of_order;
    end
  end

  // Init walk
  logic       init_pending;
  logic [7:0] walk_wait;
  logic [7:0] walk_wait_next;
  logic       walk_active;
  logic       start_walk;

  assign walk_active = (walk_wait != 8'h00);
  assign start_walk = apply & pending_init;
  assign walk_wait_next = start_walk ? 8'hFF : (walk_wait & ~rt_init_done);

  // The flag starts set, so no bin goes in before the first walk is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_wait <= 8'h00;
      init_pending <= 1'b1;
      init_busy <= 1'b1;
      cfg_init <= 1'b0;
    end else begin
      walk_wait <= walk_wait_next;
      init_pending <= start_walk | (init_pending & ~(walk_active & (walk_wait_next == 8'h00)));
      init_busy <= init_pending | pending_init;
      cfg_init <= start_walk;
    end
  end

  // Configuration change between frames, once every bin has written back.
  // A pending change holds a frame-start bin, and every bin while no frame
  // is open, so it is applied when the frame ends or a new one starts early.
  logic change_blocks;

  assign change_blocks = pending & (head_start | ~frame_open);
  assign apply = pending & all_retired & ~walk_active & (~frame_open | (head_valid & head_start));

  logic cfg_train;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_train <= 1'b1;
      cfg_lambda <= 16'hFC00;
      cfg_lambda_inv <= 16'h4104;
      cfg_delta <= 6'd2;
    end else if (apply) begin
      cfg_train <= pending_train;
      cfg_lambda <= pending_lambda;
      cfg_lambda_inv <= pending_lambda_inv;
      cfg_delta <= pending_delta;
    end
  end

  // Admission
  assign admit = head_valid & partition_free & ~address_clash & (credits != 4'd0) & ~init_pending & ~change_blocks;

  // Broadcast register
  // The data bus loads only with an admission and holds its last bin
  // otherwise, because partitions read it only with their bc_valid.
  logic [8:0] bc_index;
  logic       bin_clk;

  clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (admit),
    .scan_en   (scan_en),
    .clk_gated (bin_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 8'h00;
    end else begin
      bc_valid <= admit_to;
    end
  end

  always_ff @(posedge bin_clk) begin
    bc_index <= head_index;
    bc_x <= head_data[95:0];
    bc_ref <= head_data[191:96];
    bc_train <= cfg_train;
  end

  assign bc_addr = bc_index[8:3];
  assign alloc_valid = (bc_valid != 8'h00);
  assign alloc_index = bc_index;

  // Credits are never released beyond the FIFO size
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(credit_release & (credits == 4'd8)));
    end
  end

endmodule
