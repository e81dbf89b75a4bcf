# vdb: video digitizer back end

`vdb_top` is the back end of a triple-channel component video digitizer for
a projector input chip. Each 115 MHz core cycle it takes two 10-bit samples
per channel (230 MSPS), separates sync, corrects offset and gain, resamples
every channel line-locked onto the pixel grid of the detected format and
writes two 12-bit pixels into a line FIFO of twelve SRAMs, which the scaler
reads as pixel pairs on its own clock. It is one flat IHP SG13G2 layout with
eight staggered-shift scan chains and memory BIST.

![Final layout of releases 2.0 to 2.2](runs/vdb_layout.png)

The picture shows the final layout of releases 2.0 to 2.2 (runs r13 to r15)
without its fill, drawn 800 px wide from its GDS by `make layout-picture`
(`scripts/layout_picture.py`).

A release is signed off by `make signoff`, which rebuilds it from a clean
clone of its release commit and runs the installed sign-off command
`signoff` (configured in `signoff/`), the project's own and hand-off checks
and every check's bad input. Release 2.2 is commit `083cb66` (tag `v2.2`)
and is **signed off**: its whole run and `signoff run --release` ended in
SIGNOFF PASS with the kit's density rules on, and every own check passed
(`runs/r15_release_2_2.rst`). It keeps the layout of releases 2.0 and 2.1
and hands it over filled on every layer that the density rules count, with
a LEF that covers every routing layer whole. The metal-only ECO stage fills
again where it reroutes.

## Targets and results

Each column comes from the `make signoff` run of the release commit.
Older releases' figures are in their records in `runs/`.

| target | limit | 2.2 (r15) | 2.1 (r14) |
| --- | --- | --- | --- |
| core clock setup, 1.08 V 125 C, 5% OCV | 8.695 ns | +1.950 ns | +1.950 ns |
| pixel clock setup | 12.121 ns | met, in the same slack | met, in the same slack |
| scan clock, shift and capture | 40 ns | +3.746 ns | +3.746 ns |
| hold, every mode, fast corner (1.32 V, -40 C) | 0 | +0.124 ns | +0.124 ns |
| timing with fill, grounded (own check) | no slack below 0 | every slack positive; setup 0.017 ns (func) to 0.249 ns (shift) less, hold 9 ps less at most | not measured |
| reset release at the synchronizers | half a period | recovery +1.907 and +4.590 ns (slow), removal +0.180 and +0.120 ns (fast) | the same |
| port budgets (ADC 4.35, pixels 4.85, register port 3.9 ns) | as given | pass, port skew 0.126 ns | pass, port skew 0.126 ns |
| ADC register to FIFO write | at most 12, equal in every run | 12, spread 0 | 12, spread 0 |
| pixels per core cycle per channel | at least 2.0 | 2.0 | 2.0 |
| placed cells | about 32,000 (ceiling 64,000) | 49,618 with 480 spare cells and 120 spare ties, 40,937 synthesized | the same |
| cell area | - | 827,011 um2, spares 7,969 um2 of it | the same |
| outline | about 2:1, die at most 3.7 mm2 | core 2,650.08 x 1,311.66 um, die 2,690.40 x 1,357.02 um (3.65 mm2) | the same |
| starting utilization (own check) | 52% | 51.97% | 51.97% |
| scan chains (own check) | 8, within 5% | 838 to 863 flops, 2.98% apart, pixel share 12.82% | the same |
| scan shift, final netlist (own check) | pass | pass | pass |
| memory BIST, final netlist (own check) | pass | `mbist_done` on pixel clock 10,252, no fail | the same |
| four-state reset (own check) | no unknown output | pass on RTL and netlist | pass on RTL and netlist |
| review bench (own check) | pass | nine cases pass on `rtl/` and the final netlist | the same |
| static IR drop, workload | 1.6% | 0.47% (5.6 mV) at 55.28 mW | the same |
| static IR drop, shift (own check) | 2% | 0.33% (4.0 mV) at 34.90 mW | the same |
| clock skew at the flops (own check) | 300 ps | 109 ps core, 84 ps pixel, 154 ps group B in shift | the same |
| signal layers | Metal1 to Metal5 | pass | pass |
| fill | every counted layer | Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, 331,447 shapes | none |
| density, global (kit's rules) | Activ 35-55%, GatPoly at least 15%, metals 35-60%, top metals 25-70% | Activ 40.4%, GatPoly 21.5%, Metal1 to Metal5 38.1 to 43.0%, top metals 34.5 and 34.7% | not checked (Activ 31.3%, Metal2 14.9% unfilled) |
| density, 800 um windows (kit's rules) | Activ 25-65%, metals 25-75% | Activ 37.5 to 44.5%, metals 26.3 to 50.7% | not checked |
| DRC with density, LVS, antennas | clean | 0 markers, LVS pass, 0 antenna violations | 0 markers without density, LVS pass, 0 antenna violations |
| testbench, twelve runs | pass | 12 of 12 | 12 of 12 |
| gate simulation, both netlists | pass | 24 of 24 | 24 of 24 |
| coverage | 90% lines and branches | 98.2% lines, 97.1% branches | the same |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan | built and checked, GDS filled, LEF covers every routing layer whole | built and checked, LEF covers Metal1 to Metal5 whole |
| timing models against flat layout (own check) | 50 ps | 14.8 ps at most in 12 cases | the same |
| scan capture, final scan netlist (own check) | no difference | 72 patterns, 0 wrong | 72 patterns, 0 wrong |
| stuck-at coverage of capture (own check) | - | 87.1% of 1,000 sampled faults | the same |
| ECO stage with no patch (own check) | base unchanged | netlist, DEF and filled GDS equal to the base | netlist and DEF equal to the base |
| ECO test patch with fill (own check) | refill passes the fill check and density | frozen, drc with density, lvs and slack pass (a run of its own, r15) | not filled |

## What stays open

Nothing stands in `signoff/pending`. Outside the sign-off bars:

* The cell count is over the plan's 32,000 at the smallest `TAPS` of 4,
  inside the ceiling (`doc/plan.rst`, Size).
* `tb/pending` lists one mutant that the locked bench misses, and
  `doc/verification.rst` the bench's known gaps.
* The models carry no arc for `test_mode` or `mbist_en`, and the slow and
  fast constraints and models rest on scaled typical parasitics, so they
  are estimates.
* The sign-off's extraction does not see the fill, so its slacks are
  those of the layout without fill. The fill's timing effect comes from the
  flow's own extraction with the fill taken as grounded (`doc/plan.rst`,
  Fill).
* The ECO stage takes no register behind a clock gate, and the LEF's pin
  openings follow the technology rules without a chip router's trial
  (`runs/r14_release_2_1.rst`). The chip routes nothing over the block.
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
