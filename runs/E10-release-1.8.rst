..
   ===========================================================================
   E10-release-1.8.rst : six defects of release 1.7 mended, both levels anew
   ===========================================================================

E10: release 1.8, six defects of release 1.7 mended and both levels laid out anew
==================================================================================

1. Defects and causes
---------------------

Release 1.7 (commit db6ffed) broke the interface document in six places,
three of which delivered wrong data. Each was an RTL defect, and each was
first shown by a test that fails on release 1.7 (section 3).

1. A strobe that takes the buffer of a slot still held. Symbol k's strobe
   gave buffer k mod 4 and an extra strobe the next buffer, without
   checking that the slot owning it was done. A strobe inside symbol 3j + 3
   is counted as 3j + 4 and takes buffer (3j + 4) mod 4, which holds
   symbol 3j of slot j; when slot j was being gathered, its tiles read the
   new capture's words from about 1,200 cycles after the strobe and went
   out valid with no flag. A burst did the same to the slot before the
   last. A slot's release then cleared the levels of every buffer by index,
   among them the bad level of a newer capture, so a slot that should have
   been dropped at once waited for its deadline. A second cause came to
   light while tests for surviving mutants were written: ``ctl_buf``
   stepped one edge before the strobe reached the partitions, so two
   strobes in consecutive cycles both opened their captures in the second
   one's buffer, and the first one's buffer kept its old levels.
2. A zone closed while its last strobe was on its way. The zone's
   ``strobe_pending`` covered the top's three strobe registers, and the
   partition's port register, ``capture_open``, ``ctl_idle`` and the top's
   copy of it took four more edges, during which the idle count still read
   7. The zone closed at the strobe of a lone last symbol, and the capture
   stayed open into the next zone, whose first strobe closed it short.
3. The partition's ``ctl_idle`` read 1 for one cycle between a good close
   and ``ctl_full``, because ``capture_open`` fell at the edge that raised
   the good close and ``full`` rose one edge later.
4. An extra sample after a good close cleared ``full`` unless the
   transform ran, and the transform took only full buffers that were not
   bad, so a buffer spoilt while it waited was never transformed, and one
   spoilt in the cycle of its start was transformed with ``ctl_full`` low.
5. The register-port reset cleared the held command (``req_we``,
   ``req_addr``, ``req_wdata``) while ``clk`` could still be taking it.
   The asynchronous clear reached the bits at different times within their
   9.523 ns bound, so the core could do an access that the host never
   asked for.
6. The core reset cleared ``held_rdata`` and ``ack_level``, while the
   acknowledge synchroniser and ``reg_ack`` in ``rclk`` were reset only by
   the register-port reset, so ``reg_ack`` could rise inside a core reset
   with ``reg_rdata`` 0.

2. Mends
--------

The RTL commits 942da26 and aab54e2 mend each cause wherever it occurs.

==========================  ===================================================================
Unit                        Change
==========================  ===================================================================
``top_sequencer``           each buffer records the slot whose symbol it holds, or none after
                            an extra strobe; a slot with a taken buffer is dropped when decided,
                            starts no further tile during its gather (``time_ok`` low, so the
                            walker stops as at a deadline, with ``OVERRUN``), and its release
                            pulses only the buffers it still holds; ``ctl_buf`` is a register
                            one edge behind the count, in step with the strobe at the partitions
                            (aab54e2)
``top_sample_delay``        a strobe stays pending four edges after it leaves the delay, until
                            the top's copy of ``ctl_idle`` can show its capture
``ant_buffers``             ``ctl_idle`` also low in the cycle of a good close; an extra sample
                            no longer clears ``full``
``ant_fft_ctrl``            every full buffer is a candidate for the transform, bad or not
``top_regport_rclk``,       the held command and the held read data have no reset; the
``top_regport_clk``,        acknowledge path in ``rclk`` (``u_ack_sync``, ``reg_ack``,
``top_reset``               ``reg_rdata``) is reset by a new synchroniser, ``u_reset/u_ack_reset``,
                            asserted while either reset is low
``top_regfile``             revision 0x04 (``ID`` 0x0DE40004, commit 8503bae)
==========================  ===================================================================

