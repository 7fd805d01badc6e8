Option series index specification
=================================

The option series index turns each message of the market data feed into a
14-bit series ID. A 512-bit beat from the feed receive unit carries up to four
messages. The key composer partition (``sidx_composer``) extracts a 91-bit key
from each message and resolves the root symbol to a 10-bit underlying ID in
its root table. A crossbar in the top (``sidx_top``) steers each key to one of
four index slices (``sidx_slice``), chosen by the underlying ID. The slice
finds the expiry in the underlying's expiry row and then the series in its
strike table. The top restores beat order and drives the results on four
result lanes at the east edge. Definition messages on the same stream insert
roots, expiries and series.

The core clock ``clk`` runs at 1.475 GHz (677.9 ps). The register port runs on
its own asynchronous ``reg_clk`` at 250 MHz. The ports and registers seen
from outside are given in the Option series index interface, and memory BIST
and scan in BIST and scan. This document states the behaviour and the
implementation.

Sizing parameters
-----------------

``LANES`` is the number of messages that the composer issues per cycle, and
a slice has ``PORTS = (LANES + 1) / 2`` request ports. Both are constants of
the package ``sidx_pkg``, so that no partition is instantiated with a
parameter override. ``LANES`` is 2, so each slice has one request port. The
beat port still carries up to four messages, and there are always four result
lanes, one per message slot.

The requirements plan four lanes and accept two to four, and the lane count is
the one whose design comes nearest to 280,000 cells in trial synthesis. Every
level was synthesized at each count with only ``LANES`` changed (run record
Lane count). The cells include the SRAM macros and exclude scan, taps and
repair.

.. list-table:: Synthesized cells by lane count
   :header-rows: 1

   * - ``LANES``
     - ``PORTS``
     - Synthesized cells (top, composer, four slices)
     - Over 280,000
   * - 2
     - 1
     - 303,268
     - 8.3%
   * - 3
     - 2
     - 372,316
     - 33.0%
   * - 4
     - 2
     - 383,004
     - 36.8%

Two lanes come nearest, so ``LANES`` is 2. Three lanes keep the slice of four
lanes, since it keeps two ports, and save only in the top and the composer.

Messages
--------

A beat is accepted on the rising edge of ``clk`` at which ``beat_valid`` and
``beat_ready`` are both high. Byte ``i`` of the beat is ``beat_data[8*i+7:8*i]``.
Slot ``s`` (0 to 3) holds a message when ``beat_msg_valid[s]`` is high. Its
record is the 16 bytes that start at byte ``beat_msg_offset[6*s+5:6*s]``, and
its type is ``beat_msg_type[2*s+1:2*s]``. Bytes beyond byte 63 read as zero,
which only an offset above 48 can reach. Records may overlap.

.. list-table:: Record layout (byte offsets within the record, multi-byte fields little-endian)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 5
     - root symbol, character 0 first, ASCII, padded with spaces
   * - 6 to 7
     - expiry, a day number in bits 14:0 (bit 15 is ignored)
   * - 8 to 11
     - strike in thousandths in bits 26:0, and put (1) or call (0) in bit 31 (the rest is ignored)
   * - 12 to 13
     - sequence tag, returned with the result
   * - 14 to 15
     - ignored

.. list-table:: Message types
   :header-rows: 1

   * - Code
     - Type
   * - 0
     - lookup
   * - 1
     - root definition
   * - 2
     - expiry definition
   * - 3
     - series definition

The key is 91 bits, ``{root[47:0], expiry[14:0], strike[26:0], put}``, where
``root[8*i+7:8*i]`` is character ``i`` (character 0 in ``root[7:0]``). A root
whose six bytes are not all 7-bit ASCII (a byte with bit 7 set) is not looked
up. A lookup of such a root answers miss, a definition of it is refused,
and the NONASCII counter counts the message. An expiry of zero cannot be stored, so a lookup
with expiry zero answers miss and an expiry or series definition with expiry
zero is refused.

Results
-------

