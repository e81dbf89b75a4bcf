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

Release 1.3 is commit `4724c0e` (tag `v1.3`). Its layout is that of release
1.2, byte for byte, and it completes the test hand-off that chip integration
needs:

* Liberty models of every mode (`func`, `mbist`, `shift`, `capture`) at the
  three corners, each checked against the flat layout in its mode, with the
  scan arcs of both shift groups on their own `scan_clk` edge and the
  `scan_en` arcs of the capture cycle.
* The reset pins timed as one check in the models and the stand-alone
  constraints, recovery and removal at the synchronizers
  (`doc/integration.rst`, Reset release).
* The capture cycle of the staggered procedure simulated on the final scan
  netlist against an independent reference, and the stuck-at coverage of
  those patterns measured by fault simulation (`doc/test_procedure.rst`).

The block is **signed off** as release 1.3 (`runs/r12_release_1_3.rst`).

Release 1.2 is commit `0c34a34` (tag `v1.2`), with its base layers at commit
`adbfe39`. It fixes the three defects that a reading review of release 1.1
found (R-3 to R-5 in `doc/design_review.rst`):

* R-5, the latency probe never stopping when only the second pixel of the
  marked pair is written, is fixed in the RTL of the base layers.
* The base layers carry 480 spare cells in 24 clusters (`doc/plan.rst`,
  Spare cells), so that a gate-level fix can be made in the metal alone.
* R-3, lines read from overwritten FIFO space after a pixel clock stop, and
  R-4, a sync-on-video clamp offset kept on a following RGBHV source, are
  fixed by a metal-only ECO on those base layers: the RTL patches in `eco/`,
  the scripted stage `make metal-eco` (`flow/metal_eco.tcl`) on the routed
  base, and its own sign-off configuration `signoff/vdb_eco.toml`, whose
  frozen check shows that the base layers did not change. The integration
  notes say how a later metal-only change is made.

Release 1.2 was signed off in the same way: the whole sign-off run of the
ECO layout of that commit from a clean checkout ended in SIGNOFF PASS with
its frozen check, every own check and hand-off check passed, and `signoff
run --release` on the same build also gave SIGNOFF PASS
(`runs/r11_release_1_2.rst`). The base layout's own whole
sign-off is `runs/r10_release_1_2_base.rst`.

Release 1.1 is commit `9363dfe` (tag `v1.1`), signed off in the same way
(`runs/r09_release_1_1.rst`), and release 1.0 is commit `5f7edf6` (tag
`v1.0`, `runs/r07_release.rst`). Each builds from its own checkout:
`git checkout 0c34a34` (or `9363dfe`, `5f7edf6`), then `make signoff` as
below.

## Targets and results

Figures of release 1.3 come from the whole sign-off run of the ECO layout of
its release commit in a clean checkout (`make signoff`, record
`runs/r12_release_1_3.rst`, figures in `runs/signoff.csv` under `vdb-eco`),
unless the target names an own check, which the same `make signoff` ran on
that layout. Those of release 1.2, 1.1 and 1.0 come from runs r11, r09 and
r07 in the same way. The base layout of release 1.2 has its own record
(`r10`).

