Run P4: placement of the RTL with the cross-die paths cut
=========================================================

Placement of commit ``d300928`` (RTL of ``60abd09``) at SS with the long-life
overlay, ideal clocks and placement parasitics, from a clean build.

What was seen
-------------

::

    cells 136450
    cells_by_flavour RVT 101476 LVT 34974 SLVT 0
    core_um 193.212 x 289.710
    utilization_pct 55.74
    setup_wns_ps -169.1
    setup_tns_ps -128424.4
    hold_wns_ps 18.5

The replay, fetch-table and fill paths of P3 are gone. Of the 1,165 failing
endpoints, 1,134 now start at the registered consumer update of the
completion merge::

    1035 u_completion.u_lists.head/tail   (from u_completion.update_cq)
     125 u_completion.blocked             (from u_completion.update_cq)
      29 from u_completion.input_head      (overflow lookup before allocate)

The worst path (-169.1 ps) runs ``update_cq`` -> compare with the release in
the check stage -> forwarded consumer index -> 12-bit full compare (a ripple
of OAI21 cells, about 230 ps) -> cancel of the younger releases -> restore of
the list head -> 128-way head write, with seven repeaters on the way.

Diagnosis
---------

Registering the consumer update (P3 to P4) moved the start of the path but
kept its logic in one cycle: the forwarded consumer index still decides, in
the same cycle, whether the release is cancelled and whether its slot goes
back to the head of the list. The full compare is mapped as a ripple, and the
restore fans out to all 128 heads. P3's -66 ps came from other paths, and its
consumer path was -44 ps only because the placer had put the doorbell unit's
output register close to the check stage.

Next fix
--------

* Map the full check as a parallel compare (difference of the 12-bit indices
  against the queue size, in a tree) and register its result before the
  cancel and restore, or compare against the consumer index as it stood one
  cycle earlier and let the clear of a block compare the registered index
  every cycle, so that no update can be lost (the case of review row R2).
* Take the overflow state of the arriving completion from a register
  (the -30 ps paths from ``input_head``).
* Give timing repair at placement the SLVT cells (none are used yet; the
  limit is 32%).

Not run: clock tree, routing, hold at FF, IR drop, DRC.
