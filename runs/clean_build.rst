Build from a clean checkout
===========================

Run clean-2 is one ``make -j 2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1554aa0, with
``build/`` linked to an empty folder under ``/var/cache``. The flow's thread counts are those of the
Makefile (4 for synthesis to placement, 6 for the bank, 8 for the top, sign-off with 6 jobs at the bank
and 14 at the top). It built both levels from RTL to GDS, ECOs included, ran the bank's sign-off beside
the top's layout, then the top's, then every own check and the hand-off. It took 122 minutes.

Every step passed except the top's electrical check, so the top's run (so-top-7) failed. The ECO stage
was then corrected (commit ee637d5) and make, run again in the same clone after a fast-forward to that
commit, rebuilt only the stages whose inputs changed: the bank's ECO, which again found nothing to repair
and wrote the same database, and the top from its ECO onwards. The bank's sign-off run was not repeated
(``make -o signoff-mje_bank``), since its database, stream and views are byte for byte those of its run.


Results
-------

============================== ===================================== =====================================
item                           ``mje_bank`` (so-bank-4)              ``sargasso_mje`` (so-top-7)
============================== ===================================== =====================================
sign-off verdict               PASS, 27 checks; release PASS         FAIL, 27 passed, ``electrical`` failed
                               (rel-bank-1)
setup at SS                    +22.3 ps                              +24.0 ps
hold at FF                     +4.9 ps                               +6.5 ps
worst slew                     301.8 ps                              327.2 ps (limit 320)
power                          25.35 mW                              138.97 mW
cells, synthesised             23,930                                37,457
============================== ===================================== =====================================

The own checks of the first pass all passed on so-top-7's netlists:

================================== ==================================================================
check                              result
================================== ==================================================================
flat timing, func SS               setup +22.5 ps, register to register +30.3, across edges +246.3
flat timing, func FF               hold +3.8 ps register to register, +9.5 across edges, +12.1 at ports
flat timing, shift SS and FF       pass, hold +15.3 ps at SS
clock report                       ``clk`` registers of both levels 376.0 to 476.5 ps at SS (100.5 ps)
scan flush                         bank 2 chains, top 10 chains with 19,916 flops, all flushed
lookup bound, both netlists        11 cycles (bound 11)
four-state check                   RTL and both netlists pass
stream repeat                      both levels give the same bytes
ECO parasitics probe               260 split nets timed with their new load
utilisation, SLVT, floorplan       bank 56.5% placed, 0.0% SLVT, channels 5.42 um, every item ok
================================== ==================================================================

The partition-edge hold at func FF in flat timing is +9.5 ps, against +2.5 ps in flat-7 before the
FF view was corrected (review DR-20), and the top, timed with that view, repaired those paths to its
10 ps margin.

The miss and its fix
--------------------

So-top-7 found two pins over the 320 ps slew limit at SS, in both modes::

    fail slew/func/SS: 2 pins over; worst place5200/Y 0.3272 ns (at most 0.32), place5163/Y 0.3207 ns (at most 0.32)

Both drive APB mask bits (``ij_mask[31]`` and ``ij_mask[39]``) from the spine to three partitions, over
about 44 fF of wire. On the filled database, before the ECO, they stood at 319.2 and 319.0 ps, just
under the limit, so the ECO did not size their drivers, and rerouting every wire after the repair added
8 and 2 ps. The ECO now sizes each buffer or inverter that drives a pin within 5% of the limit on the
extracted figures (56 drivers on this database, against 7 before). The second pass's ECO then found
33 slew misses for repair_design, against 50, and inserted 48 hold buffers, as before.

The second pass (so-top-8) failed the same check on two other pins, the inverter that drives
``lq_set[10]`` at 322.3 ps (under 304 ps before the reroute, so not sized) and the ``test_mode`` net
into ``test_mode_north_buffer`` at 320.5 ps, whose driver had been sized and which repair_design, on
placement estimates, had left within its 10% margin. The run was stopped there. The ECO now sizes
within 10% of the limit and repairs slew with a fifth of it kept back (commit 8e1df83), and make
rebuilds the top from its ECO again. Until that run passes, the miss stands in ``signoff/pending``.

Repeatability
-------------

The bank's database and stream of clean-2 are byte for byte those of an earlier clean build of commit
8b9caeb that stopped at the bank's stream (clean-1), and its sign-off figures equal so-bank-3's.
``make stream-repeat`` streamed both levels again from their DEF and found the same bytes (stream-2).
