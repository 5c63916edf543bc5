=========================
Sargasso-MJE integration
=========================

Sargasso-MJE is delivered as one hard block, ``sargasso_mje``, that contains
four placed copies of the bank partition ``mje_bank``. It connects to the host
write path and the GC relocation path (update ports), the read path's map
lookup (lookup port), the flash write DMA (journal stream), the map writeback
logic (writeback port) and the controller's APB3 bus. The ports and registers
are specified in the document *Sargasso-MJE interface*.

Clocks and resets
=================

.. list-table:: Clocks and resets to provide
   :header-rows: 1
   :widths: 14 20 66

   * - Port
     - Requirement
     - Notes
   * - ``clk``
     - 1.176 ns (850 MHz)
     - Enters on the south edge at the spine. Must run during reset, because
       the reset tree inside is synchronous.
   * - ``pclk``
     - 10 ns (100 MHz)
     - Asynchronous to ``clk``. Enters on the north edge. Must run during
       reset.
   * - ``rst_n``
     - active low
     - Asserted asynchronously and released through a synchroniser inside.
       Hold it low for more than A ``clk`` cycles (see the reset table of the
       interface document) so that the reset reaches every register.
   * - ``presetn``
     - active low
     - Asserted asynchronously and released through a synchroniser inside.
       It resets only the APB interface.

The two resets need no sequence between them. Either can be asserted alone
while the other domain runs. In the shift mode both clocks run at 10 ns.

Bring-up
========

Firmware brings the engine up as follows.

#. With both clocks running, assert ``rst_n`` and ``presetn`` and release them.
#. Read ``STATUS`` until an access completes without ``apb_pslverr`` and shows
   bit 0 (ready) set. All accesses fail with ``apb_pslverr`` = 1 while the
   sweeps run, so a failed read here only means that the engine is not ready.
#. Write ``SEQ_START_LO`` and then ``SEQ_START_HI``. The write of
   ``SEQ_START_HI`` loads the sequence number of the first page. Firmware
   chooses a value above every sequence number already in the journal.
#. Write ``THRESHOLD``.
#. Write ``CTRL`` = 1. ``STATUS`` bit 1 then reads 1, and ``hu_ready`` and
   ``gu_ready`` can rise.

Lookups are answered from R cycles after the release of ``rst_n`` on (see the
interface document), whether or not the engine is enabled. They return misses
until the banks have swept.

A partial page is closed by writing ``CTRL`` = 3, which keeps the engine
enabled. A write of ``CTRL`` = 2 also flushes, but disables the update ports.
After a reset of ``clk`` the journal sink must discard a page that ended
without ``jr_tlast``. A poisoned set is found in ``POISON``, handled by
firmware, and cleared with ``POISON_CLEAR``, after which ``POISON`` shows the
next one.

Port timing
===========

The budgets below are the delays outside the block, measured from the mean
clock arrival at the block's port registers. The inside budget is the period
less the 35 ps setup uncertainty and the outside delay. The minimum outside
delay is 0 on all ports. Inputs are timed with a ``BUFx4_ASAP7_75t_R``
driver and outputs with a 4 fF load.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Interface
     - Ports
     - Clock period
     - Outside delay
     - Inside budget
   * - Update ports
     - ``hu_*``, ``gu_*``
     - 1,176 ps
     - 530 ps
     - 611 ps
   * - Lookup port
     - ``lk_*``
     - 1,176 ps
     - 470 ps
     - 671 ps
   * - Journal stream
     - ``jr_*``
     - 1,176 ps
     - 647 ps
     - 494 ps
   * - Writeback port
     - ``wb_*``
     - 1,176 ps
     - 588 ps
     - 553 ps
   * - APB
     - ``apb_*``
     - 10,000 ps
     - 4,000 ps
     - 5,965 ps

All ports are registered inside the block, so no path runs from an input to an
output. The bank partition's own port budgets are derived from the top's
floorplan, one set for all four placements, and are part of the bank's
constraints. The Liberty model of a level times its ports only, so the flat
timing run across both levels with extracted parasitics is the final word on
the paths that cross the partition edge.

Pins
====

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - South
     - ``hu_*``, ``gu_*``, ``lk_*``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
   * - North
     - ``jr_*``, ``wb_*``, ``apb_*``, ``pclk``, ``presetn``

The signal pins sit near the spine, at the centre of each edge. Their layers
and positions are in the block's LEF. Signals inside the block use M1 to M7,
and the supply pins are on M9, where the block's power mesh (M8 and M9) ends.
The static IR drop inside the block, partitions included, is at most 3% of the
supply, measured from the supply pins.

Hand-off views
==============

``make handoff`` builds all views of both levels from a clean checkout, after
the full flow, into ``build/handoff/sargasso_mje/`` and
``build/handoff/mje_bank/``.

.. list-table:: Views
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - Layout of the top with the partitions merged, and of the bank alone
   * - LEF
     - Abstract with size, pins and obstructions, as used by the layout
   * - Liberty
     - Timing model of each level at the slow, typical and fast corners
   * - Netlist
     - Final Verilog netlist of each level
   * - SPEF
     - Extracted parasitics of each level, one file per corner
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

The SRAMs have a typical-only timing view, so figures that rest on them are
estimates.

Test mode and scan
==================

.. list-table:: Test ports
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - 1 during shift. Also the test enable of all clock gates.
   * - ``test_mode``
     - 1 in the shift mode. Takes the output of each reset
       synchroniser straight from its reset port.
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - The top's own two chains
   * - ``scan_in[2k+3:2k+2]``, ``scan_out[2k+3:2k+2]``
     - The two chains of bank k, for k from 0 to 3

In the functional mode ``scan_en`` and ``test_mode`` must be 0. In the shift
mode both clocks run at 10 ns with ``scan_en`` = 1 and ``test_mode`` = 1. The
chain lengths are in the scan run records. The synchroniser stages are not on
any chain.

Open items
==========

The open items of the block are listed in the README, under its table of
targets against measured results.
