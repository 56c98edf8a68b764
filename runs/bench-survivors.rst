..
   ============================================================================
   bench-survivors.rst : mutant survivors, power-up reset and reset cover
   ============================================================================

==========================================================
Run record: mutant survivors and reset cover of the bench
==========================================================

1 Mutant runs
=============

The mutants check was run at both levels on the committed RTL and bench
(6a13a38), and again after the bench changes below. The second runs had the
bench of this record, the AHB reset sweep in the reset_ahb run and the
``ahb_if`` of the working tree, whose request is raised two edges after the
data edge. Each run drew 30 mutants over all modules and 20 in control logic.

The survivors of the first runs and their answers are listed below.

=========  ======  ===========================================  ==================================
Level      Number  Change                                       Answer
=========  ======  ===========================================  ==================================
vsw_top    27      ``vsw_vq.sv:231``, bit 1 of the constant in  killed by test=arrival, task
                   ``arr_bank == BANK_W'(b)`` for bank 6 in     ``arrival_entries`` (section 2)
                   u_vp0's vault B
vsw_top    92      ``vsw_ahb_if.sv:153``, ``state == DATA &&    killed by test=test_mode, task
                   fab_write`` stuck at 1                       ``test_mode_write_cuts``
                                                                (section 3)
vsw_vpair  101     ``vsw_vpair_cfg.sv:93``, bit 28 of a         not equivalent, no short test
                   vault's read counter stuck at 0              (section 4)
=========  ======  ===========================================  ==================================

