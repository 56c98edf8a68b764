..
   ============================================================================
   integration.rst : Nightjar-VSW notes for chip integration
   ============================================================================

===============================
Nightjar-VSW integration notes
===============================

1 Design
========

Nightjar-VSW is handed over as the top level ``vsw_top`` with its four
placements (``u_vp0`` to ``u_vp3``) of the hardened vault-pair partition
``vsw_vpair``, in ASAP7 for a clk_core of 800 MHz. The top is an L-shaped
block on the logic die. Its notch holds the DRAM repair and BIST engine. The
function, clocking and pipeline are given in the Nightjar-VSW switch
specification, and the ports, registers and reset behaviour at the ports in
the Nightjar-VSW interface specification.

2 Floorplan and pins
====================

2.1 Top outline
---------------

The top outline is an L in a bounding box of 372.708 x 266.220 um (W = 1.4
H), with a notch of 130.464 x 106.650 um at the north-east corner (Run
record: first full pass, partition and top level, section 12). The notch is
0.35 W x 0.4 H, rounded to the row and track grid. The lower leg is 159.570
um tall over the full width, and the left leg rises above it to the north
edge. The notch is kept free for the neighbouring block. It has a placement
blockage and a routing obstruction on every routing layer, so no cell, wire
or power strap of the switch enters it. The standard cell rows keep one row
(0.27 um) clear of the north and south edges and of the notch's south side.

The partitions are placed in a row along the south edge, in orientation R0,
as listed below. Their pitch is the partition width plus the 12 um channel,
rounded down to a multiple of 0.576 um so that partition pins fall on the
top's tracks.

============  ==============  ============================================
Instance      Origin (um)     Position
============  ==============  ============================================
``u_vp0``     0, 6.144        flush with the west edge of the lower leg
``u_vp1``     94.464, 6.144   11.790 um channel on each side
``u_vp2``     188.928, 6.144  east third under the notch
``u_vp3``     283.392, 6.144  under the notch, 6.642 um strip to the east
============  ==============  ============================================

A strip of 6.144 um under the row holds the vault port buffers, and a band of
22.206 um above the row carries u_vp3's buses around the notch corner.

2.2 Top pins
------------

The top pins are listed below by group. Pins sit on the die boundary only.
No pin is placed on the notch edges or on the west edge of the lower leg.

==================================  =====  ===============================  ==========
Group                               Pins   Edge                             Layers
==================================  =====  ===============================  ==========
Links, ``lnk0_`` to ``lnk3_``       1,040  west edge of the left leg, link  M4, M6
                                           0 northmost, each link spread
                                           evenly over a quarter of it
Vault A, ``vlt0_``, ``vlt2_``,      1,156  south edge, under the            M5, M7
``vlt4_``, ``vlt6_``                       partition
Vault B, ``vlt1_``, ``vlt3_``,      867    south edge, spread evenly from   M5, M7
``vlt5_``                                  the channel east of the
                                           partition to 1 um short of the
                                           next partition's vault A pins
Vault B, ``vlt7_``                  289    east edge of the lower leg       M4, M6
AHB-Lite, ``div_sync``, clocks,     153    north edge of the left leg       M5, M7
resets and test
==================================  =====  ===============================  ==========

The link pins are 0.192 um long and alternate between M4 and M6. Standard
cells keep 2 um clear of them. The spread vault B pins are 0.192 um long,
alternate between M5 and M7 at about 0.13 um spacing, and follow the order
of the partition's vault B pins from south to north, west to east. The clk_core pin is placed on the north edge
within 4 um of the middle of the partitions' clock pins, so that the top's
tree reaches all four partitions together.

2.3 Partition outline and pins
------------------------------

The partition die is 82.674 x 131.220 um with a core of 81.594 x 130.140 um
(Run record: first full pass, partition and top level, section 12). It is
routed on M1 to M6 and has its supply pins on its M6 straps. Its signal pins
are listed below.

==========================================  =====  =====  =====
Group                                       Pins   Edge   Layer
==========================================  =====  =====  =====
``clk_core``, ``rst_core_n``,               13     north  M5
``div_sync_core``, ``test_mode``,
``scan_en``, ``scan_in``, ``scan_out``
``rq_`` request bus and credits             138    north  M5
``rs_`` response bus and credit             133    north  M5
``cfg_`` register bus                       74     north  M5
``vlta_`` vault A                           289    south  M5
``vltb_`` vault B                           289    east   M4
==========================================  =====  =====  =====

