..
   ===========================================================================
   R24-partition-correlation.rst : the partition's flow against sign-off
   ===========================================================================

R24: flow correlation of the partition
======================================

1. The finding
--------------

Release 1.1's partition flow read +0.791 ns of setup slack in the last
report of its ECO, against +0.616 ns in sign-off (run S15) on the same
layout. The partition's flow times its own extraction with the
nominal capacitance at both corners, while sign-off times the slow corner
with 1.12 times the capacitance and the fast corner with 0.88 times it
(R22, section 1). The top's flow has scaled its extraction that way since
commit f53733a, with the top's own extraction ratio of 0.952.

2. The runs
-----------

Every session loaded ``eco/final`` of run E02 (commit b24f102, the e02
build of release 1.1), whose DEF is the one that sign-off judged in S15
(checksum ``c09ee3fd...`` in both). ``flow/demod_ant/correlate.tcl`` loads a
saved partition database as the partition's ECO does (slow and fast
corners, functional mode), reads parasitics and writes the worst setup and
hold slack of each corner. It ran in the layout tool with 4 threads
(``tools/README.rst``), each session with ``BUILD_DIR`` in a folder of
``build/r24/`` whose ``eco/final.odb`` links to the e02 file. Nothing was
written to the e02 build.

The sessions, in the order run:

- ``nominal``: the partition settings of commit 6186da3
  (``kit_scale_capacitance`` 0).
- ``signoff_spef``: S15's slow and fast SPEF files in place of the flow's
  extraction (``CORRELATE_SPEF``).
- ``spread``: a scratch copy of the script with ``kit_extraction_ratio``
  set to 1.0 after the settings, so 1.12 and 0.88 alone.
- ``scaled`` and ``after``: the settings of this commit (ratio 0.939), the
  second a fresh run of the committed files. Both gave the same figures.
- ``ratio_0.954`` and ``ratio_0.976``: scratch copies with those ratios.

The flow's extraction in the nominal session equals the ECO's
``final.spef`` of E02 net for net (ratio 1.0000 on all nets). Only the
order of its name map differs.

3. The ratio
------------

``flow/lib/spef_ratio.py`` compared the total capacitance of each net in
the flow's extraction with S15's typical file, whose unit is 1 pF. S15's
three files differ only in their ``*C_UNIT`` line (1.12, 1 and 0.88), so
the slow and fast files, divided by their scale, give the same figures.
The partition's figures are set beside the top's of R22 in the table below.

=============================================  ==================  ==================
Figure                                         Partition (R24)     Top (R22)
=============================================  ==================  ==================
Nets compared                                  12,893              36,707
Median ratio, flow to sign-off                 1.0655              1.050
Mean ratio                                     1.0903              1.055
10th and 90th percentile                       0.999 and 1.219     --
Least and greatest ratio                       0.928 and 1.977     --
Summed capacitance, flow and sign-off          114.81, 112.04 pF   514.9, 499.5 pF
Median ratio of resistance                     0.9955              0.996
Inverse of the median (kit_extraction_ratio)   0.939               0.952
=============================================  ==================  ==================

The partition's resistance figure compares the sum of each net's resistor
segments. The flow's extraction adds a nearly fixed amount to each net, not
a share of it, so the ratio falls as the net grows. The table below gives
the ratio by sign-off's capacitance of the net.

========================  ======  ============  ==========================
Sign-off capacitance      Nets    Median ratio  Median excess of the flow
========================  ======  ============  ==========================
Below 2 fF                5,503   1.138         0.15 fF
2 to 5 fF                 2,837   1.065         0.20 fF
5 to 10 fF                1,857   1.045         0.32 fF
10 to 20 fF               1,513   1.027         0.36 fF
20 to 50 fF               720     1.008         0.25 fF
50 to 100 fF              313     1.003         0.18 fF
100 fF and more           150     1.002         0.18 fF
========================  ======  ============  ==========================

The median over all nets is therefore set by the short nets, while slack
follows the nets of the worst paths. On the 323 nets of the 100 worst setup
paths at the slow corner, one for each endpoint (timed with S15's files and
listed by a scratch script that was not kept), the flow reads 1.0484 times
sign-off's summed capacitance (per-net median 1.0749), and on the 32 nets
of the worst path 1.0423. The inverse of 1.0484 is the 0.954 of the session
``ratio_0.954``.

4. The slacks
-------------

The worst slack of each corner in the functional mode, with its difference
from S15 in ps, is given below for each kind of parasitics.

