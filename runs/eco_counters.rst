Physical ECO of release 1.1: statistics counters
================================================

Release 1.1 makes the statistics counters of the register block saturate and load on a write, and
raises the ID to 0x4D4A4502 (``eco/counters/rtl.patch``). The change was made as an ECO on the
released top's routed database ``build/sargasso_mje/final.odb`` of this build (MD5 f3caacdb…),
by the rules of ``eco/counters/counters.mk`` (``make eco-counters``) and the scripts in
``flow/eco_counters``. Every output lies under ``build/eco_counters/sargasso_mje``, with a copy of the
start database, its DEF and synthesis in its ``release`` folder. OpenROAD ran on 8 threads throughout.

Synthesis and changed registers
-------------------------------

The patched RTL was synthesised by ``flow/lib/synth.tcl`` in 44 s (run eco-counters-synth-1). Six
modules differ in text from the release's synthesis, since ABC maps every module anew when one
changes, and ``compare.py`` proves the logic between registers, ports and sub-units of each of them
with Yosys ``equiv_simple`` (``reports/synth_compare.txt``)::

    mje_journal_packer$sargasso_mje.u_journal.u_packer: 1116 points proved equal, 0 differ, 0 only in the release, 0 only in the new synthesis
    mje_lookup_port$sargasso_mje.u_lookup_port: 872 points proved equal, 0 differ, 0 only in the release, 0 only in the new synthesis
    mje_regs$sargasso_mje.u_apb.u_regs with u_counters: 968 points proved equal, 291 differ, 0 only in the release, 0 only in the new synthesis
    mje_spine_evict_fifo$sargasso_mje.u_evict_merge.g_bank[1].u_fifo: 603 points proved equal, 0 differ, 0 only in the release, 0 only in the new synthesis
    mje_update_port$sargasso_mje.u_gc_port: 509 points proved equal, 0 differ, 0 only in the release, 0 only in the new synthesis

Both changed modules keep every register by name and type (232 and 304). A register counts as
changed when the function of its D input over the registers and inputs that it reads differs, so
that registers with unchanged logic keep their old cones whatever ABC made of them. That gives 291
registers, the 288 counter bits, ``response_data[0]``, ``response_data[1]`` (the ID bits) and
``response_error`` (writes to the counters are now valid).

Netlist change
--------------

``netlist.tcl`` copied the 291 cones of the new synthesis into the database (1,933 cells, named
``eco…`` in their unit), joined their inputs to the nets that most of the release's readers of the
same signal sit on, and moved each D pin onto its new cone. Sweeping from the old D nets removed 950
cells, the 947 cells of the release's synthesis that only the old cones used and three placement
buffers inside them. ``check_netlist.py`` then proved the changed netlist against the new synthesis
at 14,345 register inputs and outputs, with no difference (the scan outputs aside). On the released
netlist it reports the 291 changed registers, which is how it was seen to fail.

Placement, repair and routing
-----------------------------

The new cells start at the mean of what they connect to and are legalised with every other cell
locked. The place stage then runs the release's repair (``size_slew_drivers`` on the extracted
figures, ``repair_design -slew_margin 20 -cap_margin 10``, ``repair_timing`` with 10 ps of hold) and
a global route of the nets with new wiring.

- eco-counters-place-1. The incremental global route of the changed nets on the released guides had
  not ended after 55 minutes, still ripping up nets and dropping the clock nets' NDR
  (``GRT-0273``). Stopped. The stage now routes them in a plain ``global_route`` with the release's
  layer adjustments, which took 59 s with no overflow.
- eco-counters-route-1, the changed nets alone with every other wire held. In a session from the
  DEF, ``route_held: 35606 nets held as 559493 fixed shapes, 8864 nets to route``. No DRT-1231 was
  seen, but markers fell only to 13,743, 5,395, 4,940 and 2,942 after the first four passes (40
  minutes), against 23 for the release's full route. Stopped, and the release's full reroute on the
  kept guides was run instead.
- eco-counters-route-2, full reroute of that placement. 18,158, 5,937, 5,383, 3,290, 2,469, 2,087
  and 1,706 markers after seven passes. Stopped. The new cells had filled a 10 um square of the
  register block to 90% of its area (67% in the release).
- eco-counters-place-3 legalises the new cells with two sites of room on each side (that square at
  77%). Repair added 95 cells (76 hold buffers, 19 slew buffers) and resized 4 drivers. It was run
  in a scratch folder with the committed script and its outputs copied into the build folder.
