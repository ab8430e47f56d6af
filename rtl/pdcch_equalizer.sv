// Equalizer that combines both antennas of every data RE and writes QPSK LLR words to the LLR store.
module pdcch_equalizer
  import pdcch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              est_done,
  // Only the CORESET size, bundle size and LLR shift are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_ctx_t        frame_ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]        llr_half_free,

  output logic              eq_active,
  output logic              eq_release,

  output logic [3:0]        rebuf_re,
  output logic [3:0][7:0]   rebuf_raddr,
  input  logic [3:0][127:0] rebuf_rdata,

  output logic              eq_est_ce,
  output logic [7:0]        eq_est_addr,
  input  logic [63:0]       estmem_rdata,

  output logic              eq_claim,
  output logic              eq_claim_half,
  output logic              eq_half_done,

  output logic              llr_wr_announce,
  output logic              llr_wr_en,
  output logic [1:0]        llr_wr_bank,
  output logic [5:0]        llr_wr_addr,
  output logic [255:0]      llr_wr_data,

  output logic [15:0]       eq_cycles,
  output logic              eq_cycles_valid
);

  // LANE ARRANGEMENT
  // A lane does one antenna of one RE per cycle, so two lanes take one RE.
  localparam int LANES = EQ_LANES;
  localparam int SLOTS = (LANES == 4) ? 2 : 1;        // REs entering per cycle
  localparam int PAIR_CYCLES = 36 / LANES;            // cycles per REG pair, one LLR group each
  localparam int ODD_START = 18 / LANES;              // first cycle of the pair's odd REG
  localparam int WORD_STEP = 4 / LANES;               // cycles between RE-buffer words of one REG
  localparam int GROUP_BITS = LANES * LLR_BITS;
  localparam int PACK_BITS = 2 * REG_LLR_BITS;

  // lanes pair up the two antennas of an RE, so three lanes are not supported
  lanes_supported: assert property (@(posedge clk) LANES == 1 || LANES == 2 || LANES == 4);

  // PAIR SCHEDULE
  // Every REG pair takes PAIR_CYCLES steps. Step c feeds antenna products c*LANES
  // to c*LANES+LANES-1 of the pair's 36, and the RE-buffer words are read in the
  // step whose REs first need them. The fetch and feed views of a step come two
  // and three cycles after its read addresses are decided.
  // A REG's estimate is read at its first step and its scale two steps later. The
  // scale then lands a cycle before the REG's first RE reaches the antenna sum, and
  // after the last RE of the previous REG of the same parity has passed it.
  function automatic int unsigned step_re(input logic [5:0] step, input int unsigned slot);
    int unsigned position;
    position = 32'(step);
    return position * LANES / 2 + slot;
  endfunction

  function automatic logic re_read(input logic [5:0] step, input int unsigned odd);
    int unsigned position;
    int unsigned start;
    position = 32'(step);
    start = odd * ODD_START;
    return position >= start && position - start <= 4 * WORD_STEP && (position - start) % WORD_STEP == 0;
  endfunction

  function automatic logic [2:0] re_word(input logic [5:0] step, input int unsigned odd);
    int unsigned position;
    position = 32'(step);
    return 3'((position - odd * ODD_START) / WORD_STEP);
  endfunction

  function automatic logic slot_odd(input logic [5:0] step, input int unsigned slot);
    return step_re(step, slot) >= 9;
  endfunction

  function automatic logic slot_high(input logic [5:0] step, input int unsigned slot);
    return step_re(step, slot) % 9 % 2 == 1;
  endfunction

  // The first slot reads the older word when both slots do not share one.
  function automatic logic slot_previous(input logic [5:0] step);
    int unsigned first;
    int unsigned second;
    first = step_re(step, 0);
    second = step_re(step, 1);
    return (first / 9 != second / 9) || ((first % 9) / 2 != (second % 9) / 2);
  endfunction

  function automatic logic estimate_read(input logic [5:0] step);
    return step == 6'd0 || step == 6'(ODD_START);
  endfunction

  function automatic logic scale_read(input logic [5:0] step);
    return step == 6'd2 || step == 6'(ODD_START + 2);
  endfunction

  // CONTROL STATE
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT_HALF,
    STATE_RUN,
    STATE_FLUSH
  } state_t;

  state_t      state;
  logic        running;
  logic        write_busy;            // LLR words of the claimed half still to come
  logic        pair_end;
  logic        final_step;
  logic        claim_now;

  logic [6:0]  pair;
  logic [5:0]  step;
  logic [7:0]  word_base;             // first RE-buffer word of the pair's REGs
  logic [2:0]  bundle_position;
  logic [5:0]  bundle_index;

  // CORESET SETTINGS
  // Latched at est_done, because frame_ctx moves on to the next frame after eq_release.
  // The CCE count follows a cycle later, out of the divider's way.
  logic        config_load;
  logic        config_derive;
  logic        config_gclk;
  logic [7:0]  reg_total;
  logic [2:0]  bundle_size_q;
  logic [4:0]  llr_shift;
  logic [5:0]  cce_total;
  logic [6:0]  last_pair;
  logic [4:0]  last_word;

  assign config_load = (state == STATE_IDLE) && est_done;
  assign cce_total = 6'(reg_total / 8'd6);

  pdcch_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    reg_total <= reg_count(frame_ctx.cs);
    bundle_size_q <= bundle_size(frame_ctx.cs);
    llr_shift <= frame_ctx.llr_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_derive <= 1'b0;
    end else begin
      config_derive <= config_load;
    end
  end

  always_ff @(posedge clk) begin
    if (config_derive) begin
      last_pair <= 7'(3 * cce_total - 1);
      last_word <= 5'(cce_total - 6'd1);
    end
  end

  // STATE MACHINE
  // eq_release comes in the cycle in which the last read data leaves the memories,
  // so eq_active still holds their ports while they are read.
  logic last_read;                    // last read addresses at the memories

  assign running = (state == STATE_RUN);
  assign pair_end = (step == 6'(PAIR_CYCLES - 1));
  assign final_step = running && pair_end && (pair == last_pair);
  assign claim_now = (state == STATE_WAIT_HALF) && !write_busy && (llr_half_free != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      eq_active <= 1'b0;
      eq_release <= 1'b0;
      eq_claim <= 1'b0;
      eq_claim_half <= 1'b0;
    end else begin
      eq_claim <= claim_now;
      eq_release <= last_read;
      case (state)
        STATE_IDLE: begin
          if (est_done) begin
            eq_active <= 1'b1;
            state <= STATE_WAIT_HALF;
          end
        end
        STATE_WAIT_HALF: begin
          if (claim_now) begin
            eq_claim_half <= !llr_half_free[0];
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (final_step) begin
            state <= STATE_FLUSH;
          end
        end
        default: begin
          if (eq_release) begin
            eq_active <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // STATE CHECK
  // A random start state can leave rst_n high in any state, so the check waits for the first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end

    if (reset_seen && rst_n) begin
      assert (!est_done || state == STATE_IDLE);
    end
  end
`endif

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= '0;
      step <= '0;
      word_base <= '0;
      bundle_position <= '0;
      bundle_index <= '0;
    end else if (claim_now) begin
      pair <= '0;
      step <= '0;
      word_base <= '0;
      bundle_position <= '0;
      bundle_index <= '0;
    end else if (running) begin
      if (pair_end) begin
        step <= '0;
        pair <= pair + 7'd1;
        if (pair[0]) begin
          word_base <= word_base + 8'd5;
        end
      end else begin
        step <= step + 6'd1;
      end
      if (scale_read(step)) begin
        if (bundle_position == bundle_size_q - 3'd1) begin
          bundle_position <= '0;
          bundle_index <= bundle_index + 6'd1;
        end else begin
          bundle_position <= bundle_position + 3'd1;
        end
      end
    end
  end

  // MEMORY READS
  // REG 2*pair+odd is in bank {pair[0], odd}, both at word_base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuf_re <= '0;
      rebuf_raddr <= '0;
      eq_est_ce <= 1'b0;
      eq_est_addr <= '0;
    end else begin
      rebuf_re <= '0;
      for (int odd = 0; odd < 2; odd++) begin
        if (running && re_read(step, odd)) begin
          rebuf_re[{pair[0], 1'(odd)}] <= 1'b1;
          rebuf_raddr[{pair[0], 1'(odd)}] <= word_base + 8'(re_word(step, odd));
        end
      end
      eq_est_ce <= running && (estimate_read(step) || scale_read(step));
      if (running && estimate_read(step)) begin
        eq_est_addr <= {pair, step >= 6'(ODD_START)};
      end else if (running && scale_read(step)) begin
        eq_est_addr <= {2'b11, bundle_index};
      end
    end
  end

  // STEP DELAY
  logic       fetch_valid_1;
  logic       fetch_valid_2;
  logic [5:0] fetch_step_1;
  logic [5:0] fetch_step_2;
  logic       fetch_pair_odd_1;
  logic       fetch_pair_odd_2;
  logic       feed_valid;
  logic [5:0] feed_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_1 <= 1'b0;
      fetch_valid_2 <= 1'b0;
      last_read <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      fetch_valid_1 <= running;
      fetch_valid_2 <= fetch_valid_1;
      last_read <= final_step;
      feed_valid <= fetch_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    fetch_step_1 <= step;
    fetch_step_2 <= fetch_step_1;
    fetch_pair_odd_1 <= pair[0];
    fetch_pair_odd_2 <= fetch_pair_odd_1;
    feed_step <= fetch_step_2;
  end

  // RE WINDOW
  // Read data is valid for one cycle only, so it is captured into the newest word,
  // and at four lanes the word before it is kept for REs that straddle two words.
  logic         re_load;
  logic         re_gclk;
  logic [1:0]   re_bank;
  logic [127:0] re_word_new;

  assign re_load = fetch_valid_2 && (re_read(fetch_step_2, 0) || re_read(fetch_step_2, 1));
  assign re_bank = {fetch_pair_odd_2, re_read(fetch_step_2, 1)};

  pdcch_clock_gate u_re_gate (
    .clk         (clk),
    .enable      (re_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (re_gclk)
  );

  always_ff @(posedge re_gclk) begin
    re_word_new <= rebuf_rdata[re_bank];
  end

  if (LANES == 4) begin : g_re_old
    logic [127:0] re_word_old;

    always_ff @(posedge re_gclk) begin
      if (re_read(fetch_step_2, 0) && re_read(fetch_step_2, 1)) begin
        re_word_old <= rebuf_rdata[{fetch_pair_odd_2, 1'b0}];
      end else begin
        re_word_old <= re_word_new;
      end
    end
  end

  // ESTIMATES AND SCALES
  // One word of each per REG of the pair, even REG in entry 0.
  logic [1:0][63:0] estimate;
  logic [1:0][15:0] scale;

  for (genvar odd = 0; odd < 2; odd++) begin : g_estimate
    logic estimate_load;
    logic scale_load;
    logic estimate_gclk;
    logic scale_gclk;
    logic read_odd;

    assign read_odd = (fetch_step_2 >= 6'(ODD_START)) == (odd == 1);
    assign estimate_load = fetch_valid_2 && estimate_read(fetch_step_2) && read_odd;
    assign scale_load = fetch_valid_2 && scale_read(fetch_step_2) && read_odd;

    pdcch_clock_gate u_estimate_gate (
      .clk         (clk),
      .enable      (estimate_load | !rst_n),
      .test_enable (scan_en),
      .gclk        (estimate_gclk)
    );

    pdcch_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (scale_load | !rst_n),
      .test_enable (scan_en),
      .gclk        (scale_gclk)
    );

    logic [63:0] estimate_word;
    logic [15:0] scale_word;

    always_ff @(posedge estimate_gclk) begin
      estimate_word <= estmem_rdata;
    end

    always_ff @(posedge scale_gclk) begin
      scale_word <= estmem_rdata[15:0];
    end

    assign estimate[odd] = estimate_word;
    assign scale[odd] = scale_word;
  end

  // OPERANDS
  // Lane k takes antenna k mod 2 of slot k div 2; a single lane alternates antennas.
  logic                operand_valid;
  logic                operand_gclk;
  logic [SLOTS-1:0]    operand_odd;
  logic signed [15:0]  operand_h_i [LANES];
  logic signed [15:0]  operand_h_q [LANES];
  logic signed [15:0]  operand_y_i [LANES];
  logic signed [15:0]  operand_y_q [LANES];

  pdcch_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (feed_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (operand_gclk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    localparam int SLOT = lane / 2;
    logic [127:0] word;
    logic [63:0]  re;
    logic [63:0]  h;
    logic         antenna;

    if (LANES == 1) begin : g_alternate
      assign antenna = feed_step[0];
    end else begin : g_fixed
      assign antenna = 1'(lane % 2);
    end

    if (LANES == 4 && SLOT == 0) begin : g_straddle
      assign word = slot_previous(feed_step) ? g_re_old.re_word_old : re_word_new;
    end else begin : g_newest
      assign word = re_word_new;
    end

    assign re = slot_high(feed_step, SLOT) ? word[127:64] : word[63:0];
    assign h = estimate[slot_odd(feed_step, SLOT)];

    always_ff @(posedge operand_gclk) begin
      operand_y_i[lane] <= antenna ? re[47:32] : re[15:0];
      operand_y_q[lane] <= antenna ? re[63:48] : re[31:16];
      operand_h_i[lane] <= antenna ? h[47:32] : h[15:0];
      operand_h_q[lane] <= antenna ? h[63:48] : h[31:16];
    end
  end

  always_ff @(posedge operand_gclk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      operand_odd[slot] <= slot_odd(feed_step, slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= feed_valid;
    end
  end

  // BYTE PRODUCTS
  // Each 16x16 product of the complex multiply is split at the received sample's
  // byte boundary. Terms are h_I y_I, h_Q y_Q, h_I y_Q and h_Q y_I.
  logic                partial_valid;
  logic                partial_gclk;
  logic [SLOTS-1:0]    partial_odd;
  logic signed [23:0]  partial_low [LANES][4];
  logic signed [23:0]  partial_high [LANES][4];

  pdcch_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (partial_gclk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_multiply
    logic signed [23:0] h_i;
    logic signed [23:0] h_q;
    logic signed [23:0] y_i_low;
    logic signed [23:0] y_q_low;
    logic signed [23:0] y_i_high;
    logic signed [23:0] y_q_high;

    assign h_i = 24'(operand_h_i[lane]);
    assign h_q = 24'(operand_h_q[lane]);
    assign y_i_low = 24'($signed({1'b0, operand_y_i[lane][7:0]}));
    assign y_q_low = 24'($signed({1'b0, operand_y_q[lane][7:0]}));
    assign y_i_high = 24'($signed(operand_y_i[lane][15:8]));
    assign y_q_high = 24'($signed(operand_y_q[lane][15:8]));

    always_ff @(posedge partial_gclk) begin
      partial_low[lane][0] <= h_i * y_i_low;
      partial_low[lane][1] <= h_q * y_q_low;
      partial_low[lane][2] <= h_i * y_q_low;
      partial_low[lane][3] <= h_q * y_i_low;
      partial_high[lane][0] <= h_i * y_i_high;
      partial_high[lane][1] <= h_q * y_q_high;
      partial_high[lane][2] <= h_i * y_q_high;
      partial_high[lane][3] <= h_q * y_i_high;
    end
  end

  always_ff @(posedge partial_gclk) begin
    partial_odd <= operand_odd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  // ANTENNA TERMS
  // t_I = h_I y_I + h_Q y_Q and t_Q = h_I y_Q - h_Q y_I of one antenna.
  logic                term_valid;
  logic                term_gclk;
  logic [SLOTS-1:0]    term_odd;
  logic signed [32:0]  term_i [LANES];
  logic signed [32:0]  term_q [LANES];

  pdcch_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (partial_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (term_gclk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    always_ff @(posedge term_gclk) begin
      term_i[lane] <= ((33'(partial_high[lane][0]) + 33'(partial_high[lane][1])) <<< 8)
                    + 33'(partial_low[lane][0]) + 33'(partial_low[lane][1]);
      term_q[lane] <= ((33'(partial_high[lane][2]) - 33'(partial_high[lane][3])) <<< 8)
                    + 33'(partial_low[lane][2]) - 33'(partial_low[lane][3]);
    end
  end

  always_ff @(posedge term_gclk) begin
    term_odd <= partial_odd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= partial_valid;
    end
  end

  // ANTENNA SUM
  // v = (t0 + t1 + 2^13) >>> 14, I to the even lane and Q to the odd lane of a slot.
  // The scale of the RE's bundle is registered once per lane here.
  logic                combined_valid;
  logic                combined_load;
  logic                combined_last;
  logic                combined_gclk;
  logic signed [19:0]  combined_value [LANES];
  logic [15:0]         combined_scale [LANES];
  logic [5:0]          group_count;

  pdcch_clock_gate u_combined_gate (
    .clk         (clk),
    .enable      (combined_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (combined_gclk)
  );

  if (LANES == 1) begin : g_sum_serial
    // The antennas arrive in successive cycles, and Q leaves one cycle after I.
    logic                operand_antenna;
    logic                partial_antenna;
    logic                term_antenna;
    logic                held_q_pending;
    logic                accumulate_gclk;
    logic                held_gclk;
    logic                first_load;
    logic                second_load;
    logic signed [32:0]  accumulated_i;
    logic signed [32:0]  accumulated_q;
    logic signed [33:0]  sum_i;
    logic signed [33:0]  sum_q;
    logic signed [19:0]  held_q;

    always_ff @(posedge operand_gclk) begin
      operand_antenna <= feed_step[0];
    end

    always_ff @(posedge partial_gclk) begin
      partial_antenna <= operand_antenna;
    end

    always_ff @(posedge term_gclk) begin
      term_antenna <= partial_antenna;
    end

    assign first_load = term_valid && !term_antenna;
    assign second_load = term_valid && term_antenna;
    assign combined_load = second_load || held_q_pending;
    assign sum_i = 34'(accumulated_i) + 34'(term_i[0]) + 34'sd8192;
    assign sum_q = 34'(accumulated_q) + 34'(term_q[0]) + 34'sd8192;

    pdcch_clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (first_load | !rst_n),
      .test_enable (scan_en),
      .gclk        (accumulate_gclk)
    );

    pdcch_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (second_load | !rst_n),
      .test_enable (scan_en),
      .gclk        (held_gclk)
    );

    always_ff @(posedge accumulate_gclk) begin
      accumulated_i <= term_i[0];
      accumulated_q <= term_q[0];
    end

    always_ff @(posedge held_gclk) begin
      held_q <= 20'(sum_q >>> 14);
      combined_scale[0] <= scale[term_odd[0]];
    end

    always_ff @(posedge combined_gclk) begin
      combined_value[0] <= held_q_pending ? held_q : 20'(sum_i >>> 14);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_q_pending <= 1'b0;
      end else begin
        held_q_pending <= second_load;
      end
    end
  end else begin : g_sum_parallel
    assign combined_load = term_valid;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic signed [33:0] sum_i;
      logic signed [33:0] sum_q;

      assign sum_i = 34'(term_i[2 * slot]) + 34'(term_i[2 * slot + 1]) + 34'sd8192;
      assign sum_q = 34'(term_q[2 * slot]) + 34'(term_q[2 * slot + 1]) + 34'sd8192;

      always_ff @(posedge combined_gclk) begin
        combined_value[2 * slot] <= 20'(sum_i >>> 14);
        combined_value[2 * slot + 1] <= 20'(sum_q >>> 14);
        combined_scale[2 * slot] <= scale[term_odd[slot]];
        combined_scale[2 * slot + 1] <= scale[term_odd[slot]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
      combined_last <= 1'b0;
      group_count <= '0;
    end else begin
      combined_valid <= combined_load;
      if (claim_now) begin
        group_count <= '0;
      end else if (combined_load) begin
        combined_last <= (group_count == 6'(PAIR_CYCLES - 1));
        if (group_count == 6'(PAIR_CYCLES - 1)) begin
          group_count <= '0;
        end else begin
          group_count <= group_count + 6'd1;
        end
      end
    end
  end

  // NOISE SCALING
  // v times the unsigned scale as two byte products, joined in the next stage.
  logic                product_valid;
  logic                product_last;
  logic                product_gclk;
  logic signed [27:0]  product_low [LANES];
  logic signed [27:0]  product_high [LANES];

  pdcch_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (combined_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (product_gclk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scale
    logic signed [27:0] value;
    logic signed [27:0] scale_low;
    logic signed [27:0] scale_high;

    assign value = 28'(combined_value[lane]);
    assign scale_low = 28'($signed({1'b0, combined_scale[lane][7:0]}));
    assign scale_high = 28'($signed({1'b0, combined_scale[lane][15:8]}));

    always_ff @(posedge product_gclk) begin
      product_low[lane] <= value * scale_low;
      product_high[lane] <= value * scale_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= combined_valid;
      product_last <= combined_valid && combined_last;
    end
  end

  logic                weighted_valid;
  logic                weighted_last;
  logic                weighted_gclk;
  logic signed [35:0]  weighted [LANES];

  pdcch_clock_gate u_weighted_gate (
    .clk         (clk),
    .enable      (product_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (weighted_gclk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_join
    always_ff @(posedge weighted_gclk) begin
      weighted[lane] <= (36'(product_high[lane]) <<< 8) + 36'(product_low[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weighted_valid <= 1'b0;
      weighted_last <= 1'b0;
    end else begin
      weighted_valid <= product_valid;
      weighted_last <= product_valid && product_last;
    end
  end

  // ROUND, LIMIT AND PACK
  // With u = 2w >>> LLR_SHIFT, the rounded value (w + 2^(S-1)) >>> S is (u + 1) >>> 1,
  // which also gives w itself for a shift of 0. The limits are decided on u.
  logic [GROUP_BITS-1:0] group;
  logic [PACK_BITS-1:0]  llr_pack;
  logic                  pack_gclk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_limit
    logic signed [36:0]  halves;
    logic [LLR_BITS-1:0] rounded;
    logic [LLR_BITS-1:0] llr;

    assign halves = $signed({weighted[lane], 1'b0}) >>> llr_shift;
    assign rounded = halves[7:1] + 7'(halves[0]);

    always_comb begin
      if (halves > 37'sd126) begin
        llr = 7'd63;
      end else if (halves < -37'sd127) begin
        llr = 7'h41;                      // -63
      end else begin
        llr = rounded;
      end
    end

    assign group[LLR_BITS * lane +: LLR_BITS] = llr;
  end

  pdcch_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (weighted_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (pack_gclk)
  );

  always_ff @(posedge pack_gclk) begin
    llr_pack <= {group, llr_pack[PACK_BITS-1:GROUP_BITS]};
  end

  assign llr_wr_data = {2'b00, llr_pack[PACK_BITS-1:REG_LLR_BITS], 2'b00, llr_pack[REG_LLR_BITS-1:0]};

  // LLR WRITES
  // Pair q goes to bank q mod 3, word q div 3 of the claimed half.
  logic [4:0] write_word;
  logic       write_final;

  assign write_final = llr_wr_en && (llr_wr_bank == 2'd2) && (write_word == last_word);
  assign llr_wr_addr = {eq_claim_half, write_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_wr_announce <= 1'b0;
      llr_wr_en <= 1'b0;
      llr_wr_bank <= '0;
      write_word <= '0;
      write_busy <= 1'b0;
      eq_half_done <= 1'b0;
    end else begin
      llr_wr_announce <= product_valid && product_last;
      llr_wr_en <= weighted_valid && weighted_last;
      eq_half_done <= write_final;
      if (claim_now) begin
        llr_wr_bank <= '0;
        write_word <= '0;
        write_busy <= 1'b1;
      end else if (llr_wr_en) begin
        if (llr_wr_bank == 2'd2) begin
          llr_wr_bank <= '0;
          write_word <= write_word + 5'd1;
        end else begin
          llr_wr_bank <= llr_wr_bank + 2'd1;
        end
        if (write_final) begin
          write_busy <= 1'b0;
        end
      end
    end
  end

  // EQUALIZATION TIME
  // Counted from the cycle of the first RE-buffer read to that of the last LLR write.
  logic count_start;
  logic counting;
  logic count_load;
  logic count_gclk;

  assign count_start = running && (pair == 7'd0) && (step == 6'd0);
  assign count_load = count_start || (counting && !write_final);

  pdcch_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (!rst_n) begin
      eq_cycles <= '0;
    end else if (count_start) begin
      eq_cycles <= 16'd1;
    end else begin
      eq_cycles <= eq_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      eq_cycles_valid <= 1'b0;
    end else begin
      counting <= count_start || (counting && !write_final);
      eq_cycles_valid <= write_final;
    end
  end

endmodule
