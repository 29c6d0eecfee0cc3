diff --git a/tb/dssm_plan_pkg.sv b/tb/dssm_plan_pkg.sv
index 837ee15..f995066 100644
--- a/tb/dssm_plan_pkg.sv
+++ b/tb/dssm_plan_pkg.sv
@@ -30,6 +30,9 @@ package dssm_plan_pkg;
     bit [ANTENNAS-1:0] must_drop = '0;
     bit [ANTENNAS-1:0] must_abandon = '0;
 
+    // frames cut by the deadline before their first RE, every section of the antenna discarded
+    bit [ANTENNAS-1:0] late_from_start = '0;
+
     // longest pause between two samples taken inside an antenna-symbol, unchecked below 0
     int gap_limit [ANTENNAS] = '{default: -1};
 
@@ -54,6 +57,11 @@ package dssm_plan_pkg;
     bit bad_sequence_before = 1'b0;
     bit message_queued = 1'b0;
 
+    // one antenna's REs offered a beat every trickle_period cycles until the tag's release
+    int trickle_antenna = -1;
+    int trickle_tag = 0;
+    int trickle_period = 0;
+
     function new(input int id_value, input longint start_value, input int cp_value);
       id = id_value;
       start = start_value;
@@ -92,6 +100,12 @@ package dssm_plan_pkg;
     bit must_abandon;
     int gap_limit;
     frame_t samples;
+
+    // outputs of a trickling frame for each beat at which its deadline may cut it
+    int deadline_beat = -1;
+    int deadline_beats [$];
+    frame_t deadline_samples [$];
+    int deadline_collisions [$];
   endclass
 
 endpackage
diff --git a/tb/dssm_tb.sv b/tb/dssm_tb.sv
index 44827bb..19fb679 100644
--- a/tb/dssm_tb.sv
+++ b/tb/dssm_tb.sv
@@ -474,6 +474,10 @@ module dssm_tb;
   nr_beat_t nr_queue [$];
   bit nr_released [HOLD_TAGS] = '{default: 1'b0};
 
+  // beats of a trickle tag are offered one a period until the tag is released
+  int trickle_period [HOLD_TAGS] = '{default: 0};
+  longint trickle_next [HOLD_TAGS] = '{default: 0};
+
   int reset_lost = 0;
 
   task automatic flush_core_state();
@@ -772,6 +776,55 @@ module dssm_tb;
     return stale;
   endfunction
 
