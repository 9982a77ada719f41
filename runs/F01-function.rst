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

Run F02 (commit 93af4f6) repeated the checks after directed checks were
added for the survivors and for the second review's cases (the new ``stall``
run, nine symbols in ``strobe_missing``, a lost sample in the zone's last
symbol).

==========  ===============  ================  ===============  ================
Level       F01 all          F01 control       F02 all          F02 control
==========  ===============  ================  ===============  ================
demod_ant   24 of 30         17 of 20          26 of 30         18 of 20
demod_top   25 of 30         13 of 20          28 of 30         14 of 20
==========  ===============  ================  ===============  ================

Both bars are now met at both levels. The survivors left in F02 change no
behaviour that the ports show, or only behaviour that the specification
leaves open:

- the capture's buffer register on the time-out and useful-sample cycles,
  where it already holds the same buffer,
- ``state == DRAIN`` in the magnitude logic, since the stage's last write
  only happens while draining,
- the atom's saturation constant, never reached (see above), and the
  datapath clock-gate enable, which only costs power,
- ``gth_data`` loading while ``gth_valid`` is low, which the interface
  does not forbid,
- at the top, ``gth_req`` and the FFT counter's reset (the clock runs
  during reset and loads 0), the first synchroniser stage's reset (one
  cycle of release latency that the register port leaves open), the
  MEASURE maximum, a repeated extra-sample pulse, and second extra
  strobes, whose outcome the specification leaves open.
