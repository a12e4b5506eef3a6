Runs P6, C20 and G10
====================

The flow from synthesis on the rewritten RTL (``b7c480f``, the same logic as
``5018456`` in a form that Icarus 13 reads; sign-off's ``rtl`` check proves
the S7 netlist equal to it), with the scripted clock tree of *Clock tree
trials C11 to C19 and C21*. Everything runs in ``build/flow_n``, so the chain of
sign-off run S7 in ``build/flow`` stays as it was. Thread counts as in the flow
(8, detailed route 12).

P6: placement
-------------

Synthesis gives 122,379 cells (S7's synthesis: 122,174), with the same
27,816 scan flops, 243 clock gates and 12 macros; the difference is in the
mapping of combinational logic. Placement with ideal clocks::

    cells 134880
    utilization_pct 55.24
    setup_wns_ps -9.6
    setup_tns_ps -109.5
    hold_wns_ps 18.6

C20: the clock tree
-------------------

Leaves, tree, sizes and tuning from flow/cts.tcl::

    clock leaves: 243 gates over 17010 registers in 1539 gated leaves; 10675 free registers in 558 leaves; 15 macro clock pins with drivers of their own
    core tree: 56 taps, 283 distribution buffers over 2112 leaf drivers
    clock sizes: 2112 leaf cells for 35.2 ps, modelled 31.2 to 39.3 ps at SS
    clock sizes: 283 distribution cells for 27.4 ps, modelled 25.5 to 29.3 ps at SS
    clock sizes: 56 tap cells for 29.1 ps, modelled 28.3 to 30.5 ps at SS
    clock tuning: 2112 leaf cells from 324.9 to 349.7 ps (median 338.4), 207 resized
    cts: 376 trunk nets get the rule clock_trunk

Core skew of the tree before repair, ``make skew-check SKEW_ESTIMATE=1`` on
the tree database (placement parasitics, an estimate that is not judged)::

    | slow | 27700 | 289.3 | 323.5 | 34.1 | 80 | estimate, not judged |
    | fast | 27700 | 197.2 | 226.5 | 29.3 | 80 | estimate, not judged |

Repair in the second session: 620 buffers for slews, setup repair to
+0.4 ps, then hold repair found 16,038 endpoints short and inserted 15,900
hold buffers (+5.1% area), and the mend added 52 delay cells. The hold
buffers took setup back to -34.7 ps at SS. The worst paths end on clock gate
enables: a gate copy takes its clock at the distribution output, about
35 ps before the registers that launch its enable, and an enable reaches up
to 58 copies (review row T1)::

    Endpoint: u_work.u_descriptor.u_head_gate.u_cell_leaf_4
      336.2  336.2   clock network delay (propagated)
                    1461.2   data arrival time
      248.5 1498.5   clock network delay (propagated)
                     -34.7   slack (VIOLATED)

G10: global route
-----------------

The first route had no overflow on any layer, and no trunk net lost its rule
(no GRT-0273; G9 had 60). On the written database every one of the 376 trunk
nets carries the rule, and no trunk guide on M1 to M5 is longer than one
global-route cell: below M6 a trunk net has only its via stacks down to pins.
The stage then repaired 695 slews (1,135 buffers), setup to its 15 ps margin
and added 1,857 delay cells in the hold mend::

    M6             1062721         88212            8.30%             0 /  0 /  0
    M7             1072128         45368            4.23%             0 /  0 /  0
    Total          7570561       1844662           24.37%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - G9 (tree builder's tree)
     - G10 (scripted tree)
   * - setup WNS at SS (ps)
     - +13.4
     - +13.4
   * - hold WNS at FF (ps)
     - +3.1
     - +10.0
   * - trunk nets, without the rule after global route
     - 1,112, 60
     - 376, 0
   * - cells
     - 161,429
     - 156,755

Not yet run on this chain: detailed route, the ECO, the swap, finish and
views, the sign-off command, and the routed skew and clock layers, which
judge this tree.
