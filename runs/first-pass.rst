=====================================================
Run record: first full pass, partition and top level
=====================================================

1 Purpose
=========

Both levels were taken from a clean build folder through placement, clock
tree, routing and GDS, so that a whole sign-off run at each level shows every
class of violation. This record gives the changes made on the way, the
figures of each stage and what the runs left open.

2 Partition size and placement (runs V6 and V7)
===============================================

Run V3 had reached 60.5% utilization after its tree and 3,459 hold buffers,
against the specification's 54%. The core is now sized at 0.19 um2 per
placed cell (0.17 before), which gives a die of 82.836 x 131.490 um and a
core of 81.756 x 130.410 um for 25,345 projected cells and four register
files (planned 53.9%).

Run V6 placed the larger core at the old placement density of 0.62. The
placer packed the cells into the middle at that density and left the ends
of the core empty (the placement picture showed black bins above the upper
macros and below the lower ones). Global routing then ran 61 extra
iterations, relaxed a clock net's rule and started again::

   [INFO GRT-0102] Start extra iteration 61/100
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__23341_

The run was stopped there. Standard cells fill about 43% of the area
outside the macros once placed, and hold buffers add about four points, so
run V7 uses a density of 0.50. Its placement fills the core evenly, and
global routing ended with no overflow after 32 extra iterations.

================================  ===========  ===========
Figure                            V6 (0.62)    V7 (0.50)
================================  ===========  ===========
Placed cells                      25,541       25,746
Utilization, placed               47.6%        47.8%
Setup WNS at SS, ideal clocks     +76.9 ps     +176.5 ps
Global route overflow             not ended    0
================================  ===========  ===========

3 Partition clock tree (run V8)
===============================

The expanded clock paths of V7 showed where the partition's insertion delay
comes from. Registers behind a clock gate are reached through the root
buffer, three tree levels, a leaf, the gate and two more levels. The tree
builder holds the ungated registers behind a chain of five delay buffers
(about 105 ps) and the clk_vault registers behind six, so that both meet the
gated ones. The register-file clocks and the divider's gate stay as the
clock-tree stage places them (``runs/clock-trees.rst``).

A trial on SLVT tree buffers, in a scratch build folder from the same
placement, cut clk_core from 291-336 ps to 258-306 ps at SS, for the same
3,530 hold buffers. The partition's tree now uses them (run V8).

===================================  ==============  ==============
Figure at SS, from the clk_core pin  V7 (LVT)        V8 (SLVT)
===================================  ==============  ==============
clk_core sinks, min / max            291.0 / 335.5   257.5 / 306.2
clk_core skew                        44.5            48.7
clk_vault sinks, min / max           344.8 / 422.0   316.6 / 347.3
clk_vault skew                       77.2            30.7
Crossing skew, core to vault         87.6            79.7
Hold buffers (repair at FF)          3,535           3,530
Setup WNS after repair               +134.8          +150.2
===================================  ==============  ==============

The core-to-vault crossing skew is 79.7 ps against 80, within the limit by
0.3 ps on placement parasitics.

4 Top level (runs T8 and T9)
============================

Run T8 placed the top against V6's views. Its tree and hold repair ran, and
the route stage stopped in incremental global routing after setup repair::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (266, 373) usage=65535 limit=3300

The one setup miss that had started the repair was a scan path in
functional mode, from the lock-up latch at the end of chain 3's clk_link
part into the first clk_fab flop (-108.7 ps). clk_link met clk_fab nowhere
else, and the constraints bounded only clk_core's crossings with clk_fab.
That crossing now has the same bound. The scan inputs' hold check in
functional mode is left to shift mode, since the first flops capture
scan_in only while scan_en is 1.

The register files' clock buffers hung on their nearest leaf's parent net
sat 90 ps behind the top's registers (405 to 418 ps), and the top's worst
hold misses at FF were their data pins. The tree stage now drives such a
buffer from one level higher when it lands more than 20 ps behind its
clock's mean, twice at most: 16 moves put them at 344 to 357 ps.

Run T9 was built on V8's views with both changes. Its detailed router
reported the scan enable as one net of 11,395 pins. The placement stage had
released only test_mode's case analysis for port buffering and repair, so
scan_en was never buffered. Both are now released there, and run T10 placed
the top again with the buffered enable.

T10's figures at SS from the top's clk_core pin, on placement parasitics:

===================================  ================  ==========
Figure                               T10               Limit
===================================  ================  ==========
clk_core top sinks, min / max        289.6 / 367.1     350
clk_link sinks, min / max            324.9 / 406.9     420
clk_core macros, min / max           343.6 / 356.6
Partition pins, u_vp2 and u_vp3      135.3 / 138.6
Partition pins, u_vp0 and u_vp1      196.4 / 179.0
Partition clk_core sinks, max        501.3             595 (450)
Crossing skew, clk_link to clk_core  -92.2             80
Hold buffers, repair at FF           11,154 (cap 20%)
Setup WNS at SS after repair         +36.5
Hold WNS at FF after repair          -36.2 (1,013)
Global route overflow                0
===================================  ================  ==========

The first CI run of these changes failed the top's early sign-off. It
flagged the scan inputs as timed for setup with hold cut, and the new
clk_link to clk_fab exceptions as matching no path, since the synthesized
netlist has no lock-up latch yet. The scan inputs keep both checks, the
reverse clk_fab to clk_link bound was dropped, and CI's early run now reads
the top's database after scan insertion. T10's detailed routing was stopped
at 60% of its first pass (25,046 violations), since its constraints no
longer matched the committed ones.

5 Partition routing (run V8)
============================

