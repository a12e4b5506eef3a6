Run R4: the first complete detailed route, and the ECO stage
============================================================

Detailed routing of the global-route database of run G5 (flow commit
``6c7d839``, RTL ``5018456``), with the north macros on the M4 track grid,
twelve threads.

Route
-----

The router passed the first iteration without a DRT-0255 (R1 to R3 stopped in
it) and converged in the usual way::

    Completing 90% with 37349 violations.      (iteration 0)
    Completing 100% with 10311 violations.     (iteration 1)
    Completing 100% with 374 violations.       (iteration 7)
    Completing 100% with 245 violations.       (iteration 9)
    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M7
    Rect Only            6
    [INFO DRT-0267] cpu time = 13:17:42, elapsed time = 01:26:44, memory = 22341.28 (MB), peak = 27932.55 (MB)

Wire: 1,078,207 um (M2 202,681, M3 430,885, M4 221,385, M5 146,363, M6
52,113, M7 24,778), 1,635,856 vias. Antennas: none (the kit has no antenna
rules). So the track-grid fix of the north macros was the cause of DRT-0255
in R1 to R3.

The six markers left are at the two clock pins on the south edge, three
each::

    violation type: Rect Only
        srcs: net:clk_core
        bbox = (98.8160, 0.1320) - (98.8480, 0.1960) on Layer M7

The port net of each clock is a trunk net with the double-width rule
(0.064 um on M7), and the pin is 0.032 um wide, so where the wire lands on
the pin the two shapes make an outline that is not a rectangle, which M7's
RECTONLY rule forbids. The fix is to draw the clock pins at the rule's width;
the ECO stage widens them on the routed database and routes the two nets
again (below), and the floorplan's pin script still draws them at 0.032 um.

Timing on extracted wires
-------------------------

The ECO stage reads the routed database in the flow's session (both corners,
overlay derates at the slow corner's figures), extracts the wires with the
kit's rules and times both corners::

    before_setup_slow_wns_ps -19.1
    before_setup_slow_tns_ps -19.1
    before_hold_slow_wns_ps 15.8
    before_hold_fast_wns_ps -11.3
    before_hold_fast_tns_ps -264.0

Against G5 (global-route parasitics): setup -1.5 to -19.1 ps on one endpoint,
hold at FF +9.4 to -11.3 ps. The worst setup path ends on
``u_completion.u_lists.popped_empties``.

Net names
---------

Reading the extracted SPEF back, the timer dropped nodes of 1,179 nets::

    [WARNING STA-1652] build/flow/eco/before.spef line 2966199, pin hold_mend75506:10 not found.

``insert_buffer`` numbers the buffer and its new net alike when both take one
prefix (``hold_mend``, ``clock_split``), so net ``hold_mend75506`` and
instance ``hold_mend75506`` share a name, and the SPEF node
``hold_mend75506:10`` (node 10 of the net) reads as a pin of the instance.
The finish and ECO stages now give such nets the suffix ``_net``
(flow/net_names.tcl) before anything is extracted or written.

ECO stage
---------

flow/eco.tcl: nets renamed apart, clock pins widened, extraction, setup
repair by resizing only (one endpoint: five cells resized), one round of the
hold mend on the extracted figures (402 delay cells, reserve 100 ps of setup
slack), the unchanged cells locked through detailed placement, the wires of
every touched net (812) taken out, incremental global route and detailed
routing, extraction again.

The first ECO run (E1) was stopped in its detailed routing: the router
assigned tracks for every net of the block, not only the 812, and the whole
run had to reach sign-off in the time left. The sign-off run S2 therefore
reads the finish of the routed database of R4 itself, with the net names
fixed in the finish stage; its figures include the six Rect Only markers and
the FF hold misses above. A second ECO run (E2) was started beside S2. It renamed 1,179 nets, widened
both clock pins, resized five cells and added 402 delay cells, and its
detailed routing passed 10% of the first iteration with no violation in 1.5
minutes; then the process ended with ``Killed`` while S2 ran beside it (the
router alone held 18 GB). It has not been run again.
