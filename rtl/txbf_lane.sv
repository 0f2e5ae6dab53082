// Complex multiply-accumulate lane
//
// Each cycle the lane adds or subtracts one complex product A*B (or conj(A)*B) of 18-bit operands
// into a 40-bit accumulator, which the first product of an operation loads with the preload instead;
// each real product takes two stages, with B split into a signed high and an unsigned low half. The
// sum is then shifted right by s - 1 and finished to rnd(v, s) with a short increment and saturated to
// 18 bits in one stage. No register here is reset, because the sequencer tracks which results count.

module txbf_lane (
  input  logic        clk,

  // operands of the next product
  input  logic [17:0] op_a_re,
  input  logic [17:0] op_a_im,
  input  logic [17:0] op_b_re,
  input  logic [17:0] op_b_im,
  input  logic        op_conj,
  input  logic        op_sub,
  input  logic        op_first,
  input  logic [4:0]  op_shift,

  // preload, given two cycles after the operands of the operation's first product
  input  logic        op_pre_en,
  input  logic [37:0] op_pre_re,
  input  logic [37:0] op_pre_im,
  input  logic [4:0]  op_pre_shift,

  // result four cycles after the last product's operands are registered, whole sum one earlier
  output logic [17:0] res_re,
  output logic [17:0] res_im,
  output logic        res_sat,
  output logic [40:0] res_raw_re,
  output logic [40:0] res_raw_im
);

  // Operand stage
  logic [17:0] pipe_a_re_q;
  logic [17:0] pipe_a_im_q;
  logic [17:0] pipe_b_re_q;
  logic [17:0] pipe_b_im_q;
  logic        pipe_op_conj_q;
  logic        pipe_op_sub_q;
  logic        pipe_op_first_q;
  logic [4:0]  pipe_op_shift_q;

  always_ff @(posedge clk) begin
    pipe_a_re_q <= op_a_re;
    pipe_a_im_q <= op_a_im;
    pipe_b_re_q <= op_b_re;
    pipe_b_im_q <= op_b_im;
    pipe_op_conj_q <= op_conj;
    pipe_op_sub_q <= op_sub;
    pipe_op_first_q <= op_first;
    pipe_op_shift_q <= op_shift;
  end

  // Partial products, A times each half of B
  logic signed [8:0]  b_re_hi;
  logic signed [9:0]  b_re_lo;
  logic signed [8:0]  b_im_hi;
  logic signed [9:0]  b_im_lo;
  logic signed [26:0] rr_hi;
  logic signed [26:0] rr_lo;
  logic signed [26:0] ii_hi;
  logic signed [26:0] ii_lo;
  logic signed [26:0] ri_hi;
  logic signed [26:0] ri_lo;
  logic signed [26:0] ir_hi;
  logic signed [26:0] ir_lo;

  assign b_re_hi = $signed(pipe_b_re_q[17:9]);
  assign b_re_lo = $signed({1'b0, pipe_b_re_q[8:0]});
  assign b_im_hi = $signed(pipe_b_im_q[17:9]);
  assign b_im_lo = $signed({1'b0, pipe_b_im_q[8:0]});
  assign rr_hi = $signed(pipe_a_re_q) * b_re_hi;
  assign rr_lo = $signed(pipe_a_re_q) * b_re_lo;
  assign ii_hi = $signed(pipe_a_im_q) * b_im_hi;
  assign ii_lo = $signed(pipe_a_im_q) * b_im_lo;
  assign ri_hi = $signed(pipe_a_re_q) * b_im_hi;
  assign ri_lo = $signed(pipe_a_re_q) * b_im_lo;
  assign ir_hi = $signed(pipe_a_im_q) * b_re_hi;
  assign ir_lo = $signed(pipe_a_im_q) * b_re_lo;

  // Partial product stage
  logic signed [26:0] pipe_m1_rr_hi_q;
  logic signed [26:0] pipe_m1_rr_lo_q;
  logic signed [26:0] pipe_m1_ii_hi_q;
  logic signed [26:0] pipe_m1_ii_lo_q;
  logic signed [26:0] pipe_m1_ri_hi_q;
  logic signed [26:0] pipe_m1_ri_lo_q;
  logic signed [26:0] pipe_m1_ir_hi_q;
  logic signed [26:0] pipe_m1_ir_lo_q;
  logic        pipe_m1_conj_q;
  logic        pipe_m1_sub_q;
  logic        pipe_m1_first_q;
  logic [4:0]  pipe_m1_shift_q;

  always_ff @(posedge clk) begin
    pipe_m1_rr_hi_q <= rr_hi;
    pipe_m1_rr_lo_q <= rr_lo;
    pipe_m1_ii_hi_q <= ii_hi;
    pipe_m1_ii_lo_q <= ii_lo;
    pipe_m1_ri_hi_q <= ri_hi;
    pipe_m1_ri_lo_q <= ri_lo;
    pipe_m1_ir_hi_q <= ir_hi;
    pipe_m1_ir_lo_q <= ir_lo;
    pipe_m1_conj_q <= pipe_op_conj_q;
    pipe_m1_sub_q <= pipe_op_sub_q;
    pipe_m1_first_q <= pipe_op_first_q;
    pipe_m1_shift_q <= pipe_op_shift_q;
  end

  // Real products and their complex sums
  logic signed [35:0] prod_rr;
  logic signed [35:0] prod_ii;
  logic signed [35:0] prod_ri;
  logic signed [35:0] prod_ir;
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;

  assign prod_rr = (36'(pipe_m1_rr_hi_q) <<< 9) + 36'(pipe_m1_rr_lo_q);
  assign prod_ii = (36'(pipe_m1_ii_hi_q) <<< 9) + 36'(pipe_m1_ii_lo_q);
  assign prod_ri = (36'(pipe_m1_ri_hi_q) <<< 9) + 36'(pipe_m1_ri_lo_q);
  assign prod_ir = (36'(pipe_m1_ir_hi_q) <<< 9) + 36'(pipe_m1_ir_lo_q);

  // conj(A) B = (ar br + ai bi) + j (ar bi - ai br)
  assign sum_re = pipe_m1_conj_q ? 37'(prod_rr) + 37'(prod_ii) : 37'(prod_rr) - 37'(prod_ii);
  assign sum_im = pipe_m1_conj_q ? 37'(prod_ri) - 37'(prod_ir) : 37'(prod_ri) + 37'(prod_ir);

  // Preload, shifted left by the code, or an 18-bit value rounded right by one or two bits
  // (codes -1 and -2)
  logic signed [37:0] pre_part [2];
  logic signed [18:0] pre_low [2];
  logic signed [18:0] pre_biased [2];
  logic signed [18:0] pre_half [2];
  logic signed [18:0] pre_quarter [2];
  logic signed [39:0] pre_shifted [2];

  assign pre_part[0] = $signed(op_pre_re);
  assign pre_part[1] = $signed(op_pre_im);

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      pre_low[part] = 19'($signed(pre_part[part][17:0]));
      pre_biased[part] = pre_low[part] - $signed({18'd0, pre_low[part][18]});
      pre_half[part] = (pre_biased[part] + 19'sd1) >>> 1;
      pre_quarter[part] = (pre_biased[part] + 19'sd2) >>> 2;
      pre_shifted[part] = '0;
      if (op_pre_en) begin
        if (!op_pre_shift[4]) begin
          pre_shifted[part] = 40'(pre_part[part]) <<< op_pre_shift[3:0];
        end else if (op_pre_shift[0]) begin
          pre_shifted[part] = 40'(pre_half[part]);
        end else begin
          pre_shifted[part] = 40'(pre_quarter[part]);
        end
      end
    end
  end

  // Product and preload stage
  logic signed [36:0] pipe_m2_re_q;
  logic signed [36:0] pipe_m2_im_q;
  logic        pipe_m2_sub_q;
  logic        pipe_m2_first_q;
  logic [4:0]  pipe_m2_shift_q;
  logic signed [39:0] pipe_pre_re_q;
  logic signed [39:0] pipe_pre_im_q;

  always_ff @(posedge clk) begin
    pipe_m2_re_q <= sum_re;
    pipe_m2_im_q <= sum_im;
    pipe_m2_sub_q <= pipe_m1_sub_q;
    pipe_m2_first_q <= pipe_m1_first_q;
    pipe_m2_shift_q <= pipe_m1_shift_q;
    pipe_pre_re_q <= pre_shifted[0];
    pipe_pre_im_q <= pre_shifted[1];
  end

  // Accumulation; a subtracted product is added inverted with a carry in
  logic [39:0] pipe_acc_re_q;
  logic [39:0] pipe_acc_im_q;
  logic [4:0]  pipe_acc_shift_q;
  logic [39:0] base_re;
  logic [39:0] base_im;
  logic [39:0] addend_re;
  logic [39:0] addend_im;

  assign base_re = pipe_m2_first_q ? pipe_pre_re_q : pipe_acc_re_q;
  assign base_im = pipe_m2_first_q ? pipe_pre_im_q : pipe_acc_im_q;
  assign addend_re = 40'(pipe_m2_re_q) ^ {40{pipe_m2_sub_q}};
  assign addend_im = 40'(pipe_m2_im_q) ^ {40{pipe_m2_sub_q}};

  always_ff @(posedge clk) begin
    pipe_acc_re_q <= base_re + addend_re + 40'(pipe_m2_sub_q);
    pipe_acc_im_q <= base_im + addend_im + 40'(pipe_m2_sub_q);
    pipe_acc_shift_q <= pipe_m2_shift_q;
  end

  // Rounding: with q = v >> (s-1), rnd(v, s) = (q + 1) >> 1, except that a negative v whose bits
  // below s-1 are all zero takes (q + 0) >> 1. A shift of zero passes v through.
  logic [39:0] acc_part [2];
  logic [17:0] rounded [2];
  logic [1:0]  over;

  assign acc_part[0] = pipe_acc_re_q;
  assign acc_part[1] = pipe_acc_im_q;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [39:0] value;
      logic signed [39:0] quotient;
      logic [39:0] below;
      logic signed [20:0] low;
      logic signed [20:0] stepped;
      logic        increment;
      value = $signed(acc_part[part]);
      if (pipe_acc_shift_q == 5'd0) begin
        quotient = value;
        below = '0;
        increment = 1'b0;
      end else begin
        quotient = value >>> (pipe_acc_shift_q - 5'd1);
        below = acc_part[part] & ~({40{1'b1}} << (pipe_acc_shift_q - 5'd1));
        increment = !value[39] || below != 40'd0;
      end
      low = 21'($signed(quotient[19:0]));
      if (pipe_acc_shift_q == 5'd0) begin
        stepped = low;
        over[part] = quotient[39:17] != {23{quotient[39]}};
      end else begin
        stepped = (low + $signed({20'd0, increment})) >>> 1;
        over[part] = quotient[39:19] != {21{quotient[39]}} || stepped[20:17] != {4{stepped[20]}};
      end
      if (over[part]) begin
        rounded[part] = {value[39], {17{!value[39]}}};
      end else begin
        rounded[part] = stepped[17:0];
      end
    end
  end

  logic [17:0] pipe_res_re_q;
  logic [17:0] pipe_res_im_q;
  logic        pipe_res_sat_q;

  always_ff @(posedge clk) begin
    pipe_res_re_q <= rounded[0];
    pipe_res_im_q <= rounded[1];
    pipe_res_sat_q <= over != 2'b00;
  end

  assign res_re = pipe_res_re_q;
  assign res_im = pipe_res_im_q;
  assign res_sat = pipe_res_sat_q;
  assign res_raw_re = 41'($signed(pipe_acc_re_q));
  assign res_raw_im = 41'($signed(pipe_acc_im_q));

endmodule
