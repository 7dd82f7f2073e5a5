{
 "name": "skew",
 "description": "Bands skewed by 16, 0, 6 and 10 cycles with a common phase ramp of 0.03 rad a symbol, frequency tracking off. Then smp_rst_n0 is pulsed and converter 0 resumes at a symbol boundary, so that band 0 frames at p = 0 and its first symbol after the rejoin joins the other bands' group at the skew limit. The bands in sync keep their correction, and band 0 enters the joint sum only once its first correction has taken effect.",
 "seed": 8,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "ring_period_ps": 10000.0,
 "ring_first_edge_ps": 2500.0,
 "reset_release_ps": 47000.0,
 "traffic_start_ps": 627000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "bands": [
  {
   "band": 0,
   "words_file": "adc0.hex",
   "words": 1902,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 0.0,
   "first_capture_edge": 342,
   "first_word_position": 5,
   "start_delay_cycles": 683.469,
   "gaps": [
    [
     942,
     13
    ]
   ],
   "clock_segments": []
  },
  {
   "band": 1,
   "words_file": "adc1.hex",
   "words": 1915,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 0.0,
   "first_capture_edge": 334,
   "first_word_position": 5,
   "start_delay_cycles": 667.469,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 2,
   "words_file": "adc2.hex",
   "words": 1915,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 0.0,
   "first_capture_edge": 337,
   "first_word_position": 5,
   "start_delay_cycles": 673.469,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 3,
   "words_file": "adc3.hex",
   "words": 1915,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 0.0,
   "first_capture_edge": 339,
   "first_word_position": 5,
   "start_delay_cycles": 677.469,
   "gaps": [],
   "clock_segments": []
  }
 ],
 "resets": [
  {
   "domain": "smp",
   "band": 0,
   "assert_ps": 2392022.0,
   "release_ps": 2417970.0
  }
 ],
 "ring": {
  "setup": [
   {
    "cmd": 192,
    "addr": 1,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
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
    "expect_data": null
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
    "expect_data": 32518
   }
  ]
 }
}
