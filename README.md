# Borneo-DJR

Borneo-DJR (`borneo_djr`) is the JPEG XS de-jitter and loss-concealment block of an IP video receiver chip. It takes SMPTE ST 2110-22 streams, each sent twice over two networks (SMPTE ST 2022-7), keeps the first good copy of every packet, puts the packets back in sequence order, releases them to the entropy decoder against PTP time with a mark for every packet that never came, and conceals lost precincts on the coefficient path to the inverse DWT. It is one flat block in ASAP7 at 1.125 GHz (`clk_core` 888 ps, SS, 0.63 V, 100 C) with 12 SRAM macros. It is built with `NUM_STREAMS` = 2, the stream count that comes nearest the planned cell count, so it supports two streams.

<img src="runs/eco1.png" width="600" alt="borneo_djr after ECO 1: eight reorder banks along the south edge, row stores at the south-east corner, descriptor SRAMs above bank 4, logic above; the 32 cells of ECO 1 framed in red at the north edge and among the APB registers">

The block is **signed off**. One `make signoff NUM_THREADS=12` on a clean checkout of release 1.2's commit, with an empty build folder, built release 1.1 and ECO 1, gave SIGNOFF PASS on both configurations and passed every own check and the views check on both databases, and exited 0 after 3 h 35 min (run release-1.2, `runs/release-1.2.rst`); `--release` on the ECO's configuration then passed on the same build. Its databases and netlists are byte for byte those of runs release-1.1 and eco1-1 (`runs/release-1.1.rst`, `runs/eco1.rst`), which signed off release 1.1 and ECO 1 first, step by step.

- **Release 1.2** is commit b7aea1d: release 1.1 with ECO 1 on its routed database. Each `scan_out` bit leaves through an AND with `test_mode` ahead of its port buffer, so it is 0 in functional mode and passes its chain in shift and capture; the ID register reads `32'h444A_5202`. Placement and clock tree are those of release 1.1 (sign-off's frozen check: 0 cells moved, 32 added, 11 removed). Its sign-off configuration is `signoff/borneo_djr_eco1.toml`: SIGNOFF PASS with 30 checks passed under `--release`. The hand-off views (`make eco1-views`) are release 1.2's. Its Liberty models are written without the constraints' input driving cell (fixed at b7aea1d; earlier models counted that driver into every arc, 33 ps of clock latency at SS and 14 at FF, which would hide hold at the top), so the database is eco1-1's (commit 1f8d4e5) and only the models changed.
- **Release 1.1** is commit 2182f70, the release database of release 1.0 (RTL 25925da, the same flow and constraints) with the bench's reset test corrected at f588efa. `signoff/borneo_djr.toml` gives SIGNOFF PASS with 29 checks passed (28 where `../shared` is absent and the lock check has nothing to read), and `--release` passes. Every recorded figure equals release 1.0's (run route-3). Its Liberty models as written at 2182f70 count the driving cell into their arcs; `make views` from b7aea1d on writes them without it.

Release 1.0 (commit 4d27ce3, run route-3) had one open item, a bench expectation that the netlist's `scan_out` is 0 in shift mode; the bench now checks what the interface defines for both the RTL and the netlist.

## Targets and measured results

Every figure is release 1.2's, from run release-1.2 (each equal to run eco1-1's), unless another run is named.

