# putian-qe

putian-qe is the user-level queue engine of one 400GbE port of a SmartNIC. It
takes doorbells and fetched work requests from the host interface on its west
edge, checks and translates every scatter-gather entry against a four-bank
memory-key cache, and hands translated requests to the transport engine on its
east edge. Completions come back from the transport engine and are released in
posting order into 128 shared completion queues, as records sent west. Fills
of the key cache go to the context memory on the north edge, and configuration
arrives over the chip's register ring on the south edge.

The block is closed flat in ASAP7 at 800 MHz (1250 ps) with the long-life
overlay (aging derates, 100 ps data and 60 ps clock transition, clock trunks on
M6 and M7). It holds 12 SRAM macros and four translation lanes (`LANES = 4`).

![routed layout](runs/layout.png)

The picture is the final database of run B4 (route R9 with the ECO E13, the
swap W5, the clock mends and the scripted clock tree, see runs/), drawn by `make layout-picture`
(scripts/layout_picture.py): macros by instance, standard-cell rows, pins by
interface, and the M6 and M7 wire of the clock trunk nets in red; other
routing is hidden.

## Targets and results

Figures name the run that produced them (runs/README.rst). Timing is at SS
(0.63 V, 100 C) for setup and at SS and FF for hold, with the overlay,
propagated clocks and the parasitics that signoff extracts from the routed
layout of run B4 (route R9, ECO E13 with its full reroute, swap W5 and the
clock mends, on the RTL of commit `d7b4a08`; whole sign-off run S13),
unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS with overlay | 1250 ps, 40 ps uncertainty | func +7.0 ps; TT +231.9, FF +313.7 | S13, met |
| shift setup and hold, `scan_en` timed as a `clk_core` input (4 ns outside) | no violation at 100 MHz | setup at SS +4,683.6 ps (`scan_en` to the SE pins +4,974.1 ps, through the tree that the ECO builds), TT +5,118.3, FF +5,328.9; hold as in func. S9, with the chained `scan_en` net: -777.6 ps at SS | S13, met |
| hold at SS and FF, 10 ps uncertainty | no violation | SS +24.9 ps, TT +17.1, FF +5.4 (func and shift) | S13, met |
| data slew | 100 ps | no pin over; worst `place39996/A` 99.3 ps at SS; the scan outputs are under the limit since the ECO repeats them (S9: `scan_out[3]` 212.6 ps) | S13, met |
| work requests per 1000 cycles | at least 950 | 1000 | bench `test=workload` |
| completions per 1000 cycles | at least 950 | 1000 | bench `test=workload` |
| hit latency, west accept to east valid | at most 10 cycles | 8 | bench `test=workload` |
| four random keys per request (reported) | none | 487 per 1000 cycles | bench `test=workload` |
| doorbell rate, from an idle block | one every two cycles | 503 per 1000 cycles (402 M/s) | bench `test=workload`, met |
| doorbell rate, 1000 cycles after the fetch table fills | one every two cycles (at least 480 judged) | 448 to 455 per 1000 cycles, seeds 1 to 4; one every two cycles again about 400 cycles later (`make doorbell-rate`) | not met |
| event counter 15, queues entering overflow together | each counted | two queues in one cycle count 2 (bench `test=overflow`) | met |
| timing models, output hold against flat timing | model at most 5 ps optimistic (`make views-timing`) | at most -3.3 ps at SS and -1.3 ps at FF, so never optimistic; the check fails on the late model, as it should (see Timing model in doc/integration.rst) | B4 views, met |
| outline | 1.5:1, west and east long, 52% start | die 197.694 x 294.300 um, core 193.374 x 289.980 um, fixed at RTL freeze; 60.99% routed | S4 |
| cells | about 50,000 (plan estimate) | 122,305 after synthesis, 142,658 standard cells routed (the ECO's `scan_en` tree has 543 cells fewer than placement's buffers; the scan outputs gain 8 repeaters, `clk_ring` its port buffer, the long trunk nets 8 repeaters) | B4 |
| SRAM macros | 12 | 12 | S4 |
| SLVT share | at most 32% of cells | 1.58% (2,249 of 142,658 cells, clock tree cells SLVT; `make slvt-check`) | B4 |
| core skew | 80 ps at SS and FF: largest clock arrival difference over clk_core register and macro pins, no derate, routed parasitics | scripted tree (B4 final database, sign-off run S13's extracted parasitics): 41.0 ps at SS, 38.3 ps at FF over 27,717 pins (`make skew-check`); S7 chain (tree builder's tree): 99.0 ps at SS, 80.2 ps at FF | S13, met |
| clock net slew at SS and FF | 60 ps at every pin of every clock net, the nets from the clock ports included | `clk_core` 58.0 ps at SS and 42.4 ps at FF (the clock pin of `u_completion.u_output.entry[588]`), 20.6 and 10.6 ps on its port net; `clk_ring` 40.3 and 36.7 ps (`clkbuf_4_12__f_clk_ring/A`), 19.9 and 10.3 ps on its port net; no pin over in either mode (`make clock-slew`, which stands in for the sign-off command, see signoff/pending). B2 on S12's parasitics, before the trunk repeaters: 71.6 ps at SS and 69.0 at FF at `clock_centre/A`, 61.9 ps at SS at `clkbuf_4_2__f_clk_ring/A` | S13, met |
| clock-pin slew at TT (sign-off clocks check) | 60 ps | 46.8 ps (`u_completion.u_output.entry[588]`), no pin over; S11, before the leaf buffer moved: 60.57 ps at `u_ring.u_acknowledge_sync.first_stage` | S13, met |
| clock trunks on M6 and M7 | every trunk net, apart from pin vias | scripted tree, routed (E13's full reroute and B4): 384 trunk nets, 472.0 um (3.9%) of 12,216.1 um of trunk wire on M2 to M5 in 539 jogs where trunk wires come down to pins (`make clock-layers` fails: it exempts only pieces within 0.5 um of a pin); B2: 470.2 um in 531 jogs | B4, B2; not met |
| static IR drop | 3% per rail | 2.01% on VSS (14.1 mV), 1.72% on VDD (12.0 mV) | S13 |
| power (reported) | none | 81.4 mW at TT on the workload | S13 |
| DRC | no class beyond a stock block's | no router marker; no judged deck marker in 120 of 600 windows (171 at the grid's via stacks in S3, gone with the via rows capped at eight) | S13 |
| line and branch coverage | 90% | passed | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff mutants |

