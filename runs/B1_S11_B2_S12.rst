Runs B1, S11, B2 and S12
========================

Sign-off run S10 left one pin over its slew limit. ``clkbuf_0_clk_ring/A``,
the input of ``clk_ring``'s root buffer, switched with 101.6 ps at SS against
100. The tree builder had placed that root at the middle of the ring's flops,
at (112.6, 87.5) um, and the port at (168.8, 0.0) drove the 144 um of wire
to it through the constraints' driving cell alone. No stage of the flow
repaired a port's wire. We added a stage after the threshold-voltage swap
(flow/port_buffer.tcl at ``08659df``, ``make port-buffer`` then) and ran it
on W5. Sign-off run S11 on its layout then found one clock pin over the
clock slew limit, and the stage became the clock mend stage
(flow/clock_mend.tcl, ``make clock-mend``), run as B2. The stages up to the
swap did not run again.

B1: clock port buffer
---------------------

The stage at ``08659df`` measures the wire distance from each clock port to its one load.
Where that load is more than 40 um away, it puts a buffer of the load's cell
beside the port and moves the load onto the new net. Only the new cell is
placed. The port's net and the new net lose their wires, get guides from
the incremental global route, and go to the detailed router, which keeps
every other wire as it is::

    port_clk_core_root_distance_um 4.6
    port_clk_ring_root_distance_um 143.7
    port_clk_ring_buffer BUFx16f_ASAP7_75t_SL
    port buffer: clkbuf_port_clk_ring at (168.264, 2.430) um
    port buffer: attempt 1, 2 nets without wires before the detailed router

``clk_core``'s root already stands beside its port and was left alone. The
legalizer moved the new cell 0.3 um. One router session routed the two nets
at twelve threads. Pin access took 10.3 minutes and routing 29.8 minutes,
with no DRT-1231 stop::

    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1109166 um.

The router's first pass covers the whole die even for two nets, so the stage
costs about 50 minutes with its extraction. The antenna check found no
violation. The session's extraction read::

    slew_ps clock_root/A 20.6
    slew_ps clkbuf_port_clk_ring/A 20.0
    slew_ps clkbuf_0_clk_ring/A 53.6
    after_setup_slow_wns_ps 6.8
    after_hold_slow_wns_ps 23.9
    after_setup_fast_wns_ps 306.5
    after_hold_fast_wns_ps 5.4
    after_slew_misses 0

