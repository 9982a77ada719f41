.. ============================================================================
.. interface.rst : ports, registers and event outcomes
.. ============================================================================

==========================
Alabama-DEMOD interface
==========================

1  Top level ports
==================

The ports of ``demod_top`` are listed below. Every data port is sampled or
driven on the rising edge of the clock given. Samples and tile words carry I
in bits 31 to 16 and Q in bits 15 to 0, in two's complement.

================================  ===  =======  ======  ============================================================================
Port                              Dir  Width    Clock   Description
================================  ===  =======  ======  ============================================================================
``clk``                           in   1        none    core clock, 105 MHz
``rst_n``                         in   1        async   core reset, active low, released through two flip-flops in ``clk``
``smp0_data`` to ``smp3_data``    in   32 each  clk     samples of antennas 0 to 3
``smp0_valid`` to ``smp3_valid``  in   1 each   clk     sample valids of antennas 0 to 3
``smp_sym``                       in   1        clk     high in the cycle of the first prefix sample of each uplink symbol
``tile_data``                     out  128      clk     tile word, antenna a in bits 32a + 31 to 32a
``tile_tag``                      out  16       clk     tile tag (section 4.2)
``tile_valid``                    out  1        clk     tile word and tag valid
``tile_ready``                    in   1        clk     combiner takes the word
``rclk``                          in   1        none    register port clock, 25 MHz, asynchronous to ``clk``
``rrst_n``                        in   1        async   register port reset, active low, released through two flip-flops in ``rclk``
``reg_req``                       in   1        rclk    request, four-phase
``reg_we``                        in   1        rclk    write enable
``reg_addr``                      in   10       rclk    word address
``reg_wdata``                     in   32       rclk    write data
``reg_ack``                       out  1        rclk    acknowledge
``reg_rdata``                     out  32       rclk    read data, valid while ``reg_ack`` is high
``scan_en``                       in   1        static  scan shift enable, also opens every clock gate
``scan_mode``                     in   1        static  scan mode, resets pass raw and SRAM writes are blocked
``scan_in``                       in   21       shift   chain inputs (numbering in section 1.1)
``scan_out``                      out  21       shift   chain outputs, same numbering
================================  ===  =======  ======  ============================================================================

1.1  Scan chain numbering
-------------------------

The scan ports are numbered as follows. In the RTL the top's own chain
outputs are driven 0 and the partitions' chains are wired through. The
chains are stitched after the first global placement.

========  =========================================
Bits      Chain
========  =========================================
4a + c    chain c (0 to 3) of partition ``u_ant`` a
19 to 16  the top's four ``clk`` chains
20        the top's ``rclk`` chain
========  =========================================


2  Partition ports
==================

The ports of ``demod_ant`` are listed below. Every port is registered next to
its pin inside the partition, and every top signal into a partition is
launched by a top register. All ports except the scan ports are on ``clk``.

=================  ===  =====  ========================================================================================
Port               Dir  Width  Description
=================  ===  =====  ========================================================================================
``clk``            in   1      clock, gated by the top's root gate for this partition
``rst_n``          in   1      the top's synchronised core reset
``scan_en``        in   1      scan shift enable
``scan_mode``      in   1      scan mode
``scan_in``        in   4      chain inputs
``scan_out``       out  4      chain outputs, driven 0 in the RTL and stitched later
``smp_data``       in   32     sample, delayed by three top registers
``smp_valid``      in   1      sample valid, delayed likewise
``smp_sym``        in   1      symbol strobe, delayed likewise
``gth_req``        in   1      gather request
``gth_buf``        in   2      buffer to read
``gth_bin``        in   10     bin address, natural order
``gth_phasor``     in   32     cos in bits 31 to 16, sin in bits 15 to 0, Q1.15, the bin is multiplied by (cos + j sin)
``gth_exp``        in   4      slot common exponent
``gth_data``       out  32     corrected bin
``gth_valid``      out  1      corrected bin valid
``ctl_buf``        in   2      buffer of the current symbol, a level sampled when ``smp_sym`` arrives
``ctl_release``    in   4      one-cycle pulse per buffer, the top is done with it
``ctl_full``       out  4      level per buffer, captured and not yet transformed
``ctl_ready``      out  4      level per buffer, transformed and not bad
``ctl_bad``        out  4      level per buffer, capture short or extra sample seen
``ctl_exp``        out  16     block exponent of buffer b in bits 4b + 3 to 4b, valid while ``ctl_ready[b]``
``ctl_idle``       out  1      no capture open, no transform running or waiting, gather pipeline empty
``ctl_err_short``  out  1      one-cycle pulse, a capture closed short
``ctl_err_extra``  out  1      one-cycle pulse, an extra sample (at most once per symbol)
``ctl_err_clash``  out  1      one-cycle pulse, a gather request met a running transform and was not served
=================  ===  =====  ========================================================================================

