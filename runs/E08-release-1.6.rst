..
   ===========================================================================
   E08-release-1.6.rst : TILE_STALL in metal, make signoff and release runs
   ===========================================================================

E08: release 1.6 built and signed off as one command
====================================================

1. The run
----------

Commit 5e8beae was cloned into ``/work/e08``, beside ``../shared``,
``build/`` was pointed at an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran as one command (4 layout threads, sign-off
with 8 cores) from 02:56. Nothing was built beforehand. It took 2 h 48
min and ended with every step done and no error from make (its exit status
was not written down). The table gives the stages.

============================================================  ==========  ==========
Stage                                                         Start       Time
============================================================  ==========  ==========
Partition synthesis and flow to its GDS, GDS against E07's    02:56       1 min
Partition sign-off (S60)                                      02:57       30 min
Partition views, top base from synthesis to routing, digest   03:27       6 min
Metal stage (TILE_STALL), top GDS                             03:33       1 min
Top sign-off (S61; its DRC most of it)                        03:34       75 min
Own checks (C14)                                              04:49       55 min
============================================================  ==========  ==========

The partition's stages rebuilt release 1.5's layout: its stream equals
E07's in every record but the dates of its 240 library and structure
headers, which ``flow/lib/gds_digest.py`` reads as zero (SHA-256 without
dates 487f4227b15f... in both; E08's plain SHA-256 is that same value,
since its dates are zero, and E07's is 68f7b0870453..., which carries its
date). So the partition's GDS is not equal to E07's by plain SHA-256, only
but for the dates; its routed DEF is byte for byte E07's (``cmp``). From
this release on a stream carries no date, so the same layout gives the
same file. The top's base stages, built from the released RTL with
``eco/status_stall/rtl.patch`` taken out again, gave a synthesised netlist
and a routed DEF byte for byte E07's (``cmp``), equal to release 1.5's in
all seven sections of ``eco/base/demod_top.digest`` (E07)::

    same     die                 1 39409e41d8db0d3236b5c9b776f4b7d094704d33781f22358d9e34eae365bf35
    same     cells           82468 c529d68b67fd3e4a2c33019db9cf7cdcb4fda1d1f455efdd97cd43e11af66b48
    same     places          82468 fc6d57157a8fdfdf034e30c4f479775db6bd10924084c94ca00b342181c04a99
    same     pins              406 9090c752b8762c41988627e15ea3a4bc420abec1827f1799213b1dd002ade753
    same     connections     35287 df1f98c0a8205d3b0d1dc05f37e6ab5dbfab190edbac6e76d16fc0873f1d0898
    same     wires           35287 a5cb1a3d567e8190506b63a494ddf36cf8e14b30cb6168bb9ec37f9226686b81
    same     supplies            2 2bf6fa73abf4a434ba2e04802c4c792d1fd76cf608396362234ab597e6c7ea19
    BASE DIGEST PASS: 7 of 7 sections equal to eco/base/demod_top.digest

2. The change in metal
----------------------

The changed RTL (commit 58b3ad9) was synthesised as the base was, and the
register-paired comparison of the two netlists found the read-data bits 0
(the revision) and 2, and the two new registers. The patch netlist
(``eco/status_stall/patch.v``) takes the stall event from ``tile_valid`` and
the ``tile_ready`` port, and the clear from the register port's access
registers (``STATUS`` write accepted with bit 2 of the write data set). It
was mapped onto the spare kinds and proved equal to the changed netlist: 24
cells (11 NOR2, 7 NAND2, 3 inverters, 1 AOI21, 2 flip-flops), 2 logic levels
to the event register, 9 to the flag, none to the read input, which takes
the flag through a buffer. The plan and its result are given below.

============================================  ====================================================
Item                                          E08
============================================  ====================================================
Spares taken                                  34 from 8 clusters, none skipped, one plan
Flip-flops                                    spare_32_sdfrbpq_1_1 becomes u_out_queue/tile_stall,
                                              spare_43_sdfrbpq_1_1 becomes u_regfile/tile_stall_flag
