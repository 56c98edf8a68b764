..
   ============================================================================
   spec.rst : Nightjar-VSW switch specification and plan
   ============================================================================

==================================
Nightjar-VSW switch specification
==================================

1 Design
========

Nightjar-VSW is the link-to-vault switch on the logic die of an eight-vault
memory cube. It takes 64-byte read and write requests from four credit-based
serial links, queues them per vault, issues DRAM commands to the eight vault
controllers and returns read data and write acknowledges to the requesting
link. It is built in ASAP7 for 800 MHz.

The switch is one vault-pair partition (``vsw_vpair``) hardened once and placed
four times (``u_vp0`` to ``u_vp3``) under the top level ``vsw_top``. Partition
k serves vault 2k, its vault A, and vault 2k+1, its vault B. The top holds the
link ports, the request and response crossbars, the egress buffers and the
register port. As placed, the switch holds about 106,000 cells and 24 SRAM
macros (planning estimate: about 22,000 cells per partition and 18,000 of the
top).

Four clocks are used. ``clk_core`` (800 MHz, 1.25 ns) runs the crossbars,
queues and pickers. ``clk_link`` is clk_core/2 from a divider at the top and
runs the link ports. ``clk_vault`` is clk_core/4 from a divider in each
partition and runs the vault ports. ``clk_fab`` (250 MHz) is asynchronous and
runs the AHB-Lite register port alone. Ports, registers and the outcome of
colliding requests are given in the Nightjar-VSW interface specification.

2 Units and pipeline
====================

2.1 Top level
-------------

The top contains the following units.

=============  ===========  ==================================================
Unit           Clock        Function
=============  ===========  ==================================================
``lnk_rx``     clk_link     One per link. Pin registers, 8-flit ingress FIFO
                            in flops with a bypass when empty, credit pulses
                            on ``lnkN_rx_crd``
``rq_xbar``    clk_core     One round-robin arbiter per partition over the
                            four links' FIFO heads, flit by flit. Entry and
                            write-slot credit counters per vault. One
                            registered 128-bit request bus per partition
``rs_xbar``    clk_core     8-flit input FIFO per partition. One arbiter per
                            link, packet-atomic, round-robin among partitions
                            whose FIFO head is a header for that link. Egress
                            space counter per link
``lnk_tx``     clk_core,    One per link. 64-flit egress buffer in two
               clk_link     macros, written at clk_core and read at
                            clk_link. Partner credit counter, pin registers
``ahb_if``     clk_fab      AHB-Lite slave, handshake to ``cfg_ctl`` through
                            two-flop synchronizers, core-in-reset flag
``cfg_ctl``    clk_core     Top registers, ``cfg_`` bus to each partition
``clk_div2``   clk_core     clk_link divider, restarted by div_sync
div_sync path  clk_core     Input, edge-detect and distribution registers
clock muxes    none         Test clock muxes for shift mode
synchronizers  several      Reset synchronizers for clk_core and clk_link
=============  ===========  ==================================================

2.2 Partition
-------------

Each partition contains the following units. The units marked per vault
exist twice, once for vault A and once for vault B.

=================  ===========  ==============================================
Unit               Clock        Function
=================  ===========  ==============================================
boundary register  clk_core     ``rq_`` inputs into flops with no logic ahead
                                of them, steering of headers by vault[0] and
                                of data flits by their link's last header
``vq``             clk_core     Per vault. NUM_ENTRIES request entries in
                                flops, hazard check, write store of 16 slots
                                in two macros (written at clk_core, read at
                                clk_vault)
``picker``         clk_core     Per vault. First-ready first-come choice over
                                eight banks, bank timers in clk_vault cycles
                                through a phase enable, two pending command
                                places
vault port         clk_vault    Per vault. Command and write-beat output
                                registers, read-beat input register
``rsp``            clk_vault,   Two response buffers per vault, then one
                   clk_core     packet-atomic merge of both vaults onto
                                ``rs_``
``vsw_vpair_cfg``  clk_core     TIMING and STARVE registers, command counters
``clk_div4``       clk_core     clk_vault divider, restarted by
                                ``div_sync_core``
=================  ===========  ==============================================

NUM_ENTRIES is 12, chosen by trial synthesis, which may set it anywhere from
12 to 24 to bring a placed partition nearest 22,000 cells. The write slots
stay at 16.

2.3 Request pipeline and visibility
-----------------------------------

A link flit must be visible to its vault's picker within 7 clk_core cycles of
the vclk_link edge that launches it, without contention. The stages are
listed below, counted in clk_core edges from that launch edge (edge 0).

=====  ==========================  ==========================================
Edge   Register                    Work in the cycle before the edge
=====  ==========================  ==========================================
2      lnk_rx pin register         Link wire and input delay (one clk_link
                                   cycle)
