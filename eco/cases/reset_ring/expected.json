{
 "symbols": 19,
 "optional_symbols": [],
 "transmitted_symbols": [
  [
   41,
   41,
   41,
   41
  ],
  [
   42,
   42,
   42,
   42
  ],
  [
   43,
   43,
   43,
   43
  ],
  [
   44,
   44,
   44,
   44
  ],
  [
   45,
   45,
   45,
   45
  ],
  [
   46,
   46,
   46,
   46
  ],
  [
   47,
   47,
   47,
   47
  ],
  [
   48,
   48,
   48,
   48
  ],
  [
   49,
   49,
   49,
   49
  ],
  [
   50,
   50,
   50,
   50
  ],
  [
   51,
   51,
   51,
   51
  ],
  [
   52,
   52,
   52,
   52
  ],
  [
   53,
   53,
   53,
   53
  ],
  [
   54,
   54,
   54,
   54
  ],
  [
   55,
   55,
   55,
   55
  ],
  [
   56,
   56,
   56,
   56
  ],
  [
   57,
   57,
   57,
   57
  ],
  [
   58,
   58,
   58,
   58
  ],
  [
   59,
   59,
   59,
   59
  ]
 ],
 "discards": [
  32,
  32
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
 "final_phase": 15401,
 "window_margin_cycles": 16,
 "corrections_out_of_sync": [
  0,
  0,
  0,
  0,
  0
 ]
}
