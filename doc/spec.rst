.. ============================================================================
.. spec.rst : Alabama-DEMOD specification, floorplan and clocking
.. ============================================================================

=============================
Alabama-DEMOD specification
=============================

1  Design
=========

Alabama-DEMOD is the OFDMA uplink tile demodulator of a four-antenna WiMAX
base-station receiver, built in IHP SG13G2 and clocked at 105 MHz. Each
receive antenna has a partition (``demod_ant``) that drops the cyclic prefix of
every uplink symbol and transforms it with a 1,024-point radix-4 FFT in block
floating point. A spine between the partitions (``demod_top``) walks the uplink
tile permutation, has every partition rotate the requested bin by a timing
correction phasor, assembles each tile from the four antennas, tracks each
user's phase slope from the tile's corner pilots, and streams the tiles to the
MIMO combiner.

One partition database is placed four times about an east-west spine. The
instances are ``u_ant0`` (north-west), ``u_ant1`` (north-east), ``u_ant2``
(south-west) and ``u_ant3`` (south-east). The ports of both levels, the
register map and the outcome of every abnormal event are given in
``doc/interface.rst``.

1.1  Main figures
-----------------

The main figures of the design are listed below. Figures marked *planned* are
estimates that the first synthesis and layout replace.

============================  =======================================
Item                          Value
============================  =======================================
Core clock ``clk``            105 MHz, period 9.523 ns
Register port clock ``rclk``  25 MHz, period 40 ns, asynchronous
Scan shift                    25 MHz on every clock
Sample rate                   11.2 Msps per antenna, 32-bit complex
Symbol                        1,024 useful samples plus 128 of prefix
Cells                         82,000 planned (4 x 17,000 and 14,000)
SRAMs                         19 (16 in the partitions, 3 in the top)
Tiles per slot                1 to 256, 12 bins each
Output                        one bin per antenna per cycle
============================  =======================================

1.2  Reference model
--------------------

The Python model ``model/demod_model.py`` implements the arithmetic of
section 4 and the slot decisions of section 3.2 in plain integers. The
vectors in ``tests/cases/`` are written by ``model/gen_cases.py`` from it, and
both testbenches compare the RTL against them word for word.


2  Antenna partition (demod_ant)
================================

The partition is planned at 17,000 cells. Every input and output is
registered next to its pin, so every path across the boundary is register to
register in one cycle.

2.1  Capture
------------

Capture registers the sample port and opens a capture into buffer
``ctl_buf`` whenever ``smp_sym`` is high, whether or not ``smp_valid`` is
high in that cycle. Valid samples are counted from the strobe cycle, so the
first valid sample at or after the strobe is n = 0. The first 128 (the
cyclic prefix of one eighth) are dropped. Useful sample u = n - 128 is written through port B of the buffer's
SRAM at ``digrev(u)``, the address whose five base-4 digits are those of u in
reverse order. A radix-4 FFT with digit-reversed input then writes its output
in natural order, as the block-switching address generators of [RingFFT]_
(section 2.4) do for their atoms.

While it writes, capture forms the OR of ``norm(I)`` and ``norm(Q)`` over the
1,024 useful samples (section 4.2), which sets the first stage's shift.

A capture closes good at n = 1,151. It closes short, and its buffer becomes
bad, when a new strobe arrives while it is open or when the capture limit
has passed since its strobe. A valid sample that arrives after a good close
and before the extra-sample limit makes the buffer bad. The buffer stays full
and is still transformed, and then shows bad in place of ready. Any other valid
sample with no capture open is ignored without a flag, for example one from a
symbol whose strobe was missing or from the gap after a zone. Both limits are
given in section 5.4.

2.2  Buffers
------------

Four 1024x32 two-port SRAMs hold one symbol each, and symbol k uses buffer
k mod 4. A buffer is captured, then transformed, then kept until the top has
gathered or dropped its slot. This is the continuous mode of [RingFFT]_
(section 2.3), in which new input, the transform and the output of earlier
results proceed at once in separate memories. The buffer control shows each buffer's state to the
top as levels (``ctl_full``, ``ctl_ready``, ``ctl_bad``) with its block
exponent on ``ctl_exp``. Errors leave the partition as one-cycle pulses and
are held sticky only in the top.

2.3  FFT engine
---------------

The FFT is an in-place radix-4 decimation in time of five stages of 256
atoms. The choice of radix-4 atoms follows the atom-FFT decomposition of
[RingFFT]_ (sections 2 and 2.1), which favours higher radices because they
need fewer operations than radix 2. The engine reads one word a cycle on
port A and writes one a cycle on port B of the buffer's SRAM.

Twiddles multiply the atom inputs on the read side. They come from an
octant-folded table of 129 cosine and sine pairs, the eightfold reduction of
the sine table by quarter-wave symmetry described in [RingFFT]_ (section 2.2).

Scaling is input-side block floating point as in [RingFFT]_ (section 2.5). A
stage writes its results unshifted except for saturation, the largest
magnitude written sets the next stage's shift, and the shift is applied as the
next stage reads its inputs. Every word of a stage must therefore be written
before the next stage starts reading. The sum of the five shifts is the
buffer's exponent.

The engine takes a full buffer only after nine consecutive cycles with no
gather request at the partition's input register, the cycle of the start
included, so that the gather
pipeline is empty when it starts. A gather request that arrives while the
engine runs is not served and pulses ``ctl_err_clash``.

2.4  Shared read datapath
-------------------------

The FFT and the gather share one read datapath. It contains a read register
at each SRAM's data pins, a 4:1 buffer select with the shifter, the complex
multiplier and the rounding with saturation to 16 plus 16 bits. The number of
real multipliers, ``CMUL_MULTS``, is 3 or 4 at the same throughput and the
same integer result. It is the partition's sizing parameter, set after the
first synthesis to come nearest the planned cell count.

2.5  Gather pipeline
--------------------

A gather request carries a buffer, a bin address in natural order, a phasor
and the slot's common exponent. The partition shifts the bin to the slot
exponent, rotates it by the phasor and returns it. The register stages are
counted from the edge at which the top's issue register launches the request
(edge 0), as listed below.

====  =======================================================
Edge  Register
====  =======================================================
1     partition input register
2     SRAM address latch (port A of the selected buffer)
3     read register at the SRAM pins
4     buffer select and shift
5     multiplier, first stage
6     multiplier, second stage
7     rounding and saturation
8     partition output register (``gth_data``, ``gth_valid``)
9     top return register
====  =======================================================

The round trip is therefore 9 cycles in every instance, by construction and
not by wire length, so mirrored instances with different wire loads still
return their bins in the same cycle.

2.6  Memories and wrappers
--------------------------

Each buffer is an RM_IHPSG13_2P_1024x32_c2_bm_bist behind the wrapper
``sram_2p_1024x32`` (instances ``u_buf0`` to ``u_buf3``). Port A is used only
for reads and port B only for writes. The BIST inputs are inactive, A_DLY and
B_DLY are tied high, the bit masks are all ones, and writes are blocked while
``scan_mode`` is high. Read data appears after the edge that takes the
address and holds until the next read.

The SRAM read sets the partition's critical path. Its clock-to-output is
7.41 ns at the slow corner (1.08 V, 125 C) with a light load, or 7.78 ns with
the 5% late derate. In a 9.523 ns cycle with 0.3 ns of uncertainty this leaves
1.44 ns, and about 1.3 ns once the read register's setup is taken off. Each
read register is therefore placed at its SRAM's pins with no logic ahead of
it. The SRAM inputs need up to 1.03 ns of hold at the slow corner on the data
pins (0.85 ns on the address), so the SRAM clock may be tapped ahead of the
logic's clock, which helps the read path and the input hold together.


