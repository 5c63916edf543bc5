======================
Sargasso-MJE interface
======================

Sargasso-MJE is seen through two update ports, a lookup port, a journal stream
and a writeback request port on ``clk``, and an APB3 register port on
``pclk``. This document gives the ports of the top (``sargasso_mje``) and of
the bank partition (``mje_bank``), the registers, and the cycle timing, so
that the design can be checked from its ports alone.

Inputs are sampled at the rising edge of its clock. Cycle ``c`` is the
clock period that ends with the edge that samples the inputs presented in it,
and an output "in cycle c" is the value held during that period. A transfer on
a valid/ready port takes place in each cycle in which both valid and ready
are 1.

Top ports
=========

.. list-table:: Ports of ``sargasso_mje``
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - south
     - Main clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - Main reset, active low, asserted asynchronously
   * - ``hu_valid``
     - in
     - 1
     - ``clk``
     - south
     - Host update present
   * - ``hu_ready``
     - out
     - 1
     - ``clk``
     - south
     - Host port can take an update (register)
   * - ``hu_lpn``
     - in
     - 32
     - ``clk``
     - south
     - Logical page
   * - ``hu_ppn``
     - in
     - 32
     - ``clk``
     - south
     - Physical page
   * - ``hu_op``
     - in
     - 2
     - ``clk``
     - south
     - 0 write, 1 trim, 2 and 3 reserved
   * - ``gu_valid``, ``gu_ready``, ``gu_lpn``, ``gu_ppn``, ``gu_op``
     - as ``hu_``
     - as ``hu_``
     - ``clk``
     - south
     - GC relocation update port, the same as the host port
   * - ``lk_req_valid``
     - in
     - 1
     - ``clk``
     - south
     - Lookup present
   * - ``lk_req_lpn``
     - in
     - 32
     - ``clk``
     - south
     - Logical page to look up
   * - ``lk_rsp_valid``
     - out
     - 1
     - ``clk``
     - south
     - Reply present, exactly 11 cycles after the lookup
   * - ``lk_rsp_hit``
     - out
     - 1
     - ``clk``
     - south
     - The page has a cached mapping
   * - ``lk_rsp_trim``
     - out
     - 1
     - ``clk``
     - south
     - The mapping is a trim (op 1)
   * - ``lk_rsp_error``
     - out
     - 1
     - ``clk``
     - south
     - The set is poisoned or the read found an uncorrectable way
   * - ``lk_rsp_ppn``
     - out
     - 32
     - ``clk``
     - south
     - Physical page of the mapping
   * - ``jr_tvalid``
     - out
     - 1
     - ``clk``
     - north
     - Journal beat present
   * - ``jr_tready``
     - in
     - 1
     - ``clk``
     - north
     - Sink takes the beat
   * - ``jr_tdata``
     - out
     - 128
     - ``clk``
     - north
     - Journal beat
   * - ``jr_tlast``
     - out
     - 1
     - ``clk``
     - north
     - Last beat of a page (beat 255)
   * - ``wb_valid``
     - out
     - 1
     - ``clk``
     - north
     - Writeback request present
   * - ``wb_ready``
     - in
     - 1
     - ``clk``
     - north
     - Requester takes the request
   * - ``wb_segment``
     - out
     - 10
     - ``clk``
     - north
     - Segment to write back (``lpn[31:22]``)
   * - ``pclk``
     - in
     - 1
     - 
     - north
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - north
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB3 select, enable, write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - north
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - Access failed
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - Takes the reset synchroniser outputs from the reset ports
   * - ``scan_in``
     - in
     - 10
     - 
     - south
     - Chain inputs. Bits 1:0 are the top's chains, bits 2k+3:2k+2 those of
       bank k.
   * - ``scan_out``
     - out
     - 10
     - 
     - south
     - Chain outputs, numbered as ``scan_in``

In the functional mode ``scan_en`` and ``test_mode`` must be 0.