3      rq_xbar stage register      FIFO bypass and link arbitration
4      top bus register            Bus multiplexer for the partition
5      partition boundary          Channel wire to the partition
       register
6      request entry               Entry write and hazard compare against
                                   every valid entry
=====  ==========================  ==========================================

The entry is written at edge 6 and is visible to the picker from then on,
one cycle inside the limit. The spare cycle can hold one more wire stage (for
u_vp3's bus around the notch corner). The
path from the lnk_rx pin register to the rq_xbar stage register crosses from
clk_link to clk_core and has one clk_core period. Without contention, a
read's first command is offered on cmd_vld at edge 12 when the launch edge is
also a clk_vault edge, and at edge 10 when it is not. A write's first command
waits for its four data flits, and is offered at edge 12 counted from the
launch edge of its last data flit when that edge is also a clk_vault edge, and
at edge 14 when it is not.

2.4 Response pipeline
---------------------

Read beats enter at clk_vault and fill one of the vault's two response
buffers. A read response leaves ``rsp`` only when all four beats are held and
the partition holds five response credits, and then goes out on ``rs_`` as
five consecutive flits. A write acknowledge is a one-flit packet, queued when
the write's fourth beat transfers at the vault port. The top writes each flit
into its partition's ``rs_xbar`` FIFO, forwards whole packets to the egress
buffer of the target link and fills the response header's partition bits.
``lnk_tx`` reads the egress buffer at clk_link and sends one flit per clk_link
cycle while it holds partner credits.

3 Address map
=============

A request carries a 28-bit line address L, which is byte address bits
A[33:6]. The line address is decoded as follows.

===========  ===========  =============  =====
Field        Line bits    Byte bits      Width
===========  ===========  =============  =====
vault        L[2:0]       A[8:6]         3
bank         L[5:3]       A[11:9]        3
column       L[10:6]      A[16:12]       5
row          L[27:11]     A[33:17]       17
===========  ===========  =============  =====

The partition is vault[2:1]. Vault A of a partition is the even vault
(vault[0] = 0) and vault B the odd one. Consecutive lines go to consecutive
vaults, then to consecutive banks. An entry stores the 25 bits {row, column,
bank}. Two requests to one vault are to the same 64-byte address when these
25 bits are equal.

4 Flit formats
==============

A flit is 128 bits, with bit 0 the least significant. Reserved fields are
sent as 0 and ignored on receipt.

4.1 Request header
------------------

A request header, link to switch, has the following fields.

========  =====================================================
Bits      Field
========  =====================================================
7:0       tag
8         1 for a write, 0 for a read
15:9      reserved
43:16     line address L
127:44    reserved
========  =====================================================

4.2 Data flit
-------------

A write header is followed on the same link by four data flits. Idle cycles
may come between them, but no other request of that link may. Data flit k
(k = 0 to 3) carries bytes 16k to 16k+15 of the line, with byte i of the flit
at bits 8i+7:8i. Read data flits use the same order.

4.3 Response header and write acknowledge
-----------------------------------------

A response header, switch to link, has the following fields. A write
acknowledge is a response header with bit 8 set, sent alone.

========  =====================================================
Bits      Field
========  =====================================================
7:0       tag of the request
8         1 for a write acknowledge, 0 for a read response
10:9      status, 2'b00 (OK) is the only value produced
15:11     0
18:16     vault number (bit 16 from ``rsp``, bits 18:17 from the top)
127:19    0
========  =====================================================

A read response is the header and four data flits, sent as one packet. Idle
cycles can occur inside a packet when partner credits run out, but no flit of
another packet is sent between them. A write acknowledge is sent after the
vault has taken the write's fourth data beat.

5 Credit rules
==============

Each buffer between two units is guarded by a credit counter at its sender.
The credit loops are listed below.

========================  ===========  ===========  ==========================
Loop                      Counter at   Start value  Credit returned when
========================  ===========  ===========  ==========================
Link inbound, per link    partner      8            a flit leaves the ingress
                                                    FIFO (``lnkN_rx_crd``)
Link outbound, per link   ``lnk_tx``   0            the partner frees a flit
                                                    (``lnkN_tx_crd``)
Entry, per vault          ``rq_xbar``  NUM_ENTRIES  the entry is dequeued
                                                    (``rq_ent_crd``)
Write slot, per vault     ``rq_xbar``  16           the slot's fourth beat
                                                    transfers (``rq_slot_crd``)
Response, per partition   ``rsp``      8            a flit leaves the
                                                    partition's ``rs_xbar``
                                                    FIFO (``rs_crd``)
Egress, per link          ``rs_xbar``  64           ``lnk_tx`` reads a flit
========================  ===========  ===========  ==========================

A credit pulse is one clock cycle high and stands for one credit. The rules
at each sender are as follows.

* ``rq_xbar`` sends a header to a vault only while it holds an entry credit
  for that vault and, for a write, a slot credit as well. It remembers the
  partition of each link's last write header and sends the four data flits
  there with rq_beat 1 to 4. Data flits need no credit because the slot was
  reserved with the header.
* ``rsp`` starts a packet only when it holds response credits for all of it,
  so a packet cannot stall half-sent on the partition bus.
* ``rs_xbar`` moves a flit into an egress buffer only when that buffer has
  room. Once a packet has started toward a link, no flit of another packet
  goes to that link until it ends.
* ``lnk_tx`` sends a flit only while it holds a partner credit.

Eight link credits cover the inbound credit loop. A flit launched at clk_link
cycle 0 is in the pin register after cycle 1, leaves the FIFO through the
bypass in the next clk_core cycle, and its credit pulse is registered at
cycle 2 and taken by the partner at cycle 3. The partner can therefore reuse
a credit about four clk_link cycles after spending it, which leaves four
cycles of the eight for the partner's pipeline (planning estimate).

The link partners must accept responses without waiting for their
requests to be accepted, and the vault controllers must return read data
without waiting for later commands. The switch relies on this to avoid a
deadlock between its request and response paths.

6 Ordering rules
================

Requests are ordered per vault on their 25-bit address. The order of
arrival at a vault is the order of the flits on its partition's request bus.
Requests of one link to one vault arrive in link order, because each link's
flits leave its ingress FIFO in order. Requests of different links to one
vault arrive in the arbitration order, which is free.

An arriving request is compared with every valid entry of its vault and
depends on the youngest older entry with the same address, whatever the
types of the two. Dependencies are bit vectors qualified by valid. The entry
that is dequeued in the arrival's cycle is masked out of the compare, and the
entry freed in that cycle is not given to the arrival. A dependent entry is
not a candidate for any command until its dependency clears, which happens
when the entry it waits for is dequeued. Reads and writes to one address
therefore reach the vault in arrival order. Commands reach the vault port in
the order they are chosen, and the vault controller must apply them in the
order they transfer, so a read after a write to the same address returns the
written data.

A write entry becomes ready only when all four of its beats are in the write
store, so a write cannot be issued ahead of its data.

Responses to one link may come back in any order, including responses to the
same address, and the link matches them by tag. Order between different
addresses, different vaults and different links is free.

7 Picker and bank timing
========================

7.1 Choice
----------

Each vault's picker chooses at most one command per clk_vault cycle. A bank
is either closed or open on one row. A candidate is a valid entry with no
dependency, and it is ready when it is a read or a write with all four beats
stored. A row hit is a candidate whose bank is open on its row, and a write
row hit also needs all four beats stored before its WR. The choice is made in
this order:

1. The oldest row hit whose RD or WR meets bank timing (age matrix).
2. Otherwise, the oldest ready entry whose row command meets bank timing: PRE
   if its bank is open on another row, ACT if its bank is closed. A write
   takes no row command until all four of its beats are stored.

A bank is not precharged while a ready entry is on its open row, unless the
starvation rule below forces it. A write that still waits for beats holds no
bank open, takes no command and is never forced, so it never keeps other
entries of its vault from being chosen. An entry is dequeued in the cycle its
RD or WR is chosen. The dequeue frees the entry, returns its entry credit and
clears all dependencies on it. This choose, dequeue and dependency-clear loop
closes in one clk_core cycle.

7.2 Starvation
--------------

Each entry counts how often a younger entry's RD or WR was chosen ahead of
it while it was valid and had no dependency. While any ready entry's count
has reached STARVE, only commands for the oldest such ready entry are chosen.
STARVE is an 8-bit register with reset value 8, and STARVE = 0 gives strict
oldest-first order among ready entries.

7.3 Bank timing
---------------

Bank timing is counted in clk_vault cycles from the clk_vault edge at which
the vault port transfers a command (cmd_vld and cmd_rdy both high), never
from the choice. Between a command's choice and its transfer, no command that
depends on it for timing is chosen, which is any command to the same bank or
any column command of the same direction. A stalled command therefore cannot
shorten the spacing of the next one. The minimum spacings are listed below.

=====================  ======================  ===========  ================
Parameter              From, to                Scope        Reset value
=====================  ======================  ===========  ================
tRCD                   ACT to RD or WR         same bank    3
tRAS                   ACT to PRE              same bank    7
tRP                    PRE to ACT              same bank    3
tRTP                   RD to PRE               same bank    2
tWR                    WR to PRE               same bank    3
tCCD                   RD to RD, WR to WR      any bank     4, fixed
=====================  ======================  ===========  ================

RD and WR are independent of each other because they use separate data
channels, so read and write bursts overlap. A PRE is not chosen while write
beats of any earlier WR of the vault are still to be transferred. The
programmable values are fields of the vault's TIMING register, and a field of
0 acts as 1. A timer keeps the value it started with. After a TIMING write
completes, new values apply to timers started later, so a pair of
transfers that straddles the write is spaced by at least the smaller of the
old and new value.

7.4 Command, write-data and read paths
--------------------------------------

The picker fills two clk_core pending places. The clk_vault output register
loads the older one when empty or when its current command transfers. cmd_rdy
is captured only by clk_vault flops, because a path from a vclk_vault input
into a clk_core flop would have 1.25 ns against a 2.5 ns input delay. With
cmd_rdy held high, one command goes out every clk_vault cycle.

After a WR transfers, its four beats go out on the write-data channel in
order, read from the write store at clk_vault through an output register.
wd_rdy stalls them, and beats of consecutive WRs follow in WR order. When no
earlier beats are waiting, the first beat is offered at the second clk_vault
edge after the WR transfers and, with wd_rdy high, transfers at the third. The
slot is freed and the write acknowledge queued when the fourth beat transfers.
A PRE that waited for write beats transfers at the third clk_vault edge after
the last beat at the earliest. A write queue of four holds each WR from its
choice until its acknowledge is sent, and no WR is chosen while it is full.

Each chosen RD pushes its tag and link into an in-order read-return queue,
and the picker chooses no RD while that queue is full. The vault controller
returns four read beats per RD, in RD order. rd_rdy is low when neither
response buffer of the vault has room for the next beat.

8 Throughput
============

The targets are one flit per clk_link cycle per link each way, and one
64-byte row-hit read per vault every four clk_vault cycles. Counted in
clk_core cycles, a link carries 0.5 flit each way, so four links carry 2.0
flits inbound and 2.0 outbound. A vault moves one beat each way per clk_vault
cycle, so the eight vaults together move 2.0 write beats and 2.0 read beats
per clk_core cycle. A 64-byte write is 5 flits in, 4 write beats and 1 flit
out. A 64-byte read is 1 flit in, 4 read beats and 5 flits out. tCCD = 4 caps
each vault at one RD and one WR every 16 clk_core cycles.

The workload phases and their loads are derived below, in clk_core cycles.

=================  ============  ===========  ===========  ===========
Phase              Requests      Flits in,    Write beats  Read beats
                   per cycle     flits out    of 2.0       of 2.0
=================  ============  ===========  ===========  ===========
Inbound            0.4 writes    2.0, 0.4     1.6 (80%)    0
Outbound           0.4 reads     0.4, 2.0     0            1.6 (80%)
Mixed              1/3 reads,    2.0, 2.0     1.33 (67%)   1.33 (67%)
                   1/3 writes
Row-hit stream     1/16 read     0.25, 1.25   0            1.0 (50%)
                   per vault
=================  ============  ===========  ===========  ===========

The inbound phase offers only writes and the outbound phase only reads,
spread over all eight vaults. The mixed phase offers equal reads and writes
over all vaults. The row-hit stream runs one vault per link, four vaults at
a time.

Both link directions can saturate at once. With equal reads and writes,
r + 5w = 2.0 and 5r + w = 2.0 give r = w = 1/3 request per clk_core cycle,
which loads each vault data channel to 67% of its beats. The mixed phase must
use mostly row hits. Each access that misses adds a PRE and an ACT, and with
all accesses missing, the mixed phase would need one command in each
clk_vault cycle on each vault, which leaves no margin.

Eight vaults streaming row-hit reads would offer 2.5 flits per clk_core cycle
against the links' 2.0, which is why the row-hit stream uses four vaults. Each
streaming vault fills 5 of each 8 flit slots of its link. A partition's
request bus carries one flit per clk_core
cycle, twice its share (0.5) of four saturated links, and its response bus
carries at most 0.5 flit per cycle in the outbound phase.

The workload run of the testbench reports ``FIGURE link_flit_rate_pct`` (the
target is 100) and ``FIGURE rowhit_read_cycles`` (the target is at most 4.0
clk_vault cycles per read). The row-hit figure holds while the vault
controller offers each RD's first read beat within 24 clk_vault cycles of the
RD's transfer, because the read-return queue holds 8 RDs.

9 Clocks, dividers and div_sync
===============================

9.1 Clocks
----------

The clocks and their sources are listed below. All paths among clk_core,
clk_link and clk_vault are timed, with none false.

=============  ========  =========================================  ========
Clock          Period    Source                                     Mode
=============  ========  =========================================  ========
clk_core       1.25 ns   chip PLL, port                             func
clk_link       2.5 ns    ``clk_div2`` at the top                    func
clk_vault      5.0 ns    ``clk_div4`` in each partition             func
clk_fab        4.0 ns    port, asynchronous                         func
vclk_link      2.5 ns    virtual, edges on clk_core's at the pin    func
vclk_vault     5.0 ns    virtual, edges on clk_core's at the pin    func
shift clock    10 ns     clk_core port, dividers bypassed           shift
=============  ========  =========================================  ========

Each divider is a small counter clocked from its tree's root that drives the
enable of an integrated clock gate (``vsw_clock_gate``) on clk_core, followed
by a clock buffer (``vsw_clock_buf``). The divided clock is therefore clk_core
passed once in two or four cycles: it rises on the same clk_core edges as the
core registers' clock and is high for half a clk_core period (625 ps). The
generated clock is defined on the buffer's output. Because both clocks take
their edges from one clk_core edge, a core-to-divided path captures the
value from before that edge in hardware and in zero-delay simulation alike.
A divider built from a toggling register would make simulation capture the
new value, one clk_core cycle earlier than the hardware. In test_mode the
gate is held open, so each divided clock is clk_core.

clk_fab may be stopped while no AHB transfer is made. Link and vault traffic
does not depend on it.

9.2 Restart rule
----------------

div_sync is a clk_core input shared with the neighbours, which divide the
same PLL clock. E0 is the first clk_core edge at which the top's div_sync
input register captures a 1 after capturing a 0. Every divider, in the
switch and at the neighbours, keeps one rule. After a restart, clk_link
rises only on edges E0+2k and clk_vault only on edges E0+4k. A restart in
phase changes nothing. A restart out of phase stretches one low phase and
never shortens a period. The rule binds from E0+3 on. A divider that is out
of phase may still rise on its old phase at E0+1 or E0+2, before the restart
acts. The I/O budgets assume that all
neighbours count E0 on the same clk_core edge. The switch drives no divided
clock out. Its neighbours take the phase of clk_link and clk_vault from
div_sync by this rule, and each partition takes it from ``div_sync_core``.

In the switch, the restart reaches all dividers at the same edge through
the registers listed below.

=======  ====================================================================
Edge     Event
=======  ====================================================================
E0       top input register holds div_sync = 1
E0+1     top distribution register holds the restart pulse (edge detect
         ahead of it) and drives ``div_sync_core`` to the partitions
E0+2     partition capture register at the north edge, and the top's
         matching register for ``clk_div2``, hold the pulse
E0+3     each divider loads its restart state
E0+4     first rising edge of clk_link, and of clk_vault if clk_vault last
         rose at E0 or earlier
E0+8     first rising edge of clk_vault if it rose at E0+1 or E0+2
=======  ====================================================================

The dividers are preset so that the three-edge restart latency is cancelled
and the rule holds at E0. clk_link, when already in phase, also rises at
E0+2. The restart registers are ordinary clk_core registers on the balanced
tree, never port registers, because signoff holds every port register within
30 ps or 5% of its clock's mean arrival and a divider sits at the tree root.
The reference divider of the divider alignment simulation is this rule,
written as a model.

The clk_vault phase enable of each picker comes from its partition's
divider state. It is high in the clk_core cycle that ends on a clk_vault
rising edge.

9.3 Dividers and reset
----------------------

The dividers and the div_sync path are not held by rst_n. The dividers keep
running while rst_n is low, so the divided domains see clock edges and take
their reset. A divider's state after power-up is unknown until its first
restart. The system must raise div_sync at least once after power-up while
rst_n is low, with E0 at least 8 clk_core cycles before rst_n rises, and it
may raise it again later. The testbench does this in each run, which also
gives the dividers a known state in four-state simulation.

10 Resets
=========

10.1 Switch reset, rst_n
------------------------

rst_n is the switch reset. By interface rule it is shared with the four link
partners and the eight vault controllers, which are reset with the switch.
A transfer in flight when rst_n falls is lost at both ends. rst_n must stay
low for at least 16 clk_core cycles.

Assertion is asynchronous at the pin. ``vsw_reset_sync`` cells at the top
bring it into clk_core and clk_link. The top registers the clk_core copy and
sends it to the partitions as ``rst_core_n``, and each partition brings
``rst_core_n`` into clk_vault with a synchronizer of its own. Flops outside
the synchronizers have a synchronous reset or none.

rst_n clears all queues, buffers, credit counters, write slots, counters and
registers of the switch. While a domain is in reset, no port of it accepts or
offers a transfer. The vault ports' valid and ready outputs (cmd_vld, wd_vld
and rd_rdy) are gated by the partition's clk_vault reset, whose assertion is
asynchronous, so they are low from the first clk_core edge after rst_n falls
(the edge at which the top registers ``rst_core_n``), before any clk_vault
edge, whatever the divider's state. Release is synchronous in each domain.
clk_link leaves reset at the second clk_link edge after rst_n rises (the third
if the first synchronizer stage resolves late). The top's clk_core logic and
the partitions leave reset on the same edge, the third clk_core edge after
rst_n rises (the fourth if the first stage resolves late), and each clk_vault
domain two clk_vault edges after the partitions.