| target | limit | release 1.3 (r12) | release 1.2 (r11) | release 1.1 (r09) | release 1.0 (r07) |
| --- | --- | --- | --- | --- | --- |
| core clock, setup at 1.08 V 125 C with 5% OCV | 8.695 ns | slack +0.897 ns (base +1.430 ns) | slack +0.897 ns (base +1.430 ns) | slack +1.838 ns | slack +1.955 ns |
| pixel clock | 12.121 ns | met, in the same slack | met, in the same slack | met, in the same slack | met, in the same slack |
| scan clock, shift and capture | 40 ns | slack +2.260 ns | slack +2.260 ns | slack +3.488 ns | slack +3.137 ns |
| hold, every mode, fast corner (1.32 V, -40 C) | 0 | +0.119 ns | +0.119 ns | +0.077 ns | +0.074 ns |
| port budgets (ADC 4.35, pixels 4.85, register port 3.9 ns) | as given | pass, port skew 0.265 ns | pass, port skew 0.265 ns | pass, port skew 0.191 ns | pass, port skew 0.204 ns |
| ADC register to FIFO write | at most 12, equal in every run | 12, spread 0 | 12, spread 0 | 12, spread 0 | 12, spread 0 |
| pixels per core cycle per channel | at least 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| placed cells | about 32,000 (ceiling 64,000) | 48,998 placed with 480 spare cells and 120 spare ties, 40,882 synthesized | 48,998 placed with 480 spare cells and 120 spare ties, 40,882 synthesized | 47,739 placed, 40,911 synthesized | 50,136 placed, 42,198 synthesized |
| cell area | - | 823,172 um2, spares 7,969 um2 of it | 823,172 um2, spares 7,969 um2 of it | 807,963 um2 | 838,454 um2 |
| outline | about 2:1, die at most 3.7 mm2 | frozen: core 2,650.08 x 1,311.66 um, die 2,690.40 x 1,357.02 um (3.65 mm2) | frozen: core 2,650.08 x 1,311.66 um, die 2,690.40 x 1,357.02 um (3.65 mm2) | the same | core 2,650.08 x 1,326.78 um, die 2,690.40 x 1,372.14 um (3.69 mm2) |
| starting utilization (own check) | 52% | 51.98%, 52.21% with the spares | 51.98%, 52.21% with the spares | 51.99% | 51.95% |
| scan chains (own check) | 8, within 5% | 838 to 862 flops, 2.86% apart, pixel share 12.81% | 838 to 862 flops, 2.86% apart, pixel share 12.81% | 832 to 856 flops, 2.88% apart, pixel share 12.81% | 844 to 856 flops, 1.42% apart, pixel share 12.65% |
| scan shift, all eight chains, final netlist (own check) | pass | pass | pass | pass | pass |
| memory BIST, final netlist (own check) | pass | `mbist_done` on pixel clock 10,252 without fail | `mbist_done` on pixel clock 10,252 without fail | `mbist_done` on pixel clock 10,252 without fail | `mbist_done` on pixel clock 10,252 without fail |
| four-state reset (own check) | no unknown output | pass on RTL and netlist | pass on RTL and netlist | pass on RTL and netlist | pass on RTL and netlist |
| review bench, five cases, RTL and final netlist (own check) | pass | pass on the patched RTL and the ECO netlist | pass on the patched RTL and the ECO netlist | - | - |
| static IR drop, workload | 1.6% (2% at 1.25 times the power) | 0.47% (5.7 mV) at 55.24 mW on active video | 0.47% (5.7 mV) at 55.24 mW on active video | 0.47% (5.7 mV) at 54.8 mW on active video | 0.48% (5.7 mV) at 55.5 mW |
| static IR drop, shift with random data (own check) | 2% | 0.31% (3.8 mV) at 34.15 mW | 0.31% (3.8 mV) at 34.15 mW | 0.31% (3.7 mV) at 34.1 mW | 0.33% (3.9 mV) at 37.1 mW |
| clock skew at the flops (own check) | 300 ps (own bound) | 88 ps core, 94 ps pixel, 201 ps group B in shift, slow corner | 88 ps core, 94 ps pixel, 201 ps group B in shift, slow corner | 139 ps core, 80 ps pixel, 154 ps group B in shift, slow corner | 121 ps core, 116 ps pixel |
| signal layers | Metal1 to Metal5 | pass, the layout of release 1.2 | pass, the ECO routed 37 nets again on Metal1 to Metal5 | pass | pass |
| DRC, LVS, antennas | clean | 0 markers (main and extra rules), LVS pass, 0 antenna violations | 0 markers (main and extra rules), LVS pass, 0 antenna violations | 0 markers (main and extra rules), LVS pass, 0 antenna violations | the same |
| base layers kept by the ECO | no change | 0 changes in 11 items: base layers, placement, pins, pin order, ports, outline, clock tree, TopVia1 to TopMetal2 | 0 changes in 11 items: base layers, placement, pins, pin order, ports, outline, clock tree, TopVia1 to TopMetal2 | - | - |
| testbench, twelve runs | pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| gate simulation, synthesized and final netlists | pass | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| coverage | 90% lines and branches | 98.2% lines, 97.1% branches (patched RTL) | 98.2% lines, 97.1% branches (patched RTL) | 98.2% lines, 97.1% branches | 98.2% lines, 97.1% branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (28 by the locked bench alone), 18 of 20 | 29 of 30 (28 by the locked bench alone), 18 of 20 | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan | built by `make signoff` from the ECO layout, each checked; Liberty models of all four modes | built by `make signoff` from the ECO layout, each checked | built by `make handoff`, each checked | the same |
| timing models against the flat layout, every mode and corner (own check) | 50 ps | 12 cases, largest difference 23.5 ps, reset pins within 17.1 ps | functional mode only, within 23.5 ps, reset pins left out | functional mode only, reset pins left out | functional mode only, within 12.8 ps, reset pins left out |
| scan capture on the final scan netlist (own check) | no difference | 72 patterns, 478,104 unloaded and 7,992 strobed bits compared, 6,528 masked, 0 wrong | not simulated | not simulated | not simulated |
| stuck-at coverage of the capture patterns (own check, sampled) | - | 85.6% of 1,000 faults, 95% interval 83.3% to 87.6% | - | - | - |

