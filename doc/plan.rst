=====================================
Volturno-PRS design specification
=====================================

Volturno-PRS is the packet parser of one ingress pipe of a 4.8 Tb/s switch.
Six engines, one for each 100GbE port, walk packet heads through a
programmable parse graph and report the headers found. A patch unit
replaces parts of the graph while traffic runs, and a host bridge gives an
AHB-Lite slave access to it. The block is one flat level, ``volturno_prs``,
in ASAP7, with a core clock ``clk`` at 900 MHz and a host clock ``hclk`` at
400 MHz. Ports and registers are listed in the interface specification
(``doc/interface.rst``).

Function
========

Header streams
--------------

Each port delivers packet heads of up to 256 bytes as beats of up to 32
bytes on a 256-bit valid/ready stream. Byte ``i`` of a beat is
``pkt<p>_data[8i+7:8i]``, and ``pkt<p>_count`` gives the number of valid
bytes, which occupy the low byte lanes. Byte ``k`` of a head is byte
``k mod 32`` of its beat ``k div 32``. The head length is the sum of the
counts of its beats, from 1 to 256.

A head is well formed when its first beat has ``sop``, its last beat has
``eop``, every beat has a count from 1 to 32, every beat other than the last
has a count of exactly 32, and it has at most eight beats. A single beat
may carry both ``sop`` and ``eop``.

The engine handles the exceptions as follows:

* A beat with a count of 0 or over 32, a ninth beat, or a beat under 32
  bytes without ``eop`` ends the open head with the malformed status. The
  following beats are dropped until the next ``sop``.
* A beat with ``sop`` while a head is open ends the open head with one
  malformed result, and opens a new head normally.
* A beat without ``sop`` while no head is open is dropped. It gives no
  result.

Every head that is opened gives exactly one result, and results leave each
port in the order in which the heads were opened.

Parse graph
-----------

The graph is a table of 256 rows of 128 bits. Each engine holds its own copy,
and the patch unit writes all six copies alike.

.. list-table:: Transition row
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``value0``
     - match value of entry 0
   * - 31:16
     - ``mask0``
     - match mask of entry 0 (1 compares the bit)
   * - 39:32
     - ``next0``
     - next row when entry 0 matches
   * - 55:40
     - ``value1``
     - match value of entry 1
   * - 71:56
     - ``mask1``
     - match mask of entry 1
   * - 79:72
     - ``next1``
     - next row when entry 1 matches
   * - 87:80
     - ``default_next``
     - next row when no entry matches
   * - 95:88
     - ``header_id``
     - reported header ID
   * - 103:96
     - ``length``
     - header length in bytes
   * - 111:104
     - ``lookahead``
     - key offset from the start of the header, in bytes
   * - 113:112
     - ``version_mask``
     - bit ``v`` set: the row is valid for graph version ``v``
   * - 114
     - ``last``
     - the header is the last one
   * - 115
     - ``valid0``
     - entry 0 is valid
   * - 116
     - ``valid1``
     - entry 1 is valid
   * - 117
     - ``default_valid``
     - ``default_next`` is valid
   * - 120:118
     - ``staged``
     - staged-pointer flags of ``next0``, ``next1`` and ``default_next``;
       used only in the staging buffer and written as 0 to the table
   * - 127:121
     - reserved
     - kept as written in the staging buffer, written as 0 to the table,
       ignored

An entry ``e`` matches the key when ``valid<e>`` is set and
``(key & mask<e>) == (value<e> & mask<e>)``. Entry 0 has priority over
entry 1.

Parse of one head
-----------------

A packet is tagged at admission with the current graph version ``v`` and
that version's root row. The walk starts at the root row with header offset
0 and no headers found. Offsets are 9 bits wide inside the engine. For each
row ``R`` at header offset ``O`` the engine does the following, in order,
and stops at the first rule that ends the parse:

#. If bit ``v`` of ``R.version_mask`` is clear, the parse ends with status
   ``VERSION``. The row is not reported.
#. The header is recorded as entry ``n`` of the result: ``R.header_id`` and
   ``O``. ``n`` counts up.
#. If ``R.last`` is set, the parse ends with status ``OK``.
#. If twelve headers are recorded, the parse ends with status
   ``MAX_HEADERS``.
