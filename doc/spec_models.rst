..
   ============================================================================
   spec_models.rst : Murphi models of the vault queue
   ============================================================================

17 Model checking of the vault queue
====================================

The ordering rules of the vault queue were checked with two Murphi models before its RTL was written. They are checked with Rumur by ``make -C model model``, which is not part of CI and fails when either model finds an error or runs past five minutes. The message model (``model/vq_messages.m``) covers the exchange of flits, credits, commands, write beats and answers between the links, the queue, the write store and the vault, with the queue free to issue any ready entry. The picker model (``model/vq_picker.m``) steps the queue clock cycle by clock cycle (clk_core) through the choose, dequeue and dependency-clear loop with the arrival that shares the cycle. In each cycle the picker chooses no command, or any entry that its order of choice reaches under some bank timing.

17.1 Sizes
----------

Each model is checked at the smallest size at which requests collide on one address, on one entry and on one write slot. The sizes are given in the following table.

==================  ===========  ===========  ==========
Quantity            Design       Messages     Picker
==================  ===========  ===========  ==========
Request entries     12           3            3
Write slots         16           2            2
Beats per write     4            1            2
Links               4            2            2
Tags per link       256          2            none
Addresses           2^25         2            3
Banks, rows         8, 2^17      none         2, 2
Starvation limit    8 (reset)    none         2
==================  ===========  ===========  ==========

In the picker model addresses 0 and 1 lie in bank 0 on different rows, and address 2 lies in bank 1, so row hits, row conflicts and requests in two banks all occur. Two beats stand for four because readiness depends only on whether the last beat is stored, and two beats give a slot that is partly filled. The message model uses one beat, because a link delivers its beats in order and the write store reads them in order, so the exchange of messages differs only in whether the beats are stored. Partly filled slots are covered by the picker model.

The picker model runs well within the time limit at these sizes because it merges states that differ only in names. Entries, write slots and links are scalarsets, and an arrival may take any entry and slot that were free at the start of the cycle. The RTL takes the lowest index, but every such choice gives the same state up to a renaming. The stored value and the expected value of an address return to a fixed value when no entry holds that address, after a check that they agree. These reductions leave no case out.

17.2 Properties
---------------

Both models check the properties in the following table. Any message that arrives in a state that does not expect it is an error in the message model (for example a data flit with no open write, a header with no free entry, a credit beyond the queue size, a write beat with no write in service, or an answer for a request that the vault has not served).

===============  ==============================================================
Property         Check
===============  ==============================================================
Order            A command reaches the vault only when no older request to its address is still waiting. An answer leaves only when every older request to its address has been answered, except as stated in the findings.
Data             A read returns the value of the last write to its address that arrived before it. Every write stores the complement of the address's last value, so a missed write is always seen.
Ownership        An entry and a write slot are held by one request at a time. A write sends only beats that are stored in its own slot. Entry and slot credits at the top, in flight and held always add up to 3 and 2.
Dependencies     Every dependency bit that is qualified by valid points to an older entry to the same address.
Deadlock         Rumur's deadlock check, and a liveness property that from every reachable state all requests (message model) or all entries (picker model) can still drain. In the picker model the links may also stop sending at any cycle, and from every state reached after that every ready entry can still drain with no further flit.
Bounded wait     A ready entry (no dependency, all beats stored) is passed by at most the starvation limit of younger column commands. Picker model only.
===============  ==============================================================

17.3 Decisions
--------------

The models fix the following points, which the RTL must follow.

* An arrival depends only on the youngest older valid entry to its address. Chains of dependencies give the arrival order.
* A free entry and a free write slot are found from the valid and busy bits registered at the start of the cycle, so an entry or a slot freed in a cycle is never given to that cycle's arrival.
* The arrival's compare and its age row both use the valid bits with the dequeued entry masked out.
* A write's readiness uses the beat count registered at the start of the cycle. A beat stored in cycle n makes the write ready in cycle n+1.
* Only a ready entry (no dependency, all beats stored) counts as a row hit, so a write that still waits for beats holds no bank open.
* Only a ready entry takes a row command (PRE or ACT), and an arriving write is never ready. Otherwise a write that waits for beats and is older than a ready entry of its bank opens its own row, the ready entry closes it again, and the two alternate for as long as the link holds the beats.
* The starvation count advances while an entry is valid with no dependency, even when a write still waits for beats. The oldest ready entry whose count has reached the limit is forced, so a write that waits for beats never holds the picker, and the second liveness property shows that ready entries drain with no further flit from the links.

17.4 Findings
-------------

The models as written pass. One finding concerns the order of answers. A write acknowledge is queued when the fourth write beat transfers, while the data of an older read returns after the vault's read latency. So a read followed by a write to the same address can be answered write first, although the read still returns the data from before the write. The interface specification leaves the order of answers free, which allows this. The message model sends a vault's answers in the order in which they become complete, and with that order every other pair of requests to one address is answered in arrival order. A check of strict answer order fails on the following trace (message model, one beat).

