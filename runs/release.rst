Release build from a clean checkout
===================================

For release 1.0 we rebuilt every level from a clean checkout with build/
empty, with ``make -j3 signoff SIGNOFF_JOBS=12`` started at 11:51 on commit
``6286e55``. That commit pins each level's stages to the thread count of its
recorded runs (8 for the partition, 12 for the top), because detailed route
and repair repeat exactly only at a fixed count, and it lets the partition's
sign-off run beside the top's flow. The partition is band-14 in runs/ and the
top top-14.

Synthesis race
--------------

The first start stopped after four minutes in the partition's synthesis::

    File "/opt/orfs/flow/scripts/mem_dump.py", line 112, in <module>
    json.decoder.JSONDecodeError: Expecting ',' delimiter: line 57604 column 25 (char 1995732)
    make[2]: *** [Makefile:268: do-yosys] Error 1

Under ``make -j3`` the ORFS make of the partition inherited the job server
and started yosys once for each of its two synthesis outputs, and both runs
wrote the same ``mem.json``. The log shows each synthesis pass twice. Both
ORFS calls now run with ``-j1`` (commit ``1c4c8de``), and the build was
started again from empty at 11:57.

Partition
---------

The partition's stages took 80 minutes from synthesis to GDS. Every figure
repeats band-13's (the same flow at the same thread count): global route at
+1.3 ps of setup, 60,007 cells at synthesis and 66,571 placed, 9,186 um2 of
cells, 248,873 um of wire and 18.09 mW on the workload. The sign-off run in
the build and a release run (``signoff run signoff/ofdmrx_band.toml
--release``, 50 minutes at ``-j 3`` beside the top's flow) both gave::

    SIGNOFF PASS ofdmrx_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with setup +15.0 ps (func, SS), hold +1.7 ps (shift, FF) and the record
check passing against runs/signoff.csv. The scan shift run (two chains,
0 wrong bits) and the four-state run (top, partition and partition netlist
PASS) ran in the build as well.

Short at band 3's edge
----------------------

The top's stages repeated top-13 exactly up to the first repair round: the
same partition pin targets (247.2 ps), -3.1 ps of setup after global route,
and +26.3 ps of setup and -1.3 ps of hold on the extracted wires in func
mode. The shift run of that round (hold -22.1 ps before repair, 90 cells
added, whole top routed again) left the same short as top-13::

    violation type: Short
        srcs: inst:u_band3 net:net6371
        bbox = (255.4130, 177.3440) - (255.4860, 177.3760) on Layer M6

``net6371`` joins two repair buffers, one in the channel just east of band 3
(257.7, 176.6 um) and one above it (195.1, 259.5 um). The partition's view
obstructs M1 to M6 from 1.08 um inside its outline, so on band 3's east edge
the obstruction ends at x = 255.486 um, and the router ran the net up an M7
track 41 nm inside that edge and dropped its via to M6 there. The second
pass of commit ``dee15bb`` (the net's wires taken out and routed again from
its guides) moved the via 3 um down the same track and left two such
shorts, so the stage stopped::

    [ERROR FLW-0903] 2 detailed route markers after the repairs, see build/ofdmrx/reports/eco_drc.rpt

Commit ``798017b`` then gave every short against a partition's obstruction a
strip of V5 and V6 obstructions for the second pass, 0.3 um across the
obstruction's edge and 20 um long, and the build went on from the first
repair round with it. Both passes left the same two markers again, so the
guard did not move the wire and was taken out.

The guides show the cause. Global route gave ``net6371`` an M7 guide in the
gcell column from x = 255.36 to 255.93 um and an M6 guide from there east to
its driver. That column lies inside band 3's outline, over the 1.08 um
margin that the partition's view leaves free of obstruction (255.486 to
256.566 um), and its west 0.126 um is obstructed. The partition has pins only
in its north and south margins (166 and 69 on M5), so its east and west
margins serve no connection. The top's floorplan now closes them on every
layer that the partition obstructs (commit ``490beaf``, 48 shapes, and the
stage stops if a partition pin lies in one). The power grid stage inserted
every grid as before on the new floorplan.

State
-----

The top ran again from its floorplan on commit ``490beaf`` in the same build
(started 16:35). Placement and the tree stage repeated the earlier figures
(partition pin target 247.2 ps, -3.1 ps of setup at global route estimates
before repair), and the first global route left no overflow
(392,515 um of wire). The stage's hold repair then ran for more than two
hours (16:53 to 19:06, when it was stopped): a stack trace showed every hold buffer's incremental global route in
``FastRouteCore::getOverflow2Dmaze`` and ``mazeRouteMSMD``, so the closed
margins leave the gcells along the partitions' side edges short enough of
capacity that each small reroute runs its overflow iterations. The stage had
not finished when the build was stopped, and no figure of it is taken.

As a trial of the fix alone, the first repair round's shift run (full global
and detailed route) ran outside make at 6 threads on a copy of the first
build's func repair database with the 48 margin obstructions added. Its
repairs matched the build's (90 cells added, 118 resized or moved), and its
detailed route stood at 257 markers after 17 iterations when it was
stopped at 19:06, so it does not show yet whether the short is gone.

A release build needs one ``make signoff`` that runs through without a
change, from an empty build/. It takes about six hours (80 minutes for the
partition, about three hours for the top, then the top's sign-off and the
project's checks), and it has not been repeated yet. The partition's release
run stands (band-14, SIGNOFF PASS), and no top database of this build has
been signed off. The next step is to find why the closed margins
slow the incremental global route (the congestion report of the stage and
the gcells along the partitions' edges), and then the full build.
