======================
Nightjar-VSW run table
======================

Each row is one flow run that reached the stage named. Setup figures are at
SS (0.63 V, 100 C), hold at the corner named in the column, with 5% OCV and
the specification's uncertainties. Placement figures use ideal clocks. Area
is the level's core area (for the top, its free area outside the partitions
and the notch) with the utilization that placement reports.

===  =======  =========  ==============  ========  ========  =========  =========  ======  ==========================
Run  Commit   Level      Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow   DRC     Area
===  =======  =========  ==============  ========  ========  =========  =========  ======  ==========================
V1   fc240f1  vsw_vpair  place           +200.4    0         n/a        0 (trial)  n/a     83 x 132 um, 52%
V2   6accc45  vsw_vpair  place           +173.8    0         n/a        0 (trial)  n/a     78.1 x 124.5 um, 52%
T1   6accc45  vsw_top    place           +107.7    0         +40.3 SS   0 (trial)  n/a     35,004 um2, 21%
V3   80b5dfd  vsw_vpair  cts             +140.4    0         +7.9 FF    n/a        n/a     78.1 x 124.5 um, 60%
V4   80b5dfd  vsw_vpair  route           +1.1 GR   0         +19.6 SS   0          16,137  78.1 x 124.5 um, 60%
T2   97cbf97  vsw_top    cts             -305      -2,700    -157 FF    n/a        n/a     35,004 um2, 23%
T3   97cbf97  vsw_top    route           -289 GR   -2,760    -243 SS    0          29,721  35,004 um2, 23%
T4   b813ca7  vsw_top    cts             -21.9     n/a       -113 FF    n/a        n/a     35,004 um2, 23%
T5   b813ca7  vsw_top    route (window)  n/a       n/a       n/a        0          4,583   window over u_vp1 and band
V5   8657291  vsw_vpair  route           +24.1 GR  0         -4.1 SS    0          438     78.1 x 124.5 um, 60%
T6   8657291  vsw_top    place           +77.0     0         +39.6 SS   n/a        n/a     35,004 um2, 21%
T7   8657291  vsw_top    cts             -122.8    -122.8    -112.5 FF  n/a        n/a     35,004 um2, 21%
V6   065bd78  vsw_vpair  route (global)  n/a       n/a       n/a        not ended  n/a     81.8 x 130.4 um, 48%
V7   065bd78  vsw_vpair  cts             +134.8    0         +7.8 FF    n/a        n/a     81.8 x 130.4 um, 48%
V8   fe2611d  vsw_vpair  route           +30.9 GR  0         -43.0 SS   0          1,471   81.8 x 130.4 um, 48%
T8   065bd78  vsw_top    route (global)  -108.7    -108.7    -98.7 FF   0          n/a     37,728 um2, 19%
T9   fe2611d  vsw_top    route           +36.1     0         -38.1 FF   0          n/a     37,728 um2, 19%
T10  fe2611d  vsw_top    route           0 GR      0         -36.2 FF   0          25,046  37,728 um2, 19%
V9   b68d119  vsw_vpair  cts             +122.1    0         +7.9 FF    n/a        n/a     81.5 x 129.9 um, 48%
T11  b68d119  vsw_top    cts             +4.7      0         -39.3 FF   n/a        n/a     37,728 um2, 19%
V10  957069b  vsw_vpair  final (GDS)     +19.1     0         -73.9 SS   0          0       81.5 x 129.9 um, 55.6%
T11  75c3579  vsw_top    route (pass 0)  +11.1 GR  0         -102.4 SS  0          39,401  37,728 um2, 19%
T12  19e65d0  vsw_top    route (pass 0)  +19.5 GR  0         -133.1 SS  0          n/a     37,728 um2, 19%
V11  eddb7e2  vsw_vpair  final (GDS)     -14.7     -58.4     -12.1 FF   0          0       81.5 x 129.9 um, 56.2%
V12  49d83b6  vsw_vpair  final (GDS)     +71.9     0         +6.9 FF    0          0       81.6 x 130.1 um, 56.2%
T13  49d83b6  vsw_top    route (3 pass)  +13.2 GR  0         -134.7 SS  0          5,324   37,568 um2, 23%
T14  8a710eb  vsw_top    cts             +32.2     0         -30.3 FF   n/a        n/a     37,571 um2, 19%
V13  9602efb  vsw_vpair  final (GDS)     +125.5    0         +5.4 FF    0          0       81.6 x 130.1 um, 56.1%
T15  c0b48ec  vsw_top    route (global)  +15.1 GR  0         -139.5 SS  0          n/a     37,571 um2, 19%
T16  07bdca0  vsw_top    route (4 pass)  +11.0 GR  0         -150.6 SS  0          2,749   37,571 um2, 19%
T17  2ee6e2c  vsw_top    route (global)  +11.9 GR  0         -38.0 SS   0          n/a     37,571 um2, 19%
T18  d24aca8  vsw_top    route (5 pass)  +4.6      0         -60.6 SS   0          448     37,571 um2, 20%
T19  2a5a702  vsw_top    pdn             n/a       n/a       n/a        n/a        n/a     37,571 um2
T20  70ec979  vsw_top    cts             +21.5     0         n/a        n/a        n/a     37,571 um2, 19%
V14  ef7f76a  vsw_vpair  final (GDS)     +159.0    0         +7.4 FF    0          0       81.6 x 130.1 um
T21  cead644  vsw_top    route (5 + 5)   +47.1     0         +7.9 FF    0          176     37,571 um2, 19% placed
T22  8317d7d  vsw_top    route (5 + 5)   +33.9     0         +7.4 FF    0          82      99,222 um2 die
V15  df74f83  vsw_vpair  final (GDS)     +170.3    0         +10.9 FF   0          0       81.6 x 130.1 um
V16  df74f83  vsw_vpair  final (GDS)     +148.7    0         +8.0 FF    0          0       81.6 x 130.1 um
T23  df74f83  vsw_top    route (5 pass)  +12.8 GR  0         +4.9 SS    0          59      99,222 um2 die
T24  a6624f5  vsw_top    route (7 + 4)   -68.7     -1,681    -3.2 FF    0          0       99,222 um2 die
T25  543607a  vsw_top    route (1 pass)  +10.3 GR  0         +10.7 SS   0          18,650  99,222 um2 die
V16  bc9719b  vsw_vpair  final (GDS)     +148.7    0         +8.0 FF    0          0       81.6 x 130.1 um
T26  bc9719b  vsw_top    final (GDS)     +11.3     0         +9.5 FF    0          0       99,222 um2 die
V16  29aad97  vsw_vpair  final (GDS)     +148.7    0         +8.0 FF    0          0       81.6 x 130.1 um
T27  29aad97  vsw_top    final (GDS)     +19.7     0         +8.8 FF    0          0       99,222 um2 die
V17  43a554a  vsw_vpair  final (GDS)     +122.6    0         +8.5 FF    0          0       81.8 x 130.4 um
T28  43a554a  vsw_top    final (GDS)     +10.8     0         +9.1 FF    0          0       99,827 um2 die
V18  1253fa6  vsw_vpair  final (GDS)     +123.0    0         +1.4 FF    0          0       81.8 x 130.4 um
V19  a9768d0  vsw_vpair  final (GDS)     +162.7    0         +6.5 FF    0          0       81.3 x 129.6 um
T30  a9768d0  vsw_top    final (GDS)     -13.7     -14.8     +9.1 FF    0          2       98,619 um2 die
V20  97efea2  vsw_vpair  final (GDS)     +176.3    0         +11.0 FF   0          0       81.4 x 129.6 um
T31  931602c  vsw_top    final (GDS)     +28.7     0         +8.8 SS    0          0       98,820 um2 die
===  =======  =========  ==============  ========  ========  =========  =========  ======  ==========================

