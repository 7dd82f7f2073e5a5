{
 "symbols": 42,
 "optional_symbols": [],
 "transmitted_symbols": [
  9,
  10,
  11,
  12,
  13,
  14,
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
  45,
  46,
  47,
  48,
  59,
  60,
  61,
  62,
  63,
  64,
  65,
  66,
  67,
  68,
  69,
  70,
  71
 ],
 "sync_losses": 2,
 "steps": [],
 "step_landing_symbols": []
}
