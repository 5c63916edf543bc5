==========================
Sargasso-MJE specification
==========================

Sargasso-MJE is the map delta journal and flush engine of an enterprise SSD
controller. It keeps the recent changes of the logical-to-physical page map in
four set-associative caches, answers map lookups from them at a fixed latency,
and writes the changes that leave the caches to flash as a journal of 4 KiB
pages. It also counts the changes per map segment and requests the writeback
of a segment once its count reaches a threshold. The controller has one engine.
It is built in ASAP7 for 850 MHz as a top level (``sargasso_mje``) with four
copies of one hardened bank partition (``mje_bank``) placed around a central
spine.

The ports, registers and cycle timing are specified in the document
*Sargasso-MJE interface*. This document gives the design behind them.

Function
========

The host write path and the garbage-collection (GC) relocation path each
present up to one update a cycle on their own valid/ready port (``hu_`` and
``gu_``). An update carries a 32-bit logical page number (LPN), a 32-bit
physical page number (PPN) and a 2-bit op. A hash of the LPN selects one of
four banks and one of 256 sets in that bank, and each set holds four ways. An
update that finds its page in the set overwrites that entry. An update that
misses fills a free way, or evicts the pseudo-LRU victim of the set to the
journal and takes its way.

The read path presents a lookup of one LPN on any cycle (``lk_``) and receives
the hit flag, the trim flag, the PPN and an error flag exactly 11 cycles later.
Lookups are never stalled. A lookup reflects every update accepted up to and
including its own cycle, wherever that update is held.

Each evicted entry becomes a 66-bit journal record. The top packs the records
into 4 KiB pages, each with a 48-bit sequence number and a CRC-32C, and
streams the pages on a 128-bit AXI4-Stream port (``jr_``). Each record also
increments the dirty count of its segment (``lpn[31:22]``). A segment whose
count reaches the threshold is requested on the writeback port (``wb_``). An
APB3 port on its own clock (``pclk``) reaches the control, status,
error-injection and counter registers.

.. list-table:: Op codes
   :header-rows: 1
   :widths: 10 20 70

   * - Op
     - Name
     - Use
   * - 0
     - write
     - Maps the LPN to the PPN.
   * - 1
     - trim
     - Marks the LPN as trimmed. It is cached and journaled like a write, with
       the PPN that the update carried.
   * - 2
     - reserved
     - Accepted at an update port, counted and dropped.
   * - 3
     - padding
     - Fills the unused records of a page closed by a flush. At an update port
       it is handled like op 2.

Data path
=========

Hash
----

The hash is ``h = x ^ rotl(x, 13) ^ rotl(x, 23)`` on the 32-bit LPN ``x``.
Bits ``h[1:0]`` select the bank, ``h[9:2]`` the set and ``h[31:10]`` form the
22-bit tag. The hash is linear over GF(2) and has an odd number of terms, so it
is invertible for 32 bits. The eviction merge rebuilds the LPN of a record with
the inverse, which is the XOR of ``rotl(h, k)`` for k in {0, 2, 4, 8, 11, 12,
14, 17, 22, 23, 24, 30, 31}. Both functions are defined once, as
``page_hash`` and ``page_unhash`` in ``mje_pkg``, and each takes one cycle.
The four LPNs of each aligned group of four fall into the four banks (LPN 0 to
3 into banks 0 to 3 of set 0, LPN 4 to 7 into set 1), so sequential writes
spread over all banks and sets.

Entry and SEC-DED
-----------------

Each way of a set is one 64-bit word of a 256x64 SRAM.

.. list-table:: Cache word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 63:57
     - check
     - SEC-DED check bits
   * - 56
     - valid
     - Entry holds a mapping
   * - 55:54
     - op
     - 0 write, 1 trim
   * - 53:32
     - tag
     - ``h[31:10]`` of the page
   * - 31:0
     - ppn
     - Physical page number

The 57 data bits (``entry_t``) are protected by a (64,57) SEC-DED code, a
Hamming (63,57) code extended by an overall parity bit. A read with one bit in
error is corrected and the corrected word is used. A read with two bits in
error is uncorrectable, and its way is treated as invalid. The initialisation
sweep writes an invalid entry with correct check bits into all ways, so a
swept SRAM reads without errors. The check-bit equations are those of the bank
RTL.

Bank partition
--------------

The bank holds two update queues (host and GC) of ``MJE_QUEUE_DEPTH`` entries
each. An entry holds the set, tag, PPN and op (64 bits) and an arrival stamp,
and the queues are clock-gated flops. Each queue returns a credit to the top
for each entry that leaves it. An arbiter takes the older of the two queue
heads by arrival stamp, and the host head when both arrived in one cycle, so
a bank applies its updates in arrival order.

The four SRAMs share one address and one slot a cycle. A slot is used for one
of the following:

* a lookup read of all four ways, in the fixed cycle after ``lq_valid`` is
  sampled, which always has priority
* an update read of all four ways
* an update write of one way
* an initialisation write of all four ways, during the sweep only

