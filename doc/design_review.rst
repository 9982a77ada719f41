.. ============================================================================
.. design_review.rst : design review findings and their tests
.. ============================================================================

==============================
Alabama-DEMOD design review
==============================

1  Scope
========

The architecture plan was reviewed by reading before any design work, by
reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it (area and pins against the floorplan,
budgets across the boundary and the corners, the clock and power plans, and
the design's own hazards) and reported only faults they could show. A second
review of the plan as first written found six more cases. Every finding is
fixed in the specification (``doc/spec.rst``) and the interface
(``doc/interface.rst``).

Tests are named by their runs: top testbench runs (``workload``,
``backpressure``, ``strobe_missing``, ``strobe_early``, ``strobe_late``,
``lost_sample``, ``extra_sample``, ``reg_traffic``, ``bank_swap``,
``reset_clk``, ``reset_rclk``, ``stall``), partition testbench runs (``fft``,
``gather``, ``errors``, ``reset``) and the layout checks. A check marked
*first full pass* needs the routed layout of the first full pass and cannot
run before it.


2  First review
===============

The findings of the first review are listed below, the nine serious ones
first.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The zone ended 16,200 cycles after the last strobe and closed the root
       gates while the last slot's gather needed until about 19,300, so about
       243 of 256 tiles were lost and a swap could change the map under the
       walker.
     - serious
     - The gap rule only ends strobe accounting. The gates close, the
       counters clear and a swap is taken once every slot is decided, every
       partition is idle and the top's pipeline is empty.
     - ``workload`` (every tile of the last slot, then the gates closed)
   * - S2
     - With ``tile_ready`` low for about 2,500 cycles the walker still issued
       when the FFT of symbol 3j + 3 started, so both results were corrupt or
       the FFT overran.
     - serious
     - A slot deadline 10,600 cycles after the strobe of 3j + 3, tiles that
       cannot finish dropped whole with ``OVERRUN``, and an interlock of eight
       quiet cycles before a transform starts.
     - ``backpressure`` (next slot exact), ``errors`` (clash)
   * - S3
     - Each bin holds a queue credit for at least 13 cycles, so a 12-entry
       queue gave 13 to 18 cycles per tile with ``tile_ready`` high.
     - serious
     - Depth of the credit loop plus 12, whole-tile reservation, and a walker
       that prefetches the next entry and slope.
     - ``workload`` (``tile_cycles`` at most 12)
   * - S4
     - For a user owning tiles n to n + 2, the update from tile n was written
       after the slope of tile n + 2 was read, so a stall or a register access
       changed the bins of tile n + 2.
     - serious
     - Pilot sums are added in tile order, slopes are updated in one pass at
       each slot's start, and host user-table accesses wait during a gather.
     - ``backpressure``, ``reg_traffic`` (bit-exact)
   * - S5
     - The first strobe and sample 0 reached a partition whose clock was still
       stopped, so the zone's first symbol was captured one sample late.
     - serious
     - Samples, valids and strobe pass three registers that do not hang on
       the root gates, and the root gates open from the undelayed strobe.
     - ``workload`` and ``bank_swap`` (zones started from idle, symbol 0
       exact)
   * - S6
     - An antenna that lost one sample in symbol 3j + 2 never finished that
       buffer, so the sequencer waited forever or gathered buffers that held
       other symbols.
     - serious
     - Buffer states and exponents are levels, an incomplete capture closes
       short and bad, and a slot is gathered only when all 12 buffers are
       ready, otherwise dropped whole.
     - ``lost_sample``, ``extra_sample``, ``strobe_early``, ``strobe_late``,
       ``strobe_missing``, ``errors``
   * - S7
     - With every flip-flop on a chain, a 0 shifted into a reset
       synchroniser's last stage reset the partitions and the top in the
       middle of a shift.
     - serious
     - Each reset synchroniser passes its raw input in scan mode, which the
       tester holds inactive.
     - scan shift simulation (stitched netlist, first full pass)
   * - S8
     - At 52% and 3:2, 230,000 to 270,000 um2 of cells give a partition 1,500
       to 1,540 um wide, leaving 128 to 167 um beside two SRAMs for a planned
       gap of 200 um.
     - serious
     - The gap is sized from its 132 pins and their registers (100 um), the
       outline comes from the first synthesis, and the floorplan script
       checks the width.
     - floorplan check, utilisation script
   * - S9
     - A partition closed at 2.5% from its pins and a top at 1.0% to those
       pins give 3.5% at a partition cell.
     - serious
     - The 3% is shared out as 2% in the partition and 1% in the top.
     - IR check of both levels and summed IR-drop script (first full pass)
   * - L1
     - Tile index, position, exponent and first and last flags needed 18
       bits of a 16-bit tag.
     - lesser
     - First and last are implied by positions 0 and 11.
     - ``workload`` (every tag)
   * - L2
     - The pilot correlation grows with user power and the slot exponent, so
       the loop speed depended on power, and the 24-bit sums could wrap.
     - lesser
     - The slope pass scales the sums to 15 bits before the gain, and the
       sums saturate.
     - ``workload`` (slot 1 slopes and the user table)
   * - L3
     - A 64-bit user entry crosses the 32-bit port in two transfers, and a
       gather between them could tear it.
     - lesser
     - The low-word read takes a snapshot, the high-word write writes the
       whole entry.
     - ``reg_traffic``
   * - L4
     - The SRAM data pins need 1.03 ns of hold at the slow corner, more than
       the 0.85 ns of the address pins.
     - lesser
     - Hold is fixed to the data pins' figure, and the SRAM clock may be
       tapped early.
     - hold at the slow and fast corners (first full pass)
   * - L5
     - The top's grid on TopMetal2 alone could not reach the spine's rails.
     - lesser
     - The spine has vertical straps of its own.
     - power-grid check of the top and summed IR-drop script (first full
       pass)
   * - L6
     - The sign-off utilisation figure counts the SRAMs with the cells, so it
       cannot show the 52% target.
     - lesser
     - The project's own script measures standard-cell area over core area
       less SRAM area.
     - utilisation script


3  Second review
================

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A partition kept its own buffer pointer, so one that missed a strobe
       wrote later symbols into other buffers than the top expected, with
       nothing to realign it.
     - serious
     - The top sends ``ctl_buf`` with each strobe, and capture acts on every
       strobe even with ``smp_valid`` low.
     - ``strobe_late``, ``strobe_missing``, ``reset``
   * - R2
     - One missing strobe ended the zone early, swapped the tile map and
       misaligned the later slots.
     - serious
     - Symbols per zone are set in ``FRAME_CFG``, and a due timer counts a
       missing symbol and keeps the grid.
     - ``strobe_missing``
   * - R3
     - A sample lost in a zone's last symbol left its capture open with no
       next strobe, so the loss was never seen and the zone could stay open.
     - serious
     - A capture closes short 10,796 cycles after its strobe.
     - ``errors`` (time-out), ``lost_sample`` (a sample lost in the zone's
       last symbol with no valids after it: the zone closes and the armed
       swap is taken)
   * - R4
     - Tiles waiting in the queue took the next slot's exponent in their tag.
     - serious
     - Each queue entry stores the whole tag.
     - ``stall`` (slot 0's words wait in the queue while slot 1 gathers,
       with exponents 7 and 5)
   * - R5
     - After a dropped slot the combiner could not tell which slot a tile
       belonged to.
     - serious
     - The tag carries the slot number at position 1 and the frame number at
       position 2.
     - ``strobe_missing``, ``lost_sample``, ``bank_swap`` (frame number)
   * - R6
     - The last slot's gather had no deadline, so backpressure could hold the
       zone open and block the register port and the bank swap.
     - serious
     - The last slot's deadline is counted from when the next strobe was
       due, and the zone close does not wait for the output queue.
     - ``stall`` (``tile_ready`` held low through the last slot's
       deadline: OVERRUN, a user-table read answered after the deadline,
       the zone closed and the swap taken with the queue not empty)


4  Changes after the reviews
============================

Changes to the architecture after the reviews were worked through in the
same way, with concrete figures, before they were made. They are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first synthesis gave 166,455 um2 of partition cells, not about
       244,000. A 52% outline at 3:2 is then 1,446.72 um wide and leaves
       68 um between the spine-side SRAMs, so the plan's least gap of 100 um
       could only be kept at 35% utilisation.
     - serious
     - The specification binds utilisation and aspect, so the outline is
       derived from the synthesised area. The gap is held to what its 132
       pins need on two vertical layers at two tracks' pitch (63.4 um), and
       the SRAM halos are cut to 5 x 10 um on their inner edges.
     - floorplan check (utilisation, pin sides), run R02; routing through
       the gap in the first full pass
   * - C2
     - The top synthesises to 25,231 cells of its own, not 14,000, so a
       302 um spine would be 85% full.
     - lesser
     - The spine height is derived from the top's cell area (442 um at
       about 60% row utilisation), and the die with it.
     - run R04
   * - C3
     - The project's idle-power check gave 15.2% of full-load power on the
       signed-off layout of run S05, over the limit of 15%. Between zones the
       top's sample delay line (399 flip-flops) and its clock tree kept
       running, with 3.0 mW of clock power out of 6.0 mW.
     - serious
     - The middle stage of the delay line gets a clock gate that opens only
       while a valid sample or a strobe is in the input or middle stage. The
       input and launch stages stay on the free clock, so the first strobe of
       a zone is still taken, and the gate's enable comes from registers only.
     - idle-power check: 13.8% on run R14; top testbench, all runs