## Status

The block is not signed off: `make clock-layers` fails on short trunk jogs
at pins, `make doorbell-rate` fails on the rate after the fetch table has
filled, and the trunk rule's double width is not drawn (the trunk has the
layers' single width), each listed in signoff/pending.
The whole sign-off run S13 ended in SIGNOFF PASS, with 28 checks passed and
none failed or open. It read the final database of run B4: route R9 on the
present RTL (commit `d7b4a08`), the ECO E13, which builds the `scan_en` net
again as a tree and repeats the long scan outputs
(flow/scan_enable_tree.tcl), the threshold-voltage swap W5 and the clock
mends of flow/clock_mend.tcl (runs E13, W5, B1, S11, B2, S12, B3, B4 and S13
in runs/). The clock mends hold every clock net to the 60 ps limit at SS and
FF. They put a buffer beside the `clk_ring` port, whose root stands 144 um
away, move one leaf buffer of `clk_ring` that stood 90 um from its flops,
and put a repeater halfway along each of the eight trunk nets whose
farthest load stands more than 80 um from the driver. `make clock-slew` then reads at most 58.0 ps at SS and 42.4 ps at FF
on any clock net pin.

The sign-off command holds only the clock pins of the sequential cells to
60 ps, and only at TT, so `make clock-slew` stands in for the rest of that
limit and its row in signoff/pending starts with 'tool:'. `make signoff`
runs the whole chain: route, ECO, swap, clock mends, finish, views, the
sign-off command and the own checks.

