Build from a clean checkout
===========================

Run clean-5 is one ``make -j 3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3415895 on a
new machine, beside the locked limits, with ``build/`` linked to an empty folder under ``/var/cache``.
The release's design, constraints, flow stages and sign-off configuration are those of release 1.0.2.
During the run the clone was fast-forwarded to the commits that followed, up to 45f14b2, which
change the release 1.1 ECO's rules and scripts, the configuration of the ECO's sign-off, and add
variables to the own checks' rules whose defaults give the same commands; the running make kept the
recipe of ``signoff`` that it had read, so it did not run the ECO. From 01:41 the release 1.1 ECO
ran beside it (``make eco-counters``), and the release's remaining runs were given a lower priority
(``renice 10``). It took 173 minutes and ended without an error. Both sign-off runs passed with the
lock judged (so-bank-7, so-top-12)::

    SIGNOFF PASS mje_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sargasso_mje: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed: four-state check on the RTL and both netlists, scan flush, flat timing in both
modes at SS and FF, clock report, lookup bound on the netlists, stream repeat, the ECO parasitics probe,
the SLVT share placed and final (bank 0.03%, top 0.08%, whole design 0.05%, as clean-4), and the
hand-off SDC check::

    HANDOFF equal to the release list runs/handoff/SHA256SUMS: 38 files
    HANDOFF_SDC PASS

The released top's ``final.odb`` has the MD5 that the release 1.1 record names (f3caacdb…). Recording
left ``runs/signoff.csv`` unchanged.

Run clean-4
-----------

Run clean-4 is one ``make -j 2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit b73fafc
(release 1.0.2), in a folder beside the locked limits, so that sign-off compares the lock, with
``build/`` linked to an empty folder under ``/var/cache``. Its design, constraints, flow stages and
sign-off configuration are those of release 1.0. It took 143 minutes without a stop or a second pass,
on a machine that was also running a layout ECO, a sign-off function run and CI, and ended without an
error. Both sign-off runs passed with the lock judged (so-bank-6, 28 checks; so-top-11, 29 checks)::

    SIGNOFF PASS mje_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sargasso_mje: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed, the new ones included::

    PASS slvt_share: 0.08% of 42307 cells in build/sargasso_mje/final.v (limit 32%), L=17494 R=24779 SL=34
    PASS slvt_share: 0.03% of 23147 cells in build/mje_bank/final.v (limit 32%), L=10136 R=13004 SL=7
    PASS slvt_share: 0.05% of 134895 cells in the whole design (build/sargasso_mje/final.v + 4 x build/mje_bank/final.v) (limit 32%), L=58038 R=76795 SL=62
    HANDOFF equal to the release list runs/handoff/SHA256SUMS: 38 files
    HANDOFF_SDC PASS

Recording left ``runs/signoff.csv`` unchanged. Against clean-3, every sign-off figure of both levels
is the same but the bench's simulation time, and the lock check reads pass where clean-3 read not
applicable. Both levels' final databases, netlists and streams are byte for byte clean-3's, and the
hand-off of 38 files equals the committed list, which ``make handoff`` wrote in the clean-3 build
with the hand-off target of release 1.0.2 (handoff-2). The resolved hand-off SDCs read in plain
OpenSTA give sign-off's worst setup and hold slack of this build to 1 fs at SS and FF in both modes
of both levels (hsdc-2). The release bars were then run on that build, the bank with 6 jobs and the
top with 8 side by side: rel-bank-3 (29 checks) and rel-top-3 (30 checks), both SIGNOFF PASS with nothing open.

Run clean-3
-----------

Run clean-3 is one ``make -j 2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 51b6d8b,
with ``build/`` linked to an empty folder under ``/var/cache``. Its design, constraints, flow, scripts
and sign-off configuration are those of release 1.0 and of commit 8e1df83 (``git diff 8e1df83
51b6d8b`` touches only the integration notes). It took 120 minutes without a stop or a second pass and
ended without an error: both levels were built from RTL to GDS, both sign-off runs passed (so-bank-5,
27 checks; so-top-10, 28 checks), every own check passed and the hand-off was written. Recording left
``runs/signoff.csv`` unchanged. The release bars were then run on that build, the bank with 6 jobs
and the top with 8 side by side (rel-bank-2, 28 checks, and rel-top-2, 29 checks, both SIGNOFF PASS with the record compared).

Clean-3 repeats clean-2 below. Every sign-off figure of both levels is the same but the bench's
simulation time (92 figures of the bank, 100 of the top). Of the 30 files of ``build/handoff``, 24
were byte for byte the same, and the six SPEF files differed only in their ``*DATE`` line. The flat
timing and clock reports are byte for byte the same. ``make handoff`` now copies the SPEF files with
an empty ``*DATE`` line. Run again with it in both clean builds, where it
rebuilt nothing, it gave the same ``SHA256SUMS`` in both (run handoff-1). OpenSTA reads the copied
SPEF of the bank with the same annotation as the build's (one unannotated driver, ``test_mode``, in
both).

