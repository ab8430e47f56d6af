// Candidate unit: LLR half contexts, candidate starts, CCE interleaving, bank read issue and replay.
module pdcch_candidates
  import pdcch_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frame_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_ctx_t       frame_ctx,           // the LLR shift is not used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             frame_drop,
  input  logic             eq_claim,
  input  logic             eq_claim_half,
  input  logic             eq_half_done,
  input  logic             llr_wr_announce,
  output logic [1:0]       llr_half_free,
  output logic [2:0]       llr_rd_en,
  output logic [2:0][5:0]  llr_rd_addr,
  output logic             issue_valid,
  output logic [5:0]       issue_slot_load,
  output logic [5:0][2:0]  issue_slot_select,   // bank * 2 + REG half
  output logic             issue_beat_done,
  output logic [3:0]       issue_seq,
  output logic [15:0]      issue_tag,
  output logic             issue_last,
  output logic             issue_final,         // last beat of the CORESET
  input  logic [3:0]       xbar_next_seq,
  input  logic             xbar_miss,
  input  logic             xbar_taken,
  input  logic             xbar_final_taken,
  output logic             ev_frame_done,
  output logic             ev_al_skip
);

  localparam int PAIRS = N_SETS * 5;
  localparam int BEAT_SLOTS = 8;

  localparam logic [1:0] SIZE_2 = 2'd0;
  localparam logic [1:0] SIZE_3 = 2'd1;
  localparam logic [1:0] SIZE_6 = 2'd2;

  // TYPES
  typedef struct packed {
    logic [3:0]  number;                      // configured CORESET number, for hashing
    logic [7:0]  slot;
    logic [15:0] rnti;
    logic        hash_needed;                 // some active set is UE specific
    logic [6:0]  n_rb;
    logic [1:0]  n_sym;
    logic [1:0]  size_code;
    logic [1:0]  rows_code;
    logic [8:0]  shift_index;
  } hash_job_t;

  typedef struct packed {
    logic [N_SETS-1:0]           active;
    logic [N_SETS-1:0]           common;
    logic [N_SETS-1:0][4:0][3:0] count;       // candidates, at most 8
  } set_list_t;

  typedef struct packed {
    logic [5:0]      n_cce;
    logic [6:0]      n_bundles;
    logic [5:0]      columns;
    logic [5:0]      shift_mod;
    logic [4:0][4:0] y_mod;
  } half_hash_t;

  typedef struct packed {
    logic       half;
    logic [3:0] set;
    logic [2:0] level;
    logic [2:0] m;
    logic       coreset_last;
  } cand_id_t;

  typedef struct packed {
    cand_id_t   id;
    logic [3:0] index;
    logic       last;
  } cce_id_t;

  typedef struct packed {
    logic [1:0] bank;
    logic [4:0] word;
    logic       odd;
  } bundle_ref_t;

  typedef struct packed {
    logic              half;
    logic [1:0]        size_code;
    bundle_ref_t [2:0] bundle;
    logic [15:0]       tag;
    logic              last;
    logic              coreset_last;
  } beat_t;

  typedef struct packed {
    logic [5:0][1:0] slot_bank;
    logic [5:0]      slot_high;
    logic [5:0][4:0] slot_word;
    logic [5:0][1:0] slot_group;
    logic [1:0]      group_last;
    logic            half;
    logic [3:0]      seq;
    logic [15:0]     tag;
    logic            last;
    logic            coreset_last;
  } decoded_t;

  // FUNCTIONS
  function automatic logic [1:0] size_code_of(input logic interleaved, input logic [1:0] bundle_code);
    if (!interleaved || (bundle_code > 2'd1)) begin
      return SIZE_6;
    end
    return (bundle_code == 2'd1) ? SIZE_3 : SIZE_2;
  endfunction

  function automatic set_list_t sets_of(input logic [1:0] coreset_id,
                                        input set_cfg_t [N_SETS-1:0] set);
    set_list_t sets;
    for (int s = 0; s < N_SETS; s++) begin
      sets.active[s] = set[s].enable && (set[s].coreset == coreset_id);
      sets.common[s] = set[s].common;
      for (int k = 0; k < 5; k++) begin
        sets.count[s][k] = (set[s].candidates[k] > 4'd8) ? 4'd8 : set[s].candidates[k];
      end
    end
    return sets;
  endfunction

  // One-hot lowest set bit, with a logarithmic prefix OR.
  function automatic logic [PAIRS-1:0] lowest_one(input logic [PAIRS-1:0] bits);
    logic [PAIRS-1:0] below;
    below = bits;
    for (int step = 1; step < PAIRS; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~(below << 1);
  endfunction

  // floor(t / (m_last + 1)) by reciprocal, exact for t up to 255.
  function automatic logic [5:0] divide_by_count(input logic [7:0] t, input logic [2:0] m_last);
    case (m_last)
      3'd0: return 6'(t);
      3'd1: return 6'(t >> 1);
      3'd2: return 6'((17'(t) * 17'd171) >> 9);
      3'd3: return 6'(t >> 2);
      3'd4: return 6'((18'(t) * 18'd205) >> 10);
      3'd5: return 6'((18'(t) * 18'd171) >> 10);
      3'd6: return 6'((19'(t) * 19'd293) >> 11);
      default: return 6'(t >> 3);
    endcase
  endfunction

  function automatic logic [6:0] divide_by_3(input logic [6:0] x);
    return 7'((13'(x) * 13'd43) >> 7);
  endfunction

  function automatic decoded_t decode_beat(input beat_t beat, input logic [3:0] seq);
    decoded_t d;
    logic [1:0][1:0] next_bank;
    logic [1:0][4:0] next_word;
    logic [1:0][2:0] uses;
    logic [1:0][2:0][4:0] uses_word;
    logic conflict;
    logic [1:0] group_1;
    logic [1:0] group_2;
    d = '0;
    d.half = beat.half;
    d.seq = seq;
    d.tag = beat.tag;
    d.last = beat.last;
    d.coreset_last = beat.coreset_last;
    next_bank = '0;
    next_word = '0;
    uses = '0;
    uses_word = '0;
    conflict = 1'b0;
    group_1 = 2'd0;
    group_2 = 2'd0;
    case (beat.size_code)
      SIZE_3: begin
        // Bundle k fills slots 3k to 3k+2 from its first pair and the pair after it.
        for (int k = 0; k < 2; k++) begin
          next_bank[k] = (beat.bundle[k].bank == 2'd2) ? 2'd0 : beat.bundle[k].bank + 2'd1;
          next_word[k] = beat.bundle[k].word + ((beat.bundle[k].bank == 2'd2) ? 5'd1 : 5'd0);
          if (beat.bundle[k].odd) begin
            d.slot_bank[3*k] = beat.bundle[k].bank;
            d.slot_high[3*k] = 1'b1;
            d.slot_word[3*k] = beat.bundle[k].word;
            d.slot_bank[3*k+1] = next_bank[k];
            d.slot_high[3*k+1] = 1'b0;
            d.slot_word[3*k+1] = next_word[k];
            d.slot_bank[3*k+2] = next_bank[k];
            d.slot_high[3*k+2] = 1'b1;
            d.slot_word[3*k+2] = next_word[k];
          end else begin
            d.slot_bank[3*k] = beat.bundle[k].bank;
            d.slot_high[3*k] = 1'b0;
            d.slot_word[3*k] = beat.bundle[k].word;
            d.slot_bank[3*k+1] = beat.bundle[k].bank;
            d.slot_high[3*k+1] = 1'b1;
            d.slot_word[3*k+1] = beat.bundle[k].word;
            d.slot_bank[3*k+2] = next_bank[k];
            d.slot_high[3*k+2] = 1'b0;
            d.slot_word[3*k+2] = next_word[k];
          end
          for (int b = 0; b < 3; b++) begin
            if (beat.bundle[k].bank == 2'(b)) begin
              uses[k][b] = 1'b1;
              uses_word[k][b] = beat.bundle[k].word;
            end
            if (next_bank[k] == 2'(b)) begin
              uses[k][b] = 1'b1;
              uses_word[k][b] = next_word[k];
            end
          end
        end
        for (int b = 0; b < 3; b++) begin
          if (uses[0][b] && uses[1][b] && (uses_word[0][b] != uses_word[1][b])) begin
            conflict = 1'b1;
          end
        end
        for (int s = 3; s < 6; s++) begin
          d.slot_group[s] = {1'b0, conflict};
        end
        d.group_last = {1'b0, conflict};
      end
      SIZE_2: begin
        // A bundle is one pair, so two bundles on one bank always need two words.
        for (int k = 0; k < 3; k++) begin
          d.slot_bank[2*k] = beat.bundle[k].bank;
          d.slot_high[2*k] = 1'b0;
          d.slot_word[2*k] = beat.bundle[k].word;
          d.slot_bank[2*k+1] = beat.bundle[k].bank;
          d.slot_high[2*k+1] = 1'b1;
          d.slot_word[2*k+1] = beat.bundle[k].word;
        end
        group_1 = (beat.bundle[1].bank == beat.bundle[0].bank) ? 2'd1 : 2'd0;
        if (group_1 == 2'd1) begin
          group_2 = (beat.bundle[2].bank == beat.bundle[1].bank) ? 2'd2 : 2'd1;
        end else begin
          group_2 = ((beat.bundle[2].bank == beat.bundle[0].bank)
                     || (beat.bundle[2].bank == beat.bundle[1].bank)) ? 2'd1 : 2'd0;
        end
        d.slot_group[2] = group_1;
        d.slot_group[3] = group_1;
        d.slot_group[4] = group_2;
        d.slot_group[5] = group_2;
        d.group_last = group_2;
      end
      default: begin
        for (int s = 0; s < 6; s++) begin
          d.slot_bank[s] = 2'(s / 2);
          d.slot_high[s] = 1'(s % 2);
          d.slot_word[s] = beat.bundle[0].word;
        end
      end
    endcase
    return d;
  endfunction

  // HALF CONTEXTS
  hash_job_t [1:0]  half_job;
  logic [1:0][1:0]  half_coreset;
  logic [1:0]       half_interleaved;
  set_list_t [1:0]  half_sets;
  half_hash_t [1:0] half_hash;
  hash_job_t        frame_job;
  set_list_t        frame_sets;
  logic [1:0]       occupied;
  logic [1:0]       hashed;
  logic [1:0]       eq_done;
  logic [1:0]       gen_finished;
  logic [1:0]       final_seen;
  logic [1:0]       release_half;
  logic [1:0]       claim_half;
  logic [1:0]       hash_write;
  logic             eq_half;
  logic             pending_valid;
  logic [5:0]       hash_n_cce;
  logic [6:0]       hash_n_bundles;
  logic [5:0]       hash_columns;
  logic [5:0]       hash_shift_mod;
  logic [4:0][4:0]  hash_y_mod;

  assign frame_sets = sets_of(frame_ctx.coreset_id, frame_ctx.set);
  assign frame_job.number = frame_ctx.cs.number;
  assign frame_job.slot = frame_ctx.slot;
  assign frame_job.rnti = frame_ctx.rnti;
  assign frame_job.hash_needed = |(frame_sets.active & ~frame_sets.common);
  assign frame_job.n_rb = frame_ctx.cs.n_rb;
  assign frame_job.n_sym = frame_ctx.cs.n_sym;
  assign frame_job.size_code = size_code_of(frame_ctx.cs.interleaved, frame_ctx.cs.bundle_code);
  assign frame_job.rows_code = frame_ctx.cs.rows_code;
  assign frame_job.shift_index = frame_ctx.cs.shift_index;
  assign llr_half_free = ~occupied;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       cfg_gclk;
    logic       hash_gclk;
    hash_job_t  job_q;
    logic [1:0] coreset_q;
    logic       interleaved_q;
    set_list_t  sets_q;
    half_hash_t hash_q;

    assign claim_half[h] = eq_claim && (eq_claim_half == 1'(h));

    pdcch_clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (claim_half[h] || !rst_n),
      .test_enable (scan_en),
      .gclk        (cfg_gclk)
    );

    always_ff @(posedge cfg_gclk) begin
      job_q <= frame_job;
      coreset_q <= frame_ctx.coreset_id;
      interleaved_q <= frame_ctx.cs.interleaved;
      sets_q <= frame_sets;
    end

    assign half_job[h] = job_q;
    assign half_coreset[h] = coreset_q;
    assign half_interleaved[h] = interleaved_q;
    assign half_sets[h] = sets_q;

    pdcch_clock_gate u_hash_gate (
      .clk         (clk),
      .enable      (hash_write[h] || !rst_n),
      .test_enable (scan_en),
      .gclk        (hash_gclk)
    );

    always_ff @(posedge hash_gclk) begin
      hash_q.n_cce <= hash_n_cce;
      hash_q.n_bundles <= hash_n_bundles;
      hash_q.columns <= hash_columns;
      hash_q.shift_mod <= hash_shift_mod;
      hash_q.y_mod <= hash_y_mod;
    end

    assign half_hash[h] = hash_q;
  end

  // HASH JOBS
  // The engine takes the oldest context that still needs it. A pending frame
  // that is claimed mid-job carries its job over to the half, and a pending
  // result waits in the engine until the claim.
  logic            hash_idle;
  logic            hash_result_valid;
  logic            hash_start;
  logic            hash_clear;
  logic            hash_start_pending;
  logic            hash_start_half;
  logic            job_pending;
  logic            job_half;
  logic            result_to_half;
  logic            result_at_claim;
  logic            job_abort;
  hash_job_t       job_cfg;
  logic [1:0]      order_half;
  logic [1:0]      order_count;

  always_comb begin
    hash_start = 1'b0;
    hash_start_pending = 1'b0;
    hash_start_half = order_half[0];
    if (hash_idle) begin
      if ((order_count != 2'd0) && !hashed[order_half[0]]) begin
        hash_start = 1'b1;
      end else if ((order_count == 2'd2) && !hashed[order_half[1]]) begin
        hash_start = 1'b1;
        hash_start_half = order_half[1];
      end else if (pending_valid && !frame_start && !frame_drop && !eq_claim) begin
        hash_start = 1'b1;
        hash_start_pending = 1'b1;
      end
    end
  end

  assign job_cfg = hash_start_pending ? frame_job : half_job[hash_start_half];

  assign result_to_half = hash_result_valid && !job_pending;
  assign result_at_claim = hash_result_valid && job_pending && eq_claim;
  assign job_abort = !hash_idle && job_pending && !eq_claim && (frame_start || frame_drop);
  assign hash_clear = result_to_half || result_at_claim || job_abort;

  for (genvar h = 0; h < 2; h++) begin : g_hash_write
    assign hash_write[h] = (result_to_half && (job_half == 1'(h))) || (result_at_claim && claim_half[h]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_pending <= 1'b0;
      job_half <= 1'b0;
    end else if (hash_start) begin
      job_pending <= hash_start_pending;
      job_half <= hash_start_half;
    end else if (eq_claim && job_pending && !hash_idle) begin
      job_pending <= 1'b0;
      job_half <= eq_claim_half;
    end
  end

  pdcch_hash u_hash (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (hash_start),
    .clear        (hash_clear),
    .hash_number  (job_cfg.number),
    .slot         (job_cfg.slot),
    .rnti         (job_cfg.rnti),
    .hash_needed  (job_cfg.hash_needed),
    .n_rb         (job_cfg.n_rb),
    .n_sym        (job_cfg.n_sym),
    .size_code    (job_cfg.size_code),
    .rows_code    (job_cfg.rows_code),
    .shift_index  (job_cfg.shift_index),
    .idle         (hash_idle),
    .result_valid (hash_result_valid),
    .n_cce        (hash_n_cce),
    .n_bundles    (hash_n_bundles),
    .columns      (hash_columns),
    .shift_mod    (hash_shift_mod),
    .y_mod        (hash_y_mod)
  );

  // FRAME AND HALF STATE
  logic       gen_start;
  logic       gen_done;
  logic       gen_busy;
  logic       gen_half;
  logic       gen_empty;
  logic       end_empty;
  logic       end_sent;
  logic [1:0] deliver_half;
  logic [1:0] deliver_count;
  logic       final_half;                       // the half whose last beat is taken next
  logic [1:0] done_backlog;
  logic       gen_empty_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      eq_half <= 1'b0;
    end else begin
      if (frame_start) begin
        pending_valid <= 1'b1;
      end else if (frame_drop || eq_claim) begin
        pending_valid <= 1'b0;
      end
      if (eq_claim) begin
        eq_half <= eq_claim_half;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[h] <= 1'b0;
        hashed[h] <= 1'b0;
        eq_done[h] <= 1'b0;
        gen_finished[h] <= 1'b0;
        final_seen[h] <= 1'b0;
      end else if (claim_half[h]) begin
        occupied[h] <= 1'b1;
        hashed[h] <= hash_write[h];
        eq_done[h] <= 1'b0;
        gen_finished[h] <= 1'b0;
        final_seen[h] <= 1'b0;
      end else begin
        if (hash_write[h]) begin
          hashed[h] <= 1'b1;
        end
        if (eq_half_done && (eq_half == 1'(h))) begin
          eq_done[h] <= 1'b1;
        end
        if (gen_done && (gen_half == 1'(h))) begin
          gen_finished[h] <= 1'b1;
        end
        if (xbar_final_taken && (deliver_count != 2'd0) && (final_half == 1'(h))) begin
          final_seen[h] <= 1'b1;
        end
        if (release_half[h]) begin
          occupied[h] <= 1'b0;
        end
      end
    end
  end

  // Claim order, which is also the order of generation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_half <= '0;
      order_count <= '0;
    end else begin
      if (gen_start) begin
        order_half[0] <= order_half[1];
      end
      if (eq_claim) begin
        order_half[1'(order_count - 2'(gen_start))] <= eq_claim_half;
      end
      order_count <= order_count + 2'(eq_claim) - 2'(gen_start);
    end
  end

  // Order of delivery, for the final beat of each CORESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_half <= '0;
      deliver_count <= '0;
    end else begin
      if (end_sent) begin
        deliver_half[0] <= deliver_half[1];
      end
      if (gen_start && !gen_empty_next) begin
        deliver_half[1'(deliver_count - 2'(end_sent))] <= order_half[0];
      end
      deliver_count <= deliver_count + 2'(gen_start && !gen_empty_next) - 2'(end_sent);
    end
  end

  // The next CORESET's last beat can be taken before the older one has ended here.
  assign final_half = final_seen[deliver_half[0]] ? deliver_half[1] : deliver_half[0];
  assign end_sent = (deliver_count != 2'd0) && final_seen[deliver_half[0]] && gen_finished[deliver_half[0]];
  assign end_empty = gen_done && gen_empty;

  for (genvar h = 0; h < 2; h++) begin : g_release
    assign release_half[h] = (end_sent && (deliver_half[0] == 1'(h))) || (end_empty && (gen_half == 1'(h)));
  end

  // Frame-done events, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_backlog <= '0;
    end else begin
      done_backlog <= done_backlog + 2'(end_sent) + 2'(end_empty) - 2'(done_backlog != 2'd0);
    end
  end

  assign ev_frame_done = (done_backlog != 2'd0);

  // GENERATION START
  logic [PAIRS-1:0] pair_mask;
  logic [PAIRS-1:0] skip_mask;
  logic [N_SETS-1:0]           front_active;
  logic [N_SETS-1:0][4:0][3:0] front_count;
  logic [5:0]                  front_n_cce;

  assign front_active = half_sets[order_half[0]].active;
  assign front_count = half_sets[order_half[0]].count;
  assign front_n_cce = half_hash[order_half[0]].n_cce;

  always_comb begin
    for (int s = 0; s < N_SETS; s++) begin
      for (int k = 0; k < 5; k++) begin
        pair_mask[5*s+k] = front_active[s] && (front_count[s][k] != 4'd0)
                           && ((front_n_cce >> k) != 6'd0);
        skip_mask[5*s+k] = front_active[s] && (front_count[s][k] != 4'd0)
                           && ((front_n_cce >> k) == 6'd0);
      end
    end
  end

  assign gen_empty_next = (pair_mask == '0);
  assign gen_start = !gen_busy && (order_count != 2'd0) && hashed[order_half[0]] && eq_done[order_half[0]];

  // ENUMERATION OF SETS, LEVELS AND CANDIDATES
  // A (set, level) pair with candidates is taken from the mask of those not yet
  // started, so empty pairs cost no cycle.
  logic [PAIRS-1:0] pair_left;
  logic [PAIRS-1:0] pair_next;
  logic [PAIRS-1:0] skip_left;
  logic             pair_valid;
  logic [3:0]       pair_set;
  logic [2:0]       pair_level;
  logic [2:0]       pair_m;
  logic [2:0]       pair_m_last;
  logic             pair_final;
  logic             pair_step;
  logic [3:0]       next_set;
  logic [2:0]       next_level;
  logic [2:0]       next_m_last;
  logic             g_advance;
  logic             pair_gclk;
  logic             skip_gclk;
  logic [5:0]       gen_n_cce;

  assign gen_n_cce = half_hash[gen_half].n_cce;

  assign pair_next = lowest_one(pair_left);
  assign pair_step = !pair_valid || (pair_m == pair_m_last);

  always_comb begin
    next_set = '0;
    next_level = '0;
    next_m_last = '0;
    for (int s = 0; s < N_SETS; s++) begin
      for (int k = 0; k < 5; k++) begin
        if (pair_next[5*s+k]) begin
          next_set = next_set | 4'(s);
          next_level = next_level | 3'(k);
          next_m_last = next_m_last | 3'(half_sets[gen_half].count[s][k] - 4'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_busy <= 1'b0;
      gen_half <= 1'b0;
      gen_empty <= 1'b0;
    end else if (gen_start) begin
      gen_busy <= 1'b1;
      gen_half <= order_half[0];
      gen_empty <= gen_empty_next;
    end else if (gen_done) begin
      gen_busy <= 1'b0;
    end
  end

  assign gen_done = gen_busy && !pair_valid && (pair_left == '0) && (skip_left == '0);

  pdcch_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (gen_start || (g_advance && pair_step) || !rst_n),
    .test_enable (scan_en),
    .gclk        (pair_gclk)
  );

  always_ff @(posedge pair_gclk) begin
    if (!rst_n) begin
      pair_left <= '0;
    end else if (gen_start) begin
      pair_left <= pair_mask;
    end else begin
      pair_left <= pair_left & ~pair_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_set <= '0;
      pair_level <= '0;
      pair_m <= '0;
      pair_m_last <= '0;
      pair_final <= 1'b0;
    end else if (g_advance) begin
      if (pair_step) begin
        pair_valid <= (pair_left != '0);
        pair_set <= next_set;
        pair_level <= next_level;
        pair_m <= '0;
        pair_m_last <= next_m_last;
        pair_final <= ((pair_left & ~pair_next) == '0);
      end else begin
        pair_m <= pair_m + 3'd1;
      end
    end
  end

  // Skipped levels, one event a cycle
  pdcch_clock_gate u_skip_gate (
    .clk         (clk),
    .enable      (gen_start || (skip_left != '0) || !rst_n),
    .test_enable (scan_en),
    .gclk        (skip_gclk)
  );

  always_ff @(posedge skip_gclk) begin
    if (!rst_n) begin
      skip_left <= '0;
    end else if (gen_start) begin
      skip_left <= skip_mask;
    end else begin
      skip_left <= skip_left & ~lowest_one(skip_left);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_al_skip <= 1'b0;
    end else begin
      ev_al_skip <= (skip_left != '0);
    end
  end

  // CANDIDATE START PIPELINE
  // G1: m * N_CCE / AL, G2: divided by M, G3: Y offset, modulo and scaling by AL.
  cand_id_t   g1_id;
  logic [2:0] g1_m_last;
  logic [7:0] g1_scaled;
  logic [4:0] g1_offset;
  logic [5:0] g1_level_cces;
  cand_id_t   g2_id;
  logic [5:0] g2_quotient;
  logic [4:0] g2_offset;
  logic [5:0] g2_level_cces;
  cand_id_t   g3_id;
  logic [4:0] g3_first_cce;
  logic       g1_valid;
  logic       g2_valid;
  logic       g3_valid;
  logic [6:0] g3_sum;
  logic [6:0] g3_wrapped;
  logic       g3_pop;
  logic       g_gclk;
  cand_id_t   pair_id;
  logic       pair_common;
  logic [4:0] pair_y_mod;

  assign pair_id.half = gen_half;
  assign pair_id.set = pair_set;
  assign pair_id.level = pair_level;
  assign pair_id.m = pair_m;
  assign pair_id.coreset_last = pair_final && (pair_m == pair_m_last);

  assign g_advance = !g3_valid || g3_pop;

  always_comb begin
    pair_common = 1'b0;
    pair_y_mod = '0;
    for (int s = 0; s < N_SETS; s++) begin
      if (pair_set == 4'(s)) begin
        pair_common = half_sets[gen_half].common[s];
      end
    end
    for (int k = 0; k < 5; k++) begin
      if (pair_level == 3'(k)) begin
        pair_y_mod = half_hash[gen_half].y_mod[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
      g3_valid <= 1'b0;
    end else if (g_advance) begin
      g1_valid <= pair_valid;
      g2_valid <= g1_valid;
      g3_valid <= g2_valid;
    end
  end

  pdcch_clock_gate u_g_gate (
    .clk         (clk),
    .enable      ((g_advance && (pair_valid || g1_valid || g2_valid)) || !rst_n),
    .test_enable (scan_en),
    .gclk        (g_gclk)
  );

  assign g3_sum = 7'(g2_offset) + 7'(g2_quotient);
  assign g3_wrapped = (g3_sum >= 7'(g2_level_cces)) ? g3_sum - 7'(g2_level_cces) : g3_sum;

  always_ff @(posedge g_gclk) begin
    g1_id <= pair_id;
    g1_m_last <= pair_m_last;
    g1_scaled <= 8'((9'(pair_m) * 9'(gen_n_cce)) >> pair_level);
    g1_offset <= pair_common ? 5'd0 : pair_y_mod;
    g1_level_cces <= gen_n_cce >> pair_level;
    g2_id <= g1_id;
    g2_quotient <= divide_by_count(g1_scaled, g1_m_last);
    g2_offset <= g1_offset;
    g2_level_cces <= g1_level_cces;
    g3_id <= g2_id;
    g3_first_cce <= 5'(g3_wrapped << g2_id.level);
  end

  // CCE EXPANSION AND INTERLEAVER
  // X1: CCE index, X2: positions x of its bundles, X3: column and row of x,
  // X4: bundle f(x). The write into the beat buffer maps the bundle to its pair.
  logic        x_advance;
  logic [3:0]  cce_index;
  logic [3:0]  level_last;
  logic        x1_valid;
  logic        x2_valid;
  logic        x3_valid;
  logic        x4_valid;
  cce_id_t     x1_id;
  logic [4:0]  x1_cce;
  cce_id_t     x2_id;
  logic [2:0][6:0] x2_position;
  cce_id_t     x3_id;
  logic [2:0][6:0] x3_column;
  logic [2:0][2:0] x3_row;
  cce_id_t     x4_id;
  logic [2:0][6:0] x4_bundle;
  logic        x_gclk;
  logic [1:0]  x2_size;
  logic        x3_interleaved;
  logic [1:0]  x3_rows;
  logic        x4_interleaved;
  logic [5:0]  x4_columns;
  logic [5:0]  x4_shift_mod;
  logic [6:0]  x4_n_bundles;
  logic [1:0]  x4_size;
  logic [1:0]  x4_coreset;
  logic [6:0]  x2_base;
  logic [2:0][6:0] x3_column_next;
  logic [2:0][2:0] x3_row_next;
  logic [2:0][6:0] x4_bundle_next;
  logic        buffer_full;
  logic        buffer_write;

  assign level_last = 4'((5'd1 << g3_id.level) - 5'd1);
  assign x_advance = !(x4_valid && buffer_full);
  assign g3_pop = g3_valid && x_advance && (cce_index == level_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cce_index <= '0;
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
      x4_valid <= 1'b0;
    end else if (x_advance) begin
      if (g3_valid) begin
        cce_index <= (cce_index == level_last) ? 4'd0 : cce_index + 4'd1;
      end
      x1_valid <= g3_valid;
      x2_valid <= x1_valid;
      x3_valid <= x2_valid;
      x4_valid <= x3_valid;
    end
  end

  assign x2_size = half_job[x1_id.id.half].size_code;
  assign x3_interleaved = half_interleaved[x2_id.id.half];
  assign x3_rows = half_job[x2_id.id.half].rows_code;
  assign x4_interleaved = half_interleaved[x3_id.id.half];
  assign x4_columns = half_hash[x3_id.id.half].columns;
  assign x4_shift_mod = half_hash[x3_id.id.half].shift_mod;
  assign x4_n_bundles = half_hash[x3_id.id.half].n_bundles;
  assign x4_size = half_job[x4_id.id.half].size_code;
  assign x4_coreset = half_coreset[x4_id.id.half];

  always_comb begin
    case (x2_size)
      SIZE_2: x2_base = 7'(x1_cce) + 7'({x1_cce, 1'b0});
      SIZE_3: x2_base = 7'({x1_cce, 1'b0});
      default: x2_base = 7'(x1_cce);
    endcase
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (!x3_interleaved) begin
        x3_column_next[k] = x2_position[k];
        x3_row_next[k] = '0;
      end else begin
        case (x3_rows)
          2'd0: begin
            x3_column_next[k] = x2_position[k] >> 1;
            x3_row_next[k] = {2'b00, x2_position[k][0]};
          end
          2'd1: begin
            x3_column_next[k] = divide_by_3(x2_position[k]);
            x3_row_next[k] = 3'(x2_position[k] - 7'(3 * x3_column_next[k]));
          end
          default: begin
            x3_column_next[k] = divide_by_3(x2_position[k] >> 1);
            x3_row_next[k] = 3'(x2_position[k] - 7'(6 * x3_column_next[k]));
          end
        endcase
      end
    end
  end

  // f(x) = (r * C + c + n_shift) mod N_B, one subtraction because r * C + c < N_B.
  logic [2:0][8:0] x4_sum;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      x4_sum[k] = 9'(x3_row[k]) * 9'(x4_columns) + 9'(x3_column[k]) + 9'(x4_shift_mod);
      if (!x4_interleaved) begin
        x4_bundle_next[k] = x3_column[k];
      end else if (x4_sum[k] >= 9'(x4_n_bundles)) begin
        x4_bundle_next[k] = 7'(x4_sum[k] - 9'(x4_n_bundles));
      end else begin
        x4_bundle_next[k] = 7'(x4_sum[k]);
      end
    end
  end

  pdcch_clock_gate u_x_gate (
    .clk         (clk),
    .enable      ((x_advance && (g3_valid || x1_valid || x2_valid || x3_valid)) || !rst_n),
    .test_enable (scan_en),
    .gclk        (x_gclk)
  );

  always_ff @(posedge x_gclk) begin
    x1_id.id <= g3_id;
    x1_id.id.coreset_last <= g3_id.coreset_last && (cce_index == level_last);
    x1_id.index <= cce_index;
    x1_id.last <= (cce_index == level_last);
    x1_cce <= g3_first_cce + 5'(cce_index);
    x2_id <= x1_id;
    for (int k = 0; k < 3; k++) begin
      x2_position[k] <= x2_base + 7'(k);
    end
    x3_id <= x2_id;
    x3_column <= x3_column_next;
    x3_row <= x3_row_next;
    x4_id <= x3_id;
    x4_bundle <= x4_bundle_next;
  end

  // BEAT BUFFER
  // Beats stay here from generation until the output register has taken them,
  // so that beats dropped behind a held beat can be issued again.
  beat_t [BEAT_SLOTS-1:0] beat_buffer;
  beat_t      beat_in;
  logic [3:0] write_seq;
  logic [3:0] issue_ptr;

  assign buffer_full = ((write_seq - xbar_next_seq) == 4'd8);
  assign buffer_write = x4_valid && !buffer_full;

  always_comb begin
    logic [6:0] pair;
    logic [6:0] word;
    beat_in.half = x4_id.id.half;
    beat_in.size_code = x4_size;
    beat_in.tag = {x4_id.index, x4_id.id.m, x4_id.id.level, x4_id.id.set, x4_coreset};
    beat_in.last = x4_id.last;
    beat_in.coreset_last = x4_id.id.coreset_last;
    for (int k = 0; k < 3; k++) begin
      pair = (x4_size == SIZE_3) ? x4_bundle[k] + (x4_bundle[k] >> 1) : x4_bundle[k];
      word = divide_by_3(pair);
      beat_in.bundle[k].odd = x4_bundle[k][0];
      if (x4_size == SIZE_6) begin
        beat_in.bundle[k].bank = 2'd0;
        beat_in.bundle[k].word = x4_bundle[k][4:0];
      end else begin
        beat_in.bundle[k].bank = 2'(pair - 7'(3 * word));
        beat_in.bundle[k].word = word[4:0];
      end
    end
  end

  for (genvar e = 0; e < BEAT_SLOTS; e++) begin : g_buffer
    logic  entry_gclk;
    beat_t entry_q;

    pdcch_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((buffer_write && (write_seq[2:0] == 3'(e))) || !rst_n),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= beat_in;
    end

    assign beat_buffer[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seq <= '0;
    end else if (buffer_write) begin
      write_seq <= write_seq + 4'd1;
    end
  end

  // ISSUE AND REPLAY
  // A beat that reaches the output register while it holds is dropped there,
  // with every beat behind it. The crossbar reports the miss, we reload the
  // beat it expects at once and issue its last read only after the held beat
  // is taken. Earlier reads of a multi-read beat go ahead, because nothing
  // else loads the slot registers until that last read.
  decoded_t   decoded;
  logic       decoded_valid;
  logic [1:0] group;
  logic       group_done;
  logic       replay_wait;
  logic       fire;
  logic       decode_free;
  logic       decode_load;
  logic [3:0] decode_ptr;
  logic       decode_gclk;
  logic       issue_gclk;
  logic [2:0] read_next;
  logic [2:0][4:0] word_next;
  logic [5:0] slot_hit;

  assign group_done = (group == decoded.group_last);
  assign fire = decoded_valid && !llr_wr_announce && !xbar_miss && (!replay_wait || xbar_taken || !group_done);
  assign decode_free = !decoded_valid || (fire && group_done);
  assign decode_load = xbar_miss || (decode_free && (issue_ptr != write_seq));
  assign decode_ptr = xbar_miss ? xbar_next_seq : issue_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      group <= '0;
      issue_ptr <= '0;
      replay_wait <= 1'b0;
    end else if (xbar_miss) begin
      decoded_valid <= 1'b1;
      group <= '0;
      issue_ptr <= xbar_next_seq + 4'd1;
      replay_wait <= 1'b1;
    end else begin
      if (xbar_taken) begin
        replay_wait <= 1'b0;
      end
      if (decode_load) begin
        decoded_valid <= 1'b1;
        group <= '0;
        issue_ptr <= issue_ptr + 4'd1;
      end else if (fire && group_done) begin
        decoded_valid <= 1'b0;
        group <= '0;
      end else if (fire) begin
        group <= group + 2'd1;
      end
    end
  end

  pdcch_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (decode_gclk)
  );

  always_ff @(posedge decode_gclk) begin
    decoded <= decode_beat(beat_buffer[decode_ptr[2:0]], decode_ptr);
  end

  // Reads of one group
  always_comb begin
    read_next = '0;
    word_next = '0;
    for (int s = 0; s < 6; s++) begin
      slot_hit[s] = (decoded.slot_group[s] == group);
      for (int b = 0; b < 3; b++) begin
        if (slot_hit[s] && (decoded.slot_bank[s] == 2'(b))) begin
          read_next[b] = 1'b1;
          word_next[b] = word_next[b] | decoded.slot_word[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_rd_en <= '0;
      issue_valid <= 1'b0;
    end else begin
      llr_rd_en <= fire ? read_next : 3'b000;
      issue_valid <= fire;
    end
  end

  pdcch_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (fire || !rst_n),
    .test_enable (scan_en),
    .gclk        (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    for (int b = 0; b < 3; b++) begin
      llr_rd_addr[b] <= {decoded.half, word_next[b]};
    end
    for (int s = 0; s < 6; s++) begin
      issue_slot_select[s] <= {decoded.slot_bank[s], decoded.slot_high[s]};
    end
    issue_slot_load <= slot_hit;
    issue_beat_done <= group_done;
    issue_seq <= decoded.seq;
    issue_tag <= decoded.tag;
    issue_last <= decoded.last;
    issue_final <= decoded.coreset_last;
  end

endmodule
