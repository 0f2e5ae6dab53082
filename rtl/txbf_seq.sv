// Compute sequencer
//
// The lanes run in lock step on one operation at a time, and the QR of one group and the solve of the
// group before it take turns on them. Each antenna row of the QR issues its rotations to the
// coefficient unit and then its row updates, as soon as the entries that they need are written, and
// each round of LANES solve columns runs its own program from forward substitution to the column norm.
// Every wait is a countdown set when the producing operation issues, since all latencies are fixed.

module txbf_seq #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        core_reset,

  // sounding
  input  logic        compute_start,
  input  logic        compute_abort,
  input  logic [3:0]  cfg_streams,
  input  logic [6:0]  cfg_groups,
  output logic        compute_busy,
  output logic        compute_done,
  output logic        compute_sat,
  output logic        ctl_reset,
  output logic [3:0]  k_streams,
  output logic [6:0]  last_group,

  // stack read port, and the same request for the operand registers
  output logic        stack_rd_en,
  output logic [2:0]  stack_rd_bank,
  output logic [7:0]  stack_rd_addr,
  output logic        ld_valid,
  output logic        ld_dest,
  output logic [2:0]  ld_bank,
  output logic        ld_half,

  // triangular array
  output logic        qr_init,
  output logic        qr_buf,
  output logic        qr_finish,

  // coefficient unit
  output logic        rot_valid,
  output logic [2:0]  rot_row,
  output logic [2:0]  rot_col,
  output logic        nrm_valid,
  output logic [2:0]  nrm_lane,

  // read control for the lane operands
  output logic [3:0]  rd_kind,
  output logic [1:0]  rd_p,
  output logic        rd_first,
  output logic [2:0]  rd_row,
  output logic [1:0]  rd_n,
  output logic [2:0]  rd_j,
  output logic [2:0]  rd_i,
  output logic [2:0]  rd_ant,
  output logic [1:0]  rd_round,
  output logic        rd_sbuf,
  output logic        rd_pre,

  // write-back of the lane results
  output logic        wb_valid,
  output logic [3:0]  wb_kind,
  output logic        wb_rop,
  output logic [2:0]  wb_row,
  output logic [1:0]  wb_n,
  output logic [2:0]  wb_j,
  output logic [2:0]  wb_ant,
  output logic [1:0]  wb_round,
  output logic        rwb_valid,
  output logic [3:0]  rwb_kind,
  output logic [2:0]  rwb_ant,
  output logic [1:0]  rwb_round,

  // saturation events
  input  logic        lane_sat,
  input  logic        coef_sat,
  input  logic        out_sat,
  input  logic        sigma_sat,

  // output stage
  output logic        abort_req,
  input  logic        out_round_done,
  input  logic        out_done,
  input  logic        out_abort_idle
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;
  localparam int ROUND_BITS = ROUNDS > 2 ? 2 : 1;

  localparam logic [3:0] KIND_PAIR = 4'd0;
  localparam logic [3:0] KIND_FT = 4'd1;
  localparam logic [3:0] KIND_FZ = 4'd2;
  localparam logic [3:0] KIND_NZ = 4'd3;
  localparam logic [3:0] KIND_BT = 4'd4;
  localparam logic [3:0] KIND_BY = 4'd5;
  localparam logic [3:0] KIND_NY = 4'd6;
  localparam logic [3:0] KIND_PW = 4'd7;
  localparam logic [3:0] KIND_NORM = 4'd8;
  localparam logic [3:0] KIND_RW = 4'd9;

  // row states
  localparam logic [1:0] ROW_IDLE = 2'd0;
  localparam logic [1:0] ROW_ROT = 2'd1;
  localparam logic [1:0] ROW_PAIR = 2'd2;
  localparam logic [1:0] ROW_DONE = 2'd3;

  // solve phases
  localparam logic [3:0] PH_FT = 4'd0;
  localparam logic [3:0] PH_FZ = 4'd1;
  localparam logic [3:0] PH_NZ = 4'd2;
  localparam logic [3:0] PH_BT = 4'd3;
  localparam logic [3:0] PH_BY = 4'd4;
  localparam logic [3:0] PH_NY = 4'd5;
  localparam logic [3:0] PH_PW = 4'd6;
  localparam logic [3:0] PH_RW = 4'd7;
  localparam logic [3:0] PH_NORM = 4'd8;

  // Fixed latencies, counted from the decision cycle: an operation decided in cycle t reads its
  // first operands in cycle t + 2, and a result is readable six cycles after its last read.
  localparam logic [3:0] WAIT_X = 4'd7;
  localparam logic [3:0] WAIT_ROT = 4'd12;
  localparam logic [3:0] WAIT_NORM = 4'd12;
  localparam int PAIR_DONE_DELAY = 7;

  // Sounding state
  logic        busy_q;
  logic        abort_q;
  logic        done_q;
  logic        clear_q;
  logic        sat_q;
  logic        reset_q;
  logic [3:0]  k_q;
  logic [6:0]  glast_q;
  logic [1:0]  rounds;
  logic [1:0]  n_low;
  logic        finish;

  assign reset_q = core_reset || clear_q;
  assign rounds = 2'((k_q + 4'(LANES) - 4'd1) / 4'(LANES));
  assign n_low = 2'((4'd8 - k_q) / 4'(LANES));
  assign finish = busy_q && (out_done || (abort_q && out_abort_idle));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy_q <= 1'b0;
      abort_q <= 1'b0;
      done_q <= 1'b0;
      clear_q <= 1'b0;
      sat_q <= 1'b0;
    end else begin
      busy_q <= compute_start || (busy_q && !finish);
      abort_q <= busy_q && !finish && (abort_q || compute_abort);
      done_q <= busy_q && out_done && !abort_q;
      clear_q <= finish;
      sat_q <= lane_sat || coef_sat || out_sat || sigma_sat;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_start) begin
      k_q <= cfg_streams;
      glast_q <= cfg_groups;
    end
  end

  assign compute_busy = busy_q;
  assign compute_done = done_q;
  assign compute_sat = sat_q;
  assign ctl_reset = reset_q;
  assign k_streams = k_q;
  assign last_group = glast_q;
  assign abort_req = abort_q;

  // Lane l takes the QR columns 7 - l - LANES n, so the columns j+1 to 7 of rotation j fill the
  // lanes from n = 0 up. The operation with column j+1 goes first, since the next rotation waits for it.
  function automatic logic [1:0] top_n(input logic [2:0] j);
    top_n = 2'((4'd6 - 4'(j)) / 4'(LANES));
  endfunction

  // Decision stage: everything below is decided in one cycle and takes effect in the next
  logic        c_free;
  logic        c_valid_q;
  logic [2:0]  c_p_q;
  logic [2:0]  c_last_q;

  assign c_free = !c_valid_q || c_p_q == c_last_q;

  // QR group and its loads
  logic        qr_run_q;
  logic [6:0]  qr_group_q;
  logic [7:0]  qr_next_q;
  logic [7:0]  qr_done_q;
  logic [1:0]  tri_busy_q;
  logic [1:0]  tri_release_q [2];
  logic        qr_start;
  logic        qr_end;
  logic        qr_init_q;
  logic        qr_finish_q;

  logic        xld_active_q;
  logic        xld_half_q;
  logic [2:0]  xld_bank_q;
  logic [1:0]  xld_loaded_q;
  logic [2:0]  xld_last_q [2];
  logic        cld_active_q;
  logic        cld_half_q;
  logic [2:0]  cld_bank_q;
  logic [6:0]  cld_group_q;
  logic [7:0]  chan_next_q;
  logic [6:0]  chan_group_q;
  logic        chan_valid_q;
  logic [1:0]  chan_uses_q;
  logic [3:0]  cld_last_q;
  logic        x_request;
  logic        chan_request;
  logic        chan_start;

  // Rows of the QR
  logic [1:0]  row_state_q [8];
  logic [2:0]  row_j_q [8];
  logic [1:0]  row_n_q [8];
  logic [3:0]  row_rots_q [8];
  logic [3:0]  x_wait_q [8];
  logic [3:0]  slot_wait_q [8];
  logic [3:0]  rot_wait_q [8];
  logic        pair_done_valid_q [8];
  logic [4:0]  pair_done_q [8];
  logic        pdl_valid_q [PAIR_DONE_DELAY];
  logic [2:0]  pdl_row_q [PAIR_DONE_DELAY];
  logic [4:0]  pdl_pos_q [PAIR_DONE_DELAY];
  logic [2:0]  rot_hist_q;

  logic [7:0]  rot_ready;
  logic [7:0]  pair_ready;
  logic        rot_pick;
  logic [2:0]  rot_pick_row;
  logic        pair_pick;
  logic [2:0]  pair_pick_row;

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      logic [2:0] j;
      logic       x_ready;
      logic       diag_ready;
      logic       slot_ready;
      logic       r_ready;
      j = row_j_q[a];
      x_ready = j == 3'd0 ? xld_loaded_q[a / 4] : x_wait_q[a] == 4'd0;
      diag_ready = 1'b1;
      r_ready = 1'b1;
      if (a > 0) begin
        diag_ready = row_rots_q[a - 1] > 4'(j) + 4'd1
                     || (row_rots_q[a - 1] == 4'(j) + 4'd1 && rot_wait_q[a - 1] == 4'd0);
        r_ready = pair_done_valid_q[a - 1] && pair_done_q[a - 1] >= {j, ~row_n_q[a]};
      end
      slot_ready = slot_wait_q[a] == 4'd0;
      rot_ready[a] = row_state_q[a] == ROW_ROT && x_ready && diag_ready;
      pair_ready[a] = row_state_q[a] == ROW_PAIR && slot_ready && r_ready;
    end
  end

  logic pair_any;

  always_comb begin
    rot_pick = 1'b0;
    rot_pick_row = '0;
    pair_any = 1'b0;
    pair_pick_row = '0;
    for (int a = 7; a >= 0; a--) begin
      if (rot_ready[a]) begin
        rot_pick = 1'b1;
        rot_pick_row = 3'(a);
      end
      if (pair_ready[a]) begin
        pair_any = 1'b1;
        pair_pick_row = 3'(a);
      end
    end
  end

  assign qr_start = busy_q && !abort_q && !qr_run_q && qr_next_q <= {1'b0, glast_q}
                    && !tri_busy_q[qr_next_q[0]] && !xld_active_q;
  assign qr_end = qr_run_q && row_state_q[7] == ROW_DONE && rot_wait_q[7] == 4'd0;

  // Solve rounds
  logic        st_active_q [ROUNDS];
  logic [6:0]  st_group_q [ROUNDS];
  logic [7:0]  st_next_q [ROUNDS];
  logic [3:0]  st_phase_q [ROUNDS];
  logic [2:0]  st_j_q [ROUNDS];
  logic [2:0]  st_a_q [ROUNDS];
  logic [3:0]  st_wait_q [ROUNDS];
  logic        w_busy_q;
  logic [6:0]  w_group_q;
  logic [1:0]  w_round_q;
  logic        pq_busy_q;
  logic [3:0]  pq_wait_q;
  logic [2:0]  pq_next_q;
  logic [2:0]  pq_last_q;

  logic [ROUNDS-1:0] st_ready;
  logic [ROUNDS-1:0] st_start;
  logic [3:0]  st_nprod [ROUNDS];
  logic [3:0]  st_kind [ROUNDS];
  logic        solve_pick;
  logic [ROUND_BITS-1:0] solve_pick_round;

  always_comb begin
    for (int r = 0; r < ROUNDS; r++) begin
      logic [2:0] kmin;
      logic [2:0] j;
      logic [3:0] wait_left;
      kmin = 3'(r * LANES);
      j = st_j_q[r];
      wait_left = st_wait_q[r];
      st_start[r] = busy_q && !st_active_q[r] && 2'(r) < rounds && st_next_q[r] <= {1'b0, glast_q}
                    && qr_done_q > st_next_q[r];
      st_ready[r] = 1'b0;
      st_nprod[r] = 4'd1;
      st_kind[r] = KIND_FZ;
      case (st_phase_q[r])
        PH_FT: begin
          st_kind[r] = KIND_FT;
          st_nprod[r] = 4'(j - kmin);
          st_ready[r] = wait_left <= st_nprod[r];
        end
        PH_FZ: begin
          st_kind[r] = KIND_FZ;
          st_ready[r] = j == kmin || wait_left <= 4'd1;
        end
        PH_NZ: begin
          st_kind[r] = KIND_NZ;
          st_ready[r] = 4'(j) != k_q - 4'd1 || wait_left == 4'd0;
        end
        PH_BT: begin
          st_kind[r] = KIND_BT;
          st_nprod[r] = 4'(j) == k_q - 4'd1 ? 4'd1 : k_q - 4'd1 - 4'(j);
          st_ready[r] = wait_left <= st_nprod[r];
        end
        PH_BY: begin
          st_kind[r] = KIND_BY;
          st_ready[r] = wait_left <= 4'd1;
        end
        PH_NY: begin
          st_kind[r] = KIND_NY;
          st_ready[r] = j != 3'd0 || wait_left == 4'd0;
        end
        PH_PW: begin
          st_kind[r] = KIND_PW;
          st_nprod[r] = k_q;
          st_ready[r] = st_a_q[r] != 3'd0
                        || (wait_left <= k_q && !w_busy_q && w_group_q == st_group_q[r]
                            && w_round_q == 2'(r) && chan_valid_q && chan_group_q == st_group_q[r]);
        end
        PH_RW: begin
          st_kind[r] = KIND_RW;
          st_ready[r] = st_a_q[r] != 3'd0 || wait_left <= 4'd1;
        end
        default: begin
          st_kind[r] = KIND_NORM;
          st_nprod[r] = 4'd8;
          st_ready[r] = wait_left <= 4'd8 && !pq_busy_q;
        end
      endcase
      st_ready[r] = st_ready[r] && st_active_q[r];
    end
  end

  // the oldest group first, then the lowest round
  logic solve_any;

  always_comb begin
    solve_any = 1'b0;
    solve_pick_round = '0;
    for (int r = ROUNDS - 1; r >= 0; r--) begin
      logic older;
      older = 1'b1;
      for (int other = 0; other < ROUNDS; other++) begin
        if (other != r && st_ready[other]) begin
          if (st_group_q[other] < st_group_q[r] || (st_group_q[other] == st_group_q[r] && other < r)) begin
            older = 1'b0;
          end
        end
      end
      if (st_ready[r] && older) begin
        solve_any = 1'b1;
        solve_pick_round = ROUND_BITS'(r);
      end
    end
  end

  // the QR and the solve take turns when both have an operation ready
  logic solve_turn_q;

  assign pair_pick = c_free && pair_any && !(solve_turn_q && solve_any);
  assign solve_pick = c_free && solve_any && !(!solve_turn_q && pair_any);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      solve_turn_q <= 1'b0;
    end else if (pair_pick) begin
      solve_turn_q <= 1'b1;
    end else if (solve_pick) begin
      solve_turn_q <= 1'b0;
    end
  end

  // Column norms into the coefficient unit, never in the cycle after a rotation enters its cycle 3
  logic nrm_pick;

  assign nrm_pick = pq_busy_q && pq_wait_q == 4'd0 && !rot_hist_q[2];

  // Stack requests: rows first, then the channel for the product
  assign chan_start = busy_q && !abort_q && !cld_active_q && !chan_valid_q && cld_last_q == 4'd0
                      && chan_next_q <= {1'b0, glast_q};
  assign x_request = xld_active_q;
  assign chan_request = cld_active_q && !x_request;

  // Registered outputs of the decisions
  logic        rot_valid_q;
  logic [2:0]  rot_row_q;
  logic [2:0]  rot_col_q;
  logic        nrm_valid_q;
  logic [2:0]  nrm_lane_q;
  logic        stack_en_q;
  logic [2:0]  stack_bank_q;
  logic [7:0]  stack_addr_q;
  logic        ld_dest_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      rot_valid_q <= 1'b0;
      nrm_valid_q <= 1'b0;
      stack_en_q <= 1'b0;
      qr_init_q <= 1'b0;
      qr_finish_q <= 1'b0;
      rot_hist_q <= '0;
    end else begin
      rot_valid_q <= rot_pick;
      nrm_valid_q <= nrm_pick;
      stack_en_q <= x_request || chan_request;
      qr_init_q <= qr_start;
      qr_finish_q <= qr_end;
      rot_hist_q <= {rot_hist_q[1:0], rot_pick};
    end
  end

  always_ff @(posedge clk) begin
    rot_row_q <= rot_pick_row;
    rot_col_q <= row_j_q[rot_pick_row];
    nrm_lane_q <= pq_next_q;
    if (x_request) begin
      stack_bank_q <= xld_bank_q;
      stack_addr_q <= {qr_group_q, xld_half_q};
      ld_dest_q <= 1'b0;
    end else begin
      stack_bank_q <= cld_bank_q;
      stack_addr_q <= {cld_group_q, cld_half_q};
      ld_dest_q <= 1'b1;
    end
  end

  assign rot_valid = rot_valid_q;
  assign rot_row = rot_row_q;
  assign rot_col = rot_col_q;
  assign nrm_valid = nrm_valid_q;
  assign nrm_lane = nrm_lane_q;
  assign stack_rd_en = stack_en_q;
  assign stack_rd_bank = stack_bank_q;
  assign stack_rd_addr = stack_addr_q;
  assign ld_valid = stack_en_q;
  assign ld_dest = ld_dest_q;
  assign ld_bank = stack_bank_q;
  assign ld_half = stack_addr_q[0];
  assign qr_init = qr_init_q;
  assign qr_buf = qr_group_q[0];
  assign qr_finish = qr_finish_q;

  // QR group, loads of its rows, and the channel loads
  always_ff @(posedge clk) begin
    if (reset_q) begin
      qr_run_q <= 1'b0;
      qr_group_q <= '0;
      qr_next_q <= '0;
      qr_done_q <= '0;
      tri_busy_q <= '0;
      tri_release_q[0] <= '0;
      tri_release_q[1] <= '0;
      xld_active_q <= 1'b0;
      xld_half_q <= 1'b0;
      xld_bank_q <= '0;
      xld_loaded_q <= '0;
      xld_last_q[0] <= '0;
      xld_last_q[1] <= '0;
      cld_active_q <= 1'b0;
      cld_half_q <= 1'b0;
      cld_bank_q <= '0;
      cld_group_q <= '0;
      chan_next_q <= '0;
      chan_group_q <= '0;
      chan_valid_q <= 1'b0;
      chan_uses_q <= '0;
      cld_last_q <= '0;
    end else begin
      if (qr_start) begin
        qr_run_q <= 1'b1;
        qr_group_q <= qr_next_q[6:0];
        qr_next_q <= qr_next_q + 8'd1;
        xld_active_q <= 1'b1;
        xld_half_q <= 1'b0;
        xld_bank_q <= '0;
        xld_loaded_q <= '0;
      end else if (qr_end) begin
        qr_run_q <= 1'b0;
        qr_done_q <= qr_done_q + 8'd1;
      end

      // a buffer is free once every round of its group has read its last inverse diagonal
      for (int b = 0; b < 2; b++) begin
        logic released;
        released = solve_pick && st_phase_q[solve_pick_round] == PH_BY && st_j_q[solve_pick_round] == 3'd0
                   && st_group_q[solve_pick_round][0] == 1'(b);
        if (qr_start && qr_next_q[0] == 1'(b)) begin
          tri_busy_q[b] <= 1'b1;
        end else if (released && tri_release_q[b] + 2'd1 == rounds) begin
          tri_busy_q[b] <= 1'b0;
        end
        if (released) begin
          tri_release_q[b] <= tri_release_q[b] + 2'd1 == rounds ? 2'd0 : tri_release_q[b] + 2'd1;
        end
      end

      if (x_request) begin
        if (xld_bank_q == 3'(k_q - 4'd1)) begin
          xld_bank_q <= '0;
          xld_half_q <= 1'b1;
          xld_active_q <= !xld_half_q;
        end else begin
          xld_bank_q <= xld_bank_q + 3'd1;
        end
      end
      for (int h = 0; h < 2; h++) begin
        xld_last_q[h] <= {xld_last_q[h][1:0], x_request && xld_bank_q == 3'(k_q - 4'd1) && xld_half_q == 1'(h)};
        if (xld_last_q[h][2]) begin
          xld_loaded_q[h] <= 1'b1;
        end
      end

      if (chan_start) begin
        cld_active_q <= 1'b1;
        cld_group_q <= chan_next_q[6:0];
        cld_half_q <= 1'b0;
        cld_bank_q <= '0;
        chan_next_q <= chan_next_q + 8'd1;
      end else if (chan_request) begin
        if (cld_bank_q == 3'(k_q - 4'd1)) begin
          cld_bank_q <= '0;
          cld_half_q <= 1'b1;
          cld_active_q <= !cld_half_q;
        end else begin
          cld_bank_q <= cld_bank_q + 3'd1;
        end
      end
      cld_last_q <= {cld_last_q[2:0], chan_request && cld_bank_q == 3'(k_q - 4'd1) && cld_half_q};
      if (cld_last_q[3]) begin
        chan_valid_q <= 1'b1;
        chan_group_q <= cld_group_q;
      end else if (solve_pick && st_phase_q[solve_pick_round] == PH_NORM) begin
        // the channel is free once every round of its group has finished its products
        chan_uses_q <= chan_uses_q + 2'd1 == rounds ? 2'd0 : chan_uses_q + 2'd1;
        if (chan_uses_q + 2'd1 == rounds) begin
          chan_valid_q <= 1'b0;
        end
      end
    end
  end

  // Rows: rotations and row updates
  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int a = 0; a < 8; a++) begin
        row_state_q[a] <= ROW_IDLE;
        row_j_q[a] <= '0;
        row_n_q[a] <= '0;
        row_rots_q[a] <= '0;
        x_wait_q[a] <= '0;
        slot_wait_q[a] <= '0;
        rot_wait_q[a] <= '0;
        pair_done_valid_q[a] <= 1'b0;
        pair_done_q[a] <= '0;
      end
      for (int d = 0; d < PAIR_DONE_DELAY; d++) begin
        pdl_valid_q[d] <= 1'b0;
      end
    end else begin
      for (int a = 0; a < 8; a++) begin
        if (x_wait_q[a] != 4'd0) begin
          x_wait_q[a] <= x_wait_q[a] - 4'd1;
        end
        if (slot_wait_q[a] != 4'd0) begin
          slot_wait_q[a] <= slot_wait_q[a] - 4'd1;
        end
        if (rot_wait_q[a] != 4'd0) begin
          rot_wait_q[a] <= rot_wait_q[a] - 4'd1;
        end
        if (qr_start) begin
          row_state_q[a] <= ROW_ROT;
          row_j_q[a] <= '0;
          row_n_q[a] <= '0;
          row_rots_q[a] <= '0;
          pair_done_valid_q[a] <= 1'b0;
        end else if (rot_pick && rot_pick_row == 3'(a)) begin
          row_rots_q[a] <= row_rots_q[a] + 4'd1;
          rot_wait_q[a] <= WAIT_ROT;
          slot_wait_q[a] <= WAIT_ROT;
          if (4'(row_j_q[a]) == k_q - 4'd1) begin
            row_state_q[a] <= ROW_DONE;
          end else begin
            row_state_q[a] <= ROW_PAIR;
            row_n_q[a] <= top_n(row_j_q[a]);
          end
        end else if (pair_pick && pair_pick_row == 3'(a)) begin
          if (row_n_q[a] == top_n(row_j_q[a])) begin
            x_wait_q[a] <= WAIT_X;
          end
          if (row_n_q[a] == n_low) begin
            row_j_q[a] <= row_j_q[a] + 3'd1;
            row_state_q[a] <= ROW_ROT;
          end else begin
            row_n_q[a] <= row_n_q[a] - 2'd1;
          end
        end
        if (pdl_valid_q[PAIR_DONE_DELAY - 1] && pdl_row_q[PAIR_DONE_DELAY - 1] == 3'(a) && !qr_start) begin
          pair_done_valid_q[a] <= 1'b1;
          pair_done_q[a] <= pdl_pos_q[PAIR_DONE_DELAY - 1];
        end
      end
      pdl_valid_q[0] <= pair_pick;
      for (int d = 1; d < PAIR_DONE_DELAY; d++) begin
        pdl_valid_q[d] <= pdl_valid_q[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pdl_row_q[0] <= pair_pick_row;
    pdl_pos_q[0] <= {row_j_q[pair_pick_row], ~row_n_q[pair_pick_row]};
    for (int d = 1; d < PAIR_DONE_DELAY; d++) begin
      pdl_row_q[d] <= pdl_row_q[d - 1];
      pdl_pos_q[d] <= pdl_pos_q[d - 1];
    end
  end

  // Solve rounds
  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int r = 0; r < ROUNDS; r++) begin
        st_active_q[r] <= 1'b0;
        st_group_q[r] <= '0;
        st_next_q[r] <= '0;
        st_phase_q[r] <= PH_FZ;
        st_j_q[r] <= '0;
        st_a_q[r] <= '0;
        st_wait_q[r] <= '0;
      end
      w_busy_q <= 1'b0;
      w_group_q <= '0;
      w_round_q <= '0;
      pq_busy_q <= 1'b0;
      pq_wait_q <= '0;
      pq_next_q <= '0;
      pq_last_q <= '0;
    end else begin
      for (int r = 0; r < ROUNDS; r++) begin
        logic [2:0] kmin;
        kmin = 3'(r * LANES);
        if (st_wait_q[r] != 4'd0) begin
          st_wait_q[r] <= st_wait_q[r] - 4'd1;
        end
        if (st_start[r]) begin
          st_active_q[r] <= 1'b1;
          st_group_q[r] <= st_next_q[r][6:0];
          st_phase_q[r] <= PH_FZ;
          st_j_q[r] <= kmin;
          st_a_q[r] <= '0;
          st_wait_q[r] <= '0;
        end else if (solve_pick && solve_pick_round == ROUND_BITS'(r)) begin
          st_wait_q[r] <= st_nprod[r] + 4'd5;
          case (st_phase_q[r])
            PH_FT: begin
              st_phase_q[r] <= PH_FZ;
            end
            PH_FZ: begin
              if (4'(st_j_q[r]) == k_q - 4'd1) begin
                st_phase_q[r] <= PH_NZ;
              end else begin
                st_j_q[r] <= st_j_q[r] + 3'd1;
                st_phase_q[r] <= PH_FT;
              end
            end
            PH_NZ: begin
              if (st_j_q[r] == kmin) begin
                st_j_q[r] <= 3'(k_q - 4'd1);
                st_phase_q[r] <= PH_BT;
              end else begin
                st_j_q[r] <= st_j_q[r] - 3'd1;
              end
            end
            PH_BT: begin
              st_phase_q[r] <= PH_BY;
            end
            PH_BY: begin
              if (st_j_q[r] == 3'd0) begin
                st_phase_q[r] <= PH_NY;
              end else begin
                st_j_q[r] <= st_j_q[r] - 3'd1;
                st_phase_q[r] <= PH_BT;
              end
            end
            PH_NY: begin
              if (4'(st_j_q[r]) == k_q - 4'd1) begin
                st_phase_q[r] <= PH_PW;
                st_a_q[r] <= '0;
              end else begin
                st_j_q[r] <= st_j_q[r] + 3'd1;
              end
            end
            PH_PW: begin
              st_a_q[r] <= st_a_q[r] + 3'd1;
              if (st_a_q[r] == 3'd7) begin
                st_phase_q[r] <= PH_RW;
              end
            end
            PH_RW: begin
              st_a_q[r] <= st_a_q[r] + 3'd1;
              if (st_a_q[r] == 3'd7) begin
                st_phase_q[r] <= PH_NORM;
              end
            end
            default: begin
              st_active_q[r] <= 1'b0;
              st_next_q[r] <= st_next_q[r] + 8'd1;
            end
          endcase
        end
      end

      // the lane products w belong to one round at a time, in output order
      if (out_round_done) begin
        w_busy_q <= 1'b0;
        if (w_round_q + 2'd1 == rounds) begin
          w_round_q <= '0;
          w_group_q <= w_group_q + 7'd1;
        end else begin
          w_round_q <= w_round_q + 2'd1;
        end
      end else if (solve_pick && st_kind[solve_pick_round] == KIND_PW && st_a_q[solve_pick_round] == 3'd0) begin
        w_busy_q <= 1'b1;
      end

      // column norms wait in the lanes' p registers for the coefficient unit
      if (pq_wait_q != 4'd0) begin
        pq_wait_q <= pq_wait_q - 4'd1;
      end
      if (solve_pick && st_phase_q[solve_pick_round] == PH_NORM) begin
        pq_busy_q <= 1'b1;
        pq_wait_q <= WAIT_NORM;
        pq_next_q <= '0;
        pq_last_q <= 3'(k_q - 4'(solve_pick_round) * 4'(LANES) > 4'(LANES) ? 4'(LANES) - 4'd1
                        : k_q - 4'(solve_pick_round) * 4'(LANES) - 4'd1);
      end else if (nrm_pick) begin
        pq_next_q <= pq_next_q + 3'd1;
        if (pq_next_q == pq_last_q) begin
          pq_busy_q <= 1'b0;
        end
      end
    end
  end

  // Operation register: the decided operation, one product per cycle
  logic [3:0]  c_kind_q;
  logic [2:0]  c_row_q;
  logic [1:0]  c_n_q;
  logic [2:0]  c_j_q;
  logic [2:0]  c_ant_q;
  logic [1:0]  c_round_q;
  logic        c_sbuf_q;
  logic [2:0]  c_kmin_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      c_valid_q <= 1'b0;
      c_p_q <= '0;
      c_last_q <= '0;
    end else if (pair_pick) begin
      c_valid_q <= 1'b1;
      c_p_q <= '0;
      c_last_q <= 3'd3;
    end else if (solve_pick) begin
      c_valid_q <= 1'b1;
      c_p_q <= '0;
      c_last_q <= 3'(st_nprod[solve_pick_round] - 4'd1);
    end else if (c_free) begin
      c_valid_q <= 1'b0;
    end else begin
      c_p_q <= c_p_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_pick) begin
      c_kind_q <= KIND_PAIR;
      c_row_q <= pair_pick_row;
      c_n_q <= row_n_q[pair_pick_row];
      c_j_q <= row_j_q[pair_pick_row];
    end else if (solve_pick) begin
      c_kind_q <= st_kind[solve_pick_round];
      c_j_q <= st_j_q[solve_pick_round];
      c_ant_q <= st_a_q[solve_pick_round];
      c_round_q <= 2'(solve_pick_round);
      c_sbuf_q <= st_group_q[solve_pick_round][0];
      c_kmin_q <= 3'(4'(solve_pick_round) * 4'(LANES));
    end
  end

  // Read control, one cycle after the operation register
  logic        rd_write;
  logic        rd_raw;
  logic        rd_first_d;
  logic [2:0]  rd_i_d;

  always_comb begin
    rd_first_d = c_kind_q == KIND_PAIR ? c_p_q == 3'd0 || c_p_q == 3'd2 : c_p_q == 3'd0;
    case (c_kind_q)
      KIND_FT: rd_i_d = c_kmin_q + c_p_q;
      KIND_BT: rd_i_d = 3'(k_q - 4'd1) - c_p_q;
      KIND_PW: rd_i_d = c_p_q;
      default: rd_i_d = c_j_q;
    endcase
    rd_write = c_valid_q && c_kind_q != KIND_PW && c_kind_q != KIND_NORM
               && (c_kind_q == KIND_PAIR ? c_p_q == 3'd1 || c_p_q == 3'd3 : c_p_q == c_last_q);
    rd_raw = c_valid_q && (c_kind_q == KIND_PW || c_kind_q == KIND_NORM) && c_p_q == c_last_q;
  end

  logic [3:0]  rd_kind_q;
  logic [1:0]  rd_p_q;
  logic        rd_first_q;
  logic [2:0]  rd_row_q;
  logic [1:0]  rd_n_q;
  logic [2:0]  rd_j_q;
  logic [2:0]  rd_i_q;
  logic [2:0]  rd_ant_q;
  logic [1:0]  rd_round_q;
  logic        rd_sbuf_q;
  logic        rd_pre_q;

  always_ff @(posedge clk) begin
    rd_kind_q <= c_kind_q;
    rd_p_q <= c_p_q[1:0];
    rd_first_q <= rd_first_d;
    rd_row_q <= c_row_q;
    rd_n_q <= c_n_q;
    rd_j_q <= c_j_q;
    rd_i_q <= rd_i_d;
    rd_ant_q <= c_kind_q == KIND_NORM ? c_p_q : c_ant_q;
    rd_round_q <= c_round_q;
    rd_sbuf_q <= c_sbuf_q;
    rd_pre_q <= c_kind_q == KIND_BT && c_p_q == 3'd0 && c_j_q >= c_kmin_q;
  end

  assign rd_kind = rd_kind_q;
  assign rd_p = rd_p_q;
  assign rd_first = rd_first_q;
  assign rd_row = rd_row_q;
  assign rd_n = rd_n_q;
  assign rd_j = rd_j_q;
  assign rd_i = rd_i_q;
  assign rd_ant = rd_ant_q;
  assign rd_round = rd_round_q;
  assign rd_sbuf = rd_sbuf_q;
  assign rd_pre = rd_pre_q;

  // Write-back records, from the read of the last product to the lane result five cycles later, or
  // to the whole sum of a product or a norm one cycle earlier
  localparam int WB_DELAY = 6;
  localparam int RAW_DELAY = 5;

  logic        wbl_valid_q [WB_DELAY];
  logic        wbl_raw_q [WB_DELAY];
  logic [3:0]  wbl_kind_q [WB_DELAY];
  logic        wbl_rop_q [WB_DELAY];
  logic [2:0]  wbl_row_q [WB_DELAY];
  logic [1:0]  wbl_n_q [WB_DELAY];
  logic [2:0]  wbl_j_q [WB_DELAY];
  logic [2:0]  wbl_ant_q [WB_DELAY];
  logic [1:0]  wbl_round_q [WB_DELAY];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int d = 0; d < WB_DELAY; d++) begin
        wbl_valid_q[d] <= 1'b0;
        wbl_raw_q[d] <= 1'b0;
      end
    end else begin
      wbl_valid_q[0] <= rd_write;
      wbl_raw_q[0] <= rd_raw;
      for (int d = 1; d < WB_DELAY; d++) begin
        wbl_valid_q[d] <= wbl_valid_q[d - 1];
        wbl_raw_q[d] <= wbl_raw_q[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    wbl_kind_q[0] <= c_kind_q;
    wbl_rop_q[0] <= c_p_q == 3'd3;
    wbl_row_q[0] <= c_row_q;
    wbl_n_q[0] <= c_n_q;
    wbl_j_q[0] <= c_j_q;
    wbl_ant_q[0] <= c_ant_q;
    wbl_round_q[0] <= c_round_q;
    for (int d = 1; d < WB_DELAY; d++) begin
      wbl_kind_q[d] <= wbl_kind_q[d - 1];
      wbl_rop_q[d] <= wbl_rop_q[d - 1];
      wbl_row_q[d] <= wbl_row_q[d - 1];
      wbl_n_q[d] <= wbl_n_q[d - 1];
      wbl_j_q[d] <= wbl_j_q[d - 1];
      wbl_ant_q[d] <= wbl_ant_q[d - 1];
      wbl_round_q[d] <= wbl_round_q[d - 1];
    end
  end

  assign wb_valid = wbl_valid_q[WB_DELAY - 1];
  assign wb_kind = wbl_kind_q[WB_DELAY - 1];
  assign wb_rop = wbl_rop_q[WB_DELAY - 1];
  assign wb_row = wbl_row_q[WB_DELAY - 1];
  assign wb_n = wbl_n_q[WB_DELAY - 1];
  assign wb_j = wbl_j_q[WB_DELAY - 1];
  assign wb_ant = wbl_ant_q[WB_DELAY - 1];
  assign wb_round = wbl_round_q[WB_DELAY - 1];
  assign rwb_valid = wbl_raw_q[RAW_DELAY - 1];
  assign rwb_kind = wbl_kind_q[RAW_DELAY - 1];
  assign rwb_ant = wbl_ant_q[RAW_DELAY - 1];
  assign rwb_round = wbl_round_q[RAW_DELAY - 1];

endmodule
