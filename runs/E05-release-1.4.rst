..
   ===========================================================================
   E05-release-1.4.rst : make signoff for release 1.4, and the release runs
   ===========================================================================

E05: release 1.4 built and signed off as one command
====================================================

1. The run
----------

Commit bbc8015 was cloned into ``/work/e05``, beside ``../shared`` (so that
sign-off judges ``lock``), ``build/`` was pointed at an empty folder, and
``make signoff SIGNOFF_FLAGS=--record`` ran as one command (4 layout
threads; sign-off with 8 cores). Nothing was built beforehand. It took 2 h
06 min and ended with exit status 2, because one item of the project's own
checks failed (section 5). The table below gives the stages and their start
times.

============================================================  ==========  ==========
Stage                                                         Start       Time
============================================================  ==========  ==========
Partition synthesis and flow to its GDS                       15:45:58    1 min
Partition sign-off (S34)                                      15:46       10 min
Partition views, the top from synthesis to its GDS            15:56       6 min
Top sign-off (S35; its DRC 3,560 s of it)                     16:02       59 min
Own checks (C12)                                              17:01       51 min
============================================================  ==========  ==========

Both levels are new layouts. The routed databases of both levels are byte
for byte those of development build R28d (run record R28), built from the
same files. The top's routed DEF is the base of the next metal change:
``eco/base/demod_top.digest`` (commit eed47b5) holds its digest.

2. Verdicts
-----------

::

    SIGNOFF PASS demod_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``lock`` passed at both levels. The top's configuration has no ``frozen``
table. The following table compares the figures with release 1.3's (runs
S30 and S31).

==========================================  ==================  ==================  ==================  ==================
Figure                                      S34, demod_ant      S35, demod_top      S30 (1.3)           S31 (1.3)
==========================================  ==================  ==================  ==================  ==================
Setup, functional, slow corner              +0.746 ns           +0.906 ns           +1.028 ns           +0.941 ns
Hold, functional, fast corner               +0.150 ns           +0.077 ns           +0.149 ns           +0.073 ns
Hold, shift, fast corner                    +0.141 ns           +0.081 ns           +0.103 ns           +0.082 ns
Standard-cell area                          189,471 um2         742,347 um2         188,716 um2         740,805 um2
Cells after synthesis                       10,235              26,234              10,235              26,166
Static IR drop                              0.040%              0.086%              0.045%              0.118%
Power (sign-off's count, typical)           8.94 mW             50.35 mW            9.10 mW             51.85 mW
Lines, branches covered                     97.08%, 97.61%      97.226%, 96.941%    97.08%, 97.61%      97.217%, 96.934%
Mutants caught, all and control             26/30, 18/20        27/30, 14/20        26/30, 18/20        27/30, 14/20
==========================================  ==================  ==================  ==================  ==================

The top's worst setup path at the slow corner is a ``tile_ready`` path into
the output queue; its setup repair aimed at +0.4 ns (commit 209c16f). Both
levels keep at least +0.3 ns of setup slack for the next metal change. The
top's testbench is the locked one of release 1.3, unchanged.

3. Spares
---------

``checks/spares.py`` in C12, on the signed-off layouts::

    demod_ant reach      farthest logic cell 137.3 um from a cluster, 0 of 12682 beyond 150 um
    demod_ant clocking   6 spare flip-flops with 12 clock and reset pins, 238 spare inputs in all,
                         238 on their cluster's own tie-lows, 0 clock gates, 0 nets shared with other cells
    demod_ant pin access 110 open spare outputs judged, 0 without a free landing
    demod_top reach      farthest logic cell 144.1 um from a cluster, 0 of 34490 beyond 150 um
    demod_top clocking   88 spare flip-flops with 176 clock and reset pins, 2332 spare inputs in all,
                         2332 on their cluster's own tie-lows, 0 clock gates, 0 nets shared with other cells
    demod_top pin access 1144 open spare outputs judged, 0 without a free landing
    demod_top drive      88 sg13g2_buf_2, 176 sg13g2_inv_1, 88 sg13g2_buf_4, 88 sg13g2_inv_4 in 44 clusters
    demod_top reserved inputs  26 of 26 reserved bits tied low with exactly one read input

The top's 44 clusters hold 1,452 cells of 17,404 um2 (2.41% of its other
cells), the partition's 11 clusters 143 cells of 1,531 um2 (0.82%). Each
check item failed on release 1.3's base (run record R28) and on its own
test cases (``tests/checks``).

4. Power
--------

The power check on sign-off's extraction (C12), at the typical corner,
against release 1.3's (C11). The top's own cells summed cell by cell from
the check's branch table read 10.669 mW at full load and 2.071 mW idle.

