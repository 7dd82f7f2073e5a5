{
 "symbols": 0,
 "optional_symbols": [],
 "transmitted_symbols": [],
 "discards": [
  62,
  62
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
 "final_phase": 3365,
 "window_margin_cycles": 18,
 "corrections_out_of_sync": [
  0,
  0,
  0,
  0,
  0
 ]
}
