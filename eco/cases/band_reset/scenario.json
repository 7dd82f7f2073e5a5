{
 "name": "band_reset",
 "description": "One band with core_rst_n and later smp_rst_n pulsed in mid-traffic, each while a symbol leaves, with a converter word in the first cycle after each release.",
 "seed": 25,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "reset_release_ps": 47000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "band": {
  "band": 0,
  "words_file": "adc.hex",
  "words": 1595,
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
  "spd_window": 2,
  "spd_threshold": 1,
  "step_lead": 5
 },
 "corrections": [],
 "resets": [
  {
   "domain": "core",
   "assert_ps": 1004988.0,
   "release_ps": 1163617.0
  },
  {
   "domain": "smp",
   "band": 0,
   "assert_ps": 2284748.0,
   "release_ps": 2365274.0
  }
 ]
}
