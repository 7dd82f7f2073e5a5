{
 "name": "ppm",
 "description": "Converters 0 and 1 -200 ppm and converters 2 and 3 +200 ppm against twice the core period. Converter 3 starts at a symbol boundary with a preamble on which every correlation sum A[k] is equal, so band 3 must frame at k = 0.",
 "seed": 5,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "ring_period_ps": 10000.0,
 "ring_first_edge_ps": 2500.0,
 "reset_release_ps": 47000.0,
 "traffic_start_ps": 587000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "bands": [
  {
   "band": 0,
   "words_file": "adc0.hex",
   "words": 1435,
   "ppm": -200.0,
   "smp_period_ps": 1882.376475295059,
   "smp_first_edge_ps": 0.0,
   "first_capture_edge": 312,
   "first_word_position": 5,
   "start_delay_cycles": 623.593,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 1,
   "words_file": "adc1.hex",
   "words": 1435,
   "ppm": -200.0,
   "smp_period_ps": 1882.376475295059,
   "smp_first_edge_ps": 610.0,
   "first_capture_edge": 312,
   "first_word_position": 5,
   "start_delay_cycles": 624.242,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 2,
   "words_file": "adc2.hex",
   "words": 1435,
   "ppm": 200.0,
   "smp_period_ps": 1881.623675264947,
   "smp_first_edge_ps": 1230.0,
   "first_capture_edge": 312,
   "first_word_position": 5,
   "start_delay_cycles": 624.651,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 3,
   "words_file": "adc3.hex",
   "words": 1440,
   "ppm": 200.0,
   "smp_period_ps": 1881.623675264947,
   "smp_first_edge_ps": 1570.0,
   "first_capture_edge": 307,
   "first_word_position": 0,
   "start_delay_cycles": 615.014,
   "gaps": [],
   "clock_segments": []
  }
 ],
 "resets": [],
 "ring": {
  "setup": [
   {
    "cmd": 192,
    "addr": 32,
    "data": 85,
    "expect_cmd": 224,
    "expect_data": 85
   },
   {
    "cmd": 192,
    "addr": 33,
    "data": 85,
    "expect_cmd": 224,
    "expect_data": 85
   },
   {
    "cmd": 192,
    "addr": 34,
    "data": 85,
    "expect_cmd": 224,
    "expect_data": 85
   },
   {
    "cmd": 192,
    "addr": 35,
    "data": 85,
    "expect_cmd": 224,
    "expect_data": 85
   },
   {
    "cmd": 192,
    "addr": 36,
    "data": 85,
    "expect_cmd": 224,
    "expect_data": 85
   },
   {
    "cmd": 192,
    "addr": 37,
    "data": 85,
    "expect_cmd": 224,
    "expect_data": 85
   }
  ],
  "timed": [],
  "final": [
   {
    "cmd": 128,
    "addr": 48,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 255
   },
   {
    "cmd": 128,
    "addr": 49,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 28
   },
   {
    "cmd": 128,
    "addr": 50,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 52,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 53,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 54,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 55,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 56,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 57,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 58,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 59,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 60,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 61,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 62,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 63,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 64,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 6033
   }
  ]
 }
}
