..
   ===========================================================================
   R03-top-placement.rst : first placements of the top level
   ===========================================================================

R03 and R04: top placement
==========================

Run R03 (commit 1fe6109) placed the top by hand on the trial partition
outline, with a stand-in Liberty view that gave the partition 40% of the
period inside. Setup WNS was +0.059 ns. The top synthesised to 25,231 cells
of its own (planned 14,000): the 29-entry output queue of 144-bit words takes
about 8,100 cells and the pilot engine about 7,700. The spine therefore needs
446 um of rows at about 60% utilisation, not the planned 300 um.

Run R04 (commit e44a4a4) is the first top built by make, on the partition's
own corner views from its placed database (R02). Two faults were found on
the way:

- The register-port crossing exceptions used wildcard patterns that matched
  the layout's hierarchy separator but nothing in synthesis, so synthesis
  timed the rclk to clk crossing and reported -0.89 ns. The exceptions now
  name the synchroniser and held-bus registers by their full paths.
- The flow platform's Liberty of RM_IHPSG13_1P_64x64_c2_bm_bist states a
  max_capacitance of 6.4e-14 pF on its outputs, where the kit's own copy
  states 0.064 pF. This leaves 64 capacitance violations on
  u_users/u_mem/A_DOUT that no repair can meet. They stay open.

The worst setup paths of R04 and the RTL change that each calls for:

========  ================================================  ==============================
Slack     Path                                              Change
========  ================================================  ==============================
+0.33 ns  tile_ready (4.8 ns input budget) to the queue's   register tile_ready, or a
          output registers                                  two-entry output skid
+1.14 ns  u_pilot products                                  split the multiply in two
+1.21 ns  u_phasor fine rotation                            register the fine step product
========  ================================================  ==============================

All meet the placement target (-0.48 ns) with margin, so none was made yet.

=================  =========  =========
Figure             R03        R04
=================  =========  =========
Partition view     stand-in   placed R02
Die (um)           3,146      2,994.24
                   x 2,506    x 2,419.20
Spine height (um)  427.1      446.0
Setup WNS (ns)     +0.059     +0.332
Hold WNS (ns)      -0.533     -0.623
Instances          31,866     31,395
=================  =========  =========

Not checked: the partition views come from placement (ideal clocks), and
the shift mode has no arcs through the partitions because scan_en and
scan_mode are held in the views.
