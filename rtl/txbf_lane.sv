// Complex multiply-accumulate lane
//
// Each cycle the lane takes one complex product A*B (or conj(A)*B) of 18-bit operands, adds or
// subtracts it into a 40-bit accumulator that the first product of an operation loads with an
// optional preload, and rounds the finished sum by rnd(v, s) with ties away from zero before
// saturating it to 18 bits. The unrounded sum is also given out, one cycle earlier. The multipliers split B into a signed high and an unsigned low nine-bit
// half, so each real product takes two stages: partial products, then their sum. No register here
// is reset, because the sequencer tracks which results are valid.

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

  // preload of the accumulator with the first product
  input  logic        op_pre_en,
  input  logic [37:0] op_pre_re,
  input  logic [37:0] op_pre_im,
  input  logic [4:0]  op_pre_shift,

  // result five cycles after the last product's operands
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
  logic        pipe_op_pre_en_q;
  logic [37:0] pipe_op_pre_re_q;
  logic [37:0] pipe_op_pre_im_q;
  logic [4:0]  pipe_op_pre_shift_q;

  always_ff @(posedge clk) begin
    pipe_a_re_q <= op_a_re;
    pipe_a_im_q <= op_a_im;
    pipe_b_re_q <= op_b_re;
    pipe_b_im_q <= op_b_im;
    pipe_op_conj_q <= op_conj;
    pipe_op_sub_q <= op_sub;
    pipe_op_first_q <= op_first;
    pipe_op_shift_q <= op_shift;
    pipe_op_pre_en_q <= op_pre_en;
    pipe_op_pre_re_q <= op_pre_re;
    pipe_op_pre_im_q <= op_pre_im;
    pipe_op_pre_shift_q <= op_pre_shift;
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

  // Preload, shifted left by the code, or an 18-bit value rounded right by one or two bits
  // (codes -1 and -2)
  logic signed [37:0] pre_part [2];
  logic signed [18:0] pre_low [2];
  logic signed [18:0] pre_biased [2];
  logic signed [18:0] pre_half [2];
  logic signed [18:0] pre_quarter [2];
  logic signed [39:0] pre_shifted [2];

  assign pre_part[0] = $signed(pipe_op_pre_re_q);
  assign pre_part[1] = $signed(pipe_op_pre_im_q);

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      pre_low[part] = 19'($signed(pre_part[part][17:0]));
      pre_biased[part] = pre_low[part] - $signed({18'd0, pre_low[part][18]});
      pre_half[part] = (pre_biased[part] + 19'sd1) >>> 1;
      pre_quarter[part] = (pre_biased[part] + 19'sd2) >>> 2;
      pre_shifted[part] = '0;
      if (pipe_op_pre_en_q) begin
        if (!pipe_op_pre_shift_q[4]) begin
          pre_shifted[part] = 40'(pre_part[part]) <<< pipe_op_pre_shift_q[3:0];
        end else if (pipe_op_pre_shift_q[0]) begin
          pre_shifted[part] = 40'(pre_half[part]);
        end else begin
          pre_shifted[part] = 40'(pre_quarter[part]);
        end
      end
    end
  end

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
  logic signed [39:0] pipe_m1_pre_re_q;
  logic signed [39:0] pipe_m1_pre_im_q;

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
    pipe_m1_pre_re_q <= pre_shifted[0];
    pipe_m1_pre_im_q <= pre_shifted[1];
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

  // Product stage
  logic signed [36:0] pipe_m2_re_q;
  logic signed [36:0] pipe_m2_im_q;
  logic        pipe_m2_sub_q;
  logic        pipe_m2_first_q;
  logic [4:0]  pipe_m2_shift_q;
  logic signed [39:0] pipe_m2_pre_re_q;
  logic signed [39:0] pipe_m2_pre_im_q;

  always_ff @(posedge clk) begin
    pipe_m2_re_q <= sum_re;
    pipe_m2_im_q <= sum_im;
    pipe_m2_sub_q <= pipe_m1_sub_q;
    pipe_m2_first_q <= pipe_m1_first_q;
    pipe_m2_shift_q <= pipe_m1_shift_q;
    pipe_m2_pre_re_q <= pipe_m1_pre_re_q;
    pipe_m2_pre_im_q <= pipe_m1_pre_im_q;
  end

  // Accumulation; a subtracted product is added inverted with a carry in
  logic [39:0] pipe_acc_re_q;
  logic [39:0] pipe_acc_im_q;
  logic [4:0]  pipe_acc_shift_q;
  logic [39:0] base_re;
  logic [39:0] base_im;
  logic [39:0] addend_re;
  logic [39:0] addend_im;

  assign base_re = pipe_m2_first_q ? pipe_m2_pre_re_q : pipe_acc_re_q;
  assign base_im = pipe_m2_first_q ? pipe_m2_pre_im_q : pipe_acc_im_q;
  assign addend_re = 40'(pipe_m2_re_q) ^ {40{pipe_m2_sub_q}};
  assign addend_im = 40'(pipe_m2_im_q) ^ {40{pipe_m2_sub_q}};

  always_ff @(posedge clk) begin
    pipe_acc_re_q <= base_re + addend_re + 40'(pipe_m2_sub_q);
    pipe_acc_im_q <= base_im + addend_im + 40'(pipe_m2_sub_q);
    pipe_acc_shift_q <= pipe_m2_shift_q;
  end

  // Rounding bias: 2^(s-1) less one for a negative sum, none for s = 0
  logic [40:0] bias_re;
  logic [40:0] bias_im;

  always_comb begin
    bias_re = '0;
    bias_im = '0;
    if (pipe_acc_shift_q != 5'd0) begin
      bias_re = (41'd1 << (pipe_acc_shift_q - 5'd1)) - 41'(pipe_acc_re_q[39]);
      bias_im = (41'd1 << (pipe_acc_shift_q - 5'd1)) - 41'(pipe_acc_im_q[39]);
    end
  end

  logic [40:0] pipe_rnd_re_q;
  logic [40:0] pipe_rnd_im_q;
  logic [4:0]  pipe_rnd_shift_q;

  always_ff @(posedge clk) begin
    pipe_rnd_re_q <= 41'($signed(pipe_acc_re_q)) + bias_re;
    pipe_rnd_im_q <= 41'($signed(pipe_acc_im_q)) + bias_im;
    pipe_rnd_shift_q <= pipe_acc_shift_q;
  end

  // Shift and saturation to 18 bits
  logic signed [40:0] shifted_re;
  logic signed [40:0] shifted_im;
  logic        over_re;
  logic        over_im;
  logic [17:0] clamp_re;
  logic [17:0] clamp_im;

  assign shifted_re = $signed(pipe_rnd_re_q) >>> pipe_rnd_shift_q;
  assign shifted_im = $signed(pipe_rnd_im_q) >>> pipe_rnd_shift_q;
  assign over_re = shifted_re[40:17] != {24{shifted_re[40]}};
  assign over_im = shifted_im[40:17] != {24{shifted_im[40]}};
  assign clamp_re = over_re ? {shifted_re[40], {17{!shifted_re[40]}}} : shifted_re[17:0];
  assign clamp_im = over_im ? {shifted_im[40], {17{!shifted_im[40]}}} : shifted_im[17:0];

  logic [17:0] pipe_res_re_q;
  logic [17:0] pipe_res_im_q;
  logic        pipe_res_sat_q;

  always_ff @(posedge clk) begin
    pipe_res_re_q <= clamp_re;
    pipe_res_im_q <= clamp_im;
    pipe_res_sat_q <= over_re || over_im;
  end

  assign res_re = pipe_res_re_q;
  assign res_im = pipe_res_im_q;
  assign res_sat = pipe_res_sat_q;
  assign res_raw_re = pipe_rnd_re_q;
  assign res_raw_im = pipe_rnd_im_q;

endmodule
