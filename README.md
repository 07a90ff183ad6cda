# Borneo-DJR

Borneo-DJR (`borneo_djr`) is the JPEG XS de-jitter and loss-concealment block of an IP video receiver chip. It takes up to four SMPTE ST 2110-22 streams, each sent twice over two networks (SMPTE ST 2022-7), keeps the first good copy of every packet, puts the packets back in sequence order, releases them to the entropy decoder against PTP time with a mark for every packet that never came, and conceals lost precincts on the coefficient path to the inverse DWT. It is one flat block in ASAP7 at 1.125 GHz (`clk_core` 888 ps, SS, 0.63 V, 100 C) with 12 SRAM macros.

<img src="runs/place-3.png" width="600" alt="Placed borneo_djr: eight reorder banks along the south edge, row store at the south-east corner, logic above">

The block is **not signed off**. The RTL, the testbench and the flow through detailed placement are in place; clock trees, routing and the full sign-off run come next.

## Targets and measured results

| target | limit | measured | source |
| --- | --- | --- | --- |
| coefficient throughput | at least 4.5 G/s | 4.5045 G/s | bench `test=workload`, commit 980abf7 |
| concealment latency | at most 8 cycles | 5 cycles | bench `test=workload`, commit 980abf7 |
| setup at SS, 5% OCV | no violation | WNS -281.6 ps, TNS -55.4 ns at placement, ideal clocks | run place-3, commit 2425cd3 |
| hold at SS, TT, FF, both modes | no violation | not measured (no clock tree yet) | |
| starting utilization | 54% | 54.1% at floorplan | run place-3 |
| SLVT share | at most 28% of cells | 0% (RVT only at placement) | run place-3 |
| hold-buffer area | at most 10% of cell area | not measured | |
| clock skew per domain | at most 80 ps | not measured | |
| insertion delay | at most 350 ps | not measured | |
| idle standard-cell power | at most 15% of full load | not measured | |
| static IR drop | at most 3% per rail | not measured | |
| cell count | about 50,000 | 68,919 synthesized, about 72,000 placed (`NUM_STREAMS` = 4) | run place-3 |

Figures that rest on the SRAMs' typical-only Liberty (derated by 10%) are estimates.

## What is open

- Setup at placement misses by 281.6 ps. The causes and the next fixes are in `runs/place-3.rst`.
- `NUM_STREAMS` stays at the planned 4. At 4 streams synthesis gives 68,919 cells, so 2 streams would come nearer the 50,000-cell plan. The reference model's cases and the bench are written for 4 streams, and the choice is still to be made.
- Clock tree, hold repair, routing, GDS, the hand-off views and the whole `signoff run` have not been run.
- Mutant survivors listed in the last mutants report still need better tests, although the mutants check passes.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `borneo_djr.sv` is the top |
| `tb/` | top-level self-checking testbench, own behavioural SRAM models in `tb/macros/` |
| `model/` | Python reference model and case generator, Murphi models of the merge and playout protocol |
| `tests/` | generated cases (`tests/cases/`), model unit tests, the four-state reset simulation |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes, models and cases |
| `runs/` | run table and run records |

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout (layout picture), Python 3 with pytest, and `rumur` (Debian package) for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make test`. CI runs its targets one by one from `.ci/run`:

| target | what it runs |
| --- | --- |
| `make model-test` | pytest on the reference model |
| `make bench` | `signoff run --only lock,design,bench,mutants` |
| `make reset-x` | four-state reset simulation in Icarus |
| `make place` | synthesis to detailed placement, each stage redone when its inputs change |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan rules on the placed database |

`make model` runs the Murphi models (a few minutes, outside CI). `make signoff` runs the whole sign-off once the routed database exists.

Make `build/` a link to a folder outside the work tree before building.
