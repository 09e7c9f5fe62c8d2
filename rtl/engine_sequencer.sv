// Engine sequencer: MAC issue, SRAM port, retirement and initialization walk
// The output phase of the newest bin (y, pi, the quadratic form and the error
// powers) has fixed MAC slots counted from its admission, so its results leave
// at fixed times. The update phase of the older bin (gain, P entries, lambda
// multiply, W) issues in program order into the units that the output phase
// leaves free, as soon as the operands of each operation are ready, and its
// write-back waits for a cycle in which no read of a newer bin has the port.
// Bins take contexts 0 and 1 in turn and retire in admission order.
module engine_sequencer
  import howse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // Registered inputs
  input  logic                          in_valid,
  input  logic [5:0]                    in_addr,
  input  logic                          in_train,
  input  logic                          init,

  // Output phase strobes of the newest bin
  output logic                          newest_ctx,
  output logic                          read_load,
  output logic                          prepare,
  output logic                          error_load,
  output logic                          y_out,
  output logic                          err_out,

  // MAC operations
  output mac_op_t [MAC_UNITS-1:0]       issue_op,
  output mac_write_t [MAC_UNITS-1:0]    write_op,

  // Reciprocal progress
  input  logic                          recip_almost_done,
  input  logic                          recip_almost_ctx,

  // Renormalization
  output logic                          norm_start,
  output logic                          norm_ctx,
  output logic [5:0]                    norm_addr,
  input  logic                          norm_apply,

  // SRAM port
  output logic [2:0]                    sram_ce,
  output logic [2:0]                    sram_we,
  output logic [2:0][5:0]               sram_addr,
  output logic [2:0]                    write_ctx,
  output logic                          walk,
  output logic [5:0]                    walk_addr,

  // Clock enables of the update registers
  output logic [1:0]                    update_enable,
  output logic                          update_any,

  // Status
  output logic                          wb_done,
  output logic                          init_done
);

  localparam int UPDATE_OPS = 38;
  localparam int Y_DONE = 6 + Y_ISSUE;
  localparam int Y_OUT = Y_DONE + 1;
  localparam int ERR_OUT = ENGINE_LATENCY + ERR_DELAY - 1;
  localparam int AGE_BITS = 7;
  localparam int SRAM_P = 0;
  localparam int SRAM_W0 = 1;
  localparam int SRAM_W1 = 2;

  // Operation builders
  function automatic mac_op_t make_op(
    input logic                  ctx,
    input mac_source_t           a_source,
    input logic [3:0]            a_index,
    input mac_source_t           b_source,
    input logic [3:0]            b_index,
    input logic                  conj,
    input logic                  negate,
    input mac_base_t             base,
    input logic [3:0]            base_index,
    input logic [SHIFT_BITS-1:0] shift,
    input mac_dest_t             dest,
    input logic [3:0]            dest_index
  );
    mac_op_t op;
    op.select.valid = 1'b1;
    op.select.ctx = ctx;
    op.select.a_source = a_source;
    op.select.a_index = a_index;
    op.select.b_source = b_source;
    op.select.b_index = b_index;
    op.select.conj = conj;
    op.select.negate = negate;
    op.select.base = base;
    op.select.base_index = base_index;
    op.select.shift = shift;
    op.dest = dest;
    op.dest_index = dest_index;
    return op;
  endfunction

  // Slot of P component (i, j), i <= j: diagonal first, then the upper triangle by rows
  function automatic logic [3:0] p_slot(input logic [3:0] i, input logic [3:0] j);
    if (i == j) begin
      return i;
    end
    if (i == 4'd0) begin
      return 4'd3 + j;
    end
    if (i == 4'd1) begin
      return 4'd5 + j;
    end
    return 4'd9;
  endfunction

  // y_i += x_j W(i, j)
  function automatic mac_op_t y_op(input logic ctx, input logic [3:0] i, input logic [3:0] j, input mac_base_t base, input logic [3:0] link, input logic last);
    return make_op(ctx, SRC_X, j, SRC_W, 4'd4 * i + j, 1'b0, 1'b0, base, link, 5'd11, last ? DEST_LANE : DEST_NONE, i);
  endfunction

  // pi_i += x_j P(i, j), the lower triangle as x_j conj(P(j, i))
  function automatic mac_op_t pi_op(input logic ctx, input logic [3:0] i, input logic [3:0] j, input mac_base_t base, input logic [3:0] link, input logic last);
    mac_dest_t dest;
    dest = last ? DEST_PI : DEST_NONE;
    if (i <= j) begin
      return make_op(ctx, SRC_X, j, SRC_P, p_slot(i, j), 1'b0, 1'b0, base, link, 5'd12, dest, i);
    end
    return make_op(ctx, SRC_X, j, SRC_P, p_slot(j, i), 1'b1, 1'b0, base, link, 5'd12, dest, i);
  endfunction

  // alpha += Re(x_i conj(pi_i)), started from the lambda term
  function automatic mac_op_t quad_op(input logic ctx, input logic [3:0] i, input mac_base_t base, input logic [3:0] link, input logic last);
    return make_op(ctx, SRC_X, i, SRC_PI, i, 1'b1, 1'b0, base, link, 5'd1, last ? DEST_ALPHA : DEST_NONE, 4'd0);
  endfunction

  // |e_i|^2
  function automatic mac_op_t power_op(input logic ctx, input logic [3:0] i);
    return make_op(ctx, SRC_E, i, SRC_E, i, 1'b1, 1'b0, BASE_ZERO, 4'd0, 5'd13, DEST_LANE, i);
  endfunction

  function automatic mac_op_t no_op();
    mac_op_t op;
    op = '0;
    op.select.base = BASE_ZERO;
    return op;
  endfunction

  // Output phase slots by unit and age
  function automatic mac_op_t output_op(input int unit, input int age, input logic ctx, input logic train);
    mac_op_t op;
    op = no_op();
    if (MAC_UNITS == 1) begin
      if ((age >= 3) && (age < 19)) begin
        op = y_op(ctx, 4'((age - 3) / 4), 4'((age - 3) % 4), ((age - 3) % 4 == 0) ? BASE_ZERO : BASE_ACC, 4'd0, ((age - 3) % 4) == 3);
      end else if (train && (age >= 19) && (age < 35)) begin
        op = pi_op(ctx, 4'((age - 19) / 4), 4'((age - 19) % 4), ((age - 19) % 4 == 0) ? BASE_ZERO : BASE_ACC, 4'd0, ((age - 19) % 4) == 3);
      end else if (train && (age >= 35) && (age < 39)) begin
        op = quad_op(ctx, 4'(age - 35), (age == 35) ? BASE_TERM : BASE_ACC, 4'd0, age == 38);
      end else if ((age >= 41) && (age < 45)) begin
        op = power_op(ctx, 4'(age - 41));
      end
    end else if (MAC_UNITS == 2) begin
      if ((age >= 3) && (age < 11)) begin
        op = y_op(ctx, 4'(2 * ((age - 3) / 4) + unit), 4'((age - 3) % 4), ((age - 3) % 4 == 0) ? BASE_ZERO : BASE_ACC, 4'd0, ((age - 3) % 4) == 3);
      end else if (train && (age >= 11) && (age < 19)) begin
        op = pi_op(ctx, 4'(2 * unit + (age - 11) / 4), 4'((age - 11) % 4), ((age - 11) % 4 == 0) ? BASE_ZERO : BASE_ACC, 4'd0, ((age - 11) % 4) == 3);
      end else if (train && (unit == 0) && (age >= 20) && (age < 24)) begin
        // pi_0 and pi_2 are ready first
        case (age)
          20:      op = quad_op(ctx, 4'd0, BASE_TERM, 4'd0, 1'b0);
          21:      op = quad_op(ctx, 4'd2, BASE_ACC, 4'd0, 1'b0);
          22:      op = quad_op(ctx, 4'd1, BASE_ACC, 4'd0, 1'b0);
          default: op = quad_op(ctx, 4'd3, BASE_ACC, 4'd0, 1'b1);
        endcase
      end else if ((age == 34) || (age == 35)) begin
        op = power_op(ctx, 4'(2 * (age - 34) + unit));
      end
    end else begin
      // Three units: y_3 and pi_3 are split over two units, the first half
      // handing its accumulator to the second as the addend
      case (unit)
        0: begin
          if ((age >= 3) && (age < 7)) begin
            op = y_op(ctx, 4'd0, 4'(age - 3), (age == 3) ? BASE_ZERO : BASE_ACC, 4'd0, age == 6);
          end else if ((age == 7) || (age == 8)) begin
            op = y_op(ctx, 4'd3, 4'(age - 5), (age == 7) ? BASE_LINK : BASE_ACC, 4'd2, age == 8);
          end else if (train && (age >= 9) && (age < 13)) begin
            op = pi_op(ctx, 4'd0, 4'(age - 9), (age == 9) ? BASE_ZERO : BASE_ACC, 4'd0, age == 12);
          end else if (train && ((age == 13) || (age == 14))) begin
            op = pi_op(ctx, 4'd3, 4'(age - 11), (age == 13) ? BASE_LINK : BASE_ACC, 4'd2, age == 14);
          end else if ((age == 15) || (age == 16)) begin
            op = power_op(ctx, 4'((age == 15) ? 0 : 3));
          end else if (train && ((age == 20) || (age == 21))) begin
            op = quad_op(ctx, 4'(age - 18), (age == 20) ? BASE_LINK : BASE_ACC, 4'd1, age == 21);
          end
        end
        1: begin
          if ((age >= 3) && (age < 7)) begin
            op = y_op(ctx, 4'd1, 4'(age - 3), (age == 3) ? BASE_ZERO : BASE_ACC, 4'd0, age == 6);
          end else if (train && (age >= 9) && (age < 13)) begin
            op = pi_op(ctx, 4'd1, 4'(age - 9), (age == 9) ? BASE_ZERO : BASE_ACC, 4'd0, age == 12);
          end else if (age == 15) begin
            op = power_op(ctx, 4'd1);
          end else if (train && ((age == 16) || (age == 17))) begin
            op = quad_op(ctx, 4'(age - 16), (age == 16) ? BASE_TERM : BASE_ACC, 4'd0, 1'b0);
          end
        end
        default: begin
          if ((age == 3) || (age == 4)) begin
            op = y_op(ctx, 4'd3, 4'(age - 3), (age == 3) ? BASE_ZERO : BASE_ACC, 4'd0, 1'b0);
          end else if ((age >= 5) && (age < 9)) begin
            op = y_op(ctx, 4'd2, 4'(age - 5), (age == 5) ? BASE_ZERO : BASE_ACC, 4'd0, age == 8);
          end else if (train && ((age == 9) || (age == 10))) begin
            op = pi_op(ctx, 4'd3, 4'(age - 9), (age == 9) ? BASE_ZERO : BASE_ACC, 4'd0, 1'b0);
          end else if (train && (age >= 11) && (age < 15)) begin
            op = pi_op(ctx, 4'd2, 4'(age - 11), (age == 11) ? BASE_ZERO : BASE_ACC, 4'd0, age == 14);
          end else if (age == 15) begin
            op = power_op(ctx, 4'd2);
          end
        end
      endcase
    end
    return op;
  endfunction

  // Update program of one bin: gain, P entries, W row 0, lambda multiply, other W rows
  localparam int P_FIRST = 4;
  localparam int W_FIRST = 14;
  localparam int L_FIRST = 18;
  localparam int W_REST = 26;

  function automatic logic [1:0] p_row(input logic [3:0] slot);
    return (slot < 4'd4) ? slot[1:0] : (slot < 4'd7) ? 2'd0 : (slot < 4'd9) ? 2'd1 : 2'd2;
  endfunction

  function automatic logic [3:0] p_column(input logic [3:0] slot);
    return (slot < 4'd4) ? slot : (slot < 4'd7) ? slot - 4'd3 : (slot < 4'd9) ? slot - 4'd5 : 4'd3;
  endfunction

  function automatic logic [3:0] w_index(input int pc);
    return (pc < L_FIRST) ? 4'(pc - W_FIRST) : 4'(pc - W_REST + 4);
  endfunction

  function automatic mac_op_t update_op(input int pc, input logic ctx);
    logic [3:0] slot;
    logic [3:0] index;
    if (pc < P_FIRST) begin
      return make_op(ctx, SRC_RECIP, 4'd0, SRC_PI, 4'(pc), 1'b0, 1'b0, BASE_ZERO, 4'd0, 5'd0, DEST_K, 4'(pc));
    end
    if (pc < W_FIRST) begin
      slot = 4'(pc - P_FIRST);
      return make_op(ctx, SRC_K, 4'(p_row(slot)), SRC_PI, p_column(slot), 1'b1, 1'b1, BASE_P, slot, 5'd11, DEST_U, slot);
    end
    if ((pc >= L_FIRST) && (pc < W_REST)) begin
      slot = (pc < L_FIRST + 2) ? 4'(pc - L_FIRST + 10) : 4'(pc - L_FIRST + 2);
      return make_op(ctx, SRC_SCALE, 4'd0, SRC_P, slot, 1'b0, 1'b0, BASE_ZERO, 4'd0, 5'd14, DEST_V, slot);
    end
    index = w_index(pc);
    return make_op(ctx, SRC_E, index >> 2, SRC_K, index & 4'd3, 1'b1, 1'b0, BASE_W, index, 5'd12, DEST_W, index);
  endfunction

  // Per-context progress
  logic [1:0]       active;
  logic [1:0]       train;
  logic [1:0][5:0]  addr;
  logic [1:0]       update_wait;
  logic [1:0]       out_done;
  logic [1:0]       rm_ready;
  logic [1:0][3:0]  k_ready;
  logic [1:0][9:0]  u_ready;
  logic [1:0][3:0]  v_count;
  logic [1:0][3:0]  w0_count;
  logic [1:0][3:0]  w1_count;
  logic [1:0]       norm_requested;
  logic [1:0][2:0]  write_pending;
  logic [1:0][2:0]  written;

  function automatic logic update_ready(input int pc, input logic rm_flag, input logic [3:0] k_flags, input logic [9:0] u_flags);
    logic [15:0] u_padded;
    logic [3:0]  slot;
    u_padded = {6'd0, u_flags};
    slot = 4'(pc - L_FIRST + 2);
    if (pc < P_FIRST) begin
      return rm_flag;
    end
    if (pc < W_FIRST) begin
      return k_flags[p_row(4'(pc - P_FIRST))];
    end
    if (pc == L_FIRST) begin
      return u_flags[0] & u_flags[1];
    end
    if (pc == L_FIRST + 1) begin
      return u_flags[2] & u_flags[3];
    end
    if ((pc > L_FIRST + 1) && (pc < W_REST)) begin
      return u_padded[slot];
    end
    return k_flags[2'(w_index(pc))];
  endfunction

  // Admission and output phase timing
  logic                admit_ctx;
  logic                out_active;
  logic [AGE_BITS-1:0] age;

  assign admit_ctx = ~newest_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_ctx <= 1'b1;
      out_active <= 1'b0;
      age <= '0;
    end else if (in_valid) begin
      newest_ctx <= admit_ctx;
      out_active <= 1'b1;
      age <= AGE_BITS'(2);
    end else if (out_active) begin
      out_active <= (age != AGE_BITS'(ERR_OUT));
      age <= age + 1'b1;
    end
  end

  assign read_load = out_active & (age == AGE_BITS'(2));
  assign prepare = out_active & (age == AGE_BITS'(3));
  assign error_load = out_active & (age == AGE_BITS'(Y_DONE));
  assign y_out = out_active & (age == AGE_BITS'(Y_OUT));
  assign err_out = out_active & (age == AGE_BITS'(ERR_OUT));

  // Issue decision for the next cycle
  mac_op_t [MAC_UNITS-1:0] next_op;
  logic                    update_ctx;
  logic [5:0]              pc;
  logic [5:0]              pc_next;
  logic                    update_go;
  logic                    update_skip;
  logic                    update_last;

  assign update_go = update_wait[update_ctx] & train[update_ctx];
  assign update_skip = update_wait[update_ctx] & ~train[update_ctx];

  always_comb begin
    logic blocked;
    int   issued;
    blocked = ~update_go;
    issued = 0;
    for (int u = 0; u < MAC_UNITS; u++) begin
      next_op[u] = no_op();
      if (out_active) begin
        next_op[u] = output_op(u, int'(age) + 1, newest_ctx, train[newest_ctx]);
      end
      if (!next_op[u].select.valid && !blocked) begin
        if ((int'(pc) + issued < UPDATE_OPS) &&
            update_ready(int'(pc) + issued, rm_ready[update_ctx], k_ready[update_ctx], u_ready[update_ctx])) begin
          next_op[u] = update_op(int'(pc) + issued, update_ctx);
          issued = issued + 1;
        end else begin
          blocked = 1'b1;
        end
      end
    end
    pc_next = pc + 6'(issued);
  end

  assign update_last = update_go & (pc_next == 6'(UPDATE_OPS));

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_op <= '0;
    end else begin
      issue_op <= next_op;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_ctx <= 1'b0;
      pc <= '0;
    end else if (update_last || update_skip) begin
      update_ctx <= ~update_ctx;
      pc <= '0;
    end else if (update_go) begin
      pc <= pc_next;
    end
  end

  // Operation info along the MAC pipeline
  mac_write_t [MAC_UNITS-1:0] stage1;
  mac_write_t [MAC_UNITS-1:0] stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
      write_op <= '0;
    end else begin
      for (int u = 0; u < MAC_UNITS; u++) begin
        stage1[u].valid <= issue_op[u].select.valid;
        stage1[u].ctx <= issue_op[u].select.ctx;
        stage1[u].dest <= issue_op[u].dest;
        stage1[u].index <= issue_op[u].dest_index;
      end
      stage2 <= stage1;
      write_op <= stage2;
    end
  end

  // Results that reach their registers in the next cycle
  logic [1:0][3:0] k_arriving;
  logic [1:0][9:0] u_arriving;
  logic [1:0][3:0] v_arriving;
  logic [1:0][3:0] w0_arriving;
  logic [1:0][3:0] w1_arriving;

  always_comb begin
    k_arriving = '0;
    u_arriving = '0;
    v_arriving = '0;
    w0_arriving = '0;
    w1_arriving = '0;
    for (int u = 0; u < MAC_UNITS; u++) begin
      if (stage2[u].valid) begin
        case (stage2[u].dest)
          DEST_K:  k_arriving[stage2[u].ctx][stage2[u].index[1:0]] = 1'b1;
          DEST_U:  u_arriving[stage2[u].ctx][stage2[u].index] = 1'b1;
          DEST_V:  v_arriving[stage2[u].ctx] = v_arriving[stage2[u].ctx] + 1'b1;
          DEST_W: begin
            if (stage2[u].index < 4'd8) begin
              w0_arriving[stage2[u].ctx] = w0_arriving[stage2[u].ctx] + 1'b1;
            end else begin
              w1_arriving[stage2[u].ctx] = w1_arriving[stage2[u].ctx] + 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // SRAM port: a read of the newest bin at admission, else the walk, else write-back
  logic            walk_last;
  logic [2:0]      grant;
  logic [2:0]      grant_ctx;
  logic [1:0][2:0] granted;
  logic            retire_ctx;
  logic [1:0]      complete;
  logic            retire;

  assign walk_last = walk & (walk_addr == 6'd63);

  for (genvar s = 0; s < 3; s++) begin : g_port
    logic older;

    // The older bin goes first if both contexts wait
    assign older = write_pending[retire_ctx][s] ? retire_ctx : ~retire_ctx;
    assign grant_ctx[s] = older;
    assign grant[s] = ~in_valid & ~walk & write_pending[older][s];
    assign granted[0][s] = grant[s] & (older == 1'b0);
    assign granted[1][s] = grant[s] & (older == 1'b1);
    assign sram_ce[s] = in_valid | walk | grant[s];
    assign sram_we[s] = ~in_valid & (walk | grant[s]);
    assign sram_addr[s] = in_valid ? in_addr : walk ? walk_addr : addr[older];
  end

  assign write_ctx = grant_ctx;

  // Retirement in admission order
  for (genvar c = 0; c < 2; c++) begin : g_complete
    assign complete[c] = active[c] & out_done[c] & (~train[c] | ((written[c] | granted[c]) == 3'b111));
  end

  assign retire = complete[retire_ctx];

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_ctx <= 1'b0;
    end else begin
      retire_ctx <= retire_ctx ^ retire;
    end
  end

  assign wb_done = retire;

  // Context state
  for (genvar c = 0; c < 2; c++) begin : g_context
    logic admit_here;
    logic retire_here;
    logic passed_here;

    assign admit_here = in_valid & (admit_ctx == 1'(c));
    assign retire_here = retire & (retire_ctx == 1'(c));
    assign passed_here = (update_last | update_skip) & (update_ctx == 1'(c));

    always_ff @(posedge clk) begin
      if (rst) begin
        active[c] <= 1'b0;
        train[c] <= 1'b0;
        update_wait[c] <= 1'b0;
        out_done[c] <= 1'b0;
        rm_ready[c] <= 1'b0;
        k_ready[c] <= '0;
        u_ready[c] <= '0;
        v_count[c] <= '0;
        w0_count[c] <= '0;
        w1_count[c] <= '0;
        norm_requested[c] <= 1'b0;
        write_pending[c] <= '0;
        written[c] <= '0;
      end else if (admit_here) begin
        active[c] <= 1'b1;
        train[c] <= in_train;
        update_wait[c] <= 1'b1;
        out_done[c] <= 1'b0;
        rm_ready[c] <= 1'b0;
        k_ready[c] <= '0;
        u_ready[c] <= '0;
        v_count[c] <= '0;
        w0_count[c] <= '0;
        w1_count[c] <= '0;
        norm_requested[c] <= 1'b0;
        write_pending[c] <= '0;
        written[c] <= '0;
      end else begin
        if (retire_here) begin
          active[c] <= 1'b0;
          train[c] <= 1'b0;
        end
        if (passed_here) begin
          update_wait[c] <= 1'b0;
        end
        if (err_out && (newest_ctx == 1'(c))) begin
          out_done[c] <= 1'b1;
        end
        if (recip_almost_done && (recip_almost_ctx == 1'(c))) begin
          rm_ready[c] <= 1'b1;
        end
        k_ready[c] <= k_ready[c] | k_arriving[c];
        u_ready[c] <= u_ready[c] | u_arriving[c];
        v_count[c] <= v_count[c] + v_arriving[c];
        w0_count[c] <= w0_count[c] + w0_arriving[c];
        w1_count[c] <= w1_count[c] + w1_arriving[c];
        if (norm_start && (norm_ctx == 1'(c))) begin
          norm_requested[c] <= 1'b1;
        end
        written[c] <= written[c] | granted[c];
        write_pending[c][SRAM_P] <= (write_pending[c][SRAM_P] | (norm_apply & (norm_ctx == 1'(c)))) & ~granted[c][SRAM_P];
        write_pending[c][SRAM_W0] <= (write_pending[c][SRAM_W0] | ((w0_count[c] == 4'd8) & ~written[c][SRAM_W0])) & ~granted[c][SRAM_W0];
        write_pending[c][SRAM_W1] <= (write_pending[c][SRAM_W1] | ((w1_count[c] == 4'd8) & ~written[c][SRAM_W1])) & ~granted[c][SRAM_W1];
      end
    end

    always_ff @(posedge clk) begin
      if (admit_here) begin
        addr[c] <= in_addr;
      end
    end
  end

  // Renormalization once all lambda products of a bin are in
  logic norm_due;
  logic norm_due_ctx;

  assign norm_due = ((v_count[0] == 4'd8) & ~norm_requested[0]) | ((v_count[1] == 4'd8) & ~norm_requested[1]);
  assign norm_due_ctx = (v_count[1] == 4'd8) & ~norm_requested[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_start <= 1'b0;
      norm_ctx <= 1'b0;
    end else begin
      norm_start <= norm_due & ~norm_start;
      if (norm_due & ~norm_start) begin
        norm_ctx <= norm_due_ctx;
      end
    end
  end

  assign norm_addr = addr[norm_ctx];

  // Initialization walk over all addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      walk <= 1'b0;
      walk_addr <= '0;
    end else begin
      if (init) begin
        walk <= 1'b1;
        walk_addr <= '0;
      end else if (walk) begin
        walk <= ~walk_last;
        walk_addr <= walk_addr + 1'b1;
      end
    end
  end

  assign init_done = walk_last;

  // Update registers are clocked only for training bins
  assign update_enable = active & train;
  assign update_any = |(active & train);

endmodule
