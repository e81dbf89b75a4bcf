# vdb: video digitizer back end

`vdb_top` is the back end of a triple-channel component video digitizer for
a projector input chip. Each 115 MHz core cycle it takes two 10-bit samples
per channel (230 MSPS), separates sync, corrects offset and gain, resamples
every channel line-locked onto the pixel grid of the detected format and
writes two 12-bit pixels into a line FIFO of twelve SRAMs, which the scaler
reads as pixel pairs on its own clock. It is one flat IHP SG13G2 layout with
eight staggered-shift scan chains and memory BIST.

![Final layout of release 2.1](runs/vdb_layout.png)

The picture shows the final layout of release 2.1, which is that of release
2.0 (runs r13 and r14), drawn 800 px wide from its GDS by `make
layout-picture` (`scripts/layout_picture.py`).

A release is signed off by `make signoff`, which rebuilds it from a clean
clone of its release commit and runs the installed sign-off command
`signoff` (configured in `signoff/`), the project's own and hand-off checks
and every check's bad input. Release 2.1 is commit `90aef4a` (tag `v2.1`)
and is **signed off**: its whole run and `signoff run --release` ended in
SIGNOFF PASS and every own check passed (`runs/r14_release_2_1.rst`). It
keeps the layout of release 2.0 (`0d1c40d`, tag `v2.0`), with a LEF whose
obstructions cover Metal1 to Metal5 whole and a metal-only ECO stage that
maps new registers onto spare flops.

## Targets and results

Each column comes from the `make signoff` run of the release commit.
Older releases' figures are in their records in `runs/`.

| target | limit | 2.1 (r14) | 2.0 (r13) |
| --- | --- | --- | --- |
| core clock setup, 1.08 V 125 C, 5% OCV | 8.695 ns | +1.950 ns | +1.950 ns |
| pixel clock setup | 12.121 ns | met, in the same slack | met, in the same slack |
| scan clock, shift and capture | 40 ns | +3.746 ns | +3.746 ns |
| hold, every mode, fast corner (1.32 V, -40 C) | 0 | +0.124 ns | +0.124 ns |
| reset release at the synchronizers | half a period | same as 2.0 | recovery +1.907 and +4.590 ns (slow), removal +0.180 and +0.120 ns (fast) |
| port budgets (ADC 4.35, pixels 4.85, register port 3.9 ns) | as given | pass, port skew 0.126 ns | pass, port skew 0.126 ns |
| ADC register to FIFO write | at most 12, equal in every run | 12, spread 0 | 12, spread 0 |
| pixels per core cycle per channel | at least 2.0 | 2.0 | 2.0 |
| placed cells | about 32,000 (ceiling 64,000) | same as 2.0 | 49,618 with 480 spare cells and 120 spare ties, 40,937 synthesized |
| cell area | - | same as 2.0 | 827,011 um2, spares 7,969 um2 of it |
| outline | about 2:1, die at most 3.7 mm2 | same as 2.0 | core 2,650.08 x 1,311.66 um, die 2,690.40 x 1,357.02 um (3.65 mm2), pins of release 1.3 |
| starting utilization (own check) | 52% | 51.97% | 51.97% |
| scan chains (own check) | 8, within 5% | same as 2.0 | 838 to 863 flops, 2.98% apart, pixel share 12.82% |
| scan shift, final netlist (own check) | pass | pass | pass |
| memory BIST, final netlist (own check) | pass | same as 2.0 | `mbist_done` on pixel clock 10,252, no fail |
| four-state reset (own check) | no unknown output | pass on RTL and netlist | pass on RTL and netlist |
| review bench (own check) | pass | nine cases pass on `rtl/` and the final netlist | eight cases pass on `rtl/` and the final netlist |
| static IR drop, workload | 1.6% | same as 2.0 | 0.47% (5.6 mV) at 55.28 mW |
| static IR drop, shift (own check) | 2% | same as 2.0 | 0.33% (4.0 mV) at 34.90 mW |
| clock skew at the flops (own check) | 300 ps | same as 2.0 | 109 ps core, 84 ps pixel, 154 ps group B in shift |
| signal layers | Metal1 to Metal5 | pass | pass |
| DRC, LVS, antennas | clean | same as 2.0 | 0 markers, LVS pass, 0 antenna violations |
| testbench, twelve runs | pass | 12 of 12 | 12 of 12 |
| gate simulation, both netlists | pass | 24 of 24 | 24 of 24 |
| coverage | 90% lines and branches | same as 2.0 | 98.2% lines, 97.1% branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan | built and checked, LEF covers Metal1 to Metal5 whole | built and checked |
| timing models against flat layout (own check) | 50 ps | same as 2.0 | 14.8 ps at most in 12 cases |
| scan capture, final scan netlist (own check) | no difference | 72 patterns, 0 wrong | 72 patterns, 0 wrong |
| stuck-at coverage of capture (own check) | - | same as 2.0 | 87.1% of 1,000 sampled faults |
| ECO stage with no patch (own check) | base unchanged | netlist and DEF equal to the base; test patch with two new registers on spare flops proved equal | netlist and DEF equal to the base |

## What stays open

Nothing stands in `signoff/pending`. Outside the sign-off bars:

* The cell count is over the plan's 32,000 at the smallest `TAPS` of 4,
  inside the ceiling (`doc/plan.rst`, Size).
* `tb/pending` lists one mutant that the locked bench misses, and
  `doc/verification.rst` the bench's known gaps.
* The models carry no arc for `test_mode` or `mbist_en`, and the slow and
  fast constraints and models rest on scaled typical parasitics, so they
  are estimates.
* Metal density was not checked, and metal fill is left to the chip.
* The ECO stage takes no register behind a clock gate, and the LEF's pin
  openings follow the technology rules without a chip router's trial
  (`runs/r14_release_2_1.rst`).
* No ATPG patterns are generated, capture runs at 25 MHz, and the capture
  coverage is a sampled estimate (`doc/test_procedure.rst`).

## Documents

| document | contents |
| --- | --- |
| `doc/plan.rst` | specification, floorplan, budgets, build flow |
| `doc/interface.rst` | pins, register port, registers, test mode, memory BIST |
| `doc/design_review.rst` | design review findings, fixes and tests |
| `doc/integration.rst` | notes for the chip, views, release changes |
| `doc/test_procedure.rst` | scan and memory BIST test procedure |
| `doc/verification.rst` | testbench runs, review bench, mutants, known gaps |
| `runs/runs.rst` | table of the runs, with a record of each |
| `eco/README.rst` | patches of a metal-only ECO |
| `tools/README.rst` | tool versions and which tool runs each step |
| `signoff/` | sign-off configurations and the specification's limits |

## Use

`make test` is the test command, and CI runs `.ci/run`, which calls it.
Targets, folders and settings are described in `doc/plan.rst` (Build and
flow), and the tools in [tools/README.rst](tools/README.rst).