Update ports
============

``hu_`` and ``gu_`` behave alike. ``hu_ready`` is a register and does not
depend on ``hu_valid`` in the same cycle. A port takes at most one update a
cycle. The data are sampled in the transfer cycle only, so a source may change
or withdraw an update that has not been taken. ``hu_ready`` is 0 while the
engine is in reset, until the four banks and the dirty counts have finished
their sweeps and ``CTRL.enable`` is 1, and whenever the port's input buffer is
full. ``hu_ready`` and ``gu_ready`` follow a write of ``CTRL.enable`` within
two ``clk`` cycles after its ``apb_pready``, and updates already taken are
still applied.

An update with op 0 or 1 is applied to the bank that its LPN hashes to. An
update with op 2 or 3 is taken, counted in ``UPDATES`` and ``RESERVED``, and
dropped. It changes no cache entry, is never seen by a lookup and never
reaches the journal.

Lookup port
===========

A lookup is presented by ``lk_req_valid`` = 1 in any cycle, with no ready and
no limit on the rate. A lookup presented in cycle ``c`` is answered with
``lk_rsp_valid`` = 1 in cycle ``c + 11`` exactly, and ``lk_rsp_valid`` is 0 in
every cycle that answers no lookup. After a reset, every lookup presented R
cycles (see the reset table) or more after the release is answered.

The reply reflects exactly the updates with op 0 or 1 that were accepted in
cycles up to and including ``c``. Let ``M`` be the newest of them for the page,
in acceptance order, with the host port first within a cycle.

* If there is no such update, the reply is a miss (``lk_rsp_hit`` = 0).
* Otherwise the reply is a hit with the mapping of ``M`` (``lk_rsp_hit`` = 1,
  ``lk_rsp_ppn`` from ``M``, ``lk_rsp_trim`` = 1 if ``M`` is a trim), or a
  miss if the entry of ``M`` has been evicted to the journal.

A reply never carries a mapping older than ``M`` or an update accepted after
cycle ``c``. ``lk_rsp_trim`` is 0 on a miss, and ``lk_rsp_ppn`` has no meaning
on a miss. ``lk_rsp_error`` is given in the section on ECC errors and poison.
A lookup of a bank that is still in its sweep is answered as a miss with
``lk_rsp_error`` = 0.

Journal stream
==============

The journal is a sequence of pages of 256 beats on an AXI4-Stream port.
``jr_tvalid``, once 1, stays 1 until the beat is taken, and ``jr_tdata`` and
``jr_tlast`` are stable while ``jr_tvalid`` is 1 and ``jr_tready`` is 0.
``jr_tvalid`` does not wait for ``jr_tready``. ``jr_tlast`` is 1 on beat 255
of each page and on no other beat. When the sink holds ``jr_tready`` low, the
packer fills its second page buffer, holds at most one more record for the
next page, and then stops taking records. The back-pressure reaches
``hu_ready`` and ``gu_ready`` through the eviction credits and the bank
queues.

A page is 4,096 bytes. Page bit ``k`` is bit ``k mod 8`` of byte ``k / 8``.
Beat ``b`` carries page bits ``128b`` to ``128b + 127`` in ``jr_tdata[127:0]``,
so byte 0 is ``jr_tdata[7:0]`` of beat 0.

.. list-table:: Page format
   :header-rows: 1
   :widths: 30 20 50

   * - Page bits
     - Bytes
     - Content
   * - 0 to 47
     - 0 to 5
     - Sequence number, bit 0 at page bit 0
   * - 48 + 66i to 48 + 66i + 65
     - 
     - Record i, for i from 0 to 494
   * - 32,718 to 32,735
     - 
     - Zero
   * - 32,736 to 32,767
     - 4,092 to 4,095
     - CRC-32C of bytes 0 to 4,091, least significant byte first

