==========================
putian-qe specification
==========================

Design
======

putian-qe is the user-level queue engine of one 400GbE port of the SmartNIC.
The chip has two identical instances, each between the host interface on its
west edge and the transport engine on its east edge. The block takes doorbells
from user software, fetches the work requests they announce, checks and
translates the scatter-gather entries of each work request against a cache of
memory keys, and hands the translated requests east. Completions come back from
the transport engine and are released west as records into 128 shared
completion queues.

The block is closed flat in ASAP7 with the long-life overlay. The core clock
``clk_core`` runs at 800 MHz (1250 ps), and the register ring clock
``clk_ring`` at 100 MHz, asynchronous to it. We plan about 50,000 standard
cells and 12 SRAM macros. One work request with up to four entries and one
completion can enter per cycle, which is 800 M/s each and above the 595 Mpps of
400GbE at minimum frames.

Field layouts, port timing and the outcome of colliding requests are given in
*putian-qe interface*. The neighbours' obligations are in *putian-qe
integration notes*.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - function
     - storage
   * - doorbell
     - Decodes send, receive and completion doorbells. Updates the endpoint
       context by read-modify-write, with forwarding between operations on one
       endpoint. Issues descriptor fetches west and keeps the fetch table.
       Rewinds a queue's fetch index when the miss handler asks. Passes
       consumer indices to the completion merge.
     - one 256x128 macro (context of 256 endpoints), fetch table of 32
       entries in flops
   * - descriptor
     - Takes the 64-byte work request, splits it into the 16-byte header and up
       to four 12-byte entries, and decodes each key into bank, set and tag.
     - registers
   * - translation lanes (``LANES``)
     - One entry per lane per cycle. Checks tag, protection domain, rights and
       bounds, and forms the physical address.
     - registers
   * - crossbars
     - Request crossbar from lanes to banks and response crossbar back, with
       the bank-conflict rule of the split stage.
     - registers
   * - cache banks (4)
     - Two-way set-associative, 256 sets a bank. One comparator set per lane,
       so lanes that ask one set share its read. Fills and invalidations are a
       read and a write of the whole set.
     - per bank one 256x64 tag macro and one 256x128 data macro
   * - miss handler
     - Miss buffer of 8 whole work requests, at most 2 per work queue. Sends
       fills north, keeps their data in the entry, replays in order, and keeps
       the gate table of 8 entries.
     - flops, clock gated by entry
   * - issue
     - Decides hit, miss or drop for each request, assembles the translated
       request and holds it in the skid buffer before the east port.
     - registers
   * - completion merge
     - 128-slot completion buffer, one ordered list per completion queue,
       release of 256-bit records west, producer index update with forwarding,
       consumer indices in flops.
     - two 128x64 two-port macros (low and high half of each completion), one
       128x64 two-port macro (context of 128 completion queues)
   * - ring node and registers
     - Ring flits on ``clk_ring``, a four-phase bridge into the core domain,
       control and status, indirect access to both context macros, key
       invalidation, event counters.
     - registers

``LANES`` is 4. Values 2 and 3 must elaborate and work, and a request with
more entries than lanes then takes at least two lookup cycles (section Work
request pipeline).

Memory keys and the cache
=========================

A memory key is 32 bits, a 24-bit index and an 8-bit variant in the low byte.
Key bits [9:8] select the bank, bits [17:10] the set, and the remaining 22 bits
(key [31:18] and the variant) form the tag. A tag way holds the tag, a valid
bit and the protection domain of the key. A data way holds the physical page
base, the region length in 4 KB pages and the four rights bits. Regions are
zero-based, so the physical address is the page base plus the entry's offset,
and the bounds check compares offset plus length with the region length.

The fakeram macros have no write mask. A fill therefore reads the set and
writes both ways back with the new way merged in, two bank cycles. A fill
takes an invalid way first (way 0 before way 1), and with both ways valid it
replaces way ``key[18]``. An invalidation is the same read and write, and it
clears the valid bit of every way whose tag matches. Two misses to one key may
fill both ways of a set with that key, and a lookup that hits both takes way 0.
A fill whose return says the key is not registered is not written to the cache.

Macro contents survive a reset. After every core reset an initialization sweep
writes zero into every address of every macro (256 cycles, all macros in
parallel), which leaves every tag invalid and every context cleared.

Work request pipeline
=====================

The latency counts from the rising edge at which ``wr_valid`` and ``wr_ready``
are sampled high to the first rising edge at which the transport engine can
sample ``tx_valid`` high. For a hit without contention it is 8 cycles with
four lanes, against the limit of 10 that the transport scheduler reserves.

