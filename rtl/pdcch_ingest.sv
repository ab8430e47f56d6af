// RE-stream slave that checks each frame, splits off the pilots and writes data REs to the RE buffer.
module pdcch_ingest
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] re_tdata,
  input  logic         re_tvalid,
  output logic         re_tready,
  input  logic         re_tlast,
  input  logic [15:0]  re_tuser,

  input  config_t      cfg,
  input  logic         cfg_valid,
  input  logic         eq_release,

  output logic         frame_start,
  output frame_ctx_t   frame_ctx,
  output logic         frame_drop,
  output logic         frame_good,
  output logic [7:0]   frame_regs_used,
  output logic [6:0]   frame_bundles,
  output logic [2:0]   frame_bundle_size,
  output logic [5:0]   frame_cces,
  output logic         frame_all_contiguous,
  output logic [1:0]   frame_symbols,
  output logic [9:0]   frame_run_ends,

  output logic [3:0]   rebuf_we,
  output logic [7:0]   rebuf_waddr,
  output logic [127:0] rebuf_wdata,

  output logic         gen_start,
  output logic [3:0]   gen_symbol,
  output logic [5:0]   gen_first_group,
  output logic         gen_skip,
  output logic [5:0]   gen_skip_groups,
  input  logic         gen_ready,

  output logic         pilot_valid,
  output logic [1:0]   pilot_index,
  output logic [63:0]  pilot_data,
  output logic [7:0]   pilot_reg,
  output logic [5:0]   pilot_bundle,
  output logic         pilot_fresh
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    POSITION,
    RUN,
    CONSUME,
    HOLD
  } state_t;

  state_t state;
  logic   ready;
  logic   accept;
  logic   first_accept;

  assign re_tready = ready;
  assign accept = re_tvalid && ready;
  assign first_accept = accept && (state == IDLE);

  // FRAME CONTEXT
  logic ctx_clk;

  pdcch_clock_gate u_ctx_gate (
    .clk         (clk),
    .enable      (first_accept | !rst_n),
    .test_enable (scan_en),
    .gclk        (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    frame_ctx.coreset_id <= re_tuser[13:12];
    frame_ctx.slot <= re_tuser[11:4];
    frame_ctx.cs <= cfg.coreset[re_tuser[13:12]];
    frame_ctx.set <= cfg.set;
    frame_ctx.rnti <= cfg.rnti;
    frame_ctx.llr_shift <= cfg.llr_shift;
  end

  // CONFIGURATION CHECK
  coreset_cfg_t cs;
  logic       check_clk;
  logic [7:0] check_regs;
  logic       check_range_ok;
  logic       check_shape_ok;
  logic [2:0] check_rows;
  logic [5:0] check_cces;
  logic       check_cces_ok;
  logic [6:0] bundles_next;
  logic       usable_frame;
  logic [5:0] last_rb;
  logic [1:0] last_symbol;
  logic [2:0] rb_per_bundle;
  logic       gapped;
  logic [5:0] first_group;
  logic [4:0][3:0] group_counts;
  logic [5:0] group_total;
  logic       groups_ok;

  assign cs = frame_ctx.cs;
  assign gen_first_group = first_group;

  function automatic logic rows_divide(input logic [6:0] count, input logic [2:0] rows);
    case (rows)
      3'd2: return !count[0];
      3'd3: return (count % 7'd3) == 7'd0;
      default: return !count[0] && (count % 7'd3) == 7'd0;
    endcase
  endfunction

  function automatic logic [5:0] lowest_group(input logic [44:0] map);
    logic [5:0] position;

    position = '0;
    for (int g = 44; g >= 0; g--) begin
      if (map[g]) begin
        position = 6'(g);
      end
    end
    return position;
  endfunction

  function automatic logic [3:0] group_count(input logic [8:0] map);
    logic [3:0] count;

    count = '0;
    for (int g = 0; g < 9; g++) begin
      count = count + 4'(map[g]);
    end
    return count;
  endfunction

  // N_RB against the group map
  assign groups_ok = !gapped || (9'(cs.n_rb) == 9'({group_total, 2'b00}) + 9'({group_total, 1'b0}));

  always_comb begin
    case (bundle_size(cs))
      3'd2: bundles_next = 7'(check_cces) * 7'd3;
      3'd3: bundles_next = 7'(check_cces) * 7'd2;
      default: bundles_next = 7'(check_cces);
    endcase
  end

  pdcch_clock_gate u_check_gate (
    .clk         (clk),
    .enable      ((state == CHECK) | !rst_n),
    .test_enable (scan_en),
    .gclk        (check_clk)
  );

  always_ff @(posedge check_clk) begin
    // first stage
    check_regs <= 8'(cs.n_rb * cs.n_sym);
    check_range_ok <= (cs.n_rb >= 7'd1) && (cs.n_rb <= 7'd64) && (cs.n_sym >= 2'd1);
    if (!cs.interleaved) begin
      check_shape_ok <= 1'b1;
    end else if (cs.n_sym == 2'd3) begin
      check_shape_ok <= (cs.rows_code != 2'd3) && (cs.bundle_code == 2'd1 || cs.bundle_code == 2'd2);
    end else begin
      check_shape_ok <= (cs.rows_code != 2'd3) && (cs.bundle_code == 2'd0 || cs.bundle_code == 2'd2);
    end
    check_rows <= row_count(cs);
    last_rb <= 6'(cs.n_rb - 7'd1);
    last_symbol <= cs.n_sym - 2'd1;
    case ({bundle_size(cs), cs.n_sym})
      {3'd6, 2'd1}: rb_per_bundle <= 3'd6;
      {3'd6, 2'd2}: rb_per_bundle <= 3'd3;
      {3'd6, 2'd3}: rb_per_bundle <= 3'd2;
      {3'd2, 2'd1}: rb_per_bundle <= 3'd2;
      default: rb_per_bundle <= 3'd1;
    endcase
    gapped <= cs.groups != '0;
    first_group <= lowest_group(cs.groups);
    for (int part = 0; part < 5; part++) begin
      group_counts[part] <= group_count(cs.groups[9 * part +: 9]);
    end

    // second stage
    check_cces <= 6'(check_regs / 8'd6);
    check_cces_ok <= check_regs >= 8'd6;
    group_total <= 6'(group_counts[0]) + 6'(group_counts[1]) + 6'(group_counts[2])
                   + 6'(group_counts[3]) + 6'(group_counts[4]);

    // third stage
    frame_cces <= check_cces;
    frame_regs_used <= 8'(check_cces) * 8'd6;
    frame_bundles <= bundles_next;
    frame_bundle_size <= bundle_size(cs);
    frame_all_contiguous <= cs.all_contiguous;
    frame_symbols <= cs.n_sym;
    if (cs.interleaved && !rows_divide(bundles_next, check_rows)) begin
      usable_frame <= 1'b0;
    end else begin
      usable_frame <= check_range_ok && check_shape_ok && check_cces_ok && groups_ok;
    end
  end

  // STREAM POSITION
  logic       count_clk;
  logic [2:0] beat;
  logic [5:0] rb;
  logic [1:0] symbol;
  logic [7:0] reg_index;
  logic [5:0] bundle;
  logic [2:0] rb_in_bundle;
  logic [2:0] rb_in_group;
  logic [9:0] group_mask;
  logic       first_of_symbol;
  logic       first_of_group;
  logic       last_of_group;
  logic       last_of_frame;

  assign first_of_symbol = (beat == 3'd0) && (rb == 6'd0);
  assign first_of_group = (beat == 3'd0) && (rb_in_group == 3'd0) && (rb != 6'd0);
  assign last_of_group = (beat == 3'd5) && (rb_in_group == 3'd5 || rb == last_rb);
  assign last_of_frame = (beat == 3'd5) && (rb == last_rb) && (symbol == last_symbol);

  pdcch_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (accept | (state == IDLE) | !rst_n),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || state == IDLE) begin
      beat <= accept ? 3'd1 : 3'd0;
      rb <= '0;
      symbol <= '0;
      reg_index <= '0;
      bundle <= '0;
      rb_in_bundle <= '0;
      rb_in_group <= '0;
      group_mask <= 10'd1;
    end else if (beat != 3'd5) begin
      beat <= beat + 3'd1;
    end else if (rb != last_rb) begin
      // next RB
      beat <= '0;
      rb <= rb + 6'd1;
      reg_index <= reg_index + 8'(cs.n_sym);
      if (rb_in_bundle == rb_per_bundle - 3'd1) begin
        rb_in_bundle <= '0;
        bundle <= bundle + 6'd1;
      end else begin
        rb_in_bundle <= rb_in_bundle + 3'd1;
      end
      if (rb_in_group == 3'd5) begin
        rb_in_group <= '0;
        group_mask <= group_mask << 1;
      end else begin
        rb_in_group <= rb_in_group + 3'd1;
      end
    end else begin
      // next symbol
      beat <= '0;
      rb <= '0;
      symbol <= symbol + 2'd1;
      reg_index <= 8'(symbol + 2'd1);
      bundle <= '0;
      rb_in_bundle <= '0;
      rb_in_group <= '0;
      group_mask <= 10'd1;
    end
  end

  // RB GROUP WALK
  // The walk restarts at each symbol's first beat and moves to the next set bit of the map at
  // each group's first beat. The next position and the gap are found from registers, because
  // groups are at least 36 beats apart. The stream input reaches only the clock-gate enable.
  logic        walk_clk;
  logic        walk_init;
  logic        walk_step;
  logic        walk_restart;
  logic [44:0] walk_left;
  logic [5:0]  walk_position;
  logic [5:0]  walk_next;
  logic [5:0]  walk_gap;
  logic        gap_ahead;
  logic [9:0]  run_ends;

  assign walk_restart = (state == CHECK) || first_of_symbol;
  assign walk_init = (state == CHECK) || (state == RUN && accept && first_of_symbol);
  assign walk_step = state == RUN && accept && first_of_group;
  assign gap_ahead = gapped && (walk_gap != 6'd0);

  pdcch_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_init | walk_step | !rst_n),
    .test_enable (scan_en),
    .gclk        (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (walk_restart) begin
      walk_position <= first_group;
      walk_left <= cs.groups & (cs.groups - 45'd1);
    end else begin
      walk_position <= walk_next;
      walk_left <= walk_left & (walk_left - 45'd1);
      gen_skip_groups <= walk_gap;
    end
  end

  always_ff @(posedge clk) begin
    walk_next <= lowest_group(walk_left);
    walk_gap <= walk_next - walk_position - 6'd1;
  end

  // last group of each run, for the finalize pass
  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      run_ends <= '0;
    end else if (state == RUN && accept && last_of_group && gapped && (gap_ahead || rb == last_rb)) begin
      run_ends <= run_ends | group_mask;
    end
  end

  assign frame_run_ends = run_ends;

  // INPUT REGISTER
  logic         in_clk;
  logic         in_valid;
  logic [127:0] in_data;
  logic [2:0]   in_beat;
  logic [7:0]   in_reg;
  logic [5:0]   in_bundle;
  logic         in_fresh;

  pdcch_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept | !rst_n),
    .test_enable (scan_en),
    .gclk        (in_clk)
  );

  // The beat number is reset so that the packing choice is defined from power-up.
  always_ff @(posedge in_clk) begin
    if (!rst_n) begin
      in_beat <= '0;
    end else begin
      in_beat <= beat;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data <= re_tdata;
    gen_symbol <= re_tuser[3:0];
    in_reg <= reg_index;
    in_bundle <= bundle;
    in_fresh <= (symbol == 2'd0) && (rb_in_bundle == 3'd0);
  end

  // FRAME CONTROL
  // The first beat of a symbol, or of a group after a gap, is held in the input register while
  // the pilot generator is positioned.
  logic       drop_pending;
  logic [1:0] check_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      in_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_good <= 1'b0;
      drop_pending <= 1'b0;
      frame_drop <= 1'b0;
      gen_start <= 1'b0;
      gen_skip <= 1'b0;
      check_step <= '0;
    end else begin
      in_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_good <= 1'b0;
      drop_pending <= 1'b0;
      frame_drop <= drop_pending;
      gen_start <= 1'b0;
      gen_skip <= 1'b0;

      case (state)
        IDLE: begin
          ready <= cfg_valid && !accept;
          if (accept) begin
            frame_start <= 1'b1;
            if (re_tlast) begin
              drop_pending <= 1'b1;
            end else begin
              state <= CHECK;
              check_step <= '0;
              gen_start <= 1'b1;
            end
          end
        end

        CHECK: begin
          check_step <= check_step + 2'd1;
          if (check_step == 2'd2) begin
            state <= POSITION;
          end
        end

        POSITION: begin
          if (!usable_frame) begin
            state <= CONSUME;
            ready <= 1'b1;
          end else if (gen_ready) begin
            state <= RUN;
            ready <= 1'b1;
            in_valid <= 1'b1;
          end
        end

        RUN: begin
          if (accept) begin
            if (re_tlast && !last_of_frame) begin
              // early end
              state <= IDLE;
              ready <= 1'b0;
              drop_pending <= 1'b1;
            end else if (last_of_frame) begin
              in_valid <= 1'b1;
              if (re_tlast) begin
                state <= HOLD;
                ready <= 1'b0;
                frame_good <= 1'b1;
              end else begin
                // late end
                state <= CONSUME;
              end
            end else if (first_of_symbol) begin
              state <= POSITION;
              ready <= 1'b0;
              gen_start <= 1'b1;
            end else if (first_of_group && gap_ahead) begin
              state <= POSITION;
              ready <= 1'b0;
              gen_skip <= 1'b1;
            end else begin
              in_valid <= 1'b1;
            end
          end
        end

        CONSUME: begin
          if (accept && re_tlast) begin
            state <= IDLE;
            ready <= 1'b0;
            drop_pending <= 1'b1;
          end
        end

        HOLD: begin
          if (eq_release) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
          ready <= 1'b0;
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // FRAME CHECK
  // A random start state can leave rst_n high in any state, so the check waits for the first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && state == POSITION) begin
      usable_check: assert (usable_frame == usable(cs));
    end
  end
`endif

  // PILOTS
  assign pilot_valid = in_valid && !in_beat[0];
  assign pilot_index = in_beat[2:1];
  assign pilot_data = in_data[127:64];
  assign pilot_reg = in_reg;
  assign pilot_bundle = in_bundle;
  assign pilot_fresh = in_fresh;

  // DATA RE PACKING
  // Words 0 to 3 of a REG complete on beats 1, 2, 3 and 5; word 4 follows word 3 one cycle later.
  logic         hold_clk;
  logic         hold_load;
  logic [63:0]  hold;
  logic         word_write;
  logic         tail_write;
  logic [127:0] word_data;
  logic [2:0]   word_index;
  logic [7:0]   word_base;
  logic         write_clk;

  assign hold_load = in_valid && (in_beat == 3'd0 || in_beat == 3'd1 || in_beat == 3'd4 || in_beat == 3'd5);
  assign word_write = in_valid && (in_beat == 3'd1 || in_beat == 3'd2 || in_beat == 3'd3 || in_beat == 3'd5);
  assign word_data = (in_beat == 3'd3) ? in_data : {in_data[63:0], hold};
  assign word_index = (in_beat == 3'd5) ? 3'd3 : in_beat - 3'd1;
  assign word_base = {in_reg[7:2], 2'b00} + {2'b00, in_reg[7:2]};

  pdcch_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (in_beat == 3'd1 || in_beat == 3'd5) begin
      hold <= in_data[127:64];
    end else begin
      hold <= in_data[63:0];
    end
  end

  // RE BUFFER WRITE
  pdcch_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (word_write | tail_write | !rst_n),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      rebuf_waddr <= '0;
    end else if (word_write) begin
      rebuf_waddr <= word_base + 8'(word_index);
    end else begin
      rebuf_waddr <= rebuf_waddr + 8'd1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (word_write) begin
      rebuf_wdata <= word_data;
    end else begin
      rebuf_wdata <= {64'd0, hold};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuf_we <= '0;
      tail_write <= 1'b0;
    end else begin
      tail_write <= word_write && (in_beat == 3'd5);
      if (word_write) begin
        rebuf_we <= 4'b0001 << in_reg[1:0];
      end else if (!tail_write) begin
        rebuf_we <= '0;
      end
    end
  end

endmodule
