// Coefficient unit bench: rotations and column norms interleaved at full rate, checked bit for bit

module tb_coef;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        reset_port_n;
  logic        rot_valid = 1'b0;
  logic [2:0]  rot_row;
  logic [2:0]  rot_col;
  logic [17:0] rot_diag;
  logic [17:0] rot_x_re;
  logic [17:0] rot_x_im;
  logic        nrm_valid = 1'b0;
  logic [2:0]  nrm_lane;
  logic [37:0] nrm_p;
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

  assign reset_port_n = !reset;

  txbf_coef dut (.*);

  always #1 clk = ~clk;

  localparam int MAX_VECTORS = 8192;

  // rotation vectors: inputs and c, s, r, y, e, saturation
  logic [17:0] rot_in_r [MAX_VECTORS];
  logic [17:0] rot_in_xr [MAX_VECTORS];
  logic [17:0] rot_in_xi [MAX_VECTORS];
  logic [17:0] rot_c [MAX_VECTORS];
  logic [17:0] rot_sr [MAX_VECTORS];
  logic [17:0] rot_si [MAX_VECTORS];
  logic [17:0] rot_r [MAX_VECTORS];
  logic [16:0] rot_y [MAX_VECTORS];
  logic [4:0]  rot_e [MAX_VECTORS];
  logic        rot_sat [MAX_VECTORS];
  int rot_count = 0;

  // norm vectors: p and y, k, saturation
  logic [37:0] nrm_in_p [MAX_VECTORS];
  logic [16:0] nrm_y [MAX_VECTORS];
  logic [4:0]  nrm_k [MAX_VECTORS];
  logic        nrm_sat [MAX_VECTORS];
  int nrm_count = 0;

  // results arrive in issue order; the bench checks them in that order
  int rot_sent = 0;
  int nrm_sent = 0;
  int rot_diag_seen = 0;
  int rot_slot_seen = 0;
  int nrm_seen = 0;
  int sat_expected = 0;
  int sat_seen = 0;
  int errors = 0;
  logic [2:0] last_slot_row;
  logic       slot_pending = 1'b0;
  int         slot_index;
  int         broadcasts = 0;

  // Recursion: cycles from the read of R_jj and x_j to the coefficient registers, counting the read
  // cycle as cycle 0
  int cycle = 0;
  int read_cycle [MAX_VECTORS];
  int longest = 0;
  int shortest = 1000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rot_valid && !reset) begin
      read_cycle[rot_sent_q] <= cycle;
    end
  end

  int rot_sent_q = 0;

  always @(posedge clk) begin
    if (rot_valid && !reset) begin
      rot_sent_q <= rot_sent_q + 1;
    end
  end

  always @(posedge clk) begin
    if (diag_wr_valid) begin
      if (diag_wr_r !== rot_r[rot_diag_seen] || diag_wr_y !== rot_y[rot_diag_seen]
          || diag_wr_e !== rot_e[rot_diag_seen] || diag_wr_col !== 3'(rot_diag_seen)) begin
        errors++;
        $display("rotation %0d: r %h y %h e %h, expected %h %h %h", rot_diag_seen, diag_wr_r,
                 diag_wr_y, diag_wr_e, rot_r[rot_diag_seen], rot_y[rot_diag_seen],
                 rot_e[rot_diag_seen]);
      end
      rot_diag_seen++;
    end
    if (nrm_out_valid) begin
      if (nrm_out_y !== nrm_y[nrm_seen] || nrm_out_k !== nrm_k[nrm_seen]
          || nrm_out_lane !== 3'(nrm_seen)) begin
        errors++;
        $display("norm %0d: y %h k %0d, expected %h %0d", nrm_seen, nrm_out_y, nrm_out_k,
                 nrm_y[nrm_seen], nrm_k[nrm_seen]);
      end
      nrm_seen++;
    end
    if (coef_sat) begin
      sat_seen++;
    end
    // the slot written two cycles after the diagonal holds c and s
    if (slot_pending) begin
      if (slot_c[last_slot_row] !== rot_c[slot_index] || slot_s_re[last_slot_row] !== rot_sr[slot_index]
          || slot_s_im[last_slot_row] !== rot_si[slot_index]) begin
        errors++;
        $display("rotation %0d: c %h s %h %h, expected %h %h %h", slot_index, slot_c[last_slot_row],
                 slot_s_re[last_slot_row], slot_s_im[last_slot_row], rot_c[slot_index],
                 rot_sr[slot_index], rot_si[slot_index]);
      end
      if (cycle - read_cycle[slot_index] > longest) begin
        longest = cycle - read_cycle[slot_index];
      end
      if (cycle - read_cycle[slot_index] < shortest) begin
        shortest = cycle - read_cycle[slot_index];
      end
      rot_slot_seen++;
    end
    slot_pending <= dut.bc_valid_q;
    last_slot_row <= dut.bc_row_q;
    if (dut.bc_valid_q) begin
      slot_index <= broadcasts;
      broadcasts++;
    end
  end

  initial begin
    int file;
    int r;
    int xr;
    int xi;
    int c;
    int sr;
    int si;
    int rr;
    int y;
    int e;
    int sat;
    longint p;
    int k;
    int rot_history [4];
    string directory;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    file = $fopen({directory, "/coef_rot.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open coef_rot.txt");
    end
    while (rot_count < MAX_VECTORS
           && $fscanf(file, "%h %h %h %h %h %h %h %h %h %d", r, xr, xi, c, sr, si, rr, y, e, sat) == 10) begin
      rot_in_r[rot_count] = 18'(r);
      rot_in_xr[rot_count] = 18'(xr);
      rot_in_xi[rot_count] = 18'(xi);
      rot_c[rot_count] = 18'(c);
      rot_sr[rot_count] = 18'(sr);
      rot_si[rot_count] = 18'(si);
      rot_r[rot_count] = 18'(rr);
      rot_y[rot_count] = 17'(y);
      rot_e[rot_count] = 5'(e);
      rot_sat[rot_count] = 1'(sat);
      sat_expected += sat;
      rot_count++;
    end
    $fclose(file);
    file = $fopen({directory, "/coef_norm.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open coef_norm.txt");
    end
    while (nrm_count < MAX_VECTORS && $fscanf(file, "%h %h %h %d", p, y, k, sat) == 4) begin
      nrm_in_p[nrm_count] = 38'(p);
      nrm_y[nrm_count] = 17'(y);
      nrm_k[nrm_count] = 5'(k);
      nrm_sat[nrm_count] = 1'(sat);
      sat_expected += sat;
      nrm_count++;
    end
    $fclose(file);

    for (int i = 0; i < 4; i++) begin
      rot_history[i] = 0;
    end
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    @(negedge clk);
    // a norm may enter only when no rotation was issued three cycles before
    while (rot_sent < rot_count || nrm_sent < nrm_count) begin
      logic send_rot;
      logic send_nrm;
      send_rot = rot_sent < rot_count && ($urandom % 4 != 0);
      send_nrm = !send_rot && nrm_sent < nrm_count && rot_history[2] == 0 && ($urandom % 3 != 0);
      rot_valid <= send_rot;
      nrm_valid <= send_nrm;
      if (send_rot) begin
        rot_row <= 3'(rot_sent >> 3);
        rot_col <= 3'(rot_sent);
        rot_diag <= rot_in_r[rot_sent];
        rot_x_re <= rot_in_xr[rot_sent];
        rot_x_im <= rot_in_xi[rot_sent];
        rot_sent++;
      end else begin
        rot_diag <= 18'($urandom);
      end
      if (send_nrm) begin
        nrm_lane <= 3'(nrm_sent);
        nrm_p <= nrm_in_p[nrm_sent];
        nrm_sent++;
      end
      rot_history[3] = rot_history[2];
      rot_history[2] = rot_history[1];
      rot_history[1] = rot_history[0];
      rot_history[0] = int'(send_rot);
      @(negedge clk);
    end
    rot_valid <= 1'b0;
    nrm_valid <= 1'b0;
    repeat (20) @(posedge clk);
    $display("coef recursion: coefficient registers valid %0d to %0d cycles after the diagonal read", shortest, longest);
    $display("coef: %0d rotations (%0d diagonals, %0d coefficient sets), %0d norms, %0d/%0d saturations, %0d errors",
             rot_count, rot_diag_seen, rot_slot_seen, nrm_count, sat_seen, sat_expected, errors);
    if (errors != 0 || rot_diag_seen != rot_count || rot_slot_seen != rot_count || nrm_seen != nrm_count
        || sat_seen != sat_expected || rot_count == 0 || nrm_count == 0) begin
      $fatal(1, "coef bench FAILED");
    end
    $display("coef bench PASSED");
    $finish;
  end

endmodule
