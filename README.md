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

Final layout of commit `5c6d598`, the database of the whole runs (and, bit for bit, of the clean-checkout run of `f5258f1`): SRAMs in grey, logic in blue, clock cells in red (`make picture`).

## Status

The block has been taken from RTL to GDS at full size (`LANES` = 6) and through whole sign-off runs in modes
`func` and `shift`. One `make signoff` from a clean clone of commit `f5258f1` rebuilt every stage, the whole
sign-off run and the project's checks in 2 h 18 min, and its routed database came out bit-equal to that of the
stage-by-stage build (runs/09-clean-checkout.rst). It is not signed off: the verdict is SIGNOFF OPEN, with 25
checks passed, among them function, coverage, mutants, gate-level simulation, equivalence, the RTL match,
structure, crossings, placement, the grid, routing, IR drop, DRC and LVS. Four stay open, each with its figure
in `signoff/pending`: setup on the SRAM port-0 read paths (-1.537 ns), slew and capacitance on long nets,
clock-pin slew and port-register skew, and two antenna nets. `runs/signoff.csv` holds the main figures of the
run on the same database, written by `signoff run --record`.

The ECO round (`make eco`, runs/10-eco.rst) closes setup and hold on the extracted parasitics before rerouting
(+0.053 ns and +0.052 ns) and mends the clock-pin slew and port-register skew by upsizing 114 tree buffers, but
every way of routing its changes tried so far left router shorts inside coefficient bank 0. The final stage
therefore still takes the routed database, and all figures here are from the database of run 09.

## RTL freeze

RTL freeze is declared at commit `9ae9211`, the last change to `rtl/`. After freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The figures that fix the outline are:

| Figure | Value |
|---|---|
| scan-inserted standard-cell area at the floorplan | 665,532 um2 |
| macro area (seven SRAMs) | 1,616,466 um2 |
| utilization, cells and macros over core | 46.0% |
| core, width x height | 3,147.32 x 1,574.88 um (4.957 mm2, aspect 2:1) |
| die, width x height | 3,167.56 x 1,596.64 um (5.057 mm2) |

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `products_per_sample` (workload) | at least 48 | 48 | whole sign-off, `5c6d598` |
| `latency_spread_cycles` | 0 | 0 | whole sign-off, `5c6d598` |
| `agc_latency_cycles` | at most 8 | 6 | whole sign-off, `5c6d598` |
| bench runs | 12 pass, under 40 s | 12 pass | whole sign-off, `5c6d598` |
| line and branch coverage | 90% | 100%, 100% (1,264 lines, 695 branches) | whole sign-off, `5c6d598` |
| mutants caught | 85% of 30, 70% of 20 | pass | whole sign-off, `5c6d598` |
| planned cells | about 38,000 (ceiling 76,000 synthesized) | 94,762 after synthesis | runs/01-synthesis.rst |
| utilization at the floorplan | 46% | 46.0% | `make check-floorplan_targets-ci`, `a3c32de` |
| placed WNS at ss_100C_1v60, `clk_core` | no worse than -0.625 ns | +0.020 ns | runs/03-placement.rst, `4b6949e` |
| scan chains | 8, lengths within 10% | 8 of 814 to 815 flops, 1 lockup latch | runs/03-placement.rst, `4b6949e` |
| cells that the kit update bans | 0 | 0 | every stage report, `5c6d598` |
| global routing overflow | 0 | 0 | runs/06-route-timing.rst, `a3c32de` |
| router violations | 0 | 0 | runs/07-first-pass.rst, `5c6d598` |
| antenna | 0 | 2 nets | whole sign-off, `5c6d598` |
| setup, `func`, ss (SRAM paths are estimates) | at least 0 | -1.537 ns, 41 endpoints | whole sign-off, `5c6d598` |
| hold, `shift`, ss | at least 0 | -3.73 ns on functional D pins; +0.038 ns with the cut of `08b1301` | whole sign-off and `--only slack`, `5c6d598` |
| static IR drop per rail (estimate, SRAMs at 5 mW) | 3% | 0.80% (14.4 mV) on VDD | whole sign-off, `5c6d598` |
| LVS | clean | clean | whole sign-off, `5c6d598` |
| DRC (kit's KLayout deck, density not checked) | clean | clean | whole sign-off, `5c6d598` |
| power on the workload (estimate, SRAMs at 5 mW) | none set | 131.5 mW (macros 60.9, clock 17.2) | whole sign-off, `5c6d598` |
| hold-buffer share of cell area | under 8% | 0.03% | `make checks`, `5c6d598` |
| `clk_core` port registers against the mean arrival | 3% of the period (0.375 ns) | +0.389 ns on 2 registers | `make checks`, `5c6d598` |
| setup at ss with the update's extraction rules | at least 0 | -1.962 ns (`clk_core`), -0.526 ns (`hclk`) | `make rcx-timing`, `5c6d598` |
| scan shift through all 8 chains | intact | 418-bit pattern intact | `make checks`, `5c6d598` |
| unknown control outputs after reset (R2) | 0 | 0 | `make checks`, `5c6d598` |

Slack on paths that start or end at an SRAM rests on the SRAMs' typical-only Liberty, derated 10%, so those
figures are estimates, as are power and IR drop, which count each SRAM at its stated 5 mW.

## Open items

Each open item has a row in `signoff/pending`.

- Setup at ss misses by 1.537 ns on the coefficient banks' port-0 read data. The north-strip blockage that
  cleared global routing also kept the capture registers 1.4 mm from the pins (runs/07-first-pass.rst). An
  exclusive region for them stopped global placement, and moving them beside the pins congested the strip again
  (runs/08-port0-fence.rst). Neither change was kept.
- The ECO round repairs on the kit's max and min RC extraction without the earlier crash: `repair_design` mends
  the port-0 nets, and upsizing the overloaded tree buffers moves the late branch of `u_regs.restart` and of the
  port registers forward, which `repair_timing` alone could not mend. Routing its changes, incrementally or in
  full, left 108 to 150 met1 and met2 shorts inside coefficient bank 0, and the full reroute left 896 global
  overflows and stopped in its first antenna round (DRT-0352). The cause near that bank's port-0 pins is not yet
  found, so the round is not part of the final database (runs/10-eco.rst).
- Slew and capacitance miss on long port-0 nets and on nets that took antenna diodes; no electrical repair runs
  after the antenna rounds. Two antenna nets remain after three rounds.
- The whole run's shift-mode hold misses (-3.73 ns) ended at functional D pins, and its crossings miss was
  `design.json` calling `hresetn` synchronous. `shift.sdc` now cuts hold from registers to those pins, proved by
  `check-shift_d_pins`, and `hresetn` is declared asynchronous. A run of `--only crossings,exceptions,slack` on the
  same final database then passed crossings and exceptions, with shift hold at +0.038 ns.
- Clock-pin slew at typical (461.7 ps on 98 pins behind the notch seeder's gate) and `clk_core` port-register
  skew (0.605 ns on 30 of 79) miss their limits.
- The block is 2.5 times its planned 38,000 cells (runs/01-synthesis.rst).
- The specification gives no driver, load or shift-mode budget for the ports. The sign-off configuration sets
  `buf_4`, 10 fF and the ADC side's 5 ns budget for them, as the SDC has.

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
| `make eco` | the ECO round on the routed database: extraction, clock-buffer sizing, electrical, setup and hold repair, rerouting of the changed nets, antenna rounds and fill |
| `make signoff` | the flow to GDS from a clean checkout, the whole sign-off run, then the project's checks |
| `make handoff` | GDS, abstract LEF, netlists, SPEF at max and min RC, sign-off SDCs, Liberty per corner |
| `make checks`, `make checks-bad` | the project's own checks, and each one on its bad input |
| `make signoff-function` | the sign-off tool's function group with coverage |
| `make picture` | `runs/layout.png` from the final DEF |

Each stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder. On 15 cores
the flow took about 16 minutes to the tree, 7 for global routing, 41 for detailed routing with its antenna rounds,
and the whole sign-off run about 40 minutes; one `make signoff` from a clean checkout took 2 h 18 min.

## Checks

The sign-off tool makes every check of its groups (function, logic, timing, layout, decks, project). The project's
own scripts cover what it does not: the four-state reset simulation (`check-reset_x`), no asynchronous reset on a
register that drives an SRAM input (`check-macro_inputs`), the count of cells that the kit update bans
(`check-banned_cells`), the floorplan targets (`check-floorplan_targets`), hold-buffer share (`check-hold_share`),
clock skew, insertion delay and port-register arrival (`check-clock_report`), the update's extraction rules and the
slow-corner timing with them (`check-rcx_rules`, `rcx-timing`), a shift through every scan chain
(`check-scan_shift`), and the proof behind the shift mode's hold cut to functional D pins (`check-shift_d_pins`). Flat timing across a hierarchy does not apply, because the block has one level.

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
