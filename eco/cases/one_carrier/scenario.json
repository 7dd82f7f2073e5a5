{
 "name": "one_carrier",
 "description": "All four converters on one carrier, 8.25e-5 cycles a sample below nominal, at 239 degrees, with FREQ_INIT preset to that offset in bands 0, 2 and 3 and 8.1e-5 above it in band 1, and FREQ_SHIFT 4. Converter 0 starts 532 words after the others, after a pulse of smp_rst_n0 that makes band 0 acquire from the preset frequency. Later smp_rst_n3 is pulsed twice while converter 3 goes on sending. Then converter 1 stops for 30 symbols, and smp_rst_n0, smp_rst_n2 and smp_rst_n3 are pulsed together while it is stopped. Last, smp_rst_n1 is pulsed and band 1 acquires from its own FREQ_INIT. Every released symbol must carry the four bands on one phase, the sent one once the loop has settled.",
 "seed": 13,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "ring_period_ps": 10000.0,
 "ring_first_edge_ps": 2500.0,
 "reset_release_ps": 47000.0,
 "traffic_start_ps": 707000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "bands": [
  {
   "band": 0,
   "words_file": "adc0.hex",
   "words": 6050,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 0.0,
   "first_capture_edge": 908,
   "first_word_position": 537,
   "start_delay_cycles": 1815.469,
   "gaps": [
    [
     2910,
     13
    ]
   ],
   "clock_segments": []
  },
  {
   "band": 1,
   "words_file": "adc1.hex",
   "words": 5982,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 610.0,
   "first_capture_edge": 376,
   "first_word_position": 5,
   "start_delay_cycles": 752.117,
   "gaps": [
    [
     3315,
     600
    ],
    [
     3942,
     13
    ]
   ],
   "clock_segments": []
  },
  {
   "band": 2,
   "words_file": "adc2.hex",
   "words": 6582,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 1230.0,
   "first_capture_edge": 376,
   "first_word_position": 5,
   "start_delay_cycles": 752.776,
   "gaps": [
    [
     3442,
     13
    ]
   ],
   "clock_segments": []
  },
  {
   "band": 3,
   "words_file": "adc3.hex",
   "words": 6556,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 1570.0,
   "first_capture_edge": 375,
   "first_word_position": 5,
   "start_delay_cycles": 751.137,
   "gaps": [
    [
     1442,
     13
    ],
    [
     2029,
     13
    ],
    [
     3416,
     13
    ]
   ],
   "clock_segments": []
  }
 ],
 "resets": [
  {
   "domain": "smp",
   "band": 0,
   "assert_ps": 887032.0,
   "release_ps": 924672.0
  },
  {
   "domain": "smp",
   "band": 3,
   "assert_ps": 3396698.0,
   "release_ps": 3422646.0
  },
  {
   "domain": "smp",
   "band": 3,
   "assert_ps": 4525898.0,
   "release_ps": 4551846.0
  },
  {
   "domain": "smp",
   "band": 0,
   "assert_ps": 7161010.0,
   "release_ps": 7186958.0
  },
  {
   "domain": "smp",
   "band": 2,
   "assert_ps": 7162240.0,
   "release_ps": 7188188.0
  },
  {
   "domain": "smp",
   "band": 3,
   "assert_ps": 7160698.0,
   "release_ps": 7186646.0
  },
  {
   "domain": "smp",
   "band": 1,
   "assert_ps": 9231820.0,
   "release_ps": 9257768.0
  }
 ],
 "ring": {
  "setup": [
   {
    "cmd": 192,
    "addr": 3,
    "data": 4,
    "expect_cmd": 224,
    "expect_data": 4
   },
   {
    "cmd": 192,
    "addr": 16,
    "data": 64152,
    "expect_cmd": 224,
    "expect_data": 64152
   },
   {
    "cmd": 192,
    "addr": 17,
    "data": 255,
    "expect_cmd": 224,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 18,
    "data": 65511,
    "expect_cmd": 224,
    "expect_data": 65511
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
    "data": 64152,
    "expect_cmd": 224,
    "expect_data": 64152
   },
   {
    "cmd": 192,
    "addr": 21,
    "data": 255,
    "expect_cmd": 224,
    "expect_data": 255
   },
   {
    "cmd": 192,
    "addr": 22,
    "data": 64152,
    "expect_cmd": 224,
    "expect_data": 64152
   },
   {
    "cmd": 192,
    "addr": 23,
    "data": 255,
    "expect_cmd": 224,
    "expect_data": 255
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
    "expect_data": 34764
   }
  ]
 }
}