Clock of both                                 ``clknet_leaf_55_clk`` (6 loads before)
Reset leaves taken                            ``core_reset_1_575`` (event) and ``core_reset_1_362``
                                              (flag), 7 loads each before, the room kept for a spare
Base pins rewired                             ``u_regfile/_1234_/A2`` (STATUS bit 2's read input,
                                              from its reserved tie), revision bit 0 retied
Buffers on nets over 150 um                   10 buf_4
Nets                                          34 new, 79 routed anew, 35,242 as they were
Cells                                         82,468 in the base, 0 changed, 0 added, 0 moved
Blockages                                     35 Metal2 landings removed, none added
Masks with changed shapes                     Metal1 to Metal5, Via1 to Via4 (the top's only)
============================================  ====================================================

The spares by kind and cluster are listed below (``spares_used.csv`` of
the stage, in the hand-off as ``demod_top.eco_spares.csv``).

=======  ===============================================================  =========================================
Cluster  Taken                                                            Still held (of that kind)
=======  ===============================================================  =========================================
11       2 buf_4, 3 nand2_1, 4 nor2_1                                     0 buf_4, 1 nand2_1, 0 nor2_1
12       2 buf_4, 1 inv_1, 3 nand2_1, 4 nor2_1                            0 buf_4, 3 inv_1, 1 nand2_1, 0 nor2_1
29       1 buf_4                                                          1 buf_4
32       1 buf_4, 1 sdfrbpq_1                                             1 buf_4, 1 sdfrbpq_1
35       1 buf_4, 1 inv_1, 1 nor2_1                                       1 buf_4, 3 inv_1, 3 nor2_1
38       1 buf_4                                                          1 buf_4
42       1 buf_4                                                          1 buf_4
43       1 a21oi_1, 1 buf_4, 1 inv_1, 1 nand2_1, 2 nor2_1, 1 sdfrbpq_1    1 a21oi_1, 1 buf_4, 3 inv_1, 3 nand2_1,
                                                                          2 nor2_1, 1 sdfrbpq_1
=======  ===============================================================  =========================================

Every touched cluster still holds its two buf_2, two inv_4, two o21ai_1,
the mux2_1 and the xor2_1; the spare check of C14 lists each cluster whole.
Timing through the patch, on wires estimated from placement before routing
and on the stage's own extraction after it, is given below. The worst path
is the ``tile_ready`` port (4.8 ns of input delay) to the event register.

==================================  ==============  ==============
Through the patch                   Estimate        Routed
==================================  ==============  ==============
Setup, slow corner                  +2.855 ns       +2.884 ns
Hold, fast corner                   +0.263 ns       +0.184 ns
Limit faults (slew at most 1.254)   0               0
Event register, setup               --              +2.884 ns
Flag register, setup                --              +5.696 ns
Read data bit 2, setup              --              +6.659 ns
Whole top, setup / hold             --              +1.022 / +0.072 ns
==================================  ==============  ==============

The worst routed path through the patch (``final.patch.setup.rpt`` of the
stage, slow corner), in part::

    Startpoint: tile_ready (input port clocked by clk)
    Endpoint: u_out_queue/tile_stall$_DFF_PP0_
         1    0.011    0.037    0.013    7.402 v tile_ready (in)
         4    0.131    0.110    0.165    7.567 v input180/X (sg13g2_buf_8)
         1    0.080    0.127    0.241    7.808 v spare_38_buf_4_2/X (sg13g2_buf_4)
         1    0.010    0.154    0.208    8.016 ^ spare_35_nor2_1_4/Y (sg13g2_nor2_1)
         1    0.124    0.211    0.336    8.352 ^ spare_35_buf_4_2/X (sg13g2_buf_4)
                       0.217    0.030    8.382 ^ u_out_queue/tile_stall$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                        11.267   data required time
                                         2.884   slack (MET)

3. Testbench
------------

The top's testbench is release 1.5's (the locked bench of release 1.3)
with additions. ``runs/E08-bench.diff`` is its diff from that file at
commit 639d414, with the one changed run of ``designs/demod_top.json``
(``git diff 639d414 5e8beae -- tb/demod_top_tb.sv designs/demod_top.json``):
250 lines added and 4 replaced (the ``ID`` constant, the workload's
``run_zone`` call, written out with a second thread that reads the
registers, the case list that gains ``tile_stall``, and the stall run,
which gains ``+then=tile_stall``, so the bench keeps twelve runs). The
checks of ``TILE_STALL`` are listed below.

==========================================  ==================================================================
Check                                       How
==========================================  ==================================================================
After reset                                 bit 2 reads 0 in every run's first ``STATUS`` read
No set with ``tile_ready`` high             bit 2 is 0 through and after the workload zone
Set                                         1 after the backpressure, deadline and stall runs
Latency                                     a read accepted one edge after the held edge reads 0, two edges
                                            after reads 1 (edges planned from the fft_late clock measurement)
Clear, and set and clear in one cycle       a clear one edge after the held edge leaves it set; two edges
                                            after, it clears; a write of 0 or of the other bits leaves it
Other ``STATUS`` bits                       writes of 0x4, ~0x4, 0 and 0xFFFFFFFF change bit 2 alone
Resets                                      ``rrst_n`` leaves it, ``rst_n`` clears it
``ID``                                      0x0DE40003
Every read                                  a model of the bit judges every ``STATUS`` read where it is decided
==========================================  ==================================================================

The new checks were seen to fail on scratch copies of the RTL: with the
clear winning over a set (``clear in the cycle of the set: STATUS 00030003,
TILE_STALL expected 1``) and with the flag cleared by the core reset alone
(``TILE_STALL set with no tile held since cycle 142660``, 11 errors).

Mutants. Sign-off's draw on the changed RTL is the same 50 mutants as
release 1.5's, with the same text for 12, 19 and 22 (only line numbers in
the two changed files moved). Each of the three was also run on a scratch
copy with the mutation made by hand (sign-off's bench check there).

* 12, ``rtl/top/top_measure.sv:79``, ``ready_seen[15]`` stuck at 1 in
  ``ready_rise``: ``last[3]`` then takes ``count[3] + 1`` at every edge of the
  measure clock while partition 3's ready flag of buffer 3 is low (8,191
  from cycle 51,739 to 56,921 in a probe of the workload). Release 1.5
  read ``MEASURE`` only after a zone and after late transforms, where that
  flag is set and the last real rise has restored the value. The workload
  now reads ``MEASURE`` and ``STATUS`` once a symbol, 2,000 cycles after the
  strobe: caught (``MEASURE fft cycles 8191 in symbol 1``).