Global routing of V8 ended with no overflow after 32 extra iterations, at
45.4% of the derated resources (M3 at 71.8%). Setup read -38.9 ps at SS on
one endpoint before repair and +30.9 ps after. Hold read -43.0 ps at SS on
164 endpoints on global-route parasitics; hold is repaired at FF only, so
these are judged after extraction.

The detailed router's violations after each pass, on 8 threads:

====  ==========  ==========
Pass  Violations  Time (min)
====  ==========  ==========
0     15,155      45
1     2,088       60
====  ==========  ==========

The third pass stood at 1,471 violations at 90% when the run was stopped,
because its RTL predates the vault-queue fix below. The machine was shared
with the top's routing and testbench runs for most of the first two passes,
which took nearly two hours together.

6 Testbench
===========

Tests were written for the mutants that survived the first landing. They
caught all but two at each level: the AHB write data's enable stuck at 1,
which only a master that changes HWDATA inside a waited write could show,
and bit 28 of the read counter, which needs 2^28 reads (about 88 hours of
simulation). Both remain survivors; the bars allow for them.

A new run, test=arrival, found a fault in the vault queue. A write that
arrived on a bank's open row in the cycle before a choice did not yet hold
the bank, so another entry's PRE could close the row under it::

   ERROR arrival: vault 4 bank 0 precharged 12 cycles after the header of a write to its open row

No data was wrong, but the write waited about 150 clk_core cycles for a new
ACT. The bank-hold term now counts the arriving entry (commit c58178f), and
all twelve runs pass. Run V8 was built from the RTL before the fix, so the
partition must be built again.

7 Rebuild on the fixed RTL (runs V9 and T11)
============================================

The partition was built again from the fixed RTL in a folder of its own
while V8 was still routing (the build stamps name the default folder, so the
folder can be moved into place). Synthesis gave 25,120 cells, and the core
came out at 81.540 x 129.870 um, 48.1% placed. The top was placed and its
tree built on V9's views.

=========================================  =============  ==========
Figure at SS                               V9 / T11       Limit
=========================================  =============  ==========
Partition clk_core sinks, min / max        240.5 / 273.5
Partition clk_vault sinks, min / max       314.6 / 350.9
Partition crossing skew, core to vault     87.7           80
Partition hold buffers (repair at FF)      3,275
Partition setup WNS after the tree         +122.1
Top clk_core sinks, min / max              286.4 / 345.4  350
Top clk_link sinks, min / max              344.7 / 414.8  420
Partition clk_core sinks from the top pin  up to 504.8    595 (450)
Top crossing skew, clk_link to clk_core    -102.9         80
Top setup WNS after tree repair            +21.7
Top hold WNS at FF after hold repair       -39.3 (748)
=========================================  =============  ==========

The partition's clk_core tree came out 17 to 33 ps faster than V8's and its
clk_vault tree did not, so the crossing skew between them rose to 87.7 ps.
Its paths have not been read yet.

V9's global routing did not converge as V8's had. It ran 68 extra
iterations, then relaxed a clock net's rule and started them again, the
pattern of V6, and was stopped there. Its congestion map has not been read
yet. T11's hold repair added 11,180 buffers and left 748 misses at FF
(-39.3 ps) and 530 at SS (-85.9 ps), with setup at +4.7 ps at SS.

8 Routing on the fixed RTL (runs V10 and T12)
=============================================

A global route of V9's tree with the old derating, stopped after six extra
iterations and allowed to end congested, showed where V9 had failed. All but
five of its 218 overflowing edges were vertical (159 on M5, 54 on M3), and
161 of the 218 lay in x 0 to 60 um, y 80 to 100 um, at the south end of the
upper pair of register files::

   M3              259541        192276           74.08%             0 /  2 / 54
   M5              291151        159262           54.70%             0 /  3 / 159

The register files and their M5 straps at a 2.4 um pitch leave the vertical
routes there little but M3. Taking the tree's spacing rules off the 474
clock nets that carried them did not help (54 extra iterations, not
converged). M3 is now derated at 0.35 and M4 to M6 at 0.10, 0.05 and 0.05,
and run V10 (V9's tree, routed again) converged after 9 extra iterations.

=================================  ================  ================
Figure                             V8                V10
=================================  ================  ================
Extra global-route iterations      32                9
M3 / M5 usage, global route        71.8% / 51.6%     67.0% / 50.3%
Wire length, global route          393,040 um        370,225 um
Router violations, pass 0          15,155 (45 min)   10,135 (13 min)
Router violations, pass 1          2,088 (60 min)    1,641 (14 min)
Passes to 0 violations             not reached       7 (42 min)
=================================  ================  ================

V10's first fill stopped the stage with DPL-0050 (no fillers for RVTN), since
only LVT fillers were offered, and the routed database of that stage was
lost with it. Detailed routing and fill are now stages of their own, shared
by both levels, and the fill offers fillers of all three threshold voltages.
The same layer derating, with M7 as M5, was tried on the top: T11's detailed
routing had ended its first pass at 39,401 violations on global routes with
no derating, while a derated global route of the same database left four
overflowing edges at the west-edge link pins after five iterations. Run T12
is T11's tree routed with it (no overflow after 16 extra iterations, setup
+19.5 ps at SS after repair on global routes, 549 hold misses at SS).

V10 after extraction, from the flow's own reports (sign-off's figures follow
in section 9):

=========================================  ===============  ==========
Figure at the corner named                 V10              Limit
=========================================  ===============  ==========
Setup WNS, SS                              +19.1 ps         0
Hold WNS, SS                               -73.9 (2)        0
Hold WNS, FF                               -30.9 (66)       0
clk_core sinks, SS, min / max              273.2 / 315.7
clk_vault sinks, SS, min / max             371.6 / 422.4
Crossing skew, core to vault, SS           123.6            80
Max slew misses, SS                        45               0
Utilization, routed (own-utilization)      55.6%            54%
=========================================  ===============  ==========

