{
 "symbols": 15,
 "optional_symbols": [
  3
 ],
 "transmitted_symbols": [
  9,
  10,
  21,
  22,
  33,
  34,
  35,
  36,
  37,
  38,
  39,
  40,
  41,
  42,
  43
 ],
 "sync_losses": 2,
 "steps": [],
 "step_landing_symbols": []
}
