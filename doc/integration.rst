=========================
Sargasso-MJE integration
=========================

Sargasso-MJE is delivered as one hard block, ``sargasso_mje``, that contains
four placed copies of the bank partition ``mje_bank``. It connects to the host
write path and the GC relocation path (update ports), the read path's map
lookup (lookup port), the flash write DMA (journal stream), the map writeback
logic (writeback port) and the controller's APB3 bus. The ports and registers
are specified in the document *Sargasso-MJE interface*, and the floorplan,
clocking and budgets in the document *Sargasso-MJE specification*.

Each figure below names the run that made it, as the run records name it.
Figures of both levels come from run clean-2, which built both levels through
``make signoff`` from a clean checkout, and from its databases signed off in
runs so-bank-4 and so-top-9. In run clean-2 the top first failed its slew
check at SS on two pins, before commit ee637d5 (run so-top-7) and after it
(run so-top-8). The top rebuilt from its ECO on after commit 8e1df83 passed
sign-off (run so-top-9), and figures of the top from its ECO on come from
that database. Run clean-3, one uninterrupted ``make signoff`` of the same flow,
gives the same figures and, with the SPEF date left out, the same hand-off
files (run handoff-1).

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
       reset. It may stop between accesses, outside either reset.
   * - ``rst_n``
     - active low
     - Asserted asynchronously and released through a synchroniser inside.
       Hold it low for more than A ``clk`` cycles (see the reset table of the
       interface document) so that the reset reaches every register.
   * - ``presetn``
     - active low
     - Asserted asynchronously and released through a synchroniser inside.
       It resets only the APB interface. Hold it low for at least three
       ``pclk`` cycles.

The two resets need no sequence between them. Either can be asserted alone
while the other domain runs. The block's constraints bound the delay from each
reset port to the synchronisers of both domains to one ``clk`` period and
check no removal, so the release may arrive at any phase of either clock. In
the shift mode both clocks run at 10 ns.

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

The budgets below are the delays outside the block. They are measured from the
mean clock arrival over the block's own registers (6,159 on ``clk`` and 97 on
``pclk`` in run so-top-10, the partition copies and SRAMs left out), which
sign-off puts at
396.1 ps at SS and 235.5 ps at FF on ``clk``, and at 128.9 ps and 76.7 ps on
``pclk`` (run so-top-9). The inside budget is the period less the 35 ps setup
uncertainty and the outside delay. The minimum outside delay is 0 on all ports.
Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF
load.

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
   * - Scan chains on ``clk``
     - ``scan_in``, ``scan_out`` but bit 1
     - 1,176 ps
     - 118 ps
     - 1,023 ps
   * - Scan chain on ``pclk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 10,000 ps
     - 1,000 ps
     - 8,965 ps

In the shift mode every port has 4,000 ps outside the block on each side of
the 10,000 ps period.

All ports are registered inside the block, so no path runs from an input to an
output. In flat timing across both levels the worst port paths have +18.5 ps
of setup at SS, from ``jr_tready`` into the journal's output clock gate, and
+12.8 ps of hold at FF, from ``gu_ppn[31]`` into the GC port (run flat-9).
Sign-off's own timing of the top reads the same setup path at +18.5 ps (run
so-top-9).

Reference registers by corner
-----------------------------

Every port budget of both levels counts from the clock arrival at one
register, the register clock pin whose arrival lies nearest the mean over the
level's own registers at the corner being timed. The project's constraints
find that pin with ``at_mean_arrival``, which needs the sign-off command's SDC
helper and the routed layout. Each corner is timed in a session of its own, so
each corner has its own pin. The pins are the same in both modes.

The hand-off constraints are therefore resolved by corner. ``make
handoff-sdc`` writes one file for each level, mode and corner,
``build/handoff_sdc/LEVEL/LEVEL.MODE.CORNER.sdc`` with ``CORNER`` one of
``slow``, ``fast`` and ``typical``. Each holds the project's constraints with
the helper left out, the pin of the table below written into every budget as
``-reference_pin`` and every clock propagated, and it sources no other file.
Time each corner with its own file. The fast file of the partition read with
the slow corner's pin gives 5.2 ps more setup slack than sign-off at FF (run
hsdc-bad-1).

