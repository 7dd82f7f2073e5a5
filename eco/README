Release 1.1 functional change: a word popped in acquisition with the gap flag set is a loss of sync, so
the band restarts its acquisition with that word as word 0.

rtl/, model/, tb/ and tests/cases stay as released in 1.0. `make eco-copy` copies them to build/eco/,
applies the patches below with no fuzz, and puts the cases of eco/cases in place. `make eco-cases` writes
eco/cases again from the patched generator.

cp_sync.patch   rtl/cp_sync.sv, ACQUIRE joins the loss decode
model.patch     model/ofdmrx_model.py with the same rule, and model/gen_cases.py with the new loss bounds
                of reset_smp, a restart in resync and the case band_acq_restart
bench.patch     both benches read their cases from +cases=DIR, and the partition bench counts the rises
                of stat_sync where a case gives sync_entries
cases/          band_acq_gap, band_acq_restart, reset_smp and resync as the patched generator writes them
