Slice floorplan and global route
================================

DR-9 asks for a slice floorplan whose global route has no overflow. Fourteen
floorplans of the full slice (depth 4, 17,540 cells and ten SRAMs) were placed
and globally routed (``make slice-place slice-congestion``), each changing one
thing that the previous congestion map pointed at.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
   * - 1
     - outline at 50% (88.0 um core), 10.54 um escape channels, address pins toward the logic band
     - 6,531
   * - 2
     - run 1 with SRAM pin nets weighted 4 in placement
     - 7,776
   * - 3
     - run 2 with 13 um channels (outline set by the channels, 47.3%)
     - 3,146
   * - 4
     - read-data pins toward the band instead
     - 4,091 (dropped)
   * - 6
     - run 4 with M3/M5 closures 1 um across the middle of each channel
     - 1,686
   * - 7
     - run 6 with placement density 0.45
     - 1,396
   * - 9
     - address pins toward the band, full-width closure, density 0.45
     - 458 (dropped: the closure covers the access to ``rd_out[0..1]``)
   * - 11
     - run 9 with the closure 1 um clear of the SRAM edges
     - 931
   * - 12
     - run 11 with soft placement blockages 5 um deep at the four channel mouths
     - 580
   * - 14
     - run 12, clock and reset pin windows derived again
     - 373 (kept)

Cause
-----