Every beat with at least one valid slot produces exactly one result cycle, in
which ``res_valid`` equals the beat's ``beat_msg_valid``. Lane ``s`` carries
the result of slot ``s``: ``res_hit[s]``, ``res_id[14*s+13:14*s]`` and
``res_seq[16*s+15:16*s]`` (the record's sequence tag). Beats with no valid slot
are accepted, produce nothing and take no issue cycle. Results leave in the order in which their
beats were accepted. The result ports have no flow control.

.. list-table:: Result of each message type
   :header-rows: 1

   * - Type
     - ``res_hit``
     - ``res_id``
   * - lookup
     - 1 if the whole key is in the index
     - the series ID, or 0 on a miss
   * - root definition
     - 1 if the root was inserted or was already present
     - the underlying ID in bits 9:0 (bits 13:10 zero), or 0 if refused
   * - expiry definition
     - 1 if the expiry was inserted or was already present
     - underlying ID in bits 13:4 and the expiry's field index in bits 3:0, or 0 if refused
   * - series definition
     - 1 if the series was inserted or was already present
     - the series ID, or 0 if refused

A definition of a key that is already present is answered as if it had been
inserted, with the existing ID. It changes nothing.

A definition is refused (``res_hit`` 0, ``res_id`` 0) when:

* its root is not 7-bit ASCII, or its expiry is zero (expiry and series),
* root: all 1,024 underlying IDs are taken, or both its slots are taken and the
  stash is full after the relocation engine has run out of moves,
* expiry: its root is not present, or all 16 fields of the underlying's expiry
  row hold other expiries,
* series: its root or its expiry is not present, all eight candidate entries
  hold other series, or all 16,384 series IDs are taken.

Latency and throughput
----------------------

A message that meets no conflict on its way has its result sampled by the
receiver 16 rising edges after the edge that accepted its beat when the beat
holds at most ``LANES`` (two) messages, and 17 edges after when it holds three
or four. The limit is 17. The composer issues at most ``LANES`` messages a
cycle, all of one beat, so a beat of three or four messages issues over two
cycles. Its later messages run one cycle behind, and the results of a beat
leave together.

``beat_ready`` is low in the cycle after a beat of three or four messages is
accepted, so that the next beat reaches the issue stage as that beat finishes
rather than a cycle behind it. Beats of three or four messages are then
accepted every other cycle, and beats of one or two messages every cycle.

The index sustains one message per lane per cycle, two messages a cycle, with
beats of four or of two messages, when the messages that issue in one cycle
use different root banks and different slices. A beat of one or three
messages leaves a lane unused in one of its issue cycles.

Underlying and series IDs
-------------------------

The top allocator hands out IDs, and IDs are never freed until the tables are
cleared (after reset, after a BIST run and by the CLEAR control bit).

Underlying IDs are handed out in order, so the n-th new root since the last
clear gets underlying ID n-1. Bits 1:0 of the underlying ID select the slice and bits
9:2 the underlying's expiry row within it.

A series definition takes a series ID as it crosses the crossbar. It takes
the oldest returned ID if any is waiting, and otherwise the next new one (0 to
16,383). A series
definition that the composer has already answered (missing root, expiry zero,
non-ASCII root) takes no ID. When no ID is left, a series definition is
refused at the crossbar, even if the series is present. ROOTS counts the roots
inserted since the last clear. When the
slice finds the series already present, or refuses it, it returns the ID it
was given. So series IDs of accepted definitions are unique, and after every
definition has been answered the IDs in use are exactly 0 to SERIES_NEXT-1
except the SERIES_RETURNED ones that wait for reuse. Among definitions in
flight at the same time the order of series IDs is free.

An expiry definition takes the first empty field (lowest index) of its row.

Ordering and forwarding
-----------------------

Every message of one key, and every message that depends on an earlier
definition (same root), uses the same root bank, the same slice and the same
expiry macro, and each wait point issues in beat order. Per-key order
therefore holds, and a message sees the effect of every definition accepted
before it. In
particular, an insert is visible to a lookup of the same key one cycle behind
it, and to a lookup in a younger slot of the same beat. Two definitions of the
same new key in one beat give the same ID, the second being answered as
already present.

Tables
------

Root table (composer)
~~~~~~~~~~~~~~~~~~~~~

Four banks of two ways of 256 rows, held in eight ``fakeram_256x64`` macros
(macro ``2*bank + way``), and a stash of 24 roots in flip-flops (section Root
stash and relocation). The bank comes
from one hash of the root and each way's row from its own hash. A root word is
a SEC-DED (64,57) codeword of these data bits:

.. list-table:: Root word data bits
   :header-rows: 1

   * - Bits
     - Field
   * - 41:0
     - root, 7 bits a character, character ``i`` in bits ``7*i+6:7*i``
   * - 51:42
     - underlying ID
   * - 52
     - valid
   * - 56:53
     - zero

Expiry table (slice)
~~~~~~~~~~~~~~~~~~~~

One 256-bit row per underlying of the slice, in four ``fakeram7_64x256``
macros. The row of an underlying is at address ``uid[9:4]`` of macro
``uid[3:2]``. Field ``f`` (0 to 15) is
bits ``16*f+15:16*f``: the expiry in bits 14:0 and a parity bit in bit 15 that
makes the 16 bits even. An all-zero field is empty. A field with bad parity is
never matched and is not empty. PARITY counts each message whose expiry read
found at least one field with bad parity. Messages that the composer answers
itself (a missing root, expiry zero, a non-ASCII root) read no expiry row.

Strike table (slice)
~~~~~~~~~~~~~~~~~~~~

Four banks of four ways of 256 rows, two entries a row, in sixteen
``fakeram_256x128`` macros (macro ``4*bank + way``). Entry 0 is bits 63:0 and
entry 1 bits 127:64 of the row. An entry is a SEC-DED (64,57) codeword of:

.. list-table:: Strike entry data bits
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - local underlying, ``uid[9:2]``
   * - 11:8
     - expiry field index
   * - 38:12
     - strike
   * - 39
     - put
   * - 53:40
     - series ID
   * - 54
     - valid
   * - 56:55
     - zero

The key's bank and one row per way come from hashes of the whole key. The
eight entries of those four rows are the key's candidates. A series
definition takes the first empty candidate, in order way 0 entry 0, way 0
entry 1, way 1 entry 0 and so on.

Hashes
~~~~~~

Every hash is linear over GF(2). Each bit is the parity of the input ANDed
with one mask. Bit ``j`` of a bank takes mask ``j``, and bit ``j`` of the row of
way ``w`` takes mask ``2+8*w+j``, of the root masks for the root hashes and of
the strike masks for the strike hashes. The masks come from the 64-bit xorshift generator
``s ^= s << 13; s ^= s >> 7; s ^= s << 17`` (all modulo 2^64), started at
``s = 0x9E3779B97F4A7C15`` and stepped before each output. The first 18
outputs, each ANDed with 2^42-1, are the root masks. Each of the next 34 pairs
of outputs ``(high, low)`` gives a strike mask ``((high << 64) | low)`` ANDed
with 2^91-1.

.. list-table:: Hash functions
   :header-rows: 1

   * - Hash
     - Input
     - Masks
   * - root bank, bits 1:0
     - 42-bit root
     - root mask ``j`` for bit ``j``
   * - root row of way ``w``, bits 7:0
     - 42-bit root
     - root mask ``2+8*w+j`` for bit ``j``
   * - strike bank, bits 1:0
     - 91-bit key
     - strike mask ``j`` for bit ``j``
   * - strike row of way ``w``, bits 7:0
     - 91-bit key
     - strike mask ``2+8*w+j`` for bit ``j``

scripts/gen_hash_pkg.py writes the masks into rtl/sidx_hash_pkg.sv.

SEC-DED code
~~~~~~~~~~~~

The (64,57) code is an extended Hamming code. Codeword bit 0 is the overall
parity. Bits 1 to 63 form a Hamming (63,57) code, in which check bit ``2^k``
(k = 0 to 5) is the parity of every bit ``j`` with bit ``k`` of ``j`` set, and the 57
data bits fill the other positions in ascending order, data bit 0 at position
3. Bit 0 makes the parity of all 64 bits even, so the all-zero word is a valid
codeword and clearing a table writes zeros.

On a read, a single-bit error is corrected in line and counted in CORRECTED
(once for each message or relocation step whose read held one). A double error
reads as an empty word and is counted in UNCORRECTED. Correction happens at a
fixed stage, so an error costs no latency. The corrected word is written back
later, in a cycle in which its bank has no issue and no reserved write, and the
write-back is dropped when the row has been written since it was read. Under
steady traffic to one bank the write-back can wait indefinitely, and
correction on every read keeps the answers right meanwhile. A stuck bit is
therefore corrected on every read, without a replay.

In a slice the corrected strike row waits for its write-back in the write data
register beside its macro, and the scrub unit holds one such row at a time. A
series definition of the same bank loads the bank's registers with the rows it
reads at the end of its stage 13, which displaces the waiting row. The
write-back then stays pending, and the scrub unit reads the row again in a
cycle in which the bank has no issue and no reserved write, and no series
definition was issued to the bank in the two cycles before. The register
takes and corrects the row read back as it does for a lookup, and the
write-back follows in a later free cycle. A write-back is dropped only when its
own row has been written since the first read, or when the row reads back with
a double error.

Root stash and relocation
-------------------------

A new root goes to the first empty of its two slots (way 0 first). If both are
taken it goes into the stash at once, and the relocation engine then moves it
into the table with a cuckoo walk. A walk step takes the carried root ``R``
and its next way ``w``, reads ``R``'s slot in way ``w``, and writes ``R``
there. If the slot was empty the walk ends and the stash entry is freed.
Otherwise the evicted root takes ``R``'s place in the stash entry and the next
step tries its slot in the other way. A walk begins at way 0 and gives up after
16 steps. The root then in hand stays in the stash, which every lookup
searches, and its walk is not tried again before the next clear.

Each step is a read and a write of one bank, issued like a message. Steps use
bank cycles that messages leave free, one step a cycle, at most one in flight
per stash entry. The engine tries one bank a cycle, in turn among the banks
with a step waiting.

The stash has ``STASH_DEPTH = 12 + 6 * LANES`` entries, 24 at two lanes. The
claim counts the roots in the stash and every root definition that may still
take an entry: a definition counts from its issue until its decision, and a
definition that wanted an entry and took none counts for one cycle more. A
definition whose root is found, or that finds one of its slots empty, can
take no entry, and leaves the claim in its decision cycle, so a stored root's
definition counts in five cycles, that of its issue and four more, and at
most ``5 * LANES`` definitions count at once. While the claim is at the hold
level ``STASH_DEPTH - LANES + 1`` (23 at two lanes) or above, and either a
walk is under way or a root definition is in flight, the issue stage holds
back root definitions and gives the engine the bank it tries, so a message
for that bank waits for the step. Issue keeps beat and slot order, so a held
root definition also delays the messages behind it. The hold is not tied to
walks alone, because definitions issued while no walk runs could then fill
the stash behind a walk that starts later, and a root would be refused while
the engine still had moves. At the level with no walk under way and no root
definition in flight, every root in the stash has given up its walk. A cycle
then issues at most one root definition, the first in slot order, since a
second could find the stash full behind the walk that the first starts. The
count includes every definition issued up to the last edge, and at most
``LANES`` more issue in the cycle the hold acts, so ``STASH_DEPTH - LANES + 1``
is the highest level at which the stash cannot overflow.

The size keeps a full table's stash (at most 11 roots, below) clear of the
hold with one root to spare: 12 roots, ``5 * LANES`` definitions counted at
once and ``LANES`` more issuing stay below the level, so beside a stash of up
to 12 roots no root definition waits, at the full rate of every lane. Beside
a stash of 13 roots or more, root definitions at the full rate of every lane
can reach the level while one is in flight, and then wait, with the messages
behind them, until the definitions ahead have been decided. Root writes by the
engine go through the composer's bypass under the same rule as inserts, and
each step decides on its read merged with the bypass, so a walk and a
definition in flight cannot overwrite each other.

The sizes come from a Monte Carlo run of this placement (model/root_fill.py)
over 2,000 sets of 1,024 distinct roots, each drawn uniformly from all strings
of one to six capital letters, with every walk finished before the next insert:
without relocation a mean of 61.4 roots and at most 83 find both slots taken,
and after walks of at most 16 steps at most 11 stay in the stash (9 to 11 over
other seeds). A stash of 12 therefore places every root of such sets with one entry to
spare, and the stash size above adds the definitions in flight.

Pipeline
--------

Every stage ends at a register. An SRAM access is a stage of its own, because
the macro registers its inputs. Edge E0 is the edge that accepts the beat.

.. list-table:: Stages of a conflict-free message
   :header-rows: 1

   * - Stage
     - Register loaded at
     - Level
     - Work
   * - 1
     - E0
     - composer
     - beat register at the west edge
   * - 2
     - E1
     - composer
     - extraction (byte shift by the offset), field decode, beat descriptor to the reorder buffer
   * - 3
     - E2
     - composer
     - root hashes, and in-order issue into the per-macro address registers
   * - 4
     - E3
     - composer
     - root SRAM access
   * - 5
     - E4
     - composer
     - read registers beside the macros
   * - 6
     - E5
     - composer
     - SEC-DED correction and strike hashes
   * - 7
     - E6
     - composer
     - compare with both ways, the stash and the bypass
   * - 8
     - E7
     - composer
     - insert decision and key output register
   * - 9
     - E8
     - top
     - crossbar register in the spine, with the series ID attached
   * - 10
     - E9
     - slice
     - slice input register
   * - 11
     - E10
     - slice
     - in-order issue into the expiry and strike address registers
   * - 12
     - E11
     - slice
     - expiry and strike SRAM access
   * - 13
     - E12
     - slice
     - read registers beside the macros
   * - 14
     - E13
     - slice
     - SEC-DED correction, expiry parity, bypass merge and compare, and the expiry insert decision
   * - 15
     - E14
     - slice
     - entry compare with the expiry index, bypass compare, series insert decision and result register
   * - 16
     - E15
     - top
     - reorder buffer, where a head beat completed by this cycle's results passes straight to the output register

The receiver samples the output register at E16, so a conflict-free
message takes 16 edges against the limit of 17. The composer's compare and
insert decision take two stages (7 and 8), since one root is compared against
both ways, 24 stash entries and the bypass, and the decision then orders the
lanes' inserts. This uses one of the two spare stages of the plan.

A beat of more than ``LANES`` messages issues its later messages one edge
later (E3), and they load every later register one edge behind the table.
The beat's results are loaded into the output register at E16 and sampled
at E17, which uses the second spare stage.

Every SRAM input pin is driven by a register through exactly one logic gate,
the BIST multiplexer in the SRAM wrapper. Buffers and hold delay cells may be
added on that path. Every SRAM output goes to a register in the wrapper,
beside the macro's pin edge, before any logic.

Wait points and credits
-----------------------

Messages wait at three points only, the composer's issue (stage 3), the
crossbar (stage 9) and the slice's issue (stage 11). Each has a FIFO in front
of it that is bypassed when empty, and each issues in beat order, so a message
that cannot issue holds back every younger one. Each FIFO returns credits to
the stage before it, and is deep enough for its credit loop at full rate, so
no stall crosses more than one stage.

* Composer issue: a FIFO of four beats. ``beat_ready`` is a register. It is
  high when the composer's beat FIFO and the reorder buffer (32 beats) both
  have room for every beat that could be accepted before the next update, the
  tables are clear, ``beat_hold`` is low, and no beat of more than ``LANES``
  messages is accepted at the edge that loads it. Per cycle the issue stage
  takes messages of the head beat in slot order, at most ``LANES`` and never
  from two beats, stopping at the first message whose root bank is already
  used this cycle or reserved for a write, or that the stash hold keeps back.
  A message with a non-ASCII root, and a lookup, expiry or series definition
  with expiry zero, reads no root bank, so it neither waits for one nor holds
  one. A root definition with an ASCII root reads its bank whatever its
  expiry.
* Crossbar: a FIFO of 32 messages in the top. The composer issues in a cycle
  only when it holds crossbar credits for ``LANES`` messages, since a message
  cannot stop between stages 3 and 8. Arriving messages go straight to the
  slice ports only when the FIFO is empty, every slice has ``PORTS`` credits,
  there is room for the series definitions among them, and no slice would
  need more than ``PORTS`` ports. At two lanes the cycle's two messages must
  therefore go to different slices. A series definition needs no ID to go
  straight, since one that finds no ID is refused. Otherwise the cycle's
  messages enter the FIFO and are taken from it in order from the next cycle.
  Per cycle the crossbar takes messages in order, at most ``LANES``, stopping
  at the first whose slice has no free port or no credit left. At most 48
  series definitions may be between the crossbar and their result at the
  output register, which bounds the returned IDs below the 64 entries of the
  return FIFO, and the crossbar holds a series definition that would exceed
  it. The crossbar register holds the cycle's messages once per slice column,
  and the port multiplexer follows it.
* Slice issue: a FIFO of 12 messages in each slice. Per cycle the slice
  takes at most ``PORTS`` messages (one at two lanes) in order, stopping at
  the first whose expiry macro or strike bank is used this cycle or reserved
  for a write, or, for a series definition, whose strike unit still holds an
  earlier one.

A wait because of a bank, a macro, a slice port or a slice's credit counts in
CONFLICTS, once per wait point and cycle. At the crossbar only waits of the
FIFO's head window count, not the cycle in which arriving messages are put
into the FIFO. A wait for the bank of a relocation step counts as a bank
wait. A wait for the second issue cycle of a beat, for crossbar credits, of a
root definition for the stash hold or for room for series definitions does
not count.

The protocol models (model/README.rst) fixed these further rules. The
reorder-buffer entry is taken when the beat is accepted. Returned series IDs
are handed out in the order they reach the allocator. Expiry definitions read
and reserve only the expiry macro. A reserved write cycle stays reserved even
when the definition writes nothing. The bypass is merged oldest entry first,
and write data is built from the merged row. "Written since its read" counts
every write from the read edge onward, including one that lands at the edge at
which the write-back is formed.

Root definitions and misses need no slice bank. They cross the crossbar to the
slice of their underlying ID (root definitions) or of their slot number (misses
and refusals) as pass-through messages with their result already set, and
take the same path and stages as every other message.

Conflicts, writes and the bypass
--------------------------------

A bank takes one access a cycle. A definition's write uses its bank (root
bank, expiry macro or strike bank) in a fixed later cycle, which the issue
stage reserves when it issues the definition. It is five cycles after issue for
root writes (definitions and relocation steps) and for strike writes, three
for expiry writes. A root definition or relocation step also keeps its
bank from every other message and step in the cycle after its issue, so that
no decision has to forward the one just before it. A bank therefore takes at
most one root definition every two cycles. A burst of root definitions on one
bank meets conflicts, which count in CONFLICTS, and is not bound by the
latency limit of conflict-free messages. Expiry and series definitions, which
read their tables in the composer, issue there like lookups.

