`timescale 1ns / 1ps

module pdcch_tb;

  import pdcch_model::re_beat_t;
  import pdcch_model::cce_beat_t;
  import pdcch_tb_pkg::*;

  localparam int LANES = pdcch_pkg::EQ_LANES;
  localparam int WRITE_INTERVAL = 36 / LANES;   // core cycles per LLR word while equalizing

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  real core_period_ns = 0.941;
  int core_period_ps = 941;
  bit core_clk_run = 1'b1;
  bit ring_clk_run = 1'b1;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  localparam real RING_FIRST_EDGE_NS = 3.217;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.941;
    end
    core_period_ps = int'(core_period_ns * 1000.0);
    forever begin
      #((core_period_ps - core_period_ps / 2) / 1000.0);
      if (!core_clk_run) begin
        wait (core_clk_run);
      end
      core_clk = 1'b1;
      #((core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Ring clock phase is unrelated to the core clock
  initial begin : ring_clock
    #RING_FIRST_EDGE_NS;
    forever begin
      if (!ring_clk_run) begin
        wait (ring_clk_run);
      end
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    report::cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // DEVICE UNDER TEST
  logic [127:0] re_tdata = '0;
  logic re_tvalid = 1'b0;
  logic re_tlast = 1'b0;
  logic [15:0] re_tuser = '0;
  logic re_tready;
  logic [755:0] cce_data;
  logic [15:0] cce_tag;
  logic cce_last;
  logic cce_valid;
  logic cce_ready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  pdcch dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .re_tdata       (re_tdata),
    .re_tvalid      (re_tvalid),
    .re_tready      (re_tready),
    .re_tlast       (re_tlast),
    .re_tuser       (re_tuser),
    .cce_data       (cce_data),
    .cce_tag        (cce_tag),
    .cce_last       (cce_last),
    .cce_valid      (cce_valid),
    .cce_ready      (cce_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // RESULTS
  string test_name = "workload";
  string tests [$];                       // +test= list, run in order
  int test_index = 0;
  string failed_tests [$];
  int errors_before = 0;                  // errors logged before the current test
  int failed_index = -1;
  realtime test_start = 0.0;
  int seed = 1;
  bit armed = 1'b0;                       // core-side checks start once the resets have acted

  function automatic void fail(input string text);
    report::fail(text);
  endfunction

  function automatic void note(input string text);
    report::note(text);
  endfunction

  function automatic void close_test();
    if (report::errors > errors_before && failed_index != test_index) begin
      failed_tests.push_back(test_name);
      failed_index = test_index;
    end
    errors_before = report::errors;
  endfunction

  function automatic string name_list(input string names[$]);
    string text;
    text = "";
    foreach (names[i]) begin
      text = (i == 0) ? names[i] : {text, ", ", names[i]};
    end
    return text;
  endfunction

  task automatic finish_run();
    close_test();
    if (test_index < tests.size() - 1) begin
      note($sformatf("not run: %s", name_list(tests[test_index + 1:$])));
    end
    if (report::errors == 0) begin
      $display("BENCH PASS");
    end else if (failed_tests.size() > 1) begin
      $display("BENCH FAIL %0d errors in tests %s", report::errors, name_list(failed_tests));
    end else begin
      $display("BENCH FAIL %0d errors in test %s", report::errors, name_list(failed_tests));
    end
    $finish;
  endtask

  // Stop once the log is full, so that a broken design does not run into the watchdog
  always @(posedge core_clk) begin
    if (report::errors > 20) begin
      finish_run();
    end
  end

  // WATCHDOG
  real watchdog_us = 200.0;

  initial begin : watchdog
    forever begin
      #1000.0;
      if (($realtime - test_start) / 1000.0 > watchdog_us) begin
        $display("ERROR watchdog: test %s still running after %0.1f us, with %0d CCE beats expected (next of frame %0d), %0d RE beats unsent, re_tvalid %0b re_tready %0b cce_valid %0b cce_ready %0b",
                 test_name, watchdog_us, scoreboard::expect_beats.size(),
                 scoreboard::expect_frame.size() > 0 ? scoreboard::expect_frame[0] : -1, stream::beats.size(), re_tvalid,
                 re_tready, cce_valid, cce_ready);
        if (tests.size() > 1) begin
          $display("BENCH FAIL watchdog in test %s", test_name);
        end else begin
          $display("BENCH FAIL watchdog");
        end
        $finish;
      end
    end
  end

  // CONFIGURATION STATE
  image_t ring_regs = reset_image();      // what the ring registers hold
  image_t core_image = reset_image();     // the snapshot that the core holds
  image_t commit_image = reset_image();   // registers at the last commit
  bit image_uncertain = 1'b0;             // a snapshot is on its way to the core

  // RE SOURCE
  re_beat_t current_frame [$];            // beats taken of the frame in progress
  bit source_holding = 1'b0;
  int source_gap_percent = 0;
  int source_stall = 0;

  function automatic void source_take();
    re_beat_t beat;
    int limit;
    int number;
    beat = stream::beats.pop_front();
    limit = stream::limits.pop_front();
    number = stream::frames.pop_front();
    if (limit >= 0 && source_stall > limit) begin
      fail($sformatf("frame %0d beat %0d: re_tready low for %0d cycles, at most %0d allowed", number,
                     current_frame.size(), source_stall, limit));
    end
    source_stall = 0;
    source_holding = 1'b0;
    if (current_frame.size() == 0) begin
      scoreboard::frame_start(number, core_image, image_uncertain);
    end
    current_frame.push_back(beat);
    if (beat.last) begin
      scoreboard::frame_complete(number, current_frame);
      current_frame.delete();
    end
  endfunction

  // A frame's first beat waits while a snapshot is on its way, so that the bench knows its configuration
  function automatic void source_present();
    if (stream::beats.size() > 0 && (current_frame.size() > 0 || !image_uncertain)) begin
      re_tdata = stream::beats[0].data;
      re_tuser = stream::beats[0].user;
      re_tlast = stream::beats[0].last;
      re_tvalid = 1'b1;
      source_holding = 1'b1;
    end else begin
      re_tvalid = 1'b0;
      re_tlast = 1'b0;
    end
  endfunction

  function automatic void source_drive();
    if (source_holding) begin
      return;
    end
    if (stimulus::rng_chance(source_gap_percent)) begin
      re_tvalid = 1'b0;
      re_tlast = 1'b0;
    end else begin
      source_present();
    end
  endfunction

  initial begin : re_source
    forever begin
      @(posedge core_clk);
      if (armed && re_tvalid && re_tready) begin
        if (!core_rst_n) begin
          fail("RE beat taken while the core reset is asserted");
        end
        source_take();
      end else if (re_tvalid && core_rst_n) begin
        source_stall++;
      end
      @(negedge core_clk);
      source_drive();
    end
  end

  // Frame that the source was sending when the core reset came, or -1
  function automatic int source_in_progress();
    return (source_holding || current_frame.size() > 0) ? stream::frames[0] : -1;
  endfunction

  // Drops what is left of a frame, as a source does after a core reset
  function automatic void source_abort(input int number);
    if (number < 0) begin
      return;
    end
    while (stream::frames.size() > 0 && stream::frames[0] == number) begin
      void'(stream::beats.pop_front());
      void'(stream::limits.pop_front());
      void'(stream::frames.pop_front());
    end
    current_frame.delete();
    source_holding = 1'b0;
    source_stall = 0;
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
  endfunction

  // CCE SINK
  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_LOW
  } ready_mode_e;

  ready_mode_e ready_mode = READY_HIGH;
  longint ready_low_until = 0;
  bit ready_state = 1'b1;
  int ready_run = 0;
  int drop_frame = -1;                    // frame whose end gets a long cce_ready drop
  int drop_remaining = 3;
  int drop_length = 400;
  longint drop_start = -1;
  bit cce_held = 1'b0;
  cce_beat_t cce_held_beat;
  longint replay_from = -1;                // a held beat was taken here and its CORESET has more beats
  int replay_frame = -1;

  function automatic void cce_monitor();
    cce_beat_t now;
    int frame_taken;
    if (!armed) begin
      return;
    end
    if (!core_rst_n) begin
      if (cce_valid) begin
        fail("cce_valid high while the core reset is asserted");
      end
      if (re_tready) begin
        fail("re_tready high while the core reset is asserted");
      end
      cce_held = 1'b0;
      replay_from = -1;
      return;
    end

    // The beats behind a held one are read again from the LLR store once it is taken
    if (replay_from >= 0) begin
      if (cce_valid) begin
        replay_from = -1;
      end else if (core_cycle - replay_from > 10) begin
        fail($sformatf("frame %0d: no beat within 10 cycles after a held beat was taken", replay_frame));
        replay_from = -1;
      end
    end

    now.data = cce_data;
    now.tag = cce_tag;
    now.last = cce_last;
    if (cce_held) begin
      if (!cce_valid) begin
        fail($sformatf("cce_valid fell before the beat %0s was taken", scoreboard::tag_text(cce_held_beat.tag)));
      end else if (now != cce_held_beat) begin
        fail($sformatf("held beat changed from %0s to %0s before it was taken",
                       scoreboard::tag_text(cce_held_beat.tag), scoreboard::tag_text(cce_tag)));
      end
    end
    if (cce_valid && cce_ready) begin
      frame_taken = scoreboard::expect_frame.size() > 0 ? scoreboard::expect_frame[0] : -1;
      scoreboard::take(now);
      if (cce_held && scoreboard::expect_frame.size() > 0 && scoreboard::expect_frame[0] == frame_taken) begin
        replay_from = core_cycle;
        replay_frame = frame_taken;
      end
    end
    cce_held = cce_valid && !cce_ready;
    cce_held_beat = now;
  endfunction

  function automatic void cce_drive_ready();
    bit next;
    if (drop_frame >= 0 && scoreboard::expect_frame.size() > 0 && scoreboard::expect_frame[0] == drop_frame &&
        scoreboard::expect_total[0] - scoreboard::expect_index[0] <= drop_remaining) begin
      ready_low_until = core_cycle + drop_length;
      drop_start = core_cycle;
      drop_frame = -1;
    end
    if (core_cycle < ready_low_until) begin
      next = 1'b0;
    end else begin
      case (ready_mode)
        READY_HIGH: next = 1'b1;
        READY_LOW: next = 1'b0;
        default: begin
          if (ready_run <= 0) begin
            ready_state = !ready_state;
            ready_run = ready_state ? stimulus::rng_range(1, 40) : stimulus::rng_range(1, 8);
            if (!ready_state && stimulus::rng_chance(2)) begin
              ready_run = stimulus::rng_range(100, 300);
            end
          end
          ready_run--;
          next = ready_state;
        end
      endcase
    end
    cce_ready = next;
  endfunction

  initial begin : cce_sink
    forever begin
      @(posedge core_clk);
      cce_monitor();
      @(negedge core_clk);
      cce_drive_ready();
    end
  end

  // RING HOST
  logic [7:0] ring_seen_data [256];
  bit ring_seen_valid [256];
  bit ring_in_was_valid = 1'b0;
  bit ring_rst_was_low = 1'b0;               // the ring reset was low at the last edge

  // ring_out_valid may fall as late as the second ring_clk edge of a ring reset, and the monitor reads
  // the value from before each edge, so the ring checks start at the third edge of the first ring
  // reset of a test. They stay armed through later ring resets.
  localparam int RING_ARM_EDGE = 3;
  int ring_reset_edges = 0;                  // ring_clk edges since the ring reset was asserted
  bit ring_armed = 1'b0;

  initial begin : ring_monitor
    for (int i = 0; i < 256; i++) begin
      ring_seen_data[i] = '0;
      ring_seen_valid[i] = 1'b0;
    end
    forever begin
      @(posedge ring_clk);
      ring_seen_valid[ring_cycle % 256] = ring_out_valid;
      ring_seen_data[ring_cycle % 256] = ring_out_data;
      ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
      if (ring_reset_edges == RING_ARM_EDGE) begin
        ring_armed = 1'b1;
      end
      if (ring_armed) begin
        if (!ring_rst_n && ring_rst_was_low && ring_out_valid) begin
          fail("ring_out_valid high after a ring_clk edge in the ring reset");
        end
        if (ring_out_valid && !ring_in_was_valid) begin
          fail("ring_out_valid without a byte on ring_in one cycle before");
        end
      end
      ring_in_was_valid = ring_in_valid;
      ring_rst_was_low = !ring_rst_n;
    end
  end

  // One host process drives the ring. Tasks hand it a job (raw bytes, a read or a write) and wait
  // for what came out one cycle after each byte. A job can also release the ring reset as it drives
  // one of its bytes or some idle cycles ahead of them, or stop the ring clock once its last byte
  // has been sampled.
  typedef enum int {
    JOB_BYTES,
    JOB_READ,
    JOB_WRITE
  } ring_job_e;

  ring_job_e ring_job_kind = JOB_BYTES;
  int ring_job_addr = 0;
  logic [7:0] ring_job_data = '0;
  logic [7:0] ring_job_bytes [$];
  logic [7:0] ring_job_out [$];
  bit ring_job_out_valid [$];
  int ring_job_release_at = -1;
  int ring_job_release_lead = 0;          // idle ring cycles from the release to byte 0
  longint ring_released_at = -1;          // ring cycle of the last release by a job
  bit ring_job_stop = 1'b0;
  int ring_jobs_posted = 0;
  int ring_jobs_done = 0;

  initial begin : ring_host
    longint first;
    forever begin
      @(negedge ring_clk);
      if (ring_jobs_done != ring_jobs_posted) begin
        if (ring_job_release_lead > 0) begin
          ring_rst_n = 1'b1;
          ring_released_at = ring_cycle;
          repeat (ring_job_release_lead) @(negedge ring_clk);
        end
        case (ring_job_kind)
          JOB_READ: ring_job_bytes = '{8'h00, 8'(ring_job_addr), 8'(stimulus::rng_next()), 8'h00};
          JOB_WRITE: ring_job_bytes = '{8'h80, 8'(ring_job_addr), ring_job_data, 8'h00};
          default: ;
        endcase
        first = ring_cycle;
        foreach (ring_job_bytes[i]) begin
          if (i == ring_job_release_at) begin
            ring_rst_n = 1'b1;
          end
          ring_in_valid = 1'b1;
          ring_in_data = ring_job_bytes[i];
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data = 8'(stimulus::rng_next());
        if (ring_job_stop) begin
          ring_clk_run = 1'b0;
        end
        while (ring_cycle < first + ring_job_bytes.size() + 2) begin
          @(negedge ring_clk);
        end
        ring_job_out = {};
        ring_job_out_valid = {};
        for (int i = 0; i <= ring_job_bytes.size(); i++) begin
          ring_job_out.push_back(ring_seen_data[(first + 1 + i) % 256]);
          ring_job_out_valid.push_back(ring_seen_valid[(first + 1 + i) % 256]);
        end
        case (ring_job_kind)
          JOB_READ: begin
            scoreboard::check_read(ring_job_out, ring_job_out_valid, ring_job_addr);
            ring_job_data = ring_job_out[2];
          end
          JOB_WRITE: begin
            scoreboard::check_write(ring_job_out, ring_job_out_valid, ring_job_addr, ring_job_data);
            if (reg_writable(ring_job_addr) && ring_job_addr != ADDR_CONTROL) begin
              ring_regs[ring_job_addr] = ring_job_data & reg_mask(ring_job_addr);
            end
          end
          default: ;
        endcase
        ring_job_release_at = -1;
        ring_job_release_lead = 0;
        ring_job_stop = 1'b0;
        ring_jobs_done++;
      end
    end
  end

  task automatic ring_post();
    ring_jobs_posted++;
    while (ring_jobs_done != ring_jobs_posted) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_send(input logic [7:0] bytes[$], output logic [7:0] out[$], output bit out_valid[$]);
    ring_job_kind = JOB_BYTES;
    ring_job_bytes = bytes;
    ring_post();
    out = ring_job_out;
    out_valid = ring_job_out_valid;
  endtask

  task automatic ring_write(input int addr, input logic [7:0] data);
    ring_job_kind = JOB_WRITE;
    ring_job_addr = addr;
    ring_job_data = data;
    ring_post();
  endtask

  task automatic ring_read(input int addr, output logic [7:0] data);
    ring_job_kind = JOB_READ;
    ring_job_addr = addr;
    ring_post();
    data = ring_job_data;
  endtask

  task automatic ring_expect(input int addr, input logic [7:0] value);
    logic [7:0] data;
    ring_read(addr, data);
    if (data != value) begin
      fail($sformatf("register 0x%02h reads 0x%02h, expected 0x%02h", addr, data, value));
    end
  endtask

  task automatic ring_read_control(output logic [7:0] data);
    ring_read(ADDR_CONTROL, data);
    if (data[7:2] != 0 || (data[1] && !data[0])) begin
      fail($sformatf("CONTROL reads 0x%02h", data));
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic core_idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // CONFIGURATION
  task automatic program_registers(input image_t image);
    for (int a = 0; a < 256; a++) begin
      if (reg_writable(a) && a != ADDR_CONTROL && (image[a] & reg_mask(a)) != ring_regs[a]) begin
        ring_write(a, image[a]);
      end
    end
  endtask

  task automatic commit_start();
    if (source_holding && current_frame.size() == 0) begin
      fail("bench: commit while a frame's first beat is offered");
    end
    ring_write(ADDR_CONTROL, 8'h01);
    commit_image = ring_regs;
    image_uncertain = 1'b1;
  endtask

  task automatic commit_settle();
    logic [7:0] control;
    int polls;
    polls = 0;
    do begin
      ring_read_control(control);
      polls++;
    end while (control[1:0] != 0 && polls < 100);
    if (control[1:0] != 0) begin
      fail("snapshot still pending after 100 polls of CONTROL");
    end
    core_idle(20);
    core_image = commit_image;
    image_uncertain = 1'b0;
  endtask

  task automatic commit();
    commit_start();
    commit_settle();
  endtask

  task automatic configure(input image_t image);
    program_registers(image);
    commit();
  endtask

  // The core clock stops low, so that a snapshot can be held pending for as long as a test needs
  task automatic stop_core_clock();
    @(negedge core_clk);
    core_clk_run = 1'b0;
    #2.0;
  endtask

  task automatic start_core_clock();
    core_clk_run = 1'b1;
    core_idle(4);
  endtask

  // WAITING
  task automatic wait_sent();
    while (stream::beats.size() > 0 || current_frame.size() > 0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_drained();
    wait_sent();
    while (scoreboard::expect_beats.size() > 0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_frame_started(input int number);
    while (!scoreboard::first_take.exists(number)) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_frame_sent(input int number);
    while (!scoreboard::result.exists(number)) begin
      @(negedge core_clk);
    end
  endtask

  // A block that stops taking beats ends the run here rather than at the watchdog
  task automatic wait_frame_within(input int number, input int cycles, input string what);
    int waited;
    waited = 0;
    while (!scoreboard::result.exists(number) && waited < cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (!scoreboard::result.exists(number)) begin
      fail($sformatf("frame %0d not taken within %0d cycles %0s: %0d of its beats taken, re_tvalid %0b re_tready %0b",
                     number, cycles, what, scoreboard::first_take.exists(number) ? current_frame.size() : 0,
                     re_tvalid, re_tready));
      finish_run();
    end
  endtask

  task automatic wait_beats(input int number, input int count);
    while (!scoreboard::burst_first.exists(number) || scoreboard::burst_beats[number] < count) begin
      @(negedge core_clk);
    end
  endtask

  // Status follows the core within a few ring cycles; FRAMES_DONE also waits for the equalization
  // of frames that send nothing
  task automatic check_status();
    logic [7:0] data;
    int polls;
    wait_drained();
    polls = 0;
    do begin
      ring_read(ADDR_FRAMES_DONE, data);
      polls++;
    end while (data != 8'(scoreboard::done) && polls < 200);
    if (data != 8'(scoreboard::done)) begin
      fail($sformatf("FRAMES_DONE reads %0d, expected %0d", data, 8'(scoreboard::done)));
    end
    ring_expect(ADDR_FRAMES_DROPPED, 8'(scoreboard::dropped));
    ring_expect(ADDR_AL_SKIPPED, 8'(scoreboard::skipped));
  endtask

  task automatic check_identity();
    ring_expect(ADDR_ID, ID_VALUE);
    ring_expect(ADDR_LANES, 8'(LANES));
  endtask

  task automatic check_registers(input image_t image);
    for (int a = 0; a < 256; a++) begin
      if (reg_writable(a) && a != ADDR_CONTROL) begin
        ring_expect(a, image[a] & reg_mask(a));
      end
    end
  endtask

  task automatic read_eq_cycles(output int cycles);
    logic [7:0] low;
    logic [7:0] high;
    ring_read(ADDR_EQ_CYCLES_LO, low);
    ring_read(ADDR_EQ_CYCLES_HI, high);
    cycles = int'({high, low});
  endtask

  // RESETS
  task automatic start_resets();
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    armed = 1'b1;
    ring_idle(4);
    if (!ring_armed) begin
      fail("bench: ring checks not armed before the ring reset release");
    end
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_idle(40);
  endtask

  // Both clocks stop between two tests of a list and the bench goes back to its state at time 0.
  // The clocks then restart with the phases of a new run, so the next test sees the same edges,
  // cycle numbers and stimulus as it does alone. The block's memories keep their contents and only
  // the resets clear it, as at the start of a run.
  task automatic restart_bench();
    armed = 1'b0;
    ring_armed = 1'b0;
    @(negedge core_clk);
    core_clk_run = 1'b0;
    ring_clk_run = 1'b0;
    #20.0;                                // both clock processes park within one ring period

    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    re_tdata = '0;
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
    re_tuser = '0;
    cce_ready = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    core_cycle = 0;
    ring_cycle = 0;
    report::cycle = 0;
    watchdog_us = 200.0;
    ring_regs = reset_image();
    core_image = reset_image();
    commit_image = reset_image();
    image_uncertain = 1'b0;

    current_frame.delete();
    source_holding = 1'b0;
    source_gap_percent = 0;
    source_stall = 0;

    ready_mode = READY_HIGH;
    ready_low_until = 0;
    ready_state = 1'b1;
    ready_run = 0;
    drop_frame = -1;
    drop_remaining = 3;
    drop_length = 400;
    drop_start = -1;
    cce_held = 1'b0;
    replay_from = -1;
    replay_frame = -1;

    for (int i = 0; i < 256; i++) begin
      ring_seen_data[i] = '0;
      ring_seen_valid[i] = 1'b0;
    end
    ring_in_was_valid = 1'b0;
    ring_rst_was_low = 1'b0;
    ring_reset_edges = 0;
    ring_job_kind = JOB_BYTES;
    ring_job_addr = 0;
    ring_job_data = '0;
    ring_job_bytes = {};
    ring_job_out = {};
    ring_job_out_valid = {};
    ring_job_release_at = -1;
    ring_job_release_lead = 0;
    ring_released_at = -1;
    ring_job_stop = 1'b0;
    ring_jobs_posted = 0;
    ring_jobs_done = 0;

    scoreboard::clear();
    stream::clear();
    stimulus::sent_bits = {};

    // Each run flag returns at the time of its clock's first edge in a new run
    test_start = $realtime;
    fork
      #((core_period_ps - core_period_ps / 2) / 1000.0) core_clk_run = 1'b1;
      #RING_FIRST_EDGE_NS ring_clk_run = 1'b1;
    join_none
  endtask

  // Core reset asserted between clock edges; the bench forgets every CORESET in the block
  task automatic core_reset_assert(output int interrupted);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    #0.02;
    if (re_tready) begin
      fail("re_tready did not fall with the core reset");
    end
    if (cce_valid) begin
      fail("cce_valid did not fall with the core reset");
    end
    scoreboard::forget();
    interrupted = source_in_progress();
  endtask

  // Releases the core reset with the next frame's first beat offered in the first cycle after it
  task automatic core_reset_release(input int interrupted, output longint release_cycle);
    @(negedge core_clk);
    source_abort(interrupted);
    source_present();
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    #0.02;
    if (ring_out_valid) begin
      fail("ring_out_valid did not fall at the first ring_clk edge of the ring reset");
    end
    ring_regs = reset_image();
    commit_image = core_image;
    image_uncertain = 1'b0;
  endtask

  task automatic ring_reset_release();
    ring_idle(3);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_idle(3);
  endtask

  // Releases the ring reset and reads FRAMES_DONE in the first frame that the node can take, two
  // ring cycles later, once the reset synchronizer has passed the release. The status request
  // crosses into ring_clk through two stages that the ring reset clears, so no renewal has reached
  // the copy yet and the read gives 0. Later reads must find the copy renewed.
  task automatic status_after_ring_reset();
    logic [7:0] data;
    int polls;
    if (8'(scoreboard::done) == 8'd0) begin
      fail("bench: FRAMES_DONE would read 0 anyway");
    end
    ring_job_release_lead = 2;
    ring_read(ADDR_FRAMES_DONE, data);
    if (data != 8'h00) begin
      fail($sformatf("FRAMES_DONE reads %0d in the first frame after the ring reset, before the status copy was renewed",
                     data));
    end
    polls = 0;
    do begin
      ring_read(ADDR_FRAMES_DONE, data);
      polls++;
    end while (data == 8'h00 && polls < 6);
    if (data == 8'h00) begin
      fail($sformatf("FRAMES_DONE still reads 0 at ring cycle %0d, the ring reset was released at %0d", ring_cycle,
                     ring_released_at));
    end
  endtask

  // TESTS

  // Sustained load of full CORESETs, the throughput figures and the activity for power
  task automatic test_workload();
    image_t image;
    coreset_setup_t cs;
    int frames [$];
    int last;
    int eq_cycles;
    int wait_cycles;
    watchdog_us = 120.0;
    image = reset_image();
    cs = stimulus::coreset_random_ids(64, 3);
    put_coreset(image, 0, cs);
    for (int s = 0; s < 10; s++) begin
      put_set(image, s, make_set(0, s < 2, 2 + s % 5, 1 + (s + 1) % 4, 1 + s % 3, 1 + s % 2, 1));
    end
    put_general(image, 19, stimulus::rng_range(1, 65535));
    configure(image);
    check_identity();

    for (int i = 0; i < 6; i++) begin
      frames.push_back(stream::queue_frame(image, stimulus::qpsk_frame(0, 20 + i, 3)));
    end
    wait_drained();
    check_status();
    read_eq_cycles(eq_cycles);
    if (eq_cycles < 1728 * 2 / LANES || eq_cycles * LANES > 3600) begin
      fail($sformatf("EQ_CYCLES reads %0d for a full CORESET at %0d lanes", eq_cycles, LANES));
    end

    last = frames[frames.size() - 1];
    for (int i = 0; i < frames.size() - 1; i++) begin
      scoreboard::check_overlap_rate(frames[i], WRITE_INTERVAL);
    end
    scoreboard::check_full_rate(last);
    wait_cycles = int'(scoreboard::first_take[frames[4]] - scoreboard::last_take[frames[3]]);
    $display("FIGURE equalize_cycles %0d", eq_cycles);
    $display("FIGURE eq_lanes %0d", LANES);
    $display("FIGURE cce_burst_cycles %0d", scoreboard::burst_cycles(last));
    $display("FIGURE cce_burst_beats %0d", scoreboard::burst_beats[last]);
    $display("FIGURE coreset_interval_cycles %0d", scoreboard::first_take[frames[4]] - scoreboard::first_take[frames[3]]);
    $display("FIGURE ingest_wait_cycles %0d", wait_cycles);
  endtask

  // Interleaved bundles of three and two, shift and rows, all-contiguous granularity, overlaps
  task automatic test_interleave();
    image_t image;
    int number;
    watchdog_us = 60.0;
    image = reset_image();
    put_coreset(image, 0, stimulus::coreset_interleaved(16, 3, 1, 0, 5));      // L 3, R 2
    put_coreset(image, 1, stimulus::coreset_interleaved(27, 2, 0, 1, 300));    // L 2, R 3
    begin
      coreset_setup_t cs;
      cs = stimulus::coreset_interleaved(36, 1, 0, 2, 511);                    // L 2, R 6
      cs.all_contiguous = 1'b1;
      put_coreset(image, 2, cs);
      cs = stimulus::coreset_random_ids(20, 3);
      cs.all_contiguous = 1'b1;
      put_coreset(image, 3, cs);
    end
    put_set(image, 0, make_set(0, 1'b1, 8, 4, 3, 1, 0));
    put_set(image, 1, make_set(0, 1'b0, 2, 8, 2, 2, 0));
    put_set(image, 2, make_set(1, 1'b0, 6, 5, 3, 1, 1));
    put_set(image, 3, make_set(1, 1'b1, 1, 2, 2, 0, 0));
    put_set(image, 4, make_set(2, 1'b0, 8, 4, 2, 1, 0));
    put_set(image, 5, make_set(2, 1'b1, 3, 3, 1, 0, 1));
    put_set(image, 6, make_set(3, 1'b0, 4, 4, 4, 2, 0));
    put_set(image, 7, make_set(3, 1'b1, 12, 2, 1, 1, 0));
    put_set(image, 8, make_set(0, 1'b0, 1, 1, 1, 1, 1));
    put_set(image, 9, make_set(1, 1'b0, 0, 3, 0, 2, 0));
    put_general(image, 17, stimulus::rng_range(1, 65535));
    configure(image);

    for (int p = 0; p < 4; p++) begin
      number = stream::queue_frame(image, stimulus::qpsk_frame(p, 40 + p, get_coreset(image, p).n_sym));
      wait_drained();
      scoreboard::check_cost_rate(number);
    end

    put_coreset(image, 0, stimulus::coreset_interleaved(18, 3, 2, 1, 77));     // L 6, R 3
    put_coreset(image, 1, stimulus::coreset_interleaved(18, 3, 1, 2, 131));    // L 3, R 6
    put_coreset(image, 2, stimulus::coreset_interleaved(48, 2, 0, 0, 250));    // L 2, R 2
    put_coreset(image, 3, stimulus::coreset_interleaved(36, 1, 2, 0, 9));      // L 6, R 2
    put_general(image, 16, stimulus::rng_range(1, 65535));
    configure(image);
    for (int p = 0; p < 4; p++) begin
      number = stream::queue_frame(image, stimulus::qpsk_frame(p, 100 + p, get_coreset(image, p).n_sym));
      wait_drained();
      scoreboard::check_cost_rate(number);
    end
    for (int p = 3; p >= 0; p--) begin
      void'(stream::queue_frame(image, stimulus::qpsk_frame(p, 200 + p, get_coreset(image, p).n_sym)));
    end
    check_status();
  endtask

  // Random cce_ready and re_tvalid, and a long drop at the end of a CORESET while the next
  // but one waits for its LLR half
  task automatic test_backpressure();
    image_t image;
    int first;
    int waiting;
    watchdog_us = 150.0;
    image = reset_image();
    put_coreset(image, 0, stimulus::coreset_random_ids(64, 3));
    put_coreset(image, 1, stimulus::coreset_random_ids(12, 1));
    put_coreset(image, 2, stimulus::coreset_random_ids(64, 3));
    put_coreset(image, 3, stimulus::coreset_interleaved(24, 2, 0, 1, 33));
    for (int s = 0; s < 7; s++) begin
      put_set(image, s, make_set(0, s == 0, 8, 8, 8, 8, 8));
    end
    put_set(image, 7, make_set(1, 1'b0, 2, 1, 0, 0, 0));
    put_set(image, 8, make_set(2, 1'b0, 2, 2, 1, 1, 1));
    put_set(image, 9, make_set(3, 1'b1, 4, 3, 2, 2, 0));
    put_general(image, 18, stimulus::rng_range(1, 65535));
    configure(image);

    ready_mode = READY_RANDOM;
    source_gap_percent = 15;
    first = stream::queue_frame(image, stimulus::qpsk_frame(0, 1, 3));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(1, 2, 1)));
    waiting = stream::queue_frame(image, stimulus::qpsk_frame(2, 3, 3));
    drop_frame = first;
    drop_length = 400;
    void'(stream::queue_frame(image, stimulus::qpsk_frame(3, 4, 2)));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(1, 5, 1)));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(3, 6, 2)));

    // The drop lasts until the waiting CORESET could have been equalized into a half released early
    while (drop_start < 0) begin
      @(negedge core_clk);
    end
    while (!scoreboard::result.exists(waiting)) begin
      ready_low_until = core_cycle + drop_length;
      @(negedge core_clk);
    end
    if (ready_low_until < scoreboard::last_take[waiting] + 2600) begin
      ready_low_until = scoreboard::last_take[waiting] + 2600;
    end
    note($sformatf("cce_ready low from cycle %0d to %0d at the end of frame %0d, frame %0d ingested at %0d", drop_start,
                   ready_low_until, first, waiting, scoreboard::last_take[waiting]));
    if (scoreboard::expect_frame.size() == 0 || scoreboard::expect_frame[0] != first) begin
      fail("bench: the long cce_ready drop did not hold the end of the first CORESET");
    end
    check_status();
  endtask

  // Core reset alone, in mid-traffic, with a held CCE beat and re_tvalid high
  task automatic test_core_reset();
    image_t image;
    image_t image_b;
    image_t image_c;
    frame_setup_t setup;
    re_beat_t beats [$];
    logic [7:0] data;
    int tries;
    int ring_bytes;
    int first;
    int second;
    int after;
    int interrupted;
    longint release_cycle;
    watchdog_us = 120.0;
    image = reset_image();
    put_coreset(image, 0, stimulus::coreset_random_ids(64, 3));
    put_coreset(image, 1, stimulus::coreset_interleaved(8, 3, 1, 0, 3));
    for (int s = 0; s < 5; s++) begin
      put_set(image, s, make_set(0, s == 0, 4, 2, 2, 1, 1));
    end
    put_set(image, 5, make_set(1, 1'b0, 4, 2, 1, 1, 1));
    put_set(image, 6, make_set(1, 1'b1, 2, 2, 2, 0, 0));
    put_general(image, 18, stimulus::rng_range(1, 65535));
    configure(image);

    // Held CCE beat and a frame in mid-ingest
    ready_mode = READY_LOW;
    first = stream::queue_frame(image, stimulus::qpsk_frame(0, 10, 3));
    second = stream::queue_frame(image, stimulus::qpsk_frame(0, 11, 3));
    wait_frame_started(second);
    while (current_frame.size() < 300 || !re_tvalid || !cce_valid) begin
      @(negedge core_clk);
    end
    core_reset_assert(interrupted);
    core_idle(30);
    ring_expect(ADDR_ID, ID_VALUE);
    ring_expect(ADDR_CORESET, image[ADDR_CORESET]);

    // A commit while the core is in reset can only reach it after the release, so a frame offered
    // in the first cycle after the release must wait for that snapshot, and a core that kept its
    // old one shows in the frame's LLRs.
    image_b = image;
    put_coreset(image_b, 1, stimulus::coreset_interleaved(12, 3, 2, 1, 21));
    put_general(image_b, 16, stimulus::rng_range(1, 65535));
    program_registers(image_b);
    ring_write(ADDR_CONTROL, 8'h01);
    core_image = ring_regs;
    commit_image = ring_regs;
    image = image_b;
    ready_mode = READY_HIGH;
    after = stream::queue_frame(image, stimulus::qpsk_frame(1, 12, 3));
    core_reset_release(interrupted, release_cycle);
    wait_frame_started(after);
    note($sformatf("first beat after the core reset taken %0d cycles after the release",
                   scoreboard::first_take[after] - release_cycle));
    check_status();

    // Reset during the finalize pass, then during assembly with cce_ready high
    first = stream::queue_frame(image, stimulus::qpsk_frame(0, 13, 3));
    wait_frame_sent(first);
    core_idle(300);
    core_reset_assert(interrupted);
    core_idle(20);
    after = stream::queue_frame(image, stimulus::qpsk_frame(1, 14, 3));
    core_reset_release(interrupted, release_cycle);
    wait_drained();

    first = stream::queue_frame(image, stimulus::qpsk_frame(0, 15, 3));
    wait_frame_sent(first);
    while (!scoreboard::burst_first.exists(first) || scoreboard::burst_beats[first] < 40) begin
      @(negedge core_clk);
    end
    core_reset_assert(interrupted);
    core_idle(8);
    after = stream::queue_frame(image, stimulus::qpsk_frame(0, 16, 3));
    core_reset_release(interrupted, release_cycle);
    void'(stream::queue_frame(image, stimulus::qpsk_frame(1, 17, 3)));
    check_status();

    // Commit of RNTI_LO = A still pending when the core reset comes, then RNTI_LO = B written
    // without a commit during the reset. The answer to the core's request carries the last commit,
    // so the first frame must see A: its beats are compared with the model on A, and none may
    // match the model on B where the two differ.
    setup = stimulus::qpsk_frame(1, 18, 3);
    stimulus::make_frame(image, setup, beats);
    tries = 0;
    do begin
      image_b = image;
      image_c = image;
      image_c[ADDR_RNTI_LO] = 8'(stimulus::rng_next());
      image_b[ADDR_RNTI_LO] = 8'(stimulus::rng_next());
      tries++;
    end while (tries < 100 && (scoreboard::beats_differ(image_c, image_b, beats) == 0 ||
                               scoreboard::beats_differ(image_c, image, beats) == 0));
    if (tries >= 100) begin
      fail("bench: no two RNTI_LO values that give different beats");
    end
    note($sformatf("pending commit RNTI_LO 0x%02h, written during the core reset 0x%02h, %0d of the frame's beats differ",
                   image_c[ADDR_RNTI_LO], image_b[ADDR_RNTI_LO], scoreboard::beats_differ(image_c, image_b, beats)));

    // The core clock stops once byte 2 of the commit is in, before the request can cross
    ring_write(ADDR_RNTI_LO, image_c[ADDR_RNTI_LO]);
    fork
      ring_write(ADDR_CONTROL, 8'h01);
      begin
        ring_bytes = 0;
        while (ring_bytes < 3) begin
          @(posedge ring_clk);
          if (ring_in_valid) begin
            ring_bytes++;
          end
        end
        stop_core_clock();
      end
    join
    commit_image = ring_regs;
    image_uncertain = 1'b1;
    ring_read_control(data);
    if (!data[0]) begin
      fail("snapshot not pending while the core clock is stopped");
    end

    core_rst_n = 1'b0;
    #0.02;
    if (re_tready) begin
      fail("re_tready did not fall with the core reset while the core clock was stopped");
    end
    scoreboard::forget();
    ring_write(ADDR_RNTI_LO, image_b[ADDR_RNTI_LO]);
    ring_read_control(data);
    if (!data[0]) begin
      fail("pending snapshot lost in the core reset");
    end
    start_core_clock();
    core_idle(8);

    core_image = commit_image;
    image_uncertain = 1'b0;
    after = stream::queue_beats(setup, image_c, beats);
    scoreboard::set_stale(after, image_b, beats);
    core_reset_release(-1, release_cycle);
    wait_frame_started(after);
    note($sformatf("first beat after the core reset with a commit pending taken %0d cycles after the release",
                   scoreboard::first_take[after] - release_cycle));
    check_status();
    ring_read_control(data);
    if (data != 8'h00) begin
      fail($sformatf("CONTROL reads 0x%02h after the core took both snapshots", data));
    end
    ring_expect(ADDR_RNTI_LO, image_b[ADDR_RNTI_LO]);
  endtask

  // Sends a frame and compares what is forwarded, byte for byte
  task automatic ring_pass(input logic [7:0] bytes[$], input logic [7:0] expected[$], input string what);
    logic [7:0] out [$];
    bit out_valid [$];
    ring_send(bytes, out, out_valid);
    if (scoreboard::ring_forwarded(out_valid, bytes.size(), what)) begin
      scoreboard::ring_compare(out, expected, what);
    end
  endtask

  // Ring protocol, then ring reset alone in mid-traffic and around commits
  task automatic test_ring_protocol();
    logic [7:0] data;
    logic [7:0] out [$];
    bit out_valid [$];

    // Frames for other nodes and frames already taken
    ring_pass('{8'h85, 8'h10, 8'h33, 8'h00}, '{8'h84, 8'h10, 8'h33, 8'h00}, "write with hop 5");
    ring_pass('{8'h1F, 8'h00, 8'h5A, 8'h00}, '{8'h1E, 8'h00, 8'h5A, 8'h00}, "read with hop 31");
    ring_pass('{8'hC0, 8'h10, 8'h44, 8'h02}, '{8'hC0, 8'h10, 8'h44, 8'h02}, "taken write");
    ring_pass('{8'h43, 8'h00, 8'h12, 8'h03}, '{8'h43, 8'h00, 8'h12, 8'h03}, "taken read");
    ring_expect(ADDR_CORESET, 8'h00);

    // Short and long frames
    ring_send('{8'h80}, out, out_valid);
    void'(scoreboard::ring_forwarded(out_valid, 1, "one-byte frame"));
    ring_send('{8'h80, 8'h10}, out, out_valid);
    void'(scoreboard::ring_forwarded(out_valid, 2, "two-byte frame"));
    ring_expect(ADDR_CORESET, 8'h00);
    ring_pass('{8'h80, 8'h10, 8'h21}, '{8'hC0, 8'h10, 8'h21}, "three-byte write");
    ring_regs[ADDR_CORESET] = 8'h21;
    ring_expect(ADDR_CORESET, 8'h21);
    ring_pass('{8'h80, 8'h11, 8'h22, 8'h00, 8'hAB, 8'hCD}, '{8'hC0, 8'h11, 8'h22, 8'h01, 8'hAB, 8'hCD}, "six-byte write");
    ring_regs[ADDR_CORESET + 1] = 8'h22;
    ring_expect(ADDR_CORESET + 1, 8'h22);

    // Errors and the whole map
    ring_write(ADDR_ID, 8'h00);
    ring_write(ADDR_FRAMES_DONE, 8'h07);
    ring_write('h06, 8'h11);
    ring_write('h30, 8'h11);
    ring_write('hFF, 8'h11);
    for (int a = 0; a < 256; a++) begin
      if (reg_writable(a) && a != ADDR_CONTROL) begin
        ring_write(a, 8'(stimulus::rng_next()));
      end
    end
    for (int a = 0; a < 256; a++) begin
      ring_read(a, data);
      if (a == ADDR_ID && data != ID_VALUE) begin
        fail($sformatf("ID reads 0x%02h", data));
      end else if (a == ADDR_LANES && data != 8'(LANES)) begin
        fail($sformatf("LANES reads %0d, the package has %0d", data, LANES));
      end else if (a == ADDR_CONTROL && data != 8'h00) begin
        fail($sformatf("CONTROL reads 0x%02h with nothing pending", data));
      end else if (reg_read_only(a) && a != ADDR_ID && a != ADDR_LANES && data != 8'h00) begin
        fail($sformatf("status register 0x%02h reads 0x%02h before any frame", a, data));
      end else if (reg_writable(a) && a != ADDR_CONTROL && data != ring_regs[a]) begin
        fail($sformatf("register 0x%02h reads 0x%02h, expected 0x%02h", a, data, ring_regs[a]));
      end
    end

    // Ring reset with no traffic returns every register to its reset value
    ring_reset_assert();
    ring_reset_release();
    check_registers(reset_image());
    check_identity();
  endtask

  task automatic test_ring_reset();
    image_t image_a;
    image_t image_b;
    image_t image_c;
    logic [7:0] out [$];
    bit out_valid [$];
    logic [7:0] data;
    watchdog_us = 200.0;
    test_ring_protocol();

    image_a = reset_image();
    put_coreset(image_a, 0, stimulus::coreset_random_ids(24, 3));
    put_coreset(image_a, 1, stimulus::coreset_interleaved(18, 2, 0, 0, 17));
    put_set(image_a, 0, make_set(0, 1'b0, 4, 2, 2, 2, 0));
    put_set(image_a, 1, make_set(1, 1'b0, 3, 3, 2, 1, 0));
    put_set(image_a, 4, make_set(1, 1'b1, 2, 2, 1, 0, 0));
    put_general(image_a, 17, stimulus::rng_range(1, 65535));
    configure(image_a);

    // Traffic goes on through ring resets
    ready_mode = READY_RANDOM;
    source_gap_percent = 10;
    for (int i = 0; i < 6; i++) begin
      void'(stream::queue_frame(image_a, stimulus::qpsk_frame(i % 2, 30 + i, 3)));
    end
    core_idle(300);
    fork
      ring_send('{8'h00, 8'(ADDR_ID), 8'h00, 8'h00}, out, out_valid);
      begin
        ring_idle(2);
        if (!ring_out_valid) begin
          fail("ring frame not forwarded before the ring reset");
        end
        ring_reset_assert();
      end
    join
    ring_idle(2);

    // A frame that runs across the release is dropped whole
    ring_job_release_at = 3;
    ring_send('{8'h80, 8'(ADDR_CORESET + 8 * 3), 8'h31, 8'h00, 8'h80, 8'(ADDR_CORESET + 8 * 3), 8'h32, 8'h00}, out,
              out_valid);
    foreach (out_valid[i]) begin
      if (out_valid[i]) begin
        fail($sformatf("byte %0d of a frame running at the ring reset release was forwarded", i));
      end
    end
    ring_expect(ADDR_CORESET + 8 * 3, 8'h00);

    // A frame in the first cycle after the release is dropped whole
    ring_reset_assert();
    ring_idle(3);
    ring_job_release_at = 0;
    ring_send('{8'h80, 8'(ADDR_CORESET + 8 * 3), 8'h55, 8'h00}, out, out_valid);
    foreach (out_valid[i]) begin
      if (out_valid[i]) begin
        fail($sformatf("byte %0d of a frame in the first cycle after the ring reset was forwarded", i));
      end
    end
    check_registers(reset_image());
    check_identity();
    check_status();

    // Status copies through ring resets of several lengths while frames pass
    for (int i = 0; i < 4; i++) begin
      void'(stream::queue_frame(image_a, stimulus::qpsk_frame(i % 2, 36 + i, 3)));
    end
    for (int round = 0; round < 4; round++) begin
      core_idle(200 + 150 * round);
      ring_reset_assert();
      ring_idle(round);
      status_after_ring_reset();
    end
    check_status();
    ready_mode = READY_HIGH;
    source_gap_percent = 0;

    // Core keeps snapshot A while the ring holds its defaults
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(0, 40, 3)));
    check_status();

    // Commit cancelled by a ring reset before the core took it
    image_b = image_a;
    put_coreset(image_b, 0, stimulus::coreset_interleaved(24, 3, 1, 1, 40));
    put_general(image_b, 14, stimulus::rng_range(1, 65535));
    configure(image_b);
    image_c = image_b;
    put_coreset(image_c, 0, stimulus::coreset_random_ids(30, 2));
    put_general(image_c, 20, 77);
    stop_core_clock();
    program_registers(image_c);
    commit_start();
    ring_read_control(data);
    if (!data[0]) begin
      fail("snapshot not pending while the core clock is stopped");
    end
    ring_reset_assert();
    ring_reset_release();
    start_core_clock();
    ring_idle(30);
    ring_read_control(data);
    if (data != 8'h00) begin
      fail($sformatf("CONTROL reads 0x%02h after a ring reset cancelled the commit", data));
    end
    void'(stream::queue_frame(image_b, stimulus::qpsk_frame(0, 41, 3)));
    void'(stream::queue_frame(image_b, stimulus::qpsk_frame(1, 42, 2)));
    check_status();

    // Ring reset after the core took the snapshot, while the ring clock is stopped before the
    // acknowledge can come back
    program_registers(image_c);
    ring_job_stop = 1'b1;
    fork
      ring_send('{8'h80, 8'(ADDR_CONTROL), 8'h01, 8'h00}, out, out_valid);
      begin
        while (ring_clk_run) begin
          @(negedge core_clk);
        end
        core_idle(60);
        ring_rst_n = 1'b0;
        core_idle(10);
        ring_clk_run = 1'b1;
      end
    join
    core_image = ring_regs;
    ring_regs = reset_image();
    commit_image = core_image;
    ring_reset_release();
    ring_idle(30);
    ring_read_control(data);
    if (data != 8'h00) begin
      fail($sformatf("CONTROL reads 0x%02h after a ring reset during the snapshot handshake", data));
    end
    void'(stream::queue_frame(image_c, stimulus::qpsk_frame(0, 43, 2)));
    void'(stream::queue_frame(image_c, stimulus::qpsk_frame(1, 44, 2)));
    check_status();

    // The same reset, then a commit at once after the release. The core's acknowledge of the
    // snapshot it took may still be high, and the new commit must not be taken for acknowledged.
    // It carries the reset values, on which every CORESET is unusable, so a core that kept
    // snapshot A shows in the beats of the next frame.
    program_registers(image_a);
    ring_job_stop = 1'b1;
    fork
      ring_send('{8'h80, 8'(ADDR_CONTROL), 8'h01, 8'h00}, out, out_valid);
      begin
        while (ring_clk_run) begin
          @(negedge core_clk);
        end
        core_idle(60);
        ring_rst_n = 1'b0;
        core_idle(10);
        ring_clk_run = 1'b1;
      end
    join
    core_image = ring_regs;
    ring_regs = reset_image();
    commit_image = core_image;
    ring_reset_release();
    commit();
    void'(stream::queue_bad_frame(image_a, stimulus::qpsk_frame(0, 45, 3)));
    check_status();
    configure(image_a);
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(1, 46, 2)));
    check_status();
  endtask

  // Commits against back-to-back CORESETs, one CORESET id in consecutive slots, and pending snapshots
  task automatic test_commit();
    image_t image_a;
    image_t image_b;
    image_t image_c;
    int first;
    int second;
    logic [7:0] data;
    watchdog_us = 150.0;
    image_a = reset_image();
    put_coreset(image_a, 0, stimulus::coreset_random_ids(64, 3));
    put_coreset(image_a, 1, stimulus::coreset_interleaved(12, 2, 0, 0, 1));
    for (int s = 0; s < 8; s++) begin
      put_set(image_a, s, make_set(0, s == 0, 8, 8, 6, 4, 2));
    end
    put_set(image_a, 8, make_set(1, 1'b0, 3, 2, 1, 0, 0));
    put_general(image_a, 18, stimulus::rng_range(1, 65535));
    configure(image_a);

    // Commit while the first CORESET is assembled and the second ingested
    image_b = image_a;
    put_coreset(image_b, 0, stimulus::coreset_interleaved(64, 3, 1, 0, 99));
    for (int s = 0; s < 8; s++) begin
      put_set(image_b, s, make_set(0, s == 1, 1, 2, 3, 2, 1));
    end
    put_general(image_b, 16, stimulus::rng_range(1, 65535));
    program_registers(image_b);
    first = stream::queue_frame(image_a, stimulus::qpsk_frame(0, 50, 3));
    second = stream::queue_frame(image_a, stimulus::qpsk_frame(0, 51, 3));
    wait_frame_started(second);
    commit_start();
    commit_settle();
    if (scoreboard::expect_frame.size() == 0 || scoreboard::expect_frame[0] != first) begin
      fail("bench: the snapshot arrived after the first CORESET's assembly");
    end
    void'(stream::queue_frame(image_b, stimulus::qpsk_frame(0, 52, 3)));
    void'(stream::queue_frame(image_b, stimulus::qpsk_frame(0, 53, 3)));
    void'(stream::queue_frame(image_b, stimulus::qpsk_frame(1, 52, 2)));
    check_status();

    // Ring write while a snapshot is pending
    image_c = image_b;
    put_general(image_c, 12, 4660);
    stop_core_clock();
    commit_start();
    ring_write(ADDR_LLR_SHIFT, 8'd12);
    ring_write(ADDR_RNTI_LO, 8'h34);
    ring_write(ADDR_RNTI_HI, 8'h12);
    ring_read_control(data);
    if (!data[0]) begin
      fail("snapshot not pending while the core clock is stopped");
    end
    start_core_clock();
    commit_settle();
    ring_expect(ADDR_LLR_SHIFT, 8'd12);
    void'(stream::queue_frame(image_b, stimulus::qpsk_frame(0, 54, 3)));
    check_status();
    commit();
    void'(stream::queue_frame(image_c, stimulus::qpsk_frame(0, 55, 3)));
    check_status();

    // Commit while one is pending
    image_a = image_c;
    put_coreset(image_a, 1, stimulus::coreset_interleaved(18, 1, 2, 1, 7));
    put_general(image_a, 15, 999);
    stop_core_clock();
    ring_write(ADDR_LLR_SHIFT, 8'd19);
    commit_start();
    program_registers(image_a);
    commit_start();
    ring_read_control(data);
    if (data[1:0] != 2'b11) begin
      fail($sformatf("CONTROL reads 0x%02h with one commit pending and one waiting", data));
    end
    start_core_clock();
    commit_settle();
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(1, 56, 1)));
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(0, 57, 3)));
    check_status();

    // Slot 255 is the only one that sets bit 8 of n_s + 1, so only it uses the last square of A_p.
    // One CORESET for each of the three values of A_p, then slots 254 and 255 back to back.
    image_a = reset_image();
    for (int p = 0; p < 3; p++) begin
      coreset_setup_t cs;
      cs = stimulus::coreset_random_ids(40, 3);
      cs.number = 3 * stimulus::rng_range(0, 4) + p;
      put_coreset(image_a, p, cs);
      put_set(image_a, p, make_set(p, 1'b0, 6, 4, 2, 1, 0));
    end
    put_general(image_a, 16, stimulus::rng_range(1, 65535));
    configure(image_a);
    for (int p = 0; p < 3; p++) begin
      void'(stream::queue_frame(image_a, stimulus::qpsk_frame(p, 255, 3)));
    end
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(2, 254, 3)));
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(2, 255, 3)));
    check_status();
  endtask

  // Early and late ends, unusable configurations, skipped levels, a CORESET without a CCE
  task automatic test_frame_errors();
    image_t image;
    re_beat_t beats [$];
    coreset_setup_t cs;
    frame_setup_t setup;
    int length;
    watchdog_us = 80.0;
    scoreboard::check_drop_recovery = 1'b1;
    image = reset_image();
    put_coreset(image, 0, stimulus::coreset_random_ids(8, 3));
    put_coreset(image, 1, stimulus::coreset_random_ids(2, 3));
    put_coreset(image, 2, stimulus::coreset_random_ids(1, 3));
    put_coreset(image, 3, stimulus::coreset_interleaved(12, 2, 1, 0, 0));
    put_set(image, 0, make_set(0, 1'b0, 2, 2, 1, 1, 1));
    put_set(image, 1, make_set(1, 1'b1, 1, 1, 1, 1, 1));
    put_set(image, 2, make_set(1, 1'b0, 1, 0, 2, 0, 3));
    put_set(image, 3, make_set(2, 1'b0, 1, 1, 1, 1, 1));
    put_set(image, 4, make_set(0, 1'b1, 0, 0, 0, 0, 4));
    put_general(image, 16, stimulus::rng_range(1, 65535));
    configure(image);
    length = frame_length(get_coreset(image, 0));

    void'(stream::queue_frame(image, stimulus::qpsk_frame(0, 60, 3)));
    setup = stimulus::qpsk_frame(0, 61, 3);
    stimulus::make_frame(image, setup, beats);
    stimulus::set_frame_end(beats, 50);
    void'(stream::queue_beats(setup, image, beats));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(0, 62, 3)));
    stimulus::make_frame(image, setup, beats);
    stimulus::set_frame_end(beats, 1);
    void'(stream::queue_beats(setup, image, beats));
    stimulus::make_frame(image, setup, beats);
    stimulus::set_frame_end(beats, length - 1);
    void'(stream::queue_beats(setup, image, beats));
    stimulus::make_frame(image, setup, beats);
    stimulus::set_frame_end(beats, length + 7);
    void'(stream::queue_beats(setup, image, beats));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(0, 63, 3)));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(1, 64, 3)));
    void'(stream::queue_bad_frame(image, stimulus::qpsk_frame(2, 65, 3)));
    void'(stream::queue_bad_frame(image, stimulus::qpsk_frame(3, 66, 2)));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(0, 67, 3)));
    check_status();

    // Unusable sizes and interleaver settings, one commit each
    for (int variant = 0; variant < 7; variant++) begin
      case (variant)
        0: cs = coreset_plain(0, 2);
        1: cs = coreset_plain(65, 1);
        2: cs = coreset_plain(6, 0);
        3: cs = stimulus::coreset_interleaved(12, 3, 0, 0, 0);   // L 2 with three symbols
        4: cs = stimulus::coreset_interleaved(12, 1, 2, 3, 0);   // rows code 3
        5: cs = stimulus::coreset_interleaved(30, 1, 2, 2, 0);   // 5 bundles in 6 rows
        default: cs = stimulus::coreset_interleaved(12, 2, 3, 0, 0);   // bundle code 3
      endcase
      put_coreset(image, 3, cs);
      wait_sent();
      configure(image);
      setup = stimulus::qpsk_frame(3, 70 + variant, 1);
      stimulus::make_frame(image, setup, beats);
      void'(stream::queue_beats(setup, image, beats));
      void'(stream::queue_frame(image, stimulus::qpsk_frame(0, 80 + variant, 3)));
    end

    // A CORESET with no candidates sends nothing and still counts as done
    put_set(image, 0, make_set(0, 1'b0, 0, 0, 0, 0, 0));
    put_set(image, 4, make_set(0, 1'b1, 0, 0, 0, 0, 0));
    wait_sent();
    configure(image);
    void'(stream::queue_frame(image, stimulus::qpsk_frame(0, 90, 3)));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(1, 91, 3)));
    check_status();
  endtask

  // Assembly while the next CORESET is equalized: order, tags and the rate of 17 in 18
  task automatic test_overlap();
    image_t image;
    int big;
    int second;
    int tiny;
    int window;
    watchdog_us = 100.0;
    image = reset_image();
    put_coreset(image, 0, stimulus::coreset_random_ids(64, 3));
    put_coreset(image, 1, stimulus::coreset_random_ids(6, 1));
    put_coreset(image, 2, stimulus::coreset_interleaved(64, 2, 0, 1, 50));
    put_coreset(image, 3, stimulus::coreset_random_ids(32, 3));
    for (int s = 0; s < 6; s++) begin
      put_set(image, s, make_set(0, s < 2, 8, 8, 8, 8, 8));
    end
    put_set(image, 6, make_set(3, 1'b0, 8, 8, 8, 8, 8));
    put_set(image, 7, make_set(2, 1'b0, 8, 8, 8, 8, 8));
    put_set(image, 8, make_set(1, 1'b0, 1, 0, 0, 0, 0));
    put_set(image, 9, make_set(2, 1'b1, 8, 8, 8, 8, 4));
    put_general(image, 19, stimulus::rng_range(1, 65535));
    configure(image);

    // The big CORESET is assembled while the second one is equalized. The tiny one, a single beat,
    // is ready before the second one's assembly ends, so both end within a few cycles. The interleaved
    // one, with bundles of two, is assembled while the last one is equalized.
    big = stream::queue_frame(image, stimulus::qpsk_frame(0, 1, 3));
    second = stream::queue_frame(image, stimulus::qpsk_frame(3, 2, 3));
    tiny = stream::queue_frame(image, stimulus::qpsk_frame(1, 3, 1));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(2, 4, 2)));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(3, 5, 3)));
    check_status();

    scoreboard::check_overlap_rate(big, WRITE_INTERVAL);
    if (scoreboard::burst_gaps[big] == 0) begin
      fail($sformatf("frame %0d: its assembly never overlapped equalization", big));
    end else begin
      window = int'(scoreboard::burst_last[big] - scoreboard::burst_first_gap[big] + 1);
      $display("FIGURE overlap_cycles %0d", window);
      $display("FIGURE overlap_beats %0d", window - scoreboard::burst_gaps[big]);
      note($sformatf("frame %0d: %0d beats in the %0d cycles from its first idle cycle, idle cycles at least %0d apart",
                     big, window - scoreboard::burst_gaps[big], window, scoreboard::burst_min_spacing[big]));
    end
    if (scoreboard::burst_first[tiny] - scoreboard::burst_last[second] - 1 > 16) begin
      fail($sformatf("link idle for %0d cycles between two CORESETs",
                     scoreboard::burst_first[tiny] - scoreboard::burst_last[second] - 1));
    end
  endtask

  // Full-scale samples through every rounding and saturation step
  task automatic test_full_scale();
    image_t image;
    frame_setup_t setup;
    int shifts [4] = '{15, 0, 31, 22};
    watchdog_us = 80.0;
    image = reset_image();
    put_coreset(image, 0, stimulus::coreset_random_ids(64, 3));
    begin
      coreset_setup_t cs;
      cs = stimulus::coreset_random_ids(12, 2);
      cs.all_contiguous = 1'b1;
      put_coreset(image, 1, cs);
    end
    put_coreset(image, 2, stimulus::coreset_interleaved(8, 3, 1, 0, 2));
    put_coreset(image, 3, stimulus::coreset_interleaved(16, 1, 0, 2, 5));
    put_set(image, 0, make_set(0, 1'b0, 8, 2, 1, 1, 1));
    put_set(image, 1, make_set(1, 1'b1, 4, 2, 1, 0, 0));
    put_set(image, 2, make_set(2, 1'b0, 4, 2, 1, 0, 0));
    put_set(image, 3, make_set(3, 1'b0, 8, 1, 0, 0, 0));
    put_general(image, shifts[0], stimulus::rng_range(1, 65535));
    configure(image);
    setup = stimulus::frame_plain(0, 9, DATA_FULL_SCALE);
    void'(stream::queue_frame(image, setup));

    foreach (shifts[i]) begin
      put_general(image, shifts[i], stimulus::rng_range(1, 65535));
      wait_sent();
      configure(image);
      for (int p = 1; p < 4; p++) begin
        setup = stimulus::frame_plain(p, 10 + p + 4 * i, DATA_FULL_SCALE);
        void'(stream::queue_frame(image, setup));
      end
      setup = stimulus::frame_plain(1, 30 + i, DATA_FULL_POSITIVE);
      void'(stream::queue_frame(image, setup));
      setup = stimulus::frame_plain(2, 40 + i, DATA_FULL_NEGATIVE);
      void'(stream::queue_frame(image, setup));
      setup = stimulus::frame_plain(3, 50 + i, DATA_QPSK);
      setup.gain = 30000.0;
      setup.noise = 2000.0;
      void'(stream::queue_frame(image, setup));
    end
    check_status();
  endtask

  // Random configurations and traffic
  task automatic test_random();
    image_t image;
    int gapped;
    watchdog_us = 150.0;
    gapped = 0;
    image = reset_image();
    for (int p = 0; p < 4; p++) begin
      put_coreset(image, p, stimulus::coreset_random(p == 0 ? 192 : 60));
    end
    for (int s = 0; s < 10; s++) begin
      put_set(image, s, stimulus::set_random(stimulus::rng_range(0, 3)));
    end
    put_general(image, stimulus::rng_range(12, 22), stimulus::rng_range(0, 65535));
    configure(image);
    ready_mode = stimulus::rng_chance(50) ? READY_RANDOM : READY_HIGH;
    source_gap_percent = stimulus::rng_chance(50) ? stimulus::rng_range(5, 40) : 0;
    note($sformatf("seed %0d: cce_ready %0s, %0d%% re_tvalid gaps", seed, ready_mode == READY_RANDOM ? "random" : "high",
                   source_gap_percent));

    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++) begin
        int p;
        p = stimulus::rng_range(0, 3);
        if (get_coreset(image, p).groups != '0) begin
          gapped++;
        end
        void'(stream::queue_frame(image, stimulus::random_frame(image, p, stimulus::rng_range(0, 255))));
      end
      if (stimulus::rng_chance(25)) begin
        re_beat_t beats [$];
        frame_setup_t setup;
        setup = stimulus::random_frame(image, 1, stimulus::rng_range(0, 255));
        stimulus::make_frame(image, setup, beats);
        stimulus::set_frame_end(beats, stimulus::rng_chance(50) ? stimulus::rng_range(1, beats.size()) : beats.size() + stimulus::rng_range(1, 20));
        void'(stream::queue_beats(setup, image, beats));
      end
      wait_sent();
      if (round < 3) begin
        put_coreset(image, stimulus::rng_range(1, 3), stimulus::coreset_random(60));
        put_set(image, stimulus::rng_range(0, 9), stimulus::set_random(stimulus::rng_range(0, 3)));
        put_general(image, stimulus::rng_range(12, 22), stimulus::rng_range(0, 65535));
        configure(image);
      end
    end
    check_status();
    note($sformatf("%0d frames on CORESETs with gaps in their RB groups", gapped));
  endtask

  // A CORESET held in assembly while the next is equalized into the other LLR half and a third is
  // ingested, first by a long cce_ready drop, then by a long assembly at full rate, then by a drop
  // over its last beats
  task automatic test_held_half();
    image_t image;
    int held;
    int third;
    int fourth;
    watchdog_us = 60.0;
    image = reset_image();
    put_coreset(image, 0, stimulus::coreset_random_ids(64, 3));
    put_coreset(image, 1, stimulus::coreset_random_ids(6, 1));
    put_coreset(image, 2, stimulus::coreset_interleaved(24, 2, 0, 1, 13));
    put_coreset(image, 3, stimulus::coreset_interleaved(18, 3, 1, 0, 4));
    for (int s = 0; s < 7; s++) begin
      put_set(image, s, make_set(0, s < 2, 8, 8, 8, 8, 8));
    end
    put_set(image, 7, make_set(1, 1'b0, 1, 0, 0, 0, 0));
    put_set(image, 8, make_set(2, 1'b0, 4, 4, 2, 2, 0));
    put_set(image, 9, make_set(3, 1'b1, 3, 2, 2, 1, 0));
    put_general(image, 18, stimulus::rng_range(1, 65535));
    configure(image);

    // cce_ready low from the 50th beat until well after the third frame is ingested
    held = stream::queue_frame(image, stimulus::qpsk_frame(0, 30, 3));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(1, 31, 1)));
    third = stream::queue_frame(image, stimulus::qpsk_frame(2, 32, 2));
    fourth = stream::queue_frame(image, stimulus::qpsk_frame(3, 33, 3));
    wait_beats(held, 50);
    ready_mode = READY_LOW;
    wait_frame_within(third, 4000, "while one CORESET is held on the link");
    core_idle(3000);
    if (scoreboard::expect_frame.size() == 0 || scoreboard::expect_frame[0] != held) begin
      fail("bench: the held CORESET was not held while the third frame was ingested");
    end
    note($sformatf("frame %0d held at beat %0d of %0d, frame %0d ingested by cycle %0d", held,
                   scoreboard::burst_beats[held], scoreboard::burst_beats[held] + scoreboard::expect_total[0] -
                   scoreboard::expect_index[0], third, scoreboard::last_take[third]));
    ready_mode = READY_HIGH;
    check_status();
    if (scoreboard::first_take[fourth] <= scoreboard::burst_last[held]) begin
      fail($sformatf("frame %0d taken at cycle %0d, before the last beat of frame %0d at %0d freed an LLR half", fourth,
                     scoreboard::first_take[fourth], held, scoreboard::burst_last[held]));
    end

    // Full rate: the small CORESET and the third frame's start fall within the long assembly
    held = stream::queue_frame(image, stimulus::qpsk_frame(0, 40, 3));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(1, 41, 1)));
    third = stream::queue_frame(image, stimulus::qpsk_frame(2, 42, 2));
    fourth = stream::queue_frame(image, stimulus::qpsk_frame(3, 43, 3));
    check_status();
    if (scoreboard::first_take[third] >= scoreboard::burst_last[held]) begin
      fail($sformatf("bench: frame %0d started at cycle %0d, after the assembly of frame %0d ended at %0d", third,
                     scoreboard::first_take[third], held, scoreboard::burst_last[held]));
    end
    if (scoreboard::first_take[fourth] <= scoreboard::burst_last[held]) begin
      fail($sformatf("frame %0d taken at cycle %0d, before the last beat of frame %0d at %0d freed an LLR half", fourth,
                     scoreboard::first_take[fourth], held, scoreboard::burst_last[held]));
    end
    note($sformatf("frame %0d assembled from cycle %0d to %0d, frame %0d started at %0d", held,
                   scoreboard::burst_first[held], scoreboard::burst_last[held], third, scoreboard::first_take[third]));

    // Drop over the last three beats, whose reads are issued before it. The third frame, which fills
    // every LLR word, waits for the held half until long after its ingest, so a half released before
    // its final beat is taken shows in the beats read again after the drop and in the fourth frame.
    held = stream::queue_frame(image, stimulus::qpsk_frame(0, 50, 3));
    void'(stream::queue_frame(image, stimulus::qpsk_frame(1, 51, 1)));
    third = stream::queue_frame(image, stimulus::qpsk_frame(0, 52, 3));
    fourth = stream::queue_frame(image, stimulus::qpsk_frame(3, 53, 3));
    drop_frame = held;
    drop_remaining = 3;
    while (drop_start < 0) begin
      @(negedge core_clk);
    end
    while (!scoreboard::result.exists(third)) begin
      ready_low_until = core_cycle + drop_length;
      @(negedge core_clk);
    end
    ready_low_until = ((drop_start > scoreboard::last_take[third]) ? drop_start : scoreboard::last_take[third]) + 2600;
    note($sformatf("cce_ready low from cycle %0d to %0d over the last beats of frame %0d, frame %0d ingested at %0d",
                   drop_start, ready_low_until, held, third, scoreboard::last_take[third]));
    check_status();
    if (scoreboard::first_take[fourth] <= scoreboard::burst_last[held]) begin
      fail($sformatf("frame %0d taken at cycle %0d, before the last beat of frame %0d at %0d freed an LLR half", fourth,
                     scoreboard::first_take[fourth], held, scoreboard::burst_last[held]));
    end
  endtask

  // CORESETs that give no candidate (one CCE with its only set at AL 4, no set mapped, levels above
  // N_CCE only), several in a row and while another CORESET is held, then a normal frame
  task automatic test_empty_coreset();
    image_t image;
    set_setup_t set;
    int empty [6] = '{1, 2, 3, 1, 2, 3};
    int frames [$];
    int held;
    int normal;
    watchdog_us = 60.0;
    image = reset_image();
    put_coreset(image, 0, stimulus::coreset_random_ids(24, 3));
    put_coreset(image, 1, stimulus::coreset_random_ids(6, 1));
    put_coreset(image, 2, stimulus::coreset_interleaved(12, 2, 0, 0, 3));
    put_coreset(image, 3, stimulus::coreset_random_ids(12, 1));
    put_set(image, 0, make_set(0, 1'b0, 4, 2, 2, 1, 1));
    put_set(image, 1, make_set(1, 1'b0, 0, 0, 2, 0, 0));
    put_set(image, 2, make_set(3, 1'b1, 0, 0, 1, 3, 8));
    set = make_set(2, 1'b0, 4, 4, 0, 0, 0);
    set.enable = 1'b0;
    put_set(image, 3, set);
    put_set(image, 4, make_set(1, 1'b0, 0, 0, 0, 0, 0));
    put_general(image, 17, stimulus::rng_range(1, 65535));
    configure(image);

    foreach (empty[i]) begin
      frames.push_back(stream::queue_frame(image, stimulus::qpsk_frame(empty[i], 50 + i, get_coreset(image, empty[i]).n_sym)));
    end
    frames.push_back(stream::queue_frame(image, stimulus::qpsk_frame(0, 56, 3)));
    foreach (frames[i]) begin
      wait_frame_within(frames[i], 3000, "after CORESETs that gave no candidate");
    end
    check_status();

    // The held CORESET keeps one half, so the others pass through the second one
    held = stream::queue_frame(image, stimulus::qpsk_frame(0, 60, 3));
    wait_beats(held, 4);
    ready_mode = READY_LOW;
    foreach (empty[i]) begin
      void'(stream::queue_frame(image, stimulus::qpsk_frame(empty[i], 61 + i, get_coreset(image, empty[i]).n_sym)));
    end
    normal = stream::queue_frame(image, stimulus::qpsk_frame(0, 67, 3));
    wait_frame_within(normal, 6000, "while one LLR half is held and the CORESETs before gave no candidate");
    core_idle(200);
    if (scoreboard::expect_frame.size() == 0 || scoreboard::expect_frame[0] != held) begin
      fail("bench: the held CORESET was not held while the others passed");
    end
    ready_mode = READY_HIGH;
    check_status();
  endtask

  // Core reset alone after registers were written and not committed, and after a ring reset
  task automatic test_uncommitted_reset();
    image_t image_a;
    image_t image_b;
    image_t image_mix;
    frame_setup_t setup;
    re_beat_t beats [$];
    logic [7:0] data;
    int second;
    int after;
    int interrupted;
    longint release_cycle;
    watchdog_us = 100.0;
    image_a = reset_image();
    put_coreset(image_a, 0, stimulus::coreset_random_ids(24, 3));
    put_coreset(image_a, 1, stimulus::coreset_interleaved(12, 2, 0, 0, 5));
    put_set(image_a, 0, make_set(0, 1'b0, 4, 2, 2, 1, 0));
    put_set(image_a, 1, make_set(1, 1'b1, 2, 2, 1, 0, 0));
    put_general(image_a, 17, stimulus::rng_range(1, 65535));
    configure(image_a);
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(0, 20, 3)));
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(1, 21, 2)));
    check_status();

    // B changes both CORESETs, a set and the general registers. Its CORESET registers and LLR_SHIFT
    // are written first, which leaves CORESET 1 unusable in the ring.
    image_b = image_a;
    put_coreset(image_b, 0, stimulus::coreset_interleaved(24, 3, 1, 0, 44));
    put_coreset(image_b, 1, coreset_plain(0, 2));
    put_set(image_b, 0, make_set(0, 1'b1, 1, 1, 1, 1, 1));
    put_general(image_b, 20, stimulus::rng_range(1, 65535));
    for (int a = ADDR_CORESET; a < ADDR_CORESET + 16; a++) begin
      if (image_b[a] != ring_regs[a]) begin
        ring_write(a, image_b[a]);
      end
    end
    ring_write(ADDR_LLR_SHIFT, image_b[ADDR_LLR_SHIFT]);
    image_mix = ring_regs;

    // Core reset with nothing in flight, and a frame offered in the first cycle after the release
    core_reset_assert(interrupted);
    core_idle(20);
    setup = stimulus::qpsk_frame(0, 22, 3);
    stimulus::make_frame(image_a, setup, beats);
    if (scoreboard::beats_differ(image_a, image_mix, beats) == 0) begin
      fail("bench: the written registers do not change the frame's beats");
    end
    after = stream::queue_beats(setup, image_a, beats);
    scoreboard::set_stale(after, image_mix, beats);
    core_reset_release(interrupted, release_cycle);
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(1, 23, 2)));
    check_status();
    note($sformatf("first beat after the core reset taken %0d cycles after the release",
                   scoreboard::first_take[after] - release_cycle));

    // The rest of B written too, then a core reset in mid-ingest with a beat held on the link
    for (int a = ADDR_SET; a < ADDR_SET + 40; a++) begin
      if (image_b[a] != ring_regs[a]) begin
        ring_write(a, image_b[a]);
      end
    end
    ring_write(ADDR_RNTI_LO, image_b[ADDR_RNTI_LO]);
    ring_write(ADDR_RNTI_HI, image_b[ADDR_RNTI_HI]);
    image_mix = ring_regs;
    ready_mode = READY_LOW;
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(0, 24, 3)));
    second = stream::queue_frame(image_a, stimulus::qpsk_frame(0, 25, 3));
    wait_frame_started(second);
    while (current_frame.size() < 100 || !re_tvalid || !cce_valid) begin
      @(negedge core_clk);
    end
    core_reset_assert(interrupted);
    core_idle(20);
    ready_mode = READY_HIGH;
    setup = stimulus::qpsk_frame(0, 26, 3);
    stimulus::make_frame(image_a, setup, beats);
    after = stream::queue_beats(setup, image_a, beats);
    scoreboard::set_stale(after, image_mix, beats);
    core_reset_release(interrupted, release_cycle);
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(1, 27, 2)));
    check_status();

    // Once B is committed it is used
    commit();
    void'(stream::queue_frame(image_b, stimulus::qpsk_frame(0, 28, 3)));
    void'(stream::queue_bad_frame(image_b, stimulus::qpsk_frame(1, 29, 2)));
    check_status();

    // Ring reset alone: the core keeps B and its traffic goes on
    ring_reset_assert();
    ring_reset_release();
    void'(stream::queue_frame(image_b, stimulus::qpsk_frame(0, 30, 3)));
    check_status();

    // A written without a commit, then a core reset: the snapshot holds the reset values
    program_registers(image_a);
    core_reset_assert(interrupted);
    core_idle(20);
    core_image = reset_image();
    commit_image = reset_image();
    void'(stream::queue_bad_frame(image_a, stimulus::qpsk_frame(0, 31, 3)));
    core_reset_release(interrupted, release_cycle);
    void'(stream::queue_bad_frame(image_a, stimulus::qpsk_frame(1, 32, 2)));
    check_status();
    ring_read_control(data);
    if (data != 8'h00) begin
      fail($sformatf("CONTROL reads 0x%02h after the core took the snapshot of its reset", data));
    end
    commit();
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(0, 33, 3)));
    void'(stream::queue_frame(image_a, stimulus::qpsk_frame(1, 34, 2)));
    check_status();
  endtask

  // CORESETs whose RB groups have gaps, against the model and against the bits sent
  task automatic test_gaps();
    image_t image;
    coreset_setup_t cs [4];
    int frames [$];
    int checked;
    watchdog_us = 100.0;
    for (int round = 0; round < 3; round++) begin
      image = reset_image();
      case (round)
        0: begin
          cs[0] = stimulus::coreset_gapped(45'h00D, 1, 5);                  // groups 0, 2, 3
          cs[1] = stimulus::coreset_gapped(45'h022, 3, 37);                 // groups 1, 5
          cs[1].all_contiguous = 1'b1;
          cs[2] = stimulus::coreset_gapped(45'h3FF, 3, 123);                // groups 0 to 9
          cs[2].all_contiguous = 1'b1;
          cs[3] = stimulus::coreset_gapped(45'h00D, 2, 300);
          cs[3].interleaved = 1'b1;                                         // L 2, R 3
          cs[3].bundle_code = 0;
          cs[3].rows_code = 1;
          cs[3].shift = 7;
          cs[3].all_contiguous = 1'b1;
        end
        1: begin
          cs[0] = stimulus::coreset_gapped(45'h00D, 3, 5);
          cs[0].interleaved = 1'b1;                                         // L 3, R 2
          cs[0].bundle_code = 1;
          cs[0].rows_code = 0;
          cs[0].shift = 11;
          cs[0].all_contiguous = 1'b1;
          cs[1] = stimulus::coreset_gapped(45'h1000_0000_0001, 2, 511);     // groups 0 and 44
          cs[1].all_contiguous = 1'b1;
          cs[2] = stimulus::coreset_gapped(45'h5_5555, 1, 0);               // even groups 0 to 18
          cs[2].interleaved = 1'b1;                                         // L 2, R 6
          cs[2].bundle_code = 0;
          cs[2].rows_code = 2;
          cs[2].shift = 3;
          cs[2].all_contiguous = 1'b1;
          cs[3] = stimulus::coreset_gapped(45'h6B8, 2, 100);                // groups 3 to 5, 7, 9, 10
        end
        default: begin
          cs[0] = stimulus::coreset_gapped(45'h00D, 1, 5);
          cs[0].n_rb = 12;
          cs[1] = stimulus::coreset_gapped(45'h00D, 2, 5);
          cs[1].n_rb = 24;
          cs[1].all_contiguous = 1'b1;
          cs[2] = stimulus::coreset_random_ids(18, 1);
          cs[2].all_contiguous = 1'b1;
          cs[3] = stimulus::coreset_gapped(45'h1000_0000_0000, 1, 200);     // group 44 alone
        end
      endcase
      for (int p = 0; p < 4; p++) begin
        put_coreset(image, p, cs[p]);
        put_set(image, p, make_set(p, 1'b1, 8, 8, 4, 2, 1));
        put_set(image, 4 + p, make_set(p, 1'b0, 2, 2, 2, 1, 0));
      end
      put_general(image, 18, stimulus::rng_range(1, 65535));
      wait_sent();
      program_registers(image);

      // Bits 7:5 of CS_GROUPS_5 are not stored: CORESET 2 stays contiguous, CORESET 3 keeps group 44
      if (round == 2) begin
        ring_write(ADDR_GROUPS + 8 * 2 + 5, 8'hE0);
        ring_write(ADDR_GROUPS + 8 * 3 + 5, 8'hF0);
        ring_expect(ADDR_GROUPS + 8 * 2 + 5, 8'h00);
        ring_expect(ADDR_GROUPS + 8 * 3 + 5, 8'h10);
      end
      commit();

      for (int p = 0; p < 4; p++) begin
        frame_setup_t setup;
        setup = stimulus::qpsk_frame(p, 10 * round + p, cs[p].n_sym);
        setup.run_channel = 1'b1;
        setup.gain = 6000.0;
        setup.noise = 40.0;
        if (usable(cs[p])) begin
          frames.push_back(stream::queue_frame(image, setup));
          void'(stream::queue_frame(image, stimulus::qpsk_frame(p, 10 * round + p + 4, cs[p].n_sym)));
        end else begin
          void'(stream::queue_bad_frame(image, setup));
        end
      end
    end
    check_status();

    checked = 0;
    foreach (frames[i]) begin
      if (!scoreboard::sign_checked.exists(frames[i]) || scoreboard::sign_checked[frames[i]] == 0) begin
        fail($sformatf("bench: no LLR sign checked in frame %0d", frames[i]));
      end else if (scoreboard::sign_wrong[frames[i]] > 0) begin
        fail($sformatf("frame %0d: %0d of %0d LLRs have the wrong sign", frames[i], scoreboard::sign_wrong[frames[i]],
                       scoreboard::sign_checked[frames[i]]));
      end else begin
        checked += scoreboard::sign_checked[frames[i]];
      end
    end
    note($sformatf("%0d LLR signs checked against the bits sent in %0d frames", checked, frames.size()));
  endtask

  // MAIN
  // +test= takes one name or a comma-separated list
  function automatic void split_tests(input string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin : main
    string list;
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    split_tests(list);

    for (test_index = 0; test_index < tests.size(); test_index++) begin
      test_name = tests[test_index];
      if (test_index > 0) begin
        restart_bench();
      end
      stimulus::rng_seed(32'(seed) * 32'd7919 + 32'(test_name.len()) * 32'd104729 + 32'(test_name.getc(0)));
      start_resets();
      case (test_name)
        "workload": test_workload();
        "interleave": test_interleave();
        "backpressure": test_backpressure();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "commit": test_commit();
        "frame_errors": test_frame_errors();
        "overlap": test_overlap();
        "full_scale": test_full_scale();
        "random": test_random();
        "held_half": test_held_half();
        "empty_coreset": test_empty_coreset();
        "uncommitted_reset": test_uncommitted_reset();
        "gaps": test_gaps();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      core_idle(200);
      if (scoreboard::expect_beats.size() != 0) begin
        fail($sformatf("%0d expected beats never arrived", scoreboard::expect_beats.size()));
      end
      note($sformatf("test %s: %0d frames, %0d done, %0d dropped, %0d levels skipped", test_name, stream::next_frame,
                     scoreboard::done, scoreboard::dropped, scoreboard::skipped));
      close_test();
    end
    test_index = tests.size() - 1;
    finish_run();
  end

endmodule
