Ringsted-MBIST plan
===================

Ringsted-MBIST is the memory BIST of a yield-learning test chip in ASAP7.
Four identical tiles each test four SRAMs with March algorithms at 1.1 GHz
and turn every failing read into a 128-bit fail record. The top steers the
records of all four tiles through a crossbar into four capture banks, merges
repeats on one address, and logs them in four capture SRAMs. A host unloads
the fail bitmap over a 32-bit packet link on its own clock. The tile
(``mbist_tile``) is hardened once and placed four times in the top
(``mbist_top``) as ``u_tile_0`` to ``u_tile_3`` from west to east.

The ports and registers of both levels are specified in doc/interface.rst.

Data flow
---------

Each bank of a tile issues one operation per cycle into its collar. A read
that fails makes a record, which waits in that bank's FIFO until the tile's
link arbiter sends it to the top. In the top each tile link ends in an input
buffer beside the crossbar, which passes the record to one of four capture
banks chosen by a hash of its key. There the merge buffer ORs repeats of a
key into one pending record before it is written to the capture SRAM.

::

   tile, four copies                                                  top
   generator 0 -> collar 0 (S0..S4) -> FIFO 0 --+
   generator 1 -> collar 1 (S0..S4) -> FIFO 1 --+--> link arbiter ==> input buffer
   generator 2 -> collar 2 (S0..S4) -> FIFO 2 --+                           |
   generator 3 -> collar 3 (S0..S4) -> FIFO 3 --+                       crossbar
                                                                            |
                                                        capture SRAM <-- merge buffer

   host link <-> packet engine <-> crossings <-> configuration master -> tiles

.. list-table:: Blocks
   :header-rows: 1

   * - Level
     - Block
     - Contents
   * - tile
     - collars ``u_collar_0`` to ``u_collar_3``
     - SRAM wrapper ``u_sram`` with its macro, pipeline S1 to S4, compare
   * - tile
     - sequencer
     - shared algorithm store, one operation generator per bank
   * - tile
     - fail FIFOs
     - four FIFOs of ``FIFO_DEPTH`` entries with their reserved counts and
       the hold
   * - tile
     - link and configuration
     - round-robin link arbiter, output registers, register file and
       counters
   * - top
     - record path
     - four input buffers, crossbar with one arbiter per capture bank, four
       merge buffers
   * - top
     - capture banks ``u_capture_0`` to ``u_capture_3``
     - 256x128 SRAM wrapper ``u_sram``, write pointer, drop and write
       counters
   * - top
     - control
     - configuration master, unload reader, counters and snapshots,
       capture state
   * - top
     - host side
     - packet engine, request and acknowledge crossing, unload FIFO, reset
       synchronizers

Everything except the packet engine and the ``clk_host`` halves of the two
crossings runs on ``clk_bist``.

Tile
----

.. list-table:: Banks under test
   :header-rows: 1

   * - Bank
     - SRAM
     - Macro
     - Size (um)
     - Backgrounds
   * - 0
     - 256x64
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 0 to 6
   * - 1
     - 256x64
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 0 to 6
   * - 2
     - 128x64
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 0 to 6
   * - 3
     - 256x32
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 0 to 5

The kit ships no simulation model for ``fakeram7_128x64``, so models/ holds
our own models of all four macros, with a way to plant stuck-at cells.
The macros, clock gates and synchronizers sit behind wrappers in
rtl/common.

Sequencer and generators
~~~~~~~~~~~~~~~~~~~~~~~~

The algorithm store is shared by the four banks. It holds the stored March
set (MATS, MATS+, MATS++, March X, March Y, March C-, March A and March B,
in the notation of the programmable-BIST thesis by Nguyen Minh Dung,
section 1.3.2) as a small ROM of element descriptors, and the programmable
list as eight registers of the same format. A descriptor gives the address
order, the operation count and up to eight operation codes, so the stored
set and the programmable list go through the same generator logic.

Each bank has its own operation generator: an address counter, the element
and operation indices and the background index. Banks of different depth
do not wait for each other, and a 128-word bank simply finishes an
element earlier. The generator looks up the next element and background
while the current one runs, so element, background and algorithm changes
and the restart in loop mode cost no cycle. The hold stops all four
generators at the next operation boundary, which is the next clock edge
because an operation takes one cycle.

The data backgrounds are the solid pattern and the log2(W) stripe patterns
of a W-bit word, as in the data-background generator chapter of the memory
BIST thesis by Le Hai Anh. Because each background is one fixed word, the
collar does not carry a 64-bit expected word down its pipeline. It
carries the background index, the data polarity and the forced-fail phase,
and forms the expected word in S3.

Collar pipeline
~~~~~~~~~~~~~~~

The banks run the same five stages, one per cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed
     - Work
   * - S0
     - generator
     - registers the operation: address, read or write, polarity, element,
       operation, background, stamp
   * - S1
     - beside the SRAM pins
     - collar input registers drive the SRAM, which samples at the end of S1
   * - S2
     - beside the SRAM pins
     - read data leaves the SRAM 218 ps after the edge and is registered at
       once
   * - S3
     - collar column
     - compare with the expected word, fail vector and fail flag registered
   * - S4
     - collar column
     - record assembly, capture-window filter, FIFO write

A read issued in S0 in cycle n is written into its FIFO at the end of
cycle n+4 and can leave the FIFO from cycle n+5. Forced fail XORs the
expected word with the bank's current force pattern in S3 (rules in
doc/interface.rst, Forced fail). The capture window is applied in S4, and a
read that fails outside the window counts as a read that makes no record.

Fail FIFOs and the hold
~~~~~~~~~~~~~~~~~~~~~~~

A FIFO entry holds the 118 bits of a record that vary within a bank (86 for
bank 3, whose fail vector has 32 bits). The tile, the bank and the merge
count, which is always 0 in the tile, are added at the FIFO output. The
depth, ``FIFO_DEPTH``, is 10. The requirement accepts 8 to 10, and trial
synthesis showed that even 10 leaves the tile well under its estimate of
26,000 cells, so 10 brings it nearest (see `Size`_).

A bank reserves a FIFO entry when it issues a read, and frees the
reservation in S4 if the read makes no record, or later when its record
leaves the FIFO for the link register. Each bank keeps the count of its
reservations in a register. A second register, the hold, is set when any
bank's count is at least the high-water mark. The loop therefore has three
registers: the operation register of S0, the count register and the hold
register. While the hold is high, no generator registers a new operation.

Note that the testbench does not check the loop's length. A high-water
compare pipelined to four cycles with the mark lowered by one would
overflow no FIFO and pass every run, yet break the requirement. Only the
FIFO assertions in mbist_fail_fifo guard the loop, so they stay as they
are, and the loop is left out of every timing change (release 3.0 among
them).

The count register in cycle c covers the reads in S1 to S4 and the records
in the FIFO. The worst case for overflow is a blocked link (``rec_ready``
low) while all reads fail, for example in the final ⇕(r0) element of
March C- with forced fail on all reads. The table follows one bank with
``FIFO_DEPTH`` 8 and the mark at 6, from an empty FIFO. Read r\ *k* enters
S0 in cycle *k*.