An update needs a read slot and a write slot, so a bank applies at most 0.5
updates a cycle. Lookups take slots from updates, and a bank that receives a
lookup every cycle applies no update until the lookups stop.

The update pipeline reads all four ways, registers the words and their
syndromes, corrects them, compares the tags, finds the hit way, the
lowest-numbered free way or the pseudo-LRU victim, and writes one way. A hit
overwrites the op and PPN of the entry in place. A miss fills the
lowest-numbered invalid way, or writes the victim into the eviction queue and
fills its way. An update does not start unless the eviction queue can take
the eviction it may cause. A later update can read a set before an earlier
update to the same set has written it. All results that feed the write (the
corrected entry, hit way, free way, victim, pseudo-LRU state and eviction) are
forwarded to it, so back-to-back updates to one set apply at full rate with the
same outcome as one at a time.

The pseudo-LRU state is a 3-bit tree per set, 768 flops in all. It is changed
by updates only, so lookups leave the replacement order alone. Its encoding is
part of the interface because it decides which page is journaled.

The lookup path uses the same read data, decoders and tag comparators. In
the cycle of its SRAM read, the lookup is also compared with both update input
registers and every queue entry, and the match vectors are registered. At that
moment the bank holds exactly the updates that reached its pins no later than
the lookup, so no stamp filter is needed. Updates that have left the queues
are seen through the SRAM data, corrected by the same two bypasses that the
update path uses: the entry written in the cycle right after the lookup's read
replaces its way before the syndrome, and an entry still in the write buffer
replaces its way at way select. The newest pending match wins over the SRAM
result in the final stage.

The eviction queue sends records to the top against credits, of which the
bank holds ``MJE_EVICT_CREDITS`` after reset. One poison flop per set (256 in
all) is set by an uncorrectable error found by an update read. The lowest
poisoned set is reported on ``st_poison_valid`` and ``st_poison_set``, and
``pc_valid`` clears one flop. An injection input (``ij_valid``, ``ij_mask``)
arms an XOR mask on the codeword of the next update write, so that the
testbench reaches all ECC paths through the ports.

After reset the bank sweeps its 256 sets, one set a cycle, and then raises
``st_ready``. The top sends no update before that, and a lookup during the
sweep is answered as a miss at the fixed latency.

Top
---

The top contains the following units, from the south edge to the north edge.

* Update ports. Each port has a two-entry input buffer, so ``hu_ready`` and
  ``gu_ready`` are registers. The buffer head is hashed and dispatched to its
  bank when the top holds a credit for that bank and port. A credit counter
  per bank and port starts at ``MJE_QUEUE_DEPTH``. A buffer head is held while
  the other port's buffer contains an older update to the same LPN, so the
  updates to one page reach the banks in acceptance order. Updates with op 2
  or 3 are counted and dropped at the buffer.
* Lookup port. An input register, the hash and a dispatch every cycle with no
  back-pressure. In the dispatch cycle the lookup is compared with both input
  buffers, and the newest matching update travels with it and replaces the
  hit, trim and PPN of the bank's reply.
* Request crossbar (three sources to four banks) and reply crossbar (four banks
  to the lookup reply and the two credit returns). Each way has one register
  station for the far banks and an equal register for the near banks, so all
  banks have the same latency. Credits, evictions and eviction credits pass one
  station each way too.
* Eviction merge. A receive buffer of ``MJE_EVICT_CREDITS`` records per bank
  returns one eviction credit for each record it passes on. The merge takes up
  to two records a cycle in round-robin order over the banks, rebuilds the LPN
  with ``page_unhash({tag, set, bank})``, and hands each record to the journal
  packer and its segment to the dirty counts. It moves only when both can take
  two records. Records of one bank keep their eviction order.
* Journal packer. Records are packed as a bit stream into 128-bit words of a
  page buffer. Two 256x128 SRAMs hold one page each, one filling while the
  other streams. The CRC-32C is computed as each word is written into the
  buffer, so an error in the buffer shows as a CRC mismatch downstream. A flush
  command closes a partial page with padding records.
* Dirty counts. 1,024 counts of 16 bits, four to a 64-bit word, in two 128x64
  register files. Segment ``s`` is in file ``s[2]``, word ``s[9:3]``, lane
  ``s[1:0]``. Each record is steered by its file bit into an operation queue in
  front of its file, and each file does one read-modify-write a cycle with
  forwarding between operations on one word. A pending bit per segment is set
  when an increment leaves the count at or above the threshold. A round-robin
  search over the pending bits drives the writeback request. ``wb_ready`` is
  registered before the search sees it, so in the cycle after an acceptance
  the pending bit clears and a clear operation is queued ahead of that cycle's
  increments. The clear therefore follows exactly the increments taken up to
  the acceptance cycle, and no increment in flight can undo it. The increments queued
  ahead of the clear do not set the pending bit again, so a request is not
  repeated for counts that the clear removes. A sweep zeroes both
  files after reset.