3 Clocks
========

3.1 Clocks and their relations
------------------------------

The clocks are listed below. Each divided clock is clk_core passed by a clock
gate once in two or four cycles, so it rises on clk_core's edges and is high
for 625 ps. clk_core, clk_link and clk_vault are synchronous and every path
among them is timed.

==============  ========  ==================================  ==================================
Clock           Period    Defined on                          Relation to clk_core
==============  ========  ==================================  ==================================
``clk_core``    1.25 ns   port ``clk_core``                   none
``clk_link``    2.5 ns    the top divider's clock buffer      rises on E0+2k, timed both ways
``clk_vault``   5.0 ns    each partition divider's buffer     rises on E0+4k, timed both ways
``clk_fab``     4.0 ns    port ``clk_fab``                    asynchronous, 1.25 ns max delay
                                                              each way, no hold check
``vclk_link``   2.5 ns    virtual, no latency                 edges on clk_core's at the pin
``vclk_vault``  5.0 ns    virtual, no latency                 edges on clk_core's at the pin
==============  ========  ==================================  ==================================

In shift mode test_mode selects clk_core in place of clk_link, clk_vault and
clk_fab, and one clock of 10 ns reaches every flop.

3.2 Divider restart and div_sync
--------------------------------

div_sync is a clk_core input shared with the link partners and the vault
controllers, which divide the same PLL clock. E0 is the first clk_core edge
at which the top's div_sync input register captures a 1 after a 0. After a
restart, clk_link rises only on edges E0+2k and clk_vault only on edges
E0+4k. The rule binds from E0+3, because a divider that was out of phase may
still rise on its old phase at E0+1 or E0+2. A restart in phase changes
nothing, and one out of phase stretches a low phase and never shortens a
period. The rule and the switch's restart pipeline are given in the
Nightjar-VSW switch specification (section 9.2).

Each neighbour restarts its own dividers by the same rule and must count E0
on the same clk_core edge as the switch. The port budgets rest on that,
because the switch drives no divided clock out and its neighbours take the
phase of clk_link and clk_vault from div_sync alone. div_sync is captured by
a plain input register with an input delay of 0.5 ns maximum and 0.125 ns
minimum against clk_core at the pin. It must rise at least once after power-up while rst_n is low, with E0
at least 8 clk_core cycles before rst_n rises, and it may rise again later.

3.3 Clock trees
---------------

