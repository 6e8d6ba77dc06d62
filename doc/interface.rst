Ringsted-MBIST interface
========================

Ringsted-MBIST tests sixteen SRAMs in four identical tiles with March
algorithms at 1.2 GHz and logs every failing read as a 128-bit fail record
in four capture SRAMs at the top. A host drives the whole block over one
32-bit packet link on ``clk_host``. This page gives what is seen at the
ports and in the registers of both levels, fully enough to write a
testbench from. The plan (doc/plan.rst) explains how it is built.

All counts are in cycles of the clock named. "Asserted" means logic 1
except for the two resets, which are active low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_bist``
     - 833 ps, 1.2 GHz (10 ns in ``shift``; 909 ps up to release 2.1)
     - the tiles, the record path, the merge buffers, the capture banks,
       the ``clk_bist`` side of both crossings
   * - ``clk_host``
     - 4.0 ns (10 ns in ``shift``)
     - the packet engine and the ``clk_host`` side of both crossings

The two clocks are asynchronous. Each reset input is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. The effect of each reset alone is given under `Resets`_.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional rates
   * - ``capture``
     - 1
     - 0
     - functional rates
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz

With ``test_mode`` high the reset synchronizers are bypassed, so each reset
port acts directly on its domain. With ``scan_en`` high every flip-flop
shifts and the function is suspended.