10.2 Link credit start
----------------------

``lnk_tx`` starts at zero credits and counts partner pulses only when out of
reset. Each ``lnk_rx`` grants exactly 8 credits, one pulse per clk_link cycle.
It drives the first pulse at the 17th clk_link edge after its clk_link reset
ends, which is the 19th edge after rst_n rises (the 20th if the synchronizer
resolves late), so the partner first samples it at the 20th or 21st edge. The
link partner must leave reset within 8 clk_link cycles of the switch, in
either order, and must also wait 16 clk_link cycles before its first credit.
No credit then reaches an end that is still in reset, with 8 clk_link cycles
of margin.

10.3 Register port reset, ahb_hresetn
-------------------------------------

ahb_hresetn resets the clk_fab domain (``ahb_if``) alone and leaves the
registers, queues and links untouched. As the AMBA AHB-Lite specification
(chapter 7, clock and reset) allows, its assertion can be asynchronous and its
release is synchronous to clk_fab. The internal active-low reset of
``ahb_if`` is the pin ORed with its two-flop synchronized copy. Assertion
therefore takes effect only when the synchronized copy falls, and release
follows the pin. An asynchronous fall of the pin does not reach a flop
directly, and the first transfer after release is accepted. ahb_hresetn must
stay low for at least 3 clk_fab cycles, so that the synchronized copy is low
while the pin is still low. The pin is a timed input with the AHB-Lite
budget.

