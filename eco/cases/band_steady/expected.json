{
 "symbols": 45,
 "optional_symbols": [],
 "transmitted_symbols": [
  9,
  10,
  11,
  12,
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
  36,
  37,
  38,
  39,
  40,
  51,
  52,
  53,
  54,
  55,
  56,
  57,
  58,
  59,
  60,
  61,
  62,
  63
 ],
 "sync_losses": 1,
 "steps": [],
 "step_landing_symbols": [],
 "sync_entries": 2
}
