{
 "name": "band_release",
 "description": "One band with smp_rst_n pulsed alone in mid-traffic and released so that the first word accepted, at the seventh smp_clk edge after the release, lies near the end of a symbol and fixes which symbol comes first after it.",
 "seed": 29,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "reset_release_ps": 47000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "band": {
  "band": 0,
  "words_file": "adc.hex",
  "words": 795,
  "ppm": 0.0,
  "smp_period_ps": 1882.0,
  "smp_first_edge_ps": 0.0,
  "first_capture_edge": 185,
  "first_word_position": 5,
  "start_delay_cycles": 369.469,
  "gaps": [],
  "clock_segments": []
 },
 "cfg": {
  "freq_init": 0,
  "freq_track": 1,
  "freq_shift": 2,
  "spd_window": 4,
  "spd_threshold": 1024,
  "step_lead": 5
 },
 "corrections": [],
 "resets": [
  {
   "domain": "smp",
   "band": 0,
   "assert_ps": 956056.0,
   "release_ps": 963184.0
  }
 ]
}
