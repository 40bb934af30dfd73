# Nikau-RMC

Nikau-RMC is the rendezvous match engine of a supercomputer NIC. Arriving message headers (context, source, tag) are matched against receives that the host has posted, and one result for each header leaves for the DMA engine in arrival order. Posted receives are held in a four-way, 256-set cache in each of four hardened slices (`rmc_slice`), backed by overflow segments in host memory that the top (`nikau_rmc`) reads and writes over an AXI4 master. The design has 24 SRAMs and is built in ASAP7 at 1.0 GHz with the project's own Yosys and OpenROAD flow.

![Top level after placement](runs/nikau_rmc_place.png)

The picture is the top after placement (commit 123ba8c, runs/nikau_rmc_placement.rst): the four slices in a 2 x 2 array around the spine (grey), the reorder buffer RAMs west and the staging RAMs east, flops blue and logic green.

## Status

The design is **not signed off**, and no level is routed yet. Both levels are placed on the derived floorplans with all 24 RAMs and positive setup slack at the slow corner (SS, 0.63 V, 100 C, 5% OCV, RAMs derated 10%, ideal clocks). The slice has been through its clock tree and hold repair (setup -32 ps with estimated wires), and its global route still overflows in 1,175 gcells after a floorplan fix halved it (runs/rmc_slice_floorplan2.rst). No whole `signoff run` has been made, so every check that needs a routed database stands in `signoff/pending`, with the project's own targets that are not yet met or run.

The RTL is not frozen. Figures marked RTL come from the testbench in Verilator; none rests on a netlist yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 12 cycles | 11 cycles | bench `+test=latency`, RTL |
| Headers per 1,000 cycles | 1,000 | 1,000 (999 with seeds 2 and 5) | bench `+test=workload +seed=1`, RTL |
| BIST of 24 RAMs | at most 40,000 cycles | 5,139 cycles | bench `+test=bist`, RTL |
| Slice setup slack after placement, SS | within 5% of 1.0 ns | +0.2 ps, TNS 0 | placement with the floorplan of commit 300100a, runs/rmc_slice_floorplan2.rst |
| Top setup slack after placement, SS | within 5% of 1.0 ns | +1.2 ps, TNS 0 | placement at commit 123ba8c, runs/nikau_rmc_placement.rst |
| Slice cells | planned 24,000, ceiling 48,000 | 40,737 (missed: 1.7 times the plan) | synthesis, `MISS_TRACKERS` 8 |
| Top cells | planned 16,000, ceiling 32,000 | 43,385 (missed: over the ceiling) | synthesis |
| SLVT share | at most 25% | slice 8.9% (placement), top 9.8% (synthesis) | `scripts/vt_mix.py` |
| Starting utilization | slice 54%, top 52% | slice 54%, top 52% (placed 56% and 53%) | floorplan, `scripts/check_targets.py` |
| Scan chains | within 10% of each other | slice 2,437 to 2,438, top 2,307 to 2,308 (5.7%) | placement |
| Clock insertion and skew | 590 ps, 100 ps across both levels | slice alone: skew 84 ps at the slow corner, which leaves too little for the top; top tree not built | slice tree, runs/rmc_slice_floorplan2.rst |
| Static IR drop | 3% per rail (slice 1%, top 2%) | not measured | |
| Line and branch coverage | 90% | 99.1% of lines, 98.6% of branches | `signoff run --only coverage`, CI at commit 9cae9fc |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | `signoff run --only mutants`, CI at commit 9cae9fc |

## Test

    make check

`make check` (scripts/ci.sh) runs the reference model's tests, `signoff run --only lock,design,bench` on both levels with coverage and mutants on the top, the flow of `rmc_slice` through global and detailed placement, `signoff run --early` on the placed slice and on the top's netlist, the top floorplan, and the project's checks of the floorplan, scan and threshold targets, each of which is also shown refusing a bad input. It ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make place-rmc_slice`, `make place-nikau_rmc` | synthesis, floorplan and placement of a level |
| `make views-rmc_slice` | the slice's LEF and Liberty for the top |
| `make cts-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | clock tree, routing, and fill, netlist and GDS of a level |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both levels and the project's scripts (outside CI; not yet run) |
| `make model` | the Murphi models of the message protocol and of the slice pipeline (outside CI) |
| `make test-model` | the Python reference model's tests |

## Tools

- `signoff`, the machine's sign-off command. It is the project's sign-off: only SIGNOFF PASS counts.
- OpenROAD and OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).
- Python 3 with pytest, and the Debian package rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation models of the three RAM macros |
| `sim/` | the clock-gate cell model for the project's own simulations |
| `tb/` | the self-checking testbench and its test plan |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of each level, by mode (`func`, `shift`, `bist`) |
| `flow/` | synthesis, floorplan, grid, placement, scan and view scripts |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `scripts/` | CI and the project's own checks |
| `doc/` | plan, interface specification, review table, integration notes |
| `runs/` | run table, run records, layout pictures |

## Open items and known weaknesses

- No level is routed. The slice's first global route overflowed over data RAM 1, because the stretched channels between the RAMs held logic that serves no RAM pin and its wires crossed the RAMs on M5 and M6. With fixed channels (22 um for a pair, 6 um for the tag RAM) and the spare width at the row's ends, the overflow after the clock tree fell from 2,153 to 1,175 gcells and the slice's skew from 129 to 84 ps (runs/rmc_slice_floorplan2.rst); the rest, mostly vertical M5 in the port strip below the western pair channel, is not yet traced.
- The slice's own clock skew (84 ps at the slow corner with the present floorplan, 129 ps before it) leaves too little of the 100 ps budget for the top's tree. On the first tree the builder balanced gated branches coarsely, 45 clock gates were clocked late to meet their enable setup, and data RAM 3's clock arrived 40 ps late (runs/rmc_slice_route.rst).
- Both levels are far above the planned cell counts. The slice is 40,737 cells at the smallest tracker count (8), and the top, with the dispatch queues of 12 that the throughput needs, is 43,385 against a ceiling of 32,000.
- The workload reaches 1,000 headers per 1,000 cycles with seed 1, and 999 with seeds 2 and 5, where bursts to one slice fill its dispatch queue (runs/bench_throughput.rst).
- The AXI4 handshake flops at the east edge take the raw `rst_n` from the west edge, about 680 um away. The path met timing at placement by 2 ps before the clock tree. A registered copy would change the reset behaviour at those ports that the specification and the bench require, so it is not applied.
- Surviving mutants: an inverted term in the slice's append response (a spill that ends with an error), the held AXI4-Lite write address bit 3, a collar observation flop (seen only in scan mode) and a collar read enable (no functional effect).
- The project's scripts for flat timing, clock insertion and skew across levels, IR sum and BIST on netlists exist and refuse their bad inputs, but have not run on routed levels. The scan flush passed on the placed netlists of the earlier four-chain top, and the four-state check passes on the RTL.
- `make model` runs the two Murphi models and twelve counterexample variants outside CI; the message model took 187 s (8,784,867 states) and the pipeline model 187 s (2,577,127 states), both without error, at commit e398c6f. The models leave out a second set with per-set counts and fingerprint collisions (model/README.rst).
