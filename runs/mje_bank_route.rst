Clock tree, routing and ECO of the bank
=======================================

Depth 7, SRAMs one row apart (second pass)
------------------------------------------

The bank was rebuilt from its synthesis at ``MJE_QUEUE_DEPTH`` = 7 with the floorplan that stands
the stacked SRAMs of each column one row (0.27 um) apart, by ``make mje_bank-abstract
mje_bank-final`` on the flow of commit 05f4bdf (6 threads for the clock tree and later stages, 4
for floorplan and placement). Figures from each stage's own reports; after routing, from
parasitics extracted by sign-off's rules.

======================= =========== =========== =========== ========== ============ =========
stage (run)              SS setup    SS TNS      FF hold     overflow   DRC markers  cells
                         WNS (ns)    (ns)        WNS (ns)
======================= =========== =========== =========== ========== ============ =========
place (place-4)          +0.101      0.000       +0.010      0                       22,038
cts (cts-2)              +0.006      0.000       +0.008                              23,105
grt (grt-2)              +0.002      0.000       +0.009      0                       23,147
route, extracted         +0.022      0.000       +0.005                 0            23,147
(route-2; eco-3)
======================= =========== =========== =========== ========== ============ =========

Global routing used 20.0% of the tracks (M2 32.3%, M3 34.2%, M4 13.4%, M5 7.7%, M6 8.2%) with no
overflow. Detailed routing ended clean after seven passes (8,075, 1,016, 797, 24, 1, 1, 0 markers),
in 20 minutes. The ECO stage found nothing to repair on the extracted database::

    eco: slow setup 22.3 ps, hold 14.9 ps
    eco: fast setup 307.9 ps, hold 5.0 ps
    eco: setup 22.3 ps, hold 5.0 ps, 0 slew and capacitance misses
    eco: nothing to repair, the routed database is final

