..
   ===========================================================================
   E09-release-1.7.rst : area recovery of the top, shorter spine, release runs
   ===========================================================================

E09: release 1.7, the top's area recovered and its spine shortened
==================================================================

1. Area before the change
-------------------------

Release 1.6's top (run E08, commit 5e8beae) holds 743,761 um2 of standard
cells over a spine of 116 rows, 63.6% of the rows' area. The table gives
its synthesis area by unit (the RTL of release 1.6, as ``equiv`` read it)
and the routed layout's area by kind, from ``flow/lib/area_kinds.py``
(``runs/area_r16.csv``), which sorts every placed cell by its name and
counts the LEF's size, as sign-off's ``cell_area_um2`` does (743,760.7 um2).

================  ===========  ===================  ===========
Synthesis unit    Area (um2)   Routed kind          Area (um2)
================  ===========  ===================  ===========
u_out_queue       256,355      flip-flops           457,740
u_pilot           113,515      logic                186,174
u_users (SRAM)    50,734       clock tree           26,227
u_phasor          37,769       reset tree           13,125
u_map0, u_map1    28,234 each  repair buffers       31,066
u_sequencer       20,947       hold buffers         5,828
u_regfile         20,405       antenna diodes       3,631
u_sample_delay    19,663       spares               17,277
u_gather_io       15,536       ties, revision       2,693
other units       41,912       total                743,761
================  ===========  ===================  ===========

The synthesis areas add up to 633,306 um2, the SRAM macros' 107,202 um2
among them; the routed total counts standard cells alone. Flip-flops are
62% of the routed area, and 4,342 of the top's 7,208 are
the output queue's: 29 entries of 144 bits and the output register. Every
flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1, 63.5 um2), so each costs
63.5 um2 before its share of the clock, reset and scan-enable trees, which
the kit's fanout limit of 8 builds at about one buffer for eight loads each.
The queue's depth is fixed by the credit loop: a probe of the workload with
28 entries gave tiles 13 and 12 cycles apart in turn (``tile_cycles`` 13),
with 27 also 13 and with 26 14, so 29 is the least that streams at 12
cycles a tile (specification, section 3.7). What the queue stores per entry
was not fixed: 16 of its 144 bits are the tag, which is the same for the
twelve words of a tile but for the position and the field that the position
selects.

2. Attempts
-----------

The target of the release is at most 670,000 um2 of the top's standard
cells and at least 10% below release 1.6 (669,385 um2), with a die of at
most 7,200,000 um2. The die is met with a spine of at most 99 rows; the
area was tried three ways, each judged on the routed top of a development
build (run records R30 to R33, the partition of E08 in place).

=======================================  ==========  ==========  ==========  ==========
Figure                                   R30         R31         R32         R33
=======================================  ==========  ==========  ==========  ==========
One tag a tile in the queue              yes         yes         yes         yes
Spine row use (floorplan)                0.65        0.65        0.65        0.65
Clock leaves, sinks                      8           16 (1)      8           8
Clock slew aimed at (ps)                 84          84          120         120
Pilot: register after rounding           no          no          no          yes
Top standard cells (um2)                 708,425     708,128     704,156     701,358
Clock tree (um2)                         23,291      23,036      20,615      20,744
Spine routed utilisation                 74.4%       74.3%       73.9%       73.6%
Setup / hold after the ECO (ns)          +1.091      +1.226      +1.103      +0.851
                                         / +0.072    / +0.082    / +0.090    / +0.078
Global route overflow, DRC after route   0, 0        0, 0        0, 0        0, 0
=======================================  ==========  ==========  ==========  ==========

(1) The kit's fanout limit of 8 binds the leaves, so a cluster size of 16
built the same tree (fanout 8 at 749 leaves); R31 is not counted as an
attempt.

