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

=====  =========  =======  ============  ========  ========  =======  ========  ===  ===========  ======================
Run    Level      Commit   Stage         WNS (ns)  TNS (ns)  Hold     Overflow  DRC  Cell area    Record
                                                             (ns)                    (um2)
=====  =========  =======  ============  ========  ========  =======  ========  ===  ===========  ======================
S00    both       93af4f6  synthesis     --        --        --       --        --   --           `S00 <S00-synthesis.rst>`_
R01    demod_ant  0b3e21d  placed        +0.444    0         +0.013   --        --   166,455 (1)  `R01 <R01-ant-outline.rst>`_
R02    demod_ant  b10943e  placed        +0.783    0         -0.094   --        --   178,651      `R01 <R01-ant-outline.rst>`_
R03    demod_top  1fe6109  placed        +0.059    0         -0.533   --        --   671,170      `R03 <R03-top-placement.rst>`_
R04    demod_top  e44a4a4  placed        +0.332    0         -0.623   --        --   676,786      `R03 <R03-top-placement.rst>`_
F01    both       a853bb0  function      --        --        --       --        --   --           `F01 <F01-function.rst>`_
F02    both       93af4f6  function      --        --        --       --        --   --           `F01 <F01-function.rst>`_
R05    demod_ant  (2)      global route  +0.758    0         +0.074   517       --   184,524      `R05 <R05-ant-route.rst>`_
R06    demod_ant  (2)      ECO           +1.143    0         +0.130   0         0    185,602      `R05 <R05-ant-route.rst>`_
R07    demod_ant  (2)      ECO           +1.217    0         +0.105   0         0    185,586      `R05 <R05-ant-route.rst>`_
R08    demod_ant  (2)      ECO           +0.991    0         +0.113   0         0    185,709      `R05 <R05-ant-route.rst>`_
S01    demod_ant  (2)      sign-off      +1.138    0         +0.125   0         0    185,586      `S01 <S01-demod_ant-signoff.rst>`_
S02    demod_ant  (2)      sign-off      +1.138    0         +0.125   0         0    185,586      `S01 <S01-demod_ant-signoff.rst>`_
S03    demod_ant  (2)      sign-off      +0.942    0         +0.124   0         0    185,709      `S01 <S01-demod_ant-signoff.rst>`_
R09    demod_top  (2)      route (3)     +0.481    0         +0.041   1,967     0    --           `R09 <R09-top-route.rst>`_
R10    demod_top  (2)      GDS           +0.905    0         +0.085   0         0    709,626      `R09 <R09-top-route.rst>`_
R11    demod_top  (2)      GDS           +0.890    0         +0.066   0         0    --           `R09 <R09-top-route.rst>`_
R12    demod_top  (2)      GDS           +0.632    0         +0.078   0         0    706,337      `R09 <R09-top-route.rst>`_
R13    demod_top  (2)      GDS           +0.542    0         +0.072   0         0    707,055      `R09 <R09-top-route.rst>`_
S04    demod_top  (2)      sign-off      +0.519    0         +0.050   0         0    706,337      `S04 <S04-demod_top-signoff.rst>`_
S05    demod_top  (2)      sign-off      +0.318    0         +0.053   0         0    707,055      `S04 <S04-demod_top-signoff.rst>`_
R14    demod_top  90e4674  GDS           +0.431    0         +0.078   0         0    --           `R14 <R14-idle-power.rst>`_
S06    demod_top  90e4674  sign-off      +0.328    0         +0.014   0         0    718,096      `S04 <S04-demod_top-signoff.rst>`_
C01    both       9baa264  own checks    +0.425    0         +0.014   --        --   --           `C01 <C01-checks.rst>`_
=====  =========  =======  ============  ========  ========  =======  ========  ===  ===========  ======================

(1) Standard cells after the scan swap, before placement repair.

(2) Run on the flow changes of commit c833d6b (partition) and 50aa473 (top). The partition's cell area
from R05 on leaves out fill cells, and the slack of R05 is estimated on
global routes before repair. S01 to S03 give sign-off's own slack, at the
slow corner for setup and the fast corner for hold, and DRC counts both the
router's checker and the kit's deck.

(3) The overflow of R09 is counted against the capacity that its cuts of
0.65, 0.50 and 0.15 left, and every gcell edge still had free tracks. The
top's slack from R09 to R13 is the flow's own, from nominal extraction with
both corners loaded, and its cell area is sign-off's. S04 and S05 give
sign-off's own slack, as S01 to S03 do.

2. Pictures
-----------

``demod_ant_placed.png`` and ``demod_top_placed.png`` show the placed
partition of runs R02 to R08 (its placement has not changed since) and the
placed top of run R14, drawn by ``make picture-LEVEL`` from the placed DEF.
