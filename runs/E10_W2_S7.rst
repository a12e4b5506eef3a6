Runs E10, W2 and S7
===================

The ECO stage with new cells routes again (flow commit ``3f5da48``, on route
R7 as in E6 to E9; RTL ``5018456``), and its database is the one that the
threshold-voltage swap and the finish read.

ECO stage changes
-----------------

* The detailed router runs in sessions of its own (flow/eco_route.tcl).
  flow/eco.tcl ends after the incremental global route and writes the
  edited database with its guides. When the router stops with DRT-1231, the
  session takes out the wires of every net on each named pin's cell, writes
  the edited database again and exits with code 3; flow.mk then starts a
  fresh session, three times in all, and a fourth with every signal wire
  taken out, so that the whole block is routed on the kept guides. In E7 a
  restart inside one session had passed the first pin, and each start had
  held more memory (27.9 GB at the second pin access).
* The hold mend's margin is 5 ps in place of 10: this view read 3.6 ps more
  hold miss at FF than sign-off on the same database (W1 against S6), and
  at 10 ps E9 put in 677 delay cells for 25 endpoints under zero.
* Nets are renamed apart from instances only after the routed parasitics
  are read. Before, the 1,840 nets renamed in the session had no
  parasitics, and the session warned that 1,001 SPEF nets were not found
  (STA-1650; first start of E10, stopped). After the change: none.
* The hold figures of the ECO and of the swap use each scene's own derates
  (flow/eco_figures.tcl).

ECO run E10
-----------

``make eco`` on R7 (twelve threads for the router)::

    before_setup_slow_wns_ps 3.4
    before_hold_fast_wns_ps -6.6
    before_hold_fast_tns_ps -90.9
    before_slew_misses 6
    eco: upsizing round 1, 6 pins over a limit, 4 drivers, 4 resized, 0 without a larger cell ()
    hold mend: round 1, 78 endpoints under 5 ps, 77 delay cells added (41 of them lighter), 1 left for their setup slack
    hold mend: round 2, 4 endpoints under 5 ps, 1 delay cells added (1 of them lighter), 3 left for their setup slack
    eco: 78 delay cells, 0 setup endpoints under zero before the resizing, 163 nets to route again
    attempt 1: DRT-1231 at u_completion.u_lists.tail\[71\]\[1\]$_DFFE_PP_/SE; 5 nets lose their wires
    attempt 2: DRT-1231 at u_completion.u_lists.head\[58\]\[5\]$_DFFE_PP_/SE; 5 nets lose their wires
    [INFO DRT-0199]   Number of violations = 107.    (attempt 3, 0th iteration)
    [INFO DRT-0199]   Number of violations = 0.      (3rd iteration)
    [INFO DRT-0267] cpu time = 04:06:49, elapsed time = 00:22:17, memory = 24003.79 (MB), peak = 25654.02 (MB)
    after_setup_slow_wns_ps 3.4
    after_hold_slow_wns_ps 14.1
    after_hold_fast_wns_ps 2.7
    after_hold_fast_tns_ps 0.0
    after_slew_misses 0

The router stopped on the same two scan-enable pins as in E7, in the same
order: the first about a minute into its 0th iteration (10% to 20%), the
second at 30% to 40%. The third session routed the whole iteration and
ended with no marker: wire 1,079,197 um and 1,646,546 vias (R7: 1,079,485 um,
1,646,171). Each session costs about 7 minutes of pin access; the stage took
62 minutes from the extraction to the written database. The cause of the
stop is still not known. In E8 the first pin failed with its nets already
unwired, but here a new session passes it once a stopped session has
written the database, so some state that the stopped router leaves in the
database (its access points are kept there) seems to matter. That is a
reading of the two runs, not a tested cause.

Threshold-voltage swap W2
-------------------------

``make eco-swap`` (through ``make finish``) on E10, on the parasitics
that E10 extracted: no pin over a limit and no hold path under zero, so
nothing was swapped::

    eco_swap_slew_swaps 0
    eco_swap_hold_swaps 0
    after_setup_slow_wns_ps 3.4
    after_hold_fast_wns_ps 2.7

Sign-off run S7
---------------

