diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=core_reset,uncommitted_reset",
       "+test=ring_reset",
       "+test=commit",
-      "+test=frame_errors,empty_coreset",
+      "+test=frame_errors,empty_coreset,saturate",
       "+test=overlap,held_half",
       "+test=full_scale,gaps",
       "+test=random +seed=1",
diff -ru a/tb/pdcch_tb.sv b/tb/pdcch_tb.sv
--- a/tb/pdcch_tb.sv
+++ b/tb/pdcch_tb.sv
@@ -288,9 +288,16 @@
   typedef enum int {
     READY_HIGH,
     READY_RANDOM,
-    READY_LOW
+    READY_LOW,
+    READY_PULSE
   } ready_mode_e;
 
+  // The beat behind a held one is reloaded and has all but its last read issued while it waits. The
+  // last read goes out in the cycle after the take, so with no LLR write in the way the beat is seen
+  // here six cycles after the take, whatever its number of reads.
+  localparam int REPLAY_CYCLES = 6;
+  localparam int PULSE_PERIOD = 16;       // READY_PULSE: high one cycle in this many
+
   ready_mode_e ready_mode = READY_HIGH;
   longint ready_low_until = 0;
   bit ready_state = 1'b1;
@@ -303,6 +310,11 @@
   cce_beat_t cce_held_beat;
   longint replay_from = -1;                // a held beat was taken here and its CORESET has more beats
   int replay_frame = -1;
+  bit replay_exact = 1'b0;                // no LLR write can delay a replay
+  int held_cycles = 0;
+  int replay_held = 0;
+  int replay_reads = 0;
+  int replay_checked [4] = '{default: 0};  // by the number of reads of the replayed beat
 
   function automatic void cce_monitor();
     cce_beat_t now;
@@ -318,6 +330,7 @@
         fail("re_tready high while the core reset is asserted");
       end
       cce_held = 1'b0;
+      held_cycles = 0;
       replay_from = -1;
       return;
     end
@@ -325,6 +338,14 @@
     // The beats behind a held one are read again from the LLR store once it is taken
     if (replay_from >= 0) begin
       if (cce_valid) begin
+        if (replay_exact && replay_held >= 8) begin
+          if (core_cycle - replay_from != REPLAY_CYCLES) begin
+            fail($sformatf("frame %0d: beat %0s of %0d reads came %0d cycles after the held beat was taken, %0d expected with no LLR write",
+                           replay_frame, scoreboard::tag_text(cce_tag), replay_reads, core_cycle - replay_from,
+                           REPLAY_CYCLES));
+          end
+          replay_checked[replay_reads]++;
+        end
         replay_from = -1;
       end else if (core_cycle - replay_from > 10) begin
         fail($sformatf("frame %0d: no beat within 10 cycles after a held beat was taken", replay_frame));
@@ -349,10 +370,13 @@
       if (cce_held && scoreboard::expect_frame.size() > 0 && scoreboard::expect_frame[0] == frame_taken) begin
         replay_from = core_cycle;
         replay_frame = frame_taken;
+        replay_held = held_cycles;
+        replay_reads = scoreboard::expect_cost[0];
       end
     end
     cce_held = cce_valid && !cce_ready;
     cce_held_beat = now;
+    held_cycles = cce_held ? held_cycles + 1 : 0;
   endfunction
 
   function automatic void cce_drive_ready();
@@ -369,6 +393,7 @@
       case (ready_mode)
         READY_HIGH: next = 1'b1;
         READY_LOW: next = 1'b0;
+        READY_PULSE: next = (core_cycle % PULSE_PERIOD) == 0;
         default: begin
           if (ready_run <= 0) begin
             ready_state = !ready_state;
@@ -671,6 +696,19 @@
     end
   endtask
 
