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

![vsw_top routed, run T31](doc/images/vsw_top_routed.png)

The picture shows `vsw_top` of run T31 (`runs/runs.rst`, built at
97efea2 with its pin repair at 931602c), routed, M2 to M7 with the power straps (`make top-image`, written by
`flow/common/layout_image.tcl`): the L outline with the notch at the
north-east, the four partitions along the south edge and the top logic with
the eight egress register files by the west edge. The routed partition of
run V20 is in `doc/images/vsw_vpair_routed.png` (`make vpair-image`), the
top after placement of run T10 (fe2611d) in `doc/images/vsw_top_placed.png`
and the partition's placement density map of run V7 (065bd78) in
`doc/images/vsw_vpair_placed.png`.

## Targets and results

Figures come from run T31 (`make signoff` at 97efea2 in a new clone, with
the top's pin repair, fill, views, sign-off and own checks at 931602c; its
partition is run V20) unless another run is named, and are recorded in
`runs/` (run table `runs/runs.rst`, record `runs/closure.rst` section 20).
T31 has the RTL of 54978c0 and the final partition vault budgets (2.65 ns
in, 3.0 ns out). Routed figures come from the whole `signoff run` at each
level on extracted parasitics (the partition's at 384afb0, the top's at
931602c) or from the own checks on T31's final databases, as marked. Timing
at placement is the flow's own report at SS with ideal clocks, scan flops,
clock gates, 5% OCV and the specification's uncertainties. Figures that
touch the register files rest on their typical-only model and are estimates.

