=========================
Nightjar-VSW closure runs
=========================

This record follows the top from run T18 to run T22. Each section names the
report it starts from, the cause found, the change made and the figures
before and after. Figures are at SS unless a corner is named; "tree" marks
the clock tree stage's placement estimates.

1 AHB reset after RTL freeze
============================

``vsw_ahb_if`` read the raw ``ahb_hresetn`` in its DATA state, to drop a
write whose master was reset during the data phase. An assertion inside the
setup window of the clk_fab edge on which DATA raised ``fab_req`` could
resolve differently in the state flops and in ``fab_req``, and leave the
request high for up to two clk_fab cycles, long enough to cross the
request synchronizer and have ``cfg_ctl`` write a register for an abandoned
transfer. This is a change after the freeze at 2fa2b88, made for that
reason.

The pin now steers no state. The request is raised two edges after the
data phase, the synchronizer's latency, through two new states (SETTLE and
ISSUE), so a reset asserted by the edge that ends the first data-phase cycle
reaches the internal reset first and the write is never requested. The
core-in-reset flag is still seen in every state of the transfer. The rule
is stated in the specification (section 10.3) and in the interface
specification's reset table.

The bench's reset test ``reset_ahb`` now also sweeps the pin's fall over 8
offsets in every clk_fab cycle of a write's and a read's data phase (80
write cuts, 20 read cuts, 16 writes kept their old value and 64 took the new
one, as the rule predicts). Run on the previous RTL, the sweep fails in
every cut of the first data-phase cycle: HREADYOUT rose at the first edge
after the fall, which only the raw pin could do. No register outcome
differed there, since in simulation the raw pin and the synchronized copy
agree away from an edge.

The longer request exposed a bound in the interface specification.
``reset_core`` failed on seeds 1 and 2: a transfer pending when rst_n fell
ended at the sixth clk_fab edge, where the table allowed the fifth. The
flag's path is two clk_core register stages, the two-flop synchronizer
into clk_fab, and the two-cycle ERROR response, which takes six edges when
rst_n falls just after a clk_fab edge; the previous RTL has the same path
and met the bound only because its transfers were acknowledged sooner in
the bench's sequence. The table now says the sixth edge, and the bench
checks it.

=====================  ======================  ======================
Bench run              Previous RTL            This RTL
=====================  ======================  ======================
reset_ahb (sweep)      fail, 10 cuts           pass, seeds 1 to 3
reset_core             pass                    pass, seeds 1 to 3
regs, workload         pass                    pass
=====================  ======================  ======================

2 Static IR drop at the register files
======================================

Run T18's sign-off drop map (``signoff run --only ir``, 1,045,472 points)
has its worst values in a bowl over the upper leg's west half (x 20 to
100 um, y 180 to 240 um): 3.00% on VSS at ``u_lnk_tx2.u_sram_lo`` and 2.57%
on VDD beside ``u_lnk_tx0``'s register files, while the rest of the die
stays under 1.9%. The bowl reaches 1.3% even in the corner above the last
bump row, and a register file adds only 0.1% to its surroundings, so the
drop lies in the M8/M9 mesh between the bumps, not in the register files'
own straps. The eight register files draw 4.6 mW each, 27% of the top's
135 mW.

The mesh pitch is halved from 20 to 10 um (``TOP_MESH_PITCH_UM``), at the
same 1.6 um width. M8 and M9 carry no signal routes. Each bump now lands on
the strap of its net under it with at most 5 um of shift, where it was
moved up to 10 um. The bumps' file is written again from the new grid.

3 Clock-pin slew at the link FIFOs
==================================

The 75 registers over the 60 ps limit at TT in run T18 (115.8 ps worst, on
``u_lnk_rx2.flit_mem``) hang on leaf nets whose buffer stood in the channel
east of a register-file column, up to 25 um from registers on both sides
of the column. The tree builder puts a leaf buffer at its cluster's centre,
which here fell on the macro, and legalization moved it to the next free
row. After the tree, a leaf driver farther than 10 um
(``TOP_CTS_LEAF_REACH_UM``) from its registers' centre is moved onto the
register nearest that centre and legalized with the rest. The tree stage
moved 287 drivers in run T20 and 107 in run T21.

4 Top clock targets
===================

Run T18's latest top clk_core registers were the partition reset
registers, delayed to 387.7 ps (tree) to keep the crossing into the
partitions' clk_vault under 100 ps, and routed at 352.4 ps against the 350
ceiling. The trim that raises early leaves ran three rounds of one buffer a
leaf; with the leaf drivers moved, run T20's first tree left 1,050
registers under 340 ps, so five rounds run now. The partition reset
registers' delay buffer added 24 ps at once and put them at 396 ps in run
T21's first tree; the buffer's input is now moved to the leaf whose
arrival brings the register into 378 to 384 ps (tree). A repeater every
60 um on the partition clock lines, tried in the same tree, made the far
partitions' pins 12 ps later (190.2 against 178.2 ps), and is back at 110.

5 Hold-cell count
=================

Hold repair had put 9,362 cells into run T18's top (22% of its cells) and
3,847 into run V13's partition. They were counted by path class on the
routed databases, each cell taking the class of the worst endpoint it
protects, with the slack and clock skew from the database before its
repair (FF, placement estimates). The table below gives the top.

=========================  =====  ===========  =========  ==============================================
Class (T18)                Cells  Delay at FF  Skew (ps)  Cause
=========================  =====  ===========  =========  ==============================================
Scan chains (SI pins)      8,402  371.0 ns     0.6        implementation: chains stitched across clock
                                                          gates, so the derated difference between
                                                          branches has no common path to remove