.. list-table::
   :header-rows: 1
   :widths: 8 14 22 56

   * - edge
     - stage
     - place
     - work
   * - 0
     - accept
     - west port registers
     - work request captured, ``wr_tag`` checked against the oldest fetch,
       whose work queue, domain and index are stored with the request
   * - 1
     - split
     - descriptor
     - header decode, key to bank, set and tag, bank-conflict check, lane
       assignment, lookup registers
   * - 2
     - request
     - request crossbar
     - each bank's set chosen from the lanes that ask it, latched by the macros
   * - 3
     - bank read
     - cache bank
     - macro read, tag compare for every asking lane, way select, bank output
       registers beside the macro pins
   * - 4
     - response
     - response crossbar
     - bank output to lane register
   * - 5
     - check
     - lane
     - protection domain, rights, bounds, physical address
   * - 6
     - decide
     - issue
     - hit, miss or drop, miss-buffer write or request assembly
   * - 7
     - out
     - east port registers
     - ``tx_valid`` and ``tx_data`` from flops, sampled east at edge 8

Contention is a lookup of two different sets of one bank in one cycle, or a
fill or invalidation in the bank. Entries that share a bank and a set take one
read, because the bank compares the tag of every lane that asks for the set.
A request whose entries ask one bank for n different sets holds the split stage
for n-1 extra cycles. With ``LANES`` below 4, entry k uses lane k mod
``LANES``, and each cycle takes, in entry order, every remaining entry whose
lane is free and whose bank reads no other set, so a four-entry request can
take up to four lookup cycles. One-entry requests run at one per cycle whatever their
keys, and four-entry requests keep the full rate when their entries fall in
distinct banks or share sets. With four independent random keys a request
needs about 2.1 lookup cycles on average (estimate, from the probability of
bank collisions among four uniform bank choices). The testbench reports this
rate beside the contention-free one.

Stalls
------

The stages from request to decide never stall, because a macro output is valid
only in the cycle after its read. Every hold is taken at the split stage,
which issues a request only when all of these hold:

* the miss buffer has a free entry for this request and for every request
  already between split and decide, since each of them may miss,
* the skid buffer before the east port has room for every request in flight,
  the request at the east port and one replay slot,
* the bank-conflict rule allows the lookup, and no lane asks a bank that is
  reserved for maintenance,
* for a request that may need a gate, the free gate entries outnumber the
  requests in flight that may need one (see below).

Split computes the reservations from the tables as they stand at the start of
the cycle. The east port's pops are counted one cycle late (``tx_ready`` only
loads a pop register), which the skid depth allows for. A held split stage
holds the accept register and, through it, ``wr_ready``.
``tx_ready`` low fills the skid buffer and so holds the split stage in turn.
A request that hits gives back its miss-buffer reservation at decide.

Order and misses
----------------

The decide stage settles order, one request per cycle. For a request of work
queue q it applies these rules in turn:

#. If q has a gate and the request's index is not the gated index, the request
   is dropped.
#. If q has a gate and the index is the gated index, the gate is cleared and
   the request is treated as below.
#. If q already holds 2 miss-buffer entries, the request is dropped and a gate
   for q records its index.
#. If any entry missed, or q holds an entry in the miss buffer, the request is
   written to the miss buffer and a fill is sent for each missed entry.
#. Otherwise the request is translated and written to the skid buffer.

Fill requests are picked one per cycle into a registered choice and then
written to a two-entry queue at the north port, whose head drives
``mem_req_valid`` and ``mem_req_data``. ``mem_req_ready`` only moves that
queue, so the port input reaches two cells. A replay copies its entry into a
register before the address add, and takes one cycle more than a hit.

A miss-buffer entry is released when all its fills have returned and no older
entry of its work queue is left in the buffer. Its missed entries are checked
from the fill data it holds, by the miss handler's own check unit, so a replay
never looks up the cache again and cannot miss twice. The replay is written at
the tail of the skid buffer, never around it, so a replay cannot pass an older
hit of its queue that waits for ``tx_ready``. The decide stage's output takes
the skid buffer in a cycle where both are ready, and the entry stays valid
until its replay has been written. An entry whose replay is written in the
cycle in which a younger request of its queue reaches decide still counts
there, so that request goes to the miss buffer, or is dropped and gated if the
count was at the limit.

A ready replay waits while decide writes the skid buffer. Its longest wait is
not bounded at full size, behind an unbroken stream of hits of other queues,
and the testbench measures it (*Protocol models*, section Limits).

When q's last miss-buffer entry has been written to the skid buffer and q has a
gate, the miss handler asks the doorbell unit to set q's fetch index back to
the gated index, exactly once for each gate. The doorbell unit then fetches
again from there. Fetches
return in issue order, so every request of the old fetches arrives, and is
dropped by the gate, before the gated index returns. Nothing is lost and
nothing is sent twice.

Gates never stall the pipeline. The gate table has 8 entries, one per gated
queue, and the split stage reserves them as it reserves miss-buffer entries. A
request may need a gate when its queue has no gate and the queue's miss-buffer
entries plus its requests in flight reach the limit of 2. The split stage
issues such a request only while the free gate entries outnumber the requests
in flight that may need one, so decide never finds the gate table full. A
rule that only held such requests while no gate was free lets two of them pass
split on one free gate (*Protocol models*, section Finding 1).

Protection failures are not misses. A request with a failing entry leaves east
with the status code of its first failing entry and that entry's number, so the
transport engine can complete it with an error.

