# Diadem-L1D

Diadem-L1D is a 64 KB, eight-bank, write-back L1 data cache for a multithreaded
packet core. Four load ports and a store port share eight single-ported banks.
A scheduler grants each bank one line a cycle, lets loads to one line share a
read, and parks losers in a replay queue, so the banks look like a multiported
array. A load that wins its bank and hits returns seven cycles after it is
accepted. The block is built in ASAP7 for 800 MHz as a top level (`diadem_l1d`)
with one scheduler partition (`l1d_sched`) and four copies of a bank-slice
partition (`l1d_slice`, ten SRAMs each).

![Placed top level](runs/pictures/top_place.png)

The design is **not signed off**. Every level is synthesized and placed at full
size. Clock trees, routing, GDS and whole sign-off runs are not done yet, and
every check that needs them stands in `signoff/pending`.

## Targets

Figures are from the runs recorded in `runs/` (first synthesis, first
placement) and from the bench in CI, all at commit `e01c871` or its RTL.
Timing is at placement with ideal clocks, and SRAM timing rests on the kit's
typical-only view, so those slacks are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C | setup WNS at placement: slice +25.4 ps, scheduler +3.1 ps, top +63.8 ps | first placement |
| hold | at FF as well | not run (no FF timing yet) | open |
| register port clock | 200 MHz, asynchronous | constrained; met at the top's placement | first placement |
| scan shift | 100 MHz | constrained; chains stitched (slice 2 x 3,237 flops, scheduler 4 x about 1,016, top's own 4); shift not yet timed or simulated | first placement |
| uncertainty | 35 ps setup, 8 ps hold | in every SDC; early sign-off passes at every level | CI |
| port budgets | 500/560 ps core, 680 ps L2, 625 ps ring, 2.0 ns register port | early sign-off passes at every level | CI |
| load latency | at most 8 cycles | 7 | bench workload, CI |
| loads per cycle | about 3 on a uniform random stream, peak 4 | 3.237, peak 4.0 | bench workload, CI |
| size | about 109,000 cells, 40 SRAMs | 108,775 cells at first synthesis, 109,632 after the scheduler and bank changes; 40 SRAMs | first synthesis |
| shape | about twice as wide as tall | die 487.8 x 236.0 um (2.07) | first placement |
| partition utilization | 50% on the base netlist | slice 47.5% (width set by the SRAM escape channels), scheduler 50.0% | first placement |
| top channels | at most 12 um | 12.0 um | floorplan check |
| routing layers | partitions M1 to M5, top to M7 | set in the flow; not routed yet | open |
| SLVT share | at most 25% of cells | 0% | first placement |
| static IR drop | within 3% per rail | not run | open |
| global route | no overflow | slice 76 tracks, scheduler 77,942, top 248,950 | first placement |

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off
command), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for layout pictures, Verilator, and `rumur` for the
protocol models.

| command | what it does |
|---|---|
| `make ci` | the landing check: lock, design, bench, coverage, mutants and goals on every level; the fast slice flow through global placement with its equivalence check; every level placed, with early sign-off and the floorplan check. This is the test command |
| `make` | synthesis, floorplan and placement of every level, with the partitions' abstracts and timing views |
| `make slice-place`, `sched-place`, `top-place` | one level up to placement (also `-synth`, `-floorplan`, `-views`, `-congestion`, `-check`, `-picture`) |
| `make model` | the Murphi models of the L2 link and the grant pipeline (outside CI) |

Build products go to `build/`, which is best made a link to a scratch folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, its reference model, L2 agent and register host, and simulation models of the SRAMs and the clock gate |
| `formal/murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts and per-level settings |
| `tools/` | tool include, synthesis script, tool settings and versions |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the floorplan check |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | run records and layout pictures |

## Open items

- DR-9: the slice's global route still overflows by 76 tracks, where bank 0's
  L2 and fill traffic crosses the SRAM rows.
- The scheduler's outline does not route yet (93.6% of its tracks at 36.1 um);
  a scratch run at 46 um read 72.8%.
- The top overflows in the south channel, where the L2 request data and the
  fill broadcast run.
- Clock trees, routing, GDS, hold at FF, IR drop, the scan shift simulation,
  the four-state reset simulation and flat timing are not done.
- RTL freeze has not been declared.
