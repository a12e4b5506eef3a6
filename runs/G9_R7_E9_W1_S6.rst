Runs G9, R7, E6 to E9, W1, S5 and S6
====================================

The global-route stage and the ECO stage changed for the two sign-off misses
of run S4 (flow commit ``bccf19e`` for the global-route stage, RTL
``5018456`` as in G8). The clock-tree stage was run again because the hold
mend's file changed; it gave the figures of C8 and G8 to the tenth of a
picosecond (setup -20.9 ps, hold +12.8 ps SS and +5.1 ps FF, 158,982 cells,
872 delay cells).

Global route G9
---------------

Three changes, each from a figure of S4 or G8:

* the setup repair no longer removes buffers (``-skip_buffer_removal``) and
  repairs to a 15 ps margin (``-setup_margin 15``): in G8 it removed 29
  buffers after the only slew repair and left ``net43206`` (47 loads) at
  249 ps, and S4 read the worst setup path 14 ps below G8's figure;
* the hold mend gives a pin whose setup slack is 50 to 150 ps a BUFx2 in
  place of the HB4xp67 (flow/hold_mend.tcl): G8 left 30 such endpoints,
  which missed hold at FF in S4 by up to 6.2 ps;
* each delay cell whose output edge is over 90 ps gets a BUFx2 in front of
  its load (flow/hold_drive.tcl): in S4, 60 HB4xp67 cells on macro address
  pins drove 108 ps against the limit of 100.

The stage's tool lines (console; the stage's own log file was overwritten
when a later make call restarted the stage, stopped at once)::

    [INFO RSZ-0094] Found 1032 endpoints with setup violations.
        final |       0 |     200 |       13 |      0 |     2 |    +0.0% |   15.204 | ...
    [INFO RSZ-0040] Inserted 13 buffers.
    [INFO RSZ-0051] Resized 200 instances: 11 up, 0 up match, 0 down, 189 VT
    global route: 2 slew and 0 load misses after setup repair
    hold mend: round 1, 985 endpoints under 10 ps, 978 delay cells added (22 of them lighter), 7 left for their setup slack
    hold mend: round 3, 7 endpoints under 10 ps, 0 delay cells added (0 of them lighter), 7 left for their setup slack
    hold mend: 60 buffers after delay cells over 90 ps of slew, 0 loads left for their setup slack
    Total          7572745       1901429           25.11%             0 /  0 /  0
    global route: 0 antenna violations

.. list-table::
   :header-rows: 1

   * - figure
     - G8
     - G9
   * - setup at SS (ps), global-route parasitics
     - -1.8 (TNS -2.5 ps)
     - +13.4 (TNS 0)
   * - hold SS / FF (ps)
     - +18.2 / -0.7
     - +18.2 / +3.1
   * - slew misses (stage report)
     - 47 loads of ``net43206`` at up to 249 ps, 60 delay-cell outputs
     - 2: the ``clk_ring`` port (102.7 ps) and the ring tree's root input
       (117.3 ps), on placement-style estimates of the port wire
   * - mend
     - 963 delay cells, 30 endpoints left
     - 980 delay cells (22 BUFx2), 7 endpoints left, 60 BUFx2 after slow
       delay cells
   * - overflow
     - 0
     - 0
   * - trunk nets whose rule the router dropped (GRT-0273)
     - 60
     - 60
   * - cells, SLVT share
     - 161,318, 2.96%
     - 161,429, 3.01%

Route R7
--------

Twelve threads, 61 minutes, no marker::

    [INFO DRT-0199]   Number of violations = 51846.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 9708.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:17:47, elapsed time = 01:00:51, memory = 23327.32 (MB), peak = 25735.19 (MB)
    [INFO ANT-0002] Found 0 net violations.

Wire 1,079,485 um (M6 51,402, M7 27,217), 1,646,171 vias.

The ECO stage's reading of R7 on its extracted wires (flow/eco_extract.tcl),
against the same reading of R6::

    figure                      R6       R7
    setup SS WNS (ps)          -15.9     +3.4
    setup SS TNS (ps)          -45.8      0.0
    hold SS WNS (ps)           +14.8    +14.1
    hold FF WNS (ps)            -9.7     -5.9
    hold FF TNS (ps)          -208.5    -67.8
    pins over a slew limit      206 (S4)   6

ECO stage changes
-----------------

The ECO's slew repair is now an upsizing (flow/eco.tcl, ``upsize_drivers``):
the driver of each pin over its slew or load limit takes the next larger
equivalent cell of its family and Vt, and no buffer is added, so that every
net keeps its extracted wires. In E5, ``repair_design`` had put BUFx2 and
BUFx3 wire buffers on critical nets that the session could not time, and
setup fell from -15.9 to -56.6 ps after the reroute. The hold mend runs two
rounds with the BUFx2 for pins with 50 to 100 ps of setup slack, and the
delay cells with a slow edge get a BUFx2 as in G9. ``check_placement`` runs
ahead of the edits: without it the placer is not ready when ``insert_buffer``
places a cell at a macro pin, and the session stopped with signal 8 in
``dpl::Opendp::pointOffMacro`` (seen on the database of G8 in a test session).

