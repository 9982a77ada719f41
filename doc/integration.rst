.. ============================================================================
.. integration.rst : integration notes for the chip team
.. ============================================================================

================================
Alabama-DEMOD integration notes
================================

1  Block
========

Alabama-DEMOD is delivered as the hard block ``demod_top``, which contains
four placed copies of the hard partition ``demod_ant``, one database placed
four times (the south pair mirrored about the spine). The chip sees only the
ports of ``demod_top``, listed in ``doc/interface.rst``. The block has one
supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its timing is signed off
at the slow corner (1.08 V, 125 C) for setup and at the slow and fast
(1.32 V, -40 C) corners for hold, with 5% on-chip variation.

Figures below name the run that measured them (``runs/README.rst``); the
release whose views these are is named in the README.


1.1  Outline and pins
---------------------

The block is 3,026.88 x 2,370.06 um (7,173,887 um2, releases 1.7 and 1.8,
runs E09 and E10; 3,026.88 x 2,441.88 um up to release 1.6); each partition is 1,463.04 x
979.02 um. The partitions stand at the origins below, in the block's
coordinates, with the spine of 366.66 um between the two rows.

========  =========================  ===========
Instance  Origin (um)                Orientation
========  =========================  ===========
u_ant0    (40.32, 1,368.36)          N
u_ant1    (1,543.68, 1,368.36)       N
u_ant2    (40.32, 22.68)             FS (MX)
u_ant3    (1,543.68, 22.68)          FS (MX)
========  =========================  ===========

The pins lie on the block's edges as listed below
(from the top's LEF). Pins on the west and east edges are on Metal3, pins on
the north edge on Metal2 and Metal4.

===========================================================  =====  =================
Pins                                                         Edge   Layer
===========================================================  =====  =================
``smp0_data`` to ``smp3_data``, ``smp*_valid``, ``smp_sym``  west   Metal3
``clk``, ``rst_n``, ``scan_mode``, ``scan_en``               west   Metal3
``scan_in[20:0]``, ``scan_out[20:0]``                        west   Metal3
``tile_data``, ``tile_tag``, ``tile_valid``, ``tile_ready``  east   Metal3
``rclk``, ``rrst_n``, ``reg_*``                              north  Metal2 and Metal4
``VDD``, ``VSS``                                             --     TopMetal2 straps
===========================================================  =====  =================

The samples enter at the west end of the spine, near the clock pin and the
sample delay line, and the tiles leave at its east end, beside the output
queue. The register port comes down from the north edge to the spine centre
through the channel between the north partitions.


1.2  Layers, blockages and supply
---------------------------------

The top routes its signals on Metal2 to TopMetal1, the partitions on Metal1
to Metal5. The top's LEF blocks every layer from Metal1 to TopMetal2 over
the whole block, so the chip routes nothing across it. Inside, each
partition's abstract blocks every layer up to TopMetal1, so no top wire
passes over a partition; the top's signals run in the spine, in the 40.32 um
channels between the west and east partitions of each pair, and in the
40.32 um west margin.

The partition's grid has Metal5 straps, which cross the SRAMs' Metal4 supply
pins, and TopMetal1 straps, which are its supply pins. The top's grid is on
TopMetal2: horizontal straps 10 um wide at a 50 um pitch, ``VDD`` and
``VSS`` alternating, across the whole block, joined to the partitions'
TopMetal1 pins and to the spine's own straps. These TopMetal2 straps are
the block's supply pins, and the chip's grid must join them along their
length. Static IR drop inside the block is limited to 3% per rail, counted
from ideal supplies at these straps (2% inside a partition, 1% in the top);
the chip's own drop comes on top of it.

2  Clocks and resets
====================

The block needs the clocks listed below. Both must be free-running. The
block gates each partition's clock itself, at the spine centre, when no
uplink zone is active.

========  ==========  ========  ====================================================
Clock     Frequency   Period    Notes
========  ==========  ========  ====================================================
``clk``   105 MHz     9.523 ns  insertion at most 5.1 ns from the pin to every register
``rclk``  25 MHz      40 ns     asynchronous to ``clk``, register port only
shift     25 MHz      40 ns     on both clock pins in scan shift
========  ==========  ========  ====================================================

The insertion delay of ``clk`` is balanced so that the neighbouring blocks can
be balanced to it. The figures of release 1.8's layout (run C16, flat across
both levels with sign-off's extraction; runs S77 and S76, each level's
sign-off, the top with the partitions by their timing views):

