{
 "symbols": 21,
 "optional_symbols": [],
 "transmitted_symbols": [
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
  70,
  71,
  72,
  73,
  74,
  75,
  76,
  77,
  78,
  79
 ],
 "sync_losses": 9,
 "steps": [],
 "step_landing_symbols": [],
 "sync_entries": 5
}
