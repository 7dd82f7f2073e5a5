{
 "name": "resync",
 "description": "Band 2 loses sync just after its pilot sum reached the joint estimate, so the correction for that symbol reaches a band that is out of sync. A gap of three words in the middle of its next acquisition restarts it while the other three bands stay in sync, and it acquires again from its preset frequency and rejoins. Later smp_rst_n1 is pulsed and band 1 rejoins with its first symbol in the other bands' group, and the bands in sync keep their correction while band 1 is measured and its groups are discarded. From symbol 120 on, band 1's carrier is 4,000 NCO units lower and band 2's 4,000 higher (6.9 degrees a symbol). Two checks of each in a row find it beyond the limit on the same side, so it leaves the active set and its groups are discarded until it has been measured again. From symbol 172 on, band 3's carrier is 4,000 NCO units lower and band 0's 12,000 higher (20.6 degrees a symbol), and band 0 leaves on its first check beyond 45 degrees.",
 "seed": 12,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "ring_period_ps": 10000.0,
 "ring_first_edge_ps": 2500.0,
 "reset_release_ps": 47000.0,
 "traffic_start_ps": 667000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "bands": [
  {
   "band": 0,
   "words_file": "adc0.hex",
   "words": 4395,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 0.0,
   "first_capture_edge": 355,
   "first_word_position": 5,
   "start_delay_cycles": 709.469,
   "gaps": [],
   "clock_segments": []
  },
  {
   "band": 1,
   "words_file": "adc1.hex",
   "words": 4391,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 610.0,
   "first_capture_edge": 355,
   "first_word_position": 5,
   "start_delay_cycles": 710.117,
   "gaps": [
    [
     1393,
     4
    ]
   ],
   "clock_segments": []
  },
  {
   "band": 2,
   "words_file": "adc2.hex",
   "words": 4382,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 1230.0,
   "first_capture_edge": 354,
   "first_word_position": 5,
   "start_delay_cycles": 708.776,
   "gaps": [
    [
     799,
     10
    ],
    [
     869,
     3
    ]
   ],
   "clock_segments": []
  },
  {
   "band": 3,
   "words_file": "adc3.hex",
   "words": 4395,
   "ppm": 0.0,
   "smp_period_ps": 1882.0,
   "smp_first_edge_ps": 1570.0,
   "first_capture_edge": 354,
   "first_word_position": 5,
   "start_delay_cycles": 709.137,
   "gaps": [],
   "clock_segments": []
  }
 ],
 "resets": [
  {
   "domain": "smp",
   "band": 1,
   "assert_ps": 3245178.0,
   "release_ps": 3280536.0
  }
 ],
 "ring": {
  "setup": [
   {
    "cmd": 192,
    "addr": 20,
    "data": 62536,
    "expect_cmd": 224,
    "expect_data": 62536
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
    "expect_data": 2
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
    "expect_data": 17491
   }
  ]
 }
}
