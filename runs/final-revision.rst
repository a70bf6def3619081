Final revision: first layouts
=============================

The final revision is the frozen tree with ``eco/final.patch`` applied (``make
final-TARGET``, built in ``build/final``). Its floorplans are the base's: the
partitions' core widths are fixed in their settings and every level's pins come
from its ``pins.frozen.tcl``, so ``make check-same-floorplan`` finds the floorplan
inputs and the physical parts of the floorplan DEFs of both revisions equal (CI
run of ``c898032``: 3 levels, 0 failures).

Cells
-----

Synthesis at SS with wires estimated by fanout, before repair (``make
slice-synth sched-synth`` on both trees):

.. list-table::
   :header-rows: 1

   * - level
     - base cells
     - final cells
     - change
     - start utilization in the base outline
   * - ``l1d_slice``
     - 18,952
     - 19,867
     - +4.8%
     - 49.9%
   * - ``l1d_sched``
     - 24,401
     - 32,383
     - +32.7%
     - 54.5%

The slice stays under the expected 8%. The scheduler does not: about 5,200 of
its 8,000 new cells are in the replay queue, where every entry now holds a
64-bit operand that any of the five ports can write and each port reads from its
oldest entry, and the rest are the per-bank write data registers with their
five-way select (review R4-1, R4-2). The grant loop's worst slack at synthesis
is unchanged (-111.4 ps base, -110.7 ps final, wires estimated by fanout).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - global route (tracks over)
     - router violations
     - setup SS / hold FF (ps)
     - utilization after routing
   * - ``l1d_slice``
     - ``make final-slice-gds`` at ``3f593df``
     - \-
     - 0
     - flow -15.7 / +19.2; sign-off +10.9 / +21.2
     - 56.9% (sign-off's utilisation)
   * - ``l1d_sched``
     - ``make final-sched-gds`` at ``714d681``
     - 30,575 at routing
     - 0
     - flow -33.6 / +10.3
     - 67.8% before fill

The slice's whole sign-off run (``signoff run signoff/final/l1d_slice.toml
--record``, 9 min, ``final-slice-signoff-report.txt``) gives SIGNOFF PASS: the
frozen pins and outline against the base's routed slice, 19,857 synthesized
cells, 47.1 mW, IR 0.21%, skew 23.0 ps, coverage 100% lines and 99.3% branches,
mutants 96.7%.

The scheduler's whole run (``signoff run signoff/final/l1d_sched.toml
--record``, 41 min, ``final-sched-signoff-report.txt``) gives SIGNOFF FAIL with 24
checks passed, frozen, equivalence, bench, coverage, mutants, LVS, DRC and IR among
them. It fails on slack (one output, ``bk4_req_line[5]``, 2.6 ps short at SS),
electrical (20 pins over the 0.32 ns slew limit at SS, worst 0.512 ns at
``g_load_port[1].tag_reg[5]``), goals (32,383 cells against 26,841, 70.6% against
60%, and the base's area goal) and structure (the eight constant
``bkB_req_op[1]`` outputs, since listed under ``[[allow]]`` with their reason).

The scheduler's misses in the flow are its bank request outputs (``bkB_req_line``,
``bkB_req_data``). Their registers are clocked at 292 to 313 ps against the
253 ps mean latency that the output budget counts from, and the data path behind
them is three cells. The ECO stage's general repair changed 2,029 cells and
left 29,676 router violations in this crowded outline, so its guard kept the
routed layout. One cause-based ECO was tried on a copy of the database and is
not part of the flow: a second buffer for each leaf of the late output
registers, fed from higher in the tree (a copy of the clock gate where the tap
was a gate's output), setup repaired by resizing only, and delay cells on the
ends short of hold. It gave 0 router violations, setup -23.8 ps (TNS -145 ps) and
hold +8.2 ps at FF, under the +10 ps margin, so it was not kept. The write data
registers behind the gates of ``g_write_fields[1]`` and ``[3]`` gained only
10 ps, because a copied gate keeps the original's clock.

Testbench
---------

The same testbench runs both revisions, with the final revision's behaviour
behind the define ``L1D_FINAL`` (``tb/README.rst``). On the final RTL every run
passes in the simulator (13 runs, and random seeds 7 to 40, resets 1 to 12,
atomic 1 to 21), sign-off's coverage reads 100% lines and 99.3% branches at the
top, and the 19 planted faults of the atomic logic are each caught
(``signoff/final_faults.toml``). The workload on the final RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - loads per cycle
     - 3.237
     - 3.237
   * - peak loads per cycle
     - 4.0
     - 4.0
   * - load latency (cycles)
     - 7
     - 7
   * - peak atomics per cycle
     - \-
     - 4.0
   * - mixed requests per cycle
     - \-
     - 3.007
   * - atomic latency (cycles)
     - \-
     - 7

The final top first stopped at placement: its flow check found 8 unconstrained
endpoints, the slices' ``bkB_req_op[1]``. The final scheduler ties that output
low (it sends ops 2 and 3 as loads), its view has no arc there, and the final
slices check the pin. The flow check now takes an endpoint fed only by partition
outputs without arcs as constant (``3788789``; on the final top's floorplan it
takes the count from 4,902 to 4,894 when the constraints are left out, and the
rest still fail). The final top was then built on the final partitions' routed
views at 8 threads: global routing 30 tracks over, 0 router violations after
routing and after the ECO stage, flow setup +8.5 ps at SS and hold +15.6 ps at FF
(``pictures/final_top_final.png``). Its partitions' own misses are not in these
figures, since the top reads their views.

Not run
-------

The final scheduler and top have no whole sign-off run, and ``make signoff`` has
not been run over both revisions. No gate-level simulation of the final
revision was made outside sign-off.
