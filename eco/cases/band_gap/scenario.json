{
 "name": "band_gap",
 "description": "One band with a frequency offset and the estimator on, with a valid gap of one symbol at a symbol boundary, one inside a symbol, and one of 7 words at a symbol boundary. Only the first keeps sync. After it the NCO and the frequency word carry on as if the lost symbol had been received, and the first symbol after it gives no frequency estimate.",
 "seed": 22,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "reset_release_ps": 47000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "band": {
  "band": 0,
  "words_file": "adc.hex",
  "words": 1384,
  "ppm": 0.0,
  "smp_period_ps": 1882.0,
  "smp_first_edge_ps": 0.0,
  "first_capture_edge": 185,
  "first_word_position": 5,
  "start_delay_cycles": 369.469,
  "gaps": [
   [
    295,
    20
   ],
   [
    678,
    24
   ],
   [
    951,
    7
   ]
  ],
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