.. list-table:: Reference pins of the port budgets, with the mean clock arrival
   (runs hsdc-1, so-bank-5, so-top-10)
   :header-rows: 1
   :widths: 13 9 7 24 24 23

   * - Level
     - Mode
     - Clock
     - SS
     - FF
     - TT
   * - ``mje_bank``
     - ``func``
     - ``clk``
     - ``g_decode[1].u_decode/corrected$_DFF_P_/CLK``, 203.3 ps
     - ``u_plru/state[720]$_SDFFE_PN0P_/CLK``, 120.5 ps
     - ``u_plru/state[226]$_SDFFE_PN0P_/CLK``, 149.4 ps
   * - ``mje_bank``
     - ``shift``
     - ``clk``
     - ``g_decode[1].u_decode/corrected$_DFF_P_/CLK``, 203.3 ps
     - ``u_plru/state[720]$_SDFFE_PN0P_/CLK``, 120.5 ps
     - ``u_plru/state[226]$_SDFFE_PN0P_/CLK``, 149.4 ps
   * - ``sargasso_mje``
     - ``func``
     - ``clk``
     - ``u_dirty/u_search/candidate_valid$_SDFF_PN0_/CLK``, 396.1 ps
     - ``u_dirty/u_search/pending[483]$_SDFF_PN0_/CLK``, 235.5 ps
     - ``u_apb/u_regs/u_counters/counter_lookups[16]$_SDFF_PN0_/CLK``,
       293.3 ps
   * - ``sargasso_mje``
     - ``func``
     - ``pclk``
     - ``u_apb/u_port/command_data[16]$_DFFE_PP_/CLK``, 128.9 ps
     - ``u_apb/u_port/command_data[28]$_DFFE_PP_/CLK``, 76.7 ps
     - ``u_apb/u_port/command_data[23]$_DFFE_PP_/CLK``, 94.7 ps
   * - ``sargasso_mje``
     - ``shift``
     - ``clk``
     - ``u_dirty/u_search/candidate_valid$_SDFF_PN0_/CLK``, 396.1 ps
     - ``u_dirty/u_search/pending[483]$_SDFF_PN0_/CLK``, 235.5 ps
     - ``u_apb/u_regs/u_counters/counter_lookups[16]$_SDFF_PN0_/CLK``,
       293.3 ps
   * - ``sargasso_mje``
     - ``shift``
     - ``pclk``
     - ``u_apb/u_port/command_data[16]$_DFFE_PP_/CLK``, 128.9 ps
     - ``u_apb/u_port/command_data[28]$_DFFE_PP_/CLK``, 76.7 ps
     - ``u_apb/u_port/command_data[23]$_DFFE_PP_/CLK``, 94.7 ps

Each pin equals the one in sign-off's resolved constraints of the same mode
and corner. Read in plain OpenSTA with the kit's Liberty, the hand-off netlist,
SPEF and partition view, the resolved files give sign-off's worst setup and
hold slack to the femtosecond at SS and FF, in both modes of both levels (run
hsdc-1), and at TT as well (run hsdc-tt-1).

The kit's clock gates give their falling arc the condition of an open gate.
While ``scan_en`` is 1 that condition is constant, and in OpenSTA the
registers behind a gate then launch and capture no path. With the kit's
sequential libraries as delivered, the shift mode leaves 1,388 endpoints of
the partition and 1,797 of the top unconstrained, and the worst hold slack at
SS reads 12.0 ps better than sign-off's in the partition and 4.9 ps better in
the top (run hsdc-kit-1). Sign-off reads those libraries without the condition, and so do
the sessions that resolve the pins and check the files. ``make handoff-sdc``
writes such copies into ``build/handoff_sdc/liberty/``. Time the shift mode
with them.

Pins
====

The block is 257.04 um wide and 238.68 um tall (run clean-2).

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

