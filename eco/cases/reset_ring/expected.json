{
 "symbols": 51,
 "optional_symbols": [],
 "transmitted_symbols": [
  [
   9,
   9,
   9,
   9
  ],
  [
   10,
   10,
   10,
   10
  ],
  [
   11,
   11,
   11,
   11
  ],
  [
   12,
   12,
   12,
   12
  ],
  [
   13,
   13,
   13,
   13
  ],
  [
   14,
   14,
   14,
   14
  ],
  [
   15,
   15,
   15,
   15
  ],
  [
   16,
   16,
   16,
   16
  ],
  [
   17,
   17,
   17,
   17
  ],
  [
   18,
   18,
   18,
   18
  ],
  [
   19,
   19,
   19,
   19
  ],
  [
   20,
   20,
   20,
   20
  ],
  [
   21,
   21,
   21,
   21
  ],
  [
   22,
   22,
   22,
   22
  ],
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
   30,
   30,
   30,
   30
  ],
  [
   31,
   31,
   31,
   31
  ],
  [
   32,
   32,
   32,
   32
  ],
  [
   33,
   33,
   33,
   33
  ],
  [
   34,
   34,
   34,
   34
  ],
  [
   35,
   35,
   35,
   35
  ],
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
  ]
 ],
 "discards": [
  0,
  0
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
 "final_phase": 22270,
 "window_margin_cycles": 16,
 "corrections_out_of_sync": [
  0,
  0,
  0,
  0,
  0
 ]
}
