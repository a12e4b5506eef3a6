=====================
putian-qe interface
=====================

putian-qe meets the host interface on its west edge, the transport engine on
its east edge, the context memory controller on its north edge, and the
register ring, clocks, resets and scan on its south edge. Every port except the
ring is a valid and ready pair on ``clk_core``. The design behind the ports is
in *putian-qe specification*.

Bits are numbered from 0 at the least significant end. Indices (producer,
consumer, fetch, work request) are 12 bits and wrap modulo 4096. A work queue
is named by 9 bits, {endpoint[7:0], receive}, so bit 0 is 1 for the receive
queue of an endpoint and 0 for its send queue.

Ports
=====

All ports except ``ring_`` are timed on the rising edge of ``clk_core``. The
outside delay is the part of the period taken outside the block, counted from
the mean clock arrival at the block's registers. Its minimum is 0 on every
port. The block's own part of the cycle is the period less the outside delay
and the 40 ps setup uncertainty, which is 710 ps on the west edge, 660 ps on
the east, 560 ps on the north and 5.96 ns on the ring. Every output is driven
from a flop, and no path runs from an input to an output without a flop.

West edge
---------

The groups stand on the west edge in this order from north to south.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - width
     - dir
     - outside
     - function
   * - ``db_valid``
     - 1
     - in
     - 500 ps
     - doorbell record offered
   * - ``db_ready``
     - 1
     - out
     - 500 ps
     - doorbell record taken
   * - ``db_data``
     - 128
     - in
     - 500 ps
     - doorbell record
   * - ``df_valid``
     - 1
     - out
     - 500 ps
     - descriptor fetch offered
   * - ``df_ready``
     - 1
     - in
     - 500 ps
     - descriptor fetch taken
   * - ``df_data``
     - 96
     - out
     - 500 ps
     - descriptor fetch request
   * - ``wr_valid``
     - 1
     - in
     - 500 ps
     - work request offered
   * - ``wr_ready``
     - 1
     - out
     - 500 ps
     - work request taken
   * - ``wr_data``
     - 512
     - in
     - 500 ps
     - work request, 64 bytes
   * - ``wr_tag``
     - 8
     - in
     - 500 ps
     - tag of the fetch that returned the work request
   * - ``cq_valid``
     - 1
     - out
     - 500 ps
     - completion record offered
   * - ``cq_ready``
     - 1
     - in
     - 500 ps
     - completion record taken
   * - ``cq_addr``
     - 64
     - out
     - 500 ps
     - host address of the record
   * - ``cq_data``
     - 256
     - out
     - 500 ps
     - completion record

East edge
---------

``tx_`` stands in the north part of the east edge and ``cpl_`` in the south
part.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - width
     - dir
     - outside
     - function
   * - ``tx_valid``
     - 1
     - out
     - 550 ps
     - translated request offered
   * - ``tx_ready``
     - 1
     - in
     - 550 ps
     - translated request taken
   * - ``tx_data``
     - 400
     - out
     - 550 ps
     - translated request
   * - ``cpl_valid``
     - 1
     - in
     - 550 ps
     - completion offered
   * - ``cpl_ready``
     - 1
     - out
     - 550 ps
     - completion taken
   * - ``cpl_data``
     - 128
     - in
     - 550 ps
     - completion

North edge
----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - width
     - dir
     - outside
     - function
   * - ``mem_req_valid``
     - 1
     - out
     - 650 ps
     - fill request offered
   * - ``mem_req_ready``
     - 1
     - in
     - 650 ps
     - fill request taken
   * - ``mem_req_data``
     - 64
     - out
     - 650 ps
     - fill request
   * - ``mem_rsp_valid``
     - 1
     - in
     - 650 ps
     - fill return offered
   * - ``mem_rsp_ready``
     - 1
     - out
     - 650 ps
     - fill return taken
   * - ``mem_rsp_tag``
     - 6
     - in
     - 650 ps
     - tag of the fill request
   * - ``mem_rsp_data``
     - 128
     - in
     - 650 ps
     - fill return

