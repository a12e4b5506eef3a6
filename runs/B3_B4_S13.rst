Runs B3, B4 and S13
===================

The overlay holds every clock net to 60 ps at SS and FF. The sign-off
command holds the clock pins of the sequential cells to 60 ps at TT only, and judges
every other clock net pin, and every pin at SS and FF, against the 100 ps
data limit. We wrote ``make clock-slew`` (scripts/check_clock_slew.tcl),
which reads sign-off's SS and FF parasitics in both modes and holds every
pin of every clock net, the port nets included, to 60 ps. On the layout of
B2 with S12's parasitics it failed at both corners::

    | clock | nets | pins | worst ps | worst pin | port net worst ps | port net pin | pins over | limit ps |
    | clk_core | 2491 | 32698 | 71.6 | clock_centre/A | 20.6 | clock_root/A | 1 | 60 |     (func, SS)
    | clk_ring | 29 | 192 | 61.9 | clkbuf_4_2__f_clk_ring/A | 20.0 | clkbuf_port_clk_ring/A | 2 | 60 |
    | clk_core | 2491 | 32698 | 69.0 | clock_centre/A | 10.6 | clock_root/A | 1 | 60 |     (func, FF)
    | clk_ring | 29 | 192 | 59.3 | clkbuf_4_2__f_clk_ring/A | 10.3 | clkbuf_port_clk_ring/A | 0 | 60 |

Both pins end long trunk nets. ``clock_root_net`` runs 144 um from
``clock_root`` beside the port to ``clock_centre`` in the middle of the
core, almost all on M7, and ``clknet_3_1_0_clk_ring`` 118 um from a level-3
buffer of ``clk_ring``'s tree near the middle of the die down to two leaf
buffers at the south edge. Their drivers switch in 18.7 and 24.6 ps, so the
wire sets the slew. In a trial on S12's parasitics, BUFx24 drivers left
70.4 and 58.4 ps at SS, and the ring's hold at FF fell from +6.6 to +2.0 ps,
so we did not upsize.

B3: repeaters on the three slowest trunk nets
---------------------------------------------

The clock mend stage at ``6fa914d`` extracted the swapped database in a
session of its own and put a repeater of the driver's cell halfway between
the driver and the centre of the loads of each trunk net whose slowest load
read more than 54 ps::

    trunk_clock_root_net_slew_ps 72.1
    trunk_clknet_3_1_0_clk_ring_slew_ps 61.9
    trunk_clknet_3_0_0_clk_ring_slew_ps 55.0
    clock_root_repeater_at_um 97.470 76.140

One router session routed the ten nets clean in 33.3 minutes. The stage's
own extraction then read two new misses::

    slew_ps clkbuf_0_clk_ring/A 62.3
    trunk_slew_worst_ps clkbuf_4_12__f_clk_ring/A 66.9
    after_hold_fast_wns_ps 2.8

The router had taken the net from the port buffer to the ring's root
10.9 um down to M4 (0.01 um in B2), and had rerouted
``clknet_3_6_0_clk_ring``, which the stage did not touch, from 116.3 to
130.1 um. That net read 53.5 ps in S12. A long trunk net thus sits close to
the limit, and a detour adds to its slew with the square of the length. B3
was not finished.

B4: a repeater on every trunk net over 80 um
--------------------------------------------

The stage at ``e936ef0`` puts the repeater on every trunk net whose
farthest load is more than 80 um from its driver, the net from a port
buffer included, and needs no extraction of its own. Eight nets qualify,
and no net of ``clk_core``'s H-tree below the root reaches 80 um::

    trunk_clock_root_net_farthest_load_um 143.8
    trunk_clknet_port_clk_ring_farthest_load_um 141.5
    trunk_clknet_3_7_0_clk_ring_farthest_load_um 82.3
    trunk_clknet_3_6_0_clk_ring_farthest_load_um 115.1
    trunk_clknet_3_3_0_clk_ring_farthest_load_um 100.4
    trunk_clknet_3_2_0_clk_ring_farthest_load_um 111.9
    trunk_clknet_3_1_0_clk_ring_farthest_load_um 110.4
    trunk_clknet_3_0_0_clk_ring_farthest_load_um 109.5
    trunk_repeaters 8

