Option series index interface
=============================

The index has a beat port on the west edge, four result lanes on the east
edge, and a register port, the resets and the scan ports on the south edge.
The beat and result ports run on the core clock ``clk``, and the register port
on its own ``reg_clk``. This document gives what is seen at the ports of
``sidx_top``. The behaviour behind it is given in the Option series index
specification, which also lists the ports of the partitions (section
Partitions).

Ports
-----

.. list-table:: Ports of ``sidx_top``
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.475 GHz (677.9 ps), 5 ns in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``beat_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``beat_ready``
     - out
     - 1
     - ``clk``
     - the index takes the beat at this edge if ``beat_valid`` is high
   * - ``beat_data``
     - in
     - 512
     - ``clk``
     - beat bytes, byte ``i`` in bits ``8*i+7:8*i``
   * - ``beat_msg_valid``
     - in
     - 4
     - ``clk``
     - slot ``s`` holds a message
   * - ``beat_msg_offset``
     - in
     - 24
     - ``clk``
     - byte offset of the record of slot ``s`` in bits ``6*s+5:6*s``
   * - ``beat_msg_type``
     - in
     - 8
     - ``clk``
     - message type of slot ``s`` in bits ``2*s+1:2*s``
   * - ``res_valid``
     - out
     - 4
     - ``clk``
     - lane ``s`` carries the result of slot ``s``
   * - ``res_hit``
     - out
     - 4
     - ``clk``
     - hit of lookup, or definition accepted, in bit ``s``
   * - ``res_id``
     - out
     - 56
     - ``clk``
     - ID of lane ``s`` in bits ``14*s+13:14*s``
   * - ``res_seq``
     - out
     - 64
     - ``clk``
     - sequence tag of lane ``s`` in bits ``16*s+15:16*s``
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz (4 ns), asynchronous to ``clk``, 5 ns in shift
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - write (1) or read (0)
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, of which bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high, and zero after a write
   * - ``scan_en``
     - in
     - 1
     - static
     - high in the shift mode, low in the func and bist modes
   * - ``scan_in``
     - in
     - 200
     - ``clk``, ``reg_clk``
     - scan chain inputs, bit 199 on ``reg_clk`` and the others on ``clk``
   * - ``scan_out``
     - out
     - 200
     - ``clk``, ``reg_clk``
     - scan chain outputs, clocked as ``scan_in``, defined only while ``scan_en`` is high

The chains behind the scan ports are listed in BIST and scan (section
Scan).

Every output is driven from a register. ``beat_ready``, ``res_valid`` and
``reg_ack`` are known from the reset on. The data outputs ``res_hit``,
``res_id`` and ``res_seq`` of a lane are defined only while its bit of
``res_valid`` is high, and may be unknown after a reset until the lane first
carries a result. ``reg_rdata`` is defined while ``reg_ack`` is high.

Resets
------

Both resets are asynchronous at the pins and act through two-flop
synchronizers. The core logic is reset from the 24th rising edge of ``clk``
after ``rst_n`` falls, and runs again from the 24th rising edge after
``rst_n`` rises. ``rst_n`` may be held low for as few as three rising edges.
From the edge at which the reset acts until the tables are clear after it,
``beat_ready`` is low and ``res_valid`` is zero. A beat whose result has not
left by that edge is dropped with the rest of the traffic in flight, and
produces no result. The clear after a reset writes 256 rows, and
STATUS.CLEAR_BUSY is high while it runs.

The core reset acts 21 cycles after its synchronizer so that the register
port learns of it first. ``reg_ack`` does not rise from the edge at which the
core reset acts until the reset has ended, and an acknowledge that is already
high then stays high until ``reg_req`` falls. The port learns of the reset
within three ``reg_clk`` periods, so this holds for a ``reg_clk`` period of up
to 4.5 ns.

``reg_rst_n`` acts on ``reg_clk`` from the third rising edge after it falls.
It resets only the register port, so that traffic goes on and no register
changes. While it is in effect ``reg_ack`` stays low, and the access under way
is abandoned. A request still held when the register port reset ends is
performed as a new access, so a write can act twice.

Beat port
---------

A beat is taken at a rising edge of ``clk`` with ``beat_valid`` and
``beat_ready`` both high. The record format of a message and its key are given
in the Option series index specification (section Messages). A beat with no
valid slot is taken, produces no result and takes no issue cycle.

``beat_ready`` is a register and does not depend on ``beat_valid`` in the same
cycle. It is low:

* during a reset and the clear after it, a BIST run and a clear,
* while the composer's beat FIFO or the reorder buffer has no room,
* in the cycle after a beat of three or four valid slots was taken.

The last holds because the composer issues at most ``LANES`` (two) messages a
cycle, so such a beat takes two issue cycles. A stream of four-message beats
is therefore taken every other cycle.

Results
-------

