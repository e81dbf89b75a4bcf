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

Release 1.1 is commit `9363dfe` (tag `v1.1`). It recovers area from release
1.0: a new channel correction, synthesis at high effort, shared tie cells and
an outline sized again at 52%, with the attempts and their figures in
`runs/r08_area_recovery.rst`. The block is **signed off**: the whole sign-off
run of that commit from a clean checkout ended in SIGNOFF PASS, every own
check and hand-off check passed, and `signoff run --release` on the same
build also gave SIGNOFF PASS (`runs/r09_release_1_1.rst`). Later commits
change only documents and run records.

Release 1.0 is commit `5f7edf6` (tag `v1.0`), signed off in the same way
(`runs/r07_release.rst`). It builds from its own checkout: `git checkout
5f7edf6`, then `make signoff` as below.

## Targets and results

Figures of release 1.1 come from the whole sign-off run of its release commit
in a clean checkout (`make signoff`, record `runs/r09_release_1_1.rst`,
figures in `runs/signoff.csv`), unless the target names an own check, which
the same `make signoff` ran on that layout. Those of release 1.0 come from
run r07 in the same way.

| target | limit | release 1.1 (r09) | release 1.0 (r07) |
| --- | --- | --- | --- |
| core clock, setup at 1.08 V 125 C with 5% OCV | 8.695 ns | slack +1.838 ns | slack +1.955 ns |
| pixel clock | 12.121 ns | met, in the same slack | met, in the same slack |
| scan clock, shift and capture | 40 ns | slack +3.488 ns | slack +3.137 ns |
| hold, every mode, fast corner (1.32 V, -40 C) | 0 | +0.077 ns | +0.074 ns |
| port budgets (ADC 4.35, pixels 4.85, register port 3.9 ns) | as given | pass, port skew 0.191 ns | pass, port skew 0.204 ns |
| ADC register to FIFO write | at most 12, equal in every run | 12, spread 0 | 12, spread 0 |
| pixels per core cycle per channel | at least 2.0 | 2.0 | 2.0 |
| placed cells | about 32,000 (ceiling 64,000) | 47,739 placed, 40,911 synthesized | 50,136 placed, 42,198 synthesized |
| cell area | - | 807,963 um2 | 838,454 um2 |
| outline | about 2:1, die at most 3.7 mm2 | core 2,650.08 x 1,311.66 um, die 2,690.40 x 1,357.02 um (3.65 mm2) | core 2,650.08 x 1,326.78 um, die 2,690.40 x 1,372.14 um (3.69 mm2) |
| starting utilization (own check) | 52% | 51.99% | 51.95% |
| scan chains (own check) | 8, within 5% | 832 to 856 flops, 2.88% apart, pixel share 12.81% | 844 to 856 flops, 1.42% apart, pixel share 12.65% |
| scan shift, all eight chains, final netlist (own check) | pass | pass | pass |
| memory BIST, final netlist (own check) | pass | `mbist_done` on pixel clock 10,252 without fail | `mbist_done` on pixel clock 10,252 without fail |
| four-state reset (own check) | no unknown output | pass on RTL and netlist | pass on RTL and netlist |
| static IR drop, workload | 1.6% (2% at 1.25 times the power) | 0.47% (5.7 mV) at 54.8 mW on active video | 0.48% (5.7 mV) at 55.5 mW |
| static IR drop, shift with random data (own check) | 2% | 0.31% (3.7 mV) at 34.1 mW | 0.33% (3.9 mV) at 37.1 mW |
| clock skew at the flops (own check) | 300 ps (own bound) | 139 ps core, 80 ps pixel, 154 ps group B in shift, slow corner | 121 ps core, 116 ps pixel |
| signal layers | Metal1 to Metal5 | pass | pass |
| DRC, LVS, antennas | clean | 0 markers (main and extra rules), LVS pass, 0 antenna violations | the same |
| testbench, twelve runs | pass | 12 of 12 | 12 of 12 |
| gate simulation, synthesized and final netlists | pass | 24 of 24 | 24 of 24 |
| coverage | 90% lines and branches | 98.2% lines, 97.1% branches | 98.2% lines, 97.1% branches |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan | built by `make handoff`, each checked | the same |