#. The next header offset is ``O + R.length``. If it is at or past the head
   length, the parse ends with status ``PAST_END``.
#. The key position is ``K = O + R.lookahead``. If ``K + 1`` is at or past
   the head length, the parse ends with status ``KEY_PAST_END``.
#. The key is the big-endian 16-bit value of head bytes ``K`` and ``K+1``
   (byte ``K`` is the upper byte).
#. The next row is ``next0`` if entry 0 matches, else ``next1`` if entry 1
   matches, else ``default_next`` if ``default_valid`` is set. Otherwise the
   parse ends with status ``MISS``.
#. The walk continues at the next row and the next header offset.

Recorded offsets are below the head length and fit in 8 bits. A head that
is malformed ends with status ``MALFORMED`` and no headers. Until the first
graph has been committed every head ends with status ``NO_GRAPH`` and no
headers.

.. list-table:: Result status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - a row with ``last`` set was reached
   * - 1
     - ``MISS``
     - no entry matched and the row has no default
   * - 2
     - ``VERSION``
     - the row is not valid for the packet's version
   * - 3
     - ``MAX_HEADERS``
     - twelve headers were found and the twelfth is not the last
   * - 4
     - ``PAST_END``
     - the next header would start at or past the head length
   * - 5
     - ``KEY_PAST_END``
     - the key's last byte lies at or past the head length
   * - 6
     - ``MALFORMED``
     - the head broke a beat rule
   * - 7
     - ``NO_GRAPH``
     - no graph had been committed at admission

The result carries the count of headers found (0 to 12), the status, the
packet's version, and the header IDs and offsets, entry ``i`` in bits
``8i+7:8i``. Entries at and above the count are zero.

Engine
======

Ingress writes each beat into the head buffer, a 64x256 single-port memory
of eight slots of eight 32-byte rows, at row ``{slot, beat}``. A slot is
taken at ``sop``. The slot of a malformed head, or of a head that ends
with ``MALFORMED`` or ``NO_GRAPH``, is freed at its admission, and the slot
of a walked head when its walk ends. ``pkt<p>_ready`` is a register. It is
low while no slot is free and no head is open, and while the core is in
reset or about to enter it.

An accepted beat is held for one cycle in the ingress capture register, on
the free-running clock, and is written to the head buffer from there. The
register's valid flag is reset and loaded every cycle. Its data, count,
``sop`` and ``eop`` fields are loaded only on an accepted beat and have no
reset, because every read of them is qualified by the valid flag. Synthesis
therefore places the 264 field flops of each port behind a leaf clock gate
that closes when traffic stops, and the core reset does not fan out to
them. While the valid flag is set, the tile gate stays open for the edge
that writes the beat.

Complete heads wait in arrival order. The oldest is admitted once a result
entry is free and, for a head that must be walked, a context is free. On an
engine with both free, a head is admitted two or three cycles after the
beat that ends it. The version that its result carries, ``MALFORMED`` and
``NO_GRAPH`` results included, is fixed at admission. The
result buffer has ``CONTEXTS + 1`` entries, taken in arrival order at
admission, so a long walk can never be overtaken into a full buffer.
Results leave the buffer in arrival order.

Each context advances one header every four cycles. The loop has four
phases, one cycle apart, so each memory sees at most one read a cycle:

.. list-table:: Per-header loop
   :header-rows: 1

   * - Stage
     - Work
     - Path
   * - T0
     - the table copy returns the row
     - SRAM to flop
   * - T1
     - key address from header offset and lookahead; head buffer read
     - flop to SRAM
   * - T2
     - the head buffer returns the 32-byte row of the key
     - SRAM to flop
   * - T3
     - key extract, masked compares, version check, next-row select, table
       address
     - flop to SRAM

A context holds a phase only while it walks. At most four contexts walk at
once, and a fifth, where ``CONTEXTS`` is 5, waits for a free phase. A
context that finishes drives the root row of the next admitted packet in
its last T3, so it loses no round between packets.

A round is lost, and repeated with the same row, when:

* an ingress write takes the head buffer port in the context's T1 (writes
  have priority);
* the patch unit takes the table port with a write or a stolen read in the
  context's T3;
* the key's two bytes lie in two head buffer rows (a key at byte 31 of a
  row); the first round reads the upper byte and the second the lower.