The two misses at SS are rst_core_n into the clk_vault reset synchronizer,
whose clock reaches it about 95 ps after clk_core's mean, against which the
port is constrained. Most FF misses are write-port pins of the register
files (-30.9 ps) and paths of a few ps. The trees are 30 to 50 ps slower on
extracted parasitics than on placement estimates, which puts the crossing
skew at 123.6 ps. None of these has been repaired on the routed database
yet.

9 Partition sign-off (run V10)
==============================

``make signoff-vpair`` ran the whole of ``signoff run`` on V10 (-j 8, 36
minutes). Every check ran. The verdict was SIGNOFF FAIL, and most of the
failures were pending rows that no longer failed (routing, DRC, LVS, grid,
IR drop, equivalence and the others), which have been taken out of
``signoff/pending``. Its own lines for the checks that still fail:

.. code-block:: text

   OPEN  structure  fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[13], ...
   OPEN  electrical fail slew/func/SS: 45 pins over; worst place2311/A 0.5811 ns (at most 0.32)
   OPEN  slack      fail removal/func/SS: -0.073897 ns, rst_core_n to u_vault_reset_sync.meta$_DFF_PN0_/RESETN
                    fail hold/func/FF: -0.030897 ns, ... to u_vault_b.u_wstore.u_store_lo.u_mem/raddr_in[3]; 64 of 12407 endpoints miss
                    fail hold/func/TT: -0.008847 ns, ...; 8 of 12407 endpoints miss
   OPEN  clocks     fail slew/func/TT: 128.73 ps (at most 60), u_vault_a.u_vq.slot_q[5]$_DFFE_PP_/CLK; 11 of 5923 pins over
   FAIL  sdc        fail input_delay/func: vlta_cmd_rdy, ... [0.3096, 2.31] ns against the pin edge at SS (min at most 0.5, max at least 2.5)
   OPEN  gatesim    fail final/test=workload: fails from seed2: ... ERROR vault 6 cycle 0: transfer offered while the switch is in reset

The figures that the run recorded (``runs/signoff.csv``, written by
``signoff run --record``) and some from its report:

=====================================  ==========================  ==========
Figure                                 V10                         Limit
=====================================  ==========================  ==========
Setup slack, func, SS                  +19.1 ps                    0
Hold slack, func, FF / TT / SS         -30.9 / -35.1 / -73.9 ps    0
Router violations, DRC violations      0 / 0                       0
Static IR drop                         0.374% (2.6 mV)             0.5%
Power, workload activity               21.5 mW
Utilization                            55.6%                       54%
clk_core / clk_vault mean arrival, SS  295 / 388 ps
Clock-pin slew, TT                     128.7 ps                    60
Lines / branches covered               100% / 100%                 90%
Mutants killed, all / control          100% / 95%
=====================================  ==========================  ==========

The TT and SS hold figures are the removal checks on rst_core_n. The DRC
deck ran on 36 of the die's 126 windows, as the command chooses them, and
reported no violation beyond the 12,924 markers in rules that stock blocks
break too.

What each remaining item needs:

- structure: the 11 inputs are the reserved bits of the bank timing register
  (its mask is 0x00FF_1FFF, and the starvation limit takes bits 7 to 0).
  They are now listed under ``[[allow]]`` with that reason.
- slack and electrical: hold and slew were not repaired on routed wires. Run
  V11 adds a hold repair at FF on global routes (174 misses before it, none
  after) and slew and hold repair at SS to the route stage, ahead of
  detailed routing. A repair of the routed database itself was tried and
  stopped: after an incremental global route, the detailed router reported
  533,298 violations at 40% of its first pass, since it routed every net
  again against the old wires.
  Run V11 did so (eddb7e2). The stage inserted 37 buffers on 22 nets for
  slew and 10 hold buffers, and the router reached 0 violations in 8
  passes. On its own extraction the removal misses and most hold misses are
  gone, but setup now misses and the clock-pin slew is worse, so V11 is no
  better as a whole and has not been signed off:

  ==================================  ==============  ==============
  Figure (flow reports)               V10             V11
  ==================================  ==============  ==============
  Setup WNS, SS                       +19.1 ps        -14.7 ps (8)
  Hold WNS, SS                        -73.9 ps (2)    +14.1 ps
  Hold WNS, FF                        -30.9 ps (66)   -12.1 ps (13)
  Clock-pin slew, SS                  132.6 ps        207.4 ps
  Slew misses, SS                     45 pins         32 pins
  Crossing skew, core to vault, SS    123.6 ps        110.0 ps
  Utilization, routed                 55.6%           56.2%
  ==================================  ==============  ==============

- clocks: the slow clock pins are on gated branches whose last net runs long
  after routing. The tree stage must bound them.
- sdc: the command measures the vault budgets against clk_vault at its own
  source pin, the divider's buffer, which trails the clk_core pin by about
  190 ps at SS. The specification states the budgets against the ideal
  divided clock at the partition's clock pin, which is what the constraints
  give (2.5 and 0.5 ns on vclk_vault, a virtual clock with no latency). The
  row stands as a fault of the command. ``make own-vault-budgets`` stands in
  for it: it evaluates the constraints with recording stubs for the design
  commands and holds each of the 24 vault ports of the RTL to those budgets.
  It passes on the committed constraints and failed, as it should, on a copy
  with a 2.4 ns maximum input delay::

     vault budgets: FAIL, 8 findings
       vlta_cmd_rdy: max 2400 on vclk_vault, not 2500 on vclk_vault