The signal pins sit within the width of the spine, between x = 103.7 um and
x = 153.3 um on both edges. The block's LEF holds 229 pins on the south edge
and 226 on the north edge, on M5 and M7, and the supply pins ``VDD`` and
``VSS`` as 35 M9 straps each, 2.0 um wide (abstract of run clean-2). Signals
inside the block use M2 to M7, and the block's power mesh on M8 and M9 ends at
the supply pins. Measured from the supply pins, the static IR drop of the top
is 1.268% on ``VDD`` and 1.327% on ``VSS`` (run so-top-9) against its limit of
2.0%, and that inside a partition 0.29% on ``VDD`` and 0.27% on ``VSS`` (run
so-bank-4) against its limit of 1.0%. The two levels together are allowed 3%.

Hand-off views
==============

``make handoff`` brings the views of both levels up to date through the full
flow and collects them into ``build/handoff/``, whose earlier content it
removes. It copies the flat timing
and clock reports from the checks folder (``CHECKS_DIR``), so ``make
flat-timing clock-report`` must have run on the same netlists with the same
``CHECKS_DIR``. The target stops if one of those reports is missing. The
SPEF files are copied with an empty ``*DATE`` line, and ``SHA256SUMS`` lists
the checksum of every file, so two builds of one commit give the same list.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 38 62

   * - File under ``build/handoff/``
     - Content
   * - ``mje_bank/mje_bank.gds``
     - Layout of the partition. The SRAM cells are empty (see Estimates).
   * - ``mje_bank/mje_bank.lef``
     - Abstract with the outline, the pins and the obstructions, every used
       layer blocked whole
   * - ``mje_bank/mje_bank_slow.lib``, ``mje_bank_typical.lib``,
       ``mje_bank_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C). Each is written in a session of its own, from the final database
       with its SPEF and from the functional SDC without
       ``set_driving_cell``. The FF view reads the cells at the low end of
       their capacitance range, with 35 ps of slew at ``clk``.
   * - ``mje_bank/mje_bank.v``
     - Final netlist, without filler and tap cells
   * - ``mje_bank/mje_bank_slow.spef``, ``mje_bank_typical.spef``,
       ``mje_bank_fast.spef``
     - Extracted parasitics, one file per corner. The kit has one set of
       extraction rules, so the three files are equal.
   * - ``mje_bank/mje_bank.MODE.CORNER.sdc`` (``func`` and ``shift``;
       ``slow``, ``typical`` and ``fast``)
     - Constraints of each mode at each corner, which carry the partition's
       port budgets with their reference pins resolved (see "Reference
       registers by corner"). They source no other file.
   * - ``sargasso_mje/sargasso_mje.gds``
     - Layout of the top with the partitions' layout merged into it
   * - ``sargasso_mje/sargasso_mje.lef``
     - Abstract of the top
   * - ``sargasso_mje/sargasso_mje_slow.lib``, ``sargasso_mje_typical.lib``,
       ``sargasso_mje_fast.lib``
     - Timing models at SS, TT and FF, written as the partition's are, without
       a set clock slew
   * - ``sargasso_mje/sargasso_mje.v``
     - Final netlist of the top, which instantiates ``mje_bank`` four times
   * - ``sargasso_mje/sargasso_mje_slow.spef``, ``sargasso_mje_typical.spef``,
       ``sargasso_mje_fast.spef``
     - Extracted parasitics of the top, one file per corner, equal as at the
       partition
   * - ``sargasso_mje/sargasso_mje.MODE.CORNER.sdc``
     - Constraints of each mode at each corner, resolved as the partition's
   * - ``flat_timing/func_slow.rpt``, ``func_fast.rpt``, ``shift_slow.rpt``,
       ``shift_fast.rpt``
     - Flat timing of both levels with extracted parasitics, every mode at SS
       and FF, with the worst paths into and out of each copy
   * - ``clock_report/mje_bank_slow.rpt``, ``mje_bank_fast.rpt``,
       ``sargasso_mje_slow.rpt``, ``sargasso_mje_fast.rpt``
     - Clock arrival at the registers, the partition alone and both levels
       together, at SS and FF
   * - ``SHA256SUMS``
     - SHA-256 sum of every file above

A timing model of either level times its ports only. Flat timing across both
levels is the final word on the paths that cross the partition edge.

Partition abstract
==================

Outline and pins
----------------

The partition is 95.04 um wide and 114.48 um tall, with a core of 92.88 um by
112.32 um (run so-bank-4). The width is a whole number of 0.432 um and the
height a whole number of 2.16 um. All 359 signal pins, ``clk`` included, are
on M4 on the east edge, spread along its whole length, on M4 tracks and at
least two tracks apart (run so-bank-4). The partition's own signals and
supplies use M1 to M6, and its abstract blocks M1 to M6 whole.

Placement
---------

The partition is drawn as a west copy. A west copy is placed in R0, and an east
copy is mirrored (MY), so that the pin edge of every copy faces the spine. A
copy whose origin lies on a whole number of 0.432 um in x and 2.16 um in y
from the top's die origin is on the top's rows and has its pins on the top's
M4 tracks, in either orientation.

.. list-table:: Copies in the top (run clean-2)
   :header-rows: 1
   :widths: 16 24 20 40

   * - Copy
     - Place
     - Orientation
     - Origin
   * - ``u_bank0``
     - south-west
     - R0
     - 2.16 um, 2.16 um
   * - ``u_bank1``
     - south-east
     - MY
     - 159.84 um, 2.16 um
   * - ``u_bank2``
     - north-west
     - R0
     - 2.16 um, 122.064 um
   * - ``u_bank3``
     - north-east
     - MY
     - 159.84 um, 122.064 um

The top's floorplan places the copies with ``place_macro`` at the four corners
of the core, on either side of the spine. Its script asks for a channel of
5.4 um between the south and the north copies. That is not a whole number of
2.16 um, so ``place_macro`` moved them up by 0.024 um to put their pins on the
M4 tracks (run clean-2). The channel between the copies of a column is
5.42 um (run checks-5), and the north copies lie 0.024 um off the top's row
grid. The top's router check found no violation (run so-top-9).

The top's clock stage leaves routing obstructions on M1 to M6 over each copy
but for a 1 um strip along its pin edge. Top wiring therefore crosses a copy on
M7 only and reaches its pins on M4 in that strip.

Supply
------

``VDD`` and ``VSS`` are each 21 M6 straps of 0.288 um, every 5.4 um, which run
across the core from x = 1.08 um to x = 93.96 um (run so-bank-4). The top
connects them through vias to its M7 straps, which cross every copy, as the
specification gives under "Power grid and IR drop".

Sign-off loads each copy in the top's power and IR analysis with its own
sign-off run's power, which is 25.35 mW at TT on the bench's workload (run
so-bank-4). The four copies thus carry 101.4 mW of the top's 139.0 mW (run
so-top-9). The lowest voltages of the top lie at the copies, 8.88 mV of drop
on ``VDD`` at ``u_bank1`` and 9.29 mV on ``VSS`` at ``u_bank0`` (run
so-top-9). The top's check of the levels requires the partition's own run
to pass on the same GDS.

