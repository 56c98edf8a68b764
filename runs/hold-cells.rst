============================================================
Run record: hold repair cells (T18, V13, T21, T26, V16, T27)
============================================================

1 Hold cells by class
=====================

Run T18's routed top holds 9,362 hold repair cells, and run V13's routed
partition 3,847. At FF they add 415 ns and 175 ns of cell delay, and at SS
886 ns and 374 ns. ``make own-hold-cells``
(``flow/signoff_own/hold_cells.tcl``) counts the cells named hold<N> in each
level's final database. It finds the repair that added each cell from the
databases that the repairs started from, and gives the cell the class of the
worst endpoint that it protects. Slack and skew before repair are timed in
the repair's starting database at the repair's corner. Skew is capture less
launch latency, and a port's launch is its input delay. Cell delays are on
sign-off's extractions of T18 and V13.

The top's cells are listed below by class, with their delay at FF, the
median delay in an endpoint's fanin, and the worst and median slack and the
median skew before repair over the endpoints that they protect.

=====================  ==============  =====  ==========  =========  ==========  ===========  =========
Class                  Cause           Cells  Delay (ns)  Each (ps)  Worst (ps)  Median (ps)  Skew (ps)
=====================  ==============  =====  ==========  =========  ==========  ===========  =========
scan chains            implementation  8,402  371.01      42.9       -36.6       -1.1         0.6
scan ports             budget          40     2.26        117.1      -106.0      -61.6        143.4
link inputs            budget          516    21.62       41.9       -76.7       -52.2        81.8
top to partition       implementation  135    7.05        49.2       -35.1       -7.7         58.0
clk_core and clk_fab   implementation  137    6.66        194.7      -181.5      -156.0       212.5
vault and other ports  budget          3      0.17        168.3      -87.1       -87.1        112.5
register files         implementation  103    5.27        49.0       -12.5       4.8          -12.8
other                  implementation  26     1.39        53.3       -30.8       -4.9         31.3
total                                  9,362  415.43
=====================  ==============  =====  ==========  =========  ==========  ===========  =========

The partition's cells are listed below in the same way.

==============  ==============  =====  ==========  =========  ==========  ===========  =========
Class           Cause           Cells  Delay (ns)  Each (ps)  Worst (ps)  Median (ps)  Skew (ps)
==============  ==============  =====  ==========  =========  ==========  ===========  =========
scan chains     implementation  3,710  169.13      43.8       -15.8       4.8          0.1
scan ports      budget          1      0.04        42.3       15.4        15.4         0.4
register files  implementation  69     3.31        47.4       -16.8       -1.3         2.5
other           implementation  67     2.93        44.8       -1.9        1.4          0.6
total                           3,847  175.42
==============  ==============  =====  ==========  =========  ==========  ===========  =========

The script's report names the repair that added each cell. On T18 at FF
it gave these lines::

    func FF   cts_setup.odb, placement estimate                  8699 cells, 34 above margin
    func SS   cts_hold_ff.odb, placement estimate                 519 cells, 0 above margin
    shift FF  cts_hold_ss.odb, placement estimate                 144 cells, 5 above margin
    shift SS  no cells, not timed                                   0 cells, 0 above margin
    route SS  no cells, not timed                                   0 cells, 0 above margin
    ECO FF    no cells, not timed                                   0 cells, 0 above margin

On V13 it gave these::

    tree FF   cts_setup.odb, placement estimate                  2831 cells, 3 above margin
    route FF  cts.odb, placement estimate, not global routes     1016 cells, 129 above margin
    route SS  no cells, not timed                                   0 cells, 0 above margin

T18 predates the hold repairs on global routes and after detailed routing,
so its route SS and ECO rows are empty.

2 Cause
=======

Budget classes are set by the constraints' minimum input delays, which count
from the ideal clock at the clk_core pin while the capturing registers sit a
built tree behind it. The link inputs' minimum is 10% of the link period
(250 ps after the ideal clk_link edge), and their pin registers were clocked
at about 332 ps at SS. Before their repair the median slack was -52.2 ps at
SS, and 516 cells make it up. The scan ports and the vault and other ports
are the same case on their own budgets. These 559 cells stay as long as the
budgets do.

The implementation classes come from the clock tree and the chain order:

- Scan chains (8,402 at the top, 3,710 in the partition). Each scan flop's
  SI is fed straight from its neighbour's output, so a few picoseconds of
  difference between two branches of the tree is a miss. The chains were
  stitched in placement order across clock gates. At the top, on
  cts_setup at FF, the 1,039 scan endpoints within 100 ps of a miss whose
  launch flop shared their clock net had a median slack of +16.3 ps and
  none under the 10 ps margin. The 9,759 behind another clock gate had a
  median of 0.0 ps, and 8,365 were under the margin.