2.1  Buffer states
------------------

The buffer levels change as listed below. A strobe into a buffer always
clears its three levels, starts a new capture there and abandons the
buffer's transform, waiting or running.

=============  ==================================================  ===============================================
Level          Set when                                            Cleared when
=============  ==================================================  ===============================================
``ctl_full``   the capture closes good                             the transform ends, or a strobe into the buffer
``ctl_ready``  the transform ends and the buffer is not bad        ``ctl_release``, or a strobe into the buffer
``ctl_bad``    the capture closes short, or an extra sample comes  ``ctl_release``, or a strobe into the buffer
=============  ==================================================  ===============================================

``ctl_release[b]`` is ignored while buffer b is capturing or transforming.
A buffer whose capture closed good is transformed even if it becomes bad
later in the symbol, but ``ctl_ready`` then stays low. The capture rules and
their limits are given in sections 2.1 and 5.4 of the specification.

2.2  Gather port
----------------

A request is one cycle with ``gth_req`` high. When ``gth_req`` is high at the
pin in cycle c, ``gth_valid`` is high with the corrected bin on ``gth_data``
in cycle c + 8 (the output register loads at edge 8 of the pipeline), and the
top registers it at edge 9. ``gth_data`` holds its value while ``gth_valid``
is low. Requests may follow each other in every cycle. The arithmetic is in
section 4.6 of the specification.


3  Sample port
==============

Each antenna's sample port carries one 32-bit sample per valid cycle, on
average every 9.375 cycles. ``smp_sym`` is shared by the four antennas and is
high for one cycle with the valid of the first cyclic-prefix sample of each
uplink symbol. The top passes samples, valids and strobe to the partitions
through three registers each, which run whether or not a zone is active. The first strobe seen while
``ENABLE`` is set and no zone is active starts a zone. The first strobe of a
zone is not checked, so the zone starts at whichever strobe comes first.


4  Tile port
============

4.1  Transfer
-------------

A tile word moves on a rising edge of ``clk`` at which ``tile_valid`` and
``tile_ready`` are both high. While ``tile_ready`` is low, ``tile_valid``,
``tile_data`` and ``tile_tag`` hold. Each gathered slot sends its tiles in
tile-map order, 12 words a tile in position order (section 3.3 of the
specification), and a tile is never cut. With ``tile_ready`` high a tile takes
12 cycles. A dropped slot sends nothing.

4.2  Tile tag
-------------

Each word's tag holds its fields as they stood when the word entered the
output queue, so a tile that waits in the queue keeps its own tag. The slot
exponent, slot number and frame count never change while a tile's words
are written, since they change only between slots and at the close of a
zone. The fields are listed below.

=======  ========  ========================================
Bits     Field     Contents
=======  ========  ========================================
15 to 8  tile      tile index t, the tile-map entry
7 to 4   position  position 0 to 11 within the tile
3 to 0   info      depends on the position, as listed below
=======  ========  ========================================

The info field carries the slot's context on the first three words of every
tile, so the combiner can place a tile even after a dropped slot.

========  =============================================================
Position  Info field
========  =============================================================
0         slot exponent (``gth_exp``)
1         slot number j in the zone, low 4 bits
2         frame number, low 4 bits of the frame counter during the zone
3 to 11   0
========  =============================================================


5  Register port
================

5.1  Handshake
--------------

The register port uses a four-phase handshake on ``rclk``:

1. The host raises ``reg_req`` with ``reg_addr``, ``reg_we`` and
   ``reg_wdata`` stable, and keeps them stable until ``reg_ack`` rises.
2. The port raises ``reg_ack`` once the access is done in ``clk``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The port drops ``reg_ack``. The host must not raise a new request before
   ``reg_ack`` is low.

The latency has no fixed value. It contains the request synchroniser in
``clk``, the access and the acknowledge synchroniser in ``rclk``, and a user
table access also waits for a gather in progress (section 6.1). Every access,
including one to an unmapped address, is acknowledged.

5.2  Register map
-----------------

The registers are listed below with their word addresses. Bits not listed
read 0 and ignore writes, and writes to read-only registers are ignored but
acknowledged. ``RW1C`` bits are cleared by writing 1.

============  =============  ======  ===========  =================================================
Address       Name           Access  Reset        Contents
============  =============  ======  ===========  =================================================
0x000         ``ID``         RO      0x0DE40004   identifier
0x001         ``CTRL``       RW      0x00000000   enable, swap and bank (section 5.3)
0x002         ``FRAME_CFG``  RW      0x00060100   tiles per slot and symbols per zone
0x003         ``LOOP_GAIN``  RW      0x00000000   slope loop gain in bits 15 to 0, unsigned
0x004         ``STATUS``     RO/W1C  0x00000000   zone and gather state, counters, tile stall
0x005         ``ERRORS``     RW1C    0x00000000   sticky error flags
0x006         ``MEASURE``    RO      0x00000000   last FFT time and gather round trip
0x100..0x1FF  ``TILE_MAP``   RW      none (SRAM)  entry addr - 0x100 of the next bank, bits 15 to 0
0x200..0x27F  ``USER``       RW      none (SRAM)  user table, two words per user (section 5.4)
other         none           RO      0x00000000   reads 0, writes ignored
============  =============  ======  ===========  =================================================

5.3  Register fields
--------------------

The fields of the identifier, control, configuration, status, error and
measurement registers are as follows.

=============  =====  ==============  ======  ======================================================================================
Register       Bits   Field           Access  Meaning
=============  =====  ==============  ======  ======================================================================================
``ID``         7:0    REVISION        RO      0x04 from release 1.8 (0x03 in 1.6 and 1.7, 0x02 before); each bit comes from a tie pair in the base layers, so that a metal change can set it
``ID``         31:8   DEVICE          RO      0x0DE400
``CTRL``       0      ENABLE          RW      a strobe may start a zone while set
``CTRL``       1      SWAP_ARM        W1S     writing 1 arms a bank swap, reads 1 while armed, writing 0 has no effect
``CTRL``       4      BANK            RO      tile-map bank used by the walker, the other is the next bank
``FRAME_CFG``  8:0    NT              RW      tiles per slot, 1 to 256
``FRAME_CFG``  21:16  NZ              RW      symbols per zone, 3 to 63, slots = NZ div 3
``STATUS``     0      ZONE            RO      a zone is active
``STATUS``     1      BUSY            RO      a gather is running
``STATUS``     2      TILE_STALL      RW1C    a tile word was held against a low ``tile_ready`` since the last clear (release 1.6)
``STATUS``     7:4    IDLE            RO      ``ctl_idle`` of partitions 3 to 0 (bit 4 + a for ``u_ant`` a)
``STATUS``     15:8   SLOTS           RO      slots gathered in the active zone, or in the last zone until the next one starts
``STATUS``     23:16  SYMBOL          RO      symbol counter k
``STATUS``     31:24  FRAME           RO      frame counter, incremented at each zone close
``ERRORS``     0      SLOT_DROPPED    RW1C    a slot was dropped whole
``ERRORS``     1      OVERRUN         RW1C    tiles were dropped at a slot deadline, or after a strobe took a buffer of the slot
``ERRORS``     2      SHORT_CAPTURE   RW1C    a partition closed a capture short
``ERRORS``     3      EXTRA_SAMPLE    RW1C    a partition saw an extra sample
``ERRORS``     4      MISSING_STROBE  RW1C    a symbol was counted missing
``ERRORS``     5      EXTRA_STROBE    RW1C    a strobe came after the last symbol of a zone
``ERRORS``     6      GATHER_CLASH    RW1C    a partition refused a gather request
``ERRORS``     7      FFT_LATE        RW1C    a partition's transform ran past 5,400 cycles
``MEASURE``    12:0   FFT             RO      cycles from ``ctl_full`` to ``ctl_ready`` of the last transform, largest over antennas
``MEASURE``    19:16  TRIP            RO      cycles from the first issue to the first return of the last gathered slot
=============  =====  ==============  ======  ======================================================================================