Invalidation
------------

An invalidation from the ring is a read and write of the key's set that clears
every way holding the key. Every fill outstanding when it arrives is marked,
and the marked fill's data is not written to the cache. It still serves the
replay of its own request, which was accepted before the invalidation.

Each request accepted into the pipeline carries a one-bit epoch. The
invalidation first waits until no request of the other epoch is in the block,
then flips the epoch. Its ring response waits until no request of the old epoch
remains in the block, either sent east or dropped. After the response, no
request can use the key's old translation. The ring node serves one
invalidation at a time.

Descriptor fetches
==================

A send or receive doorbell writes the new producer index of its work queue.
The doorbell unit then fetches every work request between the queue's fetch
index and its producer index once, in index order. A fetch covers up to 8
consecutive requests, and it ends at the producer index and at the last slot of
the queue. Each work queue with requests left to fetch has a pending bit (512
bits in flops), and a round-robin search over them picks the next queue to
fetch for. The pending bits can never overflow, so a doorbell waits only for a
slot of the context macro and never for room in the fetch table. At most 32
fetches are outstanding. A doorbell fetches into any free entry of the table
while no queue is pending. The round-robin fetch, and a doorbell while queues
are pending, fetch only while the table holds fewer than 30 entries, because
that room check is a cycle old. No fetch is issued during the drain time
after a reset.

The fetch table keeps the work queue, protection domain, first index and count
of each outstanding fetch. The host interface returns fetches in issue order,
with the fetch's tag on every work request. The block takes the work queue,
domain and index of a work request from the oldest outstanding fetch and never
from the descriptor, which user software writes. The check is made as the
request is taken at the port, and the fetch's fields travel with the request.
A work request whose tag does not match the oldest fetch, or that arrives
while no fetch is outstanding, is dropped there and counted.

A doorbell needs a read and a write of the single-port context macro, so the
doorbell unit starts an operation at most every other cycle. The sustained
doorbell rate is therefore 400 M/s. Since a fetch covers up to 8 work requests,
this does not limit the work request rate. A round-robin fetch and a rewind are
operations too, and the operation arbiter takes its sources in turn. After the
fetch table has been full, the pending queues' fetches take operations that
doorbells would otherwise take, so the doorbell rate falls to 448 to 455 in the
1000 cycles after the table fills (testbench run ``doorbell_rate``, seeds 1 to
4) and recovers once the misses have drained, about 400 cycles later. This
misses the stated rate.

Completion merge
================

Completions arrive one per cycle and are written to a free slot of the 128-slot
completion buffer. Each completion names its work queue and completion queue.
Every completion queue keeps the list of its held slots in arrival order, with
head and tail in flops and a next pointer per slot. A queue's head, tail link
and empty flag are updated in the cycle after the pop, and a pick of the same
queue in that cycle takes the popped slot's successor through a bypass, so no
cycle holds two 128-entry lookups in series. Consumer updates from the doorbell
unit are registered at the merge before they reach the full check. A round-robin arbiter
picks, every cycle, one queue that has held slots and is either not blocked
or in the overflow state. The
release pipeline reads the slot and the queue's context, sends the 256-bit
record and its host address west, and writes the incremented producer index
back. The producer index is forwarded from the stages in flight, so
back-to-back completions to one queue are released on consecutive cycles.

Consumer indices are kept in flops. A consumer update from the doorbell unit
writes them directly and is forwarded to the full check, so the check always
sees the newest value, including an update written in the same cycle. The
context macro's write port serves only releases. A release that finds its
queue full marks the queue blocked, cancels every younger release of that queue
picked before the check's clock edge, the pick of that same cycle included, and
puts them back at the head of its list in order. Leaving out the pick of the
check's cycle lets it overtake the older ones (*Protocol models*, section
Finding 4). A consumer update for a blocked queue clears the block.

``cpl_ready`` is low whenever the buffer has no free slot, and in reset and
during the sweep. When the buffer is full and at least one queue is blocked,
every blocked queue enters the overflow state. The arbiter keeps overflowed
queues in its round robin and discards one held completion of the queue at
each pick, sending nothing west for it, so ``cpl_ready`` rises again within a
few cycles. New completions to an overflowed queue are accepted and discarded.
The overflow shows in the queue's context word read over the ring and is
counted. A stalled consumer therefore never holds ``cpl_ready`` low for the
other queues for long. Keeping ``cpl_ready`` high while the buffer was full
would let a completion arrive with no slot to take it (*Protocol models*,
section Finding 2).

The rule can also overflow a queue whose consumer is alive, when that queue
alone fills the buffer one cycle before its consumer update arrives (*Protocol
models*, section Finding 3). We keep it, because any rule that waits for a
consumer update lets one stalled user hold every queue. A completion queue must
therefore have room for every completion that can be outstanding for it,
counting records whose consumer update has not yet reached the block.

Software leaves the overflow state by writing the queue's context over the
ring. For an overflowed queue the write waits until the queue holds no
completion and has none in the release stages, then reloads the context and
clears blocked and overflow, and only then is it answered. Completions for the
queue that arrive before that are discarded. For a queue that has not
overflowed the write takes effect at once, and its held completions stay and
are released into the reset queue.

