Final revision with the smaller replay queue
============================================

The cell study (``final-sched-cells.rst``) found that each load port's replay
fields and read-out need only exist on the entries that port can own, p to
p + 11, and that one store mask register per row of banks serves the final
revision as it serves the base. Both changes (A+G there) went into the patch at
``f39377f``: the final RTL is branch ``final-rtl-ag`` (``8a59b59``), and
``eco/make_patch.sh c282abb final-rtl-ag`` wrote ``eco/final.patch``. The
specification's final revision section states the span and the row register
(``cc9856c``). The slice's RTL is unchanged, so only the final scheduler and
the final top were laid out again.

Scheduler
---------

``make final-sched-gds final-sched-final-views`` (4 threads, 13 minutes)
gave the same netlist and routed DEF, by checksum, as the scratch layout of
the study: 29,262 synthesized cells against 32,383 before, 0 router
violations, and the flow's ECO stage at -16.2 ps setup and +10.6 ps hold.

Its whole sign-off run on that layout (``signoff run
signoff/final/l1d_sched.toml --record``, 09:39 to 10:38, excerpt in
``final-sched-signoff-report.txt``) gives SIGNOFF OPEN with 27 checks passed
and only the goals open:

.. list-table::
   :header-rows: 1

   * - figure
     - final revision of the release run
     - smaller replay queue
   * - synthesized cells (goal 26,841)
     - 32,383
     - 29,262
   * - utilization (goal 60%)
     - 70.7%
     - 64.3%
   * - setup at SS / hold at FF (ps)
     - +6.9 / +9.5
     - +17.4 / +10.1
   * - clock skew, latency (ps)
     - 23.8, \-
     - 24.4, 278.7
   * - static IR drop, VDD / VSS
     - 0.358% / 0.435%
     - 0.502% / 0.524%
   * - power (mW)
     - 10.13
     - 9.56
   * - wire length (um)
     - 532,353
     - 483,204

The mutants check passes with the survivor already listed in
``tb/README.rst`` (the reset term of ``ev_ready_low``). The start
utilization by ``make final-check-layout`` is 49.9% of the base's core,
under the 54% that the check allows the final revision (54.5% before), so
that miss is gone.

The top
-------

The first attempt also let the final top's layout flow read its final-only
constraints (``constraints/diadem_l1d.final.sdc``, which holds the scheduler's
constant op bit at 0), through a file in the build folder that sourced the
mode's file and then that one. Synthesis may read only from the SDC's own
folder, so it warned that it could not read the mode's file and built the
top for area, with no path timed: 10,173 cells, 4,894 of them registers
("Tool log excerpts", section "Final revision with the smaller replay queue").

The layout of that netlist kept 11,629 router violations. The synthesis step
now fails when its log says a constraints file could not be read, and drops
the netlist (``6965bf6``, ``72ec041``; seen to fail on a scratch SDC that
sources a missing file). With the files joined in the build folder instead,
synthesis read them and gave the same netlist as without the final-only file
(10,183 cells, equal by checksum), yet the route failed again. A scratch copy
without the final-only file (the flow as in the release) routed clean. The
three runs, each ``make final-top-gds`` on the same scheduler and slice views:

.. list-table::
   :header-rows: 1

   * - run
     - final-only constraints in the layout
     - hold buffers of the routing stage's last repair
     - tracks over 115% at global route, first / after repair
     - router violations
     - flow setup / hold after the ECO stage (ps)
   * - ``f39377f``
     - yes, unread in synthesis
     - log not kept
     - 12,481 / 16,348
     - 11,629
     - -32.4 / +10.0, with shorts
   * - ``72ec041``
     - yes
     - 5,219
     - 14,014 / 11,833
     - 13,047
     - not kept
   * - ``4f8b7c3``
     - no
     - 4,212
     - none reported / 3,698
     - 0
     - +11.6 / +16.1

The case analysis moved the repair in placement by 0.3 um2 of buffer area,
and from there the placement and the routing stage's hold repair differed. So
the route does not fail because of the constant bit, but because the top's
south channel is close to full and depends on where thousands of hold buffers
land. We took the flow back to the mode constraints alone (``4f8b7c3``); the
final-only file stays in the sign-off configuration, and the open item stays.

Where the hold buffers come from
--------------------------------

