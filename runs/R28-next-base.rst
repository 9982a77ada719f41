..
   ===========================================================================
   R28-next-base.rst : power and spares of release 1.4's base
   ===========================================================================

R28: power and spares of the next base
======================================

1. Causes
---------

Release 1.3 (run C11) missed release 1.2's two power targets: the top's own
standard cells drew 2.893 mW in the idle window (at most 2.65 mW) and the
whole block 41.829 mW at full load (at most 41.237 mW). The power check's
table by clock branch showed two causes in the top. The 40 spare clusters'
clock gates took the free clock's tree to both ends of the spine (run
record R26), and the measurement unit's one gate stayed open through the
idle window, because each transform count runs for 8,191 cycles after the
transform starts and the idle window opens less than that after the last
one. The partitions' repair growth of release 1.2 (run record R24) was the
third candidate.

2. Builds
---------

Four development builds of both levels were made, each from synthesis to
the routed ECO stage with 4 layout threads, and measured by the power check
with ``CHECK_STAGE=eco/final``, which times each level on its own
extraction (the check's ``parasitics`` item fails for that reason, so these
figures are not sign-off's). Build D was made from the files of commit
bbc8015; A to C from working copies before the commits.

- A: every spare input tied low, the flip-flops' clock and reset too, and
  the output landings, on release 1.3's cluster grid (200 x 220 um).
- B: A with clusters centred on a 160 x 180 um grid and the top's setup
  repair aiming at +0.4 ns.
- C: B with the measurement unit's second gate and ``repair_timing
  -recover_power 100`` after setup repair at both levels (0.6 ns kept).
- D: B with the second gate, the reserved read inputs fixed and dont-touch
  and the landings on tall pin crossings, without power recovery.

The reference is release 1.3 rebuilt from commit 871425e (its base and its
metal change), measured the same way. On it the method reads 0.08 mW more
than run C11 on sign-off's extraction for the top's idle figure (2.969
against 2.893 mW) and 0.70 mW more for the block's cells at full load
(38.240 against 37.544 mW), so the builds below compare with this column,
not with C11.

3. Figures
----------

The table gives the power check's figures at the typical corner and the
flow's own worst slack after the ECO stage.

==================================  ============  ============  ============  ============  ============
Figure                              Release 1.3   A             B             C             D
==================================  ============  ============  ============  ============  ============
Top's own cells, idle               2.969 mW      2.626 mW      --            2.246 mW      2.094 mW
Free clock branch, idle             2.252 mW      2.008 mW      --            1.939 mW      1.792 mW
Measurement unit's gates, idle      0.539 mW      0.545 mW      --            0.231 mW      0.234 mW
Top's own cells, full load          11.768 mW     11.701 mW     --            10.809 mW     10.734 mW
Partitions' cells, full load        26.472 mW     25.540 mW     --            25.535 mW     25.611 mW
Spare cells, full load              0.277 mW      0.0003 mW     --            0.0003 mW     0.0003 mW
Top's setup / hold slack            +1.085 /      +0.050 /      +0.509 /      +0.406 /      +0.909 /
                                    +0.076 ns     +0.078 ns     +0.078 ns     +0.081 ns     +0.080 ns
Partition's setup / hold slack      +1.053 /      +0.549 /      +0.427 /      +0.478 /      +0.789 /
                                    +0.145 ns     +0.142 ns     +0.148 ns     +0.148 ns     +0.151 ns
==================================  ============  ============  ============  ============  ============

B's power was not measured. The partitions' figures are all four together.
The release 1.3 column's slack is its base's, before the metal change.

4. Findings
-----------

Spare clocking. With no spare on a clock, the spare cells draw 0.3 uW at
full load in both levels together (leakage), against 0.277 mW (0.226 mW in
the top, 0.051 mW in the partitions) in release 1.3, whose 40 spare clock
gates drew 2 to 4 uW each. In D the free branch's idle
power is release 1.1's (1.792 against 1.793 mW); A and C read 2.008 and
1.939 mW, so the tree's build alone moves it by about 0.2 mW.

Measurement gate. Behind its own gate, the unit's flag copies, captured
times and round trip stop between flag changes, and the unit's idle power
falls from 0.545 to 0.234 mW. The counts keep their gate, since the next
ready flag captures them at any time; they run in the idle window as
before. At full load the capture registers are clocked only around the
partitions' flag changes, which takes about 0.9 mW off the top's cells with
the other changes of B.

Partitions. The rebuilt partition draws 0.86 mW less in all four than
release 1.3's on the same method (25.611 against 26.472 mW), of which
0.051 mW is its six spare flip-flops' clock; the rest is the partition's
own repair and tree, which come out smaller on this build.

Partition repair. Power recovery after setup repair resized 319 cells of
the partition and 4,310 of the top, but the partitions' figure moved by
0.005 mW and the block's by about 0.1 mW, within the check's resolution,
while the top lost 0.5 ns and the partition 0.3 ns of setup slack. It is
not used: the next metal change needs the slack more. The partition is
rebuilt all the same, for its spares' ties and landings, and stays one
database placed four times.

Timing. A's top read +0.05 ns on the ``tile_ready`` paths into the output
queue, where a NAND4 was left driving 244 um. With the top's setup repair
aiming at +0.4 ns, B and D read +0.51 and +0.91 ns; the spread between B
and D, whose placements differ in the clusters' landings and the reserved
ties, shows how much the flow's result moves with small changes. The
partition's worst path is its ``rst_n`` input into the recovery checks,
which the same spread covers.

Spares. On D, ``checks/spares.py`` passes every item at both levels: every
logic cell within 150 um of a cluster (top 144.1 um, partition 137.3 um),
no spare on a clock net, 1,144 top and 110 partition outputs each with a
free landing, two drive-4 buffers and inverters in each of the 44 top
clusters, and 26 reserved bits each with one read input. B failed the last
item with 21 ties removed by the placement's tie repair, which the fixed
and dont-touch ties of D cure. On release 1.3's base the check fails reach
(166.1 um), clocking (40 clock gates, flip-flops on ``spare_NN_clk``), pin
access (60 of 920 top outputs and 8 of 110 partition outputs without a free
landing), drive and the reserved inputs.

5. Partition utilisation
------------------------

Run E05, the first release build (from commit bbc8015, so the partition of
D), routed the partition at 53.05% utilisation (189,471 um2 of cells),
outside the project's band of 52% +- 1 point (run C12). Against release
1.3's partition it holds about 1,200 um2 more repair buffers and 190 um2
more hold buffers, and 540 um2 less in its logic's sizes. Three partition
builds from E05's files tried power and area recovery, keeping 0.6 ns of
setup slack, each measured by the utilisation check on its routed layout.

==========================================  ============  ============  ============
Recovery after                              Utilisation   Setup         Hold
==========================================  ============  ============  ============
None (E05)                                  53.05%        --            --
Setup repair at the clock stage (R28e1)     53.1%         +0.883 ns     +0.149 ns
Repair on global routes (R28e3)             52.7%         +0.929 ns     +0.149 ns
Both (R28e4)                                52.6%         +0.879 ns     +0.151 ns
==========================================  ============  ============  ============

At the clock stage alone the recovery sized 269 cells down, but the repair
on global routes, whose estimate then fell below its floor, added 156
buffers and sized 283 cells up again. After that repair it holds. Commit
a940d50 takes the second row; the slack is the flow's own after the ECO
stage.

6. Not done here
----------------

These builds were not signed off. The release build and its sign-off are
run E05's; B's power, and power recovery with a smaller share of the
paths, were not tried.
