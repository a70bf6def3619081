Whole sign-off run of 8328202
=============================

``make signoff`` ran on a clean clone of the project with ``build/`` linked to
an empty folder, from 19:14 on 2026-12-25, on the machine of the run of
``fa87725`` (``signoff-run-fa87725.rst``). It is the first run with the top's
wire estimates from the extraction rules (``c03a9b5``, ``3dd66f0``; record
"Top hold buffers and wire estimates") and with the scheduler's doubled
patience (``f95badf``). The clone was made at ``3dd66f0`` at 19:12; its first
make signoff was stopped two minutes in, in the partitions' first stages, to take the
commits that let make signoff keep finished runs (``c03a9b5`` to ``079db57``),
and started again on ``079db57``. At 19:28, while the partitions were being
laid out, the clone took ``8328202``, which changes only
``scripts/signoff_key.py``, a file that no layout reads. The layouts are
therefore those of ``8328202``.

The run was stopped at 23:26, as the final scheduler's run began, because
that run (about 100 minutes) and the final top's would have ended past the
session's time for landing. Four of the six whole runs were made and their
keys kept, so a later ``make signoff`` in the same clone and build folder goes
on at the final scheduler's run.

Layouts
-------

The base layouts took 40 minutes (19:14 to 19:54) and the final ones were
built beside the base's sign-off runs, done at 20:33 (their processes were
given the lowest priority at 20:16, which changes no result, so that the
scheduler's single-threaded port audit kept a core). The slices' and the
scheduler's inputs changed since ``fa87725`` only by the top's branch in
``tools/layout.tcl``, which does not act on them, and they give the same
sign-off figures as there. The base top's ``final.def`` is byte for byte equal to the scratch
layout "base, rules and slew margin 35" of the record "Top hold buffers and
wire estimates".

.. list-table:: Hold buffers of the tops, by the stage that inserted them
   :header-rows: 1

   * - top
     - clock tree stage
     - routing stage
     - ECO stage
     - in the final netlist
   * - base, release 1.0 (layout of the run of ``fa87725``)
     - 1,953
     - 5,889
     - 145
     - 7,908
   * - base, this run
     - 2,474
     - 1,827
     - 404
     - 4,425
   * - final, this run
     - 1,654
     - 2,319
     - 330
     - 4,303

