===============================
putian-qe integration notes
===============================

The chip holds two instances of putian-qe, one for each 400GbE port. Each sits
between the host interface on its west edge and the transport engine on its
east edge, with the context memory controller to the north and the register
ring, clocks, resets and scan at the south edge. These notes give what the
neighbours and the chip must provide, and what the hand-off views hold. The
records and the handshake are in *putian-qe interface*.

Figures name the run that made them (see *Runs*). The clock latencies, the
timing model's table, the drop and the power come from the layout of run B4
(route R9, ECO E13, threshold-voltage swap W5, clock mends) and its sign-off
run S13, the last whole sign-off run (SIGNOFF PASS), or from B4's views.
Figures that name S7 come from the earlier layout of route R7, whose whole
sign-off run S7 also gave SIGNOFF PASS, and were not measured again. The
figures marked "views" were measured on views by ``make views-timing``.
Every timing figure rests on the typical-only SRAM models with the overlay's
macro derates, so it is an estimate.

Hand-off views
==============

``make views`` builds every view from the final database
(``build/flow/final/putian_qe.odb``) into ``build/flow/views/``. Each stage
reruns only when the content of its inputs changes. The Liberty models are
written one corner to a session, a late and an early model at each corner.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - view
     - file
     - make target
   * - layout
     - ``build/flow/views/putian_qe.gds``
     - ``make gds``
   * - abstract
     - ``build/flow/views/putian_qe.lef``
     - ``make lef``
   * - timing models at SS, late and early
     - ``build/flow/views/putian_qe_slow.lib``, ``putian_qe_slow_early.lib``
     - ``make liberty``
   * - timing models at TT, late and early
     - ``build/flow/views/putian_qe_typical.lib``,
       ``putian_qe_typical_early.lib``
     - ``make liberty``
   * - timing models at FF, late and early
     - ``build/flow/views/putian_qe_fast.lib``, ``putian_qe_fast_early.lib``
     - ``make liberty``
   * - netlist without physical cells
     - ``build/flow/views/putian_qe.v``
     - ``make netlist``
   * - netlist with taps, fill, decaps and supply pins
     - ``build/flow/views/putian_qe_physical.v``
     - ``make netlist``
   * - parasitics at SS, TT and FF
     - ``build/flow/views/putian_qe_slow.spef``, ``putian_qe_typical.spef``,
       ``putian_qe_fast.spef``
     - ``make spef``
   * - constraints, functional mode, SS and FF
     - ``build/flow/views/putian_qe_func_slow.sdc``, ``putian_qe_func_fast.sdc``
     - ``make sdc``
   * - constraints, scan shift mode, SS and FF
     - ``build/flow/views/putian_qe_shift_slow.sdc``,
       ``putian_qe_shift_fast.sdc``
     - ``make sdc``
   * - constraints as written, by mode
     - ``constraints/putian_qe_func.sdc``, ``constraints/putian_qe_shift.sdc``
     - committed
   * - long-life overlay script and clock trunk rule
     - ``build/flow/overlay/putian_qe_overlay.tcl``,
       ``build/flow/overlay/clock_trunk.tcl`` (from ``scripts/overlay.py``)
     - ``make overlay``
   * - pin order
     - ``flow/pin_order.txt``
     - committed
   * - clock-layer report
     - ``build/flow/checks/clock_layers.txt``, ``clock_layers.csv`` (a row a
       clock net), ``clock_trunk_below_m6.txt``
     - ``make clock-layers``
   * - views read back
     - ``build/flow/views/check/views.txt``
     - ``make views-check``
   * - timing model against flat timing
     - ``build/flow/views/timing/compare_slow.txt``, ``compare_fast.txt``,
       ``budget_slow.txt``, ``budget_fast.txt``
     - ``make views-timing``

``make views-check`` reads each view back with a tool that uses it. OpenROAD
reads the LEF and the three Liberty models and compares their pins and
directions with the netlists, the pin sides, layers and order with the pin
order, the supply pins and the obstruction, and the timing arcs of the three
corners with each other. KLayout reads the GDS and compares its top cell, its
outline and every pin label and pin shape with the LEF. ``make
views-check-fault`` removes ``tx_data[7]`` from a copy of the LEF, and both
tools must name the pin. On the views of S7 the check passes, and the planted
fault fails ``lef_ports`` and ``gds_pins``.