- gatesim: from the second random start, u_vp3's two vaults (6 and 7) offer
  a transfer while the switch is in reset, in 11 of the 12 runs on the final
  netlist. test=test_mode, in which test_mode opens the clk_vault gate,
  passes, as does the synthesized netlist, whose flops start from other
  values. The same run with a probe on u_vp3 showed the cause: the divider
  started with its skip flop set and its count at 0, so its gate opened
  first on the eighth clk_core edge, and the vault outputs, random at
  power-up and cleared only by a clk_vault edge, stayed set until then. The
  testbench fails a vault port that offers a transfer more than two vault
  ticks into the reset. The divider's state is unknown until the first
  div_sync (specification, section 9.3), so the fix belongs in the RTL: the
  vault outputs gated by the clk_vault reset, which is asserted
  asynchronously. It has not been made yet, so the RTL is not frozen.

  The probe printed restart, count and skip from the flops' QN outputs, so
  they read inverted (restart=1 is no restart):

  .. code-block:: text

     GS 1000 rst=1 sync=0 restart=1 cnt=11 skip=0 ena=0 icg=0 cv=0 cmd=1 wd=0 rd=1
     GS 2000 rst=0 sync=0 restart=1 cnt=10 skip=0 ena=0 icg=0 cv=0 cmd=1 wd=0 rd=1
     GS 8000 rst=0 sync=0 restart=1 cnt=01 skip=1 ena=0 icg=0 cv=0 cmd=1 wd=0 rd=1
     GS 9000 rst=0 sync=0 restart=1 cnt=00 skip=1 ena=1 icg=1 cv=1 cmd=1 wd=0 rd=1
     9000 ns ERROR vault 6 cycle 0: transfer offered while the switch is in reset
     GS 11000 rst=0 sync=0 restart=1 cnt=11 skip=1 ena=0 icg=0 cv=0 cmd=0 wd=0 rd=0

10 Vault handshakes and run V12
===============================

The gate-level miss of section 9 is answered in the RTL. ``vsw_vault`` now
gates its three vault handshakes (cmd_vld, wd_vld and rd_rdy) with the
clk_vault reset, whose assertion is asynchronous, so no vault transfer is
offered from the moment the vault logic enters reset, before the divider's
first edge after power-up. Inside the vault logic the flops still form the
handshakes; they are in synchronous reset whenever rst_vault_n is low. The
specification (section 10.1) and the interface's reset table say so, and the
testbench checks the handshakes from the second clk_core edge of rst_n,
whatever the dividers' phase. A probe built the bench three times with the
gate taken off one output each; test=reset_core failed each time (28, 13 and
31 errors for cmd_vld, wd_vld and rd_rdy), and the other runs tried
(test=random +seed=1, test=workload) passed, as expected, since they assert
no reset in mid-traffic.

The constraints first bounded the new path from rst_core_n through the
synchronizer's clear to the handshakes (set_max_delay and set_false_path
-hold). Sign-off's early run matched neither exception to a path, since
static timing does not follow a flop's clear-to-output arc, and read the
5 ns bound as over the 1.25 ns limit for set_max_delay; both were taken out
(2fa2b88). The path carries only the reset's assertion, which is
asynchronous at the vault controllers. An assertion in ``vsw_vpair``
(a_vault_reset_held) checks in every simulation that rst_vault_n is still
low when rst_core_n rises, so that the release cannot reach a handshake.

The same rebuild took three flow changes, each from a report of V10 or V11:

- The tree stage moves a leaf buffer that stands more than 10 um outside its
  registers' box into the box and legalizes it. V11's 205 ps clock-pin slew
  came from a BUFx12 at the foot of u_vault_b's register files driving ten
  registers 30 to 40 um away, as placed by the tree builder (it was so in
  the tree database already). V12 moved 32 buffers
  (``build/vsw_vpair/reports/cts_leaf_moves.txt``).
- The clk_vault reset synchronizer's two RESETN pins get a branch of their
  own through a delay cell (HB4xp67). In V11, hold repair had padded the
  port net ahead of the whole reset tree for the removal check, which cost
  135 ps on the synchronous resets and made V11's setup miss.
- Global-route repair keeps a 10% slew margin (V11's extraction read 32 pins
  up to 7% over) and 15 ps of hold margin.

Run V12 (49d83b6, built in ``build/vsw_vpair_v12`` and moved into place)
routed to 0 violations. Figures from the flow's own reports on its own
extraction:

=========================================  ===============  ===============  ==========
Figure at the corner named                 V10              V12              Limit
=========================================  ===============  ===============  ==========
Setup WNS, SS                              +19.1 ps         +71.9 ps         0
Hold WNS, FF / TT / SS                     -30.9 / -8.8 /   +6.9 / +17.2 /   0
                                           -73.9 ps         +29.0 ps
Clock-pin slew, TT                         128.7 ps         52.2 ps          60
Slew misses, SS                            45               0                0
clk_core sinks, SS, min / max              273.2 / 315.7    264.8 / 312.7
clk_vault sinks, SS, min / max             371.6 / 422.4    332.7 / 371.1
Crossing skew, core to vault, SS           123.6            99.0 (101.1      80
                                                            vault to core)
Utilization (own-utilization)              55.6%            56.2%            54%
SLVT share (own-slvt)                      7.6% (V7)        10.7%            35%
=========================================  ===============  ===============  ==========