5  Review of the layout closure
===============================

A review of the signed-off layouts of runs S03 and S06 found the cases
below. Each is answered by a run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The outline was derived from the synthesised area, so the routed
       partition of S03 sat at 58.1% against the 52% of the specification:
       placement repair, tie cells, the clock tree, hold buffers and diodes
       added 11.6% of cell area after the outline was fixed.
     - serious
     - The outline is derived for 52% of the routed area: the area after the
       scan swap times the growth measured on S03 (1.1157), named in the
       partition's settings. Each share of the growth was read for its cause,
       and the placement repair's tested (it is what the fanout limit needs).
     - run R15 (breakdown and test); utilisation 52.3% on R20 and in the
       checks of S08 and S09
   * - L2
     - The utilisation check allowed 52% +- 4 points, so an outline 4 points
       off the target, or one derived from the wrong area, would pass.
     - lesser
     - The band is +- 1 point, about 3,600 um2 of cells, with its reason in
       the specification (section 8.1).
     - utilisation check: fails on S03 (58.1%), passes on R20 (52.3%)
   * - L3
     - The top held only +0.014 ns of hold at the fast corner (S06), on scan
       hops between output-queue entries on gated branches 0.23 ns apart.
       The flow read the path 81 ps better than sign-off, because its
       extraction priced every via at a tenth of the kit's resistance, so
       its hold repair never acted on it. The top's flow also never timed
       the paths from the scan inputs, which hold only in the shift mode.
     - serious
     - The flow's extraction and estimates use the technology LEF's via
       resistance (07524b5). The top's hold repair sees the shift mode too,
       with 0.15 ns more on the scan inputs for the flat mean arrival
       (05e7a39).
     - run record R16 (the path before and after); flat check in both modes
       (C04, C05); sign-off S09
   * - L4
     - Antennas on nets across the partition edge were not checked with a
       count that takes only diodes as protection, since the partition's
       abstract carries no antenna areas and the kit's deck counts a driver
       that only a higher metal joins.
     - serious
     - The top's merged GDS is checked with a stricter copy of the kit's
       antenna deck, made at run time in ``build/`` and run outside CI.
     - run A01
   * - L5
     - ``make signoff`` had not been run as one command from a clean
       checkout, so a stage that does not rebuild from committed files
       could go unseen.
     - serious
     - Run from a clean clone into an empty build folder, with the time of
       each stage recorded.
     - run E01


