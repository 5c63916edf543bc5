Clock tree of the top level
===========================

The top's clock stage is ``make sargasso_mje-cts``: the shared tree stage with the top's own part,
``flow/sargasso_mje/clock.tcl``. The partitions and the four SRAMs leave the ``clk`` net before the
tree builder runs, so that it builds register trees only (``clk`` and ``pclk``). The SRAMs then join
the nearest leaf net of the free-running ``clk`` tree. A trunk of BUFx12 repeaters runs from the
south ``clk`` pin up the spine's centre line, with one tap buffer level with each pair of partition
clock pins. The partition's registers are clocked at the tap's arrival plus the insertion delay of
its own tree, which its slow Liberty view gives (198.8 ps), so each tap is delayed with BUFx2 cells
until that sum meets the mean arrival of the top's registers at the slow corner.

Runs
----

The first two runs used the placed bank's views with the clock pin's load set to a buffer's, in a
scratch build folder, while the routed bank was not yet ready. The placed bank's own view gives its
clock pin the 1.05 pF of its unbuffered clock net, which put the taps 1.0 ns after the registers
(first attempt, not kept). The later runs read the routed bank's views.

======= ============================ =========== ================ =========== ========== ============
run      change                       reg. mean   taps (slow)      hold before hold bufs  result
======= ============================ =========== ================ =========== ========== ============
trial-1  first script, old placement  316.6 ps    343.9 / 300.3    n/a         3,086      8 slew misses
trial-2  test_mode buffered           368.7 ps    371.5 / 369.0    n/a         3,611      +0.001 / +0.007
cts-1    routed bank views            325.8 ps    121.0 / 182.7    -82.9 ps    stopped    north 56 ps late
cts-2    trunk repeaters 70 um apart  326.4 ps    121.2 / 161.7    n/a         stopped    north 34 ps late
cts-3    delay ahead of the root      361.8 ps    155.1 / 160.1    -171.7 ps   5,499      wrong root
cts-4    one root buffer at the pin   349.2 ps    145.2 / 159.4    -75.5 ps    3,613      +0.010 / +0.005
======= ============================ =========== ================ =========== ========== ============

Taps are given as south pair / north pair. The result column gives slow setup and fast hold slack
after repair, in ns.

Findings
--------

``test_mode`` is held by case analysis in both modes, so neither ``buffer_ports`` nor
``repair_design`` buffers its net, which runs from the south pin to the APB synchronisers at the
north end (819 ps of slew against 320). The clock stage now gives it a buffer at the pin and one for
the loads in the north half::

    u_apb/u_port/u_clk_side_reset_sync/_07_/B  320.00  819.55 -499.55 (VIOLATED)

With the partition's 199 ps of insertion, the north taps need to reach their pins at about 130 ps,
and the trunk of cts-1 (two repeaters and a tap) took 183 ps. One repeater fewer still left 162 ps.
The register tree is now delayed to meet the latest tap instead. In cts-3 the delay cells went ahead
of the first buffer on the port's net, which the tree builder had made the root of the clock gates
only, so the gated registers were clocked 35 ps after the others and hold repair took 5,499
buffers. In cts-4 one buffer at the pin takes both roots and the delay goes ahead of it::

    clock: registers' mean arrival 349.2 ps, partition insertion 198.8 ps
    clock: tap target 150.4 ps
    clock: clock_tap_0_1 delayed by 3 cells of 16.8 ps, 145.2 ps against a goal of 150.4 ps
    clock: clock_tap_2_3 delayed by 1 cells of 18.1 ps, 159.4 ps against a goal of 150.4 ps

The partition pairs are within 9 ps of the goal, a step being one delay cell. At the fast corner the
taps arrive at 81 and 95 ps, and the registers' mean at about 211 ps.

Of the 3,613 hold buffers of cts-4, 1,443 ends are scan inputs and 2,525 buffers stand in chains,
since the flow leaves ``scan_en`` free so that the shift paths get hold repair. The eviction FIFOs
take most of the rest.

After repair at the tree stage (``build/sargasso_mje/reports/cts_metrics.txt``)::

    slow_setup_wns_ns 0.010
    slow_hold_wns_ns 0.018
    fast_setup_wns_ns 0.239
    fast_hold_wns_ns 0.005
    max_slew_violations 0
    cells 41680

Not checked here: the balance against the partitions' registers in flat timing, which needs both
routed netlists and is reported with the routing record.
