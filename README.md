# Sargasso-MJE

Sargasso-MJE is the map delta journal and flush engine of an enterprise SSD controller, built in
ASAP7 for 850 MHz. It keeps recent changes of the logical-to-physical page map in four
set-associative bank partitions (`mje_bank`), answers map lookups from them at a fixed latency of
11 cycles, and writes evicted changes to flash as 4 KiB journal pages with a CRC-32C on a 128-bit
AXI4-Stream port. It also counts changes per map segment and requests a segment's writeback at an
APB-programmed threshold. The top level (`sargasso_mje`) holds the spine between the partitions.

![Top level after routing](runs/sargasso_mje_route.png)

**State: the bank partition is signed off (SIGNOFF PASS); the top is not.** The RTL is frozen at
`MJE_QUEUE_DEPTH` = 7 (commit 05f4bdf). Both levels are routed to GDS with their hand-off views.
The bank's whole `signoff run` passes every check. The top's whole run (so-top-2) passes 27 checks and fails two: static IR drop (2.70% VDD, 3.10% VSS against 2.0%) and hold on one scan path (-9.8 ps at FF). The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

## Targets and results

Every figure below comes from this pass's rebuild from synthesis: the bank on the flow of commit
5d41be0, the top on that of commit f8b3471 (RTL of 05f4bdf, bench of f6255a8); run names as in
`runs/runs.csv`. The sign-off figures are those of `runs/signoff.csv`.

| target (specification) | measured | run |
|---|---|---|
| update rate, both ports full, random pages: at least 1,600 per 1,000 cycles | 1,750 | bench `+test=rate`, sign-off's seed, so-bank-2 and so-top-2 |
| lookup request to reply, farthest bank: at most 11 cycles | 11 on every bank (RTL, gate-level runs of both levels' netlists); 11 on the final netlists of both levels together | bench `+test=latency`; `make netlist-latency` (nl-3) |
| `clk` 850 MHz (1.176 ns) at SS, setup | bank +0.022 ns; top +0.016 ns (partition by its Liberty view); flat across both levels +0.016 ns, partition edges +0.182 ns | so-bank-2; so-top-2; flat-3 |
| hold at FF | bank +0.005 ns; top **-0.010 ns** (one scan path inside the top); flat -0.010 ns on the same path; partition edges +0.0035 ns | so-bank-2; so-top-2; flat-3 |
| cells: bank about 24,000, top about 16,000 | bank 23,934 synthesised; top's own logic 37,465 | synth-4 |
| SRAMs: 20 | 20 (16 in the banks, 4 at the top) | synth-4 |
| partition 1.2 tall to 1 wide at 56% | 95.04 x 114.48 um, 56.5% placed | place-4, `make checks` |
| channels between partitions: at most 10 um | 5.42 um | place-6, `make checks` |
| SLVT at most 32% of cells | 0.0% at both levels | place-4, place-6, `make checks` |
| static IR drop: bank 1.0%, top 2.0% of the supply | bank 0.29%; top **2.70% VDD, 3.10% VSS** (138.9 mW, each partition at its own run's power) | so-bank-2; so-top-2 |
| clock skew and latency | bank 31 ps skew, 203 ps mean latency (SS); top 66 ps skew, 396 ps mean latency (SS), sign-off's count of the top's own registers; both levels together in `runs/level_checks.rst` | so-bank-2; so-top-2; clk-3 |
| coverage: 90% of lines and branches | bank 100% and 100%; top 99.25% and 99.11% | so-bank-2; so-top-1 |
| mutants: 26 of 30 and 14 of 20 | bank 28 and 20; top 29 and 19 | so-bank-2; so-top-1 |
| scan: every flop on a chain, flushed | bank 2 chains (1,708 and 1,709 flops); top 10 chains, 19,916 flops with the four partitions, all flushed | `make scan-flush` (scan-3) |

## What is closed and what is open

Closed:

- specification, interface, review table, integration notes; the reference model with its tests
  and two Murphi models of the ordering rules (`make model`, outside CI);
- the full-size RTL, frozen at depth 7 (the specification's section "RTL freeze");
- the bench (eleven runs, with the model's committed cases), coverage and mutants at both levels;
  the four survivors are argued in `runs/function.rst`;
- constraints for `func` and `shift` at both levels; the flow from synthesis to GDS and hand-off
  views at both levels;
- the bank partition: whole sign-off run PASS (27 checks), `runs/mje_bank_route.rst`;
- the project's own checks: scan flush of both levels' final netlists, the lookup bound on the
  final netlists of both levels, the clock report across both levels, utilisation, SLVT share,
  channels and pin edges (`runs/level_checks.rst`).

Open at the top, each with a row in `signoff/pending`, by class:

- timing: hold at FF misses by 9.8 ps (TT by 0.6 ps) on one scan path inside the top,
  `u_journal/u_stream/jr_tdata[20]` to the scan input of `g_row[0].u_request/uh_set[2]`, in both
  modes (2 endpoints); setup passes (+16 ps). The ECO repaired hold to 10 ps and then rerouted every
  wire, clock nets included, which moved the two registers' clock arrivals apart. Flat timing across
  both levels (`runs/flat_timing.rst`) fails on the same path and passes on every path across a
  partition edge.
- IR: 2.70% on VDD and 3.10% on VSS against the top's 2.0%, lowest at the partitions and the
  dirty-count memories (review DR-14). A trial with M8 and M9 straps four times as wide, which
  breaks the kit's 2 um width limit and was not kept, read VDD under 2% and VSS at 2.33%; the grid
  needs a floorplan change.
- DRC, LVS, antenna, electrical, clocks, function: nothing open. DRC ran on the 125 of the die's
  624 windows that sign-off drew (its default seed) and found no judged marker; sign-off has no
  antenna rules for the kit, and the flow's own antenna check after routing found none.

Records: `runs/sargasso_mje_route.rst` (the top's stages, ECOs and both sign-off runs),
`runs/mje_bank_route.rst`, `runs/flat_timing.rst`, `runs/level_checks.rst`, `runs/function.rst`,
`runs/synthesis.rst`, `runs/placement.rst`; `runs/signoff.csv` holds each level's recorded figures.

The top's own logic is 2.3 times its planned size. Most of it is the writeback search over the
1,024 pending bits (9,300 cells), the journal packer (5,200) and the eviction merge with its
buffers (5,300). The function is as planned, so nothing was cut or padded.

## Building and testing

Tools the project needs: the `signoff` command (the sign-off of this project), OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and Rumur (Debian package `rumur`)
for `make model`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the four-state reset check in Icarus, the bank through placement with its floorplan and scan
checks, and `signoff run --early` on the placed bank and the synthesised top.

Other targets: `make place` (both levels through placement), `make mje_bank-<stage>` and
`make sargasso_mje-<stage>` for one stage, `make mje_bank-abstract` (the routed bank and its
views), `make sargasso_mje-final sargasso_mje-views` (the routed top), `make checks` (utilisation,
SLVT share, floorplan targets), `make model` (Murphi models), and the project's own checks on the
final netlists: `make xcheck`, `make scan-flush`, `make flat-timing`, `make clock-report`,
`make netlist-latency`. `make handoff` collects both levels' views (GDS, LEF, Liberty, netlist,
SPEF, SDC) under `build/handoff/`, and `make signoff` builds every level, runs the sign-off command
on each and then the project's own checks; on this machine (15 cores) that takes about four hours.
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
