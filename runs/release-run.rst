Whole sign-off run of both revisions (not completed)
====================================================

``make signoff`` was started at 21:55 on a clean clone of ``a221486`` beside
the project, with ``build/`` linked to an empty folder.

Layouts
-------

Every level of both revisions was built from scratch in 62 minutes (base
layouts done at 22:15, final layouts at 22:57, built while the base's sign-off
runs went on). The base slice, scheduler and top and the final slice came out
equal to the layouts on record in the working build (their synthesized
netlists, routed DEFs and final DEFs have equal checksums), so the
earlier whole runs of those layouts stand for them. The final scheduler came
out equal to the light ECO's test layout (``runs/final-revision.rst``).
``make handoff``, and the final tree's ``make handoff``, then built the
hand-off views of both revisions from that clone (``runs/handoff.rst``).

Sign-off runs in it
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff/l1d_slice.toml``
     - SIGNOFF PASS, 28 passed
   * - ``signoff/l1d_sched.toml``
     - SIGNOFF OPEN, 26 passed, open: goals (die area)
   * - ``signoff/diadem_l1d.toml``
     - stopped with ``OSError: [Errno 28] No space left on device`` after
       1,163 s, with 24 checks passed up to then (slack, electrical, routing,
       IR, mutants, bench and coverage among them)
   * - ``signoff/final/*.toml``
     - not run: the make was stopped during the final slice's run

The machine's disk had filled with scratch builds of earlier sessions and the
8.3 GB of project copies that a separate faults run had left behind. Meanwhile
a partial run of this clone's final top (``--only
slack,electrical,routing,structure,frozen,crossings``) had failed three checks:
eight unlisted crossings from the final scheduler's constant outputs, setup
-12.8 ps on 40 L2 fill data registers, and a minimum period of 1,250.05 ps in
the final scheduler's timing view. The fixes (``df7967b`` to ``8178292``)
change the final scheduler's and the final top's layouts, so the run was
stopped rather than let run its final levels on layouts already replaced. The
base top's layout is the one whose whole run on record gives SIGNOFF OPEN
(``top-signoff-report.txt``); the final levels got whole runs of their own on
the new layouts (``final-revision.rst``). No ``make signoff`` run has yet
completed over both revisions.

Project checks on the base layouts
----------------------------------

The checks that ``make signoff`` runs after the sign-off command were run on
the base layouts in the working build at ``8178292`` (``make -k
CHECK_STAGE=final check-scan check-reset-x check-layout check-layout-case
check-flat-timing check-flat-timing-case check-ir-levels check-ir-levels-case
check-two-slot check-two-slot-case``, with the layouts' files held as they
were, so that make did not rebuild them):

- scan shift passes on every chain of all three levels, and the reset check on
  the top's RTL and both placed partitions;
- ``check-layout`` fails, as listed in ``signoff/pending``: clock skew over
  25 ps at every level (slice 33.6 ps, scheduler 54.2 ps at SS and 30.7 ps at
  FF, top 77.0 ps on ``clk`` and 44.0 ps on ``clk_reg`` at SS and 47.0 ps at
  FF) and the south channel 18.9 um against 12 um; its bad-input case fails as
  it must;
- flat timing: setup +5.9 ps at SS (+121.3 ps across partition boundaries) and
  hold +12.3 ps at FF in both modes (+34.0 ps across boundaries); both
  bad-input cases fail as they must;
- IR over the levels: VDD 1.199% and VSS 1.280% summed against 3%, each level
  within its share; the bad-input case fails as it must;
- the replayed store count of case R2-2 passes, and its bad input fails.
