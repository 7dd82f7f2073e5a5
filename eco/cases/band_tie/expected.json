{
 "symbols": 76,
 "optional_symbols": [],
 "transmitted_symbols": [
  8,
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
  63,
  64,
  65,
  66,
  67,
  68,
  69,
  70,
  71,
  72,
  73,
  74,
  75,
  76,
  77,
  78,
  79,
  80,
  81,
  82,
  93,
  94,
  95,
  96,
  97,
  98,
  99,
  100,
  101,
  102,
  103
 ],
 "sync_losses": 2,
 "steps": [],
 "step_landing_symbols": [],
 "sync_entries": 3
}