Top ports (``mbist_top``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_bist``
     - in
     - 1
     - BIST clock from the PLL, at the south-west corner
   * - ``clk_host``
     - in
     - 1
     - host link clock
   * - ``rst_bist_n``
     - in
     - 1
     - reset of the ``clk_bist`` domain
   * - ``rst_host_n``
     - in
     - 1
     - reset of the ``clk_host`` domain
   * - ``test_mode``
     - in
     - 1
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - scan chains: bit 4t+c is chain c of tile t (0 to 15), bits 16 to
       18 are the top's ``clk_bist`` chains, bit 19 its ``clk_host`` chain
   * - ``host_in_valid``
     - in
     - 1
     - a command word is offered
   * - ``host_in_data``
     - in
     - 32
     - command word
   * - ``host_in_ready``
     - out
     - 1
     - the engine takes the word in this cycle if ``host_in_valid`` is high
   * - ``host_out_valid``
     - out
     - 1
     - a response word is offered
   * - ``host_out_data``
     - out
     - 32
     - response word
   * - ``host_out_ready``
     - in
     - 1
     - the host takes the word in this cycle if ``host_out_valid`` is high

The host link uses ordinary valid/ready handshakes on ``clk_host``. A word
moves on a rising edge at which both valid and ready are high. Once
``host_out_valid`` is high, the engine holds it and ``host_out_data`` until
the word moves. The host may hold ``host_out_ready`` low for any time, and
the engine then waits.

Packets
-------

Every command starts with a header word whose top four bits are the
opcode. Every command gets exactly one response, which starts with a
response header and carries the number of payload words given in that
header. Commands are served strictly in order, and the engine takes the
next header only after the last word of the previous response has moved.

.. list-table:: Command headers
   :header-rows: 1

   * - Opcode
     - Name
     - Header fields
     - Words after the header
   * - 0x1
     - ``WRITE``
     - [11:0] register address
     - one data word
   * - 0x2
     - ``READ``
     - [11:0] register address
     - none
   * - 0x3
     - ``UNLOAD``
     - [25:24] capture bank, [23:16] first entry, [8:0] record count
       (1 to 256)
     - none
   * - 0x4
     - ``START``
     - none
     - none
   * - 0x5
     - ``STOP``
     - none
     - none
   * - 0x6
     - ``SNAPSHOT``
     - none
     - none

Header bits not listed are ignored. Any other opcode, and an ``UNLOAD``
with a count of 0 or above 256, is answered with status ``BAD`` and has no
effect. Only the header word of such a command is consumed. A ``WRITE``
always consumes its data word, also when it is refused. ``BAD`` takes
precedence over ``BUSY`` and ``RESET``.

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - opcode of the command answered
   * - [27:24]
     - status
   * - [23:16]
     - zero
   * - [15:0]
     - number of payload words that follow

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - the command was carried out
   * - 1
     - ``BUSY``
     - refused while capturing (see `Capture activity`_), no effect
   * - 2
     - ``RESET``
     - the ``clk_bist`` side is in reset, no effect
   * - 3
     - ``BAD``
     - unknown opcode, bad count or a write to tile register 0, no effect

.. list-table:: Payload per command
   :header-rows: 1

   * - Command
     - Payload with status ``OK``
   * - ``WRITE``, ``START``, ``STOP``, ``SNAPSHOT``
     - none (length 0)
   * - ``READ``
     - the register's value (length 1)
   * - ``UNLOAD``
     - 4 words per record, most significant word first, then one closing
       word (length 4 x count + 1)

Any status other than ``OK`` comes with length 0. The closing word of an
``UNLOAD`` is ``0xE`` in [31:28], the final status in [27:24] and the
number of records sent complete in [15:0]. If ``rst_bist_n`` is asserted
while an ``UNLOAD`` response is under way, the engine still sends the
announced number of words: the record words first offered from the third
rising ``clk_host`` edge after ``rst_bist_n`` falls are zero, and the
closing word carries status ``RESET`` with the number of records sent
before the reset.

Example: ``0x3100_0002`` unloads entries 0 and 1 of capture bank 1. The
response is ``0x3000_0009``, eight record words and ``0xE000_0002``.

Register addresses
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address bits
     - Meaning
   * - [11] = 0
     - tile register: [10] broadcast (writes only), [9:8] tile, [7:0]
       register number
   * - [11] = 1
     - top register: [7:0] register number, [10:8] ignored

A broadcast write reaches all four tiles on the same ``clk_bist`` cycle. A
read ignores bit 10. A read of an unused register number returns zero.
Bits outside a register's fields read 0, and so does ``CONTROL``. A
write to a read-only or unused register has no effect and answers ``OK``.
A tile's read data and read valid pass a register where they enter the
top and another in the configuration master, so a ``READ`` of a tile
register answers one ``clk_bist`` cycle later than in release 3.0.
Tile register 0 (``CONTROL``) is written only by ``START``, ``STOP`` and
``SNAPSHOT``, so a ``WRITE`` to it answers ``BAD``.

Top registers
~~~~~~~~~~~~~

Counters are 32 bits, wrap at 2^32 and are cleared by ``START``.

All top registers have one sample point. A ``READ`` of a top register
returns every bit of it as it stood in the ``clk_bist`` cycle in which the
command reaches the configuration master from the command crossing, for
every register alike: the counters, their snapshots, ``TOP_STATUS``
[8:0], ``CAPTURE_MODE`` and the pointers and flags of ``CAPTURE_POINTER``.
Every bit passes through one read-back register at its source and the
read mux's output register on its way to the answer, so the answer leaves
the ``clk_bist`` side one ``clk_bist`` cycle later than in release 3.0,
from the same sample point.

.. list-table::
   :header-rows: 1

   * - No.
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``TOP_STATUS``
     - R
     - 0
     - [0] capturing, [1] flushing the merge buffers, [2] a capture bank
       full, [3] a capture bank wrapped, [7:4] ``tile_busy`` of tiles 3 to
       0 as registered in the top

       [8] drop seen: a capture bank in stop mode has dropped a record
       since the last ``START``
   * - 0x01
     - ``CAPTURE_MODE``
     - RW
     - 0
     - [0] wrap: 1 wraps a full capture bank, 0 stops it and counts drops
   * - 0x04 + c
     - ``CAPTURE_POINTER`` c
     - R
     - 0
     - [7:0] next entry to write, [8] full (stop mode, 256 written),
       [9] wrapped (wrap mode, at least 256 written)
   * - 0x08 + c
     - ``CAPTURE_DROPS`` c
     - R
     - 0
     - merge-buffer entries that capture bank c, full in stop mode, did
       not write (a merged entry counts once)
   * - 0x0C + c
     - ``CAPTURE_WRITES`` c
     - R
     - 0
     - writes into capture SRAM c
   * - 0x10 + t
     - ``LINK_BEATS`` t
     - R
     - 0
     - records taken from tile t
   * - 0x14
     - ``FULL_CYCLES``
     - R
     - 0
     - cycles in which all four crossbar input buffers held a record
   * - 0x15
     - ``FULL_RECORDS``
     - R
     - 0
     - records accepted by the four merge buffers that left their input
       buffers in a cycle counted by ``FULL_CYCLES``
   * - 0x16
     - ``RUN_CYCLES``
     - R
     - 0
     - ``clk_bist`` cycles while capturing
   * - 0x17
     - ``MERGE_HITS``
     - R
     - 0
     - records merged into a pending record, over all four banks
   * - 0x2C to 0x37
     - snapshots
     - R
     - 0
     - copies of 0x0C to 0x17 taken by ``SNAPSHOT``

Tile registers
~~~~~~~~~~~~~~

Each tile has the same registers. Configuration registers (0x02 to 0x17)
are read by the banks at ``START`` and during the test. They can't change
during a test, because the top refuses such writes while capturing.

.. list-table::
   :header-rows: 1

   * - No.
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - W
     - 0
     - [0] start, [1] stop, [2] snapshot (pulses, driven by the top). A
       snapshot sent in the same ``CONTROL`` write as a stop leaves out up
       to the last two operations of each bank.
   * - 0x01
     - ``STATUS``
     - R
     - 0
     - [3:0] bank running, [4] hold, [5] busy (``tile_busy``, one cycle
       behind its conditions), [9:8] ``tile_id``
   * - 0x02
     - ``ALGORITHM``
     - RW
     - 0
     - [3:0] algorithm number (see `Algorithms`_)
   * - 0x03
     - ``BACKGROUNDS``
     - RW
     - 0x01
     - [6:0] set of data backgrounds to run
   * - 0x04
     - ``BANK_ENABLE``
     - RW
     - 0xF
     - [3:0] banks that run
   * - 0x05
     - ``MODE``
     - RW
     - 0
     - [0] forced fail, [1] force only reads at even addresses, [2] loop
   * - 0x06
     - ``WINDOW_ADDRESS``
     - RW
     - 0xFF00
     - [7:0] lowest and [15:8] highest address kept
   * - 0x07
     - ``WINDOW_ELEMENT``
     - RW
     - 0xF0
     - [3:0] lowest and [7:4] highest element kept
   * - 0x08
     - ``PROGRAM_LENGTH``
     - RW
     - 0
     - [3:0] elements in the programmable list, 0 to 8 (above 8 reads as 8)
   * - 0x10 + e
     - ``PROGRAM_ELEMENT`` e
     - RW
     - 0
     - element e of the programmable list (see `Programmable list`_)
   * - 0x20
     - ``STALL_CYCLES``
     - R
     - 0
     - cycles with hold asserted while a bank is running
   * - 0x21 + b
     - ``BANK_OPERATIONS`` b
     - R
     - 0
     - operations issued by bank b
   * - 0x25 + b
     - ``BANK_ACTIVE_CYCLES`` b
     - R
     - 0
     - cycles in which bank b was running and hold was low
   * - 0x30 to 0x38
     - snapshots
     - R
     - 0
     - copies of 0x20 to 0x28 taken by ``SNAPSHOT``

Tile counters are cleared by the start pulse, and the snapshot registers
keep their values. A sound tile issues one
operation in every cycle counted by ``BANK_ACTIVE_CYCLES``, so the two
counts of a bank are equal.

Commands
--------

``START`` is refused with ``BUSY`` while capturing. Otherwise it clears the
capture pointers, their flags, the drop counts and the top counters, but
not their snapshots, sends
the start pulse to all four tiles on one ``clk_bist`` cycle and answers
``OK``. Each tile then clears its counters, and every enabled bank runs the
configured algorithm over every selected background.

``STOP`` sends the stop pulse to all four tiles and answers ``OK``, also
when nothing runs. Each bank issues no operation after the cycle in which
the pulse arrives. Reads already issued complete, and their records are
delivered and captured.

``SNAPSHOT`` copies the top counters and the counters of all four tiles
into their snapshot registers. The tiles copy one cycle after the top.

``WRITE`` to a tile register or to ``CAPTURE_MODE`` is refused with
``BUSY`` while capturing. Reads are served at any time.

``UNLOAD`` is refused with ``BUSY`` while capturing. Otherwise it reads
``count`` entries of the capture bank starting at ``first``, wrapping from
255 to 0. An entry not written since the last ``START`` returns undefined
data. Each word is read from the capture SRAM on its own and registered
beside the SRAM before it enters the unload FIFO, one word at a time and
only while the FIFO has room, so a word reaches the FIFO four ``clk_bist``
cycles after its read is issued, one cycle later than in release 3.0. The
order of the words is unchanged.

Algorithms
----------

Each bank runs, for every background selected in ``BACKGROUNDS`` in
increasing order, every element of the algorithm in order. An element
visits every address of the bank in its order, and at each address it
issues its operations one per cycle. ``r0`` reads and expects the
background, ``r1`` its complement, ``w0`` writes the background and ``w1``
its complement. Elements written here as "either order" run upward.

.. list-table:: Stored algorithms (March notation as in the programmable-BIST thesis by Nguyen Minh Dung, section 1.3.2)
   :header-rows: 1

   * - No.
     - Name
     - Elements
   * - 0
     - MATS
     - ⇕(w0) ⇕(r0,w1) ⇕(r1)
   * - 1
     - MATS+
     - ⇕(w0) ⇑(r0,w1) ⇓(r1,w0)
   * - 2
     - MATS++
     - ⇕(w0) ⇑(r0,w1) ⇓(r1,w0,r0)
   * - 3
     - March X
     - ⇕(w0) ⇑(r0,w1) ⇓(r1,w0) ⇕(r0)
   * - 4
     - March Y
     - ⇕(w0) ⇑(r0,w1,r1) ⇓(r1,w0,r0) ⇕(r0)
   * - 5
     - March C-
     - ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)
   * - 6
     - March A
     - ⇕(w0) ⇑(r0,w1,w0,w1) ⇑(r1,w0,w1) ⇓(r1,w0,w1,w0) ⇓(r0,w1,w0)
   * - 7
     - March B
     - ⇕(w0) ⇑(r0,w1,r1,w0,r0,w1) ⇑(r1,w0,w1) ⇓(r1,w0,w1,w0) ⇓(r0,w1,w0)
   * - 8
     - programmable
     - the programmable list
   * - 9 to 15
     - reserved
     - no operation; every bank finishes at once

