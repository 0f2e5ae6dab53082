// Triangular factor array
//
// Two buffers each hold the upper triangle of R (18-bit I/Q, real diagonal), the inverse diagonal d
// and its exponent e, the largest e and the forward exponent of each column. The QR of one group
// writes the buffer named by qr_buf while the solve of the group before reads the other. Each lane
// reads and writes the columns 7 - lane - LANES n of the QR buffer, and the solve reads one entry a
// cycle for all lanes.

module txbf_tri #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,

  // sounding set-up: the diagonal load of each stream
  input  logic        compute_start,
  input  logic [3:0]  k_streams,
  input  logic [17:0] sigma,
  input  logic [3:0]  stream_exp [8],
  output logic        sigma_sat,

  // QR buffer: start of a group and end of its QR
  input  logic        qr_init,
  input  logic        qr_buf,
  input  logic        qr_finish,

  // rotation read of R_jj and the coefficient unit's writes
  input  logic [2:0]  rot_col,
  output logic [17:0] rot_diag,
  input  logic        diag_wr_valid,
  input  logic [2:0]  diag_wr_col,
  input  logic [17:0] diag_wr_r,
  input  logic [16:0] diag_wr_y,
  input  logic [4:0]  diag_wr_e,

  // lane reads of the QR buffer
  input  logic [3:0]  rd_kind,
  input  logic [2:0]  rd_j,
  input  logic [1:0]  rd_n,
  input  logic [2:0]  rd_i,
  input  logic        rd_sbuf,
  output logic [17:0] tri_lane_re [LANES],
  output logic [17:0] tri_lane_im [LANES],

  // solve read of the other buffer, the same entry for every lane
  output logic [17:0] sv_r_re,
  output logic [17:0] sv_r_im,
  output logic [16:0] sv_y,
  output logic [4:0]  sv_e,
  output logic [4:0]  sv_ef,
  output logic [4:0]  sv_emax,

  // lane writes of the QR buffer
  input  logic        wb_valid,
  input  logic [3:0]  wb_kind,
  input  logic        wb_rop,
  input  logic [2:0]  wb_j,
  input  logic [1:0]  wb_n,
  input  logic [17:0] res_re [LANES],
  input  logic [17:0] res_im [LANES]
);

  // operation kinds, as the sequencer numbers them
  localparam logic [3:0] KIND_PAIR = 4'd0;
  localparam logic [3:0] KIND_BT = 4'd4;

  // Diagonal load in the format of R: sigma_k = sigma 2^(1 - e_k), saturated to 18 bits. The
  // settings are registered at the start and sigma_k follows one cycle later, before the first
  // group needs it.
  logic [17:0] sigma_q;
  logic [3:0]  exp_q [8];
  logic [3:0]  streams_q;
  logic        check_q;
  logic [17:0] sigma_k_q [8];
  logic        sigma_sat_q;
  logic [17:0] sigma_k [8];
  logic [7:0]  sigma_over;

  always_ff @(posedge clk) begin
    if (compute_start) begin
      sigma_q <= sigma;
      exp_q <= stream_exp;
      streams_q <= k_streams;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [4:0] exponent;
      logic [20:0] scaled;
      // e_k runs from -2 to 8, so codes 14 and 15 are the negative ones
      exponent = exp_q[k] >= 4'd14 ? $signed({1'b1, exp_q[k]}) : $signed({1'b0, exp_q[k]});
      if (exponent > 5'sd1) begin
        scaled = (21'(sigma_q) + (21'd1 << (exponent - 5'sd2))) >> (exponent - 5'sd1);
      end else begin
        scaled = 21'(sigma_q) << (5'sd1 - exponent);
      end
      sigma_over[k] = scaled > 21'h1ffff && 4'(k) < streams_q;
      sigma_k[k] = scaled > 21'h1ffff ? 18'h1ffff : scaled[17:0];
    end
  end

  always_ff @(posedge clk) begin
    sigma_k_q <= sigma_k;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_q <= 1'b0;
      sigma_sat_q <= 1'b0;
    end else begin
      check_q <= compute_start;
      sigma_sat_q <= check_q && sigma_over != 8'd0;
    end
  end

  assign sigma_sat = sigma_sat_q;

  // Storage: re_q and im_q hold R above the diagonal, re_q alone the diagonal
  logic [17:0] re_q [2][8][8];
  logic [17:0] im_q [2][8][8];
  logic [16:0] y_q [2][8];
  logic [4:0]  e_q [2][8];
  logic [4:0]  emax_q [2];
  logic [4:0]  ef_q [2][8];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int row = 0; row < 8; row++) begin
        for (int col = row; col < 8; col++) begin
          if (qr_init && qr_buf == 1'(b)) begin
            re_q[b][row][col] <= row == col ? sigma_k_q[row] : 18'd0;
          end else if (row == col && diag_wr_valid && qr_buf == 1'(b) && diag_wr_col == 3'(row)) begin
            re_q[b][row][col] <= diag_wr_r;
          end else if (row != col && qr_buf == 1'(b) && wb_valid && wb_kind == KIND_PAIR && wb_rop
                       && wb_j == 3'(row) && wb_n == 2'((7 - col) / LANES)) begin
            re_q[b][row][col] <= res_re[(7 - col) % LANES];
          end
          if (row != col) begin
            if (qr_init && qr_buf == 1'(b)) begin
              im_q[b][row][col] <= 18'd0;
            end else if (qr_buf == 1'(b) && wb_valid && wb_kind == KIND_PAIR && wb_rop
                         && wb_j == 3'(row) && wb_n == 2'((7 - col) / LANES)) begin
              im_q[b][row][col] <= res_im[(7 - col) % LANES];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 8; j++) begin
        if (diag_wr_valid && qr_buf == 1'(b) && diag_wr_col == 3'(j)) begin
          y_q[b][j] <= diag_wr_y;
          e_q[b][j] <= diag_wr_e;
        end
      end
    end
  end

  // Largest exponent of the finished group, and ef = min(max e_i over i >= j, e_j + 2) of each column,
  // with the suffix maxima taken in three levels
  logic signed [4:0] emax;
  logic signed [4:0] suffix_max [4][8];
  logic signed [4:0] forward_exponent [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      suffix_max[0][j] = 4'(j) < streams_q ? $signed(e_q[qr_buf][j]) : -5'sd8;
    end
    for (int level = 1; level < 4; level++) begin
      for (int j = 0; j < 8; j++) begin
        int step;
        step = 1 << (level - 1);
        suffix_max[level][j] = suffix_max[level - 1][j];
        if (j + step < 8 && suffix_max[level - 1][j + step] > suffix_max[level][j]) begin
          suffix_max[level][j] = suffix_max[level - 1][j + step];
        end
      end
    end
    emax = suffix_max[3][0];
    for (int j = 0; j < 8; j++) begin
      forward_exponent[j] = suffix_max[3][j] < $signed(e_q[qr_buf][j]) + 5'sd2 ? suffix_max[3][j]
                            : $signed(e_q[qr_buf][j]) + 5'sd2;
    end
  end

  always_ff @(posedge clk) begin
    if (qr_finish) begin
      emax_q[qr_buf] <= emax;
      for (int j = 0; j < 8; j++) begin
        ef_q[qr_buf][j] <= forward_exponent[j];
      end
    end
  end

  // Rotation read of the diagonal
  assign rot_diag = re_q[qr_buf][rot_col][rot_col];

  // Lane reads: column l = 7 - lane - LANES n, row j
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tri_lane_re[lane] = '0;
      tri_lane_im[lane] = '0;
      for (int n = 0; n * LANES + lane < 8; n++) begin
        for (int row = 0; row < 7 - n * LANES - lane; row++) begin
          if (rd_n == 2'(n) && rd_j == 3'(row)) begin
            tri_lane_re[lane] = re_q[qr_buf][row][7 - n * LANES - lane];
            tri_lane_im[lane] = im_q[qr_buf][row][7 - n * LANES - lane];
          end
        end
      end
    end
  end

  // Solve read: R_ij for forward substitution, R_ji for back substitution
  logic [2:0] sv_row;
  logic [2:0] sv_col;

  assign sv_row = rd_kind == KIND_BT ? rd_j : rd_i;
  assign sv_col = rd_kind == KIND_BT ? rd_i : rd_j;

  always_comb begin
    sv_r_re = '0;
    sv_r_im = '0;
    for (int row = 0; row < 8; row++) begin
      for (int col = row + 1; col < 8; col++) begin
        if (sv_row == 3'(row) && sv_col == 3'(col)) begin
          sv_r_re = re_q[rd_sbuf][row][col];
          sv_r_im = im_q[rd_sbuf][row][col];
        end
      end
    end
  end

  assign sv_y = y_q[rd_sbuf][rd_j];
  assign sv_e = e_q[rd_sbuf][rd_j];
  assign sv_ef = ef_q[rd_sbuf][rd_j];
  assign sv_emax = emax_q[rd_sbuf];

endmodule
