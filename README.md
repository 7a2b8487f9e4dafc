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

## Status

@STATUS@

## Targets and measured results

@TABLE@

## Open items

@OPEN@

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, whose verdict is the only sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The sky130 kit must be in
`$PDK_ROOT`, the flow scripts' platform files in `$FLOW_HOME`, and `$PYTHON_EXE` must have the `klayout` module.
The flow reads the kit's and platform's files in place and copies none of them into the repository.

## Test command

    .ci/run

It checks the tools, then runs `make ci`:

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
