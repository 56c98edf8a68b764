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

8 Open points
=============

The top's registers are clocked at 290 to 367 ps and the partitions' at 400
to 500 ps from the top's pin, so the skew across the hierarchy is far over
100 ps, and hold repair at the top stops at its 20% buffer limit with about
1,000 misses at FF. The partitions' pins are reached at 135 ps (u_vp2,
u_vp3) and 179 to 196 ps (u_vp0, u_vp1), because the clk_core port sits at
x = 241 um and the branch runs west with repeaters. Closing it needs a
partition tree with less insertion delay (the gated branches set it) and a
branch that reaches all four pins at about the same time.

Weaknesses found on the way and not yet mended:

- ``duplicates`` pairs the top's synthesis, clock-tree, placement and
  detailed-routing scripts with the partition's, and the two GDS stream
  scripts. One script for both levels would serve in each case, but every
  such change reruns the stages that read it, so it waits for the next
  rebuild of both levels.
- The partition registers its ``rs_`` outputs twice (in ``rsp`` and at the
  boundary), one cycle more than the latency budget needs.
- Hold is repaired at FF only. On global-route parasitics the partition had
  164 hold misses at SS (-43.0 ps) and the top 604 (-143.7 ps), which
  sign-off judges at both corners.
