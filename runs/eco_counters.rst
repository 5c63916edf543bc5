Release 1.1 layout ECO
======================

The ECO of release 1.1 (``make eco-counters``, ``eco/counters/counters.mk`` and
``flow/eco_counters/``) starts from the released top's routed database, ``build/sargasso_mje/final.odb``
of the release flow. The released top has no spare cells, so this is a placed ECO, not a metal-only
one. This record gives the stages that ran in this build (a copy of clean-3's) and where the run
stood when it was written. The ECO has not reached its final database, and its sign-off run has not
been run.

Synthesis and netlist change
----------------------------

The patched RTL is synthesised with the flow's own script. Of 45 modules, six have a netlist that
differs from the release's as text: the two changed modules and four whose RTL is the same, which
Yosys's ``equiv_simple`` proves equal point by point (``reports/synth_compare.txt``)::

    mje_regs$sargasso_mje.u_apb.u_regs: 232 before, 232 after; 232 kept with name and type, 0 kept with another type, 0 gone, 0 new
    mje_regs_counters$sargasso_mje.u_apb.u_regs.u_counters: 304 before, 304 after; 304 kept with name and type, 0 kept with another type, 0 gone, 0 new
    mje_regs$sargasso_mje.u_apb.u_regs with u_counters: 968 points proved equal, 291 differ, 0 only in the release, 0 only in the new synthesis

Every register keeps its name and flop type, so every cone finds its register. The 291 registers
whose logic differs (the counters, the response data and error) get their fan-in cones from the new
synthesis; the old cones' gates that drive nothing any more are removed, with the buffers the flow
had added inside them. The changed netlist is proved equal to the patched synthesis at every
register and output but the scan outputs::

    netlist: 1933 cells added, 950 removed (3 of them added by the flow after synthesis), 2437 nets with new or fewer pins
    14345 points proved equal, 0 differ, 0 of the synthesis missing

Placement and repair
--------------------

The new cells are placed with every other cell locked, then repaired with the release ECO's margins
(a fifth of the slew limit kept back, 10 ps of hold)::

    place: slow setup 21.0 ps, hold 25.0 ps after repair
    place: fast setup 232.0 ps, hold 10.0 ps after repair
    place: 0 slew and 0 capacitance misses after repair
    place: 95 cells added by the repair, 4 resized, 0 moved

============================ =========================== ===========================
item                         release (so-top-11)         ECO after placement
============================ =========================== ===========================
setup at SS                  +18.5 ps                    +21.0 ps (flow's estimate)
hold at FF                   +6.8 ps                     +10.0 ps (flow's estimate)
worst slew                   297.2 ps                    no miss
cells added                                              1,933 + 95 repair
cells removed                                            950
cells resized                                            4
============================ =========================== ===========================

Routing
-------

The first attempt routed only the changed nets and their neighbours (8,864 nets) with the other
35,606 nets held as 559,493 fixed shapes. It was stopped before it ended, at 4,940 violations in its
last logged iteration, with no DRT-1231 line in its log. The release's full reroute on kept guides
was then run, stopped at 1,706 violations after its sixth iteration, and run again after the
placement was redone (9,897 nets to route again); when this record was written it stood at 40
violations part way through an iteration. Nets rerouted, the routed timing, fill, extraction, stream,
views, the ``[frozen]`` list of removed cells and the ECO's own sign-off run are open.

Not run: the ECO's ``signoff run``, its own checks on the ECO netlist (flat timing, scan flush,
four-state check, lookup bound, SLVT share), its hand-off views and checksums, and the layout
picture with the new cells marked.