.. list-table:: Worst case, ``FIFO_DEPTH`` 8, mark 6
   :header-rows: 1

   * - Cycle
     - S0
     - Count
     - Hold
     - FIFO
     - What happens
   * - 1
     - r1
     - 0
     - 0
     - 0
     - first read issued
   * - 5
     - r5
     - 4
     - 0
     - 0
     - r1 in S4
   * - 6
     - r6
     - 5
     - 0
     - 1
     - r1 written at the start of the cycle
   * - 7
     - r7
     - 6
     - 0
     - 2
     - r6 has taken the count to the mark
   * - 8
     - r8
     - 7
     - 1
     - 3
     - the hold register rises, r8 still entered S0 at this edge
   * - 9
     - none
     - 8
     - 1
     - 4
     - first operation held
   * - 13
     - none
     - 8
     - 1
     - 8
     - r8 written, the FIFO is full and nothing else is on its way

The read that reaches the mark (r6) is counted one edge after it enters S0
and raises the hold one edge later, so two more reads (r7 and r8) enter S0
before the hold stops the generator. With a mark of M the count therefore
peaks at M + 2, and since a FIFO never holds more records than its bank has
reservations, the highest safe mark is ``FIFO_DEPTH`` - 2. The tile holds
assertions that no FIFO is written while full and that no count exceeds
``FIFO_DEPTH``.

The same count also sets the lowest useful depth. A bank that reads in each
cycle always has four reads in S1 to S4. When one of them fails, its record
sits in the FIFO for one cycle before the link register takes it, so the
count reaches 5 for that cycle. With ``FIFO_DEPTH`` 8 the mark is 6 and a
lone failing read raises no hold. A depth of 7 (mark 5) would hold the whole
tile for a cycle on each isolated fail in an element that reads in each
cycle, such as the last element of March C-.

Because the count includes reads in flight, the hold falls while the FIFO
still holds about five records. New reads reach the FIFO about seven cycles
later, so a link that drains one bank alone idles for about two cycles per
hold, and not at all while other banks have records waiting. The tile
counts the cycles with the hold high in its 32-bit stall counter.

Record link
~~~~~~~~~~~

The link arbiter picks one non-empty FIFO each cycle, round-robin, and
loads ``rec_data`` and ``rec_valid`` into flip-flops at the tile's south
edge. ``rec_ready`` comes from a flip-flop in the top and is registered
once more in the tile, and a record moves in each cycle in which
``rec_valid`` and the tile's copy of ``rec_ready`` are both high. The depth
of the top's input buffer follows from these two registers.

The top's ``rec_ready`` register is loaded from the buffer's occupancy
register, high when the buffer holds at most one record, so it follows the
occupancy one cycle later. The worst case is a tile that
sends in every cycle while the crossbar grants nothing to that buffer.

.. list-table:: Input buffer, no grants
   :header-rows: 1

   * - Cycle
     - Occupancy
     - ``rec_ready`` in the top
     - Tile copy
     - Record moves
   * - 1
     - 0
     - 1
     - 1
     - yes
   * - 2
     - 1
     - 1
     - 1
     - yes
   * - 3
     - 2
     - 1
     - 1
     - yes
   * - 4
     - 3
     - 0
     - 1
     - yes
   * - 5
     - 4
     - 0
     - 0
     - no

The top lowers ``rec_ready`` one edge after the occupancy reaches 2, and
the tile sees it one edge later still, so the records sent in cycles 3 and
4 still arrive. Two records in flight on top of an occupancy of 2 need four
entries. A threshold of two records would need a fifth entry. If the
register were loaded from the next occupancy instead, it would fall one
cycle sooner and the fourth entry would never be used. At full rate
the buffer passes one record per cycle, its occupancy stays at 1 and
``rec_ready`` stays high.

Top
---

Crossbar and bank select
~~~~~~~~~~~~~~~~~~~~~~~~

The bank select is computed as a record enters its input buffer and is
stored beside it. For a record of tile t, bank b and address a, the
capture bank is ``t XOR h``, where h is the XOR of the five 2-bit groups
of {b, a}.

Take bank 1, address 0x2D (binary 0010_1101). The groups are 01 (the bank),
00, 10, 11 and 01, and their XOR is h = 01. The four tiles therefore send
this key to capture banks 1, 0, 3 and 2. Tiles that run the same algorithm
in step issue the same bank and address in the same cycle, so their
records do not meet at one capture bank. Within one tile, the four
neighbouring addresses 0x2C to 0x2F of bank 1 differ only in a[1:0] and
give h = 0, 1, 2 and 3, so a bank's consecutive fails also spread over all
four capture banks.

The hash cannot separate every pattern. If tile t fails only in bank t,
then ``t XOR h`` no longer depends on the tile, and all four links meet at
one capture bank. Each capture bank has its own round-robin arbiter and 4:1
output mux beside the input buffers, so the request and grant loop stays
local. A losing input keeps its record, its buffer fills, and
``rec_ready`` backs the link up into the tile as shown above. The crossbar
output is registered, and one more register beside the capture SRAM (the
merge input register) feeds the merge buffer.

Merge buffers
~~~~~~~~~~~~~

Each capture bank has a merge buffer of four entries. In one cycle the
incoming record's 12-bit key is compared with all four valid entries. On a
hit its fail vector is ORed into that entry and the merge count rises,
saturating at 63. On a miss the record takes a free entry, or, when all
four are full, the oldest entry is written to the capture SRAM in that
cycle and the record takes its place. An entry updated in one cycle is
compared in the next, so back-to-back repeats merge. A record that hits
the entry being written out in the same cycle is merged into the copy that
is written. At most one entry per bank is written per cycle, and the
buffer does not push back on the crossbar.

An entry also leaves after 64 cycles, and on the flush at the end of a
test. Idle cycles alone retire nothing, so sparse repeats still merge. The
age limit comes from the gaps between repeats of one key. Within an element
a bank issues the operations at one address in consecutive cycles. In the
stored set the widest gap between two reads of one address is 4 cycles
(operations 0 and 4 of element 1 of March B), and a programmable
element of eight operations allows up to 7. Take a cell of tile 0, bank 0,
address 0x10 stuck at 1 under March B (elements numbered from 0). Element 1
reads it at operations 0 and 4, both reads fail, and one record with merge
count 1 and stamp 352 reaches the capture SRAM. Element 4 reads it once more
at stamp 4301, which gives a second record with merge count 0.

Two records of one key take the same FIFO, link and input buffer in order,
so their gap grows only by the queueing of the second record. The limit of
64 leaves room for that and fits a 6-bit age counter per entry. Across
elements a key usually comes back only after a whole pass of the bank,
which is at least 256 cycles for two-operation elements on the 128-word
bank. The exception is the turnaround between an upward and a downward
element. In March B element 2 (⇑) ends at the top address and element 3 (⇓)
starts there, and both begin with r1, so a cell stuck at 0 near the top
address fails in both within 7d + 3 cycles, where d is its distance from
the top address. For d up to about 8 the two fails merge into one record
that keeps the fields of element 2. The same happens at the turnarounds of
MATS++, March Y and March A. Planted-fault tests must allow for it, or keep
their cells away from the ends of a bank.

