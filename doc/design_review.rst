=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. Each finding below
is named by its failing case. A second reading of the plan gave the last
four rows. The table gives the fix that the specification now carries and
the test or run that covers it. Bench runs are named by their ``+test``
plusarg (``tb/``).

================================================ ======== ====================================================== ==========================================
failing case                                     severity fix                                                    covered by
================================================ ======== ====================================================== ==========================================
Sustained ``s_src`` took the next pass's source  high     Admission rule: the next pass's source is taken only   ``workload`` run, ``FIGURE latency_cycles``
a pass early, so its last record left 123 to              from issue cycle 46 of the pass being issued, so a     (at most 84) and ``FIGURE pass_cycles``
187 cycles after its last beat                            last beat waits at most 3 cycles for issue             (at most 64)
Candidate-major issue needed all source samples  high     Issue is sub-block-major inside a block. Only one       ``workload`` (burst into an idle engine at
of a pass at once, so issue started 12 to 20              sub-block of source is needed at a time, the first      its start) and ``latency_jit`` runs
cycles after the last beat on the single-port             one comes from flops filled as the source streams in,
SRC                                                       and the rest are prefetched from the bank
Lane count rule picked one SATD lane, which      high     ``SATD_LANES`` is chosen nearest 50,000 placed cells   First synthesis record in ``runs/``
needs 120 issue cycles a pass                             among 2 and 3, the values that meet the latency
A column of four deadlocked at the wrap from     high     The integration notes require a one-row line store on  ``rows`` run (first-row and last-row
copy 3 to copy 0 once a row is wider than the             the wrap. Row settings mark a copy's first row and     settings); the column-of-four simulation
four-CTU LINE window                                      last row                                               is not built yet
A registered-only ready input made correct       high     A ready input may drive the load enable of its own     ``stalls`` run (random ready on every
senders impossible, and a registered-only                 output register. AHB address-phase pins decode into    output, no lost or repeated beat), ``ahb``
``htrans`` gave no zero-wait IDLE                         the next ``hrdata`` and ``hreadyout``                  run with a protocol checker
``rst_n`` falling just before an edge left a     high     Reset assertion is synchronized like its release, and  ``reset_core`` and ``reset_min`` runs check
synchronously reset ``tready`` high, and a beat           every handshake output falls at the reset's first      that no transfer completes from the first
was counted but dropped                                   edge from a flop                                       edge of reset
An ``hresetn`` synchronizer dropped an AHB write high     The AHB registers reset directly from ``hresetn``,     ``reset_ahb`` run: a write and a read in
in the first cycle after release                          which the fabric releases on ``hclk``                  the first ``hclk`` cycle after release
Per-region D1 and D2 gave the wrong mode to one  medium   D1 and D2 come from each block's own histogram, nine   ``review`` run, case ``split_luma``
8x4 block when the luma changes between the               a region, two built at once
halves
The last block's winner could not be            medium   Reference lines, models, modes and DY of three blocks   ``review`` run, case ``fused_winner``
regenerated once the next region had replaced             are kept until the oldest winner is regenerated
its state
The pair's outer port budgets failed by          high     Only ``cpe`` carries the port budgets. The pair's SDC  ``signoff run`` of ``cpe_pair``, timing
construction, since the pair has no registers             references the copies' clock arrival                   group (not yet run)
Abutment hold depended on unequal handoff        medium   North and south handoff registers are clocked within   Own clock script on the routed block and
register clocking                                         10 ps of each other                                    flat timing of the pair (not yet built)
The 2% scan balance could not hold for an        low      The 2% balance holds across the ``clk`` chains. The    ``scripts/check_floorplan`` in CI
``hclk`` chain                                            ``hclk`` chain is no longer than them
Two candidates finishing back to back were       low      Insertion compares against the list that includes the  ``review`` run, case ``falling_costs``
ranked against a list that lacked the first               candidate inserted the cycle before
Copy-to-copy clock skew of 40 ps on the die      high     The handoff inputs (``north_data``, ``north_valid``,   Hold at FF in ``signoff run`` of ``cpe``
turned the 26 ps abutment hold margin negative            ``south_ready``) are constrained with an input         (not yet run); integration notes
                                                          ``-min`` of -80 ps, so hold repair adds delay inside
                                                          ``cpe`` for 80 ps of skew
A region's source was admitted before its        high     Admission of a region's first pass also waits for the  ``latency_jit`` run, which sends ``s_nbr``
left neighbour's reconstruction could arrive,             previous region's ``s_nbr`` record and the CTU's       only after the previous region's records
so issue waited and the latency reached 88                north line, so the latency counts only from source
cycles                                                    that can be used
First-row and last-row marks written over AHB    medium   The marks are next-row settings taken at a row's first ``rows`` run
had no defined moment of effect                           ``s_luma`` beat. ``STATUS[0]`` shows a pending
                                                          setting, and a later row waits for one
Handshake outputs forced low by an asynchronous  high     Reset assertion passes the synchronizer, and the       ``reset_core`` run for the function. The
reset could fall inside a running neighbour's             handshake outputs come from flops cleared on that      edge itself is held by the timing of the
setup window                                              edge. The minimum ``rst_n`` length covers the two      flops' outputs, not by simulation
                                                          synchronizer cycles
================================================ ======== ====================================================== ==========================================