At two lanes each slice has one request port. Two messages for one slice
that leave the composer in the same cycle therefore cross the crossbar in two
cycles. The younger waits at the crossbar for the next cycle, holding back
every message behind it, and the wait counts in CONFLICTS as a slice port
conflict. Inside the slice, messages issue one a cycle, so they meet only at
a reserved write or at a strike unit that holds a series definition.

In the slice each strike macro has its own unit beside it, which decodes and
compares the macro's row and holds the row for its write, so only narrow match
results cross the slice. The unit holds one row until its write, so a series
definition also waits while its strike bank took a series definition in
either of the two cycles before, and such waits count in CONFLICTS. The strike
bypass keeps an entry for four cycles after its decision and the expiry
bypass for two. A write is a read-modify-write of
the whole row, built from the row as read, corrected and merged with the
bypass.

The composer and each slice keep every committed insert in a bypass from the
cycle in which it is decided until its write has landed and every read issued
before that landing has been compared. A message that compares in that window
merges the bypass entries of its rows into what it read. This makes an insert
visible one cycle behind, and lets a second insert into the same row see the
first. Relocation writes enter the composer's bypass in the same way.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Where
   * - ``clk``
     - 677.9 ps
     - func, bist
     - every level
   * - ``reg_clk``
     - 4 ns, asynchronous to ``clk``
     - func, bist
     - the top's register port only
   * - every clock in shift
     - 5 ns
     - shift
     - every level