Partition budgets
=================

One set of budgets serves all four copies. Each functional signal pin of the
partition faces a register of the spine, a request or reply station or a leaf
of the reset tree, and the scan pins face the top's scan ports. The wire
across the spine is paid on the top's side. All budgets count from the mean
clock arrival over the partition's registers. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF load. ``scan_en`` is held
by case analysis, at 0 in ``func`` and at 1 in ``shift``.

.. list-table:: Port budgets of ``mje_bank`` (maximum outside delay)
   :header-rows: 1
   :widths: 24 40 8 14 14

   * - Group
     - Ports
     - Dir
     - ``func``
     - ``shift``
   * - Update queues
     - ``uh_valid``, ``uh_set``, ``uh_tag``, ``uh_ppn``, ``uh_op``, and the
       same of ``ug_``
     - in
     - 470 ps
     - 5,000 ps
   * - Lookup
     - ``lq_valid``, ``lq_set``, ``lq_tag``
     - in
     - 470 ps
     - 5,000 ps
   * - Credits, poison clear, injection
     - ``ev_credit``, ``pc_valid``, ``pc_set``, ``ij_valid``, ``ij_mask``
     - in
     - 470 ps
     - 5,000 ps
   * - Reset and test
     - ``rst_n``, ``test_mode``, ``scan_in``
     - in
     - 470 ps
     - 5,000 ps
   * - Queue credits
     - ``uh_credit``, ``ug_credit``
     - out
     - 706 ps
     - 5,000 ps
   * - Lookup reply
     - ``lr_valid``, ``lr_hit``, ``lr_trim``, ``lr_error``, ``lr_ppn``
     - out
     - 706 ps
     - 5,000 ps
   * - Evictions
     - ``ev_valid``, ``ev_set``, ``ev_tag``, ``ev_ppn``, ``ev_op``
     - out
     - 706 ps
     - 5,000 ps
   * - Status
     - ``st_ready``, ``st_ecc_corrected``, ``st_ecc_uncorrectable``,
       ``st_poison_valid``, ``st_poison_set``
     - out
     - 706 ps
     - 5,000 ps
   * - Scan
     - ``scan_out``
     - out
     - 706 ps
     - 5,000 ps