``signoff run signoff/vsw_vpair.toml -j 8 --record`` ran every check on V12
(28 minutes, on 2fa2b88's files). Every check that had failed on V10 now
passes: gatesim (all 25 items, the final netlist from all four starts
included), slack (setup +71.9 ps at SS, hold +6.9 ps at FF, no removal
miss), clocks (clock-pin slew and port skew) and electrical. The command
failed them only because their pending rows no longer failed, and the rows
have been taken out. The vault budgets stay a ``tool:`` row, tried again on
this run: the command still measures them against clk_vault at the
divider's buffer ([0.3537, 2.354] ns in and [0.1463, 2.646] ns out at SS).
DRC ran on 36 of the 126 windows again, with 13,080 markers in the 14 rules
that stock blocks break too. Mutants passed the bars with one survivor:
bit 28 of a vault's read counter stuck at 0 (``vsw_vpair_cfg``), which only
2^28 reads would show; the counter is read-only and cleared only by reset,
so no test within the bench's 40 seconds reaches it, and it stays a
survivor, listed below. The run's figures are in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed
         fail pending/*: nothing fails under the pending row vsw_vpair:gatesim: remove the row
   FAIL  slack        48 of 49 items passed
         fail pending/*: nothing fails under the pending row vsw_vpair:slack: remove the row
   OPEN  sdc          20 of 22 items passed
         fail input_delay/func: vlta_cmd_rdy, ... [0.3537, 2.354] ns against the pin edge at SS
         fail output_delay/func: vlta_cmd_bank[0], ... [0.1463, 2.646] ns against the pin edge at SS
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 101 (control): rtl/vpair/vsw_vpair_cfg.sv:93: bit 28 of the value after
               'reads[vault] <= reads[vault] + 32'd1;' stuck at 0
   figures: synth_cells=25167 die_area_um2=10848 core_area_um2=10619 power_mw=21.643
            setup_slack_ns=0.071866 hold_slack_ns=0.006934

The partition's die grew with its netlist to 82.674 x 131.220 um (core
81.594 x 130.140 um), and the top's runs from T13 on use it.

Run V13 is V12's placement with its 252 clock gates sized to ICGx4 SLVT
ahead of the tree (9602efb). Its whole sign-off run (on db8ba23, 32
minutes) ended SIGNOFF OPEN: every check passes but the vault-budget tool
row ([0.3582, 2.358] ns in, [0.1418, 2.642] ns out). Against V12:

=========================================  ===============  ===============  ==========
Figure                                     V12              V13              Limit
=========================================  ===============  ===============  ==========
Setup slack, SS (sign-off)                 +71.9 ps         +125.5 ps        0
Hold slack, FF (sign-off)                  +6.9 ps          +5.4 ps          0
Clock-pin slew, TT (sign-off)              52.2 ps (flow)   58.7 ps          60
clk_core sinks, SS (own-clock-skew)        216 to 264 ps    196 to 236 ps
clk_vault sinks, SS (own-clock-skew)       284 to 323 ps    255 to 286 ps
Skew, clk_core / clk_vault, SS             47.9 / 38.3 ps   40.3 / 31.0 ps   80
Crossing skew, core to vault / back, SS    99.0 / 101.1 ps  70.8 / 72.9 ps   80
(flow report)
Power, workload activity                   21.6 mW          21.5 mW
SLVT share (own-slvt)                      10.7%            11.4%            35%
Utilization (own-utilization)              56.2%            56.1%            54%
=========================================  ===============  ===============  ==========

The clock-pin slew is 1.3 ps under its limit, on u_vault_a.u_vq.col_q[6],
so a later tree change must watch it. The own crossing-skew table has not
run on V13: it reads the flat inputs that the top's sign-off run writes.

11 Open points
==============

The top is not routed. Run T13 (top from synthesis on V12's abstract and
tree views, built in ``build/vsw_top_t13``) reached detailed routing. Its global route has no
overflow, setup +13.2 ps at SS after repair on global routes and 570 hold
misses at SS (-134.7 ps). Its detailed routing ended its first pass at
25,233 violations after 78 minutes with 7 threads and its second at 5,987
after 88 minutes, holding 28 to 29 GB, so it shares the machine with nothing
larger than a few GB. Most of the second pass's violations lie at the west
edge, x 0 to 40 um and y 160 to 280 um, where the link pins, the link FIFOs
and the egress register files meet (eolKeepOut, shorts and spacing on M2 to
M5); its third pass ended at 5,324, so at about 50 minutes a pass it would
not converge within a session, and it was stopped there. Binned by 12 um, 2,900 of the third pass's
5,324 violations lie in the strip between the west edge and the first
column of egress register files, which stands 11.5 um from the edge
(TOP_MACRO_EDGE_UM = 12): about a thousand link pins on M4 and M6 along the
left leg's 129 um of west edge escape through that strip, since the register
files block M1 to M4. Moving the register files away from the edge, to open
the pins' escape, is the change that the top's routing calls for first; the
south edge's channels between the partitions, where the vault pins leave,
hold most of the rest.
T12's detailed routing on the same floorplan and V11's views was stopped at
80% of its first pass (16,464 violations then) to leave T13 the memory; the
V13 partition run (V12 with clock gates sized for the tree) was stopped in
its detailed routing for the same reason and run again afterwards (section
10). Until the
top is routed, filled and streamed, it has no GDS, views or sign-off run,
and flat timing has not run on extracted parasitics.

The clock across the hierarchy stays the main closure item. The partition's
own trees are now faster (V12 on sign-off's extraction: clk_core 216 to 264
ps and clk_vault 284 to 323 ps at SS from its pin, with the driving cell
left out), but T13's tree reaches the partitions' pins at 135 to 196 ps,
u_vp0 and u_vp1 about 60 ps after u_vp2 and u_vp3, and the top's own
registers at 279 to 362 ps (placement estimates). The top's hold misses
come from that: a partition input's hold requirement in its view is about
220 ps at SS, since its boundary registers sit behind its own tree. Closing
it needs a partition tree with less insertion delay (the clock gates sized
in V13 take 17 ps off the mean and 31 ps off the latest sink on placement
estimates) and a top branch that reaches all four pins together and early.
The partition's core-to-vault crossing skew, 99.0 ps on V12's flow
extraction, is 70.8 ps on V13's, within its 80 ps; the own crossing-skew
table has still to run on it.

Two trials of the top's partition branch on T13's placement (tree stage
only, reports in a scratch folder, placement estimates) read the pins'
arrival: with a repeater every 55 um and BUFx16f leaf buffers, u_vp0 218 ps
and u_vp1 186 ps (worse than T13's 196 and 179); with no repeater on the
band, 202 and 188 ps. The branch is near its best for its length: the pin
placer put clk_core at x = 240.7 um on the north edge of the left leg, 338
um of Manhattan wire from u_vp0's clock pin. With the pin constrained to
the middle of the partitions' span (x of about 174 um, still on the north
edge of the left leg, as the architecture places clock pins), the farthest
partition pin would lie about 271 um away, and the branch could reach all
four together. Run T14 made that change, with the register files 30 um from the west edge,
on V13's views (placement estimates at the tree stage, SS):

=========================================  ===============  ===============  ==========
Figure                                     T13 on V12       T14 on V13       Limit
=========================================  ===============  ===============  ==========
clk_core pin, x                            240.7 um         177.8 um
Partition clock pins' arrival              135 to 196 ps    147 to 180 ps
Top clk_core sinks                         279 to 362 ps    274 to 341 ps    350
Partition clk_core sinks (pin + view)      332 to 507 ps    327 to 455 ps    450
Top clk_core skew                          82.4 ps          66.1 ps          80
clk_link to clk_core crossing skew         95.1 ps          83.4 ps          80
Hold misses at FF after the tree's repair  979 (-53.2 ps)   334 (-30.3 ps)   0
=========================================  ===============  ===============  ==========

The skew across the hierarchy still spans about 180 ps (274 to 455 ps), half
of it from the partition's own tree as its view gives it (95 ps from its
first to its last sink). The placer filled the strip that the register
files left at the west edge with link logic, so whether the link pins now
escape is for T14's detailed routing to show. Halfway through its first
pass it stood at 14,073 violations, where T13 stood at 13,660, so the move
alone may not be enough; keeping that strip sparse (a partial placement
blockage along the west edge) is the next thing to try if the second pass
shows the same cluster.

The partition's whole run (V13) passes every check but the vault-budget
tool row (section 10).

Weaknesses found on the way and not yet mended:

- ``duplicates`` pairs the top's synthesis, clock-tree and placement scripts
  with the partition's, and the two GDS stream scripts. Detailed routing and
  fill are now shared. One script for both levels would serve in each of
  the other cases, but every such change reruns the stages that read it, so
  it waits for the next rebuild of both levels.
- The partition registers its ``rs_`` outputs twice (in ``rsp`` and at the
  boundary), one cycle more than the latency budget needs.
- No stage repairs the routed database itself yet (section 9).
- The DRC deck of the sign-off command checked 36 of the partition's 126
  windows in runs V10 and V12. The others have not been checked.
- Mutant 101 of the partition's draw (bit 28 of a vault's read counter stuck
  at 0) survives: the counter is read-only and cleared only by reset, so
  only 2^28 reads would show it, which no run within the bench's 40 seconds
  reaches. It has no better test.
- The partition's clock-pin slew at TT (58.7 ps on V13) is 1.3 ps under its
  60 ps limit, so a later tree change can break it.
- Static timing does not follow the reset synchronizer's clear-to-output
  arc, so the path from rst_core_n to the vault handshakes (section 10) is
  untimed; only its release is checked, by the RTL assertion in simulation.

12 RTL freeze
=============

The RTL is frozen at 2fa2b88: the vault handshake gate of section 10 was the
last change that the runs called for (V12's gate-level runs pass from all
four starts), and coverage, at 100% of lines and branches in the partition,
is checked in CI (``make ci`` runs coverage at both levels). A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded here with it.

Die, cores and utilization at freeze:

================  =============================  ==================================  =====================
Level             Die (um)                       Core (um)                           Utilization
================  =============================  ==================================  =====================
vsw_vpair         82.674 x 131.220 (10,848 um2)  81.594 x 130.140 (10,619 um2)       56.1% routed (V13)
vsw_top           372.708 x 266.220 bounding     372.708 x 265.680, rows outside     23.3% after the tree
                  box, L with a 130.464 x        the partitions and the notch        (T13)
                  106.650 notch (85,308 um2)     37,568 um2
================  =============================  ==================================  =====================

The partition's figure is own-utilization's on V13's final database (cell
area 5,956.5 um2 over 10,618.6 um2 of free area; V12's was 56.2%); the top's is the same
script on T13's tree database (8,761.3 um2 over 37,567.8 um2), with the four
partitions outside its free area.

13 Rebuild and the top's first full pass (runs T15 to T17)
==========================================================

The machine that held the build folder was replaced, so both levels were
built again from the committed files, starting from an empty folder.

``make vpair-views`` rebuilt the partition in 82 minutes of stage time
(synthesis 1 minute, placement 5, tree 2, repair on global routes 11,
global route 9, detailed route 44, fill, extraction, reports and views 6).
Its whole sign-off run (``signoff run signoff/vsw_vpair.toml -j 6
--record`` on 07bdca0, 30 minutes) ended SIGNOFF OPEN with the same verdict
and the same 14 figures as V13's first build, to the last digit (setup
+125.48 ps at SS, hold +5.38 ps at FF, 21.531 mW, 298,548 um of wire), so
the flow repeats exactly from synthesis and V13 names both builds. The
vault-budget ``tool:`` row was tried again on the installed command
(signoff 1.6d) and still reads [0.3582, 2.358] ns in and [0.1418, 2.642]
ns out against the divider's buffer; ``make own-vault-budgets`` passes.

Run T15 is the top from synthesis on the rebuilt partition's views with
c0b48ec's files. Its tree and global route repeat T14's figures exactly
(clk_core sinks 274.4 to 340.5 ps, 334 hold misses at FF after the tree's
repair, setup +15.1 ps and hold -139.5 ps on 537 endpoints at SS on global
routes, no overflow). Its detailed routing was not run.

Run T16 (07bdca0, on T15's placement) changes two things in the top's
tree, each read off T15's tree database:

- The partition branch. One BUFx16f at the foot of the drop from the
  clk_core pin drove the lines to all four partition pins, 250 um of wire
  in all, and put even the near pins (u_vp1, u_vp2) at 147 ps, of which 54
  ps were the drop and that buffer. Each pin now has a line of its own,
  driven by its own buffer at the foot of the drop, with repeaters spaced
  evenly beyond TOP_CTS_REPEATER_UM.
- The top's own clk_core registers. The tree builder left them spread over
  274 to 341 ps, so registers at 274 ps lay about 140 ps before the
  partitions' (pin plus about 200 ps inside). Each leaf net with a top
  clk_core register earlier than 310 ps now gets one BUFx4 SLVT between its
  driver and its registers, unless its latest register is already later
  than 322 ps; two rounds delayed 715 leaf nets.

Tree stage, SS, placement estimates:

=========================================  ===============  ===============  ==========
Figure                                     T14 / T15        T16              Limit
=========================================  ===============  ===============  ==========
Partition clock pins' arrival              147 to 180 ps    135 to 178 ps
Top clk_core sinks                         274 to 341 ps    310 to 344 ps    350
Top clk_core skew                          66.1 ps          33.5 ps          80
clk_link sinks                             315 to 374 ps    315 to 374 ps    420
clk_link to clk_core crossing skew         85.1 ps          47.7 ps          80
clk_core to clk_link crossing skew         25.6 ps          22.5 ps          80
Hold misses at FF after the tree's repair  334 (-30.3 ps)   7 (-34.6 ps)     0
Hold buffers at FF                         11,211           11,355
Setup WNS, SS, after the tree's repair     +32.2 ps         +24.1 ps         0
=========================================  ===============  ===============  ==========

With the partition's own clk_core tree at 196 to 236 ps from its pin
(V13, own-clock-skew at SS), the partitions' registers would lie at about
331 to 414 ps, and the skew across the hierarchy would be about 104 ps
(T14: about 181). That figure adds two sources and has not been measured
by the own script, which needs the routed top.

T16's global route has no overflow and setup +11.0 ps at SS after repair,
but hold at SS misses on 522 endpoints (-150.6 ps), and 511 of them are
link inputs (``lnk*_rx_flit`` to ``u_lnk_rx*.pin_flit``). The requirements
set their minimum input delay at 10% of the link clock's period, 250 ps
after the ideal clk_link edge at the clk_core pin, and the pin registers
sit about 350 ps behind that pin at SS, so the data has to be held back by
about 150 ps there. The flow repaired hold at FF only, where the tree is
faster. Run T17 (2ee6e2c, on T16's placement) repairs hold at SS after FF,
and frees the kit's delay cells (HB1xp67 to HB4xp67, RVT) for it, which the
flow's bar on weak cells had excluded:

=========================================  ===============  ===============  ==========
Figure                                     T16              T17              Limit
=========================================  ===============  ===============  ==========
Hold cells at FF / SS                      11,355 / 0       8,902 / 715
Hold misses at FF after the tree           7 (-34.6 ps)     0 (+9.9 ps)      0
Hold misses at SS after the tree           502 (-96.6 ps)   0 (+7.9 ps)      0
Setup WNS, SS, after the tree              +24.0 ps         +25.4 ps         0
Global route: overflow                     0                0                0
Global route: setup WNS, SS                +11.0 ps         +11.9 ps         0
Global route: hold misses, SS              522 (-150.6 ps)  137 (-38.0 ps)   0
=========================================  ===============  ===============  ==========

T17's tree is the one the next top run routes. T16 was already in detailed
routing when T17's figures came in, and two top routers do not fit in the
machine's memory together.

T16's detailed routing ran to the top's pass limit (TOP_DRT_END_ITER = 3,
so passes 0 to 3) in 3 hours 37 minutes on 12 threads, holding up to about
30 GB: 19,725, 5,554, 4,922 and 2,749 violations after its four passes
(T13: 25,233, 5,987 and 5,324 after three). Binned by 20 um, 2,458 of the
last 2,749 lie within 20 um of the west edge between y = 160 and 260 um,
where the 1,040 link pins stand on M4 and M6 (``flow/common/drc_bins.py``; Lef58EolKeepOut 1,160, Short
771, Metal 310, cut spacing 288, end-of-line spacing 184; M4 869, M3 547,
M5 511); the rest are a few tens in each channel mouth at the south edge.
So the partitions, the band and the register files route, and the link
pins' escape is what the top's routing calls for next: the register-file
move of T14 did not clear it. The stage's last line, which writes
``droute.odb``, failed because its script was changed on disk while the
router ran; the same database had been saved as ``route_failed.odb`` by
the line before, and was copied to ``droute.odb`` for fill. The router's
report is ``build/vsw_top/reports/route_drc.rpt``.


T16 was filled, streamed (the merge had renamed the partition's empty
register-file cells, so the first stream failed; they now keep the
master's name) and extracted, and ``signoff run signoff/vsw_top.toml -j 10
--record`` ran on it (c0bb90f). This is the top's first whole sign-off run
of a routed database. Its results as the command printed them, check by
check (the run's timing audit, behind sdc, constrained and exceptions, and
the checks after it were still running when this was written; see below):

- lock, size, design, bench, coverage and mutants pass.
- equiv, rtl, placement, grid, antenna, parasitics, corners and power pass;
  their pending rows, which said the top had no final netlist or database,
  failed as stale and were taken out.
- structure (open): the top's configuration lists neither its two scan
  lock-up latches nor its 23 unread inputs under [[allow]], as the
  partition's does.
- crossings (open): the AHB handshake's 79 clk_fab-clk_core crossings and,
  in shift mode, rst_n into two synchronizers have no [[crossing]] entry;
  the ahb_hresetn synchronizer entry fails its structure, since ahb_if's
  reset is the pin OR its synchronized copy.
- gatesim (open): every test of the synthesized top fails from seeds 2 and
  3 at 1 ns on the partition's RTL assertion a_vault_reset_held, whose own
  registers start at random values there (the top's gate-level runs model
  the partitions by their RTL).
- macros (open): the partition's final LEF differs from the abstract that
  the top was built with (written from the placed partition) in 12 places,
  the implant-layer obstructions among them.
- lvs (open): 95 shorts, at the router's unfinished violations.
- electrical (open): slew over its limit on 316 pins at SS, the worst the
  link FIFOs' scan-enable pins (0.471 ns against 0.32); one port buffer 0.8
  fF over its capacitance limit.
- slack (open): setup -36.7 ps at SS (12 endpoints); hold -126.4 ps at SS
  (515, the link inputs that T17 repairs), -62.5 ps at TT (452), -68.7 ps
  at FF (450); shift hold -229.4 ps at SS (41).
- drc (open): 206 of the die's 1,026 windows checked; 16 rules broken
  beyond a stock block's. The twelve that the log prints lie at the link
  pins' strip (M3 to M7 width, spacing and bend rules at x below 1.2 um),
  but for eight M5 bends at the south edge (x = 178.4 um); the other four
  are in the run's report.

The own scripts on the routed levels (``make own-clock-skew own-slvt
own-utilization``, on the flow's extraction of each level): the partition
passes at SS and FF; the top fails at SS on clk_link's skew (88.9 ps
against 80; its tree stage read 58.7) and passes at FF; across the
hierarchy clk_core spans 276 to 398 ps at SS, 121.3 ps against 100
(u_vp1 and u_vp2, whose pins arrive at 111 to 116 ps, have their
registers at 306 to 352 ps; u_vp0 and u_vp3, at 155 to 162 ps, at 350 to
398), and 92.2 ps at FF, which passes. clk_vault's skew over the four
partitions is 82.0 ps at SS, within 100. After routing, the top's own
clk_core registers start at 276 ps, 34 ps earlier than the tree stage
read. The SLVT share is 8.4% at the top and utilization 23.8% (8,939.2
um2 over 37,571.1 um2). So the hierarchy's skew wants the near partitions'
pins delayed towards the far ones' and the top's early registers raised
further, judged after routing rather than at the tree.

The run's later checks, as they ended (times from the run's start):

- exceptions and constrained pass (74 minutes).
- clocks (open): clock-pin slew at TT 98.9 ps against 60 on 37 of 11,308
  pins, the link FIFOs' registers, in both modes.
- sdc (fails, now a ``tool:`` row): the link ports' budgets are measured
  against clk_link at the divider's buffer, 66 ps behind the clk_core pin
  at SS ([0.1838, 0.9338] ns in, [0.06618, 1.166] ns out), as the vault
  ports' are at the partition; no own check stands in for the link ports
  yet.
- ir (open): 3.42% on VDD and 4.79% on VSS against 2.5%, both at the
  egress register files by the west edge (82 minutes).
- routing (open): 34 of its 38 items fail, shorts and cut spacing at the
  link nets among them (95 minutes).
- levels (open): the partition's report says OPEN, on its tool row.
- record: the run wrote the top's figures to ``runs/signoff.csv`` for the
  first time; its pending row failed as stale and was taken out.
- The verdict was SIGNOFF FAIL: 9 checks passed, and the failures were the
  stale pending rows and the sdc item, which now stands as a ``tool:`` row.

The run's figures: 39,739 synthesized cells at the top, 99,222 um2 of die,
8,681.2 um2 of top cell area, 775,160 um of wire, 135.14 mW with each
partition at its own run's 21.53 mW, setup -36.7 ps and hold -229.4 ps
(shift, SS) at their worst.

Own scripts across the hierarchy on the sign-off run's netlists and
parasitics (``make own-crossing-skew own-flat-timing``): the crossing-skew
table fails on clk_link to clk_core (-85.1 ps at SS, limit 80) and on the
top's clk_core to the partitions' clk_vault (146.6 ps at SS and 109.6 ps at
FF, limit 100); flat timing in func mode reads setup -36.7 ps at SS on
clk_core, as sign-off's top run does, and hold at FF -72.3 ps on clk_core,
-54.5 ps on clk_link and -35.7 ps on clk_vault; in shift mode setup at SS
passes and hold at FF reads -174.0 ps on clk_core.

Weaknesses found in this part, not yet mended:

- The shared detailed-routing script's comment says the router ends
  "after that many passes", where DRT_END_ITER names the last pass's
  number (the first is 0). Mending it changes that stage's inputs and
  reruns the partition's routing, so it waits for the next rebuild.
- No own check stands in for the link ports' budgets, which sign-off's sdc
  check measures against the link divider's buffer.
- The skew across the hierarchy was judged at the tree stage and moved by
  about 34 ps at the top's early registers through routing, so the next
  tree changes need judging on routed figures.
