Physical ECO of release 1.1: statistics counters
================================================

Release 1.1 makes the statistics counters of the register block saturate and load on a write, and
raises the ID to 0x4D4A4502 (``eco/counters/rtl.patch``). The change is made as an ECO on the released
top's routed database ``build/sargasso_mje/final.odb`` (MD5 f3caacdb…, the same in clean-3, clean-4
and clean-5), by the rules of ``eco/counters/counters.mk`` (``make eco-counters``) and the scripts in
``flow/eco_counters``. The released top has no spare cells, so this is a placed ECO, not a metal-only
one: new cells are placed in the free sites of the released rows, every other cell locked. Every
output lies under ``build/eco_counters/sargasso_mje``.

Run eco-counters-make-1 is one ``make eco-counters`` in the clean-5 clone (``runs/clean_build.rst``),
started at 02:03 on commit 45f14b2 (whose place stage is that of 3415895), after the release's top had
its final database and views, beside the rest of clean-5. The second round's route rule was read
from commit d4f4fe2, which had landed by the time make reached it (the rule runs it in a make of its
own). OpenROAD ran on 14 threads throughout (``ECO_THREADS``). It ended at 04:50 with exit 0, 167
minutes after it started. Earlier runs of
session-by-session work (eco-counters-synth-1 to eco-counters-round2) are kept at the end of this
record, since the flow was changed on what they showed.

Stages
------

