..
   ===========================================================================
   R22-flow-correlation.rst : the top's flow against sign-off, same layout
   ===========================================================================

R22: flow correlation of the top
================================

1. The finding
--------------

Release 1.0's top flow read setup better than sign-off: +0.522 ns in the
flow's last report against +0.409 ns in sign-off (run S11), on the same
layout. Sign-off extracts each layout once with the kit's nominal rules and
times the slow corner with that capacitance times 1.12 and the fast corner
with it times 0.88 (the spread of the kit's other rule sets); resistance is
not scaled. The flow timed both corners with the nominal capacitance.

2. The runs
-----------

``flow/demod_top/correlate.tcl`` loads a saved top database as the top's ECO
stage does (both corners, both modes, the partition's views), reads
parasitics and writes the worst setup and hold slack of each mode and
corner. It ran on release 1.0's top database (``eco/final`` of run E01,
commit 1fed7c1) in four ways: the flow's own extraction as release 1.0
read it; the same with 1.12 and 0.88 alone; the same with the rule of
commit f53733a (below); and with sign-off's own three SPEF files of S11 in
place of the flow's extraction.

=========================================  ==========  ==========  ==========  ==========
Parasitics in the flow's session           Setup func  Hold func   Setup       Hold
                                           slow (ns)   fast (ns)   shift slow  shift fast
=========================================  ==========  ==========  ==========  ==========
Flow's extraction, nominal (release 1.0)   +0.522      +0.082      +14.338     +0.096
Flow's extraction, times 1.12 and 0.88     +0.273      --          --          --
Flow's extraction, release 1.1 rule        +0.385      +0.061      +14.186     +0.097
Sign-off's SPEF files of S11               +0.409      +0.063      +14.055     +0.087
Sign-off, run S11                          +0.409      +0.063      +14.205     +0.087
=========================================  ==========  ==========  ==========  ==========

The session with the spread alone stopped after its first figure (a
report that the script could not read yet), so its other columns were not
measured. With sign-off's own SPEF files, the flow's timer gives sign-off's figures
for the functional mode exactly, so the timers agree and the difference lies
in the parasitics. (The shift mode's setup differs by 0.15 ns because
sign-off adds its own port budgets for the shift mode, ``[[timing.port]]``
of ``signoff/demod_top.toml``; the flow's shift constraints lower the scan
inputs' least delay by 0.15 ns for hold repair, which sign-off does not.)

The spread alone made the flow 136 ps more pessimistic than sign-off. The
flow's extraction, by its own engine with the same rules file and the same
via resistances, reads more capacitance than sign-off's extraction: on the
36,707 nets of the top the median ratio of the flow's to sign-off's total
capacitance is 1.050 (mean 1.055), and their summed capacitance 514.9
against 499.5 pF; resistance agrees (median ratio 0.996).

3. The rule
-----------

From commit f53733a the top's flow scales its own extraction by the
corner's spread times 0.952 (the inverse of that median ratio): 1.066 at
the slow corner and 0.838 at the fast corner, for every scene of the corner
in both modes. Estimates before routing take the platform's layer
capacitance times the spread alone (1.12, 0.88), since they are not the
extraction. On the released layout the flow's worst setup and hold then
read 24 ps and 2 ps below sign-off's (table above), within the 50 ps asked.

The partition's flow keeps the nominal capacitance
(``kit_scale_capacitance`` 0), so that its database stays release 1.0's
bit for bit; its sign-off setup slack is +0.616 ns. Its own correlation was
not measured.

4. Weaknesses
-------------

- The ratio 0.952 is one figure from one layout, the median over all nets;
  on the nets of the worst paths it was not measured apart.
- The flow's extraction and sign-off's come from different engines; the
  ratio can move with a new version of either.