South edge
----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - width
     - dir
     - outside
     - function
   * - ``ring_in_valid``
     - 1
     - in
     - 4 ns
     - ring flit present, ``clk_ring``
   * - ``ring_in_data``
     - 64
     - in
     - 4 ns
     - ring flit, ``clk_ring``
   * - ``ring_out_valid``
     - 1
     - out
     - 4 ns
     - ring flit present, ``clk_ring``
   * - ``ring_out_data``
     - 64
     - out
     - 4 ns
     - ring flit, ``clk_ring``
   * - ``ring_node_id``
     - 6
     - in
     - strap
     - this instance's node number on the ring
   * - ``clk_core``
     - 1
     - in
     - clock
     - core clock, 1250 ps
   * - ``clk_ring``
     - 1
     - in
     - clock
     - ring clock, 10 ns
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - ``rst_ring_n``
     - 1
     - in
     - asynchronous
     - ring reset, active low
   * - ``scan_en``
     - 1
     - in
     - 4 ns
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 16
     - in
     - 4 ns
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - 4 ns
     - scan chain outputs

Handshake
=========

Every port except the ring is a valid and ready pair. The rules are the same
for every pair:

* A transfer takes place at a rising edge of ``clk_core`` at which valid and
  ready are both high.
* Once valid is high, it stays high with its data unchanged until the
  transfer. The only exception is a core reset of the side that drives valid
  (see `Resets at the ports`_).
* Ready may rise and fall at any edge, whether valid is high or not. The
  sender must not wait for ready before it raises valid.
* The block's ready and valid outputs are flops and depend on no input in the
  same cycle.

The readys of the block are low in reset and during the initialization sweep.
Apart from that:

* ``db_ready`` is low while ``control.enable`` is 0, and while the doorbell
  unit has no room for another doorbell.
* ``wr_ready`` is low while the split stage holds (see *putian-qe
  specification*, section Stalls).
* ``cpl_ready`` is low while the completion buffer has no free slot. When a
  blocked queue then enters overflow, it rises again within a few cycles.
* ``mem_rsp_ready`` is never low outside reset and the sweep.

The ring has no ready. A flit is present in every ``clk_ring`` cycle in which
its valid is high.

Doorbells
=========

A doorbell record on ``db_data`` names an endpoint and a doorbell offset within
the endpoint's page.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - field
     - bits
     - meaning
   * - ``offset``
     - [11:0]
     - doorbell within the endpoint's page, see below
   * - ``endpoint``
     - [19:12]
     - endpoint, 0 to 255
   * - ``window``
     - [63:20]
     - decoded by the host interface, ignored
   * - ``index``
     - [79:64]
     - new index, bits [75:64] used
   * - ``unused_cq``
     - [86:80]
     - ignored
   * - ``unused_high``
     - [127:87]
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - offset
     - doorbell
     - effect
   * - 0x000
     - send
     - the send queue's producer index becomes ``index``
   * - 0x008
     - receive
     - the receive queue's producer index becomes ``index``
   * - 0x010
     - completion
     - the consumer index of the completion queue named in the endpoint's
       context (``cq``) becomes ``index``
   * - other
     - none
     - dropped and counted

A doorbell to an endpoint whose context has ``enabled`` at 0 is dropped and
counted. The completion queue of a completion doorbell is always taken from the
endpoint's context, never from the record, because user software writes the
record.

After a send or receive doorbell the block fetches every work request between
the queue's fetch index and its new producer index once, in index order. The
requests posted and not yet sent east must not exceed the queue's size, and
4095 in a queue of 2^12, whose full and empty states have the same indices.
Software keeps this by counting the requests whose completions it has not
read. The sustained doorbell rate is one every two ``clk_core`` cycles while
the block's fetch table has room. Once the table has been full, for example
while misses hold work requests back, the queues left waiting are fetched in
operations of their own, and the rate falls until they are served: 448 to 455
doorbells in the 1000 cycles after the table fills in the testbench's
``doorbell_rate`` run (seeds 1 to 4), then one every two cycles again. This
falls short of the stated rate and is listed as open.

Descriptor fetches
==================

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - field
     - bits
     - meaning
   * - ``address``
     - [63:0]
     - host address of the first work request, bits [63:40] zero
   * - ``count``
     - [67:64]
     - number of work requests, 1 to 8
   * - ``tag``
     - [75:68]
     - tag to be returned on ``wr_tag``
   * - ``reserved``
     - [95:76]
     - zero

