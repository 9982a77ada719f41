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
