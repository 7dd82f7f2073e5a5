{
 "symbols": 10,
 "optional_symbols": [
  4,
  5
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
   229,
   229,
   229,
   229
  ],
  [
   230,
   230,
   230,
   230
  ],
  [
   231,
   231,
   231,
   231
  ],
  [
   232,
   232,
   232,
   232
  ],
  [
   233,
   233,
   233,
   233
  ]
 ],
 "discards": [
  14,
  16
 ],
 "refused": 0,
 "sync_losses": [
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
  ],
  [
   0,
   0
  ]
 ],
 "overflows": [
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
 "final_phase": 3200,
 "window_margin_cycles": 16,
 "corrections_out_of_sync": [
  12,
  12,
  16,
  32,
  12
 ]
}