=====================================  ==========  ==========  ==========
Figure                                 C11 (1.3)   C12 (1.4)   Target
=====================================  ==========  ==========  ==========
Top's own cells, idle                  2.893 mW    2.068 mW    <= 2.65 mW
Whole block, full load                 41.829 mW   40.429 mW   <= 41.237 mW
Partitions' cells, full load           26.000 mW   25.432 mW   --
Top's own cells, full load             11.544 mW   10.713 mW   --
Spare cells, full load                 0.277 mW    0.0003 mW   --
Free clock branch, idle                --          1.767 mW    --
Measurement unit's gates, idle         --          0.233 mW    --
Idle share, standard cells             7.7%        5.8%        <= 15%
=====================================  ==========  ==========  ==========

C11's spare figure is release 1.3's (0.226 mW top, 0.051 mW partitions, on
release 1.3 rebuilt, run record R28, which gives each cause before and
after on one method). Both of release 1.2's targets are met. The whole
block's fast-corner figure is 50.471 mW (52.171 mW).

5. Own checks
-------------

``make checks`` of commit bbc8015 ran as the last step of E05 (C12)::

    flat_timing: 18 passed, 0 failed
    clock_tree: 3 passed, 0 failed
    channels: 2 passed, 1 failed
    spares: 11 passed, 0 failed
    gather_round_trip: 9 passed, 0 failed
    ir_sum: 2 passed, 0 failed
    idle_power: 6 passed, 0 failed
    scan_shift: 23 passed, 0 failed
    xprop: 31 passed, 0 failed
    gate_enables: 116 passed, 0 failed
    antenna_strict: 65 passed, 0 failed

The failed item::

    FAIL  channels  utilisation  53.0% (target 52 +- 1) in build/signoff/demod_ant/layout/final.def:
          cells 189471 um2 over core 1413824 um2 less SRAMs 1056669 um2

The rebuilt partition routes at 53.05%, 0.05 point above the band, with
about 1,200 um2 more repair buffers than release 1.3's (run record R28,
section 5). Flat across both levels: setup +0.960 ns (functional, slow
corner), hold +0.077 ns (functional, fast) and +0.079 ns (shift, fast);
every partition port has positive flat slack in all four instances (worst
+2.107 ns setup at ``rst_n``, u_ant3, and +0.256 ns hold at
``ctl_full[2]``, u_ant0). Flat insertion 2.580 ns slow and 1.115 ns fast,
top register skew 0.327 ns (0.303 ns in release 1.3), 9 register stages in
every gather, every one met, summed IR drop 0.042% (VDD) and 0.033% (VSS),
no antenna item in either level's merged GDS with only diodes counted.
Scan: 12,338 scan flip-flops on the 21 chains (16 partition chains of 320
or 321, four top chains of 1,781 or 1,782 and one of 81), every chain
shifted intact; ``FFT_LATE``'s two registers are on the chains.

6. Run E06
----------

Commit a940d50 added power recovery to the partition after its repair on
global routes (run record R28, section 5) and ran the same command from a
clean clone at 17:19. The partition signed off (S36: SIGNOFF PASS, 52.72%
utilisation, setup +0.895 ns, hold +0.145 ns), but the top's route stage
stopped::

    setup_slack          -0.115 ns     (global routes, after repair)
    Error: route.tcl, 107 timing at global route is too far from closure for detailed routing

The new partition views moved the top's placement, and the core reset's
chain of about 40 repair buffers from ``u_reset/u_core_sync`` to the output
queue's entry registers read -0.115 ns of recovery slack on global routes,
below the stage's floor of -0.10 ns (E05 read +0.805 ns there). No session
time was left for another release build, so commit a940d50 was taken back
off the main line (branch ``next-partition-recovery``), and release 1.4 is
E05's build with the utilisation miss listed.

7. Release runs
---------------

The record was committed as f73bb8b (then the base digest as eed47b5), a
clean clone of f73bb8b was pointed at E05's build, and ``signoff run
signoff/LEVEL.toml --release`` ran on it, each into a folder of its own
(``build/signoff/LEVEL_release``), with no make call between E05 and
them::

    SIGNOFF PASS demod_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults      (S37)
    SIGNOFF PASS demod_top: 31 passed; not applicable: frozen, rebuilt, faults              (S38)

``lock`` and ``record`` passed at both levels (16 and 22 record items); the
top's DRC took 970 s here, against 3,560 s in S35, which ran beside other
work on the machine. The tag ``v1.4`` is on f73bb8b. ``make handoff`` then
ran in that clone on E05's build with both GDS files and the partition's
views marked old (``-o``), after the top's three timing views had been
written by the views script, one corner a session (H05, 36 files): both
levels' GDS, LEF, Liberty by corner, netlists, SPEF and constraints, and
the spare lists, whose top list names the 26 reserved bits with their read
inputs. The top's views were read by no sign-off run.

8. Not done
-----------

No ATPG was run. The GDS files are not compared with R28d's.

9. CI
-----

``.ci/run`` from a fresh clone of d507302 with an empty HOME passed 11 of
11 steps in 13 min 41 s (``lock`` is not applicable there, since the clone
has no ``../shared`` beside it); the later commits change run records
alone.
