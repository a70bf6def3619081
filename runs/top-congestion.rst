Top-level congestion: ring pins
===============================

After the first placement the top's global route overflowed by about 240,000
tracks, most of it on M6 and in and above the 12 um south channel. Each change
below was placed and globally routed on its own (``make top-place
top-congestion``, about 50 s), against the same partitions.

Cause
-----

All 576 ring pins of each edge were packed into y = 12.7 to 67.9 um. The ring's
long segment therefore took about 80% of M6 in the band where the outer
slices' bank buses cross the inner slices and where the L2 wires climb out of
the south channel. In the south channel itself the overflowed cells carry
slice L2 request wires (45 to 48%) and the fill broadcast (31 to 36%).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - M2
     - M4
     - M6
     - M7
     - total
     - WNS (ps)
   * - B0
     - none
     - 39,219
     - 33,328
     - 115,821
     - 30,427
     - 239,284
     - +60.2
   * - B1
     - ring pins spread over the edge
     - 9,825
     - 9,923
     - 30,955
     - 4,631
     - 57,021
     - +122.4
   * - B2
     - B1, and the ring kept out of the lowest 24 um (kept)
     - 6,189
     - 5,938
     - 15,422
     - 966
     - 29,282
     - +103.1
   * - B3
     - B2 with soft blockages beside the scheduler
     - 8,985
     - 7,961
     - 17,679
     - 3,018
     - 37,995
     - +114.0
   * - B4
     - B2 with placement density 0.40
     - 9,109
     - 7,677
     - 21,850
     - 2,249
     - 41,990
     - +120.5

Holding all L2 link and register port flops in the south channel (207,000
tracks), putting the fill broadcast on M6 and M7 (no gain) and placing the L2
FIFO entries in the outer vertical channels (233,000) were tried and dropped.

What is left
------------

About 29,000 tracks, almost all horizontal, in the south channel between
x = 120 and 372 um and worst at the scheduler's two corners. Synthesis merged
the L2 link's FIFO head select into its per-slice select, so all eight FIFO
entries of a bit stand together and 2 x 256 request bits and the 256-bit fill
cross the middle of the die from pins on the slices' south edges. Removing it
needs a change of the slice's pins (part of the L2 request and fill pins on
its lower inner edge, or on M5 over its south band for the top to reach from
M6) or of the L2 link's RTL (a head select per slice, per-pair fill
registers). Both wait for the next floorplan review. The top's M6 and M7
strap pitch (10.8 um, about 7% of the M6 tracks) is the other lever, once the
top's IR drop has been measured.

Each comparison is one placement with a fixed seed, so differences under
about 10% are within placement noise.
