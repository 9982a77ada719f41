..
   ===========================================================================
   R27-metal-change.rst : FFT_LATE in metal on release 1.2's rebuilt base
   ===========================================================================

R27: the metal-only stage, from its first plan to a clean electrical check
==========================================================================

1. Base
-------

A clean clone of commit eebc0d7 (the design, flow and constraints of release
1.2) was built into an empty folder with ``make gds LEVEL=demod_top`` at four
threads. The partition's and the top's routed DEF and database came out
byte for byte those of run E03; the GDS files differ only in their stream
time stamps. ``flow/lib/layout_digest.py`` wrote the digest of E03's routed
top (``eco/base/demod_top.digest``), and the rebuild matched it in all seven
sections. With one wire moved by 0.48 um in a copy of the DEF, the
comparison failed on the wires section, as it must::

    DIFFERS  wires           35462 b56c415d6c79...  (expected 35462 items, 04ff213408496a59)
    BASE DIGEST FAIL: 6 of 7 sections equal to eco/base/demod_top.digest

The development build kept this base, with the released RTL less the change
(``build/base/rtl``) resynthesised to E03's netlist byte for byte.

2. Patch
--------

The register-paired comparison of the base and changed netlists found bits 0
and 1 of the read data register different (the revision) and the two new
registers without a partner. The patch (``eco/fft_late/patch.v``) gives the
event's and the flag's next values and bit 7 of the read data register's
next value, as the base's own next value ORed with the new term, from base
registers alone. Synthesis onto the spare kinds, for speed, gave 89 gates
(44 NOR2, 31 NAND2, 7 inverters, 6 AOI21 and one OAI21) and the two
flip-flops, and the base with the patch was proved equal to the changed
netlist in one run of the equivalence checker. The patch's levels, from the
base's registers to each point, are 11 to the event, 9 to the read data and
8 to the flag, against about fifteen in run record T02, and synthesis timed
them at 1.00, 0.87 and 0.83 ns without wires at the slow corner.

3. Plans
--------

Both plans put each cell on the nearest free spare to the centre of its
drivers and loads, the dense grid's clusters first, and opened the clock
gates of clusters 09 and 10, whose spare flip-flops became
``u_measure/fft_late`` and ``u_regfile/fft_late_flag``.

The first plan drove nets over 300 um through spare buffers. Its estimate
on placement met every margin, and the router's result passed the flow's
own timing, but sign-off (S27, the whole top with the testbench of release
1.2, stopped in DRC) failed the slew of two patch pins::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_36_a21oi_1_2/A1 2.75 ns (at most 2.507),
         spare_02_nor2_1_1/Y 2.738 ns (at most 2.507)

The NOR2 of cluster 02 drives an AOI21 of cluster 36, 225 um away, and its
wire came out at 878 um, since the router detours round the held wires. The
second plan therefore drives every patch net over 150 um through a spare
buffer, the estimate holds each touched pin to half the kit's slew limit
(1.254 ns), and the stage stops when the routed touched nets break a limit
in the flow's own extraction. S27 also failed ``frozen`` because its list
named every taken spare, and the check fails a name that matches no change.
Only the two renamed spare flip-flops are now listed.

The table gives both plans on the same base.

====================================  ================  ================
Figure                                Plan 1            Plan 2
====================================  ================  ================
Spares taken                          97                121
Spare buffers                         6                 30
Clusters                              15                20
Spares skipped (output shut in)       1                 7
Estimate, setup through the patch     +1.077 ns         +1.077 ns
Estimate, hold through the patch      +0.207 ns         +0.207 ns
Flow after routing, setup / hold      +1.010 / +0.076   +0.947 / +0.078
Nets routed again                     226               276
Sign-off slew                         2 pins over       passed (S28)
====================================  ================  ================

Sign-off of plan 2 with ``--only electrical,slack,frozen,equiv`` (S28)
passed all four: setup +0.941 ns at the slow corner, hold +0.073 ns at the
fast corner, 2 cells added and 2 removed (the renamed flip-flops), 276 nets
rerouted. The worst setup path is bit 7 of the read data, the base's read
logic with the patch's last AOI21 and inverter, against +1.083 ns for the
top in release 1.2.

The whole sign-off of plan 2 with the release's testbench (S29) then passed
every check it finished, 28 in all, among them bench, gate simulation,
coverage (lines and branches above release 1.2's), mutants, equivalence,
rtl, frozen, routing, antenna, power, IR drop and LVS. It was stopped in
its DRC after 25 minutes to free the machine for run E04, so DRC was not
judged in it, and it has no verdict.

4. Not done here
----------------

The DRC of plan 2, the project's checks on it and the release build are run
E04's. The placement estimate does not model the router's detours, which
the margins above stand in for.
