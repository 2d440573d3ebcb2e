diff --git a/design.json b/design.json
index f321a60..68b509d 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=apb +seed=2",
       "+test=resets +seed=3 +verilator+rand+reset+2",
       "+test=review +seed=4",
-      "+test=stalls +seed=6"
+      "+test=stalls +seed=6",
+      "+test=osc_limit +seed=7"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/doc/interface.rst b/doc/interface.rst
index f203869..71dffe9 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -125,7 +125,8 @@ All stream ports belong to ``clk``, and all APB ports to ``pclk``. A transfer ta
    * - ``osc_word``
      - out
      - 16
-     - frequency change, signed, ``2^-16`` turn per symbol; held between pulses
+     - frequency change, signed, ``2^-16`` turn per symbol, from -2,048 to +2,047 and sign-extended; held
+       between pulses
 
 .. list-table:: APB
    :header-rows: 1
diff --git a/doc/plan.rst b/doc/plan.rst
index 1eba872..df39cfd 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -60,7 +60,7 @@ tracker keeps 32-bit phases with ``2^24`` units to the turn, which wrap at 256 t
      - 12-bit unsigned
      - ``P >> CSI_SHIFT``, clamped at 4095
    * - Oscillator word (``osc_word``)
-     - 16-bit signed
+     - 12-bit signed, sign-extended to 16 bits
      - ``2^-16`` turn per symbol duration
 
 A transmitted data point of unit average energy equalizes to about 1024 times its value. At 20 MHz one LSB of the
@@ -213,7 +213,7 @@ previous midamble), the estimator computes
     r     = sum over all 56 tones and both antennas of H_next * conj(H_prev)     exact
     D     = Pm - Pprev                          entry phases of the two estimates, 32-bit wrap
     T     = angle(r) + round_8(D) - 2 uprev     exact signed sum
-    u     = sat_16(round_16(T * R(M + 1)))
+    u     = sat_12(round_16(T * R(M + 1)))
 
 ``Pm`` and ``Pprev`` are the predictions with which midamble ``m`` and the previous estimate were de-rotated, and
 ``round_8(D)`` is taken as a 24-bit signed number. ``uprev`` is the word sent at the previous estimate, or 0 if none
@@ -224,10 +224,35 @@ the reciprocal table shared with the interpolator (``R(5) = 13107``, ``R(9) = 72
 
 ``u`` is the mean phase advance per symbol that remains, in units of ``2^-16`` turn per symbol. It leaves on
 ``osc_word`` with a one-cycle ``osc_valid`` pulse once it is ready and the first antenna-tone of the next data symbol
-has been accepted, at the latest 64 cycles after that tone, and becomes ``uprev`` for the next estimate. The front end adds it to its own frequency correction and
-applies the change from the third symbol after the midamble on. If the block held fewer or more than M data symbols
-(an early midamble or a missing one), or the next symbol is not a data symbol of the same packet, no word is sent
-and ``uprev`` becomes 0.
+has been accepted, at the latest 64 cycles after that tone, and becomes ``uprev`` for the next estimate. The front
+end adds it to its own frequency correction and applies the change from the third symbol after the midamble on. If
+the block held fewer or more than M data symbols (an early midamble or a missing one), or the next symbol is not a
+data symbol of the same packet, no word is sent and ``uprev`` becomes 0.
+
+The word is limited to the 12-bit signed range, -2,048 to +2,047, because the front end's synthesizer takes a step
+of at most 12 bits per word. A larger word must never reach it. An offset beyond the range below can give one, and
+so can a midamble corrupted by interference, whose ``angle(r)`` alone can reach half a turn. The limited word is the
+one that is sent (sign-extended to 16 bits on ``osc_word``), the one that the tracker folds in, and the one that
+becomes ``uprev``. An offset beyond the range is then removed over several estimates, each word at most the limit.
+
+.. list-table:: Range of the correction word
+   :header-rows: 1
+
+   * - Width
+     - One unit
+     - +2,047 units
+     - -2,048 units
+   * - 20 MHz
+     - 3.815 Hz
+     - +7.809 kHz
+     - -7.813 kHz
+   * - 10 MHz
+     - 1.907 Hz
+     - +3.904 kHz
+     - -3.906 kHz
+
+The offsets that the block is specified for, up to 3 kHz at either width, give about 786 units at 20 MHz and 1,573
+at 10 MHz, well inside the range. Every test case at these offsets gives the same words as with the 16-bit range.
 
 Data buffer
 -----------
diff --git a/model/generate.py b/model/generate.py
index 51a5b99..ff2f4d0 100644
--- a/model/generate.py
+++ b/model/generate.py
@@ -150,8 +150,67 @@ def reset_mid_training():
                 builder.build())
 
 
