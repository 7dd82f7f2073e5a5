{
 "symbols": 11,
 "optional_symbols": [],
 "transmitted_symbols": [
  13,
  14,
  15,
  16,
  17,
  18,
  19,
  20,
  21,
  22,
  23
 ],
 "sync_losses": 1,
 "steps": [],
 "step_landing_symbols": []
}
