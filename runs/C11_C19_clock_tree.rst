Clock tree trials C11 to C19 and C21
====================================

The tree of runs C8 to W2 came from the tree builder. It parts gated and free
registers at the clock port, so no clock path is common to a free and a gated
register, and it spread the clock over 99.0 ps at SS and 80.2 ps at FF on the
routed layout of S7 (core skew as the specification now defines it: largest
difference in rising arrival between any two register or macro clock pins of
``clk_core``, no derate, sign-off's extracted parasitics). Its 1,112 trunk
nets were mostly short nets inside the gated subtrees, which the global
router could not keep on M6 and M7.

The trials replace it with leaf drivers of one depth: each clock gate is cut
into leaf clusters of at most 24 registers within 30 um, each cluster gets a
copy of the gate, and free registers get leaf buffers in clusters of the same
size (flow/clock_leaves.tcl). All ran on the placed database of the previous
flow (``build/flow/place``, RTL ``5018456``) from the clock port to the tree
only, without repair, and were read with placement parasitics at SS and FF,
no derate (the tree stage's reading, ``SKEW_ESTIMATE=1``). The same leaves
every time: 1,639 gated leaves behind 243 gates (17,010 registers), 551 free
leaves (10,675 registers) and 15 macro clock drivers.

.. list-table::
   :header-rows: 1

   * - trial
     - tree above the leaf drivers
     - trunk nets
     - skew SS (ps)
     - skew FF (ps)
   * - C11
     - tree builder over the gates and stand-ins for the leaf buffers
     - 959
     - 79.9
     - not read
   * - C12
     - C11 with larger sink clusters (``-sink_buffer_max_cap_derate 0.3``)
     - 194
     - 115.3
     - not read
   * - C13
     - own H-tree to 16 taps, groups of at most 12 leaf drivers a buffer
     - 379
     - 90.5
     - 64.2
   * - C14
     - own H-tree to 64 taps (57 with leaf drivers), groups of 12 within 20 um
     - 493
     - 65.2
     - 42.4
   * - C15
     - C14 with leaf drivers resized on the timer, four rounds
     - 493
     - 72.7
     - 51.0
   * - C16
     - C14 with equal groups, each level resized on the timer in turn
     - 343
     - 68.4
     - 44.5
   * - C17
     - four groups a tap; each level sized from the delay tables
     - 387
     - 52.0
     - 38.6
   * - C18
     - C17 tuned once a level on the timer
     - 387
     - 34.7
     - 27.6
   * - C19
     - C18 with the tables' slew capped at 42 ps (the flow's tree)
     - 387
     - 33.4
     - 26.8

What each showed:

* C11: the tree builder spread the leaf drivers' inputs over 62 ps (263 to
  325 ps) and made 829 leaf buffers of two or three sinks, since it clusters
  sinks by 1% of its buffer's load limit. It also left one gate copy
  (``u_doorbell.u_fetch_table.g_entry[10].u_gate.u_cell_leaf_3``) off the
  clock: ``Sinks 2204`` of 2,205. C12's larger clusters were worse.
* C13: with 20 distribution buffers on one tap net the wire delay from the
  tap differed by up to 50 ps inside one region. Below 64 taps (C14) every
  H-tree level stayed within 1 ps, and the spread came from the taps (fanout
  2 to 17), the distribution buffers (13 to 28 ps by group size) and the leaf
  drivers (12 to 40 ps by cluster size).
* C15 and C16 moved cells one size at a time toward the median. The ends did
  not move (a light leaf is early even with the weakest gate), other cells
  overshot, and some slews reached 132 ps. Both were dropped.
* C17 sizes every cell from the kit's tables for one delay per level, with
  slower flavours for light loads; C18 then corrects each level once by the
  difference that the timer sees. In C18 some leaf slews reached 60.5 ps at
  SS, since the tables do not see the leaf wire; C19 caps the tables' slew
  at 42 ps, and the worst leaf slew fell to 52.0 ps.

The C19 tree, read level by level at SS (placement parasitics, no derate)::

    stage          cells   input arrival (ps)   output arrival (ps)
    root               1      6.8                  29.4
    centre             1     61.1                  93.1
    halves             2    100.0 to 100.3       126.3 to 126.7
    quadrants          4    138.5 to 139.0       171.1 to 171.5
    sixteenths        16    181.8 to 185.4       206.6 to 213.2
    leaf drivers    2205    271.6 to 287.0       304.0 to 323.4
    register pins                                291.8 to 325.2   (33.4 ps)

On the first global route of the C17 tree (before repair, the flow's layer
settings) no trunk net lost its rule (no GRT-0273, against 60 nets in G9),
and every guide of a trunk net on M1 to M5 was one global-route cell, a via
stack down to a pin.

Not yet read: the routed skew of this tree, its effect on setup and hold
after repair, and the trunk layers after detailed routing. The flow takes
the C19 tree; its runs on the rewritten RTL follow in the runs table.

Trial C21: scan chains in tree order
------------------------------------

Review row T2 showed that the chains, stitched by location before the tree,
join flops of different leaves in 20,670 links, and that the derates below
the point where two clock paths part then cost hold. flow/scan_order.tcl
keeps each core chain's flops and takes them in tree order once the tree is
built. On the tree database of run C20, then through the stage's repair
session (flow/cts_repair.tcl, 3 threads)::

    scan order: 20670 links left a leaf before, 3737 after

.. list-table::
   :header-rows: 1

   * - figure
     - C20
     - C21 (chains in tree order)
   * - slew repair (buffers, nets)
     - 620, 168
     - 2,682, 559
   * - hold endpoints short before repair
     - 16,038
     - 2,233
   * - hold buffers (area)
     - 15,900 (+5.1%)
     - 2,272 (+0.7%)
   * - hold WNS at FF after repair (ps)
     - +2.0, 52 more delay cells in the mend
     - +10.0, no mend
   * - cells, utilization
     - 153,722, 59.4%
     - 141,884, 57.2%
   * - setup WNS / TNS at SS (ps)
     - -34.7 / -253
     - -37.6 / -249

The flow's tree stage takes this order since flow/scan_order.tcl was added.
Runs R8 onward were built before that, without it.

The flow with the chains in tree order was then carried through the tree
stage and global route on the placement of run P6, by running the stage
scripts of commit ``92f65f6`` directly into ``build/flow_m`` (C22, G11; not
through make, since a second flow folder would rebuild from synthesis).
C22's figures equal C21's. G11 against G10:

.. list-table::
   :header-rows: 1

   * - figure
     - G10 (chains by location)
     - G11 (chains in tree order)
   * - setup WNS at SS (ps)
     - +13.4
     - +13.7
   * - hold WNS at SS / FF (ps)
     - +15.3 / +10.0
     - +23.2 / +11.1
   * - delay cells from the hold mend
     - 1,857
     - 441
   * - cells, utilization
     - 156,755, 59.95%
     - 143,564, 57.46%
   * - overflow, trunk nets without the rule (GRT-0273)
     - 0, 0
     - 0, 0

Every one of G11's 376 trunk nets carries the rule, and no trunk guide below
M6 is longer than one global-route cell. G11 was not routed this session.
