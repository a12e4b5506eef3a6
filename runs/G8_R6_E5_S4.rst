Runs G8, R6, E4, E5 and S4, and tree trials C9 and C10
=====================================================

The whole flow rebuilt from synthesis (RTL ``5018456``, flow commit
``23c8646``) with two changes that runs S3 and G7 called for:

* the power grid's M5 to M8 connections capped at eight via rows
  (``add_pdn_connect -max_rows 8``, flow/pdn.tcl), against the 1.536 um M6
  pads of S3 (M6.W.2 and V7.M7.EN.1);
* one slew repair in the global-route stage, at a 20% margin, ahead of the
  setup repair and the hold mend; the second slew repair after the mend
  (run G7) is gone.

Placement read setup -4.3 ps, TNS -24.1 ps and hold +18.5 ps (134,522
cells), and the clock-tree stage gave the same figures as C8 (setup
-20.9 ps, hold +12.8 ps SS and +5.1 ps FF, 158,982 cells): the grid change
lies above the cells.

Global route G8
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - G7
     - G8
   * - slew repair
     - 10% margin, then 20% after setup repair and mend (1,024 buffers)
     - 20% margin once: 918 slew pins, 1,392 buffers in 759 nets, 217 resized
   * - setup at SS (ps), global-route parasitics
     - -22.3 (TNS -1.936 ns)
     - -1.8 (TNS -2.5 ps)
   * - hold SS / FF (ps)
     - / -17.8
     - +18.2 / -0.7 (one endpoint)
   * - mend
     - 
     - 963 delay cells, 30 endpoints left for their setup slack
   * - overflow
     - 0
     - 0 (``Total 7572745 1901429 25.11% 0 / 0 / 0``)
   * - trunk nets whose rule the router dropped (GRT-0273)
     - 36
     - 60
   * - cells, SLVT share
     - 161,280, 2.89%
     - 161,318, 2.96%

The setup repair after the slew repair removed 29 buffers (``RSZ-0059``).
The stage's own electrical report (global_route/electrical.txt) still lists
one 47-load net, ``net43206`` behind the BUFx5 ``place43206``, at 249 ps on
every load pin: with no slew repair after the setup repair, nothing mends
what the buffer removal leaves. This is the electrical miss of S4 below.

Route R6
--------

Twelve threads, 51 minutes, no marker::

    [INFO DRT-0199]   Number of violations = 51162.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:35:08, elapsed time = 00:51:28, memory = 22539.41 (MB), peak = 25726.88 (MB)
    [INFO ANT-0002] Found 0 net violations.

Wire 1,079,087 um (M6 51,954, M7 26,888), 1,646,123 vias.

ECO runs E4 and E5
------------------

The ECO stage's first reading of R6 on extracted wires::

    before_setup_slow_wns_ps -15.9
    before_setup_slow_tns_ps -45.8
    before_hold_slow_wns_ps 14.8
    before_hold_fast_wns_ps -9.7
    before_hold_fast_tns_ps -208.5

E4 (the stage as in E3) repaired 72 slew pins (19 buffers in 12 nets, 62
resized), resized 5 cells for setup and added 576 delay cells; 1,311 nets
were left without wires, and the new count printed before the router agreed.
The router then reached 2,093,266 violations at 30% of its first pass, as
E3 had, with 28 GB, and was stopped.

The cause, found on the flow's small test block (the platform's gcd, routed
by the stock flow, outside the repository): reading the routed database,
extracting it, and running the detailed router with no edit at all gave
5,698 markers and ``DRT-0206 checkConnectivity error``; the same without the
extraction gave 4. Extraction in a session changes the wires that the
router then reads. The ECO session now reads a SPEF written by a session of
its own (flow/eco_extract.tcl); the figures after the route are still
extracted in the ECO session, after the database is written.

