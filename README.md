# Borneo-DJR

Borneo-DJR (`borneo_djr`) is the JPEG XS de-jitter and loss-concealment block of an IP video receiver chip. It takes SMPTE ST 2110-22 streams, each sent twice over two networks (SMPTE ST 2022-7), keeps the first good copy of every packet, puts the packets back in sequence order, releases them to the entropy decoder against PTP time with a mark for every packet that never came, and conceals lost precincts on the coefficient path to the inverse DWT. It is one flat block in ASAP7 at 1.125 GHz (`clk_core` 888 ps, SS, 0.63 V, 100 C) with 12 SRAM macros. It is built with `NUM_STREAMS` = 2, the stream count that comes nearest the planned cell count, so it supports two streams.

<img src="runs/release-1.5.png" width="600" alt="borneo_djr release 1.5 after routing: eight reorder banks along the south edge, row stores at the south-east corner, descriptor SRAMs above bank 4, logic above, coloured by unit">

The block handed over is release 1.5, built by the scripts of commit 3f2a35c (run release-1.5, `runs/release-1.5.rst`). It has SIGNOFF PASS from the sign-off command on its configuration (`signoff/borneo_djr_release15.toml`, 28 checks) in three modes, `func`, `shift` and `capture`, at SS, TT and FF. Every other own check passes on it, the views check and the four-state reset simulation of its RTL included. `--release` passes on the same database (29 checks, the record of figures included). It is **not signed off**: the own clock-tree check misses the `scan_clk` skew and insertion limits in shift and capture (targets table, `signoff/pending`). Release 1.4 (commit 5d02586) is the release before it.

- **Release 1.5** is the release flow run again on the repaired sources (`make release15`, run release-1.5, `runs/release-1.5.rst`). The RTL is the frozen RTL with ECO 1's patch (ID `32'h444A_5202`) and ECO 3's (`eco/eco3_rtl.patch`): a lagging path's late copies no longer relock a drained stream, so no packet leaves `m_pkt` twice; a complete slot stays due until it is released, however long `m_pkt` stalls; and a counter read that meets its domain's reset ends with `pslverr`. The constraints bound both pointers of each ingress FIFO to one `clk_core` period (`eco/eco3_constraints.patch`), and capture is timed and repaired as a third mode after routing. ECO 1's gates, which hold `scan_out` at 0 in functional mode, are added to the routed database by `eco/release15_patch.tcl`, with a buffer for each of two clock leaves whose registers lay over 80 um from their driver. The bench with ECO 1's and ECO 3's tests (`eco/bench.patch`, `eco/eco3_bench.patch`) passes on it, and the three ECO 3 cases fail on release 1.4's RTL (run eco3-0). Placement, clock tree and routing are new.
- ECO 3 as an ECO on release 1.4's database (`make eco3`, runs eco3-0 to eco3-2) did not finish: its repair after routing was never routed. Its scripts stay in `eco/`, outside `make signoff` and CI, and last ran at commit ccc40e8 (run eco3-2). Release 1.5 uses its patches, its three-mode repair after routing (`eco/eco3_repair.sh`) and its sign-off configuration without the frozen table (`signoff/borneo_djr_release15.toml`).
- **Release 1.4** is commit 5d02586: release 1.3's database with views and reports that time every register in shift. The kit's clock gate Liberty makes OpenSTA disable the rising `CLK` to `GCLK` arc of a gate whose `SE` is held at 1, so release 1.3's shift models had no arc on 363 of the 573 ports that registers launch or capture, and the hold-buffer report read no slack through 6,060 of 6,126 delay cells in shift. The views and every own timing session now read a run-time copy of the kit's SEQ Liberty without that condition, as sign-off's timer does. The shift models have arcs on all 573 (874 arcs, equal to the capture models'), the views check fails when a port that a register launches or captures lacks its arc, and the hold-buffer report gives each delay cell's slack through it and without it in every mode and corner. The RTL, flow, ECO scripts, database and ID (`32'h444A_5202`) are release 1.3's, and so is every sign-off figure.
- **Release 1.3** is commit b55baa9, release 1.2 with ECO 2 (its build inputs are those of 850eb0f, from which run release-1.3 was cloned; the checkout took b55baa9's recorded figures before the sign-off step). Capture (`test_mode` 1, `scan_en` 0) is a third mode with its own constraints (`constraints/capture.sdc`), timed at SS, TT and FF. Release 1.2 met capture with no miss, but with the thin margin of shift: hold +2.256 ps at FF on the FIFO word paths between the MAC and core trees. ECO 2 adds 117 `HB1xp67` delay cells on the 73 endpoints below 10 ps and routes them incrementally, with placement and clock tree kept (sign-off's frozen check: 0 moved, 117 added, 293 nets rerouted). Hold in shift and capture at FF is now +9.735 ps. The RTL, the function and the ID (`32'h444A_5202`) are release 1.2's. The Liberty models come for the three modes at each corner (`make eco2-views`). New own checks: the capture simulation, which compares every flop's captured value with the RTL's next state, and the timing of `scan_en` as a tester input.
- **Release 1.2** is commit b7aea1d: release 1.1 with ECO 1 (`scan_out` gated by `test_mode`, ID `32'h444A_5202`), signed off by `signoff/borneo_djr_eco1.toml` with SIGNOFF PASS and `--release` (30 checks, run release-1.2, `runs/release-1.2.rst`). Its models from b7aea1d on are written without the constraints' input driving cell; earlier ones count that driver into every arc.
- **Release 1.1** is commit 2182f70, the release database of release 1.0 (RTL 25925da), signed off by `signoff/borneo_djr.toml` (SIGNOFF PASS, 29 checks, run release-1.1).

