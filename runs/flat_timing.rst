Flat timing across both levels
==============================

``make flat-timing`` (``scripts/flat_timing.tcl``) times the whole design in OpenSTA, one session for
each mode and corner: the top's final netlist linked with the bank's, the top's SPEF and each bank
copy's SPEF read on its instance path (``read_spef -path``), the top's SDC of the mode with the trees
declared built, so that port budgets count from the mean clock arrival as in sign-off, 5% derates and
10% on the SRAMs, which have a typical view only.

Sign-off times each copy as a macro and leaves macros out of the mean, so its port budgets count from
the mean arrival over the top's own registers. Once the SDC has sourced ``/opt/signoff/sdc.tcl``, the
script takes the copies' registers and the SRAM clock pins out of that file's register list, and
checks that no budget counts from a register inside a copy. The report's header names the register
that each clock's budgets count from, with the mean.

The kit's clock gates give their falling arc a condition, an open gate. With ``scan_en`` held at 1 in
shift the condition holds, and OpenSTA then passes no rising edge through the gate. Sign-off reads the
cells without that condition, and the script reads a copy of the kit's sequential libraries without it
(``CHECKS_DIR/flat_timing/liberty/``).

The report lists the worst paths overall, the worst paths into and out of each bank copy, the worst
paths from the top's inputs and to its outputs, and these figures, all judged:

- worst setup and hold slack overall, ports included;
- worst setup and hold slack from register to register, both levels' registers;
- worst setup and hold slack of paths through a partition pin;
- worst setup and hold slack of paths from the top's inputs or to its outputs;
- nets without parasitics.

A slack below zero, a figure without a path or a net without parasitics fails the run
(``FLAT_TIMING FAIL``). ``PORT_REFERENCE=all`` counts the budgets from the mean over every register
of both levels, as the script did up to flat-7.

Partition view against flat timing
----------------------------------

The top times the partitions by their Liberty views, and at FF it read partition-edge hold better
than flat timing did. OpenSTA's ``write_timing_model`` builds each clock-to-output arc from the late
path, which reads every pin at the high end of its capacitance range (SDFHx1 CLK 0.43 to 0.54 fF),
so the arc carried the bank's clock tree and output path more loaded than an early path sees them.
The bank's clock pin also had no slew, where the top's tree delivers 35 to 49 ps. The FF views are
now written with the cells at the low end of their capacitance range and 35 ps at ``clk`` (commit
ab41a1f). Measured on the poison report of ``u_bank2`` into reply station 2 at func FF:

================================= ============ ============ ===================================
netlists and view                 view (ps)    flat (ps)    bank outputs under 30 ps flat slack
================================= ============ ============ ===================================
eco-8 top, view as built          +8.9         +2.5         view +6.0 ps better on average,
(view-1)                                                    +10.5 at most
eco-8 top, corrected view         +3.6         +2.5         +0.3 on average, -1.2 to +5.8
(view-2)
top rebuilt on corrected views    repaired     +9.5         worst edge path in flat timing
(clean-2, so-top-7)               to 10
same, last ECO (so-top-9,         repaired     +7.5         worst edge path in flat timing
flat-9)                           to 10
================================= ============ ============ ===================================

With the views as built the top repaired these paths to 10 ps in its own timing and left 2.5 ps in
flat timing. Rebuilt on the corrected views, flat timing reads +9.5 ps across the partition edges, and +7.5 ps
after the top's last ECO (flat-9).
The view still reads a few outputs up to 5.8 ps better than flat timing (view-2), so the top keeps
its 10 ps hold margin on them.

Run flat-8, on the netlists of flat-7 (top of eco-8, bank of so-bank-3, both unchanged),
``make flat-timing CHECKS_DIR=build/checks_r3``, reports in ``build/checks_r3/flat_timing/MODE_CORNER.rpt``:

======== ======== ========== ========= ============= ============ ============== ============= ============ ============ =======
mode     corner   setup all  hold all  setup reg.    hold reg.    setup across   hold across   setup ports  hold ports   verdict
                  (ps)       (ps)      to reg. (ps)  to reg. (ps) the edge (ps)  the edge (ps) (ps)         (ps)
======== ======== ========== ========= ============= ============ ============== ============= ============ ============ =======
func     SS       +20.6      +15.8     +44.6         +15.8        +219.2         +18.0         +20.6        +24.4        pass
func     FF       +228.3     +2.5      +431.6        +2.5         +597.3         +2.5          +228.3       +5.3         pass
shift    SS       +802.4     +15.8     +802.4        +15.8        +5,529.0       +18.0         +5,436.2     +24.4        pass
shift    FF       +996.3     +2.5      +996.3        +2.5         +5,715.0       +2.5          +5,684.3     +5.3         pass
======== ======== ========== ========= ============= ============ ============== ============= ============ ============ =======

Every net was annotated and no endpoint was left unconstrained. In each mode and corner the budgets
count from the same registers as in sign-off run so-top-6, with the same mean (``clk`` 391.7 ps at SS
and 232.2 ps at FF, ``pclk`` 129.3 and 76.4 ps). The worst port hold slack equals that run's hold
slack in all four sessions, and the worst port setup slack its setup slack in func. The worst path
overall and across a partition edge is still the poison report of flat-7, at +2.5 ps.

