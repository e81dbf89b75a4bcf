# vdb: video digitizer back end

`vdb_top` is the back end of a triple-channel component video digitizer for
a projector input chip. Each 115 MHz core cycle it takes two 10-bit samples
per channel (230 MSPS), separates sync, corrects offset and gain, resamples
every channel line-locked onto the pixel grid of the detected format and
writes two 12-bit pixels into a line FIFO of twelve SRAMs, which the scaler
reads as pixel pairs on its own clock. It is one flat IHP SG13G2 layout with
eight staggered-shift scan chains and memory BIST.

![Final layout of release 2.5](runs/vdb_layout.png)

The picture shows the final layout of release 2.5 (run r18) without its
fill, drawn 800 px wide from its GDS by `make layout-picture`
(`scripts/layout_picture.py`).

A release is signed off by `make signoff`, which rebuilds it from a clean
clone of its release commit and runs the installed sign-off command
`signoff` (configured in `signoff/`), the project's own and hand-off checks
and every check's bad input. Release 2.5 is commit `49a376c` (tag `v2.5`).
Its whole run ended in SIGNOFF PASS with the kit's density rules on, and
every own check passed (`runs/r18_release_2_5.rst`), but it is **not signed
off at the release bars**: `signoff run --release` fails on the mutant bar,
which at a release counts the locked bench alone, and that bench catches 25
of the 30 mutants drawn from this RTL against the 26 needed. Release 2.5
mends a fault of release 2.4 that a test at the ports found: a VS on the
pins one pair ahead of an HS edge started the field a line late (R-23 in
`doc/design_review.rst`). The mend removes two registers, which the
metal-only ECO stage can't do, so the layout is new, placed and routed
inside the frozen outline and pins and handed over filled. Release 2.3
(commit `fd84131`, tag `v2.3`) is the last release signed off at the
release bars.

## Targets and results

Each column comes from the `make signoff` run of the release commit.
Older releases' figures are in their records in `runs/`.