Nothing stands in `signoff/pending`. What is left open lies outside the
sign-off bars, and is written down here and in the documents:

* The cell count stays over the plan's 32,000 placed cells (40,911
  synthesized, 47,739 placed) at the smallest `TAPS` of 4, inside the
  ceiling of 64,000. `doc/plan.rst` (Size) gives the new planned size of
  about 48,000 placed cells, the cells by unit and what limits them: the
  registers kept for the sign-off comparison with the RTL, the pixel share of
  the scan chains, which blocks a one-stage tap multiply worth about 2,300
  cells, and the fanout-8 trees and SRAM hold of the layout.
* `tb/pending` lists one mutant that survives and is not equivalent at the
  ports, bit 2 of the channel 0 gain copy stuck at 0: the gain loop makes up
  for it and no run holds a manual gain with that bit set. The bench is
  locked at release 1.0. Two more survivors are equivalent at the ports
  (`doc/verification.rst`), and the bench's known gaps are listed there.
* The timing models cover the functional mode only and read the reset pins
  1.6 to 1.9 ns optimistic, and the slow and fast parasitics are the typical
  extraction scaled by the kit's spread, so the fast and slow stand-alone
  constraints and models are estimates (`doc/integration.rst`).
* The LEF gives each pin's gate and diffusion area for its whole net, without
  the layer on which the gate is reached.
* Metal density was not checked; the block has no metal fill, which is left
  to the chip. Scan capture is not simulated, and no test patterns or fault
  coverage are made (`doc/test_procedure.rst`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review, integration notes |
| `rtl/` | Verilog, one module per file |
| `model/` | reference model and the coefficient generator |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/` | gate-level benches (scan shift, memory BIST, reset), test inputs (`cases/`) and deliberate faults |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `capture` |
| `flow/` | one Tcl script per layout stage, with its settings in `config.mk` |
| `scripts/` | the project's own checks: floorplan and scan targets, chain balance, simulations, IR drop in shift, clock trees |
| `tools/` | tool commands, synthesis script and tool versions, see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and records |

## Use

The tools named in `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`, the
flow scripts in `$FLOW_HOME` and the sign-off command `signoff` must be
installed. Every output goes to `build/`.

| command | what it does |
| --- | --- |
| `make test` | the CI test: lock, design description, testbench, coverage and mutants, then the flow through placement, the floorplan and scan check, equivalence of the placed netlist with the RTL and the early sign-off of the constraints |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement, scan stitching |
| `make final` | clock trees, routing, ECO, GDS and the layout picture |
| `make signoff` | the whole sign-off run on the final layout, every own check on it, and the hand-off views with their checks |
| `make handoff` | the hand-off views in `build/vdb/handoff`: GDS, LEF abstract, Liberty at three corners, netlists, SPEF, constraints by mode at the slow and fast corners, scan netlist and chain description, and the test procedure |
| `make stage-figures STAGE=cts` | placed cells by kind, cell area, slack by scene and a power estimate of one stage's database, for judging a change before routing |
| `make check-scan check-bist check-reset` | scan shift, memory BIST and four-state reset simulations on a netlist (`CHECK_NETLIST=`) |
| `make check-views` | the LEF against the GDS and die, and the timing models against the flat layout at each corner |
| `make check-ir-shift check-clocks` | static IR drop in shift and the clock trees of the final layout |

The RTL is frozen at commit `a32af40`. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit: `ece869d`,
found by the bench, and `1402649`, the channel correction of release 1.1,
for its area. The outline of release 1.1 is frozen in `flow/config.mk`.

The sign-off command is `signoff`, configured by `signoff/vdb.toml`. Only its
SIGNOFF PASS counts as signed off. The project's own scripts cover what it
does not measure: the scan shift simulation, memory BIST and the four-state
reset check on the final netlist, the shift-mode IR drop, chain balance,
starting utilization and the clock trees, and the checks of the hand-off
views (LEF against GDS, timing models against the flat layout, stand-alone
constraints against the project's). Each of them has a switch that feeds it a
bad input, on which it fails. The tools that run each step are listed in
[tools/README.rst](tools/README.rst).
