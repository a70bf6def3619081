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

The design is **not signed off**. The bank slice signs off on its own
(SIGNOFF PASS, routed, `runs/slice-signoff.rst`). The scheduler and the top
are synthesized and placed at full size; their clock trees, routing, GDS and
whole sign-off runs are not done yet, and every check that needs them stands
in `signoff/pending`.

## Targets

Figures are from the runs recorded in `runs/` (named in the last column) and
from the bench in CI. The slice's figures come from its whole sign-off run on
the layout of commit `bfe1212`; the scheduler's and the top's from placement
with ideal clocks on the flow of commit `552b3a0`; the bench figures from CI
on commit `aaf795b`. SRAM timing rests on the kit's typical-only view, so
every slack is an estimate. Every miss stands in `signoff/pending` with its
figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C | slice +20.0 ps after routing; at placement scheduler +3.1 ps, top +103.1 ps | slice sign-off, first placement, top congestion |
| hold | at FF as well | slice +0.7 ps after routing; scheduler and top not run | slice sign-off |
| register port clock | 200 MHz, asynchronous | constrained; met at the top's placement | first placement |
| scan shift | 100 MHz | slice in shift: setup +3,716 ps, hold +0.7 ps; every chain of every placed level shifts correctly in simulation (slice 2 x 3,237 flops, scheduler 4 x 1,015 or 1,016, all 16 top chains) | slice sign-off, `make check-scan` in CI |
| uncertainty | 35 ps setup, 8 ps hold | in every SDC; early sign-off passes at every level | CI |
| port budgets | 500/560 ps core, 680 ps L2, 625 ps ring, 2.0 ns register port | early sign-off passes at every level | CI |
| load latency | at most 8 cycles | 7 | bench workload, CI |
| loads per cycle | about 3 on a uniform random stream, peak 4 | 3.237, peak 4.0 | bench workload, CI |
| size | about 109,000 cells, 40 SRAMs | 108,775 cells at first synthesis, 109,632 after the scheduler and bank changes; 40 SRAMs | first synthesis |
| shape | about twice as wide as tall | die 490.0 x 236.0 um (2.08) | top congestion |
| partition utilization | 50% on the base netlist | slice 47.5% (width set by the SRAM escape channels), scheduler 50.0% | first placement |
| top channels | at most 12 um | 12.0 um | floorplan check |
| routing layers | partitions M1 to M5, top to M7 | slice routed on M1 to M5; others not routed | slice sign-off |
| SLVT share | at most 25% of cells | 0% | first placement |
| static IR drop | within 3% per rail (2% partitions, 1% top) | slice 0.21%; top not run | slice sign-off |
| routing | no overflow, no violations | slice 0 router violations; global route overflow scheduler 77,942, top 29,282 tracks | slice sign-off, first placement, top congestion |

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off
command), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for layout pictures, Verilator, and `rumur` for the
protocol models.

| command | what it does |
|---|---|
| `make ci` | the landing check: lock, design, bench, coverage, mutants and goals on every level; the fast slice flow through global placement with its equivalence check; every level placed, with early sign-off, the floorplan check, the scan shift check and the reset check, each also run once on a bad input. This is the test command |
| `make` | synthesis, floorplan and placement of every level, with the partitions' abstracts and timing views |
| `make slice-place`, `sched-place`, `top-place` | one level up to placement (also `-synth`, `-floorplan`, `-views`, `-congestion`, `-check`, `-picture`) |
| `make slice-finish slice-gds slice-final-views` | the slice through clock tree, routing, fill, GDS and routed views |
| `make check-scan`, `make check-reset-x` | scan shift simulation of every chain, and the four-state check that no control output is unknown after reset |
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

- DR-9: the slice's global route overflows by 71 tracks at placement, where
  bank 0's L2 and fill traffic crosses the SRAM rows; detailed routing closes
  it with 0 violations.
- The scheduler's outline does not route yet (93.6% of its tracks at 36.1 um);
  a scratch run at 46 um read 72.8%.
- The top overflows by 29,282 tracks in the south channel, where the L2 request
  data and the fill broadcast run; the fix needs a slice pin or L2 link change.
- Slice hold at FF is +0.7 ps, with no margin for flat timing at the top.
- Clock trees, routing and sign-off of the scheduler and the top, flat timing
  across the hierarchy and the top's IR drop are not done.
- RTL freeze has not been declared.
