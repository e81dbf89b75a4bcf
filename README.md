# vdb: video digitizer back end

`vdb_top` is the back end of a triple-channel component video digitizer for
a projector input chip. Each 115 MHz core cycle it takes two 10-bit samples
per channel (230 MSPS), separates sync, corrects offset and gain, resamples
every channel line-locked onto the pixel grid of the detected format and
writes two 12-bit pixels into a line FIFO of twelve SRAMs, which the scaler
reads as pixel pairs on its own clock. It is one flat IHP SG13G2 layout with
eight staggered-shift scan chains and memory BIST.

![Final layout of release 2.3](runs/vdb_layout.png)

The picture shows the final layout of release 2.3 (run r16) without its
fill, drawn 800 px wide from its GDS by `make layout-picture`
(`scripts/layout_picture.py`).

A release is signed off by `make signoff`, which rebuilds it from a clean
clone of its release commit and runs the installed sign-off command
`signoff` (configured in `signoff/`), the project's own and hand-off checks
and every check's bad input. Release 2.3 is commit `fd84131` (tag `v2.3`)
and is **signed off**: its whole run and `signoff run --release` ended in
SIGNOFF PASS with the kit's density rules on, and every own check passed
(`runs/r16_release_2_3.rst`). It mends eleven faults of release 2.2 that a
test at the ports found (R-9 to R-19 in `doc/design_review.rst`), so its
layout is new, placed and routed inside the frozen outline and pins and
handed over filled. Its power and IR drop are taken over the ten active
lines of one field of the 1080p60 workload.

## Targets and results

Each column comes from the `make signoff` run of the release commit.
Older releases' figures are in their records in `runs/`.