``clk`` enters at the south edge in the channel between the composer and the
slices. A split buffer beside the pin drives the top's register tree and one
repeater chain for each partition, which rises in that channel and runs along
the spine to the partition's clock pin. Each partition builds its tree to one
insertion target, 410 ps at the slow corner, the same for the composer and
the slice. The top does not build its own tree to that target. It feeds each
partition's clock pin ahead of the partition's registers by that partition's
own routed insertion (the target where the partition has only a placed view),
levels the chains so that every partition's registers stand within 15 ps of
the latest, and delays its own register tree until its mean arrival is within
15 ps of the mean of the partitions' registers (Clocking, section Feed of the
partitions). SRAM clock pins hang on the register tree, each through a buffer
of its own. Setup uncertainty is 3% of the period (20.4 ps at 677.9 ps, 120 ps
for ``reg_clk`` at 4 ns, 150 ps at 5 ns in shift) and hold uncertainty 8 ps.

The only crossings between ``clk`` and ``reg_clk`` are the register port's
request and acknowledge levels and the core reset's notice, each through a
two-flop synchronizer (``sidx_sync``), and the held address, data and read
data. The address and data are stable while the request is high. The read
data is loaded with the acknowledge and changes only at the core's next
access, which waits for the request to fall, and the port takes none from
before a core reset (section Clear, reset and BIST). Both resets are
asynchronous at the pins and are synchronized by two flip-flops, ``rst_n`` on
``clk`` in the top and again in each partition, and ``reg_rst_n`` on
``reg_clk``, since scan flip-flops have no asynchronous reset. ``scan_en``
forces the synchronized resets inactive so that shift is not reset.

