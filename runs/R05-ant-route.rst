..
   ===========================================================================
   R05-ant-route.rst : partition clock tree and first routing
   ===========================================================================

R05 to R08: partition clock tree and routing
============================================

1. Clock tree
-------------

The partition's registers are clocked by one tree from the ``clk`` pin, with
at most 8 sinks a leaf buffer. The eight SRAM clock pins are taken off that
tree before it is built. Three buffers of their own, one at the clock pin and
one in the band between each pair of SRAMs, clock them about 0.25 ns ahead of
the registers. The early edge gives the read path slack, and it takes part of
the SRAMs' input hold (1.03 ns at the slow corner) off the data paths. Setup
and hold repair then run with the slow and fast corners loaded together, with
0.1 ns of hold margin.

The tree's arrivals at the slow corner, after the tree and before routing,
are listed below.

=====================  ==============  =========================
Sinks                  Arrival (ns)    Cells
=====================  ==============  =========================
Registers, 1,283       0.967 to 1.014  210 buffers, 175 at leaves
SRAM clock pins, 8     0.739 to 0.818  3 buffers (sg13g2_buf_8)
Clock gate             0.121           none
=====================  ==============  =========================

The clock gate of the datapath sits at the root of its own branch, so its
gating check sees 1.22 ns of skew against the register that drives its
enable. That check still passes with over 1 ns of slack.

2. Congestion at global routing
-------------------------------

Run R05 routed the clocked database globally with the capacity cuts that
serve larger IHP blocks (0.65 on Metal2, 0.5 on Metal3, 0.15 above). It
ended with 517 tracks of overflow on 394 gcell edges. Of these, 491 lay in
the spine gap between the two south SRAMs, all on the vertical layers, where
the 132 pins and their port registers reach the band through 68 um::

    Metal2           28096         14601           51.97%             0 /  4 / 432
    Metal4           65330         22143           33.89%             0 /  1 / 77
    [INFO GRT-9011] Tightest area (676.8, 144.0) (705.6, 172.8) um: 101% of
    what detailed routing can fill

Only Metal2 and Metal4 run upright through the gap, so their cuts set its
capacity. Several settings were tried at global routing. Cuts of 0.4 on
Metal2, 0.35 on Metal3 and none above left no overflow, and were kept.

The table below compares the tried settings.

======  ======  ============  ==================  ===============
Metal2  Metal3  Metal4 and 5  Overflow (tracks)   Setup WNS (ns)
======  ======  ============  ==================  ===============
0.65    0.5     0.15          517                 +0.758
0.3     0.5     0.15          5                   +0.776
0.3     0.5     0.05          3                   +0.809
0.35    0.35    0.05          1                   +0.827
0.4     0.35    0             0                   +0.812
======  ======  ============  ==================  ===============

3. First routed database
------------------------

Run R06 routed in detail with no violation left after the seventh pass, and
cured 13 antenna violations with jumpers. Sign-off's quick groups then
failed two items:

- ``parasitics``: the SPEF of ``sram_clk_west`` and ``sram_clk_east`` did not
  load (``STA-1652 ... pin sram_clk_west:56 not found``). The tap buffers had
  the same names as their nets, so the timer read the net's nodes as pins of
  the instance. The buffers are now named ``sram_tap_*``.
- ``electrical``, port_buffers: 34 outputs (``gth_data``, ``gth_valid`` and
  others) were driven straight from their registers. The clock stage now puts
  a buffer on every output before repair.

Run R07 carries both fixes. Its quick groups (parasitics, electrical, slack,
clocks, routing) passed, and it went on to the whole sign-off of runs S01
and S02.

Run R08 keeps the layout scripts to OpenROAD's own commands. Extraction now
reaches the timer through ``write_spef`` and ``read_spef``, placement
estimates no longer read the extraction rules, and detailed routing is
bounded by 32 passes in place of a time limit. The estimates on global
routes changed, so repair placed a slightly different set of cells. Global
routing still ended with no overflow, and detailed routing with no
violation.

The figures of the four runs follow.

===========================  ============  =======  =======  =======
Figure                       R05           R06      R07      R08
===========================  ============  =======  =======  =======
Stage reached                global route  ECO      ECO      ECO
Overflow (tracks)            517           0        0        0
Router violations            --            0        0        0
Setup WNS (ns), extracted    --            +1.143   +1.217   +0.992
Hold WNS (ns), extracted     --            +0.095   +0.093   +0.080
Hold WNS (ns), after ECO     --            +0.130   +0.105   +0.113
Cell area, no fill (um2)     184,524       185,602  185,586  185,709
===========================  ============  =======  =======  =======

Not checked in these runs: the decks, power and the logic checks, which the
whole sign-off run covers.