| target | limit | 2.3 (r16) | 2.2 (r15) |
| --- | --- | --- | --- |
| core clock setup, 1.08 V 125 C, 5% OCV | 8.695 ns | +1.884 ns | +1.950 ns |
| pixel clock setup | 12.121 ns | met, in the same slack | met, in the same slack |
| scan clock, shift and capture | 40 ns | +4.769 ns | +3.746 ns |
| hold, every mode, fast corner (1.32 V, -40 C) | 0 | +0.112 ns | +0.124 ns |
| timing with fill, grounded (own check) | no slack below 0 | every slack positive; setup 0.029 ns (func) to 0.237 ns (shift) less, hold 6 ps less at most | every slack positive; setup 0.017 to 0.249 ns less |
| reset release at the synchronizers | half a period | recovery +3.073 and +4.745 ns (slow), removal +0.173 and +0.159 ns (fast) | recovery +1.907 and +4.590 ns, removal +0.180 and +0.120 ns |
| port budgets (ADC 4.35, pixels 4.85, register port 3.9 ns) | as given | pass, port skew 0.090 ns at most | pass, port skew 0.126 ns |
| ADC register to FIFO write | at most 12, equal in every run | 12, spread 0 | 12, spread 0 |
| pixels per core cycle per channel | at least 2.0 | 2.0 | 2.0 |
| placed cells | about 32,000 (ceiling 64,000) | 51,048 with 480 spare cells and 120 spare ties, 42,764 synthesized | 49,618, 40,937 synthesized |
| cell area | - | 844,894 um2 | 827,011 um2 |
| outline | about 2:1, die at most 3.7 mm2 | core 2,650.08 x 1,311.66 um, die 2,690.40 x 1,357.02 um (3.65 mm2) | the same |
| starting utilization (own check) | 52% | 52.62% | 51.97% |
| scan chains (own check) | 8, within 5% | 849 to 866 flops, 2.00% apart, pixel share 12.72% | 838 to 863 flops, 2.98% apart, 12.82% |
| scan shift, final netlist (own check) | pass | pass | pass |
| memory BIST, final netlist (own check) | pass | `mbist_done` on pixel clock 10,252, no fail | the same |
| four-state reset (own check) | no unknown output | pass on RTL and netlist | pass on RTL and netlist |
| review bench (own check) | pass | 36 cases pass on `rtl/` and the final netlist | nine cases pass |
| static IR drop, workload (ten active lines of 1080p60) | 1.6% | 0.59% (7.1 mV) at 74.60 mW, 0.74% at 1.25 times | 0.47% at 55.28 mW over a window of mostly blank lines |
| static IR drop, shift (own check) | 2% | 0.38% (4.5 mV) at 36.03 mW | 0.33% at 34.90 mW |
| clock skew at the flops (own check) | 300 ps | 97 ps core, 107 ps pixel, 132 ps group B in shift | 109, 84 and 154 ps |
| signal layers | Metal1 to Metal5 | pass | pass |
| fill | every counted layer | Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, 331,161 shapes | the same layers, 331,447 shapes |
| density, global (kit's rules) | Activ 35-55%, GatPoly at least 15%, metals 35-60%, top metals 25-70% | Activ 40.5%, GatPoly 21.3%, Metal1 to Metal5 38.1 to 42.7%, top metals 34.5 and 34.7% | Activ 40.4%, metals 38.1 to 43.0% |
| density, 800 um windows (kit's rules) | Activ 25-65%, metals 25-75% | Activ 37.5 to 44.7%, metals 25.7 to 49.2% | Activ 37.5 to 44.5%, metals 26.3 to 50.7% |
| DRC with density, LVS, antennas | clean | 0 markers, LVS pass, 0 antenna violations | the same |
| testbench, twelve runs | pass | 12 of 12 | 12 of 12 |
| gate simulation, both netlists | pass | 24 of 24 | 24 of 24 |
| coverage | 90% lines and branches | 98.4% lines, 96.8% branches | 98.2% lines, 97.1% branches |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan | built and checked, GDS filled, LEF equal to 2.2's but for antenna figures | built and checked |
| timing models against flat layout (own check) | 50 ps | 18.4 ps at most in 12 cases | 14.8 ps |
| scan capture, final scan netlist (own check) | no difference | 72 patterns, 0 wrong | 72 patterns, 0 wrong |
| stuck-at coverage of capture (own check) | - | 85.8% of 1,000 sampled faults | 87.1% |
| ECO stage with no patch (own check) | base unchanged | netlist, DEF and filled GDS equal to the base | the same |
| ECO test patch (own check) | proof and scan shift pass | two new registers on spare flops, 24 spare gates, proof equivalent, scan shift pass; frozen, drc with density, lvs and slack pass (a run of its own, r16) | the same (r15) |

## What stays open

Nothing stands in `signoff/pending`. Outside the sign-off bars:

* A line due on the first or second pixel clock of a restart after a
  noticed `clk_pix` stop still starts with its sync pulse, without `pix_de`
  (`doc/interface.rst`, Pixel output). Holding it would need a crossing that
  the pixel side reads without a synchronizer.
* After an odd number of shadow transfers a core reset leaves the pixel side
  with an all-zero output timing set, so the syncs stop after its next frame
  start until the registers are written again. It was found by a probe and
  is not fixed (`doc/verification.rst`, Known gaps, with the other gaps that
  the release 2.3 tests left).
* The cell count is over the plan's 32,000 at the smallest `TAPS` of 4,
  inside the ceiling (`doc/plan.rst`, Size).
* `tb/pending` lists a mutant that only the review bench catches and two
  that no bench can catch, since they are equivalent at the ports in
  functional mode, and `doc/verification.rst` the bench's known gaps.
* The models carry no arc for `test_mode` or `mbist_en`, and the slow and
  fast constraints and models rest on scaled typical parasitics, so they
  are estimates.
* The sign-off's extraction does not see the fill, so its slacks are
  those of the layout without fill. The fill's timing effect comes from the
  flow's own extraction with the fill taken as grounded (`doc/plan.rst`,
  Fill). Metal2's worst density window is 25.7% against the 25% minimum.
* The ECO stage takes no register behind a clock gate, and the LEF's pin
  openings follow the technology rules without a chip router's trial
  (`runs/r14_release_2_1.rst`). The chip routes nothing over the block.
* No ATPG patterns are generated, capture runs at 25 MHz, and the capture
  coverage is a sampled estimate (`doc/test_procedure.rst`).
* The fold proof of release 2.0 (`make equivalence-fold` against the patched
  RTL copy of release 1.3) holds for the RTL up to release 2.2 and runs at
  commit `083cb66`. The RTL of release 2.3 differs from it by design.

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
