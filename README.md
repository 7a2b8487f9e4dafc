# Chador-DIF

Chador-DIF is the digital IF receiver of a low-power radio SoC. It takes real 12-bit samples from the IF ADC at
80 MS/s and delivers complex 16+16-bit baseband samples to the demodulator. An NCO mixer and a fifth-order CIC
filter bring the stream to 10 MS/s. IQ correction, a bank of eight tracking notches and a FIR engine on six
multiply-accumulate lanes with seven SRAMs follow. Three AGC loops set the 7-bit VGA gain word and a digital gain on
the output, and a host reaches registers and memories through an AHB-Lite slave on its own clock.

The block is one flat level, `chador_dif`, in sky130hd at 80 MHz. The specification is in [doc/plan.rst](doc/plan.rst),
the ports, registers and memory map in [doc/interface.rst](doc/interface.rst), and the review findings with the
test or run that covers each one in [doc/design_review.rst](doc/design_review.rst).

![routed layout](runs/layout.png)

Final layout of the frozen build, run 28 at commit `9a9d04d`, the last layout that reached a final database (the same picture as run 27's): SRAMs in grey, logic in blue, clock cells in red (`make picture`).

## Status

Release 1.0 is the signed-off release: tag `v1.0`, commit `ae8e68f`. Both of its builds are signed off. Run 19
(runs/19-release.rst) cloned the repository into a fresh folder with an empty build folder and built the flow
to GDS at commit `19c6414`; the clone was then fast-forwarded to `e2e42b4`, which changes no flow, RTL or
constraint file, and `make signoff SIGNOFF_ARGS=--release` ran there. It gave **SIGNOFF PASS** on the frozen
configuration (`signoff/chador_dif.toml`, 30 passed) and on the ECO configuration
(`signoff/chador_dif_eco.toml`, 31 passed), and every project check passed on each build and failed on its bad
input. `git checkout v1.0` followed by `make signoff` builds release 1.0; it has not been rebuilt since run 19.

This commit is not a release. Since release 1.0 its RTL has changed once (see RTL freeze), and its flow
changes the frozen build, but not its outline, pins or macros:

- `clk_core` has a tree built to the plan in doc/plan.rst: a trunk from the west pin to the middle of the
  registers, four branch drivers over quarters of the registers, eight taps built by the tree builder, clock
  gates on feeders of their own, and a balancing step. The trunk and branch nets get double width and spacing
  in the global-route stage, and every later routing session (the antenna rounds, the route repair and the
  ECO) draws them again, because the router reads drawn wires back at default width.
- The tree stage moves a register that the tree builder leaves on a net driving leaf buffers onto the nearest
  leaf net below the same buffer, steps down a size each leaf buffer whose registers all arrive before the
  median, and puts a `clkbuf_4` ahead of each leaf that still arrives early (review rows V9 and V11).
- Synthesis gives each enable of eight or more flip-flops on the core clock a clock gate (36 gates over 761
  flip-flops), and the scan stage opens those gates in shift.
- The outline is held at release 1.0's, whatever size the netlist would give.
- Delay cells are kept out of every stage and counted by `check-banned_cells` as a figure of their own.
- The SRAM read-data pins are held to 20 fF in repair, which the SDC's pin limit of 22 fF never achieved.
- Relay buffers stand halfway on SRAM input wires over 350 um and on two-pin wires over 700 um.
- The global-route stage repairs antennas on a full route of the repaired placement, in a session of its own,
  and repairs slew and capacitance for the diodes in a third session (review row V8).
- A route-repair stage between detailed routing and the final database extracts the routed database with the
  kit's rules and, when a pin is over its slew or capacitance limit, an endpoint fails or a net breaks the
  antenna ratio, runs the ECO's round on it with the kit as installed, antenna rounds included (review row V4).
  The route repair and the ECO extract each round's result and judge it again, and run another round while a
  miss remains, up to three (`eco/rounds.sh`, review row V13). A round repairs setup to a margin of 0.25 ns,
  leaves the detoured nets of the paths under that margin as extracted, answers no to `design_is_routed` during
  its repair (V12), and a round that stops on DRT-1231 starts
  again in a new session with the named net routed afresh.
- The ECO swaps a gate that drives a slow pin for a stronger drive of the same function, and splits a slow
  clock net whose driver is a buffer behind a copy of that driver at the same depth (review row V10).
- A project check whose miss stands in `signoff/pending` under its own key prints it as open and does not fail
  its target, as the sign-off tool treats its own rows (`check-pending-bad`).

No `make signoff` has completed at this commit, so neither build is signed off at it. Run 33
(runs/33-clean-clone-signoff.rst) lays it out from a clean clone, in a `make signoff SIGNOFF_ARGS=--record`
call at `d004534` that had not ended when this README was written. What it had given by then:

- Through detailed routing it repeats run 31's figures (0 router violations, 0 nets over the antenna ratio).
- The route repair held three detoured nets of its one failing multiplier endpoint out of the round's repair,
  and one round took setup from −0.097 to +0.237 ns on the extraction after routing (+0.264 ns on the round's
  estimates). Earlier rounds without the hold had ended near −0.04 ns.
- Frozen build: `check-clock_targets` reads a spread of 0.812 ns (run 25: 0.959 ns). Sign-off had passed
  every group it had reported, electrical, slack (+0.237 ns setup, +0.050 ns hold), clocks, routing and LVS
  among them; the kit's DRC deck, the goals and the verdict were still to come. Power on the sign-off run's
  instance report is 112.08 mW with the SRAMs at their stated 5 mW (an estimate; goal 110 mW).
- ECO build: the first round split FIR pair 2's slow host-clock net (0.754 ns) behind a copy of its
  `clkbuf_16`, 0.521 ns by prediction, and read +0.090 ns on its estimates; its extraction, sign-off and
  checks had not ended.
- The project checks of both builds and the hand-off views had not run.

The last `make signoff` that ran to its end is run 28's (runs/28-clean-clone-signoff.rst), at commit `9a9d04d`,
whose tree stage, route repair and ECO are older than this commit's: frozen build SIGNOFF OPEN on the power goal
alone (112.29 mW), ECO build SIGNOFF OPEN on the power goal alone (114.16 mW), `clk_core` spread 1.031 ns frozen
and 1.468 ns ECO.

The frozen build is the flow's own result from the RTL: `make signoff` rebuilds it from a clean checkout. The
ECO build is that database moved onto the kit update (no delay cells `dlygate4sd*` or `dlymetal6s*s`, no drive-0
cells, no `buf_16` or `inv_16`, and 12% more capacitance per unit length on met1 to met4) by the scripted rounds of
`make eco`, which repair on the update's Liberty and extraction and reroute only the nets they change.
`make handoff` and `make handoff-eco` write each build's views.

`.ci/run` passed with an empty HOME from a clean clone of commit `0f120cb`, in 36 minutes, with
`check-bench_faults` and its bad input among its steps. The later commits change the tree stage, the route repair,
the ECO and documents; CI runs the flow only through global placement and scan stitching.

Scripts that the current layout no longer runs stay in the tree, outside the build and CI:
`flow/lib/route_repair_antenna.tcl`, the route repair's separate antenna session, ran at commit `f895ad1`
(run 26), where `repair_antennas` crashed in it; `eco/retired/split_clock_net_behind_buffer.tcl`, the ECO's split
of a slow clock net behind a new `clkbuf_8`, ran as part of `eco/fixes.tcl` at commit `9a9d04d` (run 28).

## RTL freeze

RTL freeze was declared at commit `9ae9211`. Two changes followed, each with its reason in the commit. At
`50f9d47` host reads of SRAM port 0 took a second cycle behind a port-0 clock gate, which mended run 09's setup
miss of −1.537 ns. At `29a3f60` the notch seeder kept every pending change of plan until its own round (review
row W1), and every register in the enable and data cones of an SRAM input register took the synchronous reset
(review row S2), with the test of each in the same commit. The outline is fixed from the figures of the
synthesized netlist:

| Figure | Value |
|---|---|
| scan-inserted standard-cell area at the floorplan | 662,012 um2 |
| macro area (seven SRAMs) | 1,616,466 um2 |
| utilization, cells and macros over core | 46.1% |
| core, width x height | 3,156.52 x 1,566.72 um (4.945 mm2) |
| die, width x height | 3,176.96 x 1,588.48 um (5.047 mm2, aspect 2:1) |

## Targets and measured results

Every figure below is release 1.0's and comes from run 19 (commit `e2e42b4`): its two sign-off runs and the
project's checks on each database. The release 1.1 targets and the figures of runs 20 and 21 follow the table. The frozen build is the flow's database on the kit as installed; the ECO build is that database
after `make eco`, timed with the update's Liberty and extraction.

| Target | Limit | Frozen build | ECO build |
|---|---|---|---|
| `products_per_sample` (workload) | at least 48 | 48 | 48 |
| `latency_spread_cycles` | 0 | 0 | 0 |
| `agc_latency_cycles` | at most 8 | 6 | 6 |
| bench runs | 12 pass, under 40 s | 12 pass (16 items) | 12 pass (16 items) |
| line and branch coverage | 90% | 99.84%, 99.86% | 99.84%, 99.86% |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 90% | 96.7%, 90% |
| synthesized cells | plan about 75,000 at `LANES` = 6 (corrected from 38,000 after the first synthesis), ceiling 114,000 (1.5 times the limits' 76,000) | 94,807 | same netlist |
| die area | 5.03 to 5.06 mm2 | 5.047 mm2 | 5.047 mm2 |
| die aspect | 1.995 to 2.005 | 2.000 | 2.000 |
| utilization at the floorplan | 46% | 46.1% (`make check-floorplan_targets-ci`, `f3afe50`) | unchanged |
| scan chains | 8, lengths within 10% | 8 chains, 418-bit pattern intact | 8 chains, 418-bit pattern intact |
| cells that the kit update bans | 0 | 0 | 0 |
| changed standard cells | under 5% | | 0.035% (12 added, 1 removed, 15 resized, 10 moved) |
| global routing overflow | 0 | 0 | no global routing |
| router violations | 0 | 0 | 0 |
| antenna | 0 | 0 nets | 0 nets |
| setup, `func`, ss (SRAM paths are estimates) | at least 0 | +0.250 ns | +0.074 ns |
| hold and removal, all modes and corners | at least 0 | +0.034 ns (removal, ff) | +0.054 ns (ff) |
| slew at ss | 0.75 ns | 0 pins over, worst 0.486 ns | 0 pins over, worst 0.526 ns |
| SRAM output load at ss | 27.56 fF | 26.39 fF | 24.89 fF |
| clock-pin slew at typical | 150 ps | 93.3 ps | 98.5 ps |
| `clk_core` port registers against the mean arrival (sign-off) | 0.5 ns | 0.360 ns | 0.379 ns |
| `clk_core` port registers against the mean arrival (project) | 0.375 ns | +0.284 ns | +0.284 ns (kit's Liberty, tree unchanged) |
| static IR drop per rail (estimate, SRAMs at 5 mW) | 3% | 0.81% (14.5 mV) on VSS | 0.82% (14.8 mV) on VSS |
| LVS | clean | clean | clean |
| DRC (kit's KLayout deck, density not checked) | clean | clean | clean |
| power on the workload (estimate, SRAMs at 5 mW) | none set | 119.6 mW | 121.4 mW |
| hold-buffer share of cell area | under 8% | 0.05% | 0.05% |
| setup at ss with the update's extraction rules | at least 0 after the ECO | −0.019 ns (`make rcx-timing`) | +0.074 ns (sign-off) |
| unknown control outputs after reset (R2) | 0 | 0 | same RTL |
| port-0 host reads captured two edges after the read edge | every read | every read, seven bad patches each fail | same RTL |

Slack on paths that start or end at an SRAM rests on the SRAMs' typical-only Liberty, derated 10%, so those
figures are estimates, as are power and IR drop, which count each SRAM at its stated 5 mW.

## Release 1.1 targets

The next release keeps the function, outline, pins and macros and brings down the clock insertion and the power.
Runs 23 and 25 are release runs, whose frozen builds were signed off in full and failed as above. Run 26 carries
the RTL change at `29a3f60` and the route-repair stage, and was signed off in the working checkout. Run 28 lays
the same RTL out with the antenna repair on the final global routes, from a clean clone, and gave run 27's
figures.

| Target | Limit | Release 1.0 (run 19) | Run 23, frozen build (`dffbbc2`) | Run 25, frozen build (`f1f2cf2`) | Run 26, frozen build (`f895ad1`) | Run 28, frozen build (`9a9d04d`) |
| --- | --- | --- | --- | --- | --- | --- |
| `clk_core` mean register arrival at ss (sign-off) | at most 3.5 ns | 4.800 ns | 3.109 ns | 3.087 ns | met (goal at most 3.5 ns) | 3.075 ns |
| same at tt and ff | given to the top | 2.712, 1.812 ns | 1.736, 1.149 ns | 1.725, 1.141 ns | not read in this run | 1.718, 1.137 ns |
| spread of register arrivals at ss, delayed group aside (`check-clock_targets`) | at most 0.5 ns | 1.553 ns | 0.922 ns (mean 3.261 ns on the check's extraction) | 0.959 ns (mean 3.238 ns on the check's extraction) | 1.034 ns (mean 3.205 ns on the check's extraction) | 1.031 ns (mean 3.225 ns on the check's extraction) |
| `hclk` mean arrival at ss | at most 0.985 ns | 0.983 ns | 0.948 ns | 0.943 ns | met (goal at most 0.985 ns) | 0.946 ns |
| power on the workload (estimate, SRAMs at 5 mW) | at most 110 mW | 119.6 mW | 112.39 mW | 112.33 mW | 112.20 mW | 112.29 mW |
| clock and sequential groups of that power |  | 18.4, 19.4 mW | 13.6, 17.2 mW | 13.6, 17.2 mW | not read in this run | not read in this run |
| delay cells in the final database | 0 | 260 | 0 | 0 | 0 | 0 |
| pins over the slew limit at ss | 0 | 0 | 2 (SRAM input buffers) | 1 (end of a 443 um wire) | 0 | 0 |
| routing and deck violations | 0 | 0, 0 | 35 met3 spacing, 27 m3.2 | 0, 0 | 0, 0 | 0, 0 |
| setup at ss, hold (worst corner) | at least 0 | +0.250, +0.034 ns | +0.216, +0.035 ns | +0.182, +0.039 ns | +0.129, +0.055 ns | +0.151, +0.050 ns |
| static IR drop (estimate) | 3% | 0.81% | 0.80% | 0.80% | 0.80% (VSS), 0.75% (VDD) | 0.81% (VSS), 0.75% (VDD) |
| ECO build | signed off | SIGNOFF PASS | clock nets left open, not timed | SIGNOFF OPEN at `c627b68`: 29 passed, power 114.22 mW open | SIGNOFF FAIL: 27 passed, 4 antenna nets and 29 slew pins, 114.07 mW open | SIGNOFF OPEN: 29 passed, power 114.16 mW open; +0.057, +0.055 ns; spread 1.468 ns (`check-clock_targets`) |

## Open items

Release 1.0 has nothing open, and its `signoff/pending` was empty. At this commit these are open, and
`signoff/pending` lists each sign-off failure with its figure:

- `clk_core`'s register arrivals spread over 0.5 ns without the delayed group (`clock_targets`): 0.812 ns on
  run 33's frozen database at this commit's flow (run 25: 0.959 ns), not yet read on its ECO database; the
  last builds signed off, run 28's, read 1.031 and 1.468 ns.
- Neither build of this commit's flow has a sign-off verdict yet (run 33 under way); the ECO's rounds with the
  detoured nets held (review row V13) have one round recorded and no extraction of its result.
- Power on the workload is over the 110 mW goal in both builds, after five means (the tree, synthesis clock
  gates, `repair_timing -recover_power`, area mapping and smaller early leaf buffers, the last three rejected or
  reverted). A carry-save first stage in the multipliers, an RTL change, is untried.
- A routing session after detailed routing stops on DRT-1231 (no access point on a register's reset pin that it
  did not change) in the route repair and in the ECO on runs 24 to 28; a new session with the named net routed
  afresh passes. The cause is not known.
- Release 1.1 is not named.
- Review rows U3 to U7, U11, U12, U15, U16 and U18 to U20 in doc/design_review.rst are open or partly fixed.
- The synthesized netlist has 92,899 cells, 1.24 times the corrected plan of about 75,000 and under the
  ceiling of 114,000 (runs/01-synthesis.rst).
- The specification gives no driver, load or shift-mode budget for the ports. The sign-off configurations set
  `buf_4`, 10 fF and the ADC side's 5 ns budget for them, as the SDC has.
- The abstract LEF gives each supply two pins with the same shapes (`VDD` and `VDD_feed`, `VSS` and `VSS_feed`),
  because the database holds the feed terminals beside the supply nets' own.
- The port-0 read check probes inside the design, which the sign-off bench does not allow, so it runs as the
  project's check with its own design copy, on RTL only.
- Mutants 24, 90 and 108 of the draw survive. Each changes nothing that the outputs show
  (runs/02-function.rst, runs/26-plan-slots-and-reset-cones.rst).

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, whose verdict is the only sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The sky130 kit must be in
`$PDK_ROOT`, the flow scripts' platform files in `$FLOW_HOME`, and `$PYTHON_EXE` must have the `klayout` module.
The flow reads the kit's and platform's files in place and copies none of them into the repository.

## Test command

    .ci/run

It checks the tools, then runs `make ci`, which took 36 minutes at `0f120cb`:

1. `signoff run signoff/chador_dif.toml --only lock,design,bench,coverage,mutants` (the twelve testbench runs,
   coverage and the mutant draw).
2. The flow from synthesis through global placement and scan stitching, then `make stage-check`, which fails on a
   constraint that matches nothing, an unconstrained endpoint, a macro out of the core or unfixed, and a supply pin
   off the grid.
3. `signoff run signoff/chador_dif.toml --early` on the stitched database.
4. `make check-floorplan_targets-ci` on the same database (utilization, outline, macro rows, orientation, gaps and
   keep-outs, pin sides, routing layers, banned cells), and its bad input, a database with one macro turned, which
   must fail.

Between steps 1 and 2 it runs `make check-bench_faults` and its bad input (see Checks).

## Building

| Target | Result |
|---|---|
| `make synth` | `build/flow/chador_dif/1_synth.v` and the cell counts by unit |
| `make place` | floorplan, grid, global placement, scan stitching, repair and detailed placement, one database a stage |
| `make cts`, `make global_route`, `make route`, `make final`, `make gds` | the later stages, each from the one before |
| `make kit-update`, `make kit-update-bad` | the kit update's Liberty without the banned cells and its extraction rules with met1 to met4 capacitance +12%, in `build/kit_update`, each checked, and the checks on bad inputs |
| `make eco` | the kit-update ECO on the final database (`ECO_START`), into `build/flow/chador_dif_eco`, with its changed-cell count (`make eco-check`); sign-off configuration `signoff/chador_dif_eco.toml` |
| `make handoff-eco` | the hand-off views of the ECO database, with the update's Liberty and extraction |
| `make eco-antenna-bad` | the ECO's antenna rounds on a database whose read-data net breaks the antenna rule; fails unless they mend it |
| `make signoff` | the flow to GDS, the frozen build's sign-off and checks, and beside them the ECO, its sign-off and the checks on its database; fails if any of them fails |
| `make handoff` | GDS, abstract LEF, netlists, SPEF at max and min RC, sign-off SDCs, Liberty per corner |
| `make checks`, `make checks-bad` | the project's own checks, and each one on its bad input |
| `make signoff-function` | the sign-off tool's function group with coverage |
| `make picture` | `runs/layout.png` from the final DEF |

Each stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder. In run 19
the flow took 87 minutes to GDS on 15 cores, and `make signoff` then took 65 minutes for both sign-off runs, the
ECO and the checks on both databases.

## Checks

The sign-off tool makes every check of its groups (function, logic, timing, layout, decks, project). The project's
own scripts cover what it does not: the four-state reset simulation (`check-reset_x`), no asynchronous reset on a
register that drives an SRAM input or lies in the enable or data cone of one (`check-macro_inputs`), the counts of cells that the kit update bans and of delay cells
(`check-banned_cells`), the floorplan targets (`check-floorplan_targets`), hold-buffer share (`check-hold_share`),
clock skew, insertion delay and port-register arrival (`check-clock_report`), `clk_core`'s mean arrival and
spread at ss on extracted wires (`check-clock_targets`), the update's extraction rules and the
slow-corner timing with them (`check-rcx_rules`, `rcx-timing`), a shift through every scan chain
(`check-scan_shift`), the proof behind the shift mode's hold cut to functional D pins (`check-shift_d_pins`), the order of port-0 host reads behind their multicycle (`check-port0_read`), and one-line RTL faults that the bench must
see at the block's ports (`check-bench_faults`: each patch in `tests/cases/fault_*.patch` applied to a copy of the
RTL must fail its bench entry with output mismatches of its case; the bad input changes only a comment). `make signoff` runs them on the
frozen database and again on the ECO database, together with the ECO's comparison with its start (`eco-check`:
outline, pins, macros, taps and grid unchanged, no banned cell, under 5% of cells changed) and the kit update's
Liberty and extraction checks (`kit-update-bad`). Flat timing across a hierarchy does not apply, because the
block has one level.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking testbench and SRAM simulation models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (`python3 model/gen_cases.py`) |
| `flow/` | the flow's Tcl library (`lib/`) and the block's setup, floorplan, grid and constraint files |
| `eco/` | the kit-update ECO round, its extraction and its comparison with the start |
| `signoff/` | the locked limits, the sign-off configurations of the frozen and the ECO build, and the list of open items |
| `scripts/`, `mk/` | the project's own checks |
| `runs/` | run records, the run table and the layout picture |
