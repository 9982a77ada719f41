..
   ===========================================================================
   README.rst : table of layout and sign-off runs
   ===========================================================================

Runs
====

1. Table of runs
----------------

Every run that reached a stage of the layout, or a sign-off verdict, has a
row below. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and
0.3 ns setup uncertainty. Before the clock tree, clocks are ideal and wires
are estimated from placement, so hold figures are before hold repair.
Overflow and DRC counts stay empty until a run reaches global and detailed
routing.

=====  =========  =======  =========  ========  ========  =======  ========  ===  ===========  ======================
Run    Level      Commit   Stage      WNS (ns)  TNS (ns)  Hold     Overflow  DRC  Cell area    Record
                                                          (ns)                    (um2)
=====  =========  =======  =========  ========  ========  =======  ========  ===  ===========  ======================
S00    both       93af4f6  synthesis  --        --        --       --        --   --           `S00 <S00-synthesis.rst>`_
R01    demod_ant  0b3e21d  placed     +0.444    0         +0.013   --        --   166,455 (1)  `R01 <R01-ant-outline.rst>`_
R02    demod_ant  b10943e  placed     +0.783    0         -0.094   --        --   178,651      `R01 <R01-ant-outline.rst>`_
R03    demod_top  1fe6109  placed     +0.059    0         -0.533   --        --   671,170      `R03 <R03-top-placement.rst>`_
R04    demod_top  e44a4a4  placed     +0.332    0         -0.623   --        --   676,786      `R03 <R03-top-placement.rst>`_
F01    both       a853bb0  function   --        --        --       --        --   --           `F01 <F01-function.rst>`_
F02    both       93af4f6  function   --        --        --       --        --   --           `F01 <F01-function.rst>`_
=====  =========  =======  =========  ========  ========  =======  ========  ===  ===========  ======================

(1) Standard cells after the scan swap, before placement repair.

2. Pictures
-----------

``demod_ant_placed.png`` and ``demod_top_placed.png`` show the placed
partition of run R02 and the placed top of run R04, drawn by
``make picture-LEVEL`` from the placed DEF.
