{
 "name": "band_align_gap",
 "description": "One band with a symbol's worth of words lost after its acquisition, while it drops words before symbol 0. The flagged word ends the sync, counts one loss and is word 0 of a new acquisition.",
 "seed": 31,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "reset_release_ps": 47000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "band": {
  "band": 0,
  "words_file": "adc.hex",
  "words": 455,
  "ppm": 0.0,
  "smp_period_ps": 1882.0,
  "smp_first_edge_ps": 0.0,
  "first_capture_edge": 185,
  "first_word_position": 5,
  "start_delay_cycles": 369.469,
  "gaps": [
   [
    142,
    20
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
