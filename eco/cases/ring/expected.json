{
 "symbols": 0,
 "optional_symbols": [],
 "transmitted_symbols": [],
 "discards": [
  39,
  39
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
  "0": [
   "fwd",
   "fwd",
   "bwd",
   "bwd",
   "fwd",
   "bwd",
   "fwd",
   "bwd",
   "bwd",
   "fwd",
   "fwd",
   "fwd"
  ],
  "1": [
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "fwd",
   "fwd",
   "bwd",
   "fwd",
   "bwd",
   "bwd"
  ],
  "2": [
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "bwd",
   "fwd",
   "bwd"
  ],
  "3": [
   "fwd",
   "bwd",
   "fwd",
   "bwd",
   "bwd",
   "fwd",
   "fwd",
   "bwd",
   "bwd",
   "bwd"
  ]
 },
 "step_symbols": {
  "0": [
   [
    11,
    12
   ],
   [
    14,
    15
   ],
   [
    17,
    18
   ],
   [
    20,
    21
   ],
   [
    23,
    24
   ],
   [
    26,
    27
   ],
   [
    29,
    30
   ],
   [
    32,
    33
   ],
   [
    35,
    36
   ],
   [
    38,
    39
   ],
   [
    41,
    42
   ],
   [
    44,
    45
   ]
  ],
  "1": [
   [
    14,
    15
   ],
   [
    17,
    18
   ],
   [
    20,
    21
   ],
   [
    23,
    24
   ],
   [
    26,
    27
   ],
   [
    29,
    30
   ],
   [
    32,
    33
   ],
   [
    38,
    39
   ],
   [
    41,
    42
   ],
   [
    44,
    45
   ]
  ],
  "2": [
   [
    11,
    12
   ],
   [
    14,
    15
   ],
   [
    23,
    24
   ],
   [
    26,
    27
   ],
   [
    32,
    33
   ],
   [
    35,
    36
   ],
   [
    38,
    39
   ],
   [
    44,
    45
   ]
  ],
  "3": [
   [
    11,
    12
   ],
   [
    14,
    15
   ],
   [
    17,
    18
   ],
   [
    20,
    21
   ],
   [
    23,
    24
   ],
   [
    26,
    27
   ],
   [
    29,
    30
   ],
   [
    32,
    33
   ],
   [
    35,
    36
   ],
   [
    44,
    45
   ]
  ]
 },
 "figures": {},
 "final_phase": 20192,
 "window_margin_cycles": 16,
 "corrections_out_of_sync": [
  0,
  0,
  0,
  0,
  0
 ]
}
