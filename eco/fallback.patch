Perceptron-only fallback of release 1.2, applied by make to a copy of rtl/ and tb/

--- a/rtl/select_stage.sv
+++ b/rtl/select_stage.sv
@@ -48,10 +48,15 @@
   assign pick_local = {8{local_enable}} & (~select_chooser | {8{~gshare_enable}});
   assign fallback_taken = (pick_gshare & gshare_direction) | (pick_local & local_direction);
 
-  // Take the perceptron sign where it is confident
+  // Take the perceptron sign where it is confident, or in every slot when it is the only component enabled
   // Sweep responses need no forcing of taken, because their direction fields are already zero.
+  logic       perceptron_only;
+  logic [7:0] decided;
+
   assign confident = {8{perceptron_enable & ~select_sweep}} & above_threshold;
-  assign taken = (confident & perceptron_taken) | (~confident & fallback_taken);
+  assign perceptron_only = perceptron_enable & ~gshare_enable & ~local_enable & ~select_sweep;
+  assign decided = confident | {8{perceptron_only}};
+  assign taken = (decided & perceptron_taken) | (~decided & fallback_taken);
 
   // Response registers
   logic response_clock;
--- a/tb/predictor_model.sv
+++ b/tb/predictor_model.sv
@@ -377,33 +377,45 @@ module predictor_model (
     else if (kind == 2'b10) pop_signature();
   endtask
 
-  // Decide the directions with the settings of the select cycle
-  task automatic select_directions(input stage_t entry);
-    int  sum;
-    int  magnitude;
+  // Confidence and direction of every slot of an indexed request under the given settings
+  function automatic logic [15:0] decide(input stage_t entry, input logic [4:0] control, input logic [9:0] threshold);
+    int   sum;
+    int   magnitude;
     logic use_gshare;
     logic use_local;
-    next_valid = entry.valid;
-    next_metadata = entry.metadata;
-    next_address = entry.address;
-    next_kind = entry.kind;
-    next_taken = '0;
-    next_confident = '0;
+    logic [7:0] taken;
+    logic [7:0] confident;
+    taken = '0;
+    confident = '0;
     if (entry.valid && !entry.sweep) begin
       for (int slot = 0; slot < 8; slot++) begin
         sum = int'($signed(entry.sum[slot]));
         magnitude = (sum < 0) ? -sum : sum;
-        if (core_control[0] && magnitude > int'(core_threshold)) begin
-          next_confident[slot] = 1'b1;
-          next_taken[slot] = sum >= 0;
-        end else begin
-          use_gshare = core_control[1] && (entry.choose_gshare[slot] || !core_control[2]);
-          use_local = core_control[2] && (!entry.choose_gshare[slot] || !core_control[1]);
-          if (use_gshare) next_taken[slot] = entry.metadata[152 + slot];
-          else if (use_local) next_taken[slot] = entry.metadata[144 + slot];
+        use_gshare = control[1] && (entry.choose_gshare[slot] || !control[2]);
+        use_local = control[2] && (!entry.choose_gshare[slot] || !control[1]);
+        if (control[0] && magnitude > int'(threshold)) begin
+          confident[slot] = 1'b1;
+          taken[slot] = sum >= 0;
+        end else if (use_gshare) begin
+          taken[slot] = entry.metadata[152 + slot];
+        end else if (use_local) begin
+          taken[slot] = entry.metadata[144 + slot];
+        end else if (control[0]) begin
+          // From release 1.2 the perceptron alone also decides the slots it is not confident of
+          taken[slot] = sum >= 0;
         end
       end
     end
+    return {confident, taken};
+  endfunction
+
+  // Decide the directions with the settings of the select cycle
+  task automatic select_directions(input stage_t entry);
+    next_valid = entry.valid;
+    next_metadata = entry.metadata;
+    next_address = entry.address;
+    next_kind = entry.kind;
+    {next_confident, next_taken} = decide(entry, core_control, core_threshold);
   endtask
 
   task automatic train(input logic [191:0] resolve, input logic [9:0] threshold, output logic updated);
--- a/tb/predictor_tb.sv
+++ b/tb/predictor_tb.sv
@@ -1130,6 +1130,224 @@ module predictor_tb;
     core_wait(cycles);
   endtask
 
+  // Enable settings held in turn
+  //
+  // Every combination of the perceptron, gshare and local enables is held with training on and
+  // then off. Each CONTROL write crosses while a request is sampled in every cycle, so requests
+  // are selected in the cycles on both sides of the change. A second pass holds each setting
+  // across a core reset, its sweep and the update that the ring sends after it. In every select
+  // cycle the tracker asks the model how the request would be answered under each of the eight
+  // combinations, which shows whether the old and the new enables answer the two requests
+  // next to a change differently.
+  localparam int ENABLE_SETTINGS = 16;
+  localparam logic [9:0] ENABLE_THRESHOLD = 10'd20;
+
+  logic             tracking = 1'b0;
+  logic             select_last_valid = 1'b0;
+  logic [7:0][15:0] select_last = '0;
+  int               enable_confident [8];
+  int               enable_unconfident_taken [8];
+  int               enable_unconfident_held [8];
+  int               enable_against_sign [8];
+  int               enable_against_fallback [8];
+  int               enable_changes = 0;
+  int               enable_changes_seen = 0;
+  int               sweep_responses = 0;
+
+  function automatic string enable_name(input logic [2:0] enables);
+    string name;
+    name = "";
+    if (enables[0]) name = "perceptron";
+    if (enables[1]) name = (name == "") ? "gshare" : {name, " and gshare"};
+    if (enables[2]) name = (name == "") ? "local" : {name, " and local"};
+    return (name == "") ? "no predictor" : name;
+  endfunction
+
+  function automatic string setting_name(input logic [4:0] control);
+    return {enable_name(control[2:0]), control[3] ? " with training" : " without training"};
+  endfunction
+
+  // Decide each request at its select cycle under every enable combination
+  always @(core_tick) if (tracking) begin : enable_tracker
+    logic             valid;
+    logic [7:0][15:0] decisions;
+    logic [7:0]       sign;
+    logic [2:0]       enables;
+    logic [2:0]       old_enables;
+    logic [2:0]       new_enables;
+    logic             confident;
+    logic             taken;
+    logic             seen;
+
+    // Count the slot decisions under the enables of the select cycle
+    valid = model.stage_three.valid && !model.stage_three.sweep && !model.core_reset;
+    decisions = '0;
+    if (valid) begin
+      for (int e = 0; e < 8; e++) decisions[e] = model.decide(model.stage_three, 5'(e), model.core_threshold);
+      // Take the sign of each sum from the perceptron alone, which follows it confident or not
+      sign = model.decide(model.stage_three, 5'h01, 10'h3ff);
+      enables = model.core_control[2:0];
+      for (int slot = 0; slot < 8; slot++) begin
+        confident = decisions[enables][8 + slot];
+        taken = decisions[enables][slot];
+        if (confident) enable_confident[enables]++;
+        else if (taken) enable_unconfident_taken[enables]++;
+        else enable_unconfident_held[enables]++;
+        if (!confident && taken != sign[slot]) enable_against_sign[enables]++;
+        if (confident && taken != decisions[enables & 3'b110][slot]) enable_against_fallback[enables]++;
+      end
+    end
+
+    // Compare the requests selected just before and just after a change of enables
+    if (!model.core_reset && model.core_control[2:0] != model.control_in_force[2:0]) begin
+      old_enables = model.control_in_force[2:0];
+      new_enables = model.core_control[2:0];
+      expect_true(select_last_valid && valid, "requests selected in the cycles on both sides of a change of enables");
+      seen = select_last[old_enables] != select_last[new_enables] && decisions[old_enables] != decisions[new_enables];
+      enable_changes++;
+      if (seen) enable_changes_seen++;
+      if (old_enables == 3'b001 || new_enables == 3'b001)
+        expect_true(seen, "a change to or from the perceptron alone answers both neighbouring requests differently");
+      note($sformatf("enables: %s to %s from cycle %0d after the release, %s", enable_name(old_enables), enable_name(new_enables),
+                     model.release_cycle + 1, seen ? "both neighbouring requests answered differently" : "a neighbouring request answered alike"));
+    end
+    select_last = decisions;
+    select_last_valid = valid;
+  end
+
+  // Write CONTROL while the pair last trained is requested in every cycle
+  task automatic enable_write(input logic [4:0] control);
+    walk_mode = WALK_PAIR;
+    fetch_pattern = 32'h1;
+    fetch_pattern_length = 1;
+    fetch_phase = 0;
+    fetch_mode = FETCH_PATTERN;
+    ring_write(6'h00, {27'b0, control});
+    wait_settings(control, ENABLE_THRESHOLD);
+  endtask
+
+  // Reset the core with a request in every cycle, and wait for the sweep and the update after it
+  task automatic enable_reset(input logic [4:0] control, input int hold);
+    int step;
+    int guard;
+    int responses;
+    fetch_pattern = 32'h1;
+    fetch_pattern_length = 1;
+    core_rst_n = 1'b0;
+    core_wait(hold);
+    core_items.push_back('{set_reset: 1'b1, reset_value: 1'b1, valid: 1'b0, address: '0, kind: 2'b00});
+    core_items_drain();
+    guard = 0;
+    responses = 0;
+    while (!(model.running_q && model.running_seen && model.running_seen_before && model.ring_status == 32'h4)) begin
+      step = core_cycle - last_release_cycle;
+      if (expected_response_valid && step <= 263) begin
+        expect_true(expected_response_taken == 8'h00 && expected_response_confident == 8'h00 &&
+                    expected_response_metadata[159:144] == 16'h0000, "sweep responses are not taken, not confident, no directions");
+        responses++;
+      end
+      @(core_tick);
+      guard++;
+      if (guard > 5000) fail("core never came back with its settings");
+    end
+    expect_true(responses == 256, $sformatf("%0d sweep responses, one for each request sampled at E(4) to E(259)", responses));
+    expect_true(model.core_control == control, "the setting is sent again after the sweep");
+    sweep_responses = sweep_responses + responses;
+  endtask
+
+  // Settle the history on a pair of blocks, train their slots to sums on both sides of
+  // THRESHOLD, and request them again
+  task automatic enable_pair(input logic [42:0] anchor);
+    int           levels [8];
+    int           level;
+    int           index;
+    logic [159:0] metadata;
+    levels = '{3, -3, 1, -1, 2, -2, 0, 0};
+    fetch_mode = FETCH_IDLE;
+    resolve_mode = RESOLVE_OFF;
+    pair_drain();
+    for (int i = 0; i < 40; i++) request_item(anchor + 43'(i % 2), 2'b00);
+    idle_items(6);
+    core_items_drain();
+    for (int block = 0; block < 2; block++) begin
+      kept_of(anchor + 43'(block), index);
+      metadata = kept_metadata[index];
+      for (int slot = 0; slot < 8; slot++) begin
+        level = levels[block ? 7 - slot : slot];
+        repeat ((level < 0) ? -level : level)
+          paced_resolves.push_back('{idle: 8'd0, data: make_resolve(metadata, slot, level > 0, 1'b0, 2'b00)});
+      end
+
+      // Two rounds of one taken and seven not taken leave the sum confident below zero, while the
+      // local counter that the final history selects was moved up
+      if (block == 0)
+        for (int i = 0; i < 16; i++)
+          paced_resolves.push_back('{idle: 8'd0, data: make_resolve(metadata, 7, i % 8 == 0, 1'b0, 2'b00)});
+    end
+    pair_drain();
+    for (int i = 0; i < 24; i++) request_item(anchor + 43'(i % 2), 2'b00);
+    core_items_drain();
+    walk_anchor = anchor;
+    walk_block = anchor + 43'd1;
+  endtask
+
+  // Neither block of a pair ends in a call or a return, so the stack stays put and the requests
+  // during a CONTROL write read the rows that the pair trained
+  function automatic logic [42:0] enable_anchor(input logic [4:0] control);
+    return PROGRAM_BASE + 43'h800 + 43'(16 * control[2:0]);
+  endfunction
+
+  task automatic enable_settings();
+    logic [4:0] settings [ENABLE_SETTINGS];
+    settings = '{5'h1f, 5'h19, 5'h18, 5'h1a, 5'h1b, 5'h1d, 5'h1c, 5'h1e,
+                 5'h16, 5'h11, 5'h14, 5'h15, 5'h10, 5'h13, 5'h17, 5'h12};
+    for (int e = 0; e < 8; e++) begin
+      enable_confident[e] = 0;
+      enable_unconfident_taken[e] = 0;
+      enable_unconfident_held[e] = 0;
+      enable_against_sign[e] = 0;
+      enable_against_fallback[e] = 0;
+    end
+    set_settings(5'h1f, ENABLE_THRESHOLD);
+    tracking = 1'b1;
+    enable_pair(enable_anchor(5'h1f));
+
+    // Hold each setting through traffic
+    foreach (settings[i]) begin
+      enable_write(settings[i]);
+      traffic(150);
+      enable_pair(enable_anchor(settings[i]));
+      note($sformatf("enables: %s held through traffic", setting_name(settings[i])));
+    end
+
+    // Hold each setting across a core reset
+    foreach (settings[i]) begin
+      enable_write(settings[i]);
+      traffic(80);
+      enable_reset(settings[i], 3 + i % 4);
+      enable_pair(enable_anchor(settings[i]));
+      note($sformatf("enables: %s held across a core reset and its sweep", setting_name(settings[i])));
+    end
+    tracking = 1'b0;
+
+    // Report the decisions seen
+    for (int e = 0; e < 8; e++)
+      note($sformatf("enables: %s, slots confident %0d (%0d against the fallback), unconfident taken %0d and not taken %0d (%0d against the sign)",
+                     enable_name(3'(e)), enable_confident[e], enable_against_fallback[e], enable_unconfident_taken[e],
+                     enable_unconfident_held[e], enable_against_sign[e]));
+    note($sformatf("enables: %0d changes of enables, %0d with both neighbouring requests answered differently, %0d sweep responses",
+                   enable_changes, enable_changes_seen, sweep_responses));
+    expect_true(enable_confident[1] > 0 && enable_unconfident_taken[1] > 0 && enable_unconfident_held[1] > 0,
+                "the perceptron alone decided confident slots and unconfident slots of both signs");
+    expect_true(enable_against_sign[0] > 0, "with no predictor enabled, slots of a positive sum were left not taken");
+    for (int e = 2; e < 8; e++) begin
+      expect_true(enable_against_sign[e] > 0, $sformatf("with %s, unconfident slots went against the sign", enable_name(3'(e))));
+      if (e % 2 == 1)
+        expect_true(enable_against_fallback[e] > 0, $sformatf("with %s, confident slots went against the fallback", enable_name(3'(e))));
+    end
+    set_settings(5'h1f, 10'd20);
+  endtask
+
   task automatic test_ring_registers();
     logic [31:0] value;
     logic [31:0] tag;
@@ -1202,6 +1420,7 @@ module predictor_tb;
       expect_true(falls == 1 && !value[round], "STATUS bit falls once when the handshake completes");
     end
     note("STATUS followed in every ring cycle through a settings update and a snapshot");
+    enable_settings();
 
     // Settings take effect in predictions
     traffic(800);
