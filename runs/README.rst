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
R15    demod_ant  6b50376  ECO           +1.150    0         +0.143   0         0    185,947      `R15 <R15-outline-growth.rst>`_
R16    demod_ant  07524b5  ECO           +1.417    0         +0.144   0         0    186,408      `R15 <R15-outline-growth.rst>`_
R17    demod_top  07524b5  ECO           +0.715    0         +0.087   0         0    --           `R16 <R16-top-hold.rst>`_
C02    both       07524b5  flat (4)      +0.715    0         +0.019   --        --   --           `R16 <R16-top-hold.rst>`_
S07    demod_ant  07524b5  sign-off (5)  +0.858    0         +0.102   0         0    186,410      `S07 <S07-signoff-at-outline.rst>`_
T01    both       (6)      flat (4)      +0.321    0         -0.110   --        --   --           `R16 <R16-top-hold.rst>`_
R18    demod_ant  05e7a39  ECO           +1.420    0         +0.153   0         0    186,442      `R15 <R15-outline-growth.rst>`_
R19    demod_top  05e7a39  ECO           +0.514    0         +0.080   0         0    --           `C03 <C03-budgets.rst>`_
C03    both       05e7a39  flat          +0.491    0         +0.059   --        --   --           `C03 <C03-budgets.rst>`_
R20    demod_ant  ebdf4c2  ECO           +0.791    0         +0.155   0         0    186,930      `C03 <C03-budgets.rst>`_
R21    demod_top  ebdf4c2  ECO           +0.448    0         +0.038   0         0    --           `C03 <C03-budgets.rst>`_
C04    both       ebdf4c2  flat (4)      +0.448    0         +0.085   --        --   --           `C03 <C03-budgets.rst>`_
S08    demod_ant  ebdf4c2  sign-off      +0.616    0         +0.096   0         0    186,930      `S07 <S07-signoff-at-outline.rst>`_
S09    demod_top  ebdf4c2  sign-off (7)  +0.238    0         +0.066   0         0    739,736      `S07 <S07-signoff-at-outline.rst>`_
A01    demod_top  ebdf4c2  antennas      --        --        --       --        0    --           `A01 <A01-antenna-strict.rst>`_
E01    both       1fed7c1  make signoff  (8)       --        --       --        --   --           `E01 <E01-end-to-end.rst>`_
S10    demod_ant  1fed7c1  sign-off      +0.616    0         +0.096   0         0    186,930      `E01 <E01-end-to-end.rst>`_
S11    demod_top  1fed7c1  sign-off      +0.409    0         +0.063   0         0    740,542      `E01 <E01-end-to-end.rst>`_
C05    both       1fed7c1  own checks    +0.409    0         +0.063   --        --   --           `E01 <E01-end-to-end.rst>`_
A02    demod_top  1fed7c1  antennas      --        --        --       --        0    --           `A01 <A01-antenna-strict.rst>`_
H01    both       1fed7c1  hand-off      --        --        --       --        --   --           `E01 <E01-end-to-end.rst>`_
S12    demod_ant  6411588  release       +0.616    0         +0.096   0         0    186,930      `E01 <E01-end-to-end.rst>`_
S13    demod_top  6411588  release       +0.409    0         +0.063   0         0    740,542      `E01 <E01-end-to-end.rst>`_
C06    demod_top  1fed7c1  power trace   --        --        --       --        --   --           `C06 <C06-power-trace.rst>`_
R22    demod_top  1fed7c1  correlation   +0.385    0         +0.061   --        --   --           `R22 <R22-flow-correlation.rst>`_
C07    both       1fed7c1  own checks    --        --        --       --        --   --           `R23 <R23-idle-gates.rst>`_
R23a   demod_top  f53733a  ECO           +0.344    0         +0.085   0         0    --           `R23 <R23-idle-gates.rst>`_
S14    demod_top  f53733a  sign-off (9)  --        --        --       0         --   --           `R23 <R23-idle-gates.rst>`_
R23b   demod_top  b24f102  ECO           +0.366    0         +0.068   0         0    --           `R23 <R23-idle-gates.rst>`_
E02    both       b24f102  make signoff  (10)      --        --       --        --   --           `E02 <E02-release-1.1.rst>`_
S15    demod_ant  b24f102  sign-off      +0.616    0         +0.096   0         0    186,930      `E02 <E02-release-1.1.rst>`_
S16    demod_top  b24f102  sign-off      +0.448    0         +0.068   0         0    722,135      `E02 <E02-release-1.1.rst>`_
C09    both       b24f102  own checks    +0.509    0         +0.068   --        --   --           `E02 <E02-release-1.1.rst>`_
A03    demod_top  b24f102  antennas      --        --        --       --        0    --           `A01 <A01-antenna-strict.rst>`_
S17    demod_ant  d1b7696  release       +0.616    0         +0.096   0         0    186,930      `E02 <E02-release-1.1.rst>`_
S18    demod_top  d1b7696  release       +0.448    0         +0.068   0         0    722,135      `E02 <E02-release-1.1.rst>`_
H02    both       d1b7696  hand-off      --        --        --       --        --   --           `E02 <E02-release-1.1.rst>`_
S19    demod_top  d1b7696  power         --        --        --       --        --   --           `E03 <E03-release-1.2.rst>`_
R24    demod_ant  b24f102  correlation   +0.627    0         +0.147   --        --   --           `R24 <R24-partition-correlation.rst>`_
B01    demod_top  c510735  extra bench   --        --        --       --        --   --           `B01 <B01-deadline-bench.rst>`_
A04    probe      c12bae4  antenna       --        --        --       --        28   --           `A01 <A01-antenna-strict.rst>`_
A05    both       c12bae4  antenna       --        --        --       --        0    --           `A01 <A01-antenna-strict.rst>`_
R25    both       (11)     GDS           +1.016    0         +0.078   0         0    1,159,213    `R25 <R25-spare-cells.rst>`_
E03    both       50de1e9  build         --        --        --       --        --   --           `E03 <E03-release-1.2.rst>`_
S20    demod_ant  50de1e9  sign-off      +1.028    0         +0.103   0         0    188,716      `E03 <E03-release-1.2.rst>`_
S21    demod_top  50de1e9  sign-off      +1.083    0         +0.072   0         0    740,805      `E03 <E03-release-1.2.rst>`_
C10    both       61e9ac1  own checks    +1.135    0         +0.072   --        --   --           `E03 <E03-release-1.2.rst>`_
S22    demod_ant  dd0c4de  release       +1.028    0         +0.103   0         0    188,716      `E03 <E03-release-1.2.rst>`_
S23    demod_top  dd0c4de  release (12)  --        --        --       --        --   --           `E03 <E03-release-1.2.rst>`_
S24    demod_ant  dd0c4de  release       +1.028    0         +0.103   0         0    188,716      `E03 <E03-release-1.2.rst>`_
S25    demod_top  dd0c4de  release       +1.083    0         +0.072   0         0    740,805      `E03 <E03-release-1.2.rst>`_
H03    both       dd0c4de  hand-off      --        --        --       --        --   --           `E03 <E03-release-1.2.rst>`_
T02    demod_top  159d985  metal ECO     -2.449    -2.664    +0.077   --        0    --           `T02 <T02-eco-trial.rst>`_
S26    demod_top  159d985  trial (13)    -2.596    -3.104    +0.073   --        4    740,805      `T02 <T02-eco-trial.rst>`_
R26    demod_top  8e05c37  GDS           --        --        --       --        --   --           `R26 <R26-spare-clock-power.rst>`_
R27a   demod_top  8906901  metal ECO     +1.010    0         +0.076   --        0    --           `R27 <R27-metal-change.rst>`_
S27    demod_top  8906901  whole (14)    --        --        --       --        --   --           `R27 <R27-metal-change.rst>`_
R27b   demod_top  2472381  metal ECO     +0.947    0         +0.078   --        0    --           `R27 <R27-metal-change.rst>`_
S28    demod_top  0036dfb  partial (14)  +0.941    0         +0.073   --        --   --           `R27 <R27-metal-change.rst>`_
S29    demod_top  32244a1  whole (14)    --        --        --       --        --   --           `R27 <R27-metal-change.rst>`_
E04    both       660afaf  build         --        --        --       --        --   --           `E04 <E04-release-1.3.rst>`_
S30    demod_ant  660afaf  sign-off      +1.028    0         +0.103   0         0    188,716      `E04 <E04-release-1.3.rst>`_
S31    demod_top  660afaf  sign-off      +0.941    0         +0.073   0         0    740,805      `E04 <E04-release-1.3.rst>`_
C11    both       660afaf  own checks    +0.941    0         +0.073   --        --   --           `E04 <E04-release-1.3.rst>`_
S32    demod_ant  871425e  release (15)  +1.028    0         +0.103   0         0    188,716      `E04 <E04-release-1.3.rst>`_
S33    demod_top  871425e  release (15)  +0.941    0         +0.073   0         0    740,805      `E04 <E04-release-1.3.rst>`_
H04    both       871425e  hand-off      --        --        --       --        --   --           `E04 <E04-release-1.3.rst>`_
R28a   demod_ant  (16)     ECO           +0.549    0         +0.142   --        0    --           `R28 <R28-next-base.rst>`_
R28a   demod_top  (16)     ECO           +0.050    0         +0.078   --        0    --           `R28 <R28-next-base.rst>`_
R28b   demod_ant  (16)     ECO           +0.427    0         +0.148   --        0    --           `R28 <R28-next-base.rst>`_
R28b   demod_top  (16)     ECO           +0.509    0         +0.078   --        0    --           `R28 <R28-next-base.rst>`_
R28c   demod_ant  (16)     ECO           +0.478    0         +0.148   --        0    --           `R28 <R28-next-base.rst>`_
R28c   demod_top  (16)     ECO           +0.406    0         +0.081   --        0    --           `R28 <R28-next-base.rst>`_
R28d   demod_ant  bbc8015  ECO           +0.789    0         +0.151   --        0    --           `R28 <R28-next-base.rst>`_
R28d   demod_top  bbc8015  ECO           +0.909    0         +0.080   --        0    --           `R28 <R28-next-base.rst>`_
R28e1  demod_ant  (16)     ECO           +0.883    0         +0.149   --        0    --           `R28 <R28-next-base.rst>`_
R28e3  demod_ant  (16)     ECO           +0.929    0         +0.149   --        0    --           `R28 <R28-next-base.rst>`_
R28e4  demod_ant  (16)     ECO           +0.879    0         +0.151   --        0    --           `R28 <R28-next-base.rst>`_
E05    both       bbc8015  build         --        --        --       --        --   --           `E05 <E05-release-1.4.rst>`_
S34    demod_ant  bbc8015  sign-off      +0.746    0         +0.141   0         0    189,471      `E05 <E05-release-1.4.rst>`_
S35    demod_top  bbc8015  sign-off      +0.906    0         +0.077   0         0    742,347      `E05 <E05-release-1.4.rst>`_
C12    both       bbc8015  own checks    +0.960    0         +0.077   --        --   --           `E05 <E05-release-1.4.rst>`_
E06    both       a940d50  build (17)    --        --        --       --        --   --           `E05 <E05-release-1.4.rst>`_
S36    demod_ant  a940d50  sign-off      +0.895    0         +0.145   0         0    188,286      `E05 <E05-release-1.4.rst>`_
E06    demod_top  a940d50  global route  -0.115    -0.261    +0.070   --        --   --           `E05 <E05-release-1.4.rst>`_
S37    demod_ant  f73bb8b  release (17)  +0.746    0         +0.141   0         0    189,471      `E05 <E05-release-1.4.rst>`_
S38    demod_top  f73bb8b  release (17)  +0.906    0         +0.077   0         0    742,347      `E05 <E05-release-1.4.rst>`_
H05    both       f73bb8b  hand-off      --        --        --       --        --   --           `E05 <E05-release-1.4.rst>`_
T03    demod_top  63a2895  metal ECO     +0.816    0         +0.070   --        0    --           `T03 <T03-trial-status-stall.rst>`_
S39    demod_top  63a2895  partial (18)  --        --        --       --        2    --           `T03 <T03-trial-status-stall.rst>`_
S40    demod_top  718923f  partial (18)  +0.761    0         +0.077   --        0    742,347      `T03 <T03-trial-status-stall.rst>`_
S41    demod_top  718923f  partial (18)  --        --        --       --        --   --           `T03 <T03-trial-status-stall.rst>`_
R29a   demod_ant  (19)     ECO           +1.494    0         +0.127   --        --   188,266      `R29 <R29-reset-and-utilisation.rst>`_
R29a   demod_top  (19)     ECO           +0.479    0         +0.072   --        --   --           `R29 <R29-reset-and-utilisation.rst>`_
S42    demod_ant  (19)     partial (20)  +0.725    0         +0.138   --        --   --           `R29 <R29-reset-and-utilisation.rst>`_
S43    demod_top  (19)     partial (20)  +0.544    0         +0.077   --        --   --           `R29 <R29-reset-and-utilisation.rst>`_
R29b   demod_ant  (19)     ECO           +1.277    0         +0.125   --        --   187,671      `R29 <R29-reset-and-utilisation.rst>`_
R29c   demod_ant  (19)     ECO           +0.769    0         +0.121   --        --   187,168      `R29 <R29-reset-and-utilisation.rst>`_
R29d   demod_ant  (19)     ECO           +1.122    0         +0.111   --        --   186,765      `R29 <R29-reset-and-utilisation.rst>`_
R29e   demod_ant  (19)     ECO           +0.686    0         +0.114   --        --   187,106      `R29 <R29-reset-and-utilisation.rst>`_
R29f   demod_ant  (19)     ECO           +0.737    0         +0.111   --        0    186,442      `R29 <R29-reset-and-utilisation.rst>`_
R29g   demod_ant  50b69f3  ECO           +0.760    0         +0.150   --        --   186,187      `R29 <R29-reset-and-utilisation.rst>`_
R29g   demod_top  50b69f3  ECO           +1.055    0         +0.072   --        --   --           `R29 <R29-reset-and-utilisation.rst>`_
S44    demod_ant  50b69f3  partial (20)  +0.773    0         +0.118   --        --   --           `R29 <R29-reset-and-utilisation.rst>`_
S45    demod_top  50b69f3  partial (20)  +1.058    0         +0.069   --        --   --           `R29 <R29-reset-and-utilisation.rst>`_
S46    demod_ant  50b69f3  stopped (21)  --        --        --       --        --   --           `E07 <E07-release-1.5.rst>`_
S47    demod_ant  c7e8e70  partial (20)  +0.773    0         +0.118   --        --   --           `R29 <R29-reset-and-utilisation.rst>`_
S48    demod_top  c7e8e70  partial (20)  +1.058    0         +0.069   --        --   --           `R29 <R29-reset-and-utilisation.rst>`_
E07    both       c7e8e70  build (21)    --        --        --       --        --   --           `E07 <E07-release-1.5.rst>`_
S49    demod_ant  c7e8e70  sign-off      +0.773    0         +0.118   0         0    186,186      `E07 <E07-release-1.5.rst>`_
S50    demod_top  c7e8e70  sign-off      +1.058    0         +0.069   0         0    743,761      `E07 <E07-release-1.5.rst>`_
C13    both       c7e8e70  own checks    +0.773    0         +0.069   --        --   --           `E07 <E07-release-1.5.rst>`_
R29h   demod_top  c7e8e70  route (22)    +0.825    0         +0.047   --        0    --           `E07 <E07-release-1.5.rst>`_
S51    demod_ant  639d414  release (21)  +0.773    0         +0.118   0         0    186,186      `E07 <E07-release-1.5.rst>`_
S52    demod_top  639d414  release (21)  --        --        --       --        --   --           `E07 <E07-release-1.5.rst>`_
S53    demod_top  639d414  release (21)  +1.058    0         +0.069   0         0    743,761      `E07 <E07-release-1.5.rst>`_
H06    both       639d414  hand-off      --        --        --       --        --   --           `E07 <E07-release-1.5.rst>`_
T04    demod_top  639d414  metal ECO     +1.033    0         +0.072   --        --   --           `T04 <T04-trial-status-stall.rst>`_
S54    demod_top  639d414  trial (23)    +1.028    0         +0.069   0         0    743,761      `T04 <T04-trial-status-stall.rst>`_
S55    demod_top  99b26fa  dev (24)      +1.022    0         +0.072   0         --   743,761      `E08 <E08-release-1.6.rst>`_
S56    demod_top  5e8beae  dev (24)      --        --        --       --        --   --           `E08 <E08-release-1.6.rst>`_
S57    demod_top  58b3ad9  bench (24)    --        --        --       --        --   --           `E08 <E08-release-1.6.rst>`_
S58    demod_top  58b3ad9  mutants (24)  --        --        --       --        --   --           `E08 <E08-release-1.6.rst>`_
S59    demod_top  58b3ad9  bench (24)    --        --        --       --        --   --           `E08 <E08-release-1.6.rst>`_
E08    both       5e8beae  build (25)    --        --        --       --        --   --           `E08 <E08-release-1.6.rst>`_
S60    demod_ant  5e8beae  sign-off      +0.773    0         +0.118   0         0    186,186      `E08 <E08-release-1.6.rst>`_
S61    demod_top  5e8beae  sign-off      +1.007    0         +0.069   0         0    743,761      `E08 <E08-release-1.6.rst>`_
C14    both       5e8beae  own checks    +0.773    0         +0.069   --        --   --           `E08 <E08-release-1.6.rst>`_
S62    demod_ant  1ccac6d  release (25)  +0.773    0         +0.118   0         0    186,186      `E08 <E08-release-1.6.rst>`_
S63    demod_top  1ccac6d  release (25)  +1.007    0         +0.069   0         0    743,761      `E08 <E08-release-1.6.rst>`_
H07    both       1ccac6d  hand-off      --        --        --       --        --   --           `E08 <E08-release-1.6.rst>`_
R30    demod_top  (26)     ECO (26)      +1.091    0         +0.072   0         0    708,425      `E09 <E09-release-1.7.rst>`_
R31    demod_top  (26)     ECO (26)      +1.226    0         +0.082   0         0    708,128      `E09 <E09-release-1.7.rst>`_
R32    demod_top  (26)     ECO (26)      +1.103    0         +0.090   0         0    704,156      `E09 <E09-release-1.7.rst>`_
R33    demod_top  ac21724  ECO (26)      +0.851    0         +0.078   0         0    701,358      `E09 <E09-release-1.7.rst>`_
S64    demod_top  ac21724  dev (27)      --        --        --       --        --   --           `E09 <E09-release-1.7.rst>`_
E09    both       62fc6b8  build (28)    --        --        --       --        --   --           `E09 <E09-release-1.7.rst>`_
S65    demod_ant  62fc6b8  sign-off      +0.773    0         +0.118   0         0    186,186      `E09 <E09-release-1.7.rst>`_
S66    demod_top  62fc6b8  sign-off      +0.853    0         +0.081   0         0    701,358      `E09 <E09-release-1.7.rst>`_
C15    both       62fc6b8  own checks    +0.773    0         +0.081   --        --   --           `E09 <E09-release-1.7.rst>`_
S67    demod_ant  db6ffed  release (28)  +0.773    0         +0.118   0         0    186,186      `E09 <E09-release-1.7.rst>`_
S68    demod_top  db6ffed  release (28)  +0.853    0         +0.081   0         0    701,358      `E09 <E09-release-1.7.rst>`_
H08    both       db6ffed  hand-off      --        --        --       --        --   --           `E09 <E09-release-1.7.rst>`_
R34    demod_ant  942da26  ECO (29)      +0.766    0         +0.132   0         0    --           `E10 <E10-release-1.8.rst>`_
R35    demod_top  942da26  ECO (29)      +0.629    0         +0.074   0         0    --           `E10 <E10-release-1.8.rst>`_
S69    demod_ant  (29)     sign-off      +0.766    0         +0.132   0         0    185,992      `E10 <E10-release-1.8.rst>`_
S70    demod_top  (29)     dev (29)      --        --        --       --        --   --           `E10 <E10-release-1.8.rst>`_
S71    demod_ant  8503bae  stopped (30)  +0.766    0         +0.132   0         0    185,992      `E10 <E10-release-1.8.rst>`_
S72    demod_top  8503bae  stopped (30)  +0.907    0         +0.087   0         0    707,137      `E10 <E10-release-1.8.rst>`_
S73    demod_ant  1597c0c  stopped (30)  +0.722    0         +0.147   0         0    187,273      `E10 <E10-release-1.8.rst>`_
S74    demod_top  1597c0c  stopped (30)  +1.120    0         +0.092   0         0    720,598      `E10 <E10-release-1.8.rst>`_
S75    demod_ant  bcbe9e6  release (30)  +0.722    0         +0.147   0         0    187,273      `E10 <E10-release-1.8.rst>`_
E10    both       8b419f1  build (31)    --        --        --       --        --   --           `E10 <E10-release-1.8.rst>`_
S76    demod_ant  8b419f1  sign-off      +0.804    0         +0.135   0         0    186,457      `E10 <E10-release-1.8.rst>`_
S77    demod_top  8b419f1  sign-off      +0.550    0         +0.077   0         0    708,589      `E10 <E10-release-1.8.rst>`_
C16    both       8b419f1  own checks    +0.550    0         +0.078   --        --   --           `E10 <E10-release-1.8.rst>`_
S78    demod_ant  3f63d1e  release (31)  +0.804    0         +0.135   0         0    186,457      `E10 <E10-release-1.8.rst>`_
S79    demod_top  3f63d1e  release (31)  +0.550    0         +0.077   0         0    708,589      `E10 <E10-release-1.8.rst>`_
H09    both       3f63d1e  hand-off      --        --        --       --        --   --           `E10 <E10-release-1.8.rst>`_
S80    demod_top  7878865  power (32)    --        --        --       --        --   --           `E10 <E10-release-1.8.rst>`_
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