- **Function.** All twelve testbench runs pass on the RTL at seeds 1 to 6,
  and the `doorbell_rate` run fails (`make doorbell-rate`). Signoff's
  lock, design, bench, coverage and mutant checks pass in CI. The protocol
  models pass (`make model`, see doc/protocol_models.rst). The bench also
  passes on the synthesised and the final netlist (signoff gatesim,
  24 of 24 in S13), and that netlist is proved equal to the synthesised one
  and to the RTL (equiv, rtl in S13), with structure and crossings clean.
- **Size.** Synthesis gives 122,305 cells with 27,837 flip-flops (run S9), against the
  plan's 50,000. The plan under-counted its own storage: the miss buffer holds
  eight whole work requests with their fill data (about 8,000 flip-flops), the
  skid buffer eight translated requests (about 3,200), and the completion merge
  keeps per-queue heads, tails, consumer indices and next pointers in flops
  (about 7,000). `LANES` stays 4: two lanes would halve the rate of
  four-entry requests (500 per 1000 cycles, below the locked 950) and would save
  about 2,500 cells, under 3% of the block.
- **Clock tree.** Built by script (flow/clock_leaves.tcl, flow/clock_tree.tcl),
  not by the tree builder: every register and macro clock pin of `clk_core` sits
  nine cells below the port, counting the repeater that the last stage puts
  on the root's wire. Each clock gate is cut into leaf clusters of at
  most 24 registers, each with its own copy of the gate, and free registers get
  leaf buffers in clusters of the same size; gates and buffers are sized from
  the kit's tables for one delay. Above them an H-tree reaches 64 tap regions,
  each tap drives four or more distribution buffers, and each level is tuned
  once on the timer. On placement parasitics the tree spreads the clock over
  34.1 ps at SS and 29.3 ps at FF (run C20), against 79.9 ps for the tree
  builder's own tree over the same leaves (trials C11 to C19). Trunk nets carry
  double spacing at the single width of M6 and M7, whose width table has no
  0.064 um (record G6). `clk_ring` keeps a small tree of the tree builder's,
  whose root stood 144 um of wire from the port and one of whose leaf
  buffers stood 90 um from its flops. A last stage on the routed database
  puts a buffer beside each clock port whose root is over 40 um away, moves
  each leaf buffer whose farthest sink is over 40 um away to the middle of
  its sinks, and puts a repeater halfway along each trunk net whose
  farthest load is over 80 um away (flow/clock_mend.tcl, run B4). On M6 and
  M7 such a net's own wire sets its slew: the 144 um from `clock_root` to
  the core's centre read 71.6 ps at SS without a repeater.
- **Timing.** After hold repair a mend puts a delay cell in front of each
  endpoint still short (record C7), which cleared the scan shift misses. The
  global-route stage repairs slews once, at a 20% margin, ahead of setup
  repair and the mend (record G8; a second repair after the mend had cost
  22 ps of setup in G7). On the routed layout the ECO stage mends hold with
  delay cells on the extracted wires (margin 5 ps), and the swap stage moves
  cells between threshold-voltage flavours where that suffices (runs E10,
  W2 and S7): for slews, for setup under 5 ps at SS, and for hold. The stages
  before the ECO leave `scan_en` untimed, so the ECO takes out placement's
  buffers on its net and builds it again as a tree by location: 1,578
  buffers, 664 ps from the port to the latest SE pin at SS (run E13).
- **Four-state simulation.** `make fourstate` simulates the RTL in Icarus
  through power-up, a core reset and a ring reset and passes: no control output
  is unknown after the reset table's edges. Four work-path files were rewritten
  after the RTL freeze so that Icarus 13 reads them (it takes no variable index
  into a struct member); sign-off's `rtl` check proves the netlist of run S7
  equal to the new RTL. `make fourstate-netlist` runs the same bench on the
  final netlist and passes on the netlists of R5, R6, W1, W2, B2 and B4; its planted
  fault (the reset taken off `control.enable`) fails as it should.
- **RTL freeze.** The RTL is frozen and the outline with it: die 197.694 by
  294.300 um, core 193.374 by 289.980 um (3,581 sites by 1,074 rows), which
  is the core that the cells after scan insertion (18,496 um2) and the macros
  (10,674 um2) fill to 52% at 1.5:1. From here on an RTL change needs a reason
  from a report, a review or a failing test.
