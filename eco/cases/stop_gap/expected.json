{
 "symbols": 49,
 "optional_symbols": [],
 "transmitted_symbols": [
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
   95,
   95,
   95,
   95
  ],
  [
   96,
   96,
   96,
   96
  ],
  [
   97,
   97,
   97,
   97
  ],
  [
   98,
   98,
   98,
   98
  ],
  [
   99,
   99,
   99,
   99
  ],
  [
   100,
   100,
   100,
   100
  ],
  [
   101,
   101,
   101,
   101
  ],
  [
   102,
   102,
   102,
   102
  ],
  [
   103,
   103,
   103,
   103
  ],
  [
   104,
   104,
   104,
   104
  ],
  [
   105,
   105,
   105,
   105
  ],
  [
   106,
   106,
   106,
   106
  ],
  [
   107,
   107,
   107,
   107
  ],
  [
   108,
   108,
   108,
   108
  ],
  [
   109,
   109,
   109,
   109
  ],
  [
   110,
   110,
   110,
   110
  ],
  [
   111,
   111,
   111,
   111
  ],
  [
   113,
   113,
   113,
   113
  ],
  [
   114,
   114,
   114,
   114
  ],
  [
   115,
   115,
   115,
   115
  ],
  [
   116,
   116,
   116,
   116
  ],
  [
   117,
   117,
   117,
   117
  ],
  [
   120,
   120,
   120,
   120
  ],
  [
   121,
   121,
   121,
   121
  ],
  [
   122,
   122,
   122,
   122
  ],
  [
   123,
   123,
   123,
   123
  ],
  [
   124,
   124,
   124,
   124
  ],
  [
   125,
   125,
   125,
   125
  ],
  [
   129,
   129,
   129,
   129
  ],
  [
   130,
   130,
   130,
   130
  ],
  [
   131,
   131,
   131,
   131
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
   134,
   134,
   134,
   134
  ],
  [
   135,
   135,
   135,
   135
  ],
  [
   136,
   136,
   136,
   136
  ],
  [
   137,
   137,
   137,
   137
  ],
  [
   138,
   138,
   138,
   138
  ],
  [
   139,
   139,
   139,
   139
  ]
 ],
 "discards": [
  82,
  82
 ],
 "refused": 0,
 "sync_losses": [
  [
   0,
   0
  ],
  [
   2,
   2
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
 "final_phase": 17963,
 "window_margin_cycles": 16,
 "corrections_out_of_sync": [
  0,
  0,
  0,
  0,
  0
 ]
}
