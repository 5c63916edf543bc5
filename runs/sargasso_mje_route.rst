Routing, ECO and sign-off of the top level
==========================================

The top is taken from its placed database to GDS by ``make sargasso_mje-final
sargasso_mje-views``: clock tree, global route with timing and antenna repair,
detailed route, fill, the ECO stage on extracted parasitics, the database made
again with the routed partition's abstract, then the final DEF, netlist, SPEF for
each corner, the stream merged with the partitions' own stream, and the top's own
timing views. Top signals use M2 to M7; M8 and M9 carry only the supply mesh. The
clock stage leaves routing obstructions on M1 to M6 over each partition but for a
1 um strip along its pin edge, so that top wiring crosses a partition on M7 alone.

The latest build of these stages is the clean build clean-2, recorded in ``runs/clean_build.rst``.
Its first ECO left two slew misses after the full reroute (so-top-7), its second two others
(so-top-8), and the third, with drivers sized within 10% of the limit and slew repaired with a fifth
of it kept back (commit 8e1df83), passed (so-top-9). The sections below record the earlier builds.

The top was built again from its floorplan in this pass (run rebuild-4), on the flow of commit
afddc40: its supply mesh changed (2.0 um M8 and M9 straps every 7.2 um per rail, M5 straps over the
memories, review DR-14) and its ECO now estimates the nets that it changes. The sections up to
"ECO eco-8 and sign-off run so-top-6" give that run's figures, on 8 threads for the stages after placement.
The earlier pass, on the grid and ECO of commit f8b3471, follows under "Earlier pass".

Clock tree and global route
---------------------------

The clock stage balanced the taps of the trunk against the insertion delay of
the partition's early view (``build/sargasso_mje/logs/cts.log``)::

    clock: registers' mean arrival 406.9 ps, partition insertion 204.1 ps
    clock: tap target 202.8 ps
    clock: u_bank0/clk at 204.4 ps (slow), 115.5 ps (fast)
    clock: u_bank1/clk at 203.6 ps (slow), 114.7 ps (fast)
    clock: u_bank2/clk at 201.3 ps (slow), 119.2 ps (fast)
    clock: u_bank3/clk at 200.5 ps (slow), 118.4 ps (fast)

Global route (``build/sargasso_mje/logs/grt.log``, final congestion report), no overflow on any
layer. The M5 straps over the memories take about 1% of M5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              264315         99055           37.48%             0 /  0 /  0
    M3              380449        205544           54.03%             0 /  0 /  0
    M4              377235         95917           25.43%             0 /  0 /  0
    M5              399242        167236           41.89%             0 /  0 /  0
    M6              329616         52112           15.81%             0 /  0 /  0
    M7              355340         78077           21.97%             0 /  0 /  0
    Total          2106197        697941           33.14%             0 /  0 /  0

After repair on global-route parasitics (``grt_metrics.txt``): setup +0.009 ns at SS, hold +0.007 ns
at FF, 41,801 cells, 462 hold buffers, and 22 slew misses, left to the ECO.

Detailed route
--------------

Clean after eight passes in 32 minutes (12,653, 1,604, 1,078, 23, 7, 6, 6, 0 markers), with no
antenna violation.

ECO (eco-6)
-----------

The ECO stage read the partition's routed views and parasitics extracted from the filled database
(``build/sargasso_mje/logs/eco.log``)::

    eco: slow setup 18.0 ps, hold 18.9 ps
    eco: fast setup 223.5 ps, hold -4.7 ps
    eco: setup 18.0 ps, hold -4.7 ps, 127 slew and capacitance misses

