..
   ===========================================================================
   A01-antenna-strict.rst : antennas on nets across the partition edge
   ===========================================================================

A01 and A02: antennas with only diodes counted
==============================================

1. Why
------

The partition's abstract carries no antenna areas, so neither the top's
router nor sign-off's antenna check sees a long top-level wire that ends on
a partition input: the gate it charges lies inside the partition. The kit's
own antenna deck, run on the merged GDS, counts a net as protected also when
a driver joins it only through a higher metal, which is no protection while
the lower metals are etched. Each partition input has a diode of its own at
its pin (``input_diode_*``, placed by the partition's routing stage), and a
top net driven by a partition output joins that output buffer's drain inside
the partition; this run checks both in the merged layout.

2. How
------

The kit's antenna deck (``libs.tech/klayout/tech/drc/rule_decks``) was
copied at run time into ``build/antenna_strict/`` and changed as ``signoff
help closing`` gives it, so that only a diode of more than 0.16 um2 on the
net counts as protection, and run with KLayout in batch mode on the top's
merged GDS (the four partitions' own layouts in place of their abstracts).
The changed deck is never committed and the run is outside CI; it took
25 minutes on one core and 2.8 GB.

The changed deck was first seen to fail on a bad input: an sg13g2_inv_1
with a 1,000 x 0.3 um Metal1 strip on its input pin and no diode (made by a
small KLayout script in ``build/antenna_probe/``, not committed). It gave
14 items (Ant.b on Metal1 to TopMetal1, for each of the two polygons' nets).

3. Result
---------

On the top's merged GDS of run R21 (commit ebdf4c2, the GDS that sign-off
run S09 read): **no item** in any of the 31 rule categories (Ant.a to Ant.i,
every metal and via), over 115 million polygons and the die of 3,026.88 x
2,441.88 um. No net across the partition edge, or anywhere else in the
block, breaks the antenna ratio with only diodes counted.

The same check was repeated (A02) on the top's merged GDS of run E01, the
layout of release 1.0 (R21 with the ECO's second round): **no item** again,
over 115.5 million polygons, in 20 minutes.

A03 repeated the check on release 1.1's merged GDS (the top of run E02,
commit b24f102, with the four partitions' own layouts), with the deck made
afresh from the kit by the same recipe: **no item** in any of the 31 rule
categories, in 20 minutes (about 14.9 million Activ polygons read). The
changed deck was not seen to fail again for A03; its recipe is the one that
failed on the probe above.

4. In the checks (A04, A05)
---------------------------

The check is now ``checks/antenna_strict.py``, one of ``make checks``
(commit c12bae4). It makes the changed deck afresh in
``build/checks/antenna_strict/`` by the recipe above and runs it with
KLayout in batch mode on the merged GDS of both levels
(``build/LEVEL/final/final.gds``), the top first. Each of the recipe's four
edits must change exactly one line of the kit's deck, and no other line may
change, because an edit that misses leaves the kit's weaker judgement in
place under the check's name. A level passes only with no item in any of the
31 categories. A missing GDS, a KLayout error, a run that does not reach the
deck's last rule, a report without all 31 categories and a run of more than
3 hours each fail the check. ``ANTENNA_LAYOUTS`` names another build folder
to read the two GDS from, and the outputs stay in the build's own folder.

A04 ran ``make antenna-probe``, which writes the probe with
``checks/antenna_probe.py`` and gives it to the check in place of the two
levels. The probe holds three sg13g2_inv_1, each with a 1,000 x 0.3 um
Metal1 strip on its input. The first has no diode (the probe of A01), the
second an sg13g2_antennanp that joins the strip only through a Metal2
bridge, and the third the same diode on the strip itself. The kit's own deck
was run on the same probe by hand for comparison. The items of each deck are
given below by row.

===  ================================  ===========  ==========
Row  Input net                         Strict deck  Kit's deck
===  ================================  ===========  ==========
1    Strip, no diode                   14           14
2    Strip, diode joined on Metal2     14           0
3    Strip, diode on Metal1            0            0
===  ================================  ===========  ==========

Every item is Ant.b, one for each of the inverter's two gates on each of the
seven metal steps (a Metal1 ratio of 1,241 against 200). The check failed
with these lines::

   FAIL  antenna_strict  antenna_probe/Ant.b_Metal1  4 items: antenna_probe (0.65, 0.59),
         antenna_probe (0.65, 2.08), antenna_probe (0.65, 10.59), antenna_probe (0.65, 12.07)
   ...
   FAIL  antenna_strict  antenna_probe/Ant.b_TopMetal2  4 items: ...
   antenna_strict: 26 passed, 7 failed

The test of the edits was also seen to fail, on a copy of the kit's deck
made in the build folder with ``area(d) > 0.16 ? 1 : 0`` changed to
``area(d) >= 0.16 ? 1 : 0`` and given through ``PDK_ROOT``. The check read
no layout and reported ``3 lines ... changed, 4 expected, edits that did not
take: s/area(d) > 0.16 ? 1 : 0/0/``.

A05 ran ``make check-antenna_strict THREADS=2
ANTENNA_LAYOUTS=/var/cache/alabama-demod/e02/build`` on release 1.1's
merged GDS (run E02, commit b24f102), only reading that build. It passed
with no item in any category at either level (65 passed, 0 failed). The
figures of each level are given below.

=========  ===========  ========  ======  =====
Level      Polygons     Time      Memory  Items
=========  ===========  ========  ======  =====
demod_top  115,353,661  18.2 min  2.5 GB  0
demod_ant   26,845,608   4.5 min  1.1 GB  0
=========  ===========  ========  ======  =====

The whole check took 22 minutes and 44 seconds on one core (two threads
were allowed, 101% of a core was used), with a peak of 2.6 GB. The top read
the same polygon count as in A03.

The check was not run on a layout of this branch's own build, which holds
none, and ``make checks`` was not run as a whole. The check does not make
the GDS, so ``make gds-demod_top`` must come first. Note that Ant.e and
Ant.f can hold no item with this deck, because every net is judged as if it
had no diode, and a metal that reaches a diode adds nothing. The kit's limit
for protected nets is therefore not judged here.