A beat write costs a round only when it meets a T1 that needs the head
buffer. A round that ends before the key reads no head row.

Lost rounds change the timing of a result and never its content.

The loop is built as a four-stage ring. Each stage register holds the state
of the context in that stage, and T3 feeds T0, so the four ring positions
are the four phases. The version check, the last-row, twelve-header,
past-end and key-past-end decisions, the key byte index and the split flag
are made in T1 and T2. T3 holds only the 32:1 byte select, the two masked
compares, the next-row mux and one override mux to the table address, whose
select (bus operation, repeated round, parse ended) is known early. The
first round of a split key saves the upper byte, and the second writes it
into lane 31 of the window, so extraction is the same for every key.
Headers are recorded into the reserved result entry in T1, so a repeated
round rewrites the same value. When a parse can end in a round, T3 reads
the next root row ahead, so admission is never on the table address path.

A head that is malformed ends with ``MALFORMED`` even before the first
commit. A ``MALFORMED`` or ``NO_GRAPH`` result reports the admission version
held by the tile at its admission. A start beat that meets an open head
while no slot is free takes over the open head's slot. The queue of waiting
heads has nine entries, and ``pkt<p>_ready`` also falls when it is full,
which can happen only with repeated starts while results are held.
``res<p>_valid`` is low from the first cycle of the core reset.

Each engine reports a packet admitted with the old version from the second
edge after the version changes at its input. The patch unit's drain delay
covers this and its own input register.

Patch unit and graph versions
=============================

The host writes new rows into the staging buffer, a 128x64 memory that holds
64 staged rows of 128 bits. Staged row 0 is the new root. A pointer of a
staged row whose ``staged`` flag is set names a staged row by index;
otherwise it names a table row. A staged row may point to a live table row,
to itself, or to a staged row of higher index, so a patch forms no cycle
other than a self-loop.

The host starts a commit by writing the number of staged rows ``N`` to
``COMMIT``. The patch unit then works through these steps:

#. Check. Before anything changes, the commit is refused with a result code
   and the graph is left as it was, if ``N`` is 0 or over 64, if ``N``
   exceeds the free row count, if a valid pointer of a staged row names a
   table row that is not live, or a staged row of lower index, or a staged
   index of ``N`` or more, or if a staged row other than row 0 is named by
   no other staged row. Where several reasons apply, the code is the first
   of 4, 3, 1 and 2 that applies. The rows that a patch replaces are freed
   only after its flip, so a commit of ``N`` rows needs ``N`` rows free
   beforehand, and a table with no free row refuses every commit of 1 to 64
   rows with code 3 until a core reset.
#. Allocate. ``N`` rows are taken from the head of the free list in link
   order, staged row ``i`` going to table row ``map[i]``. So ``map[0]`` is
   the root that ``PATCH[27:20]`` shows after the flip, and ``map[i+1]`` is
   the row that the free-list link of ``map[i]`` (``REFCOUNT[17:10]``) named
   when it was taken. A live row keeps that link until it is released. Each
   row taken starts with a count of 0.
#. Write. Each staged row is written into all six table copies with its
   pointers resolved, its ``staged`` flags cleared and only the new
   version's bit set in ``version_mask``. The reference count of each child
   named by a valid pointer is incremented, except where the row names
   itself. The new root gets one more count for being the root.
#. Commit. One register write sets the new version's root to ``map[0]`` and
   flips the admission version.
#. Drain. After a fixed delay that covers the flip's way out to the engines
   and their reports' way back, the patch unit waits until no engine holds
   a packet of the old version.
#. Release. The old root's count is decremented. A row whose count reaches
   zero has its pointers read from table copy 0 in a stolen read, is
   written with an empty ``version_mask``, returns to the free list, and its
   children are decremented in turn. A self-pointer is never counted, so a
   looped row is freed like any other.
#. Promote. Each row of the patch is written again with both version bits
   set. The patch is then finished.

The staging buffer is locked from the commit until the patch is finished.
Host writes to it then get an ERROR response, and so does a write to
``COMMIT``. A packet whose version bit is clear in a row's mask stops with
``VERSION``, so a row reused too early shows as an error and never as a
wrong parse.

