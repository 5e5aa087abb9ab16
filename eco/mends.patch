diff --git a/doc/design_review.rst b/doc/design_review.rst
index 47f1ebe..0c55fcb 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -67,7 +67,7 @@ ordinary use, medium that it would fail in a corner case or lose a margin.
        ``sf_start``, and a ``configured`` flag that makes the ring side
        re-apply.
      - ``resets`` (each reset alone in mid-traffic, an access in the first
-       cycle after each)
+       cycle after each), the control unit bench and ``make transfer-enable``
    * - R6
      - A ring reset of one instance mid-frame cuts a frame addressed further
        down. The next instance completes it with bytes of the following frame
@@ -230,6 +230,18 @@ Design as built
 
 The fixes stand in the design as reviewed, with these outcomes.
 
+* R5. The transfer register has no reset, and its load enable comes from
+  ``ring_clk`` flip-flops only (``apply_waiting``, ``req`` and ``ack_ring``).
+  A ring reset that asserts just before the edge that starts an apply
+  therefore leaves every bit loading the new set at that edge, and decides
+  only whether the request rises, which its synchronizer absorbs. If the
+  request rises, the register holds the new set until a host apply starts
+  after the ring reset, so the ``clk`` side copies it whole, also as the stale
+  request after a ``clk`` reset. If it does not rise, nothing is copied and
+  the old set stays pending or active. A host apply taken at that same edge
+  can then leave a mixture in the register one edge later, but no request
+  carries it, because the first start after a ring reset is a host apply's,
+  which loads the register at the edge that raises the request.
 * R7. The bank channels are 14.04 um wide (260 sites), and the floorplan stage
   blocks every gap under 14 um (specification, section Floorplan).
 * R8. The short arm holds 17,395 cells at 34.8% local density after detailed
diff --git a/doc/interface.rst b/doc/interface.rst
index 218190f..0729de2 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -666,7 +666,9 @@ Where requests meet
        last one flagged, or nothing if no grant had passed.
    * - ``sf_start`` in the cycle of the last result
      - The order is free. Either the verdict completes first and its grant is
-       queued, or the subframe is abandoned.
+       queued, or the subframe is abandoned. A verdict without a grant can
+       raise ``sleep_req`` for one cycle before the new subframe clears it. In
+       every case the new subframe takes its words and reaches its own verdict.
    * - ``sf_start`` while an apply is in flight
      - The set that is pending after the edge ``t`` that takes ``sf_start``
        becomes active at edge ``t + 1``, a copy that lands at edge ``t``
diff --git a/doc/specification.rst b/doc/specification.rst
index ae655f9..cdbd779 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -274,8 +274,9 @@ value ``y``:
    hI     = (s0 yI + s1 yQ) >>> 1
    hQ     = (s0 yQ - s1 yI) >>> 1
 
-The sums are 17 bits and the results fit 16 bits. Both ports use the same
-sequence. Pilot-table word ``a`` holds the four estimates of pilot ``a``:
+A result of +32768, which two samples at -32768 give, is saturated to 32767.
+Both ports use the same sequence. Pilot-table word ``a`` holds the four
+estimates of pilot ``a``:
 
 .. list-table::
    :header-rows: 1
diff --git a/flow/settings.tcl b/flow/settings.tcl
index 6516991..0b28309 100644
--- a/flow/settings.tcl
+++ b/flow/settings.tcl
@@ -41,6 +41,7 @@ set pin_layer_vertical M5
 set pin_edge_margin 2.0
 set pin_track_pitch 0.048              ;# M4 and M5
 set pin_track_offset 0.012
+set pin_plan_lef eco/views/pdcch_top.lef   ;# release 1.1's abstract, kept by release 1.2
 set corner_span 4.0                    ;# clk and rst_n beside the inside corner
 set short_arm_cells {u_viterbi_engine\. ^u_verdict\. ^u_survivor\.}
 set short_arm_ports {dci_* sleep_req}
@@ -89,7 +90,7 @@ set place_density 0.60
 
 # DETAILED PLACEMENT AND REPAIR
 set slvt_limit 0.28
-set setup_margin 0
+set setup_margin 20                    ;# ps, the repairs keep this much for sign-off's own extraction
 set max_wire_length 200
 
 # CORNERS
diff --git a/model/gen_cases.py b/model/gen_cases.py
index f0ef2bf..e97aa11 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,13 +12,14 @@ BANDWIDTH_CODES = {n_rb: code for code, n_rb in enumerate(model.BANDWIDTHS)}
 
 
 def subframe(n_rb, cfi, ng, cell_id, rnti, sf, sizes=(27, 31), llr_shift=22, order="ascending",
-             grants=(), others=0, decoys=0, extra=False, llr_level=4.5, noise=0.2, seed=0, lossy=False):
+             grants=(), others=0, decoys=0, extra=False, llr_level=4.5, noise=0.2, seed=0, lossy=False,
+             pilot_sample=None, control_sample=None):
     return {
         "config": {"n_rb": n_rb, "ng": ng, "cell_id": cell_id, "rnti": rnti,
                    "size_a": sizes[0], "size_b": sizes[1], "llr_shift": llr_shift},
         "cfi": cfi, "sf": sf, "order": order, "grants": list(grants), "others": others,
         "decoys": decoys, "extra": extra, "llr_level": llr_level, "noise": noise, "seed": seed,
-        "lossy": lossy,
+        "lossy": lossy, "pilot_sample": pilot_sample, "control_sample": control_sample,
     }
 
 
