===============================
putian-qe integration notes
===============================

The chip holds two instances of putian-qe, one for each 400GbE port. Each sits
between the host interface on its west edge and the transport engine on its
east edge, with the context memory controller to the north and the register
ring, clocks, resets and scan at the south edge. These notes give what the
neighbours and the chip must provide. The records and the handshake are in
*putian-qe interface*.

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
edge. The west pins follow the host interface's order, doorbell, fetch, work
request and completion from north to south, which the block's pin placement
keeps.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as
loaded by 5 fF, with 10 fF on the ``mem_`` outputs, which cross the die. A
neighbour must drive at least as strongly and load no more. Every output is a
flop output behind at most a buffer, and no input reaches an output in the
same cycle.

Clocks
======

``clk_core`` runs at 800 MHz. It is the command clock of the LPDDR5-6400
context memory, so the ``mem_`` port is synchronous to the memory controller
and fills cross no clock domain. Every west and east port is timed on ``clk_core``
as well, so the host interface and the transport engine drive and sample them
on that clock. ``clk_ring`` runs at 100 MHz and is asynchronous to
``clk_core``. Both enter at the south edge, ``clk_core`` in the middle.

In scan shift mode both clocks run at 100 MHz with ``scan_en`` high. In
functional mode ``scan_en`` must be held at 0.

Resets
======

``rst_core_n`` resets the core and ``rst_ring_n`` the ring node. Both are
active low and may be asserted at any time, alone or together. Each must stay
low for at least 8 ``clk_ring`` cycles (80 ns), and both clocks must run during
the pulse, because the block's registers are reset synchronously behind the
synchronizers.

After ``rst_core_n`` rises, the block needs 4 ``clk_core`` cycles to leave
reset and 256 cycles for the sweep that clears its memories. Its ports open at
the 261st edge after the release. A neighbour should wait for ready
rather than count cycles. For the next 4096 cycles the block issues no
descriptor fetch and no fill.

A core reset withdraws any valid that the block offers. The neighbour must not
count a withdrawn offer as a transfer. The neighbours are not reset with the
block, and the block does not expect them to be.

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

The block's supply pins are its M9 straps, and the chip grid connects to them.
The block keeps its static IR drop within 3% of the supply on each rail,
measured from those pins. The drop of the chip grid above the block is outside
that figure, so the chip's own budget must leave room for it.