| target | limit | 2.5 (r18) | 2.4 (r17) |
| --- | --- | --- | --- |
| core clock setup, 1.08 V 125 C, 5% OCV | 8.695 ns | +1.844 ns | +1.912 ns |
| pixel clock setup | 12.121 ns | met, in the same slack | met, in the same slack |
| scan clock, shift and capture | 40 ns | +5.224 ns | +4.888 ns |
| hold, every mode, fast corner (1.32 V, -40 C) | 0 | +0.119 ns | +0.126 ns |
| timing with fill, grounded (own check) | no slack below 0 | every slack positive; setup 0.015 ns (func) to 0.144 ns (shift) less, no hold slack less | every slack positive; setup 0.040 ns (func) to 0.098 ns (shift) less, hold 12 ps less at most |
| reset release at the synchronizers | half a period | recovery +2.402 ns (func) and +3.444 ns (shift), slow; removal +0.158 and +0.195 ns, fast (sign-off slack) | recovery +2.647 ns (func) and +3.851 ns (shift), slow; removal +0.140 and +0.295 ns, fast (sign-off slack) |
| port budgets (ADC 4.35, pixels 4.85, register port 3.9 ns) | as given | pass, port skew 0.043 ns at most in func and mbist, 0.063 ns in shift | pass, port skew 0.064 ns at most in func and mbist, 0.202 ns in shift |
| ADC register to FIFO write | at most 12, equal in every run | 12, spread 0 | 12, spread 0 |
| pixels per core cycle per channel | at least 2.0 | 2.0 | 2.0 |
| placed cells | about 32,000 (ceiling 64,000) | 51,537 with 480 spare cells and 120 spare ties, 43,119 synthesized | 51,509 with 480 spare cells and 120 spare ties, 42,947 synthesized |
| cell area | - | 850,964 um2 | 852,801 um2 |
| outline | about 2:1, die at most 3.7 mm2 | core 2,650.08 x 1,311.66 um, die 2,690.40 x 1,357.02 um (3.65 mm2) | the same |
| starting utilization (own check) | 52% | 52.66% | 52.68% |
| scan chains (own check) | 8, within 5% | 845 to 868 flops, 2.72% apart, pixel share 12.79% | 849 to 868 flops, 2.24% apart, pixel share 12.74% |
| scan shift, final netlist (own check) | pass | pass | pass |
| memory BIST, final netlist (own check) | pass | `mbist_done` on pixel clock 10,252, no fail | `mbist_done` on pixel clock 10,252, no fail |
| four-state reset (own check) | no unknown output | pass on RTL and netlist | pass on RTL and netlist |
| review bench (own check) | pass | 46 cases pass on `rtl/` and the final netlist | 44 cases pass on `rtl/` and the final netlist |
| static IR drop, workload (ten active lines of 1080p60) | 1.6% | 0.59% (7.1 mV) at 74.63 mW, 0.74% at 1.25 times | 0.59% (7.1 mV) at 74.62 mW, 0.74% at 1.25 times |
| static IR drop, shift (own check) | 2% | 0.33% (4.0 mV) at 36.27 mW | 0.34% (4.1 mV) at 36.34 mW |
| clock skew at the flops (own check) | 300 ps | 87 ps core, 93 ps pixel, 128 ps group B in shift | 85 ps core, 73 ps pixel, 73 ps group B in shift |
| signal layers | Metal1 to Metal5 | pass | pass |
| fill | every counted layer | the same layers, 332,262 shapes | the same layers, 331,227 shapes |
| density, global (kit's rules) | Activ 35-55%, GatPoly at least 15%, metals 35-60%, top metals 25-70% | Activ 40.5%, GatPoly 21.3%, Metal1 to Metal5 38.1 to 43.0%, top metals 34.5 and 34.7% | Activ 40.5%, GatPoly 21.3%, Metal1 to Metal5 38.0 to 42.8%, top metals 34.5 and 34.7% |
| density, 800 um windows (kit's rules) | Activ 25-65%, metals 25-75% | Activ 37.7 to 44.4%, metals 25.5 to 50.2% | Activ 37.6 to 44.4%, metals 26.1 to 50.8% |
| DRC with density, LVS, antennas | clean | 0 markers, LVS pass, 0 antenna violations | 0 markers, LVS pass, 0 antenna violations |
| testbench, twelve runs | pass | 12 of 12 | 12 of 12 |
| gate simulation, both netlists | pass | 24 of 24 | 24 of 24 |
| coverage | 90% lines and branches | 98.4% lines, 97.0% branches | 98.4% lines, 97.0% branches |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (25 and 17 by the locked bench alone, which counts at a release) | 28 of 30, 20 of 20 (25 and 17 by the locked bench alone, which counts at a release) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan | built and checked, GDS filled, LEF equal to 2.4's but for antenna figures | built and checked, GDS filled, LEF equal to 2.3's but for antenna figures |
| timing models against flat layout (own check) | 50 ps | 18.2 ps at most in 12 cases | 12.0 ps at most in 12 cases |
| scan capture, final scan netlist (own check) | no difference | 72 patterns, 0 wrong | 72 patterns, 0 wrong |
| stuck-at coverage of capture (own check) | - | 82.7% of 1,000 sampled faults | 87.3% of 1,000 sampled faults |
| ECO stage with no patch (own check) | base unchanged | netlist, DEF and filled GDS equal to the base | netlist, DEF and filled GDS equal to the base |
| ECO test patch (own check) | proof and scan shift pass | two new registers on spare flops, 21 spare gates, proof equivalent, scan shift pass | two new registers on spare flops, proof equivalent, scan shift pass |

## What stays open

Nothing stands in `signoff/pending`. Against the release bars:

* `signoff run --release` fails on the mutant check. At a release it counts
  the locked bench alone, which catches 25 of the 30 mutants of the general
  draw (26 needed) and 17 of 20 in control, the same numbers and survivors
  as in release 2.4. Two of its five survivors sit in the logic of the R-21
  and R-22 mends of release 2.4, which no run of the locked bench reaches,
  two are equivalent at the ports and one is the gain copy mutant.
  The review bench catches the other three, so the whole run passes with
  28 of 30 and 20 of 20 (`doc/verification.rst`, Surviving mutants, and the
  rows of `tb/pending`). The locked bench already has the twelve runs that
  the sign-off takes at most.

Outside the sign-off bars:

* After a core reset with sync on the pins, the first field is written only
  when the run of its VS level is shorter than the run that the reset cut,
  so a reset inside a VS pulse or shortly before one loses a field
  (`doc/plan.rst`, Front end).
* A line due on the first or second pixel clock of a restart after a
  noticed `clk_pix` stop still starts with its sync pulse, without `pix_de`
  (`doc/interface.rst`, Pixel output). Holding it would need a crossing that
  the pixel side reads without a synchronizer.
* The cell count is over the plan's 32,000 at the smallest `TAPS` of 4,
  inside the ceiling (`doc/plan.rst`, Size).
* `doc/verification.rst` lists the bench's known gaps, among them the
  receivers' third request stage, which no simulation can show.
* The models carry no arc for `test_mode` or `mbist_en`, and the slow and
  fast constraints and models rest on scaled typical parasitics, so they
  are estimates.
* The sign-off's extraction does not see the fill, so its slacks are
  those of the layout without fill. The fill's timing effect comes from the
  flow's own extraction with the fill taken as grounded (`doc/plan.rst`,
  Fill). Metal2's worst density window is 25.5% against the 25% minimum.
* The ECO stage takes no register behind a clock gate, and the LEF's pin
  openings follow the technology rules without a chip router's trial
  (`runs/r14_release_2_1.rst`). The chip routes nothing over the block.
* No ATPG patterns are generated, capture runs at 25 MHz, and the capture
  coverage is a sampled estimate (`doc/test_procedure.rst`).
* The fold proof of release 2.0 (`make equivalence-fold` against the patched
  RTL copy of release 1.3) holds for the RTL up to release 2.2 and runs at
  commit `083cb66`. The RTL of later releases differs from it by design.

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
