..
   ===========================================================================
   T04-trial-status-stall.rst : trial metal change on release 1.5's base
   ===========================================================================

T04: a next change in metal on release 1.5's base
=================================================

1. The run
----------

The trial of run record T03 (``eco/status_stall``, not released: ``STATUS``
bit 2 from a tile held against a low ``tile_ready``, revision 0x03) was made
again on release 1.5's base. ``make trial TRIAL=status_stall`` ran on a copy
of run E07's build folder (commit c7e8e70's layout), with the stage of
commit c7e8e70, whose metal step frees a reset leaf before a spare
flip-flop joins it. The routed top passed the digest of E07's top (7 of 7
sections). The patch of 6 cells was proved equal to the changed netlist,
and the plan took 11 spares from clusters 30, 33, 35, 38 and 43, with no
spare skipped.

==================  ======  ==================================================
Spare kind          Taken   Use
==================  ======  ==================================================
Flip-flop           2       ``u_out_queue/tile_stall`` (cluster 33) and
                            ``u_regfile/tile_stall_flag`` (cluster 43)
Buffer, drive 4     5       nets over 150 um, and taps of base nets far from
                            their drivers
NOR2                2       patch
Inverter, drive 1   2       patch
All                 11      from 5 clusters
==================  ======  ==================================================

Both flip-flops took their clock from ``clkbuf_leaf_55_clk``, a leaf of the
free clock's tree, and their resets from two leaves of the planned reset
tree, ``core_reset_1_624`` and ``core_reset_1_360``, which keep room for one
load each (specification, section 6), all in metal. The comparison with the
base::

    cells: 82468 in the base, 0 changed, 0 added
    nets: 35287 in the base, 11 new, 29 with new wires, 0 of them outside the touched nets
    masks with changed shapes: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    blockages: 12 removed, none added
    DEF COMPARE PASS

==========================================  ====================  ====================
Figure                                      Trial                 Base (E07)
==========================================  ====================  ====================
Estimate through the patch, setup / hold    +2.971 / +0.202 ns    --
Flow after routing, setup / hold            +1.033 / +0.072 ns    +1.055 / +0.072 ns
Limit faults on touched nets                0                     --
Spares skipped                              0                     --
==========================================  ====================  ====================

2. Sign-off
-----------

Sign-off of the trial (``make trial-signoff TRIAL=status_stall`` on the
copy, ``signoff/trial/demod_top_status_stall.toml``: the trial's own RTL and
testbench, the released routed top as the ``frozen`` start) ran as one
whole run into its own folder (S54, 63 min, after the release runs)::

    SIGNOFF FAIL demod_top_status_stall (not signed off): 31 passed; failed: record;
         not applicable: rebuilt, faults
    error run: runs/signoff.csv has no row for demod_top_status_stall: run once with --record, and commit it

Every check of the design passed in that one run: ``lock``, ``frozen``
(base layers, placement, pins, outline and ports held, with only the two
spare flip-flops that take the new registers' names excepted), ``equiv``,
``rtl``, bench, gate simulation, coverage, mutants, routing, DRC (3,720 s),
LVS, power, IR, slack and electrical. Setup +1.028 ns and hold +0.069 ns at
sign-off (the release's top: +1.058 / +0.069 ns); lines 97.242% and
branches 96.956% covered with the trial's bench; mutants 27 of 30. The one
failure is ``record``: the trial is not released, so ``runs/signoff.csv``
holds no row for it, as for run T02's S26. The verdict is therefore FAIL,
and the trial stays unreleased.

3. Not done
-----------

No run with ``--record`` was made for the trial, since its figures would
join the release's record. The trial is not released.
