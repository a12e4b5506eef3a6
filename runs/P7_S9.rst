Runs P7, C23, G12, R9, E12, W4 and S9
=====================================

The whole flow on the RTL with the counter-15 and doorbell changes and the
shift constraints that time ``scan_en`` (commit ``d7b4a08``), with the scan
chains in tree order (flow/scan_order.tcl, trial C21), from a work tree of
that commit, so that later edits of the main branch left the chain's stage
inputs as they were. Only the Liberty models were written again at
``5e44434``, which adds the early models. The first start of the same chain
on ``8b3925c`` was stopped in detailed placement: its worst path ran through
the count of the 128 blocked bits into counter 15 (-397.4 ps before repair,
-311.8 ps after the first pass), and ``d7b4a08`` registers that count first.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - other
   * - synthesis
     - 122,305 (27,837 flip-flops, 243 clock gates)
     -
     -
     -
   * - P7, placement
     - 134,730
     - -4.1 (TNS -14.1 ps)
     - +18.5
     - utilization 55.2%
   * - C23, tree
     - 141,739
     - -10.6
     - +26.9 SS, +8.1 FF
     - 2,141 hold buffers, no delay cell
   * - G12, global route
     - 143,180
     - +13.8
     - +27.5 SS, +11.1 FF
     - no overflow, no GRT-0273; 387 delay cells of the hold mend

G12 is within a few tenths of a picosecond of G11 (the same flow on the RTL
before the counter change): +13.7 ps of setup, +11.1 ps of hold at FF,
143,564 cells.

R9: detailed route
------------------

::

    [INFO DRT-0199]   Number of violations = 52684.
    [INFO DRT-0199]   Number of violations = 9706.
    [INFO DRT-0199]   Number of violations = 8201.
    [INFO DRT-0199]   Number of violations = 389.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1107345 um.
    Total number of vias = 1583620.
    [INFO DRT-0267] cpu time = 15:41:40, elapsed time = 01:27:47, memory = 22210.72 (MB), peak = 24667.72 (MB)
    [INFO ANT-0002] Found 0 net violations.

R8 took 36:52 for 1,067,011 um at the same twelve threads. R9 shared the
machine with a CI run and the testbench builds for its first hour; the cause
of the longer route was not looked into further.

E12 and W4: ECO and swap
------------------------

On the ECO stage's extraction the routed layout read +1.5 ps of setup at SS,
hold +21.2 ps at SS and +3.0 ps at FF, and 11 pins over a slew limit::

    eco: upsizing round 1, 9 pins over a limit, 7 drivers, 7 resized, 0 without a larger cell ()
    hold mend: round 1, 4 endpoints under 5 ps, 4 delay cells added (0 of them lighter), 0 left for their setup slack
    eco: 4 delay cells, 0 setup endpoints under zero before the resizing, 22 nets to route again
    eco route: attempt 1, 22 nets without wires before the detailed router
    [INFO DRT-0199]   Number of violations = 0.

The router routed the edit in its first session: no DRT-1231 this time. After
the ECO, and unchanged by the swap W4, which found nothing to swap::

    after_setup_slow_wns_ps 1.5
    after_hold_slow_wns_ps 24.9
    after_hold_fast_wns_ps 5.6
    after_slew_misses 3

The three pins still over the limit are two scan outputs and the clock
root's input of ``clk_ring``::

    scan_out[3]                           100.00  212.58 -112.58 (VIOLATED)
    scan_out[1]                           100.00  171.27  -71.27 (VIOLATED)
    clkbuf_0_clk_ring/A                   100.00  105.01   -5.01 (VIOLATED)

The ECO's upsizing leaves ports alone, and each scan output's last driver is
already a ``BUFx16f``. The cause is the scan order by tree. The chains are
stitched by location before placement, and the placement's repair buffers
each chain's wire to its port. The tree stage then takes each chain's flops in
tree order, so the last flop of chain 3 is now
``u_completion.u_lists.held[96]`` at (46.7, 92.6) um, and its wire buffers
(``wire57845`` to ``wire57842``) lie beside it. The last one drives
about 200 um of wire to ``scan_out[3]`` at (192.0, 0.0). Chain 1 is the same
(``u_completion.consumer[1354]`` at (26.0, 80.7)). Chains 0 and 2 keep their
buffers spread along the south edge to the port. The fix is to end each chain
at the flop nearest its port when the tree reorders it, and to repair the port
nets after the reorder. Neither is in the flow yet.

S9: sign-off
------------

``signoff run signoff/putian_qe.toml -D flow=build/flow --record -j 10``
from the work tree at ``5e44434`` (the flow's stage inputs are those of
``d7b4a08``).