.. list-table:: Record (66 bits, bit 0 first in the page)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 31:0
     - lpn
     - Logical page, rebuilt by the inverse hash
   * - 63:32
     - ppn
     - Physical page of the evicted entry
   * - 65:64
     - op
     - 0 write, 1 trim, 3 padding

The CRC is CRC-32C (Castagnoli polynomial, reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF). Its check value, the CRC of the ASCII string
"123456789", is 0xE3069283. The records of a page are evicted entries, in the
order the eviction merge passed them, apart from the padding records of a
flushed page.

Sequence number and flush
-------------------------

``SEQ_NEXT`` is the sequence number of the open page, and it counts up by one
when a page closes. It resets to 0. A write of ``SEQ_START_HI`` loads
``{SEQ_START_HI[15:0], SEQ_START_LO}``. If the open page holds no record at
the load, it takes the loaded value. If it already holds records, it keeps its
number, and the next page takes the loaded value.

A write of 1 to ``CTRL.flush`` closes the open page if it holds at least one
record. The rest of the page is filled with padding records (op 3, ppn 0,
lpn 0), the page closes and is streamed as usual. A flush of an empty page has
no effect. A record that reaches the packer in the cycle of the flush goes into
either page (the order is free), and records keep their order across the page
boundary. A flush that arrives while the packer is still padding a page for an
earlier flush has no effect. While ``jr_tready`` is 1, the padding ends and
``PAGES`` counts the page within 256 cycles after the flush, and a flush after
that is taken.

Writeback port
==============

A writeback request is ``wb_valid`` = 1 with ``wb_segment``. ``wb_valid``, once
1, stays 1 until the request is taken, and ``wb_segment`` is stable while
``wb_valid`` is 1 and ``wb_ready`` is 0. Both are registers.

Each journal record (padding excluded) increments the 16-bit dirty count of
its segment, ``lpn[31:22]``, which saturates at 65,535. A segment becomes
pending when an increment leaves its count at or above ``THRESHOLD``. A pending
segment is requested once, however often it crosses the threshold while it
waits. Pending segments are requested in round-robin order of segment number,
and a testbench should check only that every pending segment is requested.
When a request is taken, the segment leaves the pending state and its count is
cleared to 0 after the increments of the records that reached the counts in
the same cycle or earlier. Those increments do not make the segment pending
again. The segment is requested again only when records that reached the
counts after that cycle bring its count back to the threshold.

A change of ``THRESHOLD`` applies to the increments that follow it. A segment
already above the new value becomes pending only at its next increment.

APB registers
=============

The APB port follows the AMBA APB3 protocol. An access has a setup cycle
(``apb_psel`` = 1, ``apb_penable`` = 0) and an access phase (``apb_psel`` = 1,
``apb_penable`` = 1) that lasts until ``apb_pready`` = 1. ``apb_pslverr`` and,
for a read, ``apb_prdata`` are valid in the cycle with ``apb_pready`` = 1. A
normal access crosses to ``clk`` and back, so it has wait states whose number
depends on the phase of the two clocks. A testbench must accept any number. A
write has taken effect in the ``clk`` domain before ``apb_pready`` is 1, and a
read returns the register as it was in one ``clk`` cycle between the start of
the access phase and ``apb_pready``.

An access fails (``apb_pslverr`` = 1, ``apb_prdata`` = 0, no effect) in these
cases:

* the address is not in the register map, which includes all addresses with
  ``apb_paddr[1:0]`` other than 0
* a write to a read-only register
* any access while the ``clk`` side is in reset or any sweep is still running.
  Such an access completes in the first cycle of its access phase.

