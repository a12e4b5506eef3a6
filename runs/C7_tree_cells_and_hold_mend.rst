Runs C7 and G5: SLVT tree cells and the hold mend
=================================================

Runs C7 (clock tree and repair) and G5 (global route and repair) on the
placement of the frozen RTL (``5018456``) with the north macros on the M4
track grid, both corners loaded, long-life overlay. C7 is timed on placement
parasitics with clock wire estimated on M5, G5 on global-route parasitics.

What the earlier runs showed
----------------------------

After C6 and G4 the worst hold paths were scan shift paths between register
groups whose clocks differ by about 130 ps, and inputs from the north and east
ports. ``repair_timing -hold`` stopped with them short (C6)::

    [INFO RSZ-0046] Found 21674 endpoints with hold violations.
        final |     372 |    1054 |            0 |    +6.5% | -85.533 | -3254.543 | u_completion.u_lists.next_slot[121][4]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

On the C6 database, 53 endpoints failed hold at SS (52 on a scan input) and
279 at FF (226 on a scan input, the rest fill-return inputs from
``mem_rsp_data``). A fill-return input at FF had two repair cells already and
331.9 ps of setup slack left::

    Startpoint: mem_rsp_data[43] (input port clocked by clk_core)
    Endpoint: u_work.u_miss.return_fill[43]$_DFF_P_
     227.4  227.4   clock network delay (propagated)
      40.7  268.9 v hold55999/Y (HB4xp67_ASAP7_75t_R)
      17.7  286.6 v input53524/Y (BUFx2_ASAP7_75t_R)
      19.2  305.8 v hold56000/Y (BUFx2_ASAP7_75t_R)
     328.0  328.0   clock network delay (propagated)
             -35.5   slack (VIOLATED)

The C6 tree used LVT cells. A path through it shows where the latency goes:
the register tree and the gated tree part at the clock port (no common path,
so no pessimism removal), and five delay buffers of the tree builder sit at
the head of the register tree to match the gated tree::

      46.5   46.5 ^ clk_core (in)
      36.6   83.1 ^ delaybuf_54_clk_core/Y (BUFx16f_ASAP7_75t_L)
      ...
      21.8  171.7 ^ delaybuf_58_clk_core/Y (BUFx16f_ASAP7_75t_L)
      20.6  192.3 ^ clkbuf_regs_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
      ...
      28.9  396.6 ^ clkbuf_leaf_19_clk_core_regs/Y (BUFx8_ASAP7_75t_L)

Tree trials
-----------

The tree alone (no repair) on the placed database of run P5, timed at both
corners (``report_clock_skew -setup``, uncertainty taken off):

.. list-table::
   :header-rows: 1

   * - trial
     - tree cells and options
     - skew SS (ps)
     - skew FF (ps)
     - latency SS (ps)
   * - T0
     - LVT, balanced levels (as C6)
     - 143.5
     - 91.6
     - 333.8 to 510.6
   * - T1
     - T0 without ``-balance_levels``
     - 143.5
     - 91.6
     - 333.8 to 510.6 (the same tree)
   * - T2
     - T0 with ``-no_insertion_delay``
     - 256.2
     - 155.4
     - 280.4 to 584.0
   * - T3
     - SLVT cells, balanced levels
     - 115.8
     - 83.8
     - 297.6 to 436.0

T3 was taken: 28 ps less skew at SS and 75 ps less latency, for about 4,200
SLVT cells (the SLVT share stays under 3%).

Fixes
-----

* Tree cells (root, buffers, the macro clock drivers and the split buffers)
  are SLVT (flow/cts.tcl).
* A hold mend (flow/hold_mend.tcl) runs after ``repair_timing -hold``: each
  endpoint under the 10 ps margin at either corner gets an HB4xp67 delay cell
  in front of its pin, in rounds, unless the pin has less than 150 ps of setup
  slack. Tried on the C6 database first: 1,050 endpoints, 1,096 delay cells in
  three rounds, hold then +20.9 ps at SS and +5.6 ps at FF, setup -12.2 ps
  (-11.1 before). It runs in the tree stage and again in the global-route
  stage on global-route parasitics.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS SS (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
     - delay cells (repair + mend)
     - cells
     - SLVT share
   * - C6 (before)
     - -11.1
     - -82.8
     - -53.2
     - 1,054 + 0
     - 159,379
     - 0.12%
   * - C7
     - -0.2
     - +12.8
     - +5.1
     - 298 + 872
     - 158,964
     - 2.84%
   * - G4 (before)
     - -1.4
     - -85.1
     - -56.3
     - not run
     - 159,839
     - 0.32%
   * - G5
     - -1.5
     - +17.8
     - +9.4
     - 0 + 355
     - 159,719
     - 2.91%

C7's hold repair found 19,945 endpoints (21,674 in C6) and needed 298 buffers
(1,054 in C6). The mend in C7 left 15 endpoints under the margin for their
setup slack, in G5 one; none of them fails hold. G5's global route ends with
no overflow on any layer (3D report); the router dropped the double width and
spacing on 40 trunk nets (GRT-0273), 45 in G4.

Core skew (make skew-check on the G5 database, placement parasitics, overlay
derates, pessimism removal applied, gate enable checks left out):

.. list-table::
   :header-rows: 1

   * - corner
     - setup skew (ps)
     - hold skew (ps)
     - latency (ps)
     - limit (ps)
   * - SS
     - 141.1
     - -168.6
     - 322.5 to 492.2
     - 80
   * - FF
     - 112.3
     - -123.5
     - 199.2 to 329.4
     - 80

Not met. The worst hold pair at SS is a lookup register (369.7 ps) against
the bank 1 data macro's clock pin (492.2 ps), whose driver the route stage
moves 8 um out of the pin channel; the worst setup pair a fill-return
register at 491.1 ps against a miss-entry register at 334.8 ps. At SS the
registers' own latencies (no derate) spread from 385 to 485 ps, 390 to 458
ps between the 0.5th and 99.5th percentiles, in C7. With the register and
gated trees parted at the clock port, the OCV and aging derates alone (9.2%
late, 5% early on cells) add about 55 ps between two registers on the two
trees, so a tree of this latency cannot meet 80 ps by balancing alone; it
needs a common trunk for the gated and free registers. That is open.
