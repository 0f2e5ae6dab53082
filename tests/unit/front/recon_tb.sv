// Unit bench of the reconstructor and the stack: angle sets and SNR mantissas in, every stack write
// and the final stack contents against the model.

module recon_tb;

  localparam int STIMULUS_MAX = 60000;
  localparam int WORDS_MAX = 2048;
  localparam logic [3:0] REPORT = 4'd1;
  localparam logic [3:0] ANGLE = 4'd2;
  localparam logic [3:0] SCALE = 4'd3;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = !clk;

  // vectors
  logic [87:0]  stimulus [STIMULUS_MAX];
  logic [139:0] unscaled [WORDS_MAX];
  logic [139:0] scaled [WORDS_MAX];
  logic [31:0]  counts [5];
  int           stimulus_count;
  int           word_count;
  int           gap_pct = 0;
  int           errors = 0;

  // bench view of the stack, indexed by {bank, address}
  logic [127:0] want_unscaled [2048];
  logic [127:0] want_scaled [2048];
  logic         expected [2048];
  int           written [2048];

  // reconstructor ports
  logic        angle_valid = 1'b0;
  logic        angle_psi = 1'b0;
  logic [8:0]  angle_value = '0;
  logic        angle_last = 1'b0;
  logic [2:0]  angle_base = '0;
  logic [1:0]  angle_ncm1 = '0;
  logic [6:0]  angle_group = '0;
  logic        angle_ready;
  logic        scale_valid = 1'b0;
  logic [79:0] scale_m = '0;
  logic        scale_ready;
  logic        report_done;
  logic        busy;
  logic        saturation;
  logic        write_en;
  logic [2:0]  write_bank;
  logic [7:0]  write_addr;
  logic [127:0] write_data;
  logic        read_en;
  logic [2:0]  read_bank;
  logic [7:0]  read_addr;
  logic [127:0] read_data;
  logic        stack_rd_en = 1'b0;
  logic [2:0]  stack_rd_bank = '0;
  logic [7:0]  stack_rd_addr = '0;

  txbf_recon dut (
    .clk          (clk),
    .reset        (reset),
    .reset_port_n (!reset),
    .scan_en      (1'b0),
    .groups_minus1(counts[2][6:0]),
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
    .stop         (1'b0),
    .report_done  (report_done),
    .busy         (busy),
    .saturation   (saturation),
    .write_en     (write_en),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_en      (read_en),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  txbf_stack u_stack (
    .clk          (clk),
    .reset        (reset),
    .reset_port_n (!reset),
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
    .stack_rd_data(read_data)
  );

  // Stimulus: one angle per cycle at most, the next scale set once the last one is taken
  int          position = 0;
  logic [2:0]  report_base_now = '0;
  logic [1:0]  report_ncm1_now = '0;
  logic [6:0]  group_now = '0;
  int          reports_seen = 0;
  int          reports_done = 0;
  int          first_cycle = -1;
  int          last_cycle = -1;
  int          cycle = 0;
  bit          saw_saturation = 1'b0;
  int          writes_checked = 0;

  always @(posedge clk) begin
    logic [87:0] item;
    bit          angle_free;
    cycle <= cycle + 1;
    if (!reset) begin
      if (scale_valid && scale_ready) begin
        scale_valid <= 1'b0;
      end
      angle_free = !angle_valid || angle_ready;
      if (angle_valid && angle_ready) begin
        angle_valid <= 1'b0;
        if (angle_last) begin
          group_now <= group_now + 7'd1;
        end
      end
      if (position < stimulus_count && angle_free) begin
        item = stimulus[position];
        case (item[87:84])
          REPORT: begin
            report_base_now <= item[4:2];
            report_ncm1_now <= item[1:0];
            group_now <= '0;
            reports_seen <= reports_seen + 1;
            if (first_cycle < 0) first_cycle = cycle;
            position <= position + 1;
          end
          ANGLE: begin
            if ($urandom_range(99) >= gap_pct) begin
              angle_valid <= 1'b1;
              angle_psi <= item[9];
              angle_value <= item[8:0];
              angle_last <= item[10];
              angle_base <= report_base_now;
              angle_ncm1 <= report_ncm1_now;
              angle_group <= (angle_valid && angle_ready && angle_last) ? group_now + 7'd1 : group_now;
              position <= position + 1;
            end
          end
          default: begin
            if (!scale_valid || scale_ready) begin
              scale_valid <= 1'b1;
              scale_m <= item[79:0];
              position <= position + 1;
            end
          end
        endcase
      end
      if (report_done) begin
        reports_done <= reports_done + 1;
        last_cycle = cycle;
      end
      if (saturation) saw_saturation = 1'b1;
    end
  end

  // Every write against the model: the first one of a word is V, the second S
  always @(posedge clk) begin
    int key;
    if (!reset && write_en) begin
      key = {write_bank, write_addr};
      if (!expected[key]) begin
        errors++;
        $display("UNIT FAIL write to bank %0d address %0d, which no column owns", write_bank, write_addr);
      end else if (written[key] == 0 && write_data !== want_unscaled[key]) begin
        errors++;
        if (errors < 10) $display("UNIT FAIL V word bank %0d address %0d: %h, model %h", write_bank, write_addr, write_data, want_unscaled[key]);
      end else if (written[key] == 1 && write_data !== want_scaled[key]) begin
        errors++;
        if (errors < 10) $display("UNIT FAIL S word bank %0d address %0d: %h, model %h", write_bank, write_addr, write_data, want_scaled[key]);
      end else if (written[key] >= 2) begin
        errors++;
        $display("UNIT FAIL bank %0d address %0d written a third time", write_bank, write_addr);
      end
      written[key] <= written[key] + 1;
      writes_checked <= writes_checked + 1;
    end
  end

  initial begin
    int reports;
    logic [127:0] word;
    void'($value$plusargs("gap=%d", gap_pct));
    $readmemh("counts.hex", counts);
    stimulus_count = int'(counts[0]);
    word_count = int'(counts[1]);
    reports = int'(counts[4]);
    $readmemh("stimulus.hex", stimulus, 0, stimulus_count - 1);
    $readmemh("unscaled.hex", unscaled, 0, word_count - 1);
    $readmemh("scaled.hex", scaled, 0, word_count - 1);
    for (int k = 0; k < 2048; k++) begin
      expected[k] = 1'b0;
      written[k] = 0;
    end
    for (int n = 0; n < word_count; n++) begin
      want_unscaled[unscaled[n][138:128]] = unscaled[n][127:0];
      want_scaled[scaled[n][138:128]] = scaled[n][127:0];
      expected[unscaled[n][138:128]] = 1'b1;
    end

    repeat (4) @(posedge clk);
    reset <= 1'b0;

    fork
      wait (reports_done == reports);
      begin
        repeat (400000) @(posedge clk);
        $display("UNIT FAIL watchdog: %0d of %0d reports done", reports_done, reports);
        $finish;
      end
    join_any
    repeat (4) @(posedge clk);
    if (busy) begin
      errors++;
      $display("UNIT FAIL reconstructor busy after the last report");
    end

    // every word written twice, and read back through the compute port
    for (int n = 0; n < word_count; n++) begin
      int key;
      key = int'(scaled[n][138:128]);
      if (written[key] != 2) begin
        errors++;
        if (errors < 10) $display("UNIT FAIL word %h written %0d times", key, written[key]);
      end
      @(negedge clk);
      stack_rd_en = 1'b1;
      {stack_rd_bank, stack_rd_addr} = 11'(key);
      @(negedge clk);
      stack_rd_en = 1'b0;
      repeat (2) @(negedge clk);
      word = read_data;
      if (word !== scaled[n][127:0]) begin
        errors++;
        if (errors < 10) $display("UNIT FAIL read back %h: %h, model %h", key, word, scaled[n][127:0]);
      end
    end

    if (saw_saturation !== counts[3][0]) begin
      errors++;
      $display("UNIT FAIL saturation %b, model %b", saw_saturation, counts[3][0]);
    end
    if (writes_checked != 2 * word_count) begin
      errors++;
      $display("UNIT FAIL %0d writes seen, %0d expected", writes_checked, 2 * word_count);
    end
    $display("FIGURE recon_cycles %0d (%0d reports, %0d words, %0d writes checked, angle gaps %0d%%)",
             last_cycle - first_cycle, reports, word_count, writes_checked, gap_pct);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