Elements are numbered from 0 and operations within an element from 0. A
bank of N words runs N x (operations of the algorithm) operations per
background. With ``loop`` set, a bank that finishes starts again at element
0 of its first background on the next cycle, and runs until ``STOP``.
A bank with nothing to run (a reserved algorithm, an empty list or an
empty background set) finishes at once, also with ``loop`` set.
Element, background and algorithm changes cost no cycle.

Programmable list
~~~~~~~~~~~~~~~~~

.. list-table:: ``PROGRAM_ELEMENT`` e
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - order: 0 up (address 0 first), 1 down
   * - [3:1]
     - operations in the element, minus one
   * - [5:4] + 2i
     - operation i: 0 ``r0``, 1 ``r1``, 2 ``w0``, 3 ``w1``

Example: March X as a programmable list is ``PROGRAM_LENGTH`` 4 with
elements 0x0020 (⇑ w0), 0x00C2 (⇑ r0,w1), 0x0093 (⇓ r1,w0) and 0x0000 (⇑ r0).

Data backgrounds
~~~~~~~~~~~~~~~~

The word-oriented backgrounds of a W-bit word are the solid background and
the log2(W) stripe backgrounds (the data-background generator chapter of
the memory BIST thesis by Le Hai Anh). Background 0 is all zeros.
Background k (1 to log2(W)) sets bit i to bit k-1 of i, so background 1 is
0xAAAA...AAAA and background 6 is 0xFFFFFFFF00000000. The 256x32 SRAM of bank
3 has backgrounds 0 to 5 only and skips background 6. A bank whose selected
set is empty finishes at once. The record's background field is k.

