First synthesis of both levels
==============================

Both levels were synthesised from the RTL as it stood, with ``make mje_bank-synth`` and
``make sargasso_mje-synth``: Yosys with read_slang, hierarchy kept for every unit, the ASAP7 SS
libraries, no adder map, generic synthesis without ABC and one timing-driven ABC pass at the
1,176 ps period. Flops are mapped to DFFHQN (DFFHQx4 is kept out, since it has no scan twin), the
async stages of ``mje_reset_sync`` to DFFASRHQNx1, and ``mje_clock_gate`` to ICGx1_ASAP7_75t_R
with its test enable on SE. The SRAMs and, at the top, ``mje_bank`` are black boxes.

Cell counts
-----------

Counts include the SRAM macros. The top's count is its own logic; the four partitions are black
boxes there.

============== ======== ========== ============ ======== ===================
level           cells    flops      async flops  ICGs     area (um2, SRAMs in)
============== ======== ========== ============ ======== ===================
mje_bank        25,872   3,596      0            4        5,918
sargasso_mje    38,664   6,252      8            21       8,250
============== ======== ========== ============ ======== ===================

The bank is 8% over its planned 24,000 cells and well under its ceiling of 48,000. The top's own
logic is 38,664 cells against a plan of 16,000 and a locked ceiling of 32,000, so the ``cells``
limit of the top will fail as the RTL stands. Its largest units are:

================================ ======
unit                              cells
================================ ======
``u_dirty/u_search``              9,334
``u_journal/u_packer``            5,247
``u_dirty`` files and queues      4,672
``u_evict_merge`` with FIFOs      5,294
``u_apb`` (registers, counters)   3,489
``u_journal/u_buffers/u_crc``     1,775
================================ ======

The pending-bit search over 1,024 segments is a quarter of the top and is the first place to
look for cells.

Threshold flavours
------------------

With LVT, RVT and SLVT all offered to ABC, the bank came out at 30.4% SLVT before any timing
repair::

    PASS slvt_share: 30.4% of 25866 cells (limit 32%), L=4750 R=13244 SL=7872

That leaves 1.6 points for placement and the later repairs, which swap cells to SLVT on every
critical path. ABC now maps to LVT and RVT only, and SLVT is left to timing repair:

    PASS slvt_share: 0.0% of 25868 cells (limit 32%), L=10115 R=15753 SL=0

The cell count barely moves (25,866 against 25,868). The same script, run with a limit of 30% on
the first netlist, fails as it should::

    FAIL slvt_share: 30.4% of 25866 cells (limit 30%), L=4750 R=13244 SL=7872

Not checked
-----------

Equivalence of the netlists against the RTL was not run here.

Queue depth
-----------

The bank was synthesised at four values of ``MJE_QUEUE_DEPTH`` with the flow's synthesis script on
the RTL of commit f4666d9 (scratch copies of ``rtl/`` with only the package changed), and the rate
run of the bench was built at each of the two lower depths:

======= ============ ============= ==========================
depth    bank cells   area (um2)    ``updates_per_kcycle``
======= ============ ============= ==========================
6        22,772       5,554         1,702
7        23,934       5,692         1,769
8        24,878       5,798         1,786
9        26,078       5,946         not run
======= ============ ============= ==========================

Depth 7 comes nearest the planned 24,000 cells and keeps the rate above 1,600. It is the value set in
``mje_pkg``. The first layouts were built at depth 8, the value set before these counts existed; the
second pass through the flow was built at depth 7 from the bank's synthesis on. With the sign-off
command's bench seed the rate run gives 1,750 updates per 1,000 cycles at depth 7 (run fn-d7 in
``runs/function.rst``).
