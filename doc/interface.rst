Option series index interface
=============================

This is what the index shows at its top-level ports and registers. The
behaviour behind it is in the specification (doc/specification.rst).

Ports
-----

.. list-table:: Top-level ports of ``sidx_top``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.475 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``beat_valid``
     - in
     - 1
     - clk
     - a beat is offered
   * - ``beat_ready``
     - out
     - 1
     - clk
     - the index takes the beat at this edge if ``beat_valid`` is high
   * - ``beat_data``
     - in
     - 512
     - clk
     - beat bytes, byte ``i`` in bits ``8*i+7:8*i``
   * - ``beat_msg_valid``
     - in
     - 4
     - clk
     - slot ``s`` holds a message
   * - ``beat_msg_offset``
     - in
     - 24
     - clk
     - byte offset of slot ``s`` in bits ``6*s+5:6*s``
   * - ``beat_msg_type``
     - in
     - 8
     - clk
     - type of slot ``s`` in bits ``2*s+1:2*s``
   * - ``res_valid``
     - out
     - 4
     - clk
     - lane ``s`` carries a result
   * - ``res_hit``
     - out
     - 4
     - clk
     - hit or accepted
   * - ``res_id``
     - out
     - 56
     - clk
     - ID of lane ``s`` in bits ``14*s+13:14*s``
   * - ``res_seq``
     - out
     - 64
     - clk
     - sequence tag of lane ``s`` in bits ``16*s+15:16*s``
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - write (1) or read (0)
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable; low in functional and BIST modes
   * - ``scan_in``
     - in
     - 200
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 200
     - clk
     - scan chain outputs, defined only while ``scan_en`` is high

The data outputs ``res_hit``, ``res_id`` and ``res_seq`` of a lane are
defined only while its bit of ``res_valid`` is high, and may be unknown after a
reset until the lane first carries a result. ``scan_out`` follows the last
flip-flop of each chain, which has no reset, so it is defined only in shift
mode. The control outputs ``beat_ready``, ``res_valid`` and ``reg_ack`` are
known from the reset on, and ``reg_rdata`` while ``reg_ack`` is high.

A beat transfer happens at a rising edge of ``clk`` with ``beat_valid`` and
``beat_ready`` both high. ``beat_ready`` does not depend on ``beat_valid`` in
the same cycle. The core logic resets synchronously through a two-flop
synchronizer, so from the third rising edge of ``clk`` after ``rst_n`` falls,
and until the tables are clear after ``rst_n`` rises, ``beat_ready`` is low and
``res_valid`` is zero. A beat taken in the two edges before that is dropped
with the rest of the traffic in flight. The same holds for ``reg_rst_n`` and
``reg_ack`` on ``reg_clk``.

Register handshake
------------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until ``reg_ack`` is high. It then drops ``reg_req``, and
the index drops ``reg_ack``. A new request may start once ``reg_ack`` is low.
``reg_rdata`` is valid while ``reg_ack`` is high after a read, and is zero after
a write. While either ``reg_rst_n`` or the core reset is in effect, ``reg_ack``
stays low; a request held across the end of a core reset completes after it.
Such a request is performed after the reset even if the core had performed it
before, so a write held across a core reset can act twice.
Accesses are taken one at a time, so two accesses never meet on one register.

Registers
---------

Unlisted addresses read as zero and ignore writes. Writes to read-only
registers are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x53494458
   * - 0x0004
     - CONTROL
     - WO, reads 0
     - bit 0 BIST_START, bit 1 CLEAR, bit 2 COUNTERS_CLEAR; each acts when written as 1
   * - 0x0008
     - STATUS
     - RO
     - bit 0 READY, bit 1 CLEAR_BUSY, bit 2 BIST_BUSY, bit 3 BIST_DONE, bit 4 BIST_FAIL, bits 9:5 BIST_FAIL of composer, slice 0, slice 1, slice 2, slice 3
   * - 0x000C
     - ROOTS
     - RO
     - underlying IDs handed out since the last clear (0 to 1,024)
   * - 0x0010
     - SERIES_NEXT
     - RO
     - next new series ID (0 to 16,384)
   * - 0x0014
     - SERIES_RETURNED
     - RO
     - returned series IDs waiting for reuse
   * - 0x0018
     - STASH
     - RO
     - roots in the stash now
   * - 0x0020
     - LOOKUPS
     - RO
     - lookup results sent
   * - 0x0024
     - HITS
     - RO
     - lookup results with hit
   * - 0x0028
     - CONFLICTS
     - RO
     - cycles in which a wait point held a message for a bank, macro or port, counted once per wait point
   * - 0x002C
     - CORRECTED
     - RO
     - reads that corrected a single-bit error in a root or strike word
   * - 0x0030
     - UNCORRECTED
     - RO
     - reads that found a double error
   * - 0x0034
     - PARITY
     - RO
     - expiry reads that found a field with bad parity
   * - 0x0038
     - REFUSED
     - RO
     - definition results with hit 0
   * - 0x003C
     - NONASCII
     - RO
     - messages whose root had a byte above 0x7F

Counters are 32 bits and wrap. They are zeroed by a core reset and by
COUNTERS_CLEAR, not by CLEAR or a BIST run.

STATUS.READY is high when beats are accepted: the tables are clear and no BIST
run or clear is under way. BIST_DONE and the fail bits hold the last run's
result until the next BIST_START. BIST_FAIL is the OR of the five partition
bits.

Where requests meet
-------------------

* BIST_START or CLEAR written while a BIST run or a clear is under way is
  ignored.
* BIST_START and CLEAR written together start a BIST run, which clears the
  tables at its end.
* A beat offered during a BIST run or a clear waits, because ``beat_ready`` is
  low; messages accepted before the write complete normally first.
* COUNTERS_CLEAR in the same cycle as a counted event: the counter reads zero
  afterwards (the clear wins).
* Two definitions of the same new key in one beat: the older slot inserts it,
  the younger is answered as already present, with the same ID.
* Definitions of different series in flight together: their series IDs are
  unique, and their order is free.
