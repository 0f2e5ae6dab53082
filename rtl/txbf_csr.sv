// Register block. The AXI4-Lite slave and the registers run on cfg_clk, arm and abort cross into the
// core domain as toggles, and the core keeps its own copies of SIZES, DIAG_LOAD and the sounding
// number from the arm on. The two clocks are timed together, so the cfg side reads core levels
// directly, and each of them holds for at least one cfg_clk cycle. While either reset is in force,
// and for a cfg_clk cycle after, the core follows the toggles without acting on them, and writes
// wait until the core has left that state.

module txbf_csr #(
  parameter int LANES = 4
) (
  input  logic        cfg_clk,
  input  logic        core_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AXI4-Lite slave
  // the low address bits are not decoded, and SIZES is the widest register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [11:0] csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic        csr_irq,

  // core domain
  output logic        core_reset,
  output logic        arm_command,
  output logic        clear_command,
  output logic        abort_command,
  output logic [3:0]  stations,
  output logic [15:0] nc_minus1,
  output logic [6:0]  groups_minus1,
  output logic [3:0]  streams,
  output logic [17:0] sigma,
  output logic [7:0]  sounding,
  input  logic        status_busy,
  input  logic        status_armed,
  input  logic        status_done,
  input  logic [3:0]  status_error,
  input  logic        status_saturation
);

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_SIZES = 10'h002;
  localparam logic [9:0] REG_DIAG_LOAD = 10'h003;
  localparam logic [9:0] REG_STATUS = 10'h004;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] REG_IRQ_STATUS = 10'h006;
  localparam logic [9:0] REG_CYCLES = 10'h007;

  localparam logic [3:0] ERROR_SIZES = 4'd5;
  localparam logic [3:0] ERROR_BUSY = 4'd6;

  // Reset inputs, registered once in their own domains
  logic cfg_reset;
  logic core_reset_q;

  always_ff @(posedge cfg_clk) begin
    cfg_reset <= !cfg_rst_n;
  end

  always_ff @(posedge core_clk) begin
    core_reset_q <= !core_rst_n;
  end

  assign core_reset = core_reset_q;

  // Command hold in the core domain: either reset, then two core cycles (one cfg cycle)
  logic [1:0] hold_tail;
  logic       hold;

  always_ff @(posedge core_clk) begin
    if (core_reset_q || cfg_reset) begin
      hold_tail <= 2'd2;
    end else if (hold_tail != 2'd0) begin
      hold_tail <= hold_tail - 2'd1;
    end
  end

  assign hold = core_reset_q | cfg_reset | (hold_tail != 2'd0);

  // cfg registers
  logic        arm_toggle;
  logic        arm_valid;
  logic        abort_toggle;
  logic [7:0]  sounding_q;
  logic [26:0] sizes_q;
  logic [17:0] diag_q;
  logic [1:0]  irq_enable_q;
  logic [1:0]  irq_status_q;
  logic [3:0]  error_q;
  logic        done_seen;
  logic        error_seen;

  // Command receiver in the core domain
  logic arm_copy;
  logic arm_ack;
  logic abort_copy;
  logic arm_request;
  logic abort_request;

  assign arm_request = !hold && (arm_toggle ^ arm_copy);
  assign abort_request = !hold && (abort_toggle ^ abort_copy);

  // The copies follow the toggles in every cycle, so a toggle that moved under hold is taken as
  // already served. arm_ack trails by one cycle, when the sounding control has acted on the arm.
  always_ff @(posedge core_clk) begin
    arm_copy <= arm_toggle;
    abort_copy <= abort_toggle;
    arm_ack <= arm_copy;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      arm_command <= 1'b0;
      clear_command <= 1'b0;
      abort_command <= 1'b0;
    end else begin
      arm_command <= arm_request & arm_valid;
      clear_command <= arm_request & !arm_valid;
      abort_command <= abort_request;
    end
  end

  // Streams of the current SIZES
  logic [4:0] sizes_streams;

  always_comb begin
    sizes_streams = 5'd0;
    for (int s = 0; s < 8; s++) begin
      if (4'(s) < sizes_q[3:0]) begin
        sizes_streams = sizes_streams + 5'(sizes_q[4+2*s +: 2]) + 5'd1;
      end
    end
  end

  // Core copies, taken with the arm
  logic core_copy_clk;
  logic core_copy_load;

  assign core_copy_load = arm_request & arm_valid;

  txbf_clock_gate u_core_copy_gate (
    .clk      (core_clk),
    .enable   (core_copy_load | core_reset_q),
    .scan_en  (scan_en),
    .clk_gated(core_copy_clk)
  );

  always_ff @(posedge core_copy_clk) begin
    if (core_reset_q) begin
      stations <= 4'd1;
      nc_minus1 <= '0;
      groups_minus1 <= '0;
      streams <= 4'd1;
      sigma <= '0;
      sounding <= '0;
    end else begin
      stations <= sizes_q[3:0];
      nc_minus1 <= sizes_q[19:4];
      groups_minus1 <= sizes_q[26:20];
      streams <= sizes_streams[3:0];
      sigma <= diag_q;
      sounding <= sounding_q;
    end
  end

  // Cycle count from the arm until the sounding ends
  logic [31:0] cycles;
  logic        cycles_clk;

  txbf_clock_gate u_cycles_gate (
    .clk      (core_clk),
    .enable   (arm_command | status_busy | core_reset_q),
    .scan_en  (scan_en),
    .clk_gated(cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (core_reset_q || arm_command) begin
      cycles <= '0;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

  // Status as software sees it. Between an arm write and the cycle in which the core has acted on
  // it, the core's levels still describe the last sounding and are masked.
  logic pending;
  logic busy_view;
  logic done_view;
  logic armed_view;
  logic saturation_view;

  assign pending = arm_toggle ^ arm_ack;
  assign busy_view = status_busy | (pending & arm_valid);
  assign armed_view = status_armed | (pending & arm_valid);
  assign done_view = status_done & !pending;
  assign saturation_view = status_saturation & !pending;

  // Write channel: address and data are taken together, and the write acts in that cycle. A write
  // taken in the cycle in which a reset reaches the core waits in a register until the core has
  // left its hold, so that it never acts while the core is in reset.
  logic        write_ready;
  logic        write_fire;
  logic        write_waiting;
  logic [9:0]  waiting_index;
  logic [26:0] waiting_data;
  logic        write_act;
  logic [9:0]  write_index;
  logic [26:0] write_value;

  assign write_fire = csr_awready & csr_awvalid & csr_wvalid;
  assign write_act = (write_fire | write_waiting) & !hold;
  assign write_index = write_waiting ? waiting_index : csr_awaddr[11:2];
  assign write_value = write_waiting ? waiting_data : csr_wdata[26:0];
  // The registered reset also shuts the ready outputs, so that nothing is taken in the cycle in which
  // the reset first acts.
  assign csr_awready = write_ready & !cfg_reset;
  assign csr_wready = write_ready & !cfg_reset;
  assign csr_bresp = 2'b00;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      write_ready <= 1'b0;
      write_waiting <= 1'b0;
      csr_bvalid <= 1'b0;
    end else begin
      write_ready <= csr_awvalid & csr_wvalid & !write_ready & !write_waiting & !csr_bvalid & !hold;
      if (write_fire && hold) begin
        write_waiting <= 1'b1;
      end else if (write_act) begin
        write_waiting <= 1'b0;
      end
      if (write_act) begin
        csr_bvalid <= 1'b1;
      end else if (csr_bready) begin
        csr_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_fire && hold) begin
      waiting_index <= csr_awaddr[11:2];
      waiting_data <= csr_wdata[26:0];
    end
  end

  // Decoded writes
  logic write_ctrl;
  logic write_sizes;
  logic write_diag;
  logic arm_write;
  logic abort_write;
  logic sizes_valid;
  logic refused;
  logic arm_accepted;

  assign write_ctrl = write_act && write_index == REG_CTRL;
  assign write_sizes = write_act && write_index == REG_SIZES;
  assign write_diag = write_act && write_index == REG_DIAG_LOAD;
  assign abort_write = write_ctrl & write_value[1];
  assign arm_write = write_ctrl & write_value[0] & !write_value[1];
  assign sizes_valid = sizes_q[3:0] != 4'd0 && sizes_q[3:0] <= 4'd8 && sizes_streams <= 5'd8;
  assign refused = busy_view & (arm_write | write_sizes | write_diag);
  assign arm_accepted = arm_write & !busy_view;

  // Configuration registers
  logic sizes_clk;
  logic diag_clk;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      sounding_q <= '0;
      irq_enable_q <= '0;
    end else if (write_act && !refused) begin
      if (write_index == REG_CTRL) begin
        sounding_q <= write_value[15:8];
      end
      if (write_index == REG_IRQ_ENABLE) begin
        irq_enable_q <= write_value[1:0];
      end
    end
  end

  txbf_clock_gate u_sizes_gate (
    .clk      (cfg_clk),
    .enable   ((write_sizes && !refused) || cfg_reset),
    .scan_en  (scan_en),
    .clk_gated(sizes_clk)
  );

  always_ff @(posedge sizes_clk) begin
    if (cfg_reset) begin
      sizes_q <= 27'd1;
    end else begin
      sizes_q <= write_value;
    end
  end

  txbf_clock_gate u_diag_gate (
    .clk      (cfg_clk),
    .enable   ((write_diag && !refused) || cfg_reset),
    .scan_en  (scan_en),
    .clk_gated(diag_clk)
  );

  always_ff @(posedge diag_clk) begin
    if (cfg_reset) begin
      diag_q <= '0;
    end else begin
      diag_q <= write_value[17:0];
    end
  end

  // Commands
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      arm_toggle <= 1'b0;
      arm_valid <= 1'b0;
      abort_toggle <= 1'b0;
    end else begin
      if (arm_accepted) begin
        arm_toggle <= !arm_toggle;
        arm_valid <= sizes_valid;
      end
      if (abort_write) begin
        abort_toggle <= !abort_toggle;
      end
    end
  end

  // Error code: the first error since the last arm
  logic       core_error_level;
  logic       core_error_take;
  logic       core_error_new;
  logic       refused_first;
  logic       done_event;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign core_error_level = status_error != 4'd0;
  assign core_error_take = error_q == 4'd0 && core_error_level && !pending;
  assign core_error_new = core_error_take & !error_seen;
  assign refused_first = refused && error_q == 4'd0;
  assign done_event = status_done & !done_seen & !pending;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      error_q <= '0;
    end else if (arm_accepted) begin
      error_q <= sizes_valid ? 4'd0 : ERROR_SIZES;
    end else if (refused_first) begin
      error_q <= ERROR_BUSY;
    end else if (core_error_take) begin
      error_q <= status_error;
    end
  end

  // Levels already present when the cfg reset ends raise no interrupt.
  always_ff @(posedge cfg_clk) begin
    done_seen <= status_done;
    error_seen <= core_error_level;
  end

  // Interrupt
  assign irq_set[0] = done_event;
  assign irq_set[1] = (arm_accepted & !sizes_valid) | refused_first | core_error_new;
  assign irq_clear = (write_act && write_index == REG_IRQ_STATUS) ? write_value[1:0] : 2'b00;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
    end
  end

  assign csr_irq = |(irq_status_q & irq_enable_q);

  // Read channel
  logic        read_ready;
  logic        read_fire;
  logic [31:0] read_value;
  logic        read_clk;

  assign read_fire = csr_arready & csr_arvalid;
  assign csr_arready = read_ready & !cfg_reset;
  assign csr_rresp = 2'b00;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      read_ready <= 1'b0;
      csr_rvalid <= 1'b0;
    end else begin
      read_ready <= csr_arvalid & !read_ready & !csr_rvalid;
      if (read_fire) begin
        csr_rvalid <= 1'b1;
      end else if (csr_rready) begin
        csr_rvalid <= 1'b0;
      end
    end
  end

  always_comb begin
    case (csr_araddr[11:2])
      REG_ID:         read_value = {16'h7B0F, 8'h01, 8'(LANES)};
      REG_CTRL:       read_value = {16'h0000, sounding_q, 8'h00};
      REG_SIZES:      read_value = {5'h00, sizes_q};
      REG_DIAG_LOAD:  read_value = {14'h0000, diag_q};
      REG_STATUS:     read_value = {23'h000000, saturation_view, error_q, 1'b0, armed_view, done_view, busy_view};
      REG_IRQ_ENABLE: read_value = {30'h00000000, irq_enable_q};
      REG_IRQ_STATUS: read_value = {30'h00000000, irq_status_q};
      REG_CYCLES:     read_value = cycles;
      default:        read_value = '0;
    endcase
  end

  txbf_clock_gate u_read_gate (
    .clk      (cfg_clk),
    .enable   (read_fire | cfg_reset),
    .scan_en  (scan_en),
    .clk_gated(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (cfg_reset) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= read_value;
    end
  end

endmodule
