{
 "symbols": 21,
 "optional_symbols": [],
 "transmitted_symbols": [
  9,
  10,
  11,
  12,
  13,
  14,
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
  36,
  37,
  38,
  39
 ],
 "sync_losses": 0,
 "steps": [],
 "step_landing_symbols": []
}