Nothing stands in `signoff/pending`. What is left open lies outside the
sign-off bars, and is written down here and in the documents:

* The cell count stays over the plan's 32,000 placed cells (40,882
  synthesized, 48,998 placed with the spares) at the smallest `TAPS` of 4,
  inside the ceiling of 64,000. `doc/plan.rst` (Size) gives the planned size
  of about 48,000 placed cells and what limits it.
* The spares cost the base layers 0.41 ns of setup slack against release
  1.1, and the ECO's tap on a net of the format detector 0.53 ns more
  (`runs/r10_release_1_2_base.rst`, `runs/r11_release_1_2.rst`). A spare
  buffer at that tap was not used. The ECO stage builds its patch from gates
  only, so a later fix that needs a new register can't use the spare flops
  yet (`doc/integration.rst`).
* `tb/pending` lists one mutant that the locked bench misses, bit 2 of the
  channel 0 gain copy stuck at 0. The review bench's `manual_gain` case
  catches it from release 1.2 on. Two more survivors are equivalent at the
  ports, and the bench's known gaps, the review bench's among them, are
  listed in `doc/verification.rst`. With two pixel clocks between two
  noticed pixel clock stops, `STATUS[13]` stays clear, on the patched RTL
  as on the unpatched one.
* The layout's own constraints still bound the reset pins by a delay
  without clock latency and hold `scan_en` constant in capture (R-6 and R-7
  in `doc/design_review.rst`). The hand-off views time the reset release
  and `scan_en` properly, but changing the layout's files re-synthesizes
  the block, so they wait for its next layout change. The models carry no
  arc for the static `test_mode` pin or for `mbist_en`, and the slow and fast
  parasitics are the typical extraction scaled by the kit's spread, so the
  slow and fast stand-alone constraints and models are estimates
  (`doc/integration.rst`).
* The LEF gives each pin's gate and diffusion area for its whole net, without
  the layer on which the gate is reached.
* Metal density was not checked; the block has no metal fill, which is left
  to the chip.
