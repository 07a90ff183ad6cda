# Borneo-DJR

Borneo-DJR (`borneo_djr`) is the JPEG XS de-jitter and loss-concealment block of an IP video receiver chip. It takes SMPTE ST 2110-22 streams, each sent twice over two networks (SMPTE ST 2022-7), keeps the first good copy of every packet, puts the packets back in sequence order, releases them to the entropy decoder against PTP time with a mark for every packet that never came, and conceals lost precincts on the coefficient path to the inverse DWT. It is one flat block in ASAP7 at 1.125 GHz (`clk_core` 888 ps, SS, 0.63 V, 100 C) with 12 SRAM macros. It is built with `NUM_STREAMS` = 2, the stream count that comes nearest the planned cell count, so it supports two streams.

<img src="runs/eco2.png" width="600" alt="borneo_djr after ECO 2: eight reorder banks along the south edge, row stores at the south-east corner, descriptor SRAMs above bank 4, logic above; the 117 delay cells of ECO 2 framed in red, most among the ingress FIFOs in the west">

The block handed over is release 1.4. It has SIGNOFF PASS from the sign-off command in three modes, `func`, `shift` and `capture`, but it is **not signed off**: the own clock-tree check misses the `scan_clk` limits in shift and capture (targets table, `signoff/pending`). In a clean checkout with an empty build folder, make built release 1.1, ECO 1 and ECO 2 (1 h 59 min, byte for byte the databases of run release-1.3), and `make signoff NUM_THREADS=12` then wrote the views of all three, gave SIGNOFF PASS on ECO 2's configuration (30 checks), passed the views check and exited 0 after 1 h 22 min (run release-1.4, `runs/release-1.4.rst`); `--release` on ECO 2's configuration then passed on the same build.

- **Release 1.5** (ECO 3 on release 1.4's database) is placed and routed but not signed off. It repairs five faults of release 1.4 (late copies of a lagging path relocked a drained stream and left `m_pkt` twice; complete slots stopped being due after 2,048 units of output stall; a counter read that met its domain's reset returned 0 without `pslverr`; the FIFO read pointers were bounded to a MAC period instead of a core period; `scan_clk` was never measured). Its RTL, bench and constraint changes are patches in `eco/` (`eco/eco3_*.patch`), and the specification, interface and integration notes describe the repaired design. On the patched RTL the bench, coverage and mutants pass (4.5045 G coefficients/s, latency 5 cycles) and the four-state reset simulation passes (run eco3-1, `runs/eco3-1.rst`); the three new bench cases fail on release 1.4's RTL (run eco3-0). In run eco3-2 (`runs/eco3-2.rst`) `make eco3` placed the 3,661 copied gates by a global placement of their own, repaired setup before routing to -4.60 ps on global-route parasitics, and routed the whole block with no router violation after eight passes (83 min); on extracted parasitics func setup read -3.75 ps at SS and hold +6.01 ps at FF (shift and capture). The repair after routing has not been routed (What is open), so there is no repaired database, no views and no sign-off, and release 1.4, which has these faults, remains the release handed over.
- **Release 1.4** is commit 5d02586: release 1.3's database with views and reports that time every register in shift. The kit's clock gate Liberty makes OpenSTA disable the rising `CLK` to `GCLK` arc of a gate whose `SE` is held at 1, so release 1.3's shift models had no arc on 363 of the 573 ports that registers launch or capture, and the hold-buffer report read no slack through 6,060 of 6,126 delay cells in shift. The views and every own timing session now read a run-time copy of the kit's SEQ Liberty without that condition, as sign-off's timer does. The shift models have arcs on all 573 (874 arcs, equal to the capture models'), the views check fails when a port that a register launches or captures lacks its arc, and the hold-buffer report gives each delay cell's slack through it and without it in every mode and corner. The RTL, flow, ECO scripts, database and ID (`32'h444A_5202`) are release 1.3's, and so is every sign-off figure.
- **Release 1.3** is commit b55baa9, release 1.2 with ECO 2 (its build inputs are those of 850eb0f, from which run release-1.3 was cloned; the checkout took b55baa9's recorded figures before the sign-off step). Capture (`test_mode` 1, `scan_en` 0) is a third mode with its own constraints (`constraints/capture.sdc`), timed at SS, TT and FF. Release 1.2 met capture with no miss, but with the thin margin of shift: hold +2.256 ps at FF on the FIFO word paths between the MAC and core trees. ECO 2 adds 117 `HB1xp67` delay cells on the 73 endpoints below 10 ps and routes them incrementally, with placement and clock tree kept (sign-off's frozen check: 0 moved, 117 added, 293 nets rerouted). Hold in shift and capture at FF is now +9.735 ps. The RTL, the function and the ID (`32'h444A_5202`) are release 1.2's. The Liberty models come for the three modes at each corner (`make eco2-views`). New own checks: the capture simulation, which compares every flop's captured value with the RTL's next state, and the timing of `scan_en` as a tester input.
- **Release 1.2** is commit b7aea1d: release 1.1 with ECO 1 (`scan_out` gated by `test_mode`, ID `32'h444A_5202`), signed off by `signoff/borneo_djr_eco1.toml` with SIGNOFF PASS and `--release` (30 checks, run release-1.2, `runs/release-1.2.rst`). Its models from b7aea1d on are written without the constraints' input driving cell; earlier ones count that driver into every arc.
- **Release 1.1** is commit 2182f70, the release database of release 1.0 (RTL 25925da), signed off by `signoff/borneo_djr.toml` (SIGNOFF PASS, 29 checks, run release-1.1).

