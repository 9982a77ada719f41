..
   ===========================================================================
   R26-spare-clock-power.rst : power of the top's spare clock gates
   ===========================================================================

R26: power of the top's spare clock gates
=========================================

1. Cause
--------

Release 1.2's base (run E03) misses two power targets: the top's own
standard cells draw 2.844 mW in the idle window (target at most 2.65 mW)
and the whole block 41.829 mW at full load (at most 41.237 mW, 1% above
release 1.1). The power check's table by clock branch (C10) shows where:

==================================  ==============  ==============
Top's cells, typical corner         Release 1.1     Release 1.2
==================================  ==============  ==============
Free clock branch, idle             1.793 mW        2.164 mW
Spare clock gates, idle             none            40 x 0.002 mW
Top's own cells, idle               2.376 mW        2.844 mW
Top's own cells, full load          10.856 mW       11.544 mW
Partitions' cells, full load        25.689 mW       26.000 mW
==================================  ==============  ==============

Each of the top's 40 spare clusters has a clock gate on the free clock, so
the tree builder took the free clock to 40 more sinks spread along the whole
spine, to its west and east ends, where no other register of that branch
lies; the tree's buffers toggle in every cycle. The spare cells' own power is
small (0.210 mW in the top at full load, 0.051 mW in the four partitions).
The partitions' 0.31 mW more comes mostly from the correlated flow's
repair, which sized more cells up (run record R24).

2. Attempt
----------

Branch ``next-base-spares`` (commit 8e05c37) gives the gate and the two
flip-flops to the 18 clusters of the dense box only, by the register file,
the sequencer and the register port, where the free branch already runs,
and makes the other 22 clusters plain logic. A development build of the top
on E03's partition (build ``dev18``, its layout exported by ``signoff run
--only parasitics`` and measured by the power check of commit 875c2d5):

==================================  ==============  ==============  ==============
Figure, typical corner              Target          E03             R26
==================================  ==============  ==============  ==============
Top's own cells, idle               <= 2.65 mW      2.844 mW        2.519 mW
Block cells and SRAMs, full load    <= 41.237 mW    41.829 mW       41.329 mW
Spare cells of the top, full load                   0.210 mW        0.095 mW
==================================  ==============  ==============  ==============

The idle target is met and the full-load bound missed by 0.09 mW, which is
about the partitions' repair growth. R26 is not signed off, and release 1.2
carries E03's base; the change waits for the next base.