- **Open items** are listed in signoff/pending, doc/design_review.rst (rows
  still open) and doc/verification.rst (what the bench does not cover).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| model/ | reference model of the port behaviour (used by the testbench) and the SRAM models |
| tb/ | self-checking top-level testbench |
| models/ | protocol models (Murphi, checked with rumur) |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the pin order |
| scripts/ | overlay generator and the project's own checks |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, integration notes, design review, verification plan, protocol models |
| runs/ | table of runs, run records, layout picture and report excerpts |
| tests/ | test inputs that the project writes itself |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `make model` also needs Debian's `rumur` and a C compiler.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs it through .ci/run): `signoff run signoff/putian_qe.toml --only lock,design,bench,coverage,mutants` beside the flow through placement, then the floorplan and scan check with its planted faults and `signoff run --early` on the placed database, side by side (runs/CI_time.rst) |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make eco-swap`, `make clock-mend` | the flow through placement, the clock trees, global and detailed routing, the ECO on the routed database (timing edits, then the `scan_en` tree and the scan output repeaters; its parasitics extracted in a session of their own, flow/eco_extract.tcl; its router in up to two sessions, the second a full route on the kept guides, flow/eco_route.tcl), the threshold-voltage swap after it (slews, setup, hold), and the clock mends on the swapped database (a buffer beside a clock port far from its root, far leaf buffers moved to their sinks, repeaters on trunk nets over 80 um; flow/clock_mend.tcl), which the finish reads |
| `make finish`, `make views` | fill and the final database, and the hand-off views: GDS, LEF, Liberty one corner a session, netlist, SPEF and SDC by mode and corner |
| `make layout-picture` | runs/layout.png, drawn from the final database by scripts/layout_picture.py (OpenROAD's Python, KLayout's module) |
| `make own-checks` | the project's own checks with their planted faults: floorplan and scan order, clock wire by layer (the clock-layer report), core skew and clock net slew on sign-off's extracted parasitics (so after a sign-off run), SLVT share, the scan shift simulation through all 16 chains, the four-state simulation of the RTL and the netlist, the views read back, the timing models against flat timing, the mutant proof and the doorbell rate |
| `make signoff` | the whole level from a clean checkout to GDS and the views, `signoff run` in every mode and corner, then the own checks (outside CI) |
| `make clock-slew` | every pin of every clock net, from the clock ports to the register and macro clock pins, at SS and FF in both modes against 60 ps, on sign-off's parasitics; it stands in for the sign-off command, which holds only the clock pins of the sequential cells to 60 ps, and only at TT |
| `make skew-check SKEW_ESTIMATE=1 CHECK_DB=...` | core skew of a tree database on placement parasitics, an estimate for the tree stage that is never judged |
| `make views-check`, `make views-check-fault` | the views read back in OpenROAD, OpenSTA and KLayout, the late and early Liberty models included, and the check failing on a LEF without one pin |
| `make views-timing`, `make views-timing-fault` | the Liberty models timed against flat timing at SS and FF (late model for setup, early model for hold); fails where the models read an output's hold more than 5 ps better than flat timing, and the fault case, with the late model read for hold, must fail |
| `make doorbell-rate` | the bench's `doorbell_rate` run at seeds 1 to 4: doorbells taken in the 1000 cycles after the fetch table fills, against one every two cycles |
| `make mutant-proof`, `make mutant-proof-fault` | the proof that the fetch table's surviving mutant is equal at the outputs (SymbiYosys), and its relaxed case, which must fail |
| `make model` | the protocol models (outside CI) |
| `make fourstate`, `make fourstate-elaborated`, `make fourstate-netlist`, `make fourstate-netlist-fault` | the four-state Icarus simulation, on the RTL text, on the elaborated design and on the final netlist, and the netlist run's planted fault |

Every stage keeps its database under `build/flow/STAGE/` and reruns only when
the content of its inputs changes. The signoff command is the project's
sign-off; where an own check stands in for something it does not judge, the
check is named above.
