..
   ===========================================================================
   C03-budgets.rst : the partition's second port budget
   ===========================================================================

C03, R20, R21, C04 and C05: the second port budget
==================================================

1. Flat timing under the first budget (C03)
-------------------------------------------

The first budget gave every partition port 60% of the period outside
(5.714 ns at most, 0 at least, from the mean clock arrival). Flat timing run
C03 (``make check-flat_timing``) read layouts R18 and R19 (commit 05e7a39)
with sign-off's extraction of both levels (``signoff run --only
parasitics``). It met every target: +0.491 ns setup and +0.059 ns hold in
the functional mode, +0.083 ns hold in the shift mode. The worst instance of
each interface, by the worst flat slack through any of its ports:

====================  ===================================  ===================================
Interface             Setup, worst instance                Hold, worst instance
====================  ===================================  ===================================
Samples               u_ant3, +4.818 ns (smp_data[12])     u_ant2, +0.395 ns (smp_data[21])
Gather broadcast      u_ant1, +2.963 ns (gth_phasor[1])    u_ant0, +0.495 ns (gth_bin[4])
Gather return         u_ant1, +4.802 ns (gth_valid)        u_ant3, +0.363 ns (gth_data[10])
Buffer control in     u_ant1, +4.821 ns (ctl_release[0])   u_ant1, +0.717 ns (ctl_buf[1])
Buffer control out    u_ant3, +5.747 ns (ctl_bad[2])       u_ant0, +0.201 ns (ctl_exp[15])
Reset                 u_ant3, +1.944 ns (rst_n)            u_ant0, +1.081 ns (rst_n)
Scan (shift mode)     u_ant1, +14.486 ns (scan_out[2])     u_ant2, +0.611 ns (scan_out[2])
====================  ===================================  ===================================

The east pair (u_ant1, u_ant3) is the worse for setup on every interface
of this layout; the cause was not traced further, since the budget takes
the worst instance in any case. The mirrored pairs (u_ant0 and u_ant2,
u_ant1 and u_ant3) read within 0.4 ns of each other for setup.

2. The second budget
--------------------

``make budgets`` timed the partition alone on the same netlist and
parasitics, and ``flow/lib/budgets.py`` set each bus by the rule of the
specification (section 9.2): the middle of what the partition alone and the
worst instance allow, so that both keep half the worst flat slack. The
numbers are in ``runs/port_budgets_second.csv``; what moved, in the
functional mode:

- The gather broadcast (``gth_phasor``, ``gth_bin``, ``gth_req``) and the
  reset get more outside: up to 6.72 ns (+1.01 ns) for ``gth_phasor``, whose
  wires run from the spine centre to the east gaps, and 6.28 ns for
  ``rst_n``, which has the least margin of all (0.97 ns each side).
- The gather return and the control outputs get less outside: 4.39 ns for
  ``gth_data`` (-1.32 ns) and 4.30 ns for ``ctl_full``, since their paths
  outside took less than the first budget in every instance.
- The least delays of outputs go below zero (-0.07 to -0.11 ns), since
  their shortest paths outside took less than zero against the mean arrival,
  so the partition must hold its outputs that much longer. Inputs get 0.03
  to 0.34 ns.
- Scan ports in the shift mode: 30.58 ns in and 30.97 ns out of the 40 ns
  shift period; the functional ports in the shift mode about 20 ns.

The least margins are 0.971 ns for setup (``rst_n``) and 0.081 ns for hold
(``ctl_ready``). The same numbers hold for all four instances; the rule takes
the worst of them, which is u_ant1 or u_ant3 for every setup budget.

3. Closed again
---------------

The partition was rebuilt with the second budget (run R20, commit ebdf4c2),
and the top on its new timing views (R21). Flat timing on the flow's own
extraction (C04) met every target: +0.448 ns setup, +0.085 ns hold. The
release layouts are those of run E01 (commit 1fed7c1): the same partition,
bit for bit, and the top with the ECO's second round. Both levels reached
SIGNOFF PASS there (S10, S11), and the flat check (C05) on sign-off's
extraction of both levels gave, in both modes:

==================================  ==============  ==============
Flat timing, C05                    Slow corner     Fast corner
==================================  ==============  ==============
Setup, functional mode              +0.409 ns       +2.819 ns
Hold, functional mode               +0.204 ns       +0.063 ns
Setup, shift mode                   +13.818 ns      +17.682 ns
Hold, shift mode                    +0.233 ns       +0.087 ns
==================================  ==============  ==============

The gather round trip stayed at 9 register stages in all four instances,
with every stage met (worst setup +1.012 ns, worst hold +0.256 ns). The
worst instance of each interface under the second budget:

==================  ==================================  ==================================
Interface           Setup, worst instance               Hold, worst instance              
==================  ==================================  ==================================
Samples             u_ant1, +4.869 ns (smp_data[15])    u_ant2, +0.421 ns (smp_data[21])
Gather broadcast    u_ant1, +3.453 ns (gth_phasor[19])  u_ant0, +0.317 ns (gth_exp[0])
Gather return       u_ant3, +4.891 ns (gth_valid)       u_ant0, +0.382 ns (gth_data[0])
Buffer control in   u_ant1, +4.323 ns (ctl_release[1])  u_ant0, +0.379 ns (ctl_release[0])
Buffer control out  u_ant3, +4.976 ns (ctl_exp[2])      u_ant2, +0.325 ns (ctl_exp[2])
Reset               u_ant3, +1.271 ns (rst_n)           u_ant0, +1.290 ns (rst_n)
Scan (shift mode)   u_ant1, +13.818 ns (scan_out[0])    u_ant2, +0.567 ns (scan_in[0])
==================  ==================================  ==================================

Under the second budget the worst flat port slack is +1.271 ns for setup
(``rst_n``, u_ant3) and +0.317 ns for hold (``gth_exp[0]``), against
+1.944 ns and +0.201 ns under the first. The rule split each bus's slack
between the partition and its worst instance, so flat setup slack at the
ports fell where the partition alone had had the larger share, and the
least hold slack at a port grew. ``runs/port_budgets.rst`` lists every
port (generated by ``make budget-table``).