+# Oscillator words past the 12-bit limit
+def osc_limit(name, description, bandwidth, offset_hz, spacing, blocks, seed):
+    settings = ChannelSettings(bandwidth=bandwidth, offset_hz=offset_hz, snr_db=30.0, **VEHICULAR)
+    builder = StreamBuilder(seed, settings)
+    builder.packet(config(spacing, 4), packet_plan((4, 8, 16)[spacing], blocks, 2))
+    return Case(name, description, bandwidth, builder.build())
+
+
+def osc_limit_20mhz_high():
+    return osc_limit("osc_limit_20mhz_high", "12 kHz offset at M = 4, first word held at +2047", 20, 12000.0, 0, 2, 1)
+
+
+def osc_limit_20mhz_low():
+    return osc_limit("osc_limit_20mhz_low", "-20 kHz offset at M = 4, two words held at -2048", 20, -20000.0, 0, 3, 2)
+
+
+def osc_limit_10mhz_high():
+    return osc_limit("osc_limit_10mhz_high", "5.5 kHz offset at M = 8, first word held at +2047", 10, 5500.0, 1, 2, 3)
+
+
+def osc_limit_10mhz_low():
+    return osc_limit("osc_limit_10mhz_low", "-7 kHz offset at M = 8, first word held at -2048", 10, -7000.0, 1, 2, 4)
+
+
+def osc_limit_far(sign):
+    settings = ChannelSettings(bandwidth=20, offset_hz=sign * 49000.0, snr_db=30.0, **VEHICULAR)
+    builder = StreamBuilder(11, settings)
+    plan = packet_plan(4, 3, 2)
+
+    # The first midamble turned as well, so that the words pass the range by bits 12, 14 and 13 of 16
+    plan[5].turns = sign * 0.45
+    builder.packet(config(0, 4), plan)
+    return builder.build()
+
+
+def osc_limit_20mhz_far_high():
+    return Case("osc_limit_20mhz_far_high", "49 kHz offset at M = 4, first midamble turned by 0.45 turn, three words "
+                "held at +2047", 20, osc_limit_far(1))
+
+
+def osc_limit_20mhz_far_low():
+    return Case("osc_limit_20mhz_far_low", "-49 kHz offset at M = 4, first midamble turned by -0.45 turn, three words "
+                "held at -2048", 20, osc_limit_far(-1))
+
+
+def osc_limit_corrupt_midamble():
+    settings = ChannelSettings(bandwidth=20, offset_hz=1000.0, snr_db=30.0, **VEHICULAR)
+    builder = StreamBuilder(5, settings)
+    plan = packet_plan(4, 3, 2)
+
+    # The second midamble arrives turned by 0.3 of a turn
+    plan[10].turns = 0.3
+    builder.packet(config(0, 4), plan)
+    return Case("osc_limit_corrupt_midamble", "M = 4, second midamble turned by 0.3 turn, words held at +2047 then "
+                "-2048", 20, builder.build())
+
+
 CASES = (workload_m16, latency_m4, latency_m8, latency_m16, stall_m8, sequence, modes, cfo_10mhz, delay_200ns,
-         osc_step, reset_mid_packet, reset_mid_training)
+         osc_step, reset_mid_packet, reset_mid_training, osc_limit_20mhz_high, osc_limit_20mhz_low,
+         osc_limit_10mhz_high, osc_limit_10mhz_low, osc_limit_20mhz_far_high, osc_limit_20mhz_far_low,
+         osc_limit_corrupt_midamble)
 
 
 def case_runs(case):
diff --git a/model/lugworm_model.py b/model/lugworm_model.py
index 62dc060..190f029 100644
--- a/model/lugworm_model.py
+++ b/model/lugworm_model.py
@@ -33,6 +33,7 @@ from model.tones import (
 )
 
 CONFIG_RESET = 0x000C0240
+WORD_BITS = 12
 DATA_SLOTS = 2 * len(DATA_POSITIONS)
 
 
@@ -388,7 +389,9 @@ class LugwormModel:
         # The previous word reached only M - 1 of the M + 1 symbol steps
         total = cordic_angle(sum_i, sum_q) + advance - 2 * self.previous_word
         steps = self.config.midamble_spacing + 1
-        return saturate(round_shift(total * SYMBOL_RECIPROCAL[steps], 16), 16)
+
+        # The front end's synthesizer takes a step of at most 12 bits
+        return saturate(round_shift(total * SYMBOL_RECIPROCAL[steps], 16), WORD_BITS)
 
     # Interpolation, combining and refinement of one block
     def _drain_block(self, next_estimate, last):
diff --git a/model/scenarios.py b/model/scenarios.py
index 8709d21..daa5bd1 100644
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -99,6 +99,7 @@ class SymbolPlan:
     antenna_error_at: int = None
     early_last_at: int = None
     last: bool = False
+    turns: float = 0.0
 
 
 def packet_plan(spacing, blocks, tail, last=True):
@@ -170,7 +171,7 @@ class StreamBuilder:
         self._advance_time()
         duration = SYMBOL_DURATION[self.settings.bandwidth]
         response = self.channel.response(self.symbol_clock * duration)
-        rotation = cmath.exp(2j * math.pi * self.carrier_phase)
+        rotation = cmath.exp(2j * math.pi * (self.carrier_phase + plan.turns))
 
         points = self._points(plan.kind, modulation, polarity)
         noise = 0.0
diff --git a/rtl/lugworm_midamble_estimator.sv b/rtl/lugworm_midamble_estimator.sv
index 2a3a9a9..8e056e1 100644
--- a/rtl/lugworm_midamble_estimator.sv
+++ b/rtl/lugworm_midamble_estimator.sv
@@ -5,7 +5,7 @@
 // tone two positions later arrives, writes it into the estimate store E, hands the pilot estimates to the tracker
 // and, for a midamble, queues each data tone's new estimate together with the previous one read from E. At a
 // midamble that closes a full block the products of new and previous estimates are summed, and their angle,