The kit's extraction rules hold one process corner, so the three parasitics
files are links to one extraction. The constraint views are written at SS and
FF only.

Neighbours and edges
====================

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 14 16

   * - edge
     - neighbour
     - ports
     - clock
     - outside delay
   * - west
     - host interface
     - ``db_``, ``df_``, ``wr_``, ``cq_``
     - ``clk_core``
     - 500 ps
   * - east
     - transport engine
     - ``tx_`` (north part), ``cpl_`` (south part)
     - ``clk_core``
     - 550 ps
   * - north
     - context memory controller, across the die
     - ``mem_``
     - ``clk_core``
     - 650 ps
   * - south
     - register ring
     - ``ring_``
     - ``clk_ring``
     - 4 ns
   * - south
     - chip clocks, resets and scan
     - ``clk_``, ``rst_``, ``scan_``
     - own
     - scan 40% of 10 ns

The outside delay is the part of the cycle that the neighbour and the wire to
the pin may take, counted from the mean clock arrival at the block's registers.
The minimum is 0, so a neighbour's output may change right after the clock
edge.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as
loaded by 5 fF, with 10 fF on the ``mem_`` outputs, which cross the die. A
neighbour must drive at least as strongly and load no more. Every output is a
flop output behind at most a buffer, and no input reaches an output in the
same cycle.

Pins
====

Both instances are placed R0. Mirrored about the vertical axis (MY) the west
and east edges would swap, and mirrored about the horizontal axis (MX) the west
order would run the wrong way for the host interface. The outline is 197.694 um by 294.300 um with its origin
at the south-west corner. The pins sit on the outline in the order of
``flow/pin_order.txt``, each bus from its first listed index to its last. The
signal pins are 0.024 um by 0.24 um, and the clock pins 0.032 um by
0.24 um.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 10 30

   * - edge
     - groups, in order
     - layer
     - pins
     - span along the edge (um)
   * - west
     - ``db_``, ``df_``, ``wr_`` (``wr_tag`` before ``wr_data``), ``cq_``
       (``cq_addr`` before ``cq_data``), from north to south
     - M4
     - 1,072
     - y 290.99 down to 3.28
   * - east
     - ``tx_``, then ``cpl_``, from north to south
     - M4
     - 532
     - y 290.89 down to 3.42
   * - north
     - ``mem_req_``, then ``mem_rsp_``, from west to east
     - M5
     - 202
     - x 3.61 to 194.08
   * - south
     - ``ring_in_``, ``ring_out_``, ``ring_node_id``, ``clk_ring``,
       ``rst_ring_n``, ``rst_core_n``, ``scan_en``, ``scan_in``, ``scan_out``,
       from west to east
     - M5
     - 171
     - x 3.52 to 194.17
   * - south
     - ``clk_core`` at the middle (x 98.83), ``clk_ring`` at x 168.85
     - M7
     - 2
     -

Port timing
===========

The budgets count from the mean clock arrival at the block's registers, so the
block's own part of the cycle is the period less the outside delay and the
40 ps setup uncertainty (710 ps west, 660 ps east, 560 ps north, 5.96 ns on the
ring). The slack at each edge's ports with the block's own constraints is this
(views, flat netlist with its parasitics and the overlay, setup at SS and hold
at FF):

.. list-table::
   :header-rows: 1
   :widths: 16 14 17 17 18 18

   * - edge
     - budget
     - input setup
     - input hold
     - output setup
     - output hold
   * - west
     - 500 ps
     - +41.0 ps
     - +10.3 ps
     - +404.7 ps
     - +57.9 ps
   * - east
     - 550 ps
     - +29.6 ps
     - +6.3 ps
     - +245.8 ps
     - +32.6 ps
   * - north
     - 650 ps
     - +84.9 ps
     - +12.2 ps
     - +249.6 ps
     - +52.5 ps
   * - ring
     - 4 ns
     - +5,030.7 ps
     - +22.1 ps
     - +5,750.9 ps
     - +37.2 ps
   * - scan (functional mode)
     - 500 ps (chain 15: 4 ns)
     - +279.6 ps
     - +14.9 ps
     - +149.2 ps
     - +103.3 ps

