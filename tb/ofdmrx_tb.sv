// Jaconet-OFDMRX top-level testbench
module ofdmrx_tb;
  timeunit 1ps;
  timeprecision 1fs;

  import ofdmrx_tb_pkg::*;

  localparam int BANDS = ofdmrx_pkg::BANDS;
  localparam int BEATS = ofdmrx_pkg::BEATS;
  localparam int STEP_PULSE = ofdmrx_pkg::STEP_PULSE;

  // register map
  localparam byte unsigned REG_ID = 8'h00;
  localparam byte unsigned REG_GAIN_UP0 = 8'h20;
  localparam byte unsigned REG_DISCARD_COUNT = 8'h31;
  localparam byte unsigned REG_REFUSED_COUNT = 8'h32;
  localparam byte unsigned REG_SYNC_LOSS_COUNT = 8'h34;
  localparam byte unsigned REG_OVERFLOW_COUNT = 8'h38;
  localparam byte unsigned REG_STEP_COUNT = 8'h3C;
  localparam byte unsigned REG_PHASE = 8'h40;
  localparam logic [15:0] ID_VALUE = 16'h0FD4;

  // The top logic takes core_rst_n one edge after it falls (behind the
  // delayed copy), so the output registers clear at the second edge.
  localparam int RESET_GRACE = 2;

  // pulses of one band at least a symbol apart, the shortest a band takes
  localparam int STEP_SPACING = 2 * ofdmrx_pkg::SYMBOL_WORDS - ofdmrx_pkg::CP_WORDS;

  // steady state starts after this many output symbols
  localparam int WARMUP_SYMBOLS = 4;

  // clocks and resets
  logic core_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic [BANDS-1:0] smp_rst_n = '0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;

  // converter ports
  wire  [BANDS-1:0] smp_clk;
  wire  [63:0] adc_data [BANDS];
  wire  [BANDS-1:0] adc_valid;
  wire  [BANDS-1:0] adc_step_fwd;
  wire  [BANDS-1:0] adc_step_bwd;

  // demapper and ring ports
  wire  [191:0] dm_data;
  wire  dm_valid;
  wire  dm_sym_start;
  wire  [7:0] ring_in;
  wire  [7:0] ring_out;

  converter_model u_converter0 (.smp_clk(smp_clk[0]), .adc_data(adc_data[0]), .adc_valid(adc_valid[0]),
                                .step_fwd(adc_step_fwd[0]), .step_bwd(adc_step_bwd[0]));
  converter_model u_converter1 (.smp_clk(smp_clk[1]), .adc_data(adc_data[1]), .adc_valid(adc_valid[1]),
                                .step_fwd(adc_step_fwd[1]), .step_bwd(adc_step_bwd[1]));
  converter_model u_converter2 (.smp_clk(smp_clk[2]), .adc_data(adc_data[2]), .adc_valid(adc_valid[2]),
                                .step_fwd(adc_step_fwd[2]), .step_bwd(adc_step_bwd[2]));
  converter_model u_converter3 (.smp_clk(smp_clk[3]), .adc_data(adc_data[3]), .adc_valid(adc_valid[3]),
                                .step_fwd(adc_step_fwd[3]), .step_bwd(adc_step_bwd[3]));

  ring_driver u_ring (.ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in(ring_in), .ring_out(ring_out));

  ofdmrx dut (
    .adc0_data(adc_data[0]),
    .adc1_data(adc_data[1]),
    .adc2_data(adc_data[2]),
    .adc3_data(adc_data[3]),
    .adc0_valid(adc_valid[0]),
    .adc1_valid(adc_valid[1]),
    .adc2_valid(adc_valid[2]),
    .adc3_valid(adc_valid[3]),
    .smp_clk0(smp_clk[0]),
    .smp_clk1(smp_clk[1]),
    .smp_clk2(smp_clk[2]),
    .smp_clk3(smp_clk[3]),
    .smp_rst_n0(smp_rst_n[0]),
    .smp_rst_n1(smp_rst_n[1]),
    .smp_rst_n2(smp_rst_n[2]),
    .smp_rst_n3(smp_rst_n[3]),
    .adc0_step_fwd(adc_step_fwd[0]),
    .adc1_step_fwd(adc_step_fwd[1]),
    .adc2_step_fwd(adc_step_fwd[2]),
    .adc3_step_fwd(adc_step_fwd[3]),
    .adc0_step_bwd(adc_step_bwd[0]),
    .adc1_step_bwd(adc_step_bwd[1]),
    .adc2_step_bwd(adc_step_bwd[2]),
    .adc3_step_bwd(adc_step_bwd[3]),
    .dm_data(dm_data),
    .dm_valid(dm_valid),
    .dm_sym_start(dm_sym_start),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  string case_dir;
  json_reader scenario;
  json_reader expected;
  int errors = 0;
  int notes = 0;

  // expected output
  logic [255:0] expected_beats[$];
  int expected_symbols = 0;
  bit optional_symbol[$];
  int next_symbol = 0;
  int matched_symbols = 0;
  int skipped_symbols = 0;
  int dropped_symbols = 0;
  int extra_symbols = 0;

  // clock figures in ps
  real core_first_ps = 0.0;
  real core_period_ps = 0.0;
  real ring_first_ps = 0.0;
  real ring_period_ps = 0.0;
  real reset_release_ps = 0.0;
  real traffic_start_ps = 0.0;
  real end_of_traffic_ps = 0.0;

  // failure reporting

  // $finish takes effect at the end of the time step, so stop here until then.
  task automatic fail_now(string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
    forever #1000;
  endtask

  // +verbose prints every mismatch, not just the first 40
  bit verbose = $test$plusargs("verbose");

  function automatic void mismatch(string text);
    errors++;
    if (errors <= 40 || verbose) $display("MISMATCH %s", text);
  endfunction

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

  // A field may be given per band or once for the run.
  function automatic string band_field(int band, string key);
    string path;
    path = $sformatf("bands.%0d.%s", band, key);
    if (scenario.has(path)) return path;
    return key;
  endfunction

  // clocks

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

  initial begin
    wait (ring_period_ps > 0.0);
    for (longint edge_number = 0; ; edge_number++) begin
      #(ring_first_ps + real'(edge_number) * ring_period_ps - $realtime);
      ring_clk = 1;
      #(ring_first_ps + (real'(edge_number) + 0.5) * ring_period_ps - $realtime);
      ring_clk = 0;
    end
  end
  /* verilator lint_on ZERODLY */

  // core-domain monitors

  longint core_cycle = 0;
  int core_reset_age = 0;
  bit core_reset_recent = 1;
  int beat = 0;
  logic [191:0] symbol_beats [BEATS];
  longint symbol_start_cycle[$];
  real symbol_start_ps[$];
  int step_run [BANDS] = '{default: 0};
  int core_steps [BANDS] = '{default: 0};
  longint last_step_cycle [BANDS] = '{default: 0};
  bit outputs_checked = 0;

  // The RTL assertions stay off until each reset has reached its registers. The registered resets
  // that disable them (the partition pin register, top_rst_n) have no value before their first edge.
  initial begin
    $assertoff;
    fork
      repeat (RESET_GRACE + 2) @(posedge core_clk);
      repeat (2) @(posedge ring_clk);
    join
    $asserton;
  end

  always @(negedge core_rst_n) core_reset_age = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) core_reset_age++;
    core_reset_recent = !core_rst_n || core_reset_age < RESET_GRACE + 2;
    if (core_rst_n && core_reset_age < RESET_GRACE + 2) core_reset_age++;

    // no unknown outputs once the first reset has acted
    if (outputs_checked && ($isunknown(dm_valid) || $isunknown(dm_sym_start) || $isunknown(adc_step_fwd)
                            || $isunknown(adc_step_bwd))) begin
      mismatch($sformatf("unknown control output in core cycle %0d", core_cycle));
    end

    // Outputs mean nothing until the reset has acted, and a symbol that a
    // core reset cuts short is dropped.
    if (core_reset_recent) begin
      if (beat != 0) begin
        dropped_symbols++;
        $display("NOTE symbol cut by core reset after %0d beats, core cycle %0d", beat, core_cycle);
        beat = 0;
      end
      for (int band = 0; band < BANDS; band++) step_run[band] = 0;
    end

    // outputs idle while the core domain is in reset
    if (!core_rst_n && core_reset_age > RESET_GRACE) begin
      if (dm_valid !== 1'b0 || dm_sym_start !== 1'b0)
        mismatch($sformatf("dm_valid or dm_sym_start high in core reset, core cycle %0d", core_cycle));
      if (adc_step_fwd !== '0 || adc_step_bwd !== '0)
        mismatch($sformatf("step output high in core reset, core cycle %0d", core_cycle));
    end

    // step pulses are exactly STEP_PULSE cycles long
    if (!core_reset_recent) for (int band = 0; band < BANDS; band++) begin
      if (adc_step_fwd[band] === 1'b1 || adc_step_bwd[band] === 1'b1) begin
        if (step_run[band] == 0) begin
          if (core_steps[band] > 0 && core_cycle - last_step_cycle[band] < STEP_SPACING)
            mismatch($sformatf("band %0d step pulses %0d cycles apart, core cycle %0d", band,
                               core_cycle - last_step_cycle[band], core_cycle));
          core_steps[band]++;
          last_step_cycle[band] = core_cycle;
        end
        step_run[band]++;
      end else if (step_run[band] > 0) begin
        if (step_run[band] != STEP_PULSE)
          mismatch($sformatf("band %0d step pulse of %0d cycles ending in core cycle %0d", band,
                             step_run[band], core_cycle));
        step_run[band] = 0;
      end
    end

    // demapper beats
    if (!core_reset_recent) begin
      if (dm_valid === 1'b1) begin
        if (beat == 0) begin
          if (dm_sym_start !== 1'b1)
            mismatch($sformatf("dm_valid without dm_sym_start on the first beat, core cycle %0d", core_cycle));
          symbol_start_cycle.push_back(core_cycle);
          symbol_start_ps.push_back($realtime);
        end else if (dm_sym_start === 1'b1) begin
          mismatch($sformatf("dm_sym_start on beat %0d, core cycle %0d", beat, core_cycle));
        end
        symbol_beats[beat] = dm_data;
        beat++;
        if (beat == BEATS) begin
          match_symbol();
          beat = 0;
        end
      end else begin
        if (dm_sym_start === 1'b1)
          mismatch($sformatf("dm_sym_start without dm_valid, core cycle %0d", core_cycle));
        if (beat != 0) begin
          mismatch($sformatf("dm_valid fell after %0d beats, core cycle %0d", beat, core_cycle));
          beat = 0;
        end
      end
    end
  end

  function automatic bit symbol_equal(int index);
    for (int j = 0; j < BEATS; j++) begin
      if (symbol_beats[j] !== expected_beats[index * BEATS + j][191:0]) return 0;
    end
    return 1;
  endfunction

  // Each output symbol is the next expected one, or a later one past
  // optional symbols only.
  function automatic void match_symbol();
    int index;
    index = next_symbol;
    while (index < expected_symbols && !symbol_equal(index) && optional_symbol[index]) index++;
    if (index < expected_symbols && symbol_equal(index)) begin
      skipped_symbols += index - next_symbol;
      matched_symbols++;
      next_symbol = index + 1;
      return;
    end
    if (next_symbol >= expected_symbols) begin
      extra_symbols++;
      mismatch($sformatf("output symbol beyond the %0d expected, starting core cycle %0d", expected_symbols,
                         symbol_start_cycle[$]));
      return;
    end
    if (verbose) begin
      int differing;
      differing = 0;
      for (int j = 0; j < BEATS; j++) differing += int'(symbol_beats[j] !== expected_beats[next_symbol * BEATS + j][191:0]);
      $display("NOTE symbol %0d differs on %0d beats", next_symbol, differing);
    end
    for (int j = 0; j < BEATS; j++) begin
      logic [191:0] want;
      want = expected_beats[next_symbol * BEATS + j][191:0];
      if (symbol_beats[j] !== want) begin
        mismatch($sformatf("symbol %0d beat %0d (core cycle %0d): expected %048h, seen %048h", next_symbol, j,
                           symbol_start_cycle[$] + j, want, symbol_beats[j]));
        for (int lane = 0; lane < BANDS; lane++) begin
          if (symbol_beats[j][48*lane +: 48] !== want[48*lane +: 48])
            $display("         band %0d subcarriers %0d/%0d: expected %012h, seen %012h", lane, 2*j, 2*j+1,
                     want[48*lane +: 48], symbol_beats[j][48*lane +: 48]);
        end
        break;
      end
    end
    next_symbol++;
  endfunction

  // case files

  task automatic load_case();
    string error;
    longint count;
    longint index;
    int gap_word[$];
    int gap_cycles[$];
    longint segment_edge[$];
    real segment_period[$];
    string path;
    real period_ns;

    if (!$value$plusargs("test=%s", test_name)) fail_now("no +test=NAME given");
    case_dir = {"tests/cases/", test_name};
    scenario = new;
    expected = new;
    if (!scenario.load({case_dir, "/scenario.json"})) fail_now(scenario.error);
    if (!expected.load({case_dir, "/expected.json"})) fail_now(expected.error);

    // expected beats and symbols
    if (!read_hex_file({case_dir, "/expected.hex"}, 48, expected_beats, error)) fail_now(error);
    expected_symbols = int'(need_int(expected, "symbols"));
    if (expected_beats.size() != expected_symbols * BEATS)
      fail_now($sformatf("expected.hex holds %0d beats for %0d symbols", expected_beats.size(), expected_symbols));
    for (int symbol = 0; symbol < expected_symbols; symbol++) optional_symbol.push_back(0);
    count = expected.length("optional_symbols");
    if (count < 0) fail_now("expected.json has no optional_symbols list");
    for (int item = 0; item < count; item++) begin
      index = need_int(expected, $sformatf("optional_symbols.%0d", item));
      if (index < 0 || index >= expected_symbols) fail_now("optional symbol out of range");
      optional_symbol[index] = 1;
    end

    // core and ring clocks; +period_ns is the first clock's period from design.json
    core_first_ps = need_real(scenario, "core_first_edge_ps");
    ring_first_ps = need_real(scenario, "ring_first_edge_ps");
    ring_period_ps = need_real(scenario, "ring_period_ps");
    reset_release_ps = need_real(scenario, "reset_release_ps");
    traffic_start_ps = need_real(scenario, "traffic_start_ps");
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns * 1000.0 < need_real(scenario, "core_period_ps") * 0.999
          || period_ns * 1000.0 > need_real(scenario, "core_period_ps") * 1.001)
        fail_now($sformatf("+period_ns=%f disagrees with the case's core period", period_ns));
    end else begin
      period_ns = need_real(scenario, "core_period_ps") / 1000.0;
    end

    // converters
    end_of_traffic_ps = 0.0;
    for (int band = 0; band < BANDS; band++) begin
      bit loaded;
      longint first_capture;
      int first_position;
      int latency;
      real first_ps;
      real period_smp;
      path = $sformatf("%s/adc%0d.hex", case_dir, band);
      gap_word.delete();
      gap_cycles.delete();
      count = scenario.length($sformatf("bands.%0d.gaps", band));
      if (count < 0) fail_now($sformatf("scenario.json has no gaps list for band %0d", band));
      for (int gap = 0; gap < count; gap++) begin
        gap_word.push_back(int'(need_int(scenario, $sformatf("bands.%0d.gaps.%0d.0", band, gap))));
        gap_cycles.push_back(int'(need_int(scenario, $sformatf("bands.%0d.gaps.%0d.1", band, gap))));
      end
      first_capture = need_int(scenario, band_field(band, "first_capture_edge"));
      first_position = int'(need_int(scenario, band_field(band, "first_word_position")));
      latency = int'(need_int(scenario, band_field(band, "step_latency_smp")));
      first_ps = need_real(scenario, band_field(band, "smp_first_edge_ps"));
      period_smp = need_real(scenario, band_field(band, "smp_period_ps"));
      segment_edge.delete();
      segment_period.delete();
      count = scenario.length($sformatf("bands.%0d.clock_segments", band));
      if (count < 0) fail_now($sformatf("scenario.json has no clock_segments list for band %0d", band));
      for (int segment = 0; segment < count; segment++) begin
        segment_edge.push_back(need_int(scenario, $sformatf("bands.%0d.clock_segments.%0d.0", band, segment)));
        segment_period.push_back(need_real(scenario, $sformatf("bands.%0d.clock_segments.%0d.1", band, segment)));
      end
      case (band)
        0: begin
          loaded = u_converter0.load(band, path, error);
          foreach (segment_edge[segment]) u_converter0.change_period(segment_edge[segment], segment_period[segment]);
          u_converter0.set_clock(first_ps, period_smp);
          u_converter0.set_schedule(first_capture, first_position, gap_word, gap_cycles, latency);
          if (u_converter0.last_capture_ps() > end_of_traffic_ps) end_of_traffic_ps = u_converter0.last_capture_ps();
        end
        1: begin
          loaded = u_converter1.load(band, path, error);
          foreach (segment_edge[segment]) u_converter1.change_period(segment_edge[segment], segment_period[segment]);
          u_converter1.set_clock(first_ps, period_smp);
          u_converter1.set_schedule(first_capture, first_position, gap_word, gap_cycles, latency);
          if (u_converter1.last_capture_ps() > end_of_traffic_ps) end_of_traffic_ps = u_converter1.last_capture_ps();
        end
        2: begin
          loaded = u_converter2.load(band, path, error);
          foreach (segment_edge[segment]) u_converter2.change_period(segment_edge[segment], segment_period[segment]);
          u_converter2.set_clock(first_ps, period_smp);
          u_converter2.set_schedule(first_capture, first_position, gap_word, gap_cycles, latency);
          if (u_converter2.last_capture_ps() > end_of_traffic_ps) end_of_traffic_ps = u_converter2.last_capture_ps();
        end
        default: begin
          loaded = u_converter3.load(band, path, error);
          foreach (segment_edge[segment]) u_converter3.change_period(segment_edge[segment], segment_period[segment]);
          u_converter3.set_clock(first_ps, period_smp);
          u_converter3.set_schedule(first_capture, first_position, gap_word, gap_cycles, latency);
          if (u_converter3.last_capture_ps() > end_of_traffic_ps) end_of_traffic_ps = u_converter3.last_capture_ps();
        end
      endcase
      if (!loaded) fail_now(error);
    end

    core_period_ps = period_ns * 1000.0;
    $display("run %s: %0d expected symbols, %0d optional, core period %0.1f ps", test_name, expected_symbols,
             count_optional(), core_period_ps);
  endtask

  function automatic int count_optional();
    int total;
    total = 0;
    foreach (optional_symbol[index]) total += optional_symbol[index];
    return total;
  endfunction

  // resets

  /* verilator lint_off ZERODLY */
  task automatic drive_resets();
    longint count;
    count = scenario.length("resets");
    if (count < 0) fail_now("scenario.json has no resets list");
    #(reset_release_ps - $realtime);
    core_rst_n = 1;
    ring_rst_n = 1;
    smp_rst_n = '1;
    for (int pulse = 0; pulse < count; pulse++) begin
      fork
        automatic int item = pulse;
        automatic string domain = scenario.value[$sformatf("resets.%0d.domain", pulse)];
        automatic real assert_ps = need_real(scenario, $sformatf("resets.%0d.assert_ps", pulse));
        automatic real release_ps = need_real(scenario, $sformatf("resets.%0d.release_ps", pulse));
        automatic longint band = scenario.has($sformatf("resets.%0d.band", pulse))
                                 ? need_int(scenario, $sformatf("resets.%0d.band", pulse)) : 0;
        begin
          if (!(domain == "core" || domain == "ring" || (domain == "smp" && band >= 0 && band < BANDS)))
            fail_now($sformatf("reset %0d has an unknown domain %s", item, domain));
          #(assert_ps - $realtime);
          $display("NOTE %s reset%s asserted at %0.0f ps", domain, domain == "smp" ? $sformatf(" %0d", band) : "",
                   $realtime);
          if (domain == "core") core_rst_n = 0;
          else if (domain == "ring") ring_rst_n = 0;
          else smp_rst_n[band] = 0;
          #(release_ps - $realtime);
          if (domain == "core") core_rst_n = 1;
          else if (domain == "ring") ring_rst_n = 1;
          else smp_rst_n[band] = 1;
        end
      join_none
    end
  endtask
  /* verilator lint_on ZERODLY */

  // register ring

  // Final reads of the counters are held to expected.json as well as to the
  // frame's own data, up to the first write that clears them.
  bit cleared[byte unsigned];

  function automatic void check_open_read(byte unsigned address, logic [15:0] data);
    longint low;
    longint high;
    if (address == REG_DISCARD_COUNT) begin
      low = need_int(expected, "discards.0");
      high = need_int(expected, "discards.1");
      if (data < low || data > high)
        mismatch($sformatf("DISCARD_COUNT %0d outside [%0d, %0d]", data, low, high));
    end else if (address == REG_REFUSED_COUNT) begin
      if (data != need_int(expected, "refused"))
        mismatch($sformatf("REFUSED_COUNT %0d, expected %0d", data, need_int(expected, "refused")));
    end else if (address >= REG_SYNC_LOSS_COUNT && address < REG_SYNC_LOSS_COUNT + BANDS) begin
      low = need_int(expected, $sformatf("sync_losses.%0d.0", address - REG_SYNC_LOSS_COUNT));
      high = need_int(expected, $sformatf("sync_losses.%0d.1", address - REG_SYNC_LOSS_COUNT));
      if (data < low || data > high)
        mismatch($sformatf("SYNC_LOSS_COUNT(%0d) %0d outside [%0d, %0d]", address - REG_SYNC_LOSS_COUNT, data, low, high));
    end else if (address >= REG_OVERFLOW_COUNT && address < REG_OVERFLOW_COUNT + BANDS) begin
      low = need_int(expected, $sformatf("overflows.%0d.0", address - REG_OVERFLOW_COUNT));
      high = need_int(expected, $sformatf("overflows.%0d.1", address - REG_OVERFLOW_COUNT));
      if (data < low || data > high)
        mismatch($sformatf("OVERFLOW_COUNT(%0d) %0d outside [%0d, %0d]", address - REG_OVERFLOW_COUNT, data, low, high));
      else if (high > 0)
        $display("NOTE OVERFLOW_COUNT(%0d) %0d in [%0d, %0d]", address - REG_OVERFLOW_COUNT, data, low, high);
    end else if (address >= REG_STEP_COUNT && address < REG_STEP_COUNT + BANDS) begin
      low = expected.length($sformatf("steps.%0d", address - REG_STEP_COUNT));
      if (data != low) mismatch($sformatf("STEP_COUNT(%0d) %0d, expected %0d", address - REG_STEP_COUNT, data, low));
    end else if (address == REG_PHASE && expected.has("final_phase") && expected.value["final_phase"] != "null") begin
      if (data != need_int(expected, "final_phase"))
        mismatch($sformatf("PHASE %04h, expected %04h", data, 16'(need_int(expected, "final_phase"))));
    end
  endfunction

  // The domain of a reset that rises within a ring cycle before time_ps.
  function automatic string release_at(real time_ps);
    longint count;
    real release_ps;
    count = scenario.length("resets");
    for (int pulse = 0; pulse < count; pulse++) begin
      release_ps = need_real(scenario, $sformatf("resets.%0d.release_ps", pulse));
      if (release_ps <= time_ps && release_ps > time_ps - ring_period_ps)
        return scenario.value[$sformatf("resets.%0d.domain", pulse)];
    end
    return "";
  endfunction

  // One entry of a ring list: send, wait for the frame to return, check it.
  task automatic ring_entry(string list, int item, real start_ps);
    string prefix;
    byte unsigned command;
    byte unsigned address;
    logic [15:0] data;
    byte unsigned want_command;
    bit check_data;
    logic [15:0] want_data;
    bit retry;
    bit lost;
    string released;
    byte unsigned frame[4];
    int tag;
    prefix = $sformatf("ring.%s.%0d", list, item);
    command = 8'(need_int(scenario, {prefix, ".cmd"}));
    address = 8'(need_int(scenario, {prefix, ".addr"}));
    data = 16'(need_int(scenario, {prefix, ".data"}));
    want_command = 8'(need_int(scenario, {prefix, ".expect_cmd"}));
    check_data = scenario.has({prefix, ".expect_data"}) && scenario.value[{prefix, ".expect_data"}] != "null";
    want_data = check_data ? 16'(need_int(scenario, {prefix, ".expect_data"})) : 16'h0;
    retry = scenario.has({prefix, ".retry"}) && scenario.value[{prefix, ".retry"}] == "true";
    lost = scenario.has({prefix, ".lost"}) && scenario.value[{prefix, ".lost"}] == "true";

    // A frame at a reset release has the outcome that the reset fixes: the
    // first try after core_rst_n rises may come back either way, since the
    // node sees the release through its own synchronizer, and a frame after
    // ring_rst_n rises is executed at once.
    released = retry ? release_at(start_ps) : "";
    if (released == "ring") retry = 0;

    for (int attempt = 0; attempt < 5; attempt++) begin
      tag = u_ring.send(command, address, data, start_ps);
      u_ring.wait_frame(tag, frame);
      if (lost) return;
      if (retry && attempt < 4) begin
        // not executed yet: back unchanged, or not back at all
        if (frame[0] == command && frame[1] == address && {frame[2], frame[3]} == data) continue;
        if (frame[0] == 8'h00 && frame[1] == 8'h00 && frame[2] == 8'h00 && frame[3] == 8'h00) continue;
      end
      if (frame[0] != want_command || frame[1] != address)
        mismatch($sformatf("ring %s frame %0d (cmd %02h addr %02h): returned cmd %02h addr %02h, expected %02h %02h",
                           list, item, command, address, frame[0], frame[1], want_command, address));
      else if (check_data && {frame[2], frame[3]} != want_data)
        mismatch($sformatf("ring %s frame %0d (cmd %02h addr %02h): data %04h, expected %04h", list, item, command,
                           address, {frame[2], frame[3]}, want_data));
      else if (list == "final" && want_command[5] && !want_command[6] && !cleared.exists(address))
        check_open_read(address, {frame[2], frame[3]});
      if (list == "final" && want_command[6]) cleared[address] = 1;
      return;
    end
  endtask

  task automatic ring_list(string list);
    longint count;
    count = scenario.length({"ring.", list});
    if (count < 0) fail_now($sformatf("scenario.json has no ring.%s list", list));
    for (int item = 0; item < count; item++) ring_entry(list, item, 0.0);
  endtask

  // Setup frames go back to back, four bytes apart, so that the node meets
  // a new CMD while the previous request is still crossing, and so that the
  // setup ends in the time the case leaves before traffic.
  task automatic ring_setup();
    longint count;
    int tags[$];
    byte unsigned frame[4];
    string prefix;
    byte unsigned address;
    byte unsigned command;
    logic [15:0] data;
    bit check_data;
    count = scenario.length("ring.setup");
    if (count < 0) fail_now("scenario.json has no ring.setup list");
    for (int item = 0; item < count; item++) begin
      prefix = $sformatf("ring.setup.%0d", item);
      tags.push_back(u_ring.send(8'(need_int(scenario, {prefix, ".cmd"})), 8'(need_int(scenario, {prefix, ".addr"})),
                                 16'(need_int(scenario, {prefix, ".data"})), 0.0));
    end
    for (int item = 0; item < count; item++) begin
      prefix = $sformatf("ring.setup.%0d", item);
      u_ring.wait_frame(tags[item], frame);
      address = 8'(need_int(scenario, {prefix, ".addr"}));
      command = 8'(need_int(scenario, {prefix, ".expect_cmd"}));
      check_data = scenario.value[{prefix, ".expect_data"}] != "null";
      data = check_data ? 16'(need_int(scenario, {prefix, ".expect_data"})) : 16'h0;
      if (frame[0] != command || frame[1] != address)
        mismatch($sformatf("ring setup frame %0d (addr %02h): returned cmd %02h addr %02h, expected cmd %02h", item,
                           address, frame[0], frame[1], command));
      else if (check_data && {frame[2], frame[3]} != data)
        mismatch($sformatf("ring setup frame %0d (addr %02h): data %04h, expected %04h", item, address,
                           {frame[2], frame[3]}, data));
    end
  endtask

  task automatic ring_timed();
    longint count;
    count = scenario.length("ring.timed");
    if (count < 0) fail_now("scenario.json has no ring.timed list");
    for (int item = 0; item < count; item++)
      ring_entry("timed", item, need_real(scenario, $sformatf("ring.timed.%0d.at_ps", item)));
  endtask

  // Frames that the register map fixes whatever the case: the ID, a write to
  // a read-only register, an unmapped address and two frames the node passes on.
  task automatic ring_own_checks();
    byte unsigned frame[4];
    u_ring.exchange(8'hC0, REG_ID, 16'h1234, frame);
    if (frame[0] != 8'hE0) mismatch($sformatf("write to ID returned cmd %02h, expected e0", frame[0]));
    u_ring.exchange(8'h80, REG_ID, 16'h0000, frame);
    if (frame[0] != 8'hA0 || {frame[2], frame[3]} != ID_VALUE)
      mismatch($sformatf("ID read returned cmd %02h data %02h%02h", frame[0], frame[2], frame[3]));
    u_ring.exchange(8'h80, 8'h7E, 16'hFFFF, frame);
    if (frame[0] != 8'hA0 || {frame[2], frame[3]} != 16'h0000)
      mismatch($sformatf("unmapped read returned cmd %02h data %02h%02h", frame[0], frame[2], frame[3]));
    u_ring.exchange(8'hC3, REG_ID, 16'hBEEF, frame);
    if (frame[0] != 8'hC2 || frame[1] != REG_ID || {frame[2], frame[3]} != 16'hBEEF)
      mismatch($sformatf("frame for hop 3 returned %02h %02h %02h%02h", frame[0], frame[1], frame[2], frame[3]));
    u_ring.exchange(8'hA0, REG_DISCARD_COUNT, 16'h0001, frame);
    if (frame[0] != 8'hA0 || frame[1] != REG_DISCARD_COUNT || {frame[2], frame[3]} != 16'h0001)
      mismatch($sformatf("answered frame returned %02h %02h %02h%02h", frame[0], frame[1], frame[2], frame[3]));

    // a write of any value clears a counter, and unused bits read as 0
    u_ring.exchange(8'hC0, REG_DISCARD_COUNT, 16'h5555, frame);
    u_ring.exchange(8'h80, REG_DISCARD_COUNT, 16'h0000, frame);
    if (frame[0] != 8'hA0 || {frame[2], frame[3]} != 16'h0000)
      mismatch($sformatf("DISCARD_COUNT after a clear returned cmd %02h data %02h%02h", frame[0], frame[2], frame[3]));
    u_ring.exchange(8'hC0, REG_GAIN_UP0, 16'hFFFF, frame);
    u_ring.exchange(8'h80, REG_GAIN_UP0, 16'h0000, frame);
    if (frame[0] != 8'hA0 || {frame[2], frame[3]} != 16'h00FF)
      mismatch($sformatf("GAIN_UP0 after writing ffff returned cmd %02h data %02h%02h", frame[0], frame[2], frame[3]));
  endtask

  // end of run

  function automatic void check_steps();
    string seen[$];
    longint count;
    for (int band = 0; band < BANDS; band++) begin
      case (band)
        0: seen = u_converter0.step_directions;
        1: seen = u_converter1.step_directions;
        2: seen = u_converter2.step_directions;
        default: seen = u_converter3.step_directions;
      endcase
      count = expected.length($sformatf("steps.%0d", band));
      if (count < 0) begin
        mismatch($sformatf("expected.json has no steps list for band %0d", band));
        continue;
      end
      if (seen.size() != count)
        mismatch($sformatf("band %0d took %0d steps, expected %0d", band, seen.size(), count));
      for (int item = 0; item < count && item < seen.size(); item++) begin
        if (seen[item] != expected.value[$sformatf("steps.%0d.%0d", band, item)]) begin
          mismatch($sformatf("band %0d step %0d was %s, expected %s", band, item, seen[item],
                             expected.value[$sformatf("steps.%0d.%0d", band, item)]));
          break;
        end
      end
      if (seen.size() > 0) $display("NOTE band %0d took %0d steps", band, seen.size());
      if (core_steps[band] != seen.size())
        mismatch($sformatf("band %0d: %0d step pulses at the core side, %0d at the converter", band,
                           core_steps[band], seen.size()));
    end
  endfunction

  function automatic void print_figures();
    real symbol_cycles;
    real want;
    int first;
    int last;
    if (expected.has("figures.symbol_cycles")) begin
      want = need_real(expected, "figures.symbol_cycles");
      first = WARMUP_SYMBOLS;
      last = symbol_start_cycle.size() - 1;
      if (last - first < 8) begin
        mismatch($sformatf("only %0d output symbols, too few to measure symbol_cycles", symbol_start_cycle.size()));
      end else begin
        symbol_cycles = real'(symbol_start_cycle[last] - symbol_start_cycle[first]) / real'(last - first);
        $display("FIGURE symbol_cycles %0.3f", symbol_cycles);

        // the steady window, for the power figure
        $display("FIGURE steady_from_ns %0.1f", symbol_start_ps[first] / 1000.0);
        $display("FIGURE steady_to_ns %0.1f", symbol_start_ps[last] / 1000.0);
        if (symbol_cycles > want * 1.01 || symbol_cycles < want * 0.99)
          mismatch($sformatf("symbol_cycles %0.3f, expected %0.3f", symbol_cycles, want));
      end
    end
    if (expected.has("figures.fft_points")) begin
      $display("FIGURE fft_points %0d", ofdmrx_pkg::FFT_POINTS);
      if (ofdmrx_pkg::FFT_POINTS != need_int(expected, "figures.fft_points"))
        mismatch($sformatf("FFT_POINTS %0d, the case expects %0d", ofdmrx_pkg::FFT_POINTS,
                           need_int(expected, "figures.fft_points")));
    end
  endfunction

  function automatic int converter_errors();
    return u_converter0.errors + u_converter1.errors + u_converter2.errors + u_converter3.errors + u_ring.errors;
  endfunction

  function automatic bit converters_finished();
    return u_converter0.finished() && u_converter1.finished() && u_converter2.finished() && u_converter3.finished();
  endfunction

  // watchdog

  real watchdog_ps = 0.0;

  initial begin
    wait (watchdog_ps > 0.0);
    while ($realtime < watchdog_ps) #(watchdog_ps - $realtime);
    $display("BENCH FAIL: watchdog at %0.0f ps, %0d of %0d symbols matched, %0d mismatches", $realtime,
             matched_symbols, expected_symbols, errors + converter_errors());
    $finish;
  end

  // main sequence

  initial begin
    int quiet;
    longint drain;
    load_case();
    watchdog_ps = end_of_traffic_ps + 20.0e6;

    fork
      drive_resets();
    join_none

    // setup frames once the node is out of reset, done before the first word
    #(reset_release_ps - $realtime);
    u_converter0.armed = 1;
    u_converter1.armed = 1;
    u_converter2.armed = 1;
    u_converter3.armed = 1;
    repeat (2) @(posedge ring_clk);
    outputs_checked = 1;
    ring_setup();
    if ($realtime > traffic_start_ps)
      mismatch($sformatf("ring setup ended at %0.0f ps, after traffic starts at %0.0f ps", $realtime, traffic_start_ps));

    // timed frames run beside the traffic
    ring_timed();

    // wait for the last symbol, or for the output to stay quiet
    quiet = 0;
    while (!(converters_finished() && (next_symbol >= expected_symbols || quiet > 400))) begin
      @(posedge core_clk);
      quiet = (dm_valid === 1'b1 || !converters_finished()) ? 0 : quiet + 1;
    end
    drain = scenario.has("drain_cycles") ? need_int(scenario, "drain_cycles") : 0;
    repeat (drain) @(posedge core_clk);

    // counters and status
    ring_list("final");
    ring_own_checks();
    repeat (8) @(posedge ring_clk);

    // results
    for (int index = next_symbol; index < expected_symbols; index++) begin
      if (!optional_symbol[index]) begin
        mismatch($sformatf("expected symbol %0d never came out (%0d of %0d matched)", index, matched_symbols,
                           expected_symbols));
        break;
      end
    end
    check_steps();
    print_figures();
    errors += converter_errors();
    $display("%0d symbols matched, %0d optional skipped, %0d cut by reset, %0d extra", matched_symbols,
             skipped_symbols, dropped_symbols, extra_symbols);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end
endmodule
