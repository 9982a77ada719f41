..
   ===========================================================================
   S01-demod_ant-signoff.rst : first whole sign-off of the partition
   ===========================================================================

S01 to S03: partition sign-off
==============================

1. Run S01
----------

Run S01 judged the partition database of run R07 after its ECO
(``eco/final.def``), its GDS (``final/final.gds``) and the synthesised netlist,
with ``signoff run signoff/demod_ant.toml -j 8``. The workload for power and
IR drop is the testbench's ``fft`` run. It ended::

    FAIL  mutants      2 of 3 items passed, 306 s
            fail pending/all: nothing fails under the pending row demod_ant:mutants:all: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for demod_ant: run once with --record, and commit it
    SIGNOFF FAIL demod_ant (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults

Every layout, timing, deck and logic check passed. The two failures were
bookkeeping:

- ``mutants``: the testbench of run F02 catches 26 of 30 mutants and 18 of 20
  in control logic, so the pending row of run F01 no longer covered a miss.
  The row had been removed from ``signoff/pending`` by then. A rerun of the
  group alone (``--only mutants``) passed both items.
- ``record``: ``runs/signoff.csv`` had no row for the partition. The check
  cannot pass on a partial run, since it compares the figures of all checks,
  so run S02 repeated the whole sign-off with ``--record``.

2. Runs S02 and S03
-------------------

Run S02 judged the same database, GDS and configuration, whole and with
``--record``, which wrote the 14 main figures to ``runs/signoff.csv``. It
ended::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS demod_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout scripts were then held to OpenROAD's own commands (run R08), which
changed the repaired cells a little. Run S03 judged that database, again whole
and with ``--record``, and also ended in SIGNOFF PASS with the same 29 checks
passed. Its figures are those now in ``runs/signoff.csv``. No row of
``signoff/pending`` names the partition.

3. Figures
----------

The main figures of the three runs are listed below. Slack is sign-off's
own, from extracted parasitics at each corner with 5% derates. Hold binds at
the fast corner and is 0.40 ns at the slow one.

===============================  =======  =======  =======
Figure                           S01      S02      S03
===============================  =======  =======  =======
Verdict                          FAIL     PASS     PASS
Setup WNS, slow (ns)             +1.138   +1.138   +0.942
Hold WNS, fast (ns)              +0.125   +0.125   +0.124
Clock latency, mean (ns)         1.070    1.070    1.073
Clock skew at registers (ns)     0.110    0.110    0.103
Port register skew (ns)          0.073    0.073    0.064
Clock slew, typical (ps)         59       59       61
Router violations                0        0        0
DRC markers, main and extra      0        0        0
Cell area, no fill (um2)         185,586  185,586  185,709
Utilisation, SRAMs counted (%)   90.3     90.3     90.3
Power, fft workload (mW)         8.98     8.98     8.99
Static IR drop (%)               0.055    0.055    0.055
FFT cycles (at most 5,400)       5,186    5,186    5,186
===============================  =======  =======  =======

4. Not checked
--------------

The SRAMs are black boxes in DRC and LVS, as the kit's macros are. Metal
density was not checked, because the partition is not filled with metal.
The IR drop is static and fed at the partition's own TopMetal1 pins, so it
leaves out the top's share. Power comes from the RTL's activity without cell
delays, so glitch power is left out. The proof of the final netlist against
the RTL is not complete, since 204 of 5,394 compare points in the complex
multiplier rest on 20,000 random cycles. The timing views that the top reads
were written from ``route/final``, ahead of the ECO's 99 hold buffers.
