..
   ===========================================================================
   T02-eco-trial.rst : metal-only trial of FFT_LATE on release 1.2's base
   ===========================================================================

T02: FFT_LATE and revision 0x0DE40002 in metal alone
====================================================

1. The change
-------------

The trial is the change that the next release is to carry, made on release
1.2's routed top (run E03, commit 50de1e9) with the metal-only ECO stage of
``make trial`` (integration document, section 7.1). It is not released, and
no figure of the release comes from it. Its RTL and testbench are patches
(``eco/fft_late/``) that the trial applies in ``build/trial/``:

- a sticky flag ``FFT_LATE`` at bit 7 of ``ERRORS`` (write 1 to clear, like
  the others), set when a partition's measured transform reaches 5,400
  cycles while its buffer is still full, kept in a register of its own on
  the free clock;
- the ID raised to 0x0DE40002;
- the testbench with every check of the locked testbench, the new ID, eight
  error bits, and the flag's set, read, clear, and set with a clear in the
  same cycle (the set wins), run after ``reg_traffic`` within the twelve runs
  (``+test=reg_traffic +then=fft_late``).

2. The patch
------------

The equivalence checker, register by register between the base's netlist
and the changed RTL's (synthesised as the base was), found two differing
points, ``access_rdata[0]`` and ``[1]`` (the revision), and the new register
``fft_late_flag``. The ECO rewired revision bits 0 and 1 to the other cell
of their tie pairs and took the rest from the changed netlist: 96 new cells
for the flag's next state and bit 7 of the read data, back to nets that the
base has. The first two rounds' patches were proved different from the
changed netlist (a rare read of the user table that random signatures had
matched), and the third was proved equal.

The mapping took the spares below, from 22 clusters; eight spares whose open
output another net's wire covers were skipped. The spare flip-flop
``spare_13_sdfrbpq_1_2`` became ``u_regfile/fft_late_flag`` and was renamed
after it.

===========  ======
Spare kind   Taken
===========  ======
NAND2        83
NOR2         68
Inverter     32
AOI21        12
OAI21        3
Flip-flop    1
All          199
===========  ======

3. Layout
---------

``flow/lib/def_compare.py`` on the result::

    cells: 83305 in the base, 0 changed, 0 added
    nets: 35462 in the base, 199 new, 391 with new wires, 0 of them outside the touched nets
    masks with changed shapes: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopVia1, Via1, Via2, Via3, Via4
    DEF COMPARE PASS

Only the 391 touched nets were routed, with every other wire held. The masks
that the fix changes are the metal and via layers above, and no base layer.

The flow's own timing of the result, at the slow and fast corners of the
functional mode, on its extraction::

    u_regfile/access_rdata[7]$_DFFE_PP0P_/D   11.124   13.573   -2.449 (VIOLATED)
    u_regfile/fft_late_flag$_DFF_PP0_/D      10.858   11.073   -0.215 (VIOLATED)
    hold_slack            0.077 ns

Bit 7 of the read data now passes through the base's read decode and then
about fifteen levels of the kit's smallest cells, two to five clusters
apart, so the setup misses by 2.4 ns. The flag's own path misses by 0.2 ns.

4. Sign-off
-----------

The whole sign-off of the trial (run S26, ``signoff/trial/demod_top_fft_late.toml``
with its own RTL, testbench and layout, 73 minutes) gave::

    SIGNOFF FAIL demod_top_fft_late (not signed off): 28 passed; failed: routing, slack,
    electrical, record; not applicable: rebuilt, faults

The checks that bear on a metal-only fix passed: ``frozen`` (base layers,
placement, pins, outline and ports of the release's routed top kept; the
renamed spare flip-flop under ``except``), ``equiv`` against the changed RTL,
``rtl``, the changed testbench's 12 runs and the gate-level runs, coverage,
mutants, DRC and LVS. The failures, each with its cause:

- ``slack``: setup -2.596 ns at the slow corner, 2 of 14,973 endpoints
  (bit 7 of the read data, and the flag), as in section 3.
- ``electrical``: 6 pins over the slew limit (up to 2.83 ns against 2.507 ns,
  spares of the kit's smallest size on wires of 0.2 pF), and one base cell
  (``u_regfile/_1047_``) that drives 12 loads against 8, since the patch
  reused its net for four spares.
- ``routing``: two shorts and two spacing faults on Metal2 between the
  rewired revision nets and the obstructions that had kept those outputs
  clear. They are blockages, not shapes, but the router's check reads them;
  the ECO now removes the obstruction over a revision cell that it takes
  into use (commit 07edea3), and a second ECO of the change with that fix
  (T02b, ``--only`` routing, frozen and antenna) passed routing, frozen and
  antenna.
- ``record``: ``runs/signoff.csv`` holds no row for the trial, whose figures
  are not recorded, by intent.

T02b also showed that the ECO's choice of base nets changed between runs
(the order of a set), and its layout failed ``equiv`` on bit 7 of the read
data: a base cell of equal signature in the synthesised base had been
rebuilt by the layout's repair under the same name. The ECO now matches in a
fixed order and reads a base cell only where the layout keeps its kind
(commit 8d08d6c). A third ECO with both fixes (T02c, build folder
``trial_fix2``, its patch proved equal in round 4, 196 spares from 21
clusters) passed ``equiv``, ``frozen`` and ``routing`` in a partial sign-off
(``--only``); its flow timing reads -3.213 ns setup, so timing and slew
remain the trial's open items. T02b and T02c were not signed off as a
whole.

5. What limits it and what was not done
---------------------------------------

- Timing: the spares are the kit's smallest cells, and a cone of 96 cells
  becomes 199 spares over 22 clusters. A rectification that would OR the new
  term after the base's own read logic was tried and found no such net in
  the changed netlist. Stronger spares, or spares by the register file's
  read path, would close it; neither was tried on this base.
- The changed testbench ran in the trial's sign-off; the locked testbench was
  not changed.
- The skipped spares show that a fix can't reach every spare output while
  other wires are held; the release keeps only the revision outputs clear.
