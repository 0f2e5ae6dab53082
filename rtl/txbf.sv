// Beamforming-feedback reconstructor and regularized zero-forcing precoder. The front end takes the
// compressed reports of a sounding on fb_, rebuilds and scales each station's channel into the stack,
// and the compute units turn each group of the stack into precoder columns on pc_. Registers and
// the interrupt are on cfg_clk, everything else on core_clk.

module txbf #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // feedback reports
  input  logic [63:0]  fb_tdata,
  input  logic         fb_tvalid,
  input  logic         fb_tlast,
  output logic         fb_tready,

  // precoder columns
  output logic [191:0] pc_tdata,
  output logic         pc_tvalid,
  output logic         pc_tlast,
  output logic [9:0]   pc_tuser,
  input  logic         pc_tready,

  // AXI4-Lite slave
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  // every write is a whole word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   csr_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic         csr_irq,

  // scan, stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // Configuration and commands
  logic        core_reset;
  logic        arm_command;
  logic        clear_command;
  logic        abort_command;
  logic [3:0]  stations;
  logic [15:0] nc_minus1;
  logic [6:0]  groups_minus1;
  logic [3:0]  streams;
  logic [17:0] sigma;
  logic [7:0]  sounding;
  logic        status_busy;
  logic        status_armed;
  logic        status_done;
  logic [3:0]  status_error;
  logic        status_saturation;

  txbf_csr #(.LANES(LANES)) u_csr (
    .cfg_clk          (cfg_clk),
    .core_clk         (core_clk),
    .cfg_rst_n        (cfg_rst_n),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .csr_awaddr       (csr_awaddr),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_wdata        (csr_wdata),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_bresp        (csr_bresp),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_araddr       (csr_araddr),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_irq          (csr_irq),
    .core_reset       (core_reset),
    .arm_command      (arm_command),
    .clear_command    (clear_command),
    .abort_command    (abort_command),
    .stations         (stations),
    .nc_minus1        (nc_minus1),
    .groups_minus1    (groups_minus1),
    .streams          (streams),
    .sigma            (sigma),
    .sounding         (sounding),
    .status_busy      (status_busy),
    .status_armed     (status_armed),
    .status_done      (status_done),
    .status_error     (status_error),
    .status_saturation(status_saturation)
  );

  // Ingest and sounding control
  logic         compute_start;
  logic         compute_abort;
  logic [3:0]   stream_exp [8];
  logic         compute_busy;
  logic         compute_done;
  logic         compute_sat;
  logic         angle_valid;
  logic         angle_psi;
  logic [8:0]   angle_value;
  logic         angle_last;
  logic [2:0]   angle_base;
  logic [1:0]   angle_ncm1;
  logic [6:0]   angle_group;
  logic         angle_ready;
  logic         scale_valid;
  logic [79:0]  scale_m;
  logic         scale_ready;
  logic         recon_stop;
  logic         recon_busy;
  logic         recon_report_done;
  logic         recon_sat;

  txbf_ingest u_ingest (
    .clk              (core_clk),
    .reset            (core_reset),
    .reset_port_n     (core_rst_n),
    .scan_en          (scan_en),
    .fb_tdata         (fb_tdata),
    .fb_tvalid        (fb_tvalid),
    .fb_tlast         (fb_tlast),
    .fb_tready        (fb_tready),
    .arm_command      (arm_command),
    .clear_command    (clear_command),
    .abort_command    (abort_command),
    .stations         (stations),
    .nc_minus1        (nc_minus1),
    .groups_minus1    (groups_minus1),
    .sounding         (sounding),
    .busy             (status_busy),
    .armed            (status_armed),
    .done             (status_done),
    .error            (status_error),
    .saturation       (status_saturation),
    .compute_start    (compute_start),
    .compute_abort    (compute_abort),
    .stream_exp       (stream_exp),
    .compute_busy     (compute_busy),
    .compute_done     (compute_done),
    .compute_sat      (compute_sat),
    .angle_valid      (angle_valid),
    .angle_psi        (angle_psi),
    .angle_value      (angle_value),
    .angle_last       (angle_last),
    .angle_base       (angle_base),
    .angle_ncm1       (angle_ncm1),
    .angle_group      (angle_group),
    .angle_ready      (angle_ready),
    .scale_valid      (scale_valid),
    .scale_m          (scale_m),
    .scale_ready      (scale_ready),
    .recon_stop       (recon_stop),
    .recon_busy       (recon_busy),
    .recon_report_done(recon_report_done),
    .recon_sat        (recon_sat)
  );

  // Reconstructor and stack
  logic         write_en;
  logic [2:0]   write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         recon_rd_en;
  logic [2:0]   recon_rd_bank;
  logic [7:0]   recon_rd_addr;
  logic         stack_rd_en;
  logic [2:0]   stack_rd_bank;
  logic [7:0]   stack_rd_addr;
  logic [127:0] stack_rd_data;

  txbf_recon u_recon (
    .clk          (core_clk),
    .reset        (core_reset),
    .reset_port_n (core_rst_n),
    .scan_en      (scan_en),
    .groups_minus1(groups_minus1),
    .angle_valid  (angle_valid),
    .angle_psi    (angle_psi),
    .angle_value  (angle_value),
    .angle_last   (angle_last),
    .angle_base   (angle_base),
    .angle_ncm1   (angle_ncm1),
    .angle_group  (angle_group),
    .angle_ready  (angle_ready),
    .scale_valid  (scale_valid),
    .scale_m      (scale_m),
    .scale_ready  (scale_ready),
    .stop         (recon_stop),
    .report_done  (recon_report_done),
    .busy         (recon_busy),
    .saturation   (recon_sat),
    .write_en     (write_en),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_en      (recon_rd_en),
    .read_bank    (recon_rd_bank),
    .read_addr    (recon_rd_addr),
    .read_data    (stack_rd_data)
  );

  txbf_stack u_stack (
    .clk          (core_clk),
    .reset        (core_reset),
    .reset_port_n (core_rst_n),
    .scan_en      (scan_en),
    .write_en     (write_en),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .recon_rd_en  (recon_rd_en),
    .recon_rd_bank(recon_rd_bank),
    .recon_rd_addr(recon_rd_addr),
    .stack_rd_en  (stack_rd_en),
    .stack_rd_bank(stack_rd_bank),
    .stack_rd_addr(stack_rd_addr),
    .stack_rd_data(stack_rd_data)
  );

  // Compute: sequencer, triangular array, coefficient unit, operand registers, lanes, output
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
  logic [2:0]  out_rd_lane;
  logic [2:0]  out_rd_ant;
  logic [17:0] out_w_re;
  logic [17:0] out_w_im;
  logic        out_round_done;
  logic        out_done;
  logic        out_abort_idle;
  logic        out_sat;

  txbf_seq #(.LANES(LANES)) u_seq (
    .clk           (core_clk),
    .core_reset    (core_reset),
    .compute_start (compute_start),
    .compute_abort (compute_abort),
    .cfg_streams   (streams),
    .cfg_groups    (groups_minus1),
    .compute_busy  (compute_busy),
    .compute_done  (compute_done),
    .compute_sat   (compute_sat),
    .ctl_reset     (ctl_reset),
    .k_streams     (k_streams),
    .last_group    (last_group),
    .stack_rd_en   (stack_rd_en),
    .stack_rd_bank (stack_rd_bank),
    .stack_rd_addr (stack_rd_addr),
    .ld_valid      (ld_valid),
    .ld_dest       (ld_dest),
    .ld_bank       (ld_bank),
    .ld_half       (ld_half),
    .qr_init       (qr_init),
    .qr_buf        (qr_buf),
    .qr_finish     (qr_finish),
    .rot_valid     (rot_valid),
    .rot_row       (rot_row),
    .rot_col       (rot_col),
    .nrm_valid     (nrm_valid),
    .nrm_lane      (nrm_lane),
    .rd_kind       (rd_kind),
    .rd_p          (rd_p),
    .rd_first      (rd_first),
    .rd_row        (rd_row),
    .rd_n          (rd_n),
    .rd_j          (rd_j),
    .rd_i          (rd_i),
    .rd_ant        (rd_ant),
    .rd_round      (rd_round),
    .rd_sbuf       (rd_sbuf),
    .rd_pre        (rd_pre),
    .wb_valid      (wb_valid),
    .wb_kind       (wb_kind),
    .wb_rop        (wb_rop),
    .wb_row        (wb_row),
    .wb_n          (wb_n),
    .wb_j          (wb_j),
    .wb_ant        (wb_ant),
    .wb_round      (wb_round),
    .rwb_valid     (rwb_valid),
    .rwb_kind      (rwb_kind),
    .rwb_ant       (rwb_ant),
    .rwb_round     (rwb_round),
    .lane_sat      (lane_sat),
    .coef_sat      (coef_sat),
    .out_sat       (out_sat),
    .sigma_sat     (sigma_sat),
    .abort_req     (abort_req),
    .out_round_done(out_round_done),
    .out_done      (out_done),
    .out_abort_idle(out_abort_idle)
  );

  txbf_tri #(.LANES(LANES)) u_tri (
    .clk          (core_clk),
    .reset        (ctl_reset),
    .compute_start(compute_start),
    .k_streams    (streams),
    .sigma        (sigma),
    .stream_exp   (stream_exp),
    .sigma_sat    (sigma_sat),
    .qr_init      (qr_init),
    .qr_buf       (qr_buf),
    .qr_finish    (qr_finish),
    .rot_col      (rot_col),
    .rot_diag     (rot_diag),
    .diag_wr_valid(diag_wr_valid),
    .diag_wr_col  (diag_wr_col),
    .diag_wr_r    (diag_wr_r),
    .diag_wr_y    (diag_wr_y),
    .diag_wr_e    (diag_wr_e),
    .rd_kind      (rd_kind),
    .rd_j         (rd_j),
    .rd_n         (rd_n),
    .rd_i         (rd_i),
    .rd_sbuf      (rd_sbuf),
    .tri_lane_re  (tri_lane_re),
    .tri_lane_im  (tri_lane_im),
    .sv_r_re      (sv_r_re),
    .sv_r_im      (sv_r_im),
    .sv_y         (sv_y),
    .sv_e         (sv_e),
    .sv_ef        (sv_ef),
    .sv_emax      (sv_emax),
    .wb_valid     (wb_valid),
    .wb_kind      (wb_kind),
    .wb_rop       (wb_rop),
    .wb_j         (wb_j),
    .wb_n         (wb_n),
    .res_re       (res_re),
    .res_im       (res_im)
  );

  txbf_coef u_coef (
    .clk          (core_clk),
    .reset        (ctl_reset),
    .reset_port_n (core_rst_n),
    .rot_valid    (rot_valid),
    .rot_row      (rot_row),
    .rot_col      (rot_col),
    .rot_diag     (rot_diag),
    .rot_x_re     (rot_x_re),
    .rot_x_im     (rot_x_im),
    .nrm_valid    (nrm_valid),
    .nrm_lane     (nrm_lane),
    .nrm_p        (nrm_p),
    .diag_wr_valid(diag_wr_valid),
    .diag_wr_col  (diag_wr_col),
    .diag_wr_r    (diag_wr_r),
    .diag_wr_y    (diag_wr_y),
    .diag_wr_e    (diag_wr_e),
    .slot_c       (slot_c),
    .slot_s_re    (slot_s_re),
    .slot_s_im    (slot_s_im),
    .nrm_out_valid(nrm_out_valid),
    .nrm_out_lane (nrm_out_lane),
    .nrm_out_y    (nrm_out_y),
    .nrm_out_k    (nrm_out_k),
    .coef_sat     (coef_sat)
  );

  txbf_opnd #(.LANES(LANES)) u_opnd (
    .clk          (core_clk),
    .reset        (ctl_reset),
    .k_streams    (k_streams),
    .ld_valid     (ld_valid),
    .ld_dest      (ld_dest),
    .ld_bank      (ld_bank),
    .ld_half      (ld_half),
    .stack_rd_data(stack_rd_data),
    .rd_kind      (rd_kind),
    .rd_p         (rd_p),
    .rd_first     (rd_first),
    .rd_row       (rd_row),
    .rd_n         (rd_n),
    .rd_j         (rd_j),
    .rd_i         (rd_i),
    .rd_ant       (rd_ant),
    .rd_round     (rd_round),
    .rd_pre       (rd_pre),
    .tri_lane_re  (tri_lane_re),
    .tri_lane_im  (tri_lane_im),
    .sv_r_re      (sv_r_re),
    .sv_r_im      (sv_r_im),
    .sv_y         (sv_y),
    .sv_e         (sv_e),
    .sv_ef        (sv_ef),
    .sv_emax      (sv_emax),
    .slot_c       (slot_c),
    .slot_s_re    (slot_s_re),
    .slot_s_im    (slot_s_im),
    .op_a_re      (op_a_re),
    .op_a_im      (op_a_im),
    .op_b_re      (op_b_re),
    .op_b_im      (op_b_im),
    .op_conj      (op_conj),
    .op_sub       (op_sub),
    .op_first     (op_first),
    .op_shift     (op_shift),
    .op_pre_en    (op_pre_en),
    .op_pre_re    (op_pre_re),
    .op_pre_im    (op_pre_im),
    .op_pre_shift (op_pre_shift),
    .res_re       (res_re),
    .res_im       (res_im),
    .res_sat      (res_sat),
    .res_raw_re   (res_raw_re),
    .res_raw_im   (res_raw_im),
    .wb_valid     (wb_valid),
    .wb_kind      (wb_kind),
    .wb_rop       (wb_rop),
    .wb_row       (wb_row),
    .wb_n         (wb_n),
    .wb_j         (wb_j),
    .wb_ant       (wb_ant),
    .wb_round     (wb_round),
    .rwb_valid    (rwb_valid),
    .rwb_kind     (rwb_kind),
    .rwb_ant      (rwb_ant),
    .rwb_round    (rwb_round),
    .lane_sat     (lane_sat),
    .rot_row      (rot_row),
    .rot_col      (rot_col),
    .rot_x_re     (rot_x_re),
    .rot_x_im     (rot_x_im),
    .nrm_lane     (nrm_lane),
    .nrm_p        (nrm_p),
    .out_rd_lane  (out_rd_lane),
    .out_rd_ant   (out_rd_ant),
    .out_w_re     (out_w_re),
    .out_w_im     (out_w_im)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    txbf_lane u_lane (
      .clk         (core_clk),
      .op_a_re     (op_a_re[l]),
      .op_a_im     (op_a_im[l]),
      .op_b_re     (op_b_re[l]),
      .op_b_im     (op_b_im[l]),
      .op_conj     (op_conj[l]),
      .op_sub      (op_sub[l]),
      .op_first    (op_first[l]),
      .op_shift    (op_shift[l]),
      .op_pre_en   (op_pre_en[l]),
      .op_pre_re   (op_pre_re[l]),
      .op_pre_im   (op_pre_im[l]),
      .op_pre_shift(op_pre_shift[l]),
      .res_re      (res_re[l]),
      .res_im      (res_im[l]),
      .res_sat     (res_sat[l]),
      .res_raw_re  (res_raw_re[l]),
      .res_raw_im  (res_raw_im[l])
    );
  end

  txbf_out #(.LANES(LANES)) u_out (
    .clk           (core_clk),
    .reset         (ctl_reset),
    .k_streams     (k_streams),
    .last_group    (last_group),
    .abort_req     (abort_req),
    .nrm_out_valid (nrm_out_valid),
    .nrm_out_lane  (nrm_out_lane),
    .nrm_out_y     (nrm_out_y),
    .nrm_out_k     (nrm_out_k),
    .out_rd_lane   (out_rd_lane),
    .out_rd_ant    (out_rd_ant),
    .out_w_re      (out_w_re),
    .out_w_im      (out_w_im),
    .out_round_done(out_round_done),
    .out_done      (out_done),
    .out_abort_idle(out_abort_idle),
    .out_sat       (out_sat),
    .pc_tdata      (pc_tdata),
    .pc_tvalid     (pc_tvalid),
    .pc_tlast      (pc_tlast),
    .pc_tuser      (pc_tuser),
    .pc_tready     (pc_tready)
  );
endmodule