=====================================  ==============  ==============  ==============  ==============
Parasitics in the flow's session       Setup slow      Hold slow       Setup fast      Hold fast
                                       (ns, ps)        (ns, ps)        (ns, ps)        (ns, ps)
=====================================  ==============  ==============  ==============  ==============
Sign-off, run S15                      +0.616          +0.302          +2.111          +0.149
S15's SPEF files                       +0.616 (0)      +0.280 (-22)    +2.116 (+5)     +0.149 (0)
Flow's extraction, nominal             +0.791 (+175)   +0.291 (-11)    +2.106 (-5)     +0.155 (+6)
Times 1.12 and 0.88 alone              +0.486 (-130)   +0.282 (-20)    +2.123 (+12)    +0.149 (0)
Scaled, ratio 0.939 (median)           +0.668 (+52)    +0.287 (-15)    +2.130 (+19)    +0.147 (-2)
Scaled, ratio 0.954 (adopted)          +0.627 (+11)    +0.286 (-16)    +2.128 (+17)    +0.147 (-2)
Scaled, ratio 0.976 (not adopted)      +0.561 (-55)    +0.284 (-18)    +2.126 (+15)    +0.148 (-1)
=====================================  ==============  ==============  ==============  ==============

The 0.976 row is the inverse of the summed ratio over all nets (1.0247).
The worst setup endpoints, from S15's report and the flow's report of this
commit:

::

    setup/func/slow_1p08V_125C  0.61638 ns (at least 0), u_fft_ctrl.twiddle_exponent[0]$_DFFE_PN0P_/Q to u_twiddle.sine_part[1]$_DFF_PN0_/D
    u_twiddle.cosine_part[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.870    9.202    0.668 (MET)

S15 has ``u_twiddle.cosine_part[2]`` as its second worst setup endpoint,
at +0.625 ns.

With S15's own files the flow's timer reads sign-off's setup at both
corners within 5 ps and the fast corner's hold exactly. The slow corner's
hold (input ``gth_exp[0]`` to ``u_gather.slot_exponent[0]``, the same
endpoint in both) reads 22 ps lower with the same parasitics, so that part
lies in the sessions and not in the extraction. Sign-off times each corner
in a session of its own and sets on-chip-variation analysis in its own
script. Which of these differences makes the 22 ps was not traced.

5. The rule
-----------

The median's ratio, 0.939, was committed first (f049c79): the partition's
own extraction was then read at 1.0517 times its capacitance at the slow
corner and 0.8263 times at the fast corner, and the flow's worst setup at
the slow corner moved from 175 ps to 52 ps above sign-off's, 2 ps outside
the 50 ps asked. The flow's extraction adds a nearly fixed 0.15 to 0.36 fF
to each net, so the median is set by short nets, while slack is set by the
long nets of the worst paths. The scaled slow copy of the flow's extraction
read a median 1.0005 times sign-off's slow file per net, but 3.8% less
summed capacitance (120.74 against 125.49 pF), because the long nets read
low.

``flow/demod_ant/setup.tcl`` therefore takes 0.954, the inverse of the
ratio of summed capacitance over the nets of the 100 worst setup paths
(commit 61b5c69), which puts all four figures within
20 ps of sign-off on release 1.1's partition. Estimates before routing take
1.12 and 0.88 alone. ``flow/lib/kit.tcl`` changes in one comment only, and
its code is the same as before, so the top keeps 0.952 and its flow is
unchanged. The partition's ``route.tcl``, ``eco.tcl`` and ``views.tcl`` now
read their extraction through ``read_kit_spef``, and each view session
names its corner, so the scale reaches the routed stages and the timing
views.

6. Weaknesses
-------------

- The adopted ratio was measured on the same paths that it is judged on,
  and the rebuild's worst paths differ; the rebuilt partition's correlation
  with its own sign-off is in run record E03 (release 1.2).
- The setting already changes every stage before routing (floorplan to
  route's estimates), so the rebuild will differ from release 1.1 from its
  first timed stage on.
- The partition's flow times the functional mode alone, so the shift mode
  was not compared. The partition's worst hold in S15 is in that mode
  (+0.096 ns, ``scan_en`` to ``u_buffers.exponents[4]`` at the fast corner),
  and neither the flow nor this correlation sees it. The typical corner is
  not loaded by the flow and was not compared either.
- The ratio is one figure from one layout, and the two extractions come
  from different engines. It can move with the rebuild's wiring and with a
  new version of either.
- The top's correlation was not run again, since its code path is
  unchanged.
