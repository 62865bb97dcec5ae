=========================================================
r21: fanout limit of 32 for repair (stopped at placement)
=========================================================

The largest class of repair buffers in run r19 is the fanout class: at
placement, 5,202 ``fanout*`` buffers (379.3 um2, nearly all ``BUFx2``) in
983 nets, which ``repair_design`` splits against the flow's fanout limit
(``MAX_FANOUT`` = 16, ``flow/settings.mk``). The limit is the flow's own,
not a sign-off limit: neither the Liberty files nor the SDC set one. It
was set in run r08 against slew repair stringing chains of 40 buffers on
the issue selects of ``u_reference``; a larger limit was never tried. Of
the 983 nets, 299 have 17 to 24 loads behind their buffers, 96 have 25 to
32, 342 have 33 to 64, 190 have 65 to 256 and 56 more than 256 (the
largest, a register's ``QN`` with 1,075 loads, takes 86 buffers). A limit
of 32 would leave the first two groups unbuffered and halve the others,
about 2,800 buffers in all, if slew repair did not take them back.

This run applied both kept patches (``runs/r16_scan_by_leaf.patch``,
``runs/r17_scan_enable_tree.patch``) to commit ``785890e`` with
``MAX_FANOUT`` = 32, in a separate checkout, and took run r19's power grid
database (run r14's, ``2_4_pdn.odb``) through scan, global placement and
placement at 4 threads, beside release run r20. Run r19 is the same
change set with the limit at 16. The scan enable tree follows the limit
(leaves of 32 flops), so its buffers fell from 1,649 to 818.

=============================================== =============== ===============
placement (``3_4_place``)                       run r19 (16)    run r21 (32)
=============================================== =============== ===============
``repair_design``: buffers, nets, cell area     8,059 in 1,482, 6,949 in 1,300,
                                                +3.2%           +4.1%
slew violations before repair                   1,346           1,446
fanout buffers (``fanout*``)                    5,202 (379.3)   2,267 (183.2 um2)
load-slew buffers (``load_slew*``)              1,013 (194.6)   2,822 (578.0 um2)
wire buffers (``wire*``)                        1,488 (285.6)   1,860 (376.7 um2)
cells                                           155,357         153,493
setup at SS, placement estimate                 +3.3 ps         +4.1 ps
cells and taps, um2                             23,179.8        23,361.0
utilization, cells, taps and macros             54.06%          54.40%
=============================================== =============== ===============

The fanout buffers fell by 2,935 as counted, but slew repair then split
the same nets with large buffers: 927 ``BUFx12`` and 535 ``BUFx10`` of
the load-slew class alone (325 um2). The placed block grew by 0.34
points, so the run was stopped after placement and the change dropped.
The repair's own sizing, which drives heavy loads and long wires with
``BUFx10`` to ``BUFx16f``, is the cause taken up in run r24.

The buffer census comes from an OpenROAD session that classes each
repair buffer by its name and sums its master's area.
