Flat timing across both levels
==============================

``make flat-timing`` (``scripts/flat_timing.tcl``) times the whole design in OpenSTA, one session for
each mode and corner: the top's final netlist linked with the bank's, the top's SPEF and each bank
copy's SPEF read on its instance path (``read_spef -path``), the top's SDC of the mode with the trees
declared built, so that port budgets count from the mean clock arrival as in sign-off, 5% derates and
10% on the SRAMs, which have a typical view only. It reports the worst paths overall, the worst paths
into and out of each bank copy, and these figures:

- worst setup and hold slack overall, ports included (reported, not judged: here the mean arrival
  that port budgets count from is taken over the registers of both levels, while sign-off, which
  judges port paths, takes the top's own registers);
- worst setup and hold slack from register to register, both levels' registers (judged);
- worst setup and hold slack of paths through a partition pin (judged);
- nets without parasitics (judged: any fails the run).

Run flat-3, on the final netlists of this pass (top after its second ECO, commit f8b3471; bank of
so-bank-2), ``build/checks/flat_timing/MODE_CORNER.rpt``:

======== ======== ========== ========= ============= ============ ============== ============= =======
mode     corner   setup all  hold all  setup reg.    hold reg.    setup across   hold across   verdict
                  (ps)       (ps)      to reg. (ps)  to reg. (ps) the edge (ps)  the edge (ps)
======== ======== ========== ========= ============= ============ ============== ============= =======
func     SS       +16.3      +4.3      +16.3         +15.6        +181.7         +19.5         pass
func     FF       +249.1     -9.8      +513.0        -9.8         +579.3         +3.5          FAIL
shift    SS       +812.5     +4.2      +812.5        +19.5        +5,627.4       +19.5         pass
shift    FF       +1,000.2   -3.6      +1,000.2      +3.5         +5,785.2       +3.5          pass
======== ======== ========== ========= ============= ============ ============== ============= =======

Every net was annotated in every session. The one register-to-register miss is a scan path inside
the top, from a journal output register to the scan input of a request-station register, in the
functional mode at FF::

    Startpoint: u_journal/u_stream/jr_tdata[20]$_DFF_P_   clock network delay 212.9 ps
    Endpoint:   g_row[0].u_request/uh_set[2]$_DFF_P_ (SI)  clock network delay 258.9 ps
    data arrival 261.0 ps (through hold8041), required 270.8 ps, slack -9.8 ps

The cell's Liberty has a hold check on SI that holds whatever SE is, so the path is timed in the
functional mode too. In the shift mode the same registers meet hold (worst register-to-register
hold there +3.5 ps). The ECO had repaired hold to 10 ps on parasitics of the wires before its
reroute, and the reroute of every wire, clock nets included, moved the clock arrival of the two
registers apart. Whether the sign-off run reads the same miss is in ``runs/sargasso_mje_route.rst``.

The worst hold across a partition edge is +3.5 ps at FF, from ``u_bank1`` outputs into the top's
reply station 1; the first ECO's database had read -4.5 ps there, which the second ECO's hold
margin of 10 ps repaired. The overall hold figures below zero are input-port paths
(``hu_ppn[20]`` to ``u_host_port/slot_ppn[20]``, -5.1 ps at func FF), whose budgets count from a
mean arrival over both levels' registers here.

The bank's budgets hold in all four placements: the worst paths into and out of each copy are
listed by copy in each report, and none of them misses.

History
-------

The first flat run (flat-1, on the first ECO's netlists) counted every port budget from a clock
arrival of zero, because the SDC's ``at_mean_arrival`` measures only once the trees are declared
built; it read -294 ps of setup and -346 ps of hold on port paths. The script now declares them
built before it reads the SDC (commit 3d47679). Run flat-2 on the same netlists then read, at FF,
-4.5 ps of hold across a partition edge (``u_bank1/st_ecc_corrected`` into ``g_station[1].u_reply``)
where the top's own timing with the partition's Liberty view read +0.6 ps; the second ECO repaired it.
