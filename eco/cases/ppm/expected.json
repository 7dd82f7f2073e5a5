{
 "symbols": 36,
 "optional_symbols": [],
 "transmitted_symbols": [
  [
   36,
   36,
   36,
   36
  ],
  [
   37,
   37,
   37,
   37
  ],
  [
   38,
   38,
   38,
   38
  ],
  [
   39,
   39,
   39,
   39
  ],
  [
   40,
   40,
   40,
   40
  ],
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
  ],
  [
   60,
   60,
   60,
   60
  ],
  [
   61,
   61,
   61,
   61
  ],
  [
   62,
   62,
   62,
   62
  ],
  [
   63,
   63,
   63,
   63
  ],
  [
   64,
   64,
   64,
   64
  ],
  [
   65,
   65,
   65,
   65
  ],
  [
   66,
   66,
   66,
   66
  ],
  [
   67,
   67,
   67,
   67
  ],
  [
   68,
   68,
   68,
   68
  ],
  [
   69,
   69,
   69,
   69
  ],
  [
   70,
   70,
   70,
   70
  ],
  [
   71,
   71,
   71,
   71
  ]
 ],
 "discards": [
  28,
  28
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
 "final_phase": 6033,
 "window_margin_cycles": 17,
 "corrections_out_of_sync": [
  0,
  0,
  0,
  0,
  0
 ]
}