Input bits that the block never reads (reserved fields of *putian-qe
interface*) and outputs that the interface fixes at zero are not timed.

The same ports seen from the block's clock pins are what the top must meet.
The table gives them from the rising edge at ``clk_core`` or ``clk_ring`` on
the block's pin, with propagated clocks inside the block (views, flat
netlist). An input must arrive no later than the first figure at SS and must
not change before the second at FF. An output keeps its old value until the
second figure at FF and carries the new one by the first at SS.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - edge
     - input latest arrival, SS
     - input held until, FF
     - output settled by, SS
     - output held until, FF
   * - west
     - 939.9 ps
     - 197.8 ps
     - 704.2 ps
     - 276.0 ps
   * - east
     - 978.6 ps
     - 201.8 ps
     - 813.2 ps
     - 250.7 ps
   * - north
     - 1,133.9 ps
     - 195.9 ps
     - 709.4 ps
     - 270.7 ps
   * - ring
     - 9,181.4 ps
     - 58.8 ps
     - 359.8 ps
     - 128.1 ps

Timing model
============

Each corner has two Liberty models of the block, written by
``write_timing_model`` in one session with that corner loaded and the
functional constraints without port delays or input drivers
(flow/timing_model.tcl). The late model (``putian_qe_slow.lib``) gives each
output the latest delay from its clock pin, and the early model
(``putian_qe_slow_early.lib``, library ``putian_qe_slow_early``) the earliest.
Both hold the same cell ``putian_qe`` with the same pins, setup and hold
checks and clock-tree arcs. They differ only in the clock-to-output tables,
because a Liberty arc holds a single delay and ``write_timing_model`` writes
the late one.

The command sets every derate aside, so the session measures each arc again
with the overlay's derates and writes the derated figures into both models.
An output's late delay is the period less its setup slack and its early delay
is its hold slack, both against an output delay of 0 with no uncertainty and
no outside load. Without derates the same measurement repeats every setup,
hold and clock-tree arc of the command's own model to 0.00 ps, which checks
the method. The derates moved setup arcs by up to +77.1 ps at SS,
clock-to-output arcs by up to +75.7 ps and the latest clock arrival by
+36.0 ps (S7). Each clock-to-output table is scaled so that it gives the
derated delay at the block's own load. In the early model the load slope is
scaled down with it, so a larger outside load reads slightly early, which is
on the safe side for hold.

``make views-timing`` times the models in a top of their own against the flat
netlist with its parasitics, at SS and FF, with the functional budgets counted
from the clock edge at the port in both. The top reads the late model for
setup and the early one for hold (``read_liberty -max`` and ``-min``), after
checking that the two hold the same pins and arcs. The table gives the
largest difference in port slack, model less flat, so a positive figure is an
optimistic model. The first columns were measured on the views of B4 (the
layout of sign-off run S13) with the early models, the last on the views of
S7, which had the late model only (views).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - check
     - SS (B4)
     - FF (B4)
     - S7, late model only
   * - input setup
     - +8.6 ps (``cpl_data[3]``)
     - +2.6 ps (``ring_in_data[53]``)
     - +8.6 ps SS, +5.6 ps FF
   * - input hold
     - +2.8 ps (``wr_tag[7]``)
     - +1.2 ps (``wr_tag[7]``)
     - +3.6 ps SS, -3.4 ps FF
   * - output setup (clock to output, late)
     - +8.2 ps (``scan_out[1]``)
     - +5.3 ps (``scan_out[1]``)
     - +8.0 ps SS, +3.3 ps FF
   * - output hold (clock to output, early)
     - -3.3 ps at most (``ring_out_data[32]``), -5.5 ps at ``scan_out[1]``
     - -1.3 ps at most (``scan_out[15]``), -4.0 ps at ``scan_out[1]``
     - +147.2 ps SS, +78.9 ps FF (``scan_out[0]``)

The largest output differences are at ``scan_out[1]``, whose net runs about
200 um through four repeaters to its port.

