{
 "name": "band_steps",
 "description": "One band with a phase decision every two symbols, so that steps of both directions are issued and land inside a prefix. Then, sampled 0.26 sample late with a decision every symbol, STEP_LEAD goes from 3 to 6 while a decision is on its way, and the steps stay a symbol apart. Then SPD_WINDOW is written 8 and then 0 in every symbol, the 0 at a later cycle each time, and no write of 0 makes a step. Then, with a window of 1, SPD_WINDOW 0 is written while each decision waits for its issue word, and the pending decisions make no step. Last, sampled 0.9 sample early with a window of 15, the accumulator overflows below -32768 before the window ends and forces a backward step.",
 "seed": 24,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "reset_release_ps": 47000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "band": {
  "band": 0,
  "words_file": "adc.hex",
  "words": 2395,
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
 "resets": [],
 "cfg_changes": [
  {
   "cycle": 2291,
   "name": "spd_threshold",
   "value": 0
  },
  {
   "cycle": 2291,
   "name": "spd_window",
   "value": 1
  },
  {
   "cycle": 2291,
   "name": "step_lead",
   "value": 3
  },
  {
   "cycle": 2531,
   "name": "step_lead",
   "value": 6
  },
  {
   "cycle": 2771,
   "name": "step_lead",
   "value": 5
  },
  {
   "cycle": 2835,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 2841,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 2875,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 2882,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 2915,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 2923,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 2955,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 2964,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 2995,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3005,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3035,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3046,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3075,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3087,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3115,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3128,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3155,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3169,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3195,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3210,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3235,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3251,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3275,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3292,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3315,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3333,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3355,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3374,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3395,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3415,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3435,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3456,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3475,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3497,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3515,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3538,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3555,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3579,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3595,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3620,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3635,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3661,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3675,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3702,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3715,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3743,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3755,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3784,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3795,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3825,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3835,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3866,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3875,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3907,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3915,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3948,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3955,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 3989,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 3995,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 4030,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 4035,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 4071,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 4075,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 4112,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 4115,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 4153,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 4155,
   "name": "spd_window",
   "value": 8
  },
  {
   "cycle": 4194,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 4211,
   "name": "spd_window",
   "value": 1
  },
  {
   "cycle": 4271,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 4281,
   "name": "spd_window",
   "value": 1
  },
  {
   "cycle": 4311,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 4321,
   "name": "spd_window",
   "value": 1
  },
  {
   "cycle": 4351,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 4361,
   "name": "spd_window",
   "value": 1
  },
  {
   "cycle": 4391,
   "name": "spd_window",
   "value": 0
  },
  {
   "cycle": 4401,
   "name": "spd_window",
   "value": 15
  }
 ]
}
