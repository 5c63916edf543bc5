Hand-off constraints resolved by corner
=======================================

The project's constraints source the sign-off command's SDC helper and take each port budget's
reference from ``at_mean_arrival``, which returns the register clock pin nearest the mean clock
arrival on the loaded layout. Neither exists outside the sign-off installation, so the SDCs that the
hand-off carried could not be read by an integration team's timer. Sign-off times each corner in a
session of its own, and the helper picks another pin at each corner.

``make handoff-sdc`` (``scripts/handoff_sdc.mk``) now writes one resolved SDC for each level, mode and
corner into ``build/handoff_sdc/LEVEL/LEVEL.MODE.CORNER.sdc``. ``scripts/handoff_sdc/resolve_sdc.tcl``
opens the final database in openroad with the corner's Liberty, as ``flow/lib/common.tcl`` reads it,
and the build's SPEF of that corner, declares the trees built, reads the project SDC and writes the
pin that the helper chose for each clock. ``scripts/handoff_sdc/write_sdc.py`` then copies the SDC
without the helper's ``source`` line, writes ``-clock CLOCK -reference_pin [get_pins {PIN}]`` where
each call's result was used, and adds ``set_propagated_clock [all_clocks]`` and a comment that names
each pin and the generator. Twelve sessions of one thread, six at a time, took 54 s.

The kit's clock gates give their falling arc the condition of an open gate, ``(ENA) + (!ENA * SE)``.
With ``scan_en`` at 1 the condition is constant, and OpenSTA then times no path from or to a register
behind a gate. Resolved with the kit's sequential libraries as delivered, the shift mode took another
``clk`` pin than sign-off at every corner of both levels (for instance the bank at SS
``u_plru/state[500]$_SDFFE_PN0P_/CLK``, mean 198.7 ps, against sign-off's
``g_decode[1].u_decode/corrected$_DFF_P_/CLK``, mean 203.3 ps), because the mean then left out the
registers behind the gates. Sign-off reads copies without that condition.
``scripts/handoff_sdc/clock_gate_liberty.py`` writes such copies (10 arcs in each library) into
``build/handoff_sdc/liberty/``, and both the resolving sessions and the check read them. All 18 pins,
both levels, both modes and three corners, then equal those of sign-off's ``effective.sdc``.

Check
-----

``make handoff-sdc-check`` (``scripts/handoff_sdc/run_check.py`` and ``check_sdc.tcl``) times each
level and mode at SS and FF in plain ``sta``, one thread a session, without the helper: the kit's
Liberty from ``$FLOW_HOME/platforms/asap7/lib/NLDM`` with the sequential copies above, the SRAM views,
for the top the bank's hand-off Liberty, the hand-off netlist and SPEF, and the resolved SDC. It
compares the worst setup and hold slack with the figures of the sign-off run of the same database
(``build/signoff/LEVEL/report.json``) and fails on a difference above 0.1 ps, a missing file, a
warning or error in the session, a result line it cannot read, a net with loads but without
parasitics, a clock that is not propagated, or a ``check_setup`` finding. Ports without a delay pass
only where sign-off's resolved constraints give them none either (the top's ``rst_n`` and
``presetn``, bounded by ``set_max_delay``). It also compares every pin of the three corners with
sign-off's.

Run hsdc-1, ``make -f scripts/handoff_sdc.mk handoff-sdc-check`` on the clean-3 build (sign-off runs
so-bank-5 and so-top-10, hand-off of handoff-1), working tree of commit 3fd59b6, 30 s. Every figure
equals sign-off's to the femtosecond. Run hsdc-tt-1 (``HANDOFF_SDC_CHECK_CORNERS=typical``, 18 s)
compares TT the same way.

============ ======= ====== ============== ============== ============= =============
level        mode    corner setup, sta     setup,         hold, sta     hold,
                            (ps)           sign-off (ps)  (ps)          sign-off (ps)
============ ======= ====== ============== ============== ============= =============
mje_bank     func    SS     +22.261        +22.261        +14.905       +14.905
mje_bank     func    FF     +307.678       +307.678       +4.880        +4.880
mje_bank     func    TT     +250.288       +250.288       +10.000       +10.000
mje_bank     shift   SS     +4,396.265     +4,396.265     +14.905       +14.905
mje_bank     shift   FF     +4,631.276     +4,631.276     +4.880        +4.880
mje_bank     shift   TT     +4,544.289     +4,544.289     +10.000       +10.000
sargasso_mje func    SS     +18.534        +18.534        +24.980       +24.980
sargasso_mje func    FF     +231.833       +231.833       +6.763        +6.763
sargasso_mje func    TT     +153.814       +153.814       +15.508       +15.508
sargasso_mje shift   SS     +815.355       +815.355       +24.980       +24.980
sargasso_mje shift   FF     +998.746       +998.746       +6.763        +6.763
sargasso_mje shift   TT     +937.826       +937.826       +15.508       +15.508
============ ======= ====== ============== ============== ============= =============