Values of NT or NZ outside the ranges given are not supported. A slot counts
as gathered when its gather ends, even if tiles were dropped at its
deadline. An error that occurs in the cycle in which a write clears its flag
leaves the flag set. The set rule of ``FFT_LATE`` and the cycle in which it
reads 1 are given in section 5.5 of the specification, those of
``TILE_STALL`` in its section 5.6. ``TILE_STALL`` is the one ``STATUS`` bit
that a write changes: writing 1 to bit 2 clears it, and a write changes no
other ``STATUS`` bit.

5.4  User table window
----------------------

User u occupies addresses 0x200 + 2u (low word, entry bits 31 to 0) and
0x201 + 2u (high word, entry bits 63 to 32). The entry holds the slope in
bits 63 to 48, the pilot sum I in bits 47 to 24 and the pilot sum Q in bits 23
to 0. A read of the low word takes a snapshot of the whole entry and returns
its low word, and a read of the high word returns the snapshot's high word. A
write of the low word is staged, and a write of the high word writes the whole
entry from the written high word and the staged low word. The snapshot and
the staged word are 0 after a reset of the ``clk`` domain. A host that reads
low then high, or writes low then high, therefore always sees or writes one
consistent entry, whatever runs between the two transfers.


6  Meeting requests and abnormal events
=======================================

This section gives the outcome wherever two requests can meet on one address
or resource, and for every abnormal event at the ports. Where the order is
free, either outcome listed is correct.

6.1  Register port against the walker, pilot engine and slope pass
------------------------------------------------------------------

The outcomes on the two shared memories are as follows.

========================================  ======================================================================================
Meeting                                   Outcome
========================================  ======================================================================================
``TILE_MAP`` access during a gather       done at once on the next bank, the walker reads only the current bank
``USER`` access during a gather           waits until the gather ends (its slope pass, last tile and last pilot update)
``USER`` access at the start of a gather  order free, the access is done wholly before the slope pass or wholly after the gather
``USER`` write between gathers            used by the next slope pass, including any sums written
Other registers during a gather           done at once, never delayed by a gather
========================================  ======================================================================================

A read that waited therefore returns the entry after the slot's last pilot
update. The wait ends at the latest when the slot's deadline has passed and
the last tile has returned and updated its user.

6.2  Configuration writes during a zone
---------------------------------------

``FRAME_CFG`` is copied at a zone start and ``LOOP_GAIN`` at the start of each
slope pass, and reads always return the value written. The outcomes are
listed below.

====================================================================  ==============================================
Write                                                                 Takes effect
====================================================================  ==============================================
``FRAME_CFG`` during a zone                                           from the next zone
``FRAME_CFG`` done in the cycle a zone starts                         order free, from this zone or the next
``LOOP_GAIN`` during a zone                                           from the next slope pass that starts after it
``LOOP_GAIN`` done in the cycle a pass starts                         order free, from this pass or the next
``CTRL.ENABLE`` cleared during a zone                                 the zone runs to its close, no new zone starts
``CTRL.ENABLE`` written in the cycle of a strobe with no zone active  order free, the strobe starts a zone or not
====================================================================  ==============================================

6.3  Bank swap
--------------

The walker reads bank ``BANK`` and the ``TILE_MAP`` window reaches the other
bank. A swap toggles ``BANK`` and clears ``SWAP_ARM``. The outcomes are
listed below.

