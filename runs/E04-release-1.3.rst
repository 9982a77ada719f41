..
   ===========================================================================
   E04-release-1.3.rst : make signoff for release 1.3, and the release runs
   ===========================================================================

E04: release 1.3 built and signed off as one command
====================================================

1. The run
----------

Commit 660afaf was cloned into ``/work/release13``, beside ``../shared``
(so that sign-off judges ``lock``), ``build/`` was pointed at an empty
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran as one command (4
layout threads; sign-off with 8 cores). Nothing was built beforehand, and
no tag was read: the top's base stages were built from the released RTL
with ``eco/fft_late/rtl.patch`` taken out again.

The table below gives the stages and their start times.

============================================================  ==========  ==========
Stage                                                         Start       Time
============================================================  ==========  ==========
Partition synthesis and flow to its GDS                       05:43:48    1 min
Partition sign-off (S30)                                      05:44       12 min
Changed netlist, comparison, patch and proof                  05:56       1 min
Partition views, the top's base from synthesis to routing     05:57       6 min
Digest of the base, plan, estimate, routing, GDS              06:03       2 min
Top sign-off (S31)                                            06:05       56 min
Own checks (C11)                                              07:01       37 min
============================================================  ==========  ==========

2. The base
-----------

The partition's routed DEF and database and the top's synthesised netlist,
routed DEF and database came out byte for byte those of run E03 (compared
with ``cmp``). The top's routed base matched the committed digest
(``eco/base/demod_top.digest``)::

    BASE DIGEST PASS: 7 of 7 sections equal to eco/base/demod_top.digest

3. The change
-------------

The register-paired comparison found bits 0 and 1 of the read data register
different (the revision) and two registers without a partner. The patch
acts at bit 7 of the read data register and the two new registers, and was
proved equal to the changed netlist::

    patch levels: u_measure/fft_late$_DFF_PP0_ 11, u_regfile/access_rdata[7]$_DFFE_PP0P_ 9,
                  u_regfile/fft_late_flag$_DFF_PP0_ 8
    patch proved equal to the changed netlist: 91 cells

The table gives the spares that the change took, by kind. Revision bits 0
and 1 moved to the other cell of their tie pairs.

==================  ======  ============================================
Spare kind          Taken   Use
==================  ======  ============================================
NOR2                44      patch
NAND2               31      patch
Inverter            7       patch
AOI21               6       patch
OAI21               1       patch
Buffer (BUF2)       30      nets of the patch over 150 um
Flip-flop           2       ``u_measure/fft_late``, ``u_regfile/fft_late_flag``
All                 121     from 20 clusters
==================  ======  ============================================

They come from clusters 00 to 03, 06 to 12, 14, 15, 24 to 26 and 35 to 38,
the dense grid's first, and seven spares whose outputs held wires cover were
skipped over three plans. The clock gates of clusters 09 and 10 were opened
for the two flip-flops. The comparison with the base::

    cells: 83305 in the base, 0 changed, 0 added
    nets: 35462 in the base, 121 new, 276 with new wires, 0 of them outside the touched nets
    masks with changed shapes: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    blockages: 2 removed, none added
    DEF COMPARE PASS

The two blockages are the Metal2 obstructions over the revision cells taken
into use. Before routing, the estimate gave +1.077 ns setup and +0.207 ns
hold through the patch and no limit fault at half the kit's slew limit, and
after routing the flow read +0.947 / +0.078 ns for the whole top.

4. Verdicts
-----------

::

    SIGNOFF PASS demod_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod_top: 31 passed; not applicable: rebuilt, faults, record

``lock`` passed at both levels, and ``frozen`` at the top (base layers,
placement, pins, outline and ports of E03's routed top, the two renamed
spare flip-flops excepted; 2 cells added and 2 removed by name, 0 resized
or moved, 276 nets rerouted). ``equiv`` compared the layout with the
resynthesised release 1.3 RTL and ``rtl`` with the RTL. The following table
compares the figures with release 1.2's (runs S20 and S21).

==========================================  ==================  ==================  ==================
Figure                                      S30, demod_ant      S31, demod_top      S21, demod_top (1.2)
==========================================  ==================  ==================  ==================
Setup, functional, slow corner              +1.028 ns           +0.941 ns           +1.083 ns
Hold, functional, fast corner               +0.149 ns           +0.073 ns           +0.072 ns
Hold, shift, fast corner                    +0.103 ns           +0.082 ns           +0.082 ns
Standard-cell area                          188,716 um2         740,805 um2         740,805 um2
Cells after synthesis                       10,235              26,166              26,109
Static IR drop                              0.045%              0.118%              0.117%
Power (sign-off's count, typical)           9.10 mW             51.85 mW            51.78 mW
Lines, branches covered                     97.08%, 97.61%      97.217%, 96.934%    97.192%, 96.801%
Mutants caught, all and control             26/30, 18/20        27/30, 14/20        26/30, 14/20
==========================================  ==================  ==================  ==================

The top's worst setup path is bit 7 of the read data register, through the
base's read logic and the patch's last AOI21 and inverter. The cells after
synthesis are those of the changed RTL, which equivalence reads; the layout
keeps release 1.2's 83,305 cells. Top mutant 30, the survivor of releases
1.1 and 1.2, is caught by the slot-deadline runs; the survivors are 12, 19
and 22.

5. Testbench
------------

The top's testbench is release 1.2's locked testbench with additions: the
ID 0x0DE40002, eight error bits in place of seven, the run ``fft_late``
after ``reg_traffic``, and the runs ``deadline_late`` and ``deadline_early``
(run record B01) after ``strobe_late`` and ``strobe_early``, so that the
design file keeps its twelve runs. ``runs/E04-bench.diff`` is its diff from
release 1.2's file (372 lines added, 23 changed, each of those for the ID or
the error width). The checks of ``fft_late``: the flag reads 0 after reset
and before each late transform, it is set two cycles after the count
reaches 5,400, a clear one cycle after the set clears it, a clear in the
set's own cycle leaves it set, it reads 0 after a core reset, and the ID
reads 0x0DE40002. With the set/clear priority flipped, or the flag one
cycle late, in scratch copies of the RTL, the testbench failed.

