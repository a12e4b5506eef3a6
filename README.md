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

![placed layout](runs/layout.png)

The picture is the placed block of run P5 (see runs/): macros as outlined
boxes, standard cells in red, power straps on top.

## Targets and results

Figures name the commit and the run that produced them. Runs are listed in
runs/README.rst. Placement figures are at SS (0.63 V, 100 C) with the overlay,
ideal clocks and placement parasitics; nothing has been routed yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, setup at SS with overlay | 1250 ps, 40 ps uncertainty | WNS -3.7 ps, TNS -24.7 ps after placement and setup repair, no clock tree yet (within 5% of the period, the aim at this stage) | P5, af40dfe |
| hold at SS and FF, 10 ps uncertainty | no violation | not run (no clock tree yet) | open |
| work requests per 1000 cycles | at least 950 | 1000 | bench `test=workload`, af40dfe |
| completions per 1000 cycles | at least 950 | 1000 | bench `test=workload`, af40dfe |
| hit latency, west accept to east valid | at most 10 cycles | 8 | bench `test=workload`, af40dfe |
| four random keys per request (reported) | none | 481 per 1000 cycles | bench `test=workload`, af40dfe |
| doorbell rate (reported) | none | 503 per 1000 cycles (402 M/s) | bench `test=workload`, af40dfe |
| outline | 1.5:1, west and east long, 52% start | core 193.37 x 289.98 um, 52% at floorplan, 55.19% placed | P5, af40dfe |
| cells | about 50,000 (plan estimate) | 121,803 after synthesis (27,816 scan flops in 16 chains), 134,518 after placement | P5, af40dfe |
| SRAM macros | 12 | 12 | P5 |
| SLVT share | at most 32% of cells | 0% after placement | P5 |
| core skew | 80 ps | not run (no clock tree yet) | open |
| clock trunks on M6 and M7 | every trunk net | not run (no clock tree yet) | open |
| static IR drop | 3% per rail | not run | open |
| line and branch coverage | 90% | passed | signoff coverage, af40dfe |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff mutants, af40dfe |

## Status

The block is not signed off. The RTL, the testbench, the protocol models and
the flow through placement are complete at full size; the clock tree, routing,
the hand-off views and a whole `signoff run` are the next steps.

- **Function.** All twelve testbench runs pass on the RTL, and signoff's
  lock, design, bench, coverage and mutant checks pass (commit af40dfe). The
  protocol models pass (`make model`, see doc/protocol_models.rst).
- **Size.** Synthesis gives 121,803 cells with 25,910 flip-flops, against the
  plan's 50,000. The plan under-counted its own storage: the miss buffer holds
  eight whole work requests with their fill data (about 8,000 flip-flops), the
  skid buffer eight translated requests (about 3,200), and the completion merge
  keeps per-queue heads, tails, consumer indices and next pointers in flops
  (about 7,000). The corrected estimate is 122,000 cells before scan and 134,000
  after placement. `LANES` stays 4: two lanes would halve the rate of
  four-entry requests (500 per 1000 cycles, below the locked 950) and would save
  about 2,500 cells in the lookup (a unit synthesis of qe_lookup gave 4,765
  cells at two lanes against 7,216 at four), under 3% of the block.
- **Timing.** Placement at SS came from -440 ps (P1) to -155 ps (P2), -66 ps
  (P3) and -169 ps (P4) by RTL changes at the causes the path reports showed;
  P4 left the completion merge's consumer update in front of its full check.
  With the full check done in parallel and setup repair at placement, P5 is at
  -3.7 ps (TNS -24.7 ps), within 5% of the period. Hold, skew and the clock
  layers wait for the clock tree.
- **Four-state simulation.** Icarus 13 cannot read the work-path RTL (it
  rejects non-constant indexing of packed struct arrays in port expressions),
  so `make fourstate` fails. `make fourstate-elaborated` simulates the design
  as Yosys elaborates it (read_slang and proc) and passes: no control output
  is unknown after reset. That is the elaborated form, not the RTL text.
- **Open items** are listed in doc/design_review.rst (rows still open) and
  doc/verification.rst (what the bench does not cover).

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
| `make ci` | the test command (CI runs it through .ci/run): `signoff run signoff/putian_qe.toml --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check with its planted faults, and `signoff run --early` on the placed database |
| `make place` | synthesis, scan insertion, floorplan, power grid and placement |
| `make model` | the protocol models (outside CI) |
| `make fourstate`, `make fourstate-elaborated` | the four-state Icarus simulation, on the RTL text and on the elaborated design |

Every stage keeps its database under `build/flow/STAGE/` and reruns only when
the content of its inputs changes.