====================================================  ==========================  ==========================
Figure                                                Slow, 1.08 V 125 C          Fast, 1.32 V -40 C
====================================================  ==========================  ==========================
Insertion from the ``clk`` pin, latest register       2.561 ns                    1.162 ns
Top registers (6,695), arrival                        2.370 to 2.561 ns           1.048 to 1.162 ns
Partition registers (1,283 each), arrival             2.213 to 2.341 ns           0.950 to 1.048 ns
Register skew, late arrivals, all 11,827 registers    0.348 ns                    0.212 ns
Top tree in sign-off (S77): latency, skew, port skew  2.356, 0.181, 0.079 ns      --
Partition tree alone (S76): latency, skew             1.243, 0.099 ns             --
====================================================  ==========================  ==========================

The partitions are clocked within 0.13 ns of each other; the top's own
registers spread further, over the free branch and its fifteen gated
branches (run record R23 gives each branch's arrival). ``rst_n`` and ``rrst_n`` are asynchronous, active low, and
released inside the block through two flip-flops in their own clocks (and
``rst_n`` also in ``rclk``, for the register port's acknowledge), so the
chip needs no reset synchronisers for them. Either can be asserted alone. A
``clk`` reset leaves ``ENABLE`` clear, so the host must set it again before the
next uplink zone. What each reset does at the ports is given in section 6.8
of the interface.

Since release 1.5 the core reset's release reaches its registers through a
planned buffer tree at each level (specification, section 6): five buffer
levels at the top to its registers and the four partitions' ``rst_n``
pins, and four inside each partition to its 1,283 registers. The tree
depends on no timing view, so a change of the partitions' views does not
move the release. The table gives its recovery and removal slack in release
1.8's layout, in the functional mode: each level at sign-off (the top with
the partitions by their timing views, the partition against its ``rst_n``
budget of 6.28 ns input delay), and flat across both levels into each
partition with sign-off's extraction. Removal at the top's own sign-off is
not listed, because its reports list the register port's resets ahead of
it (at least +0.648 and +0.224 ns).

==================================================  ======  ===========  ===========  ===========  ===========
Level and stage                                     Levels  Recovery,    Removal,     Recovery,    Removal,
                                                            slow (ns)    slow (ns)    fast (ns)    fast (ns)
==================================================  ======  ===========  ===========  ===========  ===========
Top, sign-off (S77)                                 5       +6.289       --           +7.940       --
Partition against its budget, sign-off (S76)        4       +1.470       +1.121       +2.280       +0.669
Flat, both levels, every register (C16)             5 to 9  +5.366       +1.683       +7.480       +0.718
Flat into u_ant0 through rst_n (C16)                9       +5.366       --           --           --
Flat into u_ant1 through rst_n (C16)                9       +5.472       --           --           --
Flat into u_ant2 through rst_n (C16)                9       +5.370       --           --           --
Flat into u_ant3 through rst_n (C16)                9       +5.445       --           --           --
==================================================  ======  ===========  ===========  ===========  ===========

Levels count the buffers from the synchroniser to a register, nine flat
into a partition. The partition alone is timed against its ``rst_n``
budget of 6.28 ns input delay, set from flat run C03 when the top's repair
chain took most of the cycle; the flat figures are the release's own (run
record E10).


3  Register port and clock crossing
===================================