It gave each of the six SRAM clock pins its own leaf buffer, repaired 46 slew misses against the
tenth-in-hand limit (6 cells resized, 14 buffers) and hold to 10 ps (274 hold buffers, no setup
miss), with ``est::set_parasitics_src placement`` set, so that each net that the repair changes is
timed by a placement estimate and the others keep their extracted values. Without it (run
eco-test-1, the repair session alone on the earlier pass's filled database) a scan net that a slew
buffer had split kept its old 25 fF load, read +33 ps of hold, and was left; it routed at -9.8 ps
(so-top-2). 589 nets changed. The route took up every signal wire and was clean after five passes
in 31 minutes (12,505, 1,475, 1,036, 39, 0 markers).

Sign-off run so-top-3
---------------------

``signoff run signoff/sargasso_mje.toml -j 10 --record`` on eco-6 (33 minutes) ended::

    SIGNOFF FAIL sargasso_mje (not signed off): 26 passed; failed: slack, electrical, levels

- slack: setup +0.0201 ns at SS and hold +0.0055 ns at FF in both modes. The only failing item was
  the pending row for the earlier hold miss, under which nothing fails any more.
- electrical: three buffers from the placement stage (``place5032``, ``place5000``,
  ``place4986``, each a BUFx2 driving an ``inject_mask`` bit from the APB registers to three or four
  partitions over about 158 um) at 320.5 to 327.9 ps against 320 ps at SS. They stood at the same
  figures on the filled database before the ECO: ``repair_design`` estimates wires from placement
  or wire load, with a warning (EST-0027), so it does not see long extracted wires.
- levels: the partition's GDS had been streamed again in this pass. The make run of the top found
  the partition's ECO stage out of date (its inputs had changed after its last run), ran it
  ("nothing to repair", a database equal byte for byte to the one so-bank-2 judged) and streamed its
  GDS again, which differs from so-bank-2's in its time stamps. Sign-off then read the partition as
  unjudged and counted no partition power: power 37.56 mW and IR 1.01% VDD, 1.12% VSS in this run
  are the top's own cells and SRAMs only. Run ir-fill-1, with the partitions' power, is the valid
  IR figure for this grid.

Clocks (tree slew 48 ps at TT, port skew 26 ps at SS), DRC, LVS, size (34,660 cells), coverage
(99.25% and 99.11%), mutants (29 of 30, 19 of 20), gatesim, equiv, crossings and the rest passed.

The ECO script now gives each buffer or inverter that drives a pin over the slew limit on the
extracted figures at least twice its drive before ``repair_design``, and sets the placement source
after it (run eco-7). The partition was signed off again on its new GDS (run so-bank-3).

ECO eco-7 and sign-off run so-top-4
-----------------------------------

The ECO sized up nine buffers and inverters that drove pins over the limit on the extracted
figures (the three mask buffers from BUFx2 to BUFx4 among them), then ran ``repair_design`` (38
misses, 2 resized, 11 buffers) and hold repair (271 buffers). The route took up every wire and was
clean after six passes in 32 minutes.

``signoff run signoff/sargasso_mje.toml -j 10 --record`` (33 minutes) ended::

    SIGNOFF FAIL sargasso_mje (not signed off): 28 passed; failed: slack

    fail hold/func/FF: -0.009293 ns (at least 0), u_journal/u_stream/jr_tdata[5]$_DFF_P_/QN to u_request_xbar/ug_set[2]$_DFF_P_/SI; 2 of 13914 endpoints miss, by 0.01215 ns in all
    fail hold/shift/FF: the same path and figures

Everything else passed: electrical (13 of 13), levels (the partition's run so-bank-3 says PASS),
power 138.9 mW with each partition at its own run's 25.35 mW, IR 1.268% VDD (8.88 mV at
``u_bank1``) and 1.327% VSS (9.29 mV at ``u_bank0``) against 2.0%, clocks (tree slew 47 ps at TT,
port skew 27 ps at SS), DRC (258 rules, no judged marker), LVS, coverage (99.25% and 99.11%),
mutants (29 of 30, 19 of 20), setup +0.0204 ns at SS.

The hold miss is the kind of so-top-2: ``repair_design`` put a slew buffer (``wire9928``) on the
flop's output net, and with the parasitics source set only after it, the hold repair still timed
that net with its old extracted wire (335 ps of slew in the session, run eco-test-2). eco-6, with
the source set before ``repair_design``, had met hold (+5.5 ps). The ECO now sizes on extracted
figures first, then sets the source, then repairs (run eco-8).

ECO eco-8 and sign-off run so-top-6
-----------------------------------

The ECO sized up the same nine drivers on the extracted figures, set the placement source, then ran
``repair_design`` (38 misses, 2 resized, 11 buffers) and hold repair (274 buffers). The route took
up every wire and was clean after five passes in 32 minutes (12,675, 1,597, 1,103, 16, 0 markers).
A first sign-off run on it (so-top-5) was stopped after its slack check, which failed only on the
pending rows that no longer had a miss under them. With the rows removed,
``signoff run signoff/sargasso_mje.toml -j 14 --record`` (28 minutes) ended::

    SIGNOFF PASS sargasso_mje: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +0.0206 ns at SS (``jr_tready`` to the journal output gate), hold +0.0053 ns at FF (the input
``hu_ppn[31]``), slew 311.9 ps at worst against 320, power 138.9 mW, IR 1.268% VDD and 1.327% VSS,
clock tree slew 47 ps at TT, port skew 27 ps at SS, DRC (258 rules on 125 of 624 windows, its
default seed) and LVS clean, 34,660 cells, coverage 99.25% and 99.11%, mutants 29 of 30 and 19 of
20, levels (so-bank-3 PASS).

Earlier pass
============

Run rebuild-3: the stages through fill on the flow of commit 5d41be0 (global route without
overflow, detailed route clean after seven passes in 42 minutes), the first ECO (eco-4) on that of
7bcc772, the second (eco-5) on those of 2d2e01d and f8b3471, on the earlier supply grid.

First ECO (eco-4) and its sign-off run (so-top-1)
-------------------------------------------------

The ECO stage read the partition's routed views and parasitics extracted from the
filled database (``build/sargasso_mje/logs/eco.log``)::

    eco: slow setup 11.7 ps, hold 11.2 ps
    eco: fast setup 237.2 ps, hold -2.3 ps
    eco: setup 11.7 ps, hold -2.3 ps, 49 slew and capacitance misses

Hold at FF was short on paths from a partition's outputs into the top's reply
stations, where the routed partition's view gives a faster clock-to-output than
the early view that the top was built on. The repair (slew, then setup below
zero and hold below 3 ps) added 3 slew buffers and 41 hold buffers. Its
incremental route stopped after 25 minutes on DRT-1231, a pin of an unchanged
flop with no access point inside the router's work region, as in the earlier
pass::

    [ERROR DRT-1231] Pin u_evict_merge/g_bank\[0\].u_fifo/entry_value\[119\]$_DFF_P_/SI does not have access point

A fresh session then took up every signal wire and routed the top again on the
kept guides: clean after seven passes in 47 minutes (12,787, 1,539, 974, 30, 3, 3,
0 markers). The earlier pass had tried the same inside the stopped session and
stalled at 753 markers.

``signoff run signoff/sargasso_mje.toml -j 8 --record`` on that database (52
minutes) ended ``SIGNOFF FAIL sargasso_mje: 25 passed; failed: macros, ir,
clocks, electrical``. Passed: lock, design, bench (15 runs), coverage (99.25% of
lines, 99.11% of branches), mutants (29 of 30, 19 of 20), gatesim (22 of 22),
size (37,457 cells), equiv, rtl, structure, crossings, placement, grid, routing
(0 router violations), power (138.87 mW, of which 127.6 mW in the partitions and
SRAMs), drc (0 judged markers), lvs, corners, parasitics, slack (setup +0.011105
ns at SS, hold +0.000565 ns at FF), sdc, constrained, exceptions, levels (117,908
cells over both levels), goals. The failures::

    fail lef/mje_bank: 2 differences from the LEF that the layout was made with: the obstructions on SLVTN, the obstructions on SLVTP
    fail drop/VDD: 2.695 % (at most 2), 18.9 mV at u_dirty/g_file[1].u_file/u_counts/u_macro (149.17, 217.824)
    fail drop/VSS: 3.0939 % (at most 2), 21.7 mV at u_dirty/g_file[1].u_file/u_counts/u_macro (149.17, 217.44)
    fail slew/func/TT: 121.68 ps (at most 60), u_dirty/g_file[0].u_file/u_queue/position[6]$_SDFF_PN0_/CLK; 51 of 6256 pins over
    fail slew/func/SS: 29 pins over; worst g_row[1].u_request/_216_/Y 0.3358 ns (at most 0.32), g_row[1].u_request/_290_/Y 0.3316 ns (at most 0.32)
    fail slew/func/FF: 21 pins over; worst u_evict_merge/g_bank[0].u_fifo/g_entry[0].u_gate/SE 0.328 ns (at most 0.32), ...

Causes, each read from the database and the reports:

- macros: the top was floorplanned on the early abstract, and the routed
  partition's abstract adds SLVTN and SLVTP obstructions over its core, from the
  SLVT filler cells of its fill. Pins and routing obstructions are equal
  (``scripts/compare_abstracts.py``).
- clocks: the two leaf nets of 25 registers that each also took both clock pins
  of a dirty-count memory (``clknet_leaf_21_clk_regs``, ``clknet_leaf_44_clk_regs``);
  every pin over the limit is on one of them.
- electrical: slews that the reroute moved by a few percent after a repair to
  the limit itself.
- ir: the lowest voltages are at the four partitions (13.5 to 18.5 mV of drop)
  and the two dirty-count memories; the average drop is 5.5 mV. A trial on a copy
  of the database with the M8 and M9 straps widened from 1.6 to 6.4 um (run
  ir-trial-1, ``signoff --only ir``) read VDD under 2% and VSS at 2.334%
  (16.3 mV at the same memory). That width breaks the kit's 2 um maximum for M8
  and M9 (rules M8.W.5, M9.W.5), so the trial is not kept; it shows that the mesh
  carries part of the drop and the rest lies lower, and that the VSS rail, with
  four rows of bumps against five for VDD, has less margin. The grid is a
  floorplan matter: more M8 and M9 straps of at most 2 um, denser M7 straps over
  the partitions and the SRAMs, or a bump plan with VSS rows nearer the north
  edge. Not done in this pass.

Flat timing on the same netlists (``make flat-timing``) read hold at FF across a
partition edge at -4.5 ps (``u_bank1/st_ecc_corrected`` into
``g_station[1].u_reply``), where the top's timing with the partition's Liberty
view read +0.6 ps.

Second ECO (eco-5)
------------------

The ECO stage was run again from the filled database with the repairs that so-top-1 asked for
(``flow/sargasso_mje/eco.tcl``):

- each of the six SRAM clock pins of the top got a clock buffer of its own, of its leaf driver's
  size and fed from that driver's input, so that it stays one tree level deep
  (``clock_macro_1`` to ``clock_macro_6``);
- ``repair_design -slew_margin 10 -cap_margin 10``: 35 slew misses against the tenth-in-hand limit,
  6 cells resized and 12 buffers;
- ``repair_timing`` to 5 ps of setup and 10 ps of hold: 348 hold buffers, no setup miss.

The route took up every signal wire from the start (the Makefile's ECO recipe for the top) and was
clean after seven passes in 46 minutes (12,856, 1,456, 881, 15, 3, 3, 0 markers). Then the bank
master in the top's database took the two obstructions (SLVTN, SLVTP) that the routed abstract adds
(``flow/lib/block_masters.tcl``). A first form of that step, which made the database again from its
DEF, flattened the hierarchy, and the SPEF written from it named 3,000 pins that its reader could
not find; it was replaced before the sign-off run.

Sign-off run so-top-2
---------------------

``signoff run signoff/sargasso_mje.toml -j 8 --record`` on the second ECO's database (53 minutes,
part of it beside the project's own checks) ended::

    SIGNOFF FAIL sargasso_mje (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The repairs of the second ECO held: clocks (16 of 16; clock slew 41 ps at worst, skew 66 ps, port
skew 14 ps, mean latency 396 ps at SS), electrical (13 of 13), macros (15 of 15). Also passed:
lock, design, bench, coverage (99.25% and 99.11%), mutants (29 of 30, 19 of 20), gatesim (22 of
22), size, equiv, rtl, structure, crossings, placement, grid, routing (0 router violations), power
(138.91 mW), drc (0 judged markers), lvs, corners, parasitics, sdc, constrained, exceptions, levels
(117,908 cells over both levels), goals. Setup is +0.01625 ns at SS. The failures::

    fail hold/func/TT: -0.000612 ns (at least 0), u_journal/u_stream/jr_tdata[20]$_DFF_P_/QN to g_row[0].u_request/uh_set[2]$_DFF_P_/SI; 1 of 13914 endpoints miss
    fail hold/func/FF: -0.009768 ns (at least 0), u_journal/u_stream/jr_tdata[20]$_DFF_P_/QN to g_row[0].u_request/uh_set[2]$_DFF_P_/SI; 2 of 13914 endpoints miss, by 0.01182 ns in all
    fail hold/shift/TT and hold/shift/FF: the same path and figures
    fail drop/VDD: 2.6959 % (at most 2), 18.9 mV at u_dirty/g_file[1].u_file/u_counts/u_macro (149.17, 217.824)
    fail drop/VSS: 3.0956 % (at most 2), 21.7 mV at u_dirty/g_file[1].u_file/u_counts/u_macro (149.17, 217.44)

The hold miss is the one that flat timing found (``runs/flat_timing.rst``). At the time it was put
down to the reroute moving the two registers' clock arrivals; run eco-test-1 later showed that the
clock arrivals were unchanged and that the ECO had timed the scan net with the extracted wire it
had before a slew buffer split it. Both misses were mended in the rebuild above.