Merging also depends on the traffic. A miss into a full buffer pushes out
the oldest entry, so under a stream of new keys an entry lasts at most four
misses, and a later repeat opens a second record of its key. In the power
virus each capture bank takes a new key in each cycle and an entry lives
about four cycles.

Capture banks and capture activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each capture bank writes its SRAM at the entry given by its write pointer.
In stop mode a full bank drops and counts further records, and in wrap mode
it goes on at entry 0. The SRAM has one port, so the unload reader may
only use it while the top is not capturing.

The top is capturing from an accepted ``START`` until the whole record path
is empty and the merge buffers have been flushed. The path is empty when no
tile reports ``tile_busy`` (a bank running, a read in flight, a FIFO entry
or ``rec_valid``) and every input buffer, crossbar register and merge input
register is empty. The check ignores the first 8 cycles after the start
pulse, which the pulse needs to reach the tiles and come back as
``tile_busy``. Only then do the merge buffers write out their entries,
oldest first, one per cycle per bank, so the flush is always last.

Nothing can slip between the tile and the top unseen. ``tile_busy`` covers
a record up to the cycle in which it moves, and the record is in the input
buffer from the next cycle, while the top's registered copy of
``tile_busy`` is still high.

For example, a ``STOP`` arrives while each tile still has 20 records to
send. The banks stop issuing at once, the links drain one record per cycle,
the last record reaches its merge buffer about 25 cycles after the stop,
and the flush takes at most four more cycles. Capture ends about 30
``clk_bist`` cycles (27 ns, seven ``clk_host`` cycles) after the stop, and an
``UNLOAD`` that reaches the ``clk_bist`` side before that is answered
``BUSY``, never with a short log. A test that ends by itself goes through
the same steps.

Packet engine and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet engine runs on ``clk_host``. It parses commands, builds
responses and pads an ``UNLOAD`` response that a ``clk_bist`` reset cuts
short. Configuration requests cross to ``clk_bist`` by a request and
acknowledge handshake with held data. The request passes a two-flop
synchronizer, and the ``clk_bist`` side takes the held address and data
only after that. The acknowledge comes back the same way with the
status and read data. The configuration master on ``clk_bist`` carries out
the request. It drives the tiles' configuration buses (a broadcast write
reaches all four tiles on one cycle), reads top registers, sends the start,
stop and snapshot pulses, and launches unloads. Unloaded words return
through an asynchronous FIFO of eight 32-bit words with Gray-coded
pointers.

Resets
~~~~~~

Each reset port is caught asynchronously and released through a two-stage
synchronizer in its own domain. The core ``clk_bist`` reset goes to the
top's ``clk_bist`` logic and to the ``rst_bist_n`` port of each tile, and each
tile registers it twice more. The configuration master and the
``clk_bist`` side of the crossings come out of reset at least four cycles
after the core, so no tile access starts while a tile still holds its own
reset.

The crossings follow these rules.

- Both sides of both crossings are reset from the AND of the two active-low
  reset ports, so each side stays in reset until both domains are out of
  reset.
- Each side catches that reset asynchronously in two flip-flops, so a
  pulse shorter than a clock period (1 ns on ``rst_bist_n``, say) is never
  missed. A third flip-flop of the side's own clock, without asynchronous
  reset, then drives the side, so every register of the side enters and
  leaves reset on the same edge and stays in reset for at least two of
  its edges. After the 1 ns pulse both pointers of the unload FIFO start
  again from zero.
- The ``clk_bist`` side leaves reset only after it has seen the
  ``clk_host`` side go into reset and come out again, through a
  synchronizer of the ``clk_host`` side's reset. Without that wait a short
  ``rst_bist_n`` pulse let the fast side leave reset while the slow side
  still held an old request toggle, and the last ``START`` ran again.
- The ``clk_bist`` side enters reset on its second ``clk_bist`` edge after
  a pin falls and the ``clk_host`` side on its second ``clk_host`` edge,
  later while two ``clk_bist`` periods are shorter than one ``clk_host``
  period. In between, the ``clk_host`` side can still see the answer
  toggle change and take the held answer, so the held status resets to
  ``RESET`` with no read data, and such an answer says ``RESET``. The held
  request is cleared when the ``clk_bist`` side is already in reset.
- Because a side enters reset on one edge, a configuration write that is
  being sent to the tiles when ``rst_host_n`` falls goes out whole or not at
  all. ``cfg_valid`` is cleared on the same edge as ``cfg_addr`` and
  ``cfg_wdata``, and never after them.
- The ``clk_host`` reset also clears the ``clk_bist`` unload reader and any
  request in service, so no stale words follow a host reset.

No port accepts a transfer while the logic behind it is in reset.
``host_in_ready`` is low while the engine is in reset, the top's
``rec_ready`` register and the tile's copy are reset low, and
``cfg_valid`` stays low while the configuration master is in reset. In
``test_mode`` the synchronizers are bypassed, so the reset ports control
their domains directly during scan. The tester holds both resets high
through shift and capture, so their paths are not timed in those modes.
The bypass select is an AND-OR cell
and an inverter instantiated in the synchronizer, because synthesis
otherwise folded it into a gate with a consensus term through which the
raw reset still reached the domain with ``test_mode`` low.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - Note
   * - ``mbist_tile``
     - about 26,000
     - four copies placed
   * - ``mbist_top`` own logic
     - about 18,000
     - input buffers, merge entries and the crossbar are most of it
   * - unique logic
     - about 44,000
     - tile plus top
   * - placed in all
     - about 120,000
     - 4 x 26,000 + 18,000, with 20 SRAMs

The first synthesis of the tile, at ``FIFO_DEPTH`` 8, came to 14,548 cells.
The FIFOs move the tile's size most: one more entry adds 3 x 118 + 86 = 440
flip-flops per tile, with their clock gates and a wider read mux. At 10, the
nearest to the estimate, the frozen RTL synthesizes to 17,102 cells
(7,602 registers), and the top's own logic to 21,368 cells with ECO 1 (7,922
registers). The tile is therefore about a third below its estimate and the
top about a fifth above it. We keep the function as specified and correct
the size here instead:

.. list-table:: Cells of the signed-off layouts of release 2.0 (tile ``make_signoff_5``, top ``signoff_top_6``), spares apart
   :header-rows: 1

   * - Level
     - After synthesis
     - Routed, design
     - Spare cells
     - Hold buffers
   * - ``mbist_tile``
     - 17,102
     - 19,489
     - 216 (1.11%, 24 clusters)
     - 881
   * - ``mbist_top`` own logic
     - 21,368
     - 28,420
     - 400 (1.41%, 47 clusters)
     - 2,008
   * - placed in all
     -
     - 106,376 (4 x 19,489 + 28,420), with 20 SRAMs
     - 1,264
     - 5,532