## Targets and measured results

Every figure is release 1.4's, from run release-1.4 (each equal to run release-1.3's), unless another run is named.

| target | limit | measured | source | state |
| --- | --- | --- | --- | --- |
| coefficient throughput | at least 4.5 G/s | 4.5045 G/s | bench `test=workload` on the patched RTL | closed |
| concealment latency | at most 8 cycles | 5 cycles | bench `test=workload` on the patched RTL | closed |
| setup at SS, 5% OCV | no violation | +9.46 ps (func); shift and capture +4,696 ps | sign-off | closed |
| hold at SS, TT, FF, every mode | no violation | +9.735 ps worst (shift and capture, FF); func +11.03 ps at FF | sign-off | closed |
| slew, capacitance, fanout | no violation | none at any corner or mode; a port buffer on every port | sign-off | closed |
| hold-buffer area | at most 10% of cell area | 5.18% as placed (6,126 cells, 620.3 of 11,977.9 um2); needed to meet hold in some mode and corner 0.97% (1,139 cells), to keep 10 ps 2.69% (3,185), worst at FF in shift and capture | own check | closed |
| clock skew per domain | at most 80 ps | clk_core 77.9 ps at SS, 60.6 at TT, 52.4 at FF; MAC and APB clocks 18 to 58 ps | own check | closed |
| scan_clk skew (shift and capture) | at most 80 ps | 112.5 ps at SS, 83.2 at TT, 70.2 at FF (release 1.4's database as rebuilt in run eco3-0) | own check | open, `signoff/pending` |
| insertion delay | at most 350 ps | clk_core 314.7 ps at SS (from the port's first load); MAC and APB clocks up to 227.5 ps | own check | closed |
| scan_clk insertion (shift and capture) | at most 350 ps | 468.1 ps at SS, 334.5 at TT, 259.3 at FF (as above) | own check | open, `signoff/pending` |
| clock slew at TT | at most 60 ps | 34.6 ps | sign-off | closed |
| SLVT share | at most 28% of cells | 5.42% (3,731 of 68,899 cells) | own check | closed |
| idle standard-cell power | at most 15% of full load | 13.97% at TT | own check | closed |
| static IR drop | at most 3% per rail | 2.55% (17.8 mV) | sign-off | closed |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | sign-off | closed |
| scan shift | every chain shifts | 16 chains (203 to 1,865 flops) shift without error; with `test_mode` 0 every `scan_out` stays 0 | own check | closed |
| scan capture | every flop takes its next state | 17,447 scan flops and 94 flops off the chains match the RTL in 33 patterns (all ones and 32 random) | own check | closed |
| scan enable | settles within the tester's budget | setup +1,518.5 ps at SS, hold +1,004.5 ps at FF, into 17,447 scan flops and 2,586 clock gates | own check | closed |
| gate simulation | every bench run on both netlists | 24 of 24 items, from three random starts and from all ones | sign-off | closed |
| die area | at most 42,035 um2 | 42,034 um2 (251.10 x 167.40 um) | sign-off | closed |
| starting utilization | 54% | 54.36% at floorplan (final standard-cell utilization 47.36% of the core left by macros and halos) | own check | closed |
| cell count | about 50,000 | 57,646 synthesized, 68,899 routed (fill and taps aside) | sign-off | closed |
| ECO locality | no cell moved | 0 moved, 117 added, 0 removed, 293 nets rerouted | sign-off (frozen) | closed |

Release 1.2's figures (run release-1.2) differ in: setup +9.6 ps, hold +2.256 ps (shift, FF), no capture mode, hold buffers 5.13%, `clk_core` insertion 314.8 ps at SS, 68,782 cells.

Figures that rest on the SRAMs' typical-only Liberty (derated by 10%) are estimates, and so are the power and IR figures, which take the SRAMs' power from the locked macro figures.

## RTL freeze

The RTL is frozen at commit 25925da. The die outline is a locked figure: 251.10 x 167.40 um, 42,034 um2, from the frozen netlist at 54% starting utilization. From here on an RTL change needs a reason from a report, a review or a failing test.

## What is open

- Release 1.5 (ECO 3) is not signed off. `make eco3` is the command that builds it; in run eco3-2 one make run built it from the edit through the whole-block detailed route (0 router violations), and its repair stage, which times the three modes on extracted parasitics and repairs func setup (-3.75 ps at SS) and hold to its 10 ps margin, stopped each time its route met a scan flop's pin without an access point (DRT-1231): three times in `eco/route.sh`, and once more after the 544 nets on scan enable pins were unrouted too, each try 30 to 45 minutes. The repair stage now destroys every wire after the repair and routes the block again from its guides, as the route before the repair did (`eco/eco3_unroute.tcl`); that form has not run yet (a scratch session showed every multi-pin net of the repaired database with guides and none with wires after it). Nothing after the route exists for it: no final database, GDS, views, frozen table, sign-off or own checks, so its clock, `scan_clk`, hold-buffer, SLVT and idle-power figures are unmeasured.
- `scan_clk` misses the skew and insertion limits in shift and capture: 112.5 ps and 468.1 ps at SS, and 83.2 ps of skew at TT (`signoff/pending`). At SS every domain's registers are over 350 ps from the `scan_clk` port, and the `pclk` leg is about 50 ps later than the others. The clock tree stage's timing repair, which sees `scan_clk` as a data input in functional mode, buffered the balanced trunk again after the legs were padded, and nothing timed `scan_clk` after that. The clock trees are kept by every ECO, so only a new clock tree can mend it.
- `eco/eco3_edit.tcl` repeats the cone copy, dead-logic sweep and reroute steps of `eco/edit.tcl`, which stays as ECO 1 ran it, and `eco/eco3_repair.sh` repeats the slack parser of `flow/eco.sh` for three modes and the retry loop of `eco/route.sh` (with six attempts in place of three). `eco/route.sh` names its logs `eco1_route_attempt*.log` for every ECO, and a second route in the same ECO folder overwrites the first one's logs. `eco/eco3_place.tcl` repeats the legalization with unchanged cells locked of both edit scripts and the scene set-up of `flow/eco.tcl`, and `eco/eco3_unroute.tcl` its loop that destroys every wire. The formal attempt in `tests/busy_wake` asserts that no slot state is 3, which holds for release 1.4's RTL only; ECO 3 uses state 3 for a due slot.

- The shift Liberty models of releases 1.0 to 1.3 leave out the registers behind clock gates (above); only release 1.4's models are fit for shift timing at the chip. A chip that reads the kit's ICG cells in its own OpenSTA session with `scan_en` held at 1 meets the same fault (integration notes, Models by mode). The views check does not judge inputs whose paths all end under `set_max_delay` (the resets in `func`).
- The hold-buffer report's slack without a cell is the slack through it less the cell's own delay: the wire and driver load that change when the cell is taken out are not timed.
- The release's ECO stage (`flow/eco.sh`) extracts parasitics in the session that repairs and writes the database. Extraction rewrites the routed wires, and a database written so does not route (2.5 million router markers in ECO 2's first try, `runs/eco2.rst`). Releases 1.1 and 1.2 never ran a repair pass. ECO 2 repairs on a SPEF from a session of its own (`eco/capture_repair.tcl`) and runs the stage for timing only.
- `eco/route.tcl` repeats the detailed route and marker count of `flow/eco_route.tcl` (17 lines), which stays as release 1.1 built it.
- Mutant 23 (`u_packet_control.busy` stuck at 0) survives both benches. Two proofs that would show it equivalent stayed undecided (`runs/mutants-3.rst`, `runs/mutants-4.rst`). At a release only the design's own bench counts: 28 of 30 mutants caught (bar 85%), with mutant 19 caught only by the second bench.
- Thin margins: the skew of `clk_core` at SS is 77.9 ps of its 80 ps limit (78.0 in release 1.1). Hold in shift and capture at FF is +9.735 ps from release 1.3 on (+2.256 in release 1.2), above the 4 to 6 ps by which flat timing of a chip on this kit has read hold inside a block worse than the block alone; func setup at SS is +9.46 ps.
- The capture simulation runs without delays. It checks the function of the capture cycle, and its timing rests on sign-off. A swap of two flops in the chain map that both hold their value through the capture is not seen by it.
- In the RTL, the playout scheduler's `eligible` table and the APB read decode are indexed past their ends in states that the function never reaches (the capture simulation's all-ones pattern, 102 values on 60 flops left uncompared there, `runs/eco2.rst`).
- Liberty models written before b7aea1d (release 1.1 as built at 2182f70, run eco1-1) count the constraints' input driving cell into every arc; only models from b7aea1d on are fit for hand-off. The views check reads the models' pins and arcs but times no chip against them.

