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

Final layout of the frozen build, run 15 at commit `54c2b83`, which run 19 rebuilt byte for byte: SRAMs in grey, logic in blue, clock cells in red (`make picture`).

## Status

This is release 1.0. Both builds are signed off. Run 19 (runs/19-release.rst) cloned the repository into a
fresh folder with an empty build folder and built the flow to GDS at commit `19c6414`; the clone was then
fast-forwarded to `e2e42b4`, which changes no flow, RTL or constraint file, and `make signoff
SIGNOFF_ARGS=--release` ran there. It gave **SIGNOFF PASS** on the frozen configuration
(`signoff/chador_dif.toml`, 30 passed) and on the ECO configuration (`signoff/chador_dif_eco.toml`, 31 passed),
and every project check passed on each build and failed on its bad input. The frozen database is byte for byte
the signed database of run 15, and the ECO database that of run 18. `make handoff` and `make handoff-eco` wrote
the views of those two databases, and all 23 checks of each passed. The release commit differs from `e2e42b4`
only in run records and documents. `signoff/pending` is empty.

The frozen build is the flow's own result from the RTL: `make signoff` rebuilds it from a clean checkout,
and it must reproduce the signed database. The ECO build is that database moved onto the kit update (no delay
cells `dlygate4sd*` or `dlymetal6s*s`, no drive-0 cells, no `buf_16` or `inv_16`, and 12% more capacitance per
unit length on met1 to met4) by the scripted round of `make eco`, which repairs on the update's Liberty and
extraction and reroutes only the nets it changes. Both are handed off with their own views.

## RTL freeze

RTL freeze was declared at commit `9ae9211`. One change followed, at `50f9d47`, with its reason in the commit:
host reads of SRAM port 0 take a second cycle behind a port-0 clock gate, which mended run 09's setup miss of
−1.537 ns. The outline is fixed from the figures of the synthesized netlist:

| Figure | Value |
|---|---|
| scan-inserted standard-cell area at the floorplan | 662,012 um2 |
| macro area (seven SRAMs) | 1,616,466 um2 |
| utilization, cells and macros over core | 46.1% |
| core, width x height | 3,156.52 x 1,566.72 um (4.945 mm2) |
| die, width x height | 3,176.96 x 1,588.48 um (5.047 mm2, aspect 2:1) |

## Targets and measured results

Every figure below comes from run 19 (commit `e2e42b4`): its two sign-off runs and the project's checks on each
database. The frozen build is the flow's database on the kit as installed; the ECO build is that database
after `make eco`, timed with the update's Liberty and extraction.

| Target | Limit | Frozen build | ECO build |
|---|---|---|---|
| `products_per_sample` (workload) | at least 48 | 48 | 48 |
| `latency_spread_cycles` | 0 | 0 | 0 |
| `agc_latency_cycles` | at most 8 | 6 | 6 |
| bench runs | 12 pass, under 40 s | 12 pass (16 items) | 12 pass (16 items) |
| line and branch coverage | 90% | 99.84%, 99.86% | 99.84%, 99.86% |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 90% | 96.7%, 90% |
| planned cells | about 38,000 (ceiling 76,000 synthesized) | 94,807 after synthesis | same netlist |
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

## Open items

Sign-off reports nothing open for either build, and `signoff/pending` is empty. Known weaknesses:

- The clock tree is the tool's H-tree from a root buffer at each clock pin, with gates placed at their
  registers, leaf nets regrouped by position and one deliberate skew. A trunk planned along the band and
  non-default rules on the clock nets were not built, because the tree's repair stopped on ODB-0445 with a rule
  applied in earlier runs.
- The block is 2.5 times its planned 38,000 cells (runs/01-synthesis.rst).
- The specification gives no driver, load or shift-mode budget for the ports. The sign-off configurations set
  `buf_4`, 10 fF and the ADC side's 5 ns budget for them, as the SDC has.
