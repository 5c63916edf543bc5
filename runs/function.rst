Bench, coverage and mutants on the RTL
======================================

Both runs were ``signoff run signoff/sargasso_mje.toml --only
lock,design,bench,coverage,mutants -j 4``.

First run, RTL of commit 0cbf950
--------------------------------

Bench and coverage passed. The mutants check could not start, because its run without a mutant
failed on the RTL as Yosys reads it::

    ERROR mutants      0 of 1 items passed, 652 s
        error run: with no mutant on, run test=workload of mje_tb does not pass on the RTL as
        Yosys reads it: BENCH FAIL, after: ERROR cycle 17668: segment 1: 11 records at
        threshold 4 but no writeback request

The same failure came back with only ``mje_dirty_file`` taken from Yosys and the rest as written,
and not with ``mje_dirty_search`` or ``mje_dirty_queue``. A cycle-by-cycle comparison of the two
versions of ``mje_dirty_file`` showed the first difference in the modified word: an increment of
lane 1 left lane 1 unchanged. The line ``modify_result[16 * modify_lane +: 16] = count_new``
becomes a shift by a negative amount in Yosys's Verilog output (``16'hffff << -_0151_`` and a
part-select at a negative base), which Verilator evaluates differently from Yosys. The update is
now a loop over the four lanes, each with a constant base. The logic is the same, and with that
file from Yosys the workload run passes.

Second run, RTL of commit b179d38
---------------------------------

::

    PASS  bench        15 of 15 items passed, 450 s
    PASS  coverage     3 of 3 items passed, 452 s
    FAIL  mutants      1 of 2 items passed, 1051 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Coverage was 99.3% of lines and 98.9% of branches. The control draw passed with three survivors.
The six survivors of the first draw are:

============ ==================================================================== ====================
survivor     change                                                               seen at the ports
============ ==================================================================== ====================
3            writeback clear decoded on the low three segment bits only           yes, needs many pending segments
4            one pseudo-LRU bit of bank 0, set 188, inverted                      yes, needs exact checks on every set
15           page buffer 0 written on every enabled cycle                         no: every word is rewritten before it is read
16           lowest-poisoned-set priority of bank 3 inverted in one node          yes, needs several poisoned sets per bank
17           reset bypass of the APB clk-side synchroniser stuck in test mode     only with ``test_mode`` = 1
18           GC op bit 1 in a request station stuck at 0                          no: ops 2 and 3 never leave the port
============ ==================================================================== ====================

Better tests for survivors 3, 4, 16 and 17 are the next bench work.

Queue depth 7, run fn-d7
------------------------

RTL of commit 0a1ec92 with ``MJE_QUEUE_DEPTH`` set to 7, ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 4``, both levels side by side:

============== ======= ========== ============ =============== =================
level          bench   lines      branches     mutants (all)   mutants (control)
============== ======= ========== ============ =============== =================
sargasso_mje   pass    99.3%      99.1%        29 of 30        17 of 20
mje_bank       pass    100.0%     100.0%       28 of 30        20 of 20
============== ======= ========== ============ =============== =================

The rate run gave ``FIGURE updates_per_kcycle 1750`` and the latency run ``FIGURE lookup_cycles 11``.
Both levels pass the check's bars. The survivors are: top 15 (all), 90, 95 and 105 (control); bank 4
and 27 (all). Each needs a better test or, where no input reaches a difference, the argument why.

Mutants at queue depth 7
------------------------

Run fn-d7 left six survivors. Two of them now fail the bench, in new checks of
``+test=reset_clk``. The other four change nothing that the ports can show, and
stay survivors with the reasons below.

Survivor 95 (top, control) kept the host port's credit counter of bank 3
through ``rst_n``. Before each of the four resets of the run, a lookup of one
bank in every cycle keeps that bank from applying updates until both ports
stall on it (banks 3, 0, 1 and 2 in turn), so the reset finds that bank's
credits used up. After the reset the bank is held the same way, and each port
must take exactly ``MJE_QUEUE_DEPTH`` plus two updates for it (the bank queue
and the input buffer). With the mutant the host port took none for bank 3::

    ERROR cycle 25628: update ports stuck
    ERROR cycle 25858: after rst_n: port 0 took 0 updates for held bank 3, expected 9 (queue depth and buffer)

Survivor 105 (top, control) let the read data follow ``engine_ready`` in every
state of the crossing, so a read acknowledged before ``rst_n`` reached the bus
end completed normally with ``apb_prdata`` = 0. The run now cuts 24 reads of
``ID`` with ``rst_n``, 16 to 44.75 ns after each access is called, and each must
end with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, or normally with the
identification value. On the RTL 12 reads completed normally and 12 with an
error. With the mutant ten of the normal ones returned 0::

    ERROR cycle 16580: read of ID cut by rst_n 30.00 ns after the call: pslverr 0 prdata 00000000

