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
