// Tests of txbf_tb, one per run

  string tiny_case = "sizes_k8_g1";
  string size_cases [6] = '{"sizes_k1", "sizes_k2", "sizes_k3", "sizes_k5", "sizes_k8_rev", "sizes_k8_g1"};
  string numeric_cases [4] = '{"snr_extremes", "lambda0_rank_deficient", "ill_conditioned", "strong_load"};
  string error_cases [3] = '{"length_error", "length_error_late", "repeated_station"};
  string short_cases [3] = '{"sizes_k5", "sizes_k8_g1", "ill_conditioned"};
  bit weather_on = 1'b0;

  function automatic string pick_short();
    return short_cases[$urandom_range(2)];
  endfunction

  // waits for a random point of the sounding: in the reports, between reports and compute, or in the output
  task automatic wait_random_point(input int latest_beat);
    int mode;
    int target;
    mode = pc_count > 0 ? $urandom_range(2) : $urandom_range(1);
    if (mode == 0) begin
      target = $urandom_range(fb_count - 1);
      wait_core("feedback", sounding_limit, fb_sent, target);
    end else if (mode == 1) begin
      wait_core("feedback", sounding_limit, fb_sent, fb_count);
      core_wait($urandom_range(400));
    end else begin
      target = $urandom_range(latest_beat < pc_count - 1 ? latest_beat : pc_count - 1);
      wait_core("precoder", sounding_limit, pc_got, target);
    end
    core_wait($urandom_range(7));
  endtask

  task automatic random_pressure();
    fb_gap_pct = $urandom_range(60);
    pc_stall_pct = $urandom_range(80);
  endtask

  task automatic no_pressure();
    fb_gap_pct = 0;
    pc_stall_pct = 0;
  endtask

  task automatic test_workload();
    logic [31:0] status;
    int reads;
    load_case("workload");
    if (case_cfg[0][26:20] != 7'd127) fail("the workload case does not have 128 groups");
    csr_wr(A_IRQ_EN, 32'h1);
    start_sounding(pick_number());
    watch_fb_quiet = 1'b1;
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status[ST_ARMED] !== 1'b1 && reads < 8);
    if (status[ST_BUSY] !== 1'b1 || status[ST_ARMED] !== 1'b1) fail($sformatf("STATUS %h while reports arrive", status));
    end_sounding(1'b1);
    watch_fb_quiet = 1'b0;
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE group_cycles %0.2f", real'(group_final_last - group_first_last) / 127.0);
    $display("FIGURE sounding_cycles %0d", pc_last_cycle - fb_last_cycle);
    $display("FIGURE sounding_total_cycles %0d", pc_last_cycle - fb_first_cycle);
  endtask

  task automatic test_sizes();
    csr_wr(A_IRQ_EN, 32'h3);
    foreach (size_cases[i]) play(size_cases[i], 1'b1);
  endtask

  task automatic test_numerics();
    csr_wr(A_IRQ_EN, 32'h3);
    foreach (numeric_cases[i]) play(numeric_cases[i], 1'b1);
  endtask

  // back-pressure that changes its weather every few hundred cycles, full stalls included
  task automatic test_stress();
    int gaps [4] = '{0, 10, 40, 85};
    int stalls [5] = '{0, 30, 60, 90, 100};
    csr_wr(A_IRQ_EN, 32'h3);
    weather_on = 1'b1;
    fork
      while (weather_on) begin
        fb_gap_pct = gaps[$urandom_range(3)];
        pc_stall_pct = stalls[$urandom_range(4)];
        core_wait($urandom_range(32, 600));
      end
    join_none
    play("sizes_k5", 1'b0);
    play("sizes_k8_g1", 1'b0);
    play("sizes_k3", 1'b0);
    weather_on = 1'b0;
    core_wait(700);
    no_pressure();
  endtask

  // an invalid SIZES at the arm
  task automatic arm_invalid(input logic [31:0] sizes);
    logic [31:0] status;
    logic [31:0] irq_status;
    csr_wr(A_SIZES, sizes);
    csr_wr(A_CTRL, {16'h0, pick_number(), 8'h01});
    wait_idle(status);
    if (status[7:4] !== 4'd5 || status[ST_DONE] || status[ST_ARMED]) fail($sformatf("arm with SIZES %h: STATUS %h, expected error 5", sizes, status));
    csr_rd(A_IRQ_ST, irq_status);
    if (irq_status[1:0] !== 2'b10) fail($sformatf("arm with SIZES %h: IRQ_STATUS %b", sizes, irq_status[1:0]));
    csr_wr(A_IRQ_ST, 32'h3);
    core_wait(40);
    if (pc_tvalid !== 1'b0) fail("precoder output after an invalid arm");
    dut_stopped = 1'b1;
  endtask

  task automatic test_errors();
    csr_wr(A_IRQ_EN, 32'h3);
    play("malformed_then_good_a", 1'b0);
    play("malformed_then_good_b", 1'b1);
    foreach (error_cases[i]) begin
      play(error_cases[i], 1'b0);
      play(tiny_case, 1'b1);
    end

    // a header with station 7 while SIZES has two stations
    load_case(tiny_case);
    fb_mem[0][2:0] = 3'd7;
    case_name = {tiny_case, " with station 7"};
    case_cfg[5] = 32'h10;
    case_cfg[6] = 32'h0;
    pc_count = 0;
    start_sounding(pick_number());
    end_sounding(1'b0);
    play(tiny_case, 1'b1);

    // fb_tlast on a header beat
    load_case(tiny_case);
    fb_mem[0][64] = 1'b1;
    case_name = {tiny_case, " with fb_tlast on its header"};
    case_cfg[5] = 32'h40;
    case_cfg[6] = 32'h0;
    pc_count = 0;
    start_sounding(pick_number());
    end_sounding(1'b0);
    play(tiny_case, 1'b1);

    arm_invalid(32'h0000_0009);
    play(tiny_case, 1'b1);
    arm_invalid(32'h0000_0FF3);
    play(tiny_case, 1'b1);
    arm_invalid(32'h0000_0000);
    play(tiny_case, 1'b1);
  endtask

  // Beats of one group, from the first pc_tlast of the case
  function automatic int group_beats();
    for (int i = 0; i < pc_count; i++) begin
      if (pc_mem[i][202]) return i + 1;
    end
    return pc_count;
  endfunction

  // Half the rounds hold the stream that the abort must stop, so that the abort surely acts: the
  // feedback source while reports are still missing, or pc_tready while at least two groups remain.
  task automatic test_abort();
    logic [31:0] status;
    logic [31:0] irq_status;
    bit certain;
    int target;
    int kept_gap;
    int kept_stall;
    csr_wr(A_IRQ_EN, 32'h3);
    for (int round = 0; round < 10; round++) begin
      load_case(pick_short());
      random_pressure();
      start_sounding(pick_number());
      certain = round % 2 == 1;
      kept_gap = fb_gap_pct;
      kept_stall = pc_stall_pct;
      if (!certain) begin
        wait_random_point(pc_count);
      end else if (round % 4 == 1 || pc_count < 3 * group_beats()) begin
        target = $urandom_range(fb_count - 3);
        wait_core("feedback", sounding_limit, fb_sent, target);
        fb_gap_pct = 100;
      end else begin
        target = $urandom_range(pc_count - 2 * group_beats());
        wait_core("precoder", sounding_limit, pc_got, target);
        pc_stall_pct = 100;
      end
      csr_wr(A_CTRL, {16'h0, case_number, 8'h02});
      core_wait(40);
      fb_gap_pct = kept_gap;
      pc_stall_pct = kept_stall;
      wait_core("discarded feedback", sounding_limit, fb_sent, fb_count);
      wait_idle(status);
      core_wait(60);
      pc_open = 1'b0;
      if (status[7:4] !== 4'd0) fail($sformatf("abort of %s: STATUS.error %0d", case_name, status[7:4]));
      if (certain && (status[ST_DONE] || pc_got == pc_count)) fail($sformatf("abort of %s had no effect: done %b after %0d of %0d beats", case_name, status[ST_DONE], pc_got, pc_count));
      if (status[ST_DONE]) begin
        if (pc_got != pc_count) fail($sformatf("abort of %s: done after %0d of %0d beats", case_name, pc_got, pc_count));
      end else begin
        if (pc_got > 0 && !pc_mem[pc_got-1][202]) fail($sformatf("abort of %s: output stopped after beat %0d, inside a group", case_name, pc_got));
        core_wait(4);
        if (fb_tready !== 1'b1) fail($sformatf("abort of %s: fb_tready low, reports should be discarded until the next arm", case_name));
        dut_stopped = 1'b1;
      end
      csr_rd(A_IRQ_ST, irq_status);
      if (irq_status[1:0] !== {1'b0, status[ST_DONE]}) fail($sformatf("abort of %s: IRQ_STATUS %b", case_name, irq_status[1:0]));
      csr_wr(A_IRQ_ST, 32'h3);
      $display("abort of %s after %0d feedback and %0d precoder beats: status %h", case_name, fb_sent, pc_got, status);
    end
    no_pressure();

    // An abort while two whole groups wait in the skid buffer behind a low pc_tready. No group is
    // begun, so nothing more is computed, but the four waiting beats must still leave.
    load_case("sizes_k2");
    pc_hold_from = group_beats();
    start_sounding(pick_number());
    wait_core("precoder", sounding_limit, pc_got, pc_hold_from);
    core_wait(3000);
    csr_wr(A_CTRL, {16'h0, case_number, 8'h02});
    core_wait(40);
    pc_hold_from = 1 << 30;
    wait_idle(status);
    core_wait(60);
    pc_open = 1'b0;
    if (pc_got != 3 * group_beats() || status[ST_DONE] || status[7:4] !== 4'd0) begin
      fail($sformatf("abort with a full skid buffer: %0d precoder beats of %0d, STATUS %h", pc_got, 3 * group_beats(), status));
    end
    csr_rd(A_IRQ_ST, irq_status);
    if (irq_status[1:0] !== 2'b00) fail($sformatf("abort with a full skid buffer: IRQ_STATUS %b", irq_status[1:0]));
    dut_stopped = 1'b1;
    $display("abort with a full skid buffer: %0d precoder beats, status %h", pc_got, status);
    play(tiny_case, 1'b1);
    play("sizes_k3", 1'b1);
  endtask

  // the core reset ends the sounding; a write in it waits, and the next report waits for its arm
  task automatic test_reset_core();
    logic [31:0] status;
    logic [31:0] kept_sizes;
    bit kept_sat;
    logic [31:0] diag;
    write_info_t info;
    string next_case;
    bit finished;
    csr_wr(A_IRQ_EN, 32'h3);
    for (int round = 0; round < 6; round++) begin
      load_case(pick_short());
      random_pressure();
      start_sounding(pick_number());
      kept_sizes = case_cfg[0];
      kept_sat = case_cfg[5][8];
      next_case = pick_short();
      wait_random_point(pc_count);
      diag = {14'h0, 18'($urandom)};
      finished = pc_got == pc_count;
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        begin
          if (round % 2 == 0) begin
            core_wait(3);
            csr_write_full(A_DIAG, diag, 1'b1, info);
          end else begin
            @(posedge core_rst_n);
            csr_write_full(A_DIAG, diag, 1'b0, info);
          end
        end
        begin
          core_wait(3);
          pc_count = pc_got;
          load_case(next_case);
          renumber(pick_number());
          present_case();
        end
      join
      if (!info.ok || info.b_core < core_release_cycle) fail("write during core reset was not held off until the reset ended");
      core_wait(60);
      if (fb_sent != 0) fail("report taken after core reset without an arm");
      read_status(status);
      if (status[ST_BUSY] !== 1'b0 || status[ST_ARMED] !== 1'b0) fail($sformatf("STATUS %h after core reset", status));
      if (!finished && status[ST_DONE] !== 1'b0) fail($sformatf("STATUS %h: done after a sounding that core reset ended", status));
      if (status[ST_SAT] !== 1'b0 && !kept_sat) fail($sformatf("STATUS %h: saturation after a core reset in a sounding that saturates nowhere", status));
      expect_reg(A_DIAG, 32'h3FFFF, diag, "DIAG_LOAD written during core reset");
      expect_reg(A_SIZES, 32'h7FFFFFF, kept_sizes, "SIZES kept over core reset");
      expect_reg(A_IRQ_EN, 32'h3, 32'h3, "IRQ_ENABLE kept over core reset");
      if (!finished) expect_reg(A_IRQ_ST, 32'h3, 32'h0, "IRQ_STATUS after core reset");
      csr_wr(A_IRQ_ST, 32'h3);
      dut_stopped = 1'b0;
      no_pressure();
      watch_fb_quiet = 1'b1;
      arm_case();
      end_sounding(1'b1);
      watch_fb_quiet = 1'b0;
    end

    // A core reset every fourth cycle across one group of a two-stream sounding, each followed by
    // the same sounding: whatever the sequencer held at the reset must not reach the next one.
    for (int offset = 0; offset < 136; offset += 4) begin
      load_case("sizes_k2");
      start_sounding(pick_number());
      wait_core("precoder", sounding_limit, pc_got, 1);
      core_wait(offset);
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        begin
          core_wait(3);
          pc_count = pc_got;
        end
      join
      core_wait(20);
      play("sizes_k2", 1'b1);
    end
  endtask

  // the core goes on with its sounding through a cfg reset
  task automatic test_reset_cfg();
    logic [31:0] status;
    logic [31:0] data;
    write_info_t info;
    bit done_before;
    csr_wr(A_IRQ_EN, 32'h3);

    // one abort and one arm before, so that both command toggles have moved
    load_case(tiny_case);
    start_sounding(pick_number());
    wait_core("feedback", sounding_limit, fb_sent, 2);
    csr_wr(A_CTRL, {16'h0, case_number, 8'h02});
    wait_core("discarded feedback", sounding_limit, fb_sent, fb_count);
    wait_idle(status);
    dut_stopped = 1'b1;

    for (int round = 0; round < 6; round++) begin
      load_case(pick_short());
      random_pressure();
      csr_wr(A_IRQ_EN, 32'h3);
      start_sounding(pick_number());
      wait_random_point(pc_count / 2);
      cfg_reset_pulse(CFG_RESET_CYCLES);
      csr_write_full(A_IRQ_EN, 32'h3, 1'b0, info);
      if (!info.ok) fail("write in the first cycle after cfg reset not completed");
      done_before = pc_got == pc_count;
      csr_rd(A_ID, data);
      if (data[31:8] !== 24'h7B0F01) fail($sformatf("ID reads %h after cfg reset", data));
      expect_reg(A_CTRL, 32'hFFFF, 32'h0, "CTRL after cfg reset");
      expect_reg(A_SIZES, 32'h7FFFFFF, 32'h1, "SIZES after cfg reset");
      expect_reg(A_DIAG, 32'h3FFFF, 32'h0, "DIAG_LOAD after cfg reset");
      expect_reg(A_IRQ_EN, 32'h3, 32'h3, "IRQ_ENABLE written after cfg reset");
      if (!done_before) expect_reg(A_IRQ_ST, 32'h3, 32'h0, "IRQ_STATUS after cfg reset");
      wait_core("feedback", sounding_limit, fb_sent, fb_count);
      wait_core("precoder", sounding_limit, pc_got, pc_count);
      wait_idle(status);
      check_end(status, 1'b1, 1'b1, !done_before);
      dut_stopped = 1'b0;
      $display("case %s through cfg reset: %0d precoder beats, status %h", case_name, pc_got, status);
    end
    no_pressure();
    play(tiny_case, 1'b1);
  endtask

  // nothing arms or aborts when a reset ends after earlier commands
  task automatic phantom_check(input string what);
    logic [31:0] status;
    core_wait(60);
    if (fb_sent != 0) fail($sformatf("report taken after %s without an arm", what));
    read_status(status);
    if (status[ST_BUSY] !== 1'b0 || status[ST_ARMED] !== 1'b0) fail($sformatf("STATUS %h after %s", status, what));
  endtask

  task automatic test_reset_both();
    logic [31:0] status;
    logic [31:0] data;
    read_info_t info;
    for (int round = 0; round < 4; round++) begin
      csr_wr(A_IRQ_EN, 32'h3);
      load_case(pick_short());
      random_pressure();
      start_sounding(pick_number());
      wait_random_point(pc_count);
      fork
        both_reset_pulse();
        begin
          core_wait(3);
          pc_count = pc_got;
          load_case(pick_short());
          renumber(pick_number());
          present_case();
        end
      join
      csr_read_full(A_ID, 1'b0, data, info);
      if (!info.ok || data[31:8] !== 24'h7B0F01) fail($sformatf("ID read in the first cycle after both resets: %h", data));
      phantom_check("both resets");
      expect_reg(A_SIZES, 32'h7FFFFFF, 32'h1, "SIZES after both resets");
      expect_reg(A_DIAG, 32'h3FFFF, 32'h0, "DIAG_LOAD after both resets");
      expect_reg(A_IRQ_EN, 32'h3, 32'h0, "IRQ_ENABLE after both resets");
      dut_stopped = 1'b0;
      no_pressure();
      arm_case();
      end_sounding(1'b1);
    end

    // After arms and one abort, each reset alone and both together. Each arm moves the arm toggle, so
    // one and then two soundings leave it at both values whatever came before.
    for (int round = 0; round < 2; round++) begin
      csr_wr(A_IRQ_EN, 32'h3);
      repeat (round + 1) play(tiny_case, 1'b1);
      csr_wr(A_CTRL, {16'h0, case_number, 8'h02});
      core_wait(40);
      read_status(status);
      if (status[ST_DONE] !== 1'b1 || status[ST_BUSY] !== 1'b0) fail($sformatf("abort while idle changed STATUS to %h", status));
      renumber(pick_number());
      present_case();
      core_reset_pulse(CORE_RESET_CYCLES);
      present_case();
      phantom_check("core reset");
      cfg_reset_pulse(CFG_RESET_CYCLES);
      phantom_check("cfg reset");
      both_reset_pulse();
      present_case();
      phantom_check("both resets");
      watch_fb_quiet = 1'b1;
      arm_case();
      end_sounding(1'b1);
      watch_fb_quiet = 1'b0;
    end
  endtask

  // a reset in each cycle of the arm's way from the write to the core
  task automatic test_crossing();
    logic [31:0] status;
    write_info_t info;
    bit armed;
    bit expect_armed;
    int armed_from;
    int offsets;
    int core_arms;
    string kinds [3] = '{"core reset", "cfg reset", "both resets"};
    load_case(tiny_case);
    for (int kind = 0; kind < 3; kind++) begin
      offsets = kind == 0 ? 20 : 10;
      armed_from = -1;
      core_arms = 0;
      for (int offset = 0; offset < offsets; offset++) begin
        renumber(pick_number());
        csr_wr(A_SIZES, case_cfg[0]);
        csr_wr(A_DIAG, case_cfg[1]);
        present_case();
        cfg_sync();
        fork
          csr_write_full(A_CTRL, {16'h0, case_number, 8'h01}, 1'b0, info);
          begin
            repeat (kind == 0 ? offset : 2 * offset) @(negedge core_clk);
            if (kind == 0) core_reset_pulse(CORE_RESET_CYCLES);
            else if (kind == 1) cfg_reset_pulse(CFG_RESET_CYCLES);
            else both_reset_pulse();
            if (kind != 1) present_case();
          end
        join
        cfg_wait(30);
        read_status(status);
        armed = status[ST_BUSY] || fb_sent > 0;
        if (kind == 0) begin
          if (!info.ok) fail($sformatf("core reset at offset %0d: the arm write was lost, it should be held off", offset));
          expect_armed = info.ok && info.b_core >= core_release_cycle;
        end else if (kind == 1) begin
          expect_armed = info.ok && armed;
          if (info.ok && armed && armed_from < 0) armed_from = offset;
          if (info.ok && !armed && armed_from >= 0) fail($sformatf("cfg reset at offset %0d lost an arm that offset %0d kept", offset, armed_from));
        end else begin
          expect_armed = 1'b0;
        end
        if (armed != expect_armed) begin
          fail($sformatf("%s at offset %0d: armed %b, expected %b (write answered %b at core cycle %0d, reset ended at %0d)",
                         kinds[kind], offset, armed, expect_armed, info.ok, info.b_core, kind == 1 ? cfg_release_core_cycle : core_release_cycle));
        end
        if (armed) begin
          arm_core_cycle = info.b_core;
          dut_stopped = 1'b0;
          core_arms++;
        end else begin
          arm_case();
        end
        end_sounding(1'b0);
      end
      $display("%s: %0d of %0d offsets kept the arm", kinds[kind], core_arms, offsets);
    end
  endtask

  // Two reads back to back with csr_rready held low: the second address may wait, but both answers
  // come in order. The channels are driven here directly, so the read process must be idle.
  task automatic pipelined_reads(input logic [31:0] sizes);
    logic [31:0] answers [2];
    int taken;
    int answered;
    int waited;
    taken = 0;
    answered = 0;
    waited = 0;
    cfg_sync();
    csr_araddr = A_ID;
    csr_arvalid = 1'b1;
    csr_rready = 1'b0;
    while (answered < 2 && waited < 100) begin
      @(posedge cfg_clk);
      waited++;
      if (csr_rvalid === 1'b1 && csr_rready) begin
        answers[answered] = csr_rdata;
        answered++;
      end
      if (csr_arvalid && csr_arready === 1'b1) taken++;
      @(negedge core_clk);
      if (taken == 1) csr_araddr = A_SIZES;
      csr_arvalid = taken < 2;
      csr_rready = waited > 6 && waited % 3 == 0;
    end
    @(negedge core_clk);
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    if (answered < 2) fail($sformatf("two reads in flight: %0d answers", answered));
    else if (answers[0][31:8] !== 24'h7B0F01 || (answers[1] & 32'h7FF_FFFF) !== (sizes & 32'h7FF_FFFF)) begin
      fail($sformatf("two reads in flight answered %h and %h", answers[0], answers[1]));
    end
  endtask

  // Two writes back to back with csr_bready held low: both take effect, in order.
  task automatic pipelined_writes();
    int aw_taken;
    int w_taken;
    int answered;
    int waited;
    aw_taken = 0;
    w_taken = 0;
    answered = 0;
    waited = 0;
    cfg_sync();
    csr_awaddr = A_IRQ_EN;
    csr_wdata = 32'h1;
    csr_wstrb = 4'hF;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_bready = 1'b0;
    while (answered < 2 && waited < 100) begin
      @(posedge cfg_clk);
      waited++;
      if (csr_bvalid === 1'b1 && csr_bready) answered++;
      if (csr_awvalid && csr_awready === 1'b1) aw_taken++;
      if (csr_wvalid && csr_wready === 1'b1) w_taken++;
      @(negedge core_clk);
      if (w_taken == 1) csr_wdata = 32'h2;
      csr_awvalid = aw_taken < 2;
      csr_wvalid = w_taken < 2;
      csr_bready = waited > 6 && waited % 3 == 0;
    end
    @(negedge core_clk);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    if (answered < 2) fail($sformatf("two writes in flight: %0d answers", answered));
    irq_enable_now = 2'b10;
    expect_reg(A_IRQ_EN, 32'h3, 32'h2, "IRQ_ENABLE after two writes in flight");
  endtask

  // register map, requests that meet, busy writes and the interrupt
  task automatic test_csr();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] sizes;
    logic [31:0] old_sizes;
    logic [31:0] diag;
    logic [31:0] irq_status;
    logic [7:0] number;
    write_info_t winfo;
    read_info_t rinfo;
    int claims;
    int boundary;
    int last_beat;
    int write_delay;
    int release_delay;

    // reset values and the unused space
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    expect_reg(A_SIZES, 32'hFFFF_FFFF, 32'h1, "SIZES reset value");
    expect_reg(A_DIAG, 32'hFFFF_FFFF, 32'h0, "DIAG_LOAD reset value");
    expect_reg(A_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
    expect_reg(A_IRQ_EN, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
    expect_reg(A_IRQ_ST, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset value");
    expect_reg(A_CYCLES, 32'hFFFF_FFFF, 32'h0, "CYCLES reset value");
    expect_reg(12'h020, 32'hFFFF_FFFF, 32'h0, "address 020");
    expect_reg(12'h400, 32'hFFFF_FFFF, 32'h0, "address 400");
    expect_reg(12'hFFC, 32'hFFFF_FFFF, 32'h0, "address FFC");

    // read back, with the address and data channels apart and random ready
    csr_random_ready = 1'b1;
    csr_skew = 2;
    sizes = {5'h0, 7'd63, 16'($urandom), 4'd8};
    csr_wr(A_SIZES, sizes);
    expect_reg(A_SIZES, 32'h7FF_FFFF, sizes, "SIZES written");
    csr_skew = -2;
    diag = {14'h0, 18'($urandom)};
    csr_wr(A_DIAG, diag);
    expect_reg(A_DIAG, 32'h3FFFF, diag, "DIAG_LOAD written");
    csr_skew = 0;
    csr_wr(A_IRQ_EN, 32'h2);
    expect_reg(A_IRQ_EN, 32'h3, 32'h2, "IRQ_ENABLE written");
    csr_wr(A_CTRL, 32'h0000_5A00);
    expect_reg(A_CTRL, 32'hFFFF, 32'h5A00, "CTRL.sounding written");
    csr_wr(A_ID, 32'h0);
    csr_wr(A_STATUS, 32'hFFFF_FFFF);
    csr_wr(A_CYCLES, 32'h1234);
    csr_wr(12'h020, 32'hFFFF_FFFF);
    csr_wr(12'hFFC, 32'hFFFF_FFFF);
    expect_reg(A_ID, 32'hFFFF_FF00, 32'h7B0F_0100, "ID after a write");
    expect_reg(A_STATUS, 32'h1F7, 32'h0, "STATUS after a write");
    expect_reg(A_CYCLES, 32'hFFFF_FFFF, 32'h0, "CYCLES after a write");
    expect_reg(12'h020, 32'hFFFF_FFFF, 32'h0, "address 020 after a write");
    expect_reg(A_SIZES, 32'h7FF_FFFF, sizes, "SIZES after writes elsewhere");
    expect_reg(A_DIAG, 32'h3FFFF, diag, "DIAG_LOAD after writes elsewhere");
    expect_reg(A_SIZES | 12'h3, 32'h7FF_FFFF, sizes, "SIZES at an unaligned address");
    diag = {14'h0, 18'($urandom)};
    csr_wr(A_DIAG | 12'h2, diag);
    expect_reg(A_DIAG, 32'h3FFFF, diag, "DIAG_LOAD written at an unaligned address");
    csr_random_ready = 1'b0;

    // a write and a read of one register that meet
    claims = 0;
    for (int shift = 0; shift < 4; shift++) begin
      old_sizes = sizes;
      sizes = {5'h0, 7'($urandom), 16'($urandom), 4'd1 + 4'($urandom_range(7))};
      fork
        csr_write_full(A_SIZES, sizes, 1'b1, winfo);
        begin
          cfg_wait(shift);
          csr_read_full(A_SIZES, 1'b1, data, rinfo);
        end
      join
      if (rinfo.ar_cfg == winfo.aw_cfg && rinfo.ar_cfg == winfo.w_cfg) begin
        claims++;
        if ((data & 32'h7FF_FFFF) !== (old_sizes & 32'h7FF_FFFF)) fail($sformatf("read in the cycle of a write returned %h, not the old %h", data, old_sizes));
      end else if (rinfo.ar_cfg > winfo.b_cfg) begin
        claims++;
        if ((data & 32'h7FF_FFFF) !== (sizes & 32'h7FF_FFFF)) fail($sformatf("read after a write returned %h, not %h", data, sizes));
      end
    end
    if (claims < 2) fail("the write and read that meet were not tested");

    // a second request while the response of the first waits
    pipelined_reads(sizes);
    pipelined_writes();

    // arm and abort in one write arm nothing
    load_case(tiny_case);
    renumber(pick_number());
    present_case();
    csr_wr(A_SIZES, case_cfg[0]);
    csr_wr(A_DIAG, case_cfg[1]);
    csr_wr(A_CTRL, {16'h0, case_number, 8'h03});
    phantom_check("arm with abort");
    expect_reg(A_CTRL, 32'hFFFF, {16'h0, case_number, 8'h00}, "CTRL after arm with abort");
    csr_wr(A_IRQ_EN, 32'h3);
    arm_case();
    end_sounding(1'b1);

    // abort while idle
    csr_wr(A_CTRL, {16'h0, case_number, 8'h02});
    core_wait(40);
    read_status(status);
    if (status[2:0] !== 3'b010) fail($sformatf("abort while idle changed STATUS to %h", status));
    expect_reg(A_IRQ_ST, 32'h3, 32'h0, "IRQ_STATUS after abort while idle");

    // accesses and refused writes while the core computes
    load_case("sizes_k3");
    pc_stall_pct = 70;
    start_sounding(pick_number());
    wait_core("feedback", sounding_limit, fb_sent, 2);
    number = case_number + 8'd5;
    csr_wr(A_CTRL, {16'h0, number, 8'h00});
    expect_reg(A_CTRL, 32'hFFFF, {16'h0, number, 8'h00}, "CTRL.sounding written while reports arrive");
    wait_core("precoder", sounding_limit, pc_got, 1);
    read_status(status);
    if (status[2:0] !== 3'b001 || status[7:4] !== 4'd0) fail($sformatf("STATUS %h during compute", status));
    expect_reg(A_ID, 32'hFFFF_FF00, 32'h7B0F_0100, "ID during compute");
    expect_reg(A_SIZES, 32'h7FF_FFFF, case_cfg[0], "SIZES during compute");
    expect_reg(A_DIAG, 32'h3FFFF, case_cfg[1], "DIAG_LOAD during compute");
    expect_reg(A_IRQ_EN, 32'h3, 32'h3, "IRQ_ENABLE during compute");
    csr_wr(A_SIZES, case_cfg[0] ^ 32'h0010_0001);
    read_status(status);
    if (status[7:4] !== 4'd6) fail($sformatf("write to SIZES while busy: STATUS %h, expected error 6", status));
    expect_reg(A_SIZES, 32'h7FF_FFFF, case_cfg[0], "SIZES after a write while busy");
    csr_wr(A_DIAG, case_cfg[1] ^ 32'h155);
    expect_reg(A_DIAG, 32'h3FFFF, case_cfg[1], "DIAG_LOAD after a write while busy");
    csr_wr(A_CTRL, {16'h0, number + 8'd1, 8'h01});
    expect_reg(A_CTRL, 32'hFF00, {16'h0, number, 8'h00}, "CTRL after an arm while busy");
    csr_rd(A_IRQ_ST, irq_status);
    if (irq_status[1] !== 1'b1) fail("IRQ_STATUS.error not set by a write while busy");
    wait_core("precoder", sounding_limit, pc_got, pc_count);
    wait_idle(status);
    if (status[8:0] !== {case_cfg[5][8], 4'd6, 4'b0010}) fail($sformatf("STATUS %h after a sounding with refused writes", status));
    csr_rd(A_IRQ_ST, irq_status);
    if (irq_status[1:0] !== 2'b11) fail($sformatf("IRQ_STATUS %b after a sounding with refused writes", irq_status[1:0]));
    $display("sounding with refused writes: %0d precoder beats, status %h", pc_got, status);
    csr_wr(A_IRQ_ST, 32'h3);
    pc_stall_pct = 0;
    play(tiny_case, 1'b1);

    // an interrupt enable that masks done
    csr_wr(A_IRQ_EN, 32'h2);
    play(tiny_case, 1'b1);
    csr_wr(A_IRQ_EN, 32'h1);

    // clearing IRQ_STATUS.done around the cycle that sets it
    claims = 0;
    boundary = 0;
    for (int offset = -5; offset <= 5; offset++) begin
      load_case(tiny_case);
      last_beat = pc_count - 1;
      pc_hold_from = last_beat;
      start_sounding(pick_number());
      wait_core("precoder", sounding_limit, pc_got, last_beat);
      while (pc_tvalid !== 1'b1) @(posedge core_clk);
      write_delay = offset < 0 ? 0 : offset;
      release_delay = offset < 0 ? -offset : 0;
      cfg_sync();
      irq_first_cfg = -1;
      fork
        begin
          cfg_wait(release_delay + 1);
          pc_hold_from = 1 << 30;
        end
        begin
          cfg_wait(write_delay);
          csr_write_full(A_IRQ_ST, 32'h1, 1'b1, winfo);
        end
      join
      wait_core("precoder", 1000, pc_got, pc_count);
      wait_idle(status);
      if (status[ST_DONE] !== 1'b1 || status[8:4] !== case_cfg[5][8:4]) fail($sformatf("case %s: STATUS %h", case_name, status));
      cfg_wait(4);
      csr_rd(A_IRQ_ST, irq_status);
      if (winfo.b_cfg == irq_first_cfg) boundary++;
      if (irq_first_cfg < 0) fail("done interrupt never raised");
      else if (winfo.b_cfg <= irq_first_cfg) begin
        claims++;
        if (irq_status[0] !== 1'b1) fail($sformatf("IRQ_STATUS.done cleared by a write answered at cfg cycle %0d, the interrupt rose at %0d", winfo.b_cfg, irq_first_cfg));
      end else begin
        if (irq_status[0] !== 1'b0) fail($sformatf("IRQ_STATUS.done not cleared by a write answered at cfg cycle %0d, the interrupt rose at %0d", winfo.b_cfg, irq_first_cfg));
      end
      csr_wr(A_IRQ_ST, 32'h3);
    end
    if (claims == 0 || claims == 11 || boundary == 0) fail("the clear of IRQ_STATUS never met the cycle that sets it");
  endtask

  // reports offered before the arm wait for it, and a stale report is discarded
  task automatic test_order();
    csr_wr(A_IRQ_EN, 32'h3);
    watch_fb_quiet = 1'b1;
    load_case("stale_report");
    present_case();
    core_wait(200);
    if (fb_sent != 0) fail("report taken before the arm");
    arm_case();
    end_sounding(1'b1);
    load_case(tiny_case);
    renumber(pick_number());
    present_case();
    core_wait(200);
    if (fb_sent != 0) fail("report taken after done, before the next arm");
    arm_case();
    end_sounding(1'b1);
    watch_fb_quiet = 1'b0;
  endtask

  // one case by name (+case=NAME), for looking into a failure
  task automatic test_case();
    string name;
    name = tiny_case;
    void'($value$plusargs("case=%s", name));
    csr_wr(A_IRQ_EN, 32'h3);
    play(name, 1'b1);
  endtask