| target | limit | measured | source | state |
| --- | --- | --- | --- | --- |
| coefficient throughput | at least 4.5 G/s | 4.5045 G/s | bench `test=workload` on the patched RTL | closed |
| concealment latency | at most 8 cycles | 5 cycles | bench `test=workload` on the patched RTL | closed |
| setup at SS, 5% OCV | no violation | +9.6 ps (func) | sign-off | closed |
| hold at SS, TT, FF, both modes | no violation | +2.3 ps worst (shift, FF: +2.256); func +11.0 ps at FF | sign-off | closed |
| slew, capacitance, fanout | no violation | none at any corner or mode; a port buffer on every port | sign-off | closed |
| hold-buffer area | at most 10% of cell area | 5.13% as placed (613.5 of 11,971.1 um2), unchanged by the ECO | own check | closed |
| clock skew per domain | at most 80 ps | clk_core 77.9 ps at SS, 60.7 at TT, 52.5 at FF; MAC and APB clocks 18 to 58 ps | own check | closed |
| insertion delay | at most 350 ps | clk_core 314.8 ps at SS (from the port's first load); MAC and APB clocks up to 227.4 ps | own check | closed |
| clock slew at TT | at most 60 ps | 34.7 ps | sign-off | closed |
| SLVT share | at most 28% of cells | 5.42% (3,731 of 68,782 cells) | own check | closed |
| idle standard-cell power | at most 15% of full load | 13.97% at TT | own check | closed |
| static IR drop | at most 3% per rail | 2.55% (17.8 mV) | sign-off | closed |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | sign-off | closed |
| scan shift | every chain shifts | 16 chains (203 to 1,865 flops) shift without error; with `test_mode` 0 every `scan_out` stays 0 | own check | closed |
| gate simulation | every bench run on both netlists | 24 of 24 items, from three random starts and from all ones | sign-off | closed |
| die area | at most 42,035 um2 | 42,034 um2 (251.10 x 167.40 um) | sign-off | closed |
| starting utilization | 54% | 54.36% at floorplan (final standard-cell utilization 47.3% of the core left by macros and halos) | own check | closed |
| cell count | about 50,000 | 57,646 synthesized, 68,782 routed (fill and taps aside) | sign-off | closed |
| ECO locality | no cell moved | 0 moved, 32 added, 11 removed, 149 nets rerouted | sign-off (frozen) | closed |

Release 1.1's figures (run release-1.1) are those of run route-3: setup +9.4 ps, hold +2.3 ps (shift, FF), `clk_core` skew 78.0 ps and insertion 314.1 ps at SS, 68,761 cells.

Figures that rest on the SRAMs' typical-only Liberty (derated by 10%) are estimates, and so are the power and IR figures, which take the SRAMs' power from the locked macro figures.

## RTL freeze

The RTL is frozen at commit 25925da. The die outline is a locked figure: 251.10 x 167.40 um, 42,034 um2, from the frozen netlist at 54% starting utilization. From here on an RTL change needs a reason from a report, a review or a failing test.

## What is open

- `eco/route.tcl` repeats the detailed route and marker count of `flow/eco_route.tcl` (17 lines), which stays as release 1.1 built it.
- Mutant 23 (`u_packet_control.busy` stuck at 0) survives both benches. Two proofs that would show it equivalent stayed undecided (`runs/mutants-3.rst`, `runs/mutants-4.rst`). At a release only the design's own bench counts: 28 of 30 mutants caught (bar 85%), with mutant 19 caught only by the second bench.
- Thin margins: the skew of `clk_core` at SS is 77.9 ps of its 80 ps limit in release 1.2 (78.0 in release 1.1), and shift hold at FF is +2.256 ps (+2.303 in release 1.1). A later change to the tree or the repair margins should be judged against both. Flat timing of a chip on this kit has read hold inside a block 4 to 6 ps worse than the block alone, more than the shift hold margin, so the chip's flat timing of shift mode may show misses that the block's sign-off does not; functional hold at FF (+11.0 ps) leaves room for that.
- Capture cycles (`test_mode` 1, `scan_en` 0) are not timed at sign-off and not simulated, in either release.
- Liberty models written before b7aea1d (release 1.1 as built at 2182f70, run eco1-1) count the constraints' input driving cell into every arc; only models from b7aea1d on are fit for hand-off. The views check reads the models' pins and arcs but times no chip against them.

Run records are in `runs/` (table in `runs/runs.rst`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `borneo_djr.sv` is the top |
| `tb/` | top-level self-checking testbench, own behavioural SRAM models in `tb/macros/` |
| `model/` | Python reference model and case generator, Murphi models of the merge and playout protocol |
| `tests/` | generated cases (`tests/cases/`), model unit tests, the four-state reset simulation |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `flow.mk` and `views.mk` |
| `eco/` | ECO 1 on the release database: source patches, cone copy, edit, bound, route and picture scripts, `eco1.mk` |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configurations (the release's and ECO 1's), the locked limits and the list of open items |
| `doc/` | specification, interface, design review, integration notes, models, cases and own checks |
| `runs/` | run table and run records |

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest, and `rumur` (Debian package) for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make test`, which `.ci/run` calls (with `-k`, so that every target reports). Its targets:

| target | what it runs |
| --- | --- |
| `make model-test` | pytest on the reference model |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make reset-x` | four-state reset simulation in Icarus |
| `make place` | synthesis to detailed placement, each stage redone when its inputs change |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan rules on the placed database |

Outside CI: `make model` runs the Murphi models (a few minutes); `make final` runs the release flow to GDS (70 minutes at `NUM_THREADS=12` in run release-1.1, 36 of them in detailed routing, which peaked at 29.3 GB); `make views` writes the release's hand-off views; `make own-checks` runs the own checks on the release database; `make eco1` applies ECO 1 to it (about 30 minutes, most of it in a detailed route of the whole block at 29.4 GB) and `make eco1-views` writes the ECO's views; `make signoff` builds both, runs the sign-off command, the own checks and the views check on the release and then on the ECO (each sign-off run takes about 30 minutes and 14 to 20 GB, so they run one after the other; 3 h 35 min in all at `NUM_THREADS=12` in run release-1.2). Pin the thread count (`NUM_THREADS=12` for releases 1.0 to 1.2), so that a rerun repeats the release. Give no two of the detailed route and the sign-off runs the machine at once: on 48 GB the kernel ends one of them.

Make `build/` a link to a folder outside the work tree before building.
