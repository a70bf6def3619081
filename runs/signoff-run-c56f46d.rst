Whole sign-off run of c56f46d
=============================

``make signoff`` ran on a clean clone of ``c56f46d`` with ``build/`` linked to
an empty folder, on a new machine of the same kind (15 cores, 47 GB), from
10:28 to 12:55 on 2026-12-26. It built every level of both revisions from the
committed files, ran the sign-off command whole on each of the six
configurations with ``--record``, and then the project's own checks. It is the
first make signoff over both revisions to reach its end since release 1.0
(``ee3d89c``, ``release-run.rst``). The commits after ``c56f46d`` on main
change documents, records and project rows of the pending list, which no build
step or level's sign-off run reads, so the run stands for them as well.

The machine is faster than the one of the earlier runs. The base layouts were
done by 10:41 and the final ones by 10:57, beside the base's first sign-off
runs. The scheduler's single-threaded port audit, which took 6,012 s in the
run of ``8328202`` (``signoff-run-8328202.rst``), took 1,558 s here.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - verdict
     - setup SS / hold FF (ps)
   * - ``signoff/l1d_slice.toml``
     - 10:41 to 10:51
     - SIGNOFF PASS, 28 passed
     - +36.2 / +21.2
   * - ``signoff/l1d_sched.toml``
     - 10:51 to 11:17
     - SIGNOFF OPEN, 26 passed; open: goals (die area 9,225 um2 against 7,700)
     - +13.3 / +12.3
   * - ``signoff/diadem_l1d.toml``
     - 11:17 to 11:41
     - SIGNOFF OPEN, 27 passed; open: levels (the scheduler's OPEN) and goals
       (die area 117,516 um2 against 112,000)
     - +50.1 / +12.3
   * - ``signoff/final/l1d_slice.toml``
     - 11:41 to 11:51
     - SIGNOFF PASS, 30 passed, faults 19 of 19
     - +10.9 / +21.2
   * - ``signoff/final/l1d_sched.toml``
     - 11:51 to 12:23
     - SIGNOFF OPEN, 27 passed; open: goals (die area; 29,262 cells against
       26,841; utilization 64.3% against 60%)
     - +17.4 / +10.1
   * - ``signoff/final/diadem_l1d.toml``
     - 12:23 to 12:49
     - SIGNOFF OPEN, 28 passed; open: levels (the scheduler's OPEN) and goals
       (die area); its cells over the levels within their goal
     - +64.9 / +13.3

The five runs other than the final top's give the figures already in
``runs/signoff.csv`` to the last digit, so their layouts repeat those on
record. The final top is the first whole run of its layout with the wire
estimates from the extraction rules (``c03a9b5``, ``3dd66f0``). Against its
earlier whole run on the working build at ``4f8b7c3``
(``final-smaller-queue.rst``):

.. list-table::
   :header-rows: 1

   * - final top
     - working build at ``4f8b7c3``
     - this run
   * - setup at SS / hold at FF
     - +18.4 / +15.8 ps
     - +64.9 / +13.3 ps
   * - cell area
     - 4,031.8 um2
     - 3,693.0 um2
   * - wire length
     - 1.242e+06 um
     - 1.120e+06 um
   * - power
     - 210.0 mW
     - 209.9 mW
   * - static drop VDD / VSS
     - 0.80%
     - 0.75% / 0.80%
   * - sign-off clock skew
     - 91.0 ps
     - 95.9 ps
   * - verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 28 passed

``runs/signoff.csv`` takes the final top's five changed rows, and
``final-top-signoff-report.txt`` is its console log. The final top's picture
(``pictures/final_top_final.png``) was drawn again from this layout.

Lines from the logs (build paths shortened)::

    make signoff, console:
    base layouts: 0
    l1d_slice: SIGNOFF PASS l1d_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    l1d_sched: SIGNOFF OPEN l1d_sched (not signed off): 26 passed; open: goals; ...
    diadem_l1d: SIGNOFF OPEN diadem_l1d (not signed off): 27 passed; open: levels, goals; ...
    final layouts: 0
    final/l1d_slice: SIGNOFF PASS l1d_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, record
    final/l1d_sched: SIGNOFF OPEN l1d_sched-final (not signed off): 27 passed; open: goals; ...
    final/diadem_l1d: SIGNOFF OPEN diadem_l1d-final (not signed off): 28 passed; open: levels, goals; ...
    diadem_l1d-final, whole run:
    PASS  lvs          7 of 7 items passed, 1259 s
    PASS  drc          3 of 3 items passed, 1541 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 1.1752e+05 (at most 1.12e+05) [open: ...]

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final
   * - scan shift, every chain of every placed level
     - pass
     - pass
   * - four-state reset (top RTL, placed partitions)
     - pass
     - pass
   * - flat timing, setup at SS in func (across boundaries)
     - +5.9 ps (+131.8)
     - +7.2 ps (+141.1)
   * - flat timing, hold at FF in func and shift (across boundaries)
     - +12.3 ps (+34.7)
     - +10.6 ps (+35.1)
   * - flat timing's bad inputs (a 300 fF fault across a boundary; a top SPEF
       with one loaded net left out)
     - both rejected
     - the fault rejected; **the SPEF with a net left out passed**
   * - IR over the levels, VDD / VSS against 3%
     - 1.217% / 1.280%
     - 1.250% / 1.320%
   * - layout check
     - **fails**: clock skew (slice 33.6, scheduler 54.2, top 79.8 ps on
       ``clk`` at SS), south channel 18.9 um
     - **fails**: clock skew (42.9, 43.0 and 70.6 ps), south channel 18.9 um
   * - replayed store and full grant counts, replay entry ownership
     - pass, bad inputs rejected
     - pass, bad inputs rejected
   * - floorplans of the two revisions
     - equal at every level, bad inputs rejected
     -
   * - replay span proof
     - all 14 steps proved in both revisions, bad input rejected
     -

make signoff ended with exit 2, from the layout check and from the final
revision's flat timing case. The layout check's failures are the open items
``clock_skew`` and ``top_channels`` of ``signoff/pending``, unchanged.

The flat timing case is a fault of the project's own check. It takes the
first net after the middle of the top's SPEF out and expects the run to fail
on a loaded driver without parasitics. In the base that is a net between two
buffers, and the run fails as it must. In the final revision the
net in that place drives ``fill_data[91]`` of two slices and one inverter, and
the run reported only its 272 unloaded drivers without parasitics, so a top
net that ends on partition pins can lose its parasitics unnoticed. The case
stays in as it is and the miss stands in ``signoff/pending``
(``flat_timing_missing_net``) until the check finds such a net.

What was not run
----------------

- The hand-off views (``make handoff``, ``make final-handoff``), which make
  signoff does not build. Those on record are from the clone of ``8328202``
  (``handoff.rst``), whose sign-off figures this run repeats (its final top's
  partial runs there gave the same figures as the whole run here).
- Nothing else of make signoff was left out.
