Runs E13, W5 and S10
====================

An ECO on the routed layout R9 (RTL of ``d7b4a08``) that mends the two
failures of sign-off run S9: the ``scan_en`` net, buffered by placement's
repair as chains up to 88 buffers deep, and the slews at ``scan_out[1]`` and
``scan_out[3]``. The work tree of R9 was moved to ``48819bd`` (the flow of
the new tree), so only the ECO and the stages after it ran again.

E13: the scan_en tree and the scan output repeaters
---------------------------------------------------

flow/eco.tcl ran its timing edits as in E12 (7 drivers upsized, 4 delay
cells), then flow/scan_enable_tree.tcl. On the extracted wires of R9 the
latest ``scan_en`` arrival at an SE pin was 6,651 ps at SS, against about
6 ns that ``shift`` leaves inside the block::

    before_scan_enable_late_arrival_slow_ps 6651.2
    before_scan_enable_early_arrival_fast_ps 49.4
    scan tree: 2121 buffers taken out; 29384 sink pins; nodes by level 1076, 308, 116, 32, 8, 2, 1; 1578 cells, 35 of them repeaters
    scan outputs: scan_out[1] 199.283 um from its driver, 4 repeaters
    scan outputs: scan_out[3] 199.031 um from its driver, 4 repeaters
    eco: 4 delay cells, 0 setup endpoints under zero before the resizing, 1611 nets to route again

The 29,384 sinks are the SE pins of 27,833 scan flops and the test enables of
1,551 clock gates. The tree's leaves hold at most 32 pins within 24 um; each
cell above drives at most four, and any branch over 40 um gets repeaters. All
its cells are ``BUFx12f`` (repeaters ``BUFx6f``), RVT. Before the ECO, the
same build on placement estimates of W4 (outside the flow) read 700 ps at SS
and 264 ps at FF from the port, and no tree pin over its slew limit; leaves
of ``BUFx6f`` had read 121 ps at 29 pins, so the leaves were made ``BUFx12f``.
The largest move in legalization was 16.6 um.

Router sessions
~~~~~~~~~~~~~~~

The first two sessions routed the 1,625 nets incrementally and each stopped
on DRT-1231 in its third pass, about 50 minutes in, at pins of unchanged
flops that no new cell touches::

    attempt 1: DRT-1231 at u_work.g_lane\[1\].u_lane.end_offset\[29\]$_DFF_P_/D; 4 nets lose their wires
    attempt 2: DRT-1231 at u_work.request_stage\[376\]$_DFF_P_/D, u_work.u_issue.g_skid\[4\].data\[258\]$_DFF_P_/SI; 8 nets lose their wires

A third incremental session was stopped in its pin access. The full route
on the kept guides (``ECO_FULL_ROUTE=1``, flow/eco_route.tcl at
``48819bd``) was then started by hand as the second session; flow.mk now
goes to it after the first stop.

The full route took 80.4 minutes at twelve threads, with the machine to
itself::

    [INFO DRT-0199]   Number of violations = 56926.
    [INFO DRT-0199]   Number of violations = 10402.
    [INFO DRT-0199]   Number of violations = 8899.
    [INFO DRT-0199]   Number of violations = 380.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1109165 um.

The session's extraction read::

    after_setup_slow_wns_ps 2.3
    after_hold_slow_wns_ps 23.8
    after_setup_fast_wns_ps 306.6
    after_hold_fast_wns_ps 5.4
    after_slew_misses 1
    after_scan_enable_late_arrival_slow_ps 664.4
    after_scan_enable_early_arrival_fast_ps 244.9

So ``scan_en`` now reaches its latest SE pin 664 ps after the port at SS,
against 6,651 ps before, and its earliest 245 ps after it at FF. The one pin
over its slew limit is the input of ``clk_ring``'s root buffer,
``clkbuf_0_clk_ring`` (``BUFx16f``, SLVT) at (112.6, 87.5) um, about 144 um of
wire from the ``clk_ring`` port at (168.8, 0.0): 101.6 ps against 100. The
tree builder placed that root at the middle of the ring's flops, and no stage
of the flow repairs a port's wire. E12 had read it at 105.0 ps.

W5: threshold-voltage swap
--------------------------

``make eco-swap finish gds`` with the setup step of ``8051714``: one cell
on the one path under 5 ps took the next faster flavour, and nothing else
was swapped::

    eco swap: setup round 1, 1 paths under 5 ps, 1 cells swapped faster
    eco_swap_slew_swaps 0
    eco_swap_setup_swaps 1
    eco_swap_hold_swaps 0
    after_setup_slow_wns_ps 6.8
    after_hold_fast_wns_ps 5.4
    after_slew_misses 1