Every beat with at least one valid slot produces exactly one result cycle, in
which ``res_valid`` equals the beat's ``beat_msg_valid``, and lane ``s``
carries the result of slot ``s``. Results leave in the order in which their
beats were taken. The result ports have no flow control.

.. list-table:: Result of each message type
   :header-rows: 1

   * - Type (``beat_msg_type``)
     - ``res_hit``
     - ``res_id``
   * - 0, lookup
     - 1 if the whole key is in the index
     - the series ID, or 0 on a miss
   * - 1, root definition
     - 1 if the root was inserted or was already present
     - underlying ID in bits 9:0 with bits 13:10 zero, or 0 if refused
   * - 2, expiry definition
     - 1 if the expiry was inserted or was already present
     - underlying ID in bits 13:4 and the expiry's field index in bits 3:0, or 0 if refused
   * - 3, series definition
     - 1 if the series was inserted or was already present
     - the series ID, or 0 if refused

``res_seq`` returns bytes 12 and 13 of the record, little-endian, for every
type. A definition of a key already present is answered with the existing ID
and changes nothing. A lookup whose root is not 7-bit ASCII or whose expiry is
zero answers miss. A definition is refused (``res_hit`` 0, ``res_id`` 0) when:

* its root is not 7-bit ASCII, or, for an expiry or series, its expiry is zero,
* root: all 1,024 underlying IDs are taken, or both its slots and the stash
  are full after the relocation engine has run out of moves,
* expiry: its root is not present, or all 16 fields of the underlying's
  expiry row hold other expiries,
* series: its root or its expiry is not present, all eight candidate entries
  hold other series, or all 16,384 series IDs are in use (also when the series
  is present).

A beat that meets no conflict has its results sampled by the receiver 16
rising edges after the edge that took it when it holds one or two messages,
and 17 edges after when it holds three or four. The limit is 17.

Register handshake
------------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until ``reg_ack`` is high. It then drops ``reg_req``,
and the index drops ``reg_ack``. A new request may start once ``reg_ack`` is
low. The request is carried into the core through a two-flop synchronizer,
performed at one core edge, and acknowledged back through another.
``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low.

A request that is not acknowledged before the core reset acts completes after
the reset has ended. It is performed after the reset even if the core had
performed it before, so it returns the value after the reset (ROOTS reads 0,
for example), and a write held across a core reset can act twice. A request
acknowledged before the reset acts was performed before it.

Registers
---------

Registers are 32 bits at word addresses. Unlisted addresses, including
0x001C and every address from 0x0040 up, read as zero and ignore writes.
Writes to read-only registers are ignored. The reset column gives the value
after a core reset, and a register port reset changes no register.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 17 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x53494458
     - constant
   * - 0x0004
     - CONTROL
     - WO
     - reads 0
     - control bits, below
   * - 0x0008
     - STATUS
     - RO
     - 0x00000002, then 0x00000001
     - status bits, below
   * - 0x000C
     - ROOTS
     - RO
     - 0
     - bits 10:0, roots inserted since the last clear (0 to 1,024)
   * - 0x0010
     - SERIES_NEXT
     - RO
     - 0
     - bits 14:0, the next new series ID (0 to 16,384)
   * - 0x0014
     - SERIES_RETURNED
     - RO
     - 0
     - bits 6:0, returned series IDs waiting for reuse (0 to 64)
   * - 0x0018
     - STASH
     - RO
     - 0
     - bits 4:0, roots in the stash (0 to 24)
   * - 0x0020
     - LOOKUPS
     - RO
     - 0
     - lookup results sent
   * - 0x0024
     - HITS
     - RO
     - 0
     - lookup results with hit
   * - 0x0028
     - CONFLICTS
     - RO
     - 0
     - cycles in which a wait point held a message, once per wait point
   * - 0x002C
     - CORRECTED
     - RO
     - 0
     - messages and relocation steps whose root or strike read corrected a single-bit error
   * - 0x0030
     - UNCORRECTED
     - RO
     - 0
     - messages and relocation steps whose root or strike read found a double error
   * - 0x0034
     - PARITY
     - RO
     - 0
     - messages whose expiry read found a field with bad parity
   * - 0x0038
     - REFUSED
     - RO
     - 0
     - definition results with ``res_hit`` 0
   * - 0x003C
     - NONASCII
     - RO
     - 0
     - messages of any type whose root has a byte above 0x7F

Unused high bits of every register read as zero. ROOTS, SERIES_NEXT,
SERIES_RETURNED and STASH are zeroed by every clear (after a reset, after a
BIST run and by CLEAR). STASH comes from the composer through four registers,
so it shows the stash a few cycles late.

