// Feedback ingest and sounding control. Beats enter a two-entry queue behind a registered fb_tready,
// the parser checks each header in the order of the interface, and body beats fill a two-beat bit
// buffer from which the unpacker takes one field per cycle (average SNRs, the angle sets for the
// reconstructor, then the delta SNRs, which become SNR mantissas). The sounding state machine arms,
// collects, starts the compute phase once every report is scaled, and stops on an error or an abort,
// after which reports are discarded until the next arm.

module txbf_ingest
  import txbf_tables_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  // Assertions only. Unlike the registered reset, the port is defined from the first edge.
  input  logic         reset_port_n,
  input  logic         scan_en,

  // feedback stream
  input  logic [63:0]  fb_tdata,
  input  logic         fb_tvalid,
  input  logic         fb_tlast,
  output logic         fb_tready,

  // commands and the core copies of the configuration
  input  logic         arm_command,
  input  logic         clear_command,
  input  logic         abort_command,
  input  logic [3:0]   stations,
  input  logic [15:0]  nc_minus1,
  input  logic [6:0]   groups_minus1,
  input  logic [7:0]   sounding,

  // status
  output logic         busy,
  output logic         armed,
  output logic         done,
  output logic [3:0]   error,
  output logic         saturation,

  // compute side
  output logic         compute_start,
  output logic         compute_abort,
  output logic [3:0]   stream_exp [8],
  input  logic         compute_busy,
  input  logic         compute_done,
  input  logic         compute_sat,

  // reconstructor
  output logic         angle_valid,
  output logic         angle_psi,
  output logic [8:0]   angle_value,
  output logic         angle_last,
  output logic [2:0]   angle_base,
  output logic [1:0]   angle_ncm1,
  output logic [6:0]   angle_group,
  input  logic         angle_ready,
  output logic         scale_valid,
  output logic [79:0]  scale_m,
  input  logic         scale_ready,
  output logic         recon_stop,
  input  logic         recon_busy,
  input  logic         recon_report_done,
  input  logic         recon_sat
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_COLLECT,
    S_FINISH,
    S_COMPUTE,
    S_STOP
  } sounding_state_t;

  typedef enum logic [2:0] {
    P_HEADER,
    P_BODY,
    P_DISCARD,
    P_TAIL
  } parse_state_t;

  typedef enum logic [1:0] {
    U_AVERAGE,
    U_ANGLE,
    U_DELTA,
    U_DONE
  } unpack_phase_t;

  typedef enum logic [1:0] {
    F_AVERAGE,
    F_PHI,
    F_PSI,
    F_DELTA
  } field_kind_t;

  localparam logic [3:0] ERROR_RANGE = 4'd1;
  localparam logic [3:0] ERROR_REPEATED = 4'd2;
  localparam logic [3:0] ERROR_NC = 4'd3;
  localparam logic [3:0] ERROR_LENGTH = 4'd4;

  sounding_state_t state;
  parse_state_t    parse;

  logic parse_error;
  logic [3:0] parse_error_code;

  // ---------------------------------------------------------------------------------------------
  // Beat queue

  logic [63:0] queue_data [2];
  logic        queue_last [2];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic        fire;
  logic        pop;
  logic        ready_q;
  logic        last_pending;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_valid;
  logic [1:0]  queue_count_next;

  // The registered reset also shuts fb_tready, so that no beat is taken in the cycle in which the
  // reset first acts.
  assign fb_tready = ready_q & !reset;
  assign fire = fb_tvalid & fb_tready;
  assign head_valid = queue_count != 2'd0;
  assign head_data = queue_data[queue_read];
  assign head_last = queue_last[queue_read];
  assign queue_count_next = queue_count + 2'(fire) - 2'(pop);

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic        entry_clk;
    logic [63:0] data;
    logic        last;

    txbf_clock_gate u_gate (
      .clk      (clk),
      .enable   ((fire && queue_write == 1'(e)) || reset),
      .scan_en  (scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= fb_tdata;
      last <= fb_tlast;
    end

    assign queue_data[e] = data;
    assign queue_last[e] = last;
  end

  // fb_tready opens for collecting and for discarding. After a beat with fb_tlast it stays shut
  // until the parser has finished that report, so that nothing of the next report is taken before
  // we know whether one is still expected.
  logic intake_open;

  assign intake_open = state == S_STOP || state == S_COLLECT;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
      ready_q <= 1'b0;
    end else begin
      if (fire) begin
        queue_write <= !queue_write;
      end
      if (pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count_next;
      ready_q <= intake_open && queue_count_next <= 2'd1 && !(fire && fb_tlast) && !last_pending;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Header checks

  logic [2:0]  header_station;
  logic [1:0]  header_ncm1;
  logic [7:0]  header_sounding;
  logic [7:0]  received;
  logic [1:0]  station_ncm1;
  logic [2:0]  station_base;
  logic [8:0]  group_bits;
  logic [7:0]  groups;
  logic [15:0] body_bits;
  logic [9:0]  body_beats;

  assign header_station = head_data[2:0];
  assign header_ncm1 = head_data[4:3];
  assign header_sounding = head_data[15:8];
  assign station_ncm1 = nc_minus1[2*header_station +: 2];
  assign groups = {1'b0, groups_minus1} + 8'd1;

  always_comb begin
    station_base = '0;
    for (int s = 0; s < 7; s++) begin
      if (3'(s) < header_station) begin
        station_base = station_base + 3'(nc_minus1[2*s +: 2]) + 3'd1;
      end
    end
  end

  // Body length: 8 Nc + (16 Na + 4 Nc) G bits
  always_comb begin
    case (header_ncm1)
      2'd0:    group_bits = 9'd116;
      2'd1:    group_bits = 9'd216;
      2'd2:    group_bits = 9'd300;
      default: group_bits = 9'd368;
    endcase
  end

  assign body_bits = 16'(group_bits) * 16'(groups) + 16'({header_ncm1, 3'b000}) + 16'd8;
  assign body_beats = 10'((body_bits + 16'd63) >> 6);

  // ---------------------------------------------------------------------------------------------
  // Parser

  logic [9:0] expected_beats;
  logic [9:0] body_count;
  logic       append;
  logic       unpack_room;
  logic       unpack_finished;
  logic       header_ok;
  logic       all_received;
  logic       report_complete;

  assign all_received = received == 8'((9'd1 << stations) - 9'd1);

  always_comb begin
    pop = 1'b0;
    append = 1'b0;
    header_ok = 1'b0;
    parse_error = 1'b0;
    parse_error_code = '0;
    if (head_valid) begin
      if (state == S_STOP) begin
        pop = 1'b1;
      end else if (state == S_COLLECT) begin
        case (parse)
          P_HEADER: begin
            // another sounding's report is passed over without an error
            pop = 1'b1;
            if (header_sounding != sounding) begin
              header_ok = 1'b0;
            end else if (4'(header_station) >= stations) begin
              parse_error = 1'b1;
              parse_error_code = ERROR_RANGE;
            end else if (received[header_station]) begin
              parse_error = 1'b1;
              parse_error_code = ERROR_REPEATED;
            end else if (header_ncm1 != station_ncm1) begin
              parse_error = 1'b1;
              parse_error_code = ERROR_NC;
            end else if (head_last) begin
              parse_error = 1'b1;
              parse_error_code = ERROR_LENGTH;
            end else begin
              header_ok = 1'b1;
            end
          end
          P_BODY: begin
            if (unpack_room) begin
              pop = 1'b1;
              append = 1'b1;
              if (head_last != (body_count + 10'd1 == expected_beats)) begin
                parse_error = 1'b1;
                parse_error_code = ERROR_LENGTH;
              end
            end
          end
          P_DISCARD: begin
            pop = 1'b1;
          end
          default: begin
            pop = 1'b0;
          end
        endcase
      end
    end
  end

  assign report_complete = parse == P_TAIL && unpack_finished;

  always_ff @(posedge clk) begin
    if (reset) begin
      parse <= P_HEADER;
      last_pending <= 1'b0;
      received <= '0;
      expected_beats <= '0;
      body_count <= '0;
    end else begin
      if (fire && fb_tlast && state != S_STOP) begin
        last_pending <= 1'b1;
      end else if (state != S_COLLECT || parse_error || report_complete) begin
        last_pending <= 1'b0;
      end else if (pop && head_last && parse != P_BODY) begin
        last_pending <= 1'b0;
      end

      // after an arm the next beat is a header
      if (arm_command) begin
        parse <= P_HEADER;
        received <= '0;
      end else if (state == S_COLLECT) begin
        case (parse)
          P_HEADER: begin
            if (head_valid && header_sounding != sounding && !head_last) begin
              parse <= P_DISCARD;
            end
            if (header_ok) begin
              parse <= P_BODY;
              received[header_station] <= 1'b1;
              expected_beats <= body_beats;
              body_count <= '0;
            end
          end
          P_BODY: begin
            if (append) begin
              body_count <= body_count + 10'd1;
              if (head_last) begin
                parse <= P_TAIL;
              end
            end
          end
          P_DISCARD: begin
            if (pop && head_last) begin
              parse <= P_HEADER;
            end
          end
          default: begin
            if (report_complete) begin
              parse <= P_HEADER;
            end
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Bit buffer: two 64-bit halves written in turn, read through a 9-bit window at any bit

  logic [63:0]  buffer_half [2];
  logic         buffer_write;
  logic [6:0]   buffer_read;
  logic [7:0]   buffer_count;
  logic [127:0] buffer_bits;
  logic [135:0] buffer_wrap;
  logic [8:0]   window;
  logic         take;
  logic [3:0]   take_width;
  logic         buffer_clear;

  assign unpack_room = buffer_count <= 8'd64;
  assign buffer_bits = {buffer_half[1], buffer_half[0]};
  assign buffer_wrap = {buffer_bits[7:0], buffer_bits};
  assign window = 9'(buffer_wrap >> buffer_read);

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        half_clk;
    logic [63:0] bits;

    txbf_clock_gate u_gate (
      .clk      (clk),
      .enable   ((append && buffer_write == 1'(h)) || reset),
      .scan_en  (scan_en),
      .clk_gated(half_clk)
    );

    always_ff @(posedge half_clk) begin
      bits <= head_data;
    end

    assign buffer_half[h] = bits;
  end

  always_ff @(posedge clk) begin
    if (reset || buffer_clear) begin
      buffer_write <= 1'b0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      if (append) begin
        buffer_write <= !buffer_write;
      end
      if (take) begin
        buffer_read <= buffer_read + 7'(take_width);
      end
      buffer_count <= buffer_count + (append ? 8'd64 : 8'd0) - (take ? 8'(take_width) : 8'd0);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Unpacker: field order of the report body

  unpack_phase_t phase;
  logic [2:0]    report_base_q;
  logic [1:0]    column;
  logic          angle_part;
  logic [2:0]    angle_index;
  logic [6:0]    group;
  logic [1:0]    report_nc_minus1;
  logic [2:0]    column_fields;
  logic          field_free;
  logic          field_valid;
  field_kind_t   field_kind;
  logic [8:0]    field_value;
  logic [1:0]    field_column;
  logic [6:0]    field_group;
  logic          field_group_last;
  logic [8:0]    column_index [4];
  logic signed [4:0] column_exp [4];
  field_kind_t   next_kind;
  logic [8:0]    next_value;
  logic          next_group_last;

  // phi or psi fields per column: 7, 6, 5, 4
  assign column_fields = 3'd7 - 3'(column);

  always_comb begin
    next_group_last = 1'b0;
    case (phase)
      U_AVERAGE: begin
        next_kind = F_AVERAGE;
        take_width = 4'd8;
        next_value = 9'(signed'(window[7:0])) + 9'd88;
      end
      U_ANGLE: begin
        next_kind = angle_part ? F_PSI : F_PHI;
        take_width = angle_part ? 4'd7 : 4'd9;
        next_value = angle_part ? {2'b00, window[6:0]} : window;
        next_group_last = angle_part && angle_index == column_fields - 3'd1 && column == report_nc_minus1;
      end
      default: begin
        next_kind = F_DELTA;
        take_width = 4'd4;
        next_value = column_index[column] + {{3{window[3]}}, window[3:0], 2'b00};
      end
    endcase
  end

  assign take = phase != U_DONE && state == S_COLLECT && field_free && buffer_count >= 8'(take_width);
  assign unpack_finished = phase == U_DONE && !field_valid;
  assign buffer_clear = report_complete || state != S_COLLECT;

  always_ff @(posedge clk) begin
    if (reset || state != S_COLLECT || report_complete) begin
      phase <= U_DONE;
      column <= '0;
      angle_part <= 1'b0;
      angle_index <= '0;
      group <= '0;
    end else if (header_ok) begin
      phase <= U_AVERAGE;
      report_nc_minus1 <= header_ncm1;
      column <= '0;
      angle_part <= 1'b0;
      angle_index <= '0;
      group <= '0;
    end else if (take) begin
      case (phase)
        U_AVERAGE: begin
          column <= column + 2'd1;
          if (column == report_nc_minus1) begin
            column <= '0;
            phase <= U_ANGLE;
          end
        end
        U_ANGLE: begin
          angle_index <= angle_index + 3'd1;
          if (angle_index == column_fields - 3'd1) begin
            angle_index <= '0;
            angle_part <= !angle_part;
            if (angle_part) begin
              column <= column + 2'd1;
              if (column == report_nc_minus1) begin
                column <= '0;
                group <= group + 7'd1;
                if (group == groups_minus1) begin
                  group <= '0;
                  phase <= U_DELTA;
                end
              end
            end
          end
        end
        default: begin
          column <= column + 2'd1;
          if (column == report_nc_minus1) begin
            column <= '0;
            group <= group + 7'd1;
            if (group == groups_minus1) begin
              phase <= U_DONE;
            end
          end
        end
      endcase
    end
  end

  // Field register
  logic field_pass;
  logic lookup_wait;

  assign angle_valid = field_valid && (field_kind == F_PHI || field_kind == F_PSI);
  assign angle_psi = field_kind == F_PSI;
  assign angle_value = field_value;
  assign angle_last = field_group_last;
  assign angle_base = report_base_q;
  assign angle_ncm1 = report_nc_minus1;
  assign angle_group = field_group;
  assign lookup_wait = field_kind == F_DELTA && scale_valid;
  assign field_pass = angle_valid ? angle_ready : !lookup_wait;
  assign field_free = !field_valid || field_pass;

  always_ff @(posedge clk) begin
    if (reset || state != S_COLLECT) begin
      field_valid <= 1'b0;
    end else if (take) begin
      field_valid <= 1'b1;
    end else if (field_pass) begin
      field_valid <= 1'b0;
    end
  end

  logic field_clk;

  txbf_clock_gate u_field_gate (
    .clk      (clk),
    .enable   (take | reset),
    .scan_en  (scan_en),
    .clk_gated(field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_kind <= next_kind;
    field_value <= next_value;
    field_column <= column;
    field_group <= group;
    field_group_last <= next_group_last;
  end

  // ---------------------------------------------------------------------------------------------
  // SNR lookups: the stream exponent from an average SNR, the mantissa from a delta SNR

  logic               lookup;
  logic [15:0]        table_mantissa;
  logic signed [4:0]  table_exponent;
  logic signed [5:0]  mantissa_shift;
  logic [19:0]        mantissa;
  logic               scale_clk;

  assign lookup = field_valid && !angle_valid && !lookup_wait;
  assign table_mantissa = snr_ma(field_value);
  assign table_exponent = snr_ea(field_value);
  assign mantissa_shift = 6'(table_exponent) - 6'(column_exp[field_column]) + 6'sd2;
  assign mantissa = 20'(table_mantissa) << mantissa_shift[2:0];

  always_ff @(posedge clk) begin
    if (header_ok) begin
      report_base_q <= station_base;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup && field_kind == F_AVERAGE) begin
      column_index[field_column] <= field_value;
      column_exp[field_column] <= table_exponent;
    end
  end

  // e_k runs from -2 to 8, so its low four bits name it, 14 and 15 standing for -2 and -1.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 8; k++) begin
        stream_exp[k] <= '0;
      end
    end else if (lookup && field_kind == F_AVERAGE) begin
      stream_exp[report_base_q + 3'(field_column)] <= table_exponent[3:0];
    end
  end

  txbf_clock_gate u_scale_gate (
    .clk      (clk),
    .enable   ((lookup && field_kind == F_DELTA) || reset),
    .scan_en  (scan_en),
    .clk_gated(scale_clk)
  );

  // The column is decoded with constant slices, since the variable-offset write came out of the
  // netlist writer as a negative part-select that the simulator reads as zero for columns above 0.
  always_ff @(posedge scale_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (field_column == 2'(c)) begin
        scale_m[20*c +: 20] <= mantissa;
      end
    end
  end

  // The set is offered once the mantissa of the report's last column is in.
  always_ff @(posedge clk) begin
    if (reset || state == S_STOP || state == S_IDLE) begin
      scale_valid <= 1'b0;
    end else if (scale_valid && scale_ready) begin
      scale_valid <= 1'b0;
    end else if (lookup && field_kind == F_DELTA) begin
      scale_valid <= field_column == report_nc_minus1;
    end
  end

  // The lookup table covers every index that the field widths allow.
  always_ff @(posedge clk) begin
    if (!reset && reset_port_n && lookup && field_kind == F_DELTA) begin
      assert (mantissa_shift >= 6'sd0 && mantissa_shift <= 6'sd4) else $error("SNR mantissa shift out of range");
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Sounding state machine

  logic [3:0] scaled;
  logic [2:0] stop_wait;
  logic       saturation_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      error <= '0;
      saturation <= 1'b0;
      saturation_pending <= 1'b0;
      scaled <= '0;
      stop_wait <= '0;
      compute_start <= 1'b0;
      compute_abort <= 1'b0;
      recon_stop <= 1'b0;
    end else begin
      compute_start <= 1'b0;
      compute_abort <= 1'b0;
      recon_stop <= 1'b0;

      // Saturation of the reconstructor counts once its report has been taken whole.
      if (recon_sat) begin
        if (state == S_COLLECT && parse == P_BODY) begin
          saturation_pending <= 1'b1;
        end else begin
          saturation <= 1'b1;
        end
      end
      if (compute_sat) begin
        saturation <= 1'b1;
      end
      if (state == S_COLLECT && parse == P_BODY && append && head_last && !parse_error && (saturation_pending || recon_sat)) begin
        saturation <= 1'b1;
      end
      if (header_ok || parse_error) begin
        saturation_pending <= 1'b0;
      end

      if (recon_report_done) begin
        scaled <= scaled + 4'd1;
      end

      if (arm_command) begin
        state <= S_COLLECT;
        busy <= 1'b1;
        done <= 1'b0;
        error <= '0;
        saturation <= 1'b0;
        saturation_pending <= 1'b0;
        scaled <= '0;
      end else if (clear_command) begin
        done <= 1'b0;
        error <= '0;
        saturation <= 1'b0;
      end else begin
        case (state)
          S_COLLECT: begin
            if (abort_command) begin
              state <= S_STOP;
              recon_stop <= 1'b1;
              stop_wait <= '1;
            end else if (parse_error) begin
              state <= S_STOP;
              error <= parse_error_code;
              recon_stop <= 1'b1;
              stop_wait <= '1;
            end else if (report_complete && all_received) begin
              state <= S_FINISH;
            end
          end
          S_FINISH: begin
            if (abort_command) begin
              state <= S_STOP;
              recon_stop <= 1'b1;
              stop_wait <= '1;
            end else if (scaled == stations) begin
              state <= S_COMPUTE;
              compute_start <= 1'b1;
            end
          end
          S_COMPUTE: begin
            if (compute_done) begin
              state <= S_IDLE;
              busy <= 1'b0;
              done <= 1'b1;
            end else if (abort_command) begin
              state <= S_STOP;
              compute_abort <= 1'b1;
              stop_wait <= '1;
            end
          end
          S_STOP: begin
            if (stop_wait != '0) begin
              stop_wait <= stop_wait - 3'd1;
            end else if (!recon_busy && !compute_busy) begin
              busy <= 1'b0;
            end
          end
          default: begin
            busy <= 1'b0;
          end
        endcase
      end
    end
  end

  assign armed = state == S_COLLECT;

endmodule