The register port is a four-phase request and acknowledge port on ``rclk``
(interface, section 5.1). The host must hold ``reg_addr``, ``reg_we`` and
``reg_wdata`` stable from the rise of ``reg_req`` until ``reg_ack`` rises, and
must not raise a new request before ``reg_ack`` has fallen. The request is
synchronised into ``clk`` and the acknowledge back into ``rclk`` by two
flip-flops each. The held address, data and read-data buses are bounded by
maximum-delay constraints instead of synchronisers, which is safe because the
handshake keeps them stable for longer than those bounds. They have no
reset, so a reset of either domain never changes a word that the other
domain is taking, and no acknowledge leaves the port while the core is in
reset. The port's I/O is
budgeted at 18 ns against ``rclk`` both ways, so the host's logic may use up to
18 ns of the 40 ns period.

An access has no fixed latency. A user-table access also waits while a slot
is being gathered, which lasts at most until the slot's deadline.


4  Sample and tile ports
========================

The sample inputs are budgeted at 3.8 ns of input delay against ``clk``, for a
front end placed next to the block's west edge. The tile outputs and
``tile_ready`` are budgeted at 4.8 ns against ``clk``, for a combiner that is
further away, east of the block. ``tile_valid``, ``tile_data`` and
``tile_tag`` hold while ``tile_ready`` is low, and the combiner may hold
``tile_ready`` low for as long as it needs. Tiles that cannot be sent by a
slot's deadline are dropped whole and flagged in ``ERRORS``.


4.1  Port budgets
-----------------

The block's own port budgets, counted from the mean clock arrival at its
registers, with 0.3 ns of setup and 50 ps of hold uncertainty:

===========================================  ========  ======================
Ports                                        Clock     Budget outside
===========================================  ========  ======================
``smp*_data``, ``smp*_valid``, ``smp_sym``   ``clk``   3.8 ns input
``tile_data``, ``tile_tag``, ``tile_valid``  ``clk``   4.8 ns output
``tile_ready``                               ``clk``   4.8 ns input
``reg_*``                                    ``rclk``  18 ns input and output
``scan_in``, ``scan_out`` (shift)            both      20 ns input and output
===========================================  ========  ======================

Inside the block, the partition's ports carry a second budget, set once
from flat timing of both levels by the rule of the specification (section
9.2) and met flat in all four instances. ``runs/port_budgets.rst`` lists, for
every partition port, the first and second budgets and the flat slack in each
instance under each; run record C03 says what moved and why.


5  Power
========

Power by level, from the project's idle-power check on the released
netlists of both levels with sign-off's extraction, at the typical corner
(1.20 V, 25 C) for the full-load and idle windows and at the fast corner
(1.32 V, -40 C, the supply's worst case) for the full-load window. The
activity is the testbench's ``workload`` run simulated on those netlists:
the full-load window from 81,735 to 757,129 ns (four uplink zones back to
back) and the idle window from 757,934 to 781,739 ns (no zone open, every
partition's clock gated off; release 1.5's windows began 400 ns earlier,
before the testbench's first ``STATUS`` read). The partitions are counted
all four together; figures are the timer's power report. Release 1.7 is run C15 (run E09,
commit 62fc6b8); release 1.8 is run C16 (run E10, commit 8b419f1).
``make power-table`` writes the table from the two checks' tables.

.. include:: ../runs/power_releases.rst

Release 1.2 added the spare cells, whose 40 clock gates in the top
stretched the free clock's tree to the ends of the spine, and release 1.3
kept that base, so both missed release 1.2's targets (the top's own cells
at most 2.65 mW idle, the whole block at most 41.237 mW at full load): 2.893
and 41.829 mW in release 1.3. Release 1.4's base puts no spare on a clock
and gives the measurement unit's captures a gate of their own
(specification, sections 3.9 and 3.10). The top's own cells draw 2.068 mW
in the idle window and the whole block 40.429 mW at full load, both within
the targets; the spare cells draw 0.3 uW (0.277 mW in release 1.3), and the
idle share is 5.8%. Summed cell by cell, the top's own cells draw 10.669 mW
at full load and 2.071 mW idle. Run record R28 gives each cause before and
after. Release 1.5's new layout draws 2.207 mW idle in the top's own cells
(+0.139 mW, most of it in the free clock branch) and 40.629 mW at full load
for the whole block (+0.200 mW), 50.670 mW at the fast corner, with an idle
share of 6.1%; both targets still hold. Release 1.6's change adds 34 cells
that draw 0.0044 mW in either window: the top's own cells draw 2.219 mW
idle (+0.012 mW) and the whole block 40.629 mW at full load, as in release
1.5 to the table's last digit. Release 1.7's new base of the top draws
10.137 mW in the top's own cells at full load and 2.015 mW idle, 0.699 and
0.204 mW less than release 1.6, most of it in the clock tree; the whole
block draws 39.928 mW at full load (49.869 mW at the fast corner), with an
idle share of 5.7%. Release 1.8's new layout of both levels draws 10.500
mW in the top's own cells at full load and 2.175 mW idle, 0.363 and 0.160
mW more than release 1.7, and 25.444 mW in the four partitions at full
load; the whole block draws 40.228 mW at full load (50.270 mW at the fast
corner), with an idle share of 6.1% (``runs/power_units.rst`` gives the
top by unit).