The 106,376 routed cells of the design lie below the estimate of about
120,000. Release 1.0 had 107,577 (4 x 19,542 + 29,409), after the hold
buffers had fallen from 34,335 to 7,435 at their causes (``hold_repair_1``):
most had sat on scan hops between two clock gates' branches and at SRAM
inputs, and the scan order and the SRAM clocks now avoid both (see Test and
Clocking). In 2.0 the merge banks' clock gates share one driver each
(``hold_repair_2``), which took the top's hold buffers from 4,039 to 1,975
in that run; the layout of 2.0, with the drive given to its long runs
(``coupling_3``), has 2,008.
``FIFO_DEPTH`` stays at 10, the largest the requirement allows and so the
nearest to the estimate. Each run's figures are in runs/.

Floorplan
---------

Tile
~~~~

The tile is a rectangle of about 140 x 88 um (1.6:1). Its SRAMs cover
2 x 16.72 x 42 + 16.72 x 21.6 + 8.36 x 42 = 2,116.8 um2. With about
4,500 um2 of standard cells after scan insertion and repair, the tile holds
6,617 um2, which at 54% utilization needs 12,253 um2. At 1.6:1 that is
140.0 x 87.5 um, and the outline of 140 x 88 um (12,320 um2) gives 53.7%.
The flow sizes the core from the synthesized area with the same 54% and
1.6:1, so the outline follows the cell count. On the frozen RTL the die
came to 135.8 x 85.7 um (11,640 um2, 1.58:1), with a core of 133.7 x 83.4 um,
53.5% utilization at detailed placement, and 4,017 um2 of standard cells
and 55.4% once routed (``signoff_tile_4``). The placed outline of each run is
recorded in runs/.

The four SRAMs stand in a row along the north edge as two mirrored pairs.
Banks 0 and 1 face each other across one column of collar logic, banks 2
and 3 across another, so each collar's S1 and S2 registers sit right at
their macro's pins. Macros keep R0 or MY orientation, so their pins stay on
M4 at a west or east edge. A fakeram input needs about 50 ps of hold at
every corner. Each SRAM is therefore clocked ahead of the registers that
drive it (see Clocking), and each pin edge keeps a strip of a few um free
for the few hold buffers left, 33 in a tile (``hold_repair_1``). The FIFOs,
the link arbiter and the configuration block fill the south half.

::

   north
   +------------------------------------------------------------------+
   | [bank 0 MY] collar [bank 1 R0]   [bank 2 MY] collar [bank 3 R0]  |
   |                                                                  |
   | FIFOs 0 and 1    link arbiter, output registers    FIFOs 2 and 3 |
   |         configuration block, counters, tile_busy                 |
   +------------------------------------------------------------------+
   south edge: cfg_* and scan, rec_* in the middle, cfg_rdata and tile_busy

All 220 ports are on the south edge, with the 130 pins of the record link
in the middle, where the link leaves towards the crossbar. At the 0.468 um
pitch of the signed-off outline the ports take 102.5 um of the 135.8 um
edge (``signoff_tile_4``). The tile routes on M1 to M6.

Top
~~~

The top die is 575.5 x 173.7 um (99,964 um2). The four tiles form a row
along the north edge with plain channels of 10 um between them, 573.3 um in
all, which sets the die's width. The height leaves the south band just tall
enough for the capture SRAMs (16.72 x 84 um) to stand, 1.8 um below the
tiles. Turned a quarter turn they would have fitted a lower band, but their
M4 pins then lie on an edge along M4 inside the macro's obstruction, and
neither router finds access to them (runs/floorplan_study_1.rst). The tile
row keeps its 10 um channels, which hold no rows, and stands against the
core's west edge, where each tile centre lies at most 44.0 um from a bump
column of each net (see Grid and IR drop). The band holds about 4,900 um2
of top logic, so it is sized by the wires that cross it, not by its cells.

A standing SRAM fills the band's height and closes M1 to M4 over it, so
every bus that crosses it runs on M6, about a quarter of the band's
horizontal tracks. The SRAMs therefore stand where few buses cross them.
The crossbar's ports, the four input buffers, the unload reader and the
unload FIFO's slots stand in a 120 um region on the centre line, so the
tiles' links end there and the capture SRAMs' read data meets its
multiplexer there. SRAMs 0 and 1 stand west of it, each facing east to a
column with its merge buffer, so each is crossed by one bank's output
record and one SRAM's read data besides the two western tiles' links.
SRAMs 2 and 3 stand back to back by the east end, 2 facing west and 3
facing east to a column at the core's edge.

::

   north
   +-----------------------------------------------------------------------+
   | u_tile_0        | u_tile_1        | u_tile_2        | u_tile_3        |
   +-----------------------------------------------------------------------+
   | host   [S0][m0][S1][m1]  crossbar, input buffers,   [m2][S2][S3][m3]  |
   | corner                   unload reader and FIFO                       |
   +-----------------------------------------------------------------------+
   south edge: clocks, resets, host link and scan from the south-west corner

Release 1.0's top was 600 x 200 um, with the pairs beside the crossbar and
a 26 um trunk above them. In the lower band that arrangement overflowed the
global route by 22,186 tracks, and this one by 151 once the regions had
placed their cells. The regions are given up before the clock tree, so the
tree's and the repairs' buffers stand beside their loads. The crossbar's
outputs to banks 2 and 3 run about 230 um, against about 80 um in 1.0, and
the global route's wire length grew by about 40%.

The packet engine, the reset synchronizers and the ``clk_bist`` entry sit
at the south-west corner, with the host link pins on the south edge beside
them. The top routes signals on M1 to M7, and M8 and M9 carry only the
grid. No top signal runs over a tile. The tile's abstract closes M1 to M6,
and the top closes M7 over each tile with routing blockages between the
straps of its grid. In ``top_route_3`` no top net lies over a tile, and
the six that pass beside tile pins meet them end-on with no parallel run
(``make tile-exposure``). Scripts find macros and ports by query, never by
typed names or coordinates.

Clocking
--------

``clk_bist`` enters at the south-west corner. A trunk runs to the centre of
the die, and a balanced tree goes on from there to the four tile clock
ports and to the leaf clusters of the south band.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Where
     - Measured (``signoff_top_6`` layouts)
   * - insertion delay
     - 595 ps, accepted from 575 to 615 ps
     - from the ``clk_bist`` port to the farthest tile flip-flop, slow
       corner
     - 589.5 ps
   * - skew
     - at most 100 ps
     - over every ``clk_bist`` register of both levels, slow and fast
       corners
     - 67.4 ps slow, 41.4 ps fast
   * - clock routing
     - double width and double spacing
     - M5 to M7 (M5 and M6 in the tile)
     - double spacing only, because M5 and M6 have no legal width at
       twice the minimum

The insertion delay matches the test chip's other clients of the same PLL.
The tiles' trees are built first, and their insertion is taken from the
tile's timing views, written one corner at a time. The views give 168 to
193 ps from the tile's clock pin to its registers at the slow corner (mean
178 ps, ``make_signoff_5``), which leaves about 400 ps for the top from its
port to each tile clock pin. A tile's own window is much narrower than the
top's, so the top pads each tile's branch until the tile's farthest
flip-flop meets the insertion target, and holds a tile back only where its
registers would leave the window of the top's own. We aim for 40 ps of
skew inside a tile, which leaves 60 ps for the spread between tile clock
pins and for the top's registers. The sign-off skew figure counts only one
level's registers, so the skew across both levels comes from our own flat
timing run (``make clock-check``). On the layouts of release 2.0 the tiles'
registers lie between 557.6 and 589.5 ps at the slow corner and the top's
own between 522.1 and 577.9 ps, so the tiles sit inside the top's window
(``signoff_top_6``).

