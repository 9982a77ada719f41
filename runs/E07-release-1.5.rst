..
   ===========================================================================
   E07-release-1.5.rst : make signoff for release 1.5, and the release runs
   ===========================================================================

E07: release 1.5 built and signed off as one command
====================================================

1. The run
----------

Commit c7e8e70 was cloned into ``/work/e07``, beside ``../shared`` (so that
sign-off judges ``lock``), ``build/`` was pointed at an empty folder, and
``make signoff SIGNOFF_FLAGS=--record`` ran as one command (4 layout
threads; sign-off with 8 cores). Nothing was built beforehand. It took 2 h 15 min and ended with exit status 0.
The table below gives the stages and their start times.

============================================================  ==========  ==========
Stage                                                         Start       Time
============================================================  ==========  ==========
Partition synthesis and flow to its GDS                       21:54:53    1 min
Partition sign-off (S49)                                      21:55       12 min
Partition views, the top from synthesis to its GDS            22:08       6 min
Top sign-off (S50; its DRC most of it)                        22:14       51 min
Own checks (C13)                                              23:05       65 min
============================================================  ==========  ==========

A first attempt on commit 50b69f3 (S46) was stopped in the partition's
sign-off: the reset tree gave a buffer and its output net one name, which a
Verilog netlist cannot hold, so sign-off's flattening stopped (power, IR)
and its extraction missed the tree's 211 nets (parasitics failed). Commit
c7e8e70 names the nets apart. Both levels are new layouts, and their routed
databases are byte for byte those of the development build of the same
files (run record R29). The top's routed DEF is the base of the next metal
change: ``eco/base/demod_top.digest`` (commit 639d414) holds its digest.

2. Verdicts
-----------

::

    SIGNOFF PASS demod_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``lock`` passed at both levels. The top's configuration has no ``frozen``
table. The following table compares the figures with release 1.4's (runs
S34 and S35).