6  Review of release 1.0
========================

The review of release 1.0 found the cases below; release 1.1 answers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The README's targets table showed an unfilled field name in the
       idle-power row instead of a figure.
     - lesser
     - The figure and its run are in the row; ``checks/doc_fields.py`` fails
       on any unfilled field in the README, the documents and the run
       records, and runs in CI.
     - seen to fail on release 1.0's README (line 101)
   * - V2
     - The footnotes of the table of runs ran (7), (8), (6).
     - lesser
     - In order, (1) to (10).
     - ``runs/README.rst``
   * - V3
     - The release runs S12 and S13 judged ``lock`` as not applicable: they
       ran in a clone without ``../shared`` beside it.
     - serious
     - Release 1.1 was built and its release runs made in a clone beside
       ``../shared``.
     - runs E02, S15 to S18 (``lock`` passed)
   * - V4
     - The power check and sign-off disagreed on the top's own cells (13.3
       against 18.5 mW), untraced, which left the idle share unsure.
     - serious
     - Traced: the activity agrees to 0.4%; sign-off's engine counts the
       flip-flops' clock-pin energy about twice. Pending row ``power_model``
       (tool:). The idle power was halved at its cause.
     - run records C06 and R23
   * - V5
     - The top's flow read setup about 0.2 ns better than sign-off.
     - lesser
     - The top's flow takes sign-off's corner capacitance scale, with the
       ratio of its own extraction to sign-off's.
     - run record R22 (within 24 ps setup, 2 ps hold)