## Targets and measured results

Every figure is release 1.5's, from run release-1.5, unless another run is named.

| target | limit | measured | source | state |
| --- | --- | --- | --- | --- |
| coefficient throughput | at least 4.5 G/s | 4.5045 G/s | bench `test=workload` | closed |
| concealment latency | at most 8 cycles | 5 cycles | bench `test=workload` | closed |
| setup at SS, 5% OCV | no violation | +10.38 ps (func); shift and capture +4,533 ps | sign-off | closed |
| hold at SS, TT, FF, every mode | no violation | +6.15 ps worst (func, shift and capture, FF); +19.7 ps at TT | sign-off | closed |
| slew, capacitance, fanout | no violation | none at any corner or mode; a port buffer on every port | sign-off | closed |
| hold-buffer area | at most 10% of cell area | 5.58% as placed (6,696 cells, 679.0 of 12,161.5 um2); needed to meet hold in some mode and corner 1.01% (1,208 cells), to keep 10 ps 2.89% (3,469), worst at FF in shift and capture | own check | closed |
| clock skew per domain | at most 80 ps | clk_core 59.9 ps at SS, 41.8 at TT, 37.3 at FF; MAC and APB clocks 9.5 to 60.5 ps | own check | closed |
| scan_clk skew (shift and capture) | at most 80 ps | 150.0 ps at SS, 120.1 at TT, 105.3 at FF | own check | open, `signoff/pending` |
| insertion delay | at most 350 ps | clk_core 319.8 ps at SS (from the port's first load); MAC and APB clocks up to 229.3 ps | own check | closed |
| scan_clk insertion (shift and capture) | at most 350 ps | 469.5 ps at SS, 345.6 at TT, 278.0 at FF | own check | open, `signoff/pending` |
| clock slew at TT | at most 60 ps | 34.8 ps | sign-off | closed |
| SLVT share | at most 28% of cells | 5.68% (4,006 of 70,574 cells) | own check | closed |
| idle standard-cell power | at most 15% of full load | 13.04% at TT | own check | closed |
| static IR drop | at most 3% per rail | 2.56% (17.9 mV) | sign-off | closed |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | sign-off | closed |
| scan shift | every chain shifts | 16 chains (203 to 1,866 flops, 17,457 scan flops) shift without error; with `test_mode` 0 every `scan_out` stays 0 over 2,000 cycles | own check | closed |
| scan capture | every flop takes its next state | 17,457 scan flops and 94 flops off the chains match the RTL in 33 patterns (all ones and 32 random), 579,096 values | own check | closed |
| scan enable | settles within the tester's budget | setup +1,765.7 ps at SS, hold +998.9 ps at FF, into 17,457 scan flops and 2,786 clock gates | own check | closed |
| FIFO pointer bounds | each Gray pointer bit within one `clk_core` period | 16 of 16 first stages bounded to 888 ps, slowest path 377.6 ps at SS | own check | closed |
| gate simulation | every bench run on both netlists | 24 of 24 items, from three random starts and from all ones | sign-off | closed |
| die area | at most 42,035 um2 | 42,034 um2 (251.10 x 167.40 um) | sign-off | closed |
| starting utilization | 54% | 54.45% at floorplan (final standard-cell utilization 48.09% of the core left by macros and halos) | own check | closed |
| cell count | about 50,000 | 58,386 synthesized, 70,574 placed and routed (fill and taps aside) | sign-off | closed |

Figures that rest on the SRAMs' typical-only Liberty (derated by 10%) are estimates, and so are the power and IR figures, which take the SRAMs' power from the locked macro figures.

## RTL freeze

The RTL is frozen at commit 25925da. The die outline is a locked figure: 251.10 x 167.40 um, 42,034 um2, from the frozen netlist at 54% starting utilization. From here on an RTL change needs a reason from a report, a review or a failing test.

## What is open

- `scan_clk` misses the skew and insertion limits in shift and capture: 150.0 ps of skew at SS, 120.1 at TT and 105.3 at FF, and 469.5 ps of insertion at SS (`signoff/pending`). Every domain tree hangs on `scan_clk` behind its root mux, so its insertion is the trunk, the leg pads and the mux ahead of each domain's own tree, and the legs are balanced on placement estimates at SS only. The clock tree stage builds the domain trees for their own clocks' limits and has no step that times `scan_clk` after routing.
- `eco/eco3_edit.tcl` repeats the cone copy, dead-logic sweep and reroute steps of `eco/edit.tcl`, which stays as ECO 1 ran it, and `eco/release15_patch.tcl` repeats its scan output gates. `eco/eco3_repair.sh` repeats the slack parser of `flow/eco.sh` for three modes and the retry loop of `eco/route.sh` (with six attempts in place of three). `eco/route.sh` names its logs `eco1_route_attempt*.log` for every ECO, and a second route in the same ECO folder overwrites the first one's logs; `eco/eco3_repair.sh` writes each repair session's log under the name that the timing session of the same pass then overwrites, so the resizer's counts of release 1.5's final repair were not kept. `eco/eco3_place.tcl` repeats the legalization with unchanged cells locked of both edit scripts and the scene set-up of `flow/eco.tcl`, and `eco/eco3_unroute.tcl` its loop that destroys every wire. `flow/release15.mk` runs the flow's make a second time in ECO 3's tree, and two such runs at once on the same build folder race on its stamps.
- The formal attempt in `tests/busy_wake` asserts that no slot state is 3, which holds for the frozen RTL only; the repaired RTL uses state 3 for a due slot.
- The release flow's chain stage drives each `scan_out` from its chain's last flop, and the gates that hold it at 0 in functional mode come from a script on the routed database (`eco/release15_patch.tcl`), as in ECO 1.
- The ID register reads `32'h444A_5202` in releases 1.2 to 1.5, so software cannot tell release 1.5 from the releases with the faults that it repairs.
- The shift Liberty models of releases 1.0 to 1.3 leave out the registers behind clock gates; only models from release 1.4 on are fit for shift timing at the chip. A chip that reads the kit's ICG cells in its own OpenSTA session with `scan_en` held at 1 meets the same fault (integration notes, Models by mode). The views check does not judge inputs whose paths all end under `set_max_delay` (the resets in `func`).
- The hold-buffer report's slack without a cell is the slack through it less the cell's own delay: the wire and driver load that change when the cell is taken out are not timed.
- The release flow's own repair stage (`flow/eco.sh`, kept for release 1.1) extracts parasitics in the session that repairs and writes the database. Extraction rewrites the routed wires, and a database written so does not route (2.5 million router markers in ECO 2's first try, `runs/eco2.rst`). Releases 1.1 and 1.2 never ran a repair pass. ECO 2, ECO 3 and release 1.5 repair on a SPEF from a session of its own (`eco/capture_repair.tcl`).
- `eco/route.tcl` repeats the detailed route and marker count of `flow/eco_route.tcl` (17 lines), which stays as release 1.1 built it.
- Mutant 23 (`u_packet_control.busy` stuck at 0) survives both benches. Two proofs that would show it equivalent stayed undecided (`runs/mutants-3.rst`, `runs/mutants-4.rst`). In run release-1.5 the draw also had a second survivor, mutant 27 (`u_packet_control.u_merge.late_copy` stuck at 0, in the repaired relock rule), and the design's own bench caught 90% (bar 85%). ECO 3's bench patch now has a test for it in `test=lock` (a late copy after a restart's headers have filled the relock count must be dropped, and the next restart header must relock): it passes on the repaired RTL and fails on a copy with that mutant (`late copy seq 18919 with the relock count full left m_pkt`). The sign-off runs of release 1.5 ran the bench without it; `make bench` (lock, design, bench, coverage, mutants) with it passed 5 of 5, mutant 27 caught and the design's own bench at 93.3%, mutant 23 the only survivor.
- Thin margins: hold at FF is +6.15 ps in every mode (sign-off), only just above the 4 to 6 ps by which flat timing of a chip on this kit has read hold inside a block worse than the block alone; the repair after routing aimed at 10 ps and lost about 4.5 ps to the whole-block route that follows it. Func setup at SS is +10.38 ps.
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, `flow.mk`, `views.mk` and `release15.mk` (the flow on the repaired sources) |
| `eco/` | ECO 1 on the release database (source patches, cone copy, edit, bound, route and picture scripts, `eco1.mk`), ECO 2 on ECO 1's (capture repair, changes, capture classes, `eco2.mk`) and ECO 3 on ECO 2's (patches of the sources and constraints, edit with new registers, three-mode repair, frozen table, `eco3.mk`); the scan output gates of release 1.5 |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configurations (release 1.1's, ECO 1's, ECO 2's, ECO 3's and release 1.5's), the locked limits and the list of open items |
| `doc/` | specification, interface, design review, integration notes, models, cases and own checks |
| `runs/` | run table and run records |

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD with OpenSTA (`sta`, for the views check), Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest, and `rumur` (Debian package) for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make test`, which `.ci/run` calls (with `-k`, so that every target reports). Its targets:

| target | what it runs |
| --- | --- |
| `make model-test` | pytest on the reference model |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on release 1.5's configuration |
| `make reset-x` | four-state reset simulation of release 1.5's RTL in Icarus |
| `make release15-place` | release 1.5's sources patched, synthesis to detailed placement, each stage redone when its inputs change |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan rules on the placed database |

Outside CI: `make model` runs the Murphi models (a few minutes). `make release15` builds release 1.5: the patched copy of the sources and constraints (`build/eco3/src`), then the release flow on them in `build/release15`, synthesis to detailed route, the scan output gates, the repair after routing in three modes with its whole-block route, and the final database and GDS (2 h 23 min of stages at `NUM_THREADS=12` in run release-1.5, with two whole-block detailed routes of about 41 minutes each, peak 29.5 GB). `make release15-views` writes its hand-off views (three modes at three corners), `make release15-checks` runs the own checks on it, and `make signoff` builds it and signs it off: the sign-off command on `signoff/borneo_djr_release15.toml`, the own checks and the views check. The release's sign-off record is a run of its own (`signoff run signoff/borneo_djr_release15.toml --record`), and `--release` another, which compares its figures with the record. A sign-off run took 43 minutes and about 14 GB in run release-1.5, beside the own checks.

The earlier releases keep their targets: `make final`, `make views` and `make release-signoff` build and sign off release 1.1 (the release flow on the frozen sources), `make eco1` and `make eco2` put ECO 1 and ECO 2 on it, and `make release14-signoff` builds all three and signs off release 1.4. `make eco3` applies ECO 3 to release 1.4's database (runs eco3-0 to eco3-2, not finished). Those targets are outside CI and `make signoff`; on this machine (15 cores at 2.0 GHz) release 1.4's databases took 4 h 43 min to build (run eco3-0). Pin the thread count (`NUM_THREADS=12` for every release), so that a rerun repeats the release. Give no two of the detailed route and the sign-off runs the machine at once: on 48 GB the kernel ends one of them.

Make `build/` a link to a folder outside the work tree before building.