The release pipeline does not stall after the macro read. A skid buffer before
the west port registers takes up ``cq_ready`` low, and the arbiter releases
only while the skid buffer has room for every release in flight.

After a core reset ``control.enable`` is 0. Every completion that arrives is
then accepted and discarded, and no doorbell is accepted, until software sets
the bit over the ring.

Protocol decisions
==================

The ordering and replay rules of the work request path and of the completion
merge were model-checked before the RTL, with one message model of the work
request path and two cycle-by-cycle models, one of the work request pipeline
and one of the completion merge (*Protocol models*). The rules above are the
ones that passed. Four findings changed the plan's rules, and each is folded
in above:

* the gate reservation at the split stage (Finding 1),
* ``cpl_ready`` low whenever the completion buffer is full (Finding 2),
* the possible overflow of a live consumer, and the sizing rule that follows
  from it (Finding 3),
* the cancel of the release picked in the cycle of a failing full check
  (Finding 4).

The models leave out several entries per request, bank contention, protection
checks, fetch-tag mismatches, resets and the drain time, and ``cq_ready`` low,
which the testbench covers (*Protocol models*, section Limits). Each
counterexample is also a testbench case (*Protocol models*, section Testbench
cases).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 46

   * - use
     - macro
     - count
     - notes
   * - endpoint context
     - fakeram_256x128
     - 1
     - 256 endpoints, one 128-bit word each
   * - cache data, banks 0 to 3
     - fakeram_256x128
     - 4
     - two 64-bit data ways per set
   * - cache tags, banks 0 to 3
     - fakeram_256x64
     - 4
     - two 32-bit tag ways per set
   * - completion buffer
     - fakeregfile_128x64
     - 2
     - low and high half of each held completion
   * - completion-queue context
     - fakeregfile_128x64
     - 1
     - 128 queues, one 64-bit word each

Every macro is instantiated only in its wrapper (``qe_sram_256x128``,
``qe_sram_256x64``, ``qe_regfile_128x64``). The kit's fakeram model ORs write
data into the word, and its fakeregfile model has the wrong ports, so we model
all three from their LEF pins and Liberty timing. In our models a fakeram write
replaces the word, a read returns the word as it was before a write in the same
cycle, and the output is unknown in the cycle after a cycle without a read. A
two-port regfile read of an address written in the same cycle returns unknown
data, so the design forwards around it. Both regfile clocks are tied to
``clk_core``.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - period
     - use
   * - ``clk_core``
     - 1250 ps (``func``), 10 ns (``shift``)
     - everything except the ring node
   * - ``clk_ring``
     - 10 ns
     - ring node, asynchronous to ``clk_core``

``clk_core`` is the command clock of the LPDDR5-6400 context memory, so fills
cross no clock domain. The ring node is the only logic on ``clk_ring``, and its
exchanges with the core go through the register bridge, a four-phase level
handshake with each level synchronized by ``qe_sync`` on the receiving side.

Trunk and leaf
--------------

A leaf net is a clock net that drives only register and macro clock pins.
Every other clock net is a trunk net, from the root through the distribution
buffers to the inputs of the leaf drivers and clock gates. Every trunk net is
routed on M6 and M7 only, with double width and double spacing, apart from the
vias down to cell pins. Leaf nets may use any signal layer.

Every trunk net carries the non-default rule ``clock_trunk`` on M6 and M7, and
global routing holds trunk nets to M6 and M7. The rule has double spacing
(0.064 um) at the layers' single width (0.032 um). M6 and M7 allow only the
widths of their width table (0.032, 0.16, 0.288 um and up), so double width
(0.064 um) cannot be drawn: 0.064 um wires broke the width rules at 1,542
places in *Run S2*, and 0.16 um wires stopped global routing in *Run G6*. This
departs from the double width of the requirements and is listed as open. Each
clock port pin is widened to the rule's width, so that the trunk wire meets it
in a rectangle.

Clock tree
----------

``clk_core`` enters at the middle of the south edge. Every register and macro
clock pin of ``clk_core`` sits exactly nine tree cells below the port, gated
or not:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - stage
     - cells
     - placement and load
   * - root
     - 1
     - beside the port; drives the wire to the centre of the core
   * - root repeater
     - 1
     - halfway along that wire, added on the routed layout (below)
   * - centre, halves, quadrants
     - 1, 2, 4
     - H-tree: the centre drives the middles of the west and east halves, each
       half its two quadrants, at equal wire length
   * - sixteenths
     - 16
     - each quadrant drives the middles of its four sixteenths (H shape)
   * - taps
     - 64 at most
     - each sixteenth drives the middles of its four tap regions, an 8 by 8 grid
       of 24 um by 36 um; a region without leaf drivers has no tap
   * - distribution
     - about 290
     - each tap drives four distribution buffers, more where its region holds
       more than 40 leaf drivers, each placed among its group
   * - leaf
     - about 2,200
     - a clock gate for gated registers or a leaf buffer for free ones, each
       driving at most 24 registers within 30 um of half-perimeter
       (about 20 fF)