Clear, reset and BIST
---------------------

After a core reset, after every BIST run and on the CLEAR control bit, each
partition clears its tables (256 writes of zeros through the functional side
of every macro), the stash, the bypasses and its FIFOs, and the top clears the
allocator, the reorder buffer and the crossbar. ``beat_ready`` stays low until
every partition reports its clear done. STATUS.CLEAR_BUSY is high during
every clear, after a core reset, after a BIST run and on CLEAR.

Core reset alone (``rst_n``)
   The top synchronizes ``rst_n`` with two flip-flops on ``clk`` and delays it
   by 21 cycles in a shift register. The end of the line resets the top's core
   logic, and a tap two stages earlier drives the ``rst_n`` pins of the
   partitions, whose own synchronizers take up the two edges. The reset
   therefore takes effect at the 24th rising edge of ``clk`` after ``rst_n``
   falls in every level at once, and lasts as many edges as ``rst_n`` was seen
   low. Every message in flight is dropped and produces no result. Counters
   are zeroed.

   While the reset is anywhere in the line, the top holds its reset notice
   high, from the third edge after ``rst_n`` falls until the edge at which the
   core runs again. The register port catches the notice through a two-flop
   synchronizer on ``reg_clk`` within three of its periods, which is before
   the reset acts, since 21 cycles at 677.9 ps take 14.2 ns. While the port
   sees the notice it completes no request and holds its acknowledge
   synchronizer clear, so an acknowledge given before the reset cannot
   complete a request after it. A request still outstanding is performed by
   the core once its reset has ended and completes after the notice has
   fallen, with the value after the reset.

