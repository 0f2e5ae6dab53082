// Scan shift through every chain of a layout netlist of txbf
`timescale 1ns/1ps

module txbf_scan_tb;

  // chain lengths, polarities and run length, written from the netlist
  `include "scan_chains.svh"

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  wire          fb_tready;
  wire  [191:0] pc_tdata;
  wire          pc_tvalid;
  wire          pc_tlast;
  wire  [9:0]   pc_tuser;
  wire          csr_awready;
  wire          csr_wready;
  wire  [1:0]   csr_bresp;
  wire          csr_bvalid;
  wire          csr_arready;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  wire          csr_rvalid;
  wire          csr_irq;

  // Functional inputs are held low. The resets are synchronous and reach only the D side of the
  // scan flops, so shift needs neither and both stay inactive.
  txbf dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .fb_tdata    (64'd0),
    .fb_tvalid   (1'b0),
    .fb_tlast    (1'b0),
    .fb_tready   (fb_tready),
    .pc_tdata    (pc_tdata),
    .pc_tvalid   (pc_tvalid),
    .pc_tlast    (pc_tlast),
    .pc_tuser    (pc_tuser),
    .pc_tready   (1'b0),
    .csr_awaddr  (12'd0),
    .csr_awvalid (1'b0),
    .csr_awready (csr_awready),
    .csr_wdata   (32'd0),
    .csr_wstrb   (4'd0),
    .csr_wvalid  (1'b0),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (1'b0),
    .csr_araddr  (12'd0),
    .csr_arvalid (1'b0),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (1'b0),
    .csr_irq     (csr_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic [SCAN_CHAINS-1:0] sent [SCAN_CYCLES];
  int compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Both clock ports run at 10 ns, as in the shift constraints. Each cycle sets the scan inputs with
  // the clocks low, pulses the clocks and reads the scan outputs once the lockup latches are open
  // again. After the rising edge of cycle n, a chain of L flops shows the bit that went in at cycle
  // n - L + 1.
  //
  // The constraints let the two ports arrive apart in this mode too. Each clock leads the other by
  // 100 ps in every other cycle, so that a chain passing from one tree to the other shifts only
  // because its lockup latch holds the bit.
  initial begin
    logic [31:0] state;
    int total;
    state = SCAN_SEED;

    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      state = next_state(state);
      sent[cycle] = state[SCAN_CHAINS-1:0];
      scan_in = sent[cycle];
      #2ns;
      if (cycle % 2 == 0) begin
        cfg_clk = 1'b1;
      end else begin
        core_clk = 1'b1;
      end
      #100ps;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #4900ps;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
      #2ns;

      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        int first;
        logic expected;
        first = cycle - SCAN_LENGTH[chain] + 1;
        if (first < 0) begin
          continue;
        end
        expected = sent[first][chain] ^ SCAN_INVERTED[chain];
        if (chain == SCAN_FLIP_CHAIN && cycle == SCAN_FLIP_CYCLE) begin
          expected = ~expected;
        end
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 4) begin
            $display("scan chain %0d: mismatch in cycle %0d, expected %b, got %b", chain, cycle, expected,
                     scan_out[chain]);
          end
        end
      end
      #1ns;
    end

    total = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, SCAN_LENGTH[chain],
               compared[chain], mismatches[chain]);
      total += mismatches[chain];
    end
    if (total != 0) begin
      $error("scan shift failed: %0d mismatches in %0d cycles", total, SCAN_CYCLES);
    end else begin
      $display("scan shift passed: %0d chains, %0d cycles", SCAN_CHAINS, SCAN_CYCLES);
    end
    $finish;
  end

endmodule