A fetch reads ``count`` consecutive 64-byte work requests of one queue. The
address of index i in a queue of 2^n entries at base page B is
B x 4096 + (i mod 2^n) x 64. A fetch never wraps past the queue's last slot
and never goes beyond the producer index. At most 32 fetches are outstanding,
and their tags are distinct. A fetch is outstanding from the cycle in which it
enters the block's fetch table, before it is offered at ``df_``, so a work
request with its tag is taken as that fetch's. A neighbour returns only what it
has taken.

The host interface must return the work requests of each fetch in order,
fetches in the order they were issued, each with its fetch's tag on
``wr_tag``. It must return every fetch within 4096 ``clk_core`` cycles of
taking it (see *putian-qe integration notes*).

Work requests
=============

A work request on ``wr_data`` is a 16-byte header followed by four 12-byte
scatter-gather entries.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - field
     - bits
     - meaning
   * - ``opcode``
     - [7:0]
     - 0x00 send, 0x01 write, 0x02 read
   * - ``count``
     - [10:8]
     - number of entries, 0 to 4
   * - ``flags``
     - [15:11]
     - not used by the block
   * - ``reserved``
     - [31:16]
     - not used by the block
   * - ``immediate``
     - [63:32]
     - immediate data or remote key, passed east
   * - ``user``
     - [127:64]
     - not used by the block
   * - entry i
     - [128+96i+95 : 128+96i]
     - entry 0 at [223:128], 1 at [319:224], 2 at [415:320], 3 at [511:416]

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - entry field
     - bits
     - meaning
   * - ``key``
     - [31:0]
     - memory key
   * - ``offset``
     - [63:32]
     - byte offset within the key's region
   * - ``length``
     - [95:64]
     - byte length

Entries at and above ``count`` are ignored. A work request takes the work
queue and protection domain of the oldest outstanding fetch, and its index is
that fetch's first index plus the number of its work requests already taken. A work request whose ``wr_tag`` differs from the
oldest outstanding fetch's tag, or that arrives while no fetch is outstanding,
is dropped and counted, and the fetch is not advanced.

Memory keys
===========

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - field
     - bits
     - meaning
   * - variant
     - [7:0]
     - part of the tag
   * - bank
     - [9:8]
     - cache bank
   * - set
     - [17:10]
     - set within the bank
   * - tag high
     - [31:18]
     - part of the tag, {key[31:18], key[7:0]}

Translated requests
===================

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - field
     - bits
     - meaning
   * - ``wq``
     - [8:0]
     - work queue, from the fetch table
   * - ``index``
     - [20:9]
     - index of the work request in its queue
   * - ``opcode``
     - [28:21]
     - from the header
   * - ``count``
     - [31:29]
     - from the header
   * - ``status``
     - [35:32]
     - 0 for a good request, else the code of the first failing entry
   * - ``failed_entry``
     - [37:36]
     - number of the first failing entry, 0 when ``status`` is 0
   * - ``pd``
     - [45:38]
     - protection domain of the work queue's endpoint
   * - ``reserved``
     - [47:46]
     - zero
   * - ``immediate``
     - [79:48]
     - from the header
   * - entry i
     - [80+80i+79 : 80+80i]
     - entry 0 at [159:80], 1 at [239:160], 2 at [319:240], 3 at [399:320]

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - entry field
     - bits
     - meaning
   * - ``address``
     - [47:0]
     - physical address, page base x 4096 + offset
   * - ``length``
     - [79:48]
     - byte length, from the work request

Entries at and above ``count`` carry no meaning, and neither do the entries of
a request with a non-zero status.

Each entry below ``count`` is checked in this order, and the first failing
check gives its status:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - code
     - name
     - failing check
   * - 0
     - ``OK``
     - none
   * - 1
     - ``INVALID_KEY``
     - the context memory returned the key as not registered
   * - 2
     - ``DOMAIN``
     - the key's protection domain differs from the request's
   * - 3
     - ``RIGHTS``
     - the key lacks the right that the entry needs
   * - 4
     - ``BOUNDS``
     - offset plus length (33-bit sum) exceeds the region length x 4096
   * - 5
     - ``FORMAT``
     - ``count`` above 4, the whole request, no lookup

An entry of a receive queue request, or of a send queue request with opcode
read, needs the local write right (rights bit 1). Every other entry needs the
local read right (rights bit 0). Rights bits 2 and 3 (remote read and write)
are not checked by the block. The failing entry is the lowest-numbered one
that fails. A request with status ``FORMAT`` has ``failed_entry`` 0.