Insertion delay is measured from the top's clk_core pin. The ceilings and
skew limits are the switch specification's (section 12.1). The insertion
ceilings are 350 ps for clk_core at top sinks, 595 ps for clk_core at
partition sinks (450 ps in use, because of the hierarchy's skew limit), 420
ps for clk_link and 714 ps for clk_vault. Skew is held to 80 ps per domain
within one level and 100 ps across the hierarchy, and the same figures apply
to every crossing between clk_core and a divided clock. In run T31, on its
partition V20, the top's clk_core registers read 303.6 to 344.7 ps against
the 350 ps ceiling at SS, u_vp0's partition registers up to 367.8 ps, and
clk_core spans 64.2 ps across the hierarchy at SS and 72.0 ps at FF against
100 ps (Run record: closure runs, section 20). Clock figures leave out the constraints' driving cell on the
clk_core port.

3.4 Crossing-skew table
-----------------------

The table below comes from the final routed databases of run T31 (both
levels) on sign-off's extraction, as ``make own-crossing-skew`` wrote
it (``doc/crossing_skew.rst`` is that generated file, committed unchanged).
Every crossing passes at SS and FF.

.. include:: crossing_skew.rst

4 Resets
========

The reset domains are listed below.

===============  ====================  ===========================  =============================
Reset            Domain                Release                      Rule for the chip
===============  ====================  ===========================  =============================
``rst_n``        top clk_core and      third or fourth clk_core     low for at least 16 clk_core
                 clk_link              edge, second or third        cycles
                                       clk_link edge
``rst_core_n``   partition clk_core    same edge as the top's       driven by the top
                                       clk_core logic
partition        clk_vault             two clk_vault edges after    none
synchronizer                           the partition's clk_core
``ahb_hresetn``  clk_fab (``ahb_if``)  synchronous to clk_fab       low for at least 3 clk_fab
                                                                    cycles
===============  ====================  ===========================  =============================

rst_n is the switch reset, shared with the four link partners and the eight
vault controllers. Its assertion is asynchronous and its release is brought
into each domain by a synchronizer. The constraints bound the path from the
pin to the synchronizers by one clk_core period and give it no hold check.
The vault handshake outputs fall at the first clk_core edge after rst_n
falls.

A link partner must leave reset within 8 clk_link cycles of the switch, in
either order, and must wait 16 clk_link cycles after its own release before
it sends its first credit. The switch drives the first of its 8 credits at
the 19th or 20th clk_link edge after rst_n rises, so no credit reaches an end
that is still in reset.

ahb_hresetn resets the register port alone and leaves registers, queues and
links untouched. It is a timed input with the AHB-Lite budget. AHB transfers
during rst_n and shortly after it are answered with ERROR, as the
Nightjar-VSW interface specification gives (section 5.3).

5 Port budgets
==============

5.1 Top
-------

Every top budget refers to the named clock, ideal at the clk_core pin. The
budgets by interface and mode are listed below, in ns. Inputs are driven by
a BUFx4_ASAP7_75t_R and outputs drive 10 fF.

===========================  =====  ============  ================  ================
Ports                        Mode   Reference     Input max, min    Output max, min
===========================  =====  ============  ================  ================
``lnk0_`` to ``lnk3_``       func   vclk_link     1.0, 0.25         1.1, 0
``vlt0_`` to ``vlt7_``       func   vclk_vault    2.5, 0.5          2.5, 0
``ahb_``, ``ahb_hresetn``    func   clk_fab       2.0, 0.4          2.0, 0
``div_sync``                 func   clk_core      0.5, 0.125        none
``scan_en``, ``test_mode``,  func   clk_core      0.5, 0.125        0.5, 0
``scan_in``, ``scan_out``
``rst_n``                    both   none          1.25 max delay    none
all but clk_core and rst_n   shift  clk_core      4.0, 1.0          4.0, 0
===========================  =====  ============  ================  ================

In functional mode the setup check to scan_out is cut and its hold check
kept, because scan_out is defined only while scan_en is 1.

5.2 Partition
-------------

The partition's budgets are listed below, in ns. The clk_core buses are
registered on both sides of the boundary, so each side gives the other 40%
of the period.

=================================  =====  =============================  ==============  ===============
Ports                              Mode   Reference                      Input max, min  Output max, min
=================================  =====  =============================  ==============  ===============
``rq_``, ``rs_``, ``cfg_``,        func   clk_core at the mean arrival   0.5, 0.125      0.5, 0
``rst_core_n``,                           of the partition's tree
``div_sync_core``, ``scan_in``,
``scan_out``
``vlta_``, ``vltb_``               func   vclk_vault, ideal at the       2.5, 0.5        2.5, 0
                                          clk_core pin
all but ``clk_core`` and           shift  clk_core at the mean arrival   4.0, 1.0        4.0, 0
``test_mode``
=================================  =====  =============================  ==============  ===============

The partition's constraints take the mean arrival from the sign-off
command's ``sdc.tcl``, which must be present where they are read.

6 Power
=======

6.1 Grid
--------

The supply grid of each level is listed below.

=========  ======  ===========================================================
Level      Layers  Use
=========  ======  ===========================================================
partition  M1, M2  rails
partition  M5, M6  straps every 5.4 um, the M6 straps being the supply pins
top        M1, M2  rails
top        M5, M6  straps every 5.4 um in the top's own regions
top        M7      straps every 10.8 um, upright over the partitions and down
                   to their M6 pins
top        M8, M9  mesh of 1.6 um straps over the L
=========  ======  ===========================================================

Each register file has M5 straps of its own across its M4 supply bars,
every 2.4 um in the partitions and every 1.08 um at the top.

6.2 Static IR drop
------------------

The static IR-drop limit is 3% per rail. Because the drops of the two levels
add, it is shared out as 0.5% to each partition and 2.5% to the top, and each
register file counts 1.2 mW (an estimate from the abstract model). The logic
die's bumps are a planning assumption of the switch specification (section
14). The IR run at the top places them as follows, as written to its
sign-off configuration by ``signoff/vsw_top_bumps.tcl``.

* One VDD and one VSS bump every 50 um in both directions, the VSS bumps half
  a pitch off the VDD bumps.
* Each bump is a 16 um pad on M9 and feeds every M9 strap of its net under
  it, at source points 4 um apart along the strap.