The setup and hold checks of the inputs are scalars found with an ideal input
edge, and the small differences are the driver's slope. With the late model
alone, a hold check on the block's outputs read the model up to 147 ps better
than the flat block at SS and 79 ps at FF, so a hold violation at a
neighbour's input could pass.

``make views-timing`` therefore fails at a corner where the model reads the
hold slack of any output more than 5 ps above the flat block's, or where the
flat block times the hold of an output that the model does not. Setup and the
inputs are reported and not judged. ``make views-timing-fault`` reads the late
model in place of the early one, as a top did before the early models were
written, and must fail on output hold at both corners.

The top reads the models with these rules:

* One corner a session, or one scene a corner, as the views were written.
* The late model serves setup and the early model hold. In OpenSTA that is
  ``read_liberty -max putian_qe_slow.lib`` and ``read_liberty -min
  putian_qe_slow_early.lib`` (with ``-corner`` where corners are defined). A
  top that reads the late model alone checks hold at the block's outputs on
  the late delay.
* The overlay's derates are already in the models' arcs. The top sets
  ``set_timing_derate -early -cell_delay 1.0`` and ``-late -cell_delay 1.0``
  on the block's cell (``putian_qe``) after its global derates, so that the
  clock-to-output arcs are not derated twice.
* Clocks are propagated. The arcs hold the block's own clock latency from its
  clock pin, and ``min_clock_tree_path`` and ``max_clock_tree_path`` on each
  clock pin give the range of that latency.
* The inputs' arcs were measured without an outside driver, so the top's own
  driver and wire are timed once, by the top.

Clocks
======

``clk_core`` runs at 800 MHz. It is the command clock of the LPDDR5-6400
context memory, so the ``mem_`` port is synchronous to the memory controller
and fills cross no clock domain. Every west and east port is timed on
``clk_core`` as well, so the host interface and the transport engine drive and
sample them on that clock. ``clk_ring`` runs at 100 MHz and is asynchronous to
``clk_core``. Both enter at the south edge, ``clk_core`` in the middle.

In scan shift mode both clocks run at 100 MHz. In functional mode
``scan_en`` must be held at 0, and the functional constraints hold it there by
case analysis. The shift constraints time ``scan_en`` as a ``clk_core`` input
with 4 ns of the 10 ns period outside the block (0 minimum), like
``scan_in``. Its net to the SE pin of every scan flop and to the test enable
of every clock gate is checked for setup and hold at SS and FF, so the switch
from shift to capture and back is timed at 100 MHz. The shift constraints time
the scan and the functional data inputs of the scan flops.

The clock latency from each clock pin to the block's registers is this, with
the ``BUFx4_ASAP7_75t_R`` of the constraints driving the clock pin (views of
run B4, flat netlist, ``make views-timing``). The mean is the reference of
every port budget.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - corner
     - mean arrival
     - earliest register
     - latest register
   * - ``clk_core``
     - SS
     - 277.0 ps
     - 239.9 ps
     - 317.9 ps
   * - ``clk_core``
     - FF
     - 181.4 ps
     - 151.2 ps
     - 212.7 ps
   * - ``clk_ring``
     - SS
     - 170.4 ps
     - 139.2 ps
     - 196.2 ps
   * - ``clk_ring``
     - FF
     - 114.5 ps
     - 93.8 ps
     - 131.8 ps

The timing models give the range without a driver on the clock pin, as
``min_clock_tree_path`` and ``max_clock_tree_path``: 231.4 to 323.3 ps at SS,
181.2 to 249.4 ps at TT and 147.3 to 216.6 ps at FF for ``clk_core``, and
131.2 to 198.4, 105.8 to 153.2 and 90.1 to 132.9 ps for ``clk_ring``. The
driver adds about 8 to 11 ps on either clock at SS. ``clk_ring`` enters
through a buffer beside its pin (``clkbuf_port_clk_ring``) and a repeater
halfway to the ring's tree, 144 um away. The port registers lie within
17.5 ps of the mean (S13, port skew).

The top balances its own tree so that the neighbours' registers on each
``clk_core`` interface are clocked at the block's mean arrival, that is
277.0 ps after the edge at the block's ``clk_core`` pin at SS and 181.4 ps at
FF. The top's tree follows the corner as the block's does only if it is built
from the same kind of cells, so the balance is checked at both corners. The
ring ports have 4 ns of budget, so ``clk_ring`` needs no balancing beyond the
usual. The clock wire that reaches either clock pin is a trunk net and
arrives on M7, the layer of the clock pins.