+  // NR REs of one frame trickle in, with the next symbol at full rate from t0 + 5,200 (budget 6)
+
+  // A beat of three REs every 13 cycles keeps the frame waiting 10 cycles at a time, under the 12 in
+  // a row that release 1.0 needed before its reserve counted. NR ingest holds about six beats ahead
+  // when the frame reaches its first RE, so the waits start there. The trickle ends TRICKLE_OVERRUN
+  // cycles after the predicted deadline, and the rest of the message follows at full rate.
+  localparam int TRICKLE_PERIOD = 13;
+  localparam int TRICKLE_PREFETCH = 6;
+  localparam int TRICKLE_TOLERANCE = 2;
+  localparam int TRICKLE_OVERRUN = 120;
+
+  // the second form's terms beyond now + remaining + B_r
+  function automatic int deadline_reserve(input int antenna);
+    int bubbles = (ANTENNAS == 3) ? 512 : 0;
+    int gap = (ANTENNAS < 5 && antenna < 2) ? 126 : 0;
+    return 24 + 3 + 8 + (ANTENNAS - 1 - antenna) * (1024 + bubbles + 8) + gap;
+  endfunction
+
+  function automatic int read_bubbles(input int remaining);
+    return (ANTENNAS == 3) ? remaining / 2 : 0;
+  endfunction
+
+  // E stays at t0 + 5,199 + 1024 A + s, and frame a starts 1,030 cycles after the one before it, or
+  // D cycles later for I2 at three and four antennas. Each cycle of waiting spends one cycle of the room.
+  function automatic int trickle_room(input int antenna);
+    int start = 1030 * antenna + ((ANTENNAS < 5 && antenna >= 2) ? 126 - 6 : 0);
+    return 5199 - start - 1024 - read_bubbles(1024) - deadline_reserve(antenna);
+  endfunction
+
+  // the beat the frame waits for when the second form cuts it, counted from the section's first
+  function automatic int trickle_deadline_beat(input int antenna);
+    int room = trickle_room(antenna);
+    for (int beat = TRICKLE_PREFETCH; beat < 4 * PRBS; beat++) begin
+      int fed = 212 + 3 * beat;
+      int waits = (beat - TRICKLE_PREFETCH + 1) * (TRICKLE_PERIOD - 3);
+      int left = room + read_bubbles(1024) - read_bubbles(1024 - fed);
+      if (waits >= left && waits >= 8)
+        return beat;
+    end
+    return 4 * PRBS;
+  endfunction
+
+  // cycles after t0 at which the trickle ends
+  function automatic int trickle_release(input int antenna);
+    int remaining = 1024 - 212 - 3 * trickle_deadline_beat(antenna);
+    return 5199 + 1024 * ANTENNAS + 3 - remaining - read_bubbles(remaining) - deadline_reserve(antenna)
+           + TRICKLE_OVERRUN;
+  endfunction
+
   task automatic symbol_reached_t0();
     symbol_plan plan = ingress_plan;
     int sequence_number = ingress_subframe * 14 + ingress_symbol;
@@ -799,8 +852,12 @@ module dssm_tb;
       queue_message(bad, -1, 0);
       expected_format++;
     end
-    if (!plan.message_queued)
+    if (plan.trickle_antenna >= 0) begin
+      trickle_period[plan.trickle_tag] = plan.trickle_period;
+      queue_message(message, plan.trickle_antenna, plan.trickle_tag);
+    end else if (!plan.message_queued) begin
       queue_message(message, plan.held_antenna, plan.hold_tag, plan.hold_from_data, plan.hold_header);
+    end
 
     // a message released after the symbol's frames is discarded whole, with one count
     if (plan.message_stale)
@@ -832,10 +889,23 @@ module dssm_tb;
       block.must_drop = plan.must_drop[a];
       block.held_sections = plan.message_stale ? 0 : message.held_sections(a);
       message.nr_grid(a, ingress_config.nr_shift, block.late, grid);
+      if (plan.late_from_start[a]) begin
+        block.late = 1'b1;
+        block.held_sections = message.valid_sections(a);
+        foreach (grid[offset])
+          grid[offset] = '0;
+      end
       // with no header by the deadline LTE owns every RE
       map = (block.late && plan.hold_header) ? '0 : message.map;
       model_antenna_symbol(context_value, ingress_samples[a], grid, map, ingress_config.threshold,
                            block.samples, block.collisions);
+      if (a == plan.trickle_antenna) begin
+        int predicted = trickle_deadline_beat(a);
+        block.late = 1'b1;
+        deadline_outputs(block, context_value, ingress_samples[a], grid, message.map, ingress_config.threshold,
+                         predicted - TRICKLE_TOLERANCE, predicted + TRICKLE_TOLERANCE);
+        $display("symbol %0d: frame %0d expected late, cut at beat %0d of its REs (predicted)", id, a, predicted);
+      end
       expected.push_back(block);
     end
     $display("symbol %0d (l %0d, subframe %0d) reached t0 at cycle %0d", id, ingress_symbol, ingress_subframe, cycle);
@@ -948,12 +1018,25 @@ module dssm_tb;
 
   // NR driver
 