V1 had NUM_ENTRIES = 16 (29,611 placed cells), V2 the chosen 12 (25,614).
"0 (trial)" is a global route run after placement and not saved. "GR" marks
a slack on global-route parasitics. V4 and T3 were stopped in detailed
routing: V4 after its first pass (16,137 violations), T3 at half of its first
pass (29,721), so their DRC column is the router's count at the stop, not a
final figure. The records of runs that decided something are in this folder:
``sizing.rst`` (V1, V2), ``placement.rst`` (V2, T1), ``clock-trees.rst``
(V3, T2), ``cts-top.rst`` (T4, T5) and ``flat-timing.rst``. The commit is the one whose files
made the run. T5 routed only the nets with a pin in a window over
u_vp1, its channels and the band, for two router passes. V5 was ended with its
session during its fourth pass, at 438 violations and falling, before it saved
a database (``route-vpair.rst``); it was started again unchanged. T6 is the top placed again at density 0.40
with the current RTL, and T7 its clock tree with hold repair allowed 10% of
the cells: clk_core top sinks 281 to 327 ps, clk_link 334 to 403 ps, crossing
skew 63/-101 ps, partition sinks up to 545 ps, 1,638 hold misses left at FF.

V6 to V9 and T8 to T11 are recorded in ``first-pass.rst``. V6 placed the
core sized at 0.19 um2 per cell at the old density of 0.62 and was stopped
in global routing. V7 is the same core at density 0.50 with the LVT tree, V8
the same placement with the SLVT tree. V8 was built from the RTL before the
vault-queue fix of c58178f and was stopped in the third pass of detailed
routing (1,471 violations at 90% of the pass), since it could no longer be
signed off. Its utilization is the placed figure. V9 is the partition on the
fixed RTL, built in a folder of its own (``VPAIR_BUILD``) and then moved
into place, and T11 the top on V9's views. V9's global routing had not
converged when the session's runs were stopped (see ``first-pass.rst``), and
T11 was stopped after its hold repair (11,180 buffers, 748 misses left at
FF). T8 stopped in global routing on GRT-0228
after setup repair. T9's detailed routing was stopped when its scan enable
was found unbuffered. T10 ran with the placement stage of 2c79eeb (scan
enable buffered) on the other files of fe2611d; its detailed routing was
stopped at 60% of the first pass (25,046 violations) when the scan inputs'
hold exception was taken out of the constraints. The top's area is its free
area outside the partitions and the notch.