Link inputs                516    21.6 ns      81.8 (SS)  specification: 250 ps minimum input delay
                                                          against 332 ps of pin-register latency at SS
Test clock mux (shift)     137    6.7 ns       212.5      implementation: the tree's delay chain ahead
                                                          of the mux put clk_fab 220 ps late
Top to partition           135    7.1 ns       58.1       implementation: u_vp0's late clock pin
Register files             103    5.3 ns       -12.8      implementation: margin and macro hold time
Scan ports                 40     2.3 ns       143.5      specification: 125 ps minimum input delay
Other (clk_link D pins)    26     1.4 ns       31.3       implementation
div_sync                   3      0.2 ns       112.5      specification: 125 ps minimum input delay
=========================  =====  ===========  =========  ==============================================

In the partition, 3,710 of the 3,847 sat on scan-in pins, 69 on register
file pins and 68 elsewhere; its inputs from the top and its clk_core to
clk_vault crossings took none. Of the top's scan-in endpoints, hops
between flops on one clock net never missed by 10 ps, hops behind one
gate rarely, and hops across gates in 8,365 of 9,759 cases.

The chains are now stitched one clock gate after another within each clock
root, and the mux's delay chain is removed (sections 4 and 7). The tree
stage's repair then inserted the counts below.

==================================  ====================  ====================
Tree stage's hold repair            Before (T18, V13)     After (T21, V14)
==================================  ====================  ====================
Top, four repairs (func and shift)  9,362                 2,089
Partition, one repair at FF         2,831                 334
==================================  ====================  ====================

On the final databases (``make own-hold-cells``, tables by class in
``hold-cells.rst``), run T21's top holds 2,411 hold cells against T18's
9,362, with 106.3 ns of cell delay at FF against 415.4. Scan-in cells fell
from 8,402 to 1,345 and the test clock mux's from 137 to 2; the link inputs
stay at 512, a budget of the specification. Cells between the top and the
partitions rose from 135 to 308, 199 of them added by the repair after
routing on u_vp0's and u_vp1's request bus, which follows u_vp0's later
clock pin (section 7).

The partition V14, with its chains stitched the same way, was routed after
T21: no router violation, +159.0 ps setup at SS and +7.4 ps hold at FF in
the flow's final report, and 1,139 hold cells in its final database
against V13's 3,847. It has had no sign-off run, and no top is built on it
yet.

6 Repair after routing
======================

Run T18's routed database was repaired in one session a corner
(``T18e``). In FF func mode, extraction gave -60.5 ps on 114 endpoints,
the figure of T18's sign-off run, and repair left +10.0 ps with 471 hold
cells; in SS func mode slew repair mended 128 pins and hold went from
-49.0 to +10.0 ps with 91 cells, setup from +9.1 to +18.5 ps. The router,
started afresh on the repaired database, counted 888,156 violations a fifth
of the way into its first pass (1,458,623 at half way, 29 GB), routing over
the routes it held. Repair therefore moved into the detailed router's
session, where the router takes up only the nets that changed, as the
flow's antenna repair does: ``flow/top/eco.tcl``, sourced after droute.odb
is written, repairs hold at FF on the extracted routes and routes again,
and writes eco.odb, from which fill and the final database follow. SS hold
is repaired in the route stage now, on global routes after slew and setup
repair, where run T18 had left 147 misses.

7 Run T21
=========

Run T21 is the top from synthesis on cead644's files, with V13 as the
partition. Its stages took the times below on this machine (15 cores),
with other runs beside it.

========================  ==========  ====================================
Stage                     Time (min)  Result
========================  ==========  ====================================
synth to place            10.7        43,739 cells, 19.2% of the free area,
                                      scan_en in 512 regions, +121.1 ps
                                      (ideal clocks)
cts and four hold stages  8.8         2,089 hold cells (T18: 9,362),
                                      +20.7 ps setup
route (global)            10.2        no overflow; +28.1 ps setup, +10.4 ps
                                      hold at SS after 4 hold cells
detail, passes 0 to 4     113         18,646, 2,648, 1,894, 210 and 95
                                      violations (T18: 14,215 to 448 in
                                      144 min)
========================  ==========  ====================================

The tree stage read clk_core 348.0 to 381.5 ps (skew 33.5 ps), clk_link
284.1 to 348.2 ps, the partitions' pins 135.3 to 178.2 ps and the crossings
between clk_core and clk_link 84 ps at most (tree). The link pins' edge is
clear: none of the router's violations after its second pass lies within
1 um of the west edge (T18: 418 at the same pass, 351 at the end). Of the 95
left, most lie in the south port strip, under u_vp0 (x 80 to 100 um), u_vp2
and u_vp3 (x 160 to 280 um), where the vault A buses leave the partitions'
south edges and the port buffers sit in the 6 um strip.

On the routed database at FF, func mode, hold read -51.0 ps on 133
endpoints before repair and +10.0 ps after 103 hold cells (placement
estimates for their nets).

The router took up the changed nets in five more passes (3,192, 324, 261,
181 and 176 violations): the repair added 318 cells, and the router's first
pass over them disturbed the south port strip again, where 156 of the 176
lie (y under 20 um, under u_vp0, u_vp2 and u_vp3). The detail stage took
183 minutes in all, 70 of them for the repair and its routing, and peaked
at 31.8 GB.

The flow's final report (own extraction, routed partition views) reads the
following.