* APB. Only the bus interface runs on ``pclk``. Registers and counters are in
  the ``clk`` domain, so the counters see all ``clk`` events. Each access
  crosses once by a request/acknowledge handshake, and the bus interface also
  takes the engine-ready flag from ``clk``. The crossings are listed under
  Clocks.
* Reset synchronisers and a pipelined reset tree, described under Resets.

SRAMs, clock gates and synchronisers are used only through the wrappers
``mje_sram_256x64``, ``mje_sram_256x128``, ``mje_rf_128x64``,
``mje_clock_gate``, ``mje_sync`` and ``mje_reset_sync``.

Lookup latency
==============

A lookup sampled at edge 1 has its reply in the output register at edge 11.
The path is the same for all four banks. Cycle ``c`` is the cycle in which
``lk_req_valid`` is high, and edge ``n`` ends cycle ``c + n - 1``.

.. list-table:: Lookup pipeline
   :header-rows: 1
   :widths: 8 14 18 60

   * - Edge
     - Ends cycle
     - Place
     - Operation
   * - 1
     - c
     - spine, south
     - Input register
   * - 2
     - c+1
     - spine, south
     - Hash, bank decode, compare with the input buffers, request crossbar
       register
   * - 3
     - c+2
     - spine, middle
     - Station (equal register for the near banks)
   * - 4
     - c+3
     - bank, east edge
     - Partition input register (``lq_valid`` at the bank pins in cycle c+3)
   * - 5
     - c+4
     - bank SRAMs
     - SRAMs capture the set address
   * - 6
     - c+5
     - bank, read strip
     - Read data and syndromes registered
   * - 7
     - c+6
     - bank
     - Correction, tag compare, queue and pipeline compare, way select
   * - 8
     - c+7
     - bank, east edge
     - Partition output register (``lr_valid`` in cycle c+8)
   * - 9
     - c+8
     - spine, middle
     - Station
   * - 10
     - c+9
     - spine, south
     - Reply crossbar, replacement by the input-buffer match
   * - 11
     - c+10
     - spine, south
     - Output register (``lk_rsp_valid`` in cycle c+11)

Edge 7 is the longest stage. It is estimated at about 1.0 ns of the 1.14 ns
left after uncertainty, in LVT cells, and does not close in RVT, so it is the
first path read after each synthesis. No stage may be removed to save a cycle
unless a timing report shows that the merged stage closes. The testbench checks
the latency on the RTL and on the netlists.

Ordering models
===============

Two Murphi models check the ordering rules of this document and of the section
"Where requests meet" of the interface document at a small size. ``make model``
compiles each with Rumur and runs it with two threads and a limit of 300 s.
``make model-faults`` runs copies of the bank model with one bypass removed,
each of which must stop on a named assertion. Neither target is part of the
test command. An update writes its own number as its mapping, its acceptance
number in ``update_order.m`` and its arrival number at the bank in
``bank_pipeline.m``, so every reply, applied update and cached entry can be
compared with that order.

``model/murphi/update_order.m`` follows the updates and lookups of two pages
of one set of one bank from the top's ports to the bank, one register station
a cycle. It holds the input buffers and their hold rule, the credits, the bank
queues with their stamps and arbiter, the eviction path with its credits and
the merge, and the lookup's compares at the top and at the bank pins. The bank
applies a picked update in the cycle of the pick.
``model/murphi/bank_pipeline.m`` follows one set of one bank register by
register as ``mje_bank`` runs it. It holds the input registers, both queues and
the arbiter, the shared SRAM slot, the read, read data and way select stages,
the write buffer, the eviction queue and the lookup stages with their
compares.

.. list-table:: Checks of the models
   :header-rows: 1
   :widths: 12 44 44

   * - Kind
     - ``update_order.m``
     - ``bank_pipeline.m``
   * - Ownership
     - Each queue credit and each eviction credit is in exactly one place
       (counter, queue entry, station or return). No update reaches a full
       input buffer, bank queue or merge buffer, and no credit counter passes
       its limit.
     - Each queue credit is in exactly one place. No update reaches a full
       queue, write buffer or eviction queue, and no update or lookup finds its
       tag in two ways.
   * - Data
     - A reply is the newest mapping accepted up to and including the lookup's
       cycle, or a miss once that mapping has been evicted. An idle engine
       holds the newest mapping of every page or has evicted it.
     - A reply is the newest mapping that reached the bank pins up to and
       including the lookup's cycle, or a miss once that mapping has been
       evicted. An idle bank holds the set and its tree bit as one-at-a-time
       application leaves them.
   * - Order
     - Updates of one page are applied in acceptance order.
     - Each update fills the way, sets the tree bit and evicts the entry that
       one-at-a-time application in arrival order gives.
   * - Deadlock
     - From every reachable state, a state can be reached in which all five
       updates have been accepted and every buffer, queue and eviction path is
       empty (a Rumur ``liveness`` property).
     - After the sweep, in a cycle without a lookup read, work in the bank
       moves unless the top refuses the head eviction record.

Rumur's own deadlock check, which is on by default, applies to both models.

