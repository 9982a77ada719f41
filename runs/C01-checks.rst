..
   ===========================================================================
   C01-checks.rst : the project's own checks on the signed-off layouts
   ===========================================================================

C01: own checks
===============

Run C01 ran ``make checks`` (commit 9baa264) on the sign-off exports of run
S03 (``demod_ant``) and run S06 (``demod_top``): each level's final netlist
and the parasitics that sign-off extracted at each corner. The checks cover
what the sign-off command does not measure.

=================  ======  ============================================================
Check              Items   Result
=================  ======  ============================================================
flat_timing        18/18   worst setup +0.425 ns (func, slow), worst hold +0.014 ns
                           (fast, both modes); every one of 166 partition ports budgeted
clock_tree         3/3     flat insertion 2.547 ns slow and 1.191 ns fast (limit 5.1 ns),
                           over 12,254 registers and 35 SRAM clock pins
channels           2/3     both channels 40.32 um (limit 50); partition utilisation
                           58.1% on the routed layout, against 52% (open)
gather_round_trip  9/9     32 return registers at stage 9 in every instance, every
                           stage met (worst setup 1.225 ns, hold 0.249 ns)
ir_sum             2/2     VDD 0.057%, VSS 0.047% summed over both levels (limit 3%)
idle_power         5/5     idle 5.40 mW over full load 38.92 mW, 13.9% (limit 15%)
scan_shift         23/23   12,335 scan flip-flops on 21 chains, every chain's length and
                           pattern intact
xprop              31/31   no control output unknown in 400 cycles after reset, on the
                           RTL and on the final netlists
=================  ======  ============================================================

Each check was seen to fail once on a bad input: a rewired scan input
(scan_shift), a flip-flop with its reset tied off (xprop), an extra stage
before ``gth_data`` (gather_round_trip), a partition moved by 20 um
(channels), a partition drop of 2.5% in a stand-in report (ir_sum), and an
empty build folder (every check).

The per-port table of the first port budget, with each partition port's
flat slack in u_ant0 to u_ant3, is ``port_budgets.rst``. The worst setup
slack of any port is +1.443 ns (``rst_n`` in u_ant1) and the worst hold
slack +0.160 ns (``ctl_full[3]`` in u_ant2). The budget has not yet been
reset from these figures.

The utilisation miss comes from the outline's derivation: it was set at
52.1% from the synthesised area, and placement repair, the clock tree, hold
buffers and antenna diodes added 11.6% of cell area. It stands in
``signoff/pending``. The fix is to derive the outline once more from the
routed cell area and rebuild both levels.

Not checked: glitch power (the activity comes from simulations without cell
delays), and the top's IR drop to each partition pin separately (the solver
gives one voltage for each instance).
