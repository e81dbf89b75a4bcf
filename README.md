# vdb: video digitizer back end

`vdb_top` is the back end of a triple-channel component video digitizer for
a projector input chip. Each 115 MHz core cycle it takes two 10-bit samples
per channel (230 MSPS), separates sync, corrects offset and gain, resamples
every channel line-locked onto the pixel grid of the detected format and
writes two 12-bit pixels into a line FIFO of twelve SRAMs, which the scaler
reads as pixel pairs on its own clock. It is one flat IHP SG13G2 layout with
eight staggered-shift scan chains and memory BIST.

![Final layout of release 2.0](runs/vdb_layout.png)

The picture shows the final layout of release 2.0 (run r13), drawn 800 px
wide from its GDS by `make layout-picture` (`scripts/layout_picture.py`).

A release is signed off by `make signoff`, which rebuilds it from a clean
clone of its release commit and runs the installed sign-off command
`signoff` (configured in `signoff/`) and the project's own checks. Release
2.0 is commit `0d1c40d` (tag `v2.0`) and is **signed off**. Its run ended
in SIGNOFF PASS, every own check and hand-off check passed, and `signoff
run --release` on the same build also gave SIGNOFF PASS
(`runs/r13_release_2_0.rst`). Release 2.1 is not signed off yet.

## Targets and results

Each column comes from the `make signoff` run of the release commit.
Older releases' figures are in their records in `runs/`.

| target | limit | 2.0 (r13) |
| --- | --- | --- |
| core clock setup, 1.08 V 125 C, 5% OCV | 8.695 ns | +1.950 ns |
| pixel clock setup | 12.121 ns | met, in the same slack |
| scan clock, shift and capture | 40 ns | +3.746 ns |
| hold, every mode, fast corner (1.32 V, -40 C) | 0 | +0.124 ns |
| reset release at the synchronizers | half a period | recovery +1.907 and +4.590 ns (slow), removal +0.180 and +0.120 ns (fast) |
| port budgets (ADC 4.35, pixels 4.85, register port 3.9 ns) | as given | pass, port skew 0.126 ns |
| ADC register to FIFO write | at most 12, equal in every run | 12, spread 0 |
| pixels per core cycle per channel | at least 2.0 | 2.0 |
| placed cells | about 32,000 (ceiling 64,000) | 49,618 with 480 spare cells and 120 spare ties, 40,937 synthesized |
| cell area | - | 827,011 um2, spares 7,969 um2 of it |
| outline | about 2:1, die at most 3.7 mm2 | core 2,650.08 x 1,311.66 um, die 2,690.40 x 1,357.02 um (3.65 mm2), pins of release 1.3 |
| starting utilization (own check) | 52% | 51.97% |
| scan chains (own check) | 8, within 5% | 838 to 863 flops, 2.98% apart, pixel share 12.82% |
| scan shift, final netlist (own check) | pass | pass |
| memory BIST, final netlist (own check) | pass | `mbist_done` on pixel clock 10,252, no fail |
| four-state reset (own check) | no unknown output | pass on RTL and netlist |
| review bench (own check) | pass | eight cases pass on `rtl/` and the final netlist |
| static IR drop, workload | 1.6% | 0.47% (5.6 mV) at 55.28 mW |
| static IR drop, shift (own check) | 2% | 0.33% (4.0 mV) at 34.90 mW |
| clock skew at the flops (own check) | 300 ps | 109 ps core, 84 ps pixel, 154 ps group B in shift |
| signal layers | Metal1 to Metal5 | pass |
| DRC, LVS, antennas | clean | 0 markers, LVS pass, 0 antenna violations |
| testbench, twelve runs | pass | 12 of 12 |
| gate simulation, both netlists | pass | 24 of 24 |
| coverage | 90% lines and branches | 98.2% lines, 97.1% branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan | built and checked |
| timing models against flat layout (own check) | 50 ps | 14.8 ps at most in 12 cases |
| scan capture, final scan netlist (own check) | no difference | 72 patterns, 0 wrong |
| stuck-at coverage of capture (own check) | - | 87.1% of 1,000 sampled faults |
| ECO stage with no patch (own check) | base unchanged | netlist and DEF equal to the base |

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
