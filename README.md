# vdb: video digitizer back end

`vdb_top` is the back end of a triple-channel component video digitizer for a
projector input chip. It takes the triple 10-bit ADC at two samples per channel
and core cycle (230 MSPS at 115 MHz), separates sync on Y or G (or takes the HS
and VS pins of an RGBHV source), detects the format, corrects offset and gain
per channel, resamples every channel onto the pixel grid of the format with a
line-locked 4-tap polyphase filter, and writes two 12-bit pixels a cycle into a
line FIFO of twelve 512x16 two-port SRAMs. The scaler reads 72-bit pixel pairs
on its own pixel clock with regenerated syncs. The block is one flat IHP SG13G2
layout with staggered-shift full scan (eight chains) and memory BIST.

![layout](runs/vdb_layout.png)

Release 2.0 is commit `0d1c40d` (tag `v2.0`), a spin of every layer on the
outline, macro places and pins of release 1.3, so that a chip's floorplan
takes its new abstract unchanged:

* The fixes of R-3 and R-4, which releases 1.2 and 1.3 carried as a
  metal-only ECO, are in `rtl/`, proved equal to the patched RTL of release
  1.3 (`make equivalence-fold`). R-8, a dropped line after two close pixel
  clock stops that `STATUS[13]` did not report, is fixed and has its own
  review case (`doc/design_review.rst`).
* The layout's own constraints time the reset release as recovery and
  removal at the synchronizers and `scan_en` as a tester input in capture,
  and the hand-off models and constraints come from the same files.
* Timing repair after the clock tree works up to a margin, which brings the
  setup slack back above that of release 1.1. The 480 spare cells stay, and
  their cost is measured against a build without them
  (`runs/r13_release_2_0.rst`).