A clock gate is a leaf driver. The registers behind one enable are cut into
leaf clusters by location, and each cluster gets its own copy of the gate with
the same enable and test enable, placed among its registers. Free registers
are cut into clusters over the whole core, each with a leaf buffer. A gated and
a free register of one neighbourhood therefore share every trunk cell down to
their distribution buffer and differ only in the leaf driver. Each macro clock
pin gets a leaf buffer of its own 8 um outside the macro's pin edge, on the
tree like every other leaf driver. The tree is built by script
(flow/clock_tree.tcl), not by the tree builder: its own tree over the same
leaf drivers gave 79.9 ps of core skew at SS on placement parasitics, against
33.4 ps for this one (*Clock tree trials C11 to C19 and C21*).
``clk_ring`` keeps a small tree of the tree builder's own near the south pins,
with its trunk nets also on M6 and M7.

Every clock net must switch within 60 ps at SS and FF. On M6 and M7 a trunk
net of more than about 80 um reaches that limit through its own wire, so a
larger driver does not help and a detour of the router adds to the slew with
the square of the length. A stage on the routed layout (flow/clock_mend.tcl)
therefore puts a repeater of the driver's cell halfway along each trunk net
whose farthest load is more than 80 um away, a buffer beside each clock port
whose root stands more than 40 um away, and moves each leaf buffer whose
farthest sink is more than 40 um away to the middle of its sinks.

Delay matching
--------------

A clock gate and a buffer of the kit's SLVT flavour have nearly the same delay
at the same load: at SS with 10 fF an ICGx4 takes 30.0 ps and a BUFx5
31.6 ps, at FF 17.8 and 19.4 ps. Each level is sized from the kit's delay
tables (scripts/clock_cells.py) so that every cell of the level meets one delay
at its load: the delay that the 98th percentile of the level's loads reaches
with its fastest cell, about 35 ps for leaves, 27 ps for distribution buffers
and 30 ps for taps at SS. A lighter load takes a weaker size or a slower
flavour (LVT, RVT) rather than a cell added in series, and no output slew may
pass 42 ps in the tables, which leaves 18 ps to the 60 ps limit for the wire. The
tables miss what the wire and the input slews add, so each level is then tuned
once on the timer, from the taps down, with placement parasitics.

Skew and latency
----------------

Core skew is the largest difference in rising clock arrival between any two
register or macro clock pins of ``clk_core``, gated ones included, at SS and at
FF, with propagated clocks and no OCV or aging derate, on the parasitics that
sign-off extracts from the routed layout: the latest late arrival less the
earliest early arrival. OCV and aging are judged in setup and
hold. The target is 80 ps at each corner. The related-pair skew that
``report_clock_skew`` gives with the overlay's derates and pessimism removal is
reported beside it and is not judged.

Latency at SS is about 8 cells of 25 to 35 ps plus the wire, about 300 ps at
the registers. We share the 80 ps out by stage:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - stage
     - budget
     - what spreads it
   * - root to the sixteenths
     - 5 ps
     - symmetric wire and equal loads; legalisation moves a cell by a few um
   * - sixteenths to the taps
     - 10 ps
     - tap regions without leaf drivers leave a sixteenth with fewer loads
   * - taps
     - 10 ps
     - number and spread of distribution buffers
   * - distribution
     - 15 ps
     - group size and spread
   * - leaf drivers
     - 20 ps
     - cluster size, from one register to 24; gate against buffer
   * - routed against placement parasitics
     - 20 ps
     - leaf wire on M2 and M3, trunk wire on M6 and M7

Registers on port paths are held within 30 ps of the mean clock arrival,
because the port budgets count from the mean arrival. This holds with the
whole tree inside 80 ps only if the port registers do not sit at its ends,
which the skew check reports.

Trunk wire and tracks
---------------------

The trunk has about 350 nets, each a few tens of um long. The H-tree from the
root to the taps in a core of 193 um by 290 um is about 2.8 mm of wire (root
145 um, centre 96 um, halves 290 um, quadrants 770 um, sixteenths
1,540 um), the tap nets about 60 um each (3.4 mm for 57 taps) and the
distribution nets about 50 um each (about 15 mm), about 21 mm in all. A wire
of the trunk rule takes three tracks, so the trunk uses about 64 mm of M6 and
M7 track against about 1,120 mm in the core, under 6%. The worst crossing is
the corridor between the bank rows (about 120 um in the frozen floorplan),
where the 512-bit work request bus runs west to east on M4 and M6: a
north-south cut through the corridor meets the two half-to-quadrant bars, the
sixteenth and tap nets of the corridor's tap regions and their distribution
nets, at most about 33 trunk wires, about 100 of the 1,900 M6 tracks there. About 2,200 via stacks from the trunk
to the leaf drivers' pins and the M5 to M8 power vias come on top.

Resets
======