(4) Flat timing across both levels by the project's check, on the flow's own
extraction (C02, C04) or on sign-off's (C03), in both modes; hold is the
worst of both modes and corners. Slack and hold of R15 on are the flow's
own, on its extraction with the kit's via resistance from R16 on.

(5) S07 failed: a partition input without a buffer (fixed in 05e7a39) and
the record of the old outline; its SDC check read a trial budget that was
written while it ran, and is not counted.

(6) T01 is a scratch build, not committed: the layouts of R16 and R17 rebuilt
with a trial second budget from C02. It found the top's untimed scan-input
paths; the figures are before the shift-mode repair of 05e7a39 (after it:
+0.387 ns setup, +0.092 ns hold).

(7) S09 failed on one slew limit (a rerouted wire to the user table's
A_ADDR[2]); every other check passed. A01 is the antenna check of the top's
merged GDS with only diodes counted; its DRC column is its item count.

(8) E01 is ``make signoff`` as one command from a clean checkout into an
empty build folder; S10, S11 and C05 are its sign-off runs and own checks,
and S12 and S13 the release runs that followed on its build.

(9) S14 was stopped after 100 minutes in the DRC's extra rules, which then
ran about ten times slower than in S11 while other jobs shared the machine;
every check that had finished passed, and DRC and LVS had not finished. Its
layout is R23a; the design moved on to R23b before a rerun.