====================================  ===============  ===============  ==============
Figure                                T18              T21              Limit
====================================  ===============  ===============  ==============
Setup WNS at SS                       +4.6 ps          +47.1 ps         0
Hold WNS at SS / FF                   -60.6 / -52.5    +12.1 / +7.9     0
Router violations                     448              176              0
Pins over the slew limit at SS        102 (sign-off)   146              0
top clk_core, driving cell included   320.4 to 366.2   320.2 to 364.8   350 without it
u_vp0's clk_core pin                  184.0 ps         207.8 ps
clk_link to clk_core crossing         67.2 ps          93.4 ps          80
====================================  ===============  ===============  ==============

Three figures moved the wrong way. The slew misses sit on the request bus
into u_vp2 and u_vp3 (``rq_flit`` bits driven by INVx1, INVx2 and BUFx2
cells across the band), which the routed repair at FF does not look at,
since slew is judged at SS; the repair after routing needs SS loaded as
well. u_vp0's clock pin arrives 24 ps later than in T18 and 30 ps later
than the tree's estimate, which widens the span across the hierarchy.
The tree builder put no delay chain ahead of the link divider's gate this
time (T18: 19 buffers, removed by the tree script), so clk_link came out
earlier (264 to 334 ps) while the script still bypasses three buffers of
the clk_link register tree, written for the late clk_link of T16; the
crossing from clk_link to clk_core widened to 93.4 ps.

8 Sign-off on run T21
=====================

``signoff run --only`` on T21's layout (groups with their own output
folders, beside each other) and the own scripts on sign-off's extraction
read as below. DRC was stopped after ten minutes, to leave the cores to CI,
and is not judged here.

=================================  ==============================================  ===============
Check                              T21                                             T18
=================================  ==============================================  ===============
structure, equiv, rtl, grid,       pass                                            pass
placement, macros, power,
parasitics, corners
crossings                          pass, once the chain-end entry named the        pass
                                   register that the new stitching puts last
slack                              pass at every corner in both modes              hold misses
clocks                             pass (clock-pin slew and port skew)             115.8 ps slew
ir                                 pass, 1.74% VDD, 1.93% VSS                      2.57%, 3.00%
electrical                         146 slews at SS, 22 at TT, 33 at FF             102 at SS
lvs                                8 shorts, south port strip                      4 shorts
routing                            4 of 24 items, south port strip                 not run
own-clock-skew                     350.9 ps top clk_core, 123.5 ps across the      352.4, 100.3
                                   hierarchy at SS
own-crossing-skew                  93.4 ps link to core, 120.2 ps core to          pass
                                   partition clk_vault
own-flat-timing                    pass in both modes at SS and FF (func setup      hold -60.0 ps
                                   +47.1 ps at SS, hold +2.7 ps at FF)              at FF
own-slvt, own-utilization          12.8%, 22.3% (60,460 cells)                     10.5%, 24.3%
=================================  ==============================================  ===============

The static IR run found the supply bumps' file still written for the 20 um
mesh: one VDD source point lay on no VDD wire, so VDD was not solved. VSS,
whose points happened to fall on VSS straps, read 2.03% against 2.5% (T18:
3.00%), worst at the write clock buffer of ``u_lnk_tx1.u_sram_hi``. The file
was written again from T21's grid (155 VDD and 142 VSS points), and the
run repeated on it passes: 1.74% on VDD (12.2 mV at the same clock buffer)
and 1.93% on VSS (13.5 mV at ``u_lnk_tx0.u_sram_lo``), with the partition's
0.374% 2.30% together against 3%. No picture of the drop map was made.

The scan shift simulation passes through the partition's 4 chains (3,216
cycles) and the top's 20 (5,908 cycles) on T21's netlist with the chains
stitched by clock gate, and the four-state run passes (800 edges, no
unknown control output).

9 Next after run T21
====================

The repair after routing must see SS as well as FF, for the request bus's
slews into u_vp2 and u_vp3 and for hold at SS after the router takes the
changed nets up. TOP_CTS_LINK_TRIM should follow the built tree: with no
delay chain ahead of the link divider, bypassing three clk_link buffers
moved clk_link 30 ps early. u_vp0's clock line routed 24 ps slower than
T18's and 30 ps slower than its estimate, which set both the span across
the hierarchy and the crossing into the partitions' clk_vault. The south
port strip holds 156 of the 176 router violations and every LVS short.
The partition V14 (chains by clock gate) is to be routed, and the top run
on its views.


10 Run T22
==========

Run T22 is the top from synthesis on the partition V14 (chains stitched by
clock gate), with four changes read from T21's reports.

- The vault B pins of ``u_vp0`` to ``u_vp2`` were packed by the pin placer
  into the foot of the 11.8 um channel east of each partition, on every M5
  track and on M7 between (289 pins in 9.6 um). 150 of the router's 176
  remaining violations and all eight LVS shorts lay there. The floorplan now
  places them evenly from the channel to 1 um short of the next
  partition's first vault A pin (37 um), alternately on M5 and M7, in the
  order of the partition's vault B pins from south to north, so that no
  two routes need cross (``flow/top/floorplan.tcl``).
- The request bus into ``u_vp2`` and ``u_vp3`` kept single nets of about
  200 um across the band on BUFx2 and INVx2 drivers (``rq_flit[510]`` from
  x = 107 to 314 um), which the estimate on global routes passed and which
  reached 0.463 ns of slew routed. Repair at placement and on global routes
  now buffers every wire longer than 100 um (``TOP_MAX_WIRE_UM``): 1,554
  more buffers at placement (5,621 against 4,067) and 262 on global routes.
