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

Line-bus order and the 43.5 um outline
--------------------------------------

At the specification's 50% start the scheduler would be 36.3 x 212.0 um (7,700
um2). To see what keeps that outline from routing, the committed settings were
placed with ``target_utilization 0.50`` (``make sched-place sched-congestion
NUM_CORES=4``, 36.1 um wide). The placed design was written out one line per
pin by the layout tool, and a script named every net by the registers and ports
at the ends of its cone and counted the nets whose pins span a horizontal cut
at y = 80, 106 and 140 um. That script was a scratch script and is not kept in
the repository. Three changes were placed and counted the same way:

- (a) the tag, offset, size, signed, data, mask and word outputs shared by the
  two banks of each slice (an RTL change, 520 fewer pins), with the width held
  at 36.1 um by ``min_core_width 34.02``
- (c) each bank's line bus placed on the edge by bit within the word and then
  by word (``line_data[j]`` sorted on j mod 64, then j / 64), so that the four
  inputs of each word select are neighbours
- (a) and (c) together

Each cell gives the nets across y = 80 / 106 / 140 um:

.. list-table::
   :header-rows: 1

   * - group
     - base
     - (a)
     - (c)
     - (a) and (c)
   * - response chain
     - 335 / 401 / 345
     - 369 / 399 / 344
     - 345 / 394 / 339
     - 397 / 400 / 352
   * - replay queue entry fields
     - 243 / 325 / 288
     - 259 / 215 / 328
     - 213 / 305 / 307
     - 307 / 219 / 334
   * - row copies and their sources
     - 313 / 259 / 132
     - 476 / 201 / 111
     - 341 / 235 / 134
     - 417 / 190 / 99
   * - bank line and valid fields
     - 221 / 233 / 385
     - 81 / 266 / 366
     - 264 / 259 / 399
     - 71 / 262 / 344
   * - store path
     - 189 / 150 / 148
     - 274 / 109 / 75
     - 205 / 151 / 155
     - 269 / 102 / 85
   * - line buses
     - 10 / 82 / 0
     - 24 / 61 / 0
     - 52 / 47 / 0
     - 86 / 54 / 0
   * - other (port registers, core inputs, clock, grant control, scan)
     - 108 / 177 / 233
     - 136 / 161 / 220
     - 101 / 175 / 245
     - 131 / 165 / 226
   * - total
     - 1,419 / 1,627 / 1,531
     - 1,619 / 1,412 / 1,444
     - 1,521 / 1,566 / 1,579
     - 1,678 / 1,392 / 1,440
   * - global route overflow
     - 67,649
     - 69,921
     - 55,118
     - 51,376

At 36.1 um there are about 1,220 vertical tracks, and the response chain alone
puts 256 nets across every cut, because banks lie on both sides of it. Each
variant was placed once, and one placement moves a cut count by about 100. (a)
moves crossings from the upper half to the lower and leaves the overflow where
it was, while it adds 130 nets across the slice's SRAM rows, where M5 is at
94%, so it was dropped. (c) leaves the cut counts as they were, because its
gain lies inside each bank's band, where the word selects no longer gather bits
from 5 um apart, and it cut the overflow by 19%. It is now in the pin script,
which both partitions use, so the slice's line-bus pins take the same order and
the buses can cross the top's channel straight.

With (c), the outline was placed and globally routed at several widths, each in
its own copy of the tree and build folder, and the promising ones were taken
through the whole flow (``make sched-place sched-congestion`` and then ``make
sched-gds sched-final-views``, ``NUM_CORES=4``, ``target_utilization`` changed
in the copy). Overflow is at the flow's 0.25 layer adjustment, at placement and
again in the routing stage after the clock tree and repair. Setup is at SS and
hold at FF, from the flow's final report after the timing ECO.

.. list-table::
   :header-rows: 1

   * - utilization
     - die (um)
     - area (um2)
     - overflow at placement
     - M3 / M5 usage
     - placed WNS (ps)
     - overflow at routing
     - router violations
     - final setup / hold (ps)
   * - 38%
     - 46.818
     - 9,923
     - 1,405
     - 73.9% / 75.6%
     - +40.9
     - 3,036
     - 0
     - +9.7 / +12.4
   * - 41%
     - 43.524
     - 9,225
     - 6,706
     - 82.1% / 83.4%
     - +43.5
     - 12,896
     - 0
     - +4.0 / +12.0
   * - 43%
     - 41.580
     - 8,813
     - 18,409
     - 87.9% / 89.4%
     - +41.0
     - 38,512
     - 49
     - not extracted
   * - 44%
     - 40.716
     - 8,630
     - 17,513
     - 86.0% / 87.8%
     - +48.1
     - 27,140
     - 58
     - not extracted
   * - 44%, 16.2 um straps
     - 40.716
     - 8,630
     - 17,189
     - 85.5% / 87.0%
     - +35.2
     - 26,812
     - 23
     - not extracted
   * - 47%
     - 38.232
     - 8,103
     - 35,244
     - 91.1% / 94.3%
     - +32.9
     - 47,998
     - 42,269
     - not extracted

Without (c), 38% had read 5,871 tracks over (table above), against 1,405 now.
At 41% the overflow lies between y = 100 and 160 um across the whole width,
almost all on M3 and M5. The detailed router cleared 41% in about a minute. At
43% and 44% it worked for 14 to 16 minutes and kept 23 to 58 violations, shorts
and end-of-line spacing on M2 and M3 over AND-OR cells (``AO332``, ``AO221``),
at y = 71 to 123 um, where it reports more nets than tracks. Extraction refuses
a layout with shorts, so those runs end there. At 47% it stopped after eight
passes with 42,269.

A placement region was also tried at 38%, to keep the replay queue's store data
and mask and the store port register (948 cells) along the north edge beside
the store pins, where an estimate from the counts above gave about 5% fewer
crossings. It was made in a floorplan hook. The placer kept the cells in the
region, but the overflow rose from 1,405 to 101,373 with a 20 um band and to
135,739 with a 40 um band, the congestion moving to y = 60 to 160 um over the
whole width. It was not kept.

We took 41%: the scheduler is now 43.524 x 211.950 um (9,225 um2, core 41.472 x
209.790 um), 8.5 um narrower than the 52.1 um outline. The flow from the
committed settings (commit ``c3124ee``, ``make sched-gds sched-final-views
NUM_CORES=4``, 3 minutes) gave the same placement and routed layout as the 41%
run in the table. The 7,700 um2 is not met: the outline is 20% over it. About
1,500 nets cross every horizontal cut of the block (1,521 to 1,579 at 36.1 um
with the new order), and with routes on M1 to M5 only, the router needed 43.5
um of vertical tracks for them and for the wiring inside each bank's band.

Not yet run on the new outline: the whole sign-off run (the figures in the
sign-off section above are those of the 52.1 um layout), the static IR drop,
and the slice and the top. The slice's line-bus pins take the new order, and
its route, the top's outline (about 8.5 um narrower) and the top's channel
routing were not rebuilt with it.