The minimum outside delay is 0 on every port in both modes.

.. list-table:: Derivation of the budgets
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - ``func``
     - ``shift``
   * - Clock period
     - 1,176 ps
     - 10,000 ps
   * - Input delay, which covers the spine register's clock to output and the
       wire to the pin
     - 470 ps, 40% of the period
     - 5,000 ps, the top's 4,000 ps port budget and 1,000 ps for its wires
   * - Left inside for an input, after 35 ps of setup uncertainty
     - 671 ps
     - 4,965 ps
   * - Output delay, which covers the wire from the pin and the spine
       register's setup
     - 706 ps, 60% of the period
     - 5,000 ps, as for inputs
   * - Left inside for an output, from the clock to the pin
     - 435 ps
     - 4,965 ps

The partition meets these budgets in its own sign-off with +22.3 ps of setup at
SS and +4.9 ps of hold at FF, the latter on the input ``ij_mask[24]`` (run
so-bank-4). Flat timing times every copy in its own placement, with its own
wires and the top's real registers in place of the budgets. The worst path
into and out of each copy meets timing in all four placements (run flat-9).

.. list-table:: Worst slack into and out of each copy in flat timing, ``func`` (run flat-9)
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Copy
     - Placement
     - Setup into, SS
     - Setup out of, SS
     - Hold into, FF
     - Hold out of, FF
   * - ``u_bank0``
     - south-west, R0
     - +364.5 ps
     - +756.8 ps
     - +31.9 ps
     - +7.6 ps
   * - ``u_bank1``
     - south-east, MY
     - +249.0 ps
     - +762.2 ps
     - +35.0 ps
     - +9.0 ps
   * - ``u_bank2``
     - north-west, R0
     - +257.3 ps
     - +683.2 ps
     - +74.4 ps
     - +8.0 ps
   * - ``u_bank3``
     - north-east, MY
     - +254.5 ps
     - +663.7 ps
     - +71.8 ps
     - +7.5 ps

The worst setup path into each copy runs from the reset tree to the copy's
eviction queue clock gate, and the worst setup path out of it from the copy's
last scan flop to the top's ``scan_out`` port. The worst hold paths out of the
copies run into the reply stations, from ``lr_ppn`` bits and, in ``u_bank0``,
from ``ev_ppn[16]``. In the shift mode the worst setup slack into or out of a
copy is +5,584.6 ps (into ``u_bank2`` at SS), and the hold figures equal those
of the table (run flat-9).

Clock insertion delay and skew
==============================

The top balances the partitions against the insertion delay that the
partition's slow timing view gives for its ``clk`` pin. Its clock stage delays
each trunk tap until the tap's arrival plus that insertion delay meets the mean
arrival of the top's own registers at SS. The top was built on the
partition's early views, from which the clock stage read 204.1 ps and a
register mean of 409.4 ps. It set a tap target of 205.3 ps, and the taps
reached the copies' ``clk`` pins at 200.5 ps to 204.4 ps at SS and at 113.8 ps
to 118.3 ps at FF (run clean-2).

