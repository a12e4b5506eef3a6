Runs
====

Every run of the flow that decided something, failed ones too. Placement runs
are timed at SS with the long-life overlay, ideal clocks and placement
parasitics. Clock-tree and global-route runs are timed with propagated clocks,
setup at SS and hold at FF, on placement and global-route parasitics. No run
before R4 finished detailed routing. Runs C1 to C6 are
in *Runs C1 to C6: the first clock trees*, runs G1 to G4 with R1 to R3 in
*Runs G1 to G4 and R1 to R3: the first routes*, runs C7 and G5 in *Runs C7
and G5: SLVT tree cells and the hold mend*. The first whole sign-off run,
on the global-route database of G4, is *Run S1: the first whole sign-off run*; the first complete
route is *Run R4: the first complete detailed route, and the ECO stage*, and
the first whole sign-off run on it *Run S2: the first whole sign-off run on a
routed layout*. Runs C8, G6 and G7 are in *Runs C8, G6 and G7: the trunk rule
from the width table, and the wide leaf nets*, and the second complete route
with its ECO attempt and sign-off run in *Runs R5, E3 and S3*. The third
complete route, from a rebuilt flow, with the ECO runs E4 and E5, sign-off
run S4 and the tree trials C9 and C10, is in *Runs G8, R6, E4, E5 and S4,
and tree trials C9 and C10*. The fourth, with the ECO runs E6 to E9, the
threshold-voltage swap W1 and sign-off runs S5 and S6, is in *Runs G9, R7,
E6 to E9, W1, S5 and S6*. The ECO run E10 on R7, the swap W2 and sign-off
run S7, the first to pass, are in *Runs E10, W2 and S7*. The scripted clock
tree was tried in *Clock tree trials C11 to C19 and C21* on that placement, and the
flow was then run again on the rewritten RTL with it in *Runs P6, C20 and
G10*, with detailed route R8, the ECO E11 and the swap W3 in *Runs R8, E11, W3 and S8*. CI's time, before and after the function group ran beside the flow,
is in *CI time*. The flow on the RTL with the counter-15 and doorbell
changes and the shift constraints that time ``scan_en``, from placement to
sign-off, is in *Runs P7, C23, G12, R9, E12, W4 and S9*, and the ECO on R9 that
builds the ``scan_en`` tree, with its swap and sign-off run, in *Runs E13, W5
and S10*. The clock mends on W5 and the sign-off runs on them are in *Runs
B1, S11, B2 and S12*, and the repeaters on long trunk nets, with sign-off run
S13, in *Runs B3, B4 and S13*.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - core (um)
     - record
   * - P1
     - ``20b2763``
     - placement
     - -440.3
     - -370.0
     - 17.5
     - not run
     - not run
     - 133,020
     - 192.0 x 288.1
     - *Run P1: first placement of the full block*
   * - P2
     - ``b90b8aa``
     - placement
     - -154.6
     - -96.6
     - 15.2
     - not run
     - not run
     - 130,938
     - 191.9 x 287.8
     - *Runs P2 and P3: placement after the list and port fixes*
   * - P3
     - ``4611716``
     - placement
     - -66.0
     - -11.4
     - 17.0
     - not run
     - not run
     - 133,591
     - 192.0 x 287.8
     - *Runs P2 and P3: placement after the list and port fixes*
   * - P4
     - ``d300928``
     - placement
     - -169.1
     - -128.4
     - 18.5
     - not run
     - not run
     - 136,450
     - 193.2 x 289.7
     - *Run P4: placement of the RTL with the cross-die paths cut*
   * - P5
     - ``af40dfe``
     - placement
     - -3.7
     - -0.025
     - 18.5
     - not run
     - not run
     - 134,518
     - 193.4 x 290.0
     - *Run P5: placement with the full check in parallel and setup repair*
   * - C6
     - ``5b7b73f`` (``af40dfe``)
     - clock tree and repair
     - -11.1
     - -0.066
     - -53.2
     - not run
     - not run
     - 159,379
     - 193.4 x 290.0
     - *Runs C1 to C6*
   * - G3
     - ``475808c`` (``af40dfe``)
     - global route and repair
     - 0.0
     - 0.0
     - -58.5
     - 0 (layers)
     - not run
     - 159,816
     - 193.4 x 290.0
     - *Runs G1 to G4 and R1 to R3*
   * - R1
     - ``475808c`` (``af40dfe``)
     - detailed route, stopped (DRT-0255)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 159,816
     - 193.4 x 290.0
     - *Runs G1 to G4 and R1 to R3*
   * - G4
     - ``c2a49d5`` (``af40dfe``)
     - global route and repair
     - -1.4
     - -0.001
     - -56.3
     - 0 (layers)
     - not run
     - 159,839
     - 193.4 x 290.0
     - *Runs G1 to G4 and R1 to R3*
   * - R2
     - ``c2a49d5`` (``af40dfe``)
     - detailed route, stopped (DRT-0255, 23 nets)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 159,839
     - 193.4 x 290.0
     - *Runs G1 to G4 and R1 to R3*
   * - R3
     - ``c0c60d5`` (``af40dfe``)
     - detailed route, stopped (DRT-0255, same workers as R2)
     - -0.7 (global route)
     - -0.002 (global route)
     - -71.5 (global route)
     - 0 (layers)
     - not reached
     - 160,322
     - 193.4 x 290.0
     - *Runs G1 to G4 and R1 to R3*
   * - C7
     - ``9803aef`` (``5018456``)
     - clock tree (SLVT cells) and repair with the hold mend
     - -0.2
     - -0.0002
     - +5.1
     - not run
     - not run
     - 158,964
     - 193.4 x 290.0
     - *Runs C7 and G5*
   * - G5
     - ``9803aef`` (``5018456``)
     - global route and repair with the hold mend
     - -1.5
     - -0.0015
     - +9.4
     - 0 (layers)
     - not run
     - 159,719
     - 193.4 x 290.0
     - *Runs C7 and G5*
   * - R4
     - ``6c7d839`` (``5018456``)
     - detailed route, complete; finish, GDS and views
     - -19.1 (extracted, S2)
     - -0.019 (extracted, S2)
     - -6.1 (extracted, S2)
     - 0 (layers)
     - 6 router markers; 1,542 deck markers in 120 of 600 windows
     - 159,719
     - 193.4 x 290.0
     - *Run R4* and *Run S2*
   * - C8
     - ``dbdb24a`` (``5018456``)
     - clock trees, repair, hold mend and slew repair
     - -20.9
     - -0.041
     - +5.1
     - not run
     - not run
     - 158,982
     - 193.4 x 290.0
     - *Runs C8, G6 and G7*
   * - G6
     - ``dbdb24a`` with a 0.16 um trunk rule (``5018456``)
     - global route, stopped in the first pass (GRT-0229)
     - not run
     - not run
     - not run
     - edge at 3,607 against 3,400
     - not run
     - 158,982
     - 193.4 x 290.0
     - *Runs C8, G6 and G7*
   * - G7
     - ``dbdb24a`` (``5018456``)
     - global route, repair, mend, second slew repair
     - -22.3
     - -1.936
     - -17.8
     - 0 (layers)
     - not run
     - 161,280
     - 193.4 x 290.0
     - *Runs C8, G6 and G7*
   * - R5
     - ``dbdb24a`` (``5018456``)
     - detailed route, complete; finish, GDS and views
     - -29.4 (extracted, S3)
     - -0.389 (extracted, S3)
     - -17.3 (extracted, S3)
     - 0 (layers)
     - 0 router markers; 171 deck markers in 120 of 600 windows
     - 161,280
     - 193.4 x 290.0
     - *Runs R5, E3 and S3*
   * - C9
     - ``fc91c16`` (``5018456``)
     - clock trees with the gates in leaf clusters (trial, not in the flow)
     - -9.6
     - -0.011
     - +6.0
     - not run
     - not run
     - 152,150
     - 193.4 x 290.0
     - *Runs G8, R6, E4, E5 and S4, and tree trials C9 and C10*
   * - C10
     - ``fc91c16`` (``5018456``)
     - clock trees with the gates beside the leaf drivers (trial)
     - -20.7
     - -0.131
     - -40.0
     - not run
     - not run
     - 156,646
     - 193.4 x 290.0
     - *Runs G8, R6, E4, E5 and S4, and tree trials C9 and C10*
   * - G8
     - ``23c8646`` (``5018456``)
     - global route, one slew repair at 20%
     - -1.8
     - -0.003
     - -0.7
     - 0 (layers)
     - not run
     - 161,318
     - 193.4 x 290.0
     - *Runs G8, R6, E4, E5 and S4, and tree trials C9 and C10*
   * - R6
     - ``23c8646`` (``5018456``)
     - detailed route, complete; finish, GDS and views
     - -15.9 (extracted, S4)
     - -0.046 (extracted, S4)
     - -6.2 (extracted, S4)
     - 0 (layers)
     - 0 router markers; drc passes (S4)
     - 161,318
     - 193.4 x 290.0
     - *Runs G8, R6, E4, E5 and S4, and tree trials C9 and C10*
   * - E5
     - ``5925bee`` (``5018456``)
     - ECO on R6: 577 delay cells, 1,203 nets routed again (not used)
     - -56.6 (extracted)
     - -0.963 (extracted)
     - -9.7 (extracted)
     - not run
     - 0 router markers
     - 161,914
     - 193.4 x 290.0
     - *Runs G8, R6, E4, E5 and S4, and tree trials C9 and C10*
   * - G9
     - ``bccf19e`` (``5018456``)
     - global route, setup repair to 15 ps without buffer removal
     - +13.4
     - 0
     - +3.1
     - 0 (layers)
     - not run
     - 161,429
     - 193.4 x 290.0
     - *Runs G9, R7, E6 to E9, W1, S5 and S6*
   * - R7
     - ``bccf19e`` (``5018456``)
     - detailed route, complete; finish, GDS and views
     - +3.4 (extracted, S5)
     - 0 (extracted, S5)
     - -3.0 (extracted, S5)
     - 0 (layers)
     - 0 router markers; drc passes (S5)
     - 161,429
     - 193.4 x 290.0
     - *Runs G9, R7, E6 to E9, W1, S5 and S6*
   * - E6 to E9
     - ``749050c`` (``5018456``)
     - ECO on R7: 677 cells; the router stops on DRT-1231 (not used)
     - +3.4 (extracted, before)
     - 0
     - -5.9 (extracted, before)
     - not run
     - stopped
     - not written (677 cells added)
     - 193.4 x 290.0
     - *Runs G9, R7, E6 to E9, W1, S5 and S6*
   * - W1
     - this commit (``5018456``)
     - threshold-voltage swap on R7 (4 faster, 18 slower); finish, GDS
     - +3.4 (extracted, S6)
     - 0 (extracted, S6)
     - -2.9 (extracted, S6)
     - 0 (layers)
     - 0 router markers; drc passes (S6)
     - 161,429
     - 193.4 x 290.0
     - *Runs G9, R7, E6 to E9, W1, S5 and S6*
   * - E10
     - ``3f5da48`` (``5018456``)
     - ECO on R7: 78 delay cells, routed in the third router session after
       two stops on DRT-1231
     - +3.4 (extracted, flow view)
     - 0
     - +2.7 (extracted, flow view)
     - 0 (incremental)
     - 0 router markers
     - 161,507
     - 193.4 x 290.0
     - *Runs E10, W2 and S7*
   * - W2
     - ``3f5da48`` (``5018456``)
     - threshold-voltage swap on E10 (nothing to swap); finish, GDS
     - +3.4 (extracted, S7)
     - 0 (extracted, S7)
     - +5.0 (extracted, S7)
     - 0 (layers)
     - 0 router markers; drc passes (S7)
     - 161,507
     - 193.4 x 290.0
     - *Runs E10, W2 and S7*
   * - C11 to C19
     - working tree (``5018456``)
     - clock-tree trials without repair on the placement of this RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - 193.4 x 290.0
     - *Clock tree trials C11 to C19 and C21*
   * - P6
     - ``b7c480f`` (``b7c480f``)
     - placement of the rewritten RTL, ideal clocks
     - -9.6
     - -0.110
     - +18.6
     - not run
     - not run
     - 134,880
     - 193.4 x 290.0
     - *Runs P6, C20 and G10*
   * - C20
     - ``b30c142`` (``b7c480f``)
     - the scripted clock tree; repair
     - -34.7
     - -0.253
     - +7.6
     - not run
     - not run
     - 153,722
     - 193.4 x 290.0
     - *Runs P6, C20 and G10*
   * - G10
     - ``b30c142`` (``b7c480f``)
     - global route and repair
     - +13.4
     - 0
     - +10.0
     - 0
     - not run
     - 156,755
     - 193.4 x 290.0
     - *Runs P6, C20 and G10*
   * - R8
     - ``b30c142`` (``b7c480f``)
     - detailed route, complete
     - -7.2 (ECO stage's extraction)
     - -0.007
     - +2.7
     - 0 (layers)
     - 0 router markers
     - 156,755
     - 193.4 x 290.0
     - *Runs R8, E11, W3 and S8*
   * - E11
     - ``b30c142`` (``b7c480f``)
     - ECO on R8: 5 delay cells, 11 drivers upsized, 35 nets rerouted in three router sessions
     - +1.6 (ECO stage's extraction)
     - 0
     - +5.6
     - 0 (layers)
     - 0 router markers
     - not read
     - 193.4 x 290.0
     - *Runs R8, E11, W3 and S8*
   * - W3
     - ``b30c142`` (``b7c480f``)
     - threshold-voltage swap on E11 (one driver); finish, GDS
     - +1.6 (ECO stage's extraction)
     - 0
     - +5.6
     - 0 (layers)
     - 0 router markers
     - not read
     - 193.4 x 290.0
     - *Runs R8, E11, W3 and S8*
   * - G11
     - ``92f65f6`` (``b7c480f``)
     - tree stage with the chains in tree order (C22) and global route, stage scripts run directly
     - +13.7
     - 0
     - +11.1
     - 0
     - not run
     - 143,564
     - 193.4 x 290.0
     - *Clock tree trials C11 to C19 and C21*
   * - P7
     - ``d7b4a08`` (``d7b4a08``)
     - placement
     - -4.1
     - -0.014
     - +18.5
     - not run
     - not run
     - 134,730
     - 193.4 x 290.0
     - *Runs P7, C23, G12, R9, E12, W4 and S9*
   * - C23
     - ``d7b4a08`` (``d7b4a08``)
     - scripted clock tree, scan order by tree, repair
     - -10.6
     - -0.030
     - +8.1
     - not run
     - not run
     - 141,739
     - 193.4 x 290.0
     - *Runs P7, C23, G12, R9, E12, W4 and S9*
   * - G12
     - ``d7b4a08`` (``d7b4a08``)
     - global route and repair
     - +13.8
     - 0
     - +11.1
     - 0
     - not run
     - 143,180
     - 193.4 x 290.0
     - *Runs P7, C23, G12, R9, E12, W4 and S9*
   * - R9
     - ``d7b4a08`` (``d7b4a08``)
     - detailed route, complete (87.8 min)
     - +1.5 (ECO stage's extraction)
     - 0
     - +3.0
     - 0 (layers)
     - 0 router markers
     - 143,180
     - 193.4 x 290.0
     - *Runs P7, C23, G12, R9, E12, W4 and S9*
   * - E12
     - ``d7b4a08`` (``d7b4a08``)
     - ECO on R9: 4 delay cells, 7 drivers upsized, 22 nets rerouted in one router session
     - +1.5 (ECO stage's extraction)
     - 0
     - +5.6
     - 0 (layers)
     - 0 router markers
     - not read
     - 193.4 x 290.0
     - *Runs P7, C23, G12, R9, E12, W4 and S9*
   * - W4
     - ``d7b4a08`` (``d7b4a08``)
     - threshold-voltage swap on E12 (nothing to swap); finish, GDS
     - +1.5 (ECO stage's extraction)
     - 0
     - +5.6
     - 0 (layers)
     - 0 router markers
     - not read
     - 193.4 x 290.0
     - *Runs P7, C23, G12, R9, E12, W4 and S9*
   * - E13
     - ``8051714`` (``d7b4a08``)
     - ECO on R9: the E12 edits, then the ``scan_en`` tree (1,578 cells for 2,121) and 8 scan output repeaters; two incremental router sessions stopped on DRT-1231, the full route on the kept guides clean in 80.4 min
     - +2.3 (its own extraction)
     - 0
     - +5.4
     - 0 (layers)
     - 0 router markers
     - 142,649
     - 193.4 x 290.0
     - *Runs E13, W5 and S10*
   * - W5
     - ``8051714`` (``d7b4a08``)
     - threshold-voltage swap on E13 (one cell faster for setup); finish, GDS
     - +6.8 (E13's extraction); S10: +6.8
     - 0
     - +5.4
     - 0 (layers)
     - 0 router markers
     - 142,649
     - 193.4 x 290.0
     - *Runs E13, W5 and S10*
   * - B1
     - ``08659df`` (``d7b4a08``)
     - clock port buffer on W5: ``clkbuf_port_clk_ring`` beside the ``clk_ring`` port, two nets routed clean in one router session (29.8 min); finish, GDS
     - +6.8 (its own extraction); S11: +6.8
     - 0
     - +5.4
     - 0 (layers)
     - 0 router markers
     - 142,650
     - 193.4 x 290.0
     - *Runs B1, S11, B2 and S12*
   * - B2
     - ``12fd0e2`` (``d7b4a08``)
     - clock mends on W5: the port buffer of B1 and ``clkbuf_4_13__f_clk_ring`` moved to its flops, four nets routed clean in one router session (29.1 min); finish, GDS
     - +6.8 (its own extraction); S12: +6.8
     - 0
     - +5.4
     - 0 (layers)
     - 0 router markers
     - 142,650
     - 193.4 x 290.0
     - *Runs B1, S11, B2 and S12*
   * - B3
     - ``6fa914d`` (``d7b4a08``)
     - clock mends on W5 with repeaters on the three trunk nets over 54 ps, ten nets routed clean in one router session (33.3 min); the router's detours left ``clkbuf_4_12__f_clk_ring/A`` at 66.9 ps; not finished
     - +6.9 (its own extraction)
     - 0
     - +2.8
     - 0 (layers)
     - 0 router markers
     - not read
     - 193.4 x 290.0
     - *Runs B3, B4 and S13*
   * - B4
     - ``e936ef0`` (``d7b4a08``)
     - clock mends on W5 with repeaters on the eight trunk nets over 80 um, 18 nets routed clean in one router session (32.2 min); finish, GDS, views
     - +7.0 (its own extraction); S13: +7.0
     - 0
     - +5.4
     - 0 (layers)
     - 0 router markers
     - 142,658
     - 193.4 x 290.0
     - *Runs B3, B4 and S13*

The function runs (signoff lock, design, bench, coverage and mutants) are in
*Function checks* below.

Function checks
---------------

``signoff run signoff/putian_qe.toml --only lock,design,bench,coverage,mutants``
on a clean clone of commit ``d300928`` (the same checks pass on ``af40dfe``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  mutants      5 of 5 items passed, 298 s
    figures: bench_wr_per_kcycle=1000 bench_cpl_per_kcycle=1000 bench_hit_latency=8

On commit ``9579dee`` the same run caught 21 of 30 drawn mutants (bar 26).
The survivors showed that no run predicted cache fills exactly, posted to
queues that differ in one bit, or cached a key in every set before a core
reset. Commit ``d300928`` added those checks (*putian-qe verification*,
section Mutants).