3  Top level (demod_top)
========================

The top is planned at 14,000 cells of its own, a figure that the first
synthesis corrects once the output queue is sized (section 3.7).

3.1  Register port
------------------

The register port is a four-phase request and acknowledge port on ``rclk``.
The request is registered in ``rclk`` and synchronised into ``clk`` by two
flip-flops, the access is done in ``clk``, and the acknowledge level is
synchronised back into ``rclk`` by two flip-flops. Address, write enable and
write data cross as data held stable by the handshake, and the read data is
held in a ``clk`` register that does not change while the acknowledge
crosses. Neither has a reset, so a reset of one domain never changes a word
that the other is taking. The acknowledge path in ``rclk`` is reset while
either domain is, so no acknowledge leaves the port while the core is in
reset. The register file in ``clk`` holds the control, frame configuration,
loop gain, status, sticky errors and measurements, with windows onto the
next bank of the tile map and onto the user table. The sticky errors are set
by events of the sequencer and the partitions, and ``FFT_LATE`` by the
measurement unit when a transform runs past the FFT bound (section 5.5).
The status bit ``TILE_STALL`` (bit 2 of ``STATUS``) is set by the output
queue when a tile word is held against a low ``tile_ready`` (section 5.6);
it is the one status bit that a write changes (write 1 to clear).

3.2  Sequencer
--------------

The sequencer keeps nested frame, slot and symbol counters. Each level
advances when the level below completes a block, which is the structure of the
sequencing levels in [Owall1991]_ (section 3), where every level is a counter
stepped by the end-of-block signal of the level below and the highest level
waits for an external start. Here the external start is a strobe with
``ENABLE`` set, the symbol counter is stepped by the strobes and the due
timer, a slot is three symbols, and the frame counter is stepped when a zone
closes.

Zone start
   A strobe seen by the sequencer while ``ENABLE`` is set and no zone is
   active starts an uplink zone. The sequencer sees the strobe at the top's
   input register, ahead of the partitions, and opens the four root clock gates
   in the next cycle. Samples, valids and the strobe reach the partitions
   through three registers each that do not hang on the root gates, so every
   partition is clocked before its first strobe and sample arrive. ``FRAME_CFG`` is copied into a
   shadow register at this point.

Symbols
   The symbol counter k runs from 0 to NZ - 1 within the zone. Slot j holds
   symbols 3j to 3j + 2, and a trailing partial slot is dropped, with
   ``SLOT_DROPPED``, when the zone's last symbol is counted, ahead of the
   slots before it. At each strobe the top drives ``ctl_buf`` = k mod 4 to
   every partition. A due timer counts the cycles since the last symbol's due
   time. A strobe counts as the next symbol and restarts the timer. When no strobe has come by the
   missing-strobe limit, the next symbol is counted as missing, the sticky flag
   ``MISSING_STROBE`` is set, and one symbol period is subtracted from the
   timer so that later due times stay on the symbol grid. After symbol NZ - 1
   the strobe accounting stops. A later strobe in the same zone is not
   counted and sets ``EXTRA_STROBE``. The partitions still capture it, but the
   top advances ``ctl_buf`` by one for each such strobe, so the capture goes
   to the buffer after that of the last symbol whose strobe came, then the
   next one for a further strobe. That buffer then belongs to no slot and is
   never gathered.

Slot decision
   Slot j is decided once each of its 12 buffers (four partitions, three
   symbols) is ready or bad or belongs to a missing symbol, once one of them
   has been taken, or once its deadline has passed. The slot is gathered
   only if all 12 buffers are ready and none has been taken, and otherwise
   it is dropped whole with the sticky flag ``SLOT_DROPPED``. Slots are
   decided in order. A buffer belongs to the slot of the last symbol counted
   into it, or to no slot after an extra strobe, so a strobe that comes
   early can take a buffer whose slot is not yet done. A slot whose buffer
   has been taken is decided in its turn, as soon as the slots before it are
   done, and dropped. A slot whose buffer is taken during its gather starts
   no further tile, as at its deadline, from two cycles after the strobe
   reaches the top's input register. The tiles already started read the
   slot's own symbol, because the new capture writes no useful sample before
   128 valid samples have come. When a slot's gather or drop ends, the top pulses ``ctl_release``
   in every partition for those of its three buffers that it still holds.

Deadline
   The deadline of slot j is counted from the strobe of symbol 3j + 3. When
   that strobe is missing or lies beyond the zone, it is counted from the due
   time of symbol 3j + 2 instead, so that the last slot of a zone has a
   deadline too. A tile is started only if it can issue and return by the
   deadline, counting the walker's own latency, 12 issue cycles and the
   9-cycle round trip. Tiles not started are dropped whole, make no pilot
   update, and set the sticky flag ``OVERRUN``. The values are derived in
   section 5.3.

Zone close
   The zone closes when the strobe accounting has ended, every slot has been
   gathered or dropped, every partition shows ``ctl_idle``, and the gather
   pipeline and the pilot engine are empty. A strobe stays pending from the
   top's input register for seven cycles, until the top's copy of
   ``ctl_idle`` can show its capture, and no zone closes while one is
   pending. The output queue is not waited
   for, so a stalled combiner cannot hold a zone open. At the close the root
   gates close, the symbol counter clears, the frame counter is incremented, and an
   armed bank swap is taken.

3.3  Tile walker
----------------

The walker reads tile-map entry t from the current bank (user in bits 15 to
10, first bin f0 in bits 9 to 0) and issues 12 requests for the tile, one a
cycle in position order. Position p is symbol p div 4 of the slot and
subcarrier f0 + (p mod 4), taken modulo 1,024 as a bin address. Positions 0,
3, 8 and 11 are the corner pilots. The walker prefetches the next tile's
entry and the user's slope, so there is no idle cycle between tiles. It
starts a tile only when 12 queue entries have been reserved for it
(section 3.7) and when the tile can finish by the slot's deadline.

3.4  Phasor generator
---------------------

The phasor generator turns the user's slope and the signed subcarrier index
into a Q1.15 phasor every cycle. It folds the phase to one octant, looks up
a 128-entry coarse table and applies a fine rotation, the coarse-plus-fine
angle rotation of [RingFFT]_ (section 2.2). The paper follows its coarse
stage with a cascade of fixed sub-rotators. Here the residual angle is at most
32 steps of 2 pi / 65,536, or 3.1 mrad, so a single first-order fine step is
enough, with a second-order error of 0.15 LSB of a Q1.15 value. The octant fold
gives the phasor of phase word p + 1 in odd octants, one step of
2 pi / 65,536 ahead. The arithmetic is given in
section 4.7.

3.5  Gather issue, return and tile assembler
--------------------------------------------

The issue registers at the spine centre broadcast ``gth_req``, ``gth_buf``,
``gth_bin``, ``gth_phasor`` and ``gth_exp`` to the four partitions. The return
registers take the four ``gth_data`` words in the same cycle (edge 9), and all
four ``gth_valid`` are expected together. The assembler joins them into one
128-bit tile word, antenna a in bits 32a + 31 to 32a, and adds the tag.

3.6  Pilot engine and slope pass
--------------------------------

The pilot engine correlates each tile's corner pilots across frequency over
the four antennas and symbols 0 and 2 of the slot, and adds the result to
the user's pilot sums by read-modify-write of the user table, in tile order
and within 12 cycles, so that consecutive tiles of one user lose no update.
Only tiles issued whole are counted.

