{
 "symbols": 43,
 "optional_symbols": [
  6,
  7,
  25,
  26
 ],
 "transmitted_symbols": [
  9,
  10,
  11,
  12,
  13,
  14,
  15,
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
  41,
  42,
  43,
  44,
  45,
  46,
  47,
  48,
  49,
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
  79
 ],
 "sync_losses": 0,
 "steps": [
  "fwd",
  "bwd",
  "bwd",
  "fwd",
  "bwd",
  "bwd",
  "bwd",
  "fwd",
  "fwd",
  "fwd",
  "fwd",
  "bwd",
  "fwd",
  "bwd"
 ],
 "step_landing_symbols": [
  12,
  16,
  34,
  38,
  42,
  44,
  48,
  50,
  66,
  72,
  74,
  76,
  78,
  80
 ]
}
