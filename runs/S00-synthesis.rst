..
   ===========================================================================
   S00-synthesis.rst : cell counts of the first synthesis
   ===========================================================================

S00: cell counts by level and unit
==================================

The first synthesis of each level, at the slow corner with the kit's
technology LEF for wire estimates, gave the counts below (commit 93af4f6,
``build/LEVEL/synth/cells_by_unit.rpt``). SRAM wrappers count their macro
and the few cells of their blocking logic.

The partition was synthesised with both sizes of the complex multiplier.
With ``CMUL_MULTS`` = 3 it has 9,297 cells and with 4 it has 9,895 (the
synthesis of commit 6f66cd4), so 4 comes nearest the planned 17,000 and is
the setting. Later RTL changes brought the partition to 10,235 cells.

=================  =======  ===============
demod_ant unit     Cells    Area (um2)
=================  =======  ===============
u_read_path        5,935    81,330
u_atom             2,030    30,231
u_twiddle          486      5,540
u_fft_ctrl         465      7,718
u_capture          356      8,087
u_buffers          171      4,627
u_gather           167      5,134
u_buf0 to u_buf3   102-113  265,078 each
other              205      1,376
total              10,235
=================  =======  ===============

=================  =======  ===============
demod_top unit     Cells    Area (um2)
=================  =======  ===============
u_out_queue        8,691    256,646
u_pilot            8,173    114,482
u_phasor           3,045    37,471
u_sequencer        1,111    20,862
u_regfile          1,110    19,260
u_gather_io        910      15,625
u_user_port        673      11,563
u_measure          489      10,244
u_walker           417      7,913
u_sample_delay     399      19,547
u_regport_clk      266      5,473
u_regport_rclk     258      5,366
u_map0, u_map1     15 each  28,234 each
u_users            34       50,734
other              585      --
total              26,191
=================  =======  ===============

Both levels stay far from their plans. The partition has about 60% of the
planned 17,000 cells, so its outline is derived from the measured area
(runs R01 and R02). The top has nearly twice the planned 14,000, because the
output queue holds 29 entries of 144 bits (the tag is kept with each word)
and the pilot engine correlates eight pilot pairs a tile. The plan's sizes
are corrected to these figures; nothing was added or cut to meet them.
With four partitions the design has 4 x 10,235 + 26,191 = 67,131 cells after
synthesis, against about 82,000 planned.
