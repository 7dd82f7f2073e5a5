{
 "name": "stop_gap",
 "description": "Converter 2 holds adc_valid low for 12 symbols from a symbol boundary, band 1 loses a symbol's worth of words before its symbol 0 and later a valid gap of 24 smp cycles inside a symbol (each a loss of sync and new acquisition). Once band 1 has rejoined, converter 3 loses symbol 112 and symbols 118 and 119 whole, and converter 0 loses symbols 126 to 128, while the common phase drifts and every sample carries white noise 10 dB below the signal. Each band stays in sync through its gaps, and every released symbol carries one correction in all four lanes.",
 "seed": 7,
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
   "words": 2735,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 0.0,
   "first_capture_edge": 312,
   "first_word_position": 5,
   "start_delay_cycles": 623.469,
   "gaps": [
    [
     2515,
     60
    ]
   ],
   "clock_segments": []
  },
  {
   "band": 1,
   "words_file": "adc1.hex",
   "words": 2751,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 610.0,
   "first_capture_edge": 312,
   "first_word_position": 5,
   "start_delay_cycles": 624.117,
   "gaps": [
    [
     142,
     20
    ],
    [
     978,
     24
    ]
   ],
   "clock_segments": []
  },
  {
   "band": 2,
   "words_file": "adc2.hex",
   "words": 2555,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 1230.0,
   "first_capture_edge": 312,
   "first_word_position": 5,
   "start_delay_cycles": 624.776,
   "gaps": [
    [
     395,
     240
    ]
   ],
   "clock_segments": []
  },
  {
   "band": 3,
   "words_file": "adc3.hex",
   "words": 2735,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 1570.0,
   "first_capture_edge": 312,
   "first_word_position": 5,
   "start_delay_cycles": 625.137,
   "gaps": [
    [
     2235,
     20
    ],
    [
     2335,
     40
    ]
   ],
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
    "expect_data": 82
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
    "expect_data": 2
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
    "expect_data": 17963
   }
  ]
 }
}
