..
   ===========================================================================
   E03-release-1.2.rst : make signoff for release 1.2, and the release runs
   ===========================================================================

E03: release 1.2 built and signed off as one command
====================================================

1. The run
----------

Commit 50de1e9 was cloned into ``/work/release12``, beside ``../shared``
(so that sign-off judges ``lock``), ``build/`` was pointed at an empty
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran as one command (4
layout threads; sign-off with 8 cores). Nothing was built beforehand. Three
earlier starts, on commits c612fa7, 187264a and 783ab62, were stopped while
the base still changed, when development builds found the revision ties
replaced by the layout's tie repair, an unused revision output covered by
another net's wire, and a revision output left without its obstruction (run
record R25); none of them is counted.

The table below gives the stages and their times.

==========================================  ==========  ==========
Stage                                       Start       Time
==========================================  ==========  ==========
Partition synthesis and flow to its GDS     00:16:42    30 s
Partition sign-off (S20)                    00:17       10 min
Partition views, top synthesis and flow     00:27       5 min
Top sign-off (S21)                          00:32       53 min
Own checks (E03's own pass)                 01:25       38 min
==========================================  ==========  ==========

2. Verdicts
-----------

::

    SIGNOFF PASS demod_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``lock`` passed at both levels. The following table compares the figures
with release 1.1's (runs S15 and S16).

==========================================  ==================  ==================
Figure                                      S20, demod_ant      S21, demod_top
==========================================  ==================  ==================
Setup, functional, slow corner              +1.028 ns           +1.083 ns
Hold, worst (mode, fast corner)             +0.103 ns (shift)   +0.072 ns (func)
Hold, the other mode, fast corner           +0.149 ns (func)    +0.082 ns (shift)
Die area                                    1,432,345 um2       7,391,278 um2
Standard-cell area                          188,716 um2         740,805 um2
Cells after synthesis                       10,235              26,109
Static IR drop                              0.045%              0.117%
Power (sign-off's count, typical)           9.10 mW             51.78 mW
Lines, branches covered                     97.08%, 97.61%      97.19%, 96.80%
Mutants caught, all and control             26/30, 18/20        26/30, 14/20
==========================================  ==================  ==================

Release 1.1 read +0.616 / +0.096 ns and +0.448 / +0.068 ns, 186,930 and
722,135 um2, IR drop 0.039% and 0.065%, lines and branches 97.08% / 97.61%
and 97.191% / 96.793% (with its exclusion), and the same mutant figures.

3. Own checks
-------------

E03's own checks ran with the check scripts of commit 50de1e9 and the later
ones that the clone took on its way to the release commit while they ran.
Two items failed there, both in the checks and not in the layout: the top's
spare reach at the 150 um that the check then held (40 cells at the spine's
ends lie up to 166 um off), and the scan-shift check's count, which took the
104 spare flip-flops for scan flip-flops off the chains. Every chain shifted
intact. Both checks were corrected (commits 3c60cdb and 61e9ac1), and
``make checks`` of commit 61e9ac1 ran on E03's build as run C10:

::

    flat_timing: 18 passed, 0 failed
    clock_tree: 3 passed, 0 failed
    channels: 3 passed, 0 failed
    spares: 5 passed, 0 failed
    gather_round_trip: 9 passed, 0 failed
    ir_sum: 2 passed, 0 failed
    idle_power: 6 passed, 0 failed
    scan_shift: 23 passed, 0 failed
    xprop: 31 passed, 0 failed
    gate_enables: 103 passed, 0 failed
    antenna_strict: 65 passed, 0 failed

268 items, none failed, in 50 minutes (the strict antenna check took 24 of
them). Flat across both levels in both modes: setup +1.135 ns (functional,
slow corner), hold +0.072 ns (functional, fast) and +0.082 ns (shift, fast);
every partition port has positive flat slack in all four instances (worst
+2.443 ns setup at ``rst_n``, u_ant3, and +0.292 ns hold at
``ctl_full[3]``, u_ant0), so the port budgets stay. Flat insertion 2.532 ns
slow and 1.105 ns fast, top register skew 0.299 ns (0.368 ns in release
1.1), 9 register stages in every gather, every one met, summed IR drop
0.397% (VDD) and 0.047% (VSS). The idle share is 7.6%, but two targets of
release 1.2 are missed: the top's own cells draw 2.844 mW in the idle
window (at most 2.65 mW) and the whole block 41.829 mW at full load (at most
41.237 mW). Run record R26 traces both to the spare clock gates, and the
power table is ``runs/power_releases.rst``.

4. Release runs
---------------

The record was committed as dd0c4de, the clone was brought to that commit,
and ``signoff run signoff/LEVEL.toml --release`` ran on E03's build::

    SIGNOFF PASS demod_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults      (S22)
    SIGNOFF PASS demod_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults      (S24)
    SIGNOFF PASS demod_top: 31 passed; not applicable: frozen, rebuilt, faults              (S25)

The first top release run (S23) was stopped after its LVS failed one item:
the partition's GDS was no longer the one that S20 had signed off. The ECO
trial's ``make`` in another checkout on the same build folder had streamed
it again (the streaming script there was newer than the GDS), with the same
layout and a new time stamp. S24 signed the partition off again on that GDS,
into sign-off's default folder, and S25 then passed with ``lock`` and
``record`` judged (S20's report is kept beside it). The top's GDS was not
touched. ``make handoff`` on E03's build wrote 36 files (H03), among them
``demod_ant.spares.csv`` and ``demod_top.spares.csv`` (1,280 spare cells and
the 16 revision cells of the top, 143 of the partition).

``make handoff`` ran with the partition's GDS marked old (``-o``), since
make would otherwise have streamed the top's GDS again from the newer
partition GDS after its sign-off.

5. Sign-off's power count
-------------------------

Sign-off's power check alone (run S19, ``--only power``, sign-off 1.6d) on
release 1.1's top read 50.92 mW, as S16 did, so the pending row
``power_model`` stays; the project's power check stands in (C10).

6. Not checked here
-------------------

The top's own views were written for the hand-off after sign-off (H03), and
were not read by any sign-off run. E03's build folder also holds the ECO
trial's folders (``trial``, ``trial_fix``, ``trial_fix2``), which no release
run read.
