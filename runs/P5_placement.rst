Run P5: placement with the full check in parallel and setup repair
==================================================================

Placement of commit ``af40dfe`` at SS with the long-life overlay, ideal clocks
and placement parasitics, from a clean clone (the CI run of that commit).

Changes against P4
------------------

* The completion merge subtracts and tests the three candidate consumer
  indices (stored, just updated, just written by the ring) side by side and
  selects the full result last. Before, the compare of the update's queue came
  first and the 12-bit subtraction after it. The function is the same.
* Detailed placement is preceded by setup repair with RVT and LVT cells
  (``repair_timing -setup``, SLVT still barred until the clock tree).

What was seen
-------------

Before setup repair the worst slack was already -39.5 ps, against -169.1 ps in
P4, so the RTL change took 130 ps off the consumer-update path. The repair
closed it with 15 threshold swaps and 4 buffers, and detailed placement left::

    cells 134518
    cells_by_flavour RVT 100056 LVT 34462 SLVT 0
    core_um 193.374 x 289.980
    utilization_pct 55.19
    setup_wns_ps -3.7
    setup_tns_ps -24.7
    hold_wns_ps 18.5

The worst path is now ``u_completion.r3_write`` to
``u_completion.u_lists.head[116][3]`` (-3.7 ps), the restore of a list head.
The placed design is within 5% of the period (the aim at this stage).

The same CI run passed signoff's lock, design, bench, coverage and mutants
checks on this RTL, the floorplan and scan check, its planted faults, and
``signoff run --early`` (lock, placement taps, sdc, constrained, exceptions).

Not run: clock tree, routing, hold at FF, IR drop, DRC.
