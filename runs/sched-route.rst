Scheduler outline and first route
=================================

At 50% utilization (36.1 um wide) the scheduler's global route read 77,942
tracks over, 93.6% of its tracks in use, almost all of it vertical (M3 104%,
M5 107%) between y = 60 and 170 um. About 1,400 to 1,750 nets cross every
horizontal cut there (the response chain alone is 256), and the pin-band
study (``sched-pins.rst``) took at most a third of that away. The outline is
the remaining lever, since the block has the full core height and routes only
on M1 to M5. The other lever is the M5 strap pitch: each VDD and VSS pair of
straps also takes M3 and M4 tracks for its via stacks down to the M2 rails.

Width and straps
----------------

Eleven outlines were placed and globally routed from the same netlist
(``make sched-place sched-congestion NUM_CORES=2``, each in a scratch copy
with ``target_utilization`` and ``strap_pitch`` changed, about two minutes
each). Overflow is at the flow's 0.25 layer adjustment, WNS is placed setup
slack at SS.

.. list-table::
   :header-rows: 1

   * - utilization
     - die width (um)
     - strap pitch (um)
     - overflow
     - usage
     - WNS (ps)
   * - 50%
     - 36.1
     - 5.4
     - 77,942
     - 93.6%
     - +3.1
   * - 50%
     - 36.1
     - 10.8
     - 68,483
     - 91.6%
     - -1.3
   * - 45%
     - 39.9
     - 5.4
     - 49,499
     - 91.8%
     - +4.5
   * - 45%
     - 39.9
     - 10.8
     - 38,012
     - 84.7%
     - -7.2
   * - 42%
     - 42.6
     - 10.8
     - 94,197
     - 79.0%
     - +19.6
   * - 40%
     - 44.6
     - 5.4
     - 92,396
     - 76.1%
     - +19.2
   * - 40%
     - 44.6
     - 10.8
     - 81,033
     - 73.8%
     - +14.3
   * - 38%
     - 46.8
     - 10.8
     - 5,871
     - 68.9%
     - +8.4
   * - 38%
     - 46.8
     - 16.2
     - 5,258
     - 67.4%
     - +14.1
   * - 36%
     - 49.3
     - 10.8
     - 2,165
     - 71.9%
     - +3.8
   * - 34%
     - 52.1
     - 10.8
     - 716
     - 63.6%
     - +2.2

Between 45% and 40% a single placement moves the result by a factor of two
either way (42% and 40% overflowed more than 45%), so only the trend counts. The
10.8 um pitch was worth about a quarter of the overflow at equal width, and
16.2 um gained little more. We took 34% and 10.8 um, the first outline whose
overflow is of the order that the slice's detailed router cleared (DR-9).
The scheduler is now 52.1 x 212.0 um and the top 505.9 x 236.0 um.

Route
-----

With the outline and the port buffers restored after each setup repair (see
below), the flow ran from placement to GDS and routed views
(``make sched-gds sched-final-views NUM_CORES=4``, about 3 minutes). The
detailed router converged to 0 violations. The flow's own figures:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
   * - placement
     - +2.2
     - 0
     - +22.7
     - 31,962
   * - clock tree
     - -39.3
     - -15,118
     - +10.0
     - 33,442
   * - global route
     - -56.1
     - -28,225
     - +10.1
     - 35,100
   * - final
     - -42.1
     - -19,419
     - +7.9
     - 35,100

The worst setup paths in the flow's report are bank request outputs
(``bk1_req_size[0]``, -35.2 ps on the first route): a row copy register,
an inverter and the port buffer, launched 56 ps after the mean clock arrival
to which the output budget is referred. The sign-off command times the port
budgets from the tree's own arrival at the port registers, and passed them.

Port buffers
------------

The first whole sign-off run on this layout failed ``electrical`` on five ports
that met logic with no buffer, among them ``bk5_replay_signed`` and
``ld2_req_addr[5]``. The ports had been buffered at placement, and setup
repair had taken the buffers out again. Each stage now puts a buffer back on
any bare signal port after its setup repair (``flow/scripts/port_buffers.tcl``),
13 ports after placement, 5 after the clock tree and 6 after global routing in
this run.

Later changes
-------------

The scheduler's first layout then changed three more times before its whole
sign-off run:

- Its side pins moved to M2 alone (they were mostly on M2, with 126 response
  pins on M4), because the top places it on the M2 rows' pattern to reach
  them (``top-route.rst``). Moving them all to M4 instead read 49,839 tracks
  over at global route; on M2 alone it reads 984, and 731 after the next
  change.
- The first whole run failed ``slack`` on four bank request outputs by up to
  3.8 ps and ``electrical`` on one slew (``rebuffer3/A``, 0.377 ns). The timing
  ECO stage after routing took the slew, and a second run still missed three
  outputs by up to 6.5 ps (``request_load_q[11]`` to ``bk2_req_load[3]``: clock
  to output 73 ps, inverter 30 ps, port buffer 66 ps), and failed slew on two
  clock gate SE pins of the scan enable net, which repair had left alone because
  the constraints hold it at 0. The bank requests now get 250 ps to leave the
  scheduler and arrive in the slice at 400 ps, where the slice's inputs had
  kept about 120 ps, and routing and ECO repair the scan enable net free.
- The flow's own setup figure at SS reads 40 to 50 ps worse than the sign-off
  command's on the port paths: with both corners loaded, the constraints pick
  another register as the mean clock arrival (297 ps against 349 ps).

Sign-off
--------

The whole run on the layout of commit ``00327bd`` (``signoff run
signoff/l1d_sched.toml --record``, 65 minutes, most of it in the port audit of
the timing checks, which takes each of the 4,404 ports in turn) ends::

    SIGNOFF PASS l1d_sched: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

``sched-signoff-report.txt`` holds its check lines.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - +19.7 / +71.2 / +90.0 ps
   * - hold slack, SS / TT / FF (func and shift)
     - +24.1 / +19.1 / +11.6 ps
   * - clock latency at SS, skew, slew at TT
     - 303 ps, 33.5 ps, 41.5 ps
   * - port skew
     - 13.5 ps
   * - placed cells, utilization
     - 36,043, 46.9%
   * - router violations, wire length
     - 0, 474,850 um
   * - power on the workload
     - 10.1 mW
   * - static IR drop
     - 0.38% (2.67 mV), limit 2%
   * - die
     - 52.06 x 211.95 um

The flow's own report reads the scheduler's clock skew as 55.0 ps at SS
(``make check-layout``, over the flow's 25 ps aim), where the sign-off command
reads 33.5 ps at TT.