Each merge bank's eleven clock gates (the crossbar's record gate, the
input gate, four identity, four merge and the write-out gate) hang on one
buffer of their own near their middle, tapped on the ungated tree within
60 um, and each gate is padded up to the bank's latest less a lead (6 ps
for the input gate, 12 for the entries, 18 for the write-out gate), so
every stage is clocked a little before the one that feeds it and the
transfers between them share their whole tree above the bank. The tree
builder had hung the gates on branches that met three or four levels below
the root, and 2,383 hold buffers sat between them in release 1.0
(``hold_repair_2``).

Each SRAM clock pin gets a buffer of its own, fed from the ungated tree a
level or more above the leaves, so that the SRAM is clocked at least 20 ps
(``SRAM_CLOCK_LEAD``) ahead of the earliest register that drives its
inputs. An SRAM input needs about 50 ps of hold, and a clock pin hung on a
leaf beside its collar registers came 30 to 70 ps after them, which cost
one to five hold buffers an input (``hold_repair_1``).

``clk_host`` has a local tree around the packet engine and the
``clk_host`` sides of the crossings. It has no insertion target.

Timing budgets
--------------

The budgets start from the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``clk_bist`` period
     - 833 ps (909 ps up to release 2.1)
   * - after 5% OCV and 30 ps uncertainty
     - 833 x 0.95 - 30 = 761 ps
   * - RVT scan flip-flop, clock to output
     - about 105 ps (about 75 ps LVT)
   * - setup of the capturing flip-flop
     - about 35 ps
   * - left for logic and wire
     - about 620 ps
   * - RVT XOR2
     - about 47 ps, about 57 ps with its wire and load

So a cycle holds about eleven RVT gates between flip-flops (twelve at
909 ps, for which the RTL was pipelined), and more where LVT and SLVT
stand. The merge lookup (12-bit compare, hit select, OR
and count) is the known tight path at about 700 ps in RVT. It gets LVT
flip-flops, is placed compactly beside its entries, and uses SLVT only
where placed timing asks for it.

.. list-table:: Paths across blocks and levels
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read data to the S2 register
     - 218 ps from the macro (with its 10% derate, 240 ps) plus a short
       wire, in the 761 ps
   * - record link, tile output register to input buffer
     - about 105 ps in the tile, about 150 ps of repeated wire over 280 um,
       35 ps of setup
   * - tile ports (``rec_*``, ``cfg_*``, ``tile_busy``, ``rst_bist_n``)
     - the top's measured side of each group plus 20 ps outside the tile
       (360 to 590 ps), the rest of the 833 ps inside less the
       uncertainty, both counted from the mean clock arrival at the tile's
       registers
   * - host link inputs
     - 1.8 ns external of 4 ns, 2.2 ns for the top
   * - host link outputs
     - 1.6 ns external of 4 ns, 2.4 ns for the top
   * - crossings and asynchronous reset assertion
     - at most one ``clk_bist`` period (833 ps), hold not checked

Each tile port is driven by or lands on a flip-flop inside the tile. The
first budgets assumed that the top registers each tile output before any
logic, about 360 ps outside with the wire and the skew between the
levels, and gave the top 500 ps. As built, ``rec_valid`` and ``rec_data``
pass the top's request decode before the input buffers' ``head_request``
registers, so at 833 ps each group's budget is the top's side of it
measured flat (``make port-sides``), rounded up to 10 ps, plus 20 ps. The
side of an output is the output delay that gives the tile's own reading
the flat slack, and that of an input its arrival at the tile's pin. The
tile's sign-off configuration gives the table, and every tile revision is
timed flat as well as alone.
The host ports also meet a flip-flop next to the pins, and their budgets
count from the mean clock arrival at those flip-flops.

The crossings are bounded with a maximum delay of one ``clk_bist`` period
that ignores clock latency, and their hold checks are removed. The bound
keeps the skew between the bits of a Gray-coded pointer below one period of
the receiving clock, so a sampled pointer is always the old or the new
value. The held data of the handshake is stable for at least two
receiving-clock cycles before it is taken. The SRAM Liberty files are
typical only, so the SRAM instances carry a 10% derate. Ports are driven by
``BUFx4_ASAP7_75t_R`` (clocks by ``BUFx8_ASAP7_75t_R``), and outputs carry
10 fF.

Test
----

The design has full scan. The flow swaps each flip-flop for an ``SDFH``
scan flip-flop after the floorplan and stitches the chains after global
placement. Each chain takes the flip-flops of one sector of the die, seen
from its scan pins, and runs from each flip-flop to the nearest one behind
the same clock gate. It moves to another gate's branch only where that
saves more than 10 um of wire (``SCAN_GATE_DETOUR``). A hop between two
gates' branches sees their skew and the derates of both uncommon clock
paths at hold, and when the chains went by location alone nearly every
such hop needed a hold buffer. The tile's chains now change gate 389 times
instead of about 4,800, for 16.2 mm of scan wire instead of 9.1 mm
(``hold_repair_1``). ``SDFHx1`` has only an inverted output, so the
data inverts from one chain flop to the next, which the scan shift
simulation allows for. No chain crosses a clock domain or a level, so no
lockup latch is needed, and no chain ends on the first stage of a
synchronizer.

.. list-table:: Chains, with their lengths on the layouts of ``make_signoff_5``, as in release 1.0 (``make scan-sim``)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
     - Flip-flops
   * - 4t + c (0 to 15)
     - chain c of tile t
     - 1,900 (c = 0, 2) or 1,901 (c = 1, 3)
   * - 16 to 18
     - the top's ``clk_bist`` chains
     - 2,545, 2,545 and 2,546 (2,545, 2,546 and 2,546 after ECO 2, whose
       register joins chain 17)
   * - 19
     - the top's ``clk_host`` chain
     - 278

ASAP7 scan flip-flops have no asynchronous reset, so every register except
the reset synchronizers uses a synchronous reset. Clock gates are
``ICGx*`` cells behind ``mbist_clock_gate``, with their ``SE`` pin on
``scan_en``, so gated registers shift too. The RTL declares the scan
ports and ties the outputs low until the flow stitches the chains. In
``shift`` both clocks run at 100 MHz, so ``scan_en`` is buffered as an
ordinary tree with a 10 ns budget.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later fix of the
logic can be made in the metal layers alone, with the base layers of the
signed-off layout kept. Each cluster holds the cells below, all LVT like
the flip-flops and clock buffers, and a tie cell of its own.

