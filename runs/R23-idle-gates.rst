..
   ===========================================================================
   R23-idle-gates.rst : the top's idle clock branches gated (release 1.1)
   ===========================================================================

R23: idle power of release 1.1
==============================

1. What drew power between zones
--------------------------------

In the idle window of the workload run (757,534 to 781,339 ns, no zone
open) release 1.0's top drew 5.284 mW in its own standard cells (run C06,
the check's engine on C05's activity). By clock branch (run C07, release
1.0's layout measured by release 1.1's idle-power check), 5.213 mW of it hung
on the free clock: its clock tree (2.53 mW in 196 buffers) and the
registers of the sequencer (0.62 mW, 270 registers), the sample delay line's
input and launch stages (0.60 mW, 266), the register file (0.52 mW, 234),
the measurement unit (0.37 mW, 146), the user-table port (0.32 mW, 144) and
the register port (0.18 mW, 80), and the clock pins of the output queue's
29 entry gates (0.05 mW). The gated branches (datapath, pilot engine,
phasor, output queue entries, sample delay middle stage) drew almost
nothing, since their gates were closed; the partitions drew leakage alone.
A register on the free clock draws about 2.2 uW at 105 MHz from its clock
pin whether its data moves or not.

2. The gates
------------

Seven clock gates were added (commits 5987d29 and a15c252), each a
``clock_gate`` (sg13g2_slgcp_1, test enable on ``scan_en``), each opened by
the state in which one of its unit's registers can change; the
specification, section 3.9, lists them. Six are exact: with the gate closed,
no register of the unit would change if clocked. The seventh,
``u_sample_delay/u_input_gate``, takes the input stage's data only in a
cycle with a valid, since every later stage and the partitions use a
sample's data only with its valid. The sequencer's zone, symbol, slot and
frame logic, the sample delay's valids, strobe and launch stage, the reset
synchronizers and the register port's request synchronizer stay on the free
clock, so that a zone's first strobe and a register access are always seen.

3. The gate-enable check
------------------------

``checks/gate_enables.py`` (``make check-gate_enables``, in ``make checks``
and CI) runs every run of the locked top bench in the simulator with an
ungated copy of each gated unit beside it: the copy takes the unit's inputs
from the design, and its gate output is forced to the free clock. The
unit's outputs must equal the copy's in every cycle after reset (the sample
data only where its valid is set), and each gate must have been closed in
some cycles. On the RTL of a15c252: 103 items passed; the gates were closed
in 17% (partition status) to 98% (output queue, user-table port) of the
1,123,978 cycles of all twelve runs.

Seen to fail: with the ``counting`` term taken out of the measurement
unit's enable (a scratch copy of the RTL), every run failed the check
(``fft_cycles`` read 1 where the ungated copy read 5,182), while every run
of the bench itself still passed. With the ``running`` term taken out
instead, the check passed: in every run that term is covered by
``counting`` whenever it is set, so the check shows that a closed gate
changes no output on these runs, not that every term of an enable is
needed.

4. Builds
---------