A read of a write-only register returns 0 without an error. Bits not listed
read as 0 and are ignored on a write. The map is that of release 1.0.x. Where
release 1.1 differs, its value follows in brackets.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4A4501 (1.1: 0x4D4A4502)
     - Identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 enable. Bit 1 flush (a write of 1 starts a flush, reads 0).
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0xFFFF
     - [15:0] writeback threshold
   * - 0x00C
     - ``SEQ_START_LO``
     - RW
     - 0
     - [31:0] low sequence start
   * - 0x010
     - ``SEQ_START_HI``
     - RW
     - 0
     - [15:0] high sequence start. A write loads the sequence number.
   * - 0x014
     - ``SEQ_NEXT_LO``
     - RO
     - 0
     - [31:0] of the open page's sequence number
   * - 0x018
     - ``SEQ_NEXT_HI``
     - RO
     - 0
     - [15:0] holding bits 47:32 of the open page's sequence number
   * - 0x01C
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ready (all sweeps done). Bit 1 enabled (enable and ready).
       [7:4] poisoned banks, bit 4 + k for bank k.
   * - 0x020
     - ``POISON``
     - RO
     - 0
     - Bit 31 valid. [9:8] bank and [7:0] set of the lowest poisoned set of
       the lowest bank that has one.
   * - 0x024
     - ``POISON_CLEAR``
     - WO
     - 
     - [9:8] bank, [7:0] set. A write clears that set's poison flop.
   * - 0x028
     - ``INJECT_CTRL``
     - WO
     - 
     - Bit 0 arm, [5:4] bank. A write with bit 0 = 1 arms the injection in
       that bank. A write with bit 0 = 0 has no effect.
   * - 0x02C
     - ``INJECT_MASK_LO``
     - RW
     - 0
     - Codeword bits 31:0 of the injection mask
   * - 0x030
     - ``INJECT_MASK_HI``
     - RW
     - 0
     - Codeword bits 63:32 of the injection mask
   * - 0x040
     - ``UPDATES``
     - RO (1.1: RW)
     - 0
     - Updates accepted on both ports, all ops
   * - 0x044
     - ``RESERVED``
     - RO (1.1: RW)
     - 0
     - Updates accepted with op 2 or 3
   * - 0x048
     - ``LOOKUPS``
     - RO (1.1: RW)
     - 0
     - Lookups answered
   * - 0x04C
     - ``HITS``
     - RO (1.1: RW)
     - 0
     - Replies with ``lk_rsp_hit`` = 1
   * - 0x050
     - ``EVICTIONS``
     - RO (1.1: RW)
     - 0
     - Records passed to the journal packer, padding excluded
   * - 0x054
     - ``PAGES``
     - RO (1.1: RW)
     - 0
     - Pages closed
   * - 0x058
     - ``ECC_CORRECTED``
     - RO (1.1: RW)
     - 0
     - Update reads with a corrected way, summed over the banks
   * - 0x05C
     - ``ECC_UNCORRECTABLE``
     - RO (1.1: RW)
     - 0
     - Update reads with an uncorrectable way, summed over the banks
   * - 0x060
     - ``WB_REQUESTS``
     - RO (1.1: RW)
     - 0
     - Writeback requests taken