From ``build/checks/handoff_sdc/summary.txt``::

    HANDOFF_SDC_PIN sargasso_mje func fast pclk PASS u_apb/u_port/command_data[28]$_DFFE_PP_/CLK (sign-off u_apb/u_port/command_data[28]$_DFFE_PP_/CLK)
    HANDOFF_SDC mje_bank func fast PASS setup +307.678 ps (sign-off +307.678 ps) hold +4.880 ps (sign-off +4.880 ps)
    HANDOFF_SDC   test_mode drives no load and has no parasitics
    HANDOFF_SDC sargasso_mje func slow PASS setup +18.534 ps (sign-off +18.534 ps) hold +24.980 ps (sign-off +24.980 ps)
    HANDOFF_SDC   presetn rst_n without input delay, as in sign-off
    HANDOFF_SDC PASS

The bank's ``test_mode`` drives nothing and has no net in the SPEF. It is listed and not judged.

Run hsdc-kit-1 is the same check with the kit's sequential libraries as delivered
(``HANDOFF_SDC_CHECK_SEQ=``), as an integration team would read them without the note in the
integration document. It fails every session of the shift mode, which the table gives:

============ ====== ============== ============== ===================== =====================
level        corner hold, kit as   hold, gate     unconstrained         unconstrained
                    delivered      condition      endpoints, kit as     endpoints, gate
                    (hsdc-kit-1)   removed        delivered             condition removed
                                   (hsdc-1)
============ ====== ============== ============== ===================== =====================
mje_bank     SS     +26.868 ps     +14.905 ps     1,388                 0
mje_bank     FF     +4.880 ps      +4.880 ps      1,388                 0
sargasso_mje SS     +29.871 ps     +24.980 ps     1,797                 0
sargasso_mje FF     +6.763 ps      +6.763 ps      1,797                 0
============ ====== ============== ============== ===================== =====================

Setup and the functional mode are the same in both runs. Sign-off's worst hold paths at SS end on
registers behind clock gates, ``u_write_buffer/entries[14]`` in the bank and
``u_journal/u_buffers/last_data[69]`` in the top, which the kit's libraries leave untimed, so the
check read the next paths, ``g_decode[3].u_decode/data_q[24]`` into ``data_q[15]`` in the bank and a
scan path into ``u_dirty/g_file[1].u_file/u_queue/entry_valid[1]`` in the top. At FF the worst hold
paths lie outside the gated registers and the figures agree, and only the unconstrained endpoints
fail those sessions.

The check was run once on bad inputs, run hsdc-bad-1, ``make -f scripts/handoff_sdc.mk
handoff-sdc-check-bad`` (18 s): in ``func``, the bank's FF file resolved with the SS pin and the top's
SS file with every ``-reference_pin`` left out, beside the unchanged bank SS and top FF files. Both
bad files failed and both good ones passed::

    HANDOFF_SDC_PIN mje_bank func fast clk FAIL g_decode[1].u_decode/corrected$_DFF_P_/CLK (sign-off u_plru/state[720]$_SDFFE_PN0P_/CLK)
    HANDOFF_SDC mje_bank func fast FAIL setup +312.856 ps (sign-off +307.678 ps) hold +5.025 ps (sign-off +4.880 ps)
    HANDOFF_SDC   setup differs from sign-off by +5.178 ps, worst path ev_tag[2]$_DFFE_PP_/QN to ev_tag[2]
    HANDOFF_SDC sargasso_mje func slow FAIL setup -256.443 ps (sign-off +18.534 ps) hold -336.670 ps (sign-off +24.980 ps)
    HANDOFF_SDC   hold differs from sign-off by -361.650 ps, worst path gu_ppn[31] to u_gc_port/slot_ppn[31]$_DFFE_PP_/D

Without its pin a budget counts from the clock edge itself, without the 396 ps of mean arrival at
SS. With the pin of the wrong corner the bank's port budgets moved by about 5 ps at FF. A missing resolved SDC also fails the check, with the session's status and the
missing path named.

Not checked
-----------

Sign-off does compare setup and hold at TT. The check's default corners are SS and FF, and TT was
compared only in the separate run hsdc-tt-1. The check compares the worst setup and hold slack and
the reference pins. It does not compare path by path, total negative slack, recovery and removal,
pulse width, minimum period, slew, capacitance or fanout, and it leaves out the clock gating checks
that sign-off turns on. The resolved files were read by OpenSTA alone, the timer that sign-off uses,
and by no other SDC reader; they keep the project SDC's ``set`` variables. The mean arrivals in the
files' comments come from the resolving sessions and were compared with sign-off's sink list only at
SS (``clk`` 396.05 ps and ``pclk`` 128.885 ps at the top, 203.344 ps at the bank). The targets were
run with ``make -f scripts/handoff_sdc.mk``, outside the main Makefile, so that make did not weigh
the layout stages; ``make handoff`` does not copy the resolved files yet.
