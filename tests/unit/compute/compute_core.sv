// The compute units wired as in the top: sequencer, operand registers, lanes, coefficient unit,
// triangular array and output stage, with the front's signals as ports

module compute_core #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         compute_start,
  input  logic         compute_abort,
  input  logic [3:0]   cfg_streams,
  input  logic [6:0]   cfg_groups,
  input  logic [3:0]   stream_exp [8],
  input  logic [17:0]  sigma,
  output logic         compute_busy,
  output logic         compute_done,
  output logic         compute_sat,
  output logic         stack_rd_en,
  output logic [2:0]   stack_rd_bank,
  output logic [7:0]   stack_rd_addr,
  input  logic [127:0] stack_rd_data,
  output logic [191:0] pc_tdata,
  output logic         pc_tvalid,
  output logic         pc_tlast,
  output logic [9:0]   pc_tuser,
  input  logic         pc_tready
);

  // sequencer outputs
  logic        ctl_reset;
  logic [3:0]  k_streams;
  logic [6:0]  last_group;
  logic        ld_valid;
  logic        ld_dest;
  logic [2:0]  ld_bank;
  logic        ld_half;
  logic        qr_init;
  logic        qr_buf;
  logic        qr_finish;
  logic        rot_valid;
  logic [2:0]  rot_row;
  logic [2:0]  rot_col;
  logic        nrm_valid;
  logic [2:0]  nrm_lane;
  logic [3:0]  rd_kind;
  logic [1:0]  rd_p;
  logic        rd_first;
  logic [2:0]  rd_row;
  logic [1:0]  rd_n;
  logic [2:0]  rd_j;
  logic [2:0]  rd_i;
  logic [2:0]  rd_ant;
  logic [1:0]  rd_round;
  logic        rd_sbuf;
  logic        rd_pre;
  logic        wb_valid;
  logic [3:0]  wb_kind;
  logic        wb_rop;
  logic [2:0]  wb_row;
  logic [1:0]  wb_n;
  logic [2:0]  wb_j;
  logic [2:0]  wb_ant;
  logic [1:0]  wb_round;
  logic        rwb_valid;
  logic [3:0]  rwb_kind;
  logic [2:0]  rwb_ant;
  logic [1:0]  rwb_round;
  logic        abort_req;

  // triangular array
  logic        sigma_sat;
  logic [17:0] rot_diag;
  logic [17:0] tri_lane_re [LANES];
  logic [17:0] tri_lane_im [LANES];
  logic [17:0] sv_r_re;
  logic [17:0] sv_r_im;
  logic [16:0] sv_y;
  logic [4:0]  sv_e;
  logic [4:0]  sv_ef;
  logic [4:0]  sv_emax;

  // coefficient unit
  logic        diag_wr_valid;
  logic [2:0]  diag_wr_col;
  logic [17:0] diag_wr_r;
  logic [16:0] diag_wr_y;
  logic [4:0]  diag_wr_e;
  logic [17:0] slot_c [8];
  logic [17:0] slot_s_re [8];
  logic [17:0] slot_s_im [8];
  logic        nrm_out_valid;
  logic [2:0]  nrm_out_lane;
  logic [16:0] nrm_out_y;
  logic [4:0]  nrm_out_k;
  logic        coef_sat;

  // operand registers and lanes
  logic [17:0] op_a_re [LANES];
  logic [17:0] op_a_im [LANES];
  logic [17:0] op_b_re [LANES];
  logic [17:0] op_b_im [LANES];
  logic        op_conj [LANES];
  logic        op_sub [LANES];
  logic        op_first [LANES];
  logic [4:0]  op_shift [LANES];
  logic        op_pre_en [LANES];
  logic [37:0] op_pre_re [LANES];
  logic [37:0] op_pre_im [LANES];
  logic [4:0]  op_pre_shift [LANES];
  logic [17:0] res_re [LANES];
  logic [17:0] res_im [LANES];
  logic        res_sat [LANES];
  logic [40:0] res_raw_re [LANES];
  logic [40:0] res_raw_im [LANES];
  logic        lane_sat;
  logic [17:0] rot_x_re;
  logic [17:0] rot_x_im;
  logic [37:0] nrm_p;

  // output stage
  logic [2:0]  out_rd_lane;
  logic [2:0]  out_rd_ant;
  logic [17:0] out_w_re;
  logic [17:0] out_w_im;
  logic        out_round_done;
  logic        out_done;
  logic        out_abort_idle;
  logic        out_sat;

  txbf_seq #(.LANES(LANES)) u_seq (
    .clk, .core_reset, .compute_start, .compute_abort, .cfg_streams, .cfg_groups, .compute_busy,
    .compute_done, .compute_sat, .ctl_reset, .k_streams, .last_group, .stack_rd_en, .stack_rd_bank,
    .stack_rd_addr, .ld_valid, .ld_dest, .ld_bank, .ld_half, .qr_init, .qr_buf, .qr_finish,
    .rot_valid, .rot_row, .rot_col, .nrm_valid, .nrm_lane, .rd_kind, .rd_p, .rd_first, .rd_row, .rd_n,
    .rd_j, .rd_i, .rd_ant, .rd_round, .rd_sbuf, .rd_pre, .wb_valid, .wb_kind, .wb_rop, .wb_row, .wb_n,
    .wb_j, .wb_ant, .wb_round, .rwb_valid, .rwb_kind, .rwb_ant, .rwb_round, .lane_sat, .coef_sat, .out_sat, .sigma_sat,
    .abort_req, .out_round_done, .out_done, .out_abort_idle
  );

  txbf_tri #(.LANES(LANES)) u_tri (
    .clk, .reset(ctl_reset), .compute_start, .k_streams(cfg_streams), .sigma, .stream_exp, .sigma_sat,
    .qr_init, .qr_buf, .qr_finish, .rot_col, .rot_diag, .diag_wr_valid, .diag_wr_col, .diag_wr_r,
    .diag_wr_y, .diag_wr_e, .rd_kind, .rd_j, .rd_n, .rd_i, .rd_sbuf, .tri_lane_re, .tri_lane_im,
    .sv_r_re, .sv_r_im, .sv_y, .sv_e, .sv_ef, .sv_emax, .wb_valid, .wb_kind, .wb_rop, .wb_j, .wb_n, .res_re,
    .res_im
  );

  txbf_coef u_coef (
    .clk, .reset(ctl_reset), .reset_port_n(!core_reset), .rot_valid, .rot_row, .rot_col, .rot_diag, .rot_x_re, .rot_x_im,
    .nrm_valid, .nrm_lane, .nrm_p, .diag_wr_valid, .diag_wr_col, .diag_wr_r, .diag_wr_y,
    .diag_wr_e, .slot_c, .slot_s_re, .slot_s_im, .nrm_out_valid, .nrm_out_lane, .nrm_out_y, .nrm_out_k,
    .coef_sat
  );

  txbf_opnd #(.LANES(LANES)) u_opnd (
    .clk, .reset(ctl_reset), .k_streams, .ld_valid, .ld_dest, .ld_bank, .ld_half,
    .stack_rd_data, .rd_kind, .rd_p, .rd_first, .rd_row, .rd_n, .rd_j, .rd_i, .rd_ant, .rd_round,
    .rd_pre, .tri_lane_re, .tri_lane_im, .sv_r_re, .sv_r_im, .sv_y, .sv_e, .sv_ef, .sv_emax, .slot_c,
    .slot_s_re, .slot_s_im, .op_a_re, .op_a_im, .op_b_re, .op_b_im, .op_conj, .op_sub, .op_first,
    .op_shift, .op_pre_en, .op_pre_re, .op_pre_im, .op_pre_shift, .res_re, .res_im, .res_sat, .res_raw_re, .res_raw_im,
    .wb_valid, .wb_kind, .wb_rop, .wb_row, .wb_n, .wb_j, .wb_ant, .wb_round, .rwb_valid, .rwb_kind, .rwb_ant, .rwb_round,
    .lane_sat, .rot_row, .rot_col, .rot_x_re, .rot_x_im, .nrm_lane, .nrm_p, .out_rd_lane, .out_rd_ant,
    .out_w_re, .out_w_im
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    txbf_lane u_lane (
      .clk,
      .op_a_re(op_a_re[l]),
      .op_a_im(op_a_im[l]),
      .op_b_re(op_b_re[l]),
      .op_b_im(op_b_im[l]),
      .op_conj(op_conj[l]),
      .op_sub(op_sub[l]),
      .op_first(op_first[l]),
      .op_shift(op_shift[l]),
      .op_pre_en(op_pre_en[l]),
      .op_pre_re(op_pre_re[l]),
      .op_pre_im(op_pre_im[l]),
      .op_pre_shift(op_pre_shift[l]),
      .res_re(res_re[l]),
      .res_im(res_im[l]),
      .res_sat(res_sat[l]),
      .res_raw_re(res_raw_re[l]),
      .res_raw_im(res_raw_im[l])
    );
  end

  txbf_out #(.LANES(LANES)) u_out (
    .clk, .reset(ctl_reset), .k_streams, .last_group, .abort_req, .nrm_out_valid, .nrm_out_lane,
    .nrm_out_y, .nrm_out_k, .out_rd_lane, .out_rd_ant, .out_w_re, .out_w_im, .out_round_done, .out_done,
    .out_abort_idle, .out_sat, .pc_tdata, .pc_tvalid, .pc_tlast, .pc_tuser, .pc_tready
  );

endmodule
