..
   ===========================================================================
   F01-function.rst : first function sign-off of both levels
   ===========================================================================

F01: benches, coverage and mutants
==================================

Run F01 (commit a853bb0) ran the sign-off's function checks on both levels
(``--only lock,design,bench,coverage,mutants``).

==========  ======  =======  ========  ===============  ================
Level       Bench   Runs     Coverage  Mutants, all     Mutants, control
==========  ======  =======  ========  ===============  ================
demod_ant   PASS    4        PASS      24 of 30 (80%)   17 of 20 (85%)
demod_top   PASS    11       PASS      25 of 30 (83%)   13 of 20 (65%)
==========  ======  =======  ========  ===============  ================

The bars are 85% of all mutants and 70% of the control mutants, so the
partition missed one bar and the top both. The bench figures were
``bench_fft_cycles=5186`` and ``bench_gather_round_trip_cycles=9`` at the
partition, and ``bench_fft_cycles=5182``, ``bench_gather_round_trip_cycles=9``
and ``bench_tile_cycles=12`` at the top.

The survivors point at behaviour that no run looked at closely enough:

- the capture's time-out and the extra-sample buffer match in the
  partition, and the stage magnitude while the engine drains,
- the slot exponent when the twelve buffers' exponents differ,
- FRAME_CFG shadowing at a zone's start, the FFT interlock's 8 quiet cycles,
  and the reset synchroniser's release latency at the top,
- two that no port can show: the partition's datapath clock-gate enable
  stuck at 1 (the extra loads are never used) and a bit of the atom's
  saturation constant (the stage shift bounds every atom output below
  23,170, so the saturation is never reached).

Each of the others gets a directed check in the benches; the result is
recorded in the next function run.
