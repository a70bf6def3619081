# Diadem-L1D

Diadem-L1D is a 64 KB, eight-bank, write-back L1 data cache for a multithreaded
packet core. Four load ports and a store port share eight single-ported banks.
A scheduler grants each bank one line a cycle, lets loads to one line share a
read, and parks losers in a replay queue, so the banks look like a multiported
array. A load that wins its bank and hits returns seven cycles after it is
accepted. The block is built in ASAP7 for 800 MHz as a top level (`diadem_l1d`)
with one scheduler partition (`l1d_sched`) and four copies of a bank-slice
partition (`l1d_slice`, ten SRAMs each).

![Routed top level](runs/pictures/top_final.png)

The design is **not signed off**. Both partitions are routed and pass their
whole sign-off runs on their own: the bank slice (SIGNOFF PASS,
`runs/slice-signoff.rst`) and the scheduler (SIGNOFF PASS,
`runs/sched-route.rst`). The top level is taken through clock tree, routing,
ECO, fill and GDS, but its detailed route does not close (44,492 violations
left beside the scheduler, `runs/top-route.rst`), and its whole sign-off run
fails (SIGNOFF FAIL on structure, crossings, routing, IR, DRC, LVS, slack,
electrical and record, `runs/top-signoff-report.txt`). Every miss stands in
`signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit `e01c871`. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit. The outlines at
freeze, from the routed layouts:

| level | die (um) | core (um) | start utilization on the base netlist |
|---|---|---|---|
| `l1d_slice` | 95.472 x 211.950 | 93.420 x 209.790 | 48.0% (the SRAM escape channels set the width) |
| `l1d_sched` | 52.056 x 211.950 | 50.004 x 209.790 | 34.0% (at 50%, 36.1 um wide, it does not route) |
| `diadem_l1d` | 505.224 x 235.830 | 503.118 x 233.550 | channels of 10.4 to 12.0 um |

## Targets

Figures come from the runs recorded in `runs/` (named in the last column), on
the layouts of commit `00327bd` for the partitions and `756fd94` for the top,
and from the bench in CI on commit `5370806` (and in every whole run). SRAM timing rests on the kit's typical-only view, so
every slack is an estimate. The top's timing rests on a layout with shorts.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C | slice +30.3 ps, scheduler +19.7 ps; top flat -128.6 ps (L2 request from `u_slice3` to the L2 link) | slice and scheduler sign-off, `make check-flat-timing` |
| hold | at FF as well | slice +20.3 ps, scheduler +11.6 ps; top flat +11.5 ps in func, -66.1 ps in shift (`rst_n` to `u_rst_sync_core.stage1`) | sign-off runs, flat timing |
| register port clock | 200 MHz, asynchronous | constrained; its tree is delayed to the core clock's arrival for shift | `runs/top-route.rst` |
| scan shift | 100 MHz | every chain of every final netlist shifts correctly in simulation (slice 2, scheduler 4, top 16 chains) | `make check-scan CHECK_STAGE=final` |
| uncertainty | 35 ps setup, 8 ps hold | in every SDC | sign-off `sdc` |
| port budgets | 500/560 ps core, 680 ps L2, 625 ps ring, 2.0 ns register port | partitions pass their own budgets; at the top the output budgets pass (ring +131 ps at SS), and its 6 setup misses lie inside, between the slices and the L2 link | sign-off `slack` |
| load latency | at most 8 cycles | 7 | bench workload, CI |
| loads per cycle | about 3 on a uniform random stream, peak 4 | 3.237, peak 4.0 | bench workload, CI |
| size | about 109,000 cells, 40 SRAMs | 109,737 synthesized (4 x 18,942 slice, 24,401 scheduler, 9,568 top); 40 SRAMs | sign-off `size` |
| shape | about twice as wide as tall | die 505.2 x 235.8 um (2.14) | `make check-layout` |
| partition utilization | 50% on the base netlist | slice 48.0%, scheduler 34.0% at the start | `make check-layout` |
| top channels | at most 12 um | 10.4 to 12.0 um | `make check-layout` |
| routing layers | partitions M1 to M5, top to M7 | as specified | sign-off `routing` |
| SLVT share | at most 25% of cells | 0% at every level | `make check-layout` |
| static IR drop | within 3% per rail (2% partitions, 1% top) | slice 0.21%, scheduler 0.38%, top 2.41% against its 1% share; 2.71% summed over the levels | sign-off `ir`, `make check-ir-levels` |
| routing | no violations | slice 0, scheduler 0, top 44,492 | router, sign-off `routing` |

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off
command), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for layout pictures, KLayout's Python module for
the GDS merge, Verilator, and `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the landing check: lock, design, bench, coverage, mutants and goals on every level; the fast slice flow through global placement with its equivalence check; every level placed (the top on placed partition views), with early sign-off, the floorplan check, the scan shift check and the reset check, each also run once on a bad input, and the IR sum's bad-input case. This is the test command |
| `make signoff` | every level from this checkout to GDS and routed views, the sign-off command whole on each level, then the project's own checks on the final layouts (scan shift, four-state reset, layout, flat timing, IR over the levels) and their bad-input cases. Its parts have been run one by one, not yet as one run |
| `make slice-gds slice-final-views` | one partition through clock tree, routing, ECO, fill, GDS and its routed views (also `sched-`) |
| `make top-gds` | the top on the routed partitions' views (`PARTITION_VIEWS=place` uses the placed ones) |
| `make slice-place`, `sched-place`, `top-place` | one level up to placement (also `-synth`, `-floorplan`, `-views`, `-congestion`, `-check`, `-picture`, `-cts`, `-route`, `-eco`, `-finish`, `-final-picture`) |
| `make check-layout`, `check-flat-timing`, `check-ir-levels` | the project's own checks of the final layouts, each with a `-case` target that must fail |
| `make model` | the Murphi models of the L2 link and the grant pipeline, the latter with and without the final revision's atomics (outside CI, about 4 minutes) |

Build products go to `build/`, which is best made a link to a scratch folder.
Runs repeat exactly at a fixed thread count (`NUM_CORES`, 4 by default).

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
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | run records, sign-off excerpts and layout pictures |

## Open items

- The top's detailed route does not close: 94% of its violations lie beside
  the scheduler below y = 72 um, where the lower banks' buses, the L2 request
  and fill wires and about 4,000 top cells per channel meet. The L2 link's
  FIFOs do not fit in the middle of the south channel, and no floorplan or
  router setting closed the route (`runs/top-route.rst`), so the cure is an L2
  link or slice pin change.
- The top's grid drops 2.41% against its 1% share.
- Top timing: setup -128.6 ps on the L2 request from `u_slice3` and the fill
  broadcast; shift-mode hold at FF -66.1 ps on the reset synchronizers' inputs
  and -45.9 ps from `clk_reg` to `clk`, because the flow repairs hold under the
  functional constraints only.
- Clock skew over the flow's 25 ps aim at every level (slice 47.6 ps, scheduler
  55.0 ps, top 110 ps at SS).
- The partitions start below 50% utilization (slice 48.0%, scheduler 34.0%).
- The final revision (fetch-and-add) is specified and model-checked
  (`doc/interface.rst`, `formal/murphi/README.rst`); its RTL patch, its
  testbench cases and its layout are not started.