* 19, ``rtl/top/top_gather_io.sv:36``, ``gth_req`` never reset: every core
  reset of release 1.5's bench spanned clock edges, and the first edge in
  reset loads ``in_valid``, which is 0, as the reset would. A difference
  reaches a reader only when the reset falls and rises between two edges of
  ``clk`` while ``gth_req`` is 1, which the ports allow in scan mode, where
  the reset synchroniser passes ``rst_n`` through. ``reset_clk`` now ends
  with a 3 ns core reset with ``scan_mode`` high during slot 0's gather,
  then a zone checked word by word: caught (a spurious first tile word).
* 22, ``rtl/common/clock_gate.sv:12``, ``SCE`` of partition 1's datapath
  gate (``u_ant1.u_datapath_gate.u_cell``) takes ``~scan_en``: it survives,
  and no test at the ports can tell it apart. With ``scan_en`` low the
  partition's datapath clock then runs freely. Every register on that clock
  (twiddle register, read path, atoms) feeds only ``gth_data``, which the
  free clock loads under ``stage_valid[7]``, and the atoms, which load under
  their own valids; the gate is open at every edge that those valids
  select (gather edges 2 to 8, and the whole of a transform), so an extra
  edge moves only values that no valid selects before they are loaded
  again. With ``scan_en`` high the mutant would gate the chains' shift,
  which the RTL does not have (its ``scan_out`` ports are tied to 0 until
  the chains are stitched in layout). It counts as a survivor.