Register port reset alone (``reg_rst_n``)
   A register access under way is abandoned: ``reg_ack`` goes low and stays
   low until the reset has ended. A write whose core side had already acted
   stays done. Message traffic goes on undisturbed.

A BIST run is started by the BIST_START control bit. The top holds
``beat_ready`` low, waits until the reorder buffer, the crossbar and the
composer have held nothing for 16 cycles, sets ``bist_mode`` on every
partition, and then starts every partition's BIST controller. Each controller
runs March C- on all of its macros in parallel and reports done and pass or
fail. When all are done the top drops ``bist_mode``, clears the tables and the
allocator, and accepts beats again. STATUS holds the result until the next
run or a core reset. The controllers, the March and the cycle count of a run
are given in BIST and scan (section Memory BIST).

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``: the master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the index
raises ``reg_ack`` (with ``reg_rdata`` for a read) once the access is done, the
master drops ``reg_req``, and the index drops ``reg_ack``. The request is
carried into the core domain through two-flop synchronizers with its data held,
and the acknowledge back the same way. The register map is given in the Option
series index interface (section Registers).

Partitions
----------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAM macros
   * - top
     - ``sidx_top``
     - 1
     - none of its own
   * - key composer
     - ``sidx_composer``
     - ``u_composer``
     - 8 ``fakeram_256x64``
   * - index slice
     - ``sidx_slice``
     - ``u_slice0`` to ``u_slice3``
     - 16 ``fakeram_256x128``, 4 ``fakeram7_64x256``

At every level a data output is defined only while the valid that qualifies
it is high, and may be unknown after a reset until it first carries a value.
Valids, handshakes, credits, BIST status and counter events are known from the
reset on. Scan outputs are defined only while ``scan_en`` is high, since the
last flip-flop of a chain has no reset.

The composer's ports, with ``L = LANES``:

.. list-table:: ``sidx_composer`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the raw asynchronous reset, synchronized inside
   * - ``beat_valid``, ``beat_data``, ``beat_msg_valid``, ``beat_msg_offset``, ``beat_msg_type``
     - in
     - 1, 512, 4, 24, 8
     - beat port, as at the top
   * - ``beat_ready``
     - out
     - 1
     - registered ready
   * - ``beat_hold``
     - in
     - 1
     - from the top: accept no beat
   * - ``beat_retire``
     - in
     - 1
     - one reorder-buffer entry freed this cycle
   * - ``key_beat_valid``, ``key_beat_tag``, ``key_beat_mask``, ``key_beat_type``, ``key_beat_seq``
     - out
     - 1, 5, 4, 8, 64
     - beat descriptor at stage 2: reorder-buffer entry, valid slots, their types and sequence tags
   * - ``key_valid``
     - out
     - L
     - key lane valid at stage 8
   * - ``key_tag``
     - out
     - 7L
     - beat tag (bits 6:2) and slot (bits 1:0)
   * - ``key_type``
     - out
     - 2L
     - message type
   * - ``key_pass``
     - out
     - L
     - the result is already set (root definition, root miss, refusal)
   * - ``key_hit``, ``key_id``
     - out
     - L, 14L
     - the set result for a pass-through message
   * - ``key_uid``
     - out
     - 10L
     - underlying ID
   * - ``key_expiry``, ``key_strike``, ``key_put``
     - out
     - 15L, 27L, L
     - key fields
   * - ``key_sbank``, ``key_srow``
     - out
     - 2L, 32L
     - strike bank and the four way rows (way ``w`` in bits ``8*w+7:8*w``)
   * - ``key_credit``
     - in
     - 3
     - crossbar FIFO entries freed this cycle
   * - ``alloc_root_valid``, ``alloc_root_id``
     - in
     - 4, 40
     - reserved underlying IDs pushed into the composer's queue, in order
   * - ``alloc_root_last``
     - in
     - 1
     - no further ID will be pushed (all 1,024 are out)
   * - ``alloc_root_taken``
     - out
     - 3
     - queue entries taken this cycle
   * - ``bist_mode``, ``bist_start``, ``bist_clear``
     - in
     - 1 each
     - select the BIST side of the SRAM multiplexers, start March C-, clear the tables
   * - ``bist_done``, ``bist_fail``, ``bist_ready``, ``bist_idle``
     - out
     - 1 each
     - March done, a miscompare seen, tables clear, nothing in flight
   * - ``stat_conflict``, ``stat_corrected``, ``stat_uncorrected``, ``stat_nonascii``, ``stat_stash``
     - out
     - 1, 3, 3, 3, 5
     - counter events this cycle, and the stash entries in use
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 40, 40
     - scan chains (outputs low until stitching)

The slice's ports, with ``P = PORTS`` (1 at two lanes). Where a slice has two
ports, port 0 is older than port 1 in a cycle.

.. list-table:: ``sidx_slice`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the raw asynchronous reset, synchronized inside
   * - ``req_valid``, ``req_tag``, ``req_type``, ``req_pass``, ``req_hit``, ``req_id``
     - in
     - P, 7P, 2P, P, P, 14P
     - request, where ``req_id`` is the set result of a pass-through or the series ID given to a series definition
   * - ``req_uid``, ``req_expiry``, ``req_strike``, ``req_put``, ``req_sbank``, ``req_srow``
     - in
     - 10P, 15P, 27P, P, 2P, 32P
     - key fields and strike hashes
   * - ``req_credit``
     - out
     - 2
     - slice FIFO entries freed this cycle
   * - ``rsp_valid``, ``rsp_tag``, ``rsp_hit``, ``rsp_id``
     - out
     - P, 7P, P, 14P
     - result at stage 15
   * - ``alloc_ret_valid``, ``alloc_ret_id``
     - out
     - P, 14P
     - series IDs returned
   * - ``bist_mode``, ``bist_start``, ``bist_clear``
     - in
     - 1 each
     - as for the composer
   * - ``bist_done``, ``bist_fail``, ``bist_ready``
     - out
     - 1 each
     - as for the composer
   * - ``stat_conflict``, ``stat_corrected``, ``stat_uncorrected``, ``stat_parity``
     - out
     - 1, 2, 2, 2
     - counter events this cycle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 32, 32
     - scan chains

The top wires the composer's chains to ``scan_in[39:0]`` and ``scan_out[39:0]``,
slice ``n``'s to bits ``40+32*n`` upwards, and its own 32 chains to the top bits
(200 chains in all).

Wrappers
--------

SRAMs, clock gates and synchronizers are instantiated through wrappers:
``sidx_sram_256x64``, ``sidx_sram_256x128`` and ``sidx_sram_64x256`` (macro,
BIST multiplexer and read register), ``sidx_clock_gate`` (the kit's
``ICGx1_ASAP7_75t_R``, with ``scan_en`` as its test enable) and ``sidx_sync``
(two flip-flops). Clock gates enable the storage of the FIFOs, the reorder
buffer and the stash.