V10 is V9's tree routed again with M3 and the upper layers derated less
(``first-pass.rst``, section 8). It is the first partition with a routed
database, GDS and views, and the first whole sign-off run at either level
(section 9 there): its figures are sign-off's, on its own extraction, and
its utilization is the routed one. The second T11 row is its detailed
routing on global routes without derating, stopped after its first pass.
T12 is the same tree routed on the partition's derating. Its detailed
routing was ended by the machine's memory limit at 70% of its first pass
(16,369 violations then), when a third job had joined the two routers, so
its DRC column is empty. Its detailed routing was started again on its own
at the next session and stopped at 80% of its first pass (16,464
violations, 25 GB), to leave the memory to T13 and V12. V11 is V10's tree with hold repaired at FF and
slew and hold at SS on global routes before detailed routing; its figures
are the flow's own reports on its own extraction, and its DRC column is the
router's count.

V12 is the partition rebuilt from synthesis on the RTL that gates the vault
handshakes with the clk_vault reset, with leaf buffers moved beside their
registers and the reset synchronizer's own delay branch in the tree stage
(``first-pass.rst``, section 10). It was built in a folder of its own and
moved into place. Its stages up to detailed routing read constraints with
two exceptions that matched no path, which 2fa2b88 removed before its
extraction, reports and views; its figures are sign-off's (whole run on
2fa2b88). T13 is the top from synthesis on V12's abstract and tree views,
built in a folder of its own; its DRC column is the router's count after
its first three passes (25,233 after the first, 5,987 after the second),
when its detailed routing was stopped as not converging within a session
(``first-pass.rst``, section 11), and its utilization is the tree
database's. T14 is the top on V13's abstract and tree views (V13: V12 with the
partition's clock gates sized for its tree) with the register files 30 um
from the west edge and clk_core's pin above the middle of the partitions'
clock pins; its figures are the tree stage's on placement estimates, and its
utilization is the placed one. V13 is V12's placement with the clock gates sized
for the tree (ICGx4 SLVT), routed again; its figures are its whole sign-off
run's (SIGNOFF OPEN, on db8ba23), and it is the partition in place from
then on (V12 moved to ``build/vsw_vpair_v12``). Its detailed routing was
stopped once, to leave T13 the memory, and run again from its global
routes.

The build folder was lost with the machine that held it, and both levels
were built again from an empty folder (``first-pass.rst``, section 13).
V13 rebuilt from synthesis on 07bdca0 gave its whole sign-off run's 14
figures to the last digit, so it keeps its row. T15 is the top from
synthesis on the rebuilt views with c0b48ec's files; it repeats T14's tree
and global-route figures exactly, and its detailed routing was not run.
T16 is T15's placement with the top tree's partition branch and early
clk_core leaves changed; its detailed routing ran four passes (0 to 3), the
limit set for the top's first full pass, and its DRC column is the router's
count after them. T17 is T16's placement with hold repaired at SS as well as FF;
it was stopped after its global route, since T16 held the memory for
detailed routing.
T18 is the top from the floorplan on with the link pins spread along the
west edge and a cell keep-out beside them, the routed partition's LEF,
straps over the register files, slew repair on global routes, a later
partition-reset clock and shift-mode hold repair (``first-pass.rst``,
section 14). Its detailed routing ran five passes (0 to 4); its WNS and
hold columns are the flow's final report on its own extraction after fill
(hold at SS, 37 endpoints; -52.5 ps on 76 at FF), and its DRC column the
router's count after the fifth pass, 345 of them within 1 um of the west
edge where the link pins meet the first power straps.
T19 is T18's floorplan with the first M5 strap pair moved beyond the link
pins' keep-out (2a5a702), judged at its grid stage: no link pin lies within
0.1 um of a supply shape on its layer (T18: 51). Its tree and global route
were started and stopped, since run T21 carries the same grid. T20 is the
top from synthesis with the M8/M9 mesh at 10 um, scan_en by region, leaf
drivers moved to their registers and hold repair after routing; its first
tree left 1,050 registers early, and it was stopped when the AHB reset change
(``closure.rst``, section 1) needed a new synthesis. The commit given for T20
is the one that holds its scripts. V14 is the partition with its chains
stitched by clock gate (334 hold cells at its tree against V13's 2,831,
1,139 in its final database against 3,847); it was routed after T21, which
is built on V13's views, and has had no sign-off run; its figures are the
flow's final report on its own extraction. T21 is the
top from synthesis on cead644 with everything above (``closure.rst``).
Its detailed routing ran five passes to 95 violations, then the hold repair
at FF on the routed database and five more passes in the same session, to
176 (``route (5 + 5)``); its WNS and hold columns are the flow's final
report on its own extraction after fill, with the routed partition's views
(hold +12.1 ps at SS).


T22 is the top from synthesis on 8317d7d, built with V14 by ``make signoff``
from an empty build folder; its figures are its sign-off run's. V15 is the
partition with the reset assertion changed (``closure.rst``, section 13),
built from df74f83's files less that commit's partition tree rule (the
synchronizer's move), and V16 the same with the rule; both figures are their
sign-off runs' (setup at SS, hold at FF).
T23 is the top on V16 with the double-width partition clock line, stopped
after five router passes (59 violations, 48 on the line); its figures are
the flow's on global routes. T24 is the top on V16 at a6624f5; its figures
are its sign-off run's (setup at SS in func mode, hold at FF in shift mode),
and its netlist is functionally wrong (``closure.rst``, section 14).
T25 is the top at 543607a (``closure.rst``, section 15), stopped in its
first detailed routing pass; its figures are the flow's on global routes.
The V16 row at bc9719b is the partition built again from an empty build
folder in the clean checkout of run T26 (``make vpair-views`` at 543607a,
whose partition files bc9719b keeps): its final database, DEF, netlist and
views came out byte-identical to V16's, and its sign-off run repeated V16's
figures. T26 is the top from synthesis on that partition, built and signed
off by ``make signoff`` in the same checkout at bc9719b; its figures are
its sign-off run's (setup at SS in func mode, hold at FF, func and shift).
T27 is the release run (``closure.rst``, section 16): ``make signoff`` at
29aad97 in a new clone with an empty build folder, both levels rebuilt from
synthesis. Its partition (the V16 row at 29aad97) came out equal to V16
(database, DEF, netlist and views byte-identical; the GDS equal but for the
dates in its headers). Both rows' figures are their sign-off runs' (setup
at SS in func mode, hold at FF, func and shift).
T28 (``closure.rst``, section 18) is ``make signoff-build`` at 43a554a in
a new clone, with the mended RTL and interim partition vault budgets; V17
is its partition. Both were signed off at 8754343 against the final
constraints; the V17 and T28 figures are those sign-off runs'. V18 is the
partition laid out again with the final constraints at 1253fa6; its
figures are the flow's final reports. No top was built on V18: its top
run (T29) was stopped in detailed routing and not resumed.
V19 and T30 (``closure.rst``, section 19) are ``make signoff`` at a9768d0
in a new clone with an empty build folder (the clone was moved to 902f8e7,
a bench change, while the partition was routed; no layout input differs),
with the partition sized at 0.187 um2 per placed cell, the top's lower trim
ceiling and its BUFx2 port buffers. Both rows' figures are their sign-off
runs' (setup at SS in func mode, hold at FF, func and shift); T30's DRC
column counts the 2 shorts of sign-off's routing check.
V20 and T31 (``closure.rst``, section 20) are ``make signoff`` at 97efea2
in a new clone with an empty build folder (moved to 3ab7fd9, the setup
guard's global-router fix, while the partition was routed), with the RTL
of 54978c0, the 30 ps setup margin on global routes and the setup swaps on
the routed top. The top's pin repair, fill, views, sign-off and own checks
ran at 931602c, which T31's commit names. V20's figures are its sign-off
at 384afb0, T31's its sign-off at 931602c (setup at SS in func mode, hold
at the worst corner and mode).
