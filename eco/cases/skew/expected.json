{
 "symbols": 55,
 "optional_symbols": [
  21,
  22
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
  ],
  [
   72,
   72,
   72,
   72
  ],
  [
   73,
   73,
   73,
   73
  ],
  [
   74,
   74,
   74,
   74
  ],
  [
   75,
   75,
   75,
   75
  ],
  [
   76,
   76,
   76,
   76
  ],
  [
   77,
   77,
   77,
   77
  ],
  [
   78,
   78,
   78,
   78
  ],
  [
   79,
   79,
   79,
   79
  ],
  [
   80,
   80,
   80,
   80
  ],
  [
   81,
   81,
   81,
   81
  ],
  [
   82,
   82,
   82,
   82
  ],
  [
   83,
   83,
   83,
   83
  ],
  [
   84,
   84,
   84,
   84
  ],
  [
   85,
   85,
   85,
   85
  ],
  [
   86,
   86,
   86,
   86
  ],
  [
   87,
   87,
   87,
   87
  ],
  [
   88,
   88,
   88,
   88
  ],
  [
   89,
   89,
   89,
   89
  ],
  [
   90,
   90,
   90,
   90
  ],
  [
   91,
   91,
   91,
   91
  ],
  [
   92,
   92,
   92,
   92
  ],
  [
   93,
   93,
   93,
   93
  ],
  [
   94,
   94,
   94,
   94
  ],
  [
   95,
   95,
   95,
   95
  ]
 ],
 "discards": [
  32,
  34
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
 "final_phase": 32518,
 "window_margin_cycles": 2,
 "corrections_out_of_sync": [
  0,
  0,
  1,
  1,
  0
 ]
}