Forced fail
~~~~~~~~~~~

With ``MODE`` [0] set, a read is forced to fail by XORing its expected word
with a force pattern. With ``MODE`` [1] set only reads at even addresses are
forced, otherwise every read. Each bank alternates its pattern between
0x5555...5555 and 0xAAAA...AAAA on each forced read. At the start pulse
banks 0 and 2 begin with 0x5555...5555 and banks 1 and 3 with
0xAAAA...AAAA. A good SRAM therefore gives a fail vector equal to the
pattern (the low 32 bits for bank 3), which toggles every bit on each
forced read of the bank.

Capture window
~~~~~~~~~~~~~~

A failing read makes a record only if its address lies within
``WINDOW_ADDRESS`` and its element within ``WINDOW_ELEMENT`` (both bounds
inclusive). Records outside the window are dropped in the tile and counted
nowhere.

Tile ports (``mbist_tile``)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_bist``
     - in
     - 1
     - clock
   * - ``rst_bist_n``
     - in
     - 1
     - reset, synchronous to ``clk_bist`` at this port, registered twice
       inside; an access sent in the cycle in which it rises, or in the
       next one, is ignored
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains
   * - ``tile_id``
     - in
     - 2
     - tile number, tied at the top (``u_tile_t`` gets t)
   * - ``cfg_valid``
     - in
     - 1
     - register access in this cycle
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 8
     - register number
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, zero when ``cfg_rvalid`` is low
   * - ``cfg_rvalid``
     - out
     - 1
     - high for one cycle, exactly two cycles after the read request
   * - ``rec_valid``
     - out
     - 1
     - a record is offered on ``rec_data``
   * - ``rec_data``
     - out
     - 128
     - fail record
   * - ``rec_ready``
     - in
     - 1
     - the top can take records (registered in the tile)
   * - ``tile_busy``
     - out
     - 1
     - a bank runs, a read is in flight, a FIFO holds a record or
       ``rec_valid`` is high; registered, so one cycle behind these
       conditions; after a start written in cycle n that runs a bank, high
       from cycle n+4