Sign-off, run so-bank-1
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mje_bank.toml -j 4`` on that database (72 minutes, sharing the machine with
the top's routing) passed 26 checks and failed two: ``routing``, only because the pending row of
the two M4 markers no longer had anything under it (the row is removed), and ``record``, because
the bank's row in ``runs/signoff.csv`` still held the depth-8 figures. Its figures:

========================== ============================================================
item                        result
========================== ============================================================
setup, SS (func)            +0.022 ns, ``g_decode[3].u_decode/corrected`` to the
                            eviction queue's clock gate enable
hold, FF (func and shift)   +0.005 ns, input ``ij_mask[24]`` to ``inject_in_mask[24]``
hold, SS, register to       +0.015 ns, ``c_ppn[17]`` to the write buffer's scan input
register
clock pins                  3,421; worst slew 40 ps at TT (at most 60)
port skew                   15 ps at SS around a mean of 203 ps (at most 59)
IR drop                     VDD 0.29%, VSS 0.27% (at most 1.0%)
power                       25.35 mW on ``+test=workload`` at TT
routing                     0 of 23,645 nets open, 0 shorts, 0 rule violations
DRC                         check passed (deck of 258 rules; the GDS holds every
                            wire, via and cell of the database)
LVS                         0 opens, 0 shorts, 361 port labels
equivalence                 3,417 registers and 115 outputs proved equal to synthesis
gate-level simulation       22 of 22 (synthesised and final netlists, eleven runs each)
size                        20,812 cells, buffers and ties aside
========================== ============================================================

Hold at FF is 5 ps on an input path; flat timing at the top decides whether the top's driver
leaves that margin (``runs/flat_timing.rst``).

Sign-off, run so-bank-2
~~~~~~~~~~~~~~~~~~~~~~~

The bank was rebuilt from synthesis on a new machine (``make mje_bank-abstract``, flow of commit
5d41be0, same thread counts). Every stage gave the figures of the table above, and the ECO stage
again found nothing to repair. ``signoff run signoff/mje_bank.toml -j 6 --record`` on that database
(50 minutes, beside the top's routing) ended::

    SIGNOFF PASS mje_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures, now in ``runs/signoff.csv``: setup +0.022261 ns (SS), hold +0.00488 ns (FF, input
``ij_mask[24]``), 25.347 mW, IR drop 0.29% on VDD, clock skew 31 ps, port skew 15 ps, clock slew
40 ps, coverage 100% of lines and branches, mutants 28 of 30 (all) and 20 of 20 (control; survivors
4 and 27, see ``runs/function.rst``), 0 router violations and 0 judged DRC markers (the deck ran
on 36 of the die's 120 windows, the sign-off command's draw).

First pass (depth 8, SRAMs abutted)
-----------------------------------

The bank was taken from its placed database to GDS with ``make mje_bank-abstract``, which runs
the stages ``cts``, ``grt``, ``route``, ``fill`` and ``eco`` and then writes ``final.odb``,
``final.def``, ``final.v``, ``final.gds`` and the hand-off views. Every stage ran with 6 threads
(4 where a second job shared the machine), with the SS and FF libraries loaded together and a hold
margin of 10 ps. The figures below come from each stage's own reports and, after routing, from
parasitics extracted with sign-off's rules.

Results
~~~~~~~

======================= =========== =========== =========== ========== ============ =========
stage                    SS setup    SS TNS      FF hold     overflow   DRC markers  cells
                         WNS (ns)    (ns)        WNS (ns)
======================= =========== =========== =========== ========== ============ =========
place (ideal clocks)     +0.087      0.000                   0                       23,101
cts                      +0.035      0.000       +0.009                              24,041
grt                      +0.009      0.000       +0.010      0                       24,075
route, extracted         -0.018      -0.245      +0.006                 2            24,075
eco-1 (sign-off)         -0.004      -0.015      +0.008                 2            24,126
eco-2                    +0.017      0.000       +0.010                 2            (see below)
======================= =========== =========== =========== ========== ============ =========

Clock tree
~~~~~~~~~~

The tree is built on the register sinks only. The four SRAM clock pins leave the clock net before
the tree is built and each is then driven by a buffer of its own, a copy of the nearest leaf
buffer on the free-running tree, fed from that leaf's input net. The tree builder would otherwise
give the SRAMs a macro tree of their own. A first run took a leaf below a queue's clock gate for
way 1, so leaves behind a clock gate are now skipped::

    clock: 103 leaf buffers on the free-running tree
    clock: g_way\[1\].u_sram/u_macro/clk from g_way\[1\].u_sram_u_macro_clkbuf beside clkbuf_leaf_16_clk_regs, 34.1 um away

The tree uses BUFx12f at the root and BUFx4 to BUFx12f below, with clusters of at most 20 flops
within 40 um, and the wire estimate of M5 (19 ohm/um against the platform's clock default of 51).
Sign-off reads a mean register latency of 205 ps at SS, 31 ps of skew, 15 ps of port skew and a
worst clock-pin slew of 35 ps. The registers behind the four clock gates are clocked about 55 ps
after the free-running ones (ICG, delay buffer and a gated tree of two levels), and that skew
shapes the worst setup path below.

Timing repair after the tree added 719 hold buffers. Most of them sit on the scan paths (flop
output to the next flop's SI), which the flow times in the functional mode with ``scan_en`` free.

Global and detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing had no overflow, with 20.5% of the tracks used (M2 33%, M3 34%, M4 16%, M5 and M6
8%). Repair on its parasitics closed setup at +9 ps and hold at +10 ps, so detailed routing was
started. It reached two markers after 5 iterations and kept them through all 64::

    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M4
    Metal Spacing        2

    violation type: Metal Spacing
        srcs: inst:g_way\[0\].u_sram/u_macro net:sram_read_data\[64\]
        bbox = (17.7760, 57.1200) - (17.8000, 57.1680) on Layer M4

Each marker lies between ``rd_out[0]`` of the upper SRAM in a column and the lower SRAM. The
floorplan stacks the two SRAMs of a column with no gap, and ``rd_out[0]`` sits 48 nm above the
macro's lower edge. The lower SRAM's M4 obstruction counts as wide metal, which needs 72 nm of
spacing (the M4 spacing table of the technology LEF). No route can mend this, since the pin shape
itself is too close. The cause is the floorplan, and a gap of at least 24 nm between the stacked
SRAMs removes it.

The fix was tried on a scratch copy of the floorplan script, with the upper SRAM of each column
raised by one row (0.27 um), and the rest of the flow unchanged (build/mje_bank/trial, 2 threads).
Global routing again had no overflow, with setup at +10 ps and hold at +10 ps, and detailed
routing ended clean::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

============================== ================ ===============
floorplan                       grt SS setup     route markers
============================== ================ ===============
SRAMs abutted (as committed)    +0.009 ns        2 (M4 spacing)
0.27 um between them (trial)    +0.010 ns        0
============================== ================ ===============

The floorplan script is not part of this stage, so the committed flow still abuts the SRAMs and the
two markers stand in signoff/pending until that line changes (the row offset in the SRAM placement
loop of flow/mje_bank/floorplan.tcl).

ECO
~~~

The ECO stage reads the filled database with parasitics extracted by sign-off's rules. Extracted,
the routed bank missed setup by 17.6 ps on 17 endpoints at SS, all from the write buffer's valid
bits (clocked late behind their clock gate) into the pseudo-LRU state::

    eco: slow setup -17.6 ps, hold 15.7 ps
    eco: fast setup 295.3 ps, hold 6.2 ps

The first round repaired to zero: 2 cells resized, 51 hold buffers, 110 nets rerouted. Sign-off
then read -3.5 ps on 8 endpoints, since the rerouted nets took back part of the estimate. The
second round repairs setup to 20 ps past zero: 9 cells resized (3 up, 6 to a faster threshold
flavour), 51 hold buffers and 124 nets rerouted. The same extraction then reads +17.4 ps of setup
at SS and +10.0 ps of hold at FF, and sign-off's slack check passes in both modes at SS, TT and FF
(36 of 36 items).

Sign-off
~~~~~~~~

``signoff run signoff/mje_bank.toml --only layout,logic,timing,decks -j 4`` on the first ECO
database failed on three checks: ``structure`` (``test_mode`` is an unread input, now listed under
``[[allow]]`` with its reason), ``routing`` (the two markers) and ``slack``::

    FAIL  slack        35 of 36 items passed, 150 s
            fail setup/func/SS: -0.003529 ns (at least 0), u_write_buffer/entries[75]$_DFFE_PP_/QN
            to u_plru/state[463]$_SDFFE_PN0P_/D; 8 of 7422 endpoints miss, by 0.0154 ns in all

Its other figures: hold +8.0 ps at FF, 0 DRC markers beyond the stock ones (11,418 stock), IR drop
0.29% against the bank's 1.0%, 25.5 mW on the workload, a mean clock latency of 205 ps at SS with
31 ps of skew and 15 ps of port skew, utilisation 58.2% of the core.

The whole run on the second ECO database (``signoff run signoff/mje_bank.toml -j 4 --out
build/mje_bank/signoff``, 56 minutes, the function group most of it) ended::

    SIGNOFF FAIL mje_bank (not signed off): 25 passed; failed: mutants, record; open: routing

Bench, gate-level simulation (22 of 22), equivalence, LVS, DRC, IR drop and every timing check
passed. Setup is +17.4 ps at SS and hold +8.0 ps at FF. Mutants caught 23 of 30 (76.7%, 85%
needed), with survivors in the poison search, the SEC-DED flip and the lookup forward, and record
has no row for the bank yet. Both are listed in signoff/pending with the routing markers.

Not checked
~~~~~~~~~~~

- The SRAM paths rest on the typical-only fakeram view with 10% derates, so their slack is an
  estimate.
- The two M4 markers stand until the floorplan changes; they are listed in signoff/pending.