- The SDC limits the SRAM output pins to 22 fF, but the worst pin of the frozen build is 26.39 fF (history bank 1
  `dout1[2]`, within the 27.56 fF Liberty limit), so the SDC limit is not taking effect in repair. The ECO buffers
  every SRAM output over 25 fF instead.
- The ECO runs no global routing. New nets take the guides of the nets they were cut from, and the detailed
  router routes within them. OpenROAD's antenna repair works from global routes, which the round does not
  have, so the antenna rounds of `eco/eco.tcl` have never run and may not work; no antenna violation has
  followed the ECO's routing.
- The ECO's hold buffers are `clkdlybuf4s50_1`, which the update does not ban.
- The abstract LEF gives each supply two pins with the same shapes (`VDD` and `VDD_feed`, `VSS` and `VSS_feed`),
  because the database holds the feed terminals beside the supply nets' own.
- The port-0 read check probes inside the design, which the sign-off bench does not allow, so it runs as the
  project's check with its own design copy, on RTL only.
- The repair stage on the routed database (`make route_repair`) is not part of the flow to GDS; its full
  reroute lost hold and slew in run 13.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, whose verdict is the only sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The sky130 kit must be in
`$PDK_ROOT`, the flow scripts' platform files in `$FLOW_HOME`, and `$PYTHON_EXE` must have the `klayout` module.
The flow reads the kit's and platform's files in place and copies none of them into the repository.

## Test command

    .ci/run

It checks the tools, then runs `make ci`, which took 24 minutes on a shared machine before coverage joined it:

1. `signoff run signoff/chador_dif.toml --only lock,design,bench,coverage,mutants` (the twelve testbench runs,
   coverage and the mutant draw).
2. The flow from synthesis through global placement and scan stitching, then `make stage-check`, which fails on a
   constraint that matches nothing, an unconstrained endpoint, a macro out of the core or unfixed, and a supply pin
   off the grid.
3. `signoff run signoff/chador_dif.toml --early` on the stitched database.
4. `make check-floorplan_targets-ci` on the same database (utilization, outline, macro rows, orientation, gaps and
   keep-outs, pin sides, routing layers, banned cells), and its bad input, a database with one macro turned, which
   must fail.

## Building

| Target | Result |
|---|---|
| `make synth` | `build/flow/chador_dif/1_synth.v` and the cell counts by unit |
| `make place` | floorplan, grid, global placement, scan stitching, repair and detailed placement, one database a stage |
| `make cts`, `make global_route`, `make route`, `make final`, `make gds` | the later stages, each from the one before |
| `make route_repair` | the repair stage on the routed database: extraction, clock-net sizing and splitting, buffers at SRAM inputs over the antenna ratio, electrical, setup and hold repair, routing again with antenna rounds and fill |
| `make kit-update`, `make kit-update-bad` | the kit update's Liberty without the banned cells and its extraction rules with met1 to met4 capacitance +12%, in `build/kit_update`, each checked, and the checks on bad inputs |
| `make eco` | the kit-update ECO on the final database (`ECO_START`), into `build/flow/chador_dif_eco`, with its changed-cell count (`make eco-check`); sign-off configuration `signoff/chador_dif_eco.toml` |
| `make handoff-eco` | the hand-off views of the ECO database, with the update's Liberty and extraction |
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
register that drives an SRAM input (`check-macro_inputs`), the count of cells that the kit update bans
(`check-banned_cells`), the floorplan targets (`check-floorplan_targets`), hold-buffer share (`check-hold_share`),
clock skew, insertion delay and port-register arrival (`check-clock_report`), the update's extraction rules and the
slow-corner timing with them (`check-rcx_rules`, `rcx-timing`), a shift through every scan chain
(`check-scan_shift`), the proof behind the shift mode's hold cut to functional D pins (`check-shift_d_pins`), and the order of port-0 host reads behind their multicycle (`check-port0_read`). `make signoff` runs them on the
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