Each engine reports, from registers, whether it holds a walking packet of
version 0 and whether it holds one of version 1. The version flip reaches
the engines through one register in each tile. The patch unit opens every
tile's clock gate from one cycle before its first table access or version
change of a patch until the patch is finished, so an idle tile loads every
write and the flip.

The protocol models (``doc/models.rst``) fixed these details:

* Patch rows are written from the highest staged index down to row 0, so
  the write of a row never clears a count that a parent has already raised.
* The new root gets its extra count before the flip.
* The drain delay is 4 core cycles from the flip edge to the first cycle in
  which the reports are read. It must be at least the flip's register
  stages out plus the reports' stages back (one and two here). The reports
  are then read every cycle until no engine holds an old-version packet,
  and only then is the old root's decrement queued.
* A released row's pointers are read first, then it is written with an
  empty mask, then it goes onto the free list. The release worklist may be
  served in any order.
* Promote rebuilds rows from the staging buffer and the allocation map,
  which is correct only because the staging buffer is locked.
* A patch finishes only after promote and after the flip has reached every
  engine.
* The tile's version and report registers are on the free-running clock.

Reference counts and the free list
----------------------------------

The 256x32 table holds, for each row, a 10-bit reference count, an 8-bit
free-list link and a state (free or live). Updates are read-modify-write
operations in a pipeline that forwards between its stages, so that no update
is lost. A host write to an entry and a hardware decrement of the same entry
in the same cycle both take effect: the host write is ordered first, so the
entry ends at the written value minus one. A host read-modify-write across
several transfers is not atomic, so the register map also has an atomic
add.

One operation issues a cycle, the host's first when both wait. An
operation reads its entry at edge ``t`` and writes it at edge ``t+2``, and
nothing issues in a cycle whose edge carries a write. The only forwarding
path is from the write stage to the compute stage for the same entry. Host
writes, atomic adds and reads go through the same pipeline, and a host
write reads and discards the old word so that it keeps its place in the
order. A decrement to zero raises the release in the compute stage. A
host write or add never releases a row, even when it leaves a count of 0.

After a core reset the patch unit builds the free list in 256 cycles, with
every row free, a count of 0, each row linked to the next and row 255
linked to row 0. Until then
every transfer that needs the patch unit gets an ERROR response, and
``STATUS`` shows the build as not done.

Host bridge
===========

The AHB-Lite slave runs on ``hclk``. It holds each transfer and passes it to
``clk`` as a request toggle through a two-flop synchronizer, with address,
data and direction held stable until the acknowledge. The core half answers
with an acknowledge toggle, with read data and an error flag held stable. The
slave then ends the transfer with OKAY or ERROR. Every access that needs the
core is non-posted. ``ID`` and ``STATUS`` are served on ``hclk`` and answer
at any time that ``hresetn`` is high.

Resets
======

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``hresetn`` for ``hclk``. Each reset is brought into its own domain by a
reset synchronizer, and into the other domain by a two-flop synchronizer.
Both are synchronous in assertion and release, so no flop outside a
synchronizer and no output port sees a reset change between clock edges.
All flops outside the synchronizers reset synchronously, except the fields
of the ingress capture register (section Engine). The synchronized
reset opens every clock gate of a reset register, so those registers see
clock edges during reset. The gates of the capture fields open only on an
accepted beat and stay closed through a reset.

In the core domain, the synchronized reset first drops every
``pkt<p>_ready`` (a registered output) and one cycle later resets the
engines, the patch unit and the core half of the bridge. A beat accepted
before that is taken by logic that is not yet in reset. No result is
offered while the core is in reset, and after it every engine is empty and
no graph is committed.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - Reset
     - Effect in its own domain
     - Effect in the other domain
   * - ``rst_n`` alone
     - engines, patch unit, graph and free list cleared; the free list is
       rebuilt after release
     - a transfer waiting for the core ends with ERROR; every later transfer
       that needs the core gets ERROR until the core is out of reset
   * - ``hresetn`` alone
     - the slave and its crossing state are cleared
     - a core access in flight finishes without an acknowledge; the core
       half serves the next request only after that