============================================  ==============  ==============  ==============
Figure (top, sign-off)                        Release 1.5     Helper run      S61
============================================  ==============  ==============  ==============
Mutants caught, all                           27 of 30        29 of 30        29 of 30
Mutants caught, control                       14 of 20        14 of 20        14 of 20
Lines covered                                 97.226%         97.243%         97.243%
Branches covered                              96.941%         97.073%         97.073%
============================================  ==============  ==============  ==============

The control survivors (92, 96, 100, 108, 109, 111) are release 1.5's, and
no test was added for them.

4. Verdicts
-----------

::

    SIGNOFF PASS demod_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod_top: 31 passed; not applicable: rebuilt, faults, record

``lock`` passed at both levels. The top's ``frozen`` check started from
the rebuilt routed base (``build/demod_top/eco/final.def``), kept its base
layers, placement, pins, outline and ports, and excepted the two spare
flip-flops that the change renames (6 of 6 items, with the note
``placement: frozen.except allows 2 changes``). ``equiv`` proved the routed
netlist against the changed RTL's synthesis and ``rtl`` matched it to the
changed RTL (150 of 22,652 compare points on 20,000 random cycles, the
phasor generator's, as before). ``levels`` found the partition signed off
on this GDS (S60). The partition's own run S60 took 30 minutes, not 12 as
in E07, because development runs (S55 to S59) shared the machine; the
top's DRC took 75 minutes for the same reason. The table compares the
figures with release 1.5's (runs S49 and S50).

==========================================  ==================  ==================  ==================  ==================
Figure                                      S60, demod_ant      S61, demod_top      S49 (1.5)           S50 (1.5)
==========================================  ==================  ==================  ==================  ==================
Setup, functional, slow corner              +0.773 ns           +1.007 ns           +0.773 ns           +1.058 ns
Hold, functional, fast corner               +0.148 ns           +0.069 ns           +0.148 ns           +0.069 ns
Hold, shift, fast corner                    +0.118 ns           +0.100 ns           +0.118 ns           +0.100 ns
Standard-cell area                          186,186 um2         743,761 um2         186,186 um2         743,761 um2
Cells after synthesis                       10,235              26,246              10,235              26,211
Timed endpoints                             9,344               37,352              9,344               37,346
Static IR drop                              0.068%              0.081%              0.068%              0.081%
Power (sign-off's count, typical)           8.96 mW             50.59 mW            8.96 mW             50.57 mW
Clock latency, skew (slow)                  1.287, 0.080 ns     2.460, 0.155 ns     1.287, 0.080 ns     2.459, 0.154 ns
Lines, branches covered                     97.08%, 97.61%      97.243%, 97.073%    97.08%, 97.61%      97.226%, 96.941%
Mutants, all and control                    26 of 30, 18 of 20  29 of 30, 14 of 20  26 of 30, 18 of 20  27 of 30, 14 of 20
==========================================  ==================  ==================  ==================  ==================

The top's worst setup path is release 1.5's, ``tile_ready`` to
``u_out_queue/tile_data[59]``, 0.051 ns slower: the patch's buffer
``spare_38_buf_4_2`` is a new load on the port's input buffer. The change's
own paths at sign-off: event register +2.862 ns setup, flag +5.590 ns,
hold +0.196 and +0.370 ns (fast); recovery of the two at the slow corner
+6.723 and +6.672 ns.

5. Figures
----------

The project's own checks (C14) passed all 295 items on the changed layout:
flat timing 26, clock tree 3, channels 3, spares 11, gather round trip 9,
IR sum 2, idle power 6, scan shift 23, X propagation 31, gate enables 116,
antennas 65. The table compares the main figures with release 1.5's (C13).

==========================================  ======================  ======================
Figure                                      C13 (1.5)               C14 (1.6)
==========================================  ======================  ======================
Flat setup / hold, functional               +0.773 / +0.069 ns      +0.773 / +0.069 ns
Flat hold, shift (fast)                     +0.100 ns               +0.100 ns
Flat port slack, worst setup / hold         +3.167 / +0.327 ns      +3.167 / +0.327 ns
Core reset recovery, flat (slow)            +5.370 ns               +5.369 ns
Into u_ant0..3 through rst_n (slow)         +5.370 to +5.430 ns     +5.369 to +5.430 ns
Removal, flat (fast)                        +0.736 ns               +0.736 ns
Gather round trip                           9 stages, all met       9 stages, all met
Insertion slow / fast                       2.679 / 1.237 ns        2.680 / 1.237 ns
Register skew (slow), registers             0.189 ns, 12,257        0.190 ns, 12,259
IR summed VDD / VSS                         0.070% / 0.046%         0.070% / 0.046%
Channels, utilisation                       40.32 um, 52.1%         40.32 um, 52.1%
Antennas, both merged GDS                   no item                 no item
Top's own cells, idle                       2.207 mW                2.219 mW
Whole block, full load (typical)            40.629 mW               40.629 mW
Idle share                                  6.1%                    6.1%
The change's 34 cells, either window        --                      0.0044 mW
Scan: chains, flip-flops on them            21, 12,338              21, 12,338 (2 spares off)
==========================================  ======================  ======================

The power table's totals come from the timer's report with three
significant figures, so the block's full-load figure does not resolve the
change's 0.0044 mW (summed over its cells); the top's idle figure rose by
0.012 mW. The spare check judged the spares that remain after the change,
and counted STATUS bit 2's reserved input as taken (its read input now on
the net of ``spare_43_buf_4_1``); reach (145.2 um at the top) and the drive
mix are those of the base layers. Scan: the 21 chains keep their lengths
(16 of 320 or 321, 4 of 1,781 or 1,782, one of 81) and ports, every chain
shifted intact, and the two new registers are off the chains. Their cost
to scan test, counted structurally, is 192 stuck-at faults on the pins of
the change's 34 cells, 0.073% of the top's own 261,646; no ATPG was run.

6. Release runs and hand-off
----------------------------

Commit 1ccac6d (E08's ``runs/signoff.csv``) was cloned into
``/work/release16`` beside ``../shared`` with ``build/`` pointed at E08's
build folder, and each level's release run wrote to a folder of its own::

    SIGNOFF PASS demod_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults   (S62)
    SIGNOFF PASS demod_top: 32 passed; not applicable: rebuilt, faults                   (S63)

``lock`` and ``record`` were judged and passed at both levels (16 and 22
figures within 2% of the record). ``make handoff`` in the same checkout,
with every stage output held (``-o``), wrote the top's views from the
changed layout and 40 files (H07): release 1.5's 36 and the change's
spares, connections, nets and masks. Both GDS in the hand-off have the
SHA-256 that S60 and S61 judged (partition 487f4227b15f..., top
4f8589e5ae87...). In ``demod_top.spares.csv`` the 34 spares taken carry
their instance and new net, and STATUS bit 2's row its read input and new
net.

The digest of release 1.6's routed top after its change is committed as
``eco/base/demod_top.r16.digest`` (``make next-digest``), the base of the
next metal change. ``make trial-base`` on E08's build compared that top
with it (``BASE DIGEST PASS: 7 of 7 sections``), and the stamp check with
which ``make trial`` starts found the release's RTL to be the one that the
change was synthesised from. No trial was made.

7. Continuous integration
-------------------------

``.ci/run`` from a fresh clone of 5e8beae with an empty ``HOME`` passed 11
of 11 steps in 15 min 21 s (the machine was shared with E08).
From a fresh clone of c84ed6e (the documents of release 1.6) with an empty
``HOME`` it passed 11 of 11 steps in 13 min 23 s; the later commit only
adds this line and one sentence of the README.

8. Open and not checked
-----------------------

- Mutant 22 survives (section 3); the top's bench catches 29 of 30.
  The six control survivors are release 1.5's, and no test was added for
  them.
- The partition's GDS equals E07's only but for the dates in its headers,
  not by plain SHA-256, because E07 streamed with dates.
- The partition's own recovery on ``rst_n`` stays +1.466 ns against the
  second budget (6.28 ns input delay); flat into every partition it is
  +5.37 ns. The budget was not set again.
- The two new registers are outside scan test; the fault count is
  structural, and no ATPG was run.
- The development runs S55 to S59 were made on a copy of E07's build and on
  the working tree; only E08 and the release runs are of committed files
  into an empty build.
