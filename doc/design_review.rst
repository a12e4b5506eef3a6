=========================
putian-qe design review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Every fault below was shown with its
failing case, and the plan was changed to the fix given. Rows R1 to R10 and S1
to S7 come from the first review of the plan. Rows C1 to C6 come from the
second review, which worked the same kind of cases through the fixed plan.

Each row names the testbench run (``test=NAME``), flow run or protocol model
that shows the fix. A row stays open until every run it names exists and
passes. The model runs pass (*Protocol models*, section Results), and the model
check changed the fixes of C1 and C4. Rows marked closed have every named
testbench run passing in sign-off's bench check on the RTL of commit
``4611716`` (all twelve runs). R10 is closed by the floorplan of run P4 and
the floorplan check, which passes on it and fails on its planted faults. Rows
that name a clock-tree, hold, IR or four-state run stay open until that run
exists and passes. S7 is closed by the timing of run G4, which has no path
from an input to an output, and S5 by the static drop of sign-off run S2.
R5 is closed by the four-state simulation of the final netlist of run R5.
S4 is closed by the hold of sign-off run S7. R6 is still open, for the
reason in its row. R5's four-state simulation now also runs on the RTL text.

Rows T8 and T9 come from sign-off run S9, T10 from S10, T11 from S11 and
T12 from the clock slew check on S12's parasitics. Rows T1 to T7 come from a
review of the clock tree built by script
(specification, section Clocking), worked through the C19 tree of *Clock tree
trials C11 to C19 and C21* on placement parasitics with clock wire at M5, as the skew
check's estimate then read them (late arrivals at every pin: core skew
21.0 ps at SS, 20.9 ps at FF; the check now takes the latest late against the
earliest early arrival, 33.4 and 26.8 ps), before repair unless a row says
otherwise. The text faults of T4 and T7 are fixed; the other fixes are
proposals for the next tree run, since the routed run on the rewritten RTL
(C20 onward) was built before the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - A burst of one work queue starts with a miss. Its later hits each take a
       miss-buffer entry, the 8 entries are full within 8 cycles, and the
       whole block waits 30 cycles or more for one fill, although other
       endpoints should pass.
     - high
     - At most 2 miss-buffer entries per work queue. A later request of a
       queue at its limit is dropped and gated, the rest of the queue is
       dropped until the gated index returns, and the queue is rewound and
       fetched again when its entries have left. Fetches return in order.
     - work request and pipeline models (*Protocol models*), ``test=misses``,
       ``test=gate``
     - closed
   * - R2
     - A consumer update to a full completion queue lands between a release's
       context read and its full check. The update clears a block that is not
       yet set, the stale check then sets it, and no further update comes.
       The queue's completions take all 128 slots and ``cpl_ready`` stops
       every queue. A younger release could also pass the blocked one.
     - high
     - Consumer indices in flops, written directly and forwarded to the full
       check. A release that finds its queue full cancels the younger
       releases of the queue in flight and puts them back at the head in
       order.
     - completion merge model (*Protocol models*), ``test=completion``
     - closed
   * - R3
     - The fakeram macros have no write mask, so a fill into way 1 also writes
       way 0. Written from the copy read at lookup time, a key invalidated in
       between becomes valid again. Written as zero, every fill evicts its
       neighbour.
     - high
     - Fills and invalidations read the set and then write both ways (two bank
       cycles, counted as contention). The bank is reserved for both cycles,
       so no lookup reads the set between them and nothing needs forwarding.
       Our own macro models replace the kit's, which ORs write data.
     - ``test=invalidate``
     - closed
   * - R4
     - A request that hit key X waits in the miss buffer behind a miss of its
       queue. The ring invalidates X, which clears the cache and marks the
       outstanding fills only. The request later leaves east with X's old
       page base, after software was told X is gone.
     - high
     - Requests accepted before an invalidation may use the old entry. The
       ring response waits until all of them have left east (epochs), and
       outstanding fills are not written to the cache.
     - work request model (*Protocol models*), ``test=invalidate``
     - closed
   * - R5
     - Cache valid bits and both context tables are in macros, which reset
       does not touch. After a core reset every key cached before it stays
       valid, and at power-up the first lookup's hit is unknown.
     - high
     - After every core reset a sweep of 256 cycles clears every tag, endpoint
       context and completion-queue context, and the ports stay closed until
       it ends.
     - four-state simulation after reset (no control output unknown),
       ``test=core_reset``. ``make fourstate-netlist`` passes on the final
       netlist of run R5 through power-up, core and ring resets, and fails on
       its planted fault; ``test=core_reset`` passes in sign-off's bench
       check. Icarus 13 still cannot read the work-path RTL text
       (``make fourstate`` fails and stays listed in signoff/pending).
     - closed
   * - R6
     - About 7,900 flops on 16 taps is about 500 sinks a tap, 221 fF, far
       beyond one buffer within 60 ps. The tool adds buffer levels below the
       taps, and these trunk nets would be routed on the lower layers,
       against the rule that every trunk is on M6 or M7.
     - high
     - A leaf net drives only register and macro clock pins, and every other
       clock net is trunk, routed on M6 and M7. About 500 leaf drivers, clock
       gates in place of leaf drivers, and the trunk tracks counted in the M6
       and M7 budget.
     - clock-layer report of every flow run from the clock tree on, seen to
       fail once on a bad input. ``make clock-layers`` and its planted faults
       exist and fail as they should. On the routed databases of runs R7 and
       W2 the report fails: 12.9% of the trunk wire (4,352 um on 596 of 1,112
       trunk nets) runs on M2 to M5 beyond the pins (R6 12.9%, R5 9.6%), with
       the tree builder's tree. Since run C20 the flow builds this fix by
       script: 2,112 leaf drivers, a gate copy in place of each gated leaf
       driver, 376 trunk nets, and global route G10 keeps every trunk net on
       M6 and M7. The clock-layer report on its routed layout is not yet run.
     - open
   * - R7
     - Four entries of one key fall in one bank and set. A bank that reads once
       a cycle needs four reads, so the request spends 11 cycles in the block.
       With four random keys a request needs 2.1 lookup cycles on average,
       376 M/s.
     - high
     - Each bank compares the tag of every lane that asks its set, so entries
       of one set share one read. Contention is defined as different sets of
       one bank in one cycle, or maintenance. The rate target is measured on
       contention-free traffic, and the random-key rate is reported too.
     - ``test=misses`` (four entries of one key), ``test=workload``
       (rates and hit latency)
     - closed
   * - R8
     - The out stage stalls for a replay while request R's set is latched in
       the macro. At the next edge the bank output register holds, the macro
       reads another set or goes idle, and R is compared against the wrong
       data.
     - high
     - The stages from request to decide never stall. A skid buffer before the
       east port takes the requests in flight, and the split stage issues only
       with room for all of them. The completion release does the same before
       the west port.
     - ``test=replay``, ``test=random``
     - closed
   * - R9
     - The host interface and the memory controller are not reset with this
       instance. After a core reset a fill with tag 13 returns into the slot
       of a new miss of another key, and work requests fetched before the
       reset arrive for a queue that software has set up again.
     - medium
     - After the sweep the block issues no fetch or fill for 4096 cycles and
       drops returns that match no outstanding request. ``mem_rsp`` has a
       ready. The integration notes give the maximum return time.
     - ``test=core_reset``
     - closed
   * - R10
     - With a 66 um corridor the bands are 83 um high, and the 84 um macros
       reach into the corridor even when flush with the core edge.
     - medium
     - Corridor of about 60 um, bands of 86 um, macros flush with the north
       and south edges, and every gap beside a macro closed or at least 14 um.
     - first floorplan run and the floorplan check (keep-outs, orientation,
       pin sides)
     - closed
   * - S1
     - A ready driven by a flop with a synchronous reset stays high until the
       first edge after reset assertion, and that edge loses a transfer.
     - low
     - Port ready and valid flops are cleared from the reset stage before the
       last, so they fall at the edge at which the internal reset rises and
       the logic behind them is never in reset while they are high. This
       replaces the gating by the asynchronous reset, see C6.
     - ``test=core_reset``, ``test=resets``
     - closed
   * - S2
     - Send and receive doorbells, or a ring write, to one endpoint in
       consecutive cycles lose an update of the shared context word.
     - low
     - Read-modify-write with forwarding between operations on one endpoint.
     - ``test=protocol``
     - closed
   * - S3
     - A doorbell needs a read and a write of the single-port context macro,
       so doorbells run at 400 M/s. One request a doorbell is then below
       595 Mpps.
     - low
     - None, the macro is single-port by requirement. A fetch covers up to 8
       requests, and the specification states the doorbell rate.
     - ``test=workload`` (doorbell rate figure)
     - closed
   * - S4
     - About 1,400 macro inputs each need 50 ps of hold at FF.
     - low
     - Hold buffers in the channels beside the macro pins, counted in the cell
       budget.
     - first clock tree and hold repair run. After the hold mend, hold is
       met at both corners in runs C7 and G5. On the routed layout, the ECO
       run E10 put 78 delay cells on the paths still under 5 ps, and the
       whole sign-off run S7 meets hold at every endpoint, macro inputs
       included, in both modes at every corner (+5.0 ps at FF, +14.1 ps at
       SS; S6 had missed by 2.9 ps on 5 east-input endpoints). The delay
       cells at the macro address pins get a BUFx2 in front of the pin,
       which cleared their 108 ps edges (record G9).
     - closed
   * - S5
     - Sparse M5 straps leave the bank channels and regfiles unfed and can use
       most of the 3% drop.
     - low
     - M5 straps over every macro column and in every channel, with pitches
       from the IR analysis.
     - first IR run: sign-off run S2 on the routed layout, static drop
       1.81% (12.7 mV) fed over the M9 pin shapes, against 3%.
     - closed
   * - S6
     - With no sequence on ``wr_tag``, out-of-order fetch returns of one queue
       would break posting order.
     - low
     - Fetches return in issue order, and every tag is checked against the
       oldest outstanding fetch. A mismatch is dropped and counted.
     - ``test=protocol``
     - closed
   * - S7
     - A combinational path from ``tx_ready`` to ``wr_ready`` would leave
       160 ps to cross the block.
     - low
     - Every port ready is driven from a flop, behind the skid buffers.
     - constraints and the first placed timing run. On the database of run
       G4, ``report_checks -from [all_inputs] -to [all_outputs]
       -unconstrained`` finds no path, and signoff's sdc and constrained
       checks pass in CI.
     - closed
   * - C1
     - The consumer of completion queue 9 stops. Its completions are held as
       blocked and take slot after slot until all 128 are held. ``cpl_ready``
       then stays low, and every other queue stops for as long as that one
       consumer stalls.
     - high
     - When the buffer is full and a queue is blocked, every blocked queue
       enters the overflow state. Its held completions are discarded one at
       each pick and new ones on arrival, counted and shown in its context
       word. A write of the queue's context leaves the state. The model check
       then showed that ``cpl_ready`` must be low whenever the buffer is full
       (*Protocol models*, section Finding 2).
     - completion merge model (*Protocol models*), ``test=overflow``
     - closed
   * - C2
     - The miss buffer has one free entry, and five requests are between the
       split and decide stages. All five miss. The first takes the entry, and
       the decide stage, which cannot stall, has nowhere to put the next.
     - high
     - The split stage issues a request only while the miss buffer has a free
       entry for it and for every request already between split and decide.
       A request that hits gives its reservation back at decide.
     - work request and pipeline models (*Protocol models*), ``test=misses``
     - closed
   * - C3
     - Request 3 of a queue hits and waits in the skid buffer with
       ``tx_ready`` low. Request 4 of the same queue misses, its fill returns,
       and its replay takes the out stage directly, so it leaves east before
       request 3.
     - high
     - Replays are written at the tail of the skid buffer, never around it.
       The skid buffer has room for every request in flight plus one replay
       slot. A miss-buffer entry stays valid until its replay is written.
     - pipeline model (*Protocol models*), ``test=replay``
     - closed
   * - C4
     - Four work queues each hold 2 miss-buffer entries behind slow fills, and
       the plan then stalls the decide stage. The stages up to decide cannot
       stall (R8), and the stall would also stop the hits of every other
       queue for the length of a fill.
     - high
     - The decide stage never stalls, and gated queues only drop their own
       requests. The split stage reserves gate entries for the requests in
       flight that may need one, as it does for miss-buffer entries. Holding
       such requests only while no gate is free was not enough (*Protocol
       models*, section Finding 1).
     - pipeline model (*Protocol models*), ``test=gate``
     - closed
   * - C5
     - The transport engine still posts completions of requests sent before a
       core reset. They are released into completion queues that software has
       just set up again, as if they were current.
     - medium
     - After a core reset ``control.enable`` is 0. No doorbell is accepted, and
       every completion is accepted and discarded until software sets it. The
       integration notes require software to flush this instance's requests
       from the transport engine first.
     - ``test=core_reset``
     - closed
   * - C6
     - Port ready and valid gated by the asynchronously asserted reset change
       at a time unrelated to ``clk_core``. A reset between edges can change a
       handshake while the neighbour samples it, and the path from the reset
       pin to the port outputs has no timing. A reset of one domain can also
       leave the register bridge half done.
     - medium
     - Each reset passes its synchronizer and then two plain flops of its
       clock, and every port signal changes only after a clock edge. Both
       sides of the bridge recover from a reset of the other. The minimum
       reset pulse is 8 ``clk_ring`` cycles.
     - ``test=resets``, ``test=core_reset``, ``test=ring_reset``
     - closed
   * - T1
     - Every gate copy takes its clock at the distribution output, 34 ps at SS
       (18 ps at FF) before the registers that launch its enable (gate clock
       pins 274 to 287 ps, registers 304 to 325 ps). Halving at the median
       makes 1,639 gated leaves (10.4 registers each, 177 with 1 to 3), and
       each copy joins the net at the first gate's pin: the NOR2x1 on
       ``u_work.u_miss.selected_load`` drives 58 copies over 81 x 173 um, a
       placement buffer (``net35180``) 46. After the stage's slew repair 353
       of 1,639 enable pins miss setup at SS (worst -728.6 ps). Setup repair
       meets them with nothing to spare: copy 6 of ``u_head_gate`` at +0.1 ps,
       its enable reaching 46 copies through ten buffers in series (249.9 ps),
       after 180 cells were swapped to a faster flavour.
     - medium
     - Proposed: cut each gate's registers by count (up to 24 within 30 um,
       small clusters merged), drive each enable's copies from a buffer tree
       that the leaf script builds (one buffer for each tap region reached),
       count the 34 ps in every enable budget, and report gating-check slack
       at the tree stage against a margin for routing.
     - gating-check slack at SS and FF at the tree stage and after global
       route; sign-off slack in ``func``
     - open
   * - T2
     - The chains are stitched by location before the tree, so 20,445 of
       27,800 chain links join flops of different leaves, and a link's hold
       depends on where its two clock paths part, because the derates apply
       below that point. At FF the median scan-input hold slack is 13.8 ps
       inside one leaf, 8.8 ps under one distribution buffer, 2.3 ps under one
       sixteenth and -10.7 ps for the 317 links across the vertical centre
       line (worst ``u_completion.u_lists.tail[10][3]`` to ``tail[9][3]``,
       -20.1 ps). 2,199 scan inputs are under zero and 16,678 under the
       stage's 10 ps repair margin. The stage's hold repair then inserts
       7,012 hold buffers (+5.0% area) and stops short of its margin
       (+4.7 ps at FF), against 298 buffers for the old tree in run C7.
     - medium
     - Each core chain keeps its flops and takes them in tree order after
       the tree (flow/scan_order.tcl). On the C20 tree (trial C21) 3,737
       links leave a leaf instead of 20,670, and the repair needs 2,272 hold
       buffers instead of 15,900.
     - scan-input hold at the tree stage (trial C21); ``make scan-shift`` on
       the new order, not yet run on a routed layout with it
     - fixed in the flow, open until a routed run
   * - T3
     - The port budgets and the input hold figure count the port register's
       offset and the uncertainty, but not the early and late derates on the
       whole latency, which the outside reference at the mean shares with no
       register. ``wr_data[159]`` to ``u_work.u_descriptor.head[31]`` (1.9 ps
       from the mean) sees the reference at 341.9 ps late and its clock at
       283.0 ps early at SS, so an input loses about 59 ps of its 710, 660
       or 560 ps. For hold at FF the gap is 35.1 ps: 933 input endpoints fail
       before repair (worst -41.9 ps), 777 at SS (-49.5 ps). The text also
       says the skew check reports the port registers' offsets, and it
       reports only the earliest and latest pin.
     - medium
     - Proposed: derive the inside budgets after the measured spread (about
       650, 600 and 500 ps at SS) and the input hold need as spread, offset
       and uncertainty (about 50 ps at FF for a register at the mean), and
       have the skew check list the port registers against 30 ps.
     - ``make skew-check`` (port registers); sign-off port budgets, setup and
       hold in ``func`` at SS and FF
     - open
   * - T4
     - *Trunk and leaf* says the trunk rule draws 0.16 um wires at 0.072 um,
       but the overlay draws 0.032 um at 0.064 um (the departure on the
       pending list). *Trunk wire and tracks* counts three tracks a wire,
       right only for the drawn rule (0.16 um blocks five), and a 60 um
       corridor of 937 M6 tracks, where the frozen floorplan leaves 122 um
       between the macro rows (86.2 to 208.1 um, 1,905 tracks). Recounted on
       C19, the worst north-south cut meets 33 trunk nets (22 with pins in
       the corridor), about 100 tracks, so the conclusion holds on wrong
       figures.
     - low
     - The drawn rule (double spacing at single width, a departure listed
       as open) and the corridor of the frozen floorplan (about 120 um, 1,900
       M6 tracks, about 33 trunk wires at the worst cut) are now in both
       sections.
     - ``make clock-layers``; trunk nets that lost the rule in global route
       (GRT-0273)
     - text fixed
   * - T5
     - H-tree points are placed at the geometric middles whatever lies there.
       Sixteenth ``clock_centre_0_1_3`` falls on the endpoint context macro
       and is legalised 18.3 um west, and 10 taps land on macros and move 4.5
       to 8.3 um. With ``clock_centre_1_0_1`` driving one tap, the
       sixteenths' outputs spread 6.8 ps at SS (206.4 to 213.2 ps) against the
       5 ps budget of root to sixteenths, whose reason (a few um) does not
       hold. The sixteenths are neither sized nor tuned, so the taps absorb it.
     - low
     - Proposed: move a point that falls on a macro to the nearest free row
       toward its parent before legalisation, tune the sixteenths with the
       taps, and set that budget row from the measured spread.
     - level-by-level reading of the tree stage at SS and FF
     - open
   * - T6
     - ``clk_ring``'s 135 sinks spread over 114 x 123 um (up to y = 126 um),
       not near the south pins. The tree builder puts 20 of its 29 buffers in
       bank 2's 14 um channel, and 7 of its 16 leaf nets span 50.5 to 85.6 um
       with their driver (``clkbuf_4_13__f_clk_ring``: 5 sinks 78.6 um away).
       The global-route stage's wide-leaf split (50 um) then moves those 7
       buffers after the tree, and no stage reads the ring's skew after that.
     - low
     - Proposed: build the ring's leaves as the core's (clusters by location,
       buffer at the centre) and let the tree builder serve their inputs
       only, or read the ring's skew and hold after global route; correct
       the text.
     - ring skew and hold of chain 15 after global route; sign-off hold in
       ``shift``
     - open
   * - T7
     - The 42 ps cap on the tables' output slew rests on the routed wire
       adding up to 18 ps in the tree trials, but trials C11 to C19 were read
       on placement parasitics only. On C19 the timer already reads 52.3 ps
       at SS below the ``u_work.u_issue.g_skid[1]`` gate (ICGx5, 17.4 fF,
       41.8 ps in the tables), 7.7 ps under the limit before any routed wire.
       The headers of the tree and leaf scripts still describe 16 taps, six
       cells and a tree from the tree builder.
     - low
     - Proposed: read the leaf slews at SS on global-route parasitics and set
       the cap from that reading. Both headers are corrected.
     - sign-off's electrical check of clock pins against the overlay's 60 ps
       at SS and FF
     - open
   * - T8
     - The flow times only the functional mode, with the case analysis on
       ``scan_en`` lifted and no delay on the port, so no stage sees a delay
       that the scan-enable net must meet. Placement's repair buffered the net
       for fanout and slew as a chain of about 100 buffers in series, 6.6 ns
       at SS. Sign-off run S9, the first to time ``scan_en`` in ``shift``,
       reads -777.6 ps of setup at SS at 812 SE pins.
     - high
     - Fixed in the ECO stage (flow/scan_enable_tree.tcl): placement's
       2,121 buffers on the net are taken out and the net is built again
       as a tree by location, 1,578 cells with repeaters on branches over
       40 um. Run E13 reads 664 ps from the port to the latest SE pin at SS
       (6,651 ps before). The stages before the ECO still leave ``scan_en``
       untimed.
     - sign-off setup in ``shift`` at SS: +4,981.5 ps at the SE pins in
       S10, +4,694.8 ps over the mode
     - closed
   * - T9
     - The tree stage takes each core chain's flops in tree order
       (flow/scan_order.tcl) after placement has repaired the chain's wire to
       its port. Chains 1 and 3 then end at flops about 200 um from
       ``scan_out[1]`` and ``scan_out[3]``, beyond their wire buffers, and the
       ECO's upsizing does not treat ports: 171 and 213 ps of slew at SS in
       S9.
     - high
     - Fixed in the ECO stage (flow/scan_enable_tree.tcl): a scan output
       net whose driver lies over 40 um from its port gets repeaters along
       the way, four each on ``scan_out[1]`` and ``scan_out[3]`` in run E13.
       The chains still end where the tree order leaves them.
     - sign-off electrical check of the scan outputs: no scan output over
       the limit in S10
     - closed
   * - T10
     - The tree builder places ``clk_ring``'s root buffer in the middle of
       the ring's flops, at (112.6, 87.5) um, about 144 um of wire from the
       ``clk_ring`` port, and no stage repairs the wire of a port. Its input
       switches with 101.6 ps at SS in S10 (105.0 ps in E12's reading).
     - low
     - Fixed in the clock mend stage (flow/clock_mend.tcl): a clock port
       whose root lies over 40 um of wire away gets a buffer of the root's
       cell beside the port, and the two nets are routed again. In runs B1
       and B2 ``clkbuf_port_clk_ring`` drives the root, whose input switches
       with 53.6 ps. The ring's flops all hang below the root, so their
       skew is unchanged. The net from that buffer to the root is a clock
       net, held to 60 ps (row T12).
     - ``make clock-slew`` on S13's parasitics (row T12)
     - closed
   * - T11
     - One leaf buffer of ``clk_ring``'s tree, ``clkbuf_4_13__f_clk_ring``,
       stands at (92.9, 88.0) um, 90 um of wire from the farthest of its
       three flops. The clock pin of ``u_ring.u_acknowledge_sync`` switches
       with 60.57 ps at TT in S11, against 60. No other clock leaf net
       reaches further than 35.3 um.
     - low
     - Fixed in the clock mend stage: a leaf buffer whose farthest sink lies
       over 40 um away moves to the middle of its sinks, and its two nets
       are routed again (run B2).
     - sign-off clocks check at TT: 46.8 ps at most in S12
     - closed
   * - T12
     - The sign-off command holds the clock pins of the sequential cells to the
       60 ps clock limit at TT only, and judges every other clock net pin,
       and every pin at SS and FF, against the 100 ps data limit. On the
       layout of B2 with S12's parasitics, ``clock_centre/A`` switches with
       71.6 ps at SS and 69.0 ps at FF, at the end of the 144 um net from
       ``clock_root`` beside the port to the core's centre, and
       ``clkbuf_4_2__f_clk_ring/A`` with 61.9 ps at SS, at the end of a
       110 um net of ``clk_ring``'s tree. S12 passed both.
     - high
     - ``make clock-slew`` holds every pin of every clock net, the port
       nets included, to 60 ps at SS and FF in both modes. The clock mend
       stage puts a repeater of the driver's cell halfway along each trunk
       net whose farthest load is more than 80 um away, eight nets in run
       B4.
     - ``make clock-slew`` on S13's parasitics
     - closed
