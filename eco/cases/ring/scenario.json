{
 "name": "ring",
 "description": "Reads and writes of every register before traffic, then traffic with the written settings, STEP_LEAD above one symbol among them, then a clear of band 3's step counter as the last frame before traffic, and counter reads and clears at the end.",
 "seed": 11,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "ring_period_ps": 10000.0,
 "ring_first_edge_ps": 2500.0,
 "reset_release_ps": 47000.0,
 "traffic_start_ps": 8547000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "bands": [
  {
   "band": 0,
   "words_file": "adc0.hex",
   "words": 955,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 0.0,
   "first_capture_edge": 4542,
   "first_word_position": 5,
   "start_delay_cycles": 9083.469,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 1,
   "words_file": "adc1.hex",
   "words": 955,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 610.0,
   "first_capture_edge": 4542,
   "first_word_position": 5,
   "start_delay_cycles": 9084.117,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 2,
   "words_file": "adc2.hex",
   "words": 955,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 1230.0,
   "first_capture_edge": 4541,
   "first_word_position": 5,
   "start_delay_cycles": 9082.776,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 3,
   "words_file": "adc3.hex",
   "words": 955,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 1570.0,
   "first_capture_edge": 4541,
   "first_word_position": 5,
   "start_delay_cycles": 9083.137,
   "gaps": [],
   "clock_segments": []
  }
 ],
 "resets": [],
 "ring": {
  "setup": [
   {
    "cmd": 128,
    "addr": 0,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 4052
   },
   {
    "cmd": 128,
    "addr": 1,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 1
   },
   {
    "cmd": 128,
    "addr": 2,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 2
   },
   {
    "cmd": 128,
    "addr": 3,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 2
   },
   {
    "cmd": 128,
    "addr": 4,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 4
   },
   {
    "cmd": 128,
    "addr": 5,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 1024
   },
   {
    "cmd": 128,
    "addr": 6,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 5
   },
   {
    "cmd": 128,
    "addr": 16,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 17,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 18,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 19,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 20,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 21,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 22,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 23,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 32,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 64
   },
   {
    "cmd": 128,
    "addr": 33,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 64
   },
   {
    "cmd": 128,
    "addr": 34,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 64
   },
   {
    "cmd": 128,
    "addr": 35,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 64
   },
   {
    "cmd": 128,
    "addr": 36,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 64
   },
   {
    "cmd": 128,
    "addr": 37,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 64
   },
   {
    "cmd": 128,
    "addr": 48,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 49,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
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
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 0,
    "data": 4660,
    "expect_cmd": 224,
    "expect_data": 4660
   },
   {
    "cmd": 128,
    "addr": 0,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 4052
   },
   {
    "cmd": 192,
    "addr": 1,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 1,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 1
   },
   {
    "cmd": 192,
    "addr": 1,
    "data": 23131,
    "expect_cmd": 224,
    "expect_data": 23131
   },
   {
    "cmd": 128,
    "addr": 1,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 1
   },
   {
    "cmd": 192,
    "addr": 1,
    "data": 1,
    "expect_cmd": 224,
    "expect_data": 1
   },
   {
    "cmd": 192,
    "addr": 2,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 2,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 7
   },
   {
    "cmd": 192,
    "addr": 2,
    "data": 23128,
    "expect_cmd": 224,
    "expect_data": 23128
   },
   {
    "cmd": 128,
    "addr": 2,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 2,
    "data": 2,
    "expect_cmd": 224,
    "expect_data": 2
   },
   {
    "cmd": 192,
    "addr": 3,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 3,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 7
   },
   {
    "cmd": 192,
    "addr": 3,
    "data": 23129,
    "expect_cmd": 224,
    "expect_data": 23129
   },
   {
    "cmd": 128,
    "addr": 3,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 1
   },
   {
    "cmd": 192,
    "addr": 3,
    "data": 2,
    "expect_cmd": 224,
    "expect_data": 2
   },
   {
    "cmd": 192,
    "addr": 4,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 4,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 15
   },
   {
    "cmd": 192,
    "addr": 4,
    "data": 23134,
    "expect_cmd": 224,
    "expect_data": 23134
   },
   {
    "cmd": 128,
    "addr": 4,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 14
   },
   {
    "cmd": 192,
    "addr": 4,
    "data": 4,
    "expect_cmd": 224,
    "expect_data": 4
   },
   {
    "cmd": 192,
    "addr": 5,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 5,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 65535
   },
   {
    "cmd": 192,
    "addr": 5,
    "data": 23135,
    "expect_cmd": 224,
    "expect_data": 23135
   },
   {
    "cmd": 128,
    "addr": 5,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 23135
   },
   {
    "cmd": 192,
    "addr": 5,
    "data": 1024,
    "expect_cmd": 224,
    "expect_data": 1024
   },
   {
    "cmd": 192,
    "addr": 6,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 6,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 31
   },
   {
    "cmd": 192,
    "addr": 6,
    "data": 23132,
    "expect_cmd": 224,
    "expect_data": 23132
   },
   {
    "cmd": 128,
    "addr": 6,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 28
   },
   {
    "cmd": 192,
    "addr": 6,
    "data": 5,
    "expect_cmd": 224,
    "expect_data": 5
   },
   {
    "cmd": 192,
    "addr": 16,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 16,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 65535
   },
   {
    "cmd": 192,
    "addr": 16,
    "data": 23114,
    "expect_cmd": 224,
    "expect_data": 23114
   },
   {
    "cmd": 128,
    "addr": 16,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 23114
   },
   {
    "cmd": 192,
    "addr": 16,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 17,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 17,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 17,
    "data": 23115,
    "expect_cmd": 224,
    "expect_data": 23115
   },
   {
    "cmd": 128,
    "addr": 17,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 75
   },
   {
    "cmd": 192,
    "addr": 17,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 18,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 18,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 65535
   },
   {
    "cmd": 192,
    "addr": 18,
    "data": 23112,
    "expect_cmd": 224,
    "expect_data": 23112
   },
   {
    "cmd": 128,
    "addr": 18,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 23112
   },
   {
    "cmd": 192,
    "addr": 18,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 19,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 19,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 19,
    "data": 23113,
    "expect_cmd": 224,
    "expect_data": 23113
   },
   {
    "cmd": 128,
    "addr": 19,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 73
   },
   {
    "cmd": 192,
    "addr": 19,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 20,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 20,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 65535
   },
   {
    "cmd": 192,
    "addr": 20,
    "data": 23118,
    "expect_cmd": 224,
    "expect_data": 23118
   },
   {
    "cmd": 128,
    "addr": 20,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 23118
   },
   {
    "cmd": 192,
    "addr": 20,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 21,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 21,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 21,
    "data": 23119,
    "expect_cmd": 224,
    "expect_data": 23119
   },
   {
    "cmd": 128,
    "addr": 21,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 79
   },
   {
    "cmd": 192,
    "addr": 21,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 22,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 22,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 65535
   },
   {
    "cmd": 192,
    "addr": 22,
    "data": 23116,
    "expect_cmd": 224,
    "expect_data": 23116
   },
   {
    "cmd": 128,
    "addr": 22,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 23116
   },
   {
    "cmd": 192,
    "addr": 22,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 23,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 23,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 23,
    "data": 23117,
    "expect_cmd": 224,
    "expect_data": 23117
   },
   {
    "cmd": 128,
    "addr": 23,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 77
   },
   {
    "cmd": 192,
    "addr": 23,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 32,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 32,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 32,
    "data": 23162,
    "expect_cmd": 224,
    "expect_data": 23162
   },
   {
    "cmd": 128,
    "addr": 32,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 122
   },
   {
    "cmd": 192,
    "addr": 32,
    "data": 64,
    "expect_cmd": 224,
    "expect_data": 64
   },
   {
    "cmd": 192,
    "addr": 33,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 33,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 33,
    "data": 23163,
    "expect_cmd": 224,
    "expect_data": 23163
   },
   {
    "cmd": 128,
    "addr": 33,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 123
   },
   {
    "cmd": 192,
    "addr": 33,
    "data": 64,
    "expect_cmd": 224,
    "expect_data": 64
   },
   {
    "cmd": 192,
    "addr": 34,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 34,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 34,
    "data": 23160,
    "expect_cmd": 224,
    "expect_data": 23160
   },
   {
    "cmd": 128,
    "addr": 34,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 120
   },
   {
    "cmd": 192,
    "addr": 34,
    "data": 64,
    "expect_cmd": 224,
    "expect_data": 64
   },
   {
    "cmd": 192,
    "addr": 35,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 35,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 35,
    "data": 23161,
    "expect_cmd": 224,
    "expect_data": 23161
   },
   {
    "cmd": 128,
    "addr": 35,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 121
   },
   {
    "cmd": 192,
    "addr": 35,
    "data": 64,
    "expect_cmd": 224,
    "expect_data": 64
   },
   {
    "cmd": 192,
    "addr": 36,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 36,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 36,
    "data": 23166,
    "expect_cmd": 224,
    "expect_data": 23166
   },
   {
    "cmd": 128,
    "addr": 36,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 126
   },
   {
    "cmd": 192,
    "addr": 36,
    "data": 64,
    "expect_cmd": 224,
    "expect_data": 64
   },
   {
    "cmd": 192,
    "addr": 37,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 37,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 37,
    "data": 23167,
    "expect_cmd": 224,
    "expect_data": 23167
   },
   {
    "cmd": 128,
    "addr": 37,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 127
   },
   {
    "cmd": 192,
    "addr": 37,
    "data": 64,
    "expect_cmd": 224,
    "expect_data": 64
   },
   {
    "cmd": 192,
    "addr": 48,
    "data": 4660,
    "expect_cmd": 224,
    "expect_data": 4660
   },
   {
    "cmd": 128,
    "addr": 48,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 49,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 49,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 50,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 50,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 52,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 52,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 53,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 53,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 54,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 54,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 55,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 55,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 56,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 56,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 57,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 57,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 58,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 58,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 59,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 59,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 60,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 60,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 61,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 61,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 62,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 62,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 63,
    "data": 65535,
    "expect_cmd": 224,
    "expect_data": 65535
   },
   {
    "cmd": 128,
    "addr": 63,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 64,
    "data": 4660,
    "expect_cmd": 224,
    "expect_data": 4660
   },
   {
    "cmd": 128,
    "addr": 64,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 7,
    "data": 48879,
    "expect_cmd": 224,
    "expect_data": 48879
   },
   {
    "cmd": 128,
    "addr": 7,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 51,
    "data": 48879,
    "expect_cmd": 224,
    "expect_data": 48879
   },
   {
    "cmd": 128,
    "addr": 51,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 65,
    "data": 48879,
    "expect_cmd": 224,
    "expect_data": 48879
   },
   {
    "cmd": 128,
    "addr": 65,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 127,
    "data": 48879,
    "expect_cmd": 224,
    "expect_data": 48879
   },
   {
    "cmd": 128,
    "addr": 127,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 131,
    "addr": 0,
    "data": 4369,
    "expect_cmd": 130,
    "expect_data": 4369
   },
   {
    "cmd": 193,
    "addr": 1,
    "data": 0,
    "expect_cmd": 192,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 1,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 1
   },
   {
    "cmd": 160,
    "addr": 0,
    "data": 8738,
    "expect_cmd": 160,
    "expect_data": 8738
   },
   {
    "cmd": 224,
    "addr": 2,
    "data": 7,
    "expect_cmd": 224,
    "expect_data": 7
   },
   {
    "cmd": 128,
    "addr": 2,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 2
   },
   {
    "cmd": 192,
    "addr": 2,
    "data": 1,
    "expect_cmd": 224,
    "expect_data": 1
   },
   {
    "cmd": 192,
    "addr": 3,
    "data": 3,
    "expect_cmd": 224,
    "expect_data": 3
   },
   {
    "cmd": 192,
    "addr": 4,
    "data": 3,
    "expect_cmd": 224,
    "expect_data": 3
   },
   {
    "cmd": 192,
    "addr": 5,
    "data": 2,
    "expect_cmd": 224,
    "expect_data": 2
   },
   {
    "cmd": 192,
    "addr": 6,
    "data": 25,
    "expect_cmd": 224,
    "expect_data": 25
   },
   {
    "cmd": 192,
    "addr": 16,
    "data": 1500,
    "expect_cmd": 224,
    "expect_data": 1500
   },
   {
    "cmd": 192,
    "addr": 17,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 18,
    "data": 63336,
    "expect_cmd": 224,
    "expect_data": 63336
   },
   {
    "cmd": 192,
    "addr": 19,
    "data": 255,
    "expect_cmd": 224,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 20,
    "data": 800,
    "expect_cmd": 224,
    "expect_data": 800
   },
   {
    "cmd": 192,
    "addr": 21,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 22,
    "data": 64936,
    "expect_cmd": 224,
    "expect_data": 64936
   },
   {
    "cmd": 192,
    "addr": 23,
    "data": 255,
    "expect_cmd": 224,
    "expect_data": 255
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
    "data": 84,
    "expect_cmd": 224,
    "expect_data": 84
   },
   {
    "cmd": 192,
    "addr": 34,
    "data": 86,
    "expect_cmd": 224,
    "expect_data": 86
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
    "data": 87,
    "expect_cmd": 224,
    "expect_data": 87
   },
   {
    "cmd": 192,
    "addr": 37,
    "data": 88,
    "expect_cmd": 224,
    "expect_data": 88
   },
   {
    "cmd": 192,
    "addr": 63,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   }
  ],
  "timed": [],
  "final": [
   {
    "cmd": 128,
    "addr": 48,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 223
   },
   {
    "cmd": 128,
    "addr": 49,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 39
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
    "expect_data": 12
   },
   {
    "cmd": 128,
    "addr": 61,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 10
   },
   {
    "cmd": 128,
    "addr": 62,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 8
   },
   {
    "cmd": 128,
    "addr": 63,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 10
   },
   {
    "cmd": 128,
    "addr": 64,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 20192
   },
   {
    "cmd": 192,
    "addr": 60,
    "data": 0,
    "expect_cmd": 224,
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
    "cmd": 192,
    "addr": 61,
    "data": 4660,
    "expect_cmd": 224,
    "expect_data": 4660
   },
   {
    "cmd": 128,
    "addr": 61,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   },
   {
    "cmd": 192,
    "addr": 49,
    "data": 0,
    "expect_cmd": 224,
    "expect_data": 0
   },
   {
    "cmd": 128,
    "addr": 49,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 0
   }
  ]
 }
}
