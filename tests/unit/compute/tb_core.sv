// Compute core bench: soundings from the vector folders against a behavioural stack, every precoder
// beat checked bit for bit against the model, with back-pressure and aborts on request

module tb_core;

  parameter int LANES = 4;

  logic         clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         compute_start = 1'b0;
  logic         compute_abort = 1'b0;
  logic [3:0]   cfg_streams = '0;
  logic [6:0]   cfg_groups = '0;
  logic [3:0]   stream_exp [8];
  logic [17:0]  sigma = '0;
  logic         compute_busy;
  logic         compute_done;
  logic         compute_sat;
  logic         stack_rd_en;
  logic [2:0]   stack_rd_bank;
  logic [7:0]   stack_rd_addr;
  logic [127:0] stack_rd_data;
  logic [191:0] pc_tdata;
  logic         pc_tvalid;
  logic         pc_tlast;
  logic [9:0]   pc_tuser;
  logic         pc_tready = 1'b1;

  compute_core #(.LANES(LANES)) dut (.*);

  always #1 clk = ~clk;

  // Stack: request register, memory access, registered read bus
  logic [127:0] bank_words [8][256];
  logic         stack_req_q = 1'b0;
  logic [10:0]  stack_index_q;
  logic [127:0] stack_word_q;
  logic [127:0] stack_bus_q;

  always @(posedge clk) begin
    stack_req_q <= stack_rd_en;
    stack_index_q <= {stack_rd_bank, stack_rd_addr};
    stack_word_q <= stack_req_q ? bank_words[stack_index_q[10:8]][stack_index_q[7:0]] : 128'hx;
    stack_bus_q <= stack_word_q;
  end

  assign stack_rd_data = stack_bus_q;

  // Expected beats of the case being played
  localparam int MAX_BEATS = 1100;
  logic [191:0] exp_data [MAX_BEATS];
  logic         exp_last [MAX_BEATS];
  logic [9:0]   exp_user [MAX_BEATS];
  int           exp_count;
  int           received;
  int           errors = 0;
  int           cycle = 0;
  int           dones;
  int           sats;
  int           first_last_cycle;
  int           final_last_cycle;
  int           ready_percent = 100;
  logic         hold_valid = 1'b0;
  logic [191:0] hold_data;
  logic [9:0]   hold_user;
  logic         hold_last;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (compute_done) begin
      dones <= dones + 1;
    end
    if (compute_sat) begin
      sats <= sats + 1;
    end
    // a beat that waits holds still
    if (hold_valid) begin
      if (!pc_tvalid || pc_tdata !== hold_data || pc_tuser !== hold_user || pc_tlast !== hold_last) begin
        errors <= errors + 1;
        $display("beat changed while it waited at cycle %0d", cycle);
      end
    end
    hold_valid <= pc_tvalid && !pc_tready;
    hold_data <= pc_tdata;
    hold_user <= pc_tuser;
    hold_last <= pc_tlast;
    if (pc_tvalid && pc_tready) begin
      if (received >= exp_count) begin
        errors <= errors + 1;
        $display("extra beat %h at cycle %0d", pc_tuser, cycle);
      end else if (pc_tdata !== exp_data[received] || pc_tuser !== exp_user[received]
                   || pc_tlast !== exp_last[received]) begin
        errors <= errors + 1;
        if (errors < 20) begin
          $display("beat %0d (group %0d stream %0d) differs at cycle %0d", received, exp_user[received] >> 3,
                   exp_user[received] & 7, cycle);
          $display("  got      %h %h %b", pc_tuser, pc_tdata, pc_tlast);
          $display("  expected %h %h %b", exp_user[received], exp_data[received], exp_last[received]);
        end
      end
      if (pc_tlast) begin
        if (pc_tuser[9:3] == 7'd0) begin
          first_last_cycle <= cycle;
        end
        final_last_cycle <= cycle;
      end
      received <= received + 1;
    end
  end

  // Schedule trace: group starts and ends of the QR and of each solve round, and lane use
  int trace = 0;
  int busy_lanes = 0;
  int idle_lanes = 0;

  always @(posedge clk) begin
    if (trace != 0 && compute_busy) begin
      if (dut.u_seq.c_valid_q) begin
        busy_lanes <= busy_lanes + 1;
      end else begin
        idle_lanes <= idle_lanes + 1;
      end
      if (dut.u_seq.qr_start) begin
        $display("%0d qr start %0d", cycle, dut.u_seq.qr_next_q);
      end
      if (dut.u_seq.qr_end) begin
        $display("%0d qr end", cycle);
      end
      for (int r = 0; r < (8 + LANES - 1) / LANES; r++) begin
        if (dut.u_seq.st_start[r]) begin
          $display("%0d round %0d start group %0d", cycle, r, dut.u_seq.st_next_q[r]);
        end
      end
      if (dut.u_seq.solve_pick && dut.u_seq.st_kind[dut.u_seq.solve_pick_round] == 4'd8) begin
        $display("%0d round %0d norm", cycle, dut.u_seq.solve_pick_round);
      end
      if (dut.u_seq.solve_pick && dut.u_seq.st_kind[dut.u_seq.solve_pick_round] == 4'd5
          && dut.u_seq.st_j_q[dut.u_seq.solve_pick_round] == 3'd0) begin
        $display("%0d round %0d releases R", cycle, dut.u_seq.solve_pick_round);
      end
    end
  end

  // No control output is unknown once the reset has been applied
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !core_reset
        && $isunknown({compute_busy, compute_done, compute_sat, pc_tvalid, pc_tlast, pc_tuser, stack_rd_en,
                       stack_rd_bank, stack_rd_addr})) begin
      errors <= errors + 1;
      $display("unknown control output at cycle %0d", cycle);
    end
  end

  // back-pressure
  always @(negedge clk) begin
    pc_tready <= ($urandom % 100) < ready_percent;
  end

  task automatic play_case(input string folder, input int abort_at, input int reset_at);
    int file;
    int streams;
    int groups_minus1;
    int sigma_value;
    int codes [8];
    int expect_sat;
    int beats;
    int bank;
    int address;
    logic [127:0] word;
    int user;
    int last;
    logic [191:0] data;
    int start_cycle;
    int timeout;
    int group_cycles_x100;
    int abort_after;

    abort_after = abort_at;
    file = $fopen({folder, "/cfg.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/cfg.txt", folder);
    end
    if ($fscanf(file, "%d %d %h %h %h %h %h %h %h %h %h %d %d", streams, groups_minus1, sigma_value, codes[0],
                codes[1], codes[2], codes[3], codes[4], codes[5], codes[6], codes[7], expect_sat, beats) != 13) begin
      $fatal(1, "bad cfg.txt in %s", folder);
    end
    $fclose(file);
    file = $fopen({folder, "/stack.txt"}, "r");
    while ($fscanf(file, "%d %h %h", bank, address, word) == 3) begin
      bank_words[bank][address] = word;
    end
    $fclose(file);
    file = $fopen({folder, "/beats.txt"}, "r");
    exp_count = 0;
    while ($fscanf(file, "%h %d %h", user, last, data) == 3) begin
      exp_user[exp_count] = 10'(user);
      exp_last[exp_count] = 1'(last);
      exp_data[exp_count] = data;
      exp_count++;
    end
    $fclose(file);
    if (exp_count != beats) begin
      $fatal(1, "%s: %0d beats read, %0d listed", folder, exp_count, beats);
    end

    if (abort_after >= exp_count) begin
      abort_after = -1;
    end
    @(negedge clk);
    received = 0;
    dones = 0;
    sats = 0;
    cfg_streams = 4'(streams);
    cfg_groups = 7'(groups_minus1);
    sigma = 18'(sigma_value);
    for (int k = 0; k < 8; k++) begin
      stream_exp[k] = 4'(codes[k]);
    end
    compute_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    compute_start = 1'b0;

    // a core reset in mid-sounding, after which the sounding runs again from its start
    if (reset_at > 0) begin
      repeat (reset_at) @(negedge clk);
      core_reset = 1'b1;
      repeat (8) begin
        @(negedge clk);
        if (pc_tvalid || stack_rd_en || compute_busy) begin
          errors++;
          $display("%s: pc_tvalid, a stack read or busy during the core reset", folder);
        end
      end
      core_reset = 1'b0;
      @(negedge clk);
      received = 0;
      dones = 0;
      sats = 0;
      compute_start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      compute_start = 1'b0;
    end

    timeout = 4000 * (groups_minus1 + 2);
    while (compute_busy && cycle - start_cycle < timeout) begin
      if (abort_after >= 0 && received == abort_after && !compute_abort) begin
        compute_abort = 1'b1;
        @(negedge clk);
        compute_abort = 1'b0;
      end else begin
        @(negedge clk);
      end
    end
    repeat (4) @(negedge clk);

    if (compute_busy) begin
      errors++;
      $display("%s: still busy after %0d cycles, %0d of %0d beats", folder, timeout, received, exp_count);
    end else if (abort_after < 0) begin
      if (received != exp_count || dones != 1) begin
        errors++;
        $display("%s: %0d of %0d beats, %0d done pulses", folder, received, exp_count, dones);
      end
      if ((sats != 0) != (expect_sat != 0)) begin
        errors++;
        $display("%s: saturation %0d, expected %0d", folder, sats != 0, expect_sat);
      end
    end else begin
      // an abort ends the sounding at a group boundary, without done
      if (received % streams != 0 || dones != 0 || received < abort_after) begin
        errors++;
        $display("%s: abort after %0d beats left %0d beats, %0d done pulses", folder, abort_after, received, dones);
      end
    end
    group_cycles_x100 = groups_minus1 > 0 ? 100 * (final_last_cycle - first_last_cycle) / groups_minus1 : 0;
    $display("%s: K=%0d groups=%0d beats=%0d/%0d cycles=%0d group_cycles=%0d.%02d errors=%0d", folder, streams,
             groups_minus1 + 1, received, exp_count, cycle - start_cycle, group_cycles_x100 / 100,
             group_cycles_x100 % 100, errors);
  endtask

  initial begin
    string directory;
    string name;
    int cases;
    int abort_after;
    int seed;
    int reset_at;

    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 1;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("trace=%d", trace)) begin
      trace = 0;
    end
    if (!$value$plusargs("reset=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("abort=%d", abort_after)) begin
      abort_after = -1;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int k = 0; k < 8; k++) begin
      stream_exp[k] = '0;
    end
    repeat (10) @(negedge clk);
    core_reset = 1'b0;
    repeat (3) @(negedge clk);
    for (int c = 0; c < cases; c++) begin
      name = $sformatf("%s/case%0d", directory, c);
      play_case(name, abort_after < 0 ? -1 : (abort_after + c) % 9, reset_at == 0 ? 0 : reset_at + 37 * c);
    end
    if (trace != 0) begin
      $display("lanes busy %0d idle %0d cycles", busy_lanes, idle_lanes);
    end
    $display("core LANES=%0d: %0d cases, %0d errors", LANES, cases, errors);
    if (errors != 0) begin
      $fatal(1, "core bench FAILED");
    end
    $display("core bench PASSED");
    $finish;
  end

endmodule
