{
 "name": "reset_smp",
 "description": "smp_rst_n of each band in turn, alone in mid-traffic while that band sends a symbol, and a converter word in the first smp cycle after each release. Then band 0 is released into a converter at twice its rate, which overflows its FIFO, and is held in reset once more to recover. Last, converter 2 asserts smp_rst_n2 and stops smp_clk2 before its next edge for 223 cycles (420 ns), with a STATUS read while the clock is stopped. That reset is released once the clock runs again, with a converter word in the first smp cycle after the release.",
 "seed": 3,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "ring_period_ps": 10000.0,
 "ring_first_edge_ps": 2500.0,
 "reset_release_ps": 47000.0,
 "traffic_start_ps": 347000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "bands": [
  {
   "band": 0,
   "words_file": "adc0.hex",
   "words": 3975,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 0.0,
   "first_capture_edge": 185,
   "first_word_position": 5,
   "start_delay_cycles": 369.469,
   "gaps": [],
   "clock_segments": [
    [
     2180,
     941.0
    ],
    [
     2980,
     1882.0
    ]
   ]
  },
  {
   "band": 1,
   "words_file": "adc1.hex",
   "words": 3575,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 610.0,
   "first_capture_edge": 185,
   "first_word_position": 5,
   "start_delay_cycles": 370.117,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 2,
   "words_file": "adc2.hex",
   "words": 3353,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 1230.0,
   "first_capture_edge": 184,
   "first_word_position": 5,
   "start_delay_cycles": 368.776,
   "gaps": [],
   "clock_segments": [
    [
     2996,
     419686.0
    ],
    [
     2997,
     1882.0
    ]
   ]
  },
  {
   "band": 3,
   "words_file": "adc3.hex",
   "words": 3575,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 1570.0,
   "first_capture_edge": 184,
   "first_word_position": 5,
   "start_delay_cycles": 369.137,
   "gaps": [],
   "clock_segments": []
  }
 ],
 "resets": [
  {
   "domain": "smp",
   "band": 1,
   "assert_ps": 1532558.0,
   "release_ps": 1613084.0
  },
  {
   "domain": "smp",
   "band": 3,
   "assert_ps": 2209156.0,
   "release_ps": 2289682.0
  },
  {
   "domain": "smp",
   "band": 0,
   "assert_ps": 2886988.0,
   "release_ps": 2967514.0
  },
  {
   "domain": "smp",
   "band": 2,
   "assert_ps": 3563856.0,
   "release_ps": 3644382.0
  },
  {
   "domain": "smp",
   "band": 2,
   "assert_ps": 5640102.0,
   "release_ps": 6090982.0
  },
  {
   "domain": "smp",
   "band": 0,
   "assert_ps": 4091468.0,
   "release_ps": 4178040.0
  },
  {
   "domain": "smp",
   "band": 0,
   "assert_ps": 4817920.0,
   "release_ps": 4962434.0
  }
 ],
 "ring": {
  "setup": [],
  "timed": [
   {
    "cmd": 128,
    "addr": 48,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 187,
    "at_ps": 5740102.0
   }
  ],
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
    "expect_data": null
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
    "expect_data": null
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
    "expect_data": 3739
   }
  ]
 }
}