The slew step skips the root buffer's pin, since its driver is the port.
Before the run the step was tried on W4 with a 20 ps margin (outside the
flow, nothing written): 11 swaps took setup at SS from +1.5 to +21.0 ps with
hold unchanged. Its first form read each path after swapping cells on an
earlier one, which left the paths stale and crashed the session (signal 11
in the path expansion); every path is now read before the first swap.

S10: sign-off
-------------

``signoff run signoff/putian_qe.toml -D flow=build/flow --record -j 11``
from the work tree at ``8051714``, with ``make scan-shift``,
``scan-shift-fault``, ``slvt-check``, ``clock-layers``,
``fourstate-netlist``, ``fourstate-netlist-fault``, ``skew-check`` and
``checks-fault`` one after another beside it. The pending list of the run was
the one of ``8051714``, which still held S9's two rows.

When this record was written, 80 minutes into the run, 21 checks had passed
(lock, design, size, bench, placement, structure, grid, coverage, equiv,
crossings, lvs, parasitics, corners, macros, power, gatesim, mutants, drc,
ir, routing, rtl; antenna, frozen and rebuilt N/A). The timing audit of
``shift`` at SS was still running (that of ``func`` had ended), so clocks,
exceptions, constrained, sdc and the record had no result, and
runs/signoff.csv was not renewed::

    PASS  gatesim      24 of 24 items passed, 2331 s
    PASS  mutants      5 of 5 items passed, 2650 s
    PASS  drc          3 of 3 items passed, 2693 s
    PASS  ir           2 of 2 items passed, 2804 s
    PASS  routing      6 of 6 items passed, 3500 s
    PASS  rtl          7 of 7 items passed, 3912 s

The verdict cannot be SIGNOFF PASS: the slack check fails on the pending row
of S9 that the run read, and electrical is open.

The slack check passes every timing item and fails on its pending row alone::

    FAIL  slack        42 of 43 items passed, 982 s
            fail pending/setup/shift/SS: nothing fails under the pending row putian_qe:slack:setup/shift/SS: remove the row

The electrical check is open on one pin, the input of ``clk_ring``'s root
buffer (the scan outputs pass)::

    OPEN  electrical   11 of 13 items passed, 968 s
            fail slew/func/SS: 1 pins over; worst clkbuf_0_clk_ring/A 0.1016 ns (at most 0.1)
            fail slew/shift/SS: 1 pins over; worst clkbuf_0_clk_ring/A 0.1016 ns (at most 0.1)

Worst slack by mode and corner (the worst path of each report under
timing/MODE/CORNER/):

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
     - +6.8 ps
     - +232.8 ps
     - +314.6 ps
     - +25.3 ps
     - +17.1 ps
     - +5.4 ps
   * - ``shift``
     - +4,694.8 ps
     - +5,124.7 ps
     - +5,334.5 ps
     - +25.3 ps
     - +17.1 ps
     - +5.4 ps

In ``shift`` at SS the worst path runs from ``ring_in_data[59]`` to
``bridge_write_data[2]``; the worst from ``scan_en`` ends at the SE pin of
``ring_out_data[21]`` with +4,981.5 ps. No ``scan_en`` path is among the
reported worst hold paths, and E13's extraction puts its earliest SE pin
245 ps after the port at FF. The worst hold path at FF runs from
``u_completion.consumer[339]`` to ``u_completion.consumer[1274]``.

Own checks on W5
----------------

Run from the same work tree beside S10 (``make`` for each)::

    scan-shift                  SCAN SHIFT PASS: 16 chains (the scan_en tree carries the shift)
    scan-shift-fault            chains 6 and 3 failed as expected
    slvt-check                  PASS slvt_share: 1.57% of 142649 cells are SLVT (2240), limit 32%
    clock-layers                FAIL trunk_layers: 530 trunk pieces below M6
    fourstate-netlist           FOURSTATE PASS: no unknown control output after reset
    fourstate-netlist-fault     db_ready was found unknown as expected
    skew-check (S10's parasitics)   | slow | 27717 | 246.4 | 287.0 | 40.6 | 80 | PASS |
                                    | fast | 27717 | 162.9 | 200.9 | 38.1 | 80 | PASS |

``make checks-fault`` plants its faults in copies of W5 and S10's parasitics,
and every check fails as it should: an unrouted clock net, a trunk net
without its rule, a trunk piece below M6, core skew of 201.3 ps at SS and
100.4 ps at FF, and 41.57% SLVT.

The clock-layer figures: 375 trunk nets, 12,200.5 um of trunk wire,
470.3 um (3.9%) on M2 to M5 in 530 jogs at pins (R9: 468.4 um in 517). The
views of W5 were still being written when this record was made, so
views-check and views-timing were not run on them; their last results are
W4's (*Runs P7, C23, G12, R9, E12, W4 and S9*).
The floorplan check, the four-state simulation of the RTL, the mutant proof
and the doorbell rate read only the placed database or the RTL, which E13
leaves as they were, and were not run again.
