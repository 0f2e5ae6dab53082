// Lane bench: every operation of the vector file, back to back and with gaps, checked bit for bit

module tb_lane;

  logic        clk = 1'b0;
  logic [17:0] op_a_re;
  logic [17:0] op_a_im;
  logic [17:0] op_b_re;
  logic [17:0] op_b_im;
  logic        op_conj;
  logic        op_sub;
  logic        op_first;
  logic [4:0]  op_shift;
  logic        op_pre_en;
  logic [37:0] op_pre_re;
  logic [37:0] op_pre_im;
  logic [4:0]  op_pre_shift;
  logic [17:0] res_re;
  logic [17:0] res_im;
  logic        res_sat;
  logic [40:0] res_raw_re;
  logic [40:0] res_raw_im;

  txbf_lane dut (.*);

  always #1 clk = ~clk;

  // expected results, indexed by the cycle in which they are sampled
  localparam int DEPTH = 1 << 16;
  logic        due [DEPTH];
  logic [17:0] due_re [DEPTH];
  logic [17:0] due_im [DEPTH];
  logic        due_sat [DEPTH];
  logic        due_raw_check [DEPTH];
  logic [40:0] due_raw_re [DEPTH];
  logic [40:0] due_raw_im [DEPTH];

  // preloads, due two cycles after the first product's operands
  logic        pre_due [DEPTH];
  logic [37:0] pre_due_re [DEPTH];
  logic [37:0] pre_due_im [DEPTH];
  logic [4:0]  pre_due_code [DEPTH];

  int cycle = 0;
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (due[cycle % DEPTH]) begin
      due[cycle % DEPTH] <= 1'b0;
      checked <= checked + 1;
      if (res_re !== due_re[cycle % DEPTH] || res_im !== due_im[cycle % DEPTH]
          || res_sat !== due_sat[cycle % DEPTH]) begin
        errors <= errors + 1;
        $display("lane mismatch at cycle %0d: got %h %h sat %b, expected %h %h sat %b", cycle,
                 res_re, res_im, res_sat, due_re[cycle % DEPTH], due_im[cycle % DEPTH],
                 due_sat[cycle % DEPTH]);
      end
    end
    if (due_raw_check[(cycle + 1) % DEPTH]) begin
      due_raw_check[(cycle + 1) % DEPTH] <= 1'b0;
      if (res_raw_re !== due_raw_re[(cycle + 1) % DEPTH] || res_raw_im !== due_raw_im[(cycle + 1) % DEPTH]) begin
        errors <= errors + 1;
        $display("lane raw mismatch at cycle %0d: got %h %h, expected %h %h", cycle, res_raw_re,
                 res_raw_im, due_raw_re[(cycle + 1) % DEPTH], due_raw_im[(cycle + 1) % DEPTH]);
      end
    end
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    op_pre_en <= pre_due[(cycle + 1) % DEPTH];
    op_pre_re <= pre_due_re[(cycle + 1) % DEPTH];
    op_pre_im <= pre_due_im[(cycle + 1) % DEPTH];
    op_pre_shift <= pre_due_code[(cycle + 1) % DEPTH];
    pre_due[(cycle + 1) % DEPTH] <= 1'b0;
  end

  initial begin
    int file;
    int count;
    int length;
    int shift;
    int pre_en;
    longint pre_re;
    longint pre_im;
    int pre_code;
    int exp_re;
    int exp_im;
    int exp_sat;
    longint exp_raw_re;
    longint exp_raw_im;
    int a_re;
    int a_im;
    int b_re;
    int b_im;
    int conj;
    int sub;
    int ops = 0;
    string path;

    for (int i = 0; i < DEPTH; i++) begin
      due[i] = 1'b0;
      due_raw_check[i] = 1'b0;
      pre_due[i] = 1'b0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "lane_ops.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    op_first = 1'b0;
    @(posedge clk);
    while ($fscanf(file, "%d %h %d %h %h %h %h %h %d %h %h", length, shift, pre_en, pre_re, pre_im,
                   pre_code, exp_re, exp_im, exp_sat, exp_raw_re, exp_raw_im) == 11) begin
      for (int p = 0; p < length; p++) begin
        count = $fscanf(file, "%h %h %h %h %d %d", a_re, a_im, b_re, b_im, conj, sub);
        if (count != 6) begin
          $fatal(1, "short product line");
        end
        op_a_re <= 18'(a_re);
        op_a_im <= 18'(a_im);
        op_b_re <= 18'(b_re);
        op_b_im <= 18'(b_im);
        op_conj <= 1'(conj);
        op_sub <= 1'(sub);
        op_first <= p == 0;
        op_shift <= 5'(shift);
        if (p == 0) begin
          pre_due[(cycle + 2) % DEPTH] = 1'(pre_en);
          pre_due_re[(cycle + 2) % DEPTH] = 38'(pre_re);
          pre_due_im[(cycle + 2) % DEPTH] = 38'(pre_im);
          pre_due_code[(cycle + 2) % DEPTH] = 5'(pre_code);
        end
        if (p == length - 1) begin
          due[(cycle + 5) % DEPTH] = 1'b1;
          due_re[(cycle + 5) % DEPTH] = 18'(exp_re);
          due_im[(cycle + 5) % DEPTH] = 18'(exp_im);
          due_sat[(cycle + 5) % DEPTH] = 1'(exp_sat);
          if (shift == 0) begin
            due_raw_check[(cycle + 5) % DEPTH] = 1'b1;
            due_raw_re[(cycle + 5) % DEPTH] = 41'(exp_raw_re);
            due_raw_im[(cycle + 5) % DEPTH] = 41'(exp_raw_im);
          end
        end
        @(posedge clk);
      end
      ops++;
      // a gap after some operations, with garbage on the inputs
      if (ops % 7 == 3) begin
        op_first <= 1'b0;
        op_a_re <= 18'($urandom);
        op_b_re <= 18'($urandom);
        repeat (ops % 5) @(posedge clk);
      end
    end
    repeat (12) @(posedge clk);
    $display("lane: %0d operations, %0d results checked, %0d errors", ops, checked, errors);
    if (errors != 0 || checked != ops) begin
      $fatal(1, "lane bench FAILED");
    end
    $display("lane bench PASSED");
    $finish;
  end

endmodule
