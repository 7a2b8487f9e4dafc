# Chador-DIF

Chador-DIF is the digital IF receiver of a low-power radio SoC. It takes real 12-bit samples from the IF ADC at
80 MS/s and delivers complex 16+16-bit baseband samples to the demodulator. An NCO mixer and a fifth-order CIC
filter bring the stream to 10 MS/s. IQ correction, a bank of eight tracking notches and a FIR engine on six
multiply-accumulate lanes with seven SRAMs follow. Three AGC loops set the 7-bit VGA gain word and a digital gain on
the output, and a host reaches registers and memories through an AHB-Lite slave on its own clock.

The block is one flat level, `chador_dif`, in sky130hd at 80 MHz. The specification is in [doc/plan.rst](doc/plan.rst),
the ports, registers and memory map in [doc/interface.rst](doc/interface.rst), and the review findings with the
test or run that covers each one in [doc/design_review.rst](doc/design_review.rst).

![placed layout](runs/layout.png)

Detailed placement of commit `4b6949e`: SRAMs in grey, logic in blue, clock cells in red (`flow/lib/layout_picture.py`).

## Status

The RTL, the bit-exact model, the testbench and the flow through detailed placement are complete at full size
(`LANES` = 6). The placed block meets its 80 MHz period at ss_100C_1v60 before the clock tree (commit `4b6949e`,
runs/03-placement.rst). After the clock tree and its repair at both corners the functional paths
still have +0.002 ns and hold is clean with 70 hold buffers (commit `bfc0774`, runs/04-clock-tree.rst). There is
no routed database, GDS or whole sign-off run yet, so the block is not signed off, and RTL freeze has not been
declared.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `products_per_sample` (workload) | at least 48 | 48 | signoff bench, `a523fb5` |
| `latency_spread_cycles` | 0 | 0 | signoff bench, `a523fb5` |
| `agc_latency_cycles` | at most 8 | 6 | signoff bench, `a523fb5` |
| bench runs | 12 pass, under 40 s | 12 pass, 24 s | signoff bench, `a523fb5` |
| line and branch coverage | 90% | 99.8%, 99.9% | runs/02-function.rst, `a523fb5` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | runs/02-function.rst, `a523fb5` |
| planned cells | about 38,000 (ceiling 76,000) | 94,762 after synthesis, 102,530 placed | runs/01, runs/03, `4b6949e` |
| utilization at the floorplan | 46% | 46.0% | runs/03-placement.rst, `4b6949e` |
| core outline, 2:1 | from 46% | 3,147.32 x 1,574.88 um (die 3,167.56 x 1,596.64 um) | runs/03-placement.rst, `4b6949e` |
| placed WNS at ss_100C_1v60, `clk_core` | no worse than -0.625 ns | +0.020 ns, TNS 0 | runs/03-placement.rst, `4b6949e` |
| scan chains | 8, lengths within 10% | 8 of 814 to 815 flops, 1 lockup latch | runs/03-placement.rst, `4b6949e` |
| cells that the kit update bans | 0 | 0 | every stage report, `4b6949e` |
| setup after the tree and repair, `clk_core` | at least 0 | +0.002 ns on functional paths; -0.830 ns on one shift path at 80 MHz | runs/04-clock-tree.rst, `bfc0774` |
| hold after the tree, both corners | at least 0 | 0.000 ns, 70 hold buffers | runs/04-clock-tree.rst, `bfc0774` |
| global routing overflow | 0 | 37 | runs/05-global-route.rst, `bfc0774` |
| IR drop, setup and hold after routing, DRC, LVS | sign-off limits | not run | none yet |

Slack on paths that start or end at an SRAM rests on the SRAMs' typical-only Liberty, derated 10%, so those
figures are estimates.

## Open items

Each open item has a row in `signoff/pending`.

- Routing, extraction, GDS, IR drop, DRC, LVS and the whole sign-off run in `func` and `shift` have not run.
  The clock tree holds on estimated wires (runs/04-clock-tree.rst), with a mean insertion of about 6.5 ns at the
  slow corner and one shift path at -0.83 ns in the flow's functional timing.
- Gate-level simulation, equivalence, structure and crossings need the final netlist and have not run. The
  `[[crossing]]` entries are drafts.
- The block is 2.5 times its planned 38,000 cells. The notch datapath and the five units on ABC's delay mapper
  are the largest growth (runs/01-synthesis.rst, runs/03-placement.rst). `LANES` = 7 and 8 were estimated, not
  built.
- The specification gives no driver, load or shift-mode budget for the ports. The sign-off configuration sets
  `buf_4`, 10 fF and the ADC side's 5 ns budget for them, as the SDC has.
- Global routing left 37 overflows in the gcell row that the north macros' top edge enters by 0.8 um, where
  their port-0 pins are. With the edge on the gcell boundary the pins were trapped and 82 overflows remained, so
  that change was dropped (runs/05-global-route.rst). Detailed routing waits for a north-row position or strip
  width that routes clean.
- The mutant survivors that no bench input reaches are listed in runs/02-function.rst.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, whose verdict is the only sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The sky130 kit must be in
`$PDK_ROOT`, the flow scripts' platform files in `$FLOW_HOME`, and `$PYTHON_EXE` must have the `klayout` module.
The flow reads the kit's and platform's files in place and copies none of them into the repository.

## Test command

    .ci/run

It checks the tools, then runs `make ci`, which took 24 minutes on a shared machine:

1. `signoff run signoff/chador_dif.toml --only lock,design,bench,mutants` (the twelve testbench runs and the
   mutant draw).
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
| `make cts`, `make global_route`, `make route`, `make gds` | the later stages, each from the one before |
| `make checks`, `make checks-bad` | the project's own checks, and each one on its bad input |
| `make signoff-function` | the sign-off tool's function group |

Each stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.

## Checks

The sign-off tool makes every check of its groups (function, logic, timing, layout, decks, project). The project's
own scripts cover what it does not: the four-state reset simulation (`check-reset_x`), no asynchronous reset on a
register that drives an SRAM input (`check-macro_inputs`), the count of cells that the kit update bans
(`check-banned_cells`), the floorplan targets (`check-floorplan_targets`), hold-buffer share (`check-hold_share`),
clock skew, insertion delay and port-register arrival (`check-clock_report`), the update's extraction rules and the
slow-corner timing with them (`check-rcx_rules`, `rcx-timing`) and a shift through every scan chain
(`check-scan_shift`). Flat timing across a hierarchy does not apply, because the block has one level.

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