.. code-block:: text

   link sends read header, l: Link_1, t: Tag_0, a: Addr_0
   queue takes header, e: Entry_1
   link sends write header, l: Link_0, t: Tag_0, a: Addr_0
   queue takes header, e: Entry_0, s: Slot_0
   queue issues entry, e: Entry_1
   vault takes command
   queue issues entry, e: Entry_0
   vault takes command
   write store sends beat
   link takes answer
   Assertion failed: request answered out of order

Each model was also run once with a known fault, to show that its checks fail. The faults and the errors they gave are listed in the following table.

===========  ===================================================  ===================================================  ==========
Model        Fault                                                Error                                                States
===========  ===================================================  ===================================================  ==========
Picker       Dequeued entry not masked in the arrival's compare   Dependency on an older entry to the same address     824
Picker       Write ready with one beat still to come              Write sent to the vault before its last beat         697
Picker       Oldest valid entry forced, ready or not              Deadlock after the links stop sending                62,039
Picker       Row command for a write that waits for beats         Ready entries do not drain after the links stop      276,757
Messages     Write ready with no beat stored                      Write beat read before it was stored                 711
===========  ===================================================  ===================================================  ==========

The unmasked compare fails in five cycles. A write of address 0 arrives and waits for its beats, and a read of address 1 arrives after it. The picker opens row 1 for the read, and a second read of address 1 arrives in the cycle in which the first read's RD is chosen. That read records a dependency on the dequeued entry, which the clear of that cycle does not reach. The next arrival, a read of address 0, takes the freed entry, so the second read depends on a younger entry to another address.

The row-command fault is found by the liveness check. Its trace ends with a write of address 1 that waits for beats the link never sends, a second write of address 1 behind it, and a younger ready read of address 0 in the same bank, with the bank closed. The waiting write opens row 1, the read closes it again, and the read never drains.

17.5 Tests
----------

Each counterexample is a test of the top-level testbench. The tests are given in the following table. Cycle offsets are clk_core cycles at the vault queue's entry stage, and the exact cycle of a choice depends on the picker's latency, so each test is swept over the offsets given.

=====  ==================================================  ==========================================
Test   Scenario                                            Expected result
=====  ==================================================  ==========================================
M1     Read of line X with its bank closed, then a read    All three are answered, and the read data
       of X whose header reaches the queue 0 to 12         and the write reach the vault in arrival
       cycles later, so that one offset meets the cycle    order.
       in which the first RD is chosen. A write to X
       from another link follows in the next cycle.
M2     Read of line Y in bank 0 row 1, then a write to Y   The second read returns the 64 written
       on the same link with its fourth data flit held     bytes. The test is repeated with the last
       back by 0 to 8 clk_link cycles, then a read of Y    beat in each of the four clk_vault phases.
       from another link.
M3     Read of line X on link 1, then a write to X on      The read returns the data from before the
       link 0 in the next clk_link cycle, with X's bank    write. Both are answered, in either order.
       open.
M4     Write to row 1 of a bank on one link, its data      The read is answered first and the write
       flits held until a read of row 2 of the same        after its data. The bank's commands are
       bank, sent on another link 8 cycles after the       ACT 2, RD, PRE, ACT 1, WR from closed,
       write's header has left the ingress buffer, is      with a PRE first when open on row 1 and
       answered. Bank closed, open on row 1 and open on    no ACT 2 when open on row 2.
       row 2, in every vault at the reset starvation
       limit.
=====  ==================================================  ==========================================

17.6 Results
------------

The figures in the following table come from the ``make -C model model`` run of the working tree on top of commit 54978c0, with four threads. The time includes the liveness proof, and the memory is the largest resident size of the verifier.

============  ==========  ===========  ========  ========
Model         States      Rules fired  Time      Memory
============  ==========  ===========  ========  ========
Messages      3,498,180   15,948,387   154 s     268 MB
Picker        266,197     1,293,143    22 s      18 MB
============  ==========  ===========  ========  ========

17.7 Limits
-----------

The models leave out the following, which the testbench must cover.

* Bank timers (tRCD, tRP, tRAS, tRTP, tWR, tCCD), the command pipeline and cmd_rdy. The picker model lets bank timing hold back any command in any cycle, which covers every timer value but proves nothing about spacing.
* The clock-domain crossings and the clk_vault phase. Write beats are read from the store at the write's choice, the earliest moment, so a write chosen with a beat missing is always caught.
* The write beat channel (wd) and its stalls, response flit packing, response credits (``rs_``) and the egress buffers. The message model keeps one response channel per vault, filled in the order in which answers become complete, so other orders of answers are not explored.
* Resets, configuration writes to the starvation limit, and the second vault of a partition sharing the request bus.
* Sizes beyond the table above, in particular starvation limits other than 2 and more than two rows per bank.