Sign-off's own power figure for the top is made up differently (run S16,
the same workload window, typical corner): the top's own cells over the
workload, and for each partition the figure of the partition's own
sign-off run (9.1 mW, run S20, the partition testbench's ``fft`` run, which
transforms symbols back to back), four times, as macro power. For the top's
own cells it reads 14.58 mW in release 1.4 (run S35), against the check's
10.713 mW, 14.73 mW in release 1.5 (run S50) and 14.75 mW in release 1.6
(run S61), against the check's 10.836 mW in both, 14.00 mW in release
1.7 (run S66) against the check's 10.137 mW, and 14.40 mW in release 1.8
(run S77) against the check's 10.500 mW. Run C06 traced the difference: the
activity of both agrees to 0.4%, and sign-off's power engine counts each
scan flip-flop's clock-pin energy about twice (it adds the Liberty's default
internal-power group at full weight to the groups of each state). That is listed as the pending row ``power_model``; the figures
above are the check's. For a supply budget sign-off's larger figures are
the safer ones.

6  Scan
=======

Every flip-flop of the logic is on a scan chain, ``FFT_LATE``'s two
registers included since release 1.4 and ``TILE_STALL``'s two since release
1.7; spare flip-flops are not, until a metal change takes one, which stays
outside the chains until the next base. In release 1.6 the two registers of
``TILE_STALL`` were such spares. There are 21 chains, four in each
partition, four for the top's ``clk`` registers and one for its ``rclk``
registers, numbered on ``scan_in`` and ``scan_out`` as given in section 1.1 of
the interface. The scan controls are listed below.

==============  =================================================================
Signal          Use
==============  =================================================================
``scan_mode``   high for the whole test, resets then pass their pins directly
``scan_en``     high to shift, also opens every clock gate
``rst_n``       held high by the tester during shift
``rrst_n``      held high by the tester during shift
==============  =================================================================

Shift runs at 25 MHz on ``clk`` and ``rclk``. Chains never mix the two clocks.
In release 1.8 the top's own chains 16 to 19 hold 1,673 or 1,674
flip-flops each (1,666 or 1,667 in release 1.7, 1,781 or 1,782 up to
release 1.6) and chain 20 holds 83 (81 in release 1.7); each partition
chain (0 to 15, four a partition) holds 320 or 321, as since release 1.4,
in a new order. Patterns of an earlier release fit neither level. A shift
simulation of the released netlists passed a pattern intact through every
one of the 21 chains (run C16).
SRAM writes are blocked while ``scan_mode`` is high. The SRAMs are not on any
chain and their built-in test inputs are tied inactive, so the block provides
no memory test.


7  Hand-off views
=================