7  Review of release 1.1
========================

The review of release 1.1 found the cases below; release 1.2 answers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The specification's clock-gate table named six of the gates added in
       release 1.1 and left out the sample input stage's data gate
       (``u_sample_delay/u_input_gate``), and its power section still said
       that the input stage runs on the free clock.
     - lesser
     - The table lists the gate, and sections 3.9 and 7 say which registers
       of the input stage are gated and which run free.
     - specification, sections 3.9 and 7
   * - W2
     - The top's mutant 30 (``~next_slot[0]`` inverted in the sequencer's
       deadline update) survived the locked testbench, and no better test
       had been written.
     - serious
     - An extra testbench (``tests/deadline_tb.sv``) sends a slot's first
       symbol late or early while the previous slot's gather is still
       pending, and checks the deadline that it must give. It joins the
       testbench when the testbench next opens for a functional change.
     - run record B01 (mutant 30 caught in a development run; 27 of 30)
   * - W3
     - The antenna check with only diodes counted (runs A01 to A03) was run
       by hand.
     - lesser
     - ``checks/antenna_strict.py`` runs it in ``make checks`` on each
       build's merged GDS, at both levels.
     - runs A04 (seen to fail on a probe) and A05
   * - W4
     - The partition's flow kept the nominal capacitance, so its slack read
       about 0.17 ns better than sign-off's.
     - lesser
     - The partition's flow takes sign-off's corner scale, with the ratio of
       its own extraction to sign-off's measured on the partition.
     - run record R24


8  Review of release 1.2
========================

