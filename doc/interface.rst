==========================
Volturno-PRS interface
==========================

This is what is seen at the ports and registers of ``volturno_prs``. The
function behind it is in the design specification (``doc/plan.rst``).

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Name
     - Default
     - Range
     - Meaning
   * - ``CONTEXTS``
     - 4
     - 3 to 5
     - contexts per engine; the result buffer has ``CONTEXTS + 1`` entries

Ports
=====

``p`` is 0 to 5. Every port other than the clocks and resets is sampled or
driven on the rising edge of its clock.

.. list-table::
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
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 20 ns
   * - ``pkt<p>_valid``
     - in
     - 1
     - clk
     - beat valid
   * - ``pkt<p>_sop``
     - in
     - 1
     - clk
     - first beat of a head
   * - ``pkt<p>_eop``
     - in
     - 1
     - clk
     - last beat of a head
   * - ``pkt<p>_count``
     - in
     - 6
     - clk
     - valid bytes in the beat, 1 to 32, in the low byte lanes
   * - ``pkt<p>_data``
     - in
     - 256
     - clk
     - beat data, byte ``i`` in bits ``8i+7:8i``
   * - ``pkt<p>_ready``
     - out
     - 1
     - clk
     - the engine takes a beat in a cycle with valid and ready both high
   * - ``res<p>_valid``
     - out
     - 1
     - clk
     - result valid
   * - ``res<p>_count``
     - out
     - 4
     - clk
     - headers found, 0 to 12
   * - ``res<p>_status``
     - out
     - 3
     - clk
     - end status (table in the design specification)
   * - ``res<p>_version``
     - out
     - 1
     - clk
     - graph version that the packet was admitted with
   * - ``res<p>_id``
     - out
     - 96
     - clk
     - header ID of entry ``i`` in bits ``8i+7:8i``; zero at and above the count
   * - ``res<p>_offset``
     - out
     - 96
     - clk
     - header offset of entry ``i`` in bits ``8i+7:8i``; zero at and above the count
   * - ``res<p>_ready``
     - in
     - 1
     - clk
     - the consumer takes a result in a cycle with valid and ready both high
   * - ``hclk``
     - in
     - 1
     -
     - host clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - host reset, active low, at least 20 ns
   * - ``hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``haddr``
     - in
     - 12
     - hclk
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - transfer type; NONSEQ and SEQ are transfers, IDLE and BUSY are not
   * - ``hwrite``
     - in
     - 1
     - hclk
     - write
   * - ``hsize``
     - in
     - 3
     - hclk
     - transfer size; only a word (2) is served
   * - ``hready``
     - in
     - 1
     - hclk
     - the previous transfer on the bus has ended
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data, in the data phase
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data, valid in the last cycle of a read with OKAY
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - the slave's transfer ends
   * - ``hresp``
     - out
     - 1
     - hclk
     - ERROR when high
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs; chain 15 is on ``hclk``, the others on ``clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs

Streams
-------

Both streams are valid/ready streams. A source holds valid and its data
stable until the transfer. ``pkt<p>_ready`` may rise and fall in any cycle
and does not depend on ``pkt<p>_valid`` in the same cycle.
``res<p>_valid``, once high, stays high with its data stable until the
transfer. ``res<p>_ready`` may be held low for any time; the engine then
stops taking beats once its slots or result entries are full, and loses
nothing.

AHB-Lite slave
--------------

A transfer is taken in a cycle with ``hsel``, ``hready`` and ``htrans[1]``
high. ``HBURST``, ``HPROT`` and ``HMASTLOCK`` are not taken: a burst is served
as single transfers. A transfer that is not a word, that is not word aligned
or that names no register gets an ERROR response. An ERROR response takes
two cycles: ``hreadyout`` low and ``hresp`` high, then both high. A write to
``ID``, ``STATUS`` or ``PATCH`` gets ERROR. A transfer
to ``ID`` or ``STATUS`` ends in the next cycle with no wait state. A
transfer that needs the core waits until the core has answered, about eight
``hclk`` cycles.