Every input is registered on entry and every output comes from a flip-flop.
A register write sent in cycle n is in effect from cycle n+2. A read sent
in cycle n returns the register as it stands in cycle n+1. The top sends
at most one access per cycle to a tile.

Record link
~~~~~~~~~~~

The tile registers ``rec_ready`` and uses only that copy. A record moves in
each cycle in which ``rec_valid`` is high and the tile's registered copy of
``rec_ready`` is high. The top drives ``rec_ready`` from a register that is
high while its input buffer for that tile holds at most one record. Up to
two records can therefore still arrive after ``rec_ready`` falls, and the
four-entry input buffer takes them. While ``rec_valid`` is high and the
record has not moved, ``rec_data`` holds.

Each tile picks among its four bank FIFOs round-robin, one record per
cycle. Records of one bank leave the tile in the order of their reads.

Fail record
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [127:126]
     - tile
     - ``tile_id``
   * - [125:124]
     - bank
     - 0 to 3
   * - [123:116]
     - address
     - word address (bit 7 is zero for bank 2)
   * - [115:112]
     - algorithm
     - ``ALGORITHM`` at the read
   * - [111:108]
     - element
     - element number
   * - [107:105]
     - operation
     - operation number within the element
   * - [104:102]
     - background
     - background number
   * - [101:96]
     - merge count
     - 0 from the tile, plus one for each record merged in, up to 63
   * - [95:64]
     - operation stamp
     - the bank's ``BANK_OPERATIONS`` count before the failing read
   * - [63:0]
     - fail vector
     - read data XOR expected word (bits 63:32 zero for bank 3)

The key of a record is {tile, bank, address}, 12 bits.

Overflow and hold
-----------------

Each bank FIFO holds ``FIFO_DEPTH`` records (10 as built). A bank reserves a
FIFO entry for every read it issues and frees it when the read makes no
record or when the record leaves the FIFO. The tile asserts hold while any
bank's reserved count is at least ``FIFO_DEPTH`` - 2. From the read that
reaches that mark, at most two more reads of a bank issue before the hold
takes effect, so a FIFO is never written while full. While hold is asserted
no bank issues, and ``STALL_CYCLES`` counts the cycles. A read that fails
alone raises no hold.

Crossbar and merge buffers
--------------------------

A record from tile t with bank b and address a goes to capture bank
``t XOR h``, where h is the XOR of the five 2-bit groups of {b, a}
(b, a[7:6], a[5:4], a[3:2] and a[1:0]). For fixed bank and address the four
tiles therefore reach four different capture banks.

Each capture bank takes at most one record per cycle. When the heads of
several input buffers go to one capture bank, the bank grants them
round-robin and the others wait in their buffers. Records of one tile to
one capture bank keep their order. The order between tiles is free.

Each capture bank has a merge buffer of four entries. For each record that
arrives:

- If a pending entry has the same key, the fail vector is ORed into it and
  its merge count rises by one (stopping at 63). All other fields keep the
  first record's values.
- Otherwise the record takes a free entry. If none is free, the oldest
  entry is written to the capture SRAM in that cycle and the record takes
  its place.