-// with the tracker's phase advance, gives the oscillator correction word.
+// with the tracker's phase advance, gives the oscillator correction word, limited to the 12-bit signed range.
 
 module lugworm_midamble_estimator (
   input  logic               clk,
@@ -435,7 +435,10 @@ module lugworm_midamble_estimator (
   logic signed [TotalWidth+14:0] scaled;
   logic signed [TotalWidth-2:0] rounded;
   logic                         overflow;
+  logic signed [15:0]           saturated;
   logic signed [15:0]           word;
+  logic                         limit;
+  logic signed [15:0]           limited_word;
   logic                         total_valid;
   logic                         scaled_part_valid;
   logic                         scaled_valid;
@@ -451,6 +454,13 @@ module lugworm_midamble_estimator (
 
   assign rounded = (TotalWidth-1)'((scaled + (TotalWidth+15)'(32768)) >>> 16);
   assign overflow = (rounded[TotalWidth-2:15] != {(TotalWidth-16){rounded[15]}});
+  assign saturated = overflow ? {rounded[TotalWidth-2], {15{!rounded[TotalWidth-2]}}} : 16'(rounded);
+
+  // Limit to 12 bits
+  // The upper five bits of the word keep the 16-bit saturation, and the limit is taken from them as registered,
+  // so the lower bits are final from the cycle after word_done, the earliest cycle in which a word is released.
+  assign limit = (word[14:11] != {4{word[15]}});
+  assign limited_word = {{5{word[15]}}, word[10:0]};
 
   always_ff @(posedge clk) begin
     if (frequency_start) begin
@@ -463,7 +473,8 @@ module lugworm_midamble_estimator (
     scaled_low <= total * $signed({1'b0, reciprocal[6:0]});
     scaled_high <= total * $signed({1'b0, reciprocal[13:7]});
     scaled <= (($bits(scaled))'(scaled_high) <<< 7) + ($bits(scaled))'(scaled_low);
-    word <= overflow ? {rounded[TotalWidth-2], {15{!rounded[TotalWidth-2]}}} : 16'(rounded);
+    word[15:11] <= saturated[15:11];
+    word[10:0] <= limit ? {11{!word[15]}} : saturated[10:0];
   end
 
   always_ff @(posedge clk or negedge core_rst_n) begin
@@ -522,8 +533,8 @@ module lugworm_midamble_estimator (
         osc_state <= OscIdle;
         word_ready <= 1'b0;
         osc_valid <= 1'b1;
-        osc_word <= word;
-        sent_word <= word;
+        osc_word <= limited_word;
+        sent_word <= limited_word;
       end
     end
   end
diff --git a/tb/README.rst b/tb/README.rst
index 0d0ba3c..9d81463 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,22 +3,25 @@ Testbench
 
 ``lugworm_tb`` drives the top from the ports alone and compares every output tone and oscillator word with the
 model's vectors in ``tests/cases``, read from the repository root. ``tb/run.sh`` builds it in Verilator on
-``rtl/files.f`` and runs the eleven runs below (``tb/run.sh stalls resets`` runs only those), each of which ends with
+``rtl/files.f`` and runs the twelve runs below (``tb/run.sh stalls resets`` runs only those), each of which ends with
 ``BENCH PASS`` or ``BENCH FAIL``. The latency of a midamble counts the clock edges from the first cycle in which its
 first antenna-tone is presented to the edge at which the demapper accepts the first tone of the block held before
 it, and each run with the demapper ready prints its worst case as ``FIGURE latency_cycles``. The workload run also
 prints ``FIGURE symbol_cycles``, the mean number of cycles between the accepted first tones of consecutive held
-symbols of the same block, rounded up.
+symbols of the same block, rounded up. Every oscillator word in every run must lie in the 12-bit range
+-2,048 to +2,047, sign-extended to 16 bits.
 
 Every run reads ``STATUS`` as 0 after the resets at its start. In the runs that present a whole case, the second
 antenna-tone of a midamble or training symbol must not be accepted while more than 16 output tones of the blocks
 before that symbol are still to leave, because those blocks must have drained first and only the latency chain and
-the skid buffer hold tones after that. The sequence runs add four packets that the testbench makes from the
+the skid buffer hold tones after that. The sequence runs add five packets that the testbench makes from the
 specification alone, with every data tone at zero so that every output tone is zero: 36 data symbols at M = 4
 before a midamble, which must send no oscillator word; pilots inverted against the training symbol, which the
 tracker measures as half a turn; pilots kept 0.45 of a turn ahead of the tracker's prediction at M = 16, whose
-second midamble must send the saturated word 32767; and pilots on the training symbol and midamble alone, so that
-every data symbol's correlation is zero and the midamble sends the word 0.
+second midamble must send the limited word 2047; pilots on the training symbol and midamble alone, so that every
+data symbol's correlation is zero and the midamble sends the word 0; and pilots kept 0.35 of a turn behind, whose
+word must be -2048. Before the limit that last word is about -57,540, beyond the 16-bit range, which it would wrap
+into as +7,996 without the 16-bit clamp.
 
 ``tb/run.sh`` also binds checks into the RTL that hold every table index in the range that the specification
 gives: the CORDIC step applied (0 to 13), the training-sign position of a midamble or training tone (0 to 55), the
@@ -28,6 +31,12 @@ slot of the head word, of a residual phasor write and of the read walk (0 to 17)
 it may not reach inside the design. Each run prints how many of the eight checks were bound and how many reads they
 checked. A partial binding fails the run, and ``tb/run.sh`` fails a run that did not bind all eight.
 
+The word's lower bits are limited from its upper bits as they were registered one edge earlier, so a word is
+settled only from the cycle after ``word_done``. ``tb/run.sh`` binds a check into the midamble estimator, in
+``tb/lugworm_tb_word_check.sv`` and ``tb/lugworm_tb_word_binds.sv``, that fails the run if ``osc_word`` and
+``sent_word`` load a word whose upper five bits changed at the edge before the load. Each run prints how many loads
+it checked, a run without that line fails, and ``tb/run.sh`` fails if no run checked any load.
+
 .. list-table::
    :header-rows: 1
 
@@ -56,3 +65,6 @@ checked. A partial binding fails the run, and ``tb/run.sh`` fails a run that did
        cycle after the reset pin rises
    * - ``+test=review +seed=4``
      - ``cfo_10mhz`` at 10 MHz pacing, ``delay_200ns`` at 20 MHz, ``osc_step`` with random gaps and stalls
+   * - ``+test=osc_limit +seed=7``
+     - the ``osc_limit`` cases, each at its own width's pacing, the corrupted midamble with random gaps and stalls;
+       each case must hold a word at +2047 or -2048 that is followed by a further word
diff --git a/tb/lugworm_tb.sv b/tb/lugworm_tb.sv
index 2f42bab..327a9e3 100644
--- a/tb/lugworm_tb.sv
+++ b/tb/lugworm_tb.sv
@@ -175,6 +175,8 @@ module lugworm_tb;
   always @(posedge clk) begin
     if (osc_valid) begin
       progress_edge = edge_count;
+      if (osc_word[15:11] != {5{osc_word[11]}})
+        fail($sformatf("oscillator word %0d is outside the 12-bit range", $signed(osc_word)));
       if (osc_check) begin
         if (osc_next >= osc_end) begin
           fail($sformatf("oscillator word %0d with none expected", $signed(osc_word)));
@@ -1144,6 +1146,46 @@ module lugworm_tb;
     run_case_pass();
   endtask
 
+  // Words past the 12-bit range at either width, each followed by the next estimate
+  task automatic run_osc_limit();
+    string names [7] = '{"osc_limit_20mhz_high", "osc_limit_20mhz_low", "osc_limit_10mhz_high",
+                         "osc_limit_10mhz_low", "osc_limit_20mhz_far_high", "osc_limit_20mhz_far_low",
+                         "osc_limit_corrupt_midamble"};
+    int periods [7] = '{320, 320, 640, 640, 320, 320, 320};
+    int held;
+    int followed;
+    int mismatches;
+    for (int c = 0; c < 7; c++) begin
+      load_case(names[c]);
+      mismatches = mismatch_count;
+
+      // A case whose words all stay inside the range tests nothing here
+      held = 0;
+      followed = 0;
+      for (int k = 0; k < osc_count; k++)
+        if (osc_line[k][15:0] == 16'h07FF || osc_line[k][15:0] == 16'hF800) begin
+          held++;
+          if (k + 1 < osc_count)
+            followed++;
+        end
+      if (followed == 0)
+        fail({names[c], " has no word at the limit with a word after it"});
+
+      source_pace = PACE_PERIOD;
+      source_period = periods[c];
+      sink_ready_percent = 100;
+      if (c == 6) begin
+        source_pace = PACE_RANDOM;
+        source_gap_percent = 20;
+        source_gap_max = 6;
+        sink_ready_percent = 80;
+      end
+      run_case_pass();
+      $display("%s: %0d of %0d output tones, %0d of %0d oscillator words, %0d at the limit, %0d differed",
+               names[c], sink_next, expect_count, osc_next, osc_count, held, mismatch_count - mismatches);
+    end
+  endtask
+
   // Run end
   task automatic finish_run();
     $display("drain: at most %0d tones of earlier blocks left when a midamble or training symbol started",
@@ -1260,6 +1302,7 @@ module lugworm_tb;
       "apb": run_apb();
       "resets": run_resets();
       "review": run_review();
+      "osc_limit": run_osc_limit();
       default: fail({"unknown test ", test});
     endcase
 
diff --git a/tb/lugworm_tb_pkg.sv b/tb/lugworm_tb_pkg.sv
index 172e601..539cc5a 100644
--- a/tb/lugworm_tb_pkg.sv
+++ b/tb/lugworm_tb_pkg.sv
@@ -309,14 +309,15 @@ package lugworm_tb_pkg;
     packet_count++;
   endfunction
 
-  // Four packets of zero data tones. The first, at M = 4, has 36 data symbols before its midamble, so the
+  // Five packets of zero data tones. The first, at M = 4, has 36 data symbols before its midamble, so the
   // count of data symbols since the last estimate must stop at its limit instead of wrapping to M, and the
   // midamble sends no oscillator word. The second carries pilots alone, inverted in its data symbols against
   // the training symbol, so that the tracker measures half a turn; it ends before a midamble. The third, at
   // M = 16, puts every data symbol's pilots 0.45 of a turn ahead of the tracker's prediction, so that the
-  // phase increment runs past half a turn per symbol and the word of the second midamble saturates. The
+  // phase increment runs past half a turn per symbol and the word of the second midamble stops at +2047. The
   // fourth, at M = 4, has pilots on its training symbol and midamble only. Every data symbol's correlation
-  // is then zero, whose angle is 0, so the tracker stays at rest and the midamble's word is 0.
+  // is then zero, whose angle is 0, so the tracker stays at rest and the midamble's word is 0. The fifth is
+  // the third with the pilots 0.35 of a turn behind, whose word stops at -2048.
   function automatic void build_zero_case();
     int none [4] = '{0, 0, 0, 0};
     int training [4];
@@ -347,7 +348,7 @@ package lugworm_tb_pkg;
     add_zero_outputs(3, 1);
 
     add_packet({11'd0, 5'd31, 5'd0, 3'd2, 1'b0, 3'd1, 2'd0, 2'd2});
-    add_runaway_packet();
+    add_runaway_packet(0.45);
     add_zero_outputs(37, 1);
 
     add_packet({11'd0, 5'd31, 5'd0, 3'd2, 1'b0, 3'd1, 2'd0, 2'd0});
@@ -360,6 +361,12 @@ package lugworm_tb_pkg;
     osc_line[osc_count] = 64'h0000;
     osc_count++;
 
+    // Here round_16(T R(17)) is about -57,540, which wraps to +7,996 in 16 bits, so the word also shows that
+    // the value is clamped at 16 bits before the limit
+    add_packet({11'd0, 5'd31, 5'd0, 3'd2, 1'b0, 3'd1, 2'd0, 2'd2});
+    add_runaway_packet(-0.35);
+    add_zero_outputs(37, 1);
+
     count_line[0] = 64'(input_count);
     count_line[1] = 64'(expect_count);
     count_line[2] = 64'(osc_count);
@@ -372,8 +379,7 @@ package lugworm_tb_pkg;
   // specification with each residual taken as intended; the true residuals differ only by rounding. The
   // training symbol and midambles carry A exp(j P) on their pilots, so that G is A/2 times L(i), and a
   // data symbol's pilot k carries its sign, q(n) and L(i) times A exp(j (P + lead)).
-  function automatic void add_runaway_packet();
-    localparam real LEAD = 0.45;
+  function automatic void add_runaway_packet(real lead);
     localparam int SYMBOLS = 40;
     int phase;
     int increment;
@@ -400,7 +406,7 @@ package lugworm_tb_pkg;
       symbol_type = j == 0 ? 2 : (j == 21 || j == 38 ? 1 : 0);
 
       // Pilots
-      turns = real'(prediction[j]) / 16777216.0 + (symbol_type == 0 ? LEAD : 0.0);
+      turns = real'(prediction[j]) / 16777216.0 + (symbol_type == 0 ? lead : 0.0);
       polarity = symbol_type == 0 ? next_polarity(scrambler) : 1;
       for (int k = 0; k < 4; k++) begin
         scale = PILOT_AMPLITUDE * (symbol_type == 0 ? PILOT_SIGN[k] * polarity * PILOT_TRAINING[k] : 1);
@@ -414,7 +420,7 @@ package lugworm_tb_pkg;
 
       // Tracker update, predicting symbol j + 2
       if (symbol_type == 0) begin
-        measured = prediction[j] + (int'($floor(LEAD * 65536.0 + 0.5)) <<< 8);
+        measured = prediction[j] + (int'($floor(lead * 65536.0 + 0.5)) <<< 8);
         carried = phase + increment;
         error = measured - carried;
         phase = carried + (error >>> 1);
@@ -426,8 +432,8 @@ package lugworm_tb_pkg;
         prediction[j + 2] = phase + (increment <<< 1);
     end
 
-    // The mean advance is far beyond half a turn per symbol, so u = sat_16(...) is the positive limit
-    osc_line[osc_count] = 64'h7FFF;
+    // The mean advance is far beyond half a turn per symbol, so u = sat_12(...) is the limit of the lead's sign
+    osc_line[osc_count] = lead > 0.0 ? 64'h07FF : 64'hF800;
     osc_count++;
   endfunction
 
diff --git a/tb/lugworm_tb_word_binds.sv b/tb/lugworm_tb_word_binds.sv
new file mode 100644
index 0000000..ff8f2c0
--- /dev/null
+++ b/tb/lugworm_tb_word_binds.sv
@@ -0,0 +1,6 @@
+// Settling check of the limited oscillator word, bound into the RTL. The sign-off bench may not reach inside the
+// design, so only tb/run.sh compiles this file.
+
+bind lugworm_midamble_estimator lugworm_tb_word_check u_word_check (
+  .clk (clk), .core_rst_n (core_rst_n), .osc_valid (osc_valid), .upper (word[15:11])
+);
diff --git a/tb/lugworm_tb_word_check.sv b/tb/lugworm_tb_word_check.sv
new file mode 100644
index 0000000..3f3bfe4
--- /dev/null
+++ b/tb/lugworm_tb_word_check.sv
@@ -0,0 +1,33 @@
+// Settling check of the oscillator word, bound into the midamble estimator
+module lugworm_tb_word_check (
+  input logic       clk,
+  input logic       core_rst_n,
+  input logic       osc_valid,
+  input logic [4:0] upper
+);
+
+  import lugworm_tb_pkg::*;
+
+  logic [4:0] upper_at_load;
+  logic [4:0] upper_before_load;
+  longint     loads_checked = 0;
+
+  // Limit from the registered upper bits
+  // The word's lower bits are limited from its upper bits as they stood one edge earlier, so a word is settled only
+  // if its upper bits did not change at the edge before the one that loads osc_word and sent_word. osc_valid rises
+  // at that load, so the check runs one edge later on the two samples taken before it.
+  always @(posedge clk) begin
+    if (core_rst_n === 1'b1 && osc_valid === 1'b1) begin
+      loads_checked++;
+      if ($isunknown(upper_at_load) || upper_at_load !== upper_before_load)
+        fail($sformatf("oscillator word loaded with its upper bits %b changed from %b at the edge before in %m",
+                       upper_at_load, upper_before_load));
+    end
+    upper_before_load <= upper_at_load;
+    upper_at_load <= upper;
+  end
+
+  final
+    $display("word settling check: %0d loads checked", loads_checked);
+
+endmodule
diff --git a/tb/run.sh b/tb/run.sh
index 6c73b6d..43be9f9 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -15,7 +15,7 @@ verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
   --top-module lugworm_tb -Mdir "$BUILD/obj" -o lugworm_tb -DFUNCTIONAL -DUNIT_DELAY= \
   "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$BUILD/sram_model.v" -f "$FILES" \
   tb/lugworm_tb_pkg.sv tb/lugworm_tb_source.sv tb/lugworm_tb_sink.sv tb/lugworm_tb.sv \
-  tb/lugworm_tb_index_check.sv tb/lugworm_tb_index_binds.sv \
+  tb/lugworm_tb_index_check.sv tb/lugworm_tb_index_binds.sv tb/lugworm_tb_word_check.sv tb/lugworm_tb_word_binds.sv \
   > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
 
 RUNS="+test=workload
@@ -28,9 +28,10 @@ RUNS="+test=workload
 +test=apb +seed=2
 +test=resets +seed=3 +verilator+rand+reset+2
 +test=review +seed=4
-+test=stalls +seed=6"
++test=stalls +seed=6
++test=osc_limit +seed=7"
 
-rm -f "$BUILD/failed"
+rm -f "$BUILD/failed" "$BUILD/loads"
 start=$(date +%s)
 echo "$RUNS" | while read -r args; do
   name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
@@ -45,11 +46,25 @@ echo "$RUNS" | while read -r args; do
   if ! grep -Eq '^index checks: ([0-9]+) of \1 bound, [1-9][0-9]* reads' "$BUILD/$name.log"; then
     result="BENCH FAIL (table index checks not bound)"
   fi
+
+  # And the oscillator word's settling check must be bound
+  if ! grep -Eq '^word settling check: [0-9]+ loads checked' "$BUILD/$name.log"; then
+    result="BENCH FAIL (word settling check not bound)"
+  fi
+  grep -Eo '^word settling check: [0-9]+' "$BUILD/$name.log" | grep -Eo '[0-9]+$' >> "$BUILD/loads" || true
   figures=$(grep '^FIGURE' "$BUILD/$name.log" | tr '\n' ' ')
   printf '%-46s %-24s %6.1f s  %s\n' "$name" "${result:-BENCH FAIL (no result)}" "$(echo "$t1 - $t0" | bc)" "$figures"
   echo "$result" | grep -q PASS || touch "$BUILD/failed"
 done
 echo "total $(( $(date +%s) - start )) s"
+
+# Words must have been released for the settling check to have judged any
+loads=$(awk '{ total += $1 } END { print total + 0 }' "$BUILD/loads" 2>/dev/null || echo 0)
+echo "word settling check: $loads loads checked in all"
+if [ "$loads" -eq 0 ]; then
+  echo "no oscillator word was released, so the word settling check judged nothing"
+  touch "$BUILD/failed"
+fi
 if [ -e "$BUILD/failed" ]; then
   rm -f "$BUILD/failed"
   exit 1
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 85a3bd4..be99db9 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -103,3 +103,45 @@ reset.
      - 572
      - 1
      - rst_n in a training symbol, then the rest of its packet and a new one
+   * - osc_limit_20mhz_high
+     - 20 MHz
+     - 1456
+     - 520
+     - 2
+     - 12 kHz offset at M = 4, first word held at +2047
+   * - osc_limit_20mhz_low
+     - 20 MHz
+     - 2016
+     - 728
+     - 3
+     - -20 kHz offset at M = 4, two words held at -2048
+   * - osc_limit_10mhz_high
+     - 10 MHz
+     - 2352
+     - 936
+     - 2
+     - 5.5 kHz offset at M = 8, first word held at +2047
+   * - osc_limit_10mhz_low
+     - 10 MHz
+     - 2352
+     - 936
+     - 2
+     - -7 kHz offset at M = 8, first word held at -2048
+   * - osc_limit_20mhz_far_high
+     - 20 MHz
+     - 2016
+     - 728
+     - 3
+     - 49 kHz offset at M = 4, first midamble turned by 0.45 turn, three words held at +2047
+   * - osc_limit_20mhz_far_low
+     - 20 MHz
+     - 2016
+     - 728
+     - 3
+     - -49 kHz offset at M = 4, first midamble turned by -0.45 turn, three words held at -2048
+   * - osc_limit_corrupt_midamble
+     - 20 MHz
+     - 2016
+     - 728
+     - 3
+     - M = 4, second midamble turned by 0.3 turn, words held at +2047 then -2048
diff --git a/tests/model/test_oscillator_limit.py b/tests/model/test_oscillator_limit.py
new file mode 100644
index 0000000..70e1f8a
--- /dev/null
+++ b/tests/model/test_oscillator_limit.py
@@ -0,0 +1,126 @@
+import pytest
+
+import model.lugworm_model as lugworm_model
+from model.generate import (
+    osc_limit_10mhz_high,
+    osc_limit_10mhz_low,
+    osc_limit_20mhz_far_high,
+    osc_limit_20mhz_far_low,
+    osc_limit_20mhz_high,
+    osc_limit_20mhz_low,
+    osc_limit_corrupt_midamble,
+)
+from model.lugworm_model import Config, LugwormModel
+
+HIGH = 2047
+LOW = -2048
+SYMBOL_SECONDS = {20: 4e-6, 10: 8e-6}
+
+
+OFFSETS_HZ = {
+    "osc_limit_20mhz_high": 12000.0,
+    "osc_limit_20mhz_low": -20000.0,
+    "osc_limit_10mhz_high": 5500.0,
+    "osc_limit_10mhz_low": -7000.0,
+}
+
+
+def offset_units(case):
+    """The case's carrier offset in units of 2^-16 turn per symbol."""
+    return OFFSETS_HZ[case.name] * SYMBOL_SECONDS[case.bandwidth] * 65536
+
+
+class Recorder(LugwormModel):
+    """The model with the uprev of each estimate and the word folded into each tracker update recorded."""
+
+    def __init__(self, configs):
+        super().__init__(configs)
+        self.uprevs = []
+        self.folded = []
+        update = self.tracker.update_data
+
+        def record(residual, oscillator_word):
+            if oscillator_word:
+                self.folded.append(oscillator_word)
+            update(residual, oscillator_word)
+
+        self.tracker.update_data = record
+
+    def _frequency_word(self, next_estimate, prediction):
+        self.uprevs.append(self.previous_word)
+        return super()._frequency_word(next_estimate, prediction)
+
+
+def run_recorded(case):
+    stream = case.stream
+    return Recorder([word for _, word in stream.packets]).run(stream.lines)
+
+
+def word_for(monkeypatch, angle, spacing=0, uprev=0):
+    """The word of one estimate with T = angle - 2 uprev, r = 0 and no tracker advance."""
+    monkeypatch.setattr(lugworm_model, "cordic_angle", lambda x, y: angle)
+    model = LugwormModel()
+    model.config = Config(spacing, 4, 2, 12)
+    model.estimates = [[(0, 0)] * 112, [(0, 0)] * 112]
+    model.previous_word = uprev
+    return model._frequency_word([(0, 0)] * 112, 0)
+
+
+def test_word_stops_at_both_limits(monkeypatch):
+    # At M = 4, R(5) = 13107: T = 10235 gives 2047 and 10240 gives 2048 before the limit
+    totals = (10230, 10235, 10240, 10246, 40000, 1 << 22, -10240, -10246, -40000, -(1 << 22))
+    words = [word_for(monkeypatch, total) for total in totals]
+    assert words == [2046, HIGH, HIGH, HIGH, HIGH, HIGH, LOW, LOW, LOW, LOW]
+
+
+@pytest.mark.parametrize("spacing", (0, 1, 2))
+def test_limit_at_every_spacing(monkeypatch, spacing):
+    steps = (5, 9, 17)[spacing]
+    assert word_for(monkeypatch, 2048 * steps + steps, spacing) == HIGH
+    assert word_for(monkeypatch, -2049 * steps - steps, spacing) == LOW
+
+
+def test_limit_applies_to_the_sum_with_uprev(monkeypatch):
+    # 9000 alone gives 1800, and only 2 uprev takes T past the limit
+    assert word_for(monkeypatch, 9000) == 1800
+    assert word_for(monkeypatch, 9000, uprev=-1000) == HIGH
+    assert word_for(monkeypatch, -9000, uprev=1000) == LOW
+
+
+@pytest.mark.parametrize("make_case, limit", [
+    (osc_limit_20mhz_high, HIGH),
+    (osc_limit_20mhz_low, LOW),
+    (osc_limit_10mhz_high, HIGH),
+    (osc_limit_10mhz_low, LOW),
+])
+def test_offset_past_the_range_at_both_widths(make_case, limit):
+    case = make_case()
+    model = run_recorded(case)
+    offset = offset_units(case)
+    assert abs(offset) > 2048
+
+    # The first word is held at the limit, and the front end removes that much
+    assert model.osc_words[0] == limit
+
+    # The next estimate takes the limited word as uprev and finds what is left of the offset
+    assert model.uprevs[:2] == [0, limit]
+    second = model.osc_words[1]
+    assert abs(second - max(LOW, min(HIGH, round(offset - limit)))) <= 150
+
+    # The tracker folds in the words as sent
+    assert model.folded == model.osc_words
+
+
+def test_corrupted_midamble_gives_both_limits():
+    model = run_recorded(osc_limit_corrupt_midamble())
+    assert model.osc_words[1:] == [HIGH, LOW]
+    assert model.uprevs == [0, model.osc_words[0], HIGH]
+    assert model.folded == model.osc_words
+
+
+@pytest.mark.parametrize("make_case, limit", [(osc_limit_20mhz_far_high, HIGH), (osc_limit_20mhz_far_low, LOW)])
+def test_far_offset_with_a_turned_midamble(make_case, limit):
+    model = run_recorded(make_case())
+    assert model.osc_words == [limit] * 3
+    assert model.uprevs == [0, limit, limit]
+    assert model.folded == model.osc_words
diff --git a/tests/model/test_vectors.py b/tests/model/test_vectors.py
index 1a2cef8..46bcae0 100644
--- a/tests/model/test_vectors.py
+++ b/tests/model/test_vectors.py
@@ -7,7 +7,8 @@ from model.vectors import CASE_FILES, read_case
 CASES = Path(__file__).resolve().parents[1] / "cases"
 NAMES = ("workload_m16", "latency_m4", "latency_m8", "latency_m16", "stall_m8", "sequence", "modes", "cfo_10mhz",
          "delay_200ns", "osc_step", "reset_mid_packet_pre", "reset_mid_packet_post", "reset_mid_training_pre",
-         "reset_mid_training_post")
+         "reset_mid_training_post", "osc_limit_20mhz_high", "osc_limit_20mhz_low", "osc_limit_10mhz_high",
+         "osc_limit_10mhz_low", "osc_limit_20mhz_far_high", "osc_limit_20mhz_far_low", "osc_limit_corrupt_midamble")
 
 
 def lines_of(path):
diff --git a/tests/unit/run_cases.sh b/tests/unit/run_cases.sh
index d65cd0b..301429a 100755
--- a/tests/unit/run_cases.sh
+++ b/tests/unit/run_cases.sh
@@ -13,8 +13,7 @@ verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
   "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$MACROS/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
   -f "$FILES" tests/unit/lugworm_cases_tb.sv > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }
 
-# The osc_limit cases belong to release 1.1, whose patch lets them in; release 1.0's RTL sends the unlimited word.
-CASES=${*:-$(ls tests/cases | grep -v README | grep -v '_post$' | grep -v '^osc_limit_' | sed 's/_pre$//')}
+CASES=${*:-$(ls tests/cases | grep -v README | grep -v '_post$' | sed 's/_pre$//')}
 status=0
 for name in $CASES; do
   # The macro models print every access
diff --git a/tests/unit/tracker_vectors.py b/tests/unit/tracker_vectors.py
index ff668c4..50fee7a 100644
--- a/tests/unit/tracker_vectors.py
+++ b/tests/unit/tracker_vectors.py
@@ -23,6 +23,7 @@ TRAINING = (
 PILOTS = (7, 21, 34, 48)
 OUTER = (0, 27, 28, 55)
 DATA, MIDAMBLE, TRAINING_TYPE = 0, 1, 2
+WORD_LOW, WORD_HIGH = -2048, 2047
 
 
 def wrap(value, bits):
@@ -189,12 +190,12 @@ class Reference:
         advance = wrap(round_shift(wrap(prediction - self.estimate_prediction, 32), 8), 24)
         total = angle(total_i, total_q) + advance - 2 * self.previous_word
         reciprocal = (2 * 65536 + spacing + 1) // (2 * (spacing + 1))
-        return max(-32768, min(32767, round_shift(total * reciprocal, 16)))
+        return max(WORD_LOW, min(WORD_HIGH, round_shift(total * reciprocal, 16)))
 
 
 def scenario_streams():
     """Packets covering full blocks, an early midamble, back-to-back midambles, a missing midamble, early
-    training and a packet that ends on a midamble."""
+    training, a packet that ends on a midamble and a turned midamble whose words stop at both limits."""
     settings = ChannelSettings(bandwidth=20, delays_ns=(0.0, 150.0), powers_db=(0.0, -6.0), doppler_hz=300.0,
                                offset_hz=2000.0, snr_db=30.0)
     builder = StreamBuilder(11, settings)
@@ -211,6 +212,11 @@ def scenario_streams():
     plan += [SymbolPlan(DATA) for _ in range(3)]
     builder.packet(Config(2, 4, 2, 12), plan)
     builder.packet(Config(0, 4, 2, 12), packet_plan(4, 2, 0))
+
+    # The second midamble turned by 0.3 of a turn
+    plan = packet_plan(4, 3, 2)
+    plan[10].turns = 0.3
+    builder.packet(Config(0, 4, 2, 12), plan)
     return builder.build()
 
 
@@ -260,6 +266,8 @@ def main():
             sys.exit(f"reference and model disagree on {what}")
     if len(reference.osc) < 3:
         sys.exit("the scenario sends fewer than three oscillator words")
+    if WORD_LOW not in reference.osc or WORD_HIGH not in reference.osc:
+        sys.exit("no oscillator word of the scenario stops at each limit")
 
     with open(os.path.join(folder, "stimulus.hex"), "w") as file:
         for packet_start, kind, position, since, spacing, i, q in stimulus:
