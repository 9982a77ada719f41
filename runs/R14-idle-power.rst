..
   ===========================================================================
   R14-idle-power.rst : idle power and the gated sample delay stage
   ===========================================================================

R14: idle power
===============

The project's idle-power check simulates the workload run of the top
testbench on the final netlists of both levels and reports standard-cell
power over the run's full-load and idle windows, at the typical corner with
extracted parasitics. On the signed-off top of run S05 it failed::

    FAIL  idle_power  idle/full  15.2% (limit 15): idle 5.98 mW over full load 39.22 mW

In the idle window the partitions receive no clock. What was left was the
top's own: 2.98 mW sequential and 2.97 mW in the clock tree. The largest
group of flip-flops still clocked between zones was the sample delay line,
399 flip-flops in three stages of 133 (four 32-bit samples, four valids and
the strobe), kept on the free clock because it carries the first strobe of a
zone while the root gates open.

The middle stage now has a clock gate of its own (commit 90e4674). Its
enable is the OR of the valids and strobe held in the input and middle
stages, so it comes from registers only, and the gate is held open during
reset. The input and launch stages stay on the free clock. A first version
that also gated the launch stage failed every top testbench run, with every
slot dropped for short captures and extra samples. The launch registers and
the partitions' input registers then sat on two different gated clocks, and
a transfer between two gated clocks is not ordered reliably in zero-delay
simulation. With the launch stage back on the free clock every run passed,
which bears that reading out.

Run R14 rebuilt the top from synthesis on this RTL, with the partition's
views taken from its database after the ECO (run R08), and the check was run
on R14's own database with extracted parasitics.

==========================  ===========  ===========
Figure                      S05          R14
==========================  ===========  ===========
Full load (mW)              39.22        38.92
Idle (mW)                   5.98         5.39
Idle, sequential (mW)       2.98         2.68
Idle, clock (mW)            2.97         2.68
Idle over full load         15.2%        13.8%
Top setup WNS, flow (ns)    +0.542       +0.431
Top hold WNS, flow (ns)     +0.072       +0.078
==========================  ===========  ===========

Glitch power is not counted, because the activity comes from a simulation
without cell delays.
