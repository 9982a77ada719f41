..
   ===========================================================================
   R29-reset-and-utilisation.rst : partition area and the core reset's release
   ===========================================================================

R29: partition utilisation and the core reset's release
=======================================================

1. Causes
---------

Release 1.4's partition (run E05) routed at 53.05% utilisation, 189,470.5
um2 of standard cells over 357,154.9 um2 of free core, against 52.84%
(188,715.7 um2) for release 1.3's partition rebuilt from the same netlist
and outline. A helper analysis of both builds' stage databases, with 40
further layout runs of both floorplans in scratch folders (placer seeds 1
to 7, every spare cluster moved by 1, 2 and 4 sites, the landings taken
out, the clusters swapped), gave the following. Only the layout flow was
run there, no sign-off.

- The excess sits in the distribution of ``rst_n``. E05's release reached
  its 1,283 registers through 298 buffers (3,923 um2) up to 10 deep, on a
  single trunk 246 um up the spine gap, against 267 buffers (2,638 um2) in
  release 1.3. Placement repair builds that tree afresh in every run, and
  the clock stage's setup repair sizes it up whenever a recovery check is
  the worst endpoint, as in E05 (+0.499 ns after placement, on RESET_B).
  Over the 40 runs its area ranged from 2,304 to 5,510 um2 and followed the
  routed total (correlation 0.84).
- Layout draws of either floorplan spread with a standard deviation of 0.25
  to 0.41 points (1.4: mean 52.93%, range 52.45 to 53.84% over 13 draws),
  far more than the 123 um2 that the specification's section 8.1 took from
  runs R06 to R08. The outline is derived without the spares (1,531 um2,
  0.43 points), so its draws centre near 52.8 to 52.9%.
- Placement density (0.65 in both, 0.53 in the spine gap and 0.59 in the
  band after legalisation) and the repair targets (setup margin 0, hold
  margin 0.1 ns, route floor -0.05 ns) are the same in both and explain
  nothing. The spare landings add 820 um2 on average through global
  placement's routability estimate, paired by seed, but with a standard
  error of 454 um2 over seven pairs that is not significant.
- The repair on global routes acts on estimates that read the worst paths
  0.85 to 1.47 ns slower than the extracted layout. The worst ``clk``
  endpoint read +0.232 ns on global routes and +1.082 ns extracted in E05,
  +0.016 and +1.483 ns in release 1.3, +0.110 and +1.537 ns in the first
  build below.

The top's core reset had the same cause at a larger scale. After placement
repair it reached its 7,127 sinks (7,123 registers and the partitions' four
``rst_n`` pins) through 1,239 buffers up to 29 deep; at the output queue the
release crossed about 40 of them in a row, so that new partition views moved
it across the top's route gate (run E06, -0.115 ns recovery on global
routes).

2. Fixes
--------

A layout stage of its own, ``reset``, now follows placement at each level
(``flow/lib/reset_tree.tcl``; specification, section 6). It removes the
repair buffers on the release, groups the sinks by recursive cuts into
compact groups of at most seven, and buffers them level by level by eight
up to a root buffer beside the source. Leaves are sg13g2_buf_2, the next
level sg13g2_buf_8 and the levels above sg13g2_buf_16. The tree is then
dont-touch for every later repair. In the partition, area is also recovered
after repair at the clock, route and ECO stages (``repair_timing
-recover_power 100``), keeping 0.30 ns of setup slack on the estimates of the
clock and route stages and 0.60 ns on the extracted layout of the ECO stage.

3. Builds
---------

The table gives the partition's development builds. Each ran the stages from
the clock tree (from placement for the first and the last) to the ECO stage
with the flow's own extraction, 2 to 4 layout threads, from working copies
of the files that commits c3e52d8 and 50b69f3 hold. Utilisation counts the
cells after the ECO stage without fill.

==============================================  ===========  ===========  ============  ===========  ===========
Build                                           Clock (um2)  Repaired     Cells after   Utilisation  Setup after
                                                             (um2)        ECO (um2)                  ECO (ns)
==============================================  ===========  ===========  ============  ===========  ===========
Release 1.4 (E05)                               188,048      188,810      189,470.5     53.05%       +0.789
Reset tree, recovery on global routes (0.60)    186,023      187,865      188,265.8     52.71%       +1.494
Also at the clock stage (v1)                    185,804      187,272      187,670.6     52.55%       +1.277
v1, route floor -0.5 ns (v2, not taken)         185,804      186,774      187,168.1     52.41%       +0.769
v1 with 0.30 ns margins (v3)                    185,776      186,417      186,765.3     52.29%       +1.122
v2 with 0.30 ns margins (v4, not taken)         185,776      186,698      187,106.4     52.39%       +0.686
v3, recovery at the ECO stage (0.60) (v5)       185,776      186,417      186,442.3     52.20%       +0.737
v5, leaves with room for one load (50b69f3)     185,112      185,934      186,186.5     52.13%       +0.760
==============================================  ===========  ===========  ============  ===========  ===========

The reset tree alone took 2,025 um2 off the clock stage against E05, and the
recovery in three stages about 1,800 um2 more. A lower floor for setup repair
on global routes (v2, v4) left less slack and more area, so the floor stays
at -0.05 ns. In v5 the clock tree came out at 322 buffers where E05 had
196 (leaves of four registers where E05's drove eight), about 700 um2 more;
once the reset leaves kept room for a load (last row) it was 197 again.
That interaction was not analysed further.

The partition's reset tree in the last build: 211 buffers (184 sg13g2_buf_2,
23 sg13g2_buf_8, 4 sg13g2_buf_16), 2,393 um2, four levels, against 298
buffers, 3,923 um2 and ten levels in E05. Its recovery slack is +1.464 ns
against the port's budget of 6.28 ns input delay (+0.790 ns in E05). The
top's tree: 1,166 buffers (1,019 sg13g2_buf_2, 128 sg13g2_buf_8, 19
sg13g2_buf_16), 13,125 um2, five levels, recovery +6.064 ns after the ECO
stage.

4. Not done here
----------------

The outline's growth factor was not derived again with the spares counted,
and the spread of draws was not measured on release 1.5's flow. The
partition's ``rst_n`` budget (6.28 ns, from flat run C03, when the top's
chain took most of the cycle) was not set again from the planned tree.
