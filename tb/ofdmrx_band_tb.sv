// Band partition testbench
module ofdmrx_band_tb;
  timeunit 1ps;
  timeprecision 1fs;

  import ofdmrx_tb_pkg::*;

  localparam int BEATS = ofdmrx_pkg::BEATS;
  localparam int STEP_PULSE = ofdmrx_pkg::STEP_PULSE;

  // clocks and resets
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic smp_rst_n = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [1:0] scan_in = '0;
  wire  [1:0] scan_out;

  // converter side
  wire  smp_clk;
  wire  [63:0] adc_data;
  wire  adc_valid;
  wire  adc_step_fwd;
  wire  adc_step_bwd;

  // core side
  wire  sc_valid;
  wire  sc_sym_start;
  wire  [1:0] sc_sym_num;
  wire  [47:0] sc_data;
  wire  pilot_valid;
  wire  [13:0] pilot_sum_i;
  wire  [13:0] pilot_sum_q;
  logic phase_valid = 0;
  logic [1:0] phase_slot = '0;
  logic [15:0] phase_value = '0;
  logic [23:0] cfg_freq_init = '0;
  logic cfg_freq_track = 0;
  logic [2:0] cfg_freq_shift = '0;
  logic [3:0] cfg_spd_window = '0;
  logic [15:0] cfg_spd_threshold = '0;
  logic [4:0] cfg_step_lead = '0;
  wire  stat_sync;
  wire  stat_sync_loss;
  wire  stat_overflow;
  wire  stat_step;

  converter_model u_converter (.smp_clk(smp_clk), .adc_data(adc_data), .adc_valid(adc_valid),
                               .step_fwd(adc_step_fwd), .step_bwd(adc_step_bwd));

  ofdmrx_band dut (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .adc_step_fwd(adc_step_fwd),
    .adc_step_bwd(adc_step_bwd),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sc_valid(sc_valid),
    .sc_sym_start(sc_sym_start),
    .sc_sym_num(sc_sym_num),
    .sc_data(sc_data),
    .pilot_valid(pilot_valid),
    .pilot_sum_i(pilot_sum_i),
    .pilot_sum_q(pilot_sum_q),
    .phase_valid(phase_valid),
    .phase_slot(phase_slot),
    .phase_value(phase_value),
    .cfg_freq_init(cfg_freq_init),
    .cfg_freq_track(cfg_freq_track),
    .cfg_freq_shift(cfg_freq_shift),
    .cfg_spd_window(cfg_spd_window),
    .cfg_spd_threshold(cfg_spd_threshold),
    .cfg_step_lead(cfg_step_lead),
    .stat_sync(stat_sync),
    .stat_sync_loss(stat_sync_loss),
    .stat_overflow(stat_overflow),
    .stat_step(stat_step)
  );

  string test_name;
  string case_dir;
  json_reader scenario;
  json_reader expected;
  int errors = 0;

  logic [255:0] expected_sc[$];
  logic [255:0] expected_pilot[$];
  int expected_symbols = 0;
  bit optional_symbol[$];
  int landing_symbol[$];

  real core_first_ps = 0.0;
  real core_period_ps = 0.0;
  real reset_release_ps = 0.0;
  real end_of_traffic_ps = 0.0;

  // phase corrections, by the pilot pulse that they follow
  int correction_after[$];
  int correction_delay[$];
  int correction_slot[$];
  int correction_value[$];

  function automatic void mismatch(string text);
    errors++;
    if (errors <= 40) $display("MISMATCH %s", text);
  endfunction

  // $finish takes effect at the end of the time step, so stop here until then.
  task automatic fail_now(string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
    forever #1000;
  endtask

  function automatic real need_real(json_reader reader, string path);
    real value;
    if (!reader.get_real(path, value)) begin
      $display("BENCH FAIL: %s has no number at %s", reader.file_name, path);
      $finish;
    end
    return value;
  endfunction

  function automatic longint need_int(json_reader reader, string path);
    longint value;
    if (!reader.get_int(path, value)) begin
      $display("BENCH FAIL: %s has no integer at %s", reader.file_name, path);
      $finish;
    end
    return value;
  endfunction

  function automatic string band_field(string key);
    if (scenario.has({"band.", key}) || scenario.has({"band.", key, ".length"})) return {"band.", key};
    return key;
  endfunction

  // core clock

  /* verilator lint_off ZERODLY */
  initial begin
    wait (core_period_ps > 0.0);
    for (longint edge_number = 0; ; edge_number++) begin
      #(core_first_ps + real'(edge_number) * core_period_ps - $realtime);
      core_clk = 1;
      #(core_first_ps + (real'(edge_number) + 0.5) * core_period_ps - $realtime);
      core_clk = 0;
    end
  end
  /* verilator lint_on ZERODLY */

  // monitors

  longint core_cycle = 0;
  int pilots = 0;
  int sync_losses = 0;
  int overflows = 0;
  int steps = 0;
  int step_run = 0;
  int pending_correction = -1;
  longint correction_cycle = 0;
  int next_correction = 0;

  // outputs are judged once the first reset has acted, and not while a reset is held
  int reset_edges = 0;
  bit reset_acted = 0;
  bit monitoring = 0;

  // output symbol being collected
  logic [47:0] symbol_beats[$];
  logic [1:0] symbol_number;
  logic [27:0] symbol_pilot;
  bit symbol_has_pilot = 0;
  int next_expected = 0;
  int symbols_matched = 0;
  int symbols_skipped = 0;
  int symbols_cut = 0;

  function automatic bit symbol_equal(int index);
    if (symbol_number !== expected_pilot[index][29:28]) return 0;
    if (!symbol_has_pilot || symbol_pilot !== expected_pilot[index][27:0]) return 0;
    for (int beat = 0; beat < BEATS; beat++)
      if (symbol_beats[beat] !== expected_sc[index * BEATS + beat][47:0]) return 0;
    return 1;
  endfunction

  // A whole symbol must equal the next expected one. Optional symbols, which
  // lie next to a reset, may be passed over.
  function automatic void finish_symbol();
    int index;
    index = next_expected;
    while (index < expected_symbols && optional_symbol[index] && !symbol_equal(index)) index++;
    if (index < expected_symbols && symbol_equal(index)) begin
      symbols_skipped += index - next_expected;
      symbols_matched++;
      next_expected = index + 1;
    end else if (next_expected >= expected_symbols) begin
      mismatch($sformatf("symbol beyond the %0d expected, core cycle %0d", expected_symbols, core_cycle));
    end else begin
      index = next_expected;
      while (index < expected_symbols - 1 && optional_symbol[index]) index++;
      if (symbol_number !== expected_pilot[index][29:28])
        mismatch($sformatf("symbol %0d: sc_sym_num %0d, expected %0d", index, symbol_number,
                           expected_pilot[index][29:28]));
      if (!symbol_has_pilot)
        mismatch($sformatf("symbol %0d: no pilot sum", index));
      else if (symbol_pilot !== expected_pilot[index][27:0])
        mismatch($sformatf("symbol %0d pilot sum: expected i %0d q %0d, seen i %0d q %0d", index,
                           $signed(expected_pilot[index][13:0]), $signed(expected_pilot[index][27:14]),
                           $signed(symbol_pilot[13:0]), $signed(symbol_pilot[27:14])));
      for (int beat = 0; beat < BEATS; beat++) begin
        if (symbol_beats[beat] !== expected_sc[index * BEATS + beat][47:0]) begin
          mismatch($sformatf("symbol %0d beat %0d (ending core cycle %0d): sc_data expected %012h, seen %012h",
                             index, beat, core_cycle, expected_sc[index * BEATS + beat][47:0], symbol_beats[beat]));
          break;
        end
      end
      next_expected = index + 1;
    end
    symbol_beats.delete();
    symbol_has_pilot = 0;
  endfunction

  // A symbol that a reset or a loss of sync cuts short is dropped with its
  // pilot sum. The next sc_sym_start, or the core reset, shows the cut.
  function automatic void drop_symbol();
    if (symbol_beats.size() > 0) symbols_cut++;
    symbol_beats.delete();
    symbol_has_pilot = 0;
  endfunction

  // The RTL assertions stay off until the core reset has reached the pin register, which has no
  // value before its first edge and disables them.
  initial begin
    $assertoff;
    repeat (3) @(posedge core_clk);
    $asserton;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 3) reset_acted = 1;
    monitoring = core_rst_n && reset_acted;

    if (!monitoring) drop_symbol();

    // subcarrier beats, with sc_sym_start on the first of every 32
    if (monitoring && sc_valid === 1'b1) begin
      if (sc_sym_start === 1'b1) begin
        if (stat_sync !== 1'b1) mismatch($sformatf("symbol starts with stat_sync low, core cycle %0d", core_cycle));
        drop_symbol();
        symbol_number = sc_sym_num;
      end else if (symbol_beats.size() == 0) begin
        mismatch($sformatf("sc_valid without sc_sym_start, core cycle %0d", core_cycle));
      end
      if (sc_sym_start === 1'b1 || symbol_beats.size() > 0) symbol_beats.push_back(sc_data);
    end else if (monitoring && sc_sym_start === 1'b1) begin
      mismatch($sformatf("sc_sym_start without sc_valid, core cycle %0d", core_cycle));
    end

    // pilot sum of the symbol being collected
    if (monitoring && pilot_valid === 1'b1) begin
      if (symbol_beats.size() == 0)
        mismatch($sformatf("pilot sum outside a symbol, core cycle %0d", core_cycle));
      if (symbol_has_pilot)
        mismatch($sformatf("second pilot sum in one symbol, core cycle %0d", core_cycle));
      symbol_pilot = {pilot_sum_q, pilot_sum_i};
      symbol_has_pilot = 1;
      if (next_correction < correction_after.size() && correction_after[next_correction] == pilots) begin
        pending_correction = next_correction;
        correction_cycle = core_cycle + correction_delay[next_correction];
        next_correction++;
      end
      pilots++;
    end
    if (symbol_beats.size() == BEATS) finish_symbol();

    // corrections from the case
    phase_valid <= 1'b0;
    if (pending_correction >= 0 && core_cycle >= correction_cycle) begin
      phase_valid <= 1'b1;
      phase_slot <= 2'(correction_slot[pending_correction]);
      phase_value <= 16'(correction_value[pending_correction]);
      pending_correction = -1;
    end

    // status pulses
    if (monitoring) begin
      if (stat_sync_loss === 1'b1) sync_losses++;
      if (stat_overflow === 1'b1) overflows++;
      if (stat_step === 1'b1) steps++;
    end

    // outputs idle once the reset has acted
    if (reset_edges >= 3 && (sc_valid !== 1'b0 || pilot_valid !== 1'b0 || adc_step_fwd !== 1'b0
                             || adc_step_bwd !== 1'b0 || stat_sync !== 1'b0 || stat_sync_loss !== 1'b0
                             || stat_step !== 1'b0))
      mismatch($sformatf("output active in core reset, core cycle %0d", core_cycle));

    // step pulse length
    if (!monitoring) begin
      step_run = 0;
    end else if (adc_step_fwd === 1'b1 || adc_step_bwd === 1'b1) begin
      step_run++;
    end else if (step_run > 0) begin
      if (step_run != STEP_PULSE)
        mismatch($sformatf("step pulse of %0d cycles ending in core cycle %0d", step_run, core_cycle));
      step_run = 0;
    end
  end

  // case files

  task automatic load_case();
    string error;
    longint count;
    int gap_word[$];
    int gap_cycles[$];
    real period_ns;

    if (!$value$plusargs("test=%s", test_name)) fail_now("no +test=NAME given");
    case_dir = {"tests/cases/", test_name.substr(0, 4) == "band" ? "" : "band_", test_name};
    scenario = new;
    expected = new;
    if (!scenario.load({case_dir, "/scenario.json"})) fail_now(scenario.error);
    if (!expected.load({case_dir, "/expected.json"})) fail_now(expected.error);
    if (!read_hex_file({case_dir, "/expected_sc.hex"}, 12, expected_sc, error)) fail_now(error);
    if (!read_hex_file({case_dir, "/expected_pilot.hex"}, 8, expected_pilot, error)) fail_now(error);
    expected_symbols = int'(need_int(expected, "symbols"));
    for (int index = 0; index < expected_symbols; index++) optional_symbol.push_back(0);
    count = expected.length("optional_symbols");
    for (int item = 0; item < count; item++) begin
      int index;
      index = int'(need_int(expected, $sformatf("optional_symbols.%0d", item)));
      optional_symbol[index] = 1;
    end
    count = expected.length("step_landing_symbols");
    for (int item = 0; item < count; item++)
      landing_symbol.push_back(int'(need_int(expected, $sformatf("step_landing_symbols.%0d", item))));
    if (expected_sc.size() != expected_symbols * BEATS || expected_pilot.size() != expected_symbols)
      fail_now($sformatf("case holds %0d beats and %0d pilot sums for %0d symbols", expected_sc.size(),
                         expected_pilot.size(), expected_symbols));

    // clocks
    core_first_ps = need_real(scenario, "core_first_edge_ps");
    reset_release_ps = need_real(scenario, "reset_release_ps");
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns * 1000.0 < need_real(scenario, "core_period_ps") * 0.999
          || period_ns * 1000.0 > need_real(scenario, "core_period_ps") * 1.001)
        fail_now($sformatf("+period_ns=%f disagrees with the case's core period", period_ns));
    end else begin
      period_ns = need_real(scenario, "core_period_ps") / 1000.0;
    end

    // converter
    count = scenario.length(band_field("gaps"));
    if (count < 0) fail_now("scenario.json has no gaps list");
    for (int gap = 0; gap < count; gap++) begin
      gap_word.push_back(int'(need_int(scenario, $sformatf("%s.%0d.0", band_field("gaps"), gap))));
      gap_cycles.push_back(int'(need_int(scenario, $sformatf("%s.%0d.1", band_field("gaps"), gap))));
    end
    if (!u_converter.load(0, {case_dir, "/adc.hex"}, error)) fail_now(error);
    u_converter.set_clock(need_real(scenario, band_field("smp_first_edge_ps")),
                          need_real(scenario, band_field("smp_period_ps")));
    u_converter.set_schedule(need_int(scenario, band_field("first_capture_edge")),
                             int'(need_int(scenario, band_field("first_word_position"))), gap_word, gap_cycles,
                             int'(need_int(scenario, band_field("step_latency_smp"))));
    end_of_traffic_ps = u_converter.last_capture_ps();

    // static settings
    cfg_freq_init = 24'(need_int(scenario, "cfg.freq_init"));
    cfg_freq_track = 1'(need_int(scenario, "cfg.freq_track"));
    cfg_freq_shift = 3'(need_int(scenario, "cfg.freq_shift"));
    cfg_spd_window = 4'(need_int(scenario, "cfg.spd_window"));
    cfg_spd_threshold = 16'(need_int(scenario, "cfg.spd_threshold"));
    cfg_step_lead = 5'(need_int(scenario, "cfg.step_lead"));

    // corrections
    count = scenario.length("corrections");
    if (count < 0) fail_now("scenario.json has no corrections list");
    for (int item = 0; item < count; item++) begin
      correction_after.push_back(int'(need_int(scenario, $sformatf("corrections.%0d.after_symbol", item))));
      correction_delay.push_back(int'(need_int(scenario, $sformatf("corrections.%0d.delay_cycles", item))));
      correction_slot.push_back(int'(need_int(scenario, $sformatf("corrections.%0d.slot", item))));
      correction_value.push_back(int'(need_int(scenario, $sformatf("corrections.%0d.value", item))));
      if (item > 0 && correction_after[item] <= correction_after[item - 1])
        fail_now("corrections are not in symbol order");
    end

    core_period_ps = period_ns * 1000.0;
    $display("run band_%s: %0d expected symbols, %0d corrections", test_name, expected_symbols, count);
  endtask

  // Resets of the case. core_rst_n is synchronous at the partition pin, so
  // it moves at a core_clk edge.
  /* verilator lint_off ZERODLY */
  task automatic drive_resets();
    longint count;
    #(reset_release_ps - $realtime);
    u_converter.armed = 1;
    smp_rst_n = 1;
    @(posedge core_clk);
    core_rst_n <= 1;
    count = scenario.length("resets");
    if (count <= 0) return;
    for (int pulse = 0; pulse < count; pulse++) begin
      fork
        automatic string domain = scenario.value[$sformatf("resets.%0d.domain", pulse)];
        automatic real assert_ps = need_real(scenario, $sformatf("resets.%0d.assert_ps", pulse));
        automatic real release_ps = need_real(scenario, $sformatf("resets.%0d.release_ps", pulse));
        begin
          if (domain != "core" && domain != "smp") fail_now($sformatf("unknown reset domain %s", domain));
          #(assert_ps - $realtime);
          if (domain == "smp") smp_rst_n = 0;
          else @(posedge core_clk) core_rst_n <= 0;
          #(release_ps - $realtime);
          if (domain == "smp") smp_rst_n = 1;
          else @(posedge core_clk) core_rst_n <= 1;
        end
      join_none
    end
  endtask
  /* verilator lint_on ZERODLY */

  // watchdog

  real watchdog_ps = 0.0;

  initial begin
    wait (watchdog_ps > 0.0);
    while ($realtime < watchdog_ps) #(watchdog_ps - $realtime);
    $display("BENCH FAIL: watchdog at %0.0f ps, %0d of %0d symbols seen", $realtime, next_expected,
             expected_symbols);
    $finish;
  end

  // main sequence

  initial begin
    int quiet;
    longint want;
    load_case();
    watchdog_ps = end_of_traffic_ps + 10.0e6;
    fork
      drive_resets();
    join_none

    // after the last word, a quiet spell for the pipeline and anything extra
    while (!u_converter.finished()) @(posedge core_clk);
    quiet = 0;
    while (quiet < 400) begin
      @(posedge core_clk);
      quiet = (sc_valid === 1'b1 || pilot_valid === 1'b1) ? 0 : quiet + 1;
    end

    // symbols
    for (int index = next_expected; index < expected_symbols; index++)
      if (!optional_symbol[index]) mismatch($sformatf("expected symbol %0d never seen", index));

    // counts
    want = expected.has("sync_losses.0") ? need_int(expected, "sync_losses.0") : need_int(expected, "sync_losses");
    if (sync_losses != want) mismatch($sformatf("%0d stat_sync_loss pulses, expected %0d", sync_losses, want));
    if (overflows != 0) mismatch($sformatf("%0d stat_overflow pulses, expected none", overflows));
    want = expected.length("steps.0") >= 0 ? expected.length("steps.0") : expected.length("steps");
    if (want < 0) mismatch("expected.json has no steps list");
    if (steps != want) mismatch($sformatf("%0d stat_step pulses, expected %0d", steps, want));
    if (u_converter.step_directions.size() != want)
      mismatch($sformatf("%0d steps at the converter, expected %0d", u_converter.step_directions.size(), want));
    for (int item = 0; item < want && item < u_converter.step_directions.size(); item++) begin
      string path;
      path = expected.has("steps.0.0") ? $sformatf("steps.0.%0d", item) : $sformatf("steps.%0d", item);
      if (u_converter.step_directions[item] != expected.value[path]) begin
        mismatch($sformatf("step %0d was %s, expected %s", item, u_converter.step_directions[item],
                           expected.value[path]));
        break;
      end
    end
    if (landing_symbol.size() != want) mismatch("expected.json lists no landing symbol for every step");
    for (int item = 0; item < want && item < u_converter.step_symbols.size(); item++) begin
      if (u_converter.step_symbols[item] != landing_symbol[item]) begin
        mismatch($sformatf("step %0d landed in symbol %0d, expected %0d", item, u_converter.step_symbols[item],
                           landing_symbol[item]));
        break;
      end
    end
    if (next_correction != correction_after.size())
      mismatch($sformatf("only %0d of %0d corrections were driven", next_correction, correction_after.size()));

    errors += u_converter.errors;
    $display("%0d symbols matched, %0d optional skipped, %0d cut short, %0d pilot sums", symbols_matched,
             symbols_skipped, symbols_cut, pilots);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end
endmodule