Only the synchronized copy decides whether a transfer goes on. ``ahb_if``
samples the write data at the edge that ends the first data-phase cycle and
raises its request to ``cfg_ctl`` two edges later, the synchronizer's latency.
A write whose pin is low at that first edge is therefore cancelled before its
request and changes no register. A write whose pin is still high there is
requested and takes effect, provided that the request is not held back by the
previous transfer's acknowledge, which falls within 4 clk_fab cycles of that
transfer's end.

10.4 Core-in-reset flag
-----------------------

The top's clk_core reset, stretched by 16 to 20 clk_core cycles after its
release and synchronized into clk_fab, forms the core-in-reset flag. While it
is set, ``ahb_if`` answers every transfer with ERROR and ends a pending one
with ERROR, and a transfer ended that way has no effect. The stretch keeps
the flag visible in clk_fab for the shortest rst_n, and lets the partitions
leave reset before any access reaches them. No AHB transfer is therefore
accepted while the logic behind it is in reset, and an access in the first
cycle after rst_n ends is answered with ERROR instead of stalling. The cycle
bounds seen at the port are given in the Nightjar-VSW interface
specification.

11 Floorplan
============

11.1 Outline and partitions
---------------------------

The top outline is an L in a W x H bounding box with W = 1.4 H, notched
0.35 W x 0.4 H at the north-east corner for the DRAM repair and BIST engine.
The partitions set its size. The partition size is derived below from 0.14
um2 per placed cell, which includes scan flops, clock tree, repair and macro
hold buffers (planning estimate).