Writing the models forced the following decisions. Each is stated in this
document, the interface document or the models' comments, and the models check
the design under it.

.. list-table:: Decisions in the models
   :header-rows: 1
   :widths: 62 22 16

   * - Decision
     - Stated in
     - Model
   * - A lookup is compared with both input buffers in its dispatch cycle, and
       the newest match replaces the bank's reply.
     - Top, review finding DR-1
     - ``update_order``
   * - A buffer head waits while the other port's buffer holds an older update
       of its page.
     - Top, review finding DR-2
     - ``update_order``
   * - The older queue head goes first by arrival stamp, and the host head on
       equal stamps. The lookup's queue compare therefore takes the GC entry
       as the newer one on equal stamps.
     - Bank partition, review finding DR-2, interface (Bank partition ports)
     - both
   * - Stamps wrap. A stamp is older than another when their difference,
       modulo the stamp range, is less than half the range.
     - ``update_order`` (function ``older``)
     - ``update_order``
   * - The lookup is compared with the input registers and every queue entry
       in the cycle of its SRAM read, without a stamp filter, since the bank
       then holds exactly the updates that reached its pins no later than the
       lookup.
     - Bank partition
     - both
   * - The arbiter may pick in every cycle in ``update_order``, which leaves
       the slot rules that hold a read back, and the pipeline behind the pick,
       to ``bank_pipeline``.
     - comment of ``update_order``
     - both
   * - The slot goes to the sweep, then a lookup read, then a buffered write,
       then an update read. One update read is in the read data stage at a
       time, and a read waits until the eviction queue has room for the
       eviction it may cause and for the one at way select.
     - Bank partition, comments of both models
     - ``bank_pipeline``
   * - The write in the cycle after a read replaces its way in the word read.
       The entries of the write buffer replace their ways at way select, the
       newer of two winning. The newest pending match wins over the SRAM in
       the final lookup stage.
     - Bank partition, review finding DR-8
     - ``bank_pipeline``
   * - A lookup during the sweep is answered as a miss, and a miss is a
       correct reply once the newest mapping has been evicted.
     - Bank partition, interface (Lookup port)
     - both

The comments of ``bank_pipeline.m`` also record how its size was kept down.
Tags are interchangeable, so they are taken into use in order. A lookup that
is not checked still takes its slot, so lookups can fill every cycle. The
eviction queue starts with a record of another set, so that a few updates meet
a full queue.

.. list-table:: What the models leave out
   :header-rows: 1
   :widths: 18 48 34

   * - Model
     - Left out
     - Sizes against the RTL
   * - ``update_order``
     - The other banks, the hash (pages are given by index), ECC, reset and
       the sweep, the bank pipeline behind the pick, and the journal and the
       dirty counts (the merge passes a record when its sink is ready). Every
       register station is one cycle, and only equal update and lookup paths
       are modelled. The set has one way, so an update of the other page
       evicts.
     - 5 updates of 2 pages, input buffers of 2 (2), bank queues of 2 (7),
       3-bit stamps (6-bit), 1 eviction credit (4).
   * - ``bank_pipeline``
     - The top, ECC and poison, other sets (the sweep writes them in its first
       cycle, and their updates and lookups only take slots), ways 2 and 3,
       stamp wrap, the eviction credit counter (the top may take the head
       record in any cycle) and a second checked lookup in flight.
     - 4 updates of 3 tags, 2 ways and one tree bit (4 ways, 3 bits), queues
       of 2 (7), write buffer of 2 (2), eviction queue of 2 (4), a sweep of 2
       cycles (256).

Both models were run with Rumur 2025.02.02 at commit c88eabc (run model-1),
and the fault copies in run model-fault-1.

.. list-table:: Model runs (model-1, model-fault-1)
   :header-rows: 1
   :widths: 34 14 16 8 28

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``update_order``
     - 297,447
     - 16,062,138
     - 145 s
     - No error found
   * - ``bank_pipeline``
     - 1,233,339
     - 8,262,752
     - 43 s
     - No error found
   * - ``bank_pipeline``, write after read removed
     - 225,979
     - 1,050,608
     - 5 s
     - update fills another way than sequential order
   * - ``bank_pipeline``, write buffer removed at way select
     - 102,492
     - 397,006
     - 2 s
     - update fills another way than sequential order
   * - ``bank_pipeline``, write after read removed for lookups only
     - 358,411
     - 1,493,470
     - 7 s
     - lookup reply is not the newest mapping presented up to the lookup

Most of the time of ``update_order`` goes to the liveness proof after the
search. A fault run stops at its first error, and its state count changes from
run to run with the timing of the two threads.

No file and no commit ties a bench test to a counterexample of either model,
and the commit history records no counterexample. The bench runs below cover
the same cases, but the link between them and the models is not recorded. The
DR parts of the order run take their cases from the findings of the plan
review, which came from readings of the plan. The write buffer stream and the
queue forwarding parts were added to catch surviving mutants of the bank.