Run clean-2
-----------

Run clean-2 is one ``make -j 2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1554aa0, with
``build/`` linked to an empty folder under ``/var/cache``. The flow's thread counts are those of the
Makefile (4 for synthesis to placement, 6 for the bank, 8 for the top, sign-off with 6 jobs at the bank
and 14 at the top). It built both levels from RTL to GDS, ECOs included, ran the bank's sign-off beside
the top's layout, then the top's, then every own check and the hand-off. It took 122 minutes.

Every step passed except the top's electrical check, so the top's run (so-top-7) failed. The ECO stage
was then corrected twice (commits ee637d5 and 8e1df83), and make, run again in the same clone after a
fast-forward to each commit, rebuilt only the stages whose inputs changed: the bank's ECO, which again found nothing to repair
and wrote the same database, and the top from its ECO onwards. The bank's sign-off run was not repeated
(``make -o signoff-mje_bank``), since its database, stream and views are byte for byte those of its run.
The last pass, from the top's ECO to its hand-off, took about 75 minutes, and the top's whole run then
passed (so-top-9). Both levels' release bars were run after it (``make release``).


Results
-------

=============================== ============================ ======================== ========================
item                            ``mje_bank`` (so-bank-4)     ``sargasso_mje``         ``sargasso_mje``
                                                             (so-top-7, first pass)   (so-top-9, last pass)
=============================== ============================ ======================== ========================
sign-off verdict                PASS, 27 checks              FAIL, ``electrical``     PASS, 28 checks
release bars                    PASS (rel-bank-1)                                     PASS (rel-top-1)
setup at SS                     +22.3 ps                     +24.0 ps                 +18.5 ps
hold at FF                      +4.9 ps                      +6.5 ps                  +6.8 ps
worst slew at SS (limit 320)    301.8 ps                     327.2 ps                 297.2 ps
static IR drop                  0.29% VDD, 0.27% VSS                                  1.27% VDD, 1.33% VSS
power                           25.35 mW                     138.97 mW                138.99 mW
cells, synthesised              23,930                       37,457                   37,457
cells in sign-off's count       20,812                                                34,660
=============================== ============================ ======================== ========================

The own checks passed on the netlists of both passes. Those of the last pass (flat-9, clock-8,
scan-8, nl-8, xcheck-8, stream-2, eco-probe-2), with the first pass's where they differ:

==================================== ================================================================
check                                result
==================================== ================================================================
flat timing, func SS                 setup +18.5 ps overall and at ports, +37.2 register to
                                     register, +249.0 across partition edges
flat timing, func FF                 hold +3.8 ps register to register (inside ``u_bank0``), +7.5
                                     across partition edges, +12.8 at ports (first pass +3.8, +9.5,
                                     +12.1)
flat timing, shift SS and FF         pass, hold +15.4 ps at SS and +3.8 ps at FF
clock report                         ``clk`` registers of both levels 378.1 to 475.5 ps at SS
                                     (97.4 ps), 223.5 to 276.4 ps at FF (first pass 100.5 ps at SS)
scan flush                           bank 2 chains, top 10 chains with 19,916 flops, all flushed
lookup bound, both netlists          11 cycles (bound 11)
four-state check                     RTL and both netlists pass
stream repeat                        both levels give the same bytes
ECO parasitics probe                 260 split nets timed with their new load
utilisation, SLVT, floorplan         bank 56.5% placed, top 55.8% of the spine, 0.0% SLVT,
                                     channels 5.42 um, every item ok (first pass, placement unchanged)
==================================== ================================================================

The partition-edge hold at func FF in flat timing is +7.5 ps, against +2.5 ps in flat-7 before the
FF view was corrected (review DR-20); the top, timed with that view, repaired those paths to its
10 ps margin. The worst hold path in flat timing lies inside ``u_bank0`` (``b_set[2]`` into
``u_gc_queue/entries[286]``, +3.8 ps), 1.1 ps under the bank's own +4.9 ps. The worst paths of both
levels and of flat timing are in ``runs/excerpts/`` (``make excerpts``).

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
within 10% of the limit (80 drivers) and the top's repair_design keeps a fifth of the limit back (86
slew misses, 120 buffers in 78 nets), with 47 hold buffers (commit 8e1df83). After every wire was
rerouted the worst slew is 297.2 ps (so-top-9), and setup at SS fell from +24.0 to +18.5 ps, on the
journal's ``jr_tready`` input into its output clock gate.

Repeatability
-------------

The bank's database and stream of clean-2 are byte for byte those of an earlier clean build of commit
8b9caeb that stopped at the bank's stream (clean-1), and its sign-off figures equal so-bank-3's.
``make stream-repeat`` streamed both levels again from their DEF and found the same bytes (stream-2).