.. list-table:: Cells of a spare cluster
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs
   * - ``spare_NN_inv_0``, ``spare_NN_inv_1``
     - ``INVx2_ASAP7_75t_L``
     - ``A``
   * - ``spare_NN_nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - ``A``, ``B``
   * - ``spare_NN_nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - ``A``, ``B``
   * - ``spare_NN_aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - ``A1``, ``A2``, ``B``
   * - ``spare_NN_oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - ``A1``, ``A2``, ``B``
   * - ``spare_NN_buf``
     - ``BUFx2_ASAP7_75t_L``
     - ``A``
   * - ``spare_NN_sdfh``
     - ``SDFHx1_ASAP7_75t_L``
     - ``D``, ``SI``, ``SE``, and ``CLK`` on ``clk_bist``
   * - ``spare_NN_tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - none; its output is the net ``spare_NN_tie``

NN is the cluster's number, from 00 upwards. Every input of a cluster is on
its ``spare_NN_tie`` net, every output is open, and the flip-flop is on no
scan chain. Clusters far from any ``clk_bist`` register have no flip-flop
(see Placement). The names are what the checks and the sign-off lists go by,
so an ECO keeps them.

Placement
~~~~~~~~~

The flow inserts the clusters once the clock tree is built, before its
timing repair, so the scan stitch never sees the spare flip-flops and the
tree is the one that the design alone would get. The core is cut into
squares of at most ``SPARE_CLUSTER_PITCH`` a side (25 um in the tile, 60 um
at the top), and every square that holds logic gets a cluster at the logic
cell nearest the mean of that square's logic. So no cluster starts on a
macro or in an empty corner. A logic cell that then lies farther than
``SPARE_MAX_DISTANCE`` (27 um) from every cluster, at a macro's edge or by a
port, gets a cluster of its own, the farthest first. The routing stage's
repair adds repeaters along long wires after that, so the same pass runs
once more after it, keeps the clusters where they are and adds clusters for
the repeaters that lie too far, with an incremental global route around it.
Detailed placement takes the cells to free sites next to their starting
point. The spare cells and their tie nets are ``dont_touch``, which keeps
the later repair steps from removing the undriven logic or buffering the
tie nets.

At the top the closure ECO then keeps the fewest of the placed clusters
that hold every logic cell within 30 um, and merges two kept clusters into
one wherever a logic cell lies within 27 um of every cell that only they
cover: one is removed, and the other moves to that cell, with the rest of
the layout locked, its tie net routed again and its flip-flop on the leaf
of the nearest register within ``SPARE_FLOP_REACH``. A level may instead
site its clusters as a greedy cover of its logic from the start
(``SPARE_SITES = cover``); neither level does.

Each spare flip-flop's clock pin goes on the ``clk_bist`` leaf of the
nearest register of the ungated tree, so it adds a short wire to that leaf
and runs whenever ``clk_bist`` does. A cluster with no such register within
``SPARE_FLOP_REACH`` (20 um) gets no flip-flop. Those clusters stand by
ports and by repeaters, where a change needs no register, and a leaf wired
out to them broke the 60 ps clock slew limit (96 ps on a trial top). The
flip-flop is a clocked endpoint with a constant data input, and no path is
left unclocked.

The spares aim at about 1% of the design's cells, with no logic cell more
than 30 um from a cluster's centre (figures in the Size table).
``make spare-check`` reads each level's final DEF and lists the clusters
with their centres. It fails where a spare input is not on a tie net, an
output is wired, a flip-flop's clock does not come from the ``clk_bist``
port, a spare flip-flop may be on a scan chain, or a logic cell lies more
than 30 um from the nearest cluster. ``make spare-check-case`` cuts one
spare input loose in a copy of the tile's DEF and must see it fail.

Cell counts
~~~~~~~~~~~

The flow's stage reports count the spare cells among the placed cells and
give them on a line of their own (``spare_cells``). Every figure of size in
this plan counts them apart: the design's cells are the placed cells less
the spares.

Taking a spare in an ECO
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change takes its gates from the nearest cluster. The spare
cells and tie nets are ``dont_touch`` in the database, and the database
refuses to connect a pin of such a cell or to take one off such a net, so
the change clears the mark on the cells it takes, which are design cells
from then on, and on a tie net only while a pin leaves it. For each input that the change
uses, the pin is taken off ``spare_NN_tie`` and put on its new net, and the
output is wired to its loads. Inputs that the new
function does not need stay on the tie net, so an ``AOI21`` with ``B`` left
low serves as a second ``NAND2``. Only the wiring changes, so sign-off's
frozen check of the ECO, started from the base layout's DEF, can keep the
base layers and list the spare cells as its exceptions:

.. code-block:: toml

   [frozen]
   start = "<the base layout's final DEF>"
   keep = ["placement", "base_layers"]
   except = ["spare_*"]
   reason = "the ECO rewires spare cells in metal"

The spare flip-flop needs care on three counts.

Clock
   It is already on a ``clk_bist`` leaf next to the design's registers,
   so a ``clk_bist`` register needs no clock change.
   There is no spare flip-flop on ``clk_host``. A ``clk_host`` register at
   the top moves the spare's ``CLK`` to the nearest ``clk_host`` leaf, and
   its latency and the hold paths into it must then be timed with the
   change, because the tree builder never balanced it there.

Reset
   ``SDFH`` has no reset pin. The design uses synchronous resets
   throughout, so a reset is a gate in front of ``D``. A register that
   clears while ``reset`` is asserted takes ``D = NOR2(reset, next_n)``,
   with ``next_n`` from a spare inverter or from logic that already gives
   the inverted value. One that sets on reset takes
   ``D = NAND2(reset_n, next_n)``.

Output and scan
   ``SDFH`` has only the inverted output ``QN``, so the stored value leaves
   inverted, and the change either takes a spare inverter or draws the
   inversion into the next gate. ``SE`` and ``SI`` stay tied low, so the
   new register captures in every mode and is on no chain. The chains, their
   lengths and ``make scan-sim`` are then unchanged, and the new register
   is not covered by scan. To put it on a chain, its ``SI`` is cut into the
   chain between two neighbouring flip-flops of the same clock gate and its
   ``SE`` is wired to the nearest ``scan_en`` buffer. That chain then grows
   by one flip-flop and changes its parity, and the chain table under Test
   and the scan shift simulation change with it.

ECO 2: drop seen
----------------

Release 2.1 added ``TOP_STATUS`` [8], drop seen, to the routed top of
release 2.0 in metal alone, from ten spare cells (runs/eco_2.rst). From
release 3.0 it stands in the RTL: ``drop_seen`` is set from the four drop
counters' held steps and cleared with them (reset or start), and the ECO's
patches, stage and configuration stay at tag ``v2.1``.

Threshold voltages
------------------

Flip-flops and clock buffers are LVT, logic is RVT and LVT, and SLVT is kept
for the few paths that need it. SLVT may be at most 32% of the cells of
each level. ``make targets`` counts the placed cells of the final DEFs,
fill, decap, taps and spare cells left out, with each tile four times. On
the layouts of release 2.0, 125 of the 106,376 cells are SLVT (0.1%), none
in the tiles and 125 in the top, which is 0.4% of its own cells
(``signoff_top_6``).

Power
-----

Grid and IR drop
~~~~~~~~~~~~~~~~