(10) E02 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of b24f102 beside ``../shared`` into an empty build folder; S15, S16 and C09
are its sign-off runs and own checks, and S17 and S18 the release runs that
followed from a clean checkout of d1b7696 (the record) on its build. C07 is
release 1.0's layout measured by release 1.1's checks. R23a and R23b give
the flow's own slack, with sign-off's capacitance scale (R22).

(11) R25a to R25f are development builds of both levels on commits d022a00
to 83ed459 (run record R25); the row gives R25f's top, whose ECO trial on a
development build also gave the first T02 figures. The slack is the flow's
own and the cell area that of the top with its partitions' abstracts.

(12) S23 was stopped in its LVS: the partition's GDS had been streamed again
(same layout, new time stamp) by the ECO trial's ``make`` in another
checkout on the same build folder, so it was no longer the GDS that S20
signed off. S24 signed the partition off again and S25 passed. E03 is
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 50de1e9
beside ``../shared``; S20, S21 are its sign-off runs, C10 ``make checks`` of
61e9ac1 on its build, and S22, S24 and S25 the release runs of dd0c4de (the
record). S19 is sign-off's power check alone on release 1.1's top (50.92 mW
again).

(13) S26 is the whole sign-off of the ECO trial T02 (its own configuration,
RTL and testbench, the release's routed top as frozen start); the trial is
not released.

(14) R27a and R27b are the metal-only change of release 1.3 on release 1.2's
rebuilt base, its first plan (buffers on nets over 300 um) and its second
(over 150 um); their slack is the flow's own after routing the touched nets.
S27 is the whole sign-off of R27a with release 1.2's testbench, stopped in
its DRC; of the checks that ended it failed bench, gate simulation and the
checks that run the testbench (the ID), electrical (slew of two patch pins)
and frozen (its list), and passed slack and the rest. S28 is sign-off's
electrical, slack, frozen and equiv checks of R27b, all passed, and S29 its
whole sign-off with the release's testbench, which passed every one of its
28 checks that ended and was stopped in its DRC.

(15) E04 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of 660afaf beside ``../shared`` into an empty build folder, release 1.3's
build: S30 and S31 are its sign-off runs, C11 its own checks. S32 and S33
are the release runs of 871425e (the record) on its build, into folders of
their own, and H04 ``make handoff`` there (40 files).

(16) R28a to R28d are the development builds A to D of run record R28,
from synthesis to the routed ECO stage; the slack is the flow's own after
the ECO stage, setup at the slow corner and hold at the fast one. A to C
were built from working copies before commits 840d3e4 to bbc8015, D from
the files of bbc8015. R28e1, R28e3 and R28e4 are partition builds with
power recovery at the clock stage, after the repair on global routes, and
at both, from working copies of bbc8015's files; R28e3's flow is commit
a940d50's.

(17) E05 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of bbc8015 beside ``../shared`` into an empty build folder, release 1.4's
build: S34 and S35 are its sign-off runs, C12 its own checks (300 of 301
items; the partition's utilisation failed). E06 is the same command on
a940d50 (partition power recovery): S36 signed the partition off, and the
top stopped at its route stage on the slack floor of global routes. S37
and S38 are the release runs of f73bb8b (the record) on E05's build, into
folders of their own, and H05 ``make handoff`` there.

(18) S39 to S41 are the trial's sign-off (T03) in parts, each into its own
folder: S39 every check but lock, coverage, mutants, power and DRC (failed
routing, 2 Metal2 shorts, and LVS), S40 every check but coverage, mutants
and DRC after the fix of 718923f, S41 coverage, mutants and DRC. The trial
is not released.

(19) R29a to R29f are partition builds of run record R29 from working copies
of commit c3e52d8's files (R29a with both levels, the reset stage and
recovery after the repair on global routes; R29b to R29f the recovery
variants of R29's table); their slack is the flow's own after the ECO
stage and the cell area the partition's without fill. R29g is both levels
built from 50b69f3's files (c7e8e70 builds the same layout).

(20) S42 to S45, S47 and S48 are sign-off's checks of development layouts
into folders of their own: ``slack`` and ``electrical`` (S42 to S45), and
those with ``parasitics``, ``power``, ``ir``, ``gatesim``, ``equiv``,
``structure`` and ``crossings`` (S47, S48), every one passed.

(21) E07 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of c7e8e70 beside ``../shared`` into an empty build folder, release 1.5's
build: S49 and S50 are its sign-off runs, C13 its own checks. A first
attempt on 50b69f3 (S46) was stopped in the partition's sign-off, whose
flattening and extraction failed on a tree buffer and net of one name.
S51 and S53 are the release runs of 639d414 (the record) on E07's build,
into folders of their own; S52 was stopped when ``make handoff`` in the
release checkout streamed both GDS again (fixed in 204090f), and H06 is
``make handoff`` there with both GDS held.

(22) R29h is the top built from c7e8e70's files on release 1.4's partition
views (E05's), through detailed routing; its slack is the flow's own after
routing.

(23) S54 is the trial's whole sign-off (T04) in one run into its own folder:
31 checks passed and ``record`` failed, because the trial, not released,
has no row in the record. T04 is ``make trial`` on a copy of E07's build.

(24) Development runs of release 1.6 into folders of their own. S55 is
sign-off's layout, logic and timing checks of the top after the metal
stage on a copy of E07's build, with the files of 99b26fa: 19 checks
passed, among them ``frozen``, ``equiv``, ``rtl`` and ``routing``; its LVS
stopped on the partition's GDS, which the copy had streamed again, so that
no signed report matched it, and the run was stopped in its DRC to free the
machine for E08. Its slack is the metal stage's own report. S56 is
``bench``, ``gatesim``, ``power`` and ``ir`` there with the new testbench
(all passed, top power 14.75 mW). S57 and S59 are ``design``, ``bench``
and ``coverage`` on the RTL of 58b3ad9 with the new testbench, and S58 its
``mutants`` (29 of 30, control 14 of 20); each gave SIGNOFF PARTIAL, every
check in it passed.

(25) E08 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
5e8beae beside ``../shared`` into an empty build folder, release 1.6's
build: S60 and S61 are its sign-off runs, C14 its own checks. S62 and S63
are the release runs of 1ccac6d (the record) on E08's build, into folders
of their own, and H07 is ``make handoff`` there.

(26) Development builds of release 1.7's top, on release 1.6's partition
(E08's), in folders of their own; slack and hold are the ECO stage's own
report, DRC the router's count after detailed routing, cell area that of
``flow/lib/area_kinds.py``. R30 to R32 are working copies between 2323e76
and ac21724: R30 has the queue with one tag a tile and the spine at 0.65
row use; R31 adds clock clusters of 16 sinks, which the fanout limit of 8
overrides; R32 adds the clock slew aim of 120 ps to R30. R33 is ac21724,
with the pilot engine's register after the rounding as well (attempts 1 to
3 are R30, R32 and R33).

(27) S64 is the whole sign-off of R33's top in its own folder: 27 checks
passed, among them ``slack``, ``routing``, ``lvs``, ``equiv``, ``rtl``,
``gatesim``, ``coverage`` and ``mutants`` (29 of 30, control 14 of 20); it
was stopped in its DRC when E09 started, so that one whole sign-off ran at a
time.

(28) E09 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
62fc6b8 beside ``../shared`` into an empty build folder, release 1.7's
build (exit status 0): S65 and S66 are its sign-off runs, C15 its own
checks. S67 and S68 are the release runs of db6ffed (the record) on E09's
build, into folders of their own, and H08 is ``make handoff`` there.

(29) Development builds of release 1.8's RTL (942da26) in the working
checkout's build, before the partition's outline was held: slack and hold
of R34 and R35 are sign-off's ``slack`` check on each level's routed
database, the partition at its derived outline of 1,463.52 x 979.02 um.
S69 is the whole sign-off of the partition with the testbenches of 9d4a860
(SIGNOFF PASS, 30 checks). S70, the top's, was stopped after ``placement``,
``antenna`` and ``grid`` had passed, so that E10 could start.

(30) Release builds of release 1.8 that were stopped, each ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout into an empty build folder.
One of a9e602d was stopped in the partition's sign-off for the ``ID``
change. S71 and S72 (8503bae) gave SIGNOFF PASS at both levels, but the
partition's outline, derived from the new netlist's area, was one site
group wider (1,463.52 um) and the block 3,027.84 um wide, so the build was
stopped in its own checks and the outline held (4c47fb9). One of 4c47fb9
was stopped in the top's sign-off when the ``ctl_buf`` defect was found
(aab54e2). S73 and S74 (1597c0c) gave SIGNOFF PASS at both levels, and
their record was committed (bcbe9e6); S75, the partition's release run of
it, gave SIGNOFF PASS, but the build's own checks failed the release bar of
the whole block at full load (40.829 mW against 40.629), so the top's
release run was stopped and the partition's clock tree mended (8b419f1).

(31) E10 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
8b419f1 beside ``../shared`` into an empty build folder, release 1.8's
build (exit status 0): S76 and S77 are its sign-off runs, C16 its own
checks. S78 and S79 are the release runs of 3f63d1e (the record) on E10's
build, into folders of their own, and H09 is ``make handoff`` there.

(32) S80 is sign-off's power check alone (``--only power``) on E10's build
from a clean checkout of 7878865, to try the ``power_model`` row again:
50.204 mW, the top's own cells 14.40 mW, as in S77.

2. Pictures
-----------

``demod_ant_layout.png`` and ``demod_top_layout.png`` show the cells of
release 1.8's layouts as run E10 built them, each after its ECO stage,
drawn by ``make layout-picture-LEVEL`` (``flow/lib/def_cells.py`` leaves out
fill and wires, then ``flow/lib/picture.tcl``). ``demod_ant_placed.png``
and ``demod_top_placed.png`` show the placed partition and top, drawn by
``make picture-LEVEL`` from the placed DEF. All four were drawn from E10's
databases in its own checkout.
