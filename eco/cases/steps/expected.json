{
 "symbols": 3,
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
  ]
 ],
 "discards": [
  60,
  60
 ],
 "refused": 0,
 "sync_losses": [
  [
   0,
   0
  ],
  [
   1,
   1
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
  "0": [
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd"
  ],
  "1": [
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd",
   "fwd"
  ],
  "2": [
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd"
  ],
  "3": [
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd"
  ]
 },
 "step_symbols": {
  "0": [
   [
    9,
    10
   ],
   [
    10,
    11
   ],
   [
    11,
    12
   ],
   [
    12,
    13
   ],
   [
    13,
    14
   ],
   [
    14,
    15
   ],
   [
    15,
    16
   ],
   [
    16,
    17
   ],
   [
    17,
    18
   ],
   [
    18,
    19
   ],
   [
    19,
    20
   ],
   [
    20,
    21
   ],
   [
    21,
    22
   ],
   [
    22,
    23
   ],
   [
    23,
    24
   ],
   [
    24,
    25
   ],
   [
    25,
    26
   ],
   [
    26,
    27
   ],
   [
    27,
    28
   ],
   [
    28,
    29
   ],
   [
    29,
    30
   ],
   [
    30,
    31
   ],
   [
    31,
    32
   ],
   [
    32,
    33
   ],
   [
    33,
    34
   ],
   [
    34,
    35
   ],
   [
    35,
    36
   ],
   [
    36,
    37
   ],
   [
    37,
    38
   ],
   [
    38,
    39
   ],
   [
    39,
    40
   ],
   [
    40,
    41
   ],
   [
    41,
    42
   ],
   [
    42,
    43
   ],
   [
    43,
    44
   ],
   [
    44,
    45
   ],
   [
    45,
    46
   ],
   [
    46,
    47
   ],
   [
    47,
    48
   ],
   [
    48,
    49
   ],
   [
    49,
    50
   ],
   [
    50,
    51
   ],
   [
    51,
    52
   ],
   [
    52,
    53
   ],
   [
    53,
    54
   ],
   [
    54,
    55
   ],
   [
    55,
    56
   ],
   [
    56,
    57
   ],
   [
    57,
    58
   ],
   [
    58,
    59
   ],
   [
    59,
    60
   ],
   [
    60,
    61
   ],
   [
    61,
    62
   ],
   [
    62,
    63
   ],
   [
    63,
    64
   ],
   [
    64,
    65
   ],
   [
    65,
    66
   ],
   [
    66,
    67
   ],
   [
    67,
    68
   ],
   [
    68,
    69
   ],
   [
    69,
    70
   ],
   [
    70,
    71
   ]
  ],
  "1": [
   [
    9,
    10
   ],
   [
    10,
    11
   ],
   [
    11,
    12
   ],
   [
    12,
    13
   ],
   [
    13,
    14
   ],
   [
    14,
    15
   ],
   [
    15,
    16
   ],
   [
    16,
    17
   ],
   [
    17,
    18
   ],
   [
    18,
    19
   ],
   [
    19,
    20
   ],
   [
    20,
    21
   ],
   [
    21,
    22
   ],
   [
    22,
    23
   ],
   [
    23,
    24
   ],
   [
    24,
    25
   ],
   [
    25,
    26
   ],
   [
    26,
    27
   ],
   [
    27,
    28
   ],
   [
    28,
    29
   ],
   [
    29,
    30
   ],
   [
    30,
    31
   ],
   [
    31,
    32
   ],
   [
    32,
    33
   ],
   [
    33,
    34
   ],
   [
    34,
    35
   ],
   [
    35,
    36
   ],
   [
    36,
    37
   ],
   [
    37,
    38
   ],
   [
    38,
    39
   ],
   [
    39,
    40
   ],
   [
    40,
    41
   ],
   [
    41,
    42
   ],
   [
    42,
    43
   ],
   [
    53,
    54
   ],
   [
    54,
    55
   ],
   [
    55,
    56
   ],
   [
    56,
    57
   ],
   [
    57,
    58
   ],
   [
    58,
    59
   ],
   [
    59,
    60
   ],
   [
    60,
    61
   ],
   [
    61,
    62
   ],
   [
    62,
    63
   ],
   [
    63,
    64
   ],
   [
    64,
    65
   ],
   [
    65,
    66
   ],
   [
    66,
    67
   ],
   [
    67,
    68
   ],
   [
    68,
    69
   ],
   [
    69,
    70
   ],
   [
    70,
    71
   ]
  ],
  "2": [
   [
    9,
    10
   ],
   [
    10,
    11
   ],
   [
    11,
    12
   ],
   [
    12,
    13
   ],
   [
    13,
    14
   ],
   [
    14,
    15
   ],
   [
    15,
    16
   ],
   [
    16,
    17
   ],
   [
    17,
    18
   ],
   [
    18,
    19
   ],
   [
    19,
    20
   ],
   [
    20,
    21
   ],
   [
    21,
    22
   ],
   [
    22,
    23
   ],
   [
    23,
    24
   ],
   [
    24,
    25
   ],
   [
    25,
    26
   ],
   [
    26,
    27
   ],
   [
    27,
    28
   ],
   [
    28,
    29
   ],
   [
    31,
    32
   ],
   [
    32,
    33
   ],
   [
    33,
    34
   ],
   [
    34,
    35
   ],
   [
    35,
    36
   ],
   [
    36,
    37
   ],
   [
    37,
    38
   ],
   [
    38,
    39
   ],
   [
    39,
    40
   ],
   [
    40,
    41
   ],
   [
    41,
    42
   ],
   [
    42,
    43
   ],
   [
    43,
    44
   ],
   [
    44,
    45
   ],
   [
    45,
    46
   ],
   [
    46,
    47
   ],
   [
    47,
    48
   ],
   [
    48,
    49
   ],
   [
    49,
    50
   ],
   [
    50,
    51
   ],
   [
    51,
    52
   ],
   [
    52,
    53
   ],
   [
    53,
    54
   ],
   [
    54,
    55
   ],
   [
    55,
    56
   ],
   [
    56,
    57
   ],
   [
    57,
    58
   ],
   [
    58,
    59
   ],
   [
    59,
    60
   ],
   [
    60,
    61
   ],
   [
    61,
    62
   ],
   [
    62,
    63
   ],
   [
    63,
    64
   ],
   [
    64,
    65
   ],
   [
    65,
    66
   ],
   [
    66,
    67
   ],
   [
    67,
    68
   ],
   [
    68,
    69
   ],
   [
    69,
    70
   ],
   [
    70,
    71
   ]
  ],
  "3": [
   [
    9,
    10
   ],
   [
    10,
    11
   ],
   [
    11,
    12
   ],
   [
    12,
    13
   ],
   [
    13,
    14
   ],
   [
    14,
    15
   ],
   [
    15,
    16
   ],
   [
    16,
    17
   ],
   [
    17,
    18
   ],
   [
    18,
    19
   ],
   [
    19,
    20
   ],
   [
    20,
    21
   ],
   [
    21,
    22
   ],
   [
    22,
    23
   ],
   [
    23,
    24
   ],
   [
    24,
    25
   ],
   [
    25,
    26
   ],
   [
    26,
    27
   ],
   [
    27,
    28
   ],
   [
    28,
    29
   ],
   [
    29,
    30
   ],
   [
    30,
    31
   ],
   [
    31,
    32
   ],
   [
    32,
    33
   ],
   [
    33,
    34
   ],
   [
    34,
    35
   ],
   [
    35,
    36
   ],
   [
    36,
    37
   ],
   [
    37,
    38
   ],
   [
    38,
    39
   ],
   [
    39,
    40
   ],
   [
    40,
    41
   ],
   [
    41,
    42
   ],
   [
    42,
    43
   ],
   [
    43,
    44
   ],
   [
    44,
    45
   ],
   [
    45,
    46
   ],
   [
    46,
    47
   ],
   [
    47,
    48
   ],
   [
    48,
    49
   ],
   [
    49,
    50
   ],
   [
    50,
    51
   ],
   [
    51,
    52
   ],
   [
    52,
    53
   ],
   [
    53,
    54
   ],
   [
    54,
    55
   ],
   [
    55,
    56
   ],
   [
    56,
    57
   ],
   [
    57,
    58
   ],
   [
    58,
    59
   ],
   [
    59,
    60
   ],
   [
    60,
    61
   ],
   [
    61,
    62
   ],
   [
    62,
    63
   ],
   [
    63,
    64
   ],
   [
    64,
    65
   ],
   [
    65,
    66
   ],
   [
    66,
    67
   ],
   [
    67,
    68
   ],
   [
    68,
    69
   ],
   [
    69,
    70
   ],
   [
    70,
    71
   ]
  ]
 },
 "figures": {},
 "final_phase": 15572,
 "window_margin_cycles": 16,
 "corrections_out_of_sync": [
  0,
  0,
  1,
  1,
  0
 ]
}