E5, with that change: the same edits (577 delay cells, 1,203 nets without
wires), and the router kept every other net::

    Completing 30% with 363 violations.                 (iteration 0)
    [INFO DRT-0199]   Number of violations = 929.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:28:15, elapsed time = 00:19:05, memory = 28477.34 (MB), peak = 30450.20 (MB)

(The first E5 attempt was killed by the kernel for memory while a sign-off
run shared the machine; the second ran alone.) The timing after it was
worse::

    after_setup_slow_wns_ps -56.6
    after_setup_slow_tns_ps -963.4
    after_hold_fast_wns_ps -9.7
    after_hold_fast_tns_ps -153.3

A diagnosis session on the E5 database (extracted, 39 setup endpoints
under zero) shows the worst path through two buffers that the ECO's slew
repair put on a 6- and 9-load net of the miss handler, ``wire78529``
(BUFx2, 15.1 fF, 51.8 ps) and ``wire78528`` (BUFx3, 71.9 ps). The session
has no estimate for the wires of the nets that it creates, so the setup
check after the slew repair saw 5 endpoints under zero, and the setup repair
(resizing only) had nothing to work on. The worst hold endpoint is one of
the 56 that the mend left for their setup slack. E5's database is not used:
run S4 reads the finish of R6 (``make views FINISH_IN=build/flow/route/putian_qe.odb``).

Sign-off run S4
---------------