The tile has M1 and M2 follow-pins, M5 straps, and M6 straps that are also
its supply pins. A macro grid of M5 straps crosses the M4 supply pins of
each SRAM. The top repeats the lower grid in the south band, runs M7
straps over the whole die that land on the tiles' M6 pins, and adds M8 and
M9 straps.
Bumps lie on a 50 um grid over the whole die, VDD and VSS alternating on M9,
and sign-off feeds the grid at the M9 points under each 20 um bump pad.
Via arrays between M6 and M7 and between M8 and M9 use the cut pitches that
the ASAP7 rules need.

The rules allow M8 and M9 straps of 2 um at most, so the top's upper grid is
built from many of them. M8 has a 2 um strap of each net every 6.2 um, and
each bump column has a bundle of eleven 2 um M9 straps 4.2 um apart, which
fills most of the 50 um between columns. Only the five middle straps lie
under the pad and are fed. Sign-off's drop analysis draws each tile's whole
current at the tile's centre on every one of its M6 pins, so the current
reaches that point along the thin M6 pins from the nearest M7 via and
along M8 from the nearest bump column of its net. Over the tiles the M7
straps therefore stand every 2.7 um, with a VDD and VSS pair astride each
tile's centre, and the tile row is placed so that the tile centres lie as
near as they can to midway between a VDD and a VSS column.

The requirement is 3% static drop per rail in the block's drop map at
1.25 times the virus power, and the limit is shared between the levels,
because the drop of a tile adds to the drop of the top at the tile's pins.
The 3% is therefore the block's budget over both levels. Static drop is
linear in the load current, so this is 3 / 1.25 = 2.4% at the virus power
that sign-off measures, and we share the 2.4% out.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at virus power
     - Fed from
     - Measured, VDD and VSS
   * - ``mbist_tile``
     - 0.6%
     - its M6 pins
     - 0.270% and 0.262% (``make_signoff_5``)
   * - ``mbist_top``
     - 1.8%
     - the bumps, with each tile drawing its own run's power
     - 1.516% and 1.586% (``signoff_top_6``)
   * - together
     - 2.4%
     - equal to 3% at 1.25 times the virus power
     - 1.79% and 1.85%, so 2.23% and 2.31% at 1.25 times

Our own script draws the drop maps at 1.25 times the virus power and names
the worst instance and its location for each level (``make ir-maps``). On
the signed-off layouts the tile's worst drop lies at bank 2's SRAM. The
top's VDD drop is worst at the centre of ``u_tile_1``, and its VSS drop at
a leaf buffer of the clock tree beside the crossbar at (370.4, 85.3) um.
That buffer is also the worst of the top's own cells on VDD. At 1.25 times
it sees 1.66% on VDD and 2.08% on VSS, within the top's share of 2.25%.

SRAM power
~~~~~~~~~~

The requirement gives each SRAM's power at 1.1 GHz with an access every
cycle. Sign-off already counts the macro's own Liberty power and adds
``power.macro_mw`` on top, so ``macro_mw`` is the requirement's figure less
the macro's own Liberty power on the virus run, rounded up to 0.1 mW. Where
the Liberty power already exceeds the figure, nothing is added. Where the
copies of a macro differ, the lowest is taken.

The figures below are sign-off's per-instance power on the virus run. Each
fakeram view charges about 1.35 pJ on each clock edge, about 2.96 mW at
1.1 GHz, plus 0.13 mW of leakage, so every macro shows about 3.1 mW before
its signal pins toggle. The tile's SRAMs show 3.10 mW each, and the capture
SRAMs 3.19 to 3.31 mW, where their pins add 0.10 to 0.22 mW. The Liberty
views are typical only and ``macro_mw`` stands in for the macros' real
power, so these figures, and the power and drop that rest on them, remain
estimates. ``make targets`` derives ``macro_mw`` again from each sign-off
run and fails when a configuration adds a different figure.

.. list-table:: SRAM power on the virus run (``signoff_tile_4``, ``signoff_top_4``), estimates
   :header-rows: 1

   * - Macro
     - Requirement
     - Liberty power
     - ``macro_mw``
     - Counted
   * - ``fakeram7_256x32``
     - 2.5 mW
     - 3.10 mW
     - none, the Liberty power already exceeds the figure
     - 3.10 mW
   * - ``fakeram_256x64``
     - 4.0 mW
     - 3.10 mW
     - 0.9 mW
     - 4.0 mW
   * - ``fakeram7_128x64``
     - 4.0 mW
     - 3.10 mW
     - 0.9 mW
     - 4.0 mW
   * - ``fakeram_256x128``
     - 6.0 mW
     - 3.19 to 3.31 mW
     - 2.9 mW
     - 6.1 to 6.2 mW

Power virus
~~~~~~~~~~~

The virus is the testbench run ``+test=virus_workload``. It runs March C-
on one background in all 16 banks, forces fails on the reads at
even addresses, and sets loop mode so that the 128-word bank 2 starts again
instead of idling for the second half of the run. The capture banks wrap,
so they are written in each cycle.

.. list-table:: Virus configuration
   :header-rows: 1

   * - Command
     - Word(s)
     - Effect
   * - ``WRITE`` ``ALGORITHM``, broadcast
     - 0x1000_0402, 0x0000_0005
     - March C- in all tiles
   * - ``WRITE`` ``BACKGROUNDS``, broadcast
     - 0x1000_0403, 0x0000_0001
     - background 0 only
   * - ``WRITE`` ``MODE``, broadcast
     - 0x1000_0405, 0x0000_0007
     - forced fail, even addresses only, loop
   * - ``WRITE`` ``CAPTURE_MODE``
     - 0x1000_0801, 0x0000_0001
     - wrap
   * - ``START``
     - 0x4000_0000
     - one start pulse to all four tiles

March C- has ten operations per address and half of them are reads. In its
read-write elements a bank reads every other cycle, so with fails at even
addresses each bank makes a record every four cycles and each tile one per
cycle, which is what its link carries. A bank then holds at most
three reservations, so no tile is held. The tiles run in step, so the
hash sends their records to four different capture banks in each cycle.
(With all reads failing, each tile would make two records per cycle and be
held half the time, and its collars would idle.)

Full load lasts only while all four banks run read-write elements. The
first element only writes (128 cycles for bank 2, 256 for the others), and
bank 2 reaches its final read-only element after 1,152 cycles, where the
tile makes more records than the link carries. The power window therefore
lies within cycles 256 to 1,152 after the start pulse. The bench takes it
from about cycle 300 to about cycle 1,080 of a second pass and prints it as
``virus_from_ns`` and ``virus_to_ns``, and sign-off takes the activity over
it. In ``signoff_tile_4`` and ``signoff_top_4`` that was 3,080 to 3,759 ns
of the run, 679 ns or 747 cycles. Within the window the bench requires each
tile's held fraction to be near 0 and each link's busy fraction and each
capture bank's write fraction to be near 1, and the throughput figures to
read 1000 and 4000. Both runs read a held fraction of 0, busy fractions of
1.000, write fractions of 0.9987, 1000 and 4000, and sign-off put the
power over the window at 26.21 mW for the tile and 151.9 mW for the whole
top with its four tiles.

The force pattern alternates between 0x5555...5555 and 0xAAAA...AAAA on
each forced read of a bank, and banks 1 and 3 start with the opposite
pattern to banks 0 and 2. A bank's own records therefore toggle every bit
of the fail vector, and the link, which sends the four banks' records in
turn, changes every bit of the low half on three beats in four.