The review of release 1.2 and of the trial of its next change (run record
T02) found the cases below. Release 1.3 answers the first three, and
release 1.4, the next base, the fourth.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The ECO built its patch cell by cell from the changed netlist, which
       was synthesised with the whole kit, and broke each cell into
       two-input spare forms. The 96 cells became 199 spares over 22
       clusters and about fifteen levels. The read term was sought as a net
       of the changed netlist, which has none.
     - serious
     - The patch is written at the points where the function differs from
       base registers and pins, with the read bit as the base's own next
       value ORed with the new term. Synthesis maps it onto the spare kinds
       for speed, and it is proved against the changed netlist.
     - the ECO stage's proof, and sign-off's ``equiv`` (run records R27 and
       E04)
   * - X2
     - The ECO checked neither fanout nor slew before routing and took no
       spare buffer. ``u_regfile/_1047_`` drove 12 loads, and six pins had
       up to 2.83 ns of slew against 2.507 ns.
     - serious
     - The plan keeps base nets within 8 loads and drives nets over 150 um
       through spare buffers, and the placed patch is timed and its limits
       checked before routing, slew at half the kit's limit. The stage stops
       on a miss, and again when a routed touched net breaks a limit.
     - the stage's estimate report, sign-off's electrical check (a first
       plan with buffers over 300 um failed it, run record R27)
   * - X3
     - The flag's set ran in one cycle from the measurement counters through
       four 13-bit compares to the flag, and missed setup by 0.215 ns.
     - serious
     - The set event is registered in the measurement unit, and the flag is
       set one cycle later (specification, section 5.5).
     - ``fft_late`` runs of the top testbench
   * - X4
     - Release 1.2's base limits a metal-only change. The spare clusters'
       clock gates run along the whole spine (run record R26), the spare
       reach is 166 um at the spine's ends against about 150 um, some spare
       outputs lie under base wires (eight skipped in T02), every spare has
       the kit's smallest drive, and the status registers' unused bits are
       optimised out of the read logic, so a fix must rebuild the read
       decode.
     - lesser, for the next base
     - Release 1.4's base (specification, section 3.10): no spare is on a
       clock net, and a taken spare flip-flop gets its clock and reset in
       metal; clusters on a 160 x 180 um grid centred on its points; a
       Metal2 landing kept free over each open spare output; two drive-4
       buffers and inverters in each top cluster; a tie-low read input
       for each reserved bit of ``STATUS`` and ``ERRORS``, fixed and
       dont-touch.
     - ``checks/spares.py`` (reach, clocking, pin access, drive, reserved
       inputs; each fails on release 1.3's base), run record R28 and the
       trial of run record T03


9  Review of release 1.5
========================

The review of release 1.5 and of the trial of its next change (run record
T04) found the cases below. Release 1.6 answers the first four and keeps
the partition's reset budget, for the reason given in the last row.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - A tile that the receiver holds off with a low ``tile_ready`` leaves
       no trace that the user can read, so a missed slot deadline can't be
       told apart from one that the design's own schedule missed. ``ID``
       reads 0x0DE40002 in releases 1.3, 1.4 and 1.5, whose layouts differ
       in every layer.
     - serious
     - ``TILE_STALL`` (``STATUS`` bit 2, write 1 to clear, set winning) and
       revision 0x03, made in metal alone on release 1.5's base from spare
       cells of the top (specification, section 5.6).
     - the top testbench's ``tile_stall`` run and its model of the bit at
       every ``STATUS`` read; sign-off's ``frozen``, ``equiv`` and ``rtl``
       on the changed RTL (run record E08)
   * - Y2
     - The top testbench let mutants 12 (a buffer ready flag of partition
       3 stuck in the measurement unit) and 19 (``gth_req`` without reset)
       survive. It read ``MEASURE`` only where the fault was masked, and
       every core reset spanned several clock edges, which clear
       ``gth_req`` as its reset would.
     - lesser
     - ``MEASURE`` and ``STATUS`` are read once a symbol during the
       workload zone, and ``reset_clk`` ends with a core reset shorter than
       a clock cycle in scan mode during a gather, then a checked zone.
     - sign-off's ``mutants`` (29 of 30), each mutant on a scratch copy
       (run record E08)
   * - Y3
     - Mutant 22 inverts the test enable of partition 1's datapath clock
       gate. No test at the ports can tell it apart: every register on that
       clock feeds only logic that its valid qualifies, and the valids pass
       only edges at which the gate is open, and the shift that it would
       break is not in the RTL.
     - lesser, kept as a survivor
     - None. The design is not changed to remove a mutant, and the mutant
       counts as a survivor (29 of 30 caught).
     - the argument in run record E08; on the netlist, the project's scan
       shift check shifts every chain through the gates' test enables (it
       was not run on the mutant)
   * - Y4
     - The partition's picture in the README and ``runs/`` was release
       1.4's layout.
     - lesser
     - Both pictures are drawn from release 1.6's build.
     - run record E08
   * - Y5
     - The partition's own recovery on ``rst_n`` (+1.466 ns against the
       second budget's 6.28 ns input delay) is pessimistic against the
       planned tree's arrival (+5.37 ns flat into every partition).
     - lesser, not changed
     - The budget stays the second one, set once from flat timing (run
       C03); the flat check holds the 2.0 ns floor into every partition.
     - ``checks/flat_timing.py`` reset items


