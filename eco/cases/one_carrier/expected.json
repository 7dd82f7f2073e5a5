{
 "symbols": 93,
 "optional_symbols": [
  7,
  8,
  51,
  52,
  69,
  70
 ],
 "transmitted_symbols": [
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
  ],
  [
   140,
   140,
   140,
   140
  ],
  [
   141,
   141,
   141,
   141
  ],
  [
   142,
   142,
   142,
   142
  ],
  [
   143,
   143,
   143,
   143
  ],
  [
   144,
   144,
   144,
   144
  ],
  [
   145,
   145,
   145,
   145
  ],
  [
   146,
   146,
   146,
   146
  ],
  [
   147,
   147,
   147,
   147
  ],
  [
   148,
   148,
   148,
   148
  ],
  [
   149,
   149,
   149,
   149
  ],
  [
   150,
   150,
   150,
   150
  ],
  [
   151,
   151,
   151,
   151
  ],
  [
   152,
   152,
   152,
   152
  ],
  [
   153,
   153,
   153,
   153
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
   207,
   207,
   207,
   207
  ],
  [
   208,
   208,
   208,
   208
  ],
  [
   209,
   209,
   209,
   209
  ],
  [
   210,
   210,
   210,
   210
  ],
  [
   211,
   211,
   211,
   211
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
  ],
  [
   220,
   220,
   220,
   220
  ],
  [
   221,
   221,
   221,
   221
  ],
  [
   222,
   222,
   222,
   222
  ],
  [
   223,
   223,
   223,
   223
  ],
  [
   224,
   224,
   224,
   224
  ],
  [
   307,
   307,
   307,
   307
  ],
  [
   308,
   308,
   308,
   308
  ],
  [
   309,
   309,
   309,
   309
  ],
  [
   310,
   310,
   310,
   310
  ],
  [
   311,
   311,
   311,
   311
  ],
  [
   312,
   312,
   312,
   312
  ],
  [
   313,
   313,
   313,
   313
  ],
  [
   314,
   314,
   314,
   314
  ],
  [
   315,
   315,
   315,
   315
  ],
  [
   316,
   316,
   316,
   316
  ],
  [
   317,
   317,
   317,
   317
  ],
  [
   318,
   318,
   318,
   318
  ],
  [
   319,
   319,
   319,
   319
  ],
  [
   320,
   320,
   320,
   320
  ],
  [
   321,
   321,
   321,
   321
  ],
  [
   322,
   322,
   322,
   322
  ],
  [
   323,
   323,
   323,
   323
  ],
  [
   324,
   324,
   324,
   324
  ],
  [
   325,
   325,
   325,
   325
  ],
  [
   326,
   326,
   326,
   326
  ],
  [
   327,
   327,
   327,
   327
  ],
  [
   328,
   328,
   328,
   328
  ],
  [
   329,
   329,
   329,
   329
  ]
 ],
 "discards": [
  218,
  224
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
 "final_phase": 34764,
 "window_margin_cycles": 17,
 "corrections_out_of_sync": [
  0,
  0,
  6,
  6,
  0
 ],
 "lane_phase": {
  "limit_degrees": 6.0,
  "from_symbol": 20,
  "spread_degrees": 5.28,
  "error_degrees": 3.81
 }
}