.. list-table:: Bench runs on the cases of the models
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Bench run
   * - Lookup of a page whose update waits at the top for a credit
     - ``+test=order``, DR-1 part
   * - Host and GC updates of one page with one bank queue full
     - ``+test=order``, DR-2 part
   * - Update written in the cycle after the lookup's SRAM read
     - ``+test=order``, DR-8 part
   * - Update and lookup of one page in one cycle and one cycle apart
     - ``+test=order``
   * - Lookup against entries held in the write buffer
     - ``+test=order`` (write buffer stream)
   * - Lookup against both queues and the input registers
     - ``+test=order`` (queue forwarding in every bank)
   * - Back-to-back updates to one set, against one-at-a-time application
     - ``+test=sets``
   * - Credits of a bank held by lookups in every cycle
     - ``+test=reset_clk``

Throughput
==========

The target is 1.6 accepted updates a cycle with both update ports full on
random pages and lookups idle. Each bank applies at most 0.5 updates a cycle,
so four banks give at most 2.0. Random pages load each bank at its full
service rate, so the bank queues fill and empty at random, and the rate is set
by how often a bank runs dry or a port waits.

A port's input buffer is in order. When its head is for a bank without a
credit, the updates behind it wait even if their banks have room. A credit
takes about ten cycles from the bank's queue back to the top's counter, and in
that time a busy bank applies about five updates (0.5 times 10). A queue
shallower than this product runs dry while its credits are on the way back. A
queueing model of the credit loop gives about 1.80 accepted updates a cycle at
depth 8 and about 1.5 at depth 4, so the depth must be at least 6. The plan's
depth 8 leaves about three entries for the random variation of the load; the
set depth of 7 (see Size budget) leaves about two.

The four caches hold 4,096 entries. Once they are full, almost every update of
a random page misses and evicts, so all units behind the banks must pass the
update rate. The eviction merge takes two records a cycle. The packer writes
128 bits a cycle, which is 495 records in 256 beats or 1.93 records a cycle.
The dirty counts need two increments a cycle. With one read-modify-write per
file and records taken in order in pairs, two records fall in one file half of
the time, which gives 1.5 records a cycle. With an operation queue in front of
each file, both records of a cycle enter their queues even when they fall in
one file, each file retires one operation a cycle, and the merge stalls only
when the queue it needs is full. The model puts this at about 1.8. The journal
and writeback sinks are always ready in this test.

The testbench measures the rate (``FIGURE updates_per_kcycle``, accepted updates
per 1,000 cycles) over at least 4,000 cycles taken after the evictions have
reached the update rate, at the frozen depth. The measured figure is in the run
records.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 12 16 60

   * - Clock
     - Period
     - Mode
     - Use
   * - ``clk``
     - 1.176 ns
     - ``func``
     - All logic but the APB bus interface. Setup at SS 0.63 V 100 C, hold
       also at FF.
   * - ``pclk``
     - 10 ns
     - ``func``
     - APB bus interface, asynchronous to ``clk``.
   * - ``clk``, ``pclk``
     - 10 ns
     - ``shift``
     - Scan shift with ``scan_en`` = 1 and ``test_mode`` = 1.

The function does not depend on the ratio of ``clk`` to ``pclk``. Timing is
closed at the periods above.

Clock uncertainty is 35 ps for setup and 8 ps for hold. Timing uses 5% OCV
derates on cells and 10% on the SRAMs, which have a typical view only. The
crossings between ``clk`` and ``pclk`` are the APB request, acknowledge and
engine-ready flag (one ``mje_sync`` each), the command and response words,
which are held stable while their request or acknowledge is high, and the reset
crossings (``mje_reset_sync``).

``clk`` enters on the south edge at the spine, and its trunk runs up the spine
with one tap to the clock pin of each partition. ``pclk`` enters on the north
edge next to the APB logic. Clock gates are ``mje_clock_gate`` cells (ICGs)
whose enable is ORed with the inverted reset, so a gate is open during reset
and the registers behind it see the reset.

Resets
======

``rst_n`` and ``presetn`` are active low and asserted asynchronously. Each
passes a ``mje_reset_sync`` in its own domain, which has two asynchronously
reset stages followed by two plain retiming stages. Without the retiming
stages the output would fall at any time in the cycle of a running domain and
reach the synchronous reset inputs behind it as data, where different
registers could sample it in different cycles or go metastable. With them the
output changes only on a clock edge of its domain, in both directions. Every
``clk`` register but the synchroniser stages uses a synchronous reset, so each
can be a scan flop. The ``clk`` reset then runs through a pipelined tree with
the same number of register stages to the spine logic and to each bank's
``rst_n``, so all ``clk`` logic leaves reset on one edge.

Each end of the APB crossing is held in reset by both domains. The ``pclk`` end
takes ``rst_n`` through its own ``mje_reset_sync`` on ``pclk``, and the ``clk``
end takes ``presetn`` through its own ``mje_reset_sync`` on ``clk``. A
handshake cut by either reset therefore restarts from idle at both ends.