- clk_core and clk_fab (137 cells at 195 ps each at FF). In shift mode
  clk_fab is clk_core through the test clock mux, and the tree builder put
  a chain of 20 delay buffers (about 230 ps at FF) ahead of the mux's
  clk_core input, so the fabric registers clocked about 212 ps after the
  clk_core registers.
- Top to partition (135 cells, median skew 58 ps). The far partitions'
  clock pins (u_vp0 and u_vp3) came 40 to 55 ps after the near ones, with a
  repeater every 110 um on the partition clock lines.
- Register files and other (129 cells at the top, 136 in the partition)
  are single paths with small skew, and were not looked into.

3 Fixes in run T21
==================

Run T21 builds the top from synthesis with three implementation fixes:

- Scan chains are stitched one clock gate after another within each clock
  root (``flow/vpair/scan.tcl``), so that neighbouring flops share a
  branch of the tree. The top's scan stage uses the same script, and V13
  predates the change.
- The test clock mux's delay chain is removed after the tree is built
  (``flow/top/cts.tcl``), and the repair buffers on the wire to the mux
  stay.
- The partition clock lines get a repeater every 60 um instead of 110
  (``TOP_CTS_REPEATER_UM``).

T21 also repairs hold at SS on global routes after the slew and setup
repair (``TOP_GRT_HOLD_MARGIN_PS``), and at FF on the extracted routes after
detailed routing (``TOP_ECO_HOLD_MARGIN_PS``). The script counts those
cells under route SS and ECO FF. It times their slack before repair in
cts.odb with the placement estimate, since the global routes are not
saved, and in droute.odb extracted in its own session.

4 Before and after
==================

The top's cells by class are compared below, with their delay at FF. The
T21 figures are those of ``make own-hold-cells TOP_BUILD=build/vsw_top_t21``
on T21's final database. T21 was extracted in the script's own session,
since it has no sign-off run yet.

=====================  ==============  =========  ==============  =========  ==============
Class                  Cause           T18 cells  T18 delay (ns)  T21 cells  T21 delay (ns)
=====================  ==============  =========  ==============  =========  ==============
scan chains            implementation  8,402      371.01          1,345      59.03
scan ports             budget          40         2.26            54         2.90
link inputs            budget          516        21.62           512        21.23
top to partition       implementation  135        7.05            308        14.27
clk_core and clk_fab   implementation  137        6.66            2          0.08
vault and other ports  budget          3          0.17            3          0.14
register files         implementation  103        5.27            142        6.31
other                  implementation  26         1.39            45         2.33
total                                  9,362      415.43          2,411      106.29
=====================  ==============  =========  ==============  =========  ==============

At SS the totals are 885.58 ns (T18) and 226.92 ns (T21). The script's
report gave these lines for T21's repairs::

    func FF   cts_setup.odb, placement estimate                  1572 cells, 14 above margin
    func SS   cts_hold_ff.odb, placement estimate                 512 cells, 0 above margin
    shift FF  cts_hold_ss.odb, placement estimate                   5 cells, 1 above margin
    shift SS  no cells, not timed                                   0 cells, 0 above margin
    route SS  cts.odb, placement estimate, not global routes        4 cells, 4 above margin
    ECO FF    droute.odb, extracted in session                    318 cells, 2 above margin

The scan chain cells fell from 8,402 to 1,345, of which 1,239 came from the
tree stage's repair and 103 from the ECO. Two cells are left between
clk_core and clk_fab, where the median skew on their endpoints is 26.9 ps
(T18 212.5 ps on 34 endpoints). The link inputs keep their 512 cells, as a
budget class should.

Top to partition rose from 135 to 308 cells. The tree stage's repair put 109
cells there, against 135 in T18, at a median skew of 45.6 ps (T18 58.0 ps).
The ECO added 199 more, nearly all on the request flit inputs of u_vp0 (125
endpoints under the margin in droute.odb) and u_vp1 (35). The tree stage
times those inputs against the partition's views with its tree, and the ECO
against the routed partition's views. Whether the views or the routes made
those misses was not looked into.

5 Runs T26 and V16
==================

Run T26 (bc9719b) is the top from synthesis on the partition of run V16,
built by ``make signoff`` in a clean checkout (``closure.rst``, section 15).
Its figures come from ``make own-hold-cells`` in that checkout, on the final
databases of both levels and sign-off's extractions (FF and SS). Since T21
the top's repairs on the tree hold every net whose driver has under 120 ps,
then under 50 ps, of setup slack at SS (the setup guard), and shift mode
gets its extra 15 ps only at the capture pins of the clk_fab-to-clk_core
paths. The partition of V16 has the scan stitching by clock gate, the
far-register rule and the hold repair on the routes.

