{
 "name": "reset_core",
 "description": "core_rst_n alone in mid-traffic, a ring read in the first ring cycle after it ends, and converter words in the first cycles after it ends. Then core resets of 2 to 8 cycles while symbols flow, most of them while a joint estimate is in the CORDIC, each followed by a fresh acquisition. Last, a read of ID that the register file answers before a core reset of 2 cycles, which falls 2 ns before the ring node takes the read data. The read must return the ID.",
 "seed": 2,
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
   "words": 4675,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 0.0,
   "first_capture_edge": 185,
   "first_word_position": 5,
   "start_delay_cycles": 369.469,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 1,
   "words_file": "adc1.hex",
   "words": 4675,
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
   "words": 4675,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 1230.0,
   "first_capture_edge": 184,
   "first_word_position": 5,
   "start_delay_cycles": 368.776,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 3,
   "words_file": "adc3.hex",
   "words": 4675,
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
   "domain": "core",
   "assert_ps": 1487080.0,
   "release_ps": 1689636.0
  },
  {
   "domain": "core",
   "assert_ps": 2286230.0,
   "release_ps": 2288112.0
  },
  {
   "domain": "core",
   "assert_ps": 2814131.0,
   "release_ps": 2816954.0
  },
  {
   "domain": "core",
   "assert_ps": 3338268.0,
   "release_ps": 3342032.0
  },
  {
   "domain": "core",
   "assert_ps": 3866169.0,
   "release_ps": 3870874.0
  },
  {
   "domain": "core",
   "assert_ps": 4392188.0,
   "release_ps": 4397834.0
  },
  {
   "domain": "core",
   "assert_ps": 4920089.0,
   "release_ps": 4926676.0
  },
  {
   "domain": "core",
   "assert_ps": 5446108.0,
   "release_ps": 5453636.0
  },
  {
   "domain": "core",
   "assert_ps": 5986242.0,
   "release_ps": 5988124.0
  },
  {
   "domain": "core",
   "assert_ps": 6519789.0,
   "release_ps": 6524494.0
  },
  {
   "domain": "core",
   "assert_ps": 7053336.0,
   "release_ps": 7060864.0
  },
  {
   "domain": "core",
   "assert_ps": 7586883.0,
   "release_ps": 7589706.0
  },
  {
   "domain": "core",
   "assert_ps": 8100500.0,
   "release_ps": 8102382.0
  }
 ],
 "ring": {
  "setup": [],
  "timed": [
   {
    "cmd": 128,
    "addr": 0,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 4052,
    "retry": true,
    "at_ps": 1689636.0
   },
   {
    "cmd": 128,
    "addr": 0,
    "data": 0,
    "expect_cmd": 160,
    "expect_data": 4052,
    "at_ps": 8021500.0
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
    "expect_data": 3200
   }
  ]
 }
}
