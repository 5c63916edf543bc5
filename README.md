# Sargasso-MJE

Sargasso-MJE is the map delta journal and flush engine of an enterprise SSD controller, built in
ASAP7 for 850 MHz. It keeps recent changes of the logical-to-physical page map in four
set-associative bank partitions (`mje_bank`), answers map lookups from them at a fixed latency of
11 cycles, and writes evicted changes to flash as 4 KiB journal pages with a CRC-32C on a 128-bit
AXI4-Stream port. It also counts changes per map segment and requests a segment's writeback at an
APB-programmed threshold. The top level (`sargasso_mje`) holds the spine between the partitions.

![Top level after routing](runs/sargasso_mje_route.png)

Release 1.1's ECO, new cells in red (run eco-counters-make-1): [runs/eco_counters_route.png](runs/eco_counters_route.png)

**State: release 1.0.2 is signed off at both levels from one uninterrupted clean build (SIGNOFF
PASS), in a clone where sign-off compares the lock, and a second clean build on a new machine gives
it again.** One `make -j 2 signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit b73fafc (run
clean-4, 143 minutes, no second pass) rebuilt both levels from RTL to GDS. Both whole `signoff run`s
pass with the lock judged (so-bank-6, 28 checks; so-top-11, 29 checks), every own check on the final
netlists passes, the hand-off equals the committed checksum list, and both levels' release bars pass
on that build (rel-bank-3, rel-top-3). Clean-5 (`make -j 3 signoff SIGNOFF_FLAGS=--record` from a
fresh clone of commit 3415895 on a new machine, 173 minutes) gives both SIGNOFF PASS again (so-bank-7,
so-top-12), every own check, and the same hand-off checksums. Release 1.1, the first change after
release (saturating, loadable statistics counters and `ID` 0x4D4A4502, as an ECO on the released top),
is not yet signed off: its function checks pass (eco-fn-1), and `make eco-counters` builds its final database from a clean checkout, but its sign-off run so-eco-1 found five pins over the slew limit and three clock pins over the clock slew limit. The flow now keeps the clock wiring, buffers the nets that the repair leaves over the slew target, and judges clock slew at TT; that flow has not yet run to its end (see "Release 1.1" and the open items). The RTL of release 1.0.x is frozen at
`MJE_QUEUE_DEPTH` = 7 (commit 05f4bdf). The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the hand-off in [doc/integration.rst](doc/integration.rst).

## Releases

Tags do not travel with the repository, so each release is named by its commit.

| release | commit | what it changes | rests on |
|---|---|---|---|
| 1.0 | 6bf60aa | first signed-off release | clean build clean-2; sign-off so-bank-4, so-top-9; release rel-bank-1, rel-top-1 |
| 1.0.1 | c88eabc | integration notes from the signed-off build, run records, test script with both levels side by side, SPEF copies in the hand-off without their date; RTL, bench, constraints, flow stages and sign-off configuration as 1.0 | clean build clean-3; sign-off so-bank-5, so-top-10; release rel-bank-2, rel-top-2 |
| 1.0.2 | b73fafc | SLVT share judged on the final netlists (`make slvt-final`); hand-off SDCs resolved by corner, which source nothing, with their check in plain OpenSTA (`make handoff-sdc-check`); the hand-off's checksums committed (`runs/handoff/SHA256SUMS`) and compared by `make handoff`; the model-checking record (`make model`, `make model-faults`); RTL, bench, constraints, flow stages and sign-off configuration as 1.0 | clean build clean-4, lock compared; sign-off so-bank-6, so-top-11; release rel-bank-3, rel-top-3; again in clean-5 (so-bank-7, so-top-12, hand-off equal to the list) |
| 1.1 | not yet | saturating, loadable statistics counters and `ID` 0x4D4A4502, as an ECO on the released top (see "Release 1.1") | function checks eco-fn-1; layout open |

Release 1.0.2's build command was `make -j 2 signoff SIGNOFF_FLAGS=--record` in a fresh clone with
`build/` linked to an empty folder under `/var/cache`, followed by the two release runs of `make release`, side by side
(`runs/clean_build.rst`). Every sign-off figure equals clean-3's but the bench's simulation time,
and the hand-off of 38 files equals `runs/handoff/SHA256SUMS`, which `make handoff` wrote in the
clean-3 build (handoff-2). CI (`.ci/run`) passes in a fresh clone with an empty HOME (run ci-4,
commit 3b63b2b, 3,165 s on a machine shared with other runs).

## Release 1.1

Release 1.1 changes only the top's register block (`u_apb/u_regs`): the nine statistics counters
stop at 0xFFFFFFFF, also when one cycle adds more than one, a write to a counter's address loads it
and completes without `apb_pslverr`, and `ID` reads 0x4D4A4502 (the interface's section on
registers). The released `rtl/`, `tb/`, scripts and `make signoff` stay as they are and keep
building release 1.0.x. The RTL and bench changes are patches in `eco/counters/`, which
`make eco-counters-sources` applies to copies under `build/eco_counters/`. The change has its own
design file (`eco/counters/design.json`) and sign-off configuration
(`signoff/sargasso_mje_counters.toml`), which includes the top's locked limits unchanged and has a
`[frozen]` table on the released final database. The review of the change is in
`doc/design_review.rst` (E-1 to E-5).

The layout change is `make eco-counters` on the released top's final database (`runs/eco_counters.rst`):
the patched RTL is synthesised, the 291 changed registers (288 counter bits, two ID bits and the
error flag) are matched by name and type, their fan-in cones are copied into the database and proved
equal to the new synthesis, the new cells are placed with every other cell locked, and the level is
routed and repaired in three rounds (a reroute of every signal wire with the clock wiring kept; the
release's repair and a buffer on each net still over the slew target, routed on the kept wiring;
threshold-voltage swaps that move no wire), and clock slew at TT is judged on the final database. `make signoff` runs it after the release's levels, then
the ECO's `signoff run`, its own checks (`make eco-counters-checks`) and its hand-off
(`make eco-counters-handoff`, with SHA256SUMS); `make release-eco-counters` runs its release bars.

Figures of 1.1 are from run eco-counters-make-1 and the runs after it in the clean-5 build (the
ECO's timing script on its database and parasitics, and its sign-off run so-eco-1); 1.0.x's are
those of the targets table below.

| item | 1.0.x | 1.1 | run |
|---|---|---|---|
| function groups (lock, design, bench, coverage, mutants) | PASS | PASS, 12 bench runs with `+test=counters` | so-top-11; eco-fn-1 |
| coverage, lines and branches | 99.25%, 99.11% | 99.26%, 99.15% | so-top-11; eco-fn-1 |
| mutants, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 (the same two survivors, outside the register block) | so-top-11; eco-fn-1 |
| whole sign-off run | PASS (so-top-11, so-top-12) | FAIL on `electrical` (the five slew pins) and `clocks` (three clock pins of one leaf in `u_evict_merge` at 145.9 ps at TT against 60 ps: the full reroute takes up clock wires too); lock, rebuilt, design, placement, size, structure, equiv, parasitics, slack, corners, crossings, grid, frozen (954 excepted changes), lvs, constrained, exceptions, sdc, bench, power and coverage pass; the other groups were still running when this was written | so-eco-1 |
| changed registers matched by name and type | | 291 of 291 (288 counter bits, `response_data[0:1]`, `response_error`) | eco-counters-make-1 |
| netlist change proved against the patched synthesis | | 14,345 points equal, 0 differ | eco-counters-make-1 |
| `cells_added` (goal at most 3,057, from the ECO's synthesis) | | 2,237 (1,933 of the cones, the rest repair buffers) | eco-counters-make-1 |
| cells removed, resized, moved | | 950, 15 (3 threshold-voltage swaps), 4 | eco-counters-make-1 |
| nets with new wiring | | 29,002 of 44,678 (first round a full reroute) | eco-counters-make-1 |
| setup at SS | +21.0 ps (ECO's timing script; sign-off +18.5 ps) | +25.8 ps | eco-counters-make-1 |
| hold at FF | +6.8 ps | +5.2 ps | eco-counters-make-1 |
| pins over the 320 ps slew limit, worst slew | 0, 297.2 ps | 5, 450.8 ps (two released scan-flop nets rerouted through the counters' area, one new inverter) | eco-counters-make-1 |
| own checks on the ECO netlist (flat timing, scan flush, four-state, lookup bound, SLVT) | PASS (clean-4, clean-5) | PASS: scan flush, flat timing (func SS setup +22.1 ps, FF hold +3.8 ps inside a copy, +6.4 ps across partition edges), clock report, lookup 11 cycles with the patched bench, SLVT 0.11% top and 0.06% whole, four-state on the patched RTL and both netlists | eco-checks-1, xcheck-eco-1 |
| hand-off with checksums | 38 files equal to `runs/handoff/SHA256SUMS` (clean-4, clean-5) | 23 files with SHA256SUMS (`runs/eco_counters/SHA256SUMS`), not a release | eco-handoff-1 |

## Targets and results

The figures are those of release 1.0.x. They were first measured in run clean-2
(`runs/clean_build.rst`), whose run names the table gives, and the uninterrupted clean builds
clean-3 (commit 51b6d8b), clean-4 (commit b73fafc, release 1.0.2) and clean-5 (commit 3415895) give
every one of them again (so-bank-5 to -7, so-top-10 to -12, and the own checks after them). Run names are as in
`runs/runs.csv`; the sign-off figures are those of `runs/signoff.csv`.

| target (specification) | measured | run |
|---|---|---|
| update rate, both ports full, random pages: at least 1,600 per 1,000 cycles | 1,750 | bench `+test=rate`, sign-off's seed, so-bank-4 and so-top-9 |
| lookup request to reply, farthest bank: at most 11 cycles | 11 on every bank in the bench; 11 on the final netlists of both levels together | so-bank-4, so-top-9; `make netlist-latency` (nl-8) |
| `clk` 850 MHz (1.176 ns) at SS, setup | bank +22.3 ps; top +18.5 ps (partition by its Liberty view); flat across both levels +18.5 ps, partition edges +249.0 ps | so-bank-4; so-top-9; flat-9 |
| hold at FF | bank +4.9 ps; top +6.8 ps; flat +3.8 ps register to register (inside `u_bank0`), +7.5 ps across partition edges, +12.8 ps at ports | so-bank-4; so-top-9; flat-9 |
| slew at most 320 ps | bank 301.8 ps; top 297.2 ps (so-top-7 read 327.2 ps before the ECO's correction) | so-bank-4; so-top-9 |
| cells: bank about 24,000, top about 16,000 (first estimate) | bank 23,930 synthesised; top's own logic 37,457 synthesised, 34,660 in sign-off's count (the corrected plan by unit is in the specification's section "Size budget") | so-bank-4; so-top-9 |
| SRAMs: 20 | 20 (16 in the banks, 4 at the top) | clean-2 synthesis |
| partition outline: 1.2 tall to 1 wide at 56%, at most 10,881 um2 | 95.04 x 114.48 um (10,880 um2), 56.5% placed | so-bank-4 goal `die_area_um2`; `make checks` in clean-2 |
| channels between partitions: at most 10 um | 5.42 um | `make checks` in clean-2 |
| SLVT at most 32% of cells | final netlists: bank 0.03% (7 of 23,147), top 0.08% (34 of 42,307), whole design with four partition copies 0.05% (62 of 134,895); placed: 0.0% | `make slvt-final` (slvt-1 on the clean-3 build, clean-4); `make checks` in clean-2 |
| static IR drop: bank 1.0%, top 2.0% of the supply | bank 0.29%; top 1.27% VDD, 1.33% VSS at 138.99 mW, each partition at its own run's 25.35 mW | so-bank-4; so-top-9 |
| clock skew and latency | bank 14.9 ps port skew, 203 ps mean arrival at SS; top 41.5 ps port skew, 396 ps mean arrival, clock slew 44.7 ps at TT; registers of both levels on `clk` span 97.4 ps at SS (378.1 to 475.5 ps) | so-bank-4; so-top-9; clock-8 |
| coverage: 90% of lines and branches | bank 100% and 100%; top 99.25% and 99.11% | so-bank-4; so-top-9 |
| mutants: 85% of all, 70% of control | bank 28 of 30, 20 of 20; top 29 of 30, 19 of 20 | so-bank-4; so-top-9 |
| scan: every flop on a chain, flushed | bank 2 chains (1,708 and 1,709 flops); top 10 chains, 19,916 flops with the four partitions, all flushed | `make scan-flush` (scan-8) |
| one stream for one database | both levels streamed again give the same bytes | `make stream-repeat` (stream-2) |

## What is closed and what is open

Closed:

- specification, interface, review table (DR-1 to DR-25, E-1 to E-5), integration notes; the
  reference model with its tests and two Murphi models of the ordering rules, with their record
  (`make model`, `make model-faults`, outside CI; `runs/model.rst`);
- the full-size RTL, frozen at depth 7 (the specification's section "RTL freeze");
- the bench, coverage and mutants at both levels; the survivors are argued in `runs/function.rst`;
- constraints for `func` and `shift` at both levels, the flow from synthesis to GDS and the
  hand-off views (`make handoff`, with SHA256SUMS compared with the release's list, and SDCs
  resolved by corner, checked in plain OpenSTA against sign-off; `runs/handoff_sdc.rst`);
- both levels of release 1.0.x from a clean build: the bank's sign-off PASS (so-bank-4 to -7)
  and release PASS (rel-bank-1 to -3), the top's sign-off PASS (so-top-9 to -12) and release
  PASS (rel-top-1 to -3), the lock judged in clean-4 and clean-5;
- the project's own checks on the final netlists (clean-2 to clean-5): four-state reset check (RTL
  and both netlists), scan flush, flat timing in every mode at SS and FF with every path judged,
  clock report, lookup bound, utilisation, SLVT share placed and final, channels and pin edges,
  stream repeat, the ECO parasitics probe and the hand-off SDC check;
- release 1.1's function side: patches, design file, sign-off configuration, and its function
  groups at PASS (eco-fn-1).

Open:

- release 1.1's layout. `make eco-counters` ran from a clean build to its end (eco-counters-make-1,
  167 minutes), and its sign-off run so-eco-1 failed on `electrical` (five pins over the 320 ps slew
  limit, up to 450.8 ps, on nets that the first round's full reroute led through the counters' area)
  and on `clocks` (one leaf in `u_evict_merge` at 145.9 ps of clock slew at TT against 60 ps, after
  the place stage and the full reroute had taken up its clock wires). Since then the place stage
  keeps the neighbours' clock wiring, the full reroute (`flow/eco_counters/route_full.tcl`) keeps
  every clock net's wiring, the second round buffers each net that the first round's swaps leave over
  the slew target and the repair leaves with its wire (`slew_buffer.tcl`, tried on the bank's
  routed database: sb-trial-1), and `make eco-counters-checks` judges clock slew at TT
  (`clock_slew.tcl`, which reads the released top as sign-off does, 44.73 ps, and fails on a bad
  input: cs-trial-1). Run eco-counters-make-3 of that flow was still in its first route when this
  was written (13 markers after nine passes, 100 minutes in), so neither fix has a routed result yet, and the two misses stay in
  `signoff/pending`. The second round's fallback to the full reroute (status 4) has still not run.
- time: on this machine the release's levels took 225 minutes to the top's final database
  (eco-base-1), the ECO's first route alone over 100 minutes, and the ECO's sign-off run about
  an hour, so a new machine cannot go from an empty build to the ECO's sign-off in one six-hour
  working period; the ECO should be started as soon as the release's top has its final database
  and spef files.
- release 1.1's release bars, and a clean `make signoff` with the ECO in it (it now ends with
  `signoff-eco-counters`; with the ECO's two misses in `signoff/pending` its run ends SIGNOFF OPEN, which exits 0, so `make signoff` passes without signing the ECO off); the ECO's hand-off checksums are committed but no rule compares them yet.
- E-1 as filed asks for the held route first: it was tried (eco-counters-route-1, 2,942 markers after
  four passes) and is now run only with `ECO_HELD_ROUTE=1`; the first round goes straight to the full
  reroute. This departs from the fix text of E-1 in the review table, and no second review of the
  change was held.
- CI with the patched top on an idle machine has not been timed (ci-4 took 3,165 s beside other runs).

`signoff/pending` holds only the two misses of release 1.1's ECO (`sargasso_mje_counters:electrical`
and `sargasso_mje_counters:clocks`). For release 1.0.x, by class: timing, electrical, IR,
DRC, LVS, clocks and function have no open item. DRC ran on the 125 of the die's 624 windows that
sign-off drew (its default seed) and found no judged marker; sign-off has no antenna rules for the kit.

Known weaknesses, not failing: flat timing reads hold inside a partition copy at +3.8 ps at FF
(`u_bank0/b_set[2]` into its GC queue), 1.1 ps under the bank's own +4.9 ps; the FF timing view of
the bank still reads some partition outputs up to 5.8 ps better than flat timing (view-2, cause not
found), so the top keeps its 10 ps hold margin there; the top's ECO reroutes every wire, which moves
long-wire slews by up to 8 ps, so its slew repair keeps a fifth of the limit back, and takes its
hold repair from +10.0 ps to the +6.8 ps that sign-off reads (so-top-9); the north partition copies
stand 0.024 um off the top's row grid (the integration notes); the build's own SPEF files carry the
date of their extraction, so a stage after an extraction that is run again is rebuilt even where its
parasitics are the same (the hand-off copies leave the date out), and a build whose files are older
than a fresh checkout's scripts runs such stages again; CI took 22 minutes (ci-2, ci-3) against the
aim of about 20, since the Verilator build of each level's bench, coverage and mutant models takes
about 9 minutes of it; the shift mode must be timed with the kit's sequential Liberty without the
clock gates' falling-arc condition, which the hand-off does not ship (`make handoff-sdc` writes
such copies; integration notes); only the bank model has fault copies, so nothing shows that
`update_order` fails without its rules; release 1.1's bench places ECC and eviction events 18 and
20 cycles after their update, measured by a probe, so much heavier bank queueing than the bench's
could make its window check too tight.

Records: `runs/clean_build.rst` (the clean builds), `runs/model.rst`, `runs/handoff_sdc.rst`,
`runs/eco_counters.rst`, `runs/sargasso_mje_route.rst`,
`runs/mje_bank_route.rst`, `runs/flat_timing.rst`, `runs/level_checks.rst`, `runs/function.rst`,
`runs/synthesis.rst`, `runs/placement.rst`, report excerpts in `runs/excerpts/`;
`runs/signoff.csv` holds each level's recorded figures.

## Building and testing

Tools the project needs: the `signoff` command (the sign-off of this project), OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and Rumur (Debian package `rumur`)
for `make model`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on the bank and
on release 1.1's patched top (whose released RTL and bench `make signoff` checks),
the four-state reset check in Icarus, the bank through placement with its floorplan and scan
checks, and `signoff run --early` on the placed bank and the synthesised top. The two levels run
side by side on 7 jobs each. `.ci/run` installs pytest, the one package that the tests import
beyond the tools above, and needs no apt package. In a fresh clone with an empty HOME it took
1,307 s (ci-2) and 1,282 s (ci-3) on an idle machine, most of it in the Verilator builds of the
bench, and 3,165 s with the patched top (ci-4, commit 3b63b2b) beside a clean build and a
layout ECO.

Other targets: `make place` (both levels through placement), `make mje_bank-<stage>` and
`make sargasso_mje-<stage>` for one stage, `make mje_bank-abstract` (the routed bank and its
views), `make sargasso_mje-final sargasso_mje-views` (the routed top), `make checks` (utilisation,
SLVT share, floorplan targets), `make model` and `make model-faults` (Murphi models and their
fault copies), and the project's own checks on the
final netlists: `make xcheck`, `make scan-flush`, `make flat-timing`, `make clock-report`,
`make netlist-latency`, `make stream-repeat`, `make eco-probe`, `make slvt-final`,
`make handoff-sdc-check`. Release 1.1: `make eco-counters-sources` (patched copies),
`make eco-counters` (the layout ECO on the released top), `make eco-counters-checks` (the own checks on
its netlist), `make eco-counters-handoff`, `make eco-counters-image`, `make signoff-eco-counters` (all
of these and the ECO's sign-off run) and `make release-eco-counters`. `make handoff` collects both levels' views (GDS, LEF, Liberty, netlist,
SPEF, SDCs resolved by corner), the flat timing and clock reports and their checksums under
`build/handoff/`, and compares the checksums with `runs/handoff/SHA256SUMS`. `make signoff` builds every level, runs the sign-off command on
each (the bank's beside the top's layout) and then the project's own checks and the hand-off of
release 1.0.x, and then release 1.1's ECO with its sign-off run, own checks and hand-off; the
release 1.0.x part took 120 minutes (clean-3), 143 minutes beside other runs (clean-4) and 173 minutes
on a new machine beside the ECO (clean-5, before the ECO was part of the target). `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`, and `make release` then runs the release bars at both levels. `make
excerpts` writes the worst paths of both levels and of flat timing to `runs/excerpts/`.
`build/` is best a link to a folder outside the checkout.

The top is built on the bank's early views, written from its clock-tree database, so both levels
run side by side; the top's ECO stage reads the routed bank's views, checks that its pins and
routing obstructions equal the early ones (`scripts/compare_abstracts.py`), and the top's final
database is made again with the routed abstract.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mje_pkg.sv` holds the shared constants |
| `tb/` | the self-checking bench (`mje_tb`) and the SRAM models |
| `model/` | Python reference model, its tests, and the Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow library and each block's setup, floorplan, clock and ECO scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | test cases that the project wrote, with their generator |