| Target                                   | Specification         | Measured                               | Source (run, commit)                 |
|------------------------------------------|-----------------------|----------------------------------------|--------------------------------------|
| Link flit rate, each way                 | 100%                  | 100%                                   | run T31 (sign-off bench, test=workload) |
| Row-hit read per vault                   | 4 clk_vault cycles    | 4                                      | run T31 (sign-off bench, test=workload) |
| Partition size                           | about 22,000 cells    | 25,399 cells synthesized, 28,775 placed in the final database with tree, hold and repair cells (sign-off) | run T31 (partition V20) |
| Top's own size                           | about 18,000 cells    | 40,024 synthesized; 57,692 placed cells in the final database (sign-off) | run T31 |
| Partition die / core                     | 54% utilization, 10,850 um2 at most | 82.458 x 130.680 um, 10,776 um2 by sign-off's figure; core 10,547 um2, 54.0% routed (sign-off) | run T31 (partition V20) |
| Top die                                  | L outline, W = 1.4 H, 99,300 um2 at most | 371.952 x 265.680 um, 98,820 um2 by sign-off's figure, 24.0% routed (`make own-utilization`) | run T31 |
| Setup WNS at placement, partition / top  | within 5% (-62 ps)    | +189.2 ps / +46.2 ps (flow, SS, ideal clocks) | run T31                  |
| Setup / hold, partition, routed          | 0 / 0                 | +176.3 ps SS / +11.0 ps FF (sign-off)  | run T31 (partition V20)              |
| Setup / hold, top, routed                | 0 / 0                 | +28.7 ps SS (func) / +8.8 ps, both modes (sign-off) | run T31 |
| clk_core insertion, top / partition sinks| 350 / 595 (450) ps    | 344.7 / 367.8 ps at SS (`make own-clock-skew`, driving cell left out) | run T31 |
| clk_core / clk_vault in the partition    | (from its pin)        | 199.4 to 231.1 / 239.0 to 274.7 ps at SS (`make own-clock-skew`) | run T31 (partition V20) |
| clk_link / clk_vault insertion           | 420 / 714 ps          | 328.5 ps / 411.4 ps (u_vp0) at SS from the top's pin (`make own-clock-skew`) | run T31 |
| Skew per domain, partition / top         | 80 ps                 | clk_core 31.7, clk_vault 35.7 / clk_core 41.1, clk_link 47.6 ps at SS; 24.3, 35.0 / 26.9, 41.4 ps at FF (`make own-clock-skew`) | run T31 |
| Skew across the hierarchy                | 100 ps                | clk_core 64.2 ps at SS, 72.0 ps at FF  | `make own-clock-skew`: run T31       |
| Crossing skew, partition / top / across  | 80 / 80 / 100 ps      | all pass at SS and FF (`make own-crossing-skew`, table in `doc/integration.rst` section 3.4) | run T31 |
| Partition vault budgets                  | 2.5 ns + Lp + d out, 2.5 ns + d - Lp in | derived 2.862 / 2.602 ns at most, constrained 3.0 / 2.65 ns at SS and FF (`make own-vault-derivation`, sign-off extraction) | run T31 |
| Clock-pin slew at TT, partition / top    | 60 ps                 | 35.1 ps / 46.4 ps (sign-off clocks)    | run T31                              |
| SLVT share, top / partition              | at most 35%           | 12.5% / 15.1%                          | `make own-slvt`: run T31             |
| Static IR drop, partition / top          | 0.5% / 2.5%           | 0.357% VDD, 0.369% VSS / 1.91% VDD, 1.93% VSS (register files estimated) | run T31 (sign-off) |
| Power, partition / top, workload activity |                      | 21.2 mW / 133.4 mW at TT (register files estimated) | run T31 (sign-off) |
| Coverage, lines / branches               | 90% / 90%             | partition 100% / 100% (503 lines, 226 branches); top 99.5% / 99.5% (862 of 866 lines, 382 of 384 branches) | run T31 (sign-off coverage) |
| Routing, DRC, LVS                        | no violation          | 0 router violations at both levels (the top after its pin repair); DRC and LVS pass at both levels (sign-off) | run T31 |
| Sign-off                                 | SIGNOFF PASS          | **not met**: partition SIGNOFF OPEN (sdc tool row); top SIGNOFF OPEN (sdc tool row, and levels on the partition's), see State | run T31 |

## State

RTL freeze was declared at 2fa2b88 (`runs/first-pass.rst`, section 12).
The RTL changes since are recorded with their reasons in
`runs/closure.rst`, sections 1, 13, 18 and 20. Section 18 mends three
defects of release 1.0: a partner that grants 16 or more tx credits, a
write that holds its data flits until an earlier read is answered, and
starvation forcing that differed from the picker model. Section 20 mends
the last case of the second: a write that waits for its data flits no
longer takes row commands, which had kept a ready read of its bank from
ever being answered.

**Nothing is signed off.** Release 1.0 (tag v1.0, run T27) has those
defects. Run T31 (partition V20) lays out the mended RTL at both levels
with the final vault budgets, and each level's whole sign-off run ended
open on the command's own faults alone:

    SIGNOFF OPEN vsw_vpair (not signed off): 26 passed; open: sdc
    SIGNOFF OPEN vsw_top (not signed off): 26 passed; open: sdc, levels

The top's `levels` row stays open because the partition's report is open
on its `sdc` row. Both `sdc` rows and the `levels` row are in
`signoff/pending` with the command's fault (below).

Closed on T31:

- The specification, interface and review documents, the Murphi models
  (within five minutes) and the Python reference model, the RTL of both
  levels and the self-checking testbench. Coverage and mutants pass at
  both levels; the one survivor, 101, is explained in
  `runs/bench-survivors.rst`.
- Setup and hold at both levels, the die area, electrical, clocks, IR,
  routing, DRC, LVS, equivalence and the 24 gate-level runs at both
  levels. The top's setup miss of run T30 is gone with the 30 ps margin of
  the repair on global routes, and flat timing passes in both modes. The
  top's 2 router violations of T31 were repaired by the flow's `pins`
  stage on the routed database (`flow/top/pin_eco.tcl`, `runs/closure.rst`
  section 20).
- Own checks on T31: clock insertion and skew per level and across the
  hierarchy, crossings, SLVT share, utilization, flat timing in both modes
  at SS and FF, vault and link budgets, the vault budget derivation, scan
  shift, the four-state run, the floorplan check and the divider alignment
  on RTL and netlists.

Other open points:

- The grid stage moves only the vault pins off the power straps' tracks,
  and T31's pin repair moved two AHB pins at the north edge after routing.
  Applying the grid stage's rule to every edge pin is the cause's mend. It
  needs a new top run, after which the pin repair finds nothing to do.
  `flow/top/pins.tcl` repeats the grid stage's pin test until then.
- Two of the top's partition clock lines (u_vp0 and u_vp2 in T31) lost
  their double-width rule in global routing, which dropped it to converge.
- Switch specification 17.3 says that an arrival depends only on the
  youngest older valid entry to its address. The RTL records a dependency
  on every older valid entry to that address, which gives the same order
  but is not the decision as written.
- `make handoff` ran on V20 and T31 (its manifest names both runs). The
  hand-off views of release 1.0 are those of run T27.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Python 3 with
docutils, and rumur (Debian) for `make model`.

Two items of the command are held to be its own fault and stand in
`signoff/pending` under a `tool:` reason. Its `sdc` check measures the
partition's vault budgets against clk_vault at the divider's output pin,
and the top's link budgets against clk_link at the link divider's buffer.
The specification states both against the ideal divided clock at the
clk_core pin (for the partition, its own pin, with the top's budgets moved
there by the rule of switch specification 13). `make own-vault-budgets` and
`make own-link-budgets` stand in for them. Each evaluates its level's
constraints and holds every vault or link port of the RTL to its budgets on
a virtual clock without latency (seen to fail on copies with a 2.4 ns
maximum vault input delay and a 1.0 ns maximum link output delay). `make
own-vault-derivation` measures the top tree's latency Lp to each partition
pin and the top's port path d on the top's database, and fails where the
derived partition budget is tighter than the constrained one (seen to fail
with a 2.6 ns maximum output delay). In V20 the partition's row reads
[0.116, 2.516] ns in and [0.134, 3.134] ns out against the divider's output
at SS, the constrained 2.65/0.25 and 3.0/0 ns shifted by that pin's 134 ps.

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
| `make own`                 | clock insertion and skew, crossing skew, SLVT, utilization, flat timing, vault and link budgets, vault budget derivation |
| `make signoff`             | both levels to GDS, then `signoff run` at each level and the own checks |
| `make handoff`             | hand-off views of both levels under `build/handoff`, with a manifest |
| `make ci-floorplan-check`  | placed partition held to the floorplan and scan targets       |

CI (`make ci`, three targets at a time) took 12 minutes from an empty build
folder on this machine.

`build/` is made by the flow; each stage reruns when the content of its
inputs changes.