The final top of the working build at ``4f8b7c3`` had 7,663.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - verdict
     - setup SS / hold FF (ps)
   * - ``signoff/l1d_slice.toml``
     - 19:54 to 20:12
     - SIGNOFF PASS, 28 passed
     - +36.2 / +21.2
   * - ``signoff/l1d_sched.toml``
     - 20:12 to 21:52
     - SIGNOFF OPEN, 26 passed; open: goals (die area 9,225 um2 against 7,700); the four checks of the port audit pass at 6,003 to 6,012 s, with release 1.0's 19,582 timed endpoints and 2 exceptions
     - +13.3 / +12.3
   * - ``signoff/diadem_l1d.toml``
     - 21:52 to 22:58
     - SIGNOFF OPEN, 27 passed; open: levels (the scheduler's OPEN, listed at its own level) and goals (die area 117,516 um2 against 112,000); DRC 3,943 s
     - +50.1 / +12.3
   * - ``signoff/final/l1d_slice.toml``
     - 22:58 to 23:26
     - SIGNOFF PASS, 30 passed, faults 19 of 19
     - +10.9 / +21.2
   * - ``signoff/final/l1d_sched.toml``
     - stopped as it began
     - not run
     - \-
   * - ``signoff/final/diadem_l1d.toml``
     - \-
     - not run in make signoff (a partial run below)
     - \-

The slice's and scheduler's figures, of both revisions where they ran, equal
those in ``runs/signoff.csv`` from release 1.0 and the working build. The base
top's figures against release 1.0's: setup +50.1 ps (+53.1), hold +12.3 ps
(+12.9), cell area 3,745.8 um2 (4,119.2), wire length 1.198e+06 um
(1.257e+06), power 208.07 mW (208.46), sign-off clock skew 92.0 ps (93.6),
static drop 0.79% (0.79%). ``runs/signoff.csv`` takes the run's new rows for
the base top; ``runs/top-signoff-report.txt`` is its console log.

Lines from the logs (build paths shortened)::

    make signoff, console:
    base layouts: 0
    l1d_slice: SIGNOFF PASS l1d_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    l1d_sched: SIGNOFF OPEN l1d_sched (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    diadem_l1d: SIGNOFF OPEN diadem_l1d (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    final layouts: 0
    final/l1d_slice: SIGNOFF PASS l1d_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, record
    l1d_sched, whole run:
    PASS  sdc          20 of 20 items passed, 6012 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 9224.9 (at most 7700) [open: ...]
    diadem_l1d, whole run:
    PASS  drc          3 of 3 items passed, 3943 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail l1d_sched: build/signoff/l1d_sched/report.json says OPEN [open: listed at the block's level]
    diadem_l1d-final, every check but drc, levels and record:
    ERROR power        0 of 1 items passed, 915 s
            error run: macro.report: there is no file build/signoff/l1d_sched-final/report.json
    SIGNOFF FAIL diadem_l1d-final (not signed off): 25 passed; failed: power, ir, goals; not applicable: antenna, rebuilt, faults; not run: drc, levels, record

Other runs on this run's layouts
--------------------------------

Made in the same clone, beside the base scheduler's run at the lowest
priority while its port audit ran alone on two of the 15 cores, or after make
signoff was stopped:

- ``signoff run signoff/final/diadem_l1d.toml --only slack,electrical,routing``
  (20:41 to 20:51): SIGNOFF PARTIAL, all three pass, setup +64.9 ps at SS,
  hold +13.3 ps at FF, wire length 1.1199e+06 um.
- After make signoff was stopped, ``signoff run signoff/final/diadem_l1d.toml
  --only`` every check but drc, levels and record (23:26 to 00:10, while CI
  ran beside it from 23:47): SIGNOFF FAIL, 25 passed, among them equiv, rtl,
  frozen (the base's pins and outline kept), gatesim, crossings, slack,
  clocks, sdc, constrained, exceptions, routing and LVS; setup +64.9 ps, hold
  +13.3 ps, cell area 3,693.0 um2 (4,031.8 on the layout of the working build at ``4f8b7c3``).
  Failed: power, ir and the all_levels_cells goal, each because the final
  scheduler's own run, whose report they read, had not been made (``there is
  no file build/signoff/l1d_sched-final/report.json``); and the die area goal,
  which stands in ``signoff/pending``. DRC and levels were not run. These are
  not the final top's verdict: its whole run comes after the final
  scheduler's, in make signoff.
- ``make CHECK_STAGE=final check-flat-timing check-layout`` (base) and
  ``final-check-flat-timing final-check-layout`` (final), the project's own
  checks that make signoff runs after the last sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - base, this run
     - base, release 1.0
     - final, this run
     - final, working build at ``4f8b7c3``
   * - flat setup at SS, func (across boundaries)
     - +5.9 ps (+131.8)
     - +5.9 ps (+63.5)
     - +7.2 ps (+141.1)
     - +7.2 ps (+120.2)
   * - flat hold at FF, func and shift (across boundaries)
     - +12.3 ps (+34.7)
     - +12.3 ps (+34.0)
     - +10.6 ps (+35.1)
     - +10.6 ps (+13.8)
   * - top clock skew on ``clk`` at SS / FF (layout check)
     - 79.8 / 50.3 ps
     - 77.0 ps at SS
     - 70.6 / 38.5 ps
     - 87.7 ps at SS
   * - south channel
     - 18.9 um against 12
     - 18.9 um
     - 18.9 um
     - 18.9 um

The layout check fails on clock skew at every level and on the south channel,
as before (``signoff/pending``, rows ``clock_skew`` and ``top_channels``).
The flat worst slacks are set inside the partitions, whose layouts did not
change; across the boundaries the final revision's hold rose from +13.8 to
+35.1 ps, since the hold buffers that the top no longer has sat on those
paths.

How make signoff goes on
------------------------

A whole ``make signoff`` takes about seven hours on this machine: 40 minutes
of layouts, then the six sign-off runs one after another (17 minutes for the
slice, about 100 for the scheduler, whose port audit alone runs 93 minutes,
about 77 for the top, with the final revision's a little longer), then the
project's own checks. That does not fit in the six hours in which a session
must land. Since ``c03a9b5`` make signoff therefore keeps a level's earlier
run that passed or stood open while that run's content key is unchanged
(``scripts/signoff_key.py``: the sign-off command's version, what its lock
comparison prints, the tracked files that build and judge the level, a
partition's without the top's own files, and the pending rows that the
sign-off command reads for that run), and runs the top again whenever one of
its partitions ran. A make signoff stopped between two runs thus goes on at
the first run that it had not finished, in the same clone and build folder.
The keys of this run's four finished runs equal those that the script gives
on ``3b86b41``, whose changes after ``8328202`` are records and pending rows
that no sign-off run reads. Later, ``tools/`` gained a prose file of log excerpts, which changed every
key, so the key now leaves out prose files (.rst, .md) and its own script,
which no build step or run reads (``scripts/signoff_key.py`` on main). The
four stored keys were then written again, each computed by that script on a
checkout of ``8328202``, and each equals the one it gives on main's head of
this session (the old keys are kept beside them in ``signoff-keys.old``).
The clone's ``runs/signoff.csv`` holds the rows
that its runs wrote, which main has too, so the clone takes main's later
commits once that file is reset.
The logic was run against a stand-in for the sign-off command that printed a
verdict and wrote a report: a passed run was kept, a failed run, a changed
file or a changed pending row of the level ran again, and the top ran again
after a partition did.

What was not run
----------------

- The final scheduler's and the final top's whole runs (the latter's checks
  but drc and levels ran once, above), and so no verdict of either on this
  layout set.
- The project's checks of make signoff's end: scan shift, four-state reset,
  IR over the levels (which reads the sign-off runs' drop), the replayed store
  and full grant counts, the floorplan comparison of the revisions and the
  replay span proof, with their bad-input cases. Flat timing and the layout
  check ran on their own (above); CI ran its checks on ``3b86b41``.
- No layout picture of the final top was made; ``runs/pictures/top_final.png``
  is the base top of this run.