@@ -231,6 +232,53 @@ def erasure_specs():
             for n_rb, cfi, ng, cell_id, rnti, sf, sizes, llr_level, noise, seed in ERASURE_SUBFRAMES]
 
 
+# BENCH CASES
+# These go with the dumps and never into tests/cases. In pilot_overflow every pilot RE of both
+# ports in symbol 0 reads I = Q = -32768 on both antennas, so that the estimates of pilots with
+# s0 = s1 = -1 (hI) and with s0 = -1, s1 = +1 (hQ) come to +32768 before saturation.
+#
+# In all_minimum every sample of every control symbol is -32768. Where an estimate is also
+# -32768 the combiner's product is +2^30, the one value that needs all 32 bits of the product
+# register, and the sums reach 2^32. LLR_SHIFT is 31 so that one LLR step is 2^31, the error of
+# a wrapped product. The LLRs then stay within 2, clear of the clamp, and the case decodes CFI 3,
+# so every control symbol is combined. At LLR_SHIFT 22 nearly every LLR clamps at 7, a wrapped
+# product shows only where it flips a sign, and the CFI drops to 2.
+
+def bench_specs():
+    return {
+        "pilot_overflow": [
+            subframe(100, 3, 1, 97, 0x2C41, 3, llr_shift=24, order="shuffled", seed=1401, others=8, llr_level=0.5,
+                     pilot_sample=-32768),
+        ],
+        "all_minimum": [
+            subframe(100, 3, 1, 3, 0x1234, 4, llr_shift=31, control_sample=-32768),
+        ],
+    }
+
+
+def force_pilots(words, cell_id, sample):
+    offsets = model.pilot_offsets(cell_id)
+    field = sample & 0xFFFF
+    forced = []
+    for symbol, index, data in words:
+        if symbol == 0:
+            for half in range(2):
+                if (2 * index + half) % 6 in offsets:
+                    for antenna in range(2):
+                        base = 64 * half + 32 * antenna
+                        data = (data & ~(0xFFFFFFFF << base)) | (((field << 16) | field) << base)
+        forced.append((symbol, index, data))
+    return forced
+
+
+def fill_words(words, sample):
+    field = sample & 0xFFFF
+    data = 0
+    for value in range(8):
+        data |= field << (16 * value)
+    return [(symbol, index, data) for symbol, index, _ in words]
+
+
 # PLACEMENT
 
 def overlaps(first, level, other_first, other_level):
@@ -356,13 +404,17 @@ def build_subframe(spec):
     channel = {"gains": gains, "amplitude": amplitude, "sigma": spec["noise"] * amplitude,
                "order": spec["order"], "extra": spec["extra"]}
     words = transmitter.transmit_subframe(config, spec["sf"], spec["cfi"], pdcchs, channel, rng)
+    if spec["pilot_sample"] is not None:
+        words = force_pilots(words, config["cell_id"], spec["pilot_sample"])
+    if spec["control_sample"] is not None:
+        words = fill_words(words, spec["control_sample"])
     results = {engines: model.receive_subframe(config, spec["sf"], words, engines) for engines in model.ENGINE_COUNTS}
     return {"spec": spec, "grants": grants, "words": words, "result": results[2], "results": results,
             "amplitude": amplitude}
 
 
-def build_cases(names=None):
-    specs = case_specs()
+def build_cases(names=None, specs=None):
+    specs = case_specs() if specs is None else specs
     built = {}
     for name, subframes in specs.items():
         if names and name not in names:
@@ -453,7 +505,9 @@ Intermediate results of the reference model
 ===========================================
 
 Each folder <case>/<n>/ holds subframe n (from 0) of the case of the same name in
-tests/cases. Hex files are $readmemh text, one word per line, lower-case, fixed width.
+tests/cases. The cases that only the unit benches use (pilot_overflow and all_minimum) are not
+in tests/cases, so their folders <case>/ also hold the case files. Hex files are $readmemh
+text, one word per line, lower-case, fixed width.
 
 ========================  =====================================================================
 File                      Contents
@@ -525,15 +579,18 @@ def main():
         parser.error("give --out, --dumps or both")
 
     built_cases = build_cases(arguments.case)
-    for name, subframes in built_cases.items():
-        if arguments.out:
+    bench_cases = build_cases(specs=bench_specs()) if arguments.dumps else {}
+    for name, subframes in list(built_cases.items()) + list(bench_cases.items()):
+        if name in bench_cases:
+            write_case(os.path.join(arguments.dumps, name), subframes)
+        elif arguments.out:
             write_case(os.path.join(arguments.out, name), subframes, name)
         decodes = sum(len(built["result"]["decodes"]) for built in subframes)
         words = [sum(len(built["results"][engines]["dci"]) for built in subframes) for engines in model.ENGINE_COUNTS]
         print("%-10s %2d subframes %4d decodes %s" % (name, len(subframes), decodes, ", ".join(
             "%3d DCI words with %d engines" % (count, engines) for count, engines in zip(words, model.ENGINE_COUNTS))))
     if arguments.dumps:
-        write_dumps(arguments.dumps, built_cases)
+        write_dumps(arguments.dumps, dict(built_cases, **bench_cases))
     return 0
 
 
diff --git a/model/pdcch_model.py b/model/pdcch_model.py
index d9d253a..c343291 100644
--- a/model/pdcch_model.py
+++ b/model/pdcch_model.py
@@ -127,6 +127,11 @@ def crs_signs(cell_id, sf, n_rb):
     return signs
 
 
+def halve_pilot(value):
+    # Two samples at -32768 sum to 65536, whose half the 16-bit table holds as 32767
+    return min(value >> 1, 32767)
+
+
 def estimate_pilots(symbol0, cell_id, sf, n_rb):
     """Return table[m][port][antenna] = (hI, hQ)."""
     offsets = pilot_offsets(cell_id)
@@ -138,7 +143,7 @@ def estimate_pilots(symbol0, cell_id, sf, n_rb):
             per_antenna = []
             for antenna in range(2):
                 y_i, y_q = symbol0[antenna][k]
-                per_antenna.append(((s0 * y_i + s1 * y_q) >> 1, (s0 * y_q - s1 * y_i) >> 1))
+                per_antenna.append((halve_pilot(s0 * y_i + s1 * y_q), halve_pilot(s0 * y_q - s1 * y_i)))
             entry.append(per_antenna)
         table.append(entry)
     return table
diff --git a/model/self_test.py b/model/self_test.py
index 0d2d180..a39416c 100644
--- a/model/self_test.py
+++ b/model/self_test.py
@@ -145,6 +145,55 @@ def test_viterbi():
               "Viterbi differs from the reference at K %d" % len(soft[0]))
 
 
+# PILOT ESTIMATES
+
+def test_pilot_saturation():
+    # Every pilot at I = Q = -32768. By signs (s0, s1) the estimate is (-32768, 0), (0, -32768),
+    # (+32768 held as 32767, 0) and (0, 32767).
+    n_rb, cell_id, sf = 100, 97, 3
+    expected = {(1, 1): (-32768, 0), (1, -1): (0, -32768), (-1, -1): (32767, 0), (-1, 1): (0, 32767)}
+    signs = model.crs_signs(cell_id, sf, n_rb)
+    symbol0 = [[(-32768, -32768)] * (12 * n_rb) for _ in range(2)]
+    table = model.estimate_pilots(symbol0, cell_id, sf, n_rb)
+    check(set(signs) == set(expected), "pilot saturation: the CRS signs cover %s" % sorted(set(signs)))
+    for m, entry in enumerate(table):
+        for port in range(2):
+            for antenna in range(2):
+                check(entry[port][antenna] == expected[signs[m]], "pilot %d port %d antenna %d: estimate %s, expected %s"
+                      % (m, port, antenna, entry[port][antenna], expected[signs[m]]))
+
+    # The front-end bench's case must hold both saturated and exact extremes, and decode no
+    # more control symbols than it sends.
+    built = gen_cases.build_cases(["pilot_overflow"], gen_cases.bench_specs())["pilot_overflow"][0]
+    fields = [(word >> (16 * v)) & 0xFFFF for word in built["result"]["pilots"] for v in range(8)]
+    check(0x7FFF in fields and 0x8000 in fields, "pilot_overflow: no estimate at 32767 and -32768")
+    check(built["result"]["cfi"] <= built["spec"]["cfi"], "pilot_overflow: CFI %d decoded, %d sent"
+          % (built["result"]["cfi"], built["spec"]["cfi"]))
+
+
+def test_all_minimum():
+    # A wrapped product in the combiner changes the sum by 2^31. It shows in the bench only where
+    # an estimate of -32768 meets a sample of -32768 and the LLR is clear of the clamp.
+    built = gen_cases.build_cases(["all_minimum"], gen_cases.bench_specs())["all_minimum"][0]
+    spec, result = built["spec"], built["result"]
+    config = spec["config"]
+    n_rb, cell_id = config["n_rb"], config["cell_id"]
+    check(all(data == int("8000" * 8, 16) for _, _, data in built["words"]), "all_minimum: a sample is not -32768")
+    check(result["cfi"] == spec["cfi"], "all_minimum: CFI %d decoded, %d sent" % (result["cfi"], spec["cfi"]))
+
+    grid = model.unpack_words(built["words"], n_rb)
+    table = model.estimate_pilots(grid[0], cell_id, spec["sf"], n_rb)
+    offsets = model.pilot_offsets(cell_id)
+    extremes = sum(1 for k in range(12 * n_rb) for port in range(2) for antenna in range(2)
+                   if -32768 in model.interpolate(table, port, antenna, k, offsets[port], n_rb))
+    check(extremes > 0, "all_minimum: no estimate of -32768 to multiply")
+
+    nibbles = [(word >> (4 * n)) & 0xF for a, word in enumerate(result["llr_combined"])
+               for n in range(32) if 32 * a + n < 8 * result["m_quad"]]
+    clamped = sum(1 for nibble in nibbles if nibble in (0x7, 0x9))
+    check(clamped == 0, "all_minimum: %d LLRs at the clamp" % clamped)
+
+
 def test_cfi_tie():
     check(model.decode_cfi([0] * 32, 0, 0) == 1, "CFI tie does not take the smaller CFI")
 