Resets
======

``rst_core_n`` resets the core and ``rst_ring_n`` the ring node. Both are
active low, asserted asynchronously and released through a synchronizer of
their own clock. Each may be asserted at any time, alone or together, and a
reset of one domain leaves the other running (see *putian-qe
specification*, section Resets). Each must stay low for at least 8
``clk_ring`` cycles (80 ns), and both clocks must run during the pulse,
because the block's registers are reset synchronously behind the
synchronizers. The reset pins need no timing against either clock. The block
bounds its own wire from each reset pin to its synchronizer to 1250 ps.

After ``rst_core_n`` rises, the block needs 4 ``clk_core`` cycles to leave
reset and 256 cycles for the sweep that clears its memories. The sweep ends
at the 261st edge after the release, and the readys of the core ports
(``wr_ready``, ``cpl_ready``, ``mem_rsp_ready``) rise at the 262nd, so the
first transfer can take place at the 263rd. A neighbour should wait for ready
rather than count cycles. For the next 4096 cycles the block issues no descriptor
fetch and no fill.

A core reset withdraws any valid that the block offers. The neighbour must not
count a withdrawn offer as a transfer. The neighbours are not reset with the
block, and the block does not expect them to be. A ring reset alone leaves the
core ports as they are. The effect on each port is tabled in *putian-qe
interface*, section Resets at the ports.

Return order and return time
============================

The host interface must return fetched work requests in the order of their
fetches, and the requests of one fetch in index order, each with its fetch's
tag on ``wr_tag``. The block relies on this order to tell which work queue and
index each work request belongs to.

The memory controller may return fills in any order, each with its request's
tag on ``mem_rsp_tag``.

Both must return every fetch and every fill within 4096 ``clk_core`` cycles of
taking the request. This is the drain time after the sweep. A core reset does
not reach the neighbours, so a fetch or fill taken before the reset can still
return afterwards. The block drops such returns while no request is
outstanding. A return later than the drain time could meet a new fetch or fill
that uses the same tag and would then be taken as its answer.

``mem_rsp_ready`` is low only in reset and during the sweep. The memory
controller needs no buffer for returns beyond that.

Enabling after a core reset
===========================

After a core reset ``control.enable`` is 0. The block then accepts no doorbell
and accepts and discards every completion. The transport engine may still hold
requests that this instance sent before the reset, and their completions would
otherwise be released into completion queues that software has set up again.
Software must therefore follow these steps before it sets ``control.enable``:

#. Wait until the ring node stops answering ``CORE_RESET``.
#. Flush every request of this instance from the transport engine, so that no
   completion from before the reset can arrive later.
#. Write every endpoint context and completion queue context in use, since the
   sweep has cleared them.
#. Set ``control.enable``.

A ring reset alone needs none of this. Software repeats an access whose
response was lost.

Completion queue size
=====================

Software must size every completion queue for every completion that can be
outstanding for it, counting records it has read but whose consumer update has
not yet reached the block. A queue that alone fills the completion buffer just
before its update arrives enters the overflow state, and its held completions
are lost. Software leaves that state by writing the queue's context, which
the block answers once the queue's held completions are gone.

Ring node number
================

``ring_node_id`` is a strap. It must be tied to a constant that differs between
the two instances and from every other node on the ring, and it must not change
while the block runs. It is timed with the ring ports, but it carries no
traffic.

The ring has no flow control. The node passes every flit that is not for it
one ``clk_ring`` cycle later, and it serves one access at a time. A request
that arrives while the node is busy is answered with ``BUSY``, so software
should keep at most one access to this node outstanding and repeat a refused
one.

Power
=====

The block's supply pins are its M9 straps: 9 for VDD and 9 for VSS, each
1.6 um wide and running the full height from y 2.151 to 292.149 um, on a
21.6 um pitch per net. VSS lies at x 3.36 um and every 21.6 um after it, VDD
3.2 um to its east. Below them the block's own M8 straps (1.6 um, 21.6 um
pitch per net, 14 for each net) run from west to east across the core, from
x 3.29 to 187.01 um, and M8 carries nothing else. The
chip grid joins the block by M9 straps laid on the block's pins, so each
instance is placed on the chip's 21.6 um M9 grid with its straps aligned.