- eco-counters-route-3, full reroute: clean after 15 passes in 72 minutes (15,730, 3,411, 3,256,
  654, 302, 161, 68, 59, 59, 26, 25, 25, 16, 6, 0 markers), no antenna violation. On its extracted
  parasitics setup stood at -124.3 ps, hold at -30.2 ps and 103 pins over the slew limit. The
  placement estimate had read a load decode net of the counters (``eco_2467_``) at 156 ps of slew,
  which routed at 468 ps.
- eco-counters-round2, the release's own ECO (``flow/lib/eco.tcl``, then its full reroute) on that
  routed database: ``eco: setup -124.3 ps, hold -30.2 ps, 103 slew and capacitance misses``, 17
  drivers sized, 51 slew buffers, hold buffers on 143 endpoints, ``eco: 456 nets rerouted``. The
  route was clean after 22 passes in 81 minutes, again with no antenna violation.

Block masters, final DEF and netlist, SPEF, the GDS stream and the three timing views were then
made by ``make -o build/eco_counters/sargasso_mje/round2/sargasso_mje/route.odb eco-counters``.

Results
-------

Timing is that of ``timing.tcl`` on each database and its extracted SPEF, in the terms of the
release's ECO stage (``reports/before_metrics.txt``, ``reports/after_round1_metrics.txt``,
``reports/after_metrics.txt``).

============================== ================ ========================== ==========================
item                           release          ECO, first round (route-3) ECO, second round (final)
============================== ================ ========================== ==========================
setup at SS                    +21.0 ps         -124.3 ps                  +18.2 ps
hold at FF                     +6.8 ps          -30.2 ps                   +7.6 ps
hold at SS                     +25.0 ps         -2.6 ps                    +20.0 ps
pins over the slew limit       0                103                        16
worst slew (limit 320 ps)      297.2 ps         493.3 ps                   483.2 ps
capacitance misses             0                0                          0
============================== ================ ========================== ==========================

Against the release (``compare_layouts.py``, ``reports/eco_figures.txt``) the ECO added 2,237 cells
(1,933 of the cones, 234 hold buffers, 70 slew buffers), removed 950, resized 13 and moved 4 (four of
the resized drivers). 29,175 nets have new wiring, 2,237 of them new, and 15,503 kept theirs. Sign-off
counts 28,719 nets rerouted. 8,543 fill cells of the release were removed or moved, which sign-off's
placement count leaves out. The removed and moved cells are listed, as sign-off prints them, in
``reports/frozen_except.txt`` (954 names).

``signoff run signoff/sargasso_mje_counters.toml --only equiv`` passed (6 of 6 items, 18 s, with
``scan_en = 0``). ``--only frozen`` with the configuration's empty except list failed on placement
alone, with 954 changes, the names of ``reports/frozen_except.txt``. Ports, pins, pin order, outline
and clock tree passed.

Open and unchecked
------------------

- 16 pins stay over the slew limit, up to 483.2 ps. Six are on the release's nets that the reroute
  led through the counters' area, such as ``g_station[3].u_reply/_056_`` (a flop output to an
  inverter and a scan input 43 um apart, 31.7 fF of wire), which the release's repair does not see,
  since on extracted figures it sizes only buffers and inverters. Ten are on new nets, at 331 to
  343 ps. The sign-off electrical check would fail. A third round would have to buffer such nets
  on their extracted figures, or the new cells be spread further before routing.
- ``make eco-counters`` was not run through in one invocation. Synthesis, the comparison and the
  netlist stage ran by make. Placement, both routes and the second round were run by hand with the
  rules' commands, and make completed the rest with ``-o`` on the second round's route. The
  second round read the SPEF extracted from ``final.odb`` of the first, whose wires are those of
  its ``route.odb``, where the rule extracts ``route.odb`` itself.
- The held route was tried on the second placement only. In make it now gets five passes and falls
  back to the full reroute on any marker left. ``route_splice.tcl``, which writes the held route's
  wires into the database, was never run on a held result. Its DEF decoding was checked on the
  release's DEF, where it rebuilt 3,000 nets shape for shape (2,382 with patches, 37 with the clock
  NDR), and with point extensions dropped it reported 1,419 of them different.
- A whole ``make eco-counters`` from the release would take about four hours (held route, full
  reroute and the second round's reroute).
- No full sign-off run was made, nor the project's own checks on the ECO netlist (flat timing, scan
  flush, four-state check, SLVT share), nor hand-off views and checksums. Other sessions wrote into ``build/sargasso_mje`` and
  ``build/mje_bank`` during this work. The released ``final.odb`` and ``final.def`` kept their MD5
  throughout.
