{
 "symbols": 56,
 "optional_symbols": [
  20,
  21,
  25,
  26,
  30,
  31,
  35,
  36,
  37,
  38,
  39
 ],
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
   97,
   97,
   97,
   97
  ],
  [
   132,
   132,
   132,
   132
  ],
  [
   133,
   133,
   133,
   133
  ],
  [
   156,
   156,
   156,
   156
  ],
  [
   157,
   157,
   157,
   157
  ],
  [
   158,
   158,
   158,
   158
  ],
  [
   159,
   159,
   159,
   159
  ],
  [
   160,
   160,
   160,
   160
  ],
  [
   161,
   161,
   161,
   161
  ],
  [
   162,
   162,
   162,
   162
  ],
  [
   163,
   163,
   163,
   163
  ],
  [
   164,
   164,
   164,
   164
  ],
  [
   165,
   165,
   165,
   165
  ],
  [
   166,
   166,
   166,
   166
  ],
  [
   167,
   167,
   167,
   167
  ],
  [
   168,
   168,
   168,
   168
  ],
  [
   169,
   169,
   169,
   169
  ],
  [
   170,
   170,
   170,
   170
  ],
  [
   171,
   171,
   171,
   171
  ],
  [
   172,
   172,
   172,
   172
  ]
 ],
 "discards": [
  108,
  120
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
 "final_phase": 5366,
 "window_margin_cycles": 16,
 "corrections_out_of_sync": [
  1,
  0,
  6,
  5,
  0
 ]
}