ECO run E6
----------

On R7::

    eco: upsizing round 1, 6 pins over a limit, 4 drivers, 4 resized, 0 without a larger cell ()
    eco: upsizing round 2, 0 pins over a limit, 0 drivers, 0 resized, 0 without a larger cell ()
    hold mend: round 1, 662 endpoints under 10 ps, 660 delay cells added (55 of them lighter), 2 left for their setup slack
    hold mend: round 2, 27 endpoints under 10 ps, 16 delay cells added (14 of them lighter), 11 left for their setup slack
    hold mend: 1 buffers after delay cells over 90 ps of slew, 0 loads left for their setup slack
    eco: 677 delay cells, 0 setup endpoints under zero before the resizing, 1347 nets to route again
    [ERROR DRT-1231] Pin u_completion.u_lists.tail\[71\]\[1\]$_DFFE_PP_/SE does not have access point

The router stopped at the start of its first iteration, after its pin
access step (``#stdCellPinNoAp = 0``), on the scan-enable pin of a flop
that the ECO had not changed. The stage now takes out the wires of every
net on the named pin's cell and starts the router again, at most five
times (the pin is read from the session's log).

ECO runs E7, E8 and E9
----------------------

E7 (the same edits as E6; the router started again after the first
DRT-1231)::

    eco: router stopped on DRT-1231 at u_completion.u_lists.tail\[71\]\[1\]$_DFFE_PP_/SE; 5 nets of u_completion.u_lists.tail\[71\]\[1\]$_DFFE_PP_ lose their wires, restart 1
    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_completion.u_lists.head\[58\]\[5\]$_DFFE_PP_/SE does not have access point
        Completing 40% with 264 violations.

The second start passed the first pin and named a second scan-enable pin of
an unchanged flop in the same list array; the router's threads went on
after the error. Each start costs about 8 minutes (pin access 6 minutes).
E7 was stopped there. The flop of the first pin is not on a net that the
ECO changed: its scan-enable net ``net53192`` (16 pins) is driven by
``place53192``, which none of the four upsized drivers is.

E8 took out, ahead of the router, the wires of every net of every unchanged
cell within 1 um of a changed cell in its row or the rows beside it::

    eco: 681 changed cells, 5920 unchanged cells beside them, 12159 of their nets routed again
    eco: 13506 nets without wires before the detailed router
    [ERROR DRT-1231] Pin u_completion.u_lists.tail\[71\]\[1\]$_DFFE_PP_/SE does not have access point

The same pin failed on the first start although its nets had no wires, so
the wires near the pin are not the cause. E9 kept two sites clear on each
side of every new and resized cell (``set_placement_padding -instances``)
and failed on the same pin on its first start. Neither change is kept.
The cause is not found; only the second start of the router got past the
first pin, which points at state that the first start builds rather than
at the layout. The ECO stage stays open, and the finish now reads the
routed database by default (``FINISH_IN``, flow/finish.mk).

Sign-off run S5
---------------

``make views FLOW_BUILD=build/flow_r7 FINISH_IN=build/flow/route/putian_qe.odb``
(the finish of R7 in a folder of its own, with copies of the Liberty,
overlay and synthesis folders), then ``signoff run signoff/putian_qe.toml
-D flow=build/flow_r7 --record``, both modes, every corner, 42 minutes::

    SIGNOFF OPEN putian_qe (not signed off): 26 passed; open: slack, electrical; ...
    fail slew/func/SS: 6 pins over; worst place51536/A 0.1058 ns (at most 0.1), _179288_/B 0.1017 ns (at most 0.1)
    fail hold/func/FF: -0.003043 ns (at least 0), cpl_data[20] to u_completion.input_head[20]$_DFFE_PP_/D; 9 of 57101 endpoints miss, by 0.01584 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - S4 (R6)
     - S5 (R7)
   * - setup func SS / TT / FF (ps)
     - -15.9 (3 endpoints) / +220.7 / +310.1
     - +3.4 / +221.2 / +307.4
   * - setup shift SS / TT / FF (ps)
     - +5,027 / +5,337 / +5,487
     - +5,031 / +5,338 / +5,488
   * - hold SS / TT / FF, func and shift (ps)
     - +14.8 / +17.4 / -6.2 (30 endpoints, 0.065 ns)
     - +14.1 / +17.2 / -3.0 (9 endpoints, 0.016 ns)
   * - data slew over 100 ps at SS (TT, FF)
     - 206 pins, 291.5 ps (110, 96)
     - 6 pins, 105.8 ps (0, 0)
   * - deck markers judged, 120 of 600 windows
     - 0
     - 0 (40,193 in the 15 rules that stock blocks break, not judged)
   * - clock-pin slew at TT (ps)
     - 35.6
     - 35.1, none over 60
   * - clock skew, sign-off's figure (ps)
     - 83.0
     - 83.6
   * - port skew clk_core SS / TT / FF (ps, limit 62.5)
     - 43.1
     - 43.5 / 37.5 / 37.0
   * - IR drop VSS / VDD
     - 2.04% / 1.77%
     - 2.04% (14.3 mV) / 1.77% (12.4 mV)
   * - power at TT (mW)
     - 84.2
     - 84.2
   * - cells, utilization
     - 161,318, 60.99%
     - 161,429, 61.01%

Setup is met at every corner in both modes; the worst path runs from
``u_work.u_miss.picked[0]`` to ``mem_req_data[2]``. The hold misses are
east-input paths (``cpl_data`` to ``u_completion.input_head`` and
``input_second``), whose registers are clocked about 60 ps after the
launch latency that the port budget assumes; their setup slack is under the
50 ps that the BUFx2 of the mend needs (7 endpoints left at G9). The slew
misses are the six pins that the ECO's upsizing cleared in E6.

Own checks on the finish of R7 (build/flow_r7):

* ``make slvt-check``: 3.01% (4,858 of 161,429), PASS.
* ``make skew-check``: 141.1 ps setup and 168.6 ps hold at SS, 112.3 and
  123.5 ps at FF, against 80 ps (placement parasitics): FAIL, as on R6 (the
  tree is that of C8).
* ``make clock-layers``: 33,771 um of trunk wire, 83% on M6 and M7,
  1,468 um in the pin via stacks, 4,352 um (12.9%) on M2 to M5 beyond the
  pins in 1,749 pieces on 596 of 1,112 trunk nets, 196 of them over 5 um:
  FAIL trunk_layers.
* Not run on R7 this round: floorplan-check, checks-fault, scan-shift,
  scan-shift-fault, fourstate-netlist and fourstate-elaborated; their last
  runs are on R6 (record G8, R6, E4, E5 and S4).

Threshold-voltage swap W1
-------------------------

Since the ECO's router stops, the misses of S5 were mended without it
(flow/eco_swap.tcl, ``make eco-swap``): the three flavours of a cell share
footprint and pins, so a swap keeps every routed wire and moves nothing.
The driver of each pin over a slew or load limit takes the next faster
flavour; on each hold path under zero at either corner, the LVT or SLVT
cell nearest the endpoint whose output keeps at least 15 ps of setup slack
takes the next slower flavour. W1 ran the script by hand on the
parasitics that E9's extraction session had written for R7; ``make
eco-swap`` runs that extraction and then the same script. Timing on R7's
extracted wires, hold under each corner's own derates::

    before_setup_slow_wns_ps 3.4
    before_hold_fast_wns_ps -6.6
    before_hold_fast_tns_ps -90.9
    before_slew_misses 6
    eco swap: slew round 1, 4 drivers of pins over a limit, 4 swapped faster
    eco swap: hold round 1, 34 paths under zero, 18 cells swapped slower
    eco swap: hold round 2, 25 paths under zero, 0 cells swapped slower
    after_setup_slow_wns_ps 3.4
    after_hold_fast_wns_ps -6.5
    after_hold_fast_tns_ps -56.9
    after_slew_misses 0

The 25 paths left have no LVT or SLVT cell with setup slack to spare: the
worst, ``cpl_data[40]`` to ``u_completion.input_second[40]``, runs through
RVT buffers and gates only (report eco_swap/hold_after.txt). Only a delay
cell, and so the router, can mend them. The finish of W1 went to a folder of
its own (``make finish gds FLOW_BUILD=build/flow_w1
FINISH_IN=build/flow/eco_swap/putian_qe.odb``).

Sign-off run S6
---------------

``signoff run signoff/putian_qe.toml -D flow=build/flow_w1`` on the finish
of W1, both modes, every corner, 62 minutes (it shared the machine with a
CI check)::

    SIGNOFF FAIL putian_qe (not signed off): 27 passed; failed: electrical; open: slack; ...
    fail pending/*: nothing fails under the pending row putian_qe:electrical: remove the row
    fail hold/func/FF: -0.002943 ns (at least 0), cpl_data[40] to u_completion.input_second[40]$_DFFE_PP_/D; 5 of 57101 endpoints miss, by 0.005178 ns in all

No pin is over its slew or load limit at any corner, so the electrical row
is removed from signoff/pending; with it gone every failure of S6 is on the
pending list. Setup func SS / TT / FF +3.4 / +221.2 / +307.4 ps, shift
+5,031 / +5,338 / +5,488 ps; hold SS / TT / FF +14.1 / +17.2 / -2.9 ps (5
endpoints, 0.005 ns) in both modes; clock skew 83.6 ps, port skew 43.5 ps,
clock-pin slew 35.1 ps, IR drop 2.04% VSS, power 84.2 mW at TT, 0 judged
deck markers in 120 of 600 windows. runs/signoff.csv holds S5's figures
(``--record``); S6 was compared with them and lies within 2%.

On W1's final netlist: ``make scan-shift`` passes (16 chains, 27,816 flops)
and ``make fourstate-netlist`` passes (no unknown control output after
reset). Their fault runs were not repeated this round.