Fills
=====

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - fill request field
     - bits
     - meaning
   * - ``key``
     - [31:0]
     - memory key to look up in the context memory
   * - ``tag``
     - [37:32]
     - {0, miss-buffer slot[2:0], entry[1:0]}
   * - ``reserved``
     - [63:38]
     - zero

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - fill return field
     - bits
     - meaning
   * - ``data``
     - [63:0]
     - data way of the key, below
   * - ``pd``
     - [71:64]
     - protection domain of the key
   * - ``registered``
     - [72]
     - 1 if the key is registered, else the other fields are ignored
   * - ``reserved``
     - [127:73]
     - ignored

The memory controller returns the request's tag on ``mem_rsp_tag``. Fill
returns may come back in any order, each within 4096 ``clk_core`` cycles of
its request. A return whose tag matches no outstanding fill (tag bit 5 set
included) is dropped. At most 32 fills are outstanding, one per
missed entry of the 8 miss-buffer entries, and the tags of outstanding fills
are distinct. A fill is outstanding from the cycle in which the block decides
it, before it is offered at ``mem_req_``, so a return with its tag is taken as
its answer. A neighbour returns only what it has taken.

Cache ways
==========

The tag and data ways are internal, but the fill return carries the data way,
and the ring's invalidation acts on the tag way.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - tag way field
     - bits
     - meaning
   * - ``tag``
     - [21:0]
     - {key[31:18], key[7:0]}
   * - ``valid``
     - [22]
     - way holds a key
   * - ``pd``
     - [30:23]
     - protection domain of the key
   * - ``reserved``
     - [31]
     - zero

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - data way field
     - bits
     - meaning
   * - ``page_base``
     - [35:0]
     - physical page number, address bits [47:12]
   * - ``pages``
     - [55:36]
     - region length in 4 KB pages
   * - ``rights``
     - [59:56]
     - bit 0 local read, 1 local write, 2 remote read, 3 remote write
   * - ``reserved``
     - [63:60]
     - ignored

Completions and records
=======================

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - completion field
     - bits
     - meaning
   * - ``wq``
     - [8:0]
     - work queue of the completed request
   * - ``cq``
     - [15:9]
     - completion queue, 0 to 127
   * - ``index``
     - [27:16]
     - index of the completed request
   * - ``reserved_index``
     - [31:28]
     - passed west unchanged
   * - ``status``
     - [39:32]
     - passed west unchanged
   * - ``reserved``
     - [63:40]
     - passed west unchanged
   * - ``byte_count``
     - [95:64]
     - passed west unchanged
   * - ``immediate``
     - [127:96]
     - passed west unchanged

All completions of one work queue must name one completion queue. The block
uses only ``cq`` and keeps arrival order per completion queue, so every work
queue's completions leave in the order the transport engine posted them.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - record field
     - bits
     - meaning
   * - ``completion``
     - [127:0]
     - the completion as received
   * - ``producer``
     - [139:128]
     - index of the record in its queue (the producer index before the record)
   * - ``reserved_index``
     - [143:140]
     - zero
   * - ``phase``
     - [144]
     - the queue's phase bit when the record is written
   * - ``reserved``
     - [255:145]
     - zero

The record goes to ``cq_addr`` = base x 4096 + (producer mod 2^n) x 32 for a
queue of 2^n records, with bits [63:48] zero. After the record in the queue's
last slot is written, the queue's phase bit is inverted. A queue is full when
(producer - consumer) mod 4096 equals 2^n, so n is at most 11.

Contexts
========