Minimum lengths, with both clocks running: ``rst_n`` low for at least 20 ns
and ``hresetn`` low for at least 20 ns. These hold at the rated periods of
1.111 ns for ``clk`` and 2.5 ns for ``hclk``, and no other period is
supported in functional mode. The bridge alone needs 14.5 ns of
``rst_n``, so that a withdrawn request reaches the core before the core
leaves reset, and 11.1 ns of ``hresetn``, so that the cleared toggles settle
before either half resumes, each allowing one late synchronizer resolution.
The rest covers the ready and reset stages and the clock gate's enable
latch. Both resets must be asserted at power-up, since only the host reset
sets the toggles.

A reset ends when its synchronizer releases its domain: on the second rising
edge of the domain's clock after the raw reset is sampled high. The slave
takes transfers from the next cycle on, that is from the third rising edge
of ``hclk`` after ``hresetn`` is sampled high. Until then a transfer is not
seen. ``pkt<p>_ready`` rises at the earliest in the cycle after the core
reset ends. A transfer that needs the core starts normally once ``STATUS``
shows the core up and the free list built.

Crossing protocol
-----------------

In the address phase the slave decodes the transfer. ``ID`` and ``STATUS``
answer in the next cycle from registers. A transfer that is not a word, is
not word aligned, is a write to ``ID`` or ``STATUS``, or needs the core while
``STATUS[0]`` is low gets a two-cycle ERROR.

A transfer that needs the core registers its address and direction in the
address phase and its write data in the first data cycle. The request toggle
then changes, but only when it equals the synchronized acknowledge. The core
half copies the held request into its own registers and drives a one-cycle
request to the patch unit. On the answer it stores the read data and error
flag and flips the acknowledge toggle. The slave ends the transfer with OKAY
or ERROR once the synchronized acknowledge matches. A core access takes 8
``hclk`` cycles, 9 in the worst case, counted from the address phase to the
last cycle of the data phase, both included, when the patch unit answers in one
cycle, and one more ``hclk`` cycle for about every two more core cycles.

The core reset never touches the acknowledge toggle or the held response.
While ``STATUS[0]`` is low the slave ends a waiting transfer with ERROR and
copies the synchronized acknowledge into its request toggle, which withdraws
an unfinished request. The host reset, seen on ``clk``, stops new requests
and clears the toggle and response once nothing is in flight; an access
already in flight finishes without flipping the toggle. ERROR takes priority
over an acknowledge that arrives in the same cycle.

Two outcomes are allowed at the edges of a core reset. A transfer whose
access finished in the core just before the reset is seen on ``hclk`` can
end with OKAY and correct data. A transfer ended with ERROR by a core reset
may already have been performed; every register it could have changed is
cleared by that reset, but the staging buffer keeps what was written.
There is no time-out: a core that never answers holds the transfer.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Modes
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 33 ps
     - 10 ps
     - functional; 10 ns in scan shift
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 75 ps
     - 10 ps
     - functional; 10 ns in scan shift

The core clock is set by the ports' minimum-size packet rate. Timing holds
at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation on cells
and nets, and 10% on the memories, whose timing views are typical only.
Hold is met at the fast corner too. The two modes are functional
(``scan_en`` and ``test_mode`` low) and scan shift (both high).

``clk`` enters at mid-south, in the channel of tile 3 west of its head
buffer. Every flop clock pin of ``clk`` sits behind the same nine cells,
and every memory clock pin behind eight, so that branches of different
kinds differ only by the size and flavour of like cells and need no delay
chain.

.. list-table:: Levels of the ``clk`` tree
   :header-rows: 1

   * - Level
     - Cell
     - Placed
     - Drives
   * - root
     - ``BUFx16f``
     - at the pin
     - the trunk, north to mid-height
   * - trunk
     - ``BUFx16f``
     - mid-height, halfway between the two half buffers
     - two wires of equal length
   * - half
     - ``BUFx16f``
     - mid-height, between the outer taps of its half (west strip and tiles
       0 to 2, tiles 3 to 5)
     - the branch drivers at the taps of its half
   * - branch driver
     - tile gate or west strip gate (``ICGx5``), beat capture gate
       (``ICGx5``), or the group's free buffer (``BUFx4``)
     - at the tap, in the channel west of the tile's table copy
     - one branch buffer
   * - branch buffer
     - ``BUFx16f``
     - at the centre of its two upper buffers
     - two upper buffers
   * - upper
     - ``BUFx16f``
     - at the centre of its two section buffers
     - two section buffers, one for each half of its half of the branch
   * - section
     - ``BUFx16f``
     - at the centre of its part
     - the middle buffers and memory buffers of one quarter of the branch
   * - middle, or a memory's buffer
     - ``BUFx8``, or ``BUFx4`` beside the memory's clock pin
     - at the centre of its part
     - up to 24 load units of leaf drivers within 40 um (a gate's clock
       pin counts four units), or one memory clock pin
   * - leaf driver
     - leaf gate or copy (``ICGx2`` to ``ICGx4``), or leaf buffer
       (``BUFx4`` to ``BUFx8``)
     - at the centre of its registers
     - up to 16 flops within 25 um

