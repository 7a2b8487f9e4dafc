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

Final layout of run 15, commit `54c2b83`: SRAMs in grey, logic in blue, clock cells in red (`make picture`).

## Status

RELEASE_STATUS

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

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `products_per_sample` (workload) | at least 48 | 48 | run 15, `54c2b83` |
| `latency_spread_cycles` | 0 | 0 | run 15, `54c2b83` |
| `agc_latency_cycles` | at most 8 | 6 | run 15, `54c2b83` |
| bench runs | 12 pass, under 40 s | 12 pass (16 items) | run 15, `54c2b83` |
| line and branch coverage | 90% | 99.84%, 99.86% | run 15, `54c2b83` |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 90% | run 15, `54c2b83` |
| planned cells | about 38,000 (ceiling 76,000 synthesized) | 94,807 after synthesis | run 15, `54c2b83` |
| die area | 5.03 to 5.06 mm2 | 5.047 mm2 | run 15, `54c2b83` |
| die aspect | 1.995 to 2.005 | 2.000 | run 15, `54c2b83` |
| utilization at the floorplan | 46% | 46.1% | `make check-floorplan_targets-ci`, `f3afe50` |
| scan chains | 8, lengths within 10% | 8 chains, 418-bit pattern intact | `make checks`, run 15, `54c2b83` |
| cells that the kit update bans | 0 | 0 | `make checks`, run 15, `54c2b83` |
| global routing overflow | 0 | 0 | run 15, `54c2b83` |
| router violations | 0 | 0 | run 15, `54c2b83` |
| antenna | 0 | 0 nets | run 15, `54c2b83` |
| setup, `func`, ss (SRAM paths are estimates) | at least 0 | +0.250 ns | run 15, `54c2b83` |
| hold, all modes and corners | at least 0 | +0.034 ns (ff) | run 15, `54c2b83` |
| slew at ss | 0.75 ns | 0 pins over, worst 0.486 ns | run 15, `54c2b83` |
| clock-pin slew at typical | 150 ps | 0 pins over, worst 93.3 ps | run 15, `54c2b83` |
| `clk_core` port registers against the mean arrival (sign-off) | 0.5 ns | 0.360 ns | run 15, `54c2b83` |
| `clk_core` port registers against the mean arrival (project) | 0.375 ns | +0.284 ns | `make checks`, run 15, `54c2b83` |
| static IR drop per rail (estimate, SRAMs at 5 mW) | 3% | 0.81% (14.5 mV) on VSS | run 15, `54c2b83` |
| LVS | clean | clean | run 15, `54c2b83` |
| DRC (kit's KLayout deck, density not checked) | clean | clean | run 15, `54c2b83` |
| power on the workload (estimate, SRAMs at 5 mW) | none set | 119.6 mW (macros 48.3, clock 18.4) | run 15, `54c2b83` |
| hold-buffer share of cell area | under 8% | 0.05% | `make checks`, run 15, `54c2b83` |
| setup at ss with the update's extraction rules (frozen build) | at least 0 after the ECO | −0.019 ns (`clk_core`), +0.396 ns (`hclk`) | `make rcx-timing`, run 15, `54c2b83` |
| unknown control outputs after reset (R2) | 0 | 0 | `make checks`, run 15, `54c2b83` |
| port-0 host reads captured two edges after the read edge | every read | every read, seven bad patches each fail | `make check-port0_read`, run 15, `54c2b83` |
| ECO: changed standard cells (signed database) | under 5% | 0.03% | `make eco`, run 17, `c258657` |
| ECO: setup at ss with the update's extraction (signed database) | at least 0 | +0.074 ns | `make eco`, run 17, `c258657` |
| ECO: whole sign-off | SIGNOFF PASS | not run; partial run fails routing (11 open nets), parasitics, electrical | run 17, `c258657` |

Slack on paths that start or end at an SRAM rests on the SRAMs' typical-only Liberty, derated 10%, so those
figures are estimates, as are power and IR drop, which count each SRAM at its stated 5 mW.

## Open items

Sign-off reports nothing open for the frozen build, and `signoff/pending` is empty. Open besides:

- Kit-update ECO: the script leaves the nets of buffers that repair adds unrouted (11 hold buffers in run 17),
  and one SRAM read-data net passes the macro's 27.56 fF limit with the update's capacitance; it needs a buffer
  beside the pin. No whole ECO sign-off run exists, and `make signoff` does not yet rebuild the ECO. The frozen
  build misses setup by 19 ps at ss with the update's capacitance (`make rcx-timing`); the ECO repairs it.
- Hand-off views of the ECO database were not written, and release 1.0 is not named.
- doc/integration.rst still gives run 12's figures (pins, clock arrivals, IR, power) and calls the block unsigned;
  it has not been redone from run 15.
- The clock tree is the tool's H-tree from a root buffer at each clock pin, with gates placed at their
  registers, leaf nets regrouped by position and one deliberate skew. A trunk planned along the band and
  non-default rules on the clock nets were not built, because the tree's repair stopped on ODB-0445 with a rule
  applied in earlier runs.
- The block is 2.5 times its planned 38,000 cells (runs/01-synthesis.rst).
- The specification gives no driver, load or shift-mode budget for the ports. The sign-off configuration sets
  `buf_4`, 10 fF and the ADC side's 5 ns budget for them, as the SDC has.
- The SDC limits the SRAM output pins to 22 fF, but the worst pin at sign-off is 26.39 fF (history bank 1
  `dout1[2]`, within the 27.56 fF Liberty limit), so the SDC limit is not taking effect in repair.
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
| `make signoff` | the flow to GDS from a clean checkout, the whole sign-off run, then the project's checks |
| `make handoff` | GDS, abstract LEF, netlists, SPEF at max and min RC, sign-off SDCs, Liberty per corner |
| `make checks`, `make checks-bad` | the project's own checks, and each one on its bad input |
| `make signoff-function` | the sign-off tool's function group with coverage |
| `make picture` | `runs/layout.png` from the final DEF |

Each stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder. One `make
signoff` from a clean checkout of `54c2b83` (run 15) took 92 minutes to GDS on 15 cores, about 40 minutes of
sign-off and 20 of project checks, 2 h 32 min in all, with a shared machine for part of it.

## Checks

The sign-off tool makes every check of its groups (function, logic, timing, layout, decks, project). The project's
own scripts cover what it does not: the four-state reset simulation (`check-reset_x`), no asynchronous reset on a
register that drives an SRAM input (`check-macro_inputs`), the count of cells that the kit update bans
(`check-banned_cells`), the floorplan targets (`check-floorplan_targets`), hold-buffer share (`check-hold_share`),
clock skew, insertion delay and port-register arrival (`check-clock_report`), the update's extraction rules and the
slow-corner timing with them (`check-rcx_rules`, `rcx-timing`), a shift through every scan chain
(`check-scan_shift`), the proof behind the shift mode's hold cut to functional D pins (`check-shift_d_pins`), and the order of port-0 host reads behind their multicycle (`check-port0_read`). Flat timing across a hierarchy does not apply, because the block has one level.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking testbench and SRAM simulation models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (`python3 model/gen_cases.py`) |
| `flow/` | the flow's Tcl library (`lib/`) and the block's setup, floorplan, grid and constraint files |
| `signoff/` | the locked limits, the sign-off configuration and the list of open items |
| `scripts/`, `mk/` | the project's own checks |
| `runs/` | run records, the run table and the layout picture |