@@ -386,6 +435,8 @@ def main():
     test_double_pass_rounds()
     test_candidate_table()
     test_erasures()
+    test_pilot_saturation()
+    test_all_minimum()
     totals = test_cases()
     for message in failures:
         print("FAIL " + message)
diff --git a/pdcch3/flow/settings.tcl b/pdcch3/flow/settings.tcl
index 3b4cc0a..801352d 100644
--- a/pdcch3/flow/settings.tcl
+++ b/pdcch3/flow/settings.tcl
@@ -42,6 +42,7 @@ set pin_layer_vertical M5
 set pin_edge_margin 2.0
 set pin_track_pitch 0.048              ;# M4 and M5
 set pin_track_offset 0.012
+set pin_plan_lef pdcch3/views/pdcch3_top.lef   ;# release 2.0's abstract, which 2.1 kept
 set corner_span 4.0                    ;# clk and rst_n beside the inside corner
 # A backslash is lost when Tcl reads a list, so the dots of these patterns are bracketed.
 set short_arm_cells {u_viterbi_engine[.] ^u_verdict[.] ^u_survivor[.]}
diff --git a/rtl/config_sync.sv b/rtl/config_sync.sv
index aed5d72..9b4aa4a 100644
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -50,10 +50,10 @@ module config_sync #(
     end
   end
 
-  // Not reset, so a ring reset never changes it under a copy. It holds from req rising
-  // until ack is seen low, and only the req synchronizer qualifies its path to the clk domain.
+  // No reset, and ring_rst_n stays out of the load enable, so a ring reset asserted at the
+  // starting edge never loads part of a set. Only the req synchronizer qualifies its path to clk.
   always_ff @(posedge ring_clk) begin
-    if (ring_rst_n && apply_start && apply_idle) begin
+    if (apply_start && apply_idle) begin
       transfer <= shadow;
     end
   end