The correlation takes one antenna a cycle in four terms for each pilot
pair. The pre-adders of the three multipliers (section 4.8) feed them in
the term's own cycle, and the rounded terms pass one more register before
they are summed, so that the sum of a tile is complete, and its user-table
read and write are issued, at the same edges as when release 1.6 registered
the pre-adders' outputs. That register held 99 bits and the one after the
rounding holds 34.

At the start of each gathered slot, before its first tile, a slope pass
visits users 0 to 63, updates each slope from its pilot sums with the loop
gain, and clears the sums. Every tile of a slot therefore uses slopes fixed
at the start of that slot, whatever the backpressure. The walker's slope
reads, the pilot engine and the slope pass share the single-port user table
under a fixed priority that does not change any result. Host accesses to the
user table wait while a gather runs, from its slope pass to its last pilot
update.

3.7  Output queue
-----------------

The output queue stores the 128-bit tile words and gives each word its tag
as it leaves, so a tile that waits in the queue keeps its own exponent, slot
and frame numbers. Entries are reserved a whole tile (12 entries) at a time
when the walker starts a tile, so a tile is never cut.

Credits count the entries and the output register. The credit loop L is the
number of cycles from a tile's start to the return of the credit of its
first word with ``tile_ready`` high. It was planned at about 17 cycles with
a phasor generator of three registers, and is 18 in the RTL, whose phasor
generator has four: walker and prefetch 2, phasor generator 4, round trip 9,
assembler and queue write 1, output register 1, credit return 1.
With tiles starting every 12 cycles, earlier tiles still hold L credits
when a new tile asks for its 12, so L + 12 credits sustain 12 cycles per
tile. The queue therefore has 29 entries, and the output register gives the
thirtieth credit. With 28 entries tiles start 13 and 12 cycles apart in
turn, 12.5 on average, which the top testbench's workload reports rounded
up as 13 (run record E09).

Tags. The tag of a tile word is the tile's index in its slot (bits 15 to 8),
the word's position (bits 7 to 4) and a field that the position carries
(bits 3 to 0): the slot exponent at position 0, the slot number at position
1, the frame count at position 2 and 0 elsewhere, each as it stood when the
word was written. Tiles are written whole and in position order, and a slot
starts only between tiles, so the queue keeps one tag a tile rather than
one a word. A tile takes one of three tag slots from the write of its first
word to the load of its last word into the output register. The slot holds
the index and the exponent written with position 0, the slot number
written with position 1 and the frame count written with position 2, and
the read side counts the positions of the words that it loads. Three slots
are enough because a tile holds its slot only while one of its words is
unwritten or unread. Every tile but the oldest of those then holds all 12
of its credits, and with 2 x 12 + 1 of the 30 credits taken no fourth tile
can start. Each word leaves with the tag that release 1.6, which stored the
whole tag with every word, gave it.

Size. The 29 entries of 128 bits are 3,712 flip-flops. With the 144 of the
output register, the 60 of the tag slots and the pointers and counts the
queue has 3,946, against 4,342 with the tag in every entry. It is the top's
largest unit (section 8.3).

3.8  Memories
-------------

The tile map has two banks, each an RM_IHPSG13_1P_256x16_c2_bm_bist behind
``sram_1p_256x16`` (instances ``u_map0`` and ``u_map1``). The walker reads the
current bank and the register port reaches the next one, so they never meet
on one macro. The user table is an RM_IHPSG13_1P_64x64_c2_bm_bist behind
``sram_1p_64x64`` (instance ``u_users``). An entry holds the slope in bits 63
to 48, the pilot sum I in bits 47 to 24 and the pilot sum Q in bits 23 to 0.

3.9  Clock gates
----------------

Each partition's clock passes through a root gate at the spine centre
(``u_root_gate0`` to ``u_root_gate3``, each a ``clock_gate`` wrapping
sg13g2_slgcp_1). The gates are opened at a zone start and closed at its close.
Every gate is opened by ``scan_en`` for shift.

The top's own units have local gates, each opened by the state that needs
the clock. The seven gates added in release 1.1 (the sample input, queue,
measure, user port, register port, register file and partition status
gates) and the measurement unit's capture gate of release 1.4 open under
every state in which one of their registers can change, so that a closed
gate changes no register and no output. Each is checked against an ungated
copy of its unit over every bench run (``checks/gate_enables.py``). The datapath gate and the sample-delay gates
leave data registers stale where no valid marks them.

================================  ================================================
Gate                              Open while
================================  ================================================
``u_gate_datapath``               a zone is active or the output queue holds tiles
``u_sample_delay/u_input_gate``   a valid sample is at the ports (data registers
                                  of the input stage; its enable comes from the
                                  ports and is timed from their input budget)
``u_sample_delay/u_gate``         a valid sample or strobe is in the input or
                                  middle stage (middle stage only)
``u_out_queue/u_queue_gate``      an entry is written; the 29 entry gates hang
                                  below it, each open on a write to its entry
``u_measure/u_gate``              a count runs below its limit, or a full or ready
                                  flag differs from its last copy (the four counts)
``u_measure/u_capture_gate``      a full or ready flag differs from its last copy,
                                  or a round-trip measurement is armed, running or
                                  starting (flag copies, captured times, round trip)
``u_user_port/u_gate``            a request, an access or read in flight, or an
                                  owner still moving down the read pipeline
``u_regport_clk/u_gate``          a synchronized request, or the port is not idle
                                  (the request synchronizer stays on the free clock)
``u_regfile/u_gate``              a host access, the map pipeline, a walker map
                                  request, an armed bank swap or an error event
``u_sequencer/u_status_gate``     root_enable is high or was high in the cycle
                                  before: the partitions' control outputs are
                                  registers behind the root gates, so they change
                                  only after such a cycle
================================  ================================================

The sequencer's zone, symbol, slot and frame logic, the valid and strobe
registers of the sample input stage, the launch stage, the reset
synchronizers and the register port's request synchronizer stay on the free
clock. So do the two registers of ``FFT_LATE`` (section 5.5) and the two of
``TILE_STALL`` (section 5.6). No spare
flip-flop is on a clock (section 3.10).


3.10  Spare cells and revision field
------------------------------------

