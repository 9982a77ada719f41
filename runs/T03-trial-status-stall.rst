..
   ===========================================================================
   T03-trial-status-stall.rst : trial metal change on release 1.4's base
   ===========================================================================

T03: a next change in metal on release 1.4's base
=================================================

1. The change
-------------

The trial (``eco/status_stall``, commit 63a2895, not released) sets
``STATUS`` bit 2, a reserved bit, from a registered event at the spine's
east end. The output queue registers a tile held against a low
``tile_ready`` (``u_out_queue/tile_stall``, on the free clock), and the
register file keeps a sticky flag of it (``u_regfile/tile_stall_flag``),
cleared only by the core reset, which ``STATUS`` bit 2 reads. The ID's
revision becomes 0x03. The testbench patch checks the new ID, bit 2 low
after reset and after the runs without backpressure, and high after the
backpressure run; with it on the unchanged RTL that run fails on the ID and
on the bit.

2. The run
----------

``make trial TRIAL=status_stall`` ran first on a copy of development build
R28d, whose routed databases of both levels are byte for byte run E05's
(release 1.4's), with the stage of commit d465fd0, and again, after the fix
of section 3, on a copy of E05's own build with the stage of commit
718923f. The routed top passed the digest of E05's committed in eed47b5
(7 of 7 sections). Both runs gave the figures below. The patch of 6 cells (2 NOR2, 2 inverters, 2
flip-flops) was proved equal to the changed netlist, and the plan took 13
spares from clusters 30 to 34, 38 and 43, with no spare skipped.

==================  ======  ==================================================
Spare kind          Taken   Use
==================  ======  ==================================================
Flip-flop           2       ``u_out_queue/tile_stall`` (cluster 32) and
                            ``u_regfile/tile_stall_flag`` (cluster 43)
Buffer, drive 4     7       nets over 150 um, and taps of base nets far from
                            their drivers
NOR2                2       patch
Inverter, drive 1   2       patch
All                 13      from 7 clusters
==================  ======  ==================================================

Both flip-flops took their clock from ``clknet_leaf_48_clk``, a leaf of the
free clock's tree with 3 loads before, and their resets from leaves of the
reset tree with 7 and 6 loads before, all in metal. ``STATUS`` bit 2's
read input, ``u_regfile/_1236_/A2``, the one load of
``u_regfile/g_status_reserved[0].u_tie``, moved to the flag's buffer; the
tie's output is now open. Revision bit 0 moved to the other cell of its
pair. The comparison with the base::

    cells: 83050 in the base, 0 changed, 0 added
    nets: 35375 in the base, 13 new, 34 with new wires, 0 of them outside the touched nets
    masks with changed shapes: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    blockages: 14 removed, none added
    DEF COMPARE PASS

The 14 blockages are the Metal2 landings over the 13 spare outputs taken
and over the revision cell taken into use.

==========================================  ====================  ====================
Figure                                      Trial                 Base (R28d)
==========================================  ====================  ====================
Estimate through the patch, setup / hold    +2.860 / +0.262 ns    --
Flow after routing, setup / hold            +0.816 / +0.070 ns    +0.909 / +0.080 ns
Limit faults on touched nets                0                     --
Spares skipped                              0                     --
==========================================  ====================  ====================

3. Sign-off
-----------

Sign-off of the trial (``signoff/trial/demod_top_status_stall.toml``) with
the trial's build folder, its RTL and testbench, and the released routed
top as the ``frozen`` start, ran in three parts into folders of their own,
beside or after the release runs, since two whole sign-offs may not run at
once. The first (S39, on the R28d copy) failed two checks::

    SIGNOFF FAIL demod_top_status_stall (not signed off): 22 passed; failed: routing, lvs
    fail rules/Short/Metal2: 2 ...: obstruction: and spare_34_tie_3 at 2325.600 1329.322 um,
         obstruction: and spare_43_tie_0 at 1348.320 1279.700 um
    error inside/demod_ant: nothing shows that this macro is clean ...

The routing session had removed the landing obstructions of every spare,
so two rerouted tie nets crossed landings of spares that the change does
not take, which the spliced layout keeps. Commit 718923f keeps them, and
takes only the taken spares' landings away. LVS failed because the trial's
configuration named a partition GDS streamed again into the trial's folder,
which no sign-off had judged; it now names the released partition GDS. The
second part (S40, on a copy of E05's build) ran every check but coverage,
mutants and DRC::

    SIGNOFF PARTIAL demod_top_status_stall (not signed off): 26 passed;
         not run: coverage, mutants, drc, rebuilt, levels, goals, faults, record

with setup +0.761 ns and hold +0.077 ns at sign-off (the release's top:
+0.906 / +0.077 ns), ``frozen`` (base layers, placement, pins, outline and
ports held; only the two renamed spare flip-flops excepted), ``equiv``,
``rtl``, bench, gate simulation, routing, LVS, power and IR passed. The
third part (S41) ran coverage, mutants and DRC. Coverage passed (4 of 4
items) and mutants passed (2 of 2; survivors 12, 19 and 22 as in the
release); its DRC had not ended when this record was written (section 5).

4. Findings
-----------

- The plan spreads a small patch: 6 cells took 13 spares, 7 of them
  buffers. ``tile_stall`` stands at x = 1,985 um, by ``tile_valid``
  (x = 1,886 um) rather than by the tile ports at the east edge.
- Both flip-flops share one clock leaf, since the free clock's tree has few
  leaves; its whole net is routed again, which moves the wires of its
  three other sinks.
- The trial's own GDS merges a partition GDS streamed again into the
  trial's folder; the partition's own LVS is the released one's.
- The router's closing check in the routing session counts 621 faults on
  the held wires (held as special wires), while the touched nets route
  with none; sign-off's routing check judged the spliced layout clean.

5. Not done
-----------

The trial's sign-off was not made as one whole run, and S41's DRC verdict
is not in this record. The trial is not released.