A reset of ``clk`` alone (``rst_n`` low, ``presetn`` high) empties the caches,
bank queues, input buffers, eviction queues and receive buffers, the open
journal page and the page being streamed, the dirty counts and the pending
bits. It returns the registers to their reset values, with the engine
disabled, and the counters to 0. Lookup replies in flight are dropped. APB
accesses complete with an error until the sweeps have ended. The ``pclk`` end
of the crossing is reset, so an access in flight is abandoned.

A reset of ``pclk`` alone (``presetn`` low, ``rst_n`` high) resets only the APB
bus interface and both ends of the crossing. The caches, the journal, the dirty
counts, the registers and the counters keep working and keep their values. An
access in flight is abandoned, so a write has either taken effect as a whole or
not at all.

No port accepts a transfer while the logic behind it is in reset or
initialising. ``hu_ready`` and ``gu_ready`` stay low until a register that
resets to 0 sees all four ``st_ready``, the end of the dirty-count sweep and
``CTRL.enable``. The engine leaves reset disabled, and firmware writes the
sequence start and the threshold before it sets the enable, so that a reset
never reuses a sequence number. The cycle counts from reset release to each
port's first transfer are given in the interface document.

Test
====

The design is full scan in the ``shift`` mode. Every flop except the
synchroniser stages is an ``SDFH`` scan flop. No ASAP7 scan flop has an
asynchronous reset, which is why all other registers reset synchronously. In
``test_mode`` the output of each ``mje_reset_sync`` is taken directly from its
reset port, so the tester controls the resets. Clock gates take ``scan_en`` as
their test enable and are open during shift.

There are ten scan chains. ``scan_in[1:0]`` and ``scan_out[1:0]`` are the top's
own two chains, and ``scan_in[2k+3:2k+2]`` and ``scan_out[2k+3:2k+2]`` are the
two chains of bank ``k``. Each bank stitches its own chains to its own scan
ports, and the top connects them to the top ports. Chains are stitched by
location within one clock domain. The top's chain 0 holds its ``clk`` flops
and chain 1 its ``pclk`` flops. No chain ends on the first stage of a
synchroniser. At RTL each bank drives its scan outputs low, the top passes them
to its ports and ties its own two low, and the chains are stitched in the flow.
Chain lengths are in the scan run records.

Floorplan
=========

Bank partition
--------------

The bank outline is a rectangle 1.2 tall to 1 wide at 56% utilisation, counting
cells and SRAMs over the core area. For a placed area ``A`` at 56% the width is
``sqrt(A / 0.56 / 1.2)`` and the height is 1.2 times the width. The planned
outline of about 95 um by 114 um (10,830 um2) holds 6,065 um2 of placed area.
The four SRAMs take 2,809 um2 of it, which leaves 3,256 um2 for the planned
24,000 cells, or 0.136 um2 a cell on average. These are estimates from the
planned cell count. The outline is set from the cell area of the first
synthesis.

.. list-table:: Bank sizes
   :header-rows: 1
   :widths: 45 25 30

   * - Item
     - Size
     - Source
   * - ``fakeram_256x64``
     - 16.72 um by 42.00 um
     - SRAM LEF
   * - Four SRAMs
     - 2,809 um2
     - 4 times 702.2 um2
   * - SRAM block, two columns of two
     - 33.44 um wide, 84.0 um tall, plus the read strip
     - derived
   * - Outline at the planned size
     - about 95 um by 114 um
     - planned cells at 56%
   * - Height left above and below the SRAM block
     - about 30 um
     - 114 minus 84
   * - Signal pins on the east edge
     - 359
     - port list
   * - Edge length per pin
     - about 0.32 um (6.6 M4 tracks)
     - 114 um over 359 pins

The bank is drawn as a west copy in R0. All signal pins and the clock pin are
on the east edge, which faces the spine. The four SRAMs stand in two columns of
two in the west part. The west column is mirrored so that its pins face east,
and the next column is unmirrored so that its pins face west. Between the two
columns a read strip holds the read registers, decoders and comparators of all
four ways, so the 256 read bits reach their registers over the shortest wires.
The queues, the pipeline control, the pseudo-LRU and poison flops and the port
registers fill the east part, between the SRAMs and the pins. Signals and
supplies use M1 to M6 only, and signals cross the SRAMs on M5 and M6.

Top
---

The top is a rectangle with the spine running north to south at its centre and
the partitions in two columns, one either side. ``u_bank0`` (south-west) and
``u_bank2`` (north-west) are placed in R0. ``u_bank1`` (south-east) and
``u_bank3`` (north-east) are mirrored (MY). The pins of all four partitions
therefore face the spine. The channel between the two partitions of a column
is 10 um at most.

The spine holds, from south to north, the update and lookup ports, the hash and
the crossbars next to the south-edge pins, the stations near the middle level
with the channel, the eviction merge, the journal packer with its two 256x128
SRAMs, the dirty counts with their two 128x64 register files, and the APB logic
next to the north-edge pins. The update, lookup, clock, reset and test ports
are on the south edge. The journal, writeback and APB ports and ``pclk`` and
``presetn`` are on the north edge.