- The scan enable region buffers' inputs routed at up to 0.373 ns at FF,
  since repair on global routes passed over the nets that case analysis
  holds. scan_en and test_mode are now released for that repair, as at
  placement, and the repair after routing (at FF) runs repair_design as
  well as hold repair.
- The tree script bypassed three delay buffers ahead of the clk_link
  registers, which put them 37 ps before the clk_core registers on average
  (295.2 against 332.2 ps routed) and failed both link crossings. None is
  bypassed now (``TOP_CTS_LINK_TRIM``): the tree's estimate of the crossings
  went from -84.0 and 84.0 ps to -27.2 and 54.3 ps.

The top's tree and repairs now read the routed partition's timing views,
as sign-off does, in place of views written from the partition's tree
stage, so that the hold the flow repairs is the hold sign-off judges.

The first run T22 (from synthesis, its partition V14 built beside it)
read as below before its machine was shut down during the detailed
router's third pass, which lost every database of both levels.

==============================  ====================  ====================
Figure                          T21                   T22 (cut off)
==============================  ====================  ====================
vault B pins of u_vp1 (y, um)   packed in 9.6 um      83.7 to 120.8
buffers after placement         4,067                 5,621
setup at placement (ideal)      +121.1 ps             +120.6 ps
clk_core registers (tree, SS)   348.0 to 381.5 ps     348.0 to 379.2 ps
clk_link registers (tree, SS)   284.1 to 348.2 ps     313.2 to 357.9 ps
core/link crossings (tree)      -84.0 / 84.0 ps       -27.2 / 54.3 ps
partition clk_core pins (SS)    135.3 to 178.2 ps     136.4 to 179.3 ps
global route                    no overflow           no overflow, 262
                                                      buffers, +10.1 ps
                                                      hold at SS
router, passes 0 / 1 / 2        18,646 / 2,648 /      17,635 / 2,407 /
                                1,894                 1,475
==============================  ====================  ====================

The south port strip held 41 of pass 1's violations against T21's 348.
The routed partition V14's clk_core tree reads 198.9 ps at its earliest
and 295.2 ps at its latest register (SS, routed views), so a partition pin
at 179.3 ps puts the partition's latest register at 474.5 ps, and the span
of clk_core across the hierarchy stays above 100 ps whatever the top's
tree does, unless the partition pins come in under about 170 ps or the
partition's own tree spread narrows. The run is repeated from a clean
checkout by ``make signoff``, which rebuilds both levels and runs sign-off
and the own checks, and whose stage times answer how long the whole run
takes.

11 Run T22 by make signoff
==========================

``make signoff`` from the committed files (8317d7d) rebuilt both levels
from synthesis in an empty build folder and ran sign-off at both levels.
It took 2 h 51 min of wall-clock time (10,268 s, peak 32.2 GB), against
the 6 h allowed for it; the partition's sign-off ran beside the top's flow.

==================================  =========  ==============================
Stage                               Time (s)   Result
==================================  =========  ==============================
partition, synthesis to views       about      V14 again: +159.0 ps setup at
                                    1,660      SS, +7.4 ps hold at FF, 0
                                               router violations (detail
                                               847 s)
partition sign-off (-j 3)           1,853      SIGNOFF OPEN, sdc tool row
                                               alone
top place (after the partition)     267        figures of section 10 again
top cts and hold stages             about 350  the tree of section 10 again
top route (global)                  733        no overflow, +15.2 ps setup,
                                               +10.1 ps hold at SS
top detail, 5 passes, repair at     about      17,635 / 2,407 / 1,475 / 90 /
FF, 5 passes                        4,300      42, then 258 hold cells
                                               (-14.6 to +10.0 ps at FF) and
                                               82 violations
top sign-off (-j 8)                 2,652      SIGNOFF FAIL (gatesim)
==================================  =========  ==============================

The top's sign-off reads: slack passes at every corner in both modes
(setup +33.9 ps, hold +7.4 ps), clocks, IR, crossings, equiv, rtl, bench,
mutants, grid, placement, power and macros pass; electrical has 17 slews
at SS (T21: 146, the request bus now buffered), LVS 2 shorts (T21: 8),
routing and DRC fail only at vault port pins on the die edge where a
supply strap stands on the pin's track (vlt1 and vlt5 on M5 at y 0.2 to
0.4 um, vlt7 on M6 at x 372.66 um). Gate-level simulation fails from random
power-up on the partition's RTL assertion a_vault_reset_held: the random
low of rst_core_n at power-up counts as a first reset, and the release
that follows it, before rst_n has fallen, is judged. The runs from zeros
and ones pass. This is the weakness already listed in the bench record
(section 5 there); the top's gate-level runs now meet it, since the top's
netlist holds the partition as RTL.

The make target stopped after the top's sign-off failed, so the own checks
did not run on T22; ``flow/signoff.mk`` now runs them whatever sign-off
returns.

The partition clock line, read on T22's routed database with the flow's
extraction at SS (driving cell included): u_vp0's pin at 186.8 ps (estimate
179.3), u_vp3 168.5 (175.8), u_vp1 132.6 and u_vp2 129.1. For u_vp0 the
time goes to the port (14), four buffers of 22 to 29 ps each (106) and
three wires (25 ps on the 117 um drop from the port to the band, 20 and
18 ps along the band).

12 Next after run T22
=====================

