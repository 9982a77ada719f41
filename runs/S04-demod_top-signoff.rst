..
   ===========================================================================
   S04-demod_top-signoff.rst : whole sign-off of the top level
   ===========================================================================

S04 to S06: top sign-off
=========================

1. Configuration
----------------

The top is judged on its database after the ECO (``eco/final.def``), its GDS
(``final/final.gds``, with the partition's own GDS merged) and the
synthesised netlist. The four partition instances are one hardened block,
``demod_ant``, given by its abstract, its GDS and its three corner views.
Power and IR drop are taken over the full-load window of the testbench's
``workload`` run, from ``full_start_ns`` to ``full_end_ns`` as the run
prints them (81,335 to 756,729 ns).

The flow platform's Liberty of ``RM_IHPSG13_1P_64x64_c2_bm_bist`` gives the
read data pins ``A_DOUT`` a capacitance limit of 6.4e-14 pF, where the kit's
own Liberty of the same SRAM gives 0.064 pF. The 64 pins are listed under
``[[timing.macro_pin]]`` with that reason, and both SDC files set 0.064 pF on
them.

2. Run S04
----------

Run S04 judged the database of run R12 with
``signoff run signoff/demod_top.toml --out build/signoff/demod_top -j 8``,
after the partition's run S03 had passed. It took 57 minutes, most of it in
the deck's extra rules. It ended::

    FAIL  electrical   16 of 19 items passed, 171 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_users/u_mem/A_DIN[35] 0.7457 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_users/u_mem/A_DIN[35] 0.7457 ns (at most 0.5952)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst port_buffer7844/X 309.9 fF (at most 300)
    PASS  drc          3 of 3 items passed, 3424 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for demod_top: run once with --record, and commit it
    SIGNOFF FAIL demod_top (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

Setup, hold, clocks, routing, antennas, the grid, IR drop, DRC, LVS, the
logic checks and the three goals all passed. The two limit misses come from
sign-off's slow corner, which takes the nominal extraction's capacitance
times 1.12, while the flow repaired against the nominal extraction. Run R13
keeps 20% below every slew and capacitance limit in the route and ECO
stages. The ``record`` check needs a whole run with ``--record``, so run S05
repeated the whole sign-off on R13 with that option.

3. Run S05
----------

Run S05 judged the database of run R13, whole and with ``--record``, which
wrote the top's 20 main figures to ``runs/signoff.csv``. Every check passed,
and it ended::

    PASS  electrical   19 of 19 items passed, 230 s
    PASS  drc          3 of 3 items passed, 3454 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

With the margins of R13 the worst setup slack at sign-off's slow corner
fell from +0.519 to +0.318 ns (from +0.632 to +0.542 ns in the flow). No row
of ``signoff/pending`` names the top.

3a. Run S06
-----------

Run S06 judged the top of run R14, rebuilt from synthesis on the RTL of
commit 90e4674 (the gated middle stage of the sample delay line) and on the
partition's views from its database after the ECO, whole and with
``--record``. It ended::

    PASS  slack        42 of 42 items passed, 212 s
    PASS  drc          3 of 3 items passed, 3171 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its hold slack at the fast corner fell to +0.014 ns, from +0.053 ns in S05,
on a path that the rebuilt tree moved. It passes, but with little margin.

4. Figures
----------

The main figures of both runs are listed below. Slack is sign-off's own,
from extracted parasitics at each corner with 5% derates. Clock latency and
skew count the top's own registers only.

================================  ========  ========  ========
Figure                            S04       S05       S06
================================  ========  ========  ========
Verdict                           FAIL      PASS      PASS
Setup WNS, slow (ns)              +0.519    +0.318    +0.328
Hold WNS, fast (ns)               +0.050    +0.053    +0.014
Clock arrival, slow, mean (ns)    2.246     2.262     2.286
Clock skew at registers (ns)      0.296     0.310     0.337
Port register skew (ns)           0.138     0.143     0.126
Clock slew, typical (ps)          91        89        83
Router violations                 0         0         0
DRC markers, main and extra       0         0         0
Cell area, no fill (um2)          706,337   707,055   718,096
Power, full load (mW)             54.91     54.91     54.47
Of which the four partitions      35.97     35.97     35.97
Static IR drop (%)                0.078     0.078     0.072
Gather round trip (cycles)        9         9         9
Tile cycles                       12        12        12
================================  ========  ========  ========

5. Not checked
--------------

Sign-off times each partition by its Liberty view, so paths inside the
partitions are not part of this slack, and flat timing across both levels
is left to the project's own script. The partitions, like the kit's SRAMs,
are black boxes in DRC and LVS here, and were checked in the partition's
own run. Metal density was not checked. The partitions' power is that of
their own run, and IR drop is static with the supplies fed at the top's
TopMetal2 pins. The proof of the final netlist against the RTL rests on
20,000 random cycles for 151 of 22,637 compare points in the phasor
generator.
