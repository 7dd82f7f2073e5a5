diff --git a/tb/converter_model.sv b/tb/converter_model.sv
index 762d7c9..f428d81 100644
--- a/tb/converter_model.sv
+++ b/tb/converter_model.sv
@@ -42,6 +42,13 @@ module converter_model (
   int step_symbols[$];
   int steps_outside = 0;
 
+  // sampling phase against the right one, in samples, where the case's words follow every step
+  bit phase_checked = 0;
+  real phase_samples = 0.0;
+  real phase_step = 0.0;
+  real phase_limit = 0.0;
+  int phase_from_symbol = 0;
+
   initial begin
     smp_clk = 0;
     adc_valid = 0;
@@ -144,6 +151,24 @@ module converter_model (
     return edge_ps(real'(capture_edge[$]));
   endfunction
 
+  // A forward step samples earlier. From the given symbol on, and at the end of the run, the phase must
+  // stay within the limit.
+  function automatic void set_phase_check(real offset, real step, real limit, int from_symbol);
+    phase_checked = 1;
+    phase_samples = offset;
+    phase_step = step;
+    phase_limit = limit;
+    phase_from_symbol = from_symbol;
+  endfunction
+
+  function automatic void check_phase(int symbol);
+    if (phase_checked && symbol >= phase_from_symbol && (phase_samples > phase_limit || phase_samples < -phase_limit)) begin
+      errors++;
+      $display("MISMATCH band %0d: sampling phase %0.3f sample from the right one in symbol %0d, limit %0.3f",
+               band, phase_samples, symbol, phase_limit);
+    end
+  endfunction
+
   // A step seen at edge i lands on capture edge i + step_latency, which must
   // be a prefix position. The clock edges stay where the case puts them,
   // because the words already carry the step's effect and the case's group
@@ -155,6 +180,10 @@ module converter_model (
     position = edge_position(edge_index + step_latency);
     step_directions.push_back(direction);
     step_symbols.push_back(int'((landing - longint'(position)) / SYMBOL_WORDS));
+    if (phase_checked) begin
+      phase_samples += (direction == "fwd") ? -phase_step : phase_step;
+      check_phase(step_symbols[$]);
+    end
     if (position >= CP_WORDS) begin
       errors++;
       steps_outside++;
diff --git a/tb/ofdmrx_band_tb.sv b/tb/ofdmrx_band_tb.sv
index baf7018..421135c 100644
--- a/tb/ofdmrx_band_tb.sv
+++ b/tb/ofdmrx_band_tb.sv
@@ -7,6 +7,7 @@ module ofdmrx_band_tb;
 
   localparam int BEATS = ofdmrx_pkg::BEATS;
   localparam int STEP_PULSE = ofdmrx_pkg::STEP_PULSE;
+  localparam int STEP_SPACING = 2 * ofdmrx_pkg::SYMBOL_WORDS - ofdmrx_pkg::CP_WORDS;
 
   // clocks and resets
   logic core_clk = 0;
@@ -110,6 +111,12 @@ module ofdmrx_band_tb;
   int correction_slot[$];
   int correction_value[$];
 
+  // settings that the case changes in mid-run, by core cycle
+  longint change_cycle[$];
+  string change_name[$];
+  int change_value[$];
+  int next_change = 0;
+
   function automatic void mismatch(string text);
     errors++;
     if (errors <= 40) $display("MISMATCH %s", text);
@@ -169,6 +176,7 @@ module ofdmrx_band_tb;
   int overflows = 0;
   int steps = 0;
   int step_run = 0;
+  longint last_step_cycle = -1;
   int pending_correction = -1;
   longint correction_cycle = 0;
   int next_correction = 0;
@@ -297,6 +305,16 @@ module ofdmrx_band_tb;
       pending_correction = -1;
     end
 
+    // settings changed by the case
+    while (next_change < change_cycle.size() && change_cycle[next_change] == core_cycle) begin
+      case (change_name[next_change])
+        "spd_window": cfg_spd_window <= 4'(change_value[next_change]);
+        "spd_threshold": cfg_spd_threshold <= 16'(change_value[next_change]);
+        default: cfg_step_lead <= 5'(change_value[next_change]);
+      endcase
+      next_change++;
+    end
+
     // status pulses
     if (monitoring) begin
       if (stat_sync_loss === 1'b1) sync_losses++;
@@ -316,6 +334,9 @@ module ofdmrx_band_tb;
     if (!monitoring) begin
       step_run = 0;
     end else if (adc_step_fwd === 1'b1 || adc_step_bwd === 1'b1) begin
+      if (step_run == 0 && last_step_cycle >= 0 && core_cycle - last_step_cycle < STEP_SPACING)
+        mismatch($sformatf("step pulses %0d cycles apart, core cycle %0d", core_cycle - last_step_cycle, core_cycle));
+      if (step_run == 0) last_step_cycle = core_cycle;
       step_run++;
     end else if (step_run > 0) begin
       if (step_run != STEP_PULSE)
@@ -382,6 +403,11 @@ module ofdmrx_band_tb;
                              int'(need_int(scenario, band_field("first_word_position"))), gap_word, gap_cycles,
                              int'(need_int(scenario, band_field("step_latency_smp"))));
     end_of_traffic_ps = u_converter.last_capture_ps();
+    if (scenario.has("band.phase_check.limit"))
+      u_converter.set_phase_check(need_real(scenario, "band.phase_check.offset"),
+                                  need_real(scenario, "band.phase_check.step"),
+                                  need_real(scenario, "band.phase_check.limit"),
+                                  int'(need_int(scenario, "band.phase_check.from_symbol")));
 
     // static settings
     cfg_freq_init = 24'(need_int(scenario, "cfg.freq_init"));
@@ -391,6 +417,17 @@ module ofdmrx_band_tb;
     cfg_spd_threshold = 16'(need_int(scenario, "cfg.spd_threshold"));
     cfg_step_lead = 5'(need_int(scenario, "cfg.step_lead"));
 
+    // settings changed in mid-run
+    count = scenario.length("cfg_changes");
+    for (int item = 0; item < count; item++) begin
+      change_cycle.push_back(need_int(scenario, $sformatf("cfg_changes.%0d.cycle", item)));
+      change_name.push_back(scenario.value[$sformatf("cfg_changes.%0d.name", item)]);
+      change_value.push_back(int'(need_int(scenario, $sformatf("cfg_changes.%0d.value", item))));
+      if (change_name[$] != "spd_window" && change_name[$] != "spd_threshold" && change_name[$] != "step_lead")
+        fail_now($sformatf("unknown setting %s in cfg_changes", change_name[$]));
+      if (item > 0 && change_cycle[item] < change_cycle[item - 1]) fail_now("cfg_changes are not in cycle order");
+    end
+
     // corrections
     count = scenario.length("corrections");
     if (count < 0) fail_now("scenario.json has no corrections list");
@@ -505,6 +542,9 @@ module ofdmrx_band_tb;
     end
     if (next_correction != correction_after.size())
       mismatch($sformatf("only %0d of %0d corrections were driven", next_correction, correction_after.size()));
+    if (next_change != change_cycle.size())
+      mismatch($sformatf("only %0d of %0d setting changes were driven", next_change, change_cycle.size()));
+    u_converter.check_phase(32'h7fff_ffff);
 
     errors += u_converter.errors;
     $display("%0d symbols matched, %0d optional skipped, %0d cut short, %0d pilot sums", symbols_matched,