- The assertion a_vault_reset_held is to count a reset only after
  rst_core_n has been seen high. Synthesis removes its registers, so the
  partition's netlist and layout stand if synth.v is unchanged byte for
  byte; both sign-off runs are then repeated.
- The vault port pins on the south and east edges are to keep off the
  tracks of the supply straps (or the straps to stop short of the edge),
  as the link pins were kept off the first M5 strap pair for T19.
- ``make own-clock-skew`` and ``make own-crossing-skew`` ran on T22 after
  the whole run, on sign-off's extraction: every level passes alone at SS
  and FF, and the top's clk_core to clk_link crossings now pass (T21: 93.4
  ps); across the hierarchy clk_core spans 107.7 ps at SS (T21: 123.5) and
  the top's clk_core to the partitions' clk_vault reads 116.1 ps (T21:
  120.2), both set by u_vp0's clock line, whose buffers and wires are
  itemized above; both pass at FF. The line is the next tree change.

13 Runs V15, V16 and T23
========================

Four changes were made at df74f83, each read from run T22's sign-off.

- The partition's RTL assertion a_vault_reset_held judges a release only
  after a fall of rst_core_n that follows a high, or a low held for 16
  clk_core edges (``rtl/vpair/vsw_vpair.sv``), an RTL change after freeze
  whose reason is T22's gate-level failure from random power-up. Synthesis
  removes the assertion's flops, but the netlist was not the same: 25,129
  cells against 25,167, names and mapping changed throughout (ABC's input
  differs). The partition was therefore a new run, V15, not V14 again. The
  RTL bench passes at both levels with the change.
- The grid stage moves each vault pin on M5 or M6 that lies within 1.5
  pitches of a strap ending within 2 um of it to the nearest free track of
  its layer (``flow/top/pdn.tcl``): 113 pins, the farthest by 0.64 um (93 on
  M5 at the south edge, 20 on M6 at the east edge). A first version that
  judged every pin stopped on the north edge's packed AHB pins and the M7
  vault A pins under the M7 straps, which had no violation in T22, so the
  rule holds the vault pins on M5 and M6 only (``TOP_PIN_STRAP_PATTERN``,
  ``TOP_PIN_STRAP_LAYERS``).
- The partition clock line's nine nets (the drop, the four band lines, the
  four leaves) are routed at twice the width and spacing on M4 to M7, and
  no line gets a repeater (``TOP_CTS_REPEATER_UM`` 150, u_vp0's pin 146 um
  from the drop). The tree stage's estimate, which does not see the wider
  wires, put u_vp0's pin at 170.7 ps (T22: 179.3) and u_vp3's at 166.1.
- The slew margin of the repair on global routes and on the routed
  database went from 10 to 25% (T22 routed 17 pins at SS up to 0.398 ns,
  24% over 0.32), and each routing round may take ten passes.

