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
own). OpenROAD ran on 14 threads throughout (``ECO_THREADS``). The run had not ended when this
record was written; where it stood is said below. Earlier runs of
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
                                global route
``route.odb``                   the release's reroute of every signal wire on the kept guides; the
                                held route of the changed nets alone runs first only with
                                ``ECO_HELD_ROUTE=1``
``round2/.../route.odb``        threshold-voltage swaps on the first route (``vt_swap.tcl``); if they
                                leave a miss, the release's ECO (``flow/lib/eco.tcl``) on the first
                                route, routed on the kept wiring with the pins that stop the router
                                taken up (``route_retry.tcl``), the full reroute after three stops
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
earlier stops, 5 more wires taken up``) and passed its first pass without a stop, but its markers fell
only to 3,423, 815, 665, 266, 141, 126, 93, 95, 85 and 85 in ten passes (about 60 minutes), where
the first round's full route had reached 59 after eight and 0 after fifteen. The rule then allowed 64
passes and did not count markers left, so a route that ended with markers would have been written
as clean. It now allows 30 passes and exits with status 4 on markers left, and the rule then runs the
release's full reroute (commit 6e09f53). The full reroute of the same placement
(``flow/lib/eco_route.tcl`` with ``ECO_REROUTE_ALL=1``) was started by hand at 04:28 in a scratch
folder beside the running route, to have its result sooner; it is the rule's fallback, run outside
make.

Third round
-----------

Not reached. The script (``flow/eco_counters/vt_swap.tcl``) ran on the first round's route inside the
second round's rule, with the figures above, and on the bank's clock-tree database in a test with a
60 ps slew target and a setup target of 400 ps (1,093 and 92 swaps), where it first crashed
in the setup step (the timing graph is rebuilt under the paths that a swap changes; cells are now
gathered before any swap).

Results
-------

No final database of release 1.1 exists from this run yet, so there are no after figures, no
``[frozen]`` except list (``signoff/sargasso_mje_counters.except.toml`` is the empty placeholder,
which the rebuilt check will fail until the list that the report stage writes is committed), no
hand-off and no layout picture. The release's figures, in the ECO's terms, are those of
``reports/before_metrics.txt`` of the earlier runs: setup +21.0 ps at SS, hold +6.8 ps at FF, worst
slew 297.2 ps.

Sign-off and own checks
-----------------------

The four-state check of the patched RTL passed (xcheck-eco-1, ``make xcheck
XCHECK_RTL=build/eco_counters/rtl``). The ECO's whole ``signoff run``, its own checks on the final
netlist (``make eco-counters-checks``: scan flush, flat timing, clock report, lookup bound with the
patched bench, SLVT share, four-state check on both netlists) and its hand-off
(``make eco-counters-handoff``) have not run. The rules for them are in ``eco/counters/counters.mk``
and ``make signoff`` runs them after the release's levels (``signoff-eco-counters``).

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