=============================== ======================================================================
stage (rule's output)           what it does
=============================== ======================================================================
``synth.v``                     synthesis of the patched RTL by the release's synthesis script
``cones.tcl``                   modules and registers against the release's synthesis; the registers
                                whose logic changed and their fan-in cones; stops with a list if a
                                changed register has no match by name and type
``netlist.odb``                 the cones copied into the released database, dead gates swept; the
                                changed netlist proved against the new synthesis
``eco_place.odb``               new cells placed at the mean of what they connect to, legalised with
                                two sites of room and every other cell locked; the release's repair
                                (drivers sized on the extracted figures, ``repair_design`` with a fifth
                                of the slew limit kept back, ``repair_timing`` with 10 ps of hold);
                                the wires of changed nets and of their neighbours' signal nets taken
                                up (clock nets keep theirs); global route
``route.odb``                   reroute of every signal wire on the kept guides, clock wiring kept
                                (``route_full.tcl``; the release's reroute of every wire after a
                                DRT-1231 stop); the held route of the changed nets alone runs first
                                only with ``ECO_HELD_ROUTE=1``
``round2/.../route.odb``        clock slew at TT of the first route, for the record
                                (``clock_slew.tcl``); threshold-voltage swaps on the first route
                                (``vt_swap.tcl``), which list the nets still over the slew target; if
                                they leave a miss, the release's ECO (``flow/lib/eco.tcl``) on the
                                first route, a buffer beside the driver of each listed net that the
                                repair left (``slew_buffer.tcl``), routed on the kept wiring with the
                                pins that stop the router taken up (``route_retry.tcl``), the full
                                reroute after three stops
``round3/.../route.odb``        threshold-voltage swaps on the second round's route
``final.odb`` and after         block masters, final DEF and netlist, SPEF, stream, three timing views
``reports/*``                   timing before and after, the change against the release, the
                                ``[frozen]`` except list, the changed cells for the picture
=============================== ======================================================================

Synthesis and changed registers
-------------------------------

The patched RTL gives the same synthesis as in the earlier runs. Six modules differ in text from the
release's synthesis, since ABC maps every module anew when one changes; ``compare.py`` proves the
logic between registers, ports and sub-units of each with Yosys ``equiv_simple``
(``reports/synth_compare.txt``)::

    mje_regs$sargasso_mje.u_apb.u_regs with u_counters: 968 points proved equal, 291 differ, 0 only in the release, 0 only in the new synthesis

Both changed modules keep every register by name and type. The 291 changed registers are the 288
counter bits, ``response_data[0]``, ``response_data[1]`` (the ID bits) and ``response_error`` (writes
to the counters are now valid)::

    cones: 291 registers, 1933 cells and 1933 nets to add, 382 inputs, 1004 cells of the release's synthesis used only by the old cones

Netlist change
--------------

::

    netlist: 1933 cells added, 950 removed (3 of them added by the flow after synthesis), 2437 nets with new or fewer pins
    14345 points proved equal, 0 differ, 0 of the synthesis missing

On the released netlist the same check reports the 291 changed registers, which is how it was seen to
fail.

Placement and first route
-------------------------

::

    place: slow setup 21.0 ps, hold 25.0 ps after repair
    place: fast setup 232.0 ps, hold 10.0 ps after repair
    place: 0 slew and 0 capacitance misses after repair
    place: 95 cells added by the repair, 4 resized, 0 moved
    place: 9897 nets to route again
    eco_route: every signal wire taken up (34572 nets), routed again on the kept guides

The full reroute was clean after 15 passes in 75 minutes (15,730, 3,411, 3,256, 654, 302, 161, 68,
59, 59, 26, 25, 25, 16, 6, 0 markers), with no antenna violation. Every figure so far equals the
earlier run eco-counters-route-3 on 8 threads.

Second round
------------

On the first route's extracted parasitics::

    eco: slow setup -124.3 ps, hold -2.6 ps
    eco: fast setup 235.3 ps, hold -30.2 ps
    eco: setup -124.3 ps, hold -30.2 ps, 103 slew and capacitance misses

The threshold-voltage swaps alone took setup to +26.2 ps and the slew misses from 103 to 30, and left
hold at -30.2 ps (``vt_swap_first.log``: 33 cells swapped, 17 refused, where the cell was already SLVT
or the swap would have cut hold), so the release's ECO ran on the first route: ``eco: 456 nets
rerouted``. Its route on the kept wiring stopped once::

    [ERROR DRT-1231] Pin u_apb/u_regs/u_counters/counter_hits\[26\]$_SDFF_PN0_/SE does not have access point

a counter flop beside the new cells, whose wires were kept; the stop came at the end of the router's
first pass, 10 minutes in. The second try took up that flop's five wires (``route_retry: 1 cells from
earlier stops, 5 more wires taken up``), passed its first pass without a stop, and was clean after 13
passes in 67 minutes (3,423, 815, 665, 266, 141, 126, 93, 95, 85, 85, 49, 49, 0 markers), with no
antenna violation. That run of the rule allowed 64 passes and did not count markers left, so a route
that ended with markers would have been written as clean; the rule now allows 30 passes, exits with
status 4 on markers left and then runs the release's full reroute (commit 6e09f53, not yet run). A
full reroute of the same placement (``flow/lib/eco_route.tcl`` with ``ECO_REROUTE_ALL=1``) was started
by hand at 04:28 in a scratch folder beside it, to have a result sooner if the route on the kept wiring
did not converge, and stopped at 04:43, still in its first pass, when that route stood at 49 markers.

Third round
-----------

On the second round's route and its extracted parasitics (``round3/sargasso_mje/logs/vt_swap.log``)::

    vt_swap: before setup 25.8 ps, hold 5.2 ps, 12 slew and 0 capacitance misses
    vt_swap: slew round 0 setup 25.8 ps, hold 5.2 ps, 5 slew and 0 capacitance misses
    vt_swap: after setup 25.8 ps, hold 5.2 ps, 5 slew and 0 capacitance misses
    vt_swap: 3 cells swapped, 2 refused

Two scan flops of ``g_station[3].u_reply`` (``ev_tag[14]``, ``ev_ppn[0]``) and an inverter of the new
cones went from LVT to SLVT. Five pins stay over the 320 ps limit, all on nets driven by those two flops
and by the new inverter ``eco_1634_``, whose SLVT cell has no faster flavour::

    g_station[3].u_reply/_184_/A          320.0  450.8 -130.8 (VIOLATED)
    g_station[3].u_reply/ev_ppn[23]$_DFF_P_/SI  320.0  389.8  -69.8 (VIOLATED)
    g_station[3].u_reply/ev_tag[14]$_DFF_P_/QN  320.0  385.5  -65.5 (VIOLATED)
    g_station[3].u_reply/_177_/A          320.0  377.8  -57.8 (VIOLATED)
    u_apb/u_regs/u_counters/counter_evictions[29]$_SDFF_PN0_/SI  320.0  377.7  -57.7 (VIOLATED)

The two flop nets are released nets that the first round's full reroute led through the counters'
area, as in eco-counters-round2 (there ``g_station[3].u_reply/_056_``): ``_184_/A`` stood at 490.8 ps
on the first route already (``round2/sargasso_mje/reports/eco_drv.rpt``). The route on the kept
wiring left them as they were, and the release's repair does not see them, since on extracted figures it
sizes only buffers and inverters. They need a buffer at the driver, routed on the kept wiring, which
no round does yet.

Results
-------

Timing is that of ``timing.tcl`` on each database and its extracted SPEF, in the terms of the release's
ECO stage (``reports/before_metrics.txt``, ``reports/after_metrics.txt``).

============================== ================ ========================== ==========================
item                           release          first round (route)        final (third round)
============================== ================ ========================== ==========================
setup at SS                    +21.0 ps         -124.3 ps                  +25.8 ps
hold at FF                     +6.8 ps          -30.2 ps                   +5.2 ps
hold at SS                     +25.0 ps         -2.6 ps                    +21.3 ps
pins over the slew limit       0                103                        5
worst slew (limit 320 ps)      297.2 ps         493.3 ps                   450.8 ps
capacitance misses             0                0                          0
============================== ================ ========================== ==========================

Against the release (``compare_layouts.py``, ``reports/eco_figures.txt``): 2,237 cells added (1,933 of
the cones, 95 in the place stage, 16 hold and 51 slew buffers of the second round, and the rest of its
repair), 950 removed, 15 resized (3 of them threshold-voltage swaps), 4 moved (resized drivers),
29,002 nets with new wiring (2,237 of them new) and 15,676 with their released wiring; 8,543 fill cells
of the release removed or moved. ``cells_added`` is under its bound of 3,057. The except list of the
``[frozen]`` table, 950 removed and 4 moved cells, is ``signoff/sargasso_mje_counters.except.toml``,
copied from this build's ``reports/frozen_except.toml``.

Sign-off and own checks
-----------------------

The project's own checks on the ECO's final netlist with the released bank
(``make eco-counters-checks``, run eco-checks-1, in the clean-5 build)::

    SCAN_FLUSH PASS            (10 chains, 19,916 scan flops with the four partitions, the counter flops in their released order)
    FLAT_TIMING PASS           (func and shift, SS and FF; func at SS +22.1 ps setup, func at FF +3.8 ps hold
                                register to register inside u_bank0 as in the release, +6.4 ps across a partition edge,
                                +9.9 ps at ports)
    CLOCK_REPORT PASS          (both levels, SS and FF)
    NETLIST_LATENCY lookup_cycles 11 (bound 11), with the patched bench: PASS
    PASS slvt_share: 0.11% of 43594 cells in build/eco_counters/sargasso_mje/final.v (limit 32%), L=17457 R=26088 SL=49
    PASS slvt_share: 0.06% of 136182 cells in the whole design (... + 4 x build/mje_bank/final.v) (limit 32%), L=58001 R=78104 SL=77
    XCHECK PASS                (the patched RTL; xcheck-eco-1 too)
    XCHECK PASS                (the ECO netlist with the bank netlist)

The ECO's whole sign-off run (so-eco-1, ``signoff run signoff/sargasso_mje_counters.toml -j 14
--record`` in the clean-5 clone, with the except list copied from this build)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    6 of 6 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 151 s
    FAIL  electrical   9 of 13 items passed, 152 s
    PASS  slack        39 of 39 items passed, 156 s
    PASS  corners      11 of 11 items passed, 162 s
    PASS  crossings    5 of 5 items passed, 168 s
    PASS  grid         7 of 7 items passed, 175 s
    PASS  frozen       7 of 7 items passed, 177 s
    PASS  lvs          7 of 7 items passed, 588 s

Later in the run::

    FAIL  clocks       14 of 16 items passed, 2313 s
            fail slew/func/TT: 145.85 ps (at most 60), u_evict_merge/g_bank[3].u_fifo/entry_value[164]$_DFF_P_/CLK; 3 of 6256 pins over
    PASS  constrained, exceptions, sdc, bench, power, coverage

So a second miss: three clock pins of one leaf of the register tree in ``u_evict_merge`` stand at
145.9 ps of slew at TT against 60 ps. The full reroute takes up every wire that is not power or
ground, clock nets too, and the ECO's own timing script and the swap round judge signal slew only, so
nothing in the ECO saw it. The clock nets need to keep their released wiring, or be judged and
repaired after the route; cause not yet read from the layout.

``electrical`` fails on the five slew pins above. At 05:36, when this record was last written, the run was
still in its mutants, gate-level, IR and DRC groups, so its verdict and the rest of
its items are not recorded here; with ``electrical`` and ``clocks`` failed it cannot end in SIGNOFF PASS.

The changed top's hand-off (``make eco-counters-handoff``): GDS, netlist, LEF, three Liberty views,
SPEF without their date lines, twelve SDCs resolved on the ECO's own database, and the ECO's flat timing
and clock reports, 23 files; their checksums are committed as ``runs/eco_counters/SHA256SUMS``
(written in this build, not yet compared by any rule, and not a release: the ECO has not passed). The
layout picture with the 2,237 added cells in red and the 15 resized and 4 moved ones in black is
``runs/eco_counters_route.png`` (``make eco-counters-image``): the new cells sit in the register
block's corner of the spine, beside the lower right partition.

Fixes for the two misses of so-eco-1
------------------------------------

The sign-off run so-eco-1 failed on ``electrical`` (five pins over the 320 ps slew limit) and on
``clocks`` (three clock pins of the leaf ``clknet_3_3_0_u_evict_merge/g_bank[3].u_fifo/entry_clk[1]``
at 145.85 ps at TT against 60 ps). Three changes were made for them, on a new machine whose release
build for the ECO is run eco-base-1 (top ``final.odb`` MD5 f3caacdb, as before):

- Clock wiring. The place stage took up the wires of every net on a cell within 1 um of a changed
  cell, clock nets included (227 clock nets, the ``u_evict_merge`` leaf among them), and the full
  reroute then took up every wire that was left. The neighbours' clock nets now keep their wiring
  (``place.tcl``; no register moves in this ECO), and the full reroute is the ECO's own
  ``route_full.tcl``, which takes up every signal wire and keeps the clock nets'. The release's
  reroute of every wire runs only if it stops on DRT-1231. In eco-counters-make-3 the first route
  starts with ``route_full: 34271 signal wires taken up, 528 clock nets keep their wiring``.
- Clock slew is now judged. ``clock_slew.tcl`` reads a routed database at TT with its extracted
  parasitics and reports the clock pins of the tree's sinks over 60 ps, counted as sign-off counts
  them: on the released top it reads 6,256 pins and 44.73 ps, where sign-off's clock slew check read
  44.7 ps (so-top-9). It fails with exit 4 on a bank database whose leaf buffer
  ``clkbuf_leaf_10_u_gc_queue/gated_clk`` was cut from BUFx8 to BUFx2 (20 pins over, worst 62.75 ps)
  and passes the released bank (40.29 ps), run cs-trial-1. A first version that also counted the
  inputs of the tree's buffers read 95.72 ps on the released top, at leaf buffers on the register
  trunk that sign-off does not judge. The second round writes it for the first route, for the
  record, and ``make eco-counters-checks`` runs it on the final database as ``CLOCK_SLEW``.
- Slew buffers. The release's repair estimates the wires that it works on from placement, so a net
  that the first route led round the counters' area keeps its routed slew, and a swap cannot help a
  register or a cell already at SLVT. The first round's swap session now lists every net still over
  the target after its swaps (``reports/slew_nets.txt``), and after the release's repair
  ``slew_buffer.tcl`` puts a buffer (BUFx4, BUFx8 over eight loads) beside the driver of each listed
  net that the repair left with its wire, taking over all its loads; both nets are then routed on the
  kept wiring with the rest of the round. On a copy of the bank's routed database with three listed
  nets it added three buffers (1.5 um of legalisation in all), and ``route_retry.tcl`` routed them
  clean after one DRT-1231 stop on an untouched pin (sb-trial-1).

Run eco-counters-make-2 (from 20:32) kept 301 clock nets only, since the place stage had already
taken up the others; it was stopped in its route, and ``place.tcl`` was changed as above.
Run eco-counters-make-3 is ``make eco-counters`` from 20:46 on commit ebf0572 in the eco-base-1 build,
on 14 threads.

Its netlist and place stages gave the figures of eco-counters-make-1 (95 repair cells, 4 resized,
7,291 neighbour cells, now 9,670 nets to route again instead of 9,897). The first route with the
clock wiring kept stood at 16,188, 2,209, 1,352, 306, 158, 107, 29, 17 and 13 markers after its first
nine passes, 100 minutes in, and was still in its tenth pass at 22:33, when this record was written;
make-1's full reroute had needed 15 passes and 75 minutes on the earlier machine, on which the
release's levels also built in about half the time (eco-base-1 took 225 minutes to the top's final
database). The working period ended before the route did, so the run was stopped with it: the first
route's clock slew, the slew list, the buffers and the later rounds have no result yet, and the two
misses of so-eco-1 stay in ``signoff/pending``.

Earlier runs
------------

These runs were made piece by piece in an earlier session, on 8 threads, in a copy of the clean-3
build, and their outputs are gone with that machine.

- eco-counters-place-1. The incremental global route of the changed nets on the released guides had
  not ended after 55 minutes, still ripping up nets and dropping the clock nets' NDR
  (``GRT-0273``). Stopped. The stage now routes them in a plain ``global_route`` with the release's
  layer adjustments, which took 59 s with no overflow.
- eco-counters-route-1, the changed nets alone with every other wire held (E-1). In a session from the
  DEF, ``route_held: 35606 nets held as 559493 fixed shapes, 8864 nets to route``. No DRT-1231 was
  seen, but markers fell only to 13,743, 5,395, 4,940 and 2,942 after the first four passes (40
  minutes), against 23 for the release's full route. Stopped, and the release's full reroute on the
  kept guides was run instead. ``make eco-counters`` goes to the full reroute unless
  ``ECO_HELD_ROUTE=1``; ``route_splice.tcl``, which would write the held route's wires into the
  database, has never run on a held result.
- eco-counters-route-2, full reroute of a placement without room around the new cells: 1,706 markers
  after seven passes. Stopped. The new cells had filled a 10 um square of the register block to 90%
  of its area (67% in the release); with two sites of room it stands at 77%.
- eco-counters-route-3 and eco-counters-round2: the first route as above, then the release's ECO with
  its full reroute (clean after 22 passes in 81 minutes): setup +18.2 ps, hold +7.6 ps, and 16 pins
  over the slew limit, up to 483.2 ps. Six were on the release's nets that the reroute had led
  through the counters' area, such as ``g_station[3].u_reply/_056_`` (a flop output to an inverter
  and a scan input 43 um apart), which the release's repair does not see, since on extracted figures
  it sizes only buffers and inverters; ten were on new nets at 331 to 343 ps. The third round of
  threshold-voltage swaps, which changes no wire, and the second round's route on the kept wiring
  were added for these.
- eco-counters-place-5, in this session: a repair of the changed nets on global-route parasitics in
  the place stage. With the changed nets' wires still in place the global route routed only the
  2,028 nets without wires, and read hold at -41.5 ps at SS; with the wires taken up first it read
  -56.8 ps at SS, where placement read +25.0 ps, and ``repair_design`` then stopped on ``EST-0104``
  (inconsistent parasitics state). The stage was put back as it was.