Run V15 (df74f83's RTL with the partition flow as it stood) signed off with
every check passing but two: the sdc tool row, and clocks, where the clock
pins of the clk_vault reset synchronizer read 63.1 ps of slew at TT against
60 in both modes. The two flops stood at (30.7, 87.2) um among clk_core
registers, on a leaf of ten registers whose driver stood at (39.5, 22.1)
um, 74 um away, and no clk_vault leaf lay within 40 um of them. The tree
stage now moves a register farther than 30 um from its leaf's driver to the
nearest leaf of the same root and depth, or, where none lies within 30 um,
beside its driver (``CTS_SINK_REACH_UM``, ``flow/vpair/cts.tcl``); on V16 it
moved the two synchronizer flops and nothing else.

V15 at its sign-off: setup +170.3 ps at SS, hold +10.9 ps at FF, 0 router
violations, 25,129 cells, 10,819 um2 die; the flow read the synchronizer's
clock pin at 63.1 ps at TT as sign-off did.

Run V16 (df74f83, built by ``make vpair-views`` in 1,518 s, signed off by
``make signoff`` on three threads beside the top's flow in about 2,200 s)
ends SIGNOFF OPEN on the sdc tool row alone: every other check passes,
clocks included (the flow reads the worst clock-pin slew at TT as 32.1 ps,
on a vault A command register). Setup +148.7 ps at SS, hold +8.0 ps at FF,
25,129 cells, 4,658.6 um2 of cells, 21.2 mW.

The first top run T23 on V16 (``make signoff``) read at global route no
overflow and, after the repairs on global routes, +12.8 ps setup and +4.9 ps
hold at SS. Its detailed router's first five passes went 18,486 / 2,396 /
1,367 / 121 / 59 violations. None of the 59 lay at a vault pin on the south
or east edge. 48 lay on the partition clock line's wide nets (24 rectangle-
only and 18 on M5 and M4 at bends, 6 wide-metal spacings to the straps): the
kit allows on M4 to M7 only the widths of its width table (M4 and M5: 0.024,
then 0.12 um and up; M6 and M7: 0.032, then 0.16 um and up), so twice the
width is no legal wire there. Four more lay at scan_in[19] and scan_out[18]
on the north edge at x = 242.2 um, beside the notch's routing blockage, and
seven among signal nets in the band above u_vp0 (M2 and V3). The run was
stopped there. The line keeps twice the spacing at its default width, and
the north edge's pins stop 2 um short of the notch; the top was started
again from its floorplan (run T24, section 14).

The top run T23 to global route on V15's views read no overflow and, after
the repairs on global routes, +10.8 ps setup and +10.8 ps hold at SS. It was
not routed further, since the partition had to be built again; the whole
run on V16 follows.

14 Run T24
==========

Run T24 is the top from its floorplan on V16 at a6624f5, built and signed
off by ``make signoff-top SIGNOFF_THREADS=14`` (the partition's sign-off had
run already; 14 threads since nothing ran beside it). Stage times: floorplan
10 s, grid 111 s, scan 29 s, place 342 s, tree and hold stages about 900 s,
global route 662 s, detailed route with the repair 4,283 s, fill 151 s, final
reports 118 s, GDS 22 s, views 155 s; sign-off about 1,500 s.

==================================  =======================  =====================
Figure                              T22                      T24
==================================  =======================  =====================
vault pins moved off straps         none                     113 (at most 0.64 um)
global route                        no overflow              no overflow, +10.7
                                                             setup, +10.0 hold SS
router passes                       17,635 / 2,407 /         17,740 / 2,086 /
                                    1,475 / 90 / 42          1,181 / 36 / 1 / 1 / 0
repair at FF on the routes          258 hold cells, 82       hold -6.8 to +10.0
                                    violations after         ps, 220 hold cells;
                                                             1,539 / 48 / 25 / 0
u_vp0 / u_vp3 clock pin (SS, flow   186.8 / 168.5 ps         166.0 / 155.0 ps
extraction)
u_vp1 / u_vp2 clock pin             132.6 / 129.1 ps         123.3 / 125.5 ps
top clk_core registers (SS, flow)   (not read)               320.8 to 365.7 ps
sign-off routing, DRC, LVS          fail (82 violations,     see below; DRC and
                                    4 rules, 2 shorts)       LVS pass
slew over 0.32 ns at SS             17 pins                  7 pins (worst 0.3725)
setup SS / hold FF (sign-off)       +33.9 / +7.4 ps          -68.7 ps (73
                                                             endpoints) / hold
                                                             shift FF -3.2 ps
==================================  =======================  =====================

The router ended with no violation; sign-off's DRC and LVS pass with
nothing failing under their pending rows. The vault pins' move, the north
edge's pins short of the notch and the line at twice the spacing each did
what they were made for.

Three faults remain, each read from sign-off's reports.

- **equiv, rtl and gate-level runs fail** (1 register's next state differs
  from the synthesised netlist, 5,325 from the RTL; the gate-level runs fail
  from every start, requests unanswered and AHB ERROR responses). The
  register is rst_part_n[0], which synthesis merged with the other partition
  reset registers and the top's rst_core_n. The tree script had given it a
  delay buffer and then moved the buffer's input to the leaf nearest the
  wanted arrival; that leaf lay behind a clock gate (``_63012_``, root net
  ``_35160_``), so the register took only the gate's enabled edges. The
  script now moves the input only among leaves of the same root, and stops
  if a partition reset register is clocked from anything but the clk_core
  port without a gate. That check, run on T24's tree database, names
  rst_part_n[0] with root ``_35160_``. T22 met no such leaf by chance.
- **Setup at SS, -68.7 ps on 73 endpoints** (func mode). The five worst paths
  start at ``u_lnk_rx3.rd_ptr[0]`` and pass ``hold13098``, an HB4xp67 that the
  repair at FF added on the register's output ahead of its 39-load buffer
  (108 ps at SS). The repair loads the fast corner alone and cannot see the
  slow corner's setup. Open: the repair on the routes is to protect setup at
  SS (both corners in its session, or hold cells only at the hold-failing
  loads).
- **Hold in shift mode at FF, -3.2 ps on one endpoint** (``u_ahb_if.fab_req``
  to ``u_cfg_ctl.u_sync_req.meta``): the repair on the routes reads func mode
  only. Open.
- **Slew at SS, 7 pins** (worst 0.3725 ns): INVx1 request-bus drivers of
  ``rq_flit`` nets of 67 to 80 um into u_vp1's and u_vp2's pins, under the
  100 um wire limit and passed by the repair at FF with its 25% margin.
  Open: a shorter wire limit on the request bus, or the repair at SS.

The tree stage was run again with the fixed script (``make top-cts``) after
the sign-off; the run from there to sign-off is the next one.

The own checks ran on T24 after its sign-off (``make signoff-own``, on
sign-off's extraction of both levels):

====================================  ===========  ===========  ======
Check (SS unless named)               T22          T24          Limit
====================================  ===========  ===========  ======
clk_core across the hierarchy         107.7 ps     97.8 ps      100
top's latest clk_core register        within 350   351.8 ps     350
partition pins u_vp0 / u_vp3          (n/a)        152.1 /      -
(driving cell left out)                            141.1 ps
top clk_core to partition clk_vault   116.1 ps     53.9 ps      100
top clk_link to clk_core              (pass)       62.2 ps      80
partition clk_vault to clk_core       (pass)       -60.7 ps     80
flat timing, func SS / shift FF       (not run)    -68.7 /      0
                                                   -3.2 ps
SLVT, utilization, port budgets       (not run)    pass         -
====================================  ===========  ===========  ======

The crossing from the top's clk_core into the partitions' clk_vault has
one launching register, rst_part_n[0]; on T24 its clock came from the gated
leaf of the first fault above, at the arrival that the fixed script aims
for, so the 53.9 ps stands for the intended tree only until the next run
confirms it. The top's clk_core ceiling (351.8 ps) is a new miss, whose
paths have not been read yet; the tree's trim targets
(``TOP_CTS_TRIM_CEILING_PS``, 356 ps) are set on placement estimates.

The scan shift simulation passes through the partition's 4 chains (3,216
cycles) and the top's 20 (5,908), the four-state run passes (800 edges, no
unknown), the floorplan check passes (3,505 ports on their sides, none at the
notch), and the divider alignment passes on the RTL (21 restarts, 5
dividers). On the final netlists the dividers' waveforms match the
reference (3,985 levels over 813 clk_core edges, no mismatch), but the run
fails: its traffic saw 32 flits in and no vault command, the gated reset
register of the first fault above.