Both context words are read and written over the ring (see `Registers`_).

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - endpoint context field
     - bits
     - meaning
   * - ``send_base``
     - [27:0]
     - host page of the send queue, address bits [39:12]
   * - ``receive_base``
     - [55:28]
     - host page of the receive queue, address bits [39:12]
   * - ``send_producer``
     - [67:56]
     - send queue producer index, written by send doorbells
   * - ``send_fetch``
     - [79:68]
     - index of the next send work request to fetch
   * - ``receive_producer``
     - [91:80]
     - receive queue producer index
   * - ``receive_fetch``
     - [103:92]
     - index of the next receive work request to fetch
   * - ``pd``
     - [111:104]
     - protection domain of the endpoint's work requests
   * - ``cq``
     - [118:112]
     - completion queue of completion doorbells to this endpoint
   * - ``send_log_size``
     - [122:119]
     - send queue of 2^n work requests, n at most 12. The requests posted and
       not yet sent east must not exceed 2^n, and 4095 when n is 12
   * - ``receive_log_size``
     - [126:123]
     - receive queue of 2^n work requests, n at most 12. The requests posted and
       not yet sent east must not exceed 2^n, and 4095 when n is 12
   * - ``enabled``
     - [127]
     - doorbells to the endpoint are served

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - completion queue context field
     - bits
     - meaning
   * - ``base``
     - [35:0]
     - host page of the queue, address bits [47:12]
   * - ``log_size``
     - [39:36]
     - queue of 2^n records of 32 bytes, n at most 11
   * - ``producer``
     - [51:40]
     - producer index
   * - ``phase``
     - [52]
     - phase bit of the next record
   * - ``enabled``
     - [53]
     - completions to the queue are released, else discarded
   * - ``reserved``
     - [61:54]
     - written as zero, read as zero
   * - blocked (read only)
     - [62]
     - the queue is full and holds completions
   * - overflow (read only)
     - [63]
     - the queue is in the overflow state

Writing a completion queue's context also resets the queue. It clears blocked
and overflow and sets the consumer index to the written producer index, so the
queue is empty. Completions held for a queue that has not overflowed stay and
are released into it. For an overflowed queue the write waits until the queue's
held completions have all been discarded, and is answered only after it has
taken effect.

Software writes a completion queue's context only while no completion
doorbell for it can arrive. A consumer index sent before the write and taken
after it would be applied in the new numbering.

A completion queue must have room for every completion that can be
outstanding for it, counting records whose consumer update has not yet reached
the block. Otherwise it can overflow while its consumer is alive.

Register ring
=============

Flits
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - field
     - bits
     - meaning
   * - ``data``
     - [31:0]
     - write data of a request, read data of a response
   * - ``address``
     - [47:32]
     - byte address of a 32-bit register
   * - ``serial``
     - [53:48]
     - chosen by the requester, echoed in the response
   * - ``status``
     - [55:54]
     - responses only, see below
   * - ``write``
     - [56]
     - 1 for a write
   * - ``response``
     - [57]
     - 1 for a response
   * - ``node``
     - [63:58]
     - target node of a request, answering node of a response

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - code
     - status
     - meaning
   * - 0
     - ``OK``
     - access done
   * - 1
     - ``CORE_RESET``
     - the core is in reset or in its sweep, access not done
   * - 2
     - ``BUSY``
     - the node or the register behind it is busy, access not done
   * - 3
     - ``BAD_ADDRESS``
     - no such register, or a write to a read-only one

A request flit with ``node`` equal to ``ring_node_id`` and ``response`` 0 is
for this block. Every other flit passes from ``ring_in`` to ``ring_out`` one
``clk_ring`` cycle later, unchanged. The node serves one access at a time. It
takes an accepted request off the ring and later sends its response in a cycle
in which no flit arrives. The node takes a new request from the cycle after
its response, and never answers ``BUSY`` there. A request that meets a busy node, or a core in reset
or in its sweep, is answered in its own slot with ``BUSY`` or ``CORE_RESET``.
The response echoes ``serial``, ``address`` and ``write``, and carries the
read data, or the write data for a write.

Registers
---------

Registers are 32 bits wide at byte addresses. An address that is not in the
table, or an access that the table does not allow, is answered with
``BAD_ADDRESS``. Bits that the table does not name read as zero, and writes to
them are ignored. A write to a command register is answered once its context
access has been done, and a write of the invalidation key once the
invalidation is done, so software need not poll. A command value other than 1
or 2 does nothing. While a context access or an invalidation runs, every
register write is answered with ``BUSY`` and not done, and reads are served.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 12 40

   * - address
     - register
     - access
     - reset
     - contents
   * - 0x0000
     - identification
     - read
     - 0x51450001
     - fixed value
   * - 0x0004
     - control
     - read, write
     - 0
     - bit 0 ``enable``
   * - 0x0008
     - status
     - read
     -
     - bit 0 sweep done, bit 1 drain time running, bit 2 invalidation
       running
   * - 0x0010
     - endpoint index
     - read, write
     - 0
     - bits [7:0] endpoint
   * - 0x0014, 0x0018, 0x001c, 0x0020
     - endpoint data 0 to 3
     - read, write
     - 0
     - endpoint context bits [31:0] at 0x0014 up to [127:96] at 0x0020
   * - 0x0024
     - endpoint command
     - write
     -
     - 1 reads the endpoint's context into the data registers, 2 writes the
       data registers into it
   * - 0x0030
     - queue index
     - read, write
     - 0
     - bits [6:0] completion queue
   * - 0x0034, 0x0038
     - queue data 0 and 1
     - read, write
     - 0
     - completion queue context bits [31:0] and [63:32]
   * - 0x003c
     - queue command
     - write
     -
     - 1 reads the queue's context, 2 writes it and resets the queue
   * - 0x0040
     - invalidation key
     - read, write
     - 0
     - a write invalidates this key
   * - 0x0100 + 4n
     - event counter n, n from 0 to 15
     - read
     - 0
     - events since the last core reset, wrapping at 2\ :sup:`32`