``rst_core_n`` and ``rst_ring_n`` are active low and may be asserted at any
time, with no relation to either clock. Each goes through a two-flop
synchronizer of its own clock (``qe_reset_sync``, asynchronous assertion, not
scanned), followed by two plain flops of the same clock. Only the last flop's
output is used as the internal reset, which every register takes
synchronously, because no ASAP7 scan flop has an asynchronous reset. The core's
port ready and valid flops are cleared from the stage before the last, so they
fall at the same edge at which the internal reset rises. Every reset and every
port signal therefore changes only at an edge of its own clock, and no port
accepts or offers a transfer while the logic behind it is in reset. In the ring
domain the first plain stage also keeps the asynchronous assertion away from
the ring node.

Edges in this table are counted from the change of the reset pin.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - event
     - ``clk_core`` edge
     - ``clk_ring`` edge
   * - synchronizer output high
     - at once
     - at once
   * - core port ready and valid low, internal core reset high
     - 2nd after assertion
     -
   * - ring node in reset, ``ring_out_valid`` low
     -
     - 3rd after assertion
   * - internal core reset low
     - 4th after release
     -
   * - sweep starts (``init_active``)
     - 5th after release
     -
   * - sweep ends, status bit 0 (``sweep_done``) set
     - 261st after release
     -
   * - core port readys high (first transfer at the 263rd)
     - 262nd after release
     -
   * - ring node takes its first flit
     -
     - 5th after release
   * - first register access served after a core reset
     -
     - by the 3rd after the sweep ends

The drain time of 4096 ``clk_core`` cycles follows the sweep. In it the block
issues no descriptor fetch and no fill. Work requests and fill returns that
match no outstanding fetch or fill are dropped, at any time. The host
interface and the memory controller are not reset with this instance, so
returns from before the reset can still arrive, and *putian-qe integration
notes* give their maximum return time.

Core reset alone
----------------

The core ports close as in the table, and after the sweep ``control.enable``
is 0, so ``db_ready`` stays low and completions are accepted and discarded
until software sets it. Control, the event counters and the indirect-access
registers return to their reset values. The ring node keeps passing flits. It
answers an access in flight, and every new one, with ``CORE_RESET`` until it
has seen the end of the sweep.

Ring reset alone
----------------

``ring_out_valid`` is low while the ring node is in reset, and flits that
arrive then are not passed on. The response of an access in flight is lost.
The core side sees the bridge request fall and drops its acknowledge, or
finishes a running access without answering. An endpoint or completion-queue
context access and a key invalidation always run to their end. Until then
register writes are answered with ``BUSY`` and not done, reads are served, and
status bit 2 shows a running invalidation. The core ports are not affected.

With both resets, both domains behave as above. The ring node leaves reset
long before the sweep ends and answers ``CORE_RESET`` until then.

Minimum reset length
--------------------

Either reset must be held low for at least 8 ``clk_ring`` cycles (80 ns),
which is 64 ``clk_core`` cycles. A reset must last until every chain that it
has to clear has been cleared. The worst cases, counted from the assertion of
the reset pin, are these:

.. list-table::
   :header-rows: 1
   :widths: 52 14 14 20

   * - chain
     - ``clk_ring``
     - ``clk_core``
     - worst case
   * - ring reset reaches the ring node
     - 3
     -
     - 30 ns
   * - core reset reaches the core
     -
     - 2
     - 2.5 ns
   * - ring reset, bridge request falls, core drops the acknowledge, ring node
       sees it low
     - 5
     - 3
     - 53.75 ns
   * - ring reset, core sees the bridge request low
     - 3
     - 2
     - 32.5 ns
   * - core reset, ``sweep_done`` falls, ring node sees it and drops its
       request
     - 3
     - 3
     - 33.75 ns

The longest chain, 53.75 ns, leaves more than two ``clk_ring`` cycles of the
80 ns. After a ring reset the bridge request stays low for at least 80 ns, and
after a core reset ``sweep_done`` stays low for the reset and the sweep, more
than 400 ns, so the other domain always sees the reset. Two rules keep the
bridge safe for shorter resets and other clock ratios as well:

* the ring node raises a new bridge request only after it has seen the
  acknowledge of the previous one low,
* after a core reset the core side serves a bridge request only once the sweep
  has ended and it has seen the request low, so a request raised before the
  reset is never carried out.

Scan
====

Full scan is inserted by the project's own script after synthesis, because the
flow's scan commands fail on ASAP7. Plain flops are replaced by scan flops and
stitched by location into 15 core chains and one ring chain, so no chain mixes
clocks and none needs a lockup latch. Once the clock tree is built, each core
chain keeps its flops but takes them in tree order (by distribution buffer,
then by leaf driver), so that most links join flops of one leaf and the
early and late derates of the clock paths below their common point stay
small. Mode ``shift`` runs both clocks at 100 MHz with ``scan_en`` high. The
reset synchronizer flops are not scanned.