Next, in this order: route the top from the tree database already built
with the fixed script; make the repair on the routes protect setup at SS
and repair hold in shift mode too; apply the partition's far-register rule
(``CTS_SINK_REACH_UM``) at the top, whose trim buffers drive leaves with
outliers; shorten the wire limit on the request bus; then ``make signoff``
from a clean checkout.


15 Runs T25 and T26
===================

Run T25 took up the four faults of run T24 that its sign-off left (section
14), from the top's placement, each at its cause:

- **Hold repair at FF blind to setup at SS.** A session holds one corner
  (with two, OpenSTA gives a divided clock the slow corner's latency at the
  fast one too), so the repairs at FF weighed their delay cells against
  setup at FF. The flow now writes a setup guard in an SS session
  (``write_setup_guard`` in ``flow/top/corners.tcl``): every net whose
  driver's worst setup slack at SS is under 120 ps, with that slack. The
  repairs at FF (``guarded_hold_repair``) run once with the nets under 120
  ps held dont_touch and once with those under 50 ps, so that a delay cell
  goes where setup at SS has room and a miss behind a tight net is repaired
  nearer its load. The tree stage writes its guard on placement estimates;
  the repair on the routes starts a process of its own at SS on the routed
  database and its extraction (``flow/top/eco_guard.tcl``).
- **Shift-mode hold after routing** (-3.2 ps at FF on ``u_ahb_if.fab_req``
  to ``u_cfg_ctl.u_sync_req.meta``). The repair on the routes cannot read
  shift mode, since OpenSTA has no command that clears a session's
  constraints, so the tree stage repairs shift mode with more margin.
- **Clock-pin slew at TT behind a trim buffer.** The partition's
  far-register rule (``CTS_SINK_REACH_UM``) moved to ``flow/common/sinks.tcl``
  and now also runs at the top, after the trim buffers, with a reach of 30
  um (``TOP_CTS_SINK_REACH_UM``).
- **Request-bus slew at SS.** The wire limit of the repairs at placement and
  on global routes went from 100 to 60 um (``TOP_MAX_WIRE_UM``, which is now
  an input of both stages; it was not recorded before).

The partition reset register's window went 6 ps earlier (372 to 378 ps
estimated) and the trim ceiling 2 ps lower (354), from T24's routed figures
(rst_part_n[0] the top's latest register at 351.8 ps, then trimmed
``u_rs_xbar`` FIFO leaves at up to 350.4 ps, with the constraints' driving
cell left out).

The first start of T25 stopped in its global route stage: at the 60 um
limit the slew repair tried to buffer ``link_phase``, the enable of the link
divider's dont_touch clock gate, and the resizer stopped (RSZ-3006). Nets
into dont_touch cells are now held around ``repair_design``
(``hold_dont_touch_inputs``; at T25's global route they were
``link_phase``, ``u_clk_div2.clk_gated`` and ``_35725_``).

T25's tree stage, from placement (figures at SS on placement estimates
unless named):

