# Nightjar-VSW

Nightjar-VSW is the link-to-vault switch of an eight-vault memory cube's logic
die. Four credit-based 128-bit serial links enter at the west edge, a request
crossbar steers their flits into per-vault reorder queues, a first-ready
first-come picker per vault drives a valid/ready vault interface, and a
response crossbar returns read data and write acknowledges to per-link egress
buffers. The switch is built as one vault-pair partition (`vsw_vpair`, two
vaults) hardened once and placed four times (`u_vp0` to `u_vp3`) under the
top level (`vsw_top`), in ASAP7 at 800 MHz (clk_core), with clk_link at
clk_core/2, clk_vault at clk_core/4 and a 250 MHz AHB-Lite register port.

![vsw_top routed, run T26](doc/images/vsw_top_routed.png)

The picture shows `vsw_top` of run T26 (`runs/runs.rst`, commit bc9719b),
routed, M2 to M7 with the power straps (`make top-image`, written by
`flow/common/layout_image.tcl`): the L outline with the notch at the
north-east, the four partitions along the south edge and the top logic with
the eight egress register files by the west edge. The routed partition of
run V16 is in `doc/images/vsw_vpair_routed.png` (`make vpair-image`), the
top after placement of run T10 (fe2611d) in `doc/images/vsw_top_placed.png`
and the partition's placement density map of run V7 (065bd78) in
`doc/images/vsw_vpair_placed.png`.

## Targets and results

