// Channel stack of eight single-port banks, one per stacked stream, with their request registers in
// the bank channels. The reconstructor writes through one broadcast write port and reads during its
// scaling pass, and the compute side owns the read port once the compute phase has started. A read
// returns its word three cycles after the request, through an AND-OR chain over the banks into one
// read register.

module txbf_stack (
  input  logic         clk,
  input  logic         reset,
  // Assertions only. Unlike the registered reset, the port is defined from the first edge.
  input  logic         reset_port_n,
  input  logic         scan_en,

  // reconstructor
  input  logic         write_en,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         recon_rd_en,
  input  logic [2:0]   recon_rd_bank,
  input  logic [7:0]   recon_rd_addr,

  // compute side
  input  logic         stack_rd_en,
  input  logic [2:0]   stack_rd_bank,
  input  logic [7:0]   stack_rd_addr,
  output logic [127:0] stack_rd_data
);

  // Read request, from whichever side owns the port
  logic       read_en;
  logic [2:0] read_bank;
  logic [7:0] read_addr;

  assign read_en = recon_rd_en | stack_rd_en;
  assign read_bank = recon_rd_en ? recon_rd_bank : stack_rd_bank;
  assign read_addr = recon_rd_en ? recon_rd_addr : stack_rd_addr;

  logic [127:0] chain [8];
  logic [7:0]   selected;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         write_hit;
    logic         read_hit;
    logic         ce_q;
    logic         we_q;
    logic [7:0]   addr_q;
    logic [127:0] data_q;
    logic         select_request;
    logic         select_data;
    logic [127:0] rdata;
    logic         data_clk;

    assign write_hit = write_en && write_bank == 3'(b);
    assign read_hit = read_en && read_bank == 3'(b);

    // Request registers
    always_ff @(posedge clk) begin
      if (reset) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
        select_request <= 1'b0;
        select_data <= 1'b0;
      end else begin
        ce_q <= write_hit | read_hit;
        we_q <= write_hit;
        select_request <= read_hit;
        select_data <= select_request;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit | read_hit) begin
        addr_q <= write_hit ? write_addr : read_addr;
      end
    end

    txbf_clock_gate u_data_gate (
      .clk      (clk),
      .enable   (write_hit | reset),
      .scan_en  (scan_en),
      .clk_gated(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= write_data;
    end

    // The bank never sees an access while the scan chains shift.
    txbf_sram u_bank (
      .clk  (clk),
      .ce   (ce_q & ~scan_en),
      .we   (we_q & ~scan_en),
      .addr (addr_q),
      .wdata(data_q),
      .rdata(rdata)
    );

    // Read bus link
    if (b == 0) begin : g_first
      assign chain[b] = rdata & {128{select_data}};
    end else begin : g_next
      assign chain[b] = chain[b-1] | (rdata & {128{select_data}});
    end

    assign selected[b] = select_data;

    // The two sides never meet on one bank in one cycle.
    always_ff @(posedge clk) begin
      if (!reset && reset_port_n) begin
        assert (!(write_hit && read_hit)) else $error("stack bank %0d read and written in one cycle", b);
      end
    end
  end

  // Read register
  logic read_clk;

  txbf_clock_gate u_read_gate (
    .clk      (clk),
    .enable   ((|selected) | reset),
    .scan_en  (scan_en),
    .clk_gated(read_clk)
  );

  always_ff @(posedge read_clk) begin
    stack_rd_data <= chain[7];
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_port_n) begin
      assert (!(recon_rd_en && stack_rd_en)) else $error("stack read port requested by both sides");
    end
  end

endmodule