============================================  ====================
Item                                          Value
============================================  ====================
Cell area, 22,000 cells x 0.14 um2            3,080 um2
Macro area, 4 x 8.36 x 28 um                  936 um2
Partition area at 54%, (3,080 + 936) / 0.54   7,437 um2
Partition, 69 x 108 um                        7,452 um2 (53.9%)
Lower leg width, 4 x 69 + 3 x 12 + 6 um       318 um
W, with 1 um spare                            319 um
H = W / 1.4                                   228 um
Notch, 0.35 W x 0.4 H                         112 x 91.2 um
Lower leg height, H - 91.2 um                 136.8 um
Band height, 136.8 - 108 - 6 um               22.8 um
Top region, upper left leg                    207 x 91.2 um
============================================  ====================

The partitions stand in a row along the south edge of the lower leg, in
order from u_vp0 at the west to u_vp3, with 12 um channels between them.
u_vp0 is flush with the west edge of the lower leg, which has no pins.
u_vp3 and the east third of u_vp2 lie under the notch.

A top strip 6 um wide runs under the row and east of u_vp3. It holds the
vault port buffers, because every top port needs one and a partition flush
with the edge would leave no room. A top band 22.8 um tall runs above the
row to the east edge and carries u_vp3's buses around the notch corner. The top logic sits in the top
region and at the band's west end. ``lnk_rx``, ``lnk_tx`` and the 8 egress
macros are by the west edge, the crossbars above u_vp0 and u_vp1, and
``ahb_if`` and ``cfg_ctl`` at the north edge.

