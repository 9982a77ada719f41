..
   ===========================================================================
   C06-power-trace.rst : the top's own power, the check against sign-off
   ===========================================================================

C06: the power trace of release 1.0
===================================

1. The difference
-----------------

On release 1.0 (commit 1fed7c1, run E01) the project's power check (C05)
read the top's own standard cells at 13.3 mW over the workload's full-load
window, and sign-off's power check (S11) at 18.5 mW, for the same netlist,
parasitics, corner and window. Internal power made the difference: 9.4
against 14.7 mW.

2. The trace
------------

``make power-trace`` (``checks/power_trace.py`` and ``.tcl``) ran on E01's
sign-off exports: the netlists of both levels, sign-off's SPEF at the
typical corner (1.20 V, 25 C), the workload run simulated on those netlists
(full-load window 81,335 to 756,729 ns, idle window 757,534 to 781,339 ns).
It counts the top's own cells by group in five sessions of the same script
and reads sign-off's own table of instances beside them:

==========================  ==============  ==============================
Session                     Timer           Activity
==========================  ==============  ==============================
check/vcd                   the check's     the workload dump, by net
check/signoff               the check's     sign-off's own activity file
open/signoff                the open timer  sign-off's own activity file
open/vcd                    the open timer  the dump, as the check's timer
                                            read it, written out per pin
signoff                     (S11's table)   sign-off's own activity file
==========================  ==============  ==============================

The open timer is OpenROAD 26Q2, which sign-off's power check runs. Over the
full-load window, in mW:

==============================  =========  =============  ============  =============
Group, kind                     check/vcd  check/signoff  open/signoff  signoff (S11)
==============================  =========  =============  ============  =============
Clock tree, internal            2.607      2.607          2.606         2.607
Clock tree, switching           3.409      3.409          3.357         3.409
Clock gates, internal           0.063      0.063          0.064         0.064
Clock gates, switching          0.009      0.009          0.009         0.009
Flip-flops, internal            6.724      6.724          11.968        11.968
Flip-flops, switching           0.089      0.089          0.088         0.089
Other logic, internal           0.089      0.084          0.085         0.085
Other logic, switching          0.273      0.228          0.151         0.228
All, internal                   9.483      9.479          14.723        14.723
All, switching                  3.780      3.735          3.606         3.735
All, with leakage               13.273     13.223         18.338        18.468
==============================  =========  =============  ============  =============

(Leakage is 0.010 mW in every session and is in the totals.)

Activity. The check annotates every one of the 308,216 pins of the flat
design from the dump (``read_vcd -nets``; none left unannotated), the clock
port included: ``clk`` toggles 2.09994e8 times a second with duty 0.5 in
both, as the 9.523 ns period gives. Sign-off annotates every pin of the
top's own cells (131,264, and 203 ports; its list of pins left unannotated
is empty) from its own simulation of the netlist, and the top alone, with
the partitions as blocks. With either activity the check's engine gives the
same figure to 0.4% (13.273 against 13.223 mW); the only group that moves
is the other logic's switching power (0.273 against 0.228 mW).

Engine. With sign-off's own activity, the open timer gives sign-off's figure
(18.338 against 18.468 mW; the 0.13 mW lie in switching power, where the
flat design loads the four partition clock ports less than the partition's
Liberty view does). The check's engine gives 13.223 mW. All of the
difference in internal power, 5.244 mW, is in the flip-flops (11.968
against 6.724 mW); 7,196 of the top's 7,203 flip-flops are
sg13g2_sdfrbpq_1, which account for 11.940 against 6.708 mW.

The forty largest instances of sign-off's table are clock buffers; they read
the same in every session (``largest.csv``), but for the four leaf buffers
that drive the partitions' clock ports (0.031 mW in sign-off and in the
check's engine, 0.018 mW in the open timer on the flat design, as above).

3. The cause
------------

In the kit's Liberty, the clock pin of sg13g2_sdfrbpq_1 has eight
``internal_power`` groups: seven with a ``when`` state over ``D``, ``Q``,
``SCD``, ``SCE`` and ``RESET_B`` and one without. The states do not cover
every case (a clock edge that changes ``Q``, for one); the group without a
state holds the energy for the cases that no other group covers, and its
rise and fall tables equal those of two of the states. Sign-off's power engine weights
each group that has a state by that state's probability and adds the group
without a state at full weight, so that a clock edge is counted once by its
state and once more by the default. The check's engine applies the group
without a state only to the probability that no state covers. For one
flip-flop of the tile assembler, ``u_assembler.position[0]``, that is 4.57
against 2.31 uW: the clock-pin energy, about 0.0106 pJ an edge at 2.1e8 edges a
second, is 2.2 uW once.

The cause lies in sign-off's engine, not in the check, the bench's dump or
the constraints, so nothing in the project was changed for it. It stands as
the pending row ``power_model`` (reason starting 'tool:', with the figures
above), and the project's power check stands in for the idle share and the
power table. With the same activity the two agree on everything but the
flip-flops' clock-pin internal power (within 1% on the clock tree, the
clock gates and the flip-flops' switching power).

4. Idle share under either engine
---------------------------------

The same trace over the idle window (the top's own cells only; the
partitions draw leakage alone in that window):

=================  ===============  ==========  ===========
Engine             Full load (mW)   Idle (mW)   Idle share
=================  ===============  ==========  ===========
Check's (C05)      13.273           5.284       39.8%
Open timer         18.387           7.871       42.8%
=================  ===============  ==========  ===========

These shares are of the top's own cells; the block's idle share (13.6% in
C05) also counts the partitions' full-load power, which the trace did not
recount under the open timer.

5. Weaknesses
-------------

- The open timer's sessions run on the flat design of both levels; sign-off
  times the top alone with the partition as a block. The trace's figures
  for the open timer differ from sign-off's by 0.7% for that reason.
- The partitions' own flip-flops are counted the same way by sign-off's
  engine in the partition's run (9.0 mW, S10); that was not traced.