==========================================  ==================  ==================  ==================  ==================
Figure                                      S49, demod_ant      S50, demod_top      S34 (1.4)           S35 (1.4)
==========================================  ==================  ==================  ==================  ==================
Setup, functional, slow corner              +0.773 ns           +1.058 ns           +0.746 ns           +0.906 ns
Hold, functional, fast corner               +0.148 ns           +0.069 ns           +0.150 ns           +0.077 ns
Hold, shift, fast corner                    +0.118 ns           +0.100 ns           +0.141 ns           +0.081 ns
Standard-cell area                          186,186 um2         743,761 um2         189,471 um2         742,347 um2
Cells after synthesis                       10,235              26,211              10,235              26,234
Static IR drop                              0.068%              0.081%              0.040%              0.086%
Power (sign-off's count, typical)           8.96 mW             50.57 mW            8.94 mW             50.35 mW
Clock latency, skew (slow)                  1.287, 0.080 ns     2.459, 0.154 ns     1.287, 0.082 ns     2.325, 0.200 ns
Lines, branches covered                     97.08%, 97.61%      97.226%, 96.941%    97.08%, 97.61%      97.226%, 96.941%
Mutants caught, all and control             26/30, 18/20        27/30, 14/20        26/30, 18/20        27/30, 14/20
==========================================  ==================  ==================  ==================  ==================

Both levels keep at least +0.3 ns of setup slack at sign-off for the next
metal change. Both testbenches are the locked ones, unchanged. The top's
mutant survivors are 12, 19 and 22, as in release 1.4.

3. The core reset's release
---------------------------

The planned trees (specification, section 6): the top's has 1,166 buffers
(1,019 sg13g2_buf_2, 128 sg13g2_buf_8, 19 sg13g2_buf_16) in five levels to
7,127 sinks, the partition's 211 (184, 23 and 4) in four levels to 1,283.
The table gives the release's worst recovery and removal slack in the
functional mode: each level at global route before repair (its flow's
estimate, ``route/global_route.reset.rpt``) and at sign-off (S49, S50, read
from sign-off's timing tables by ``flow/lib/reset_figures.py``), and flat
across both levels with sign-off's extraction (C13, ``flat_timing``).

==================================================  ======  ===========  ===========  ===========  ===========
Level and stage                                     Levels  Recovery,    Removal,     Recovery,    Removal,
                                                            slow (ns)    slow (ns)    fast (ns)    fast (ns)
==================================================  ======  ===========  ===========  ===========  ===========
Top, global route (E07)                             5       +5.372       +2.066       +7.437       +0.919
Top, sign-off (S50)                                 5       +6.009       +1.792       +7.853       +0.735
Top at the partitions' rst_n pins, sign-off (S50)   5       +5.392       +2.801       +7.513       +1.261
Partition against its budget, global route (E07)    4       +1.368       +1.224       +2.263       +0.710
Partition against its budget, sign-off (S49)        4       +1.466       +1.141       +2.318       +0.677
Flat, both levels, every register (C13)             5 to 9  +5.370       +1.792       +7.506       +0.736
Flat into u_ant0 through rst_n (C13)                9       +5.391       +2.847       +7.528       +1.265
Flat into u_ant1 through rst_n (C13)                9       +5.413       +2.822       +7.513       +1.276
Flat into u_ant2 through rst_n (C13)                9       +5.370       +2.866       +7.506       +1.285
Flat into u_ant3 through rst_n (C13)                9       +5.430       +2.809       +7.526       +1.266
==================================================  ======  ===========  ===========  ===========  ===========

Levels count the buffers from the synchroniser's select (or the ``rst_n``
port) to a register: five at the top and four in the partition, so nine
flat into a partition's registers. At the partitions' pins the top checks
the views' setup and hold arcs of ``rst_n``, which stand for the recovery and
removal of the registers behind them. The partition alone is timed against
its ``rst_n`` budget of 6.28 ns input delay (second budget, flat run C03,
set when the top's repair chain took most of the cycle), so its own figure
stays under the 2.0 ns floor that the flat figures meet; the budget was not
set again (run record R29, section 4). In release 1.4 the top's recovery
read +2.558 ns at sign-off (S35) and the partition's +0.746 ns (S34).

4. Views
--------

The top was built again from the same files (commit c7e8e70) on release
1.4's partition views (E05's), as development run R29h, to see whether the
release moves with the views. Both builds passed the top's route gate
(floor -0.10 ns, unchanged) into detailed routing.

==========================================  ====================  ====================
Figure, top flow                            Release 1.4's views   Release 1.5's views
                                            (R29h)                (E07)
==========================================  ====================  ====================
Setup on global routes, before repair       -0.116 ns             -0.513 ns
Setup and hold at the gate, after repair    +0.755 / +0.059 ns    +0.955 / +0.057 ns
Setup and hold after detailed routing       +0.825 / +0.047 ns    +0.075 / +0.045 ns
Setup and hold after the ECO stage          --                    +1.055 / +0.072 ns
Reset recovery on global routes, slow       +5.714 ns             +5.372 ns
Reset recovery after routing, slow          +6.349 ns             +6.015 ns
Reset removal after routing, fast           +0.692 ns             +0.746 ns
Router violations after routing             0                     0
==========================================  ====================  ====================

The release's recovery moved by 0.34 ns between the two sets of views,
against 2.0 ns of floor and more than 5 ns of slack. The data paths moved
further: E07's routed top read +0.075 ns on one ``tile_data`` endpoint of
the output queue before its ECO stage repaired it to +1.055 ns.

5. Own checks
-------------

``make checks`` of commit c7e8e70 ran as the last step of E07 (C13)::

    flat_timing: 26 passed, 0 failed
    clock_tree: 3 passed, 0 failed
    channels: 3 passed, 0 failed
    spares: 11 passed, 0 failed
    gather_round_trip: 9 passed, 0 failed
    ir_sum: 2 passed, 0 failed
    idle_power: 6 passed, 0 failed
    scan_shift: 23 passed, 0 failed
    xprop: 31 passed, 0 failed
    gate_enables: 116 passed, 0 failed
    antenna_strict: 65 passed, 0 failed

The partition's utilisation::

    PASS  channels  utilisation  52.1% (target 52 +- 1) in build/signoff/demod_ant/layout/final.def:
          cells 186186 um2 over core 1413824 um2 less SRAMs 1056669 um2

Flat across both levels: setup +0.773 ns (functional, slow corner), hold
+0.069 ns (functional, fast) and +0.100 ns (shift, fast); every partition
port has positive flat slack in all four instances (worst +3.167 ns setup at
``gth_phasor[5]``, u_ant3, and +0.327 ns hold at ``ctl_ready[2]``, u_ant0).
The reset's release: recovery +5.370 ns flat at the slow corner, at least
+5.370 ns into each partition, removal +1.792 ns slow and +0.736 ns fast.
Flat insertion 2.679 ns slow and 1.237 ns fast, register skew 0.189 ns slow
(0.327 ns in release 1.4), 9 register stages in every gather, every one
met, summed IR drop 0.070% (VDD) and 0.046% (VSS), no antenna item in
either level's merged GDS with only diodes counted. Scan: 12,338 scan
flip-flops on the 21 chains (16 of 320 or 321, four of 1,781 or 1,782 and
one of 81), every chain shifted intact. Spares: reach 137.3 um (partition)
and 145.2 um (top), every other item as in release 1.4.

Power at the typical corner (``runs/power_releases.rst``): the top's own
cells 2.207 mW in the idle window (2.068 mW in C12; target 2.65 mW), the
whole block 40.629 mW at full load (40.429 mW; target 41.237 mW) and
50.670 mW at the fast corner, idle share 6.1%, spare cells 0.0003 mW. Both
stay within 0.3 mW of release 1.4's. Most of the idle rise is the free
clock branch (1.921 mW against 1.767 mW).

6. Release runs and hand-off
----------------------------

Commit 639d414 (E07's record, the base digest and the trial's exceptions)
was cloned into ``/work/release15`` beside ``../shared``, with ``build/``
pointed at E07's build folder, and each level's release run wrote to a
folder of its own::

    SIGNOFF PASS demod_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults   (S51)
    SIGNOFF PASS demod_top: 31 passed; not applicable: frozen, rebuilt, faults           (S53)

``lock`` and ``record`` were judged and passed at both levels (16 and 22
recorded figures within the release bars). The first run of the top (S52)
was stopped a few minutes in. ``make handoff``, started in the same
checkout beside it, had streamed both levels' GDS again, because the
fresh checkout's stream scripts were newer than E07's streams: the same
layout with a new date in the GDS header, so no longer the files that S49
and S50 judged. The streams of E07 were put back from a copy of its build
taken before (their SHA-256 equal to the inputs in S49's and S50's
reports), and S53 ran from the start. Commit 204090f makes the GDS rules
follow content stamps like the layout stages. The hand-off H06 was then
made there with both GDS held (``make handoff -o`` on each): 36 files, with
the GDS of both levels equal to the signed-off ones.

7. Continuous integration
-------------------------

``.ci/run`` ran on a fresh clone of commit b929316 with an empty ``HOME``
and passed 11 of 11 steps in 10 min 17 s (model, documents, ECO tools, the
spare and reset-release checks' tests, both levels' function checks, gate
enables, the partition's flow with its proof, the early constraint checks
and the top's synthesis).