The top's 18,000 cells and 8 macros need about 4,400 um2 (planning
estimate), against about 32,700 um2 of the L outside the partitions, so the
outline is set by the partition row and the top is sparse.

11.2 Pins
---------

The pin plan is listed below, with the pin count of each group.

===========================  ======  ==========================================
Group                        Pins    Edge
===========================  ======  ==========================================
Links, 4 x 260               1,040   west edge beside the top region
Vault A, 4 x 289             1,156   south edge, below each partition
Vault B of u_vp0 to u_vp2    867     south edge, at the foot of the
                                     partition's east channel
Vault B of u_vp3             289     east edge of the lower leg
AHB-Lite, clocks and test    153     north edge of the left leg
===========================  ======  ==========================================

No pins are placed on the notch edges or on the lower leg's west edge. The
1,040 link pins on 91 um of the west edge fit on M4 and M6 at twice the track
pitch (about 1,650 places, planning estimate). A vault B bus of 289 signals
running down a 12 um channel uses about two thirds of the vertical tracks of
M5 and M7.

Each partition has ``clk_core``, ``rq_``, ``rs_``, ``cfg_``, resets,
``div_sync_core`` and scan pins on its north edge (358 pins on 69 um), vault A
pins on its south edge and vault B pins on its east edge.

11.3 Routing and the band
-------------------------

