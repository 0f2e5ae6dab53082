// Unit bench of the front end: register block, ingest, reconstructor and stack, with a stand-in for
// the compute side that reads the whole stack back at compute_start. Soundings come from the model.

module front_tb;

  localparam int FB_MAX = 1600;
  localparam int WORDS_MAX = 2048;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_SIZES = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_IRQ_EN = 12'h014;
  localparam logic [11:0] A_IRQ_ST = 12'h018;
  localparam logic [11:0] A_CYCLES = 12'h01C;

  // clocks: cfg_clk rises on every other rising edge of core_clk
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #1;
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #1;
      core_clk = 1'b0;
    end
  end

  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  int   errors = 0;
  int   core_cycle = 0;
  int   gap_pct = 20;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // AXI4-Lite
  logic [11:0] csr_awaddr = '0;
  logic        csr_awvalid = 1'b0;
  logic        csr_awready;
  logic [31:0] csr_wdata = '0;
  logic        csr_wvalid = 1'b0;
  logic        csr_wready;
  logic [1:0]  csr_bresp;
  logic        csr_bvalid;
  logic        csr_bready = 1'b0;
  logic [11:0] csr_araddr = '0;
  logic        csr_arvalid = 1'b0;
  logic        csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_rvalid;
  logic        csr_rready = 1'b0;
  logic        csr_irq;

  // feedback stream
  logic [63:0] fb_tdata = '0;
  logic        fb_tvalid = 1'b0;
  logic        fb_tlast = 1'b0;
  logic        fb_tready;

  // core-domain wiring as in the top
  logic         core_reset;
  logic         arm_command;
  logic         clear_command;
  logic         abort_command;
  logic [3:0]   stations;
  logic [15:0]  nc_minus1;
  logic [6:0]   groups_minus1;
  logic [3:0]   streams;
  logic [17:0]  sigma;
  logic [7:0]   sounding;
  logic         status_busy;
  logic         status_armed;
  logic         status_done;
  logic [3:0]   status_error;
  logic         status_saturation;
  logic         compute_start;
  logic         compute_abort;
  logic [3:0]   stream_exp [8];
  logic         compute_busy = 1'b0;
  logic         compute_done = 1'b0;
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
  logic         write_en;
  logic [2:0]   write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         read_en;
  logic [2:0]   read_bank;
  logic [7:0]   read_addr;
  logic         stack_rd_en = 1'b0;
  logic [2:0]   stack_rd_bank = '0;
  logic [7:0]   stack_rd_addr = '0;
  logic [127:0] stack_rd_data;

  txbf_csr #(.LANES(4)) u_csr (
    .cfg_clk          (cfg_clk),
    .core_clk         (core_clk),
    .cfg_rst_n        (cfg_rst_n),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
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

  txbf_ingest u_ingest (
    .clk              (core_clk),
    .reset            (core_reset),
    .reset_port_n     (core_rst_n),
    .scan_en          (1'b0),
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
    .compute_sat      (1'b0),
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

  txbf_recon u_recon (
    .clk          (core_clk),
    .reset        (core_reset),
    .reset_port_n (core_rst_n),
    .scan_en      (1'b0),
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
    .read_en      (read_en),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .read_data    (stack_rd_data)
  );

  txbf_stack u_stack (
    .clk          (core_clk),
    .reset        (core_reset),
    .reset_port_n (core_rst_n),
    .scan_en      (1'b0),
    .write_en     (write_en),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .recon_rd_en  (read_en),
    .recon_rd_bank(read_bank),
    .recon_rd_addr(read_addr),
    .stack_rd_en  (stack_rd_en),
    .stack_rd_bank(stack_rd_bank),
    .stack_rd_addr(stack_rd_addr),
    .stack_rd_data(stack_rd_data)
  );

  function automatic void fail(string message);
    errors++;
    if (errors < 30) $display("UNIT FAIL core cycle %0d: %s", core_cycle, message);
  endfunction

  // AXI4-Lite master on cfg_clk
  task automatic cfg_sync();
    @(posedge cfg_clk);
    @(negedge core_clk);
  endtask

  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    cfg_sync();
    csr_awaddr = addr;
    csr_wdata = data;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (csr_awvalid && csr_awready) begin
        @(negedge core_clk);
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
      end else if (csr_bvalid) begin
        break;
      end else begin
        @(negedge core_clk);
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("write of %h to %h not answered", data, addr));
        break;
      end
    end
    @(negedge core_clk);
    csr_bready = 1'b0;
  endtask

  // Write without the leading sync, for a caller that stands just after a cfg_clk edge. Gives the core
  // cycle at which the response was seen, or -1 if a cfg reset ended the transfer.
  task automatic csr_write_at(input logic [11:0] addr, input logic [31:0] data, output int b_core);
    int waited;
    b_core = -1;
    csr_awaddr = addr;
    csr_wdata = data;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (csr_bvalid && csr_bready) begin
        b_core = core_cycle;
        break;
      end
      if (!cfg_rst_n) break;
      if (csr_awvalid && csr_awready) begin
        @(negedge core_clk);
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
      end else begin
        @(negedge core_clk);
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("write of %h to %h not answered", data, addr));
        break;
      end
    end
    @(negedge core_clk);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    cfg_sync();
    csr_araddr = addr;
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;
    waited = 0;
    data = 'x;
    forever begin
      @(posedge cfg_clk);
      if (csr_arvalid && csr_arready) begin
        @(negedge core_clk);
        csr_arvalid = 1'b0;
      end else if (csr_rvalid) begin
        data = csr_rdata;
        break;
      end else begin
        @(negedge core_clk);
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of %h not answered", addr));
        break;
      end
    end
    @(negedge core_clk);
    csr_rready = 1'b0;
  endtask

  // Case in hand
  logic [31:0]  cfg [8];
  logic [67:0]  fb_mem [FB_MAX];
  logic [139:0] words [WORDS_MAX];
  logic [7:0]   exponents [8];
  int           fb_count;
  int           word_count;
  int           fb_sent = 0;
  bit           fb_run = 1'b0;
  int           fb_first_cycle = -1;
  int           start_cycle = -1;
  int           starts = 0;
  bit           watch_quiet = 1'b0;

  always @(posedge core_clk) begin
    if (fb_tvalid && fb_tready) begin
      if (fb_sent == 0) fb_first_cycle = core_cycle;
      // the source offers the next beat only after this one
      if (fb_sent + 1 >= fb_count) fb_run = 1'b0;
      fb_sent++;
    end
    if (compute_start) begin
      starts++;
      start_cycle = core_cycle;
    end
    if (watch_quiet && fb_tready !== 1'b0) fail("fb_tready high outside collection");
  end

  always @(negedge core_clk) begin
    if (fb_tvalid && fb_tready) begin
      fb_tvalid = 1'b0;
    end
    if (!fb_tvalid && fb_run && fb_sent < fb_count && $urandom_range(99) >= gap_pct) begin
      {fb_tlast, fb_tdata} = fb_mem[fb_sent][64:0];
      fb_tvalid = 1'b1;
    end
  end

  // Stand-in for the compute side: the whole stack is read at compute_start and checked
  task automatic compute_stand_in();
    logic [127:0] word;
    int           key;
    compute_busy = 1'b1;
    for (int n = 0; n < word_count; n++) begin
      @(negedge core_clk);
      stack_rd_en = 1'b1;
      {stack_rd_bank, stack_rd_addr} = words[n][138:128];
      @(negedge core_clk);
      stack_rd_en = 1'b0;
      repeat (2) @(negedge core_clk);
      word = stack_rd_data;
      key = int'(words[n][138:128]);
      if (word !== words[n][127:0]) fail($sformatf("stack word %h is %h, model %h", key, word, words[n][127:0]));
    end
    for (int k = 0; k < 8; k++) begin
      if (k < int'(streams) && stream_exp[k] !== exponents[k][3:0]) begin
        fail($sformatf("stream %0d exponent code %0d, model %0d", k, stream_exp[k], exponents[k][3:0]));
      end
    end
    @(negedge core_clk);
    compute_done = 1'b1;
    @(negedge core_clk);
    compute_done = 1'b0;
    compute_busy = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (compute_start) begin
      fork
        compute_stand_in();
      join_none
    end
  end

  // Resets
  int core_release_cycle = 0;
  int core_low = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low <= core_low + 1;
      if (core_low >= 2 && fb_tready !== 1'b0) fail("fb_tready high in core reset");
    end else begin
      if (core_low > 0) core_release_cycle <= core_cycle;
      core_low <= 0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!core_rst_n && core_low >= 4 && {csr_awready, csr_wready} !== 2'b00) fail("write taken while the core is in reset");
  end

  task automatic reset_pulse(input int kind);
    if (kind != 1) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      if (kind == 2) cfg_rst_n = 1'b0;
      fb_run = 1'b0;
      repeat (8) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end else begin
      cfg_sync();
      cfg_rst_n = 1'b0;
      repeat (4) @(posedge cfg_clk);
      @(negedge core_clk);
      cfg_rst_n = 1'b1;
    end
  endtask

  task automatic load(input int number);
    string folder;
    folder = $sformatf("case%0d/", number);
    $readmemh({folder, "cfg.hex"}, cfg);
    fb_count = int'(cfg[3]);
    word_count = int'(cfg[4]);
    $readmemh({folder, "fb.hex"}, fb_mem, 0, fb_count - 1);
    if (word_count > 0) $readmemh({folder, "stack.hex"}, words, 0, word_count - 1);
    $readmemh({folder, "exp.hex"}, exponents);
  endtask

  task automatic finish_sounding(input string what);
    logic [31:0] status;
    int          waited;
    waited = 0;
    while (fb_sent < fb_count && waited < 100000) begin
      @(posedge core_clk);
      waited++;
    end
    do begin
      csr_read(A_STATUS, status);
      waited++;
    end while (status[0] && waited < 200000);
    if (status[2:0] !== 3'b010 || status[7:4] !== 4'd0) fail($sformatf("%s: STATUS %h at the end", what, status));
  endtask

  // An arm write with a reset at each offset from its start: a core reset holds the write off and
  // the arm acts if its response came after the reset; a cfg reset keeps every arm that an earlier
  // offset kept; both resets together leave nothing armed.
  task automatic crossing(input int number);
    logic [31:0] status;
    int          b_core;
    bit          armed;
    bit          expect_armed;
    int          kept_from;
    int          kept;
    string       kinds [3] = '{"core reset", "cfg reset", "both resets"};
    load(number);
    for (int kind = 0; kind < 3; kind++) begin
      kept_from = -1;
      kept = 0;
      for (int offset = 0; offset < (kind == 0 ? 20 : 10); offset++) begin
        csr_write(A_SIZES, cfg[0]);
        fb_sent = 0;
        fb_run = 1'b1;
        cfg_sync();
        fork
          csr_write_at(A_CTRL, cfg[2], b_core);
          begin
            repeat (kind == 0 ? offset : 2 * offset) @(negedge core_clk);
            reset_pulse(kind);
            if (kind != 1) begin
              fb_sent = 0;
              fb_run = 1'b1;
            end
          end
        join
        repeat (30) @(posedge cfg_clk);
        csr_read(A_STATUS, status);
        armed = status[0] || fb_sent > 0;
        if (kind == 0) begin
          if (b_core < 0) fail($sformatf("core reset at offset %0d: the arm write was lost", offset));
          expect_armed = b_core >= core_release_cycle;
        end else if (kind == 1) begin
          expect_armed = b_core >= 0 && armed;
          if (expect_armed && kept_from < 0) kept_from = offset;
          if (!expect_armed && kept_from >= 0) fail($sformatf("cfg reset at offset %0d lost an arm that offset %0d kept", offset, kept_from));
        end else begin
          expect_armed = 1'b0;
        end
        if (armed != expect_armed) begin
          fail($sformatf("%s at offset %0d: armed %b, expected %b (response at %0d, release at %0d)",
                         kinds[kind], offset, armed, expect_armed, b_core, core_release_cycle));
        end
        if (armed) begin
          kept++;
        end else begin
          csr_write(A_SIZES, cfg[0]);
          csr_write(A_CTRL, cfg[2]);
          fb_run = 1'b1;
        end
        finish_sounding($sformatf("%s offset %0d", kinds[kind], offset));
      end
      $display("%s: %0d arms kept", kinds[kind], kept);
    end
  endtask

  task automatic play(input int number);
    string        folder;
    logic [31:0]  status;
    logic [31:0]  irq;
    int           starts_before;
    int           waited;
    bit           complete;
    folder = $sformatf("case%0d/", number);
    $readmemh({folder, "cfg.hex"}, cfg);
    fb_count = int'(cfg[3]);
    word_count = int'(cfg[4]);
    complete = cfg[6][0];
    $readmemh({folder, "fb.hex"}, fb_mem, 0, fb_count - 1);
    if (word_count > 0) $readmemh({folder, "stack.hex"}, words, 0, word_count - 1);
    $readmemh({folder, "exp.hex"}, exponents);

    starts_before = starts;
    fb_sent = 0;
    fb_first_cycle = -1;
    csr_write(A_SIZES, cfg[0]);
    csr_write(A_CTRL, cfg[2]);
    fb_run = 1'b1;

    if (cfg[7] != 32'hFFFFFFFF) begin
      waited = 0;
      while (fb_sent < int'(cfg[7])) @(posedge core_clk);
      csr_write(A_CTRL, {cfg[2][31:8], 8'h02});
    end

    waited = 0;
    while (fb_sent < fb_count && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (fb_sent < fb_count) fail($sformatf("case %0d: %0d of %0d beats taken", number, fb_sent, fb_count));

    // idle
    do begin
      csr_read(A_STATUS, status);
      waited++;
    end while (status[0] && waited < 400000);

    if (status[7:4] !== cfg[5][3:0]) fail($sformatf("case %0d: error %0d, model %0d", number, status[7:4], cfg[5][3:0]));
    if (status[1] !== complete) fail($sformatf("case %0d: done %b, model %b", number, status[1], complete));
    if (status[2] !== 1'b0) fail($sformatf("case %0d: still armed", number));
    if (status[8] !== cfg[6][1]) fail($sformatf("case %0d: saturation %b, model %b", number, status[8], cfg[6][1]));
    if (starts - starts_before != int'(complete)) fail($sformatf("case %0d: %0d compute starts", number, starts - starts_before));
    csr_read(A_IRQ_ST, irq);
    if (irq[1:0] !== {cfg[5][3:0] != 4'd0, complete}) fail($sformatf("case %0d: IRQ_STATUS %b", number, irq[1:0]));
    csr_write(A_IRQ_ST, 32'h3);
    repeat (4) @(posedge core_clk);
    if (!complete) begin
      if (fb_tready !== 1'b1) fail($sformatf("case %0d: fb_tready low after error", number));
    end
    if (complete && fb_tready !== 1'b0) fail($sformatf("case %0d: fb_tready high after done", number));
    if (number == 0) begin
      $display("FIGURE front_cycles %0d (first feedback beat to compute_start, two 8x4 stations, gaps %0d%%)",
               start_cycle - fb_first_cycle, gap_pct);
    end
    $display("case %0d: %0d beats, status %h", number, fb_count, status);
  endtask

  initial begin
    logic [31:0] count [1];
    logic [31:0] data;
    void'($value$plusargs("gap=%d", gap_pct));
    $readmemh("cases.hex", count);

    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);

    csr_read(A_STATUS, data);
    if (data[8:0] !== 9'd0) fail($sformatf("STATUS %h after reset", data));
    csr_read(A_CYCLES, data);
    if (data !== 32'd0) fail($sformatf("CYCLES %h after reset", data));
    csr_write(A_IRQ_EN, 32'h3);

    fork
      begin
        if ($test$plusargs("crossing")) begin
          crossing(3);
        end else begin
          for (int n = 0; n < int'(count[0]); n++) begin
            play(n);
          end
        end
      end
      begin
        repeat (2000000) @(posedge core_clk);
        fail("watchdog");
      end
    join_any

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