Registers
=========

Addresses are byte addresses. ``ID`` and ``STATUS`` are held on ``hclk``;
every other register is in the core and gets ERROR while the core is in
reset. Every register at 0x010 and above also gets ERROR until the free
list is built.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x50525301
   * - 0x004
     - ``STATUS``
     - R
     - [0] core out of reset, [1] free list built, [2] patch busy,
       [3] graph committed, [4] admission version, [5] last commit refused;
       once a ``COMMIT`` write has ended, shows the patch busy or, when it
       has finished, that commit's result in [5]
   * - 0x010
     - ``COMMIT``
     - R/W
     - write: [6:0] staged row count ``N``, starts a commit (ERROR while a
       patch is busy); read: [2:0] result of the last commit
   * - 0x014
     - ``PATCH``
     - R
     - [2:0] patch state, [6:4] result of the last commit, [16:8] free row
       count, [17] admission version, [18] graph committed, [27:20] current
       root row
   * - 0x400 to 0x7FC
     - ``STAGE``
     - R/W
     - staged row ``(addr - 0x400) / 16``, bits ``32w+31:32w`` of it where
       ``w = addr[3:2]``; reads back every bit as written, bits 127:121
       included, and the patch writes those as 0 to the table; writes get
       ERROR while a patch is busy
   * - 0x800 to 0xBFC
     - ``REFCOUNT``
     - R/W
     - entry ``(addr - 0x800) / 4``: read [9:0] count, [17:10] free-list
       link, [18] live; write sets the count from [9:0]
   * - 0xC00 to 0xFFC
     - ``REFADD``
     - R/W
     - entry ``(addr - 0xC00) / 4``: write adds [9:0] to the count, modulo
       1024, in one operation; read as ``REFCOUNT``

All other addresses get ERROR. Unused bits of the other registers read as
0 and are ignored on write.

After a core reset the commit result in ``COMMIT`` and ``PATCH[6:4]`` reads
0, ``STATUS[5]`` is 0, the admission version (``STATUS[4]``, ``PATCH[17]``)
is 0, and ``PATCH[27:20]`` reads 0 until the first commit.

.. list-table:: Patch state and commit result
   :header-rows: 1

   * - Code
     - Patch state
     - Commit result
   * - 0
     - idle
     - committed
   * - 1
     - check
     - refused: a pointer to a row that is not live, to a staged row of
       lower index, or past ``N``
   * - 2
     - write
     - refused: a staged row other than row 0 is not named
   * - 3
     - drain
     - refused: more staged rows than free rows
   * - 4
     - release
     - refused: ``N`` is 0 or over 64
   * - 5
     - promote
     -

Where several reasons for a refusal apply, the result is the first of 4, 3,
1 and 2 that applies.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host write of a reference count and a hardware decrement of the same
       entry in the same cycle
     - both take effect; the host write is ordered first, so the entry ends
       at the written value minus one
   * - host atomic add and a hardware update of the same entry
     - both take effect, in either order
   * - host read of a reference count during a patch
     - returns a value that the entry held at some cycle of the access
   * - ingress beat write and a context read of the head buffer
     - the write goes first; the context repeats its round
   * - patch write or stolen read and a context read of a table copy
     - the patch access goes first, in every copy in the same cycle; the
       context repeats its round
   * - host write to ``STAGE`` or ``COMMIT`` while a patch is busy
     - ERROR; nothing changes
   * - host write to ``STAGE`` and a read of the same word
     - in the order of the transfers
   * - any transfer that needs the core while the core is in reset or the
       free list is being built
     - ERROR
   * - a transfer waiting for the core when ``rst_n`` asserts
     - ERROR
   * - ``hresetn`` while a core access is in flight
     - the access finishes in the core without an acknowledge; the next
       transfer after the reset gets its own answer
   * - a beat offered while the core is in reset
     - not taken: ``pkt<p>_ready`` is low
   * - commit during traffic
     - packets admitted before the flip finish with the old version, those
       after it with the new one; every result equals the parse of its
       reported version's graph