Partitions route on M1 to M6. The top routes signals up to M7, and M8 and
M9 carry power. M7 runs vertically over the partitions, so horizontal top
routes use the band and the channels. East of the notch corner the band
carries u_vp3's buses, about 350 signals, across 22.8 um, which gives about
830 horizontal tracks on M4 and M6. About 42% of them are used before
repeaters (planning estimate). The bus from the crossbars to u_vp3 is about
200 um long and has one clk_core cycle from the top bus register to the
partition boundary register. The spare visibility cycle can add a register
there if the placed timing needs it.

11.4 Macros
-----------

In each partition, each vault's two write-store macros stand side by side at
the west edge, which has no pins, with vault A's pair centred in the south half
and vault B's in the north half. Both pairs are mirrored (MY) so that their
pins face east toward the vault's logic, and the channel between the two
columns takes the west column's pins and hold buffers. At the
top, each link's two egress macros are placed by the west edge next to its
``lnk_tx``, with their pin edges toward that logic.

12 Clock trees and crossings
============================

12.1 Insertion delay and skew
-----------------------------

The insertion delays of the Nightjar-VSW requirements are ceilings, measured
from the top clock pin. The skew limits bind. They are 80 ps per domain
within one level and 100 ps across the hierarchy, and the same figures apply
as launch-to-capture skew on each crossing between clk_core and a divided
clock. Read as equalities, 350 ps and 595 ps would place top and partition
clk_core sinks 245 ps apart. The resulting windows are listed below.

==============================  =========  ================  ==================
Sinks                           Ceiling    Window in use     Binding limit
==============================  =========  ================  ==================
clk_core, top                   350 ps     at most 350 ps    ceiling
clk_core, partitions            595 ps     at most 450 ps    100 ps to top sinks
clk_link, top                   420 ps     at most 420 ps    ceiling, and 80 ps
                                                             to clk_core sinks
clk_vault, partitions           714 ps     at most 530 ps    80 ps to the
                                                             partition's
                                                             clk_core sinks
==============================  =========  ================  ==================

Partition clk_core sinks must be at 450 ps or less because top sinks stay
under 350 ps and the hierarchy skew limit is 100 ps. clk_vault sinks then
land within 80 ps of them, at 530 ps or less. Each divided tree starts at its
divider, which is clocked near the root, so the clk_core tree is lengthened to
match the divider's clock-to-output, mux and buffer delay. The divided clocks
trail the clk_core tree root by that delay, so crossings must meet setup at
SS and hold at FF against each other.

12.2 Crossings
--------------

The crossings of the design are listed below.

=======================  =======================  ============================
Crossing                 Scheme                   Timing
=======================  =======================  ============================
among clk_core,          synchronous              timed at SS and FF
clk_link and clk_vault
clk_fab and clk_core,    request and acknowledge  max delay of one clk_core
both ways                handshake, vsw_sync2     period, hold false path
core-in-reset flag       vsw_sync2 into clk_fab   max delay of one clk_core
                                                  period, hold false path
rst_n                    vsw_reset_sync per       asynchronous assertion,
                         domain                   timed release
ahb_hresetn              vsw_sync2, ORed with     pin timed at the AHB-Lite
                         the pin                  budget
div_sync                 plain input register     0.5 ns input budget
write store              written at clk_core,     no arc through the macro.
                         read at clk_vault        A slot is read only when
                                                  all four beats are written
egress buffer            written at clk_core,     no arc through the macro.
                         read at clk_link         A flit is read only after
                                                  the egress counter passes it