The cells above are those the tree is built with. The balance described
below then changes their sizes and flavours.

A leaf gate from synthesis is copied until each copy drives one part of its
registers, so that no gate needs a tree below it. Flops that sit on a
branch net directly get leaf buffers by the same rule. The free flops and
the small gates on the free clock of a group hang on that group's free
buffer, which takes the place of a gate, so they need no chain. The branch
buffer, upper and section levels are two levels of an H-tree: a branch's
middle and memory buffers are split in halves by count along the longer
side of their spread, and each half again, and each buffer sits at the
centre of the parts it drives, so that the wires of one level are of like
length. A memory's buffer takes the place of a middle buffer, so that the
memory clock pin is one level above the flops and leads them.

The balance is a step of its own, used by the tree stage on placement
estimates and by the ECO on the extracted parasitics. Level by level, from
the branch buffers to the leaf drivers, each driver whose loads' mean
arrival at SS lies more than 3 ps from the median of its level takes the
size, and at most one flavour step (SLVT to LVT), whose delay at its load
in the Liberty tables brings it nearest the median, provided that the
cell's own output slew stays 8 ps inside the clock slew target. Each
memory's buffer aims at a lead of 25 ps over the mean of its tile's
registers. The step runs two passes. It adds and removes no cell, so the
ECO changes the tree's sizes and flavours only. A second flavour step is
not used: an ``ICGx2`` at 30 fF is 46 ps slower in RVT than in SLVT at SS,
but only 15 ps at FF, so a tree balanced with RVT at SS falls apart at FF.

Every clock net above the leaves, from the trunk down to the middle
buffers' nets, routes on M6 and M7: the global router holds to its clock
layer range the clock nets that drive no register, about 500 here. The leaf
nets route with the signals on M2 to M7. Release 1.2's 2,600 delay buffer
nets made that range overflow, and its trunk ran on M5.

.. list-table:: Clock tree budget at SS, from the port through the budgets' driver
   :header-rows: 1

   * - Part
     - Budget
   * - port, root, trunk and half wires
     - 130 ps
   * - branch driver and branch buffer
     - 60 ps
   * - upper and section
     - 55 ps
   * - middle and leaf driver
     - 70 ps
   * - margin
     - 15 ps
   * - insertion delay
     - 330 ps, the release target, against the specification's 350 ps
   * - skew across every flop and memory clock pin
     - 80 ps at most, and no more than release 1.2's 59.4 ps

The tile gate is open during reset, while its engine holds a beat, a head,
a walking packet or a result, and while the patch unit's wake is high. The
west strip's gate is open during reset, during the free-list build, while a
patch is busy and while a host request is served. In both modes
``test_mode`` or ``scan_en`` forces every gate open. ``hclk`` has its own
small tree in the west strip.

The per-header loop runs from memory to flop to memory. Any skew between a
memory's clock pin and the flops around it comes out of setup, and the
opposite skew becomes hold on the memories' inputs, which need 50 ps. The
25 ps lead gives that hold margin, and T3 can spend it where it remains after
routing: the T3 path budget
is about 670 ps of 1111 ps (flop 60, byte select 150, compares 120, version
check and next-row select 90, address mux 60, wire 100, memory setup 55,
uncertainty 33).

Port budgets
------------

Every budget counts from the mean clock arrival at the registers. Ports are
driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - header and result streams, ready signals included
     - ``clk``
     - 420 ps
     - 560 ps
   * - AHB-Lite
     - ``hclk``
     - 1.1 ns
     - 1.2 ns

The crossings between ``clk`` and ``hclk`` are bounded by one core period
with ``set_max_delay -ignore_clock_latency`` and carry no hold check, and so
are the raw resets into their synchronizers.