.. list-table:: Top sizes
   :header-rows: 1
   :widths: 45 25 30

   * - Item
     - Size
     - Source
   * - Height of the partition columns
     - at most 238 um
     - 2 times 114 um plus a 10 um channel
   * - ``fakeram_256x128``
     - 16.72 um by 84.00 um
     - SRAM LEF
   * - ``fakeregfile_128x64``
     - 8.36 um by 33.60 um
     - SRAM LEF
   * - Top SRAMs
     - 3,371 um2
     - 2 times 1,404.5 plus 2 times 280.9 um2
   * - Spine width
     - at least 33.44 um
     - two page buffers side by side
   * - Distance from the south pins to the far partitions' pins
     - about 124 um to 238 um
     - south column plus channel
   * - South-edge ports
     - 229 (205 signal, 2 clock and reset, 22 test)
     - port list
   * - North-edge ports
     - 226 (224 signal, ``pclk``, ``presetn``)
     - port list

A station level with the channel, about 119 um from the south edge, splits the
longest crossbar run into two parts of at most about 120 um each. The spine
width and the top outline are set by the top's cell area at the first
floorplan. Top signals use M1 to M7, and only M7 over the partitions. M8 and M9
carry the power mesh.

Power grid and IR drop
======================

The static IR drop limit is 3% per rail, shared between the levels because
their drops add. The bank has 1.0% and the top 2.0%. At the 0.7 V typical
supply these are 7 mV and 14 mV.

The bank grid runs from the M1 rails up to power pins on M6. The top mesh is on
M8 and M9 and reaches the partitions' M6 pins through M7 straps.

.. list-table:: Top grid
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width
     - Pitch per rail
     - Extent
   * - M5, M6
     - 0.12 um, 0.288 um
     - 5.4 um
     - spine
   * - M5 over a memory
     - 0.12 um
     - 2.16 um
     - each SRAM and register file, to its M4 pins
   * - M7
     - 0.544 um
     - 10.8 um
     - whole core, partitions included
   * - M8, M9
     - 2.0 um
     - 7.2 um
     - whole core

The kit's extraction rules give M8 and M9 no lower sheet resistance than M7, so
the mesh spreads the current sideways with many straps at the largest width
that the rules allow (2 um). The supply bumps stand 43.2 um apart across the M9
straps and 50 um along them, with the two rails staggered by 25 um. Each 16 um
bump pad is centred between two M9 straps of its rail and lands on both.

Each level is analysed with its full power. The SRAMs count 2.5 mW per 256x64,
4 mW per 256x128 and 2 mW per 128x64, and the logic counts its power from the
testbench's sustained workload. The bank's own run therefore carries 10 mW of
SRAM power plus its logic. The top's IR analysis must load the supply pins of
each bank with that bank's full power, SRAMs and logic, from the bank's own
sign-off run, because all of it flows through the top mesh. With the top's own
12 mW of SRAMs this is at least 52 mW (74 mA at 0.7 V) before any logic. The
figures of both runs are in the run records.

Size budget
===========

.. list-table:: Planned size
   :header-rows: 1
   :widths: 25 20 20 35

   * - Level
     - Planned cells
     - Ceiling
     - SRAMs
   * - ``mje_bank``, each
     - 24,000
     - 48,000
     - four 256x64
   * - ``sargasso_mje``, own logic
     - 37,457
     - 32,000
     - two 256x128, two 128x64
   * - Design
     - 133,457
     - 
     - 20

The bank's figure is an estimate. The top's figure is its corrected plan, which
replaces the first estimate of 16,000 cells and is the synthesised size of its
own logic on the frozen RTL. Each ceiling is twice the first estimate of its
level and is the one set in the sign-off limits, whose size check allows 1.5
times the ceiling. The top's count in sign-off, 34,660 cells, equals the cells
of its final netlist less the buffers and tie cells. It is over the ceiling of
32,000 and within the 48,000 that the check allows.

The planned size of the top by unit is given in the following table. Cells and
flops are counted in the synthesised netlist of run synth-4
(``build/sargasso_mje/synth.v``, RTL and flow of commit 05f4bdf), in which every
unit keeps its own module. The last column leaves out buffers and tie cells.
The final netlist of ECO eco-8, on which sign-off run so-top-6 ran
(``build/sargasso_mje/final.v``), was counted by the unit prefix of its instance
names and gives the same figure as that column in every unit. Both counts were
made with ``python3 scripts/unit_cells.py build/sargasso_mje/synth.v
build/sargasso_mje/final.v`` (run units-1). Synthesis was not run again for
them. The unit figures of the first synthesis (run synth-1) were taken on
earlier RTL and are replaced by these.