Figures come from the runs and commits named in the table and are recorded
in `runs/` (run table `runs/runs.rst`, which gives each run's commit). Timing
at placement is at SS with ideal clocks, scan flops, clock gates, 5% OCV and
the specification's uncertainties; clock-tree figures use placement-estimated
parasitics and "GR" marks global-route parasitics. Figures of run V10 come
from its whole `signoff run` on extracted parasitics unless marked "flow",
which marks the flow's own report on its own extraction; those of runs V12
and V13 come from their whole `signoff run` (on 2fa2b88 and db8ba23) in the
same way. Figures that touch
the register files rest on their typical-only model and are estimates.

| Target                                   | Specification         | Measured                               | Source (run, commit)                 |
|------------------------------------------|-----------------------|----------------------------------------|--------------------------------------|
| Link flit rate, each way                 | 100%                  | 100%, also with both directions loaded | testbench test=workload (c58178f)    |
| Row-hit read per vault                   | 4 clk_vault cycles    | 4.00                                   | testbench test=workload (c58178f)    |
| Partition size                           | about 22,000 cells    | 25,129 cells synthesized, 28,375 in the final database with tree, hold and repair cells (taps and fill not counted; NUM_ENTRIES 12) | run V16 (df74f83) |
| Top's own size                           | about 18,000 cells    | 39,712 synthesized; 65,579 cells in the final database, tree, hold and repair cells included (`make own-utilization`) | run T26 (bc9719b) |
| Partition die / core                     | 54% utilization       | 82.674 x 131.220 um / 81.594 x 130.140 um, 56.1% routed | run V13 (9602efb)       |
| Top die                                  | L outline, W = 1.4 H  | 372.708 x 266.220 um, notch 130.464 x 106.650 um, 23.3% after the tree | run T13 (49d83b6) |
| Setup WNS at placement, partition / top  | within 5% (-62 ps)    | +176.5 ps / +79.5 ps                   | runs V7 and T10                      |
| Setup / hold, partition, routed          | 0 / 0                 | +148.7 ps SS / +8.0 ps FF, no removal miss (sign-off) | run V16 (df74f83; rebuilt byte-identical at bc9719b) |
| clk_core insertion, top / partition sinks| 350 / 595 (450) ps    | 350.0 / 400.0 ps at SS (`make own-clock-skew`, driving cell left out; T24: 351.8 / 404.6) | run T26 (bc9719b) on V16 |
| clk_core / clk_vault in the partition    | (from its pin)        | 196 to 236 / 255 to 286 ps SS (own-clock-skew, driving cell left out) | run V13 (9602efb) |
| clk_link / clk_vault insertion           | 420 / 714 ps          | 320.0 / 480.4 ps at SS (`make own-clock-skew`) | run T21 routed on V13 |
| Skew per domain, partition / top         | 80 ps                 | 40.3 and 31.0 / clk_core 44.6, clk_link 69.7 ps at SS, FF within (own-clock-skew) | runs V13 and T21 (routed) |
| Skew across the hierarchy                | 100 ps                | **104.4 ps at SS, fails** (top registers from 295.6 ps, u_vp0's sinks to 400.0 ps); FF passes (T24: 97.8) | `make own-clock-skew`: run T26 (bc9719b) on V16 |
| Crossing skew, partition / top / across  | 80 / 80 / 100 ps      | 52.5 core to vault, -60.7 vault to core / -35.1 core to link, 48.3 link to core / 65.6 core to partition clk_core, -42.8 back, 62.1 core to partition clk_vault, at SS; all pass at SS and FF (`make own-crossing-skew`) | runs V16 and T26 (bc9719b) |
| Clock-pin slew at TT, partition / top    | 60 ps                 | 32.1 ps / 50.1 ps (sign-off clocks; T24: 69.3 ps on 12 pins) | runs V16 and T26 (bc9719b) |
| SLVT share, top / partition              | at most 35%           | 11.8% / 13.7%                          | `make own-slvt`: runs T26 and V16 |
| Static IR drop, partition / top          | 0.5% / 2.5%           | 0.357% VDD, 0.374% VSS / 1.67% VDD, 1.93% VSS (register files estimated) | runs V16 and T26 (bc9719b, sign-off) |
| Power, partition / top, workload activity |                      | 21.2 mW / 133.7 mW at TT (register files estimated) | runs V16 and T26 (bc9719b) |
| Coverage, lines / branches               | 90% / 90%             | partition 100% / 100% (504 lines, 226 branches); top 99.5% / 99.5% (863 of 867 lines, 382 of 384 branches) | runs V16 and T26 (sign-off coverage) |
| Routing, DRC, LVS, partition             | no violation          | 0 router violations, DRC clean on the 36 windows checked, LVS clean | run V16 (df74f83) |
| Routing, top                             | no violation          | 0 router violations after seven passes, the repair at FF (169 hold cells) and five more; sign-off routing, DRC and LVS pass | run T26 (bc9719b) |
| Setup / hold, top, routed                | 0 / 0                 | +11.3 ps SS / +9.5 ps FF, both modes at every corner (sign-off; T24: -68.7 / -3.2) | run T26 (bc9719b) |
| Sign-off                                 | SIGNOFF PASS          | partition SIGNOFF OPEN on its sdc tool row alone; top SIGNOFF OPEN on its sdc tool row and the levels row that follows the partition's, 27 checks passed (the whole run at bc9719b read FAIL on eight pending rows written for T24's misses, which found nothing failing; whole top sign-off run again with the rows removed, see State) | runs V16 and T26 (bc9719b) |

## State

Figures in this section come from run T26 and the partition V16 as rebuilt
with it (commit bc9719b, `runs/closure.rst` section 15), unless a run is
named. RTL freeze is declared at 2fa2b88 (`runs/first-pass.rst`, section
12); the two RTL changes since (the AHB reset and the vault reset
assertion) are recorded with their reasons in `runs/closure.rst`, sections 1
and 13.

T26 was built by `make signoff` in a clean checkout: the partition first
(`make vpair-views` at 543607a, whose partition files bc9719b keeps; it came
out byte-identical to V16), then `make signoff` at bc9719b, which rebuilt
the top from synthesis, signed off both levels and ran the own checks.

Closed:

- The specification, interface and review documents, the Murphi models and
  the Python reference model, the RTL of both levels and the self-checking
  testbench (coverage and mutants pass at both levels; the survivors and
  their tests are in `runs/bench-survivors.rst`).
- Partition V16: SIGNOFF OPEN on its `sdc` tool row alone, every other
  check passing (setup +148.7 ps at SS, hold +8.0 ps at FF, clock-pin slew
  32.1 ps, IR 0.374%, routing, DRC, LVS, equivalence, gate-level runs).
- Top T26: every sign-off check passes but the `sdc` tool row and the
  `levels` row that follows the partition's: setup +11.3 ps at SS and hold
  +9.5 ps at FF in both modes at every corner, no slew or capacitance
  miss, clock-pin slew 50.1 ps at TT, IR 1.67% VDD and 1.93% VSS, 133.7 mW,
  routing, DRC and LVS clean, equivalence and rtl proved, 24 gate-level
  runs pass on the synthesised and final netlists.
- Own checks on T26: each level's clock insertion and skew at SS and FF,
  every crossing's skew at SS and FF (table in `doc/integration.rst`), SLVT
  share, utilization, flat timing, vault and link budgets, scan shift, the
  four-state run, the floorplan check and the divider alignment on the RTL
  and the final netlists (figures in `runs/closure.rst`, section 15).

Open, and listed in `signoff/pending`:

- **clk_core skew across the hierarchy, 104.4 ps at SS against 100**
  (`make own-clock-skew`; FF passes). The top's earliest clk_core
  registers (295.6 ps, driving cell left out) are u_rs_xbar.rs_crd[3] and
  u_rs_xbar.g_link[0].space[3], which the tree stage's far-register rule
  moved beside their trim buffer after the trim rounds had judged that
  leaf, and the leaf's other registers, which its shorter wire made about
  11 ps earlier than in T24. The rule is to run before the trim rounds; not
  yet run.
- The whole sign-off run at bc9719b ended SIGNOFF FAIL on eight pending rows
  written for T24's misses that found nothing failing under them; they were
  removed and the top's whole sign-off was run again on T26's databases
  at 131e6a0: SIGNOFF OPEN, 27 checks passed, open on `sdc` and `levels`
  alone (`runs/closure.rst`, section 15).
- The two `sdc` rows and the top's `levels` row stand as the command's
  faults (below). Release 1.0 is not made: the design is not signed off.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Python 3 with
docutils, and rumur (Debian) for `make model`.

Two items of the command are held to be its own fault and stand in
`signoff/pending` under a `tool:` reason: its `sdc` check measures the
partition's vault budgets against clk_vault at the divider's output pin,
and the top's link budgets against clk_link at the link divider's buffer,
while the specification states both against the ideal divided clock at the
clk_core pin. `make own-vault-budgets` and `make own-link-budgets` stand in
for them: each evaluates its level's constraints and holds every vault or
link port of the RTL to the specification's budgets on a virtual clock
without latency (seen to fail on copies with a 2.4 ns maximum vault input
delay and a 1.0 ns maximum link output delay). Both rows were tried again
with signoff 1.6d on runs V16 and T26 and read the same figures.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

Other targets:

| Target                     | Result                                                        |
|----------------------------|---------------------------------------------------------------|
| `make vpair-place`         | partition synthesized, floorplanned, gridded, scanned, placed |
| `make vpair`               | partition through clock tree, routing, extraction, GDS, views |
| `make vpair-image`         | picture of the routed partition                               |
| `make signoff-vpair`       | `signoff run` on the partition alone                          |
| `make top-place`           | top level through placement, with the routed partition's LEF  |
| `make top`                 | top level through clock tree, routing, GDS and views          |
| `make model`               | both Murphi models checked with rumur (outside CI)            |
| `make divider-alignment`   | every divider's first edge against the reference divider      |
| `make divider-alignment-netlist` | the same on the routed netlists of both levels          |
| `make four-state`          | four-state Icarus run, no unknown control output              |
| `make counter-carry`       | vault command counters from preset values across bit 28 and the wrap |
| `make scan-shift`          | a pattern through every scan chain of both levels             |
| `make own`                 | clock insertion and skew, crossing skew, SLVT, utilization, flat timing, vault and link budgets |
| `make signoff`             | both levels to GDS, then `signoff run` at each level and the own checks |
| `make handoff`             | hand-off views of both levels under `build/handoff`, with a manifest |
| `make ci-floorplan-check`  | placed partition held to the floorplan and scan targets       |

CI (`make ci`, three targets at a time) took 12 minutes from an empty build
folder on this machine.

`build/` is made by the flow; each stage reruns when the content of its
inputs changes.