Six of the ring's eight level-3 nets now carry a repeater, so the branches
that reach the south edge move together. The ring's worst hold at FF, from
``ring_out_data[23]`` to the scan input of ``bridge_address[14]``, went
from +6.6 ps in S12 to +7.8 ps in S13. One router session routed the 18 nets clean in 32.2 minutes (136
markers after the first pass, 1 after the second, none after the third),
and the stage took 53 minutes. Its own extraction read::

    slew_ps clkbuf_port_clk_ring_repeater/A 21.6
    clock_pin_slew_worst_ps u_completion.u_output.entry[588]$_DFF_P_/CLK 58.0
    trunk_slew_worst_ps clock_distribution_44_0/A 42.4
    after_setup_slow_wns_ps 7.0
    after_hold_slow_wns_ps 22.4
    after_hold_fast_wns_ps 5.4
    after_slew_misses 0

S13: whole sign-off run on B4
-----------------------------

``make finish gds views`` wrote the final database, the GDS and the views
at ``e936ef0``. ``signoff run`` on them (work tree at ``e936ef0``, nine
jobs, 87 minutes) ended::

    PASS  electrical   13 of 13 items passed, 1278 s
    PASS  slack        42 of 42 items passed, 1288 s
    PASS  clocks       16 of 16 items passed, 5022 s
    SIGNOFF PASS putian_qe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make clock-slew`` on S13's parasitics passed in both modes::

    | clk_core | 2492 | 32700 | 58.0 | u_completion.u_output.entry[588]$_DFF_P_/CLK | 20.6 | clock_root/A | 0 | 60 |     (SS)
    | clk_ring | 36 | 206 | 40.3 | clkbuf_4_12__f_clk_ring/A | 19.9 | clkbuf_port_clk_ring/A | 0 | 60 |
    | clk_core | 2492 | 32700 | 42.4 | u_completion.u_output.entry[588]$_DFF_P_/CLK | 10.6 | clock_root/A | 0 | 60 |     (FF)
    | clk_ring | 36 | 206 | 36.7 | clkbuf_4_12__f_clk_ring/A | 10.3 | clkbuf_port_clk_ring/A | 0 | 60 |

The worst pin of ``clk_core`` is now a register clock pin behind a clock
gate, whose slew the gate's load sets, not a trunk wire. Its planted fault
(``make checks-fault``: the largest leaf buffer of each clock swapped for
HB1xp67) fails at both corners in both modes, with each clock's worst pin
on the weakened leaf (277.0 ps at SS on ``clk_core``, 268.3 ps on
``clk_ring``).

The other own checks on B4: ``make skew-check`` 41.0 ps at SS and 38.3 ps
at FF, ``make slvt-check`` 1.58%, ``make scan-shift`` (16 chains), ``make
fourstate-netlist``, ``make views-check``, ``make views-timing`` (model
output hold at most -3.3 ps at SS and -1.3 ps at FF against flat timing)
and every planted fault passed or failed as they should. ``make
clock-layers`` still fails: 472.0 um of the 12,216.1 um of trunk wire lie
below M6, in 539 jogs (B2: 470.2 um in 531). The clock latency grew by
6.8 ps on ``clk_core`` and 19.9 ps on ``clk_ring`` at SS (mean arrival
277.0 and 170.4 ps); the port budgets count from the mean arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - B2 (S12)
     - B4 (S13)
   * - worst clock net slew, SS (``make clock-slew``)
     - 71.6 ps (``clock_centre/A``)
     - 58.0 ps (a register clock pin of ``clk_core``)
   * - worst clock net slew, FF
     - 69.0 ps (``clock_centre/A``)
     - 42.4 ps (the same pin)
   * - setup at SS, ``func``
     - +6.8 ps
     - +7.0 ps
   * - hold at SS and FF
     - +25.3, +5.4 ps
     - +24.9, +5.4 ps
   * - core skew at SS and FF (``make skew-check``)
     - 40.6, 38.0 ps
     - 41.0, 38.3 ps
   * - standard cells
     - 142,650
     - 142,658

Not run again on B4: the floorplan check, the four-state simulation of the
RTL, the mutant proof and ``make doorbell-rate``, whose inputs (the placed
database and the RTL) did not change since B2. B3 was not finished and
had no sign-off run.