The survivors named in earlier records are caught in this draw. The
dependency clear on entry reuse (``alloc[j]`` as the condition of
``dep_q[i][j] <= 1'b0``, partition mutants 102 and 106) is caught by
test=order, the stored term of ``bank_has_hit`` (partition 21, top 1) by
test=reset_ahb and test=picker, and the bank timers (partition 19, 92, 98,
103, 105 and 109, top 102) by test=divsync, test=random and test=reset_ahb.

The verdicts before and after are listed below.

=========  ===========================  ======================  =========
Level      Run                          Caught                  Time
=========  ===========================  ======================  =========
vsw_top    committed bench and RTL      48 of 50 (27, 92 left)  972 s
vsw_top    this bench, working tree     50 of 50                1,055 s
vsw_vpair  committed bench and RTL      49 of 50 (101 left)     414 s
vsw_vpair  this bench, working tree     49 of 50 (101 left)     664 s
=========  ===========================  ======================  =========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1055 s
   27,all,caught,test=arrival,"rtl/vpair/vsw_vq.sv:231: bit 1 of a constant inverted in 'arr_bank == BANK_W'(b)' ..."
   92,control,caught,test=test_mode,"rtl/top/vsw_ahb_if.sv:157: 'state == DATA && fab_write' stuck at 1 ..."

2 Survivor 27, the arrival hold of one entry
============================================

Yosys keeps one comparison of ``arr_bank`` with each bank for each entry, so
the mutant moves the hold of a write arriving in entry 6 of vault 1 from
bank 6 to bank 4. It shows only when such a write reaches entry 6 in the
cycle before the first choice of a PRE on bank 6. The writes of the arrival
sweep took entry 1, because the opener had left before the miss arrived.

``arrival_entries`` races a write in every entry of every vault against the
first choice of a row miss's PRE, on each of the eight banks (768 races).
Reads held behind a full read-return queue fill the entries below the
race. An opening write with a tRCD of 8 takes the next entry, the miss
arrives above it, and the racing write takes the entry that the opener
frees. The top entry is reached by sending the miss after the opener's WR.
The fillers hold their own bank open, so that bank is raced with the
fillers on another bank. A first set of races without fillers finds the
write's offset from the opener's ACT, the last one at which the write still
goes ahead of the PRE. Every race at that offset must serve the write
before the PRE, because the write is in its entry when the PRE is chosen.
STARVE is set to 255 for the run, so that the passes never force a filler.

The mutant, run in the mutants check's own build::

   75918000 ns ERROR arrival in entry 6: vault 1 bank 6 precharged 12 cycles after the header of a write to its open row
   BENCH FAIL

The same run passes with no mutant, on the committed RTL and on the
working tree. It adds about 83 us of simulated time to test=arrival, whose
watchdog is now 150 us.

3 Survivor 92, the write data enable
====================================

With the committed ``ahb_if``, fab_wdata is loaded at the edge that ends the
data phase's first cycle, and fab_req rises at that edge. ``cfg_ctl`` takes
the data at the third clk_core edge after the request, 2.5 to 3.75 ns later,
before the next clk_fab edge. The stuck enable reloads HWDATA only at clk_fab
edges, and AHB-Lite holds HWDATA for the whole data phase, so the mutant
changes no port in functional mode unless HWDATA moves inside the data
phase.

The master drives HWDATA to 0 when ahb_hresetn falls, and in test mode the
register port runs on clk_core, where ``cfg_ctl`` takes the data three port
cycles after the request. ``test_mode_write_cuts`` cuts eight writes with
ahb_hresetn at 0.3 and 0.7 of each of the four port cycles after the address
phase, with the bus idle before each. A write whose pin is low at the edge
that ends its first data-phase cycle must leave the old value, and any later
cut the new one. The mutant leaves 0::

   267000 ns ERROR test mode: write of 3c000333 cut 1.3 cycles after its address phase left SCRATCH at 00000000, not 3c000333

With the working tree's ``ahb_if`` the request follows the data edge by two
edges, so test=reset_ahb catches the mutant in functional mode as well
(``register 204 reads 00000000, neither old 00000008 nor new 000000cf``).

4 Survivor 101, bit 28 of the read counter
==========================================

The mutant is not equivalent. The read counter is read-only and cleared
only by rst_n, so bit 28 first rises after 2^28 read transfers on one vault.
At one RD per tCCD (16 clk_core cycles, 20 ns) that takes 5.4 s of device
time, about 75 hours of simulation at the bench's speed of some 20 us per
second. No test within the bench's 40 s reaches it, and the control bar
allows for it, so it stays a survivor of sign-off's mutants check.

A bench task that presets the counter cannot serve there. Sign-off's
design check fails a bench that reaches inside the design (``fail
bench/inside: 1 places where the bench reaches inside the design``, on a
trial copy with one such line), and the mutants check runs the bench on a
flattened netlist that has no counter names. The counters are therefore
tested on their own: ``make counter-carry`` (``tests/counter_carry``, Icarus,
RTL only) presets all six counters of ``vsw_vpair_cfg`` to 0x0FFF_FFF8 and
then 0xFFFF_FFF8, gives each 8 to 13 events and reads every counter over
the cfg port. It passes on the RTL and fails on a copy with the mutant
applied by hand (bit 28 of the read counter's next value held at 0)::

   ERROR vault 0 READS from 0ffffff8 after 8 events reads 00000000, expected 10000000
   ERROR vault 1 READS from 0ffffff8 after 9 events reads 00000001, expected 10000001
   counter carry: FAIL (4 errors)

The other counters' bits were not mutated by hand. The test runs in CI with
the other own simulations.

5 Vault reset rule in the power-up reset
========================================

The bench judged the vault reset rule only in resets that began with rst_n
falling. The simulator's asynchronous-reset flops act on a falling edge or a
clock edge, and a partition whose rst_core_n powered up low kept its
clk_vault synchronizer released until its first clk_vault edge.

rst_n now starts high and falls 0.3 of a period after the fourth clk_core
edge. By then the top's reset register has passed a 1 to the partitions, so
each synchronizer sees a falling edge. The specification does not require
rst_n low at power-up, and the fall is an ordinary asynchronous assertion
with div_sync raised and released as before. The rule is judged from the
second clk_core edge of every reset, the power-up reset included. The
scoreboard counts no flit until rst_n has first fallen, because the
switch's outputs mean nothing before then.

The table below gives the vault rule in runs regs and test_mode from random
starts (+verilator+rand+reset+2, the mutants build with no mutant on), with
the monitor judging the power-up reset, once with rst_n low from time 0 and
once with the new power-up.

====  =========  ==================================================  ============
Seed  Run        rst_n low from time 0                               New power-up
====  =========  ==================================================  ============
1     both       pass                                                pass
2     regs       vault 0 and 1 valid or ready high at edge 2         pass
3     regs       vault 0 and 1 valid or ready high at edge 2         pass
4     both       vault 0 and 1 valid or ready high at edge 2         pass
5, 6  both       pass                                                pass
====  =========  ==================================================  ============

All twelve runs also pass from random starts with seeds 2 and 3. The
partition's assertion a_vault_reset_held counted the random power-up low of
rst_core_n as a first reset, so that a run from random values tripped it at
the power-up; the top's gate-level runs, whose netlist holds the partition
as RTL, met it in run T22's sign-off (3 ns, seeds 1 to 3). Since commit
df74f83 the assertion judges a release only after a fall of rst_core_n that
follows a high, or after a low held for 16 clk_core edges (a reset applied
from time 0); the power-up value of the top's two-flop synchronizer can hold
rst_core_n low for at most two edges. The RTL bench passes at both levels
with the change (``signoff run --only bench``); its result from random starts
is the top's gate-level item of the next sign-off run (``closure.rst``).

6 Reset cover
=============

The table below lists, for each reset domain, the tests that reset it alone,
in mid-traffic and with an access in the first cycle after the reset ends.

=============  ====================================  ====================================  ====================================
Domain         Reset alone                           Reset in mid-traffic                  Access after the reset ends
=============  ====================================  ====================================  ====================================
rst_n,         test=reset_core, ``quick_reset`` (16  test=reset_core,                      test=reset_core,
clk_core       resets, no link traffic, an AHB       ``core_reset_round`` (random traffic  ``first_ahb_after_core_reset``
               transfer pending), and the power-up   on every link and vault, credits and  (address phase at the first or
               reset of every run                    commands held at zero in round 0)     second clk_fab edge gets ERROR)
rst_n,         ``quick_reset``, then                 ``core_reset_round`` round 0, rst_n   ``core_reset_round``, a request per
clk_link       ``wait_link_credits``                 in mid-write with credits at zero     link queued before the release and
                                                     both ways, partners 8 cycles before   sent on the first credit
                                                     and after
rst_n,         ``quick_reset``, and the vault rule   ``core_reset_round``, 30% ready       ``core_reset_round``, the first
clk_vault      in every reset                        stalls, commands held in round 0      commands after the release, with
                                                                                           ready high from the controller's
                                                                                           first cycle
ahb_hresetn,   test=regs, ``ahb_reset_idle``         test=reset_ahb, ``test_ahb_reset``    ``ahb_reset_idle`` (added, address
clk_fab        (added), bus idle, no link traffic,   and the AHB reset sweep, writes cut   phase at exactly the first edge),
               HREADYOUT and HRESP from the third    with link traffic running, and        ``test_ahb_reset`` and the sweep
               edge                                  test=test_mode,
                                                     ``test_mode_write_cuts`` (added)
=============  ====================================  ====================================  ====================================

No access can meet the first cycle after the link or vault reset ends.
The switch grants its first link credit in the 16th clk_link cycle after
the link's reset ends, and the first command needs a request sent on such a
credit, so these rows name the earliest access the interface allows. The
link model bounds the first credit from below only.

7 Commands and results
======================

The mutants checks ran with ``signoff run signoff/NAME.toml --only mutants
-j 2`` from copies of the repository in a scratch folder, first of the
committed tree and then of the working tree. The bench runs were Verilator
builds of each copy, run once for each of the twelve plusargs.

================================  ================================  ========================
Copy                              Runs                              Result
================================  ================================  ========================
committed RTL, this bench         12 runs from zeros                11 pass, test=reset_ahb
                                                                    fails in the AHB reset
                                                                    sweep
working tree                      12 runs from zeros                12 pass, 18.8 s in all
mutants build, working tree       12 runs from random starts,       24 pass
                                  seeds 2 and 3
================================  ================================  ========================

The committed ``ahb_if`` answers a write cut in its first data-phase cycle
at the first clk_fab edge after the fall, which the sweep does not accept
(``HREADYOUT rose at the first clk_fab edge after the fall``). The sweep is
written for the working tree's ``ahb_if``. The gate-level runs and coverage
were not run on this bench.

8 Mutants on the mended picker and bank rule
============================================

The mended RTL of closure record section 18 draws new mutants. In runs of
the mutants check on the working tree before its bench was finished, two
survived. Both are caught by the bench at 8754343, and run T28's sign-off
caught 50 of 50 at the top and 49 of 50 in the partition (101 left,
section 4). Run T30's sign-off, with the 255-credit round added to
test=credits, caught the same (top 30 of 30 and 20 of 20, partition 30 of
30 and 19 of 20, 101 left). So did the sign-offs of runs V20 and T31 on the
RTL of closure record section 20, whose waiting write takes no row
command.

=========  ======  ===========================================  ==================================
Level      Number  Change                                       Answer
=========  ======  ===========================================  ==================================
vsw_top    28      the arrival hold of a read in entry 6, bank  killed by test=arrival, task
                   6 of u_vp0's vault B                         ``full_sweep(0)``
vsw_vpair  19      ``vsw_vq.sv:233``, ``arr_write`` stuck at 0  killed by test=picker, task
                   in ``~arr_write`` of ``bank_has_hit``        ``full_sweep(1)``
=========  ======  ===========================================  ==================================

``full_sweep`` races an arrival in every entry, bank and vault against the
first choice of a PRE while the read-return queue is full. A read row hit
must issue its RD before the PRE. A write without its beats holds nothing,
so the PRE must go out as early as in the rounds that the read lost (17
clk_vault cycles after the ACT, measured in the same run).
