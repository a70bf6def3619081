Top level: first route
======================

The top was taken through its clock tree, routing, the timing ECO, fill and
GDS on the routed partitions' views (``make top-gds NUM_CORES=8`` on the flow
of this record's commit; floorplan to routing about 30 minutes, ECO, fill and
GDS about 10). It does not route: the detailed router stops with 42,420
violations and the final layout has 44,492. Every later stage ran on that
layout, so that the sign-off run and the project's checks could see the rest.

Pin access
----------

The first two attempts stopped in the router's pin access step::

    [ERROR DRT-0073] No access point for u_sched/bk0_req_valid (l1d_sched).
    5086 pins have none

    [ERROR DRT-0073] No access point for u_slice0/l2_req_write (l1d_slice).
    1384 pins have none (l1d_slice/fill_bank FN: 2, l1d_slice/fill_bank N: 2, ...)

A partition's pin is reached only where a track of its layer runs through its
middle. The partitions stood 12 um from the die's corner, which is on the M4
grid but not on the rows' 0.27 um pattern of M2 tracks (the scheduler's side
pins), and x = 12 um is off the M3 grid. The mirrored slices had a second
problem: the kit's M3 and M5 tracks have different offsets, and no mirrored
origin meets both. The fix is in the floorplans. The top moves each partition
west and down by less than 0.15 um to where all its pins meet the top's tracks
(and checks every pin), the scheduler keeps its side pins on M2 (on M4 its
global route read 49,839 tracks over), and the slice's south pins are on M3
alone. The die shrank from 505.9 x 235.95 to 505.2 x 235.8 um.

Clock tree
----------

The register port's tree is short (about 90 ps) and the core clock's long
(about 700 ps at the top's registers, since the partitions' own trees are
balanced into it). Flat timing after the tree read -285.3 ps of hold in shift
mode at FF from ``u_reg_port.u_front`` to ``u_reg_port.u_file``, because in
shift both clock pins carry the tester's clock. The tree stage now delays
``clk_reg``'s root with HB4 delay cells until its mean register arrival at SS
reaches ``clk``'s::

    clk_reg: 4 delay cells, mean arrival -9.4 ps behind clk

Hold repair still adds about 11,000 buffers at the top, most of them on input
ports whose minimum delay is 0 from the mean clock arrival, at registers up to
80 ps later than that mean (``u_l2_link.fill_data``).

Routing
-------

At the top's 0.10 layer adjustment global routing reads 6,380 tracks over
after placement, most of it in the two vertical channels beside the scheduler
and the south channel near them. The detailed router then starts at 191,198
violations and gives up::

    [WARNING DRT-9910] 42420 violations are left after 8 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count falls too little from its peak (86460 to 53189 in 16 passes).
    Cure: more room at the places above: a lower density or more padding, a larger die, or more layers.

.. list-table::
   :header-rows: 1

   * - violation
     - count
   * - short
     - 15,381
   * - end-of-line keep-out
     - 11,805
   * - cut spacing
     - 5,974
   * - end-of-line spacing
     - 5,138
   * - metal spacing
     - 2,849
   * - others
     - 1,264

By layer, M6 has 11,050 and V6 3,976, then M3, M4, M5 and M7 about 5,300
each. By place, 94% of them lie between x = 192 and 312 um (the scheduler
stands at 226.8 to 278.9) and below y = 72 um (24 um bins)::

    y\x    192   216   240   264   288
      0   3558  1230   656  2917  4594
     24   1194  3628   391  3209  2043
     48   1357  5240     1  7118  2636
     72    202   518     0   353    24

That band holds the lower banks' buses between the scheduler and the inner
slices, the outer slices' buses climbing to M6 over the inner slices, the L2
request and fill wires from the slices' south edges, and, in the 12 um
channels themselves, about 850 L2 link cells, 700 hold buffers, 1,200 repair
buffers and 1,600 tap cells on each side of the scheduler. The layout
picture (``pictures/top_final.png``) shows M7 fanning up from the south
channel over the inner slices and the scheduler.

With violations left, extraction refuses the layout (7,412 connection faults)
unless told to keep the parasitics, so the top's stages after routing extract
with ``-allow_connection_faults`` and every timing figure below rests on
shorted nets.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells (taps and fill excluded)
   * - placement
     - +114.2
     - +17.5
     - 22,789
   * - clock tree
     - +2.4
     - +10.0
     - 26,964
   * - global route
     - -82.9
     - +11.9
     - 38,096
   * - ECO, on the router's layout
     - -130.3
     - +12.8
     - 39,937

The worst setup paths after the ECO run from ``u_slice3``'s L2 request pins
to the L2 link's FIFO beside the scheduler (-130.3 ps) and along the fill
broadcast to the outer slices (-67.5 ps).

What is open
------------

- The top does not route. The cause lies in the band beside the scheduler, and
  the cure needs fewer cells and wires there: the L2 link's FIFOs and hold
  buffers out of the vertical channels, the outer slices' buses and the L2
  traffic kept apart, or a per-slice request path in the L2 link.
- The top's timing, IR and power figures rest on a layout with shorts.
