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

![vsw_top after placement](doc/images/vsw_top_placed.png)

The picture shows `vsw_top` after placement (`make top-place`, picture written
by `flow/common/image.tcl`, run T10 of `runs/runs.rst`, commit fe2611d with the
placement stage of 2c79eeb): the L outline with the notch at the north-east,
the four partitions along the south edge and the top logic with the eight
egress register files by the west edge. The routed partition of run V10
(957069b), M2 to M6, is in `doc/images/vsw_vpair_routed.png`
(`make vpair-image`, written by `flow/common/layout_image.tcl`), and its
placement density map of run V7 (065bd78) in `doc/images/vsw_vpair_placed.png`.

## Targets and results

Figures come from the runs and commits named in the table and are recorded
in `runs/` (run table `runs/runs.rst`, which gives each run's commit). Timing
at placement is at SS with ideal clocks, scan flops, clock gates, 5% OCV and
the specification's uncertainties; clock-tree figures use placement-estimated
parasitics and "GR" marks global-route parasitics. Figures of run V10 come
from its whole `signoff run` on extracted parasitics unless marked "flow",
which marks the flow's own report on its own extraction. Figures that touch
the register files rest on their typical-only model and are estimates.

| Target                                   | Specification         | Measured                               | Source (run, commit)                 |
|------------------------------------------|-----------------------|----------------------------------------|--------------------------------------|
| Link flit rate, each way                 | 100%                  | 100%, also with both directions loaded | testbench test=workload (c58178f)    |
| Row-hit read per vault                   | 4 clk_vault cycles    | 4.00                                   | testbench test=workload (c58178f)    |
| Partition size                           | about 22,000 cells    | 22,603 logic cells, 30,759 placed with tree, hold and tap cells (NUM_ENTRIES 12) | run V10 (957069b) |
| Top's own size                           | about 18,000 cells    | 44,042 placed, and 11,154 hold buffers after its tree | runs T10 (fe2611d)                  |
| Partition die / core                     | 54% utilization       | 82.620 x 130.950 um / 81.540 x 129.870 um, 55.6% routed | run V10 (957069b)       |
| Top die                                  | L outline, W = 1.4 H  | 373.464 x 266.760 um, notch 130.734 x 106.920 um | run T10 (fe2611d); T11 on V9 |
| Setup WNS at placement, partition / top  | within 5% (-62 ps)    | +176.5 ps / +79.5 ps                   | runs V7 and T10                      |
| Setup / hold, partition, routed          | 0 / 0                 | +19.1 ps SS / -30.9 ps FF (64 endpoints), removal -73.9 ps SS | run V10 (957069b)  |
| clk_core insertion, top / partition sinks| 350 / 595 (450) ps    | 345 / 505 ps                           | run T11                              |
| clk_core / clk_vault in the partition    | (from its pin)        | 273 to 316 / 372 to 422 ps SS (flow)   | run V10 (957069b)                    |
| clk_link / clk_vault insertion           | 420 / 714 ps          | 415 / 546 ps                           | runs T11 and V9                      |
| Skew per domain, partition / top         | 80 ps                 | 42.5 and 50.7 (flow) / 59.0 and 70.2 ps | runs V10 and T11                    |
| Skew across the hierarchy                | 100 ps                | about 218 ps (sinks 286 to 505 ps)     | run T11                              |
| Crossing skew, partition / top           | 80 / 80 ps            | 123.6 (flow) / 102.9 ps                | runs V10 and T11                     |
| Clock-pin slew at TT, partition          | 60 ps                 | 128.7 ps on 11 of 5,923 pins           | run V10 (957069b)                    |
| SLVT share, top / partition              | at most 35%           | 8.8% / 7.6%                            | `make own-slvt` (97cbf97), run V7    |
| Static IR drop, partition / top          | 0.5% / 2.5%           | 0.374% / not run                       | run V10 (957069b)                    |
| Power, partition, workload activity      |                       | 21.5 mW (register files 16.1 mW, estimate) | run V10 (957069b)               |
| Coverage, lines / branches               | 90% / 90%             | 100% / 100% (partition)                | run V10 (957069b)                    |
| Routing, DRC, LVS, partition             | no violation          | 0 router violations, DRC clean on the 36 windows checked, LVS clean | run V10 (957069b) |
| Sign-off                                 | SIGNOFF PASS          | partition SIGNOFF FAIL (gatesim, slack, clocks, electrical, sdc); top not routed | run V10 |

## State

Closed: the specification, interface and review documents; the Murphi models
of the vault queue and their three counterexamples as tests; the Python
reference model; the RTL of both levels; the self-checking testbench (twelve
runs pass, coverage 100% of lines and branches in the partition, mutants
100% and 95% of control mutants at both levels, the two survivors explained
in `runs/first-pass.rst`); constraints for both modes at both levels; the
floorplan and scan check; `signoff --early` at both levels; the divider
alignment simulation, the four-state run and the scan shift simulation
through all 24 chains; the vault-pin multicycle's proof by flat timing on
the real clk_vault (+1,383 ps). The partition is routed with no router
violation and streamed to GDS, its views are written one corner a session,
and its first whole sign-off run (run V10) passed routing, DRC, LVS, grid,
IR drop, equivalence, crossings, coverage and mutants.

Open, and listed in `signoff/pending` and `runs/first-pass.rst`: the
partition's gate-level runs on its final netlist fail from one of the three
random starts (u_vp3's vaults offer a transfer while the switch is in
reset). Its divider can start with its first clk_vault edge eight clk_core
cycles after power-up, and the vault outputs wait for that edge to take the
reset; gating them with the asynchronously asserted clk_vault reset is an
RTL change still to be made, so the RTL is not frozen. Its hold (-30.9 ps
at FF) and slew were not repaired on routed wires; run V11 repaired both on
global routes ahead of detailed routing, which left 13 hold misses at FF
(-12.1 ps) but missed setup by 14.7 ps at SS and raised the clock-pin slew
to 207 ps, so it was not signed off. Its clock-pin slew (128.7
ps at TT against 60) and crossing skew (123.6 ps against 80) need tree
changes. The command measures the vault budgets against the divider's own
pin, which the specification does not, and that row stands as a fault of
the command (`tool:`). The top is not routed: its detailed routing on
derated global routes (run T12) was ended by the machine's memory limit in
its first pass, so the top has no GDS, views or sign-off run yet, and flat
timing has not run on extracted parasitics. The clock across the hierarchy
stays the main closure item (partition sinks up to 505 ps from the top pin,
skew across the hierarchy about 218 ps against 100). The design is not
signed off.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Python 3 with
docutils, and rumur (Debian) for `make model`.

One item of the command is held to be its own fault and stands in
`signoff/pending` under a `tool:` reason: its `sdc` check measures the
partition's vault budgets against clk_vault at the divider's output pin,
while the specification states them against the ideal divided clock at the
clk_core pin. `make own-vault-budgets` stands in for it: it evaluates the
partition's constraints and holds every vault port to those budgets on a
virtual clock without latency (seen to fail on a copy with a 2.4 ns input
delay).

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
| `make top-place`           | top level through placement, with the partition's abstract    |
| `make top`                 | top level through clock tree, routing, GDS and views          |
| `make model`               | both Murphi models checked with rumur (outside CI)            |
| `make divider-alignment`   | every divider's first edge against the reference divider      |
| `make four-state`          | four-state Icarus run, no unknown control output              |
| `make scan-shift`          | a pattern through every scan chain of both levels             |
| `make own`                 | clock insertion and skew, crossing skew, SLVT, utilization, flat timing, vault budgets |
| `make signoff`             | both levels to GDS, then `signoff run` at each level and the own checks |
| `make ci-floorplan-check`  | placed partition held to the floorplan and scan targets       |

CI (`make ci`, three targets at a time) took 16 minutes from an empty build
folder on this machine.

`build/` is made by the flow; each stage reruns when the content of its
inputs changes.