Timing budget
=============

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - figure
   * - period, setup and hold uncertainty
     - 1250 ps, 40 ps, 10 ps
   * - cell derate at SS (OCV and aging)
     - late 1.092 (1.05 x 1.04), early 0.95
   * - cell derate at FF
     - late 1.05, early 0.912 (0.95 x 0.96)
   * - net derate, both corners
     - late 1.05, early 0.95
   * - SRAM macros (typical view only)
     - late 1.10, early 0.90, times the aging factor at the corner
   * - maximum transition
     - 100 ps on data nets, 60 ps on clock nets
   * - SRAM clock to output
     - 218 ps typical, 249 ps with derate at SS (218 x 1.10 x 1.04)
   * - SRAM input setup and hold
     - 50 ps each (Liberty)

Bank read stage
---------------

The bank read stage is the block's known risk. It runs from the macro clock to
the bank output registers, one per lane, which sit beside the macro pins so
that the response crossbar has a cycle of its own.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item at SS, with the overlay
     - ps
     - basis
   * - macro clock to output
     - 249
     - Liberty, derated
   * - tag compare (22-bit tag and valid bit, both ways)
     - 150
     - estimate
   * - way select for each lane
     - 60
     - estimate
   * - register setup and local wire
     - 50
     - estimate
   * - setup uncertainty
     - 40
     - limits
   * - total
     - 549
     -
   * - slack against 1250 ps
     - 701
     -

Skew between the macro clock pin and the bank output registers comes out of
that slack, which is far larger than the 80 ps skew target. The request stage
(split register, request crossbar, macro address) ends at the macro's 50 ps
setup, and the 512-bit path from the west port registers to the split
stage is the longest wire, about 100 um. The decide stage's compare of the work
queue against 8 miss-buffer entries and the completion release arbiter have
the widest fan-outs.

Every macro input has a 50 ps hold requirement. The macros have 1,418 inputs
(5 x 138, 4 x 74, 3 x 144), which need hold buffers at FF, placed in the
channels beside the pins.

Port budgets
------------

Every port is a flop output or goes straight to a flop. The outside delays
count from the mean clock arrival at the registers, so the budget inside the
block is the period less the outside delay and the setup uncertainty. It must
hold the wire from the pin, any buffer, and the flop's setup or clock to
output, plus the port register's clock arrival offset of at most 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 32

   * - edge
     - ports
     - outside
     - inside
     - clock
   * - west
     - ``db_``, ``df_``, ``wr_``, ``cq_``
     - 500 ps
     - 710 ps
     - ``clk_core``
   * - east
     - ``tx_``, ``cpl_``
     - 550 ps
     - 660 ps
     - ``clk_core``
   * - north
     - ``mem_``
     - 650 ps
     - 560 ps
     - ``clk_core``
   * - south
     - ``ring_``
     - 4 ns
     - 5.96 ns
     - ``clk_ring``
   * - south
     - ``scan_``
     - 40% of 10 ns
     - 5.96 ns
     - ``shift``

The minimum outside delay is 0 on every port. An input that arrives at the
mean clock arrival must therefore still meet hold at a port register whose
clock arrives up to 30 ps late, plus the 10 ps hold uncertainty, and the input
paths get hold buffers where the flop alone does not cover that.

Floorplan
=========

Outline
-------

The outline is a rectangle with the west and east edges 1.5 times the north and
south edges, at 52% starting utilization (standard cells after scan insertion
plus macros, over the core area).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - area
   * - 5 x fakeram_256x128 (16.72 um x 84.0 um)
     - 7,022 um2
   * - 4 x fakeram_256x64 (16.72 um x 42.0 um)
     - 2,809 um2
   * - 3 x fakeregfile_128x64 (8.36 um x 33.6 um)
     - 843 um2
   * - macros
     - 10,674 um2
   * - standard cells, about 50,000 (estimate)
     - 8,000 um2
   * - core at 52%
     - 35,912 um2

With the west and east edges of length 1.5 w, w is the square root of
35,912 / 1.5, which gives a core of about 155 um (north and south) by 232 um
(west and east). The first synthesis replaces the cell estimate, and the
outline is fixed at RTL freeze.

The first synthesis gave 121,803 cells, and after scan insertion the standard
cells cover 18,441 um2 (run P4). With the macros that is 29,115 um2, and at
52% a core of 55,990 um2, so w is the square root of 55,990 / 1.5, 193.2 um.
The flow rounds to rows and tracks and places a core of 193.2 um by 289.7 um
(52.01% at the floorplan). The bands keep their 86 um for the macros, so the
corridor between them grows from about 60 um to about 118 um (289.7 um less two
bands of 86 um).

RTL freeze
~~~~~~~~~~