Macro instances
---------------

The wrappers stand directly in the partition's module, and the macro inside
each wrapper is ``u_ram``. The macros are therefore, within ``u_composer``,
``u_root_b<bank>_w<way>.u_ram`` (bank 0 to 3, way 0 and 1), and within each
``u_slice<n>``, ``u_strike_b<bank>_w<way>.u_ram`` (bank and way 0 to 3) and
``u_expiry<m>.u_ram`` (m 0 to 3). The bench package ``sidx_fault_pkg`` plants
stuck bits and bit flips in the macro models by these paths (the end of the
model's hierarchical name, with escape characters removed).

Scan
----

Full scan replaces every flip-flop with a scan flip-flop after the floorplan
and stitches chains by location after global placement. A chain holds at most
400 flip-flops within one partition and one clock domain, and never ends on a
synchronizer's first stage. The scan ports stand in the RTL of every level,
outputs tied low until stitching. Shift runs at 200 MHz with ``scan_en`` high,
and the top's last chain (199) holds its ``reg_clk`` flip-flops. The chains,
their checks and the shift simulation are described in BIST and scan.

RTL freeze
----------

The RTL was first frozen at 004253e with four lanes. Trial synthesis at two
and three lanes then showed two lanes nearest the plan's 280,000 cells
(runs/lane-count.rst), which is the reason for the RTL change after that
freeze. ``LANES`` became 2 (271f624), and the composer's ready now drops for
one cycle after a beat that needs two issue cycles (a1abab6). The RTL was
frozen again at a1abab6. From then on an RTL change needs a reason from a
sign-off or flow report, a review finding or a failing test, named in its
commit. The outlines are derived in Floorplan (section Sizing). The slice
keeps the outline that its macros set, the composer is sized for 67%
utilization at placement, and the top follows from the two.

.. list-table:: Outlines at the freeze
   :header-rows: 1

   * - Level
     - Die width x height
     - Die area
     - Standard cells, routed
   * - ``sidx_slice``
     - 187.38 x 235.98 um
     - 44,218 um2
     - 10,490 um2, 71.8% of the room for cells
   * - ``sidx_composer``
     - 54.27 x 363.42 um
     - 19,723 um2
     - 9,521 um2, 72.1% of the room for cells
   * - ``sidx_top``
     - 459.65 x 526.23 um
     - 241,881 um2
     - aspect ratio 1.145, channels 9.9 um, spine 43.47 um

The partitions' die areas and cell areas are the figures of their whole
sign-off runs on the layouts of f383a15, the slice's on f383a15 and the
composer's on a97eb8c, whose layout is that of c87571f
(runs/signoff/sidx_slice-whole.txt, runs/signoff/sidx_composer-whole.txt).
The cell area counts standard cells without macros, taps, fill and decap
cells, and its share is taken of the room for cells given in Floorplan. The
top's outline follows from its floorplan script. The top's whole run on
28cc900 (``signoff run signoff/sidx_top.toml -j 8 --record``, layouts of
f383a15, runs/signoff/sidx_top-whole.txt) reads the same die, with 43,049
cells placed at the top level, 302,580 in all levels and 557,373 um of wire
at the top. The floorplan check reads channels of 9.90 to 9.93 um on the
routed top of f383a15 (Floorplan, section Checks).

The RTL has changed since the freeze as listed below. Each change names its
reason, a failing test or a sign-off report, in its commit. None of them moves
an outline, so the outlines above still stand.

- ``sidx_composer_issue`` (165c6c2): a slot that the lane limit keeps for the
  next issue cycle no longer counts a bank wait in CONFLICTS.
- ``sidx_slice_fifo`` (0b5d42f): the slice's input register holds the request
  fields as they arrive, and the access bits are decoded behind it
  (runs/slice-request-decode.rst).
- ``sidx_top`` and ``sidx_top_reg_port`` (4d19172): the core reset acts at
  the 24th edge after ``rst_n`` falls, behind a reset notice that the
  register port sees first (section Clocks, runs/register-port-reset.rst).
- ``sidx_top_xbar`` (3d33454): the crossbar's straight path asks for IDs and
  room only for the series definitions that the arriving lanes hold.
- ``sidx_composer_issue`` (58796ec), ``sidx_composer_pkg`` (269b3b8) and
  ``sidx_composer`` (2071759): the stash hold keeps back only root
  definitions and the relocation engine's bank, and a root definition counts
  as in flight for the hold until its walk shows in the stash
  (runs/full-table-latency.rst, runs/stash-hold-level.rst).
- ``sidx_pkg``, ``sidx_composer_pkg``, ``sidx_composer``,
  ``sidx_composer_issue``, ``sidx_composer_stash``, ``sidx_top`` and
  ``sidx_top_regs`` (3255c05): the stash holds ``12 + 6 * LANES`` roots, a
  root definition that can take no stash entry leaves the claim at its
  decision, and at the hold level with no walk and no definition in flight
  one root definition issues a cycle (section Root stash and relocation,
  runs/stash-depth.rst).