* A bump is moved across the straps onto the nearest strap of its net.

The whole sign-off run of run V13 passed the partition's 0.5% (Run record:
first full pass, partition and top level, section 10), and run V10 read
0.374% (section 9). Run T18 read 2.57% on VDD and 3.00% on VSS against the
top's 2.5%, worst at the egress register files (section 14); with the M8/M9
mesh at 10 um, run T31's sign-off reads 1.91% on VDD and 1.93% on VSS at the
top and 0.357% and 0.369% in the partition (Run record: closure runs,
section 20). On the workload's activity at TT, run T31 gives 21.2 mW for
the partition and 133.4 mW for the top. Both rest on the register file's
typical-only model and are estimates.

7 Scan
======

The design is full scan with SDFH flops, and clock gates open on scan_en.
The chains are listed below. The flop counts are the switch specification's
planning estimates (section 16).

===================  ======  =====================================  ============
Logic                Chains  Top ports                              Flops each
===================  ======  =====================================  ============
top                  4       ``scan_in[3:0]``, ``scan_out[3:0]``    about 2,500
partition p          4       ``scan_in`` and ``scan_out`` bits      about 1,750
(``u_vp0`` to                4p+4 to 4p+7
``u_vp3``)
===================  ======  =====================================  ============

Shift runs at 100 MHz on the clk_core pin with test_mode and scan_en at 1.
test_mode bypasses the dividers and selects clk_core for every clock. Setup
uncertainty is 300 ps and hold uncertainty 8 ps. Where a chain passes from
one clock domain's flops to another's, a lock-up latch (DLLx1_ASAP7_75t_L)
is placed, and no chain ends on a synchronizer's first stage. The scan stage
of each level writes the order and length of every chain to
``scan_chains.txt`` in the level's build folder.

8 Hand-off views
================

``make handoff`` gathers the views of both levels in ``build/handoff``, one
folder a level, and writes ``MANIFEST.txt`` there with the run of each
level. The views of each level are listed below, with LEVEL for
``vsw_vpair`` or ``vsw_top``.

======================  =========================  ===========  ======  ===========================
File                    Content                    Corner       Mode    Generator
======================  =========================  ===========  ======  ===========================
LEVEL.gds               layout, the top with the   any          any     ``flow/common/stream.py``,
                        partition's merged                              ``flow/top/stream.py``
LEVEL.lef               abstract                   any          any     ``flow/vpair/views.tcl``,
                                                                        ``flow/top/views.tcl``
LEVEL.v                 netlist without fillers,   any          any     ``flow/common/handoff.tcl``
                        taps, end caps and decaps
LEVEL_physical.v        netlist with them          any          any     views scripts above
LEVEL_ss.lib, _tt, _ff  timing model               SS, TT, FF   func    views scripts above
LEVEL_ss.spef, _tt,     parasitics                 SS, TT, FF   any     ``flow/common/handoff.tcl``
_ff
LEVEL.func.sdc,         constraints                any          func,   written by hand
LEVEL.shift.sdc                                                 shift
======================  =========================  ===========  ======  ===========================

SS is 0.63 V and 100 C. TT and FF are the kit's corners. The kit has one set
of extraction rules, so the three parasitics files of a level hold the same
extraction. The partition's timing models relate its vault pins to its
clk_core pin, and the top's constraints time those pins by a 4-cycle setup
and 3-cycle hold multicycle, whose proof is the flat timing run (Run record:
first flat timing run).

The register file has a typical Liberty view only, which the constraints
derate by 10% (cell delays) at every corner, so any figure that rests on it
is an estimate. In the timing models only the setup and hold arcs of the
partition's vlta_wd_rdy and vltb_wd_rdy take in a register file (its read
enable), and with them those of the top's vlt0_wd_rdy to vlt7_wd_rdy. The
kit has no layout for the register file, so both GDS files hold it as an
empty cell.

The top's abstract is its bounding box, obstructed on every layer with the
notch included, and it gives VDD and VSS only as pins at the die edge on M1,
M2, M6 and M8. The L outline and the M9 mesh on which the bumps land are in
the GDS. The hand-off of run T27 was built by ``make handoff`` in the clean
checkout that built and signed off T27 (commit 29aad97, the manifest
regenerated once the run table named T27). Both levels end sign-off on
their ``tool:`` rows alone, whose stand-ins pass, and every own check
passes (Run record: closure runs, section 16).
