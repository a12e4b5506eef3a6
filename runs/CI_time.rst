CI time
=======

CI runs ``make ci`` on a clean checkout: the function group (sign-off's lock,
design, bench, coverage and mutant checks), the flow to placement, the
floorplan check with its planted faults, and sign-off's early run on the
placed database. The last landing before this change took 2,481 s in CI.

Each piece was timed from the file times of a full flow and again on two
cores with a time stamp on every log line. Every database up to stitch came
out byte for byte the same as before.

.. list-table::
   :header-rows: 1

   * - piece
     - time
     - note
   * - function group
     - 19:26 on 2 cores; about 12 min on 12
     - mutants take most of it (573 s in the run below)
   * - kit Liberty and synthesis
     - 1:48
     -
   * - scan, floorplan, power grid
     - 2:05
     - power-grid check 66 s
   * - global placement
     - 25:56
     - the first timing-driven buffering pass alone is 20 min on one thread
   * - stitch and place
     - 1:27
     -
   * - floorplan check and its planted faults
     - 0:20
     -
   * - early sign-off
     - about 3.5 min
     - six timing sessions two at a time, then two audits

The pieces ran one after the other, so CI took their sum. Now ``make ci``
runs the function group beside the flow (the flow needs few cores while
global placement buffers on one thread) and the three checks on the placed
database side by side (``--jobs=5 --keep-going``; every part runs to its end
and any failure fails CI). No check was dropped, and the thread counts of the
flow are unchanged, so the placed database is the same.

A clean clone of ``b30c142`` ran ``.ci/run`` with an empty HOME on 7 of the
15 cores, beside a detailed route on 12 threads: 32.4 min, exit code 0, every
check passing (function group: lock 0 s, design 1 s, bench 88 s, coverage
124 s, mutants 573 s). The flow to placement, about 31 min, is now the whole
time; the aim of 20 min needs a faster global placement, which changes the
placed database and every run after it, and was not tried. Two place runs from
the same stitched database at 8 threads differed in the mirroring of 2 of
142,711 cells, with the same repair figures.

Clean clones of ``8b3925c`` and ``fb15485`` passed ``.ci/run`` with an empty
HOME in 59 and 61 min, exit code 0, sharing the cores with a layout run on 8
to 12 threads and with testbench builds. Their mutant runs took 441 and
562 s.
