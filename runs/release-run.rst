Whole sign-off run of both revisions
====================================

``make signoff`` ran on a clean clone of ``ee3d89c`` beside the project, with
``build/`` linked to an empty folder, from 03:33 to 07:50 on 2026-12-25. It
built every level of both revisions from the committed files, ran the sign-off
command whole on each level with ``--record``, then the project's own checks
on both revisions. This is the run behind release 1.0.

Layouts
-------

The base layouts took 20 minutes (03:33 to 03:53) and the final ones 33
minutes (done at 04:26), built while the base's sign-off runs went on. All six
came out equal to the layouts on record in the working build (synthesized
netlist, routed DEF and final DEF of each level have equal checksums), so the
earlier records of those layouts describe these as well. ``make handoff`` and
``make final-handoff`` then built the hand-off views of both revisions in the
clone (11 files for each level, 12 for the final top), and each fast-corner
view gives the fast clock-to-output (slice 189.7 ps at FF against 328.2 ps at
SS on the first arc, scheduler 257.2 against 437.6, top 356.9 against 612.1;
final slice 200.5 against 345.1, scheduler 230.3 against 389.3, top 336.4
against 566.2).

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - verdict
     - setup SS / hold FF (ps)
     - IR VDD / VSS
     - power (mW)
   * - ``signoff/l1d_slice.toml``
     - 03:53 to 04:09
     - SIGNOFF PASS, 28 passed
     - +36.2 / +21.2
     - 0.204% / 0.213%
     - 46.6
   * - ``signoff/l1d_sched.toml``
     - 04:09 to 04:53
     - SIGNOFF OPEN, 26 passed, open: goals (die area 9,225 um2 against 7,700)
     - +13.3 / +12.3
     - 0.458% / 0.493%
     - 9.7
   * - ``signoff/diadem_l1d.toml``
     - 04:53 to 05:35
     - SIGNOFF OPEN, 27 passed, open: levels (the scheduler's OPEN), goals
       (die area 117,516 um2 against 112,000)
     - +53.1 / +12.9
     - 0.741% / 0.788%
     - 208.5 in all
   * - ``signoff/final/l1d_slice.toml``
     - 05:35 to 05:55
     - SIGNOFF PASS, 30 passed (faults of the atomic logic included)
     - +10.9 / +21.2
     - 0.204% / 0.214%
     - 47.1
   * - ``signoff/final/l1d_sched.toml``
     - 05:55 to 06:59
     - SIGNOFF OPEN, 27 passed, open: goals (die area; 32,383 cells against 26,841; 70.7% against 60%)
     - +6.9 / +9.5
     - 0.358% / 0.435%
     - 10.1
   * - ``signoff/final/diadem_l1d.toml``
     - 06:59 to 07:47
     - SIGNOFF OPEN, 28 passed, open: levels (the scheduler's OPEN), goals (die area; 121,310 cells over the levels against 119,753)
     - +19.3 / +15.7
     - 0.749% / 0.945%
     - 210.7 in all

Every open item is a goal or the level rule that follows from one, and each
stands in ``signoff/pending`` with its figure and cause. The figures equal
those of the earlier whole runs on the same layouts, apart from the base top's
power (208.459 mW against 208.449 mW), the one row that ``--record`` changed in
``runs/signoff.csv``. Excerpts of the six logs are in
``runs/*-signoff-report.txt``.

Project checks
--------------

After the sign-off runs, ``make signoff`` ran the project's checks on both
revisions (07:47 to 07:50). It ended with status 2 because ``make
check-layout`` fails, as listed in ``signoff/pending``; every other check
passes and every bad-input case fails as it must.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final
   * - scan shift (``check-scan``)
     - pass: 2, 4 and 16 chains
     - pass: 2, 4 and 16 chains
   * - four-state reset (``check-reset-x``)
     - pass: top RTL, both placed partitions
     - pass
   * - layout (``check-layout``)
     - fails: skew slice 33.6, scheduler 54.2 (30.7 at FF), top 77.0 ps on
       ``clk`` and 44.0 ps on ``clk_reg`` at SS (47.0 ps at FF); south
       channel 18.9 um against 12 um
     - fails: skew slice 42.9 (26.6 at FF), scheduler 42.6 (30.8 at FF), top
       75.1 ps on ``clk`` and 35.1 ps on ``clk_reg`` (45.1 ps at FF); south
       channel; scheduler's start 54.5% against 54%
   * - flat timing (``check-flat-timing``)
     - setup +5.9 ps at SS (+121.3 ps across partition boundaries), hold
       +12.3 ps at FF in both modes (+34.0 ps across boundaries)
     - setup +7.2 ps (+89.9 ps), hold +10.3 ps in both modes (+30.2 ps)
   * - IR over the levels (``check-ir-levels``)
     - VDD 1.199%, VSS 1.280% summed against 3%
     - VDD 1.106%, VSS 1.381%
   * - replayed store count (``check-two-slot``)
     - pass: 3 and 1 cycles
     - pass: 3 and 1 cycles
   * - floorplans of both revisions (``check-same-floorplan``)
     - pass: 3 levels, 0 failures
     -

The replayed store count ran the testbench of ``ee3d89c``, so it shows the
R2-2 counts only; case R-1 and its count came after the release.

Clock skew readings
-------------------

Beside the run, the clock arrival at every register and SRAM clock pin of the
base slice and scheduler was read from their final layouts at SS without
derates, with the routed parasitics (a scratch script on the flow's opening
script, not committed). ``make check-layout`` takes the latest late arrival
against the earliest early one, and the early and late arrivals of one pin
differ by 9 to 19 ps on the slice, since the loads of one net read differently
in the early and late analysis (7.8 against 8.4 fF on the clock input). The
late arrivals alone spread 23.4 ps on the slice (registers 252.2 to 268.9 ps,
SRAMs 246.0 to 269.4 ps) and 33.5 ps on the scheduler (305.9 to 339.4 ps,
across the replay entries' gated branches). The scheduler's tree rebuilt from
the same placement in a scratch build spreads 12.5 ps in late arrival after
its clock tree stage (with the 5% derates and placement parasitics), so most
of its spread comes with routing. The check was left as it is.

What this run does not cover
----------------------------

Main has moved on from ``ee3d89c`` in the testbench (case R-1 with its
monitor, the replay entry ownership monitor, one setup task for R2-2 and
A-8), the Makefile (dates by content, the new check targets) and the run
records. The RTL, the patch, constraints, flow scripts and settings, the
sign-off configurations and limits are unchanged since ``ee3d89c``, so the
layouts are the ones signed here; the sign-off command's bench, coverage and
mutants checks on the newer testbench ran only in CI.
