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

The design is **not signed off**: the last whole sign-off run ended in SIGNOFF
FAIL on items that are listed in `signoff/pending` and `tb/pending` and below.

## Targets and results

Figures come from two sign-off runs on one layout: the whole run of commit
`a32af40` (record `runs/r04_release_candidate.rst`, figures in
`runs/signoff.csv`) and a run of the bench-dependent checks of commit
`9a71d67`, whose RTL and layout are the same and whose bench is newer. Own
checks are the project's scripts on that final layout.

| target | limit | result | run |
| --- | --- | --- | --- |
| core clock, setup at 1.08 V 125 C with 5% OCV | 8.695 ns | slack +1.727 ns | a32af40 |
| pixel clock | 12.121 ns | met, in the same slack | a32af40 |
| scan clock, shift and capture | 40 ns | slack +2.928 ns | a32af40 |
| hold, every mode, fast corner | 0 | +0.136 ns | a32af40 |
| port budgets (ADC 4.35, pixels 4.85, register port 3.9 ns) | as given | pass, port skew 0.107 ns | a32af40 |
| ADC register to FIFO write | at most 12, equal in every run | 12, spread 0 | a32af40, 9a71d67 |
| pixels per core cycle per channel | at least 2.0 | 2.0 | a32af40, 9a71d67 |
| placed cells | about 32,000 (ceiling 64,000) | 50,297 placed, 42,159 synthesized: over the plan | a32af40 |
| outline | about 2:1 | core 2,650.1 x 1,326.8 um, die 2,690.4 x 1,372.1 um | a32af40 |
| starting utilization | 52% | 51.92% | own check |
| scan chains | 8, within 5% | 845 to 856 flops, 1.42% apart, pixel share 12.65% | own check |
| scan shift, all eight chains, final netlist | pass | pass, no macro enable rises | own check |
| memory BIST, final netlist | pass | done without fail; a stuck cell fails | own check |
| four-state reset | no unknown output | pass on RTL and netlist | own check |
| static IR drop, workload | 1.6% (2% at 1.25 times the power) | 0.47% (5.7 mV) at 55.0 mW | a32af40 |
| static IR drop, shift with random data | 2% | 0.34% (4.0 mV) at 37.0 mW | own check |
| clock skew at the flops | 300 ps (own bound) | 98 ps core, 74 ps pixel, slow corner | own check |
| signal layers | Metal1 to Metal5 | pass | a32af40 |
| DRC, LVS, antennas | clean | 0, pass, 0 | a32af40 |
| testbench, twelve runs | pass | pass | 9a71d67 |
| gate simulation, synthesized and final netlists | pass | 24 of 24 | 9a71d67 |
| coverage | 90% lines and branches | 98.2% lines, 97.1% branches | 9a71d67 |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, 18 of 20: open | 9a71d67 |

Open items:

* Mutants: six survivors of the general draw remain, four equivalent at the
  ports and two out of reach of a short run (`tb/pending`,
  `doc/verification.rst`).
* The cell count is 57% over the planned 32,000 placed cells at the smallest
  `TAPS` (4). It is inside the specification's ceiling.
* The whole run of `a32af40` ended in SIGNOFF FAIL on the bench, gate
  simulation, coverage and mutants, all from the bench of that commit. The
  bench-dependent checks of `9a71d67` pass on the same layout except the
  mutants, but no whole run of the current commit has been made.
* The grid's feed points in `signoff/vdb.toml` follow the outline, which
  follows the synthesized area: an RTL change that moves the area moves them,
  and the shift IR check then fails until they are updated.
* Hand-off views beyond the GDS, DEF, netlist and SPEF of `make final` (LEF
  abstract, Liberty timing models, scan test procedure file) are not built
  yet.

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
| `make signoff` | the whole sign-off run on the final layout and every own check on it |
| `make check-scan check-bist check-reset` | scan shift, memory BIST and four-state reset simulations on a netlist (`CHECK_NETLIST=`) |
| `make check-ir-shift check-clocks` | static IR drop in shift and the clock trees of the final layout |

The RTL is frozen at commit `a32af40`. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

The sign-off command is `signoff`, configured by `signoff/vdb.toml`. Only its
SIGNOFF PASS counts as signed off. The project's own scripts cover what it
does not measure: the scan shift simulation, memory BIST and the four-state
reset check on the final netlist, the shift-mode IR drop, chain balance,
starting utilization and the clock trees. Each of them has a switch that feeds
it a bad input, on which it fails.
