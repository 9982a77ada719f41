..
   ===========================================================================
   S07-signoff-at-outline.rst : sign-off of both levels at the fixed outline
   ===========================================================================

S07 to S09: sign-off at the fixed outline
=========================================

1. Run S07: partition of run R16
--------------------------------

Run S07 judged the partition of run R16 (commit 07524b5: the outline from the
routed area, the flow's extraction with the kit's via resistance) with the
first budget, whole, in 12 minutes. It ended::

    FAIL  electrical   18 of 19 items passed, 101 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    FAIL  sdc          16 of 20 items passed, 195 s
    FAIL  record       14 of 16 items passed, 0 s
            fail core_area_um2: 1.4138e+06, recorded as 1.3762e+06 (within 2.75e+04)
            fail die_area_um2: 1.4323e+06, recorded as 1.3945e+06 (within 2.79e+04)
    SIGNOFF FAIL demod_ant (not signed off): 27 passed; failed: electrical, sdc, record

- ``electrical``: ``scan_in[0]`` drove its chain's first scan flip-flop
  with no buffer between. The partition buffered only its outputs; commit
  05e7a39 buffers every input too (``buffer_ports -inputs -outputs``).
- ``sdc``: a trial second budget was written into the constraint files while
  the run was going, and the check read it against the first budget's port
  bars. This failure says nothing about S07's layout and is not counted.
- ``record``: the outline had moved from the recorded one, as intended; the
  next whole run is recorded.

Every timing, layout, deck and logic check passed: setup +0.858 ns, hold
+0.102 ns, 186,410 um2 of cells, no DRC or LVS error.

2. Run S08: partition of run R20
--------------------------------

Run S08 judged the partition of run R20 (commit ebdf4c2: input buffers and
the second port budget), whole and with ``--record``, in 17 minutes::

    SIGNOFF PASS demod_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===============================
Figure                                 S08
=====================================  ===============================
Setup, functional, slow corner         +0.616 ns
Hold, worst (shift mode, fast corner)  +0.096 ns
Hold, functional, fast corner          +0.149 ns
Die                                    1,463.04 x 979.02 um, 1,432,345 um2 (limit 1,440,000)
Standard-cell area                     186,930 um2 (52.3% of the core less the SRAMs)
Cells after synthesis                  10,235
Clock insertion, skew                  1.084 ns, 0.050 ns (slow corner)
IR drop                                0.039% (limit 2%)
Power, ``fft`` run                     9.01 mW
DRC, LVS                               0 errors, clean
=====================================  ===============================

3. Run S09: top of run R21
--------------------------

Run S09 judged the top of run R21 (commit ebdf4c2) on the partition views of
R20, whole and with ``--record``, in 59 minutes (DRC 3,524 s of it)::

    FAIL  electrical   13 of 19 items passed, 242 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_users/u_mem/A_ADDR[2] 2.097 ns (at most 0.5952)
            (the same pin at the typical and fast corners and in the shift mode)
    SIGNOFF FAIL demod_top (not signed off): 29 passed; failed: electrical

The buffer that drives the user table's ``A_ADDR[2]`` stood at the SRAM's
far edge, and the ECO had rerouted its wire round the SRAM (0.216 pF). The
ECO's repair had judged that net on the wires before it rerouted it. Commit
c0611ee makes the ECO extract its own result and repeat repair and rerouting
while a limit stays broken (the second round cleared it on a rebuild of R21).
Every other check passed, DRC and LVS included:

=====================================  ===============================
Figure                                 S09
=====================================  ===============================
Setup, functional, slow corner         +0.238 ns
Hold, functional, fast corner          +0.066 ns
Hold, shift mode, fast corner          +0.087 ns
Die                                    3,026.88 x 2,441.88 um, 7,391,278 um2 (limit 7,500,000)
Cells after synthesis (top's own)      26,229
Clock latency, skew (slow corner)      2.579 ns, 0.359 ns
IR drop                                0.112% (limit 1% for the top)
Power, workload run                    54.5 mW
DRC, LVS                               0 errors, clean
=====================================  ===============================

The figures that S09 wrote to ``runs/signoff.csv`` were replaced by those of
run E01.
