{
 "name": "band_acq_restart",
 "description": "One band restarting its acquisition on the gap flag, with a preset frequency: a gap of 3 words on word 70 of its first acquisition, one on the first word after that restart, two in one window and one on word 139. After it has acquired and sent symbols, a loss inside a symbol and then gaps every 145 words, each landing after p is known and before symbol 0, so that stat_sync rises and falls with each and no symbol leaves until the gaps stop.",
 "seed": 32,
 "core_period_ps": 941.0,
 "core_first_edge_ps": 500.0,
 "reset_release_ps": 47000.0,
 "step_latency_smp": 2,
 "drain_cycles": 200,
 "band": {
  "band": 0,
  "words_file": "adc.hex",
  "words": 1517,
  "ppm": 0.0,
  "smp_period_ps": 1882.0,
  "smp_first_edge_ps": 0.0,
  "first_capture_edge": 185,
  "first_word_position": 5,
  "start_delay_cycles": 369.469,
  "gaps": [
   [
    70,
    3
   ],
   [
    71,
    2
   ],
   [
    111,
    1
   ],
   [
    171,
    5
   ],
   [
    310,
    7
   ],
   [
    709,
    15
   ],
   [
    854,
    15
   ],
   [
    999,
    15
   ],
   [
    1144,
    15
   ]
  ],
  "clock_segments": []
 },
 "cfg": {
  "freq_init": 1200,
  "freq_track": 1,
  "freq_shift": 2,
  "spd_window": 4,
  "spd_threshold": 1024,
  "step_lead": 5
 },
 "corrections": [],
 "resets": []
}
