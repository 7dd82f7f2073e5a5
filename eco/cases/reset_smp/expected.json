{
 "symbols": 14,
 "optional_symbols": [
  6,
  7,
  8
 ],
 "transmitted_symbols": [
  [
   23,
   23,
   23,
   23
  ],
  [
   24,
   24,
   24,
   24
  ],
  [
   25,
   25,
   25,
   25
  ],
  [
   26,
   26,
   26,
   26
  ],
  [
   27,
   27,
   27,
   27
  ],
  [
   28,
   28,
   28,
   28
  ],
  [
   29,
   29,
   29,
   29
  ],
  [
   139,
   139,
   139,
   139
  ],
  [
   173,
   173,
   173,
   173
  ],
  [
   174,
   174,
   174,
   174
  ],
  [
   175,
   175,
   175,
   175
  ],
  [
   176,
   176,
   176,
   176
  ],
  [
   177,
   177,
   177,
   177
  ],
  [
   178,
   178,
   178,
   178
  ]
 ],
 "discards": [
  156,
  160
 ],
 "refused": 0,
 "sync_losses": [
  [
   295,
   311
  ],
  [
   0,
   0
  ],
  [
   0,
   0
  ],
  [
   0,
   0
  ]
 ],
 "overflows": [
  [
   316,
   341
  ],
  [
   0,
   0
  ],
  [
   0,
   0
  ],
  [
   0,
   0
  ]
 ],
 "steps": {
  "0": [],
  "1": [],
  "2": [],
  "3": []
 },
 "step_symbols": {
  "0": [],
  "1": [],
  "2": [],
  "3": []
 },
 "figures": {},
 "final_phase": 3739,
 "window_margin_cycles": 16,
 "corrections_out_of_sync": [
  1,
  0,
  6,
  5,
  0
 ]
}
