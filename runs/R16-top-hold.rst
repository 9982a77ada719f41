..
   ===========================================================================
   R16-top-hold.rst : the top's thin hold, the via resistance and shift mode
   ===========================================================================

R16, R17, C02 and T01: the top's hold
=====================================

1. The path of S06
------------------

Sign-off run S06 held only +0.014 ns at the fast corner (1.32 V, -40 C). Its
five worst hold paths are all scan hops (one flip-flop's Q straight into the
next one's scan data pin, SCD) between entries of the top's output queue::

    u_out_queue/g_entry[7].value[117]  -> g_entry[8].value[117]/SCD    +0.014
    u_out_queue/g_entry[9].value[96]   -> g_entry[8].value[64]/SCD     +0.029
    u_out_queue/g_entry[2].value[1]    -> g_entry[8].value[1]/SCD      +0.033
    u_out_queue/g_entry[22].value[11]  -> g_entry[21].value[11]/SCD    +0.038
    u_out_queue/g_entry[11].value[49]  -> g_entry[8].value[49]/SCD     +0.039

Each queue entry has a clock gate of its own, and entries 8 and 21 sit on
the latest gated branches. On the worst path entry 7's clock arrives at
0.958 ns and entry 8's at 1.191 ns (sign-off, fast corner): 0.232 ns of skew
against 0.134 ns of clock-to-Q, 0.092 ns of hold time and 0.05 ns of
uncertainty, less 0.070 ns of reconvergence credit. The scan data pin is
timed in the functional mode too, so the hop must meet hold in both modes.

2. The cause: vias at a tenth of their resistance
-------------------------------------------------

The flow read the same path on the same database at +0.095 ns, 81 ps
better than sign-off, and its worst hold at +0.078 ns, so its hold margin of
0.03 ns never acted on it. The difference lies in the capture branch:

==========================================  =============  ==============
Capture branch, fast corner                 Flow (S06 db)  Sign-off (S06)
==========================================  =============  ==============
clkbuf_2_0__f_u_out_queue__00010_ load      196 fF         169 fF
clkbuf_2_0__f_u_out_queue__00010_ delay     0.118 ns       0.192 ns
Resistance of its net (SPEF, sum)           370 ohm        1,135 ohm
Entry 8's clock arrival                     1.039 ns       1.191 ns
==========================================  =============  ==============

The flow's load was larger but its delay smaller, and its net resistance a
third of sign-off's. The flow platform's RC script sets every via at
2.0e-3 kilo-ohm, a tenth of the technology LEF's 20 ohm a cut (TopVia1 0.4
for 4, TopVia2 0.22 for 2.2), and ``write_db`` carries that value into every
later stage, so the flow's own extraction priced each via at a tenth.
Sign-off extracts with the LEF's values. Clock nets that drop from Metal4
and TopMetal1 to every sink through stacked vias suffer most.

Commit 07524b5 gives each cut layer the technology LEF's resistance again,
both for the flow's estimates and for its extraction. Extracted again with
it, the same S06 database reads -0.004 ns on the worst path and +0.388 ns
of setup in the flow, against sign-off's +0.014 and +0.328 ns: the flow now
errs on the safe side by 18 ps instead of the unsafe side by 81 ps, and its
repair acts on these hops.

3. The shift mode: a path that no flow step timed
-------------------------------------------------

The top's flow repaired hold under the functional constraints only, which
hold the scan inputs constant. A trial (T01, a scratch build of layouts with
a second budget derived from flat run C02, not kept) showed the gap: flat
timing in the shift mode missed hold by 0.110 ns at the fast corner, from
``scan_in[16]`` through its port buffer into
``u_sample_delay/input_data[85]``'s scan data pin, a flip-flop on a late
branch. In S06 the same kind of path had held by chance.

Commit 05e7a39 adds the shift mode to the top's hold repair (before routing,
on global routes and in the ECO): the functional constraints move into a mode
of their own, the shift mode gets scenes at the slow and fast corners, and
repair sees both. The scan inputs' least delay is lowered by 0.15 ns for the
flow alone, because flat timing counts the mean clock arrival over the
partitions' registers as well, which falls about 0.13 ns later at the fast
corner than the top's own mean that sign-off's top run uses. On T01's
database the flat shift hold at the fast corner went from -0.110 to +0.092 ns.

4. Before and after
-------------------

Sign-off's hold at the fast corner, before (S06, commit 90e4674) and after
both fixes (S09, layout R21 at commit ebdf4c2). The released top (S11, run
E01) holds +0.063 ns in the functional and +0.087 ns in the shift mode at
the fast corner, on the same tile-map SRAM paths as S09:

==============================================  ===============  ========================
Figure                                          S06              S09
==============================================  ===============  ========================
Worst hold, functional mode, fast corner        +0.014 ns        +0.066 ns
Worst hold, shift mode, fast corner             +0.014 ns        +0.087 ns
Worst hold path                                 queue scan hop   tile-map SRAM data input
Queue scan hop entry 7 to entry 8 (value[117])  +0.014 ns        not among the worst
Flat hold, both modes, fast corner (own check)  +0.014 ns (C01)  +0.085 ns (C04)
Worst setup, slow corner                        +0.328 ns        +0.238 ns
==============================================  ===============  ========================

The worst hold paths of S09 are the register file's writes into the tile-map
SRAMs (``u_regfile/map0_wdata[*]`` to ``u_map0/u_mem`` A_DIN), which the flow
repairs to its margin of 0.03 ns at the SRAM's large input hold time; the
output queue's scan hops no longer appear among the worst. The flow's own
slack now errs on the safe side for hold; for setup it reads about 0.2 ns
better than sign-off, whose slow corner takes the extraction's capacitance
times 1.12 where the flow takes it as extracted (``u_pilot`` multiplier,
+0.448 ns in the flow, +0.238 ns in S09).
