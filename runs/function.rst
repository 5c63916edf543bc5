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