Both levels carry spare cells in their base layers, so that a functional fix
found after the base is made can be made in metal alone. The cells are
grouped in clusters, fixed on the rows at the floorplan before any logic is
placed, and kept by every later stage: they are placed (FIRM) and
dont-touch with their tie nets, and scan stitching skips them. Their names
begin with ``spare_NN_`` (NN the cluster). Every input, a flip-flop's clock
and reset included, is tied low through a tie cell of its own cluster, at
most eight inputs to a tie cell (the kit's fanout limit), and every output
is open.

The mix follows what metal fixes most often need: a register for a new state
bit (the design's own scan flip-flop with reset, sg13g2_sdfrbpq_1), two-input
NAND and NOR gates, from which any function can be built, AND-OR and OR-AND
inverters for compact decodes, inverters, buffers for long wires and drive, a
two-input multiplexer for a select and an XOR for a compare. Release 1.3's
change took 121 spares of the top, among them 30 buffers from 20 clusters
for its nets over 150 um, and its first plan failed the slew limit on the
kit's smallest drives (run record R27). Each top cluster therefore holds two
drive-4 buffers and two drive-4 inverters beside the smallest ones.

The following table gives one cluster of each level.

================  ======================================  =====================================
Cell              Top, each of 44 clusters                Partition, 11 clusters in turn
================  ======================================  =====================================
sg13g2_sdfrbpq_1  2                                       1 in the first kind, 0 in the second
sg13g2_nand2_1    4                                       2
sg13g2_nor2_1     4                                       1
sg13g2_a21oi_1    2                                       1
sg13g2_o21ai_1    2                                       1
sg13g2_inv_1      4                                       2
sg13g2_inv_4      2                                       none
sg13g2_buf_2      2                                       none (sg13g2_buf_1, 1)
sg13g2_buf_4      2                                       none
sg13g2_mux2_1     1                                       1
sg13g2_xor2_1     1                                       0 in the first kind, 1 in the second
sg13g2_tielo      7 tie-offs                              3 tie-offs
================  ======================================  =====================================

Sizes. The top's 44 clusters come to 17,404 um2, 2.54% of its other
standard cells in release 1.7 (run S66; 2.41% in release 1.5), and the
partition's 11 to 1,531 um2, 0.83% (release 1.5, run C13). The partition's routed utilisation must stay within 52% +- 1
point (section 8.1), where one point is about 3,570 um2 of its 357,155 um2
of free core, so its spares are held to less than half a point. Release
1.4's partition routed at 53.05% (run C12), above that band; release 1.5's
routes at 52.13% (run C13) with the planned reset tree and area
recovery (section 8.1).

Placement. Clusters stand on a regular grid, centred on its points: 160 x
180 um over the top's spine and 220 x 200 um over the partition's core,
each point moved to the nearest free rows within 100 um (top) or 150 um
(partition), and a point dropped when its cluster would stand nearer than
that to another. The top adds a 150 um grid over the register file, the
sequencer and the register port, which hold the status and error logic (the
box from (540, 1020) to (1440, 1440) um where release 1.1 placed them, run
E02). Release 1.7's spine ends at 1,368.36 um, so the box's top 71.64 um lies
over the north partitions, where the top has no rows, and its points there
move to the nearest spine rows or are dropped like any other. Rows exist only outside the SRAM halos and the channels between
partitions, so no cluster stands there. Every logic cell of both levels,
the spine's two ends included, lies within 150 um of a cluster's centre,
which ``checks/spares.py`` holds.

Clocking. No spare is on a clock net. A spare flip-flop's clock, reset,
data and scan pins are tied low like every other spare input, so it holds
0, draws no clock power and brings no clock tree to its cluster. Timing
analysis and sign-off pass over a clock pin that a tie holds constant. A
metal change that takes a spare flip-flop connects its clock to the nearest
leaf of the clock tree with room for a load and its reset to the nearest
leaf of the reset tree, in metal alone (integration notes, section 7.1).
No spare flip-flop is in a scan chain, so the chains, their lengths and
their ports stay those of the base, and a spare flip-flop taken into use by
a fix is not scanned. Such a register is an exception to full scan until
the next base builds it from the RTL and stitches it, as release 1.7 does
for ``TILE_STALL``; the release's record counts the faults that it leaves
to the functional tests.

Pin access. A fix that holds every other wire of the base can reach an open
spare output only where no base wire covers it. Each open output therefore
keeps one Via1 landing free under a Metal2 obstruction one wire wide
(0.20 x 0.40 um) on one Metal2 track that crosses the pin where it is tall,
away from the cell's other pins, so that the tie-offs keep their tracks. A
metal change removes the obstruction of every spare it takes.

Reserved read inputs. Bit 3 of ``STATUS`` and bits 31:8 of ``ERRORS`` read 0.
Each reads the output of a tie-low cell of its own,
``u_regfile/g_status_reserved[N].u_tie`` (bit N + 2, N = 1) and
``u_regfile/g_errors_reserved[N].u_tie`` (bit N + 8), which synthesis does
not see through, so that the read decode keeps one input for each bit. The
25 ties are fixed beside the revision pairs and are dont-touch with their
nets. A metal change that adds a status or error flag connects that input
to the flag and leaves the tie's output open, so the read decode is not
rebuilt. The hand-off's spare list names each tie and its read input.

Revision field. The low byte of ``ID`` (section 5.2 of the interface
document) comes from eight pairs of tie cells,
``u_regfile/g_revision[N].u_high`` (sg13g2_tiehi) and ``.u_low``
(sg13g2_tielo), one pair for each bit N. Each bit is wired to one cell of
its pair, and the unused cell's output is open and kept clear of Metal2.
The pairs are fixed side by side at the floorplan by the register file, and
are dont-touch with their nets, so that no repair replaces them. A metal
change that moves a bit's loads to the other cell of its pair sets any
revision. Equivalence and LVS read each bit as the constant that its tie
gives (0x02 from release 1.3, 0x03 from release 1.6, 0x04 from release 1.8).

Releases. Release 1.3 made ``FFT_LATE`` (section 5.5) and revision 0x02 in
metal alone on release 1.2's base, from spare cells of the top. Release 1.4
is a new base built from the same RTL: ``FFT_LATE`` and its two registers
are ordinary scanned logic, and ``ID`` still reads 0x0DE40002. Release 1.5
is the base of release 1.4 rebuilt with the planned reset tree (section 6),
with the same RTL and ``ID``. Release 1.6 makes ``TILE_STALL`` (section 5.6)
and revision 0x03 in metal alone on release 1.5's base: its two registers
are spare flip-flops, outside the scan chains. Release 1.7 is a new base of
the top in every layer, from the RTL with ``TILE_STALL`` in it, around
release 1.5's partition: the two registers are ordinary scanned logic, and
the spares are placed again over the shorter spine (section 8.3). Its
revision stays 0x03, because the testbench of release 1.6, kept unchanged
in that release, checks ``ID`` against 0x0DE40003. Release 1.8 is a new
layout of both levels with revision 0x04.


4  Arithmetic
=============

The RTL and the reference model must agree bit for bit on everything in this
section. In the formulas, ``>>>`` is an arithmetic shift right (rounding
towards minus infinity), and every product and sum is an exact integer.

4.1  Notation
-------------

The functions used below are defined as follows::

    sat16(x)  = min(max(x, -32768), 32767)
    norm(v)   = v XOR (v >>> 15)            for a 16-bit signed v (a 15-bit magnitude code)
    bitlen(m) = number of bits needed for m, with bitlen(0) = 0

4.2  Block floating point
-------------------------

For a block of words, M is the OR of ``norm(I)`` and ``norm(Q)`` over all the
words, and b = ``bitlen(M)`` (0 to 15). A stage reads its inputs shifted by
sh = max(0, b - 12), so sh is 0 to 3. Stage 0 uses b of the 1,024 captured
useful samples. Stage s + 1 uses b of the words written by stage s, after
saturation. The buffer exponent is the sum of the five shifts (0 to 15) and is
shown on ``ctl_exp``. The engine reads a word, shifts both components by sh
with ``>>>``, multiplies by the twiddle with the rounding of section 4.4, and
feeds the atom.

4.3  Radix-4 stage
------------------

Stage s = 0 to 4 has Q = 4^s and L = 4Q. For each group g (a multiple of L)
and each j = 0 to Q - 1 the atom takes its inputs from addresses
a_m = g + j + m Q (m = 0 to 3), and writes its outputs y_k back to a_k
(k = 0 to 3). With -j (a + jb) = b - ja::

    e   = m * j * 4^(4 - s)                       (0 to 767)
    x_m = round_mul(shift(buf[a_m]), W^e)

    y0 = x0 +   x1 + x2 +   x3
    y1 = x0 - j x1 - x2 + j x3
    y2 = x0 -   x1 + x2 -   x3
    y3 = x0 + j x1 - x2 - j x3

Each component of each output is saturated with ``sat16``. The order of reads
and writes inside a stage is free (one read and one write a cycle), but all
writes of a stage complete before the next stage reads, and the next stage's
shift is formed from all of them. The result is buf[k] close to
DFT(x)[k] / 2^exp, with k in natural order.

4.4  Complex multiply and rounding
----------------------------------

The FFT twiddles and the gather phasors use the same multiplier and
rounding::

    Pr = xr*wr - xi*wi
    Pi = xr*wi + xi*wr
    round_mul = ( sat16((Pr + 2^14) >>> 15), sat16((Pi + 2^14) >>> 15) )

The three-multiplier form gives the same integers as the four-multiplier
form, so ``CMUL_MULTS`` selects the structure and never the result.

4.5  Twiddle table
------------------

The table holds 129 pairs, c[k] = round(32767 cos(2 pi k / 1024)) and
s[k] = round(32767 sin(2 pi k / 1024)) for k = 0 to 128 (no exact halves
occur). For an exponent e of 0 to 1,023, o = e >> 7 and r = e & 127 select the
octant and the offset, and (C, S) = (cos, sin) of 2 pi e / 1024 is unfolded
as follows.

======  =====================  ======  ======================
Octant  (C, S)                 Octant  (C, S)
======  =====================  ======  ======================
0       (c[r], s[r])           4       (-c[r], -s[r])
1       (s[128-r], c[128-r])   5       (-s[128-r], -c[128-r])
2       (-s[r], c[r])          6       (s[r], -c[r])
3       (-c[128-r], s[128-r])  7       (c[128-r], -s[128-r])
======  =====================  ======  ======================

The twiddle is W^e = (wr, wi) = (C, -S).

4.6  Gather correction
----------------------

For a request on buffer ``gth_buf`` with bin ``gth_bin``::

    sh        = max(0, gth_exp - exp[gth_buf])        (0 to 15)
    x         = buf[gth_bin], both components >>> sh
    gth_data  = round_mul(x, (gth_phasor[31:16], gth_phasor[15:0]))

4.7  Phasor
-----------

For a tile bin the subcarrier index is sc = bin when bin < 512, and
bin - 1024 otherwise. With the user's signed 16-bit slope::

    p   = (slope * sc) mod 2^16                 phase word, phi = 2 pi p / 65536
    o   = p[15:13]
    r   = p[12:0]
    r'  = o[0] ? (8191 - r) : r
    ci  = r'[12:6]                              (0 to 127)
    f   = r'[5:0]
    Cc[ci] = round(32767 cos(2 pi (64 ci + 32) / 65536))
    Sc[ci] = round(32767 sin(2 pi (64 ci + 32) / 65536))
    d   = f - 32                                (-32 to 31)
    c   = Cc - ((d * Sc * 6434 + 2^25) >>> 26)
    s   = Sc + ((d * Cc * 6434 + 2^25) >>> 26)
    c, s clamped to [-32767, 32767]

The constant 6,434 is 2 pi / 65,536 scaled by 2^26. The pair (c, s) is
unfolded into (cos phi, sin phi) by octant o as follows. In an odd octant
the complement of the offset is 8192 - r, so the fold with 8191 - r gives
the phasor of p + 1 there, one step of 2 pi / 65,536.

======  ==========  ======  ==========
Octant  (cos, sin)  Octant  (cos, sin)
======  ==========  ======  ==========
0       (c, s)      4       (-c, -s)
1       (s, c)      5       (-s, -c)
2       (-s, c)     6       (s, -c)
3       (-c, s)     7       (c, -s)
======  ==========  ======  ==========

The phasor sent is ``gth_phasor`` = {cos phi, -sin phi}, so the partition
multiplies the bin by exp(-j phi).

4.8  Pilot correlation and slope pass
-------------------------------------

The tile correlation T is summed over the antennas a = 0 to 3 and the pilot
pairs (0, 3) and (8, 11) of the corrected bins, eight terms for each
component. For a pair with x = X[a][p0] and y = X[a][p3]::

    re = xr*yr + xi*yi
    im = xr*yi - xi*yr
    T.re += (re + 2^15) >>> 16
    T.im += (im + 2^15) >>> 16

The user's 24-bit signed pilot sums are updated as sum += T, each component
saturated to [-2^23, 2^23 - 1], in tile order and only for tiles issued whole.

The slope pass at the start of every gathered slot treats users 0 to 63 in
turn. A user whose sums are both 0 is left unchanged. Otherwise::

    m      = max(|sumI|, |sumQ|)
    n      = max(0, bitlen(m) - 15)
    qn     = sumQ >>> n
    delta  = (qn * gain) >>> 16                 gain = LOOP_GAIN[15:0], unsigned
    slope  = sat16(slope + delta)
    sumI   = sumQ = 0

The gain is copied from ``LOOP_GAIN`` when the pass starts. The shift by n
keeps the step independent of the user's power and of the slot exponent once
the sums exceed 15 bits, and the saturating 24-bit sums never wrap.

4.9  Slot exponent
------------------

``gth_exp`` of slot j is the largest ``ctl_exp`` of its 12 buffers (four
antennas, three symbols), so every bin of a slot is returned at one scale.


5  Schedule
===========

5.1  Symbol period
------------------

At 105 MHz and 11.2 Msps a sample arrives every 105 / 11.2 = 9.375 cycles,
in practice every 9 or 10 cycles. A symbol of 1,152 samples therefore lasts
T = 1,152 x 9.375 = 10,800 cycles. In the testbenches sample n of a symbol is
sent floor(75 n / 8) cycles after its strobe, so the last useful sample
(n = 1,151) comes 10,790 cycles after the strobe, 10 cycles before the next
one.

5.2  FFT
--------

Capture of symbol k runs through its own period, and its FFT starts at its
last useful sample. Because a stage's shift depends on every word of the
previous stage, each stage takes its 1,024 reads plus the drain of the
pipeline P from read address to write. Five stages then take
5 x (1,024 + P) cycles plus the pin registers, the last capture write and the
interlock, and the whole must fit in 5,400 cycles. With P planned at 24 the
stages take 5,240 cycles, leaving 160 cycles. The bound allows P of up to
about 52.

5.3  Slot gather and deadline
-----------------------------

The gather of slot j can start once the FFT of symbol 3j + 2 is done, at most
10,790 + 5,400 - 10,800 = 5,390 cycles after the strobe of symbol 3j + 3. It
must end before the FFT of symbol 3j + 3 needs the shared datapath, which
happens at that symbol's last useful sample, 10,790 cycles after its strobe.
The deadline is set 10,600 cycles after the strobe of 3j + 3. This leaves 190
cycles for the pin registers and the partition's interlock, and a window of
at least 5,210 cycles (about 5,350 with the planned FFT). A full slot needs the slope pass (about 130 cycles, planned),
256 x 12 = 3,072 issue cycles and the 9-cycle round trip, so a slot of 256
tiles whose queue is empty at its gather's start absorbs at least 2,000
cycles of ``tile_ready`` low without a dropped tile.

When the strobe of 3j + 3 is missing or beyond the zone, the deadline is
21,400 cycles after the due time of 3j + 2, which is 10,800 + 10,600, the
same instant as if the strobe had come on time.

5.4  Timing constants
---------------------

The constants below are counted in ``clk`` cycles. Partition limits are
counted from the strobe as the partition sees it, and top limits from the
strobe or due time as the sequencer sees it.

==========================  ======  =========================================================
Constant                    Cycles  Reason
==========================  ======  =========================================================
Symbol period T             10,800  1,152 samples at 9.375 cycles
FFT bound (``fft_cycles``)  5,400   last useful sample at the pin to ``ctl_ready`` at the pin
FFT interlock               9       cycles without a gather request at a transform's start, its own included
Capture limit               10,796  after the last sample at 10,790, before the next strobe
Extra-sample limit          10,798  later samples with no capture open are ignored
Missing-strobe limit        16,200  1.5 T after the last due time
Slot deadline               10,600  after the strobe of symbol 3j + 3
Last-slot deadline          21,400  after the due time of symbol 3j + 2
Gather round trip           9       issue edge 0 to the top's return register
Tile                        12      one bin position per cycle
==========================  ======  =========================================================

5.5  Late transform
-------------------

A transform that runs past the FFT bound sets the sticky flag ``FFT_LATE``
(bit 7 of ``ERRORS``). The measurement unit (``u_measure``) counts each
partition's transform in ``count[a]``, from 0 when one of the partition's
buffer-full flags rises, so the count passes 5,400 once in every transform.
The flag is made by the two registers below. Both reset to 0 and run on the
free clock, so the register file's clock gate takes no new term.

=============================  ====================================================================
Register                       Next value
=============================  ====================================================================
``u_measure/fft_late``         1 if, for any partition a, ``count[a]`` equals 5,400 while any of the
                               partition's four buffer-full flags (``full_last[4a+3:4a]``) is set,
                               otherwise 0
``u_regfile/fft_late_flag``    1 if ``u_measure/fft_late`` is 1, otherwise its own value, cleared
                               by a write of 1 to bit 7 of ``ERRORS``
=============================  ====================================================================

The set event is high for one cycle, the cycle after the one in which the
count equals 5,400. The flag is set one cycle after the event, so it reads 1
from the second clock edge after the cycle in which the count equals 5,400.
A set and a clear in the same cycle leave the flag set. A transform of
5,400 cycles or fewer never sets it. The event is registered, and not taken
into the flag in the cycle of the compare, so that each of the two is one
register stage, as the metal-only change of release 1.3 built them from
spare cells (section 3.10). Since release 1.4 both are ordinary registers
of the base, in the top's scan chains.

5.6  Tile stall
---------------

``TILE_STALL`` (bit 2 of ``STATUS``) tells the user that the tile port's
receiver held the output back: since the flag was last cleared, at least one
rising edge of ``clk`` found a tile word offered (``tile_valid`` high) while
``tile_ready`` was low. A stall alone loses nothing, since the queue holds
the word and its credits stop the walker (section 3.7); a set flag read
together with ``OVERRUN`` (``ERRORS`` bit 1) tells a slot deadline missed
through the receiver from one missed through the design's own schedule. The
flag is made by the two registers below. Both reset to 0 with the core
reset and run on the free clock, so the register file's clock gate takes no
new term.

===============================  ====================================================================
Register                         Next value
===============================  ====================================================================
``u_out_queue/tile_stall``       1 if ``tile_valid`` is 1 and ``tile_ready`` is 0, otherwise 0
``u_regfile/tile_stall_flag``    1 if ``u_out_queue/tile_stall`` is 1, otherwise its own value,
                                 cleared by a write of 1 to bit 2 of ``STATUS``
===============================  ====================================================================

Set and latency. If ``tile_valid`` is high and ``tile_ready`` low at a
rising edge of ``clk`` (edge N), the event register reads 1 after edge N and
the flag after edge N + 1. A ``STATUS`` read that the register file accepts
at edge N + 2 or later returns bit 2 set; the read data then crosses to the
register port as every read does (section 3.1), so on the port it follows
that edge by the port's usual acknowledge delay. While ``tile_ready`` stays
high, or ``tile_valid`` low, the flag is never set.

Clear. A write to ``STATUS`` with bit 2 set clears the flag, as the
``ERRORS`` bits are cleared, without a reset of the datapath; a write with
bit 2 clear leaves it, and every other bit of ``STATUS`` stays read-only, so
a write changes nothing else. An event in the cycle in which a write clears
the flag leaves it set. The core reset (``rst_n``) clears both registers;
the register port's reset (``rrst_n``) does not.

The event is registered, and not taken into the flag in the cycle of the
port's sampling, so that each of the two is one register stage built from
one spare flip-flop (section 3.10), and the path from the ``tile_ready``
port ends at the first of them. Release 1.6 made both in metal alone, from
spare cells of the top, outside the scan chains. From release 1.7 they are
ordinary scanned registers of the top (section 6).


6  Clocks, resets and scan
==========================

``clk`` runs at 105 MHz and ``rclk`` at 25 MHz, asynchronous to it. The only
paths between them are the register port's request and acknowledge
synchronisers and the held address, data and read-data buses. In ``shift``
mode every clock runs at 25 MHz.

Each reset is asserted asynchronously and released through a ``reset_sync``
(two flip-flops) in its own domain at the top. A third, in ``rclk``, resets
the register port's acknowledge path while either reset is asserted
(section 3.1). The partitions receive the
top's synchronised core reset on their ``rst_n`` pins. The root gates are
closed after a reset, and the partitions' registers are reset without a
clock. In ``scan_mode`` every reset synchroniser passes its raw reset input,
which the tester holds inactive, so that shifting never resets a register.

The core reset's release is distributed by a planned buffer tree at each
level, built by a layout stage of its own (``reset``) between placement and
the clock tree. At the top its root is the output of ``u_core_sync``'s
scan-mode select, and its sinks are the top's 6,664 registers and the four
partitions' ``rst_n`` pins. In the partition the root is the ``rst_n`` port
and the sinks are its 1,283 registers. The stage removes the buffers that
placement repair left on the release, cuts the sinks into compact groups of
at most seven (one load below the kit's fanout limit of eight, so that a
metal change can take a spare flip-flop's reset from the nearest leaf),
drives each group from a buffer at its centre, and groups those buffers by
eight level by level up to a root buffer beside the source. Leaves are
sg13g2_buf_2, the next level sg13g2_buf_8 and every level above it
sg13g2_buf_16. Every buffer and net below the root is then dont-touch, so
that no later repair rebuilds the tree; its nets are freed only while
antenna diodes are placed. The top's tree has five buffer levels and the
partition's four.

A tree was chosen over retiming the release through register stages near
the loads. A tree changes no function, so the release still reaches every
register in the cycle after ``u_core_sync`` rises, the testbenches and the
scan chains are unchanged, and no reset register joins a chain.
Its levels are bounded by the fanout limit rather than by repair, so its
delay does not depend on the partitions' timing views. The release must
keep at least 2.0 ns of recovery slack at the slow corner, at global route
and at sign-off, flat into all four partitions as well, which the flat
timing check holds. Release 1.4 distributed it through the buffers that
repair left, up to 29 deep at the top and 10 in the partition.

Every flip-flop is a scan flip-flop. Each partition has four chains, the
top's ``clk`` registers have four and its ``rclk`` registers one, 21 in all.
Chains are stitched by location after the first global placement, never mix
clock domains, and never end on a synchroniser's first stage. The partitions'
chains pass through top ports. Shift runs with every clock gate open
(``scan_en`` drives each gate's test enable), and SRAM writes are blocked
while ``scan_mode`` is high.

Spare flip-flops are skipped by the stitching, so they are in no chain.
Release 1.6 built the two registers of ``TILE_STALL`` (section 5.6) from
spares in metal, outside the chains. Release 1.7 builds them from the RTL,
so they are stitched with the other ``clk`` registers of the top, and its
chains are stitched again for the new placement. The partitions' chains
are release 1.5's.


7  Power
========

Uplink fills about a third of the TDD frame. Outside a zone the four root
gates are closed, so the partitions, which hold about 83% of the cells,
receive no clock. What still runs is the top's clock trunk, the valid and
strobe registers of the sample input stage, the launch stage, the
sequencer's zone logic, the request synchronizer of the register port and
the two registers each of ``FFT_LATE`` and ``TILE_STALL``; the other units of the top are behind
the gates of section 3.9. Standard-cell power while idle must be at
most 15% of that at full load. Both are measured on the final netlist with
extracted parasitics, over the idle and full-load windows that the workload
run of the top testbench marks, at the typical corner, by the project's
power check (``checks/idle_power.py``).

The sample registers do not hang on the root gates, on purpose. They carry
the first strobe and samples of a zone while the gates open, so that the
first symbol is captured from its first sample. The input stage's valid and
strobe registers and the launch stage run on the free clock. The input
stage's data registers are clocked only with a valid sample at the ports
(``u_sample_delay/u_input_gate``), and the middle stage has a gate of its
own, opened only while a valid sample or a strobe is in the input or middle
stage, so both stop between zones.

Release 1.1 targets, derived from release 1.0 (run C05, commit 1fed7c1):

- The top's own standard-cell power in the idle window at most half of
  release 1.0's: 5.29 / 2 = 2.65 mW. In release 1.0 the idle share was
  13.6%, and the power check and sign-off disagreed on the top's own cells
  at full load (13.3 against 18.5 mW); had the top's idle power been 39%
  higher, as that full-load figure is, the share would have been about
  16.6%. Halving the top's idle power puts the share near 7% and keeps it
  under 15% even at that higher reading.
- The whole block's power at full load (standard cells and SRAMs, both
  levels) at most 2% above release 1.0's: 43.23 mW * 1.02 = 44.09 mW, so
  that the gates cost no more than they are worth while a zone runs.
- The idle share of 15% held.

Release 1.2 holds these and bounds the whole block's full-load power at 1%
above release 1.1's (40.829 mW, so 41.237 mW), with the spare cells
counted. Its base misses two of them (run C10): the top's idle power reads
2.844 mW and the block's full load 41.829 mW, because the spare clusters'
clock gates stretch the free clock's tree (run record R26).

All of these are read on the activity that runs/C06 traced: the workload's
dump on the final netlists, which gives the top's own cells the same power
as sign-off's own activity file to within 0.4%. Sign-off's power figure
counts the flip-flops' clock-pin energy about twice (runs/C06, pending row
``power_model``); the figures above are the power check's.

Release 1.3 adds two flip-flops on the free clock, behind the two spare
clock gates that its change opens, and the patch logic of that change.
Release 1.4 removes the causes of release 1.2's misses on a new base: no
spare is clocked (section 3.10), and the measurement unit's flag copies,
captured times and round trip have a gate of their own, since its counts
run for 8,191 cycles after each transform starts, into the idle window
(section 3.9; run record R28). The figures of each release are in the
README's power table.

8  Floorplan
============

8.1  Partition outline
----------------------

The partition is a rectangle of about 3:2 whose outline is fixed at RTL
freeze so that its utilisation on the routed layout (standard-cell area over
core area less SRAM area, fill cells left out) is 52%. The specification's
limit bounds its die area at 1,440,000 um2. The core must hold the four SRAMs
of 685.49 x 385.37 um (1,056,669 um2 together) and A_r / 0.52, where A_r is
the routed standard-cell area. The outline adds core margins of 3.84 um at
the sides and 3.78 um at the top and bottom (one site group and one row).

A_r is not known before routing. The floorplan script takes the area after
the scan swap, A_s, and multiplies it by the growth that the flow added on the
last signed-off layout (``area_growth`` in the partition's settings). On run
S03 that growth was 1.1157: 185,709.3 um2 routed over 166,454.9 um2 after
the scan swap. Tie cells for the SRAMs' constant inputs (+4.5%), placement
repair (+3.2% net of the buffers it removed), the clock tree (+2.1%), hold
buffers (+1.6%), port buffers and antenna diodes make it up; the breakdown and
the test of each share are in run record R15. The core then takes the whole
number of rows nearest to a 3:2 outline and the width in whole sites that
gives the core area, since half a row would move utilisation by 0.4 points
and a site by less than 0.1.

=========================  ===================  ===================  ===================
Figure                     Trial outline        Derived, R02         Fixed, R15 on
=========================  ===================  ===================  ===================
Derived from               plan                 area after scan      routed area (S03)
Outline (um)               1,522.56 x 1,016.82  1,446.72 x 963.90    1,463.04 x 979.02
Die area (um2)             1,548,192            1,394,493            1,432,345
Utilisation when routed    --                   58.1% (S03)          52.3% (R20)
Gap between spine SRAMs    143.9 um             68.1 um              84.4 um
Band between halos         198.5 um             165.6 um             180.7 um
=========================  ===================  ===================  ===================

The project's utilisation check holds the routed partition to 52% +- 1
point. One point is about 3,600 um2 of cells: more than the spread between
routed runs of one outline (R06 to R08 differ by 123 um2, R20 after the input
buffers of 05e7a39 by 936 um2 from R18), and less than a fifth of the growth
from the scan netlist to routing, so that an outline derived from the wrong
area fails it, as S03 did at 58.1%. Release 1.4's layouts spread further
than those runs showed: draws of its floorplan over placer seeds and cluster
shifts had a standard deviation of 0.25 to 0.41 points, mostly through the
repair buffers on the reset's release (run record R29). Since release 1.5 a
planned reset tree (section 6) replaces those buffers, and the partition
recovers area after repair at the clock, route and ECO stages.

Each SRAM sits in a corner of the core with a halo of 5 um towards the gap
and 10 um towards the logic band. Its outer edges lie on the core edge and
need no halo. The gap must hold the spine pins and nothing else passes
through it, so its least width is set by the pins (8.2), not by a fixed
figure. The floorplan script fails if the derived outline leaves less.

8.2  Partition placement and pins
---------------------------------

Two strips of two SRAMs lie along the long edges, oriented so that their pins
face the logic band between them. Capture sits at the west end of the band
beside the sample pins, the read registers line both strips, and the FFT and
gather datapath fill the middle of the band.

The spine-side strip leaves the gap at the middle of the long edge. It
carries the gather, control, clock, reset and scan pins (132 in all: 82 for
the gather, 38 for control, 12 for clock, reset and scan) and their port
registers. The pins lie on Metal2 and Metal4, 66 a layer at two tracks
(0.96 um) apart, which takes 63.4 um of the 68.1 um gap. The 132 port
registers take about 8,400 um2 and are placed at the band's edge above the
gap. The wires from these pins run through the gap
on Metal2 to Metal5, because over the SRAMs only Metal5 (horizontal) is
free. The sample pins (34) lie on the west short edge
at the height of the logic band.

8.3  Top and die
----------------

The four partitions lie about an east-west spine. The south pair is mirrored
about the spine (MX), so every partition faces the spine with its long edge
and keeps its samples on its west edge. The gaps of the west and east
partitions lie 751.68 um from the spine centre on either side, so the
gather wires of all four instances are of similar length.

The sample delay registers, the clock port and the reset synchronisers are
at the spine's west end. The register port block is at the centre, below the
north channel through which the register port comes down from the north
edge. The walker, phasor generator, issue and return registers, pilot
engine and user table are at the centre, with the tile-map SRAMs beside the
walker. The user table (784.48 x 64.36 um) lies along the spine. The output
queue and the tile ports are at the east end.

The plan set the spine at 80 rows (302.4 um) for 14,000 cells of its own.
The top synthesises to about 26,000 cells, most of them in the 29-entry
output queue and in the pilot engine. Up to release 1.6 the spine was
derived at 55% row use of the scan netlist's cell area and came to 116 rows
(438.48 um), where the routed top used 63.6% of its rows (run S61).
Release 1.7 keeps the tile words alone in the queue's entries (section 3.7)
and derives the spine at 65%: the floorplan script divides the cell area
after the scan swap (604,288 um2) by 0.65, adds the SRAMs with their halos
(139,143 um2), divides by the core width (3,006.72 um) and rounds up to
whole rows, with one empty row beside each partition, which gives 97 rows
(366.66 um). The routed spine must then be routable (global route without
overflow, no DRC violation), and the project's channel check holds its
routed utilisation to 74% +- 2 points: the standard cells, spares included
and fill left out, over the area of its rows as they are cut round the
SRAMs and their halos (95 rows, 952,789 um2). Channels between partitions are at most 50 um
wide and are 40.32 um. The die is derived from the partition outline as
follows (release 1.7, run E09).

=========  ===============================================================  ==========
Dimension  Made of                                                          Size (um)
=========  ===============================================================  ==========
Width      40.32 west margin + 1,463.04 + 40.32 channel + 1,463.04 + 20.16  3,026.88
Height     22.68 + 979.02 + 366.66 spine + 979.02 + 22.68                   2,370.06
=========  ===============================================================  ==========

The die is therefore 3,026.88 x 2,370.06 um (7,173,887 um2), inside the
specification's limit of 7,500,000 um2; release 1.6's was 3,026.88 x
2,441.88 um (7,391,278 um2). The partitions stand at the origins below, in
DEF coordinates of the die.

========  =========================  ===========
Instance  Origin (um)                Orientation
========  =========================  ===========
u_ant0    (40.32, 1,368.36)          N
u_ant1    (1,543.68, 1,368.36)       N
u_ant2    (40.32, 22.68)             FS (MX)
u_ant3    (1,543.68, 22.68)          FS (MX)
========  =========================  ===========

The west margin carries the sample wires from the spine's west end to the
partitions' west pins, and the outer margins hold the edge of the top's
grid. The top reads the partition's outline from its LEF, so a new outline
moves the whole plan.

8.4  Layers
-----------

Partition signals use Metal1 to Metal5. Top signals use layers up to
TopMetal1 and pass over a partition only between its TopMetal1 straps. Pins
on a horizontal edge are on the vertical layers (Metal2, Metal4) and pins on
a vertical edge on the horizontal ones (Metal3, Metal5).

8.5  Power grids and IR drop
----------------------------

The partition's grid uses Metal5 straps, which cross the SRAMs' Metal4
supply pins, and TopMetal1 straps, which are its supply pins at the top
level. The top's grid is on TopMetal2 and is joined to the partitions'
TopMetal1 pins. The spine has vertical straps of its own, because TopMetal2
alone cannot reach the spine's rails. The SRAMs' array supply is joined to
``VDD``.

Static IR drop is limited to 3% per rail at a partition cell. Because the
drops of the two levels add, the limit is shared out as 2% inside the
partition (from its own pins) and 1% in the top (to the partition pins and to
the top's own cells). The summed IR-drop script adds, per rail, the worst
drop in each partition to the top's drop at that partition's pins.


9  Budgets
==========

9.1  Port budgets of the top
----------------------------

The top's ports are budgeted as follows, counted from the mean clock
arrival. Uncertainty is 0.3 ns for setup and 50 ps for hold, with a 5% derate,
at the slow corner (1.08 V, 125 C) and for hold also at the fast corner.

===========================================  ========  ======================
Ports                                        Clock     Budget outside
===========================================  ========  ======================
``smp*_data``, ``smp*_valid``, ``smp_sym``   ``clk``   3.8 ns input
``tile_data``, ``tile_tag``, ``tile_valid``  ``clk``   4.8 ns output
``tile_ready``                               ``clk``   4.8 ns input
``reg_*``                                    ``rclk``  18 ns input and output
===========================================  ========  ======================

9.2  Partition boundary
-----------------------

One partition constraint set serves all four placed contexts. Its first
budget gave every register-to-register boundary path 60% of the period
outside the partition (5.71 ns) and 40% inside (3.81 ns), with a least
delay of 0 outside, counted from the mean clock arrival. The outside share
was the larger because it holds the wire to the spine centre.

The second budget is set once from flat timing of both levels with extracted
parasitics (``make check-flat_timing``, then ``make budgets``), by the rule
below, for each port bus and mode. For a port p, B is its present budget, S_a
the partition's own slack through p under B, and S_f(i) the flat slack
through p in instance i. The delay that instance i actually takes outside,
against the budget, is O(i) = B + S_a - S_f(i).

- Setup, slow corner: the partition alone needs B' <= B + S_a, and every
  instance needs B' >= max O(i). B' is the middle of that range.
- Hold, slow and fast corners: the partition alone needs B' >= B - H_a at
  both corners, and every instance needs B' <= B - H_a + H_f(i) at both
  corners. B' is the middle of that range.

The middle leaves equal margins inside and in the worst of the four
instances, each half of the worst flat slack through the bus, so the
mirrored pair and the longer returns of ``u_ant1`` and ``u_ant3`` are covered
by the same numbers. A range that is empty stops the generator. Ports with
no timed path in a mode keep their first budget there. The generator rounds
to 10 ps and writes the constraint files' generated block and sign-off's
port bars; ``runs/port_budgets_second.csv`` lists both budgets and both
margins. From flat run C03 the least margins are 0.97 ns for setup (``rst_n``)
and 0.08 ns for hold (``ctl_ready``). ``runs/port_budgets.rst`` gives both
budgets and the flat slack in each instance under each.

9.3  Clock insertion
--------------------

Clock insertion is at most 5.1 ns from the ``clk`` port to every register,
flat, to balance with the neighbouring blocks. The planned split and the
figures of the routed layout (slow corner, run R13 of the top on the
partition's tree of run R08) are listed below. The top's registers are
balanced to the partitions' registers.

====================================  ==========  ============
Segment                               Planned     Measured
====================================  ==========  ============
Trunk, west port to the spine centre  1.0 ns      0.47 ns
Root gate                             0.3 ns      0.15-0.19 ns
Branch to the partition's clock pin   0.6 ns      0.40-0.49 ns
Partition tree                        2.2 ns      0.93 ns
Margin                                1.0 ns      2.55 ns
Total                                 5.1 ns      2.55 ns
====================================  ==========  ============

The total is the largest flat insertion to any register, measured by the
project's clock-tree check on the flat layout of both levels. The margin is
what is left of the 5.1 ns. On release 1.1's layout (run C09) the largest
flat insertion is 2.462 ns at the slow corner and 1.079 ns at the fast
corner (release 1.0, run C05: 2.991 and 1.287 ns); the split by segment
above is from run R13 and was not measured again. Run record R23 gives the
arrival of each gated branch.

9.4  Figures measured
---------------------

The testbenches print three figures against their targets: ``fft_cycles``
(at most 5,400), ``gather_round_trip_cycles`` (at most 9) and
``tile_cycles`` (average cycles per tile with ``tile_ready`` high, at most
12). The project's own scripts measure the partition and spine utilisation,
channel widths, flat insertion delay and skew, the round trip in the layout, the
summed IR drop, and idle over full-load power.


10  References
==============

.. [Owall1991] Owall and Torkelson, "Controller synthesis for application
   specific digital signal processors", 1991.

.. [RingFFT] The paper on a single-chip reconfigurable FFT/IFFT processor
   built on a ring-structured multiprocessor, in 0.25 um CMOS.
