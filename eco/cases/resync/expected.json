{
 "symbols": 55,
 "optional_symbols": [
  3,
  4,
  23,
  24,
  46,
  47
 ],
 "transmitted_symbols": [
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
   154,
   154,
   154,
   154
  ],
  [
   155,
   155,
   155,
   155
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
   212,
   212,
   212,
   212
  ],
  [
   213,
   213,
   213,
   213
  ],
  [
   214,
   214,
   214,
   214
  ],
  [
   215,
   215,
   215,
   215
  ],
  [
   216,
   216,
   216,
   216
  ],
  [
   217,
   217,
   217,
   217
  ],
  [
   218,
   218,
   218,
   218
  ],
  [
   219,
   219,
   219,
   219
  ]
 ],
 "discards": [
  156,
  162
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
 "final_phase": 17491,
 "window_margin_cycles": 16,
 "corrections_out_of_sync": [
  0,
  0,
  2,
  2,
  0
 ]
}
