# Nikau-RMC

Nikau-RMC is the rendezvous match engine of a supercomputer NIC. Arriving message headers (context, source, tag) are matched against receives that the host has posted, and one result for each header leaves for the DMA engine in arrival order. Posted receives are held in a four-way, 256-set cache in each of four hardened slices (`rmc_slice`), backed by overflow segments in host memory that the top (`nikau_rmc`) reads and writes over an AXI4 master. The design has 24 SRAMs and is built in ASAP7 at 1.0 GHz with the project's own Yosys and OpenROAD flow.

![Top level after placement](runs/nikau_rmc_place.png)

The picture is the top after placement (run of the table below): the four slices in a 2 x 2 array around the spine, the reorder buffer RAMs west and the staging RAMs east.

## Status

The design is **not signed off**. Both levels are placed with positive slack at the slow corner; clock trees, routing, GDS and the whole `signoff run` are in progress. Every open item is listed in `signoff/pending` and below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 12 cycles | STATUS_LATENCY | bench `+test=latency`, RTL |
| Headers per 1,000 cycles | 1,000 | STATUS_THROUGHPUT | bench `+test=workload +seed=1`, RTL |
| BIST of 24 RAMs | at most 40,000 cycles | STATUS_BIST | bench `+test=bist`, RTL |
| Slice setup slack after placement, SS | within 5% of 1.0 ns | STATUS_SLICE_WNS | STATUS_SLICE_RUN |
| Top setup slack after placement, SS | within 5% of 1.0 ns | STATUS_TOP_WNS | STATUS_TOP_RUN |
| Slice cells | planned 24,000, ceiling 48,000 | STATUS_SLICE_CELLS | synthesis, `MISS_TRACKERS` 8 |
| Top cells | planned 16,000, ceiling 32,000 | STATUS_TOP_CELLS | synthesis |
| SLVT share | at most 25% | STATUS_VT | placement |
| Starting utilization | slice 54%, top 52% | STATUS_UTIL | floorplan |
| Scan chains | within 10% of each other | STATUS_CHAINS | placement |
| Clock insertion and skew | 590 ps, 100 ps | not measured | |
| Static IR drop | 3% per rail (slice 1%, top 2%) | not measured | |
| Line and branch coverage | 90% | STATUS_COVERAGE | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | STATUS_MUTANTS | `signoff run --only mutants` |

## Test

    make check

`make check` (scripts/ci.sh) runs the reference model's tests, `signoff run --only lock,design,bench` on both levels with coverage and mutants on the top, the flow of `rmc_slice` through global and detailed placement, `signoff run --early` on the placed slice and on the top's netlist, the top floorplan, and the project's checks of the floorplan, scan and threshold targets, each of which is also shown refusing a bad input. It ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make place-rmc_slice`, `make place-nikau_rmc` | synthesis, floorplan and placement of a level |
| `make views-rmc_slice` | the slice's LEF and Liberty for the top |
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
