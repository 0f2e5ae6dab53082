// Control outputs of txbf after each reset, from a start with every register unknown
`timescale 1ns/1ps

module txbf_reset_x_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 40;

  int errors = 0;
  int checks = 0;
  string phase = "cfg reset alone from power-up";

  // clocks: cfg_clk rises on every other rising edge of core_clk
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #0.471;
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #0.470;
      core_clk = 1'b0;
    end
  end

  // ports, idle from the start
  logic core_rst_n = 1'b1;
  logic cfg_rst_n;
  logic [63:0] fb_tdata = '0;
  logic fb_tvalid = 1'b0;
  logic fb_tlast = 1'b0;
  logic fb_tready;
  logic [191:0] pc_tdata;
  logic pc_tvalid;
  logic pc_tlast;
  logic [9:0] pc_tuser;
  logic pc_tready = 1'b1;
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

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("RESET-X FAIL %s: %s", phase, message);
  endfunction

  // A domain is judged once its reset has acted: from the second edge of its reset on, and from then
  // on for good. Until then its outputs may be unknown.
  int core_low = 0;
  int cfg_low = 0;
  bit core_judged = 1'b0;
  bit cfg_judged = 1'b0;
  bit reading = 1'b0;

  always @(posedge core_clk) begin
    core_low <= core_rst_n ? 0 : core_low + 1;
    if (!core_rst_n && core_low >= 1) core_judged <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_low <= cfg_rst_n ? 0 : cfg_low + 1;
    if (!cfg_rst_n && cfg_low >= 1) cfg_judged <= 1'b1;
  end

  // Outputs settle after the rising edge, so they are judged at the falling edge of core_clk.
  // Nothing is armed and no report is offered, so the core stays idle with fb_tready low.
  always @(negedge core_clk) begin
    if (core_judged) begin
      checks++;
      if ({fb_tready, pc_tvalid, pc_tlast} !== 3'b000) begin
        fail($sformatf("core outputs fb_tready %b pc_tvalid %b pc_tlast %b, expected 0", fb_tready, pc_tvalid, pc_tlast));
      end
      if (pc_tuser !== 10'd0) fail($sformatf("pc_tuser %b, expected 0", pc_tuser));
    end
    if (cfg_judged && !reading) begin
      checks++;
      if ({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq} !== 6'b0) begin
        fail($sformatf("cfg outputs awready %b wready %b arready %b bvalid %b rvalid %b irq %b, expected 0",
                       csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq));
      end
    end
    if (cfg_judged && {csr_bresp, csr_rresp} !== 4'b0) fail($sformatf("csr_bresp %b csr_rresp %b", csr_bresp, csr_rresp));
    // read data sit behind a clock gate, which must open for the reset
    if (cfg_judged && $isunknown(csr_rdata)) fail($sformatf("csr_rdata %h", csr_rdata));
    if (scan_out !== 8'd0) fail($sformatf("scan_out %b", scan_out));
  end

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset();
    @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset();
    @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    @(negedge core_clk);
  endtask

  // One read, so that the ready and valid outputs are seen to move and STATUS is seen to be known.
  // The outputs are sampled at a falling edge, before the rising edge that they act on.
  task automatic read_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    int waited;
    reading = 1'b1;
    cfg_step();
    csr_araddr = address;
    csr_arvalid = 1'b1;
    waited = 0;
    while (csr_arready !== 1'b1 && waited < 10) begin
      cfg_step();
      waited++;
    end
    cfg_step();
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    waited = 0;
    while (csr_rvalid !== 1'b1 && waited < 10) begin
      cfg_step();
      waited++;
    end
    if (csr_rvalid !== 1'b1) begin
      fail($sformatf("read of %h not answered", address));
    end else if ((csr_rdata & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, csr_rdata, value, mask));
    end
    cfg_step();
    csr_rready = 1'b0;
    reading = 1'b0;
  endtask

  // The cfg reset is applied alone from power-up, with the core domain still unknown. The core
  // follows the command toggles of the cfg domain, so the core reset comes second.
  initial begin
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);

    phase = "core reset alone";
    core_reset();
    repeat (WATCH_CYCLES) @(posedge core_clk);

    phase = "cfg reset alone";
    cfg_reset();
    repeat (WATCH_CYCLES) @(posedge core_clk);

    phase = "both resets";
    both_reset();
    repeat (WATCH_CYCLES) @(posedge core_clk);

    phase = "reads after the resets";
    read_register(12'h000, 32'hFFFF_FF00, 32'h7B0F_0100);
    read_register(12'h010, 32'h0000_01F7, 32'h0);
    read_register(12'h018, 32'h0000_0003, 32'h0);
    repeat (WATCH_CYCLES) @(posedge core_clk);

    if (!core_judged || !cfg_judged || checks < 6 * WATCH_CYCLES) fail($sformatf("only %0d checks made", checks));
    if (errors == 0) $display("RESET-X PASS: %0d checks", checks);
    else $display("RESET-X FAIL: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog");
    $finish;
  end

endmodule
