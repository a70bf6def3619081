Whole sign-off run of fa87725
=============================

``make signoff`` ran on a clean clone of ``fa87725`` with ``build/`` linked
to an empty folder, on a machine that had replaced the one of the earlier
runs, from 13:08 on 2026-12-25. The run was stopped at 18:20 in the final scheduler's
sign-off run, since it and the final top's would have ended past the
session's time for landing, and so the project's own checks did not run
either. It is the first run of the final revision
with the smaller replay queue on a clean clone, and the first of either
revision on this machine.

Layouts
-------

The base layouts took 31 minutes (13:08 to 13:39) and the final ones were
built beside the base's sign-off runs, done at 14:18. The base figures that the sign-off
command writes equal those of release 1.0 wherever a check ran (setup,
hold, power, cells, areas and wire length of the slice and the scheduler, and
of the top), so the base layouts repeat those of release 1.0 on the new
machine.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - verdict
     - setup SS / hold FF (ps)
   * - ``signoff/l1d_slice.toml``
     - 13:39 to 13:59
     - SIGNOFF PASS, 27 passed (lock not applicable, see below)
     - +36.2 / +21.2
   * - ``signoff/l1d_sched.toml``
     - 13:59 to 15:04
     - SIGNOFF FAIL, 21 passed; failed: clocks, sdc, constrained, exceptions (time-out); open: goals (die area 9,225 um2 against 7,700)
     - +13.3 / +12.3
   * - ``signoff/diadem_l1d.toml``
     - 15:04 to 16:21
     - SIGNOFF FAIL, 27 passed; failed: levels (the scheduler's run); open: goals (die area 117,516 um2 against 112,000)
     - +53.1 / +12.9
   * - ``signoff/final/l1d_slice.toml``
     - 16:21 to 16:52
     - SIGNOFF PASS, 30 passed, faults 19 of 19
     - +10.9 / +21.2
   * - ``signoff/final/l1d_sched.toml``
     - 16:52 to 18:20, stopped
     - 23 checks passed, slack, electrical, routing, DRC, LVS, IR, frozen and lock among them; its port audit had run 88 of its 120 minutes, so clocks, sdc, constrained, exceptions, goals and faults were not reached
     - passed, figure not written

Every figure that these runs wrote to ``runs/signoff.csv`` equals the one
there already (release 1.0 for the base, the working build's runs for the
final slice), except the base scheduler's three counts of timed endpoints and
exceptions, which its failed checks did not write. The file keeps release
1.0's counts.

The clone did not stand beside the project's locked limits, so the sign-off
command found nothing to compare in its lock check and marked it not
applicable in the base slice's and scheduler's runs. A link to them was made
before the top's run, whose lock check passes, and ``signoff run
signoff/NAME.toml --only lock`` passes for both partitions on the same
clone.

The base scheduler's run gives SIGNOFF FAIL on clocks, sdc, constrained and
exceptions only: the single-threaded port audit that those four checks share
had not finished after the command's default 60 minutes. In release 1.0 the
whole scheduler run took 44 minutes. During this one, scratch layouts and
partial sign-off runs of the top went on beside it and held the load average
at 17 to 23 on 15 cores. The four checks were run again on the same layout
(``--only clocks,sdc,constrained,exceptions``, 15:36 to 16:42), where the
audit ran at full speed whenever we looked, and it timed out again at 60
minutes. So on this machine the audit needs more than the default, load
or no load. Both scheduler configurations now give every tool twice the
default time (``patience = 2``, ``f95badf``), as the top's already did three
times, and the clone took that change before its final scheduler's run.
With that, the four checks run again on the base scheduler's layout pass
(16:43 to 18:17, 93 minutes), with release 1.0's counts of 19,582 timed
endpoints and 2 exceptions.

The base top's levels check reads the scheduler's failed run, and so fails
too. Its other 27 checks pass, with the figures of release 1.0.

Lines from the logs (build paths shortened)::

    l1d_sched, whole run:
    ERROR sdc          0 of 1 items passed, 3918 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    l1d_sched, --only clocks,sdc,constrained,exceptions with patience = 2:
    PASS  clocks       10 of 10 items passed, 5598 s
    PASS  sdc          20 of 20 items passed, 5604 s
    diadem_l1d, whole run:
    FAIL  levels       1 of 2 items passed, 0 s
            fail l1d_sched: build/signoff/l1d_sched/report.json says FAIL
    SIGNOFF FAIL diadem_l1d (not signed off): 27 passed; failed: levels; open: goals
    l1d_slice-final, whole run:
    SIGNOFF PASS l1d_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, record

No layout picture comes with this run, since its layouts equal those whose
pictures are in ``runs/pictures/``.

Project checks
--------------

Not run in this clone: scan shift, four-state reset, layout, flat timing and
IR over the levels, the replayed store and full grant counts, the floorplan
comparison and the replay span proof, which ``make signoff`` runs after the
last sign-off run. The base layouts give release 1.0's sign-off figures, and release 1.0 ran
them on its own.
CI ran the landing check on the commits of this session.

What was not run
----------------

The hand-off views were not built again in this run's clone.