An entry is also written out 64 cycles after it was taken. A record that
hits an entry in the cycle that entry is written out is merged into the copy
that is written. At most one entry per bank is written per cycle. A write
on a full buffer goes first, then age, oldest first. During a test, idle
cycles alone write nothing out, so repeats of a key up to 64 cycles apart
merge into one record. The order of records in a capture bank is the order
in which entries are written out.

Capture activity
----------------

The top is capturing from an accepted ``START`` until the record path is
empty and the merge buffers have been flushed. The record path is empty
when no tile reports ``tile_busy`` and every input buffer, crossbar
register and merge input register is empty, and it is not judged in the
first 8 cycles after the start pulse. The merge buffers then write out
their entries, oldest first, one per cycle per bank. A test that ends by
itself and a test ended by ``STOP`` behave alike. ``TOP_STATUS`` [0] shows
the state.

Capture banks
-------------

Each capture bank logs up to 256 records in a 256x128 SRAM at the entry
given by its pointer, which then advances. When the 256th entry has been
written, a bank in stop mode drops further records and counts them, and a
bank in wrap mode goes on at entry 0 and sets its wrapped flag.

``TOP_STATUS`` [2] is 1 while the full flag of any bank is set
(``CAPTURE_POINTER`` [8]), and [3] while the wrapped flag of any bank is
set (``CAPTURE_POINTER`` [9]), so a single read tells the host whether a
bank has filled. Both are 0 after reset and are cleared with the flags by
``START``. The flags keep their value until ``START`` or ``rst_bist_n``; a
write of ``CAPTURE_MODE`` leaves them.

``TOP_STATUS`` [8] is set when a bank in stop mode drops a record, on the
same clock edge as the ``CAPTURE_DROPS`` counter that counts the drop, and
it stays set until the next accepted ``START`` or ``rst_bist_n``. A
``START`` or reset in the cycle that would set it wins, as it does for the
counter. While no drop counter has wrapped, [8] is therefore 1 in exactly
those cycles in which some ``CAPTURE_DROPS`` c is non-zero, and one read
tells the host whether records were lost. A bank in wrap mode never drops
and never sets [8]. Bits [31:9] read 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_host_n`` alone
     - The packet engine, both sides of both crossings, the unload reader
       and any request in service are cleared. A request that has not yet
       reached its register has no effect. ``host_in_ready`` and
       ``host_out_valid`` are low. A running test, the configuration and
       the captured records are kept.
   * - ``rst_bist_n`` alone
     - Every test stops. Tiles, FIFOs, links, input buffers, merge buffers,
       capture pointers, counters and configuration return to their reset
       values. Entries already written to the capture SRAMs are kept. Both
       sides of both crossings are cleared. The engine stays up and answers
       every command with status ``RESET`` and length 0. An ``UNLOAD``
       response under way is completed as under `Packets`_.
   * - both
     - everything is cleared

A reset is caught asynchronously, so a pulse of any length has the full
effect, and it takes effect in its domain on the second rising edge after
the reset input falls. Until then ``host_in_ready`` and ``host_out_valid``
keep their values and a word can still move. Both sides of each crossing
stay in reset until both domains are out of reset, and the ``clk_bist``
side leaves reset only after it has seen the ``clk_host`` side do so.

After ``rst_host_n`` rises, the engine takes the first header at the latest
on the fifth rising edge of ``clk_host``. It waits for the ``clk_bist``
side instead of answering ``RESET`` in that time. After ``rst_bist_n``
rises, commands are answered with ``RESET`` until the ``clk_bist`` side is
out of reset, which takes at most 8 ``clk_bist`` cycles plus 4
``clk_host`` cycles.

Throughput figures
------------------

With all four tiles running March C- on one background, forced fail on even
addresses and ``loop`` set (the power-virus configuration), every bank
issues an operation in each cycle in which it runs and is not held, and the
merge buffers accept four records in every cycle in which all four input
buffers hold one. The testbench reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Required
   * - ``bank_ops_per_kcycle``
     - lowest over the 16 banks of 1000 x ``BANK_OPERATIONS`` /
       ``BANK_ACTIVE_CYCLES``
     - 1000
   * - ``records_per_kcycle``
     - 1000 x ``FULL_RECORDS`` / ``FULL_CYCLES``
     - 4000