.. list-table:: Insertion delay of the partition from its ``clk`` pin
   :header-rows: 1
   :widths: 46 27 27

   * - Source
     - SS
     - FF
   * - Timing view, clock tree path, minimum to maximum (the clean-2 views)
     - 156.3 ps to 199.7 ps
     - 100.6 ps to 121.2 ps
   * - Clock latency reported in the view's session, minimum to maximum
       (same views)
     - 148.5 ps to 209.6 ps
     - 95.6 ps to 127.3 ps
   * - Clock report, the partition alone with its functional SDC, mean
       (minimum to maximum) (run clock-8)
     - 220.3 ps (203.0 to 238.6)
     - 129.8 ps (117.8 to 138.9)

The clock report across both levels gives the arrival at every register from
the top's ``clk`` pin, with the extracted parasitics of both levels (run
clock-8).

.. list-table:: Clock arrival at the registers across both levels (run clock-8)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - SS mean
     - SS minimum to maximum
     - FF mean
     - FF minimum to maximum
   * - Top's own registers on ``clk``
     - 422.3 ps
     - 378.1 to 475.5 ps
     - 250.6 ps
     - 224.6 to 276.4 ps
   * - ``u_bank0`` registers
     - 403.6 ps
     - 386.4 to 421.9 ps
     - 238.1 ps
     - 226.3 to 247.2 ps
   * - ``u_bank1`` registers
     - 400.7 ps
     - 383.4 to 419.0 ps
     - 235.4 ps
     - 223.5 to 244.4 ps
   * - ``u_bank2`` registers
     - 402.4 ps
     - 385.1 to 420.9 ps
     - 243.3 ps
     - 231.3 to 252.3 ps
   * - ``u_bank3`` registers
     - 402.8 ps
     - 385.4 to 421.2 ps
     - 243.5 ps
     - 231.6 to 252.6 ps
   * - All registers on ``clk``
     - 408.6 ps
     - 378.1 to 475.5 ps
     - 243.3 ps
     - 223.5 to 276.4 ps
   * - Top's registers on ``pclk``
     - 137.4 ps
     - 134.5 to 140.5 ps
     - 81.6 ps
     - 79.3 to 84.0 ps

The skew across both levels on ``clk`` is 97.4 ps at SS and 52.9 ps at FF. The
top's own registers span all of it at SS, and 51.9 ps of it at FF, where the
earliest registers are those of ``u_bank1``. Each copy's registers span
35.5 ps to 35.8 ps at SS and 20.9 ps to 21.0 ps at FF. The copies' means lie
within 2.9 ps of each other and 18.7 ps to 21.6 ps before the mean of the
top's own registers at SS, since that mean rose with the repairs after the
clock stage (run clock-8).

For the chip, the top's own timing views give its ``clk`` pin a clock tree path
of 155.3 ps to 417.8 ps at SS and 92.1 ps to 243.4 ps at FF, and its ``pclk``
pin 96.6 ps to 105.6 ps at SS and 64.5 ps to 68.3 ps at FF (views of run
clean-2). The minimum on ``clk`` is the path to a copy's ``clk`` pin, whose
own insertion delay lies in the arcs of the copy's registers. The views are
written without a driving cell on the clock ports, so the chip adds the delay
of its own clock driver.

Partition-edge hold and the fast view
=====================================

The top times hold across the partition edge with the partition's FF view.
``write_timing_model`` builds each clock-to-output arc from the late path,
which reads every pin at the high end of its capacitance range, and the view's
session gave the ``clk`` pin no slew. The view therefore read the partition's
outputs faster than flat timing does. On the top of run eco-8 the view read the
poison report of ``u_bank2`` into reply station 2 at +8.9 ps of hold, where
flat timing reads +2.5 ps. Over the partition's outputs with less than 30 ps
of flat slack, the view read on average 6.0 ps and at most 10.5 ps more slack
than flat timing (run view-1).