Floorplan
=========

The block sits between the head-capture block to the south and the first
match-action stage to the north. The outline is a rectangle twice as wide
as it is tall. Header streams enter on the south edge under their engine,
results leave on the north edge over it, the AHB-Lite slave, the resets and
the test ports are on the west edge, and ``clk`` enters at mid-south.
Signals route on M1 to M7; M8 and M9 carry power only.

The core is sized at RTL freeze so that the synthesized standard-cell area
plus the memory area is 54% of it. Synthesis gave 8,074 um2 of cells and the
memories take 18,476 um2, which makes a core of 313.956 x 156.600 um.

The west strip, 30 um wide, holds the host bridge at the AHB pins, the
patch unit, and its two memories at the west edge with their pins facing
east. Six engine tiles of about 47 um follow from west to east in port
order, each under its own south pins and result pins. In a tile both
memories are aligned to the tile's east side and mirrored about the x axis,
so that their pins face the channel on the west side of the tile. The head
buffer sits at the south, with its address pins low and its read data at its
top. The table copy sits at the north, with its address pins at its bottom
and its read data at its top, next to the result pins. The contexts and
result vectors fill the channel west of the table.

.. list-table:: Memories
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Size (um)
   * - table copy
     - ``fakeram_256x128``
     - 6
     - 16.72 x 84.0
   * - head buffer
     - ``fakeram7_64x256``
     - 6
     - 33.25 x 46.8
   * - reference counts and free list
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
   * - staging buffer
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6

Every memory has a 218 ps read, 50 ps setup and 50 ps hold, and only a
typical view, so its timing and power figures are estimates.

Power
=====

The grid has M1 and M2 rails, straps on M5 to M7, and a mesh on M8 and M9,
whose M9 straps are the block's supply pins. M5 has a second strap set in
the core, which is left out of the pin channels under the head buffers and
over the table copies. M5 straps cross each memory to reach its M4 supply
pins. Static IR drop is at most 3% of the supply on each
rail at full activity, with the memories at these estimates: 2.2 mW for each
256x128, 2.0 mW for each 64x256, 0.7 mW for the 256x32 and 0.6 mW for the
128x64.

With every port idle and no patch pending, every tile gate and the west
gate are closed, and the standard-cell power is at most 15% of its value
under the sustained workload.

Test
====

Full scan uses 16 chains, 15 on ``clk`` and one on ``hclk``, so no chain
mixes clocks. The flops of the synchronizers and reset synchronizers are
the only flops off the chains. The chains are stitched by placement after
global placement, in stripes from west to east, and are walked again once
the clock tree stands, one leaf clock net after another from the latest
arrival to the earliest, except that the leaf net nearest the chain's
``scan_out`` port ends the chain. Shifts inside a net need no hold buffers,
and the shift from the earliest net into the last one is mended by hold
repair, as are the shifts out of a leaf group that the ECO moves earlier. Scan flops have only an inverted output, so a chain inverts at
each stage. In scan shift both clocks run at 10 ns with ``scan_en`` and
``test_mode`` high.

Sizes and performance
=====================

``CONTEXTS`` sets the contexts of each engine, from 3 to 5; the block is
built with 4. Each packet of a 64-byte head takes two head buffer writes and
three reads, one per header, so an engine serves at most 0.2 packets a
cycle. With four contexts the two rounds lost to beat writes leave each
context 20 cycles a packet, which gives 0.2 packets a cycle per engine and
1.08 Gpps for the block against the target of 0.9 Gpps. Because a write
costs a round only when it meets a read, three contexts measured 0.1875
packets a cycle (1.01 Gpps) in the engine's own runs, against 0.15 by the
plain count. With 65-byte heads (three beats) four contexts give 0.167 a
cycle, and with 128-byte heads 0.143.

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``volturno_prs``
     - top
     - reset control, six engines, patch unit, host bridge
   * - ``prs_engine``
     - ``g_engine[p].u_engine``
     - ingress, head buffer, contexts and per-header loop, result buffer,
       table copy, tile clock gate
   * - ``prs_patch``
     - ``u_patch``
     - core registers, staging buffer, reference counts and free list,
       commit check, allocation, table write bus, commit, drain, release,
       promote, free-list build, west clock gate
   * - ``prs_host_bridge``
     - ``u_bridge``
     - AHB-Lite slave, ``ID`` and ``STATUS``, request and acknowledge
       crossing, core half
   * - ``prs_sram_256x128``, ``prs_sram_64x256``, ``prs_sram_256x32``,
       ``prs_sram_128x64``
     - ``u_table``, ``u_head``, ``u_refcount``, ``u_staging``
     - one memory macro each, instance ``u_macro``
   * - ``prs_clock_gate``
     - ``u_tile_gate``, ``u_gate``
     - ``ICGx1_ASAP7_75t_R``, instance ``u_icg``
   * - ``prs_sync``
     - ``u_sync*``
     - two-flop synchronizer
   * - ``prs_reset_sync``
     - ``u_reset_sync*``
     - two-flop reset synchronizer

