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
egress register files by the west edge. The partition's placement density
map of run V7 (065bd78) is in `doc/images/vsw_vpair_placed.png`.

## Targets and results

Figures come from the runs and commits named in the table and are recorded
in `runs/` (run table `runs/runs.rst`, which gives each run's commit). Timing
at placement is at SS with ideal clocks, scan flops, clock gates, 5% OCV and
the specification's uncertainties; clock-tree figures use placement-estimated
parasitics and "GR" marks global-route parasitics. No figure below comes from
extracted parasitics yet.

| Target                                   | Specification         | Measured                               | Source (run, commit)                 |
|------------------------------------------|-----------------------|----------------------------------------|--------------------------------------|
| Link flit rate, each way                 | 100%                  | 100%, also with both directions loaded | testbench test=workload (c58178f)    |
| Row-hit read per vault                   | 4 clk_vault cycles    | 4.00                                   | testbench test=workload (c58178f)    |
| Partition size                           | about 22,000 cells    | 25,746 placed (NUM_ENTRIES 12)         | run V7 (065bd78)                     |
| Top's own size                           | about 18,000 cells    | 44,042 placed, and 11,154 hold buffers after its tree | runs T10 (fe2611d)                  |
| Partition die / core                     | 54% utilization       | 82.620 x 130.950 um / 81.540 x 129.870 um, 48.1% placed | run V9 (b68d119)        |
| Top die                                  | L outline, W = 1.4 H  | 373.464 x 266.760 um, notch 130.734 x 106.920 um | run T10 (fe2611d); T11 on V9 |
| Setup WNS at placement, partition / top  | within 5% (-62 ps)    | +176.5 ps / +79.5 ps                   | runs V7 and T10                      |
| clk_core insertion, top / partition sinks| 350 / 595 (450) ps    | 345 / 505 ps                           | run T11                              |
| clk_link / clk_vault insertion           | 420 / 714 ps          | 415 / 546 ps                           | runs T11 and V9                      |
| Skew per domain, partition / top         | 80 ps                 | 33.0 and 36.3 / 59.0 and 70.2 ps       | runs V9 and T11                      |
| Skew across the hierarchy                | 100 ps                | about 218 ps (sinks 286 to 505 ps)     | run T11                              |
| Crossing skew, partition / top           | 80 / 80 ps            | 87.7 / 102.9 ps                        | runs V9 and T11                      |
| SLVT share, top / partition              | at most 35%           | 8.8% / 7.6%                            | `make own-slvt` (97cbf97), run V7    |
| Static IR drop                           | 0.5% + 2.5%           | not run                                |                                      |
| Routing, DRC, LVS, sign-off              | SIGNOFF PASS          | not reached: no routed database yet    | runs V8 to V9, T10 to T11            |

## State

Closed: the specification, interface and review documents; the Murphi models
of the vault queue and their three counterexamples as tests; the Python
reference model; the RTL of both levels; the self-checking testbench (twelve
runs pass, coverage 99.2% at the top, mutants 30 of 30 and 19 of 20 at both
levels, the two survivors explained in `runs/first-pass.rst`); constraints
for both modes at both levels; the flow through global routing at both levels
with setup met; the floorplan and scan check; `signoff --early` at both
levels; the divider alignment simulation, the four-state run and the scan
shift simulation through all 24 chains; the vault-pin multicycle's proof by
flat timing on the real clk_vault (+1,383 ps); `make signoff`, which builds
both levels to GDS and runs sign-off and the own checks.

Open, and listed in `signoff/pending` and `runs/`: no level has a routed
database yet. The partition's detailed routing of run V8 fell from 15,155 to
1,471 violations over its first three passes, but was built from the RTL
before the vault-queue fix of c58178f and was stopped; the partition on the
fixed RTL (run V9) was in global routing, which had not converged (68 extra
iterations, then restarted), and the top on its views (run T11) had finished
its hold repair when the runs were stopped. The top's clock tree puts
partition sinks 135 to 200 ps after its own registers (skew across the
hierarchy about 218 ps against 100), which cost 11,154 hold buffers in run
T10 and still left about 1,000 hold misses at FF. Partition utilization
after routing, IR drop, a whole sign-off run at either level, flat timing on
extracted parasitics and the RTL freeze are still to come. The design is not
signed off.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Python 3 with
docutils, and rumur (Debian) for `make model`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

Other targets:

| Target                     | Result                                                        |
|----------------------------|---------------------------------------------------------------|
| `make vpair-place`         | partition synthesized, floorplanned, gridded, scanned, placed |
| `make vpair`               | partition through clock tree, routing, extraction, GDS, views |
| `make top-place`           | top level through placement, with the partition's abstract    |
| `make top`                 | top level through clock tree, routing, GDS and views          |
| `make model`               | both Murphi models checked with rumur (outside CI)            |
| `make divider-alignment`   | every divider's first edge against the reference divider      |
| `make four-state`          | four-state Icarus run, no unknown control output              |
| `make scan-shift`          | a pattern through every scan chain of both levels             |
| `make own`                 | clock insertion and skew, crossing skew, SLVT, utilization, flat timing |
| `make signoff`             | both levels to GDS, then `signoff run` at each level and the own checks |
| `make ci-floorplan-check`  | placed partition held to the floorplan and scan targets       |

CI (`make ci`, three targets at a time) took 16 minutes from an empty build
folder on this machine.

`build/` is made by the flow; each stage reruns when the content of its
inputs changes.
