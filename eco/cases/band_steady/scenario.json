{
 "name": "band_steady",
 "description": "One band, steady stream with a frequency offset and the estimator on, whose first 140 words give a p one or two words early. The band sends 32 symbols on that framing, finds it wrong at the end of its first framing check, loses sync on word 13 of the next symbol and frames every later symbol on the prefix.",
 "seed": 527021,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "reset_release_ps": 47000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "band": {
  "band": 0,
  "words_file": "adc.hex",
  "words": 1275,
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
 "resets": []
}