+  function automatic bit beat_offered(input logic [3:0] tag);
+    if (tag == 4'd0 || nr_released[tag])
+      return 1'b1;
+    return trickle_period[tag] > 0 && cycle >= trickle_next[tag];
+  endfunction
+
+  // the beat goes up on the next edge, so the next one comes exactly a period later
+  function automatic void beat_taken(input logic [3:0] tag);
+    if (tag != 4'd0 && !nr_released[tag] && trickle_period[tag] > 0)
+      trickle_next[tag] = cycle + trickle_period[tag] - 1;
+  endfunction
+
   always @(posedge core_clk) begin
     nr_beat_t beat;
     if (nr_valid && nr_ready === 1'b1 && nr_queue.size() > 0) begin
+      beat_taken(nr_queue[0][69:66]);
       void'(nr_queue.pop_front());
     end
-    if (nr_queue.size() > 0 && (nr_queue[0][69:66] == 4'd0 || nr_released[nr_queue[0][69:66]])) begin
+    if (nr_queue.size() > 0 && beat_offered(nr_queue[0][69:66])) begin
       beat = nr_queue[0];
       nr_valid <= 1'b1;
       nr_first <= beat[65];
@@ -1011,6 +1094,22 @@ module dssm_tb;
     return -1;
   endfunction
 
+  // a trickling frame matches the output of one of the beats at which its deadline may cut it
+  function automatic bit block_matches(input expected_block block, input int count);
+    logic [31:0] expected_value;
+    logic [31:0] received;
+    if (block.deadline_beats.size() == 0)
+      return first_difference(block.samples, count, expected_value, received) < 0;
+    foreach (block.deadline_beats[k])
+      if (first_difference(block.deadline_samples[k], count, expected_value, received) < 0) begin
+        block.samples = block.deadline_samples[k];
+        block.collisions = block.deadline_collisions[k];
+        block.deadline_beat = block.deadline_beats[k];
+        return 1'b1;
+      end
+    return 1'b0;
+  endfunction
+
   function automatic bit may_skip(input expected_block block);
     return block.must_drop || block.may_drop || block.must_abandon;
   endfunction
@@ -1056,7 +1155,7 @@ module dssm_tb;
       if (expected[k].antenna == block_antenna) begin
         if (reference < 0)
           reference = k;
-        if (first_difference(expected[k].samples, count, expected_value, received) < 0) begin
+        if (block_matches(expected[k], count)) begin
           chosen = k;
           break;
         end
@@ -1068,8 +1167,7 @@ module dssm_tb;
     for (int k = 0; chosen < 0 && k < expected.size() && k < 3 * ANTENNAS; k++) begin
       logic [31:0] expected_value;
       logic [31:0] received;
-      if (expected[k].antenna == block_antenna
-          && first_difference(expected[k].samples, count, expected_value, received) < 0)
+      if (expected[k].antenna == block_antenna && block_matches(expected[k], count))
         chosen = k;
     end
     if (chosen < 0) begin
@@ -1114,6 +1212,9 @@ module dssm_tb;
       $display("symbol %0d antenna %0d matched, from cycle %0d, %0d collisions, %0d sections%s, longest pause %0d",
                block.symbol_id, block.antenna, block_first_cycle, block.collisions, block.sections,
                block.late ? ", late" : "", block_pause);
+      if (block.deadline_beat >= 0)
+        $display("symbol %0d antenna %0d cut by its deadline at beat %0d, zeros from RE %0d on", block.symbol_id,
+                 block.antenna, block.deadline_beat, 3 * block.deadline_beat);
       if (block.gap_limit >= 0 && block_pause > block.gap_limit)
         fail($sformatf("symbol %0d antenna %0d pauses %0d cycles between two samples, limit %0d", block.symbol_id,
                        block.antenna, block_pause, block.gap_limit));
@@ -1395,12 +1496,15 @@ module dssm_tb;
   // memory. Writes win, so it waits, and at four and five antennas the next grid write to its own
   // half cuts it. Random stalls follow in symbol 2, then three symbols at full rate with holds
   // in output 0 (output 1 at five antennas) and a hold from a third into symbol 9's output 0 until
-  // 1,500 cycles after the next t0.
+  // 1,500 cycles after the next t0. At four antennas symbol 10's output 2 is then held into slot 7
+  // of symbol 11.
   task automatic run_backpressure();
     longint base;
     symbol_plan plans [$];
+    int symbols = (ANTENNAS == 4) ? 12 : 11;
     int last_resume = 3 * 1024 + 300;
     int late_resume = 1500;
+    int slot7_resume = 7 * 1024 + 300;
     int sent_before = POINTS / 3;
     int held_output = (ANTENNAS == 5) ? 1 : 0;
     int full_rate_holds [3] = (ANTENNAS == 5) ? '{50, 60, 100} : '{100, 60, 128};
@@ -1409,7 +1513,7 @@ module dssm_tb;
     losses_intended = 1'b1;
     loss_figure = "held_lost_antenna_symbols";
     base = cycle + 200;
-    for (int k = 0; k < 11; k++) begin
+    for (int k = 0; k < symbols; k++) begin
       symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k, -12.0);
       plan.frame = k == 0;
       plan.min_sections = 1;
@@ -1450,6 +1554,15 @@ module dssm_tb;
       plans[9].must_abandon[2] = 1'b1;
       cuts++;
     end
+
+    // Symbol 10's output 2 (P high) is held while symbol 11 runs, so its output 3 (Z high) is abandoned
+    // by grid 3 in slot 4, and output 2 is cut by symbol 11's output 2 in slot 7. Symbol 11's output 0
+    // (P low) waits complete through slot 7, while the other half of P is written, and is then sent.
+    if (ANTENNAS == 4) begin
+      plans[10].must_abandon[2] = 1'b1;
+      plans[10].must_abandon[3] = 1'b1;
+      cuts++;
+    end
     foreach (plans[k])
       intended_losses += $countones(plans[k].must_abandon);
     fork
@@ -1473,6 +1586,11 @@ module dssm_tb;
         hold_output(9, 0, sent_before, 100000);
         wait (symbol_t0.exists(10));
         hold_to[$] = symbol_t0[10] + late_resume;
+        if (ANTENNAS == 4) begin
+          hold_output(10, 2, POINTS / 2, 100000);
+          wait (symbol_t0.exists(11));
+          hold_to[$] = symbol_t0[11] + slot7_resume;
+        end
       end
     join
     drain(30000);
@@ -1813,7 +1931,7 @@ module dssm_tb;
   // 1024 A + 212 falls in that lead.
   function automatic int deadline_offset(input int h);
     int bubbles = (ANTENNAS == 3) ? 512 : 0;
-    int reserve = 1024 + bubbles + 24 + 3 + 12 + (ANTENNAS - 1 - h) * (1024 + bubbles + 8)
+    int reserve = 1024 + bubbles + 24 + 3 + 8 + (ANTENNAS - 1 - h) * (1024 + bubbles + 8)
                   + ((ANTENNAS < 5 && h < 2) ? 126 : 0) - 212;
     if (reserve >= 1024 * ANTENNAS)
       return 1024 * ANTENNAS + 5201 - reserve;
@@ -1947,7 +2065,7 @@ module dssm_tb;
 
     // A stalled inverse holds back the output of the frame before it, which it pushes out of the
     // pipeline, and at five antennas also the output before that, which waits for it. Symbol 7 is the
-    // clean reference. At five antennas symbol 6's I0 waits only the 12 cycles before its reserve counts.
+    // clean reference. At five antennas symbol 6's I0 waits only the 8 cycles before its reserve counts.
     if (ANTENNAS < 5 && latency_of[6] < latency_of[7] + 200)
       fail($sformatf("I0 held within the deadline gives latency %0d against %0d", latency_of[6], latency_of[7]));
     if (ANTENNAS == 5 && (latency_of[6] < latency_of[7] || latency_of[6] > latency_of[7] + 20))
@@ -1959,18 +2077,107 @@ module dssm_tb;
       fail("I2 or the last inverse held within the deadline does not delay the output before it");
   endtask
 
+  // outputs for a cut at each beat from low to high, the REs of the beat and later ones zero
+  function automatic void deadline_outputs(input expected_block block, input context_t context_value,
+                                           input frame_t lte_samples, input frame_t grid, input logic [49:0] map,
+                                           input logic [15:0] threshold, input int low, input int high);
+    for (int beat = (low < 0) ? 0 : low; beat <= high && beat <= 4 * PRBS; beat++) begin
+      frame_t cut_grid = grid;
+      frame_t samples;
+      int collisions;
+      for (int re_index = 3 * beat; re_index < 12 * PRBS; re_index++)
+        cut_grid[model_re_offset(re_index)] = '0;
+      model_antenna_symbol(context_value, lte_samples, cut_grid, map, threshold, samples, collisions);
+      block.deadline_beats.push_back(beat);
+      block.deadline_samples.push_back(samples);
+      block.deadline_collisions.push_back(collisions);
+      if (beat == (low + high) / 2) begin
+        block.samples = samples;
+        block.collisions = collisions;
+      end
+    end
+  endfunction
+
+  // The trickling antenna has one section from PRB 0, which ends about 60 beats after the deadline, so
+  // that NR ingest discards the rest before the next frame needs its first RE. NR owns every PRB.
+  function automatic void trickle(input symbol_plan plan, input int antenna, input int tag);
+    nr_message message = new(0, '1);
+    int count = (trickle_deadline_beat(antenna) + 60) / 4;
+    for (int a = 0; a < ANTENNAS; a++) begin
+      if (a == antenna) begin
+        nr_section section = new(a, 0, (count > PRBS) ? PRBS : count);
+        section.fill_random(plan.exponent_low < 0 ? 0 : plan.exponent_low, plan.exponent_high);
+        message.sections.push_back(section);
+      end else begin
+        add_random_sections(message, a, $urandom_range(3, 1), plan.exponent_low < 0 ? 0 : plan.exponent_low,
+                            plan.exponent_high);
+      end
+    end
+    plan.message = message;
+    plan.trickle_antenna = antenna;
+    plan.trickle_tag = tag;
+    plan.trickle_period = TRICKLE_PERIOD;
+  endfunction
+
+  task automatic run_nr_trickle();
+    longint base;
+    symbol_plan plans [$];
+    int middle = (ANTENNAS == 3) ? 1 : 2;
+    start_up(make_config(3, 37, 1, 1, 0, 100));
+    base = cycle + 200;
+    for (int k = 0; k < 5; k++) begin
+      symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k, -12.0);
+      plan.frame = k == 0;
+      plan.min_sections = 1;
+      plans.push_back(plan);
+    end
+    trickle(plans[1], 0, 1);
+    delay_t0(plans[1], plans[2]);
+    trickle(plans[3], middle, 2);
+    delay_t0(plans[3], plans[4]);
+
+    // At three antennas a frame cut at its deadline moves I2's end to about 1,000 cycles before E.
+    // Flush samples complete output 2 some 1,060 cycles after I2's last read, past L = 36 on P after
+    // the next forward start, so it is abandoned unsent.
+    if (ANTENNAS == 3) begin
+      plans[1].must_abandon[2] = 1'b1;
+      plans[3].must_abandon[2] = 1'b1;
+      losses_intended = 1'b1;
+      loss_figure = "late_lost_antenna_symbols";
+      intended_losses = 2;
+    end
+    fork
+      begin
+        foreach (plans[k])
+          send_symbol(plans[k]);
+      end
+      begin
+        release_after(1, 1, trickle_release(0));
+        release_after(2, 3, trickle_release(middle));
+      end
+    join
+    drain(30000);
+    final_checks();
+    check_gap(1);
+    check_gap(3);
+    $display("FIGURE late_frames %0d", expected_late);
+    if (expected_late != 2)
+      fail($sformatf("%0d late frames seen, expected 2", expected_late));
+  endtask
+
   // three breaches of the stream contract, each followed by a clean gap; the timing of the first two is
   // set for four antennas
   task automatic run_contract_breach();
     longint base;
     longint t0;
     int early;
+    int tight = 4256;
     symbol_plan plans [$];
     start_up(make_config(2, 58, 1, 1, 0, 100));
     losses_intended = 1'b1;
     loss_figure = "breach_lost_antenna_symbols";
     base = cycle + 200;
-    for (int k = 0; k < 8; k++) begin
+    for (int k = 0; k < 9; k++) begin
       symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k, -12.0);
       plan.frame = k == 0;
       plan.min_sections = 1;
@@ -2028,18 +2235,45 @@ module dssm_tb;
     plans[6].start = symbol_t0[5] + early;
     plans[6].junk = 1'b0;
     plans[7].start = plans[6].start + SYMBOL_SPACING;
+    plans[7].late_from_start[3] = 1'b1;
+    plans[7].must_abandon[2] = 1'b1;
+    plans[7].must_abandon[3] = 1'b1;
     send_symbol(plans[6]);
     send_symbol(plans[7]);
-    intended_losses = 2;
+
+    // Symbol 8 sends its first useful sample 4,256 cycles after symbol 7's t0, which leaves I3 of symbol
+    // 7 two cycles over the start rule when it starts early, at I2's last read. It runs, and the NR
+    // restart takes it to its deadline before its first RE. Started at I2's last merge input instead,
+    // 5 cycles later, it would be dropped.
+    plans[8].start = symbol_t0[7] + tight - 1 - ANTENNAS * plans[8].cp;
+    plans[8].junk = 1'b0;
+
+    // Egress is held in symbol 7's output 2 (P high) until symbol 8's own output 2 cuts it in slot 7.
+    // Symbol 7's output 3 is abandoned by grid 3 in slot 4. Symbol 8's output 0 (P low) waits complete
+    // through the writes to the other half of P and is then sent. With symbol 5's I3 dropped, its
+    // completion record is the eighth of the queue.
+    fork
+      send_symbol(plans[8]);
+      begin
+        hold_output(7, 2, 100, 100000);
+        wait (symbol_t0.exists(8));
+        hold_to[$] = symbol_t0[8] + 7 * 1024 + 300;
+      end
+    join
+    intended_losses = 4;
     drain(40000);
     final_checks();
-    if (expected_late != ANTENNAS - 1)
-      fail($sformatf("%0d late frames seen, expected %0d (symbol 3 antennas 1 up)", expected_late, ANTENNAS - 1));
+    if (expected_late != ANTENNAS)
+      fail($sformatf("%0d late frames seen, expected %0d (symbol 3 antennas 1 up, symbol 7 antenna 3)", expected_late,
+                     ANTENNAS));
     if (symbol_t0[2] - symbol_t0[1] > COMPRESSED_SPACING)
       fail($sformatf("symbol 2 reaches t0 %0d cycles after symbol 1, not closer than the stream allows",
                      symbol_t0[2] - symbol_t0[1]));
     if (symbol_t0[6] - symbol_t0[5] != early + ANTENNAS * (plans[6].cp + POINTS))
       fail($sformatf("symbol 6 reaches t0 %0d cycles after symbol 5", symbol_t0[6] - symbol_t0[5]));
+    if (symbol_first_useful[8] - symbol_t0[7] != tight)
+      fail($sformatf("symbol 8 starts its useful samples %0d cycles after t0 of symbol 7, not %0d",
+                     symbol_first_useful[8] - symbol_t0[7], tight));
   endtask
 
   // random configuration, levels and sections, from the seed
@@ -2089,6 +2323,7 @@ module dssm_tb;
       "nr_late": run_nr_late();
       "random": run_random();
       "contract_breach": run_contract_breach();
+      "nr_trickle": run_nr_trickle();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