Each build was read at global route before its detailed routing was taken
as a result: no overflow was left after the router's congestion passes, and
the tightest gcells stood at 128% to 134% of what detailed routing fills
over 1.2% to 1.4% of the die (release 1.6's top: 128% over 0.6%), all in the
spine. In R32 and R33, whose reports were kept, the worst setup
paths after the ECO are the ``tile_ready`` port to the output queue's load
enables (+1.103 and +0.851 ns); the pilot engine's new multiplier path,
the worst at synthesis, is not among them after repair. No build needed a
second run to route.

Attempt 1 (R30). The queue keeps the tile word alone in its 29 entries, and
one tag a tile in three tag slots (specification, section 3.7): 396
flip-flops and their share of the read multiplexer fewer, 22,417 um2 at
synthesis. The spine is derived at a row use of 0.65 (97 rows). Result
708,425 um2, 4.7% below release 1.6.

Attempt 2 (R32). The clock tree had aimed at the libraries' 84 ps on every
clock pin, so its leaves of eight loads were drive-8 buffers (597 of
1,131 in R31). Sign-off allows 150 ps at the typical corner; at an aim of
120 ps the leaves are mostly drive-4 (891 drive-4, 268 drive-8 in R32). Result 704,156
um2, 5.3% below.

Attempt 3 (R33). The pilot engine's pre-adders feed the multipliers in the
term's own cycle, and the rounded terms wait one register before the sum,
so every user-table request keeps its cycle with 62 flip-flops fewer
(specification, section 3.6). Result 701,358 um2, 5.7% below, with setup
+0.851 ns after the ECO (the multiplier path from the term registers is
now the worst at synthesis, 0.09 ns to spare on its estimate).

What limits it. Of the 701,358 um2, the queue's 3,712 entry flip-flops and
the output register's 144 hold 245,000 um2 at the least depth that streams
at 12 cycles, and every flip-flop must be scanned (the requirements' full
scan), so neither a smaller cell nor a latch array was open. The clock,
reset and scan-enable trees follow the flip-flop count under the fanout
limit of 8. Spares (17,404 um2) are the plan's and not part of the saving.
The remaining units were looked at for a change that keeps every result
and every cycle at the ports, and none was found that saves more than a
few thousand um2: the pilot engine's three multipliers (about 10,000 um2
each) are the fewest that take one antenna a cycle for both pilot pairs of
a tile in its 12 cycles, and the sample delay's three stages, the phasor
generator's pipeline and the register file's registers are each set by the
schedule or the register map. Reaching 669,385 um2 would take about 32,000
um2 more, some 500 flip-flops with their logic and trees. The area target
stays missed with its best figure, 701,358 um2 (5.7% below release 1.6); the
die target is met.

3. The run
----------

Commit 62fc6b8 was cloned into ``/work/rel17``, beside ``../shared``,
``build/`` was pointed at an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran as one command (4 layout threads, sign-off
with 8 cores) from 07:41:14 UTC and ended at 09:48:13 UTC (2 h 07 min)
with exit status 0, which the run's script wrote down. The table gives the
stages; the partition's, from synthesis to GDS, took 40 seconds.

============================================================  ==========  ==========
Stage                                                         Start       Time
============================================================  ==========  ==========
Partition synthesis and flow to its GDS, DEF and GDS checked  07:41       1 min
Partition sign-off (S65)                                      07:42       9 min
Partition views, top from synthesis to routing, top GDS       07:51       3 min
Top sign-off (S66; its DRC most of it)                        07:54       62 min
Own checks (C15)                                              08:56       52 min
============================================================  ==========  ==========

