Routing of the top level
========================

The top is routed by the shared stages (``make sargasso_mje-final``): global route with timing and
antenna repair, detailed route, fill, the ECO stage on extracted parasitics, then the final DEF,
netlist, SPEF for each corner and the stream merged with the partitions' own stream. Top signals use
M2 to M7. The clock stage leaves routing obstructions on M1 to M6 over each partition, but for a
1 um strip along its pin edge, so that top wiring crosses a partition on M7 alone. M8 and M9 carry
only the supply mesh that the floorplan built.

Global route
------------

The global route of the placed and clocked top (``build/sargasso_mje/reports/grt_congestion.rpt``)
has no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              373811        128004           34.24%             0 /  0 /  0
    M3              500496        268295           53.61%             0 /  0 /  0
    M4              381989         83520           21.86%             0 /  0 /  0
    M5              400664        159846           39.90%             0 /  0 /  0
    M6              292184         36697           12.56%             0 /  0 /  0
    M7              310357         34362           11.07%             0 /  0 /  0
    Total          2259501        710724           31.45%             0 /  0 /  0

The obstructions take 11% of the M2 tracks against the first congestion estimate of placement
(419,289 before, 373,811 after). After repair on global-route parasitics the stage gives
(``grt_metrics.txt``):

=============================== ========= =========
figure                           slow      fast
=============================== ========= =========
setup WNS (ns)                   +0.005    +0.238
hold WNS (ns)                    +0.024    +0.005
=============================== ========= =========

The worst setup path runs from ``jr_tready`` into the enable of the journal output's clock gate,
whose clock pin sits 181 ps ahead of the registers' mean arrival, from which the port's 647 ps
count. Nineteen scan-enable pins in the eviction FIFO and reply station of bank 1 have slews of up
to 335 ps against 320, which the ECO stage repairs on extracted parasitics::

    u_evict_merge/g_bank[1].u_fifo/entry_value[248]$_DFF_P_/SE  320.00  334.78  -14.78 (VIOLATED)

Detailed route
--------------

A trial on the earlier placement, with three threads, ended its first pass with 15,453 markers
after 22 minutes. The run on the current placement, with five threads, took 16, 21 and 17 minutes
for its first three passes::

    [INFO DRT-0199]   Number of violations = 17307.
    [INFO DRT-0199]   Number of violations = 2839.
    [INFO DRT-0199]   Number of violations = 2267.

The markers of the third pass are spread over M2 to M4, the usual kinds of a pass in progress::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V6
    Metal Spacing       17     42      0    494      0     52      0      6      0
    Short                0     84      4    120      0     21      0      5      0
    eolKeepOut           0    594      0    175      0    151      0     12      0

Not checked here
----------------

The later passes, fill, the ECO stage, the stream and the sign-off run had not ended when this
record was written. Their figures are in ``build/sargasso_mje/reports`` and
``build/sargasso_mje/signoff_physical`` (or ``build/sargasso_mje/signoff`` for a whole run).
