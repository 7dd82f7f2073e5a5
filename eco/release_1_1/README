Release 1.1 as a netlist ECO on the routed 1.0 databases: the make stages (eco_band.mk, eco_top.mk), their
scripts, the partition's routing blockages and the clock-arrival comparison. Release 1.2 lays the patched
RTL out anew, so none of this is part of the build or of CI any more. The files run, from the paths that
they name, with `make signoff` at commit b43456a, where they stood in flow/, flow/scripts/ and scripts/.
The RTL, model and bench patches of 1.1 (eco/cp_sync.patch, eco/model.patch, eco/bench.patch) stay in
the build, since release 1.2 contains them.