R23a is the top with the six gates of 5987d29 and the flow of f53733a; R23b
adds the input-stage gate (a15c252), and is the layout that run E02 rebuilt
bit for bit (the top's DEF after the ECO compares equal). Both were measured
first by the idle-power check on the flow's own extraction
(``CHECK_STAGE=eco/final``, whose ``parasitics`` item fails by design):

=========================================  ==========  ==========  ==========
Top's own standard cells (mW, typical)     C07 (1.0)   R23a        R23b
=========================================  ==========  ==========  ==========
Idle window                                5.290       2.874       2.405
Full-load window                           13.260      11.464      10.956
=========================================  ==========  ==========  ==========

R23a missed the target of 2.65 mW: its free clock still fed the sample
delay's input and launch stages (0.61 mW) and the sequencer's zone logic
(0.33 mW), with 1.31 mW in the free clock tree, and the measurement unit's
gate was open through the whole idle window (0.53 mW, below). Gating the
input stage's data took 0.47 mW more off in R23b.

5. Release figures (run C09)
----------------------------

Run C09 is the project's checks inside run E02, on sign-off's exports of
both levels (the layout of R23b). Standard cells of the top, by clock branch
(``build/checks/power_branches.rst``), typical corner, in mW:

==================================  =========  =========  =========  =========
Branch (clock gate)                 Full, 1.0  Full, 1.1  Idle, 1.0  Idle, 1.1
==================================  =========  =========  =========  =========
u_measure/u_gate/u_cell             --         0.432      --         0.518
u_out_queue entries (29 gates)      0.122      0.121      0.004      0.004
u_gate_datapath/u_cell              7.016      7.001      0.003      0.001
u_regfile/u_gate/u_cell             --         0.007      --         0.000
u_user_port/u_gate/u_cell           --         0.015      --         0.000
u_sample_delay/u_gate/u_cell        0.153      0.152      0.000      0.000
u_sample_delay/u_input_gate/u_cell  --         0.090      --         0.000
u_sequencer/u_status_gate/u_cell    --         0.523      --         0.000
u_regport_clk/u_gate/u_cell         --         0.000      --         0.000
u_out_queue/u_queue_gate/u_cell     --         0.003      --         0.000
u_root_gate2/u_cell                 0.058      0.056      0.000      0.000
u_root_gate0/u_cell                 0.059      0.056      0.000      0.000
u_root_gate1/u_cell                 0.056      0.056      0.000      0.000
u_root_gate3/u_cell                 0.057      0.056      0.000      0.000
free                                5.343      1.877      5.213      1.793
logic                               0.409      0.417      0.065      0.063
==================================  =========  =========  =========  =========

Branches new in release 1.1 show '--' for release 1.0, where their registers hung on the free branch. 'free' counts the free clock's buffers and registers, 'logic' the cells on no clock.

The whole block draws 40.829 mW at full load (standard cells and SRAMs;
43.229 mW in release 1.0, run C07), within the 2% bound of 44.09 mW, and
50.970 mW at the fast corner (53.871 mW). The top's own cells draw
2.376 mW in the idle window (5.290 mW; target 2.65 mW) and the standard-cell
idle share is 6.5% (13.6%; limit 15%). The gates also lower the top's
full-load power (10.856 against 13.260 mW), since most units idle between
their accesses within a zone too.

The measurement unit's branch is open through the idle window: its counters
run up to 8,191 cycles after each transform starts, to their limit, and the
workload's idle window (about 2,500 cycles) begins within that tail. It is
release 1.0's behaviour of the counters, which release 1.1 kept; in a frame
whose idle part is longer than that tail the branch stops.

6. Clock
--------

Flat across both levels (``checks/clock_tree.py``), slow corner, release
1.0 (C07) against release 1.1 (C09):

==========================================  ==============  ==============
Figure, slow corner                         1.0 (C07)       1.1 (C09)
==========================================  ==============  ==============
Largest flat insertion (limit 5.1 ns)       2.991 ns        2.462 ns
Register skew of clk (late arrivals)        0.424 ns        0.368 ns
Top's registers, arrival                    2.603-2.991 ns  2.189-2.462 ns
Partitions' registers, arrival              2.567-2.640 ns  2.094-2.192 ns
Free branch of the top                      2.646-2.809 ns  2.189-2.462 ns
New gates' own delay, CLK to GCLK           --              0.164-0.231 ns
==========================================  ==============  ==============

At the fast corner the largest insertion is 1.079 ns (1.287 ns) and the
skew 0.168 ns (0.234 ns). By branch at the slow corner in C09: datapath
2.215-2.358 ns, output queue entries 2.217-2.414 ns, measurement
2.248-2.310 ns, register file 2.244-2.313 ns, register port 2.243-2.299 ns,
user-table port 2.270-2.382 ns, partition status 2.266-2.372 ns, sample
input 2.212-2.243 ns, sample middle stage 2.209-2.239 ns, each partition
2.094-2.192 ns. The skew fell by 56 ps rather than growing by a gate's
delay: the tree was built anew on the flow of R22, whose slow corner reads
more capacitance, with far fewer sinks on the free branch (285 against
1,142 clock pins). The gather round trip stays 9 register stages in all
four instances, every stage met (worst setup +1.012 ns, hold +0.240 ns).

7. Weaknesses
-------------

- The gate-enable check shows that a closed gate changes no output on the
  bench's runs; it does not show that every term of an enable is needed,
  nor covers states the bench does not reach.
- ``u_sample_delay/u_input_gate`` takes its enable from the sample ports;
  the other gates take theirs from registers.
- The idle figure depends on the workload's idle window falling inside the
  measurement counters' tail (above).