=======================  =======================  ============================

The max-delay and hold exceptions on the clk_fab crossings carry their
reason in the constraints. No other timing exception is planned.

12.3 Partition timing views
---------------------------

A partition's Liberty view relates its vault pins to its clk_core pin. If the
view does not carry clk_vault as a generated clock, the top constraints
relate the vault pins to clk_core by a 4-cycle setup and 3-cycle hold
multicycle, justified by the phase that div_sync_core fixes. The flat timing
run, with the real generated clocks, is the proof of that multicycle.

12.4 Shift mode
---------------

In shift mode, test_mode selects clk_core in place of clk_link, clk_vault
and clk_fab through the test clock muxes, so one clock at 10 ns reaches all
flops. The dividers are bypassed, and scan_en opens the clock gates.

13 Timing budgets
=================

Timing is signed off at SS (0.63 V, 100 C), and hold also at FF, with 5% OCV
derate. The uncertainties are listed below.

=============  ========  ===================  =================
Clock          Period    Setup uncertainty    Hold uncertainty
=============  ========  ===================  =================
clk_core       1.25 ns   37.5 ps              8 ps
clk_link       2.5 ns    75 ps                8 ps
clk_vault      5.0 ns    150 ps               8 ps
clk_fab        4.0 ns    120 ps               8 ps
shift clock    10 ns     300 ps               8 ps
=============  ========  ===================  =================

The top's port budgets are given per port in the Nightjar-VSW interface
specification. A partition's budgets refer to the ideal clock at its own
clk_core pin, which the top's tree reaches after a latency Lp. For a vault
port, with d the top's buffer and wire delay between the partition pin and
the top pin, the partition output delay is 2.5 ns + Lp + d and the input
delay is 2.5 ns + d - Lp. With the first-cut figures Lp = 0.25 ns and
d = 0.1 ns this gives 2.85 ns output and 2.35 ns input delay (planning
estimate). For the clk_core buses (``rq_``, ``rs_``, ``cfg_``), the partition
registers its inputs at the boundary and drives its outputs from
registers, so most of the period goes to the top's wire. The first cut gives
each partition 0.75 ns input and 0.75 ns output delay on these ports. All
partition budgets are then derived again from the top's placed timing and
kept in the partition's configuration.

Long paths are fixed in RTL until placed slow-corner timing, with scan, clock
gates, OCV and uncertainty, is within 5% of the period.

14 Power and IR drop
====================

The static IR-drop limit is 3% per rail. Because the drops of the two levels
add, it is shared out as 0.5% to each partition and 2.5% to the top. Each
SRAM macro counts 1.2 mW, an estimate from the abstract model.

Partitions carry their grid up to M6 and have power pins on M6. The top has
rails, M5 and M6 straps in the top regions, an M8 and M9 mesh over the L and
stacked vias down to the partitions' M6 pins. The logic die's VDD and VSS
bumps sit on M9, one rail each 50 um, and each is a 16 um pad fed as source
points on the straps under it. This is a planning assumption. A single source
point per bump reads about 3% at the expected density of about 1.8 W/mm2 and
would not fit the top's share.

15 Memories
===========

The switch uses 24 ``fakeregfile_64x64`` macros of the ASAP7 platform (8.36 x
28 um, two clocks, pins on one long edge on M4). Each partition has 4, two per
vault for its write store of 16 slots x 4 beats x 128 bits. The top has 8, two
per link for its 64-flit egress buffer. Each macro sits behind the wrapper
``vsw_sram_64x64``, with the write mask tied to all ones and a one-cycle read.

The platform ships a typical view only, so a 10% derate is applied at all
corners, and timing figures that rest on it are estimates. The shipped Verilog
model has the wrong ports, so the project writes a model of its own from
the LEF pins.

16 DFT
======

The design is full scan. A project script swaps in SDFH scan flops,
and the chains are stitched by placement. ASAP7 scan flops have no
asynchronous reset, so functional logic has none and each reset is
synchronous behind a per-domain synchronizer. The synchronizer flops are the
listed exceptions, and no chain ends on a synchronizer's first stage.

Synthesis inserts integrated clock gates (ICGx1_ASAP7_75t_R) throughout, and
the flow ties their test enable to scan_en.

Each partition has 4 chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, which
are tied in RTL and stitched by the flow. The top logic has 4 chains,
and its 20 scan ports carry the top's chains on bits 3 to 0 and partition p
on bits 4p+4 to 4p+7. The partition chains come to about 1,750 flops each.
The top logic holds about 10,000 flops (ingress and response FIFOs about
8,300, pin and bus registers about 1,600), so its chains come to about 2,500
flops each (planning estimates). A scan shift simulation runs through all
chains.

.. include:: spec_models.rst