Release 3.0: the 1.2 GHz grade
------------------------------

Release 3.0 runs ``clk_bist`` at 833 ps in ``func`` and ``capture``;
``shift`` stays at 10 ns and ``clk_host`` at 4 ns. It drops into the chip
in place of 2.1: the top's outline, pins and pin order are those of 2.1,
and the tile keeps its outline, given now as a fixed die and core instead
of a utilization of the synthesized area. ECO 2 is folded into the RTL.

Timed at 833 ps, release 2.1 failed nothing at 1x, and the top failed the
coupling bound's split reading by up to 72.5 ps (runs/gap_1.rst). The
levers were taken in this order:

- RTL, with no added cycle and every register unchanged: the input
  buffers' head request decoded ahead of the late inputs, the crossbar's
  grant and ``pop`` taken off the 128-bit record mux's select, and the
  capture SRAMs' read data cut to the word before the bank select
  (runs/rtl_speed_1.rst). The four input buffers and the per-bank arbiters
  stay together in the crossbar's region, because the arbitration is a
  one-cycle loop through all four buffers, and buffers beside their tiles
  would stand up to about 440 um apart. The stall loop, the tile's RTL and
  its FIFO assertions are unchanged.
- Layout: setup repair keeps 75 ps in hand at the top and 20 ps in the
  tile, since the split reading takes up to 73 ps from a path's 1x slack
  on the top's long runs. After global routing, a recovery pass returns
  every SLVT cell that keeps the same margin to RVT or LVT, with the tile's
  link registers and their cones left alone, and hold is repaired after
  it (``flow/vt_recover.tcl``).
- Hold in the split reading fails where a capturing leaf parts from the
  launching one high in the tree. The input buffers' entries, the scan
  inputs and the tile's link inputs keep hold margin of their own, and the
  top's hold margin is 16 ps (runs/speed_1.rst).
- The tile's link budgets follow the top's measured side of each port
  group plus 20 ps (Timing budgets above), and every tile revision was
  timed flat as well as alone.

Useful skew is not used beyond what the tree builder and the repair give
within the 100 ps skew target. The SRAM powers of the requirement, given
at 1.1 GHz with an access every cycle, are scaled by 1.2/1.1 (256x32
2.73 mW, 256x64 and 128x64 4.36 mW, 256x128 6.55 mW), and ``macro_mw``
follows from them.

Release 3.1: coupling closure and hold recovery
-----------------------------------------------

Release 3.1 changes the top alone and drops into the chip in place of 3.0:
the same outline, pins, pin order, clocks, modes and tile. Its RTL changes
take 3.0's split-reading miss at its cause, the long read-back and unload
runs that crossed the south band in one cycle (runs/rtl_speed_2.rst):

- Read-back: each capture bank registers read-back copies of its pointer,
  ``full`` and ``wrapped`` beside it, the status bits are registered in the
  register file, and the counters, their snapshots and ``drop_seen`` run
  one cycle behind through their delayed steps, clear and snapshot strobe.
  Every bit of every top register passes one register more on its way to
  ``read_data``, so a read samples all bits on one edge (review row
  R31-1), the same edge as in 3.0; the answer leaves one cycle later. The
  read mux takes registered one-hot selects decoded from the read address,
  which stays from the command's arrival until the next request.
- Tile reads: each tile's ``cfg_rdata`` and ``cfg_rvalid`` enter the top
  through a register placed by the tile's ports, and the configuration
  master registers them again before its OR and response.
- Unload: each bank registers its selected 32-bit word beside its SRAM
  with a registered copy of the reader's select (R31-3); the reader counts
  the added cycle and keeps one word in flight, so the unload FIFO can't
  overflow and the order of words is unchanged.
- ``full`` is set by the carry of the pointer's increment (R31-4), and is
  proved equal to 3.0's flag at every cycle.

Hold margins go by path class (R31-2): 16 ps at the top's registers and on
scan hops between clock leaves, 26 ps at every register that captures a
tile output, 66 ps from the scan inputs (with buffers at the tiles' scan
inputs for the paths straight into a tile), and the base of 6 ps only at
the scan inputs of hops within one leaf, whose wire is a few microns and
whose launch and capture share the leaf. Once the tree is built the scan
chains are ordered by clock leaf, so that most hops lie within one leaf.
The top's hold buffers fell from 6,167 to 2,370 (runs/closure_2.rst).

The split reading's miss moved: 3.0's eight endpoints are met, and the top
misses by 31.5 ps on a tile-read register that the placer sets halfway
between tile 3 and the configuration master, and on the unload address
into SRAM 3. The RTL change and two more attempts missed it, and four
trials after them missed on other long runs (runs/speed_2.rst). Each of
those runs passed one weak or slow driver on a long wire, so the routed
top takes a closure ECO after the threshold trim instead of a further
layout (flow/eco_close.tcl): in the split reading, and at one coupling for
the tiles' port budgets, it tries each cell on the worst paths at stronger
drives in RVT and LVT and keeps the smallest change that brings a path to
its mark, with split hold and the slew limits guarded, and it keeps only
the spare clusters that the 30 um reach needs. On the released layout four
cells changed: split setup came to +6.3 ps at the top and flat, tile 0's
``rec_ready`` to 345.4 ps of its 360, and the spares to 1.22% of the top's
cells (runs/closure_3.rst).


Release 3.2: the crossing's answer under a reset
------------------------------------------------

The command crossing's held answer status resets to ``RESET`` (see
Resets), since a ``READ`` met by ``rst_bist_n`` was answered ``OK`` with
zero while the ``clk_host`` side was still out of reset. The top was laid
out again with it by the flow of 3.1. Its layout met every target but the
spare share, 1.28% with 43 clusters that the 30 um reach needed, so the
closure ECO also merges two kept clusters into one, moved, wherever a
logic cell lies within 27 um of every cell that only they cover: nine
merges left 34 clusters, 1.00% (see Spare cells, Placement). Sited as a
greedy cover from the start, the clusters met the share too, but the
placement around them broke the split reading (runs/closure_4.rst).


Release 3.3: hold buffers off the worst setup paths
---------------------------------------------------

Three hold buffers of the flow's repair stood on two of the 20 worst setup
paths flat in 3.2, and the hold paths through them had two to three times
the delay that they gave. A round of its own after the closure ECO
(flow/eco_hold.tcl) removes each hold buffer on the top's 40 worst setup
paths whose hold path in the split reading keeps 8 ps without it (the
ECO's floor of 3 ps and 5 ps for the estimate, which read 1.1 to 2.4 ps
low on every path routed), worst path first. It runs apart from the
closure ECO, so that the ECO's routing stays as it was: routed with it,
the merged nets moved a long run of the ECO's and broke the split reading
by 0.3 ps. On 3.2's layout it removed six buffers, and none is left on
the 20 worst paths flat, read as the check reads them, one path an
endpoint; the top's other figures are 3.2's but for the
six cells (0.5 um2 of area, 0.003 mW of virus power) (runs/closure_5.rst).