The final top of ``4f8b7c3`` has 7,663 hold buffers in 3,032 chains. Read
from the routed database, the chains end on 1,765 register data pins (the
L2 link's FIFO entries and fill registers), 1,212 buffer inputs (most of them
port buffers ahead of the ring outputs) and 42 scan inputs. So scan paths are
no longer the cause that the closure issue named. Timed on global routes
right after the clock tree stage (a scratch script on the flow's opening
script), 591 endpoints miss hold at FF, worst -31.3 ps: 236 FIFO entry inputs
from the slices' ``l2_req_data``, 41 fill registers and 307 ring outputs. On
the worst path the slice's clock pin is reached at 129 ps and the FIFO flop at
375 ps, through its entry's clock gate and four more levels of its own
subtree, while the slice's view puts its registers 144 to 170 ps behind its
pin. With the tree builder's own wire estimate (M5, 19 ohm/um) the same
flops read 313 to 341 ps and the pins 143 to 151 ps, so the tree looked
balanced when it was built. The routed top has 30% of its clock wire on M2
and M3 (46 and 36 ohm/um) and 51% on M6 and M7, so the trunks to the
partitions come out faster and the gated leaves slower than estimated.

A scratch run with the top's clock nets kept to M4 to M7 (``clock_layers``)
did not help: the last hold repair still added 4,279 buffers and the route
was stopped with 2,552 violations after 11 passes. The next step is to delay
the partitions' clock pins, or to time the gated subtrees with the routed
layers before the tree is balanced, judged at global route by the hold
buffer count. That needs a step in the top's clock tree stage and new layouts
of both tops.

Whole runs of the top
---------------------

The final top of ``4f8b7c3`` (0 router violations, the flow's ECO stage at
+11.6 ps setup and +16.1 ps hold) was run whole after the scheduler and,
for the reason given below, the slice (``signoff run
signoff/final/diadem_l1d.toml --record``, 12:03 to 12:39, excerpt in
``final-top-signoff-report.txt``). It gives SIGNOFF OPEN with 28 checks
passed: ``levels`` is open only because the scheduler's run is, and of the
goals only the die area is missed. The cell goal over the levels passes now.

.. list-table::
   :header-rows: 1

   * - figure
     - final revision of the release run
     - smaller replay queue
   * - cells over the levels (goal 119,753)
     - 121,310
     - 118,578
   * - top's own synthesized cells
     - 10,143
     - 10,178
   * - setup at SS / hold at FF (ps)
     - +19.3 / +15.7
     - +18.4 / +15.8
   * - static IR drop, VDD / VSS
     - 0.749% / 0.945%
     - 0.749% / 0.796%
   * - power of the whole block (mW)
     - 210.7
     - 210.0
   * - clock skew, latency (ps)
     - 64.1, \-
     - 91.0, 508.1

The project's own checks on the three final layouts of the working build
(``make final-check-layout final-check-flat-timing final-check-scan
final-check-reset-x final-check-ir-levels`` with ``CHECK_STAGE=final``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - setup +7.2 ps at SS (+120.2 ps across partition boundaries), hold
       +10.6 ps at FF in both modes (+13.8 ps across boundaries); pass
   * - IR over the levels
     - VDD 1.250%, VSS 1.320% summed against 3%; pass
   * - scan shift, four-state reset
     - pass (2, 4 and 16 chains; top RTL and both placed partitions)
   * - layout
     - fails on skew (slice 42.9, scheduler 43.0, top 87.7 ps on ``clk`` and
       37.8 ps on ``clk_reg`` at SS) and the 18.9 um south channel; the
       scheduler's start of 49.9% passes

The hold margin across partition boundaries fell from +30.2 to +13.8 ps,
and the top's clock skew by sign-off rose from 64.1 to 91.0 ps. Neither is a
miss. Which paths moved was not traced; both belong to the clock balance
between the top and the partitions described above. The hand-off
views of the final revision were built again on these layouts (``make
final-handoff``: 11, 11 and 12 files, each fast view's first clock arc
about 0.6 of the slow one).

Mishaps in these runs
---------------------

A ``make -n signoff``, meant to print the recipe, ran it instead, because make
runs a recipe line that calls make even under ``-n``. Beside the final top's
first whole run it ran the base slice's whole run with ``--record`` (SIGNOFF
PASS, every figure equal to the release's, so no row of ``runs/signoff.csv``
changed) and had started the base scheduler's when it was stopped, so the
working build's run folder of the base scheduler is incomplete. The Makefile
now warns of this beside the target.

The final top's first whole run (10:38 to 11:18) failed ``levels``, because
the final slice's GDS had been streamed again since its last whole run: any
change of the RTL files rebuilds every level, since each synthesis reads them
all, and a new stream gives a new GDS checksum although the routed DEF was
the same. The final slice was run whole again (SIGNOFF PASS, 30 checks, the
19 faults of the atomic logic caught, every figure as in the release run),
and then the top.
