..
   ===========================================================================
   R25-spare-cells.rst : spare cells and revision ties in the base
   ===========================================================================

R25: spare cells and revision ties in the base
==============================================

1. What was built
-----------------

Release 1.2 puts spare-cell clusters into both levels at the floorplan and
takes the low byte of ``ID`` from eight tie pairs (specification, section
3.10). Development builds R25a to R25f (build folders ``dev12`` to ``dev17``,
commits d022a00 to 83ed459) each ran both levels through the flow from the
commit of the day, and each found one thing that the next commit mended. The
figures below are the flow's own reports and ``checks/spares.py`` on R25f;
the release's figures are in run record E03.

2. Findings and fixes
---------------------

- R25a, the partition's spares with a gate and a holder of their own in every
  cluster (2,195 um2) and the flow's new corner scaling: 53.4% routed
  utilisation, outside the band of 52% +- 1. A global-route setup repair
  on 8 recovery endpoints at -0.27 ns had sized 920 cells and added 163
  buffers; the holders' reset pins on the design's reset had caused those
  endpoints. Holder resets were tied high, the partition's repair at
  global route now runs below -0.05 ns on the worst endpoints only, and the
  partition's flip-flops went onto the free clock in two mixes (1,531 um2):
  52.7%.
- R25a's sign-off structure check on the partition found the reset pins of
  spare flip-flops open in clusters without a gate; every reset pin is now
  tied.
- A tied enable on a spare clock gate stopped the clock in timing analysis
  and left the spare flip-flops unclocked, which the flow's constraint gate
  stopped; the enable became a spare flip-flop's output.
- R25b: the layout's tie repair replaced six of the sixteen revision cells
  by unnamed ties, and placed the unused cell of each pair at the die's
  edge. The pairs are now fixed side by side by the register file, dont-touch
  with their nets.
- R25c to R25e: a trial of the ECO found the unused revision cell of bit 0
  and a few spare outputs covered by other nets' Metal2 wires, which a fix
  that holds every other wire can't reach. A Metal2 obstruction over every
  open spare output left 1,097 shorts in the top's routing (with a 0.5 um
  margin, and with none), and a 0.4 um one 96 in the partition's, since it
  took the tracks of the clusters' own tie-offs. Obstructions now stand
  over the eight unused revision outputs alone (R25f routed both levels
  with no violation), and the ECO skips a spare whose output is covered.

3. Figures of R25f
------------------

The following table gives the spare cells of each level on R25f.

==================================  ==================  ==================
Figure                              demod_ant           demod_top
==================================  ==================  ==================
Clusters                            11                  40
Spare and tie-off cells             143                 1,280
Area                                1,531 um2           15,604 um2
Share of the other cells' area      0.82%               2.16%
Farthest logic cell from a cluster  144 um              166 um
Logic cells beyond 150 um           0                   40
Routed utilisation (partition)      52.7%
==================================  ==================  ==================

``checks/spares.py`` passed on R25f with the stated 170 um; it failed when
asked for 100 um (1,987 of the partition's and 6,141 of the top's cells
beyond), which shows that it judges the reach. The 40 top cells beyond
150 um are the sample port buffers and input registers at the spine's west
end and a few at its ends, outside the grid's first and last columns.

4. Not checked here
-------------------

Sign-off did not run on these builds as a whole; R25a's partition ran
``--only`` logic and timing groups, and the release build E03 is the
signed-off base. The spare cells' own power is in run record E03.
