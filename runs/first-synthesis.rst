First synthesis and queue depth
===============================

The three levels were synthesized at full size with the functional
constraints and the 1.25 ns clock, registers kept under their RTL names
(``make slice-synth sched-synth top-synth``). The slice was synthesized again
with ``BANK_QUEUE_DEPTH`` at 5 and 6 in a scratch copy of the RTL, with the
same script. The workload figures come from the testbench's workload run at
each depth.

Cell counts
-----------

Counts are cells of the synthesized netlist, without the SRAMs and, at the
top, without the five partition instances.

.. list-table::
   :header-rows: 1

   * - level
     - depth 4
     - depth 5
     - depth 6
     - plan
   * - ``l1d_slice`` (each of four)
     - 17,530
     - 19,237
     - 19,903
     - 19,000
   * - ``l1d_sched``
     - 22,273
     - 22,226
     - \-
     - 21,000
   * - ``diadem_l1d`` own logic
     - 9,528
     - 9,601
     - \-
     - 12,000
   * - total
     - 101,921
     - 108,775
     - about 111,440
     - 109,000

The scheduler and the top change little with the depth, so the depth 6
total uses their depth 5 counts.

Throughput against depth
------------------------

.. list-table::
   :header-rows: 1

   * - depth
     - loads per cycle
     - peak
     - latency (cycles)
   * - 2
     - 2.204
     - 3.807
     - 7
   * - 3
     - 2.965
     - 4.000
     - 7
   * - 4
     - 3.237
     - 4.000
     - 7
   * - 5
     - 3.237
     - 4.000
     - 7
   * - 6
     - 3.237
     - 4.000
     - 7

Decision
--------

Depth 3 is the smallest that meets 2.9 loads per cycle, so the depth may not
go below it. Depth 5 brings the total nearest 109,000 cells (108,775), so
``BANK_QUEUE_DEPTH`` is 5. Beyond 4 the rate does not rise because the
uniform stream is then limited by bank conflicts, not by credits.

The top's own logic is 2,400 cells under its estimate and the scheduler about
1,200 over. Neither was padded or cut. The scheduler's response crossbar
(about 7,200 cells, four ports times 64 bits times a 32 to 1 choice) and the
replay queue (about 11,600) are most of it.

Two later RTL changes moved the counts: the scheduler's per-row request
registers and word chain (see ``first-placement.rst``) and the bank's entry
selects. At depth 5 the slice now has 18,922 cells, the scheduler 24,401 and
the top 9,543, 109,632 in all, and depth 4 would give about 104,000, so depth
5 is still the nearest.

Against the locked ceilings (twice each estimate) every level has room:
18,922 of 38,000, 24,401 of 42,000 and 9,543 of 24,000.
