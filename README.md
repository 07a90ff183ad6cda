# Borneo-DJR

Borneo-DJR (`borneo_djr`) is the JPEG XS de-jitter and loss-concealment block of an IP video receiver chip. It takes SMPTE ST 2110-22 streams, each sent twice over two networks (SMPTE ST 2022-7), keeps the first good copy of every packet, puts the packets back in sequence order, releases them to the entropy decoder against PTP time with a mark for every packet that never came, and conceals lost precincts on the coefficient path to the inverse DWT. It is one flat block in ASAP7 at 1.125 GHz (`clk_core` 888 ps, SS, 0.63 V, 100 C) with 12 SRAM macros. It is built with `NUM_STREAMS` = 2, the stream count that comes nearest the planned cell count, so it supports two streams.

<img src="runs/route-1.png" width="600" alt="Routed borneo_djr: eight reorder banks along the south edge, row store at the south-east corner, logic above">

The block is **not signed off**. The RTL, the testbench and the flow to GDS are in place, and one whole `signoff run` has been made on the routed database of run route-1 (RTL and flow of commit cb671ea, FILL_CELLS of 7512358). Its verdict was SIGNOFF FAIL with 20 checks passed; every miss stands in `signoff/pending`.

## Targets and measured results

| target | limit | measured | source |
| --- | --- | --- | --- |
| coefficient throughput | at least 4.5 G/s | 4.5045 G/s | bench `test=workload`, commit 25925da |
| concealment latency | at most 8 cycles | 5 cycles | bench `test=workload`, commit 25925da |
| setup at SS, 5% OCV | no violation | -17.6 ps, 3 endpoints (func) | sign-off, run route-1 |
| hold at SS, TT, FF, both modes | no violation | func: -1.7 ps at FF (2 endpoints); shift: -36.8 ps at FF (6), port outputs -23.6 ps (33) | sign-off, run route-1 |
| hold-buffer area | at most 10% of cell area | 4.1% (463 um2 of 11,207 um2); per mode and corner in `build/checks/hold_buffers` | own check, run route-1 |
| clock skew per domain | at most 80 ps | clk_core 152 ps at SS, 94 ps at FF; MAC and APB clocks 19 to 75 ps | own check, run route-1 |
| insertion delay | at most 350 ps | clk_core 435 ps at SS; MAC and APB clocks 224 to 288 ps | own check, run route-1 |
| SLVT share | at most 28% of cells | 0% (61,509 RVT, 2,448 LVT) | own check, run route-1 |
| idle standard-cell power | at most 15% of full load | 14.39% at TT (1.888 of 13.125 mW) | own check, run route-1 |
| static IR drop | at most 3% per rail | not measured: the check stops on the netlist's split ports | sign-off, run route-1 |
| starting utilization | 54% | 54.15% at floorplan | own check, run route-1 |
| cell count | about 50,000 | 56,803 synthesized, 57,960 placed, 63,957 routed (fill and taps aside) | runs place-6, route-1 |

Figures that rest on the SRAMs' typical-only Liberty (derated by 10%) are estimates.

## RTL freeze

The RTL is frozen at commit 25925da. The die outline comes from its netlist's cell and macro area at 54% starting utilization, as a 3:2 rectangle with the long edges north and south: 251.10 x 167.40 um, 42,034 um2 (run route-1). From here on an RTL change needs a reason from a report, a review or a failing test.

## What is open

- Synthesis writes the ports bit by bit (`splitnets -ports`), so the sign-off command cannot bind the bench to the netlists: gate simulation, power and IR drop stop with an error. The fix is in synthesis and in the scripts that look ports up by their escaped names (`chains.tcl`, `check_floorplan.tcl`), and needs a new run to GDS.
- The core clock tree misses the skew and insertion limits, and its port registers miss the port-register window. The SRAM clock pins load their leaf nets directly, which gives 64 clock pins a slew over 60 ps at TT. The causes and the next steps are in `runs/cts-1.rst` and `runs/route-1.rst`.
- Synthesis packs the eight bank row registers into two 32-bit words, so the sign-off command's RTL-to-layout comparison pairs 8 registers by name with the wrong bank and fails on them. The equivalence of the synthesized netlist and the layout passes.
- A few setup and hold endpoints, 3 router markers on M4 beside the SRAM pins, and two slew pins on a PTP register are left. They are meant for an ECO stage on the routed database, which is not written yet.
- Two mutants survive (`runs/mutants-2.rst`), and no test has been found that shows either at the ports.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `borneo_djr.sv` is the top |
| `tb/` | top-level self-checking testbench, own behavioural SRAM models in `tb/macros/` |
| `model/` | Python reference model and case generator, Murphi models of the merge and playout protocol |
| `tests/` | generated cases (`tests/cases/`), model unit tests, the four-state reset simulation |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `flow.mk` and `views.mk` |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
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

Outside CI: `make model` runs the Murphi models (a few minutes); `make final` runs the flow to GDS (about 2.5 hours at 5 to 8 threads, most of it in detailed routing, which needs about 25 GB); `make views` writes the hand-off views; `make own-checks` runs the own checks on the final database; `make signoff` does all of that and runs the whole sign-off.

Make `build/` a link to a folder outside the work tree before building.
