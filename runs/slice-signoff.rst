Slice clock tree, routing and first whole sign-off
==================================================

The slice was taken from placement through clock tree, routing, fillers, GDS
and routed views (``make slice-finish slice-gds slice-final-views
NUM_CORES=4``, about 1 min 40 s), and the sign-off command was run whole on it
(``signoff run signoff/l1d_slice.toml``, 12 min 54 s).

Clock tree
----------

The first tree hung the SRAM clock pins straight on leaf nets, with RVT
buffers. Its insertion delay was 410 to 427 ps in 12 levels, and hold repair
stopped at its cap of 4,676 buffers with -60 ps left at FF. With LVT buffers,
clock wires priced on M5, the SRAM pins taken off the net before the tree and
each SRAM given its own BUFx12f from a leaf near the median latency, insertion
fell to 264 to 272 ps and hold closed with about 4,850 buffers. Setting the
60 ps clock-path slew limit before the tree kept every clock pin under it at
SS.

Routing
-------

Detailed routing converged to 2 violations, with 440 more that the router
reports but does not count, all M4 spacing at x = 47.45 um::

    violation type: Metal Spacing
        srcs: inst:u_bank1.u_data1.u_macro inst:u_bank1.u_data2.u_macro
        bbox = (47.4460, 64.0560) - (47.4660, 106.0560) on Layer M4

The two middle data SRAMs of each row stood back to back 20 nm apart, and
their M4 supply pins run to within 48 nm of the outline. The floorplan now
leaves ten sites (0.54 um) between them and the core is 0.54 um wider. The
router then ends at 0 violations.

Sign-off
--------

Every check's items pass. The first whole run failed only on the rows of the
pending list that still named the slice, each reported as "nothing fails under
the pending row", and the record check was open because ``runs/signoff.csv``
did not exist yet. With those rows gone, a second whole run with ``--record``
wrote ``runs/signoff.csv`` and ended::

    SIGNOFF PASS l1d_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

``slice-signoff-report.txt`` holds that run's check lines.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - +20.0 / +57.4 / +75.0 ps
   * - hold slack, SS / TT / FF (func and shift)
     - +9.6 / +5.8 / +0.7 ps
   * - clock latency, skew, slew at TT
     - 274 ps, 51.9 ps, 33.5 ps
   * - port skew
     - 18.4 ps
   * - placed cells, utilization
     - 29,235, 55.5%
   * - router violations, wire length
     - 0, 347,484 um
   * - power on the workload
     - 46.6 mW
   * - static IR drop
     - 0.21% (1.49 mV), limit 2%
   * - die
     - 95.47 x 211.95 um

Notes from the run, which say what the checks left out::

    slack   paths that touch fakeram7_128x64, fakeram_256x64 are estimates:
            the timing views are typical only
    lvs     asap7 has no LVS deck: the GDS's metal and vias were traced to the
            cells' pins, and no device was extracted
    drc     the deck ran on 44 of the die's 220 windows; --seed draws others
    drc     12791 markers lie in 10 rules that stock blocks break too, and are
            not judged
    ir      static, with ideal supplies: VDD over its 56 pin shapes on M5
    power   the power of fakeram_256x64, fakeram7_128x64 is only what Liberty
            and power.macro_mw state, so power and IR drop are estimates

``pictures/slice_final.png`` is the routed slice, drawn by
``flow/scripts/picture.tcl`` from ``final.def``. The vertical M5 wires that
carry bank 0's L2 and fill traffic across the SRAM rows stand out over the
middle.

Second layout
-------------

The slice was built again with the changes that the scheduler and the top
asked for, and signed off whole once more (``signoff run
signoff/l1d_slice.toml --record`` on the layout of commit ``00327bd``, 13 min
40 s, ``make slice-gds slice-final-views NUM_CORES=4`` about 8 minutes):

- South pins on M3 alone, so that the mirrored slices meet the top's tracks
  (the top's router had found no access point at 1,384 of them).
- Hold margin 20 ps instead of 12, for flat timing at the top. Buffers alone
  then hit their cap and ended at -0.6 ps in the flow, so hold repair may use
  the kit's HB delay cells.
- Bank request inputs at 400 ps instead of 350, since the scheduler's bank
  requests get 50 ps more to leave it.
- The timing ECO stage after routing, and port buffers put back after every
  setup repair.

It gives SIGNOFF PASS again, and ``slice-signoff-report.txt`` now holds this
run's check lines.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - setup slack, SS / TT / FF (func)
     - +20.0 / +57.4 / +75.0 ps
     - +30.3 / +63.5 / +81.6 ps
   * - hold slack, SS / TT / FF (func and shift)
     - +9.6 / +5.8 / +0.7 ps
     - +47.9 / +32.3 / +20.3 ps
   * - clock latency at SS, skew, slew at TT
     - 274 ps, 51.9 ps, 33.5 ps
     - 298 ps, 40.2 ps, 33.6 ps
   * - port skew
     - 18.4 ps
     - 21.9 ps
   * - placed cells, utilization
     - 29,235, 55.5%
     - 31,347, 56.0%
   * - router violations, wire length
     - 0, 347,484 um
     - 0, 367,046 um
   * - power on the workload
     - 46.6 mW
     - 46.8 mW
   * - static IR drop
     - 0.21% (1.49 mV)
     - 0.21% (1.49 mV)
   * - global route overflow at placement
     - 71 tracks
     - 126 tracks

Weak points
-----------

Hold repair adds thousands of cells, most of them on input paths whose minimum
delay is 0 from the mean clock arrival. The flow's own setup figure at SS reads
about 30 to 45 ps worse than the sign-off command's, because with both corners
loaded the flow's constraints take another register as the mean clock arrival.
The global route still overflows at placement over the SRAM rows (DR-9), and
only the detailed router closes it.