``make handoff`` collects the views of both levels in ``build/handoff/``,
after ``make signoff`` has built and signed off both levels from a clean
checkout (36 files for release 1.8, run H09; a release with a metal-only
change adds that change's list, section 7.1). They are listed below, with
LEVEL standing for ``demod_ant`` or ``demod_top``.

=======  ==========================================  ====================================================================
View     File                                        Notes
=======  ==========================================  ====================================================================
GDS      ``LEVEL.gds``                               the top's GDS holds the partition's own layout four times
LEF      ``LEVEL.lef``                               abstract with pins and blockages
Liberty  ``LEVEL_slow.lib``                          timing model at the slow corner, also ``_typ`` and ``_fast``
Netlist  ``LEVEL.v``                                 the routed netlist that sign-off read
SPEF     ``LEVEL.CORNER.spef``                       parasitics that sign-off extracted, one file a corner
SDC      ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``      the constraints of both modes as committed
SDC      ``LEVEL.MODE.CORNER.resolved.sdc``          the same, as sign-off resolved them at each corner
Spares   ``LEVEL.spares.csv``                        spare, revision and reserved-bit cells: instance, cell, place,
                                                     cluster; for a reserved bit of ``STATUS`` or ``ERRORS`` the read
                                                     input that its tie drives (``read_input``); and for a spare that
                                                     a change took, the net that its output drives (``new_net``) and,
                                                     for a flip-flop, the register that it became (``taken_as``)
=======  ==========================================  ====================================================================

The committed constraints count port budgets from the mean clock arrival
through a helper of the sign-off command (``at_mean_arrival``), which a
timer without it can't read. The resolved files are what sign-off's timer
wrote after reading them on the signed-off layout: every port delay with its
``-reference_pin``, the register whose clock arrival is nearest the mean at
that corner. They read in any SDC timer, on the hand-off netlist.

For the chip only the ``demod_top`` views are needed, since the partitions are
inside its GDS. The top's netlist names the partitions as instances of
``demod_ant``, whose netlist and SPEF come with it (each partition's SPEF is
read with its instance path).


7.1  Metal-only changes
-----------------------

Both levels carry spare cells in clusters, the low byte of ``ID`` comes
from a tie pair for each bit, and each reserved bit of ``STATUS`` and
``ERRORS`` reads a tie-low cell of its own (specification, section 3.10).
``LEVEL.spares.csv`` lists every spare, revision and reserved-bit cell with
its place, and for a reserved bit the read input that its tie drives. A
change made in metal alone keeps every cell where it is and changes only
wires and vias.

Release 1.5 is a new base of both levels, laid out again from release
1.4's RTL with the planned reset trees and the partition's area recovery, so
every layer of both levels changes from release 1.4, base layers included:
new masks for the whole block, as release 1.4 needed against release 1.3.
Its function is release 1.4's, which is release 1.3's, and ``ID`` reads
0x0DE40002 in all three, so the register does not tell the layouts of
releases 1.3, 1.4 and 1.5 apart; the chip team tells them apart by the GDS
it places.

Release 1.6 makes ``TILE_STALL`` (``STATUS`` bit 2, specification section
5.6) and revision 0x03 in metal alone on release 1.5's base. Against release
1.5 it changes the top's metal and via layers only (Metal1 to Metal5 and
Via1 to Via4, as ``demod_top.eco_masks.rpt`` lists them); the top's base
layers and every layer of the partition are release 1.5's, and the
partition's GDS equals release 1.5's in every record but the dates in its
headers (streams carry no date from release 1.6 on). The hand-off adds the
change's list: the spares taken with their patch cells
(``demod_top.eco_spares.csv``), the connections made
(``demod_top.eco_connections.tcl``), the nets rewired
(``demod_top.eco_nets.txt``) and the masks (``demod_top.eco_masks.rpt``).
In ``demod_top.spares.csv`` a spare that the change took has its instance
in ``taken_as`` and its new net in ``new_net``, and the reserved bit that
it took has its read input and new net.