* No ATPG patterns are generated. The stuck-at coverage of the capture
  test's 72 random patterns is a sampled estimate, capture runs at 25 MHz so
  nothing is tested at speed, and the SRAM paths are left to memory BIST
  (`doc/test_procedure.rst`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review, integration notes |
| `rtl/` | Verilog, one module per file |
| `model/` | reference model and the coefficient generator |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/` | gate-level benches (scan shift, scan capture and its reference, memory BIST, reset), test inputs (`cases/`) and deliberate faults |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `capture`; in `handoff/`, the pieces that the hand-off views read after them |
| `flow/` | one Tcl script per layout stage, with its settings in `config.mk` |
| `scripts/` | the project's own checks: floorplan and scan targets, chain balance, simulations, capture patterns and fault simulation, IR drop in shift, clock trees |
| `tools/` | tool commands, synthesis script and tool versions, see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and records |

## Use

The tools named in `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`, the
flow scripts in `$FLOW_HOME` and the sign-off command `signoff` must be
installed. Every output goes to `build/`.

| command | what it does |
| --- | --- |
| `make test` | the CI test: lock, design description, testbench, coverage and mutants, the same function checks of the patched RTL (`signoff/vdb_eco.toml`) but coverage and mutants, the review bench on the RTL and the patched RTL, then the flow through placement, the floorplan and scan check, equivalence of the placed netlist with the RTL and the early sign-off of the constraints |
| `make place` | synthesis, floorplan, scan replacement, power grid, first placement, spare cells, scan stitching, placement |
| `make final` | clock trees, routing, repair, GDS and the layout picture of the base layers |
| `make metal-eco` | the metal-only ECO of the patches in `eco/` on the routed base, in `build/vdb/metal_eco`, with its proof against the patched RTL |
| `make signoff` | the release: base and ECO layouts, the whole sign-off run of the ECO layout (`signoff/vdb_eco.toml`), every own check on it, and the hand-off views with their checks |
| `make signoff-base` | the same for the base layout (`signoff/vdb.toml`); `make checks-base` and `make checks-eco` run the own checks alone |
| `make handoff` | the hand-off views in `build/vdb/handoff` (of the ECO layout in `build/vdb/metal_eco/handoff` under `make signoff`): GDS, LEF abstract, Liberty models of every mode at three corners, netlists, SPEF, constraints by mode at the slow and fast corners, scan netlist and chain description, and the test procedure |
| `make stage-figures STAGE=cts` | placed cells by kind, cell area, slack by scene and a power estimate of one stage's database, for judging a change before routing |
| `make check-scan check-bist check-reset check-review` | scan shift, memory BIST, four-state reset and review bench simulations on a netlist (`CHECK_NETLIST=`); `make review-rtl` runs the review bench on the RTL |
| `make check-capture` | scan patterns with their capture cycle on the hand-off scan netlist, against the synthesized netlist of the layout's RTL |
| `make fault-coverage` | stuck-at coverage of the capture patterns, by fault simulation of a sample of 1,000 faults |
| `make check-views` | the LEF against the GDS and die, and the timing models of every mode against the flat layout at each corner |
| `make check-ir-shift check-clocks` | static IR drop in shift and the clock trees of the final layout |

The RTL is frozen at commit `a32af40`. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit: `ece869d`,
found by the bench, and `1402649`, the channel correction of release 1.1,
for its area, and `f90f637`, the latency probe fix of release 1.2 (R-5),
found by the review and shown by the review bench. R-3 and R-4 stay out of
`rtl/`, as patches in `eco/` that the metal-only ECO applies to a copy. The
outline of release 1.1 is frozen in `flow/config.mk`, and the base layers of
release 1.2 are frozen at commit `adbfe39` for metal-only changes.

The sign-off command is `signoff`, configured by `signoff/vdb.toml` for the
base layout and `signoff/vdb_eco.toml` for the ECO layout, which share
`signoff/vdb_common.toml`. Only its
SIGNOFF PASS counts as signed off. The project's own scripts cover what it
does not measure: the scan shift and capture simulations, memory BIST and
the four-state reset check on the final netlist, the sampled fault coverage
of the capture patterns, the shift-mode IR drop, chain balance,
starting utilization and the clock trees, and the checks of the hand-off
views (LEF against GDS, timing models against the flat layout, stand-alone
constraints against the project's), the review bench on the final netlist,
the ECO's patch check and its check that no cell moved. Each of them has a switch that feeds it a
bad input, on which it fails. The tools that run each step are listed in
[tools/README.rst](tools/README.rst).