The RTL is frozen, and the outline with it. At freeze the standard cells after
scan insertion cover 18,496 um2 (run P5). With the macros that is 29,170 um2,
and at 52% a core of 56,096 um2, so w is the square root of 56,096 / 1.5,
193.4 um. Rounded to 3,581 sites of 0.054 um and 1,074 rows of 0.27 um, the
core is 193.374 um by 289.980 um (52.02% at the floorplan, 1.4996:1), and with
the 2.16 um margin on each side the die is 197.694 um by 294.300 um
(58,181 um2). The flow takes these figures as given from here on. An RTL change
after freeze needs a reason from a report, a review or a failing test.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - edge
     - groups, in order
     - pins
     - pins per um
   * - west
     - ``db_``, ``df_``, ``wr_``, ``cq_`` from north to south
     - 1,072
     - 4.6
   * - east
     - ``tx_`` in the north part, ``cpl_`` in the south part
     - 532
     - 2.3
   * - north
     - ``mem_``
     - 202
     - 1.3
   * - south
     - ``ring_``, clocks, resets, scan
     - 173
     - 1.1

The west order is the host interface's and is kept in the committed pin-order
file that the floorplan script reads. On the west edge, 1,072 pins over 232 um
use about 22% of the M4 tracks (48 nm pitch) or, spread over M4 and M6, well
under that.

Corridor and bands
------------------

The work request path runs west to east through a middle corridor about 60 um
high. That leaves two bands of 86 um, one north and one south, for macros that
are 84 um high. The data macros stand flush with the north and south core
edges, which leaves 2 um of cell rows between each macro and the corridor.
Banks 0 and 1 sit north of the corridor and banks 2 and 3 south, so all four
are about equally far from the lanes.

Within a bank the data macro and the tag macro face each other across a channel
of 14 um, which holds the compare and way-select logic, the bank output
registers and the hold buffers of the macro inputs, and is wide enough for its
rows to get taps. Fakeram pins are on one long edge on M4, so every macro is
placed R0 or MY with its pins toward its channel. The tag macros, 42 um high,
sit next to the corridor, and the space between them and the core edge holds
the fill path to the north pins. Macros block M1 to M4 only. No macro stands
where pins are, and every gap between a macro and another macro or the core
edge is either closed or at least 14 um wide.

The north band must hold the endpoint context macro and banks 0 and 1 within
155 um. Placing the context macro back to back with bank 0's data macro, and
the two tag macros back to back in the middle, gives this budget from west to
east:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - width
   * - gap to the west edge (doorbell logic, ``db_`` and ``df_`` pins)
     - 14.00 um
   * - endpoint context, then data 0, closed gap
     - 33.44 um
   * - bank 0 channel
     - 14.00 um
   * - tag 0, then tag 1, closed gap
     - 33.44 um
   * - bank 1 channel
     - 14.00 um
   * - data 1
     - 16.72 um
   * - gap to the east edge (fill path, ``tx_`` pins)
     - 29.40 um
   * - total
     - 155.00 um

The south band holds banks 2 and 3 in the same way, and the three regfiles of
the completion merge in the south-west near the ``cq_`` pins (two stacked in
one column and one beside them, 16.72 um wide). From west to east that is 14 um
to the edge, 16.72 um of regfiles, a 14 um gap, bank 2 (47.44 um), bank 3
(47.44 um, its tag back to back with bank 2's) and 15.4 um to the east edge.
The ring node sits near the south pins.

In the corridor, 60 um gives about 1,250 tracks on M4 and 937 on M6 in the west
to east direction. The 512-bit work request bus uses 41% of the M4 tracks over
its 100 um run.

Power grid
==========

Signals use M1 to M7, and M8 and M9 carry power. The grid has the cell rails,
M5 straps over every macro column that reach the macros' M4 supply pins, at
least one M5 pair in every channel, and an M8 and M9 mesh whose M9 straps are
the block's supply pins. The M5 and M8 pitches are set from the IR analysis,
not taken from the stock grid, and the M5 to M8 via stacks are placed with the
clock trunk tracks on M6 and M7 in view.

The static IR-drop limit is 3% of the supply on each rail, measured from the
block's own M9 pins. At the typical corner (0.7 V) that is 21 mV for VDD and
21 mV for VSS. The block is closed flat, so this is its whole share, and the
drop of the chip grid above it is outside the budget. We share the 21 mV out
as 7 mV for the M9 and M8 mesh and its vias down to M5, 7 mV for the M5 straps,
and 7 mV for the rails and the macros' M4 pins. The analysis adds 2.0 mW per
256x128 macro, 1.2 mW per 256x64 and 0.6 mW per 128x64, 16.6 mW in all
(23.7 mA at 0.7 V), to the cell power of the testbench's workload run.

Cell budget
===========

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - unit
     - planned cells
   * - descriptor, fetch table and port registers
     - 4,500
   * - four lanes and crossbars
     - 12,000
   * - cache bank logic (per-lane compare, read-modify-write)
     - 4,000
   * - miss handler, buffer and gate table
     - 8,000
   * - issue and skid buffer
     - 2,000
   * - completion merge
     - 9,000
   * - doorbell
     - 3,000
   * - ring node and registers
     - 2,500
   * - clock tree, hold and other repair
     - 5,000
   * - total
     - about 50,000

Every figure in this table is an estimate until the first synthesis. If that
synthesis lands far from 50,000 cells with four lanes, ``LANES`` is set within
2 to 4 to come nearest, and the estimate is corrected. No logic is added or
removed to reach a size.