==============================================  ==================================================================================
Case                                            Outcome
==============================================  ==================================================================================
Armed during a zone                             taken when the zone closes, the next zone uses the new bank
Armed again while armed                         one swap only
Armed with no zone active                       taken at once, before the write is acknowledged
Armed with no zone, a strobe in the same cycle  order free, taken at once (the new zone uses the new bank) or at that zone's close
``TILE_MAP`` write while armed in a zone        written to the bank that becomes current at the close
``TILE_MAP`` access in the cycle of a swap      order free, the access is done on either bank
==============================================  ==================================================================================

6.4  Strobes
------------

Symbol k of a zone is due one symbol period after symbol k - 1, and its last
useful sample comes 10,790 cycles after its due time with the sample timing
of the specification (section 5.1). The outcomes of strobe faults are listed
below for all four antennas, with c < 9 cycles and ``smp_valid`` low in the
strobe's cycle. Every slot not named is gathered exactly as without the
fault.

=====================================  ===================================================================  ================================================
Event                                  Buffers and slots                                                    Flags set
=====================================  ===================================================================  ================================================
Strobe of k early by c = 1 to 5        no effect, k captured good                                           none
Strobe of k early by c = 6 to 8        every (a, k) closes short at the capture limit                       SHORT_CAPTURE, SLOT_DROPPED
Strobe of k late by c, after sample 0  every (a, k) closes short at the next strobe or limit                SHORT_CAPTURE, SLOT_DROPPED
Strobe of k missing                    k missing, k - 1 good, slot of k dropped                             MISSING_STROBE, SLOT_DROPPED
Strobe inside symbol k                 counted as k + 1, open captures short, slots of k and k + 1 dropped  SHORT_CAPTURE, SLOT_DROPPED, EXTRA_STROBE
Strobe inside symbol 3j + 3            as inside symbol k, and slot j cut or dropped                        as inside symbol k, and OVERRUN if slot j is cut
Strobe after symbol NZ - 1, zone open  not counted, captured into the buffer after the last one used        EXTRA_STROBE
=====================================  ===================================================================  ================================================

An early strobe starts the capture limit early, so the capture is cut before
its last sample when that sample comes 10,796 or more cycles after the
strobe. The previous symbol's capture has already closed good 10 cycles
before its successor's due time, so an early strobe never affects it. A late
strobe leaves sample 0 outside any capture, where it is ignored, so the
capture counts one sample short. After a missing strobe the next strobe is
counted as symbol k + 1 and uses buffer (k + 1) mod 4, so later slots stay
aligned. When the missing strobe is that of symbol 3j + 3, slot j keeps the
deadline counted from the due time.

A strobe inside a symbol is counted as the next symbol, so the count runs
one ahead for the rest of the zone. When the later strobes come on the grid,
each later slot is gathered from the symbols one place earlier, the zone's
last strobe comes after symbol NZ - 1 and sets ``EXTRA_STROBE``, and no
symbol is counted missing. The capture counted as k + 1 takes the
rest of symbol k's samples and closes short at the next strobe. A strobe
inside symbol 3j + 3 is counted as 3j + 4 and takes buffer (3j + 4) mod 4,
which still holds symbol 3j of slot j. Slot j is dropped if it is not yet decided. If it is being gathered,
it starts no further tile from two cycles after the strobe reaches the top,
so its received tiles are an exact prefix of its tiles and ``OVERRUN`` is set
when a tile was not started. The new capture writes its useful samples from
about 1,200 cycles after its strobe, long after the last started tile has
been read. A burst of
strobes costs in the same way every slot whose buffer it reaches, and a
slot's release never clears the levels of a capture that took one of its
buffers.

For a strobe after the last symbol the top advances ``ctl_buf`` by one, so
the partitions capture into the buffer after that of the last symbol whose
strobe came (buffer NZ mod 4 when the strobe of NZ - 1 came), then the next
one for a further strobe. That buffer then belongs to no slot. On the grid it
holds no symbol of a slot that can still be gathered. A slot that still holds
it is cut or dropped as above. The zone closes once these captures and their
transforms have ended, and not before each strobe has reached the
partitions.

6.5  Lost and extra samples
---------------------------

The outcomes of sample faults in antenna a are listed below.