About 1,000 nets cross the middle of the slice: the fill data to bank 0's fill
buffers (256), bank 0's evict buffers to the slice's L2 arbiter (256 and the
arbiter's muxing), bank 0's tag and line address, and detours of the south
band's nets. Without closures half of them ran through the escape channels
and met the 282 SRAM pins of each channel at its mouth (571 nets against
about 459 tracks). With the closures they cross the SRAM rows on M5, whose
capacity is about 970 against a demand of about 910.

At depth 5 the same floorplan leaves 76 tracks of overflow (run 3 of the
table in ``index.rst``)::

    M2   340438    72019   21.15%   0 / 0 /  0
    M3   477914   184159   38.53%   0 / 4 / 47
    M4   358791   136505   38.05%   0 / 0 /  0
    M5   495418   205571   41.49%   0 / 3 / 29
    Total 1672561 598254  35.77%   0 / 7 / 76

DR-9 is not met yet. The rest would go if bank 0's L2 traffic did not cross
the SRAM rows: either per-bank L2 and fill pins (bank 0's on the north edge,
joined by the top on M6 and M7) or the L2 arbiter moved to the top. Both
change the partition pins, so they wait for the review that an architecture
change needs. Detailed routing may also close 76 tracks as it stands, and is
the next run.

Outline of 19,500 um2
---------------------

The slice was 95.472 um wide with 13 um escape channels. To bring it to
19,500 um2 at the full height of 211.95 um, the die may be at most 92.0 um
wide, so the channels shrink to 11.6 um and the core margin to 0.5 um (die
91.746 x 211.950 um, 19,446 um2, 49.2% at the start). Each run below is
``make slice-gds slice-final-views NUM_CORES=4`` from an empty build folder.
Overflow is the global route's total at the routing stage. Slack is from
``signoff run signoff/l1d_slice.toml --only slack,electrical`` on the final
layout, where the run got that far.

With the old closures (1 um strips across the middle of each channel, stopping
1 um short of the SRAM edges) the router did not close at any setting, and
extraction stopped on the shorts (RCX-0577). At 11.6 um the last shorts lay in
the 1 um gaps beside the strips::

    violation type: Short
        srcs: net:_06795_ net:net10890
        bbox = (28.5120, 106.0690) - (28.5360, 106.4510) on Layer M5
    violation type: Short
        srcs: net:_06668_ net:_06945_
        bbox = (74.0160, 106.1650) - (74.0400, 106.4030) on Layer M5

Cause
~~~~~

Three kinds of wire met in those gaps:

- The strip covered the lowest pins of both rows. The rows met 72 nm apart,
  so the 1 um strip reached 464 nm into each row and covered ``rd_out[0]``
  and ``rd_out[1]``, 60 and 348 nm from the inner edge. Their wires could
  turn onto M3 or M5 only in the gaps (``_06668_`` is ``rd_out[1]`` of
  ``u_bank0.u_data3``).
- About 140 nets of bank 1's read data must cross the middle. Synthesis merges
  the two banks' evict muxes with the L2 arbiter's into one AND-OR mux per
  bit (an ``OA331`` and its select logic), which is placed among bank 0's
  evict buffers in the north band, and the placer puts about half of bank 1's evict buffers beside
  it. A wire from a pin in a channel can leave only along the channel, since
  no horizontal layer crosses an SRAM, so these nets had to pass the strip in
  the gaps (``_06795_`` is ``rd_out[0]`` of ``u_bank1.u_data1``, with loads at
  y = 154 um). Raising the weight of SRAM nets from 4 to 12 left 148 such nets.
- Nets between the two bands whose cells stand above and below a channel took
  the gaps as a short cut (``net10890`` runs from y = 150 to 61 um).

The gaps are also where every pin of the channel drops its via, next to the
SRAM edge, so they were the worst place for the crossing traffic.

Fix
~~~

The rows now stand 1.128 um apart (still an odd number of half M4 tracks), and
the strips lie in that gap, 64 nm clear of each row, so they cover no pin. Each
strip leaves a 4 um opening in the middle of its channel, where the channel's
own wires are fewest, for the nets that must cross there
(``flow/l1d_slice/macros.tcl``). On the final layout 283 nets pass the middle
through the openings on M3 and M5, 75 of them with an SRAM pin. Other SRAM
nets leave along the gap between the rows and cross over the SRAMs on M5.

.. list-table::
   :header-rows: 1

   * - channels, margin
     - closure
     - overflow
     - violations
     - setup (SS), hold (FF)
   * - 11.0, 1.0
     - old, 1 um gaps
     - 237
     - 54
     - -6.7 ps, +15.1 ps in the flow, routing stage
   * - 11.6, 0.5
     - old, 1 um gaps
     - 195
     - 8
     - -23.0 ps, +8.4 ps in the flow, routing stage
   * - 11.6, 0.5
     - rows 1.128 um apart, strip across the whole channel
     - 157
     - 757, the router gave up after 20 rounds
     - not extracted (51 shorts)
   * - 11.0, 1.0
     - the same
     - 101
     - not kept
     - not extracted (73 shorts)
   * - 11.6, 0.5
     - in the row gap, 1 um gaps at the SRAM edges
     - 147
     - about 1,000 at round 7, stopped
     -
   * - 11.6, 0.5
     - in the row gap, 2 um opening
     - 181
     - 115 at round 9, stopped
     -
   * - 11.6, 0.5
     - in the row gap, 4 um opening (kept)
     - 134
     - 0
     - +31.9 ps, +20.1 ps
   * - 11.0, 1.0
     - the same (die 91.800 um, 50.0%)
     - 338
     - 0
     - +28.6 ps, +14.9 ps

The old closure at other gaps also failed: 28 violations at 11.0 um with
0.4 um gaps, and 659 and 68 at 11.6 um with 0.4 and 1.5 um gaps. The two
stopped runs were ended at the counts shown. The kept outline (commit
``1de67d2``) reached 0 router violations, and its sign-off figures were::

    figures: period_ns=1.25 setup_slack_ns=0.031933 hold_slack_ns=0.02013

The worst hold path at FF is a scan link, ``u_bank0.line_data[215]`` to
``u_bank1.g_buffer[0].evict_q[214]/SI``, at +20.1 ps, where hold repair stops
at the flow's 20 ps margin. The layout of 95.472 um gave +20.3 ps. A 21 ps
margin did not raise it (+19.6 ps at 11.6 um, +16.9 ps at 11.0 um, where the
repair stops short on the fill inputs), so the margin stays at 20 ps. Both
outlines with the 4 um opening and both margins routed to 0 violations, four
runs in all.

Not checked: the whole sign-off run (only its slack and electrical checks ran,
both PASS), the flat timing at the top, the top on the new slice views, and the
routed picture. The opening width was tried at 2 and 4 um only. The
specification (Floorplan, Sizes and margins) and the README still give the
95.5 um slice and the old 1 um closures.