* The LEF gives each pin's antenna areas by layer, and `make
  compare-release` compares the views with those of an earlier release
  (`doc/integration.rst`, Changes from release 1.3).
* `eco/` holds no patch. The metal-only ECO stage and its sign-off
  configuration stay, with the 2.0 base as their start, and `make signoff`
  runs the stage with no patch to show that it leaves the base as it is.

The block is **signed off** as release 2.0: the whole sign-off run of the
layout of its release commit from a clean clone ended in SIGNOFF PASS, every
own check and hand-off check passed, and `signoff run --release` on the same
build also gave SIGNOFF PASS (`runs/r13_release_2_0.rst`).

Earlier releases build from their own commits with `make signoff`: 1.3 at
`4724c0e` (`runs/r12_release_1_3.rst`), 1.2 at `0c34a34` (`r11`), 1.1 at
`9363dfe` (`r09`) and 1.0 at `5f7edf6` (`r07`). Releases 1.2 and 1.3 are
the metal-only ECO layout on the base layers of commit `adbfe39`.

## Targets and results

Figures of release 2.0 come from the whole sign-off run of its release
commit in a clean clone (`runs/r13_release_2_0.rst`), unless the target
names an own check, which ran on the same build. `runs/signoff.csv` holds
the figures of the first candidate's layout, which the release's figures
match within the record check's 2%. Those of release 1.3 come from run `r12`
in the same way, on its ECO layout, and older releases' figures are in
their own records.

| target | limit | release 2.0 (r13) | release 1.3 (r12) |
| --- | --- | --- | --- |
| core clock, setup at 1.08 V 125 C with 5% OCV | 8.695 ns | slack +1.950 ns (release 1.1: +1.838 ns) | slack +0.897 ns (base +1.430 ns) |
| pixel clock | 12.121 ns | met, in the same slack | met, in the same slack |
| scan clock, shift and capture | 40 ns | slack +3.746 ns | slack +2.260 ns |
| hold, every mode, fast corner (1.32 V, -40 C) | 0 | +0.124 ns | +0.119 ns |
| reset release, recovery and removal at the synchronizers | half a period | timed in the layout's own constraints, recovery +1.907 ns and +4.590 ns (slow), removal +0.180 ns and +0.120 ns (fast) | timed in the hand-off views only |
| port budgets (ADC 4.35, pixels 4.85, register port 3.9 ns) | as given | pass, port skew 0.126 ns | pass, port skew 0.265 ns |
| ADC register to FIFO write | at most 12, equal in every run | 12, spread 0 | 12, spread 0 |
| pixels per core cycle per channel | at least 2.0 | 2.0 | 2.0 |
| placed cells | about 32,000 (ceiling 64,000) | 49,618 placed with 480 spare cells and 120 spare ties, 40,937 synthesized | 48,998 placed with the same spares, 40,882 synthesized |
| cell area | - | 827,011 um2, spares 7,969 um2 of it | 823,172 um2 |
| outline and pins | about 2:1, die at most 3.7 mm2 | those of release 1.3: core 2,650.08 x 1,311.66 um, die 2,690.40 x 1,357.02 um (3.65 mm2), 239 signal pins in place | core 2,650.08 x 1,311.66 um, die 3.65 mm2 |
| starting utilization (own check) | 52% | 51.97% | 51.98%, 52.21% with the spares |
| scan chains (own check) | 8, within 5% | 838 to 863 flops, 2.98% apart, pixel share 12.82% | 838 to 862 flops, 2.86% apart |
| scan shift, all eight chains, final netlist (own check) | pass | pass | pass |
| memory BIST, final netlist (own check) | pass | `mbist_done` on pixel clock 10,252 without fail | `mbist_done` on pixel clock 10,252 without fail |
| four-state reset (own check) | no unknown output | pass on RTL and netlist | pass on RTL and netlist |
| review bench, RTL and final netlist (own check) | pass | eight cases, pass on `rtl/` and the final netlist | five cases, pass on the patched RTL and the ECO netlist |
| static IR drop, workload | 1.6% (2% at 1.25 times the power) | 0.47% (5.6 mV) at 55.28 mW on active video | 0.47% (5.7 mV) at 55.24 mW |
| static IR drop, shift with random data (own check) | 2% | 0.33% (4.0 mV) at 34.90 mW | 0.31% (3.8 mV) at 34.15 mW |
| clock skew at the flops (own check) | 300 ps (own bound) | 109 ps core, 84 ps pixel, 154 ps group B in shift, slow corner | 88 ps core, 94 ps pixel, 201 ps group B in shift |
| signal layers | Metal1 to Metal5 | pass | pass |
| DRC, LVS, antennas | clean | 0 markers (main and extra rules), LVS pass, 0 antenna violations | 0 markers (main and extra rules), LVS pass, 0 antenna violations |
| testbench, twelve runs | pass | 12 of 12 | 12 of 12 |
| gate simulation, synthesized and final netlists | pass | 24 of 24 | 24 of 24 |
| coverage | 90% lines and branches | 98.2% lines, 97.1% branches | 98.2% lines, 97.1% branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (28 by the locked bench alone), 20 of 20 (18 by the locked bench alone) | 29 of 30 (28), 18 of 20 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan | built by `make signoff` from the layout, each checked; LEF antenna areas by layer | built from the ECO layout, each checked |
| timing models against the flat layout, every mode and corner (own check) | 50 ps | 12 cases, largest difference 14.8 ps, reset pins within 11.3 ps | 12 cases, largest difference 23.5 ps |
| scan capture on the final scan netlist (own check) | no difference | 72 patterns, 478,560 unloaded and 7,992 strobed bits compared, 6,144 masked, 0 wrong | 72 patterns, 0 wrong |
| stuck-at coverage of the capture patterns (own check, sampled) | - | 87.1% of 1,000 faults, 95% interval 84.9% to 89.0% | 85.6% of 1,000 faults (83.3% to 87.6%) |
| metal-only ECO stage with no patch (own check) | base unchanged | netlist and DEF equal to the base, byte for byte | - |

Nothing stands in `signoff/pending`. What is left open lies outside the
sign-off bars, and is written down here and in the documents:

* The cell count stays over the plan's 32,000 placed cells (40,937
  synthesized, 49,618 placed with the spares) at the smallest `TAPS` of
  4, inside the ceiling of 64,000. `doc/plan.rst` (Size) gives the planned
  size and what limits it.
* The LEF blocks Metal2 to Metal5 as routed, so its obstructions on those
  layers moved with the new routing, and `make compare-release` against
  release 1.3 fails on them while the outline, the pins, Metal1 and the grid
  layers are unchanged (`doc/integration.rst`, Changes from release 1.3).
  Obstructions that cover those layers whole would stay put in a later
  spin.
* The metal-only ECO stage builds its patch from gates only, so a later fix
  that needs a new register can't use the spare flops yet.
* `tb/pending` lists one mutant that the locked bench misses, bit 2 of the
  channel 0 gain copy stuck at 0, which the review case `manual_gain`
  catches. The `line_lock` survivor is equivalent at the ports, and the
  bench's known gaps are listed in `doc/verification.rst`: R-8 is shown
  with two pixel clocks between the stops, and no case runs one.
* The models carry no arc for the static `test_mode` pin or for `mbist_en`,
  and the slow and fast parasitics are the typical extraction scaled by the
  kit's spread, so the slow and fast stand-alone constraints and models are
  estimates (`doc/integration.rst`).
* Metal density was not checked; the block has no metal fill, which is left
  to the chip.
* No ATPG patterns are generated. The stuck-at coverage of the capture
  test's 72 random patterns is a sampled estimate, capture runs at 25 MHz so
  nothing is tested at speed, and the SRAM paths are left to memory BIST
  (`doc/test_procedure.rst`).

## Build and use

`make test` is the test command, and CI runs it through `.ci/run`. `make
signoff` builds the layout and signs it off with the installed sign-off
command `signoff`, configured by `signoff/vdb.toml` for the layout and
`signoff/vdb_eco.toml` for a metal-only ECO on it, and with the project's
own checks. Only its SIGNOFF PASS counts as signed off. The folders, the
make targets and their variables, the own checks with their bad-input
switches and the RTL freeze are described in `doc/plan.rst` (Build and
flow). The tools that run each step are listed in
[tools/README.rst](tools/README.rst).