Registers and counters live in the ``clk`` domain and are reset by ``rst_n``
only. The counters are 32 bits wide. In release 1.0.x they wrap, and in
release 1.1 they stop at 0xFFFFFFFF. Two banks that report an event in one
cycle add two. One cycle adds at most 2 to ``UPDATES``, ``RESERVED`` and
``EVICTIONS``, at most 4 to ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` (one
for each bank), and at most 1 to the other counters. A record counted in
``EVICTIONS`` or a page counted in ``PAGES`` may not have been streamed yet.
Counts are compared with the port traffic once the traffic has stopped and the
last lookup, record and page have left the engine. With no lookup or flush and
with ``jr_tready`` at 1, every accepted update has been applied, and its record
has passed to the packer and the dirty counts, within 515 cycles after the
later of its acceptance and the last cycle with ``jr_tready`` low. The two
halves of ``SEQ_NEXT`` are read by separate accesses, so they match only if no
page closes between the reads.

Release 1.1 changes ``ID`` and the nine counters from ``UPDATES`` to
``WB_REQUESTS`` (0x040 to 0x060). Every other register, the ports and the
resets behave as in release 1.0.x.

.. list-table:: Registers that differ between the releases
   :header-rows: 1
   :widths: 20 40 40

   * - Register or case
     - Release 1.0.x
     - Release 1.1
   * - ``ID``
     - 0x4D4A4501
     - 0x4D4A4502
   * - Write of a counter
     - Fails with ``apb_pslverr`` = 1 and has no effect, as for any read-only
       register.
     - Completes without ``apb_pslverr`` and loads the counter with the
       written value. Firmware clears a counter by writing 0.
   * - Counter past 0xFFFFFFFF
     - Wraps and counts on from the remainder.
     - Stays at 0xFFFFFFFF until it is written or ``rst_n`` resets it, also
       when one cycle adds more than one. 0xFFFFFFFE plus 2, 3 or 4 gives
       0xFFFFFFFF.

In release 1.1, after a write of ``V`` a counter holds ``V`` plus the events
counted after the write, up to 0xFFFFFFFF. The write takes effect in one
``clk`` cycle between the start of the access phase and ``apb_pready``, and
every count lags its event by a register stage. An event near the access may
therefore be counted on either side of the write, and no event is counted
twice. Once the traffic has stopped and the last events have left the engine,
the counter holds at least ``V`` plus the events after ``apb_pready`` and at
most ``V`` plus the events from the start of the access. An ECC event or an
eviction is counted some cycles after the update that causes it is accepted,
since it comes from a bank read, so an update accepted shortly before the
access may still be counted after the write. A write and an event in one
``clk`` cycle cannot be arranged from the ports. A counter write that fails
(see above) has no effect, and a reset of ``presetn`` alone leaves the counters
as they are.

ECC errors and poison
=====================

Each cache word carries a (64,57) SEC-DED code. Bits 63:57 of the codeword are
the check bits and bits 56:0 the entry (valid, op, tag, ppn).

A lookup read uses a corrected word as it is. A way with an uncorrectable error
is treated as invalid, and the reply has ``lk_rsp_error`` = 1. Lookups count
nothing and poison nothing.

An update read counts once in ``ECC_CORRECTED`` if at least one of its four
ways was corrected, and once in ``ECC_UNCORRECTABLE`` if at least one way was
uncorrectable. A corrected word is written back only if the update writes that
way, so an error that stays in the SRAM is counted again by every later update
read of the set. An uncorrectable way is treated as invalid and is free for
the fill, its entry is lost without a journal record, and the set is poisoned.
A way whose word the update takes from an earlier update in the pipeline
(forwarding) is not checked, and an error in its SRAM word is ignored.

``lk_rsp_error`` is 1 for every lookup of a poisoned set, and for a lookup whose
read found an uncorrectable way. The hit, trim and PPN of the reply are
formed as usual, also when an update held at the top supplies them. Every
lookup of the set presented after an APB read that reflects the update read
that poisoned it (``POISON`` showing the set, ``STATUS`` bit 4 + k set by it,
or ``ECC_UNCORRECTABLE`` including its count) reports the error, until the
``POISON_CLEAR`` write for the set completes. Lookups presented while the
poisoning update or the clear is on its way may report the error or not.

``POISON`` shows the lowest poisoned set of the lowest bank that has one, and
``STATUS[7:4]`` shows which banks have one. A write of ``POISON_CLEAR`` clears
one set. The next poisoned set, if any, is then shown. Clearing a set that is
not poisoned has no effect. If a set is poisoned and cleared in the same
cycle, it stays poisoned.

A write of ``INJECT_CTRL`` with bit 0 = 1 arms bank ``k`` = bits 5:4 with the
mask ``{INJECT_MASK_HI, INJECT_MASK_LO}`` as it stands at that write. The next
update write in that bank is stored with its 64-bit codeword XORed with the
mask, and the arm then clears. Arming again before that write only replaces
the mask. One mask bit gives a corrected error and two give an uncorrectable
error on later reads of the way. The injected word is seen only by SRAM reads
after the write. An update that reads the set back-to-back with the injected
write and a lookup that read the set in the cycle before it both take the
entry without the error. For a predictable result a testbench arms the bank
while no update of that bank is in flight, and then sends one update to it.

Cache replacement
=================

An update to a page that is cached overwrites its entry. An update that misses
fills the lowest-numbered invalid way. When all four ways are valid it evicts
the pseudo-LRU victim to the journal and fills its way. Each set has three
pseudo-LRU bits ``p[2:0]``, which reset to 0 and change only on update writes.

* The victim is way ``p[1]`` when ``p[0]`` = 0, and way ``2 + p[2]`` when
  ``p[0]`` = 1.
* An update that writes way ``w`` sets ``p[0]`` to 1 if ``w`` is 0 or 1 and
  to 0 otherwise. For ``w`` of 0 or 1 it sets ``p[1]`` to 1 if ``w`` = 0 and to
  0 if ``w`` = 1. For ``w`` of 2 or 3 it sets ``p[2]`` to 1 if ``w`` = 2 and to
  0 if ``w`` = 3.

Where requests meet
===================

.. list-table:: Outcomes of requests on one page, set or resource
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Update of page X accepted in cycle c, lookup of X presented in cycle c
     - The lookup reflects the update.
   * - Update of X accepted one cycle after the lookup of X
     - The lookup does not reflect the update.
   * - Update of X accepted before the lookup and still in the top's input
       buffer (no credit for its bank), in a bank queue or in the bank
       pipeline
     - The lookup reflects the update.
   * - Update of X written into the SRAM in the cycle right after the
       lookup's SRAM read
     - The lookup reflects the update.
   * - Host and GC updates of X accepted in one cycle
     - The host update applies first and the GC update second. Lookups from
       that cycle on return the GC mapping.
   * - Host and GC updates of X accepted in different cycles
     - They apply in acceptance order, whatever the queue fill and credits.
   * - Back-to-back updates to one set from one port
     - The outcome (entries, pseudo-LRU state, evictions) is that of applying
       them one at a time in acceptance order.
   * - Updates to different pages of one set from both ports
     - They apply in the order in which they reach the bank, which depends on
       the credits of each port, so the choice of victims among them is free
       as seen at the ports. Updates to one page still apply in acceptance
       order.
   * - Eviction of X while a lookup of X is in flight
     - The reply is the mapping if the lookup's SRAM read came before the
       write that evicts X, and a miss otherwise, the mapping then being in
       the journal. The order is free.
   * - Update with op 2 or 3 and any other request
     - No interaction. The update is dropped at the port.
   * - Journal records of different banks
     - The order is free.
   * - Journal records of one page address
     - They appear in the order of the updates they carry.
   * - Increments of a segment in the cycle in which its request is taken
     - The clear follows those increments, so they are cleared too and do not
       raise a second request. Increments of later cycles count from 0. Seen
       at the ports, a record journaled near the acceptance may fall on either
       side (the order is free).
   * - Several crossings of one segment while it is pending
     - One request.
   * - Flush command and a record in one cycle
     - The record goes into the flushed page or the next one. The order is
       free.
   * - Flush of an empty page, or during the padding of an earlier flush
     - No effect.
   * - ``SEQ_START_HI`` write while the open page holds records
     - The open page keeps its number, and the next page takes the loaded
       value.
   * - Poisoning and ``POISON_CLEAR`` of one set in one cycle
     - The set stays poisoned.
   * - Injection armed and a back-to-back update or an adjacent lookup of the
       set
     - They take the entry without the error, as given under ECC.

Resets
======

A reset of ``clk`` alone returns the caches, queues, journal, dirty counts,
registers and counters to their reset state. A reset of ``pclk`` alone resets
only the APB interface. The specification gives the full effect of each. The
port behaviour is as follows.

* ``rst_n`` low. From cycle ``f + A`` on, where ``f`` is the first cycle with
  ``rst_n`` low, ``lk_rsp_valid``, ``hu_ready``, ``gu_ready``, ``jr_tvalid``
  and ``wb_valid`` are 0. Replies due before cycle ``f + A`` are given as
  usual, and no other lookup is answered until the release. Updates taken in
  cycles ``f`` to ``f + A - 1`` are lost with the rest of the state. A page
  that was being streamed stops without ``jr_tlast``.
* ``rst_n`` released. A lookup presented ``R`` cycles (see table) or more after
  the release is answered, and is a miss while the banks sweep. The update
  ports open once the sweeps are done and ``CTRL.enable`` has been written.
* APB access while ``rst_n`` is low, in the first cycle after its release, and
  until the sweeps are done. The access completes in the first cycle of its
  access phase with ``apb_pslverr`` = 1 and has no effect. An access set up in
  ``pclk`` cycle ``f`` or ``f + 1``, where ``f`` is the first ``pclk`` cycle
  with ``rst_n`` low, fails after at most two wait cycles. An access in flight
  when ``rst_n`` falls also fails with no effect, or completes normally if it
  was acknowledged before the reset reached the crossing. Either way the reset
  then returns the registers to their reset values.
* ``presetn`` low. From ``pclk`` cycle ``f + Ap`` on, where ``f`` is the first
  ``pclk`` cycle with ``presetn`` low, ``apb_pready``, ``apb_pslverr`` and
  ``apb_prdata`` are 0 and no access takes place. An access can still complete
  before that. Traffic on the ``clk`` ports goes on unchanged. A write in
  flight when ``presetn`` falls has either taken effect as a whole or not at
  all. An access phase that the bus holds open through the reset completes
  with ``apb_pslverr`` = 1 after the release.
* APB access in the first cycle after ``presetn`` is released. The access waits
  with ``apb_pready`` = 0 until both ends of the crossing leave reset, ``Rp``
  ``pclk`` cycles after the release, and then completes as a normal access.
  While the ``clk`` side is in reset or sweeping, the access fails in the first
  cycle of its access phase instead.

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 15 55 30

   * - Name
     - Interval
     - Value
   * - R
     - From the first ``clk`` cycle with ``rst_n`` high to the first cycle in
       which a presented lookup is answered
     - 6 cycles: four synchroniser stages and two reset-tree stages
   * - A
     - From the first ``clk`` cycle with ``rst_n`` low to the first cycle in
       which the engine is held in reset
     - 5 cycles
   * - Rp
     - From the first ``pclk`` cycle with ``presetn`` high to the first cycle in
       which an access can complete
     - 4 ``pclk`` cycles for the bus interface; an access presented in the
       first cycle completed after 7 wait cycles in the bench (run
       ``reset_apb``), the crossing's own reset taking the rest
   * - Ap
     - From the first ``pclk`` cycle with ``presetn`` low to the first cycle in
       which the APB outputs are held at 0
     - 3 ``pclk`` cycles

A reset input released or asserted close to a clock edge can be seen one cycle
later.

Bank partition ports
====================

All bank ports are on ``clk``. ``rst_n`` is driven from a register of the top
and is sampled synchronously.

.. list-table:: Ports of ``mje_bank``
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous
   * - ``uh_valid``
     - in
     - 1
     - Host update present
   * - ``uh_set``
     - in
     - 8
     - Set, ``h[9:2]``
   * - ``uh_tag``
     - in
     - 22
     - Tag, ``h[31:10]``
   * - ``uh_ppn``
     - in
     - 32
     - Physical page
   * - ``uh_op``
     - in
     - 2
     - 0 write, 1 trim
   * - ``uh_credit``
     - out
     - 1
     - One pulse for each entry that leaves the host queue
   * - ``ug_valid``, ``ug_set``, ``ug_tag``, ``ug_ppn``, ``ug_op``,
       ``ug_credit``
     - as ``uh_``
     - as ``uh_``
     - GC update queue, the same as the host queue
   * - ``lq_valid``
     - in
     - 1
     - Lookup present
   * - ``lq_set``
     - in
     - 8
     - Set
   * - ``lq_tag``
     - in
     - 22
     - Tag
   * - ``lr_valid``
     - out
     - 1
     - Reply present, exactly 5 cycles after ``lq_valid``
   * - ``lr_hit``, ``lr_trim``, ``lr_error``
     - out
     - 1 each
     - Hit, trim and error, as at the top
   * - ``lr_ppn``
     - out
     - 32
     - Physical page
   * - ``ev_valid``
     - out
     - 1
     - Eviction record present
   * - ``ev_set``, ``ev_tag``, ``ev_ppn``, ``ev_op``
     - out
     - 8, 22, 32, 2
     - Evicted entry
   * - ``ev_credit``
     - in
     - 1
     - One pulse for each record the top frees
   * - ``st_ready``
     - out
     - 1
     - Sweep done
   * - ``st_ecc_corrected``
     - out
     - 1
     - One-cycle pulse for an update read with a corrected way
   * - ``st_ecc_uncorrectable``
     - out
     - 1
     - One-cycle pulse for an update read with an uncorrectable way
   * - ``st_poison_valid``
     - out
     - 1
     - Some set is poisoned (register)
   * - ``st_poison_set``
     - out
     - 8
     - Lowest poisoned set (register)
   * - ``pc_valid``
     - in
     - 1
     - One-cycle pulse that clears the poison flop of ``pc_set``
   * - ``pc_set``
     - in
     - 8
     - Set to clear
   * - ``ij_valid``
     - in
     - 1
     - One-cycle pulse that arms the injection
   * - ``ij_mask``
     - in
     - 64
     - XOR mask on the codeword of the next update write
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Test controls, as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - The bank's two scan chains

The four copies are identical. The bank has no parameter and no index input.

An update is presented by ``uh_valid`` = 1 for one cycle. There is no ready.
The top holds a credit counter for each queue that starts at
``MJE_QUEUE_DEPTH`` after reset, is decremented for each update sent and
incremented for each ``uh_credit`` pulse, and sends nothing without a credit.
An update sent without a credit, or before ``st_ready`` = 1, is outside this
specification. The same holds for ``ug_``.

A lookup presented by ``lq_valid`` = 1 in cycle ``T`` is answered with
``lr_valid`` = 1 in cycle ``T + 5`` exactly. The reply reflects exactly the
updates presented on ``uh_`` and ``ug_`` in cycles up to and including ``T``,
the newest by arrival first and the host update first within a cycle. It is a
hit with the newest such mapping, or a miss if there is none or that entry has
been evicted. ``lr_error`` is the poison flop of the set, as it stands in the
compare cycle, ORed with an uncorrectable way in this lookup's read. During the
sweep a lookup is answered with ``lr_hit`` = 0 and ``lr_error`` = 0.

The bank sends an eviction record with ``ev_valid`` = 1 for one cycle, at most
one a cycle, and only while it holds an eviction credit. It holds
``MJE_EVICT_CREDITS`` credits after reset, uses one per record and regains one
for each ``ev_credit`` pulse. Records leave in eviction order.

While ``rst_n`` is 0 the bank gives no reply, no credit and no eviction, and
its queues, pseudo-LRU bits, poison flops and eviction queue are emptied. After
the release it sweeps its 256 sets and then holds ``st_ready`` at 1 until the
next reset. ``st_poison_valid`` and ``st_poison_set`` are registers that follow
the poison flops. ``ij_valid`` arms the mask on ``ij_mask`` for the
next update write, the arm clears after that write, and ``ij_valid`` again
re-arms with a new mask.
