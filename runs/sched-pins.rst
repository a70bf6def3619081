Scheduler pin bands
===================

The scheduler still overflows global routing at 36.1 um (93.6% usage, 77,942
tracks over). Eleven pin and density variants of its floorplan were placed and
globally routed in a scratch build, one change at a time
(``make sched-place sched-congestion``, about 50 s each).

Cause
-----

The pin placer had put all 443 pins of each bank on M2, about 0.077 um apart
in about 34 um of edge, and M4 held only the response pins. Most of the
overflow is vertical (M3 and M5) in the middle of the block, between y = 60
and 170 um: 1,400 to 1,750 nets cross each horizontal cut against about 1,220
vertical tracks. The main bundles are the response chain (256 nets at every
cut), the store data from the north pins to the replay queue's store fields
placed at the bottom, and the clock and repair buffers. Each port's word
select takes bits j, j+64, j+128 and j+192 of a bank's line bus, which name
order puts about 5 um apart.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - usage
     - overflow
     - WNS (ps)
   * - 0
     - committed floorplan
     - 93.64%
     - 77,942
     - +3.1
   * - 2
     - line-bus bits of one word select side by side
     - 90.02%
     - 59,305
     - +8.9
   * - 6
     - run 2 with 2 um soft blockages along both side edges
     - 101.32%
     - 166,642
     - +22.8
   * - 10
     - run 2, pins placed by hand alternating M4 and M2 in 13.1% of the height
     - 88.46%
     - 50,869
     - +19.2

Spreading each bank's pins over its whole stretch, other densities and moving
rows were each worse than run 2.

Decision
--------

Run 10 was placed in the whole design. The scheduler gave the same figures,
but the top's overflow rose from 29,282 to 116,190 tracks (M6 57,849), because
the slice's line-bus pins stay in name order and the wires must cross within
each bank's band in the 12 um channel, and bank 3's band moved. The change was
not kept. A line-bus order shared by both partitions, and store data fields
placed near their pins, are the next candidates; both change the slice's pins
or the scheduler's placement together with the top.