The FF view is now written with the cells at the low end of their capacitance
range and with 35 ps of slew at ``clk``, the least that the top's tree delivers
to a copy at FF (commit ab41a1f). Read so, the same path has +3.6 ps against
+2.5 ps in flat timing. Over the same outputs the view reads on average 0.3 ps
more slack than flat timing, and between 1.2 ps less and 5.8 ps more (run
view-2).

The top's ECO repairs hold to 10 ps on the view, with the extracted wires of
the routed top and estimated wires for the nets it changes. It then reroutes
every net, and the new wires take some of that margin back. On the top of run
clean-2, repaired on the fixed view, the ECO reached +10.0 ps, and sign-off's
own timing after the reroute reads +6.8 ps of hold at FF, on a path that
leaves a copy, from ``ev_ppn[16]`` of ``u_bank0`` into reply station 0 (run
so-top-9). Flat timing reads that path at +7.6 ps, and the worst hold slack
across a partition edge at +7.5 ps at FF, from ``lr_ppn[12]`` of ``u_bank3``
into reply station 3 (run flat-9). Both figures lie above the view's
remaining optimism of at most 5.8 ps on an output. On the top of run
eco-8, repaired on the earlier view, the worst hold slack across a partition
edge in flat timing was +2.5 ps, on the poison report path of ``u_bank2``
(run flat-8).

An integrator who times the copies by the FF view keeps a hold margin of
10 ps on the paths that leave a copy, and takes flat timing as the final word
on them.

Estimates
=========

The following figures rest on an abstract or on a typical-only SRAM view and
are estimates.

* The kit's ``fakeram_256x64`` (in the partition), ``fakeram_256x128`` and
  ``fakeregfile_128x64`` (in the top) have a typical timing view only. Each
  level reads that view for SS, TT and FF under a library name of its own,
  with the SRAM cell delays derated by 10%. Slack on the paths to and from the
  SRAM pins at SS and FF, in sign-off, in flat timing and in the timing views
  of both levels, is an estimate.
* The SRAMs' power also comes from their typical view, so the SRAM share of
  the power of each level, and the IR drop that follows from it, are
  estimates.
* The kit has no layout for its SRAMs, and they are empty cells in both GDS
  files. DRC and LVS see each SRAM only as its LEF abstract.
* The top's own timing in sign-off sees each copy through the partition's
  timing view, without the paths inside it. Its slack on partition-edge paths
  is an estimate, and flat timing judges those paths.
* The top's floorplan, placement and routing rest on the partition's early
  abstract, not on its layout. The top's ECO stage checks that the routed
  abstract has the same pins and routing obstructions, and the top's final
  database takes the routed abstract.
* The two levels' IR drops are analysed apart and added, each copy being
  loaded in the top's analysis with its own run's power.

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
mode both clocks run at 10 ns with ``scan_en`` = 1 and ``test_mode`` = 1, and
the tester holds ``rst_n`` and ``presetn`` at 1. The synchroniser stages are
not on any chain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 34 16 50

   * - Chain
     - Clock
     - Flops
   * - Top chain 0
     - ``clk``
     - 6,155 (run checks-5)
   * - Top chain 1
     - ``pclk``
     - 93 (run checks-5)
   * - Two chains of each bank
     - ``clk``
     - 1,708 and 1,709 (run checks-5), the latter inverting (run scan-3)

The ten chains hold 19,916 flops. A pattern shifted through every chain of the
final netlists was compared at ``scan_out`` and passed (run scan-8).

Open items
==========

* The hold margin across the partition edge is +7.5 ps in flat timing at FF
  on the top of run clean-2, repaired on the fixed view (run flat-9).
* The north copies lie 0.024 um off the top's row grid, since the top's
  channel is not a whole number of 2.16 um (run clean-2).
* The SRAMs have a typical timing view only and no layout. A product needs the
  memories' own views and layout.
* DRC of the top ran on 125 of the die's 624 windows (run so-top-9).

The other open items of the block are listed in the README, under its table of
targets against measured results.
