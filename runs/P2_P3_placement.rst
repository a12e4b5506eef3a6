Runs P2 and P3: placement after the list and port fixes
=======================================================

Both runs go through placement at SS with the long-life overlay, ideal clocks
and placement parasitics, on the flow as committed in ``9579dee``. P2 used the
RTL of ``b90b8aa`` (completion lists and north port shortened), P3 also the
doorbell changes of ``4611716``.

What was seen
-------------

P2 reached -154.6 ps (TNS -96.6 ns, 1,308 failing endpoints), P3 -66.0 ps
(TNS -11.4 ns, 636 endpoints). In P3 the failing endpoints group as follows::

    523 u_completion.u_lists      (507 of them start at consumer_cq, -44 ps)
     42 u_work.u_miss             (choice -> replay_page, -66 ps)
     35 fetch_index/wq/tag/pd     (fetch_wq -> split -> fetch_consume -> fetch table, -50 ps)
      7 mem_req_data             (miss_valid -> fill key select, -23 ps in P2)

Diagnosis
---------

* The consumer index of a completion-queue doorbell left a flop in the
  doorbell unit (north-west corner), crossed to the completion merge
  (south-west), was forwarded into the full check and from there into the
  block and list-head updates, all in one cycle.
* The fetch-table head crossed to the split stage and the consume came back to
  the fetch table in the same cycle, two crossings of about 100 um.
* The replay selected one of eight miss-buffer entries and added the page base
  in the same cycle.

Fix (commit ``60abd09``)
------------------------

* Consumer updates are registered at the completion merge before any use.
* The fetch entry is taken when a work request is accepted at the west port,
  and its work queue, domain and index travel with the request.
* The replay copies its entry into a register before the add, and the fill
  pick is registered before the key select.

The unit-level timing of every changed path is above +300 ps before wires. The
next placement is the one that the CI run of that commit makes (run P4).

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P2
     - P3
   * - cells after placement
     - 133,020
     - 130,938
     - 133,591
   * - utilization (%)
     - 55.3
     - 55.0
     - 55.5
   * - setup WNS at SS (ps)
     - -440.3
     - -154.6
     - -66.0
   * - setup TNS at SS (ns)
     - -370.0
     - -96.6
     - -11.4
   * - hold WNS at SS, ideal clocks (ps)
     - 17.5
     - 15.2
     - 17.0
