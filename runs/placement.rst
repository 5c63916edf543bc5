Placement of both levels
========================

Each level was placed with ``make mje_bank-place`` and then ``make sargasso_mje-place``, which
builds the bank's abstract and its slow, fast and typical timing views (``make mje_bank-abstract``)
on the way. Timing is the functional mode's SDC at the SS corner with scan flops, clock gates, 5%
derates on cells and nets, 10% on the SRAMs and 35 ps of setup uncertainty, with ideal clocks.
Hold is not judged before the tree is built. The reports come from a fresh session on the saved
database.

Results
-------

Latest runs: a clean rebuild from synthesis on the RTL as it stood (``make place checks``), then
the top again with its revised floorplan (below):

============== ========== ========== ===================== ================ ==========
level           WNS (ns)   TNS (ns)   utilisation           global route     cells
============== ========== ========== ===================== ================ ==========
mje_bank        +0.087     0.000      56.8% of the core     0 overflow       23,101
sargasso_mje    +0.002     0.000      55.7% of the spine    0 overflow       38,400
============== ========== ========== ===================== ================ ==========

Both meet the phase target of -0.059 ns. The RTL changed between runs, and the flow reran only
the stages whose inputs changed:

======== ====================== ================= =====================================
run       bank cells (synth)     bank WNS (ns)     top WNS (ns)
======== ====================== ================= =====================================
place-1   25,872                 +0.069            0.000
place-2   24,910                 +0.100            +0.002
place-3   24,878                 +0.087            +0.002
place-4   (unchanged)            (unchanged)       +0.002 (revised top floorplan)
======== ====================== ================= =====================================

The bank is 95.90 x 114.48 um, its core sized at 56% of the synthesised area (55.2% once rounded
to whole row and track pitches). The top is 259.63 x 238.68 um with a spine 63.50 um wide, set by
its own area at 56% (the journal SRAMs with their strip need 59.4 um).

Worst paths, bank
-----------------

The bank's worst paths run from the write buffer's valid bits, through the set compare of the
forwarding logic, into the push and shift of the eviction queue, with the host to GC queue stamp
compare and the pseudo-LRU state update close behind::

     86.8    261  u_write_buffer -> u_evict_queue
     87.3    569  u_host_queue -> u_gc_queue
     88.0    768  u_write_buffer -> u_plru
    116.2    568  u_host_queue -> u_host_queue
    139.8    255  u_write_buffer -> u_poison

    u_write_buffer/valid[0]/QN        77.9
    _4812_/Y (OR4x1)                 314.3    set compare
    place1681/Y (BUFx2, 25 loads)    379.0
    _6182_/Y (AND4x2)                639.9
    _8393_/Y (AND5x1)                746.4    eviction push
    u_evict_queue/_2316_/Y (13)      916.1    shift select
    u_evict_queue/_2366_/Y          1025.2    slack +86.8 ps

In the second run the worst path was the compare-stage set register into the pseudo-LRU state
write enable (+100.5 ps). The SRAM read stage has 528 ps to spare (read data to the syndrome
registers), and correction and tag compare after the syndrome registers reach the pseudo-LRU
state with 130 ps, so the lookup stage that the plan watches is not the bank's worst.

Top floorplan revision
----------------------

Up to place-3 the journal page buffers stood at the spine's north end with the dirty-count files
below them. The placer then put the writeback search, a quarter of the top's cells, in the south
part of the spine, away from its files and from the ``wb_ready`` pin. In place-4 the files stand
at the north end, at the spine's outer sides with their pins facing inward, and the page buffers
below them, in the plan's order. The search now sits partly between the files. Slack stayed the
same (2.0 ps before, 2.4 ps after) and global-route use rose from 24.8% to 27.2%, without overflow.
The spine is too narrow for the plan's order of units to hold in full: the top's own logic is 2.4
times its planned size, and the eviction merge and APB logic are placed in the south part.

Worst paths, top
----------------

The top's worst endpoints are 1,067 pending-bit summary registers of the writeback search, all
fed by the ``wb_ready`` input. With its 588 ps budget, three buffers from the north-edge pin and
twelve gate levels in the search, it closes at 2.4 ps::

      2.4   1067  (top) -> u_dirty/u_search
     67.7    263  (top) -> u_journal/u_stream
     91.2      1  (top) -> u_dirty
     96.4     96  (top) -> u_dirty/g_file[1].u_file/u_queue

    wb_ready (in)                 591.4    after the 588 ps input delay
    place6290/Y (BUFx6f)          703.3
    u_dirty/u_search/_10038_/Y    765.6
    u_dirty/u_search/_14357_/Y    960.5
    u_dirty/u_search/_14368_/Y   1115.5   slack +2.4 ps

Registering ``wb_ready`` (with a skid register for ``wb_valid``) before the search would take this
path out; ``jr_tready`` into the stream unit is the next one of the same kind. Paths into the
partitions' pins have over 400 ps of slack.

Notes and what was not checked
------------------------------

- The bank's timing model is written from the placed bank with ideal clocks; its clock-tree arcs,
  which held the latency of the bare clock net, are removed until the tree is built.
- The top's SDC leaves ``rst_n`` and ``presetn`` without an input delay (they are bounded by a
  set_max_delay), which check_setup lists; the flow's own checks fail only on unconstrained
  endpoints, unmatched constraints and unconnected supplies, and none were found.
- The checks ``make mje_bank-checks`` and ``make sargasso_mje-checks`` passed: SLVT share (0.0%
  and 0.2%), utilisation, and the floorplan and scan targets, with the bank's chains of 1,780 and
  1,781 flops and the top's of 6,159 clk and 93 pclk flops. The floorplan check, given a DEF
  whose west column was unmirrored, failed as it should, and the report stage, given an SDC that
  names a missing port, failed with the unmatched constraint and the unconstrained endpoints.
- No clock tree, routing, DRC or equivalence was run.

Layouts: ``mje_bank_place.png`` and ``sargasso_mje_place.png`` beside this file, cells coloured by
unit, SRAMs and partitions in grey, pins in red.
