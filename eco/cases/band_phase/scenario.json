{
 "name": "band_phase",
 "description": "One band with common phase corrections driven by the bench after every symbol, so that every table entry is written.",
 "seed": 23,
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
  "freq_track": 0,
  "freq_shift": 2,
  "spd_window": 4,
  "spd_threshold": 1024,
  "step_lead": 5
 },
 "corrections": [
  {
   "after_symbol": 1,
   "delay_cycles": 3,
   "slot": 0,
   "value": 2500
  },
  {
   "after_symbol": 2,
   "delay_cycles": 4,
   "slot": 1,
   "value": 5000
  },
  {
   "after_symbol": 3,
   "delay_cycles": 2,
   "slot": 2,
   "value": 7500
  },
  {
   "after_symbol": 4,
   "delay_cycles": 13,
   "slot": 3,
   "value": 10000
  },
  {
   "after_symbol": 5,
   "delay_cycles": 4,
   "slot": 0,
   "value": 12500
  },
  {
   "after_symbol": 6,
   "delay_cycles": 2,
   "slot": 1,
   "value": 15000
  },
  {
   "after_symbol": 7,
   "delay_cycles": 3,
   "slot": 2,
   "value": 17500
  },
  {
   "after_symbol": 8,
   "delay_cycles": 14,
   "slot": 3,
   "value": 20000
  },
  {
   "after_symbol": 9,
   "delay_cycles": 2,
   "slot": 0,
   "value": 22500
  },
  {
   "after_symbol": 10,
   "delay_cycles": 3,
   "slot": 1,
   "value": 25000
  },
  {
   "after_symbol": 11,
   "delay_cycles": 4,
   "slot": 2,
   "value": 27500
  },
  {
   "after_symbol": 12,
   "delay_cycles": 15,
   "slot": 3,
   "value": 30000
  },
  {
   "after_symbol": 13,
   "delay_cycles": 3,
   "slot": 0,
   "value": 32500
  },
  {
   "after_symbol": 14,
   "delay_cycles": 4,
   "slot": 1,
   "value": 35000
  },
  {
   "after_symbol": 15,
   "delay_cycles": 2,
   "slot": 2,
   "value": 37500
  },
  {
   "after_symbol": 16,
   "delay_cycles": 16,
   "slot": 3,
   "value": 40000
  },
  {
   "after_symbol": 17,
   "delay_cycles": 4,
   "slot": 0,
   "value": 42500
  },
  {
   "after_symbol": 18,
   "delay_cycles": 2,
   "slot": 1,
   "value": 45000
  },
  {
   "after_symbol": 19,
   "delay_cycles": 3,
   "slot": 2,
   "value": 47500
  },
  {
   "after_symbol": 20,
   "delay_cycles": 17,
   "slot": 3,
   "value": 50000
  },
  {
   "after_symbol": 21,
   "delay_cycles": 2,
   "slot": 0,
   "value": 52500
  },
  {
   "after_symbol": 22,
   "delay_cycles": 3,
   "slot": 1,
   "value": 55000
  },
  {
   "after_symbol": 23,
   "delay_cycles": 4,
   "slot": 2,
   "value": 57500
  },
  {
   "after_symbol": 24,
   "delay_cycles": 18,
   "slot": 3,
   "value": 60000
  },
  {
   "after_symbol": 25,
   "delay_cycles": 3,
   "slot": 0,
   "value": 62500
  },
  {
   "after_symbol": 26,
   "delay_cycles": 4,
   "slot": 1,
   "value": 65000
  },
  {
   "after_symbol": 27,
   "delay_cycles": 2,
   "slot": 2,
   "value": 1964
  },
  {
   "after_symbol": 28,
   "delay_cycles": 19,
   "slot": 3,
   "value": 4464
  },
  {
   "after_symbol": 29,
   "delay_cycles": 4,
   "slot": 0,
   "value": 6964
  }
 ],
 "resets": []
}
