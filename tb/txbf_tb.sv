// Self-checking top-level testbench of txbf
module txbf_tb;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_SIZES = 12'h008;
  localparam logic [11:0] A_DIAG = 12'h00C;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_IRQ_EN = 12'h014;
  localparam logic [11:0] A_IRQ_ST = 12'h018;
  localparam logic [11:0] A_CYCLES = 12'h01C;

  // STATUS fields
  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_ARMED = 2;
  localparam int ST_SAT = 8;

  localparam int FB_MAX = 1600;
  localparam int PC_MAX = 1100;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.941;
  int errors = 0;
  int lanes = 0;

  // clocks: cfg_clk rises on every other rising edge of core_clk
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  real high_ns = 0.470;
  real low_ns = 0.471;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // ports
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [63:0] fb_tdata = '0;
  logic fb_tvalid = 1'b0;
  logic fb_tlast = 1'b0;
  logic fb_tready;
  logic [191:0] pc_tdata;
  logic pc_tvalid;
  logic pc_tlast;
  logic [9:0] pc_tuser;
  logic pc_tready = 1'b0;
  logic [11:0] csr_awaddr = '0;
  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready = 1'b0;
  logic [11:0] csr_araddr = '0;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready = 1'b0;
  logic csr_irq;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  txbf dut (.*);

  int core_cycle = 0;
  int cfg_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: core cycle %0d: %s", test_name, core_cycle, message);
    if (errors >= 20) begin
      finish_bench();
    end
  endfunction

  // reset tracking and the state of control outputs around each reset
  int core_low = 0;
  int core_high = 0;
  bit core_was_reset = 1'b0;
  int core_release_cycle = 0;
  int cfg_low = 0;
  int cfg_high = 0;
  bit cfg_was_reset = 1'b0;
  int cfg_release_core_cycle = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_low >= 2 && fb_tready !== 1'b0) fail("fb_tready not low in core reset");
      if (core_low >= 2 && pc_tvalid !== 1'b0) fail("pc_tvalid not low in core reset");
      if (core_low >= 2 && {pc_tlast, pc_tuser} !== 11'd0) fail($sformatf("output not cleared in core reset: pc_tlast %b pc_tuser %h", pc_tlast, pc_tuser));
      if (core_low >= CORE_RESET_CYCLES - 1) core_was_reset <= 1'b1;
      core_low <= core_low + 1;
      core_high <= 0;
    end else begin
      if (core_was_reset && core_high < 2 && fb_tready !== 1'b0) fail("fb_tready high right after core reset");
      if (core_was_reset && core_high < 4 && pc_tvalid !== 1'b0) fail("pc_tvalid high right after core reset");
      if (core_was_reset && core_high < 4 && {pc_tlast, pc_tuser} !== 11'd0) fail("pc_tlast or pc_tuser set right after core reset");
      if (core_was_reset && $isunknown({fb_tready, pc_tvalid})) fail("fb_tready or pc_tvalid unknown");
      if (core_low > 0) core_release_cycle <= core_cycle;
      core_low <= 0;
      core_high <= core_high + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (cfg_low >= 2 && {csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq} !== 6'b0) begin
        fail($sformatf("csr outputs not idle in cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                       csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq));
      end
      if (cfg_low >= CFG_RESET_CYCLES - 1) cfg_was_reset <= 1'b1;
      cfg_low <= cfg_low + 1;
      cfg_high <= 0;
    end else begin
      if (cfg_was_reset && cfg_high < 2 && {csr_bvalid, csr_rvalid, csr_irq} !== 3'b0) begin
        fail("csr_bvalid, csr_rvalid or csr_irq high right after cfg reset");
      end
      if (cfg_was_reset && $isunknown({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq})) begin
        fail("csr handshake or interrupt output unknown");
      end
      if (cfg_low > 0) cfg_release_core_cycle <= core_cycle;
      cfg_low <= 0;
      cfg_high <= cfg_high + 1;
    end

    // writes are held off while the core is in reset
    if (!core_rst_n && core_low >= 4 && {csr_awready, csr_wready} !== 2'b0) begin
      fail("csr_awready or csr_wready high while the core is in reset");
    end
  end

  // case in hand: cfg.hex, fb.hex and pc.hex of tests/cases/<case>
  string case_name = "";
  logic [31:0] case_cfg [0:7];
  logic [67:0] fb_mem [0:FB_MAX-1];
  logic [203:0] pc_mem [0:PC_MAX-1];
  int fb_count = 0;
  int pc_count = 0;
  logic [7:0] case_number = '0;
  int sounding_limit = 20000;

  // feedback source
  bit fb_run = 1'b0;
  bit fb_fire = 1'b0;
  int fb_sent = 0;
  int fb_gap_pct = 0;
  int fb_first_cycle = -1;
  int fb_last_cycle = -1;

  always @(posedge core_clk) begin
    fb_fire = fb_tvalid && fb_tready === 1'b1;
    if (fb_fire) begin
      if (fb_sent == 0) fb_first_cycle = core_cycle;
      fb_last_cycle = core_cycle;
      fb_sent++;
    end
  end

  always @(negedge core_clk) begin
    if (!fb_run) begin
      fb_tvalid = 1'b0;
    end else if (fb_tvalid && !fb_fire) begin
      fb_tvalid = 1'b1;
    end else if (fb_sent < fb_count && $urandom_range(99) >= fb_gap_pct) begin
      {fb_tlast, fb_tdata} = fb_mem[fb_sent][64:0];
      fb_tvalid = 1'b1;
    end else begin
      fb_tvalid = 1'b0;
    end
  end

  // precoder sink: every beat against the case, in order
  bit pc_open = 1'b0;
  int pc_got = 0;
  int pc_stall_pct = 0;
  int pc_hold_from = 1 << 30;
  int pc_first_cycle = -1;
  int pc_last_cycle = -1;
  int group_first_last = -1;
  int group_final_last = -1;
  int pc_mismatches = 0;
  bit watch_fb_quiet = 1'b0;
  bit pc_waiting = 1'b0;
  logic [202:0] pc_held = '0;

  always @(negedge core_clk) begin
    pc_tready = pc_got < pc_hold_from && $urandom_range(99) >= pc_stall_pct;
  end

  function automatic void take_beat();
    logic [202:0] got;
    logic [202:0] want;
    got = {pc_tlast, pc_tuser, pc_tdata};
    if (!pc_open || pc_got >= pc_count) begin
      fail($sformatf("precoder beat not expected (case %s, beat %0d, tuser %h)", case_name, pc_got, pc_tuser));
      return;
    end
    want = pc_mem[pc_got][202:0];
    if (got !== want) begin
      pc_mismatches++;
      if (pc_mismatches <= 4) begin
        for (int a = 0; a < 8; a++) begin
          if (got[24*a +: 24] !== want[24*a +: 24]) begin
            fail($sformatf("case %s beat %0d (group %0d stream %0d): weight %0d is I %0d Q %0d, model I %0d Q %0d; tlast %b/%b tuser %h/%h",
                           case_name, pc_got, want[201:195], want[194:192], a,
                           $signed(got[24*a +: 12]), $signed(got[24*a+12 +: 12]),
                           $signed(want[24*a +: 12]), $signed(want[24*a+12 +: 12]),
                           got[202], want[202], got[201:192], want[201:192]));
            break;
          end
          if (a == 7) begin
            fail($sformatf("case %s beat %0d: tlast %b tuser %h, model tlast %b tuser %h",
                           case_name, pc_got, got[202], got[201:192], want[202], want[201:192]));
          end
        end
      end else begin
        errors++;
      end
    end
    if (pc_got == 0) pc_first_cycle = core_cycle;
    pc_last_cycle = core_cycle;
    if (want[202] && want[201:195] == 7'd0) group_first_last = core_cycle;
    if (want[202]) group_final_last = core_cycle;
    pc_got++;
  endfunction

  always @(posedge core_clk) begin
    // a waiting beat holds until it is taken
    if (pc_waiting && core_rst_n) begin
      if (pc_tvalid !== 1'b1) begin
        fail("pc_tvalid fell before its beat was accepted");
      end else if ({pc_tlast, pc_tuser, pc_tdata} !== pc_held) begin
        fail("pc beat changed while it waited");
      end
    end
    pc_waiting = core_rst_n && pc_tvalid === 1'b1 && !pc_tready;
    pc_held = {pc_tlast, pc_tuser, pc_tdata};
    // No beat is counted while the core is in reset. From a random start the outputs hold random
    // values until the reset has passed its input register, and the reset checks above judge them.
    if (core_rst_n && pc_tvalid === 1'b1 && pc_tready) take_beat();
    if (watch_fb_quiet && pc_got > 0 && fb_tready !== 1'b0) fail("fb_tready high during compute or after done");
  end

  // AXI4-Lite rules on the slave's side
  bit b_waiting = 1'b0;
  bit r_waiting = 1'b0;
  logic [1:0] b_held = '0;
  logic [33:0] r_held = '0;
  int aw_taken_count = 0;
  int w_taken_count = 0;
  int b_taken_count = 0;
  int ar_taken_count = 0;
  int r_taken_count = 0;
  int irq_first_cfg = -1;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      aw_taken_count = 0;
      w_taken_count = 0;
      b_taken_count = 0;
      ar_taken_count = 0;
      r_taken_count = 0;
    end else begin
      if (b_waiting && (csr_bvalid !== 1'b1 || csr_bresp !== b_held)) fail("write response withdrawn or changed before csr_bready");
      if (r_waiting && (csr_rvalid !== 1'b1 || {csr_rresp, csr_rdata} !== r_held)) fail("read data withdrawn or changed before csr_rready");
      if (csr_bvalid === 1'b1 && csr_bready) begin
        if (b_taken_count >= aw_taken_count || b_taken_count >= w_taken_count) fail("write response without a write");
        if (csr_bresp !== 2'b00) fail($sformatf("csr_bresp %b", csr_bresp));
        b_taken_count++;
      end
      if (csr_rvalid === 1'b1 && csr_rready) begin
        if (r_taken_count >= ar_taken_count) fail("read data without a read");
        if (csr_rresp !== 2'b00) fail($sformatf("csr_rresp %b", csr_rresp));
        r_taken_count++;
      end
      if (csr_awvalid && csr_awready === 1'b1) aw_taken_count++;
      if (csr_wvalid && csr_wready === 1'b1) w_taken_count++;
      if (csr_arvalid && csr_arready === 1'b1) ar_taken_count++;
      b_waiting = csr_bvalid === 1'b1 && !csr_bready;
      b_held = csr_bresp;
      r_waiting = csr_rvalid === 1'b1 && !csr_rready;
      r_held = {csr_rresp, csr_rdata};
    end
    if (csr_irq === 1'b1 && irq_first_cfg < 0) irq_first_cfg = cfg_cycle;
  end

  // AXI4-Lite master
  typedef struct {
    bit ok;
    bit aw_taken;
    bit w_taken;
    int aw_cfg;
    int w_cfg;
    int b_cfg;
    int b_core;
  } write_info_t;

  typedef struct {
    bit ok;
    bit ar_taken;
    int ar_cfg;
    int r_cfg;
  } read_info_t;

  int csr_timeout = 400;
  bit csr_random_ready = 1'b0;
  int csr_skew = 0;
  logic [1:0] irq_enable_now = 2'b00;
  write_info_t last_write;

  task automatic cfg_sync();
    @(posedge cfg_clk);
    @(negedge core_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // One process drives each channel, so that its loop is compiled once. The tasks below hand it a
  // request; sync = 0 presents the request at once, for a caller that stands just after a cfg_clk edge.
  logic [11:0] write_addr = '0;
  logic [31:0] write_data = '0;
  bit write_sync = 1'b0;
  bit write_request = 1'b0;
  write_info_t write_result;
  logic [11:0] read_addr = '0;
  bit read_sync = 1'b0;
  bit read_request = 1'b0;
  logic [31:0] read_result_data = '0;
  read_info_t read_result;

  initial begin : write_master
    int waited;
    int aw_delay;
    int w_delay;
    write_info_t info;
    forever begin
      wait (write_request);
      waited = 0;
      aw_delay = csr_skew < 0 ? -csr_skew : 0;
      w_delay = csr_skew > 0 ? csr_skew : 0;
      info = '{ok: 1'b0, aw_taken: 1'b0, w_taken: 1'b0, aw_cfg: -1, w_cfg: -1, b_cfg: -1, b_core: -1};
      if (write_sync) cfg_sync();
      csr_awaddr = write_addr;
      csr_wdata = write_data;
      csr_wstrb = 4'hF;
      csr_awvalid = aw_delay == 0;
      csr_wvalid = w_delay == 0;
      csr_bready = !csr_random_ready || $urandom_range(1) == 1;
      forever begin
        @(posedge cfg_clk);
        if (csr_awvalid && csr_awready === 1'b1 && !info.aw_taken) begin
          info.aw_taken = 1'b1;
          info.aw_cfg = cfg_cycle;
        end
        if (csr_wvalid && csr_wready === 1'b1 && !info.w_taken) begin
          info.w_taken = 1'b1;
          info.w_cfg = cfg_cycle;
        end
        if (csr_bvalid === 1'b1 && csr_bready) begin
          info.ok = 1'b1;
          info.b_cfg = cfg_cycle;
          info.b_core = core_cycle;
          break;
        end
        // the master is reset with the block
        if (!cfg_rst_n) break;
        waited++;
        if (waited > csr_timeout) begin
          fail($sformatf("write of %h to %h not answered", write_data, write_addr));
          break;
        end
        @(negedge core_clk);
        if (info.aw_taken) csr_awvalid = 1'b0;
        else if (waited >= aw_delay) csr_awvalid = 1'b1;
        if (info.w_taken) csr_wvalid = 1'b0;
        else if (waited >= w_delay) csr_wvalid = 1'b1;
        csr_bready = !csr_random_ready || $urandom_range(1) == 1;
      end
      @(negedge core_clk);
      csr_awvalid = 1'b0;
      csr_wvalid = 1'b0;
      csr_bready = 1'b0;
      last_write = info;
      if (info.ok && write_addr == A_IRQ_EN) irq_enable_now = write_data[1:0];
      write_result = info;
      write_request = 1'b0;
    end
  end

  initial begin : read_master
    int waited;
    read_info_t info;
    forever begin
      wait (read_request);
      waited = 0;
      read_result_data = 'x;
      info = '{ok: 1'b0, ar_taken: 1'b0, ar_cfg: -1, r_cfg: -1};
      if (read_sync) cfg_sync();
      csr_araddr = read_addr;
      csr_arvalid = 1'b1;
      csr_rready = !csr_random_ready || $urandom_range(1) == 1;
      forever begin
        @(posedge cfg_clk);
        if (csr_arvalid && csr_arready === 1'b1 && !info.ar_taken) begin
          info.ar_taken = 1'b1;
          info.ar_cfg = cfg_cycle;
        end
        if (csr_rvalid === 1'b1 && csr_rready) begin
          info.ok = 1'b1;
          info.r_cfg = cfg_cycle;
          read_result_data = csr_rdata;
          break;
        end
        if (!cfg_rst_n) break;
        waited++;
        if (waited > csr_timeout) begin
          fail($sformatf("read of %h not answered", read_addr));
          break;
        end
        @(negedge core_clk);
        if (info.ar_taken) csr_arvalid = 1'b0;
        csr_rready = !csr_random_ready || $urandom_range(1) == 1;
      end
      @(negedge core_clk);
      csr_arvalid = 1'b0;
      csr_rready = 1'b0;
      read_result = info;
      read_request = 1'b0;
    end
  end

  task automatic csr_write_full(input logic [11:0] addr, input logic [31:0] data, input bit sync,
                                output write_info_t info);
    while (write_request) @(posedge cfg_clk);
    write_addr = addr;
    write_data = data;
    write_sync = sync;
    write_request = 1'b1;
    wait (!write_request);
    info = write_result;
  endtask

  task automatic csr_read_full(input logic [11:0] addr, input bit sync, output logic [31:0] data,
                               output read_info_t info);
    while (read_request) @(posedge cfg_clk);
    read_addr = addr;
    read_sync = sync;
    read_request = 1'b1;
    wait (!read_request);
    data = read_result_data;
    info = read_result;
  endtask

  task automatic csr_wr(input logic [11:0] addr, input logic [31:0] data);
    write_info_t info;
    csr_write_full(addr, data, 1'b1, info);
    if (!info.ok) fail($sformatf("write of %h to %h not completed", data, addr));
  endtask

  task automatic csr_rd(input logic [11:0] addr, output logic [31:0] data);
    read_info_t info;
    csr_read_full(addr, 1'b1, data, info);
    if (!info.ok) fail($sformatf("read of %h not completed", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    csr_rd(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    end
  endtask

  // resets
  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fb_run = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // starts and ends just after a cfg_clk edge
  task automatic cfg_reset_pulse(input int cycles);
    cfg_sync();
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    irq_enable_now = 2'b00;
  endtask

  task automatic both_reset_pulse();
    cfg_sync();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fb_run = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    irq_enable_now = 2'b00;
  endtask

  // cases
  task automatic load_case(input string name);
    string folder;
    fb_run = 1'b0;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++) case_cfg[i] = '0;
    $readmemh({folder, "cfg.hex"}, case_cfg);
    fb_count = int'(case_cfg[3]);
    pc_count = int'(case_cfg[4]);
    if (fb_count < 1 || fb_count > FB_MAX || pc_count > PC_MAX) begin
      fail($sformatf("case %s missing or too large (%0d feedback and %0d precoder lines)", name, fb_count, pc_count));
      finish_bench();
    end
    $readmemh({folder, "fb.hex"}, fb_mem);
    if (pc_count > 0) $readmemh({folder, "pc.hex"}, pc_mem);
    case_name = name;
    case_number = case_cfg[2][15:8];
    sounding_limit = 20000 + 40 * fb_count + 400 * pc_count;
  endtask

  // the header of every report that carries the case's own sounding number takes the given one
  function automatic void renumber(input logic [7:0] number);
    bit header;
    header = 1'b1;
    for (int i = 0; i < fb_count; i++) begin
      if (header && fb_mem[i][15:8] == case_number) fb_mem[i][15:8] = number;
      header = fb_mem[i][64];
    end
    case_number = number;
  endfunction

  // a fresh sounding number that no report of the case carries
  logic [7:0] last_number = 8'd0;
  function automatic logic [7:0] pick_number();
    bit header;
    bit clash;
    do begin
      last_number++;
      clash = 1'b0;
      header = 1'b1;
      for (int i = 0; i < fb_count; i++) begin
        if (header && fb_mem[i][15:8] == last_number && last_number != case_number) clash = 1'b1;
        header = fb_mem[i][64];
      end
    end while (clash || last_number == 8'd0);
    return last_number;
  endfunction

  int arm_core_cycle = -1;
  bit dut_stopped = 1'b0;

  function automatic void open_streams();
    pc_open = 1'b1;
    pc_got = 0;
    pc_first_cycle = -1;
    pc_last_cycle = -1;
    group_first_last = -1;
    group_final_last = -1;
    pc_mismatches = 0;
    fb_sent = 0;
    fb_first_cycle = -1;
    fb_last_cycle = -1;
  endfunction

  // the feedback source offers the case's first beat before the arm; the block must hold it
  task automatic present_case();
    open_streams();
    fb_run = 1'b1;
  endtask

  task automatic do_arm_case();
    write_info_t info;
    csr_wr(A_SIZES, case_cfg[0]);
    csr_wr(A_DIAG, case_cfg[1]);
    if (!fb_run) open_streams();
    csr_write_full(A_CTRL, {16'h0, case_number, 8'h01}, 1'b1, info);
    if (!info.ok) fail("arm write not completed");
    arm_core_cycle = info.b_core;
    fb_run = 1'b1;
    dut_stopped = 1'b0;
  endtask

  task automatic start_sounding(input logic [7:0] number);
    renumber(number);
    if (!dut_stopped) present_case();
    do_arm_case();
  endtask

  task automatic wait_core(input string what, input int limit, ref int counter, input int target);
    int waited;
    logic [31:0] status;
    waited = 0;
    while (counter < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        csr_rd(A_STATUS, status);
        fail($sformatf("case %s: %s stopped at %0d of %0d (STATUS %h, fb_tvalid %b fb_tready %b pc_tvalid %b pc_tready %b)",
                       case_name, what, counter, target, status, fb_tvalid, fb_tready, pc_tvalid, pc_tready));
        finish_bench();
      end
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    csr_rd(A_STATUS, status);
  endtask

  task automatic do_wait_idle(output logic [31:0] status);
    int reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > 2000) begin
        fail($sformatf("case %s: STATUS.busy stays high (%h)", case_name, status));
        finish_bench();
      end
    end while (status[ST_BUSY] !== 1'b0);
  endtask

  // status, interrupt and cycle count at the end of a sounding
  task automatic do_check_end(input logic [31:0] status, input bit expect_done, input bit check_cycles,
                           input bit check_irq);
    logic [31:0] irq_status;
    logic [31:0] cycles;
    logic [1:0] irq_want;
    int measured;
    if (status[ST_DONE] !== expect_done) fail($sformatf("case %s: STATUS.done %b, expected %b", case_name, status[ST_DONE], expect_done));
    if (status[ST_ARMED] !== 1'b0) fail($sformatf("case %s: STATUS.armed still high", case_name));
    if (status[8:4] !== case_cfg[5][8:4]) begin
      fail($sformatf("case %s: STATUS error %0d saturation %b, model error %0d saturation %b",
                     case_name, status[7:4], status[8], case_cfg[5][7:4], case_cfg[5][8]));
    end
    if (check_irq) begin
      irq_want = {case_cfg[5][7:4] != 4'd0, expect_done};
      csr_rd(A_IRQ_ST, irq_status);
      if (irq_status[1:0] !== irq_want) fail($sformatf("case %s: IRQ_STATUS %b, expected %b", case_name, irq_status[1:0], irq_want));
      cfg_wait(2);
      if (csr_irq !== |(irq_status[1:0] & irq_enable_now)) fail($sformatf("case %s: csr_irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", case_name, csr_irq, irq_status[1:0], irq_enable_now));
      csr_wr(A_IRQ_ST, 32'h3);
      cfg_wait(2);
      if (csr_irq !== 1'b0) fail("csr_irq still high after IRQ_STATUS was cleared");
      expect_reg(A_IRQ_ST, 32'h3, 32'h0, "IRQ_STATUS after clearing");
    end
    if (check_cycles && expect_done) begin
      csr_rd(A_CYCLES, cycles);
      measured = pc_last_cycle - arm_core_cycle;
      if (int'(cycles) < measured - 16 || int'(cycles) > measured + 16) begin
        fail($sformatf("case %s: CYCLES %0d, the bench counts %0d from the arm response to the last beat", case_name, cycles, measured));
      end
    end
  endtask

  // a whole sounding as the case says, from its arm to its status
  task automatic do_end_sounding(input bit check_cycles);
    logic [31:0] status;
    bit expect_done;
    expect_done = case_cfg[6][0];
    wait_core("feedback", sounding_limit, fb_sent, fb_count);
    if (expect_done) wait_core("precoder", sounding_limit, pc_got, pc_count);
    do_wait_idle(status);
    if (fb_first_cycle < arm_core_cycle) begin
      fail($sformatf("case %s: a report was taken at core cycle %0d, before the arm at %0d", case_name, fb_first_cycle, arm_core_cycle));
    end
    if (pc_got != (expect_done ? pc_count : 0)) fail($sformatf("case %s: %0d precoder beats of %0d", case_name, pc_got, pc_count));
    do_check_end(status, expect_done, check_cycles, 1'b1);
    expect_reg(A_STATUS, 32'h1F7, status, "STATUS some cycles after the end of the sounding");
    if (status[7:4] != 4'd0) begin
      dut_stopped = 1'b1;
      if (status[7:4] < 4'd5) begin
        core_wait(4);
        if (fb_tready !== 1'b1) fail($sformatf("case %s: fb_tready low after error %0d, reports should be discarded", case_name, status[7:4]));
      end
    end
    $display("case %s: %0d feedback beats, %0d precoder beats, status %h", case_name, fb_sent, pc_got, status);
  endtask

  task automatic do_play(input string name, input bit check_cycles);
    load_case(name);
    start_sounding(pick_number());
    watch_fb_quiet = case_cfg[6][0];
    do_end_sounding(check_cycles);
    watch_fb_quiet = 1'b0;
  endtask

  // The longer procedures run in one process too, so that each is compiled once. The tasks below
  // hand them their arguments.
  typedef enum int {RUN_END, RUN_ARM, RUN_PLAY, RUN_IDLE, RUN_CHECK} run_t;
  run_t run_what = RUN_END;
  bit run_request = 1'b0;
  string run_name = "";
  bit run_flag_a = 1'b0;
  bit run_flag_b = 1'b0;
  bit run_flag_c = 1'b0;
  logic [31:0] run_status = '0;

  initial begin : runner
    forever begin
      wait (run_request);
      case (run_what)
        RUN_END: do_end_sounding(run_flag_a);
        RUN_ARM: do_arm_case();
        RUN_PLAY: do_play(run_name, run_flag_a);
        RUN_IDLE: do_wait_idle(run_status);
        default: do_check_end(run_status, run_flag_a, run_flag_b, run_flag_c);
      endcase
      run_request = 1'b0;
    end
  end

  task automatic run(input run_t what);
    run_what = what;
    run_request = 1'b1;
    wait (!run_request);
  endtask

  task automatic end_sounding(input bit check_cycles);
    run_flag_a = check_cycles;
    run(RUN_END);
  endtask

  task automatic arm_case();
    run(RUN_ARM);
  endtask

  task automatic play(input string name, input bit check_cycles);
    run_name = name;
    run_flag_a = check_cycles;
    run(RUN_PLAY);
  endtask

  task automatic wait_idle(output logic [31:0] status);
    run(RUN_IDLE);
    status = run_status;
  endtask

  task automatic check_end(input logic [31:0] status, input bit expect_done, input bit check_cycles,
                           input bit check_irq);
    run_status = status;
    run_flag_a = expect_done;
    run_flag_b = check_cycles;
    run_flag_c = check_irq;
    run(RUN_CHECK);
  endtask

`include "txbf_tb_tests.svh"

  // watchdog
  initial begin
    int limit;
    limit = 3000000;
    void'($value$plusargs("watchdog=%d", limit));
    #(real'(limit) * period_ns);
    fail($sformatf("watchdog: %0d core cycles", limit));
    finish_bench();
  end

  initial begin : main
    logic [31:0] data;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both resets together from power-up, at their minimum lengths
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_wait(4);

    csr_rd(A_ID, data);
    lanes = int'(data[7:0]);
    if (data[31:8] !== 24'h7B0F01 || lanes < 3 || lanes > 5) fail($sformatf("ID reads %h", data));
    expect_reg(A_STATUS, 32'h1F7, 32'h0, "STATUS after reset");

    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "stress": test_stress();
      "numerics": test_numerics();
      "errors": test_errors();
      "abort": test_abort();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "crossing": test_crossing();
      "csr": test_csr();
      "order": test_order();
      "case": test_case();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_wait(50);
    finish_bench();
  end

endmodule
