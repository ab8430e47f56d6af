--- a/tb/pdcch_tb.sv
+++ b/tb/pdcch_tb.sv
@@ -660,6 +660,19 @@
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
@@ -670,12 +683,13 @@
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
@@ -2076,6 +2090,99 @@
     note($sformatf("%0d LLR signs checked against the bits sent in %0d frames", checked, frames.size()));
   endtask
 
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
+    int interrupted;
+    longint release_cycle;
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
+  endtask
+
   // MAIN
   // +test= takes one name or a comma-separated list
   function automatic void split_tests(input string list);
@@ -2121,6 +2228,7 @@
         "empty_coreset": test_empty_coreset();
         "uncommitted_reset": test_uncommitted_reset();
         "gaps": test_gaps();
+        "saturate": test_saturate();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       core_idle(200);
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