The partition was rebuilt from its committed sources. Its routed DEF has
the SHA-256 of ``eco/base/demod_ant.def.sha256`` (2f778a813f15..., E08's
and E07's), and its GDS is E08's stream byte for byte (plain SHA-256
487f4227b15f..., ``gds_digest.py --plain``: ``GDS EQUAL``), so its views,
outline and port budgets are release 1.5's. The top's routed DEF is byte
for byte that of the development build R33 (``cmp``).

4. Verdicts
-----------

::

    SIGNOFF PASS demod_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``lock`` passed at both levels. The top's configuration has no ``frozen``
table: it is a new base. ``equiv`` proved the routed netlist against the
synthesised one, and ``rtl`` matched it to the RTL (139 of 5,394 compare
points of the partition's multiplier and 151 of 21,269 of the top's phasor
generator on 20,000 random cycles). ``levels`` found the partition signed
off on this GDS (S65). The table compares the figures with release 1.6's
(runs S60 and S61).

==========================================  ==================  ==================  ==================  ==================
Figure                                      S65, demod_ant      S66, demod_top      S60 (1.6)           S61 (1.6)
==========================================  ==================  ==================  ==================  ==================
Setup, functional, slow corner              +0.773 ns           +0.853 ns           +0.773 ns           +1.007 ns
Hold, functional, fast corner               +0.148 ns           +0.081 ns           +0.148 ns           +0.069 ns
Hold, shift, fast corner                    +0.118 ns           +0.091 ns           +0.118 ns           +0.100 ns
Standard-cell area                          186,186 um2         701,358 um2         186,186 um2         743,761 um2
Die area                                    1,432,345 um2       7,173,887 um2       1,432,345 um2       7,391,278 um2
Cells after synthesis                       10,235              25,669              10,235              26,246
Registers                                   1,283               6,747               1,283               7,208
Timed endpoints                             9,344               35,051              9,344               37,352
Static IR drop                              0.068%              0.079%              0.068%              0.081%
Power (sign-off's count, typical)           8.96 mW             49.85 mW            8.96 mW             50.59 mW
Clock latency, skew (slow)                  1.287, 0.080 ns     2.315, 0.250 ns     1.287, 0.080 ns     2.460, 0.155 ns
Clock slew at registers (typical)           58 ps               126 ps              58 ps               78 ps
Lines, branches covered                     97.08%, 97.61%      97.286%, 97.153%    97.08%, 97.61%      97.243%, 97.073%
Mutants, all and control                    26 of 30, 18 of 20  29 of 30, 15 of 20  26 of 30, 18 of 20  29 of 30, 14 of 20
FFT, round trip, tile (cycles)              5,186, 9, --        5,182, 9, 12        5,186, 9, --        5,182, 9, 12
==========================================  ==================  ==================  ==================  ==================

The top's worst setup path is, as in release 1.6, the ``tile_ready`` port
(4.8 ns of input delay) to the output register's load enable, now
``u_out_queue/tile_data[81]``: +0.853 ns, 0.154 ns less than release 1.6's
and within the +0.3 ns that the top keeps for a metal change. The flow
repairs setup to +0.40 ns on its own extraction, so paths above that are
left as placed; why this one lost 0.154 ns was not analysed. The clock
skew of 0.250 ns is sign-off's figure (0.155 ns in release 1.6); the
project's clock-tree check gives the top's register skew in section 6. The
clock slew at the registers, 126 ps at the typical corner with the aim of
120 ps, is within sign-off's 150 ps.

Mutants and coverage. The locked testbench catches 29 of 30 mutants of all
the top's logic and 15 of 20 of its control logic. The all-logic survivor
is mutant 22, the test enable of partition 1's datapath clock gate
inverted, as in release 1.6 (argument in run record E08). The control
survivors are release 1.6's by their text: ``ant_capture.sv:81``
(``extra_seen`` stuck at 0), ``top_sequencer.sv:192`` (``deadline[18]``
stuck at 1), ``ant_gather.sv:106`` (the quiet count's compare stuck at 1),
``ant_fft_ctrl.sv:215`` (``written`` never reset) and
``ant_capture.sv:172`` (``strobe`` inverted); release 1.6's sixth,
``reset_sync.sv:16`` (``u_core_sync.first`` never reset), is not in this
draw. No new survivor and no uncovered point came with the change: the
only uncovered points of the queue and the pilot engine are release 1.6's
four saturation branches of the pilot sums (``top_pilot.sv`` lines 422 to
431, 417 to 426 in release 1.6), which the workload's sums never reach
(lines 97.286%, branches 97.153%, against 97.243% and 97.073%). The testbench is locked in this release, so
no test was added for the survivors.

5. Function of the changed units
--------------------------------

``checks/unit_compare.py`` (C15) holds the queue and the pilot engine to
release 1.6's units, kept as ``tests/units/ref/*_r16.sv``. The queues
gave no mismatch in three random runs of 200,000 cycles (about 57,000
words out and 4,800 tiles each, the queue full in 6,273 to 7,001 cycles),
and in the twelve runs of the top testbench release 1.6's queue and pilot
engine, fed from the design's own units' inputs, matched them in 36,374
tile words and 10,154 user-table requests.
The check's probe, a copy of the queue with two tag slots, fails it with
6,044 mismatches. On the development tree, the pilot comparison failed when
the sum took its flags from the rounding register instead of the added one
(a scratch copy), and the queue comparison failed with the read of the
slot number and the frame count swapped (a scratch copy). A design review
of the changed plan simulated the queue with the assembler over 22,660
words with stalls until every credit was taken, slot starts and a reset
within a tile, every tag as release 1.6 gives it (doc/design_review.rst,
section 10).

6. Figures
----------

The project's own checks (C15) passed all 314 items: flat timing 26,
clock tree 3, channels 4, spares 11, gather round trip 9, IR sum 2, idle
power 8, scan shift 23, X propagation 31, unit comparison 16, gate enables
116, antennas 65. The table compares the main figures with
release 1.6's (C14).

==========================================  ======================  ======================
Figure                                      C14 (1.6)               C15 (1.7)
==========================================  ======================  ======================
Flat setup / hold, functional               +0.773 / +0.069 ns      +0.773 / +0.081 ns
Flat hold, shift (fast)                     +0.100 ns               +0.091 ns
Flat port slack, worst setup / hold         +3.167 / +0.327 ns      +3.284 / +0.260 ns
Core reset recovery, flat (slow)            +5.369 ns               +5.377 ns
Into u_ant0..3 through rst_n (slow)         +5.369 to +5.430 ns     +5.377 to +5.430 ns
Removal, flat (fast)                        +0.736 ns               +0.717 ns
Gather round trip                           9 stages, all met       9 stages, all met
Insertion slow / fast                       2.680 / 1.237 ns        2.603 / 1.111 ns
Register skew (slow), registers             0.190 ns, 12,259        0.360 ns, 11,798
IR summed VDD / VSS                         0.070% / 0.046%         0.070% / 0.045%
Channels, partition utilisation             40.32 um, 52.1%         40.32 um, 52.1%
Spine utilisation (routed rows)             63.6% (116 rows)        73.6% (97 rows)
Spare reach, top                            145.2 um                138.7 um
Antennas, both merged GDS                   no item                 no item
Top's own cells, idle                       2.219 mW                2.015 mW
Top's own cells, full load                  10.836 mW               10.137 mW
Whole block, full load (typical)            40.629 mW               39.928 mW
Whole block, full load (fast)               50.670 mW               49.869 mW
Idle share                                  6.1%                    5.7%
Scan: chains, flip-flops on them            21, 12,338 (2 spares    21, 11,879 (every
                                            of the change off)      functional one)
==========================================  ======================  ======================

Flat timing and budgets. Flat setup is the partition's own worst path, as
in release 1.6; flat hold improved at the fast corner. Every partition port
keeps positive flat slack in every instance under the second budget, which
the partition's views carry unchanged; ``runs/port_budgets.rst`` (``make
budget-table``) gives the first and second budgets of every port with the
flat slack in each instance from C03 and from C15, the new placed contexts.
The register skew rose from 0.190 to 0.360 ns: the top's registers now
arrive from 2.341 to 2.603 ns at the slow corner (2.517 to 2.680 ns in
release 1.6), the latest behind the user port's gate, and the partitions'
from 2.243 to 2.366 ns. Every path meets setup and hold with it.

Scan. The top's four ``clk`` chains hold 1,666 or 1,667 flip-flops (1,781
or 1,782 in release 1.6) and its ``rclk`` chain 81; the partitions' chains
are release 1.5's. Every functional flip-flop is on a chain, the two
``TILE_STALL`` registers among them, and the 88 spare flip-flops are off
them. Release 1.6 left 192 stuck-at faults on the pins of its change's 34
cells (0.073% of the top's own 261,646, a structural count) to the
functional tests; in release 1.7 that logic is synthesised and scanned, so
no fault is left outside scan test by that count. No ATPG was run.

7. Power by unit
----------------

The top's own cells at full load drew 0.649 mW less summed cell by cell
(0.699 mW in the power table) and 0.207 mW less in the idle window. The
clock tree gives 0.525 and 0.207 mW of it, with its smaller leaves and the
queue's 396 clock pins fewer, and the pilot engine 0.147 mW at full load;
no unit draws more than 0.016 mW above release 1.6's. The table is
``runs/power_units.rst`` (``make power-units``, the idle-power check's cell
tables of C14 and C15).

.. include:: power_units.rst

8. Release runs, hand-off and the next base
-------------------------------------------

Commit db6ffed (E09's ``runs/signoff.csv``) was cloned into
``/work/release17`` beside ``../shared`` with ``build/`` pointed at E09's
build folder, and each level's release run wrote to a folder of its own::

    SIGNOFF PASS demod_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults   (S67)
    SIGNOFF PASS demod_top: 31 passed; not applicable: frozen, rebuilt, faults           (S68)

``lock`` and ``record`` were judged and passed at both levels (16 and
22 figures within 2% of the record). ``make handoff`` in the same
checkout, with both GDS and both routed DEFs held (``-o``), wrote 36 files
(H08): both levels' GDS, LEF, Liberty by corner, netlist, SPEF and SDC, and
the spare lists. Both GDS in the hand-off have the SHA-256 that S65 and
S66 judged (partition 487f4227b15f..., top c86a787729a4...).

The digest of release 1.7's routed top is committed as
``eco/base/demod_top.r17.digest`` (``make next-digest``), the base of the
next metal change, which ``make metal`` and ``make trial`` now read. ``make
trial-base`` on E09's build compared the top with it::

    BASE DIGEST PASS: 7 of 7 sections equal to eco/base/demod_top.r17.digest

and the same comparison of release 1.6's routed top failed in every
section (``BASE DIGEST FAIL: 0 of 7``). Release 1.5's and 1.6's digests
are no longer read and were removed.

The pictures in the README and ``runs/`` were drawn from E09's databases in
the same checkout (``make layout-picture-LEVEL``, ``make picture-LEVEL``); the
partition's two pictures are byte for byte the ones before.

``.ci/run`` from a fresh clone with an empty ``HOME`` passed 11 of 11
steps at 62fc6b8 in 12 min 26 s, during E09's top sign-off. At c0814f4, the
commit that documents the release, it passed 11 of 11 in 12 min 14 s.

9. Open
-------

- The area target is missed: 701,358 um2, 5.7% below release 1.6, against
  at most 669,385 um2 (section 2).
- ``ID`` reads 0x0DE40003 as in release 1.6, not 0x0DE40004, because the
  testbench of release 1.6, which this release may not change, checks that
  value at five places; releases 1.6 and 1.7 can't be told apart by the
  register, and their top scan chains differ (design review Z1).
- Mutant 22 of the top survives, and five control mutants, all release
  1.6's; no test can be added while the testbench is locked.
- The partition's own ``rst_n`` recovery (+1.466 ns against its second
  budget) is release 1.5's, unchanged with the partition.
- The top's setup slack fell to +0.853 ns (+1.007 ns in release 1.6) and
  its register skew rose to 0.250 ns in sign-off's figure, both within
  their bars.
- Not checked: metal density, glitch power, the SRAMs' insides and built-in
  test, the partitions' insides at the top's DRC and LVS, the chip grid's IR
  drop; no ATPG (fault figures are structural counts).