Run records are in `runs/` (table in `runs/runs.rst`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `borneo_djr.sv` is the top |
| `tb/` | top-level self-checking testbench, own behavioural SRAM models in `tb/macros/` |
| `model/` | Python reference model and case generator, Murphi models of the merge and playout protocol |
| `tests/` | generated cases (`tests/cases/`), model unit tests, the four-state reset simulation |
| `constraints/` | `func.sdc`, `shift.sdc` and `capture.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `flow.mk` and `views.mk` |
| `eco/` | ECO 1 on the release database (source patches, cone copy, edit, bound, route and picture scripts, `eco1.mk`), ECO 2 on ECO 1's (capture repair, changes, capture classes, `eco2.mk`) and ECO 3 on ECO 2's (patches of the sources and constraints, edit with new registers, three-mode repair, frozen table, `eco3.mk`) |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configurations (the release's, ECO 1's, ECO 2's and ECO 3's), the locked limits and the list of open items |
| `doc/` | specification, interface, design review, integration notes, models, cases and own checks |
| `runs/` | run table and run records |

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD with OpenSTA (`sta`, for the views check), Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest, and `rumur` (Debian package) for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make test`, which `.ci/run` calls (with `-k`, so that every target reports). Its targets:

| target | what it runs |
| --- | --- |
| `make model-test` | pytest on the reference model |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make reset-x` | four-state reset simulation in Icarus |
| `make place` | synthesis to detailed placement, each stage redone when its inputs change |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan rules on the placed database |

Outside CI: `make model` runs the Murphi models (a few minutes); `make final` runs the release flow to GDS (70 minutes at `NUM_THREADS=12` in run release-1.1, 36 of them in detailed routing, which peaked at 29.3 GB); `make views` writes the release's hand-off views; `make own-checks` runs the own checks on the release database; `make eco1` applies ECO 1 to it (about 30 minutes, most of it in a detailed route of the whole block at 29.4 GB) and `make eco1-views` writes its views; `make eco2` applies ECO 2 to ECO 1's database (about 40 minutes, 24 of them in the detailed route, run eco2-1) and `make eco2-views` writes release 1.4's views, three modes at three corners. `make signoff` builds all three and signs off release 1.4: the sign-off command on ECO 2's configuration, the own checks with the capture simulation and the scan enable check, and the views check. `make release-signoff` and `make eco1-signoff` sign off release 1.1 and ECO 1 the same way. ECO 3 has targets of its own while it is prepared: `make eco3` applies it to ECO 2's database, `make eco3-views` writes release 1.5's views, and `make eco3-signoff` runs the sign-off command on ECO 3's configuration, the own checks (with the FIFO pointer bounds and the four-state reset simulation of the patched RTL) and the views check. ECO 3's frozen table and goals (`signoff/borneo_djr_eco3_frozen.toml`) are written by `make eco3-frozen` from the edit, bound and cell reports, committed, and compared with those reports at sign-off; the file does not exist until ECO 3 has been laid out once. Each sign-off run takes about 30 minutes and 14 to 20 GB. `make eco2-measure` then gives the figures that an ECO is measured by (power, leakage, cells by threshold flavour, delay cells, timing margins per mode and corner). Pin the thread count (`NUM_THREADS=12` for releases 1.0 to 1.4), so that a rerun repeats the release. On the machine of run eco3-0 (15 cores at 2.0 GHz) the databases of release 1.4 took 4 h 43 min to build, the release's detailed route alone 87 minutes. Give no two of the detailed route and the sign-off runs the machine at once: on 48 GB the kernel ends one of them.

Make `build/` a link to a folder outside the work tree before building.