The counters are cleared only by a core reset. At one event per cycle a
counter wraps after 5.4 s, so software takes differences modulo
2\ :sup:`32`.

Events
------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - counter
     - event
   * - 0
     - doorbell taken at the ``db_`` port, dropped or not
   * - 1
     - doorbell taken and dropped (unknown offset or disabled endpoint)
   * - 2
     - descriptor fetch issued
   * - 3
     - fetch index rewound
   * - 4
     - work request taken at the ``wr_`` port, dropped or not
   * - 5
     - work request dropped, tag mismatch or no outstanding fetch
   * - 6
     - translated request sent east
   * - 7
     - request sent east with an error status
   * - 8
     - request written to the miss buffer
   * - 9
     - request dropped at the limit of 2 miss-buffer entries (gate set)
   * - 10
     - request dropped by a gate
   * - 11
     - fill request issued
   * - 12
     - completion accepted
   * - 13
     - record sent west
   * - 14
     - completion discarded (block disabled, queue disabled or overflowed)
   * - 15
     - a completion queue entered the overflow state

Requests that meet
==================

Where two requests meet on one address or resource, the outcome is as given
here. Where it says the order is free, the testbench must accept every order.

Same endpoint
-------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - doorbells to one endpoint on consecutive cycles (send, receive or
       completion, in any mix)
     - Each is applied in the order it was accepted, and the context word
       holds every update. The producer index of a later doorbell to the same
       queue replaces the earlier one.
   * - fetches after several doorbells to one queue
     - Every index between the old fetch index and the newest producer index
       is fetched once, in index order. How the indices are split into
       fetches is free.
   * - doorbells to different queues
     - The order in which their fetches are issued is free.
   * - doorbell and a ring write of the same endpoint's context
     - Each is applied whole, one after the other. Which goes first is free.
       The ring write replaces the whole word, so software writes a context
       only while no doorbell to that endpoint can arrive.
   * - doorbell and a rewind of the same queue
     - They change different fields (producer and fetch index), and the
       result is the same in either order.
   * - doorbell to a disabled endpoint
     - dropped and counted, and the context is not changed

Same key
--------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two misses to one key (two requests, or two entries of one request)
     - Each missed entry may send its own fill. Both fills are written to the
       cache, and the key may then hold both ways of its set. Each request is
       translated from the fill data it received. Whether two entries of one
       request share one fill is free.
   * - lookups of a key while its fill is outstanding
     - They miss and are handled as above.
   * - lookups of a key while its fill is being written
     - A lookup that reaches the set after the fill's read sees the written
       set. Whether a lookup close to the write hits or misses is free, and
       its translation is the same either way.
   * - invalidation and an outstanding fill of the same key
     - The fill's data is not written to the cache and is used only for its
       own request, which was accepted before the invalidation.
   * - invalidation and requests of the key in the miss buffer or in flight
     - A request accepted before the invalidation's ring request may use the
       old translation. The response to the invalidation is sent only after
       every such request has left east or been dropped. A request accepted
       after the response never uses the old translation. For a request
       accepted between the two, it is free.
   * - fill return saying the key is not registered
     - The cache is not written, and the entry gets ``INVALID_KEY``.

