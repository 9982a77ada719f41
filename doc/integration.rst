.. ============================================================================
.. integration.rst : integration notes for the chip team
.. ============================================================================

================================
Alabama-DEMOD integration notes
================================

1  Block
========

Alabama-DEMOD is delivered as the hard block ``demod_top``, which contains
four placed copies of the hard partition ``demod_ant``. The chip sees only the
ports of ``demod_top``, listed in ``doc/interface.rst``. The block has one
supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its timing targets are set
at the slow corner (1.08 V, 125 C), with hold also checked at the fast
corner.


2  Clocks and resets
====================

The block needs the clocks listed below. Both must be free-running. The
block gates each partition's clock itself, at the spine centre, when no
uplink zone is active.

========  ==========  ========  ====================================================
Clock     Frequency   Period    Notes
========  ==========  ========  ====================================================
``clk``   105 MHz     9.523 ns  insertion at most 5.1 ns from the pin to every register
``rclk``  25 MHz      40 ns     asynchronous to ``clk``, register port only
shift     25 MHz      40 ns     on both clock pins in scan shift
========  ==========  ========  ====================================================

The insertion delay of ``clk`` is balanced so that the neighbouring blocks can
be balanced to it. ``rst_n`` and ``rrst_n`` are asynchronous, active low, and
released inside the block through two flip-flops in their own clocks, so the
chip needs no reset synchronisers for them. Either can be asserted alone. A
``clk`` reset leaves ``ENABLE`` clear, so the host must set it again before the
next uplink zone. What each reset does at the ports is given in section 6.8
of the interface.


3  Register port and clock crossing
===================================

The register port is a four-phase request and acknowledge port on ``rclk``
(interface, section 5.1). The host must hold ``reg_addr``, ``reg_we`` and
``reg_wdata`` stable from the rise of ``reg_req`` until ``reg_ack`` rises, and
must not raise a new request before ``reg_ack`` has fallen. The request is
synchronised into ``clk`` and the acknowledge back into ``rclk`` by two
flip-flops each. The held address, data and read-data buses are bounded by
maximum-delay constraints instead of synchronisers, which is safe because the
handshake keeps them stable for longer than those bounds. The port's I/O is
budgeted at 18 ns against ``rclk`` both ways, so the host's logic may use up to
18 ns of the 40 ns period.

An access has no fixed latency. A user-table access also waits while a slot
is being gathered, which lasts at most until the slot's deadline.


4  Sample and tile ports
========================

The sample inputs are budgeted at 3.8 ns of input delay against ``clk``, for a
front end placed next to the block's west edge. The tile outputs and
``tile_ready`` are budgeted at 4.8 ns against ``clk``, for a combiner that is
further away, east of the block. ``tile_valid``, ``tile_data`` and
``tile_tag`` hold while ``tile_ready`` is low, and the combiner may hold
``tile_ready`` low for as long as it needs. Tiles that cannot be sent by a
slot's deadline are dropped whole and flagged in ``ERRORS``.


5  Scan
=======

Every flip-flop is on a scan chain. There are 21 chains, four in each
partition, four for the top's ``clk`` registers and one for its ``rclk``
registers, numbered on ``scan_in`` and ``scan_out`` as given in section 1.1 of
the interface. The scan controls are listed below.

==============  =================================================================
Signal          Use
==============  =================================================================
``scan_mode``   high for the whole test, resets then pass their pins directly
``scan_en``     high to shift, also opens every clock gate
``rst_n``       held high by the tester during shift
``rrst_n``      held high by the tester during shift
==============  =================================================================

Shift runs at 25 MHz on ``clk`` and ``rclk``. Chains never mix the two clocks.
SRAM writes are blocked while ``scan_mode`` is high. The SRAMs are not on any
chain and their built-in test inputs are tied inactive, so the block provides
no memory test.


6  Hand-off views
=================

``make handoff`` collects the views of both levels in ``build/handoff/``,
after ``make signoff`` has built and signed off both levels from a clean
checkout. They are listed below, with LEVEL standing for ``demod_ant`` or
``demod_top``.

=======  ========================================  ===========================================================
View     File                                      Notes
=======  ========================================  ===========================================================
GDS      ``LEVEL.gds``                             the top's GDS holds the partition's own layout four times
LEF      ``LEVEL.lef``                             abstract with pins and blockages
Liberty  ``LEVEL_slow.lib``                        timing model at the slow corner, also ``_typ`` and ``_fast``
Netlist  ``LEVEL.v``                               the routed netlist that sign-off read
SPEF     ``LEVEL.CORNER.spef``                     parasitics that sign-off extracted, one file a corner
SDC      ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``    the constraints of both modes as signed off
=======  ========================================  ===========================================================

For the chip only the ``demod_top`` views are needed, since the partitions are
inside its GDS. The top's netlist names the partitions as instances of
``demod_ant``, whose netlist and SPEF come with it (each partition's SPEF is
read with its instance path).


7  Power pins
=============

The partition's supply pins are its TopMetal1 straps. The top's grid is on
TopMetal2 and its supply pins are TopMetal2 straps across the block, which
the chip's grid must join along their length. The static IR drop inside the
block is limited to 3% per rail, counted from ideal supplies at the block's
pins, so the chip's own drop comes on top of it.


8  Status
=========

What has been signed off and what has not is kept in the README, with the
measured figures.
