The project's own checks by level
=================================

Figures from the project's scripts on the databases and netlists of this pass (bank of so-bank-2,
top after its second ECO, commit f8b3471). Each names its target and run.

Utilisation, SLVT share, channels and pin edges (run checks-3)
--------------------------------------------------------------

``make mje_bank-checks sargasso_mje-checks`` on the placed databases
(``scripts/check_utilisation.py``, ``check_slvt_share.py``, ``check_floorplan.py``):

============== ================================ ============================ =========================
level           utilisation                      SLVT share                   floorplan
============== ================================ ============================ =========================
mje_bank        56.5% of the core placed         0.0% of 22,038 cells         outline 95.04 x 114.48 um
                (5,898 of 10,432 um2); 55.1%                                  (1.205 to 1); all signal
                synthesised (target 56%)                                      pins on the spine-facing
                                                                              edge, M6 or below
sargasso_mje    55.8% of the spine placed        0.0% of 37,363 cells         partitions at their
                (8,763 of 15,707 um2)                                         corners and orientations;
                                                                              channels 5.42 um (west
                                                                              pair and east pair);
                                                                              0 pins off their edge
============== ================================ ============================ =========================

Both levels pass every item, scan chains included: the bank has two chains of 1,708 and 1,709
flops, the top two of its own (6,155 flops on ``clk``, 93 on ``pclk``), each from ``scan_in[i]`` to
``scan_out[i]`` within one clock domain and none ending on a synchroniser's first stage.

Clock insertion delay and skew (run clk-3)
------------------------------------------

``make clock-report`` (``scripts/clock_report.tcl``): rising arrival of ``clk`` at the clock pins,
from the final netlists and SPEF, the bank alone and both levels together.
``build/checks/clock_report/LEVEL_CORNER.rpt``. Times in ps; skew is max minus min of the group.

Bank alone:

============== ======== ======= ======= ======= =======
group           corner   pins    min     mean    max
============== ======== ======= ======= ======= =======
registers       SS       3,421   203.0   220.3   238.6
SRAMs           SS       4       225.9   227.2   229.4
registers       FF       3,421   117.8   129.8   138.9
SRAMs           FF       4       135.6   136.7   138.7
============== ======== ======= ======= ======= =======

Skew 35.6 ps at SS and 21.1 ps at FF over the bank's registers (sign-off's figure for the bank,
which counts its registers at TT, is 31 ps).

Both levels, at SS:

================== ======= ======= ======= ======= =======
group               pins    min     mean    max     skew
================== ======= ======= ======= ======= =======
top's registers     6,260   114.2   417.0   453.5   339.3
u_bank0 registers   3,421   385.1   402.4   420.6   35.5
u_bank1 registers   3,421   376.9   394.3   412.7   35.8
u_bank2 registers   3,421   377.3   394.7   413.1   35.8
u_bank3 registers   3,421   377.2   394.5   412.9   35.8
u_bank0 SRAMs       4       408.1   409.3   411.5   3.4
u_bank1..3 SRAMs    4 each  399.8   401.1   403.7   3.4
top's SRAMs         2       422.5   425.5   428.6   6.1
all registers       19,944  114.2   402.9   453.5   339.3
================== ======= ======= ======= ======= =======

The four copies' registers meet within 8 ps of each other and 15 to 23 ps before the mean of the
top's own registers (417.0 ps); the trunk's taps were balanced at the clock stage against a mean of
405.5 ps, and the top's mean rose with the repairs after it. The top's own group reaches down to
114 ps: a few of its registers are clocked far ahead of the rest. Which registers those are was not
traced in this pass. The report found 2 of the top's 6 SRAM clock pins under the group "top's SRAMs";
the others were not counted there, which the script's grouping would have to explain, and was not
looked into.

At FF the copies' registers have means of 229.5 to 237.1 ps against 247.8 ps for the top's own.

Scan flush (run scan-3)
-----------------------

``make scan-flush`` (``scripts/scan_flush/``): Verilator simulation of the final netlists with cells
from Liberty, a pattern shifted through every chain and compared at ``scan_out``.

- bank alone: 2 chains, 1,708 flops (non-inverting) and 1,709 (inverting), 3,417 flops, PASS in 40 s;
- top with the four bank netlists: 10 chains (the top's two, then two for each copy), 19,916 flops,
  PASS in 353 s (on the second ECO's netlist; 164 s on the first ECO's, also PASS).

Lookup bound on the final netlists (run nl-3)
---------------------------------------------

``make netlist-latency`` (``scripts/netlist_sim/``): the top's final netlist with the four bank
netlists in Verilator, the bench's latency run: ``NETLIST_LATENCY lookup_cycles 11 (bound 11)``,
PASS, 171 s.
