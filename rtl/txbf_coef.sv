// Coefficient unit
//
// A rotation reads R_jj and x_j in cycle 0, forms p = R_jj^2 + |x_j|^2, normalises it by an even
// shift and takes one Newton step from the seed table, which needs the single product mq h. It writes
// the new diagonal r and the inverse diagonal to the triangular array at the end of cycle 12 and c and
// s into the row's coefficient registers at the lanes in cycle 14. A column norm p from the lanes
// enters in cycle 4 and leaves as (y, k) in cycle 12.

module txbf_coef
  import txbf_tables_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  // Assertions only. Unlike the registered reset, the port is defined from the first edge.
  input  logic        reset_port_n,

  // rotation, read in cycle 0
  input  logic        rot_valid,
  input  logic [2:0]  rot_row,
  input  logic [2:0]  rot_col,
  input  logic [17:0] rot_diag,
  input  logic [17:0] rot_x_re,
  input  logic [17:0] rot_x_im,

  // column norm, read in the cycle before cycle 4
  input  logic        nrm_valid,
  input  logic [2:0]  nrm_lane,
  input  logic [37:0] nrm_p,

  // new diagonal and inverse diagonal, valid in cycle 12
  output logic        diag_wr_valid,
  output logic [2:0]  diag_wr_col,
  output logic [17:0] diag_wr_r,
  output logic [16:0] diag_wr_y,
  output logic [4:0]  diag_wr_e,

  // coefficient registers at the lanes, one set per row
  output logic [17:0] slot_c [8],
  output logic [17:0] slot_s_re [8],
  output logic [17:0] slot_s_im [8],

  // 1/sqrt of a column norm, valid in cycle 12
  output logic        nrm_out_valid,
  output logic [2:0]  nrm_out_lane,
  output logic [16:0] nrm_out_y,
  output logic [4:0]  nrm_out_k,

  output logic        coef_sat
);

  localparam int RECURSION_BOUND = 16;
  localparam int RECURSION_CYCLES = 14;
  localparam logic [16:0] Y_MAX = 17'h1ffff;

  // Cycle 1: inputs
  logic        s1_valid_q;
  logic [2:0]  s1_row_q;
  logic [2:0]  s1_col_q;
  logic [17:0] s1_r_q;
  logic [17:0] s1_xr_q;
  logic [17:0] s1_xi_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= rot_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_row_q <= rot_row;
    s1_col_q <= rot_col;
    s1_r_q <= rot_diag;
    s1_xr_q <= rot_x_re;
    s1_xi_q <= rot_x_im;
  end

  // Cycle 2: partial products of the three squares
  logic signed [26:0] s2_rr_hi_q;
  logic signed [26:0] s2_rr_lo_q;
  logic signed [26:0] s2_xr_hi_q;
  logic signed [26:0] s2_xr_lo_q;
  logic signed [26:0] s2_xi_hi_q;
  logic signed [26:0] s2_xi_lo_q;
  logic        s2_valid_q;
  logic [2:0]  s2_row_q;
  logic [2:0]  s2_col_q;
  logic [17:0] s2_r_q;
  logic [17:0] s2_xr_q;
  logic [17:0] s2_xi_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_rr_hi_q <= $signed(s1_r_q) * $signed(s1_r_q[17:9]);
    s2_rr_lo_q <= $signed(s1_r_q) * $signed({1'b0, s1_r_q[8:0]});
    s2_xr_hi_q <= $signed(s1_xr_q) * $signed(s1_xr_q[17:9]);
    s2_xr_lo_q <= $signed(s1_xr_q) * $signed({1'b0, s1_xr_q[8:0]});
    s2_xi_hi_q <= $signed(s1_xi_q) * $signed(s1_xi_q[17:9]);
    s2_xi_lo_q <= $signed(s1_xi_q) * $signed({1'b0, s1_xi_q[8:0]});
    s2_row_q <= s1_row_q;
    s2_col_q <= s1_col_q;
    s2_r_q <= s1_r_q;
    s2_xr_q <= s1_xr_q;
    s2_xi_q <= s1_xi_q;
  end

  // Cycle 3: squares
  logic [34:0] s3_rr_q;
  logic [34:0] s3_xr_q2;
  logic [34:0] s3_xi_q2;
  logic        s3_valid_q;
  logic [2:0]  s3_row_q;
  logic [2:0]  s3_col_q;
  logic [17:0] s3_r_q;
  logic [17:0] s3_xr_q;
  logic [17:0] s3_xi_q;
  // squares are never negative, so their sign bits go unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] square_rr;
  logic signed [35:0] square_xr;
  logic signed [35:0] square_xi;
  /* verilator lint_on UNUSEDSIGNAL */

  assign square_rr = (36'(s2_rr_hi_q) <<< 9) + 36'(s2_rr_lo_q);
  assign square_xr = (36'(s2_xr_hi_q) <<< 9) + 36'(s2_xr_lo_q);
  assign square_xi = (36'(s2_xi_hi_q) <<< 9) + 36'(s2_xi_lo_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_rr_q <= square_rr[34:0];
    s3_xr_q2 <= square_xr[34:0];
    s3_xi_q2 <= square_xi[34:0];
    s3_row_q <= s2_row_q;
    s3_col_q <= s2_col_q;
    s3_r_q <= s2_r_q;
    s3_xr_q <= s2_xr_q;
    s3_xi_q <= s2_xi_q;
  end

  // Cycle 4: p, from the squares or from the lanes
  logic [37:0] s4_p_q;
  logic        s4_valid_q;
  logic        s4_norm_q;
  logic [2:0]  s4_row_q;
  logic [2:0]  s4_col_q;
  logic [17:0] s4_r_q;
  logic [17:0] s4_xr_q;
  logic [17:0] s4_xi_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid_q <= 1'b0;
      s4_norm_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q || nrm_valid;
      s4_norm_q <= nrm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (nrm_valid) begin
      s4_p_q <= nrm_p;
      s4_row_q <= 3'd0;
      s4_col_q <= nrm_lane;
    end else begin
      s4_p_q <= 38'(s3_rr_q) + 38'(s3_xr_q2) + 38'(s3_xi_q2);
      s4_row_q <= s3_row_q;
      s4_col_q <= s3_col_q;
    end
    s4_r_q <= s3_r_q;
    s4_xr_q <= s3_xr_q;
    s4_xi_q <= s3_xi_q;
  end

  // Cycle 5: even shift that brings q = p 4^k into [2^36, 2^38)
  logic [4:0]  shift_k;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] shifted_p;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    shift_k = 5'd18;
    for (int pair = 0; pair < 19; pair++) begin
      if (s4_p_q[2 * pair +: 2] != 2'b00) begin
        shift_k = 5'(18 - pair);
      end
    end
    shifted_p = s4_p_q << {shift_k, 1'b0};
  end

  logic [17:0] s5_mq_q;
  logic [4:0]  s5_k_q;
  logic        s5_zero_q;
  logic        s5_valid_q;
  logic        s5_norm_q;
  logic [2:0]  s5_row_q;
  logic [2:0]  s5_col_q;
  logic [17:0] s5_r_q;
  logic [17:0] s5_xr_q;
  logic [17:0] s5_xi_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid_q <= 1'b0;
      s5_norm_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
      s5_norm_q <= s4_norm_q;
    end
  end

  always_ff @(posedge clk) begin
    s5_mq_q <= shifted_p[37:20];
    s5_k_q <= shift_k;
    s5_zero_q <= s4_p_q == 38'd0;
    s5_row_q <= s4_row_q;
    s5_col_q <= s4_col_q;
    s5_r_q <= s4_r_q;
    s5_xr_q <= s4_xr_q;
    s5_xi_q <= s4_xi_q;
  end

  // Cycle 6: seed table
  logic [16:0] s6_y0_q;
  logic [17:0] s6_h_q;
  logic [17:0] s6_mq_q;
  logic [4:0]  s6_k_q;
  logic        s6_zero_q;
  logic        s6_valid_q;
  logic        s6_norm_q;
  logic [2:0]  s6_row_q;
  logic [2:0]  s6_col_q;
  logic [17:0] s6_r_q;
  logic [17:0] s6_xr_q;
  logic [17:0] s6_xi_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s6_valid_q <= 1'b0;
      s6_norm_q <= 1'b0;
    end else begin
      s6_valid_q <= s5_valid_q;
      s6_norm_q <= s5_norm_q;
    end
  end

  always_ff @(posedge clk) begin
    s6_y0_q <= seed_y0(s5_mq_q[17:11]);
    s6_h_q <= seed_h(s5_mq_q[17:11]);
    s6_mq_q <= s5_mq_q;
    s6_k_q <= s5_k_q;
    s6_zero_q <= s5_zero_q;
    s6_row_q <= s5_row_q;
    s6_col_q <= s5_col_q;
    s6_r_q <= s5_r_q;
    s6_xr_q <= s5_xr_q;
    s6_xi_q <= s5_xi_q;
  end

  // Cycles 7 and 8: mq h, and 3 y0 + 1 for the Newton step
  logic [26:0] s7_mqh_hi_q;
  logic [26:0] s7_mqh_lo_q;
  logic [18:0] s7_y0x3_q;
  logic [17:0] s7_mq_q;
  logic [4:0]  s7_k_q;
  logic        s7_zero_q;
  logic        s7_valid_q;
  logic        s7_norm_q;
  logic [2:0]  s7_row_q;
  logic [2:0]  s7_col_q;
  logic [17:0] s7_r_q;
  logic [17:0] s7_xr_q;
  logic [17:0] s7_xi_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s7_valid_q <= 1'b0;
      s7_norm_q <= 1'b0;
    end else begin
      s7_valid_q <= s6_valid_q;
      s7_norm_q <= s6_norm_q;
    end
  end

  always_ff @(posedge clk) begin
    s7_mqh_hi_q <= 27'(s6_mq_q) * 27'(s6_h_q[17:9]);
    s7_mqh_lo_q <= 27'(s6_mq_q) * 27'(s6_h_q[8:0]);
    s7_y0x3_q <= 19'(s6_y0_q) + {1'b0, s6_y0_q, 1'b0} + 19'd1;
    s7_mq_q <= s6_mq_q;
    s7_k_q <= s6_k_q;
    s7_zero_q <= s6_zero_q;
    s7_row_q <= s6_row_q;
    s7_col_q <= s6_col_q;
    s7_r_q <= s6_r_q;
    s7_xr_q <= s6_xr_q;
    s7_xi_q <= s6_xi_q;
  end

  logic [35:0] s8_mqh_q;
  logic [18:0] s8_y0x3_q;
  logic [17:0] s8_mq_q;
  logic [4:0]  s8_k_q;
  logic        s8_zero_q;
  logic        s8_valid_q;
  logic        s8_norm_q;
  logic [2:0]  s8_row_q;
  logic [2:0]  s8_col_q;
  logic [17:0] s8_r_q;
  logic [17:0] s8_xr_q;
  logic [17:0] s8_xi_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s8_valid_q <= 1'b0;
      s8_norm_q <= 1'b0;
    end else begin
      s8_valid_q <= s7_valid_q;
      s8_norm_q <= s7_norm_q;
    end
  end

  always_ff @(posedge clk) begin
    s8_mqh_q <= (36'(s7_mqh_hi_q) << 9) + 36'(s7_mqh_lo_q);
    s8_y0x3_q <= s7_y0x3_q;
    s8_mq_q <= s7_mq_q;
    s8_k_q <= s7_k_q;
    s8_zero_q <= s7_zero_q;
    s8_row_q <= s7_row_q;
    s8_col_q <= s7_col_q;
    s8_r_q <= s7_r_q;
    s8_xr_q <= s7_xr_q;
    s8_xi_q <= s7_xi_q;
  end

  // Cycle 9: y = min(2^17 - 1, rnd(3 y0 2^17 - mq h, 18)); the difference is always positive
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [37:0] newton;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] newton_y;

  assign newton = $signed({2'b00, s8_y0x3_q, 17'd0}) - $signed({2'b00, s8_mqh_q});
  assign newton_y = newton[37:18];

  logic [16:0] s9_y_q;
  logic [17:0] s9_mq_q;
  logic [4:0]  s9_k_q;
  logic        s9_zero_q;
  logic        s9_valid_q;
  logic        s9_norm_q;
  logic [2:0]  s9_row_q;
  logic [2:0]  s9_col_q;
  logic [17:0] s9_r_q;
  logic [17:0] s9_xr_q;
  logic [17:0] s9_xi_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s9_valid_q <= 1'b0;
      s9_norm_q <= 1'b0;
    end else begin
      s9_valid_q <= s8_valid_q;
      s9_norm_q <= s8_norm_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s8_zero_q || newton_y > 20'(Y_MAX)) begin
      s9_y_q <= Y_MAX;
    end else begin
      s9_y_q <= newton_y[16:0];
    end
    s9_mq_q <= s8_mq_q;
    s9_k_q <= s8_k_q;
    s9_zero_q <= s8_zero_q;
    s9_row_q <= s8_row_q;
    s9_col_q <= s8_col_q;
    s9_r_q <= s8_r_q;
    s9_xr_q <= s8_xr_q;
    s9_xi_q <= s8_xi_q;
  end

  // Cycle 10: partial products R_jj y, x_j y and mq y, with y split into 8 high and 9 low bits
  logic signed [26:0] s10_c_hi_q;
  logic signed [26:0] s10_c_lo_q;
  logic signed [26:0] s10_sr_hi_q;
  logic signed [26:0] s10_sr_lo_q;
  logic signed [26:0] s10_si_hi_q;
  logic signed [26:0] s10_si_lo_q;
  logic [25:0] s10_r_hi_q;
  logic [26:0] s10_r_lo_q;
  logic [4:0]  s10_cs_shift_q;
  logic [5:0]  s10_r_shift_q;
  logic        s10_sr_neg_q;
  logic        s10_si_neg_q;
  logic [16:0] s10_y_q;
  logic [4:0]  s10_k_q;
  logic        s10_zero_q;
  logic        s10_valid_q;
  logic        s10_norm_q;
  logic [2:0]  s10_row_q;
  logic [2:0]  s10_col_q;
  logic signed [9:0] y_hi;
  logic signed [9:0] y_lo;

  assign y_hi = $signed({2'b00, s9_y_q[16:9]});
  assign y_lo = $signed({1'b0, s9_y_q[8:0]});

  always_ff @(posedge clk) begin
    if (reset) begin
      s10_valid_q <= 1'b0;
      s10_norm_q <= 1'b0;
    end else begin
      s10_valid_q <= s9_valid_q;
      s10_norm_q <= s9_norm_q;
    end
  end

  always_ff @(posedge clk) begin
    s10_c_hi_q <= $signed(s9_r_q) * y_hi;
    s10_c_lo_q <= $signed(s9_r_q) * y_lo;
    s10_sr_hi_q <= $signed(s9_xr_q) * y_hi;
    s10_sr_lo_q <= $signed(s9_xr_q) * y_lo;
    s10_si_hi_q <= $signed(s9_xi_q) * y_hi;
    s10_si_lo_q <= $signed(s9_xi_q) * y_lo;
    s10_r_hi_q <= 26'(s9_mq_q) * 26'(s9_y_q[16:9]);
    s10_r_lo_q <= 27'(s9_mq_q) * 27'(s9_y_q[8:0]);
    s10_cs_shift_q <= 5'd19 - s9_k_q;
    s10_r_shift_q <= 6'd15 + 6'(s9_k_q);
    s10_sr_neg_q <= s9_xr_q[17];
    s10_si_neg_q <= s9_xi_q[17];
    s10_y_q <= s9_y_q;
    s10_k_q <= s9_k_q;
    s10_zero_q <= s9_zero_q;
    s10_row_q <= s9_row_q;
    s10_col_q <= s9_col_q;
  end

  // Cycle 11: products with the rounding bias; the sign of each product is the sign of its input
  logic [36:0] bias_cs;
  logic [36:0] bias_r;

  assign bias_cs = 37'd1 << (s10_cs_shift_q - 5'd1);
  assign bias_r = 37'd1 << (s10_r_shift_q - 6'd1);

  logic signed [36:0] s11_c_q;
  logic signed [36:0] s11_sr_q;
  logic signed [36:0] s11_si_q;
  logic [36:0] s11_r_q;
  logic [4:0]  s11_cs_shift_q;
  logic [5:0]  s11_r_shift_q;
  logic [16:0] s11_y_q;
  logic [4:0]  s11_k_q;
  logic        s11_zero_q;
  logic        s11_valid_q;
  logic        s11_norm_q;
  logic [2:0]  s11_row_q;
  logic [2:0]  s11_col_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s11_valid_q <= 1'b0;
      s11_norm_q <= 1'b0;
    end else begin
      s11_valid_q <= s10_valid_q;
      s11_norm_q <= s10_norm_q;
    end
  end

  always_ff @(posedge clk) begin
    s11_c_q <= (37'(s10_c_hi_q) <<< 9) + 37'(s10_c_lo_q) + $signed(bias_cs);
    s11_sr_q <= (37'(s10_sr_hi_q) <<< 9) + 37'(s10_sr_lo_q) + $signed(bias_cs - 37'(s10_sr_neg_q));
    s11_si_q <= (37'(s10_si_hi_q) <<< 9) + 37'(s10_si_lo_q) + $signed(bias_cs - 37'(s10_si_neg_q));
    s11_r_q <= (37'(s10_r_hi_q) << 9) + 37'(s10_r_lo_q) + bias_r;
    s11_cs_shift_q <= s10_cs_shift_q;
    s11_r_shift_q <= s10_r_shift_q;
    s11_y_q <= s10_y_q;
    s11_k_q <= s10_k_q;
    s11_zero_q <= s10_zero_q;
    s11_row_q <= s10_row_q;
    s11_col_q <= s10_col_q;
  end

  // Cycle 12: shift and saturation of c, s and r; the identity rotation for p = 0
  logic signed [36:0] shifted_c;
  logic signed [36:0] shifted_sr;
  logic signed [36:0] shifted_si;
  logic [36:0] shifted_r;
  logic        over_c;
  logic        over_sr;
  logic        over_si;
  logic        over_r;

  assign shifted_c = s11_c_q >>> s11_cs_shift_q;
  assign shifted_sr = s11_sr_q >>> s11_cs_shift_q;
  assign shifted_si = s11_si_q >>> s11_cs_shift_q;
  assign shifted_r = s11_r_q >> s11_r_shift_q;
  assign over_c = shifted_c[36:17] != {20{shifted_c[36]}};
  assign over_sr = shifted_sr[36:17] != {20{shifted_sr[36]}};
  assign over_si = shifted_si[36:17] != {20{shifted_si[36]}};
  assign over_r = shifted_r[36:17] != 20'd0;

  logic [17:0] s12_c_q;
  logic [17:0] s12_sr_q;
  logic [17:0] s12_si_q;
  logic [17:0] s12_r_q;
  logic [16:0] s12_y_q;
  logic [4:0]  s12_k_q;
  logic        s12_sat_q;
  logic        s12_valid_q;
  logic        s12_norm_q;
  logic [2:0]  s12_row_q;
  logic [2:0]  s12_col_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s12_valid_q <= 1'b0;
      s12_norm_q <= 1'b0;
      s12_sat_q <= 1'b0;
    end else begin
      s12_valid_q <= s11_valid_q;
      s12_norm_q <= s11_norm_q;
      s12_sat_q <= s11_valid_q && (s11_zero_q || (!s11_norm_q && (over_c || over_sr || over_si || over_r)));
    end
  end

  always_ff @(posedge clk) begin
    if (s11_zero_q) begin
      s12_c_q <= 18'd65536;
      s12_sr_q <= 18'd0;
      s12_si_q <= 18'd0;
      s12_r_q <= 18'd0;
    end else begin
      s12_c_q <= over_c ? {shifted_c[36], {17{!shifted_c[36]}}} : shifted_c[17:0];
      s12_sr_q <= over_sr ? {shifted_sr[36], {17{!shifted_sr[36]}}} : shifted_sr[17:0];
      s12_si_q <= over_si ? {shifted_si[36], {17{!shifted_si[36]}}} : shifted_si[17:0];
      s12_r_q <= over_r ? 18'h1ffff : shifted_r[17:0];
    end
    s12_y_q <= s11_y_q;
    s12_k_q <= s11_k_q;
    s12_row_q <= s11_row_q;
    s12_col_q <= s11_col_q;
  end

  assign diag_wr_valid = s12_valid_q && !s12_norm_q;
  assign diag_wr_col = s12_col_q;
  assign diag_wr_r = s12_r_q;
  assign diag_wr_y = s12_y_q;
  assign diag_wr_e = s12_k_q - 5'd6;
  assign nrm_out_valid = s12_valid_q && s12_norm_q;
  assign nrm_out_lane = s12_col_q;
  assign nrm_out_y = s12_y_q;
  assign nrm_out_k = s12_k_q;
  assign coef_sat = s12_sat_q;

  // Cycle 13: broadcast register
  logic        bc_valid_q;
  logic [2:0]  bc_row_q;
  logic [17:0] bc_c_q;
  logic [17:0] bc_sr_q;
  logic [17:0] bc_si_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= s12_valid_q && !s12_norm_q;
    end
  end

  always_ff @(posedge clk) begin
    bc_row_q <= s12_row_q;
    bc_c_q <= s12_c_q;
    bc_sr_q <= s12_sr_q;
    bc_si_q <= s12_si_q;
  end

  // Cycle 14: coefficient registers of each row
  logic [17:0] slot_c_q [8];
  logic [17:0] slot_sr_q [8];
  logic [17:0] slot_si_q [8];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      if (bc_valid_q && bc_row_q == 3'(row)) begin
        slot_c_q[row] <= bc_c_q;
        slot_sr_q[row] <= bc_sr_q;
        slot_si_q[row] <= bc_si_q;
      end
    end
  end

  assign slot_c = slot_c_q;
  assign slot_s_re = slot_sr_q;
  assign slot_s_im = slot_si_q;

  // The coefficients of a rotation must reach the lane registers within the recursion bound
  /* verilator lint_off TICKCOUNT */
  always_ff @(posedge clk) begin
    if (!reset && reset_port_n && bc_valid_q) begin
      recursion_bound: assert (RECURSION_CYCLES <= RECURSION_BOUND
                               && $past(rot_valid, RECURSION_CYCLES - 1)
                               && $past(rot_row, RECURSION_CYCLES - 1) == bc_row_q);
    end
  end
  /* verilator lint_on TICKCOUNT */

  // A norm enters cycle 4 only when no rotation is in cycle 3
  always_ff @(posedge clk) begin
    if (!reset && reset_port_n && nrm_valid) begin
      norm_slot_free: assert (!s3_valid_q);
    end
  end

  // The Newton step never goes negative for a valid p
  always_ff @(posedge clk) begin
    if (!reset && reset_port_n && s8_valid_q && !s8_zero_q) begin
      newton_positive: assert (!newton[37]);
    end
  end

endmodule