``signoff run signoff/putian_qe.toml -D flow=build/flow_r6 --record`` on
the finish of R6 (a copy of build/flow/final and build/flow/synth made
before the ECO, so that the ECO's finish could not overwrite it), both modes,
every corner.

47 minutes::

    SIGNOFF FAIL putian_qe (not signed off): 25 passed; failed: drc; open: slack, electrical

drc fails only on its pending row: ``nothing fails under the pending row
putian_qe:drc: remove the row``. The deck found no judged marker in its 120
windows (``drc_violations 0``; 40,119 markers in the 15 rules that stock
blocks break too are not judged), so the capped via rows cleared the 171
markers of S3, and the row is removed. With it gone, every failure of S4 is
on the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - S3 (R5)
     - S4 (R6)
   * - deck markers judged, 120 of 600 windows
     - 171 (power-grid via stacks)
     - 0
   * - setup func SS / TT / FF (ps)
     - -29.4 (69 endpoints) / +213.9 / +309.4
     - -15.9 (3 endpoints, 0.046 ns) / +220.7 / +310.1
   * - setup shift SS (ps)
     - +5,004
     - +5,027
   * - hold SS / TT / FF, func and shift (ps)
     - +7.6 / +4.0 / -17.3 (38 endpoints)
     - +14.8 / +17.4 / -6.2 (30 endpoints, 0.065 ns)
   * - data slew over 100 ps at SS
     - 8 pins (112 ps)
     - 206 pins (291.5 ps; 96 at FF)
   * - clock-pin slew at TT (ps)
     - 30.3
     - 35.6, none over 60
   * - clock skew, sign-off's figure (ps)
     - 81.8
     - 83.0
   * - port skew, clk_core (ps)
     - 41.9
     - 43.1 (limit 62.5)
   * - IR drop VSS / VDD
     - 1.81% / 1.55%
     - 2.04% (14.3 mV) / 1.77%
   * - power at TT (mW)
     - 84.2
     - 84.2 (macros 50.7)
   * - cells, utilization
     - 161,280, 60.98%
     - 161,318, 60.99%

The worst setup path runs from ``u_work.u_miss.picked[1]`` to
``mem_req_data[4]``, the worst hold path from the port ``cpl_data[14]`` to
``u_completion.input_second[14]``. Nearly all the slew misses are the 47
loads of ``net43206`` (record G8 above): the single slew repair of G8 comes
before the setup repair, whose buffer removal left that net behind a BUFx5.
The next round keeps the single repair but bars buffer removal in the setup
repair (``-skip_buffer_removal``), so that no slew repair is needed after it.

Own checks on the finish of R6 (the copy in build/flow_r6):

* ``make floorplan-check``, ``floorplan-check-fault``, ``slvt-check``
  (2.96%, 4,767 of 161,318), ``checks-fault``, ``scan-shift`` (16 chains),
  ``scan-shift-fault``, ``fourstate-elaborated``, ``fourstate-netlist`` and
  ``fourstate-netlist-fault`` pass (the fault runs fail on their planted
  faults as they should).
* ``make skew-check``: 141.1 ps setup and 168.6 ps hold at SS, 112.3 and
  123.5 ps at FF, against 80 ps (placement parasitics): FAIL.
* ``make clock-layers``: 33,771 um of trunk wire, 83% on M6 and M7, 1,469 um
  in the pin via stacks, 4,353 um (12.9%) on M2 to M5 beyond the pins in
  1,760 pieces on 598 of 1,112 trunk nets, 196 of them over 5 um: FAIL
  trunk_layers (R5: 3,229 um, 9.6%).
* ``make fourstate`` on the RTL text was not run; it fails on Icarus 13 as
  before (signoff/pending).

Tree trials C9 and C10
----------------------

Core skew misses 80 ps because the tree builder puts the clock gates on a
tree of their own that parts from the register tree at the clock port
(record C7): 243 gates drive 17,010 of the 27,816 registers, up to 682 each.
flow/gate_clusters.tcl does what the plan asks instead: each gate's
registers are cut into clusters of at most 24 (halving the longer side at
the median), each cluster gets its own gate (the first keeps the gate from
synthesis, the others copy its enable and test enable), and a register
stands in for each gate's clock pin while the tree builder builds one tree
over the free registers and the stand-ins; after the tree each gate takes
its stand-in's clock. ``make trial-cts-gates GATE_UP=0|1`` runs it from the
placed database into a folder of its own; it is not part of the flow. In one
session the first repair after the edits stopped with signal 11 in
``repair_design`` (a stale pin in the timer), so the trial repairs in a
second session.

1,140 gates (897 copies). C9 was run again from commit ``fc91c16`` with
``make trial-cts-gates GATE_UP=0`` and gave the same figures; C10 ran before
the script took its GATE_UP switch, with the code that GATE_UP=1 now
selects. Figures on placement parasitics, the project's
skew check (``make skew-check``) on each database:

.. list-table::
   :header-rows: 1

   * - figure
     - C8 tree (this round)
     - C9, gate on the stand-in's leaf net
     - C10, gate beside the stand-in's leaf driver
   * - setup SS (ps), TNS
     - -20.9, -40.6
     - -9.6, -11.2
     - -20.7, -130.5
   * - hold SS / FF (ps)
     - +12.8 / +5.1
     - +22.4 / +6.0
     - +15.7 / -40.0 (TNS -478.8)
   * - cells
     - 158,982
     - 152,150
     - 156,646
   * - core skew SS setup / hold (ps)
     - 135.8 / 160.0
     - 123.4 / 176.2
     - not run
   * - core skew FF setup / hold (ps)
     - 102.2 / 114.4
     - 81.4 / 119.1
     - not run
   * - clock latency at SS (ps)
     - 320 to 485
     - 254 to 403
     - up to 469

In C9 a gated register sits one stage below a free one: its leaf driver
(51 ps, loaded with gates) and the gate (52 ps) against the free register's
leaf driver (22 ps), so the latency spread stays about 150 ps. C10 moved
each gate up beside the leaf driver, but the tree builder had clustered the
stand-ins together, so one level-7 net took 56 gates over 42 x 59 um and one
gate took 191 ps. Neither meets 80 ps; C9 gains setup, hold and 6,800
cells. The next step is to balance the gated leaves (a buffer level in front
of the free leaves, or clusters that the tree builder sizes with the gate's
delay), judged at the tree stage before the flow takes it.