Same set
--------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - fill or invalidation against lookups of the set
     - The bank is reserved for the read and the write. Lookups already issued
       to the set see the write forwarded, and new lookups of the bank wait at
       the split stage. No lookup sees a stale set.
   * - fill into a set whose two ways are valid
     - The fill replaces way ``key[18]``. A later lookup of the evicted key
       misses and fills again.
   * - invalidation of one key while a fill of another key to the same set is
       outstanding
     - The fill reads the set when its data arrives, so the invalidated key
       stays invalid and the other ways keep their keys.
   * - two maintenance operations on one bank
     - Done one after the other, each reading the set as the other left it.

Same work queue
---------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - a hit behind a miss of its queue
     - It waits in the miss buffer and leaves east after the miss, in index
       order.
   * - a third request of a queue with 2 miss-buffer entries
     - dropped, its index gated, later requests of the queue dropped, and the
       queue fetched again from the gated index once its entries have left
   * - requests of other queues while one queue is gated
     - They pass. The order between queues is free.
   * - fetch returns of a queue after its rewind
     - Work requests of fetches issued before the rewind are dropped by the
       gate until the gated index arrives. Nothing is sent east twice.
   * - work request with a wrong tag, or with no fetch outstanding
     - dropped and counted, and the oldest fetch is not advanced

Same completion queue
---------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - completions to one queue on consecutive cycles
     - Accepted on consecutive cycles and, with room in the queue and
       ``cq_ready`` high, released on consecutive cycles with consecutive
       producer indices, in arrival order.
   * - completions to different queues
     - The release order between queues is free (round-robin).
   * - consumer update against a release of the same queue
     - A record is written only when the queue has room with every consumer
       update that has reached the block, one in the cycle of the full check
       included. A consumer update that frees space always lets the held
       completions go. Arrival order is kept, and a release picked in the
       cycle of a failing check is put back with the others.
   * - full queue
     - Its completions are held and the queue is blocked. Other queues pass,
       and ``cpl_ready`` stays high while the buffer has free slots.
   * - buffer full while a queue is blocked (overflow)
     - ``cpl_ready`` is low. Every blocked queue enters the overflow state,
       counted once. Its held completions are discarded one at each of its
       picks, new ones to it are accepted and discarded, and each discarded
       completion is counted. ``cpl_ready`` rises again once a slot is free.
       The state is left only by writing the queue's context.
   * - one queue fills the buffer just before its consumer update arrives
     - It overflows, as above, although its consumer is alive.
   * - context write of an overflowed queue and completions to it
     - Completions that arrive before the write's ring response are
       discarded or kept, which is free. Completions after the response are
       kept.
   * - context write of a queue that has not overflowed
     - Held completions stay and are released into the reset queue. Records
       already picked for release when the write takes effect leave with the
       old context, and every later record uses the new one.
   * - completion to a disabled queue, or while ``control.enable`` is 0
     - accepted, discarded and counted. Completions already held when
       ``control.enable`` is cleared stay and are released.

Resets at the ports
-------------------

A core reset clears the block's ready and valid flops at the edge at which the
internal reset rises, the second ``clk_core`` edge after ``rst_core_n`` falls.
A transfer at an earlier edge has taken place, and what it carried is lost
with the rest of the block's state. No transfer takes place at any later edge
until the sweep has ended. A valid that the block drops at a reset withdraws
its offer, and the neighbour must not count it as a transfer.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - core reset
     - ring reset
   * - ``db_``
     - ready low until the sweep ends and ``control.enable`` is set again
     - no effect
   * - ``df_``
     - valid withdrawn, no fetch until the drain time ends
     - no effect
   * - ``wr_``
     - ready low until the sweep ends, then work requests with no
       outstanding fetch are dropped and counted
     - no effect
   * - ``cq_``
     - valid withdrawn, held completions lost
     - no effect
   * - ``tx_``
     - valid withdrawn, requests in flight lost
     - no effect
   * - ``cpl_``
     - ready low until the sweep ends, then completions accepted and
       discarded until ``control.enable`` is set
     - no effect
   * - ``mem_req_``
     - valid withdrawn, no fill until the drain time ends
     - no effect
   * - ``mem_rsp_``
     - ready low until the sweep ends, then returns that match no
       outstanding fill are dropped
     - no effect
   * - ``ring_``
     - flits pass, core accesses answered with ``CORE_RESET`` until the sweep
       ends
     - ``ring_out_valid`` low while the node is in reset, flits arriving
       then not passed on, and the response of an access in flight lost
