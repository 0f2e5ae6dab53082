// Operand registers
//
// The rows x of the group being rotated and the channel S of the group being solved arrive from the
// stack read port three cycles after each request. The solve keeps one vector v per column (z, then t
// and y in place) and, in each lane, the eight whole sums of its column's product with the channel,
// which a second pass rounds in place to w once their common shift is known. Every cycle this unit
// forms each lane's operands, preload and shift from the read control, and writes each lane's result
// where the write-back record points.

module txbf_opnd #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  k_streams,

  // stack loads, given in the request cycle
  input  logic        ld_valid,
  input  logic        ld_dest,
  input  logic [2:0]  ld_bank,
  input  logic        ld_half,
  input  logic [127:0] stack_rd_data,

  // read control of the sequencer
  input  logic [3:0]  rd_kind,
  input  logic [1:0]  rd_p,
  input  logic        rd_first,
  input  logic [2:0]  rd_row,
  input  logic [1:0]  rd_n,
  input  logic [2:0]  rd_j,
  input  logic [2:0]  rd_i,
  input  logic [2:0]  rd_ant,
  input  logic [1:0]  rd_round,
  input  logic        rd_pre,

  // the triangular array and the coefficient registers
  input  logic [17:0] tri_lane_re [LANES],
  input  logic [17:0] tri_lane_im [LANES],
  input  logic [17:0] sv_r_re,
  input  logic [17:0] sv_r_im,
  input  logic [16:0] sv_y,
  input  logic [4:0]  sv_e,
  input  logic [4:0]  sv_ef,
  input  logic [4:0]  sv_emax,
  input  logic [17:0] slot_c [8],
  input  logic [17:0] slot_s_re [8],
  input  logic [17:0] slot_s_im [8],

  // lane operands
  output logic [17:0] op_a_re [LANES],
  output logic [17:0] op_a_im [LANES],
  output logic [17:0] op_b_re [LANES],
  output logic [17:0] op_b_im [LANES],
  output logic        op_conj [LANES],
  output logic        op_sub [LANES],
  output logic        op_first [LANES],
  output logic [4:0]  op_shift [LANES],
  output logic        op_pre_en [LANES],
  output logic [37:0] op_pre_re [LANES],
  output logic [37:0] op_pre_im [LANES],
  output logic [4:0]  op_pre_shift [LANES],

  // lane results and where they go
  input  logic [17:0] res_re [LANES],
  input  logic [17:0] res_im [LANES],
  input  logic        res_sat [LANES],
  input  logic [40:0] res_raw_re [LANES],
  input  logic [40:0] res_raw_im [LANES],
  input  logic        wb_valid,
  input  logic [3:0]  wb_kind,
  input  logic        wb_rop,
  input  logic [2:0]  wb_row,
  input  logic [1:0]  wb_n,
  input  logic [2:0]  wb_j,
  input  logic [2:0]  wb_ant,
  input  logic [1:0]  wb_round,
  input  logic        rwb_valid,
  input  logic [3:0]  rwb_kind,
  input  logic [2:0]  rwb_ant,
  input  logic [1:0]  rwb_round,
  output logic        lane_sat,

  // reads of the coefficient unit and the output stage
  input  logic [2:0]  rot_row,
  input  logic [2:0]  rot_col,
  output logic [17:0] rot_x_re,
  output logic [17:0] rot_x_im,
  input  logic [2:0]  nrm_lane,
  output logic [37:0] nrm_p,
  input  logic [2:0]  out_rd_lane,
  input  logic [2:0]  out_rd_ant,
  output logic [17:0] out_w_re,
  output logic [17:0] out_w_im
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;

  // operation kinds, as the sequencer numbers them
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

  // Storage
  logic [17:0] x_re_q [8][8];
  logic [17:0] x_im_q [8][8];
  logic [15:0] chan_re_q [8][8];
  logic [15:0] chan_im_q [8][8];
  logic [17:0] v_re_q [8][8];
  logic [17:0] v_im_q [8][8];
  logic [36:0] w_re_q [LANES][8];
  logic [36:0] w_im_q [LANES][8];
  logic [37:0] p_q [LANES];
  logic [16:0] bound_q [8];
  logic [3:0]  norm_shift_q [8];
  logic        norm_round_q [8];
  logic [35:0] sum_bound_q [LANES];
  logic [4:0]  sum_shift_q [LANES];

  // The preload of an operation's first product reaches the lane two cycles after its operands
  logic        pre_valid_q [2];
  logic        pre_rw_q [2];
  logic [2:0]  pre_index_q [2];
  logic [1:0]  pre_round_q [2];
  logic [4:0]  pre_code_q [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      pre_valid_q[0] <= 1'b0;
      pre_valid_q[1] <= 1'b0;
    end else begin
      pre_valid_q[0] <= (rd_kind == KIND_BT && rd_pre) || (rd_kind == KIND_RW);
      pre_valid_q[1] <= pre_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    pre_rw_q[0] <= rd_kind == KIND_RW;
    pre_index_q[0] <= rd_kind == KIND_RW ? rd_ant : rd_j;
    pre_round_q[0] <= rd_round;
    pre_code_q[0] <= rd_kind == KIND_RW ? 5'd0 : 5'd10 - sv_emax;
    pre_rw_q[1] <= pre_rw_q[0];
    pre_index_q[1] <= pre_index_q[0];
    pre_round_q[1] <= pre_round_q[0];
    pre_code_q[1] <= pre_code_q[0];
  end

  // Stack data arrive three cycles after the request
  logic        ld_valid_q [3];
  logic        ld_dest_q [3];
  logic [2:0]  ld_bank_q [3];
  logic        ld_half_q [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int d = 0; d < 3; d++) begin
        ld_valid_q[d] <= 1'b0;
      end
    end else begin
      ld_valid_q[0] <= ld_valid;
      ld_valid_q[1] <= ld_valid_q[0];
      ld_valid_q[2] <= ld_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    ld_dest_q[0] <= ld_dest;
    ld_bank_q[0] <= ld_bank;
    ld_half_q[0] <= ld_half;
    for (int d = 1; d < 3; d++) begin
      ld_dest_q[d] <= ld_dest_q[d - 1];
      ld_bank_q[d] <= ld_bank_q[d - 1];
      ld_half_q[d] <= ld_half_q[d - 1];
    end
  end

  logic        load_x;
  logic        load_chan;

  assign load_x = ld_valid_q[2] && !ld_dest_q[2];
  assign load_chan = ld_valid_q[2] && ld_dest_q[2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (load_chan) begin
        chan_re_q[ld_bank_q[2]][{ld_half_q[2], 2'(i)}] <= stack_rd_data[32 * i +: 16];
        chan_im_q[ld_bank_q[2]][{ld_half_q[2], 2'(i)}] <= stack_rd_data[32 * i + 16 +: 16];
      end
    end
  end

  // Block normalisation of each column from its bound: a left shift, or a rounding by one bit
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [4:0] top;
      top = '0;
      for (int bit_index = 0; bit_index < 17; bit_index++) begin
        if (bound_q[k][bit_index]) begin
          top = 5'(bit_index);
        end
      end
      norm_round_q[k] <= top == 5'd16;
      norm_shift_q[k] <= bound_q[k] == 17'd0 || top >= 5'd15 ? 4'd0 : 4'(5'd15 - top);
    end
  end

  // Common shift of a column's sums: sw = msb(M) - 15 where that is positive
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] top;
      top = '0;
      for (int bit_index = 0; bit_index < 36; bit_index++) begin
        if (sum_bound_q[lane][bit_index]) begin
          top = 6'(bit_index);
        end
      end
      sum_shift_q[lane] <= top > 6'd15 ? 5'(top - 6'd15) : 5'd0;
    end
  end

  // Operands of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_operand
    logic [3:0]  column;
    logic [17:0] v_i_re;
    logic [17:0] v_i_im;
    logic [17:0] v_j_re;
    logic [17:0] v_j_im;
    logic [17:0] x_re;
    logic [17:0] x_im;
    logic [17:0] w_re;
    logic [17:0] w_im;
    logic [17:0] v_pre_re;
    logic [17:0] v_pre_im;
    logic [36:0] w_pre_re;
    logic [36:0] w_pre_im;
    logic [3:0]  nz;
    logic        nz_round;
    logic [4:0]  e_shift;

    assign column = 4'(rd_round) * 4'(LANES) + 4'(lane);
    assign e_shift = 5'd13 - sv_e;

    always_comb begin
      v_i_re = '0;
      v_i_im = '0;
      v_j_re = '0;
      v_j_im = '0;
      nz = '0;
      nz_round = 1'b0;
      for (int r = 0; r < ROUNDS; r++) begin
        if (r * LANES + lane < 8 && rd_round == 2'(r)) begin
          v_i_re = v_re_q[r * LANES + lane][rd_i];
          v_i_im = v_im_q[r * LANES + lane][rd_i];
          v_j_re = v_re_q[r * LANES + lane][rd_j];
          v_j_im = v_im_q[r * LANES + lane][rd_j];
          nz = norm_shift_q[r * LANES + lane];
          nz_round = norm_round_q[r * LANES + lane];
        end
      end
      x_re = '0;
      x_im = '0;
      for (int n = 0; n * LANES + lane < 8; n++) begin
        if (rd_n == 2'(n)) begin
          x_re = x_re_q[rd_row][7 - n * LANES - lane];
          x_im = x_im_q[rd_row][7 - n * LANES - lane];
        end
      end
      w_re = w_re_q[lane][rd_ant][17:0];
      w_im = w_im_q[lane][rd_ant][17:0];
      v_pre_re = '0;
      v_pre_im = '0;
      for (int r = 0; r < ROUNDS; r++) begin
        if (r * LANES + lane < 8 && pre_round_q[1] == 2'(r)) begin
          v_pre_re = v_re_q[r * LANES + lane][pre_index_q[1]];
          v_pre_im = v_im_q[r * LANES + lane][pre_index_q[1]];
        end
      end
      w_pre_re = w_re_q[lane][pre_index_q[1]];
      w_pre_im = w_im_q[lane][pre_index_q[1]];
    end

    // preload: z_j of back substitution, or the whole sum that the rounding pass takes
    always_comb begin
      op_pre_en[lane] = pre_valid_q[1] && 4'(pre_round_q[1]) * 4'(LANES) + 4'(lane) < k_streams;
      op_pre_shift[lane] = pre_code_q[1];
      if (pre_rw_q[1]) begin
        op_pre_re[lane] = 38'($signed(w_pre_re));
        op_pre_im[lane] = 38'($signed(w_pre_im));
      end else begin
        op_pre_re[lane] = 38'($signed(v_pre_re));
        op_pre_im[lane] = 38'($signed(v_pre_im));
      end
    end

    always_comb begin
      op_a_re[lane] = '0;
      op_a_im[lane] = '0;
      op_b_re[lane] = '0;
      op_b_im[lane] = '0;
      op_conj[lane] = 1'b0;
      op_sub[lane] = 1'b0;
      op_first[lane] = rd_first;
      op_shift[lane] = 5'd16;
      case (rd_kind)
        KIND_PAIR: begin
          // c x_l - s R_jl, then c R_jl + conj(s) x_l
          if (rd_p == 2'd0 || rd_p == 2'd2) begin
            op_a_re[lane] = slot_c[rd_row];
          end else begin
            op_a_re[lane] = slot_s_re[rd_row];
            op_a_im[lane] = slot_s_im[rd_row];
          end
          if (rd_p == 2'd0 || rd_p == 2'd3) begin
            op_b_re[lane] = x_re;
            op_b_im[lane] = x_im;
          end else begin
            op_b_re[lane] = tri_lane_re[lane];
            op_b_im[lane] = tri_lane_im[lane];
          end
          op_conj[lane] = rd_p == 2'd3;
          op_sub[lane] = rd_p == 2'd1;
        end
        KIND_FT: begin
          op_a_re[lane] = sv_r_re;
          op_a_im[lane] = sv_r_im;
          op_b_re[lane] = v_i_re;
          op_b_im[lane] = v_i_im;
          op_conj[lane] = 1'b1;
          op_sub[lane] = 1'b1;
          op_shift[lane] = e_shift;
        end
        KIND_FZ: begin
          // z_k of the column's own stream, z_j from t_j after it, zero before it
          op_a_re[lane] = {1'b0, sv_y};
          if (column == 4'(rd_j)) begin
            op_b_re[lane] = 18'd1;
            op_shift[lane] = sv_ef + 5'd4 - sv_e;
          end else if (column < 4'(rd_j)) begin
            op_b_re[lane] = v_j_re;
            op_b_im[lane] = v_j_im;
          end
        end
        KIND_NZ, KIND_NY: begin
          op_a_re[lane] = 18'd1 << nz;
          op_b_re[lane] = v_j_re;
          op_b_im[lane] = v_j_im;
          op_shift[lane] = {4'd0, nz_round};
        end
        KIND_BT: begin
          if (rd_j != 3'(k_streams - 4'd1)) begin
            op_a_re[lane] = sv_r_re;
            op_a_im[lane] = sv_r_im;
          end
          op_b_re[lane] = v_i_re;
          op_b_im[lane] = v_i_im;
          op_sub[lane] = 1'b1;
          op_shift[lane] = e_shift;
        end
        KIND_BY: begin
          op_a_re[lane] = {1'b0, sv_y};
          op_b_re[lane] = v_j_re;
          op_b_im[lane] = v_j_im;
        end
        KIND_PW: begin
          op_a_re[lane] = 18'($signed(chan_re_q[rd_i][rd_ant]));
          op_a_im[lane] = 18'($signed(chan_im_q[rd_i][rd_ant]));
          op_b_re[lane] = v_i_re;
          op_b_im[lane] = v_i_im;
          op_shift[lane] = 5'd0;
        end
        KIND_RW: begin
          // no product: the whole sum comes as the preload, rounded by the column's shift
          op_shift[lane] = sum_shift_q[lane];
        end
        KIND_NORM: begin
          op_a_re[lane] = w_re;
          op_a_im[lane] = w_im;
          op_b_re[lane] = w_re;
          op_b_im[lane] = w_im;
          op_conj[lane] = 1'b1;
          op_shift[lane] = 5'd0;
        end
        default: begin
        end
      endcase
    end
  end

  // Write-back: which lanes write, and which of them count a saturation
  logic [LANES-1:0] wb_write;
  logic [LANES-1:0] wb_count_sat;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] column;
      logic signed [4:0] qr_column;
      column = 4'(wb_round) * 4'(LANES) + 4'(lane);
      qr_column = 5'sd7 - 5'(lane) - $signed(5'(wb_n) * 5'(LANES));
      wb_write[lane] = 1'b0;
      wb_count_sat[lane] = 1'b0;
      if (wb_valid) begin
        case (wb_kind)
          KIND_PAIR: begin
            wb_write[lane] = qr_column >= 5'sd0;
            wb_count_sat[lane] = qr_column > $signed({2'b00, wb_j}) && qr_column < $signed({1'b0, k_streams});
          end
          KIND_FT: begin
            wb_write[lane] = column < 4'(wb_j) && column < k_streams;
            wb_count_sat[lane] = wb_write[lane];
          end
          KIND_RW: begin
            wb_write[lane] = column < k_streams;
          end
          default: begin
            wb_write[lane] = column < k_streams;
            wb_count_sat[lane] = wb_write[lane];
          end
        endcase
      end
    end
  end

  logic lane_sat_q;
  logic any_sat;

  always_comb begin
    any_sat = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      any_sat = any_sat || (wb_count_sat[lane] && res_sat[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_sat_q <= 1'b0;
    end else begin
      lane_sat_q <= any_sat;
    end
  end

  assign lane_sat = lane_sat_q;

  // Rows of the QR: stack loads (S shifted left by one), then the new x of each rotation
  always_ff @(posedge clk) begin
    for (int a = 0; a < 8; a++) begin
      for (int l = 0; l < 8; l++) begin
        if (load_x && ld_bank_q[2] == 3'(l) && ld_half_q[2] == 1'(a / 4)) begin
          x_re_q[a][l] <= {stack_rd_data[32 * (a % 4) + 15], stack_rd_data[32 * (a % 4) +: 16], 1'b0};
          x_im_q[a][l] <= {stack_rd_data[32 * (a % 4) + 31], stack_rd_data[32 * (a % 4) + 16 +: 16], 1'b0};
        end else if (wb_write[(7 - l) % LANES] && wb_kind == KIND_PAIR && !wb_rop && wb_row == 3'(a)
                     && wb_n == 2'((7 - l) / LANES)) begin
          x_re_q[a][l] <= res_re[(7 - l) % LANES];
          x_im_q[a][l] <= res_im[(7 - l) % LANES];
        end
      end
    end
  end

  // Solve vectors and their bounds
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        if (wb_write[k % LANES] && wb_round == 2'(k / LANES) && wb_j == 3'(j)
            && wb_kind != KIND_PAIR && wb_kind != KIND_RW) begin
          v_re_q[k][j] <= res_re[k % LANES];
          v_im_q[k][j] <= res_im[k % LANES];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [16:0] value;
      value = (res_re[k % LANES][16:0] ^ {17{res_re[k % LANES][17]}})
            | (res_im[k % LANES][16:0] ^ {17{res_im[k % LANES][17]}});
      if (wb_write[k % LANES] && wb_round == 2'(k / LANES)) begin
        if (wb_kind == KIND_FZ) begin
          bound_q[k] <= wb_j == 3'(4'(wb_round) * 4'(LANES)) ? value : bound_q[k] | value;
        end else if (wb_kind == KIND_BY) begin
          bound_q[k] <= wb_j == 3'(k_streams - 4'd1) ? value : bound_q[k] | value;
        end
      end
    end
  end

  // Sums of the product with the channel, then w rounded in place; the column norms
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int a = 0; a < 8; a++) begin
        if (rwb_valid && rwb_kind == KIND_PW && rwb_ant == 3'(a)
            && 4'(rwb_round) * 4'(LANES) + 4'(lane) < k_streams) begin
          w_re_q[lane][a] <= res_raw_re[lane][36:0];
          w_im_q[lane][a] <= res_raw_im[lane][36:0];
        end else if (wb_write[lane] && wb_kind == KIND_RW && wb_ant == 3'(a)) begin
          w_re_q[lane][a] <= 37'($signed(res_re[lane]));
          w_im_q[lane][a] <= 37'($signed(res_im[lane]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [35:0] value;
      value = (res_raw_re[lane][35:0] ^ {36{res_raw_re[lane][36]}})
            | (res_raw_im[lane][35:0] ^ {36{res_raw_im[lane][36]}});
      if (rwb_valid && rwb_kind == KIND_PW) begin
        sum_bound_q[lane] <= rwb_ant == 3'd0 ? value : sum_bound_q[lane] | value;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rwb_valid && rwb_kind == KIND_NORM && 4'(rwb_round) * 4'(LANES) + 4'(lane) < k_streams) begin
        p_q[lane] <= res_raw_re[lane][37:0];
      end
    end
  end

  // Reads of the coefficient unit and the output stage
  assign rot_x_re = x_re_q[rot_row][rot_col];
  assign rot_x_im = x_im_q[rot_row][rot_col];
  always_comb begin
    nrm_p = '0;
    out_w_re = '0;
    out_w_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (nrm_lane == 3'(lane)) begin
        nrm_p = p_q[lane];
      end
      if (out_rd_lane == 3'(lane)) begin
        out_w_re = w_re_q[lane][out_rd_ant][17:0];
        out_w_im = w_im_q[lane][out_rd_ant][17:0];
      end
    end
  end

endmodule
