{
 "symbols": 69,
 "optional_symbols": [
  18,
  19,
  22,
  23,
  24,
  25,
  26,
  27,
  28,
  29,
  30,
  31,
  32,
  33,
  34,
  35,
  37,
  38,
  40,
  41,
  43,
  44,
  46,
  47,
  49,
  50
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
   187,
   187,
   187,
   187
  ],
  [
   188,
   188,
   188,
   188
  ],
  [
   189,
   189,
   189,
   189
  ],
  [
   201,
   201,
   201,
   201
  ],
  [
   202,
   202,
   202,
   202
  ],
  [
   203,
   203,
   203,
   203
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
   225,
   225,
   225,
   225
  ],
  [
   226,
   226,
   226,
   226
  ],
  [
   227,
   227,
   227,
   227
  ],
  [
   228,
   228,
   228,
   228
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
  0,
  26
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
 "final_phase": 5217,
 "window_margin_cycles": 16,
 "corrections_out_of_sync": [
  12,
  8,
  8,
  36,
  12
 ]
}