diff --git a/rtl/crs_estimator.sv b/rtl/crs_estimator.sv
index 0e24f48..9bf0856 100644
--- a/rtl/crs_estimator.sv
+++ b/rtl/crs_estimator.sv
@@ -194,8 +194,12 @@ module crs_estimator (
   end
 
   // DESCRAMBLING
-  // h = conj(s) y / 2 with s = (1 - 2 c0) + j (1 - 2 c1). The 18-bit sums keep -32768
-  // exact; the table keeps the low 16 bits.
+  // h = conj(s) y / 2 with s = (1 - 2 c0) + j (1 - 2 c1). Two samples at -32768 sum to
+  // 65536, and its half does not fit the 16-bit table, so it is saturated to 32767.
+  function automatic logic [15:0] halve(input logic signed [17:0] sum);
+    return (sum > 18'sd65535) ? 16'h7fff : sum[16:1];
+  endfunction
+
   function automatic logic [31:0] descramble(input logic [31:0] y, input logic [1:0] c);
     logic signed [17:0] y_i;
     logic signed [17:0] y_q;
@@ -205,7 +209,7 @@ module crs_estimator (
     y_q = 18'(signed'(y[31:16]));
     h_i = (c[0] ? -y_i : y_i) + (c[1] ? -y_q : y_q);
     h_q = (c[0] ? -y_q : y_q) - (c[1] ? -y_i : y_i);
-    return {h_q[16:1], h_i[16:1]};
+    return {halve(h_q), halve(h_i)};
   endfunction
 
   // TABLE PORT
diff --git a/rtl/subframe_control.sv b/rtl/subframe_control.sv
index 6799adf..6ffdf5c 100644
--- a/rtl/subframe_control.sv
+++ b/rtl/subframe_control.sv
@@ -47,10 +47,12 @@ module subframe_control (
         sf_num <= sf_number_port;
       end
 
-      // A new subframe wins over the verdict of the one it abandons
+      // A new subframe wins over the verdict of the one it abandons. The verdict can still
+      // register the old subframe's last result at the edge where sf_go rises, so verdict_done
+      // is ignored while sf_go is high.
       if (activate) begin
         sf_open <= 1'b1;
-      end else if (verdict_done) begin
+      end else if (verdict_done && !sf_go) begin
         sf_open <= 1'b0;
       end
     end
diff --git a/tb/pdcch_tb.sv b/tb/pdcch_tb.sv
index d00a920..c952e4d 100644
--- a/tb/pdcch_tb.sv
+++ b/tb/pdcch_tb.sv
@@ -392,6 +392,8 @@ module pdcch_tb;
   bit          abandoned_open = 1'b0;  // prefix begun, flagged word still due
   bit          abandoned_flagged = 1'b0;
   bit          dci_presented = 1'b0;
+  bit          dci_recording = 1'b0;   // words are kept in recorded_words, not checked
+  logic [79:0] recorded_words [$];
 
   bit          sleep_expect = 1'b0;
   bit          sleep_quiet = 1'b0;     // no grant, but the active set has the sleep enable at 0
@@ -500,7 +502,10 @@ module pdcch_tb;
         if (dci_valid && dci_ready) begin
           arrival_owner.push_back(current_subframe);
           arrival_offset.push_back(int'(cycle - subframe_edge));
-          take_word(dci_data);
+          if (dci_recording)
+            recorded_words.push_back(dci_data);
+          else
+            take_word(dci_data);
         end
         if (abandoned_open && cycle > abort_deadline) begin
           fail($sformatf("abandoned subframe %0d: no word with the last flag %0d cycles after the drain began",
@@ -1889,6 +1894,186 @@ module pdcch_tb;
     wait_cycles(16);
   endtask
 
+  // SF_START AT THE LAST RESULT
+  // Subframes A and B have zero samples at 100 RB, and the design finds CFI 1 in them. All
+  // ZERO_GRANTS candidates pass with C-RNTI 0 and none does with C-RNTI 1. A runs alone first,
+  // which gives the cycle in which its verdict shows at the port. A then runs again from the same
+  // clk phase, and B's sf_start is taken at an edge that steps through the cycles before that
+  // verdict, with B's words from the next edge on. The first step at which A still completes has
+  // B's sf_start one edge before the verdict takes A's last result.
+  localparam int ZERO_GRANTS = 36;
+  localparam int ZERO_WORDS = 600;
+  localparam int ZERO_PHASES = 48;          // clk phase from the reset, for both LLR port turns
+  localparam int ZERO_STEPS_BEFORE = 2;     // steps at which A must be abandoned, and after the first whole one
+
+  // The two subframes replace the loaded case.
+  function automatic void zero_case(logic [15:0] rnti);
+    logic [71:0] settings;
+    settings = {8'd22, 8'd31, 8'd27, rnti, 8'd0, 8'd5, 16'd0};
+    subframe_count = 2;
+    for (int index = 0; index < 2; index++) begin
+      subframe_table[index] = {1'b0, settings, 4'(index + 3), 12'(ZERO_WORDS), 6'd0, rnti != 16'd0, 1'b0};
+      info_table[index] = {1'b0, 4'd0, 4'd1, 24'd0};
+      fft_first[index] = ZERO_WORDS * index;
+      dci_first[index] = 0;
+      last_control_index[index] = ZERO_WORDS - 1;
+      last_listed_symbol[index] = 0;
+      for (int word = 0; word < ZERO_WORDS; word++)
+        fft_table[ZERO_WORDS * index + word] = {3'd0, 4'd0, 10'(word), 128'd0};
+    end
+  endfunction
+
+  // A's words as the design sent them become the expected words of both subframes.
+  function automatic void zero_case_words();
+    if (recorded_words.size() != ZERO_GRANTS)
+      fail($sformatf("zero samples with C-RNTI 0: %0d DCI words, expected %0d", recorded_words.size(), ZERO_GRANTS));
+    for (int position = 0; position < recorded_words.size(); position++)
+      if (recorded_words[position][79:16] != 64'd0 || recorded_words[position][4:1] != sf_of(0) ||
+          recorded_words[position][0] != (position == recorded_words.size() - 1))
+        fail($sformatf("zero samples with C-RNTI 0: word %0d is %s", position, describe(recorded_words[position])));
+    dci_first[1] = recorded_words.size();
+    for (int index = 0; index < 2; index++) begin
+      subframe_table[index][7:2] = 6'(recorded_words.size());
+      for (int position = 0; position < recorded_words.size(); position++)
+        dci_table[dci_first[index] + position] = {1'b0, recorded_words[position][79:5], sf_of(index),
+                                                  recorded_words[position][0]};
+    end
+  endfunction
+
+  // sf_start of subframe index at this negedge, taken at the next edge
+  task automatic raise_start(int index);
+    if (NUM_ENGINES == 3)
+      turn_starts[(cycle - turn_origin) % 3]++;
+    sf_start = 1'b1;
+    sf_number = sf_of(index);
+    clear_check = sleep_req === 1'b1 && rst_n === 1'b1;
+    subframe_edge = cycle + 1;
+    clear_edge = subframe_edge;
+    push_expectations(index, 1'b0);
+  endtask
+
+  // A from the given clk phase, its symbol 0 as far from the last one as from sf_start. A call
+  // from the ring side can come in the high half of the clk period, so it waits for the negedge
+  // first.
+  task automatic start_zero_a(int phase);
+    @(negedge clk);
+    idle_fft();
+    while (int'(cycle) + SUBFRAME_LEAD + 1 < last_symbol_edge + SYMBOL_SPACING ||
+           (cycle - turn_origin) % ZERO_PHASES != phase) begin
+      @(negedge clk);
+      idle_fft();
+    end
+    raise_start(0);
+    @(negedge clk);
+    sf_start = 1'b0;
+    sf_number = 4'($urandom);
+    wait_cycles(SUBFRAME_LEAD - 1);
+    send_words(0, 0, fft_count(0), 1'b0);
+  endtask
+
+  task automatic run_start_at_verdict();
+    bit          grants;
+    bit          whole;
+    bit          slept;
+    int          phase;
+    int          verdict_offset;
+    int          first_offset;
+    int          first_whole;
+    int          waiting;
+    int unsigned a_edge;
+    string       name;
+    string       outcome;
+
+    for (int variant = 0; variant < 2; variant++) begin
+      grants = variant == 0;
+      name = grants ? "grants" : "no grant";
+      zero_case(grants ? 16'h0000 : 16'h0001);
+      configure(0, 1'b1);
+      ready_mode = READY_HIGH;
+
+      // A alone
+      phase = int'((cycle - turn_origin) % ZERO_PHASES);
+      recorded_words.delete();
+      arrival_offset.delete();
+      dci_recording = grants;
+      start_zero_a(phase);
+      a_edge = subframe_edge;
+      if (grants) begin
+        while ((recorded_words.size() == 0 || !recorded_words[$][0]) && cycle - a_edge < VERDICT_TIMEOUT) begin
+          @(negedge clk);
+          idle_fft();
+        end
+        dci_recording = 1'b0;
+        if (recorded_words.size() == 0 || !recorded_words[$][0]) begin
+          fail($sformatf("zero samples with C-RNTI 0: no word with the last flag in %0d cycles", VERDICT_TIMEOUT));
+          return;
+        end
+        verdict_offset = arrival_offset[arrival_offset.size() - 1];
+        zero_case_words();
+      end else begin
+        wait_verdict(0, VERDICT_TIMEOUT);
+        if (!sleep_seen)
+          return;
+        verdict_offset = sleep_rise_offset;
+      end
+      wait_cycles(64);
+
+      // A again, with B's sf_start at A + offset. The monitor sees sleep_req one edge after the
+      // verdict takes the last result. The last result queues the held grant ahead of its own
+      // word, so the monitor sees the flagged word three edges after it. The steps begin two
+      // before the expected window.
+      first_offset = verdict_offset - ZERO_STEPS_BEFORE - (grants ? 4 : 2);
+      first_whole = -1;
+      for (int offset = first_offset; offset <= verdict_offset + 2; offset++) begin
+        start_zero_a(phase);
+        a_edge = subframe_edge;
+        slept = 1'b0;
+        while (int'(cycle) + 1 < int'(a_edge) + offset) begin
+          @(negedge clk);
+          idle_fft();
+          slept |= sleep_req === 1'b1;
+        end
+        waiting = required_pending;
+        abandon_subframe(0);
+        raise_start(1);
+        fork
+          begin
+            @(negedge clk);
+            sf_start = 1'b0;
+            sf_number = 4'($urandom);
+          end
+          repeat (4) begin
+            @(negedge clk);
+            slept |= sleep_req === 1'b1;
+          end
+          send_words(1, 0, fft_count(1), 1'b0);
+        join
+        if (last_symbol_edge != int'(subframe_edge) + 1)
+          fail($sformatf("%s, B at A + %0d: B's first word at edge %0d, not at the edge after its sf_start (%0d)", name,
+                         offset, last_symbol_edge, subframe_edge));
+        wait_verdict(1, VERDICT_BOUND);
+        wait_cycles(grants ? 16 : 64);
+
+        whole = grants ? abandoned_taken == waiting : slept;
+        outcome = whole ? "whole" : "abandoned";
+        $display("sf_start at the last result, %s: B at A + %0d, verdict of A alone at A + %0d, A %s", name, offset,
+                 verdict_offset, outcome);
+        if (whole && first_whole < 0) begin
+          first_whole = offset;
+          if (offset - first_offset < ZERO_STEPS_BEFORE)
+            fail($sformatf("%s: A whole with B at A + %0d, so the steps began too late", name, offset));
+        end else if (!whole && first_whole >= 0) begin
+          fail($sformatf("%s: A abandoned with B at A + %0d, after it was whole with B at A + %0d", name, offset,
+                         first_whole));
+        end
+        if (first_whole >= 0 && offset == first_whole + ZERO_STEPS_BEFORE)
+          break;
+      end
+      if (first_whole < 0)
+        fail($sformatf("%s: A abandoned at every step up to B at A + %0d", name, verdict_offset + 2));
+    end
+  endtask
+
   // THREE-ENGINE PHASES
   // Subframe 0 of the case stalls has the worst case's layout and 16 passes on both units of the
   // candidate table. Subframe 1 is the worst case itself. Subframe 2 has the same layout with a
@@ -2235,6 +2420,8 @@ module pdcch_tb;
         "marginal": run_erasures();
         default: ;
       endcase
+    if (test_name == "early")
+      run_start_at_verdict();
     if (NUM_ENGINES == 3) begin
       report_turns();
       report_claims();
diff --git a/tb/unit/control_tb.sv b/tb/unit/control_tb.sv
index b0410f2..9a6ee8a 100644
--- a/tb/unit/control_tb.sv
+++ b/tb/unit/control_tb.sv
@@ -240,7 +240,7 @@ module control_tb;
   endtask
 
   // APPLY LOG
-  // Every set that enters the transfer register is logged, with the start count.
+  // The set of every apply that raises the request is logged, with the start count.
   logic [49:0] started_sets [$];
   int          applies_started = 0;
   int          reapplies_started = 0;
@@ -406,8 +406,7 @@ module control_tb;
       sf_start_port       = 1'b0;
       expect_go           = 1'b0;
     end else begin
-      accept    = sf_start_port && (model_pending_valid || model_active_valid);
-      expect_go = accept;
+      accept = sf_start_port && (model_pending_valid || model_active_valid);
       if (accept) begin
         expect_num = sf_number_port;
         if (model_pending_valid) begin
@@ -416,9 +415,10 @@ module control_tb;
         end
         model_open = 1'b1;
         subframes++;
-      end else if (verdict_done_taken) begin
+      end else if (verdict_done_taken && !expect_go) begin
         model_open = 1'b0;
       end
+      expect_go = accept;
       if (copy) begin
         model_pending       = copied;
         model_pending_valid = 1'b1;
@@ -558,6 +558,31 @@ module control_tb;
     repeat (3) @(posedge ring_clk);
   endtask
 
+  // Asserts the ring reset inside the cycle that ends with the given apply start
+  task automatic ring_reset_at_start(int start_index);
+    int seen;
+    seen = 0;
+    for (int i = 0; i < 2000 && seen < start_index; i++) begin
+      @(posedge ring_clk);
+      #0.1;
+      if (apply_start === 1'b1) seen++;
+    end
+    if (seen < start_index) begin
+      fail($sformatf("apply start %0d never came", start_index));
+      return;
+    end
+    #($urandom_range(7500, 100) * 0.001);
+    ring_rst_n = 1'b0;
+    @(posedge ring_clk);
+    #0.1;
+    if (u_config_sync.req !== 1'b0) fail("request rose at the edge that took the ring reset");
+    repeat ($urandom_range(3, 1)) @(posedge ring_clk);
+    #($urandom_range(7000, 1) * 0.001);
+    ring_rst_n = 1'b1;
+    shadow_model = DEFAULTS;
+    repeat (3) @(posedge ring_clk);
+  endtask
+
   // The reset port rises at a falling edge. sf_start held for one cycle is taken by the
   // port register at the third rising edge after that, and dropped at the second.
   task automatic clk_first_access(int edge_index);
@@ -670,6 +695,29 @@ module control_tb;
     end_subframe();
     expect_subframe(set);
 
+    // verdict_done from two cycles before sf_go to two after it. Up to the sf_go cycle it is
+    // the old subframe's verdict, and the new subframe must stay open.
+    case_begin();
+    for (int offset = -2; offset <= 2; offset++) begin
+      int count;
+      count = subframes;
+      @(negedge clk);
+      for (int step = 0; step < 5; step++) begin
+        sf_start     = step == 0;
+        sf_number    = 4'(offset + 5);
+        verdict_done = step == offset + 2;
+        @(negedge clk);
+      end
+      sf_start     = 1'b0;
+      verdict_done = 1'b0;
+      repeat (2) @(negedge clk);
+      if (subframes != count + 1) fail($sformatf("verdict_done %0d cycles after sf_go: sf_start not accepted", offset));
+      if (sf_open !== (offset <= 0)) begin
+        fail($sformatf("verdict_done %0d cycles after sf_go: sf_open %b, expected %b", offset, sf_open, offset <= 0));
+      end
+    end
+    case_end("verdict at sf_go");
+
     // Second write of CONTROL while the first apply is busy
     applies_started = 0;
     ring_gaps = 1'b0;
@@ -876,6 +924,67 @@ module control_tb;
     end
     case_end("ring reset, no apply");
 
+    // Ring reset asserted in the cycle before the edge that starts an apply of set B over set A,
+    // for a new apply and for one remembered behind a re-apply that a clk reset holds busy. The
+    // request must not rise, the transfer register must hold A or B whole, and B must not reach
+    // the clk side before the host applies it again. Zero-delay simulation takes the reset at
+    // every flop at once, so it cannot show a split across the transfer bits.
+    case_begin();
+    for (int i = 0; i < 16; i++) begin
+      set_t next;
+      int   count;
+      bit   held;
+      set = random_set();
+      write_set(set);
+      apply();
+      wait_configured();
+      end_subframe();
+      expect_subframe(set);
+      next = random_set();
+      next[4] = set[4] ^ 8'h5A;
+      count = copies;
+      held = (i % 2 == 1);
+      if (held) begin
+        rst_n = 1'b0;
+        write_set(next);
+        fork
+          begin
+            apply();
+            if (apply_idle !== 1'b0 || u_config_ring.apply_waiting !== 1'b1) fail("apply of B not held");
+            repeat ($urandom_range(4, 1)) @(negedge ring_clk);
+            #($urandom_range(1000, 1) * 0.001);
+            rst_n = 1'b1;
+          end
+          ring_reset_at_start(1);
+        join
+      end else begin
+        write_set(next);
+        fork
+          apply();
+          ring_reset_at_start(1);
+        join
+      end
+      repeat (20) @(negedge ring_clk);
+      if (copies != count + held || (held && last_copied !== pack(set))) begin
+        fail($sformatf("apply start %0d at a ring reset: %0d copies, last %h", i, copies - count, last_copied));
+      end
+      if (u_config_sync.transfer !== pack(set) && u_config_sync.transfer !== pack(next)) begin
+        fail($sformatf("transfer register holds %h, neither A %h nor B %h", u_config_sync.transfer, pack(set),
+                       pack(next)));
+      end
+      expect_subframe(set);
+      count = copies;
+      pulse_clk_reset($urandom_range(5, 1));
+      repeat (40) @(negedge ring_clk);
+      expect_unconfigured($sformatf("apply start %0d at a ring reset, then clk reset", i), count);
+      write_set(next);
+      apply();
+      wait_configured();
+      set = next;
+      expect_subframe(set);
+    end
+    case_end("ring reset at an apply start");
+
     // Apply during the automatic re-apply. The apply for a new set is executed 1 to 16 ring
     // edges after the edge that raises the re-apply request. The clk side must copy the
     // applied set and then the new one, each whole.
diff --git a/tb/unit/front_end_tb.sv b/tb/unit/front_end_tb.sv
index 2a70e2b..249b9b5 100644
--- a/tb/unit/front_end_tb.sv
+++ b/tb/unit/front_end_tb.sv
@@ -446,22 +446,22 @@ module front_end_tb;
     @(negedge clk);
   endtask
 
-  initial begin
-    int      subframes;
-    int      gap_percent;
-    int      abort;
-    int      seed;
-    int      worst_latency;
-    longint  last_control;
-
-    if (!$value$plusargs("case=%s", case_dir) || !$value$plusargs("dumps=%s", dump_dir)) begin
-      $fatal(1, "give +case=DIR and +dumps=DIR");
+  // CASE RUN
+  int gap_percent;
+  int abort;
+  int worst_latency;
+
+  task automatic run_case(input string stimulus_dir, input string expect_dir, output int subframes);
+    longint last_control;
+    int     handle;
+
+    case_dir = stimulus_dir;
+    dump_dir = expect_dir;
+    handle   = $fopen({case_dir, "/count.hex"}, "r");
+    if (handle == 0) begin
+      $fatal(1, "no case in %s", case_dir);
     end
-    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
-    if (!$value$plusargs("abort=%d", abort)) abort = 0;
-    if (!$value$plusargs("report=%d", report_limit)) report_limit = 4;
-    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
-
+    $fclose(handle);
     case_count[0] = 'x;
     $readmemh({case_dir, "/count.hex"}, case_count);
     $readmemh({case_dir, "/subframes.hex"}, subframe_line);
@@ -470,25 +470,7 @@ module front_end_tb;
       $fatal(1, "no subframes in %s", case_dir);
     end
     subframes = int'(case_count[0]);
-
-    errors            = 0;
-    subframes_checked = 0;
-    worst_latency     = 0;
-    rst_n             = 1'b0;
-    sf_go             = 1'b0;
-    sf_open           = 1'b0;
-    sf_num            = 4'd0;
-    fft_valid         = 1'b0;
-    fft_symbol        = 4'd0;
-    fft_word          = 10'd0;
-    fft_data          = '0;
-    cfg_cell_id       = 9'd0;
-    cfg_bw            = 3'd5;
-    cfg_ng            = 2'd0;
-    cfg_llr_shift     = 5'd22;
-    repeat (5) @(negedge clk);
-    rst_n = 1'b1;
-    repeat (5) @(negedge clk);
+    $display("CASE %s: %0d subframes", case_dir, subframes);
 
     word_pointer = 0;
     for (int s = 0; s < subframes; s++) begin
@@ -528,13 +510,61 @@ module front_end_tb;
       word_pointer += count;
       repeat (20) @(negedge clk);
     end
+  endtask
+
+  initial begin
+    int    seed;
+    int    subframes;
+    int    overflow_subframes;
+    int    minimum_subframes;
+    string given_case;
+    string given_dumps;
+    string overflow_dir;
+    string minimum_dir;
+
+    if (!$value$plusargs("case=%s", given_case) || !$value$plusargs("dumps=%s", given_dumps)) begin
+      $fatal(1, "give +case=DIR and +dumps=DIR");
+    end
+    // The model writes its bench cases, stimulus and dumps, beside the dumps of the given case
+    if (!$value$plusargs("overflow=%s", overflow_dir)) overflow_dir = {given_dumps, "/../pilot_overflow"};
+    if (!$value$plusargs("minimum=%s", minimum_dir)) minimum_dir = {given_dumps, "/../all_minimum"};
+    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
+    if (!$value$plusargs("abort=%d", abort)) abort = 0;
+    if (!$value$plusargs("report=%d", report_limit)) report_limit = 4;
+    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
+
+    errors            = 0;
+    subframes_checked = 0;
+    worst_latency     = 0;
+    rst_n             = 1'b0;
+    sf_go             = 1'b0;
+    sf_open           = 1'b0;
+    sf_num            = 4'd0;
+    fft_valid         = 1'b0;
+    fft_symbol        = 4'd0;
+    fft_word          = 10'd0;
+    fft_data          = '0;
+    cfg_cell_id       = 9'd0;
+    cfg_bw            = 3'd5;
+    cfg_ng            = 2'd0;
+    cfg_llr_shift     = 5'd22;
+    repeat (5) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (5) @(negedge clk);
+
+    run_case(given_case, given_dumps, subframes);
+    run_case(overflow_dir, overflow_dir, overflow_subframes);
+    run_case(minimum_dir, minimum_dir, minimum_subframes);
+    subframes += overflow_subframes + minimum_subframes;
 
     $display("FIGURE front_end_cycles %0d", worst_latency);
     if (errors == 0 && subframes_checked == subframes) begin
-      $display("PASS front_end_tb %s: %0d subframes", case_dir, subframes_checked);
+      $display("PASS front_end_tb %s, %s and %s: %0d subframes", given_case, overflow_dir, minimum_dir,
+               subframes_checked);
       $finish;
     end else begin
-      $display("FAIL front_end_tb %s: %0d mismatches in %0d subframes", case_dir, errors, subframes_checked);
+      $display("FAIL front_end_tb %s, %s and %s: %0d mismatches in %0d subframes", given_case, overflow_dir,
+               minimum_dir, errors, subframes_checked);
       $fatal(1, "front end results differ from the model");
     end
   end
