Run P1: first placement of the full block
=========================================

The first run of the flow through placement on the complete RTL (commit
``20b2763``, with the miss handler as it stood then), at SS with the long-life
overlay, ideal clocks and placement parasitics.

What was seen
-------------

Synthesis gave 120,184 cells with 25,910 flip-flops, well above the plan's
50,000. After scan insertion the standard cells covered 18,084 um2, which with
10,674 um2 of macros at 52% gave a core of 192.0 x 288.1 um. Placement added
about 13,000 repair buffers (133,020 cells, 55.3% utilization)::

    setup_wns_ps -440.3
    setup_tns_ps -370047.8
    hold_wns_ps 17.5

Of the 1,105 failing endpoints, 896 were list heads of the completion merge::

    -440.3 u_completion.a1_cq[0]$_DFF_P_/QN -> u_completion.u_lists.head[50][0]$_DFFE_PP_/D
    -101.1 mem_req_ready -> mem_req_data[15]$_DFFE_PP_/D
     -85.8 mem_req_ready -> u_work.u_miss.requested[31]$_SDFFE_PP0P_/D

Diagnosis
---------

* The completion lists looked up ``head[cq]`` for the picked queue, then
  ``next[slot]`` for the popped slot, and wrote the result into all 128 heads
  in the same cycle. In the layout the two 128-entry multiplexers and the
  128-way fan-out spread over the south half of the die, and the path carried
  11 repeaters.
* ``mem_req_ready`` (650 ps outside budget) ran through the fill-request
  selection into the output registers' enables, about 8 cells after the port.
* The work request path, the lookup and the doorbell unit met timing with
  margin at this stage.

Fix
---

* The completion lists update a queue's head, tail link and empty flag one
  cycle after the pop, with a bypass of the popped slot's successor for a pick
  of the same queue, so each cycle holds one lookup and every 128-way decode
  starts from a register (commit ``b90b8aa``). The unit's worst slack before
  wires went from +232 ps to +473 ps.
* ``mem_req_ready`` only moves a two-entry queue at the north port, and
  ``tx_ready`` only a registered pop (same commit).

Not checked in this run: clock tree, routing, hold at FF, IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - P1
   * - cells after placement
     - 133,020
   * - setup WNS at SS (ps)
     - -440.3
   * - setup TNS at SS (ps)
     - -370,048
   * - failing endpoints
     - 1,105