The worst port path at func FF is a host update bit into the host port, with its budget counted from
``u_apb/u_regs/u_counters/counter_reserved[3]``::

    Startpoint: hu_ppn[31] (input port)                      clock network delay 217.3 ps
    Endpoint:   u_host_port/slot_ppn[63]$_DFFE_PP_            clock network delay 249.9 ps
    data arrival 269.7 ps, required 264.4 ps, slack +5.3 ps

The worst port setup path at func FF runs from ``jr_tready`` to the journal's output clock gate
(``u_journal/u_stream/u_output_gate``), at +228.3 ps. Flat-7 read -4.8 ps on the ``hu_ppn`` path
because its budgets counted from ``u_bank3/u_host_queue/entries[202]``, clocked at 207.3 ps, the
register nearest the mean of both levels (223.4 ps).

In shift, flat-7 clocked no register behind a clock gate. 1,668 of the top's own registers (the
eviction FIFOs, the journal's skid, output and last-data registers, the dirty queues) had no clock,
7,349 endpoints were left unconstrained, which ``check_setup`` listed and no figure showed, and the
mean that the budgets counted from was 234.9 ps at FF against sign-off's 232.2 ps. With the gates
timed, the worst hold slack overall at shift FF is +2.5 ps (flat-7 -3.4 ps, on the ``hu_ppn[31]``
port path), and from register to register at shift SS +15.8 ps (flat-7 +18.0 ps).

The judge was run once on a wrong reference. With ``PORT_REFERENCE=all`` at func FF
(``build/checks_r3/wrong_reference``) the ``hu_ppn[31]`` path read -4.8 ps of hold, as in flat-7, and
the run printed ``FLAT_TIMING FAIL`` and failed the make target.

Run flat-7, on the final netlists of this pass (top rebuilt from its floorplan on the grid of
commit afddc40, with the ECO of commit 18eceee, run eco-8; bank of so-bank-3),
``build/checks/flat_timing/MODE_CORNER.rpt``:

======== ======== ========== ========= ============= ============ ============== ============= =======
mode     corner   setup all  hold all  setup reg.    hold reg.    setup across   hold across   verdict
                  (ps)       (ps)      to reg. (ps)  to reg. (ps) the edge (ps)  the edge (ps)
======== ======== ========== ========= ============= ============ ============== ============= =======
func     SS       +23.0      +8.8      +44.6         +15.8        +219.2         +18.0         pass
func     FF       +235.8     -4.8      +431.6        +2.5         +597.3         +2.5          pass
shift    SS       +802.4     +6.0      +802.4        +18.0        +5,627.3       +18.0         pass
shift    FF       +996.3     -3.4      +996.3        +2.5         +5,787.5       +2.5          pass
======== ======== ========== ========= ============= ============ ============== ============= =======

Every net was annotated in every session. The worst judged path, register to register and across a
partition edge alike, is a poison report of a partition into the top's reply station, at FF::

    Startpoint: u_bank2/u_poison/report_set[3]$_SDFF_PN0_     clock network delay 205.8 ps
    Endpoint:   g_station[2].u_reply/st_poison_set[3]$_DFF_P_  clock network delay 250.8 ps
    data arrival 267.3 ps, required 264.8 ps, slack +2.5 ps

The margin is small. The partition's registers are clocked about 45 ps before the station's at FF,
and the path has no hold buffer on the top's side; the top, timed with the partition's Liberty
view, repairs it to its 10 ps margin, and flat timing reads it 7.5 ps worse. The overall hold
figures below zero are input-port paths (``hu_ppn`` bits into ``u_host_port``, -4.8 ps at func FF),
whose budgets count from a mean arrival over both levels' registers here; they are reported and
not judged.

Earlier runs on this pass's floorplan: flat-4 (eco-6) passed with the same worst path at +2.9 ps;
flat-6 (eco-7) failed at func FF on a scan path inside the top (``jr_tdata[5]`` to the scan input of
``u_request_xbar/ug_set[2]``, -9.3 ps), the miss of sign-off run so-top-4.

The bank's budgets hold in all four placements: the worst paths into and out of each copy are
listed by copy in each report, and none of them misses.

Run flat-3, on the netlists of the earlier top (second ECO, commit f8b3471), read -9.8 ps of hold
at func FF on that scan path and +3.5 ps across the partition edge; the ECO had timed the scan net
with the extracted wire it had before a slew buffer split it (run eco-test-1).

History
-------

The first flat run (flat-1, on the first ECO's netlists) counted every port budget from a clock
arrival of zero, because the SDC's ``at_mean_arrival`` measures only once the trees are declared
built; it read -294 ps of setup and -346 ps of hold on port paths. The script now declares them
built before it reads the SDC (commit 3d47679). Run flat-2 on the same netlists then read, at FF,
-4.5 ps of hold across a partition edge (``u_bank1/st_ecc_corrected`` into ``g_station[1].u_reply``)
where the top's own timing with the partition's Liberty view read +0.6 ps; the second ECO repaired it.