.. list-table:: Top's own logic by unit
   :header-rows: 1
   :widths: 34 26 12 10 18

   * - Unit
     - Instances
     - Cells
     - Flops
     - Without buffers and tie cells
   * - Writeback search over the 1,024 pending bits
     - ``u_dirty/u_search``
     - 8,617
     - 1,092
     - 7,914
   * - Dirty count files and operation queues
     - the rest of ``u_dirty``
     - 4,799
     - 546
     - 4,363
   * - Journal packer
     - ``u_journal/u_packer``
     - 5,005
     - 464
     - 4,480
   * - CRC-32C
     - ``u_journal/u_buffers/u_crc``
     - 1,775
     - 68
     - 1,696
   * - Page buffers
     - the rest of ``u_journal/u_buffers``
     - 1,132
     - 101
     - 1,033
   * - Journal stream
     - ``u_journal/u_stream``
     - 1,192
     - 403
     - 1,130
   * - Eviction merge with its receive buffers
     - ``u_evict_merge``
     - 5,294
     - 1,200
     - 4,960
   * - APB bus port, registers and counters
     - ``u_apb``
     - 3,537
     - 639
     - 3,202
   * - Update ports, host and GC
     - ``u_host_port``, ``u_gc_port``
     - 1,964
     - 302
     - 1,860
   * - Order compare between the update ports
     - ``u_order``
     - 263
     - 8
     - 261
   * - Lookup port
     - ``u_lookup_port``
     - 1,451
     - 399
     - 1,376
   * - Request and reply crossbars
     - ``u_request_xbar``, ``u_reply_xbar``
     - 676
     - 206
     - 650
   * - Stations, two request and four reply
     - ``g_row[*].u_request``, ``g_station[*].u_reply``
     - 1,706
     - 816
     - 1,700
   * - Reset synchroniser and reset tree
     - ``u_reset_sync``, ``u_reset_tree``
     - 21
     - 6
     - 13
   * - Initialisation flag and event counts
     - ``sargasso_mje`` itself
     - 25
     - 6
     - 22
   * - Total
     - 
     - 37,457
     - 6,256
     - 34,660

The top came out at 2.3 times its first estimate, which was made for the level
as a whole without a split by unit. The writeback search alone takes 8,617
cells, more than half of that estimate, and together with the journal packer
and the eviction merge it takes 18,916 cells, more than the whole estimate.
Every function of the top is as specified, and nothing was cut or padded to
meet the estimate.

The largest flop groups follow from the widths.

.. list-table:: Flop storage from the widths
   :header-rows: 1
   :widths: 45 20 35

   * - Group
     - Flops
     - Level
   * - Update queues at depth 7 (2 times 7 times 64, without stamps)
     - 896
     - each bank
   * - Pseudo-LRU state (256 times 3)
     - 768
     - each bank
   * - Poison flops
     - 256
     - each bank
   * - Read registers (4 times 64)
     - 256
     - each bank
   * - Pending bits
     - 1,024
     - top
   * - Eviction receive buffers (4 banks times 4 times 64)
     - 1,024
     - top
   * - Update input buffers (2 times 2 times 66)
     - 264
     - top

``MJE_QUEUE_DEPTH`` in ``mje_pkg`` moves the size most. It was planned at 8
and may lie between 4 and 16, and the throughput budget needs at least 6. Each
step of depth adds two entries of 64 bits and a stamp to each bank. Synthesis
of the bank at depths 6, 7, 8 and 9 gave 22,772, 23,934, 24,878 and 26,078
cells, and the bench's rate run gave 1,702, 1,769 and 1,786 updates per 1,000
cycles at depths 6, 7 and 8 (run record of the first synthesis). Depth 7
comes nearest the planned 24,000 cells and is the value set in ``mje_pkg``.

RTL freeze
==========

The RTL is frozen at commit 05f4bdf, the first commit with ``MJE_QUEUE_DEPTH``
at 7. From there on an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason. The figures of the frozen RTL,
from the flow's synthesis (``build/LEVEL/reports/synth_stat.txt``) and the
bench with the sign-off command's seed (run fn-d7):

.. list-table:: Frozen RTL
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - ``MJE_QUEUE_DEPTH``
     - 7
   * - ``mje_bank``: cells, area
     - 23,934 cells (23,930 standard cells and four SRAMs), 5,692 um2
   * - ``mje_bank``: standard-cell area, SRAM area
     - 2,940 um2; 2,752 um2 (four ``fakeram_256x64`` of 688 um2)
   * - ``mje_bank``: outline at 56% utilisation, 1.2 tall to 1 wide
     - 95.04 um wide, 114.48 um tall (1.20 to 1), core 92.88 x 112.32 um, 10,432 um2
   * - ``sargasso_mje``, own logic: cells, area
     - 37,465 cells (37,457 standard cells, four SRAMs and the four
       bank copies), 8,136 um2, of which 4,834 um2 standard cells and
       3,302 um2 SRAMs
   * - Rate (``FIGURE updates_per_kcycle``)
     - 1,750 accepted updates per 1,000 cycles
   * - Lookup latency (``FIGURE lookup_cycles``)
     - 11 cycles, every bank

The top's own logic is 2.3 times the first estimate of 16,000 cells. Its
corrected plan by unit is given in the section "Size budget". The function is
as planned, and nothing was cut or padded to meet the estimate.