When this record was written, 76 min into the run, 21 checks had passed
(lock, design, size, structure, placement, bench, coverage, equiv, grid,
crossings, lvs, parasitics, corners, power, macros, gatesim, ir, mutants,
drc, routing, rtl; antenna, frozen and rebuilt N/A). The timing audits of
``func`` and ``shift`` at SS were still running, so clocks, exceptions,
constrained, sdc and the record had no result, and runs/signoff.csv was not
renewed. The verdict cannot be SIGNOFF PASS, since two checks fail, both on
scan ports and ``scan_en``::

    FAIL  electrical   7 of 13 items passed, 1260 s
            fail slew/func/SS: 3 pins over; worst scan_out[3] 0.2126 ns (at most 0.1), scan_out[1] 0.1713 ns (at most 0.1)
            fail slew/shift/SS: 3 pins over; worst scan_out[3] 0.2126 ns (at most 0.1), scan_out[1] 0.1713 ns (at most 0.1)
    FAIL  slack        41 of 42 items passed, 1269 s
            fail setup/shift/SS: -0.77761 ns (at least 0), scan_en to u_work.u_issue.g_skid[4].data[381]$_DFF_P_/SE; 812 of 87829 endpoints miss, by 284.5 ns in all

The slew items at TT and FF fail on the same two ports (206.4 and 202.9 ps at
``scan_out[3]``). The third pin at SS is the input of ``clk_ring``'s root
buffer, which the ECO stage read at 105.0 ps.

``scan_en`` is timed in ``shift`` for the first time here. The shift setup
report shows its path to the SE pins::

    4.0000    4.2959 ^ input external delay
    0.0064    4.3023 ^ scan_en (in)
    0.0441    4.3464 ^ wire10659/Y (BUFx6f_ASAP7_75t_R)
    0.0667    4.4131 ^ place53228/Y (BUFx6f_ASAP7_75t_R)
    0.0848    4.4979 ^ place53227/Y (BUFx5_ASAP7_75t_R)
    ...
    0.0810   10.9447 ^ place51681/Y (BUFx5_ASAP7_75t_R)
    0.0024   10.9471 ^ u_work.u_issue.g_skid[4].data[381]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
   -0.7776   slack (VIOLATED)

The path passes 102 buffers in series, each driving 11 to 18 pins: the net
was buffered for fanout and slew by placement's repair, in sessions where
``scan_en`` has no delay to meet (case analysis lifted, no input delay in the
functional constraints). A global-route estimate of the same paths at FF
(outside the flow) had read +2,599 ps of setup and +17.9 ps of hold at the
``port_reset`` SE pin, and the SS setup was not read then. Hold in ``shift``
passes at every corner, and so does setup at TT (+1,559 ps) and FF
(+2,682 ps).

Worst slack of the other items:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +1.5 ps
     - +234.3 ps
     - +315.7 ps
     - +26.1 ps
     - +17.7 ps
     - +6.3 ps
   * - ``shift``
     - -777.6 ps
     - +1,559.1 ps
     - +2,682.2 ps
     - +26.1 ps
     - +17.7 ps
     - +6.3 ps

Own checks on W4
----------------

Run from the same work tree, beside S9 (``make`` for each)::

    floorplan-check, floorplan-check-fault        pass
    clock-layers                                  FAIL trunk_layers: 517 trunk pieces below M6
    slvt-check                                    PASS slvt_share: 1.57% of 143184 cells are SLVT (2241)
    scan-shift, scan-shift-fault                  SCAN SHIFT PASS: 16 chains; the fault fails as it should
    fourstate, fourstate-netlist(-fault)          FOURSTATE PASS; the fault fails as it should
    mutant-proof, mutant-proof-fault              pass
    doorbell-rate                                 DOORBELL RATE FAIL: seeds 1 2 3 4 (448 to 455 taken)
    views-timing                                  PASS slow output hold: model less flat at most -0.2 ps (ring_out_data[32])
                                                  PASS fast output hold: model less flat at most +2.7 ps (scan_out[15])
    views-timing-fault                            FAIL slow ... +121.5 ps (tx_valid); FAIL fast ... +66.4 ps: failed as expected
    views-check, views-check-fault                views-check: PASS (six Liberty models); the fault fails as it should
    skew-check (S9's parasitics)                  | slow | 27717 | 246.6 | 287.0 | 40.4 | 80 | PASS |
                                                  | fast | 27717 | 162.6 | 200.9 | 38.2 | 80 | PASS |

The clock-layer figures: 375 trunk nets, 12,196 um of trunk wire, 468.4 um
(3.8%) on M2 to M5 in 517 jogs at pins (R8: 455.7 um in 523).
