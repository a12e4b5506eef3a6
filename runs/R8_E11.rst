Runs R8, E11, W3 and S8
=======================

Detailed route and ECO of the G10 database (rewritten RTL, scripted clock
tree, commit ``b30c142``; runs P6, C20 and G10). Both ran from a work tree of
that commit, so that later edits of the main branch (comments in the tree
scripts, the scan order of trial C21) left the chain's stage inputs as they
were.

R8: detailed route
------------------

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:40:38, elapsed time = 00:36:52, memory = 21468.64 (MB), peak = 25251.87 (MB)
    Total wire length = 1067011 um.
    Total number of vias = 1618061.
    [INFO ANT-0002] Found 0 net violations.

R7 took 60:51 at the same 12 threads for 1,079,197 um.

The clock on the routed layout, read before the ECO with the ECO stage's own
extraction (flow/eco_extract.tcl, the kit's rules, one corner) in place of
sign-off's, so not the judged figure::

    | slow | 27700 | 242.9 | 279.5 | 36.6 | 80 | PASS |
    | fast | 27700 | 157.7 | 194.8 | 37.1 | 80 | PASS |

``make clock-layers`` on the routed database::

    role    nets     M1_um     M2_um     M3_um     M4_um     M5_um     M6_um     M7_um   total_um    vias exempt_um below_m6_um
    trunk    376       0.0     184.4     618.8     332.6     200.8    4798.9    5671.8    11807.4   13848     881.0     455.7
    PASS trunk_rule: 376 trunk nets carry clock_trunk
    FAIL trunk_layers: 523 trunk pieces below M6 (all in clock_trunk_below_m6.txt)

.. list-table::
   :header-rows: 1

   * - figure
     - W2 (tree builder's tree)
     - R8 (scripted tree)
   * - core skew SS / FF (ps)
     - 99.0 / 80.2 (sign-off's SPEF)
     - 36.6 / 37.1 (ECO stage's SPEF)
   * - trunk nets, trunk wire
     - 1,112, 33,771 um
     - 376, 11,807 um
   * - trunk wire below M6 beyond the pins
     - 4,352 um (12.9%), 1,749 pieces
     - 455.7 um (3.9%), 523 pieces
   * - pieces longer than 5 um
     - 196 (2,881 um)
     - 0 (longest 3.9 um)

Every piece below M6 is a jog of at most 3.9 um where a trunk wire comes down
to a leaf driver's or buffer's input pin, 414.5 um of it on distribution
nets, mostly on M3 (257.7 um). None runs between two pins. The check exempts
a piece only when both its ends lie within 0.5 um of a pin of the net, so it
fails; the requirement allows pin vias, and these jogs are longer than a via
stack's own offsets. The check was left as it is.

E11: ECO
--------

On the ECO stage's extraction the routed layout read -7.2 ps of setup at SS
(one endpoint), hold +15.9 ps at SS and +2.7 ps at FF, and 16 pins over the
100 ps data slew limit::

    eco_upsized_drivers 11
    eco_delay_cells 5
    eco_setup_endpoints 1
    eco_nets_rerouted 35

The router stopped twice with DRT-1231::

    attempt 1: DRT-1231 at cq_response_data\[24\]$_DFFE_PP_/SE; 5 nets lose their wires
    attempt 2: DRT-1231 at u_work.u_miss.candidate_fill\[184\]$_DFF_P_/SE; 5 nets lose their wires

Cause, as far as these runs show it: both pins lie on a scan-enable net whose
driver the ECO upsized for slew (``net53780``, 16 pins of which 14 are SE;
``net53503``, 17 pins of which 15 are SE). A larger driver has other pin
shapes, so its whole net loses its wires and is routed again, out to pins of
flops that nothing else touched. At such a pin the router found no access
point; once the other nets of that flop lost their wires too, a new session
routed it. Runs E7 and E10 stopped on SE pins as well. A fix that follows
from this: repair slews on a routed database first by a swap of flavour
(same footprint, no new wire), as the swap stage does, and upsize only where
that does not suffice. It is not yet in the flow.

The third router session routed the edit. Figures of the ECO stage's own
extraction of the result, and of the swap W3 on it (one data driver
``_201746_`` swapped faster for a 100.61 ps slew), before finish::

    eco_route_attempts 3
    after_setup_slow_wns_ps 1.6
    after_hold_slow_wns_ps 15.9
    after_hold_fast_wns_ps 5.6
    eco_swap_slew_swaps 1
    after_slew_misses 0
    after_load_misses 0

Setup at SS has 1.6 ps of margin on this extraction. Finish and GDS of W3
followed without error, and ``runs/layout.png`` is drawn from that final
database: the H-tree, the tap and distribution nets of the 8 by 8 regions, and
the short leaf-level trunk ends.

S8: sign-off of W3
------------------

``signoff run signoff/putian_qe.toml -D flow=build/flow_n`` from the work tree
at ``b30c142``, 47 min::

    PASS  slack        42 of 42 items passed, 856 s
    PASS  electrical   13 of 13 items passed, 840 s
    PASS  clocks       16 of 16 items passed, 2731 s
    PASS  drc          3 of 3 items passed, 1316 s
    PASS  ir           2 of 2 items passed, 1791 s
    FAIL  record       18 of 21 items passed, 0 s
            fail cell_area_um2: 22702, recorded as 23305 (within 466)
            fail power_mw: 81.391, recorded as 84.238 (within 1.68)
            fail timed_endpoints: 1.1831e+05, recorded as 1.1572e+05 (within 2.31e+03)
    SIGNOFF FAIL putian_qe (not signed off): 28 passed; failed: record

Every design check passes; the record still held S7's figures. Worst slack:
setup +1.6 ps at SS (``u_completion.a1_cq[0]`` to
``u_completion.u_lists.popped_empties``), +266.4 at TT, +329.3 at FF; hold
+15.9 ps at SS, +16.3 at TT, +4.7 at FF; shift setup +4,799 ps at SS.
Clock-pin slew 42.8 ps at TT, sign-off's clock skew 29.0 ps, port skew
17.3 ps (limit 62.5). IR drop 1.98% VDD, 1.99% VSS. Power 81.4 mW at TT
(macros 50.7, clock 10.6). No judged DRC marker in 120 of 600 windows
(38,979 stock-rule markers). LVS, equivalence with the gate copies, rtl and
gatesim pass.

``make skew-check`` on W3's final database with S8's parasitics (the judged
figure)::

    PASS spread_slow: clk_core skew 36.6 ps, limit 80 ps
    PASS spread_fast: clk_core skew 37.1 ps, limit 80 ps

Own checks on W3 run so far: slvt-check (1.08%), scan-shift (16 chains),
fourstate-netlist and both planted-fault runs pass, and checks-fault fails
each check on its planted faults as it should (the skew check on its weakened
leaf, with S8's parasitics); clock-layers fails as on R8. Renewing the three figures with ``signoff run --only size,placement,power,sdc
--record`` was started and stopped unfinished (its sdc step still running), so
runs/signoff.csv still holds S7's figures; renewing it and a whole run are the
next step.