+  // FRAMES_DONE wraps, the two error counts hold at 255
+  function automatic logic [7:0] held_count(input int count);
+    return (count > 255) ? 8'hFF : 8'(count);
+  endfunction
+
+  task automatic status_expect(input int addr, input string name, input int count, input string what);
+    logic [7:0] data;
+    ring_read(addr, data);
+    if (data !== held_count(count)) begin
+      fail($sformatf("%0s reads %0d, expected %0d for %0d %0s", name, data, held_count(count), count, what));
+    end
+  endtask
+
   // Status follows the core within a few ring cycles; FRAMES_DONE also waits for the equalization
   // of frames that send nothing
   task automatic check_status();
@@ -681,12 +719,13 @@
     do begin
       ring_read(ADDR_FRAMES_DONE, data);
       polls++;
-    end while (data != 8'(scoreboard::done) && polls < 200);
-    if (data != 8'(scoreboard::done)) begin
-      fail($sformatf("FRAMES_DONE reads %0d, expected %0d", data, 8'(scoreboard::done)));
+    end while (data !== 8'(scoreboard::done) && polls < 200);
+    if (data !== 8'(scoreboard::done)) begin
+      fail($sformatf("FRAMES_DONE reads %0d, expected %0d for %0d frames done", data, 8'(scoreboard::done),
+                     scoreboard::done));
     end
-    ring_expect(ADDR_FRAMES_DROPPED, 8'(scoreboard::dropped));
-    ring_expect(ADDR_AL_SKIPPED, 8'(scoreboard::skipped));
+    status_expect(ADDR_FRAMES_DROPPED, "FRAMES_DROPPED", scoreboard::dropped, "frames dropped");
+    status_expect(ADDR_AL_SKIPPED, "AL_SKIPPED", scoreboard::skipped, "levels skipped");
   endtask
 
   task automatic check_identity();
@@ -777,6 +816,11 @@
     cce_held = 1'b0;
     replay_from = -1;
     replay_frame = -1;
+    replay_exact = 1'b0;
+    held_cycles = 0;
+    replay_held = 0;
+    replay_reads = 0;
+    replay_checked = '{default: 0};
 
     for (int i = 0; i < 256; i++) begin
       ring_seen_data[i] = '0;
@@ -928,7 +972,8 @@
     $display("FIGURE ingest_wait_cycles %0d", wait_cycles);
   endtask
 
-  // Interleaved bundles of three and two, shift and rows, all-contiguous granularity, overlaps
+  // Interleaved bundles of three and two, shift and rows, all-contiguous granularity, overlaps, and
+  // replays of beats of several reads
   task automatic test_interleave();
     image_t image;
     int number;
@@ -964,6 +1009,22 @@
       scoreboard::check_cost_rate(number);
     end
 
+    // Every beat held until the one behind it has been dropped and reloaded, on bundles of three
+    // and two, one CORESET at a time
+    ready_mode = READY_PULSE;
+    replay_exact = 1'b1;
+    for (int p = 0; p < 2; p++) begin
+      void'(stream::queue_frame(image, stimulus::qpsk_frame(p, 60 + p, get_coreset(image, p).n_sym)));
+      wait_drained();
+    end
+    replay_exact = 1'b0;
+    ready_mode = READY_HIGH;
+    note($sformatf("replays after a held beat: %0d beats of two reads, %0d of three", replay_checked[2],
+                   replay_checked[3]));
+    if (replay_checked[2] == 0 || replay_checked[3] == 0) begin
+      fail("bench: no replay checked for beats of two or of three reads");
+    end
+
     put_coreset(image, 0, stimulus::coreset_interleaved(18, 3, 2, 1, 77));     // L 6, R 3
     put_coreset(image, 1, stimulus::coreset_interleaved(18, 3, 1, 2, 131));    // L 3, R 6
     put_coreset(image, 2, stimulus::coreset_interleaved(48, 2, 0, 0, 250));    // L 2, R 2
@@ -975,6 +1036,7 @@
       wait_drained();
       scoreboard::check_cost_rate(number);
     end
+
     for (int p = 3; p >= 0; p--) begin
       void'(stream::queue_frame(image, stimulus::qpsk_frame(p, 200 + p, get_coreset(image, p).n_sym)));
     end
@@ -2092,6 +2154,146 @@
     note($sformatf("%0d LLR signs checked against the bits sent in %0d frames", checked, frames.size()));
   endtask
 
+  // A count cut off by the core reset is gone once the copies are renewed
+  task automatic reset_count_expect(input int addr, input string name, input string what);
+    logic [7:0] data;
+    ring_read(addr, data);
+    if (data !== 8'd0) begin
+      fail($sformatf("%0s reads %0d after a core reset asserted in the cycle of a %0s's count, expected 0", name,
+                     data, what));
+    end
+  endtask
+
+  // The empty frame's 36 skipped levels are counted one a cycle from 78 cycles after its last beat
+  // is taken. The dropped frame's beat goes in 94 cycles after it, so that its count comes 18 cycles
+  // into that run, and the reset is asserted in that cycle.
+  localparam int SKIP_RUN_WAIT = 93;
+
+  // Checks that the bench's counts are the ones the step needs, then reads the status registers
+  task automatic saturate_step(input int done, input int dropped, input int skipped);
+    check_status();
+    if (scoreboard::done != done || scoreboard::dropped != dropped || scoreboard::skipped != skipped) begin
+      fail($sformatf("bench: %0d frames done, %0d dropped and %0d levels skipped, the step needs %0d, %0d and %0d",
+                     scoreboard::done, scoreboard::dropped, scoreboard::skipped, done, dropped, skipped));
+    end
+  endtask
+
+  // FRAMES_DROPPED and AL_SKIPPED past 255 and FRAMES_DONE past 256, then core resets from saturation
+  // and in the cycle of a count
+  task automatic test_saturate();
+    image_t image;
+    frame_setup_t empty_setup;
+    frame_setup_t single_setup;
+    frame_setup_t drop_setup;
+    re_beat_t empty_beats [$];
+    re_beat_t single_beats [$];
+    re_beat_t drop_beats [$];
+    int last;
+    int first_drop;
+    int skip_frame;
+    int lost_drop;
+    int interrupted;
+    longint release_cycle;
+    logic [7:0] data;
+    watchdog_us = 80.0;
+
+    // CORESETs 0 and 2 have one CCE, so every level above 1 is skipped. Sets 0 to 8 give CORESET 0
+    // four skipped levels each and no candidate, set 9 gives CORESET 2 one skipped level and one
+    // candidate. CORESET 1 is unusable.
+    image = reset_image();
+    put_coreset(image, 0, stimulus::coreset_random_ids(6, 1));
+    put_coreset(image, 1, coreset_plain(0, 1));
+    put_coreset(image, 2, stimulus::coreset_random_ids(6, 1));
+    for (int s = 0; s < 9; s++) begin
+      put_set(image, s, make_set(0, s % 3 == 0, 0, 1 + s % 8, 2, 8 - s % 4, 1 + s));
+    end
+    put_set(image, 9, make_set(2, 1'b0, 1, 2, 0, 0, 0));
+    put_general(image, 17, stimulus::rng_range(1, 65535));
+    configure(image);
+
+    // One frame of each kind, queued again and again
+    empty_setup = stimulus::qpsk_frame(0, 11, 1);
+    stimulus::make_frame(image, empty_setup, empty_beats);
+    single_setup = stimulus::qpsk_frame(2, 12, 1);
+    stimulus::make_frame(image, single_setup, single_beats);
+    drop_setup = stimulus::qpsk_frame(1, 13, 1);
+    stimulus::make_frame(image, drop_setup, drop_beats);
+    stimulus::set_frame_end(drop_beats, 1);
+
+    // Below the limit
+    repeat (250) void'(stream::queue_beats(drop_setup, image, drop_beats));
+    repeat (7) void'(stream::queue_beats(empty_setup, image, empty_beats));
+    saturate_step(7, 250, 252);
+
+    // Past the limit, and FRAMES_DONE past 256
+    repeat (10) void'(stream::queue_beats(drop_setup, image, drop_beats));
+    repeat (251) void'(stream::queue_beats(empty_setup, image, empty_beats));
+    saturate_step(258, 260, 9288);
+
+    // Core reset alone, then the first event of each kind
+    core_reset_assert(interrupted);
+    core_idle(20);
+    core_reset_release(interrupted, release_cycle);
+    saturate_step(0, 0, 0);
+    void'(stream::queue_beats(drop_setup, image, drop_beats));
+    void'(stream::queue_beats(single_setup, image, single_beats));
+    saturate_step(1, 1, 1);
+
+    // Core reset while one frame is ingested and the one before is still in the core, then a dropped
+    // frame offered in the first cycle after the release
+    void'(stream::queue_beats(empty_setup, image, empty_beats));
+    void'(stream::queue_beats(drop_setup, image, drop_beats));
+    void'(stream::queue_beats(empty_setup, image, empty_beats));
+    last = stream::queue_beats(empty_setup, image, empty_beats);
+    wait_frame_started(last);
+    while (current_frame.size() < 12) begin
+      @(negedge core_clk);
+    end
+    core_reset_assert(interrupted);
+    if (interrupted != last) begin
+      fail($sformatf("bench: the core reset interrupted frame %0d, not frame %0d", interrupted, last));
+    end
+    core_idle(20);
+    first_drop = stream::queue_beats(drop_setup, image, drop_beats);
+    core_reset_release(interrupted, release_cycle);
+    wait_frame_sent(first_drop);
+    note($sformatf("dropped frame taken %0d cycles after the core reset release",
+                   scoreboard::last_take[first_drop] - release_cycle));
+
+    // FRAMES_DONE stays 0, so its poll cannot show that the copy was renewed after the drop. The
+    // copy is at most 24 ring cycles old.
+    ring_idle(30);
+    saturate_step(0, 1, 0);
+
+    // Core reset asserted in the cycle that carries a dropped frame's count, in the middle of an
+    // empty frame's skipped levels. The reset wins at the edge that would count them, and the copies
+    // keep the counts from before it until the first renewal after the release.
+    skip_frame = stream::queue_beats(empty_setup, image, empty_beats);
+    wait_frame_sent(skip_frame);
+    core_idle(SKIP_RUN_WAIT);
+    lost_drop = stream::queue_beats(drop_setup, image, drop_beats);
+    wait_frame_sent(lost_drop);
+    core_reset_assert(interrupted);
+    ring_read(ADDR_FRAMES_DROPPED, data);
+    if (data !== 8'd1) begin
+      fail($sformatf("FRAMES_DROPPED reads %0d during the core reset, expected 1 from before it", data));
+    end
+    ring_read(ADDR_AL_SKIPPED, data);
+    if (data === 8'd36) begin
+      fail("bench: the core reset came after the empty frame's 36 skipped levels were counted");
+    end
+    core_reset_release(interrupted, release_cycle);
+
+    // Whichever way those counts fell, nothing of them is left after the renewal, and the first
+    // events after the release count one
+    ring_idle(30);
+    reset_count_expect(ADDR_FRAMES_DROPPED, "FRAMES_DROPPED", "dropped frame");
+    reset_count_expect(ADDR_AL_SKIPPED, "AL_SKIPPED", "skipped level");
+    void'(stream::queue_beats(drop_setup, image, drop_beats));
+    void'(stream::queue_beats(single_setup, image, single_beats));
+    saturate_step(1, 1, 1);
+  endtask
+
   // MAIN
   // +test= takes one name or a comma-separated list
   function automatic void split_tests(input string list);
@@ -2137,6 +2339,7 @@
         "empty_coreset": test_empty_coreset();
         "uncommitted_reset": test_uncommitted_reset();
         "gaps": test_gaps();
+        "saturate": test_saturate();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       core_idle(200);
