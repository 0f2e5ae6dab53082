// Output stage
//
// The columns leave in order of group and stream: once a column's 1/||w|| is back and a beat slot is
// free, its eight weights are read one a cycle, scaled by o_a = sat12(rnd(w_a y, 24 - k)) on two
// multipliers and gathered into one beat. The head of a four-entry skid buffer drives pc_ and holds a
// beat until it is accepted. After an abort the stage finishes the group that it has begun.

module txbf_out #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  k_streams,
  input  logic [6:0]  last_group,
  input  logic        abort_req,

  // 1/||w|| of each lane's column
  input  logic        nrm_out_valid,
  input  logic [2:0]  nrm_out_lane,
  input  logic [16:0] nrm_out_y,
  input  logic [4:0]  nrm_out_k,

  // weights, read in the same cycle
  output logic [2:0]  out_rd_lane,
  output logic [2:0]  out_rd_ant,
  input  logic [17:0] out_w_re,
  input  logic [17:0] out_w_im,

  output logic        out_round_done,
  output logic        out_done,
  output logic        out_abort_idle,
  output logic        out_sat,

  output logic [191:0] pc_tdata,
  output logic        pc_tvalid,
  output logic        pc_tlast,
  output logic [9:0]  pc_tuser,
  input  logic        pc_tready
);

  // Norms waiting for their columns
  logic        norm_valid_q [LANES];
  logic [16:0] norm_y_q [LANES];
  logic [4:0]  norm_k_q [LANES];

  // Next column to start, and the column being read
  logic [2:0]  next_lane_q;
  logic [1:0]  next_round_q;
  logic [7:0]  next_group_q;
  logic        col_active_q;
  logic [2:0]  col_ant_q;
  logic [2:0]  col_lane_q;
  logic [9:0]  col_user_q;
  logic        col_round_end_q;
  logic        col_group_end_q;
  logic [16:0] col_y_q;
  logic [4:0]  col_k_q;
  logic        mid_group_q;
  logic [2:0]  pending_q;
  logic [2:0]  count_q;

  logic [3:0]  next_stream;
  logic [3:0]  round_columns;
  logic        next_round_end;
  logic        next_group_end;
  logic        next_norm_ready;
  logic        col_end;
  logic        start;
  logic        push;
  logic        pop;

  assign next_stream = 4'(next_round_q) * 4'(LANES) + 4'(next_lane_q);
  assign round_columns = k_streams - 4'(next_round_q) * 4'(LANES) > 4'(LANES) ? 4'(LANES)
                         : k_streams - 4'(next_round_q) * 4'(LANES);
  assign next_round_end = 4'(next_lane_q) + 4'd1 == round_columns;
  assign next_group_end = next_stream + 4'd1 == k_streams;
  assign col_end = col_active_q && col_ant_q == 3'd7;

  always_comb begin
    next_norm_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (next_lane_q == 3'(lane) && norm_valid_q[lane]) begin
        next_norm_ready = 1'b1;
      end
    end
  end

  // A column follows the last read of the one before if its norm is back and a beat slot is free.
  // After an abort only the columns of a group already begun may start.
  assign start = (!col_active_q || col_end) && next_norm_ready && next_group_q <= {1'b0, last_group}
                 && count_q + pending_q + 3'(col_active_q) < 3'd4
                 && (!abort_req || mid_group_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_lane_q <= '0;
      next_round_q <= '0;
      next_group_q <= '0;
      col_active_q <= 1'b0;
      col_ant_q <= '0;
      mid_group_q <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        norm_valid_q[lane] <= 1'b0;
      end
    end else begin
      if (start) begin
        col_active_q <= 1'b1;
        col_ant_q <= '0;
        mid_group_q <= !next_group_end;
        if (!next_round_end) begin
          next_lane_q <= next_lane_q + 3'd1;
        end else if (!next_group_end) begin
          next_lane_q <= '0;
          next_round_q <= next_round_q + 2'd1;
        end else begin
          next_lane_q <= '0;
          next_round_q <= '0;
          next_group_q <= next_group_q + 8'd1;
        end
      end else if (col_end) begin
        col_active_q <= 1'b0;
      end else if (col_active_q) begin
        col_ant_q <= col_ant_q + 3'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (nrm_out_valid && nrm_out_lane == 3'(lane)) begin
          norm_valid_q[lane] <= 1'b1;
        end else if (start && next_lane_q == 3'(lane)) begin
          norm_valid_q[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (nrm_out_valid && nrm_out_lane == 3'(lane)) begin
        norm_y_q[lane] <= nrm_out_y;
        norm_k_q[lane] <= nrm_out_k;
      end
    end
    if (start) begin
      col_lane_q <= next_lane_q;
      col_user_q <= {next_group_q[6:0], next_stream[2:0]};
      col_round_end_q <= next_round_end;
      col_group_end_q <= next_group_end;
      for (int lane = 0; lane < LANES; lane++) begin
        if (next_lane_q == 3'(lane)) begin
          col_y_q <= norm_y_q[lane];
          col_k_q <= norm_k_q[lane];
        end
      end
    end
  end

  assign out_rd_lane = col_lane_q;
  assign out_rd_ant = col_ant_q;

  // the lane products of a round are free once its last column has been read
  logic round_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      round_done_q <= 1'b0;
    end else begin
      round_done_q <= col_end && col_round_end_q;
    end
  end

  assign out_round_done = round_done_q;

  // Scaling pipeline: weight register, partial products, biased products, rounding and saturation
  logic        sc1_valid_q;
  logic        sc1_last_q;
  logic [17:0] sc1_re_q;
  logic [17:0] sc1_im_q;
  logic [16:0] sc1_y_q;
  logic [4:0]  sc1_k_q;
  logic [9:0]  sc1_user_q;
  logic        sc1_tlast_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sc1_valid_q <= 1'b0;
      sc1_last_q <= 1'b0;
    end else begin
      sc1_valid_q <= col_active_q;
      sc1_last_q <= col_end;
    end
  end

  always_ff @(posedge clk) begin
    sc1_re_q <= out_w_re;
    sc1_im_q <= out_w_im;
    sc1_y_q <= col_y_q;
    sc1_k_q <= col_k_q;
    sc1_user_q <= col_user_q;
    sc1_tlast_q <= col_group_end_q;
  end

  logic signed [26:0] sc2_re_hi_q;
  logic signed [26:0] sc2_re_lo_q;
  logic signed [26:0] sc2_im_hi_q;
  logic signed [26:0] sc2_im_lo_q;
  logic        sc2_valid_q;
  logic        sc2_last_q;
  logic [4:0]  sc2_shift_q;
  logic        sc2_re_neg_q;
  logic        sc2_im_neg_q;
  logic [9:0]  sc2_user_q;
  logic        sc2_tlast_q;
  logic signed [9:0] y_hi;
  logic signed [9:0] y_lo;

  assign y_hi = $signed({2'b00, sc1_y_q[16:9]});
  assign y_lo = $signed({1'b0, sc1_y_q[8:0]});

  always_ff @(posedge clk) begin
    if (reset) begin
      sc2_valid_q <= 1'b0;
      sc2_last_q <= 1'b0;
    end else begin
      sc2_valid_q <= sc1_valid_q;
      sc2_last_q <= sc1_last_q;
    end
  end

  always_ff @(posedge clk) begin
    sc2_re_hi_q <= $signed(sc1_re_q) * y_hi;
    sc2_re_lo_q <= $signed(sc1_re_q) * y_lo;
    sc2_im_hi_q <= $signed(sc1_im_q) * y_hi;
    sc2_im_lo_q <= $signed(sc1_im_q) * y_lo;
    sc2_shift_q <= 5'd24 - sc1_k_q;
    sc2_re_neg_q <= sc1_re_q[17];
    sc2_im_neg_q <= sc1_im_q[17];
    sc2_user_q <= sc1_user_q;
    sc2_tlast_q <= sc1_tlast_q;
  end

  // the sign of w y is the sign of w, since y is positive
  logic [35:0] bias;

  assign bias = 36'd1 << (sc2_shift_q - 5'd1);

  logic signed [35:0] sc3_re_q;
  logic signed [35:0] sc3_im_q;
  logic        sc3_valid_q;
  logic        sc3_last_q;
  logic [4:0]  sc3_shift_q;
  logic [9:0]  sc3_user_q;
  logic        sc3_tlast_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sc3_valid_q <= 1'b0;
      sc3_last_q <= 1'b0;
    end else begin
      sc3_valid_q <= sc2_valid_q;
      sc3_last_q <= sc2_last_q;
    end
  end

  always_ff @(posedge clk) begin
    sc3_re_q <= (36'(sc2_re_hi_q) <<< 9) + 36'(sc2_re_lo_q) + $signed(bias - 36'(sc2_re_neg_q));
    sc3_im_q <= (36'(sc2_im_hi_q) <<< 9) + 36'(sc2_im_lo_q) + $signed(bias - 36'(sc2_im_neg_q));
    sc3_shift_q <= sc2_shift_q;
    sc3_user_q <= sc2_user_q;
    sc3_tlast_q <= sc2_tlast_q;
  end

  logic signed [35:0] scaled_re;
  logic signed [35:0] scaled_im;
  logic        over_re;
  logic        over_im;

  assign scaled_re = sc3_re_q >>> sc3_shift_q;
  assign scaled_im = sc3_im_q >>> sc3_shift_q;
  assign over_re = scaled_re[35:11] != {25{scaled_re[35]}};
  assign over_im = scaled_im[35:11] != {25{scaled_im[35]}};

  // Beat assembly: the weights shift in from the top, antenna 7 last
  logic [191:0] beat_q;
  logic        beat_valid_q;
  logic [9:0]  beat_user_q;
  logic        beat_tlast_q;
  logic        sat_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      sat_q <= 1'b0;
    end else begin
      beat_valid_q <= sc3_valid_q && sc3_last_q;
      sat_q <= sc3_valid_q && (over_re || over_im);
    end
  end

  always_ff @(posedge clk) begin
    if (sc3_valid_q) begin
      beat_q <= {over_im ? {scaled_im[35], {11{!scaled_im[35]}}} : scaled_im[11:0],
                 over_re ? {scaled_re[35], {11{!scaled_re[35]}}} : scaled_re[11:0],
                 beat_q[191:24]};
    end
    beat_user_q <= sc3_user_q;
    beat_tlast_q <= sc3_tlast_q;
  end

  assign out_sat = sat_q;
  assign push = beat_valid_q;

  // Beats started but not yet in the skid buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending_q + 3'(col_end) - 3'(push);
    end
  end

  // Skid buffer: entry 0 drives the port
  logic [191:0] skid_data_q [4];
  logic [9:0]  skid_user_q [4];
  logic        skid_last_q [4];

  assign pop = pc_tvalid && pc_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < 4; e++) begin
        skid_user_q[e] <= '0;
        skid_last_q[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (push && 3'(e) == count_q - 3'(pop)) begin
          skid_user_q[e] <= beat_user_q;
          skid_last_q[e] <= beat_tlast_q;
        end else if (pop && e < 3) begin
          skid_user_q[e] <= skid_user_q[e + 1];
          skid_last_q[e] <= skid_last_q[e + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (push && 3'(e) == count_q - 3'(pop)) begin
        skid_data_q[e] <= beat_q;
      end else if (pop && e < 3) begin
        skid_data_q[e] <= skid_data_q[e + 1];
      end
    end
  end

  assign pc_tvalid = count_q != 3'd0;
  assign pc_tdata = skid_data_q[0];
  assign pc_tuser = skid_user_q[0];
  assign pc_tlast = skid_last_q[0];

  // The last beat of the sounding, and idle after an abort
  logic out_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_done_q <= 1'b0;
    end else begin
      out_done_q <= pop && pc_tlast && pc_tuser[9:3] == last_group;
    end
  end

  assign out_done = out_done_q;
  assign out_abort_idle = !mid_group_q && !col_active_q && pending_q == 3'd0 && count_q == 3'd0;

endmodule