Release 1.7 is a new base of the top in every layer: the top is laid out
again from its RTL with ``TILE_STALL`` in it, with one tag a tile in the
output queue and a spine of 97 rows in place of 116, so every mask of the
top changes from release 1.6, base layers included, and the block's
outline shrinks to 3,026.88 x 2,370.06 um (section 1.1). No mask of the
partition changes: it is release 1.5's layout, rebuilt from its sources,
and its routed DEF and GDS equal release 1.6's byte for byte (the GDS by
plain SHA-256). The top's function at its ports is release 1.6's. The
chip team must place the new abstract and take new scan patterns for the
top's chains (section 6), because ``ID`` does not tell release 1.7 from
1.6: the testbench of release 1.6, kept unchanged in that release, checks
``ID`` against 0x0DE40003, so the revision pairs give 0x03.

Release 1.8 is a new layout of both levels, from RTL that mends six
defects of release 1.7 at the ports (README): every mask of the block
changes, the partition's included, within the same outlines and
placements (section 1.1). The pins of the block and of the partition stay
on the edges and layers of section 1.1 but are placed again along them, so
the block's abstract and timing views are new. The chip team must place the new GDS and abstract
and take new scan patterns for both levels' chains (section 6). ``ID``
reads 0x0DE40004.

The identifier tells the releases apart as the following table gives.

===========  ========================  =========================================================
``ID``       Releases                  Layouts
===========  ========================  =========================================================
0x0DE40001   1.0, 1.1, 1.2             a layout of its own in each release
0x0DE40002   1.3, 1.4, 1.5             1.3 is 1.2's base with a metal change; 1.4 and 1.5 are new
                                       bases, so the value does not tell the three apart
0x0DE40003   1.6, 1.7                  1.6 is release 1.5's base layers with the ``TILE_STALL``
                                       change in the top's metal and via layers; 1.7 is a new base
                                       of the top (every layer) around the same partition, so the
                                       value does not tell the two apart
0x0DE40004   1.8                       a new layout of both levels
===========  ========================  =========================================================

The next metal change sets a new revision by moving bits to the other cell
of their tie pairs.

