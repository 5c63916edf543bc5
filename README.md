# Sargasso-MJE

Sargasso-MJE is the map delta journal and flush engine of an enterprise SSD controller, built in
ASAP7 for 850 MHz. It keeps recent changes of the logical-to-physical page map in four
set-associative bank partitions (`mje_bank`), answers map lookups from them at a fixed latency of
11 cycles, and writes evicted changes to flash as 4 KiB journal pages with a CRC-32C on a 128-bit
AXI4-Stream port. It also counts changes per map segment and requests a segment's writeback at an
APB-programmed threshold. The top level (`sargasso_mje`) holds the spine between the partitions.

![Top level after placement](runs/sargasso_mje_place.png)

**State: not signed off.** The bank partition is routed to GDS and passes every check of a whole
`signoff run` except two M4 spacing markers at abutted SRAMs, which a floorplan change (committed,
not yet rebuilt) removes. The top is placed with its clock tree and global route; its detailed
route did not finish in this pass. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Targets and results

Figures on the routed bank come from its sign-off runs on the database of run eco-2 (flow of
commit e15f4f9, recorded in `runs/signoff.csv`); the others name their run in `runs/runs.csv`.

| target (specification) | measured | run |
|---|---|---|
| update rate, both ports full, random pages: at least 1,600 per 1,000 cycles | 1,761 (sign-off's seed), 1,786 (the bench's own) | bench `+test=rate`, RTL of f4666d9 |
| lookup request to reply, farthest bank: at most 11 cycles | 11 on every bank, RTL; bank netlist in gate-level runs | bench `+test=latency` |
| `clk` 850 MHz (1.176 ns) at SS, setup | bank +0.017 ns routed; top +0.005 ns at global route | bank eco-2; top grt-1 |
| hold at FF | bank +0.008 ns routed; top +0.005 ns at global route | bank eco-2; top grt-1 |
| cells: bank about 24,000, top about 16,000 | bank 24,874 synthesised (23,934 at depth 7); top 37,579 placed | synth-3, place-5, `runs/synthesis.rst` |
| SRAMs: 20 | 20 (16 in the banks, 4 at the top) | synth-3 |
| partition 1.2 tall to 1 wide at 56% | 95.90 x 114.48 um, 56.8% placed, 58.2% routed | place-3, eco-2 |
| channels between partitions: at most 10 um | 5.4 um | place-4 |
| SLVT at most 32% of cells | bank 0.0%, top 0.2% after placement | place-3, `make checks` |
| static IR drop: bank 1.0%, top 2.0% of the supply | bank 0.29% at 25.5 mW; top not run | bank eco-2 |
| clock skew and latency at the bank's registers | 31 ps skew, 205 ps mean latency, 15 ps port skew | bank eco-2 |
| coverage: 90% of lines and branches | 99.3% of lines, 98.9% of branches | `signoff --only coverage`, b179d38 |
| mutants: 26 of 30 and 14 of 20 | top 28 and 18; bank passes both draws | `signoff --only mutants`, tb of this commit |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model with its tests and two
Murphi models of the ordering rules (`make model`, outside CI); the full-size RTL; the bench
(eleven runs, all passing, with the model's committed cases); coverage and mutants at both levels;
the four-state reset check; constraints for `func` and `shift` at both levels; the flow through
placement at both levels; the bank through routing, ECO, GDS and its hand-off views, where a whole
sign-off run passed every check but routing (gate-level simulation, equivalence, crossings,
timing in both modes at every corner, IR drop, DRC and LVS included).

Open, each with a row in `signoff/pending`:

- the bank's layout is to be rebuilt with its SRAMs one row apart, which clears the two routing
  markers (a trial routed clean);
- the top's detailed route, fill, ECO, GDS and whole sign-off run; its detailed route stood at
  2,267 markers after three passes when the run ended with its session;
- flat timing across both levels, the scan flush on the flow's scan netlists, and the lookup
  bound on the final netlists of both levels;
- `MJE_QUEUE_DEPTH` is 8; depth 7 comes nearest the planned 24,000 bank cells (23,934) at 1,769
  updates per 1,000 cycles, see `runs/synthesis.rst`.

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
`make sargasso_mje-<stage>` for one stage, `make checks` (utilisation, SLVT share, floorplan
targets), `make model` (Murphi models), `make xcheck`, `make scan-flush`, `make flat-timing`.
`make handoff` collects both levels' views (GDS, LEF, Liberty, netlist, SPEF, SDC) under
`build/handoff/`, and `make signoff` builds every level, runs the sign-off command on each and then
the project's own checks; it takes hours. `build/` is best a link to a folder outside the checkout.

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