=====================  ==============  =========  =========  =========  ==============
Class                  Cause           T18 cells  T21 cells  T26 cells  T26 delay (ns)
=====================  ==============  =========  =========  =========  ==============
scan chains            implementation  8,402      1,345      1,315      57.64
scan ports             budget          40         54         41         1.94
link inputs            budget          516        512        528        22.03
top to partition       implementation  135        308        244        11.09
clk_core and clk_fab   implementation  137        2          15         0.78
vault and other ports  budget          3          3          2          0.10
register files         implementation  103        142        77         3.41
other                  implementation  26         45         16         0.72
total                                  9,362      2,411      2,238      97.71
=====================  ==============  =========  =========  =========  ==============

At SS T26's cells add 208.54 ns. The script's report gave these lines for
T26's repairs::

    func FF   cts_setup.odb, placement estimate                  1475 cells, 8 above margin
    func SS   cts_hold_ff.odb, placement estimate                 515 cells, 0 above margin
    shift FF  cts_hold_ss.odb, placement estimate                  64 cells, 60 above margin
    shift SS  no cells, not timed                                   0 cells, 0 above margin
    route SS  cts.odb, placement estimate, not global routes       15 cells, 15 above margin
    ECO FF    droute.odb, extracted in session                    169 cells, 1 above margin

The 60 shift cells above margin are those that the extra 15 ps at the
clk_fab-to-clk_core capture pins asked for: the script judges them against
the stage's margin without that uncertainty.

The partition's cells, V13 against V16, with V16's delay at FF:

==============  ==============  =========  =========  ==============
Class           Cause           V13 cells  V16 cells  V16 delay (ns)
==============  ==============  =========  =========  ==============
scan chains     implementation  3,710      760        33.49
scan ports      budget          1          0          0.00
register files  implementation  69         120        5.67
other           implementation  67         227        9.72
total                           3,847      1,107      48.88
==============  ==============  =========  =========  ==============

At SS V16's cells add 104.21 ns. V16's repairs gave these lines::

    tree FF   cts_setup.odb, placement estimate                   314 cells, 0 above margin
    route FF  cts.odb, placement estimate, not global routes      793 cells, 78 above margin
    route SS  no cells, not timed                                   0 cells, 0 above margin

The implementation classes fell from 8,803 cells (T18) to 1,667 (T26) at
the top, and from 3,846 (V13) to 1,107 (V16) in the partition; the budget
classes (571 cells at the top in T26) stay as the specification's minimum
input delays set them. Each top copy of the partition carries its 1,107 cells, so the four
add 4,428 to the top's 2,238. The partition's other class rose from 67 to
227, nearly all from the repair on the routes, and was not looked into.

6 Release run T27
=================

Run T27 (29aad97) is the release run, built by ``make signoff`` from an
empty build folder (``closure.rst``, section 16); its partition is equal to
V16, and ``make own-hold-cells`` in that checkout gives the partition the
same 1,107 cells (48.88 ns at FF, 104.21 ns at SS). The top's tree now runs
its far-register rule before the trim rounds.

=====================  ==============  =========  =========  ==============
Class                  Cause           T26 cells  T27 cells  T27 delay (ns)
=====================  ==============  =========  =========  ==============
scan chains            implementation  1,315      1,330      58.33
scan ports             budget          41         39         1.88
link inputs            budget          528        522        21.76
top to partition       implementation  244        223        10.18
clk_core and clk_fab   implementation  15         15         0.77
vault and other ports  budget          2          3          0.15
register files         implementation  77         108        4.78
other                  implementation  16         20         0.90
total                                  2,238      2,260      98.76
=====================  ==============  =========  =========  ==============

At SS T27's cells add 210.79 ns. Its repairs gave these lines::

    func FF   cts_setup.odb, placement estimate                  1468 cells, 8 above margin
    func SS   cts_hold_ff.odb, placement estimate                 515 cells, 0 above margin
    shift FF  cts_hold_ss.odb, placement estimate                  63 cells, 59 above margin
    shift SS  no cells, not timed                                   0 cells, 0 above margin
    route SS  cts.odb, placement estimate, not global routes        7 cells, 7 above margin
    ECO FF    droute.odb, extracted in session                    207 cells, 0 above margin

Against T18, the top's implementation classes went from 8,803 cells to
1,696, and the budget classes from 559 to 564. The rise in register files
(77 to 108) came with the repair on the routes (207 cells against 169) and
was not looked into.

7 Not checked
=============

- Slack before the route SS repair is taken on placement estimates, not on
  the global routes that the repair saw after slew and setup repair, so
  its cells can count as above margin (all four of T21's do). V13's route
  FF repair shows the size of that effect, with 129 of its 1,016 cells
  above margin.
- The classes follow each cell's worst endpoint only. A cell that protects
  endpoints of two classes is counted once.
- The partition's scan change was not measured, since V13 predates it.
- T18's delays are on sign-off's extraction and T21's on the script's own,
  so the delay columns compare two extractions.
- The rise in register files (103 to 142) and other (26 to 45) was not
  looked into.
- The split of scan endpoints by shared clock net and clock gate comes from
  an earlier version of the script, on the same T18 databases. The current
  script does not report it.
