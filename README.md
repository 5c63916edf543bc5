# Sargasso-MJE

Sargasso-MJE is the map delta journal and flush engine of an enterprise SSD controller, built in
ASAP7 for 850 MHz. It keeps recent changes of the logical-to-physical page map in four
set-associative bank partitions (`mje_bank`), answers map lookups from them at a fixed latency of
11 cycles, and writes evicted changes to flash as 4 KiB journal pages with a CRC-32C on a 128-bit
AXI4-Stream port. It also counts changes per map segment and requests a segment's writeback at an
APB-programmed threshold. The top level (`sargasso_mje`) holds the spine between the partitions.

![Top level after placement](runs/sargasso_mje_place.png)

**State: not signed off.** Both levels are placed; clock trees, routing and the whole sign-off run
are in progress. The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst).

## Targets and results

| target (specification) | measured | run, commit |
|---|---|---|
| update rate, both ports full, random pages: at least 1,600 per 1,000 cycles | 1,786 | bench `+test=rate`, RTL, b179d38 |
| lookup request to reply, farthest bank: at most 11 cycles | 11 on every bank | bench `+test=latency`, RTL, b179d38 |
| `clk` 850 MHz (1.176 ns) at SS, setup | bank +0.087 ns, top +0.002 ns, placed with ideal clocks | place-3 and place-4, 333c0a8 |
| hold at FF | not measured yet | |
| cells: bank about 24,000, top about 16,000 | bank 24,878, top 38,529 (first synthesis 25,872 and 38,664) | synth-3, 333c0a8 |
| SRAMs: 20 | 20 (16 in the banks, 4 at the top) | synth-3 |
| partition 1.2 tall to 1 wide at 56% | 95.90 x 114.48 um, 56.8% of the core | place-3 |
| channels between partitions: at most 10 um | 5.4 um | place-4 |
| SLVT at most 32% of cells | bank 0.0%, top 0.2% after placement | place-3, `make checks` |
| static IR drop: bank 1.0%, top 2.0% of the supply | not run yet | |
| coverage: 90% of lines and branches | 99.3% of lines, 98.9% of branches | `signoff --only coverage`, 0cbf950 |
| mutants: 26 of 30 and 14 of 20 | not yet judged | |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model with its tests and
two Murphi models of the ordering rules (`make model`, outside CI); the full-size RTL; the bench
(eleven runs, all passing); the four-state reset check; constraints for `func` and `shift` at both
levels; the flow through placement at both levels with placed setup within the target.

Open: clock trees, routing, GDS and the hand-off views; a whole `signoff run` at both levels; flat
timing across the levels; scan flush on the final netlists; the mutants check; IR drop. Every
known miss is a row in `signoff/pending` or `tb/pending`.

The top's own logic is 2.4 times its planned size. Most of it is the writeback search over the
1,024 pending bits (9,300 cells), the journal packer (5,200) and the eviction merge with its
buffers (5,300); the function is as planned, so nothing was cut or padded.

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
`build/` is best a link to a folder outside the checkout.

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