The first check with these tests lost a mutant that fn-d7 had caught by chance
in the old reset run: top mutant 8 (all), which ORs bit 5 of the stamp in host
queue slot 6 into bank 2's compare of the host and GC entries that match a
lookup. The ordering run held the queues of bank 0 only with lookups in every
cycle. It now does so in each of the four banks, and a copy of the RTL with the
change fails it::

    ERROR cycle 15665: lookup 045b02c8 presented in cycle 15654 hit ppn ad595dc6 trim 1, newest is ppn f2997f25 op 1 accepted in cycle 15630

The four remaining survivors were made by hand in copies of the RTL, and every
run passed on each. A copy with monitors (not part of the project) counted the
condition that each would need over the eleven runs on the RTL.

============ ========================================================= =====================================================
survivor     change                                                    condition needed, counted over the eleven runs
============ ========================================================= =====================================================
4 (bank)     check bit 4 of the write buffer's second entry inverted   a push into a full buffer (2,053 full cycles, 0 pushes)
             when that slot is reloaded without a write
27 (bank)    bit 0 of the host stamp in the lookup compare stuck at 1  one page in both queues with one stamp (1,054 lookups
                                                                       matched both queues, none with equal stamps)
15 (top)     page buffer 0 written on every enabled cycle              a read of a word not written since its last read
                                                                       (23,723 reads, none)
90 (top)     lane 1's record also written into slot 2 of file 1's      a waiting entry in the slot after the cycle's pushes
             queue in every cycle with a push                          (1,540 such writes, none onto a waiting entry)
============ ========================================================= =====================================================

Survivor 4. An update read starts only with the write buffer empty and no
update read in the cycle before, and its write enters the buffer two cycles
later. The entries in the buffer plus the update reads of the last two cycles
therefore never exceed two, so a push never finds the buffer full without a
pop. The second entry is reloaded from ``entries_shifted`` only when the gated
clock runs and the slot is not written, and in every such cycle it is left
invalid (a pop empties it, a push into an empty buffer fills the first slot, a
reset clears both). A valid second entry thus always holds the word that was
pushed. An invalid entry is read by nothing, because the SRAM write, the read
patch and the lookup forwarding all need its valid bit, and the inverted bit is
a check bit that only the SRAM write would carry.

Survivor 27. The stuck bit changes the lookup result only when the host and GC
queues of a bank both hold the page looked up and the two newest entries have
equal stamps, the host stamp being even. A stamp difference of 32 would give
the same error, but the waiting entries are the newest arrivals of the bank
(the older head leaves first), each stamp between the oldest and the newest
belongs to one of them, and there are at most 14, so their stamps lie within
13. Equal stamps mean that both ports' updates of one page reached the bank in
one cycle. The top never sends that: a buffer head is held while the other
port's buffer holds an older update of the page, so the later one leaves its
buffer at least one cycle after the earlier one, and both take the same number
of register stages to the bank. The bank interface allows such a pair, and a
bench driving the bank alone would kill this mutant, but the bank is tested
only through the top.

Survivor 15. Every page fills all 256 words of its buffer (the packer emits
words 0 to 254 in order, then the checksum word), and the stream reads each
word of a full buffer exactly once before it releases the buffer, which is
refilled only after the release. With the write enable stuck, a read of buffer
0 also writes the packer's current word to the address read. The read returns
the word from before the edge, and the next page rewrites that word before it
is read again. After ``rst_n`` the packer and the stream both start again at
word 0 of buffer 0 with both buffers empty. The CRC is computed from the words
as they are written.

Survivor 90. The stuck term writes lane 1's record into slot 2 of the queue in
a cycle with a push when slot 2 follows the slots pushed in that cycle. The
valid bits follow the real pushes only. Records enter only in a cycle that
starts with at most five entries, at most three enter in a cycle and the head
leaves in every cycle, so the queue never holds more than seven. The slot after
the pushes is therefore free,
or, with seven entries and a clear, it is the head slot, which leaves in that
cycle after its word has been read. A later push writes the slot before it
becomes valid.

The check was ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 2``, both levels side by side, on the RTL
of commit dce8103 (``MJE_QUEUE_DEPTH`` = 7, unchanged since 05f4bdf) with the
bench of this change. The output folders are ``build/mutants2/fn_mje_bank`` and
``build/mutants2/fn_sargasso_mje``.

============== ======= ========== ============ =============== =================
level          bench   lines      branches     mutants (all)   mutants (control)
============== ======= ========== ============ =============== =================
sargasso_mje   pass    99.3%      99.1%        29 of 30        19 of 20
mje_bank       pass    100.0%     100.0%       28 of 30        20 of 20
============== ======= ========== ============ =============== =================

The eleven runs took 5.5 s together. The rate run gave ``FIGURE
updates_per_kcycle 1750`` and the latency run ``FIGURE lookup_cycles 11``, as
before. The survivors are top 15 (all) and 90 (control), and bank 4 and 27
(all), the four above. Gate-level runs of the changed bench were not made.
