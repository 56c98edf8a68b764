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

![vsw_top routed, run T27](doc/images/vsw_top_routed.png)

The picture shows `vsw_top` of run T27, the release run (`runs/runs.rst`,
commit 29aad97),
routed, M2 to M7 with the power straps (`make top-image`, written by
`flow/common/layout_image.tcl`): the L outline with the notch at the
north-east, the four partitions along the south edge and the top logic with
the eight egress register files by the west edge. The routed partition of
run V16 is in `doc/images/vsw_vpair_routed.png` (`make vpair-image`), the
top after placement of run T10 (fe2611d) in `doc/images/vsw_top_placed.png`
and the partition's placement density map of run V7 (065bd78) in
`doc/images/vsw_vpair_placed.png`.

## Targets and results

Figures come from the release run T27 (commit 29aad97; its partition
equal to run V16, df74f83) unless another run is named, and are recorded
in `runs/` (run table `runs/runs.rst`, which gives each run's commit).
Routed figures come from T27's whole `signoff run` on extracted parasitics
or from the own checks (`make own`) on T27's final databases, as marked.
Timing at placement is the flow's own report at SS with ideal clocks, scan
flops, clock gates, 5% OCV and the specification's uncertainties. Figures
that touch the register files rest on their typical-only model and are
estimates.

| Target                                   | Specification         | Measured                               | Source (run, commit)                 |
|------------------------------------------|-----------------------|----------------------------------------|--------------------------------------|
| Link flit rate, each way                 | 100%                  | 100.0%, also with both directions loaded | run T27 (sign-off bench, test=workload) |
| Row-hit read per vault                   | 4 clk_vault cycles    | 4.00                                   | run T27 (sign-off bench, test=workload) |
| Partition size                           | about 22,000 cells    | 25,129 cells synthesized, 28,371 in the final database with tree, hold and repair cells (taps and fill not counted; NUM_ENTRIES 12) | run T27 (`make own-slvt`; partition equal to V16) |
| Top's own size                           | about 18,000 cells    | 39,712 synthesized; 65,606 cells in the final database, tree, hold and repair cells included (`make own-utilization`) | run T27 (29aad97) |
| Partition die / core                     | 54% utilization, 10,850 um2 at most | 82.620 x 130.950 um (10,819 um2 by sign-off's figure) / 81.540 x 129.870 um, 53.4% routed (`make own-utilization`) | run T27 (partition equal to V16) |
| Top die                                  | L outline, W = 1.4 H, 99,300 um2 at most | 372.708 x 266.220 um, notch 130.464 x 106.650 um, 99,222 um2 by sign-off's figure, 23.7% routed (`make own-utilization`) | run T27 (29aad97) |
| Setup WNS at placement, partition / top  | within 5% (-62 ps)    | +197.6 ps / +64.1 ps (flow, SS, ideal clocks) | run T27 (29aad97)               |
| Setup / hold, partition, routed          | 0 / 0                 | +148.7 ps SS / +8.0 ps FF, no removal miss (sign-off) | run T27 (29aad97; partition equal to V16, df74f83) |
| clk_core insertion, top / partition sinks| 350 / 595 (450) ps    | 349.1 / 400.5 ps at SS (`make own-clock-skew`, driving cell left out; T26: 350.0 / 400.0) | run T27 (29aad97) |
| clk_core / clk_vault in the partition    | (from its pin)        | 202.3 to 252.6 / 241.0 to 273.3 ps at SS (`make own-clock-skew`, driving cell left out) | run T27 (partition equal to V16) |
| clk_link / clk_vault insertion           | 420 / 714 ps          | 344.2 ps / 421.2 ps (u_vp0) at SS from the top's pin (`make own-clock-skew`) | run T27 (29aad97) |
| Skew per domain, partition / top         | 80 ps                 | clk_core 50.2, clk_vault 32.3 / clk_core 37.1, clk_link 58.0 ps at SS; 28.4, 25.0 / 30.9, 50.9 ps at FF (`make own-clock-skew`) | run T27 (29aad97) |
| Skew across the hierarchy                | 100 ps                | 89.2 ps at SS (top registers from 312.1 ps, u_vp0's sinks to 400.5 ps), 85.4 ps at FF (T26: 104.4 at SS) | `make own-clock-skew`: run T27 (29aad97) |
| Crossing skew, partition / top / across  | 80 / 80 / 100 ps      | 52.5 core to vault, -60.7 vault to core / -37.0 core to link, 58.1 link to core / 45.9 core to partition clk_core, -44.2 back, 72.4 core to partition clk_vault, at SS; all pass at SS and FF (`make own-crossing-skew`) | run T27 (29aad97) |
| Clock-pin slew at TT, partition / top    | 60 ps                 | 32.1 ps / 48.2 ps (sign-off clocks; T24: 69.3 ps on 12 pins) | run T27 (29aad97) |
| SLVT share, top / partition              | at most 35%           | 11.9% / 13.7%                          | `make own-slvt`: run T27 (29aad97) |
| Static IR drop, partition / top          | 0.5% / 2.5%           | 0.357% VDD, 0.374% VSS / 1.67% VDD, 1.93% VSS (register files estimated) | run T27 (29aad97, sign-off) |
| Power, partition / top, workload activity |                      | 21.2 mW / 133.7 mW at TT (register files estimated) | run T27 (29aad97) |
| Coverage, lines / branches               | 90% / 90%             | partition 100% / 100% (504 lines, 226 branches); top 99.5% / 99.5% (863 of 867 lines, 382 of 384 branches) | run T27 (sign-off coverage) |
| Routing, DRC, LVS, partition             | no violation          | 0 router violations; sign-off routing, DRC and LVS pass | run T27 (29aad97; partition equal to V16) |
| Routing, top                             | no violation          | 0 router violations after nine passes, the repair at FF (207 hold cells) and five more; sign-off routing, DRC and LVS pass | run T27 (29aad97) |
| Setup / hold, top, routed                | 0 / 0                 | +19.7 ps SS / +8.8 ps FF, both modes at every corner (sign-off; flat timing +19.7 / +4.5) | run T27 (29aad97) |
| Sign-off                                 | SIGNOFF PASS          | **not met**: partition SIGNOFF OPEN on its sdc tool row alone; top SIGNOFF OPEN on its sdc tool row and the levels row that follows the partition's (26 checks passed at each level); the tool rows' stand-ins pass | run T27 (29aad97) |

## State

Figures in this section come from run T27, the release run (commit
29aad97, `runs/closure.rst` section 16), unless a run is named. RTL freeze
is declared at 2fa2b88 (`runs/first-pass.rst`, section 12); the two RTL
changes since (the AHB reset and the vault reset assertion) are recorded
with their reasons in `runs/closure.rst`, sections 1 and 13.

T27 was built by `make signoff` at 29aad97 in a new clone with an empty
build folder: both levels from synthesis to GDS, the repair stages on the
routes included, `signoff run` at each level and the own checks, in
12,947 s (3 h 36 min) on this machine; then `make handoff` in the same
checkout. Its partition came out equal to run V16 (database, DEF, netlist
and views byte-identical; the GDS equal but for the dates in its headers).

**Release 1.0 (tag v1.0) is not signed off**: only SIGNOFF PASS is signed
off, and both levels end SIGNOFF OPEN. The tag marks the commit that
records T27; its design, constraint and flow files are those of 29aad97,
and both levels' whole sign-off, run again on T27's databases at db5d021,
read SIGNOFF OPEN with 27 checks passed each (the record check included). What stays open is only the `tool:`
rows below, whose stand-ins pass, and the top's `levels` row that follows
the partition's; every other sign-off check and every own check passes.

Closed:

- The specification, interface and review documents, the Murphi models and
  the Python reference model, the RTL of both levels and the self-checking
  testbench (coverage and mutants pass at both levels; the survivors and
  their tests are in `runs/bench-survivors.rst`).
- Partition: SIGNOFF OPEN on its `sdc` tool row alone, every other check
  passing (setup +148.7 ps at SS, hold +8.0 ps at FF, clock-pin slew 32.1
  ps, IR 0.374%, routing, DRC, LVS, equivalence, gate-level runs).
- Top: every sign-off check passes but the `sdc` tool row and the `levels`
  row that follows the partition's: setup +19.7 ps at SS and hold +8.8 ps
  at FF in both modes at every corner, no slew or capacitance miss (worst
  0.2726 ns at SS), clock-pin slew 48.2 ps at TT, IR 1.67% VDD and 1.93%
  VSS, 133.7 mW, routing, DRC and LVS clean, equivalence and rtl proved, 24
  gate-level runs pass on the synthesised and final netlists.
- Own checks on T27, all passing: each level's clock insertion and skew
  and clk_core across the hierarchy (89.2 ps at SS, 85.4 ps at FF) at SS
  and FF, every crossing's skew at SS and FF (table in
  `doc/integration.rst`), SLVT share, utilization, flat timing in both
  modes, vault and link budgets, scan shift, the four-state run, the
  floorplan check and the divider alignment on the RTL and the final
  netlists. Hold-cell counts by class are in `runs/hold-cells.rst`.
- Hand-off: `make handoff` builds GDS, LEF, Liberty at SS, TT and FF,
  netlists, SPEF and SDC of both levels with a manifest
  (`doc/integration.rst`).

Open, and listed in `signoff/pending`:

- The two `sdc` rows and the top's `levels` row stand as the command's
  faults (below).

Earlier misses that T27 closes, such as run T26's clk_core skew across the
hierarchy (104.4 ps at SS, fixed in the top's tree stage at 29aad97), are
recorded with their causes in `runs/closure.rst` (sections 15 and 16).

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
with signoff 1.6d on runs V16 and T26, and again in T27, and read the same
figures; the partition's row, tried once more on T27's database
(`signoff run --only sdc`), reads [0.376, 2.376] ns in and [0.124, 2.624]
ns out against the divider's output at SS, the specification's 2.5 and 0.5
ns budgets shifted by that pin's 124 ps.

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