Memory wrappers
---------------

Each wrapper has ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``.
A cycle with ``ce`` and ``we`` high writes ``wdata`` at ``addr``. A cycle
with ``ce`` high and ``we`` low reads, and ``rdata`` holds the word in the
next cycle only. After a write or a cycle without ``ce``, ``rdata`` is
undefined. The macros have no write mask.

Reset control
-------------

``rst_n`` passes through ``prs_reset_sync`` on ``clk`` to give
``core_ready_n``. One flop later it gives ``core_rst_n``. ``core_ready_n``
low forces every ``pkt<p>_ready`` low from the next edge, and
``core_rst_n`` resets the engines, the patch unit and the core half of the
bridge. ``hresetn`` passes through ``prs_reset_sync`` on ``hclk`` to give
``host_rst_n``. Each raw reset also passes through ``prs_sync`` into the
other domain: ``core_in_reset_h`` on ``hclk`` and ``host_in_reset_c`` on
``clk``. ``gate_test_en`` is ``scan_en | test_mode`` and forces every clock
gate open.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - free-running core clock; the engine gates its own branch
   * - ``rst_n``
     - in
     - 1
     - ``core_rst_n``, synchronous
   * - ``ready_n``
     - in
     - 1
     - ``core_ready_n``; low forces ``pkt_ready`` low from the next edge
   * - ``gate_test_en``
     - in
     - 1
     - forces the tile gate open
   * - ``pkt_*``, ``res_*``
     - 
     - 
     - the port's header and result streams
   * - ``graph_valid``, ``graph_version``, ``graph_root[7:0]``
     - in
     - 10
     - admission state from the patch unit; registered in the tile on the
       free-running clock
   * - ``bus_write``, ``bus_read``, ``bus_addr[7:0]``, ``bus_wdata[127:0]``
     - in
     - 138
     - table bus from the patch unit; registered once in the tile, then
       applied to the table copy in the next cycle
   * - ``bus_wake``
     - in
     - 1
     - opens the tile gate; high from at least one cycle before the first
       bus operation of a patch until the patch is finished
   * - ``bus_rdata[127:0]``, ``bus_rvalid``
     - out
     - 129
     - row read by a stolen read, registered; ``bus_rvalid`` is high for one
       cycle, three cycles after ``bus_read`` was driven
   * - ``holds_v0``, ``holds_v1``
     - out
     - 2
     - registers on the free-running clock: a walking packet of version 0
       or 1 is held

Patch unit ports
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``gate_test_en``
     - in
     - 3
     - as for the engine
   * - ``req_valid``, ``req_write``, ``req_addr[11:0]``, ``req_wdata[31:0]``
     - in
     - 46
     - one-cycle request from the bridge's core half, for any address from
       0x008 up
   * - ``req_done``, ``req_error``, ``req_rdata[31:0]``
     - out
     - 34
     - one-cycle answer, at least one cycle after the request; at most one
       request is outstanding
   * - ``build_done``, ``patch_busy``, ``commit_refused``
     - out
     - 3
     - levels for ``STATUS``
   * - ``graph_valid``, ``graph_version``, ``graph_root[7:0]``
     - out
     - 10
     - registered admission state, changed together
   * - ``bus_*``
     - out/in
     -
     - the table bus, as at the engine; ``bus_rdata`` and ``bus_rvalid`` come
       from engine 0
   * - ``holds_v0[5:0]``, ``holds_v1[5:0]``
     - in
     - 12
     - the engines' reports