=====================================  ========================================  ===========================
Event                                  Buffers and slots                         Flags set
=====================================  ========================================  ===========================
Sample lost in symbol k                (a, k) bad, slot of k dropped             SHORT_CAPTURE, SLOT_DROPPED
Sample lost in the zone's last symbol  (a, k) closes short at the capture limit  SHORT_CAPTURE, SLOT_DROPPED
Extra sample inside symbol k           (a, k) bad, slot of k dropped             EXTRA_SAMPLE, SLOT_DROPPED
Other samples with no capture open     ignored                                   none
=====================================  ========================================  ===========================

6.6  Backpressure past the deadline
-----------------------------------

While ``tile_ready`` is low the queue fills and the walker stops starting
tiles, because it needs 12 free entries for each. At the slot deadline no
further tile is started. The outcome is as follows:

* The slot's tiles that were received form an exact prefix, in tile order, of
  its expected tiles, each complete with 12 words and its own tag.
* Tiles not started make no pilot update, and ``OVERRUN`` is set.
* The slot's buffers are released, and the next symbol's transform is not
  disturbed, so the next slot is exact. Its slope pass uses the sums of the
  tiles that were issued whole.
* Words already in the queue are sent when ``tile_ready`` rises.

In the last slot of a zone the deadline is counted from the due time of its
last symbol. The zone closes without waiting for the queue, so the root gates
close, the frame counter is incremented and an armed swap is taken while
tiles may still wait. Those tiles keep the slot and frame numbers of their
own zone. A stalled combiner therefore never blocks the register port or a
bank swap.

6.7  Gather request against a running transform
-----------------------------------------------

A partition starts a transform only after nine cycles without a gather
request, and a request that meets a running transform is not served. The
outcomes are listed below.

==============================================  ================================================================
Case                                            Outcome
==============================================  ================================================================
Request while a full buffer waits to transform  served, the transform starts after nine quiet cycles
Request while a transform runs                  no ``gth_valid``, ``ctl_err_clash`` pulses, ``GATHER_CLASH`` set
==============================================  ================================================================

With strobes on the symbol grid the slot deadline ends every gather at least
190 cycles before the next transform can start, so a clash cannot occur at the
top level. If one does, the words returned for that request are not defined.

6.8  Resets
-----------

Each domain leaves reset at the second rising edge of its own clock after its
reset pin rises. No port accepts a transfer while the logic behind it is in
reset. The outcomes are listed below.

===========================================  ================================================================================================
Case                                         Outcome
===========================================  ================================================================================================
``rst_n`` low, in mid-traffic                zone abandoned, queue emptied, partitions reset, registers to their reset values
During ``rst_n`` low                         ``reg_ack`` falls or stays low, ``tile_valid`` low, samples, strobes and gather requests ignored
Register request held across ``rst_n``       done after the ``clk`` domain leaves reset, then acknowledged, even if it was done before
Request in the cycle after ``rst_n`` rises   held by the host and served once the ``clk`` domain leaves reset
Strobe in the cycle after ``rst_n`` rises    ignored, because ``ENABLE`` is clear until the host sets it
``rrst_n`` low, in mid-transfer              transfer abandoned, an access already done in ``clk`` stays done, none is done twice
During ``rrst_n`` low                        ``reg_ack`` low, ``reg_req`` ignored, zones and tiles continue unaffected
Request in the cycle after ``rrst_n`` rises  held by the host and served once the ``rclk`` domain leaves reset
Both resets together                         as ``rst_n`` alone, with no transfer in flight afterwards
===========================================  ================================================================================================

A reset of the ``clk`` domain keeps the contents of the tile-map banks and the
user table, but sets ``BANK`` to 0, so the walker then uses bank 0. A request
that was done before a ``clk`` reset and is done again afterwards meets the
reset state, so a high-word ``USER`` write then uses a staged low word of 0.

At the partition, ``rst_n`` is released synchronously with ``clk`` by the
top's synchroniser. While it is low every output is low. The root gates are
held open while the core reset is asserted and close one cycle after its
release, so each partition sees that edge and ``ctl_idle`` rises then.
``STATUS.IDLE`` therefore reads 0xF from a few cycles after a core reset. A
strobe in the first cycle after the release starts a capture normally, with
every buffer empty.