================================  ==========================  ==========================
Figure                            without the guard           with the guard (T25)
                                  (T25's first start)
================================  ==========================  ==========================
far registers moved               9 (3 beside their driver,   same
                                  up to 66.2 um away)
partition reset register          374.7 ps (window 372-378)   same
setup after the repair at SS      +20.1 ps                    +20.1 ps
hold at FF, func                  -89.4 ps, 242 endpoints     same
setup at SS after the FF repair   -53.7 ps, 42 endpoints      +20.1 ps
FF repair's guard                 none                        2,174 nets under 120 ps,
                                                              403 under 50
hold at FF after its repair       +9.9 ps                     +9.9 ps
hold at FF, shift, after repair   (not reached)               +18.7 ps (margin 25)
hold cells at FF, func / shift    (not reached)               1,475 / 4,752
================================  ==========================  ==========================

Without the guard the repair at FF put an HB4xp67 (108.9 ps at SS) on the
output of ``u_lnk_rx3.rd_ptr[0]`` again, ahead of the 39-load buffer that
also feeds the enable of clock gate ``_63037_``, whose clock pin lies near
the top of the tree (153 ps against the register's 371 ps). With the guard
the same repair held setup at SS at +20.1 ps.

The shift-mode margin of 25 ps on every shift path put 4,752 hold cells on
the scan chains at FF, where one path needed the margin. The next run gives
the extra margin only to the paths from clk_fab's registers
(``TOP_CTS_SHIFT_FAB_REGISTERS``, ``u_ahb_if``) into the clk_core tree, as
15 ps of extra hold uncertainty at their 46 capture clock pins
(``TOP_CTS_SHIFT_FAB_HOLD_PS``; shown, on T24's tree database, to move
``u_cfg_ctl.u_sync_req.meta``'s hold requirement by 15.0 ps).

T25's global route had no overflow. The 60 um limit added 1,297 repeaters on
1,237 nets; setup at SS went from -51.3 ps (44 endpoints) to -75.5 ps before
the setup repair and +10.3 ps after it, and the hold repair at SS left +10.7
ps. The detailed router's first pass ended at 18,650 violations (T24:
17,740). T25 was stopped there, since its tree carries the 4,752 scan hold
cells, and run T26 started from synthesis with the shift change, as
``make signoff`` in a clean checkout.

Run T26 is T25's flow with the shift-mode change, built by ``make signoff``
in a clean checkout: the checkout was made at 543607a into an empty build
folder, the partition built there (``make vpair-views``, 1,661 s; its
database, netlist and views byte-identical to V16's), then brought to
bc9719b, which changes only the top's hold stage and its settings, and
``make signoff`` run (partition sign-off on 3 threads beside the top's
flow, top sign-off on 8, then the own checks). Top stage times: synthesis
22 s, floorplan 7 s, grid 92 s, scan 22 s, place 261 s, tree 189 s, hold
stages 155 s, global route with its repairs 1,706 s, detailed route with
the repair 4,644 s, fill 166 s, final reports 143 s, GDS 28 s, views 163
s; the top's sign-off 3,127 s on 8 threads beside the partition's.

==================================  ==============================  ==============================
Figure                              T24                             T26
==================================  ==============================  ==============================
tree hold cells: FF func/shift, SS  (not kept)                      1,475 / 64 / 515
global route                        no overflow, +10.7 setup,       no overflow, +11.7 setup,
                                    +10.0 hold                      +10.4 hold
router passes                       17,740 / 2,086 / 1,181 /        18,625 / 2,435 / 1,562 /
                                    36 / 1 / 1 / 0                  98 / 14 / 10 / 10 / 0
repair at FF on the routes          220 hold cells                  169 hold cells, 3,206 nets
                                                                    guarded (622 under 50 ps);
                                                                    1,532 / 60 / 28 / 5 / 5 / 0
setup SS / hold FF (sign-off)       -68.7 / -3.2 ps (shift)         +11.3 / +9.5 ps, both modes
                                                                    at every corner
slew at SS                          7 pins over 0.32 ns             none (worst 0.2847 ns)
clock-pin slew at TT                69.3 ps on 12 pins              50.1 ps, none over 60
IR drop VDD / VSS                   not run                         1.67% / 1.93%
power (workload, TT)                not run                         133.7 mW
equiv, rtl, gate-level runs         fail                            pass (24 of 24 runs)
sign-off DRC, LVS, routing          pass                            pass
==================================  ==============================  ==============================

Every sign-off check of the top passes but the two that stand as the
command's own faults (the link budgets' ``sdc`` items and the ``levels``
item that follows the partition's vault-budget row). The whole run ended
SIGNOFF FAIL all the same, since eight pending rows written for T24's
misses found nothing failing under them (``nothing fails under the pending
row ...: remove the row``). The rows were removed (131e6a0) and the top's
whole sign-off was run again on T26's databases with the new list
(``signoff run signoff/vsw_top.toml -j 11 --out build/signoff_rerun/vsw_top``
at 131e6a0, beside the own checks):

.. code-block:: text

   SIGNOFF OPEN vsw_top (not signed off): 27 passed; open: sdc, levels; not
   applicable: lock, frozen, antenna, rebuilt, faults

Both levels therefore end on their ``tool:`` rows alone, whose stand-ins
(``make own-vault-budgets`` and ``make own-link-budgets``) pass.

The own checks ran after both sign-offs (``make signoff-own``, on sign-off's
extraction of both levels):

====================================  ===========  ===========  ======
Check (SS unless named)               T24          T26          Limit
====================================  ===========  ===========  ======
clk_core across the hierarchy         97.8 ps      104.4 ps     100
top's earliest / latest clk_core      306.8 /      295.6 /      - /
register                              351.8 ps     350.0 ps     350
partition sinks, latest (u_vp0)       404.6 ps     400.0 ps     595
top clk_core to clk_link              -37.1 ps     -35.1 ps     80
top clk_link to clk_core              62.2 ps      48.3 ps      80
top clk_core to partition clk_core    52.2 ps      65.6 ps      100
top clk_core to partition clk_vault   53.9 ps      62.1 ps      100
flat timing, func SS / shift FF       -68.7 /      +11.3 /      0
                                      -3.2 ps      +4.3 ps
SLVT share, top / partition           pass         11.8 /       35%
                                                   13.7%
====================================  ===========  ===========  ======

Utilization, the vault and link budgets, the scan shift simulation (the
partition's 4 chains and the top's 20), the four-state run (800 edges, no
unknown), the floorplan check (28 rules) and the divider alignment pass;
the divider alignment on the final netlists now also passes its traffic
(380 flits in, 108 vault commands, 53 flits out, 3,985 divider levels with
no mismatch). FF passes the hierarchy's skew; at SS it fails.

The hierarchy's miss comes from the top's earliest registers. At 295.6 ps
(the constraints' driving cell left out) they are u_rs_xbar.rs_crd[3] and
u_rs_xbar.g_link[0].space[3], the two registers that the new far-register
rule moved beside ``clkbuf_trim_694`` (from 40.8 and 66.2 um), and the
``u_rs_xbar.g_fifo[2]`` pointers on the same leaf, which read 306.8 ps in
T24. The rule runs after the trim rounds, so the trim ceiling judged the
leaf with its long wire, and the shorter leaf then came out about 11 ps
earlier. Open: the far-register rule is to run before the trim rounds, so
that they judge the leaves that are built; not yet run.

``make signoff`` took 12,238 s from the partition's views (the partition's
own build, 1,661 s, ran before it in the same checkout), so the whole
rebuild and sign-off of both levels took about 3 h 52 min on this machine.
