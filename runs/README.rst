====
Runs
====

Every run that decided something has a record here. Slacks are at SS in
the ``func`` mode with estimated wires unless the record says otherwise.

==== =============================== ========== ======= ======= ======= ======== ======= ==========
run  what                            stage      WNS, ps TNS, ns hold    overflow DRC     area, um2
==== =============================== ========== ======= ======= ======= ======== ======= ==========
r01  first synthesis of the full RTL synthesis                                           18,131
r02  first placement                 placement  -227    -240    not run not run  not run 20,706
r03  split datapath stages           placement  -25     -1.6    not run not run  not run 22,216
==== =============================== ========== ======= ======= ======= ======== ======= ==========

Area is the cell area without macros: synthesized for r01, placed before
repair for r02.