The counters (0x0020 to 0x003C) are 32 bits and wrap. A core reset and
COUNTERS_CLEAR zero them, and CLEAR and a BIST run do not. Each counter adds
every event of a cycle, for example up to four lookups in one result cycle.
CONFLICTS counts at three wait points. The composer's issue counts when a
root bank is in use that cycle, reserved for a write, held in the cycle
after a root definition or relocation step, or given to a relocation step
while the stash is held. The crossbar counts when a slice's
port is taken that cycle or the slice has no credit. Each slice's issue counts
when an expiry macro or strike bank is reserved for a write or its strike unit
holds a series definition. A message that waits in the composer for a later
issue cycle of its beat or for crossbar credits, a root definition that waits
for the stash hold, and a message that waits at the crossbar for room for
series definitions are not counted.

.. list-table:: CONTROL (0x0004)
   :header-rows: 1

   * - Bit
     - Name
     - Action when written as 1
   * - 0
     - BIST_START
     - start a BIST run, which ends with a clear
   * - 1
     - CLEAR
     - clear the tables, the stash, the allocator, the reorder buffer and every FIFO
   * - 2
     - COUNTERS_CLEAR
     - zero the counters

Bits 31:3 are ignored. A read of CONTROL returns 0.

.. list-table:: STATUS (0x0008)
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - READY
     - no reset clear, clear or BIST run under way (``beat_ready`` may still drop for flow control)
   * - 1
     - CLEAR_BUSY
     - a clear is under way (after a reset, after a BIST run, or on CLEAR)
   * - 2
     - BIST_BUSY
     - a BIST run is under way, from the write until beats are taken again
   * - 3
     - BIST_DONE
     - the last BIST run has ended
   * - 4
     - BIST_FAIL
     - OR of bits 9:5
   * - 5
     - fail, composer
     - a root macro failed in the last run
   * - 6 to 9
     - fail, slices 0 to 3
     - a macro of slice ``n`` (bit ``6 + n``) failed in the last run

Bits 31:10 read as zero. BIST_DONE and the fail bits are cleared by a
BIST_START that starts a run and by a core reset, and are set together at the
end of the March. The BIST run and its timing are given in BIST and scan
(section Memory BIST).

Where requests meet
-------------------

Messages of one key, and messages that depend on an earlier definition of the
same root, see the effect of every definition taken before them, in beat order
and in slot order within a beat. Register accesses are taken one at a time, so
two accesses never meet on one register.

.. list-table:: Meeting requests and their outcome
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - lookups of one key in one beat
     - the same answer on every lane
   * - a definition and a lookup of its key in a younger slot of the same beat
     - the lookup sees the definition (hit, with the ID the definition returns)
   * - a lookup and a definition of its key in a younger slot of the same beat
     - the lookup answers as the tables stood before the definition
   * - a definition and a lookup of its key in any later beat, from the next cycle on
     - the lookup sees the definition
   * - two definitions of the same new key, in one beat or in beats one or more cycles apart
     - the older inserts it, the younger is answered as already present with the same ID
   * - a root definition and an expiry or series definition of that root behind it, in one beat or later
     - the younger sees the root, and likewise a series behind the definition of its expiry
   * - root definitions of different new roots
     - underlying IDs in the order the roots are taken, slot order within a beat
   * - expiry definitions of different expiries of one underlying
     - fields in the order they are taken, lowest index first, and the 17th is refused
   * - series definitions of different series in flight together
     - unique series IDs, in a free order
   * - series definitions of different series on the same eight candidate entries
     - entries in the order the definitions are taken, and the 9th is refused
   * - messages of one root bank, one slice, one expiry macro or one strike bank in the same cycle, or behind a write reserved there
     - the younger waits, counted in CONFLICTS, and results and order are unchanged while latency grows
   * - a correction write-back and an insert into the same row
     - the write-back is dropped, and in a strike row the insert's write carries the corrected row
   * - a register read during traffic
     - the value at one core edge, and traffic is not disturbed
   * - COUNTERS_CLEAR during traffic
     - every counter reads zero afterwards, and events still on their way to the counters when the clear acts are dropped
   * - CLEAR during traffic
     - no beat is taken once ``reg_ack`` of the write is high, beats taken before complete against the tables as they stood, and then the tables are cleared and beats are taken again
   * - BIST_START during traffic
     - as CLEAR, with the BIST run before the clear
   * - BIST_START or CLEAR during a BIST run or a clear, including the clear after a reset
     - ignored
   * - BIST_START and CLEAR in one write
     - a BIST run
   * - COUNTERS_CLEAR with BIST_START or CLEAR
     - both act
   * - a beat offered while ``beat_ready`` is low
     - it waits, and is taken at the first edge with ``beat_ready`` high
   * - core reset during traffic, a clear or a BIST run
     - everything in flight is dropped without a result, the run ends, STATUS and the counters take their reset values, and the tables are cleared
   * - register port reset during an access
     - the access is abandoned and traffic goes on, and a write whose core side had acted stays done
