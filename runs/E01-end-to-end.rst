..
   ===========================================================================
   E01-end-to-end.rst : make signoff from a clean checkout, as one command
   ===========================================================================

E01: the whole build and sign-off as one command
================================================

1. The run
----------

Commit 1fed7c1 was cloned into a new folder, ``build/`` was pointed at an
empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran as one command
(4 layout threads, the Makefile's default; sign-off with 8 cores). Nothing
was built beforehand. The times below are the log's time stamps.

A first attempt with ``SIGNOFF_FLAGS="--record --release"`` stopped after
36 seconds, before any sign-off check: ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``. A release
run compares with the committed record, so the record is written by this run
and the release runs follow from the commit that holds it (runs S12, S13).

==========================================  ==========  ==========
Stage                                       Start       Time
==========================================  ==========  ==========
Partition synthesis                         14:26:05    3 s
Partition floorplan to ECO (6 stages)       14:26:08    22 s
Partition GDS merge                         14:26:30    8 s
Partition sign-off (S10)                    14:26:38    11 min 7 s
Partition timing views (3 corners)          14:37:47    5 s
Top synthesis                               14:37:52    6 s
Top floorplan, placement                    14:37:58    12 s
Top clock tree and repair                   14:38:10    24 s
Top routing                                 14:38:34    3 min 26 s
Top ECO (two rounds)                        14:42:00    3 min 19 s
Top GDS merge with the partitions           14:45:19    15 s
Top sign-off (S11)                          14:45:34    57 min 51 s
Own checks (C05)                            15:43:31    13 min 40 s
Whole command                               14:26:04    91 min 7 s
==========================================  ==========  ==========

2. Reproduction
---------------

The rebuild is bit for bit the layout that was built stage by stage in the
working tree at the same thread count: the partition's DEF after the ECO
equals that of run R20, and the top's routed DEF that of run R21 (``cmp``).
The top's ECO then took two rounds (commit c0611ee), so its final layout is
R21 with the second round's 220 rerouted nets.

3. Verdicts
-----------

The sign-off runs inside E01 are named S10 (partition) and S11 (top), and
the own checks C05::

    14:37:45 SIGNOFF PASS demod_ant: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    15:43:25 SIGNOFF PASS demod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in a clone that has no ``../shared`` beside it, and
``record`` because the run wrote the record (``--record``). The project's own
checks (``make checks``)::

    flat_timing: 18 passed, 0 failed
    clock_tree: 3 passed, 0 failed
    channels: 3 passed, 0 failed
    gather_round_trip: 9 passed, 0 failed
    ir_sum: 2 passed, 0 failed
    idle_power: 5 passed, 0 failed
    scan_shift: 23 passed, 0 failed
    xprop: 31 passed, 0 failed

==========================================  ==================  ==================
Figure                                      S10, demod_ant      S11, demod_top
==========================================  ==================  ==================
Setup, functional, slow corner              +0.616 ns           +0.409 ns
Hold, worst (mode, fast corner)             +0.096 ns (shift)   +0.063 ns (func)
Die area                                    1,432,345 um2       7,391,278 um2
Standard-cell area                          186,930 um2         740,542 um2
Cells after synthesis                       10,235              26,229
IR drop                                     0.039%              0.112%
Clock latency, skew (slow)                  1.084, 0.050 ns     2.580, 0.370 ns
Line and branch coverage                    97.1%, 97.6%        97.2%, 96.8%
Mutants caught (all, control)               86.7%, 90.0%        90.0%, 70.0%
DRC, LVS                                    clean               clean
==========================================  ==================  ==================

The top's worst paths in S11 (functional mode)::

    setup, slow corner   +0.409 ns  u_measure/last[0][0]          -> u_regfile/access_rdata[0]
    setup, slow corner   +0.570 ns  tile_ready (port)             -> u_out_queue/tile_data[54]
    hold, fast corner    +0.063 ns  u_regfile/map0_wdata[1]       -> u_map0/u_mem (SRAM data input)
    hold, fast corner    +0.067 ns  u_regfile/map0_wdata[2]       -> u_map0/u_mem

The figures were committed as ``runs/signoff.csv`` (commit 6411588).
``make handoff`` then collected both levels' views from this build in 16
seconds (H01): GDS, LEF, Liberty at three corners, netlist, SPEF at three
corners, and the constraints as committed and as resolved at each corner.

4. Release runs
---------------

From a clean checkout of commit 6411588 (the record of E01) on E01's build,
``signoff run signoff/LEVEL.toml --release`` ran for each level, the
partition first, each with its own output folder:

    15:57:22 SIGNOFF PASS demod_ant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    16:18:52 SIGNOFF PASS demod_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both ``record`` checks passed: every main figure lay within the release bar
of the record (22 items for the top). The partition's run took 7 minutes and
the top's 21. Sign-off's notes on the top's release run: its DRC did not run
the kit's extra rules ("a release of over 10,000 cells"; run S11 ran them,
in 58 minutes, clean), and it read the partition as a black box that had
passed in S10.