A change is kept in a folder of its own (``eco/NAME/``). It holds the
change to the RTL (``rtl.patch``) and to the testbench (``bench.patch``),
the patch netlist (``patch.v``) and its references (``eco.json``). The
patch is written at the points where the function differs, over the base's
registers and pins. The references name each patch input as a base
register's output, a base pin or a port, and each output as a base pin, a
new register or a reserved read bit (``reserved:`` and the tie's name), and
give each new register's clock, the base register whose reset tree it
joins, and the revision. ``make trial TRIAL=NAME`` makes the change on the
release's routed top in the steps below, in ``build/trial``.

1. Base. The routed top must equal the committed digest of the release's
   in each of its sections: die, cells, places, pins, connections, wires
   and supplies. This is release 1.8's routed top
   (``eco/base/demod_top.r18.digest``, which ``make trial-base`` alone
   compares and ``make metal`` reads); release 1.7's build made
   ``demod_top.r17.digest`` the same way. The stage stops on any
   difference, and on RTL that is not the base's.
2. Changed netlist. The changed RTL is synthesised as the base was, with
   the same script, settings and partition views.
3. Patch and proof. The patch netlist is synthesised onto the spare kinds
   alone (NAND2, NOR2, AOI21, OAI21, inverters and buffers of drive 1 to 4,
   MUX2 and XOR2), with speed as the goal. The equivalence checker compares
   the base and changed netlists register by register. The patch may act
   only at points where that comparison finds a difference, or whose logic
   in the changed netlist reads a new register, and it must leave no
   differing point alone except the read-data bits that the revision sets.
   The base with the patch is then proved equal to the changed netlist. A
   revision bit that changes is moved to the other cell of its tie pair.
4. Plan. Each patch cell is put on the nearest free spare of its kind to the
   centre of its drivers and loads. A patch net longer than 150 um is
   driven through a spare buffer, a drive-4 one first, because the router
   detours round the held wires (a 225 um connection came out at 878 um in
   run record R27). No base net may drive more than 8 loads (the kit's
   fanout limit). A new register takes a spare flip-flop, whose clock comes
   from the nearest leaf of the free clock's tree that has room for another
   load, and whose reset from the nearest leaf of its reference register's
   reset tree with room, both in metal. A reserved read bit's input is
   moved from its tie to the patch's output; the tie stays, with its
   output open.
5. Estimate. Before routing, the placed patch is timed on wires estimated
   from placement. Every path through the patch needs 0.5 ns of setup slack
   at the slow corner and 0.05 ns of hold slack at the fast corner, and no
   touched net may break a capacitance or fanout limit or reach half the
   kit's slew limit (1.254 ns). The stage stops otherwise.
6. Routing. Only the touched nets are routed, in a session in which every
   other wire is held. The Metal2 obstructions over the landings of the
   spares and revision cells that the change takes go with their use; the
   others stay, so no routed wire covers a landing that a later change
   needs. A
   spare that the router still can't reach is skipped and the plan made
   again, at most six times. The stage stops when a routed touched net
   breaks a slew, capacitance or fanout limit in the flow's own extraction.
7. Comparison. The routed nets are spliced into the patched layout, which is
   timed on its own extraction and compared with the base. No cell may be
   added, moved or removed, and no wire of an untouched net may change. The
   comparison lists the masks with changed shapes. The spare flip-flops
   taken are renamed after the registers that they become, and the stage
   writes sign-off's ``frozen`` settings for the change, which hold the
   base layers, placement, pins, outline and ports of the released top and
   except the renamed flip-flops.

``make signoff`` runs the same steps for the release's own change
(``CHANGE=status_stall`` in release 1.6), in ``build/demod_top/metal``, on
the base that the top's stages rebuild from the released RTL with the
change taken out again, and the top is signed off on the result with the
``frozen`` settings that the stage writes and compares with the committed
``signoff/demod_top.frozen.toml``. ``make trial-signoff TRIAL=NAME`` signs a
trial off with its own configuration (``signoff/trial/``). A change can alter the metal and via
layers up to TopMetal1 and TopVia1, which the top routes its signals on.
Active, poly, contacts, implants, wells and TopMetal2 stay those of the
base. Run record T04 is the trial of ``TILE_STALL`` on release 1.5's base (T03
on release 1.4's), and run record E08 its release as 1.6, which takes two
spare flip-flops, drive-4 buffers and a reserved read bit. Release 1.3's
change on release 1.2's base is run record R27.


8  Power pins
=============

The partition's supply pins are its TopMetal1 straps. The top's grid is on
TopMetal2 and its supply pins are TopMetal2 straps across the block, which
the chip's grid must join along their length. The static IR drop inside the
block is limited to 3% per rail, counted from ideal supplies at the block's
pins, so the chip's own drop comes on top of it.


9  Not checked
==============

- Metal density: the block has no metal fill, and no density rule was run.
  The chip's fill must respect the block's obstruction or be run over it.
- The SRAMs' insides (black boxes in LVS) and their built-in test (its
  inputs are tied inactive).
- The partitions' insides at the top's DRC and LVS: each partition was
  checked in its own sign-off run (S76, S78), and both levels' merged GDS
  were checked for antennas with only diodes counted (C16), but the top's
  DRC and LVS read the partitions by their abstracts.
- Glitch power, since the activity comes from simulations without cell
  delays.
- IR drop from the chip's own grid and bumps: the block's figures count
  from ideal supplies at its TopMetal2 straps.
- The proofs of the final netlists against the RTL leave 139 compare points
  of the partition's multiplier and 151 of the top's phasor generator to
  20,000 random cycles (sign-off's notes in S76 and S77).


10  Status
==========

What has been signed off and what has not is kept in the README, with the
measured figures.
