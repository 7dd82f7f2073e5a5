{
 "name": "band_track",
 "description": "One band with the estimator on and common phase corrections from the bench after every symbol, so that each estimate must take the change of c between two symbols. The converter runs 200 ppm slow, starts 0.3 sample late, adds noise and applies every step, and from symbol 30 on it stays within 1/8 sample of the right phase. The FIFO runs dry just before the last word of the first acquisition.",
 "seed": 26,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "reset_release_ps": 47000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "band": {
  "band": 0,
  "words_file": "adc.hex",
  "words": 2395,
  "ppm": -200.0,
  "smp_period_ps": 1882.376475295059,
  "smp_first_edge_ps": 377.83,
  "first_capture_edge": 185,
  "first_word_position": 5,
  "start_delay_cycles": 369.944,
  "gaps": [],
  "clock_segments": [],
  "phase_check": {
   "offset": 0.3,
   "step": 0.125,
   "limit": 0.125,
   "from_symbol": 30
  }
 },
 "cfg": {
  "freq_init": 0,
  "freq_track": 1,
  "freq_shift": 2,
  "spd_window": 4,
  "spd_threshold": 1024,
  "step_lead": 5
 },
 "corrections": [
  {
   "after_symbol": 1,
   "delay_cycles": 5,
   "slot": 0,
   "value": 1700
  },
  {
   "after_symbol": 2,
   "delay_cycles": 6,
   "slot": 1,
   "value": 6800
  },
  {
   "after_symbol": 3,
   "delay_cycles": 7,
   "slot": 2,
   "value": 15300
  },
  {
   "after_symbol": 4,
   "delay_cycles": 8,
   "slot": 3,
   "value": 27200
  },
  {
   "after_symbol": 5,
   "delay_cycles": 4,
   "slot": 0,
   "value": 42500
  },
  {
   "after_symbol": 6,
   "delay_cycles": 5,
   "slot": 1,
   "value": 61200
  },
  {
   "after_symbol": 7,
   "delay_cycles": 6,
   "slot": 2,
   "value": 17764
  },
  {
   "after_symbol": 8,
   "delay_cycles": 7,
   "slot": 3,
   "value": 43264
  },
  {
   "after_symbol": 9,
   "delay_cycles": 8,
   "slot": 0,
   "value": 6628
  },
  {
   "after_symbol": 10,
   "delay_cycles": 4,
   "slot": 1,
   "value": 38928
  },
  {
   "after_symbol": 11,
   "delay_cycles": 5,
   "slot": 2,
   "value": 9092
  },
  {
   "after_symbol": 12,
   "delay_cycles": 6,
   "slot": 3,
   "value": 48192
  },
  {
   "after_symbol": 13,
   "delay_cycles": 7,
   "slot": 0,
   "value": 25156
  },
  {
   "after_symbol": 14,
   "delay_cycles": 8,
   "slot": 1,
   "value": 5520
  },
  {
   "after_symbol": 15,
   "delay_cycles": 4,
   "slot": 2,
   "value": 54820
  },
  {
   "after_symbol": 16,
   "delay_cycles": 5,
   "slot": 3,
   "value": 41984
  },
  {
   "after_symbol": 17,
   "delay_cycles": 6,
   "slot": 0,
   "value": 32548
  },
  {
   "after_symbol": 18,
   "delay_cycles": 7,
   "slot": 1,
   "value": 26512
  },
  {
   "after_symbol": 19,
   "delay_cycles": 8,
   "slot": 2,
   "value": 23876
  },
  {
   "after_symbol": 20,
   "delay_cycles": 4,
   "slot": 3,
   "value": 24640
  },
  {
   "after_symbol": 21,
   "delay_cycles": 5,
   "slot": 0,
   "value": 28804
  },
  {
   "after_symbol": 22,
   "delay_cycles": 6,
   "slot": 1,
   "value": 36368
  },
  {
   "after_symbol": 23,
   "delay_cycles": 7,
   "slot": 2,
   "value": 47332
  },
  {
   "after_symbol": 24,
   "delay_cycles": 8,
   "slot": 3,
   "value": 61696
  },
  {
   "after_symbol": 25,
   "delay_cycles": 4,
   "slot": 0,
   "value": 13924
  },
  {
   "after_symbol": 26,
   "delay_cycles": 5,
   "slot": 1,
   "value": 35088
  },
  {
   "after_symbol": 27,
   "delay_cycles": 6,
   "slot": 2,
   "value": 59652
  },
  {
   "after_symbol": 28,
   "delay_cycles": 7,
   "slot": 3,
   "value": 22080
  },
  {
   "after_symbol": 29,
   "delay_cycles": 8,
   "slot": 0,
   "value": 53444
  },
  {
   "after_symbol": 30,
   "delay_cycles": 4,
   "slot": 1,
   "value": 22672
  },
  {
   "after_symbol": 31,
   "delay_cycles": 5,
   "slot": 2,
   "value": 60836
  },
  {
   "after_symbol": 32,
   "delay_cycles": 6,
   "slot": 3,
   "value": 36864
  },
  {
   "after_symbol": 33,
   "delay_cycles": 7,
   "slot": 0,
   "value": 16292
  },
  {
   "after_symbol": 34,
   "delay_cycles": 8,
   "slot": 1,
   "value": 64656
  },
  {
   "after_symbol": 35,
   "delay_cycles": 4,
   "slot": 2,
   "value": 50884
  }
 ],
 "resets": []
}
