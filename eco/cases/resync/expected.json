{
 "symbols": 34,
 "optional_symbols": [],
 "transmitted_symbols": [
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
   112,
   112,
   112,
   112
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
   118,
   118,
   118,
   118
  ],
  [
   119,
   119,
   119,
   119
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
   126,
   126,
   126,
   126
  ],
  [
   127,
   127,
   127,
   127
  ],
  [
   128,
   128,
   128,
   128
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
  97,
  97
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
   2,
   2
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
 "final_phase": 18126,
 "window_margin_cycles": 16,
 "corrections_out_of_sync": [
  0,
  0,
  2,
  2,
  0
 ]
}