10  Review of release 1.7
=========================

Release 1.7 changes the plan in the output queue's storage, the pilot
engine's registers, the scan of ``TILE_STALL`` and the spine's height. A
review of these changes, given the requirements and the changed
specification, worked the cases below through them. It simulated the
queue with the assembler over streams, stalls until every credit was
taken, slot starts and a core reset in the middle of a tile (22,660 words,
every tag as release 1.6 gives it), stepped the pilot engine's schedule
for two tiles of one user back to back, and recomputed the spine and the
die. It found no fault in the function. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Releases 1.6 and 1.7 both read ``ID`` 0x0DE40003, but their top
       chains differ (1.6 leaves ``TILE_STALL`` out and keeps release
       1.5's chains of 1,781 and 1,782 flip-flops), so a tester that
       loads patterns by ``ID`` can load the wrong set.
     - serious
     - None in release 1.7, whose testbench, release 1.6's, was kept
       unchanged and checks ``ID`` against 0x0DE40003. Release 1.8 sets
       revision 0x04 (specification, section 3.10), and the integration
       notes give each release's ``ID`` and chain lengths.
     - run records E09 and E10; integration notes, section 7.1
   * - Z2
     - The credit loop's parts added up to 17 cycles, one less than the
       loop of 18 that sets 29 entries, because the phasor generator has
       four registers, not three.
     - lesser
     - Section 3.7 counts four for the phasor generator.
     - the locked testbench's ``tile_cycles`` (12) with 29 entries, and
       12.5 on average with 28 (run record E09)
   * - Z3
     - With 28 entries the queue gives 12.5 cycles a tile on average; the
       plan gave the testbench's rounded figure of 13 as the rate.
     - lesser
     - Section 3.7 gives both figures.
     - run record E09
   * - Z4
     - The interface document still said that the tag is formed at issue
       and stored with every word, and no document said why one tag a tile
       gives the same words.
     - lesser
     - Interface section 4.2 gives the tag at the word's write and why the
       fields never change within a tile.
     - ``checks/unit_compare.py``: the queue against release 1.6's in
       random traffic and beside the design in every testbench run
   * - Z5
     - Section 7's list of what runs while idle left out the two
       ``TILE_STALL`` registers, which are base logic on the free clock
       from this release.
     - lesser
     - Added.
     - the idle-power check (run C15)
   * - Z6
     - "The area of its 95 rows" can be read as whole rows (64.7%, which
       fails the band) or as the rows cut round the SRAMs and their halos
       (73.3%, which passes).
     - lesser
     - Section 8.3 gives the cut rows and their area, 952,789 um2.
     - ``checks/channels.py``, spine item
   * - Z7
     - The dense spare box over the register file (up to 1,440 um) reaches
       71.64 um over the north partitions, where the shorter spine has no
       rows.
     - lesser, not changed
     - Its points there move to the nearest spine rows or are dropped,
       and every logic cell stays within 150 um of a cluster; section 3.10
       says so.
     - ``checks/spares.py`` reach item (138.7 um on the development build)
   * - Z8
     - Section 8.3 gave the partitions' gaps as about 781 um from the spine
       centre, a figure of the trial outline; they are 751.68 um away.
     - lesser
     - Corrected.
     - the floorplan of run E09
   * - Z9
     - Every metal change that takes a spare flip-flop leaves it outside
       the chains, against the requirements' full scan, and the plan did
       not say until when.
     - lesser
     - Section 3.10 makes such a register an exception to full scan until
       the next base stitches it, as release 1.7 does, with its faults
       counted in the release's record.
     - the scan-shift check on every chain (run C15)