The ring's registers all hang below the root, so the new buffer moves every
``clk_ring`` arrival by the same amount and leaves the ring's skew as it
was. The port budgets of ``clk_ring`` count from the registers' mean
arrival, and the crossings are bounded without clock latency, so neither
depends on it. ``make finish gds`` then wrote the final database and GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - W5 (S10)
     - B1 (S11)
   * - slew at ``clkbuf_0_clk_ring/A``, SS
     - 101.6 ps
     - 53.6 ps (B1's extraction)
   * - worst data slew, SS
     - 101.6 ps (``clkbuf_0_clk_ring/A``)
     - 99.3 ps (``place39996/A``)
   * - setup at SS, ``func``
     - +6.8 ps
     - +6.8 ps
   * - hold at FF
     - +5.4 ps
     - +5.4 ps
   * - standard cells
     - 142,649
     - 142,650

S11: sign-off
-------------

``signoff run signoff/putian_qe.toml -D flow=build/flow --record -j 11``
from the work tree at ``08659df``, with the pending list of that commit
(the electrical and slack rows of S10 taken out). It ran for 76 minutes,
and every check passed but one::

    PASS  electrical   13 of 13 items passed, 1085 s
    PASS  slack        42 of 42 items passed, 1100 s
    PASS  rtl          7 of 7 items passed, 3912 s
    FAIL  clocks       14 of 16 items passed, 4564 s
            fail slew/func/TT: 60.57 ps (at most 60), u_ring.u_acknowledge_sync.first_stage$_DFF_P_/CLK; 1 of 27837 pins over
            fail slew/shift/TT: 60.57 ps (at most 60), u_ring.u_acknowledge_sync.first_stage$_DFF_P_/CLK; 1 of 27837 pins over
    SIGNOFF FAIL putian_qe (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

S10 had not reached the clocks check, so this pin had not been judged on
any layout since R9. Its leaf net, ``clknet_4_13__leaf_clk_ring``, is one of
the tree builder's in ``clk_ring``. Its buffer stood at (92.9, 88.0) um and
its three flops (the two synchronizers of the ring node and
``u_ring.core_ready_synchronized``) at y 16 to 28 um, 90 um of wire away at
the farthest. Read on S11's parasitics, no other clock leaf net reaches
further than 35.3 um from its driver, and the next slowest clock pin switches
with 58.0 ps at SS (63.9 ps on this one). The setup, hold and electrical
figures of S11 are those of B1 above; the port skew was 16.5 ps.

B2: clock mend
--------------

flow/clock_mend.tcl adds a second mend to the port buffer. A leaf buffer
(a buffer or inverter whose net drives only register and macro clock pins)
whose farthest sink stands more than 40 um away moves to the middle of its
sinks, and its two nets are routed again. The stage ran from the swapped
database W5, so the port buffer was built again with it::

    leaf_clkbuf_4_13__f_clk_ring_farthest_sink_um 90.1
    clock mend: clkbuf_port_clk_ring at (168.264, 2.430) um
    clock mend: clkbuf_4_13__f_clk_ring at (93.042, 22.140) um
    clock mend: attempt 1, 4 nets without wires before the detailed router

The sites at the sinks' middle, (83.6, 22.2) um, were taken, so the
legalizer put the buffer 10.1 um away.

One router session routed the four nets, with pin access in 12.3 minutes (a
CI run shared the machine) and routing in 29.1 minutes::

    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1109100 um.

The session's extraction read::

    slew_ps clkbuf_0_clk_ring/A 53.6
    clock_pin_slew_worst_ps u_completion.u_output.entry[588]$_DFF_P_/CLK 58.0
    after_setup_slow_wns_ps 6.8
    after_hold_slow_wns_ps 23.9
    after_setup_fast_wns_ps 306.6
    after_hold_fast_wns_ps 5.4
    after_slew_misses 0

The worst clock pin at SS is now a ``clk_core`` flop behind a clock gate
(58.0 ps, which S11 passed at TT); the three ring flops fell below it from
63.9 ps. ``make finish gds`` then wrote the final database and GDS.

S12: sign-off
-------------

``signoff run signoff/putian_qe.toml -D flow=build/flow --record -j 11``
from the work tree at ``12fd0e2``, with ``make views`` and the own checks
beside it. It ran for 77 minutes::

    PASS  electrical   13 of 13 items passed, 1249 s
    PASS  slack        42 of 42 items passed, 1269 s
    PASS  gatesim      24 of 24 items passed, 2223 s
    PASS  drc          3 of 3 items passed, 2438 s
    PASS  rtl          7 of 7 items passed, 3518 s
    PASS  clocks       16 of 16 items passed, 4595 s
    PASS  sdc          23 of 23 items passed, 4597 s
    SIGNOFF PASS putian_qe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock-pin slew at TT is 46.8 ps at most, at
``u_completion.u_output.entry[588]`` (60.57 ps in S11). The worst data slew
is 99.3 ps at SS, at ``place39996/A``. The port registers lie within 16.5 ps
of the mean arrival, and signoff's clock skew figure is 30.0 ps. The drop
is 2.01% on VSS and 1.72% on VDD, and the power at TT on the workload
81.4 mW. runs/signoff.csv holds the run's figures.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +6.8 ps
     - +232.8 ps
     - +314.5 ps
     - +25.3 ps
     - +17.1 ps
     - +5.4 ps
   * - ``shift``
     - +4,693.9 ps
     - +5,124.0 ps
     - +5,333.2 ps
     - +25.3 ps
     - +17.1 ps
     - +5.4 ps

In ``shift`` at SS the worst path still runs from ``ring_in_data[59]`` to
``bridge_write_data[2]``, and the worst from ``scan_en`` has +4,981.1 ps.

Own checks on B2
----------------

Run from the same work tree beside S12 (``make`` for each)::

    scan-shift                  SCAN SHIFT PASS: 16 chains
    scan-shift-fault            chains 6 and 3 failed as expected
    slvt-check                  PASS slvt_share: 1.57% of 142650 cells are SLVT (2241), limit 32%
    clock-layers                FAIL trunk_layers: 531 trunk pieces below M6
    fourstate-netlist           FOURSTATE PASS: no unknown control output after reset
    fourstate-netlist-fault     db_ready was found unknown as expected
    views-check                 views-check: PASS
    views-check-fault           views-check-fault: failed as expected
    views-timing                views-timing: PASS
    views-timing-fault          FAIL fast output hold: model less flat at most +66.0 ps (scan_out[0]), limit +5.0 ps
    skew-check (S12's parasitics)   | slow | 27717 | 246.2 | 286.8 | 40.6 | 80 | PASS |
                                    | fast | 27717 | 162.7 | 200.8 | 38.0 | 80 | PASS |

``make checks-fault`` plants its faults in copies of B2 and S12's parasitics,
and every check fails as it should: an unrouted clock net, a trunk net
without its rule, a trunk piece below M6, core skew of 201.3 ps at SS and
100.3 ps at FF, and 41.57% SLVT.

The clock-layer figures: 376 trunk nets, 12,200.6 um of trunk wire,
470.2 um (3.9%) on M2 to M5 in 531 jogs at pins (E13: 470.3 um in 530).
The port buffer's output net has two of them, on M5. The views-timing figures are in
*putian-qe integration notes*, section Timing model: the models read an
output's hold at most 3.2 ps worse than flat timing at SS and 1.3 ps at FF,
never better. The floorplan check, the four-state simulation of the RTL, the
mutant proof and the doorbell rate read only the placed database or the RTL,
which the clock mends leave as they were, and were not run again.