6. Own checks
-------------

``make checks`` of commit 660afaf ran as the last step of E04 (C11)::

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

268 items, none failed. Flat across both levels in both modes: setup +0.941
ns (functional, slow corner), hold +0.073 ns (functional, fast) and +0.082
ns (shift, fast); every partition port has positive flat slack in all four
instances (worst +2.412 ns setup at ``rst_n``, u_ant3, and +0.288 ns hold
at ``ctl_full[3]``, u_ant0). Flat insertion 2.572 ns slow and 1.122 ns
fast, top register skew 0.303 ns (0.299 ns in release 1.2), 9 register
stages in every gather, every one met, summed IR drop 0.324% (VDD) and
0.047% (VSS), no antenna item in either level's merged GDS with only
diodes counted, idle share 7.7%.

The table compares the power of the top's own standard cells with release
1.2's (C10), at the typical corner. The power table's block totals come
from the timer's group totals, given to three significant figures, so the
cell-by-cell sums (``branches.tsv``) are given as well.

=====================================  ==========  ==========  ==========
Top's own standard cells (mW)          C10 (1.2)   C11 (1.3)   Change
=====================================  ==========  ==========  ==========
Full load, power table                 11.544      11.544      +0.000
Full load, summed cell by cell         11.514      11.571      +0.057
Idle, power table                      2.844       2.893       +0.049
Idle, summed cell by cell              2.846       2.892       +0.046
The change's 121 cells, full load      --          0.015       --
The change's 121 cells, idle           --          0.014       --
=====================================  ==========  ==========  ==========

Both stay within 0.1 mW of release 1.2's, and the whole block at full load
is 41.829 mW by the table and 41.886 mW with the cell-by-cell sum, against
41.829 mW. Release 1.2's targets (2.65 mW idle, 41.237 mW full load) stay
missed by the base.

Scan: 12,336 scan flip-flops lie on the 21 chains, whose lengths are those
of C10 (16 partition chains of 320 or 321, four top chains of 1,780 or
1,781 and one of 81), and every chain shifted intact; the scan ports are
the base's (``frozen`` ports and pins). The two new registers are spare
flip-flops off the chains, so the change's cells are outside scan test::

    the change's 121 spare cells hold 678 stuck-at faults on their pins, 0.259% of the top's own
    261504; their flip-flops are off the chains, so these are counted as outside scan test

This is a count of the faults on the cells' pins, not an ATPG result; some
of them (the final AOI21 and inverter on bit 7 of the read data) could be
observed through the scan flip-flop that they feed.

7. Not done
-----------

No ATPG was run for the change's
cells. The GDS files are not compared with E03's (their stream time stamps
differ); the databases and DEF are. The top's own views for the hand-off
were written after sign-off and not read by any sign-off run.

8. Release runs
---------------

The record was committed as 871425e, the clone was brought to that commit,
and ``signoff run signoff/LEVEL.toml --release`` ran on E04's build, each
into a folder of its own (``build/signoff/LEVEL_release``), with no make
call between E04 and them::

    SIGNOFF PASS demod_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults      (S32)
    SIGNOFF PASS demod_top: 32 passed; not applicable: rebuilt, faults                      (S33)

``lock`` and ``record`` passed at both levels (16 and 22 record items), and
S33's ``frozen``, DRC (1,046 s) and LVS passed on the same GDS that S31
signed off. ``make handoff`` then ran on E04's build with both GDS files and
the change's layout marked old (``-o``), so that nothing was streamed or
routed again (H04, 40 files): both levels' GDS, LEF, Liberty by corner,
netlists, SPEF and constraints, the spare lists (``demod_top.spares.csv``
marks the 121 spares taken, with their new nets) and the change list
(``demod_top.eco_spares.csv``, ``eco_connections.tcl``, ``eco_nets.txt``,
``eco_masks.rpt``). The top's views were written from the changed layout
for the hand-off and read by no sign-off run.

9. CI
-----

``.ci/run`` from a fresh clone of 17a7f88 with an empty HOME passed 10 of
10 steps in 10 min 55 s; the later commits change this record alone.