``make finish gds``, then ``signoff run signoff/putian_qe.toml -D
flow=build/flow --record``, both modes, every corner, 55 minutes (``make own-checks`` ran beside it
for its first 25 minutes). The rows for slack and for the ECO stage
were taken out of signoff/pending before the run::

    PASS  electrical   13 of 13 items passed, 1092 s
    PASS  slack        42 of 42 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 1197 s
    PASS  ir           2 of 2 items passed, 1335 s
    PASS  clocks       16 of 16 items passed, 2776 s
    PASS  routing      6 of 6 items passed, 3246 s
    SIGNOFF PASS putian_qe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - S6 (W1 on R7)
     - S7 (W2 on E10)
   * - setup func SS / TT / FF (ps)
     - +3.4 / +221.2 / +307.4
     - +3.4 / +221.0 / +307.3
   * - setup shift SS / TT / FF (ps)
     - +5,031 / +5,338 / +5,488
     - +5,031 / +5,338 / +5,488
   * - hold SS / TT / FF, func and shift (ps)
     - +14.1 / +17.2 / -2.9 (5 endpoints, 0.005 ns)
     - +14.1 / +17.2 / +5.0
   * - worst hold path at FF
     - ``cpl_data[40]`` to ``u_completion.input_second[40]``
     - ``u_work.u_descriptor.head[136]`` to ``u_work.split[42]``
   * - pins over a slew or load limit
     - 0
     - 0
   * - deck markers judged, 120 of 600 windows
     - 0
     - 0 (40,193 in the 15 rules that stock blocks break, not judged)
   * - clock skew (sign-off's figure) / port skew / clock-pin slew
     - 83.6 ps / 43.5 ps / 35.1 ps
     - 83.4 ps / 43.5 ps / 35.1 ps
   * - IR drop VSS / VDD
     - 2.04% / 1.77%
     - 2.04% (14.3 mV) / 1.77% (12.4 mV)
   * - power at TT (mW)
     - 84.2
     - 84.2 (macros 50.7)
   * - wire (um)
     - 1,079,485
     - 1,079,198

runs/signoff.csv now holds S7's figures. The worst setup path is the same
as in S5 (``u_work.u_miss.picked[0]`` to ``mem_req_data[2]``), so the ECO
did not touch it; the setup margin at SS stays thin (3.4 ps).

Own checks on the finish of W2 (``make own-checks``, build/flow)
----------------------------------------------------------------

* floorplan-check and floorplan-check-fault: pass, and the planted faults
  fail as they should (orientation, halo, keepout, pin_side, chain_clock).
* slvt-check: 3.01% (4,858 of 161,507 cells), PASS.
* skew-check: 141.1 / 168.6 ps at SS and 112.3 / 123.5 ps at FF (setup /
  hold) against 80 ps, placement parasitics: FAIL, as on R7 (same tree).
* clock-layers: 4,352 um (12.9%) of the 33,771 um of trunk wire on M2 to M5
  beyond the pins, in 1,749 pieces on 596 of 1,112 trunk nets: FAIL
  trunk_layers, as on R7. By layer: M5 2,504 um, M4 1,386, M3 306, M2 157.
  The 196 pieces over 5 um hold 2,881 um. Read against G9's console, the 60
  trunk nets on which the global router disabled the rule ("GRT-0273
  Disabled NDR (to reduce congestion)", nearly all in the gated subtrees of
  ``u_work.u_miss`` and ``u_work.u_issue``) carry 2,193 um of it (50%), and
  120 of the 196 long pieces (1,842 um), on 54 of the 596 nets. Keeping the
  rule on those nets, by leaving M6 and M7 room for them in that region, is
  the first change for the next route; it is not made or tried here.
* checks-fault: each check fails on its planted faults.
* scan-shift: 16 chains, 27,816 flops, PASS; scan-shift-fault fails chains 6
  and 3 as planted.
* fourstate-elaborated and fourstate-netlist: PASS; fourstate-netlist-fault
  finds ``db_ready`` unknown as planted.

The layout picture (runs/layout.png) is now drawn from the final GDS of W2
by ``make layout-picture`` (scripts/layout_picture.py, KLayout), with the M8
and M9 straps hidden. OpenROAD's ``save_image``, which drew the earlier
pictures, failed to write the file in this session (GUI-0078) on the final
databases of both R7 and W2; the cause was not looked into.
