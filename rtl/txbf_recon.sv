// Reconstructor. Angle sets fill a group buffer, and each of four lanes takes a whole group and
// rebuilds its columns one after another, column c as the chain of Givens rotations and phase steps
// of the standard product applied to the identity column, then writes the column's two words
// unscaled. A lane has four multipliers (two dot products of two terms) and issues in a fixed pattern
// of three slots (rotation row i, rotation row l, phase of a finished row), which matches its
// three-cycle loop through the row registers. When every group of a report has been written, the
// scaling pass reads each word back, scales it by the SNR mantissa of its stream and group on the
// same multipliers and writes it again.

module txbf_recon
  import txbf_tables_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  // Assertions only. Unlike the registered reset, the port is defined from the first edge.
  input  logic         reset_port_n,
  input  logic         scan_en,
  input  logic [6:0]   groups_minus1,

  // ingest
  input  logic         angle_valid,
  input  logic         angle_psi,
  input  logic [8:0]   angle_value,
  input  logic         angle_last,
  input  logic [2:0]   angle_base,
  input  logic [1:0]   angle_ncm1,
  input  logic [6:0]   angle_group,
  output logic         angle_ready,
  input  logic         scale_valid,
  input  logic [79:0]  scale_m,
  output logic         scale_ready,
  input  logic         stop,
  output logic         report_done,
  output logic         busy,
  output logic         saturation,

  // stack
  output logic         write_en,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  output logic         read_en,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_addr,
  input  logic [127:0] read_data
);

  localparam int LANES = 4;
  localparam int PAIRS = 22;

  typedef enum logic [1:0] {
    K_ROW_I,
    K_ROW_L,
    K_PHASE
  } op_kind_t;

  typedef enum logic [1:0] {
    L_IDLE,
    L_RUN,
    L_DRAIN,
    L_WRITE
  } lane_state_t;

  // ---------------------------------------------------------------------------------------------
  // Group buffer, filled in stream order: entry 21 holds the newest angle, so pair j of a group of
  // Na pairs ends in entry 22 - Na + j.

  logic [8:0] fill_phi [PAIRS];
  logic [6:0] fill_psi [PAIRS];
  logic       fill_full;
  logic [2:0] fill_base;
  logic [1:0] fill_ncm1;
  logic [6:0] fill_group;
  logic       angle_fire;
  logic       phi_clk;
  logic       psi_clk;

  assign angle_ready = !fill_full;
  assign angle_fire = angle_valid & !fill_full;

  txbf_clock_gate u_phi_gate (
    .clk      (clk),
    .enable   ((angle_fire & !angle_psi) | reset),
    .scan_en  (scan_en),
    .clk_gated(phi_clk)
  );

  txbf_clock_gate u_psi_gate (
    .clk      (clk),
    .enable   ((angle_fire & angle_psi) | reset),
    .scan_en  (scan_en),
    .clk_gated(psi_clk)
  );

  always_ff @(posedge phi_clk) begin
    for (int k = 0; k < PAIRS - 1; k++) begin
      fill_phi[k] <= fill_phi[k+1];
    end
    fill_phi[PAIRS-1] <= angle_value;
  end

  always_ff @(posedge psi_clk) begin
    for (int k = 0; k < PAIRS - 1; k++) begin
      fill_psi[k] <= fill_psi[k+1];
    end
    fill_psi[PAIRS-1] <= angle_value[6:0];
  end

  // Hand-over of a full group to the first idle lane
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_take;
  logic             hand_over;
  logic             pass_due;
  logic             pass_active;

  always_comb begin
    lane_take = '0;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (lane_idle[j]) begin
        lane_take = LANES'(1) << j;
      end
    end
  end

  assign hand_over = fill_full && (|lane_idle) && !pass_due && !pass_active;

  always_ff @(posedge clk) begin
    if (reset || stop) begin
      fill_full <= 1'b0;
    end else if (angle_fire && angle_last) begin
      fill_full <= 1'b1;
    end else if (hand_over) begin
      fill_full <= 1'b0;
    end
  end

  // Each angle carries its report and group, taken with the last one, so that the next report may
  // start while this group waits for a lane.
  always_ff @(posedge clk) begin
    if (angle_fire && angle_last) begin
      fill_base <= angle_base;
      fill_ncm1 <= angle_ncm1;
      fill_group <= angle_group;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Scaling pass control

  logic [2:0]  pass_base;
  logic [1:0]  pass_ncm1;
  logic [6:0]  pass_group;
  logic        pass_half;
  logic [1:0]  pass_column;
  logic        pass_have;
  logic        pass_issued;
  logic [19:0] pass_m [4];
  logic        pass_issue;
  logic        pass_group_end;
  logic        pass_conflict;
  logic        scale_fire;
  logic        pass_clk;
  logic        pipe_busy;

  // Issue stages 1 to 7 of the pass. Stage 1 is the read request, stage 4 meets the read data at the
  // lanes and stage 7 the result.
  logic        pp_valid [1:7];
  logic [2:0]  pp_bank [1:7];
  logic [7:0]  pp_addr [1:7];
  logic [19:0] pp_m [1:4];

  // A write goes to the stack seven cycles after the read of its word, and a read that would meet it
  // on the same bank waits a cycle.
  assign pass_conflict = pp_valid[7] && pp_bank[7] == pass_base + 3'(pass_column);
  assign pass_group_end = pass_half && pass_column == pass_ncm1;
  assign pass_issue = pass_active && pass_have && !pass_issued && !pass_conflict;
  // The next group's mantissas are taken with the last word of this group, but not after the
  // report's last group: with one group per report they may already belong to the next report.
  assign scale_ready = pass_active && !pass_issued
                       && (!pass_have || (pass_issue && pass_group_end && pass_group != groups_minus1));
  assign scale_fire = scale_valid & scale_ready;

  txbf_clock_gate u_pass_gate (
    .clk      (clk),
    .enable   (scale_fire | reset),
    .scan_en  (scan_en),
    .clk_gated(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    for (int c = 0; c < 4; c++) begin
      pass_m[c] <= scale_m[20*c +: 20];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || stop) begin
      pass_due <= 1'b0;
      pass_active <= 1'b0;
      pass_have <= 1'b0;
      pass_issued <= 1'b0;
      report_done <= 1'b0;
    end else begin
      report_done <= 1'b0;

      // the report's context is kept from its last group on, since the next report may start
      if (hand_over && fill_group == groups_minus1) begin
        pass_due <= 1'b1;
        pass_base <= fill_base;
        pass_ncm1 <= fill_ncm1;
      end

      if (pass_due && lane_idle == '1 && !pass_active) begin
        pass_due <= 1'b0;
        pass_active <= 1'b1;
        pass_have <= 1'b0;
        pass_issued <= 1'b0;
        pass_group <= '0;
        pass_half <= 1'b0;
        pass_column <= '0;
      end

      if (pass_active) begin
        if (scale_fire) begin
          pass_have <= 1'b1;
        end else if (pass_issue && pass_group_end) begin
          pass_have <= 1'b0;
        end

        if (pass_issue) begin
          pass_column <= pass_column + 2'd1;
          if (pass_column == pass_ncm1) begin
            pass_column <= '0;
            pass_half <= !pass_half;
            if (pass_half) begin
              pass_group <= pass_group + 7'd1;
              if (pass_group == groups_minus1) begin
                pass_issued <= 1'b1;
              end
            end
          end
        end

        if (pass_issued && !pipe_busy) begin
          pass_active <= 1'b0;
          report_done <= 1'b1;
        end
      end
    end
  end

  // Pass stages
  always_ff @(posedge clk) begin
    if (reset || stop) begin
      for (int k = 1; k <= 7; k++) begin
        pp_valid[k] <= 1'b0;
      end
    end else begin
      pp_valid[1] <= pass_issue;
      for (int k = 2; k <= 7; k++) begin
        pp_valid[k] <= pp_valid[k-1];
      end
    end
  end

  for (genvar k = 1; k <= 7; k++) begin : g_pass_stage
    logic        stage_clk;
    logic        load;
    logic [2:0]  bank;
    logic [7:0]  addr;
    logic [2:0]  bank_in;
    logic [7:0]  addr_in;

    if (k == 1) begin : g_first
      assign load = pass_issue;
      assign bank_in = pass_base + 3'(pass_column);
      assign addr_in = {pass_group, pass_half};
    end else begin : g_next
      assign load = pp_valid[k-1];
      assign bank_in = pp_bank[k-1];
      assign addr_in = pp_addr[k-1];
    end

    txbf_clock_gate u_gate (
      .clk      (clk),
      .enable   (load | reset),
      .scan_en  (scan_en),
      .clk_gated(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      bank <= bank_in;
      addr <= addr_in;
    end

    assign pp_bank[k] = bank;
    assign pp_addr[k] = addr;

    // the mantissa travels as far as the lanes' operand stage
    if (k == 1) begin : g_mantissa_first
      logic [19:0] m;

      always_ff @(posedge stage_clk) begin
        m <= pass_m[pass_column];
      end

      assign pp_m[k] = m;
    end else if (k <= 4) begin : g_mantissa
      logic [19:0] m;

      always_ff @(posedge stage_clk) begin
        m <= pp_m[k-1];
      end

      assign pp_m[k] = m;
    end
  end

  assign read_en = pp_valid[1];
  assign read_bank = pp_bank[1];
  assign read_addr = pp_addr[1];

  // ---------------------------------------------------------------------------------------------
  // Lanes

  logic [LANES-1:0]  lane_request;
  logic [LANES-1:0]  lane_grant;
  logic [LANES-1:0]  lane_busy;
  logic [LANES-1:0]  lane_sat;
  logic [127:0]      lane_word [LANES];
  logic [2:0]        lane_bank [LANES];
  logic [7:0]        lane_addr [LANES];
  logic [31:0]       lane_result [LANES];

  // Fixed priority, since a lane asks only twice per column
  always_comb begin
    lane_grant = '0;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (lane_request[j]) begin
        lane_grant = LANES'(1) << j;
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    lane_state_t state;
    logic [8:0]  phi [PAIRS];
    logic [6:0]  psi [PAIRS];
    logic [2:0]  base;
    logic [1:0]  ncm1;
    logic [6:0]  group;
    logic        buffer_clk;
    logic        start;
    logic        column_start;

    // Sequencer: column (0-based), step i-1, rotation l-1, slot, tail
    logic [1:0]  column;
    logic [1:0]  step;
    logic [2:0]  rotation;
    logic [1:0]  slot;
    logic [1:0]  tail;
    logic        half;

    // Issue stage
    logic        issue_valid;
    op_kind_t    issue_kind;
    logic [2:0]  issue_row_a;
    logic [2:0]  issue_row_b;
    logic [2:0]  issue_dest;
    logic [4:0]  issue_index;
    logic        issue_phi;
    logic        issue_last;
    logic [4:0]  step_base;
    logic [4:0]  next_step_base;

    // Pipeline registers
    logic        s1_valid;
    op_kind_t    s1_kind;
    logic [2:0]  s1_row_a;
    logic [2:0]  s1_row_b;
    logic [2:0]  s1_dest;
    logic [4:0]  s1_index;
    logic        s1_phi;
    logic        s2_valid;
    op_kind_t    s2_kind;
    logic [2:0]  s2_row_a;
    logic [2:0]  s2_row_b;
    logic [2:0]  s2_dest;
    logic [8:0]  s2_angle;
    logic        op_valid;
    logic        op_scale;
    logic [2:0]  op_dest;
    logic signed [20:0] k_re1;
    logic signed [15:0] k_re2;
    logic signed [20:0] k_im1;
    logic signed [15:0] k_im2;
    logic signed [15:0] x_re1;
    logic signed [15:0] x_re2;
    logic signed [15:0] x_im1;
    logic signed [15:0] x_im2;
    logic        m1_valid;
    logic        m1_scale;
    logic [2:0]  m1_dest;
    logic signed [29:0] hi_re;
    logic signed [30:0] lo_re;
    logic signed [29:0] hi_im;
    logic signed [30:0] lo_im;
    logic        m2_valid;
    logic        m2_scale;
    logic [2:0]  m2_dest;
    logic signed [17:0] q_re;
    logic signed [17:0] q_im;
    logic        zero_re;
    logic        zero_im;
    logic        op_clk;
    logic        m1_clk;
    logic        m2_clk;

    // Row registers, I and Q
    logic signed [15:0] row_re [8];
    logic signed [15:0] row_im [8];

    assign lane_idle[j] = state == L_IDLE;
    assign start = lane_take[j] && hand_over;

    // Angle store of the lane's group
    txbf_clock_gate u_buffer_gate (
      .clk      (clk),
      .enable   (start | reset),
      .scan_en  (scan_en),
      .clk_gated(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      phi <= fill_phi;
      psi <= fill_psi;
      base <= fill_base;
      ncm1 <= fill_ncm1;
      group <= fill_group;
    end

    // Lane state. Rows 4 to 7 are final some cycles before a column's last operation, so their word
    // is written while the pipeline drains. The word of rows 0 to 3 follows in the cycle after the
    // last result, and the next column starts with its rows set to the identity column in that cycle.
    assign column_start = state == L_WRITE && lane_grant[j] && column != 2'd0;

    always_ff @(posedge clk) begin
      if (reset || stop) begin
        state <= L_IDLE;
      end else begin
        case (state)
          L_IDLE: begin
            if (start) begin
              state <= L_RUN;
            end
          end
          L_RUN: begin
            if (issue_last) begin
              state <= L_DRAIN;
            end
          end
          L_DRAIN: begin
            if (!half && !s1_valid && !s2_valid && !op_valid && !m1_valid) begin
              state <= L_WRITE;
            end
          end
          default: begin
            if (lane_grant[j]) begin
              state <= column != 2'd0 ? L_RUN : L_IDLE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        column <= fill_ncm1;
        step <= fill_ncm1;
        rotation <= 3'd7;
        slot <= '0;
        tail <= '0;
      end else if (column_start) begin
        column <= column - 2'd1;
        step <= column - 2'd1;
        rotation <= 3'd7;
        slot <= '0;
        tail <= '0;
      end else if (state == L_RUN) begin
        if (tail != 2'd0) begin
          tail <= tail + 2'd1;
        end else if (slot != 2'd2) begin
          slot <= slot + 2'd1;
        end else begin
          slot <= '0;
          if (rotation != 3'(step) + 3'd1) begin
            rotation <= rotation - 3'd1;
          end else if (step != 2'd0) begin
            step <= step - 2'd1;
            rotation <= 3'd7;
          end else begin
            tail <= 2'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset || stop || start) begin
        half <= 1'b1;
      end else if (lane_grant[j]) begin
        half <= !half;
      end
    end

    // Buffer entry of pair j of step i: phi(r,i) at base(i) + r0, psi(l,i) at base(i) + l0 - 1
    function automatic logic [4:0] pair_base(input logic [1:0] i0, input logic [1:0] nc_minus1);
      logic [4:0] first;
      logic [4:0] offset;
      case (i0)
        2'd0:    first = 5'd0;
        2'd1:    first = 5'd6;
        2'd2:    first = 5'd11;
        default: first = 5'd15;
      endcase
      case (nc_minus1)
        2'd0:    offset = 5'd15;
        2'd1:    offset = 5'd9;
        2'd2:    offset = 5'd4;
        default: offset = 5'd0;
      endcase
      return first + offset;
    endfunction

    assign step_base = pair_base(step, ncm1);
    assign next_step_base = pair_base(step + 2'd1, ncm1);

    // Slot pattern. The phase slot of rotation l phases row l+1 of this step. Those of l = 8 and
    // l = 7 phase the last two rows of the previous step, and two tail slots the last two of step 1.
    always_comb begin
      issue_valid = state == L_RUN;
      issue_kind = K_PHASE;
      issue_row_a = 3'(step);
      issue_row_b = rotation;
      issue_dest = 3'(step);
      issue_index = step_base + 5'(rotation) - 5'd1;
      issue_phi = 1'b0;
      issue_last = 1'b0;
      if (tail != 2'd0) begin
        issue_row_a = 3'(tail - 2'd1);
        issue_dest = 3'(tail - 2'd1);
        issue_index = step_base + 5'(tail - 2'd1);
        issue_phi = 1'b1;
        issue_last = tail == 2'd2;
      end else if (slot == 2'd0) begin
        issue_kind = K_ROW_I;
      end else if (slot == 2'd1) begin
        issue_kind = K_ROW_L;
        issue_dest = rotation;
      end else begin
        issue_phi = 1'b1;
        if (rotation == 3'd7) begin
          issue_valid = state == L_RUN && step != column;
          issue_row_a = 3'(step) + 3'd1;
          issue_index = next_step_base + 5'(step) + 5'd1;
        end else if (rotation == 3'd6) begin
          issue_valid = state == L_RUN && step != column;
          issue_row_a = 3'(step) + 3'd2;
          issue_index = next_step_base + 5'(step) + 5'd2;
        end else begin
          issue_row_a = rotation + 3'd1;
          issue_index = step_base + 5'(rotation) + 5'd1;
        end
        issue_dest = issue_row_a;
      end
    end

    // Stage 1: issue register
    always_ff @(posedge clk) begin
      if (reset || stop) begin
        s1_valid <= 1'b0;
      end else begin
        s1_valid <= issue_valid;
      end
    end

    logic s1_clk;
    logic s2_clk;

    txbf_clock_gate u_s1_gate (
      .clk      (clk),
      .enable   (issue_valid | reset),
      .scan_en  (scan_en),
      .clk_gated(s1_clk)
    );

    always_ff @(posedge s1_clk) begin
      s1_kind <= issue_kind;
      s1_row_a <= issue_row_a;
      s1_row_b <= issue_row_b;
      s1_dest <= issue_dest;
      s1_index <= issue_index;
      s1_phi <= issue_phi;
    end

    // Stage 2: angle fetch
    always_ff @(posedge clk) begin
      if (reset || stop) begin
        s2_valid <= 1'b0;
      end else begin
        s2_valid <= s1_valid;
      end
    end

    txbf_clock_gate u_s2_gate (
      .clk      (clk),
      .enable   (s1_valid | reset),
      .scan_en  (scan_en),
      .clk_gated(s2_clk)
    );

    always_ff @(posedge s2_clk) begin
      s2_kind <= s1_kind;
      s2_row_a <= s1_row_a;
      s2_row_b <= s1_row_b;
      s2_dest <= s1_dest;
      s2_angle <= s1_phi ? phi[s1_index] : {2'b00, psi[s1_index]};
    end

    // Stage 3: coefficients from the quarter-wave table, and the operands
    logic [15:0]        table_n;
    logic [15:0]        table_c;
    logic signed [15:0] cos_value;
    logic signed [15:0] sin_value;
    logic signed [15:0] sin_negated;
    logic signed [15:0] row_a_re;
    logic signed [15:0] row_a_im;
    logic signed [15:0] row_b_re;
    logic signed [15:0] row_b_im;
    logic signed [15:0] result_re;
    logic signed [15:0] result_im;
    logic               result_sat;
    logic               bypass_a;
    logic               bypass_b;
    logic               pass_op;
    logic               op_next;

    assign table_n = tq_sin(s2_angle[6:0]);
    assign table_c = tq_sin(~s2_angle[6:0]);

    always_comb begin
      case (s2_angle[8:7])
        2'd0: begin
          cos_value = signed'(table_c);
          sin_value = signed'(table_n);
        end
        2'd1: begin
          cos_value = -signed'(table_n);
          sin_value = signed'(table_c);
        end
        2'd2: begin
          cos_value = -signed'(table_c);
          sin_value = -signed'(table_n);
        end
        default: begin
          cos_value = signed'(table_n);
          sin_value = -signed'(table_c);
        end
      endcase
    end

    assign sin_negated = -sin_value;

    // the row that the result stage writes in this cycle is taken from the result itself
    assign bypass_a = m2_valid && !m2_scale && m2_dest == s2_row_a;
    assign bypass_b = m2_valid && !m2_scale && m2_dest == s2_row_b;
    assign row_a_re = bypass_a ? result_re : row_re[s2_row_a];
    assign row_a_im = bypass_a ? result_im : row_im[s2_row_a];
    assign row_b_re = bypass_b ? result_re : row_re[s2_row_b];
    assign row_b_im = bypass_b ? result_im : row_im[s2_row_b];

    assign pass_op = pp_valid[4];
    assign op_next = s2_valid | pass_op;

    txbf_clock_gate u_op_gate (
      .clk      (clk),
      .enable   (op_next | reset),
      .scan_en  (scan_en),
      .clk_gated(op_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        op_valid <= 1'b0;
      end else begin
        op_valid <= op_next;
      end
    end

    always_ff @(posedge op_clk) begin
      op_scale <= pass_op;
      op_dest <= s2_dest;
      if (pass_op) begin
        // scaling: S = V m, one part per dot product
        k_re1 <= signed'({1'b0, pp_m[4]});
        k_im1 <= signed'({1'b0, pp_m[4]});
        k_re2 <= '0;
        k_im2 <= '0;
        x_re1 <= signed'(read_data[32*j +: 16]);
        x_im1 <= signed'(read_data[32*j+16 +: 16]);
        x_re2 <= '0;
        x_im2 <= '0;
      end else begin
        // coefficient pairs (c, -s) and (s, c)
        k_re1 <= 21'(s2_kind == K_ROW_L ? sin_value : cos_value);
        k_re2 <= s2_kind == K_ROW_L ? cos_value : sin_negated;
        k_im1 <= 21'(s2_kind == K_ROW_I ? cos_value : sin_value);
        k_im2 <= s2_kind == K_ROW_I ? sin_negated : cos_value;
        if (s2_kind == K_PHASE) begin
          x_re1 <= row_a_re;
          x_re2 <= row_a_im;
          x_im1 <= row_a_re;
          x_im2 <= row_a_im;
        end else begin
          x_re1 <= row_a_re;
          x_re2 <= row_b_re;
          x_im1 <= row_a_im;
          x_im2 <= row_b_im;
        end
      end
    end

    // Stage 4: multipliers, first half. Each product is split on the byte of x.
    txbf_clock_gate u_m1_gate (
      .clk      (clk),
      .enable   (op_valid | reset),
      .scan_en  (scan_en),
      .clk_gated(m1_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        m1_valid <= 1'b0;
      end else begin
        m1_valid <= op_valid;
      end
    end

    always_ff @(posedge m1_clk) begin
      m1_scale <= op_scale;
      m1_dest <= op_dest;
      hi_re <= 30'(k_re1) * 30'(signed'(x_re1[15:8])) + 30'(k_re2) * 30'(signed'(x_re2[15:8]));
      lo_re <= 31'(k_re1) * 31'(signed'({1'b0, x_re1[7:0]})) + 31'(k_re2) * 31'(signed'({1'b0, x_re2[7:0]}));
      hi_im <= 30'(k_im1) * 30'(signed'(x_im1[15:8])) + 30'(k_im2) * 30'(signed'(x_im2[15:8]));
      lo_im <= 31'(k_im1) * 31'(signed'({1'b0, x_im1[7:0]})) + 31'(k_im2) * 31'(signed'({1'b0, x_im2[7:0]}));
    end

    // Stage 5: sum and the rounding constant, 15 fraction bits for V, 20 for the pass
    logic signed [37:0] total_re;
    logic signed [37:0] total_im;

    assign total_re = (38'(hi_re) <<< 8) + 38'(lo_re) + (m1_scale ? 38'sd524288 : 38'sd16384);
    assign total_im = (38'(hi_im) <<< 8) + 38'(lo_im) + (m1_scale ? 38'sd524288 : 38'sd16384);

    txbf_clock_gate u_m2_gate (
      .clk      (clk),
      .enable   (m1_valid | reset),
      .scan_en  (scan_en),
      .clk_gated(m2_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        m2_valid <= 1'b0;
      end else begin
        m2_valid <= m1_valid;
      end
    end

    always_ff @(posedge m2_clk) begin
      m2_scale <= m1_scale;
      m2_dest <= m1_dest;
      if (m1_scale) begin
        q_re <= total_re[37:20];
        q_im <= total_im[37:20];
        zero_re <= total_re[19:0] == '0;
        zero_im <= total_im[19:0] == '0;
      end else begin
        q_re <= total_re[32:15];
        q_im <= total_im[32:15];
        zero_re <= total_re[14:0] == '0;
        zero_im <= total_im[14:0] == '0;
      end
    end

    // Stage 6: ties away from zero, then saturation. A negative value on an exact tie was rounded
    // up by the added half and steps back by one.
    function automatic logic [16:0] round_saturate(input logic signed [17:0] q, input logic zero);
      logic signed [18:0] value;
      logic [16:0]        result;
      value = 19'(q) - 19'(zero && (q[17] || q == '0));
      if (value > 19'sd32767) begin
        result = {1'b1, 16'h7FFF};
      end else if (value < -19'sd32768) begin
        result = {1'b1, 16'h8000};
      end else begin
        result = {1'b0, value[15:0]};
      end
      return result;
    endfunction

    logic [16:0] rounded_re;
    logic [16:0] rounded_im;

    assign rounded_re = round_saturate(q_re, zero_re);
    assign rounded_im = round_saturate(q_im, zero_im);
    assign result_re = signed'(rounded_re[15:0]);
    assign result_im = signed'(rounded_im[15:0]);
    assign result_sat = m2_valid && (rounded_re[16] || rounded_im[16]);
    assign lane_sat[j] = result_sat;
    assign lane_result[j] = {result_im, result_re};

    // Row registers
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic               row_write;
      logic               row_clk;
      logic signed [15:0] value_re;
      logic signed [15:0] value_im;

      assign row_write = m2_valid && !m2_scale && m2_dest == 3'(r);

      txbf_clock_gate u_gate (
        .clk      (clk),
        .enable   (row_write | start | column_start | reset),
        .scan_en  (scan_en),
        .clk_gated(row_clk)
      );

      always_ff @(posedge row_clk) begin
        if (start || column_start) begin
          value_re <= (start ? fill_ncm1 : column - 2'd1) == 2'(r) && r < 4 ? 16'sd32767 : 16'sd0;
          value_im <= '0;
        end else begin
          value_re <= result_re;
          value_im <= result_im;
        end
      end

      assign row_re[r] = value_re;
      assign row_im[r] = value_im;
    end

    // The schedule never reads a row in the two cycles before its new value is out, except for
    // row i in the slot right after its rotation, which wants the old value.
    logic read_a;
    logic read_b;
    logic early_a;
    logic early_b;

    assign read_a = s2_valid && s2_kind != K_ROW_L;
    assign read_b = s2_valid && s2_kind != K_PHASE;
    assign early_a = (op_valid && !op_scale && op_dest == s2_row_a) || (m1_valid && !m1_scale && m1_dest == s2_row_a);
    assign early_b = (op_valid && !op_scale && op_dest == s2_row_b) || (m1_valid && !m1_scale && m1_dest == s2_row_b);

    always_ff @(posedge clk) begin
      if (!reset && reset_port_n) begin
        assert (!(read_a && early_a) && !(read_b && early_b))
          else $error("reconstructor lane %0d reads a row before its write", j);
      end
    end

    // Column words: antennas 4 half to 4 half + 3
    assign lane_request[j] = (state == L_DRAIN && half) || state == L_WRITE;
    assign lane_word[j] = half ? {row_im[7], row_re[7], row_im[6], row_re[6], row_im[5], row_re[5], row_im[4], row_re[4]}
                               : {row_im[3], row_re[3], row_im[2], row_re[2], row_im[1], row_re[1], row_im[0], row_re[0]};
    assign lane_bank[j] = base + 3'(column);
    assign lane_addr[j] = {group, half};
    assign lane_busy[j] = state != L_IDLE || s1_valid || s2_valid || op_valid || m1_valid || m2_valid;
  end

  // ---------------------------------------------------------------------------------------------
  // Write register

  logic         write_clk;
  logic         pass_write;
  logic [127:0] grant_word;
  logic [2:0]   grant_bank;
  logic [7:0]   grant_addr;

  assign pass_write = pp_valid[7];

  always_comb begin
    grant_word = '0;
    grant_bank = '0;
    grant_addr = '0;
    for (int j = 0; j < LANES; j++) begin
      grant_word = grant_word | (lane_word[j] & {128{lane_grant[j]}});
      grant_bank = grant_bank | (lane_bank[j] & {3{lane_grant[j]}});
      grant_addr = grant_addr | (lane_addr[j] & {8{lane_grant[j]}});
    end
  end

  txbf_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (pass_write | (|lane_grant) | reset),
    .scan_en  (scan_en),
    .clk_gated(write_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_en <= 1'b0;
    end else begin
      write_en <= pass_write | (|lane_grant);
    end
  end

  always_ff @(posedge write_clk) begin
    if (pass_write) begin
      write_bank <= pp_bank[7];
      write_addr <= pp_addr[7];
      write_data <= {lane_result[3], lane_result[2], lane_result[1], lane_result[0]};
    end else begin
      write_bank <= grant_bank;
      write_addr <= grant_addr;
      write_data <= grant_word;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Status

  logic any_pass_stage;

  always_comb begin
    any_pass_stage = 1'b0;
    for (int k = 1; k <= 7; k++) begin
      any_pass_stage = any_pass_stage | pp_valid[k];
    end
  end

  assign pipe_busy = any_pass_stage | write_en | (|lane_busy);
  assign busy = fill_full | pass_due | pass_active | pipe_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      saturation <= 1'b0;
    end else begin
      saturation <= |lane_sat;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_port_n) begin
      assert (!(pass_write && (|lane_grant))) else $error("reconstructor write port claimed twice");
    end
  end

endmodule