The static IR drop inside the block, from its M9 pins, is this (S13, at TT
with the workload's activity and the macro power of the specification):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - rail
     - block's drop
     - block's limit
     - left for the chip grid in a 3% chip budget
   * - VDD
     - 1.72% (12.0 mV)
     - 3%
     - 1.28% (9.0 mV)
   * - VSS
     - 2.01% (14.1 mV)
     - 3%
     - 0.99% (6.9 mV)

The chip grid's drop down to the block's pins adds to the block's own. If the
chip holds 3% from its bumps to the cells, the grid above each instance may
drop no more than the last column. The block's power at TT on the workload is
81.4 mW (S13).

Scan
====

The block has 16 scan chains, stitched by location, each on one clock and
without lockup latches. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. Every scan flop is an ``SDFHx1`` with only an inverted
output, so a chain with an odd number of flops delivers its data inverted
(chain lengths from the final netlist of B4, shifted by ``make scan-shift``
beside S13).

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - chains
     - clock
     - flops each
     - data at ``scan_out``
   * - 0, 3, 6, 9, 12
     - ``clk_core``
     - 1,846
     - as shifted in
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk_core``
     - 1,847
     - inverted
   * - 15
     - ``clk_ring``
     - 133
     - inverted

The chains hold 27,833 flops. The reset synchronizers are not scanned. A load
takes 1,847 shift cycles, 18.5 us at 100 MHz. In mode ``shift`` both clocks
run at 100 MHz, and the scan ports and ``scan_en`` have 40% of the 10 ns
period outside the block (4 ns), counted from the mean clock arrival. In S13,
shift setup passes with +4,683.6 ps at SS, hold with +24.9 ps at SS and
+5.4 ps at FF. ``scan_en`` drives the SE pins of the 27,833 scan flops and the
test enables of 1,551 clock gates through a tree of 1,578 buffers; its latest
pin is 664 ps after the port at SS and its earliest 245 ps at FF (ECO E13's
extraction), which leaves +4,974.1 ps of setup at SS (S13). The scan outputs switch
within the 100 ps limit.

Keep-outs and routing over the block
====================================

The LEF blocks M1 to M8 over the whole outline, so the top routes no signal
and no supply across the block below M9. On M9 the block holds only its supply
pins, on which the top lays its own straps of the same nets. The block needs
no keep-out outside its outline. Its own cells stop at the core margin, 2.16 um
inside the outline, and every shape it draws lies inside the outline. The top
keeps its wires at the layers' spacing from the outline and leaves the M4
tracks at the west and east edges and the M5 tracks at the north and south
edges free where the pins stand. The west edge holds 4.6 pins per um, so the
host interface's wires arrive in the pins' order and on M4, or change layer
clear of the pins.

What the views leave out
========================

* The timing models cover the functional mode only. ``scan_en`` has no arcs,
  and scan shift must be timed with the flat netlist and the shift
  constraints.
* A top that reads only the late model checks hold at the block's outputs on
  the late clock-to-output delay. The early model must be read for hold (see
  Timing model).
* The setup and hold arcs are scalars, found with an ideal input edge and no
  outside load. The reset inputs carry their release check only, not the
  block's bound of one period.
* The models carry no power and no internal paths. The block's own timing is
  checked flat, in the whole sign-off run S13.
* The SRAM macros have a typical view only, which every corner uses under the
  overlay's macro derates, so every figure of the models is an estimate.
* The three parasitics files are one extraction, since the kit has one set of
  rules. Coupling below 0.1 fF is grounded.
* The LEF has no antenna figures, so nets into the block must be checked for
  antennas at the top with the block's gate areas taken from the flat layout.
* The GDS holds the fakeram and fakeregfile macros as empty cells, because
  the kit has no layout for them. Their outlines and pins are in the kit's LEF.
* The constraint views are written at SS and FF. The typical corner uses the
  committed constraints with the overlay's typical derates.
