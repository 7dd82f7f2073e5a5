{
 "name": "band_tie",
 "description": "One band whose acquisition sees a preamble on which every correlation sum A[k] is equal, so that it must frame at k = 0, the first word sent. The preamble goes on through the first framing check, whose three sums are then equal too, so the band stays in sync. Two words lost inside symbol 42 restart the acquisition on data whose first 140 words give a p one or two words late. The band leaves that framing after its first check and frames every later symbol on the prefix.",
 "seed": 1921028,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "reset_release_ps": 47000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "band": {
  "band": 0,
  "words_file": "adc.hex",
  "words": 2078,
  "ppm": 0.0,
  "smp_period_ps": 1882.0,
  "smp_first_edge_ps": 0.0,
  "first_capture_edge": 180,
  "first_word_position": 0,
  "start_delay_cycles": 359.469,
  "gaps": [
   [
    851,
    2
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