A cut gather keeps its data right because the new capture writes no useful
sample before 128 valid samples have come after its strobe, while the
walker stops starting tiles two cycles after the strobe reaches the top and
the last tile started is read within about 30 cycles. The constraints keep
their values; the register-port crossings' written reasons and the SDC's
comments now state that the held buses have no reset (commit cb017a6).

3. Tests
--------

Each defect has a test that failed on release 1.7's RTL (commit db4fd85,
the testbenches of this release run on it) and passes on the mended RTL.
The top testbench keeps twelve runs, each new test chained after an
existing one with ``+then=``; the partition testbench has three runs more.
The register-port resets are checked in a unit testbench with the command
and acknowledge wires delayed apart (``make check-reset_crossing``), whose
probe is release 1.7's three files (``tests/units/ref/*_r17.sv``), because
a zero-delay simulation can't show defect 5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Test (run)
     - On release 1.7
     - On the mended RTL
   * - 1
     - ``take_gather`` (backpressure's data, an extra strobe at cycle 37,745)
     - all 256 tiles of slot 0 sent, a wrong word from cycle 39,226 (tile 123), no flag
     - slot 0 cut after 2 tiles, each exact; slot 1 none; ERRORS 0x27
   * - 1
     - ``take_burst`` (case strobe_burst, four strobes after symbol 5)
     - slot 1 sent whole, a wrong word at cycle 71,802, 1,361 cycles after the last strobe
     - slot 1 cut after 14 exact tiles; slot 2 none
   * - 1
     - ``strobe_pair`` (two strobes in consecutive cycles at a zone's start)
     - slot 0 not dropped 29,000 cycles after the pair (ERRORS 0x24), only at its deadline; the same on 942da26 to 4c47fb9
     - dropped by then (ERRORS 0x25)
   * - 1
     - ``take_release`` (NT 24, symbol 6 missing)
     - ``SLOT_DROPPED`` still clear at cycle 70,823, the zone still open at 88,000, slot 1 sent whole
     - ``SLOT_DROPPED`` at 70,571, the zone closed at 86,682
   * - 2
     - ``close_race`` (NZ 4, symbol 2 missing)
     - zone closed 124 cycles after symbol 3's strobe; the next zone's ERRORS 0x04 (SHORT_CAPTURE)
     - zone open until symbol 3's capture ends; the next zone clean
   * - 3
     - ``idle`` (partition)
     - ``ctl_idle`` high at the last sample + 3 (cycle 10,810)
     - low until the transform ends
   * - 4
     - ``extra_close``, ``extra_held`` (partition)
     - ``ctl_full`` fell one or three cycles after it rose; with requests held, the buffer was never transformed
     - high until the transform ends, which runs; ``ctl_ready`` low
   * - 5
     - ``reset_crossing``, rrst_n part (``make checks``)
     - 204 of 764 trials did an access not asked for (110 reads of ``ID``, 47 writes of 0x40 to ``FRAME_CFG``, 47 reads of ``TILE_MAP`` entry 0)
     - 764 trials, every access the host's own, none twice
   * - 6
     - ``reset_ack``, and ``reset_crossing``, rst_n part
     - ``reg_ack`` high inside the core reset with ``reg_rdata`` 0 for delays of about 90 to 180 ns (160 errors); 282 of 361 trials failed
     - no acknowledge in reset; each read acknowledged after it with the register's value

The top's new case ``strobe_burst`` (NT 256, NZ 9, loop gain 0) was
written by the model's generator, and a model test checks that with no
loop gain the first 24 tiles of a slot do not depend on NT, which
``take_release`` relies on. The cut slots of tests 1 must send their last
word 20 to 31 cycles after the strobe that takes their buffer (25 to 27 on
the mended RTL), a window that moves if the walker's or the queue's latency
changes. ``reset_crossing`` models neither metastability nor the reset
trees' skew, and the fix of ``held_rdata`` alone is not told apart by it,
because the repeated access rewrites the word before any acknowledge.

4. The run
----------

Commit 8b419f1 was cloned into ``/work/rel18``, beside ``../shared``,
``build/`` was pointed at an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran as one command (4 layout threads, sign-off
with 8 cores) from 00:46:22 UTC and ended at 01:59:29 UTC (1 h 13 min)
with exit status 0, which the run's script wrote down. The table
gives the stages.

============================================================  ==========  ==========
Stage                                                         Start       Time
============================================================  ==========  ==========
Partition synthesis and flow to its GDS                       00:46       1 min
Partition sign-off (S76)                                      00:47       6 min
Partition views, top from synthesis to routing, top GDS       00:53       3 min
Top sign-off (S77; its DRC most of it)                        00:56       33 min
Own checks (C16)                                              01:29       30 min
============================================================  ==========  ==========

Four earlier release builds were stopped (``runs/README.rst``, note 30).
The second (8503bae, S71 and S72) showed that the partition's outline,
derived from the new netlist's area, had grown by one site group to
1,463.52 um; the partition's settings now name the outline fixed since run
R15 (1,463.04 x 979.02 um), so the block's outline and the partitions'
origins are release 1.7's. The fourth (1597c0c, S73 and S74, both SIGNOFF
PASS) failed its own checks on the release bar of the whole block at full
load: 40.829 mW against 40.629 mW. The four partitions drew 26.352 mW
against 25.507 mW, because their clock tree had 322 buffers with leaves
of four registers (fanout 4: 145, 8: 42) where release 1.5's layout,
rebuilt from db6ffed with the same settings, has 197 with leaves of eight
(8: 150). The tree builder's own limit on a sink cluster's span had split
the leaves on the new placement; with ``-sink_clustering_max_diameter``
300 um the clock stage builds 197 buffers again (8b419f1).

5. Verdicts
-----------

::

    SIGNOFF PASS demod_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``lock`` passed at both levels. ``equiv`` proved each routed netlist
against the synthesised one, and ``rtl`` matched it to the RTL (139 of
5,394 compare points of the partition's multiplier and 151 of 21,362 of the
top's phasor generator on 20,000 random cycles). ``levels`` found the
partition signed off on this GDS (S76). The table compares the figures with
release 1.7's (runs S65 and S66).

==========================================  ==================  ==================  ==================  ==================
Figure                                      S76, demod_ant      S77, demod_top      S65 (1.7)           S66 (1.7)
==========================================  ==================  ==================  ==================  ==================
Setup, functional, slow corner              +0.804 ns           +0.550 ns           +0.773 ns           +0.853 ns
Hold, functional, fast corner               +0.135 ns           +0.077 ns           +0.148 ns           +0.081 ns
Hold, shift, fast corner                    +0.143 ns           +0.090 ns           +0.118 ns           +0.091 ns
Standard-cell area                          186,457 um2         708,589 um2         186,186 um2         701,358 um2
Die area                                    1,432,345 um2       7,173,887 um2       1,432,345 um2       7,173,887 um2
Cells after synthesis                       10,197              25,894              10,235              25,669
Registers                                   1,283               6,778               1,283               6,747
Timed endpoints                             9,344               35,129              9,344               35,051
Static IR drop                              0.052%              0.089%              0.068%              0.079%
Power (sign-off's count, typical)           8.95 mW             50.20 mW            8.96 mW             49.85 mW
Clock latency, skew (slow)                  1.243, 0.099 ns     2.356, 0.181 ns     1.287, 0.080 ns     2.315, 0.250 ns
Clock slew at registers (typical)           58 ps               110 ps              58 ps               126 ps
Lines, branches covered                     97.44%, 97.94%      97.543%, 97.511%    97.08%, 97.61%      97.286%, 97.153%
Mutants, all and control                    26 of 30, 20 of 20  29 of 30, 18 of 20  26 of 30, 18 of 20  29 of 30, 15 of 20
FFT, round trip, tile (cycles)              5,186, 9, --        5,182, 9, 12        5,186, 9, --        5,182, 9, 12
==========================================  ==================  ==================  ==================  ==================

The top's worst setup path is now in the sequencer, from the partitions'
exponents as the top registers them (``u_sequencer/exp_q[18]``) to the slot
exponent (``slot_exp[0]``), whose maximum over the slot's buffers now also
selects by ownership: +0.550 ns, within the +0.3 ns that the top keeps for
a metal change, and 0.303 ns less than release 1.7's worst path. The top's
standard cells grew by 7,231 um2 (1.0%): synthesis added 2,894 um2 in the
sequencer's buffer owners, and the rest is repair and hold buffering
(``flow/lib/area_kinds.py``, ``runs/area_units.rst``).

Mutants. The top's testbench catches 29 of 30 mutants of all its logic and
18 of 20 of its control logic, the partition's 26 of 30 and 20 of 20. Of
release 1.7's survivors, the top's control 92 (``extra_seen`` stuck at 0),
101 (the quiet count's compare) and 110 (``strobe`` in ``event_buffer``'s
condition) are caught by the new run ``measure_events``, and the
partition's control 110 (``gth_data`` loaded without ``gth_valid``) by a
new check that ``gth_data`` holds between valids. The survivors were each
worked through the RTL, and no port tells them apart: top 22 (the test
enable of partition 1's datapath gate, as in release 1.6), top control 97
(``deadline[1]`` leaving 0 again, which only a slot that becomes pending
after its deadline could see, and such a slot has lost its buffer), top
control 109 (``written`` without reset, cleared in the first cycle after
any reset), partition 5 (``timed_out`` in ``event_buffer``'s condition,
whose value is the same), 6 (the datapath gate always on, whose extra
edges load nothing that a valid selects), 13 (the write-back clear, which
can't differ before 1,024 writes) and 22 (the atom's saturation constant,
which block floating point keeps out of reach). The argument for top
control 97 was simulated in one case only.

6. Figures
----------

The project's own checks (C16) passed all 320 items: flat timing 26, clock tree 3, channels 4, spares 11, gather round trip 9, IR sum 2, idle power 8, scan shift 23, X propagation 31, unit comparison 16, gate enables 116, antennas 65, register-port resets 6. The table compares the main
figures with release 1.7's (C15).

==========================================  ======================  ======================
Figure                                      C15 (1.7)               C16 (1.8)
==========================================  ======================  ======================
Flat setup / hold, functional               +0.773 / +0.081 ns      +0.550 / +0.078 ns
Flat hold, shift (fast)                     +0.091 ns               +0.091 ns
Flat port slack, worst setup / hold         +3.284 / +0.260 ns      +3.634 / +0.235 ns
Core reset recovery, flat (slow)            +5.377 ns               +5.366 ns
Into u_ant0..3 through rst_n (slow)         +5.377 to +5.430 ns     +5.366 to +5.472 ns
Removal, flat (fast)                        +0.717 ns               +0.718 ns
Gather round trip                           9 stages, all met       9 stages, all met
Insertion slow / fast                       2.603 / 1.111 ns        2.561 / 1.162 ns
Register skew (slow), registers             0.360 ns, 11,798        0.348 ns, 11,827
IR summed VDD / VSS                         0.070% / 0.045%         0.041% / 0.055% (1)
Channels, partition utilisation             40.32 um, 52.1%         40.32 um, 52.2%
Spine utilisation (routed rows)             73.6% (97 rows)         74.4% (97 rows)
Spare reach, partition / top                137.3 / 138.7 um        136.9 / 136.7 um
Antennas, both merged GDS                   no item                 no item
Top's own cells, idle                       2.015 mW                2.175 mW
Top's own cells, full load                  10.137 mW               10.500 mW
Whole block, full load (typical)            39.928 mW               40.228 mW
Whole block, full load (fast)               49.869 mW               50.270 mW
Idle share                                  5.7%                    6.1%
Scan: chains, flip-flops on them            21, 11,879              21, 11,910
==========================================  ======================  ======================

(1) C16 printed 0.508% for VDD: the check took the supply from the report's
millivolts, rounded to three figures (1.06 mV at 0.08875% gives 1.194 V),
so the top's drop to the partitions' pins read 0.470% where the nodes are
0.025 mV below 1.2 V. The check now reads the supply from the analysis log
(ebc5f11) and fails when the log gives none; run on E10's build it gives
the figures in the table.

Power. The release bars hold: the top's own cells draw 2.175 mW in the
idle window (at most 2.219) and the whole block 40.228 mW at full load (at
most 40.629). Against release 1.7 the top's own cells draw 0.363 mW more
at full load and 0.160 mW more idle, most of it in the clock tree (+0.278
and +0.087 mW) and the sequencer (+0.062 and +0.060 mW); the partitions
draw 25.444 mW, 0.063 mW less (``runs/power_units.rst``,
``runs/power_releases.rst``).

Scan. The top's four ``clk`` chains hold 1,673 or 1,674 flip-flops and its
``rclk`` chain 83, two more for the acknowledge path's reset synchroniser.
Every functional flip-flop is on a chain, and the 88 spare flip-flops of
the top and 24 of the partitions are off them. No ATPG was run.

Flat timing and budgets. Every partition port keeps positive flat slack in
every instance under the second budget; ``runs/port_budgets.rst`` gives
both budgets of every port with the flat slack in each instance from C03
and from C16. The register port's reset crossing (``reset_crossing``)
passed on the design and failed on release 1.7's probe, as in section 3.

7. Release runs, hand-off and the next base
-------------------------------------------

Commit 3f63d1e (E10's ``runs/signoff.csv``) was cloned into
``/work/release18`` beside ``../shared`` with ``build/`` pointed at E10's
build folder, and each level's release run wrote to a folder of its own,
while E10's own checks ran::

    SIGNOFF PASS demod_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults   (S78)
    SIGNOFF PASS demod_top: 31 passed; not applicable: frozen, rebuilt, faults   (S79)

``make handoff`` in the same checkout, with both GDS and both routed DEFs
held (``-o``), wrote 36 files (H09). Both GDS in the hand-off have the
SHA-256 that S76 and S77 judged (partition 2c044b19a269..., top b5aacc35469b...).

The digest of release 1.8's routed top is committed as
``eco/base/demod_top.r18.digest`` (``flow/lib/layout_digest.py``, as ``make next-digest``
runs it), the base of the
next metal change, which ``make metal`` and ``make trial`` now read. On
E10's build it compares 7 of 7 sections equal, and release 1.7's digest 2
of 7 (die and supplies). Release 1.7's digests stay in ``eco/base``.

The pictures in the README and ``runs/`` were drawn from E10's databases
(``make layout-picture-LEVEL``, ``make picture-LEVEL``).

``.ci/run`` from a fresh clone with an empty ``HOME`` passed 10 of 10
steps at a9e602d in 9 min 30 s; at 7d0e742, the last commit before the documents of the release, it passed 10 of 10 in 9 min 33 s, during the top's release run. At 7bf4e59, the commit that documents the release, it passed 10 of 10 in 8 min 12 s.

Commit 7878865 corrects two statements on strobes that take a buffer,
read against the sequencer's RTL: specification 3.2 and interface 6.4 now
say that an extra strobe captures into the buffer after that of the last
symbol whose strobe came, and that a slot with a taken buffer is decided
in its turn and dropped. The RTL, constraints, testbenches and layout are
unchanged, so no layout or sign-off run was made for it. ``.ci/run`` passed
10 of 10 at 7878865 in 8 min 6 s. A first attempt there, started with the
whole environment cleared rather than only ``HOME``, stopped at synthesis
because the flow's home folder was no longer set (5 of 10 failed), and was
not a run of CI as it stands.

Sign-off's power check alone (S80, ``--only power``, sign-off 1.6d, on
E10's build from a clean checkout of 7878865) passed its four items with
50.204 mW, and the top's own cells read 14.40 mW, as in S77, so the
``power_model`` row stays. At c445f6f, which records S80, ``.ci/run``
passed 10 of 10 in 8 min 14 s.

8. Open
-------

- The top's standard cells are 708,589 um2, 1.0% more than release 1.7's;
  release 1.7's area target (at most 669,385 um2) stays missed.
- The top's setup slack at sign-off fell to +0.550 ns, on the sequencer's
  slot-exponent path, within the +0.3 ns that the top keeps.
- Seven mutant survivors, argued from the RTL (section 5); the argument
  for the top's control 97 was simulated in one case only.
- ``reset_crossing`` models neither metastability nor the reset trees'
  skew, and does not tell the fix of ``held_rdata`` apart by itself.
- The cut-slot tests' window of 20 to 31 cycles and ``measure_events``'s
  equal transform times depend on the walker's, the queue's and the FFT's
  latency.
- The partition's own ``rst_n`` recovery is +1.470 ns against its second
  budget, under the 2.0 ns that the release keeps flat.
- Not checked: metal density, glitch power, the SRAMs' insides and
  built-in test, the partitions' insides at the top's DRC and LVS, the
  chip grid's IR drop; no ATPG.
