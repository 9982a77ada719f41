..
   ===========================================================================
   R01-ant-outline.rst : partition outline at the first synthesis
   ===========================================================================

R01 and R02: partition outline
==============================

Run R01 (commit 0b3e21d) placed the partition in the trial outline of
1,522.5 x 1,015 um that the plan carried until the first synthesis. The
synthesised partition has 10,235 cells, far below the planned 17,000, and
166,455 um2 of standard cells after the scan swap. In the trial outline that
is 35.3% of the core less the SRAMs, against the specification's 52%.

The outline report of the floorplan stage showed the conflict::

    standard cells after scan swap         166454.9 um2
    SRAMs, 4 of 685.49 x 385.37 um        1056669.1 um2
                                            derived         used
    die width                               1446.72      1522.56 um
    utilisation                               52.09        35.25 %
    spine gap between halos                   48.06       123.90 um

A 52% outline at 3:2 leaves less than the planned 100 um between the halos
of the two spine-side SRAMs. The 100 um came from the plan, which sized the
gap for partitions of about 250,000 um2 of cells. The specification binds
utilisation and aspect, not the gap, so the outline is now derived from the
synthesised area and the gap is held only to what its pins need: 132 pins on
Metal2 and Metal4 at two tracks' pitch, 63.4 um between the SRAMs. The halos
shrank from 10 x 20 um to 5 x 10 um, because the SRAMs sit in the core
corners and only their inner edges need room.

Run R02 (commit b10943e) placed the partition in the derived outline.

=========================  ===================  ===================
Figure                     R01                  R02
=========================  ===================  ===================
Outline (um)               1,522.56 x 1,016.82  1,446.72 x 963.90
Spine gap between SRAMs    143.9                68.1
Utilisation, floorplan     35.3%                52.1%
Utilisation, placed        37.9%                55.9%
Setup WNS (ns)             +0.444               +0.783
Hold WNS (ns), ideal       +0.013               -0.094
=========================  ===================  ===================

The worst setup paths of R02 are the reset's recovery paths to the read
registers (+0.88 ns) and the twiddle table. No path called for an RTL change.
The floorplan check passed all six items on R02. Not checked yet: routing
through the 68 um gap, which global routing of the first full pass must
confirm.
