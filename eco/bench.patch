--- a/tb/ofdmrx_band_tb.sv
+++ b/tb/ofdmrx_band_tb.sv
@@ -87,6 +87,7 @@
   );
 
   string test_name;
+  string case_root;
   string case_dir;
   json_reader scenario;
   json_reader expected;
@@ -163,6 +164,8 @@
   longint core_cycle = 0;
   int pilots = 0;
   int sync_losses = 0;
+  int sync_entries = 0;
+  logic sync_seen = 0;
   int overflows = 0;
   int steps = 0;
   int step_run = 0;
@@ -297,9 +300,11 @@
     // status pulses
     if (monitoring) begin
       if (stat_sync_loss === 1'b1) sync_losses++;
+      if (stat_sync === 1'b1 && sync_seen !== 1'b1) sync_entries++;
       if (stat_overflow === 1'b1) overflows++;
       if (stat_step === 1'b1) steps++;
     end
+    sync_seen = monitoring ? stat_sync : 1'b0;
 
     // outputs idle once the reset has acted
     if (reset_edges >= 3 && (sc_valid !== 1'b0 || pilot_valid !== 1'b0 || adc_step_fwd !== 1'b0
@@ -329,7 +334,8 @@
     real period_ns;
 
     if (!$value$plusargs("test=%s", test_name)) fail_now("no +test=NAME given");
-    case_dir = {"tests/cases/", test_name.substr(0, 4) == "band" ? "" : "band_", test_name};
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
+    case_dir = {case_root, "/", test_name.substr(0, 4) == "band" ? "" : "band_", test_name};
     scenario = new;
     expected = new;
     if (!scenario.load({case_dir, "/scenario.json"})) fail_now(scenario.error);
@@ -470,6 +476,10 @@
     // counts
     want = expected.has("sync_losses.0") ? need_int(expected, "sync_losses.0") : need_int(expected, "sync_losses");
     if (sync_losses != want) mismatch($sformatf("%0d stat_sync_loss pulses, expected %0d", sync_losses, want));
+    if (expected.has("sync_entries")) begin
+      want = need_int(expected, "sync_entries");
+      if (sync_entries != want) mismatch($sformatf("stat_sync rose %0d times, expected %0d", sync_entries, want));
+    end
     if (overflows != 0) mismatch($sformatf("%0d stat_overflow pulses, expected none", overflows));
     want = expected.length("steps.0") >= 0 ? expected.length("steps.0") : expected.length("steps");
     if (want < 0) mismatch("expected.json has no steps list");
--- a/tb/ofdmrx_tb.sv
+++ b/tb/ofdmrx_tb.sv
@@ -110,6 +110,7 @@
 
   // run state
   string test_name;
+  string case_root;
   string case_dir;
   json_reader scenario;
   json_reader expected;
@@ -369,7 +370,8 @@
     real period_ns;
 
     if (!$value$plusargs("test=%s", test_name)) fail_now("no +test=NAME given");
-    case_dir = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
+    case_dir = {case_root, "/", test_name};
     scenario = new;
     expected = new;
     if (!scenario.load({case_dir, "/scenario.json"})) fail_now(scenario.error);
