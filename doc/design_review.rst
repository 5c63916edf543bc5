========================
Sargasso-MJE plan review
========================

The plan of Sargasso-MJE was reviewed against its requirements before any
design work. The review worked concrete cases through the plan step by step
and kept only faults that it could show with a failing case. Findings DR-1 to
DR-7 come from the first reading, DR-8 to DR-11 from a second reading of
the fixed plan, DR-12 and DR-13 from the first runs, and DR-14 and DR-15 from
the top's first whole sign-off run, DR-16 from its later ECOs, DR-17 to
DR-20 from a reading of the signed-off design, and DR-21 to DR-25 from a
reading of release 1.0.1 as an integration team reads it. Every fix below
is part of the specification, and each row names the testbench run
(``+test=NAME``) or sign-off run that fails if the fault comes back.

A fault is high when it returns wrong data, loses data, hangs a port or lets a
sign-off run pass a design that breaks a limit. It is medium when it misses a
target or leaves firmware unable to recover without a reset, and low when it
leaves the hand-off or its records short of what integration needs. Every test
and run named in the table has been run, and the state column gives its result.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 26 7 29 14 18

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Test or run
     - State
   * - DR-1
     - The host credits of bank 2 are used up. The host port accepts X to P1
       for a page X of bank 2, and the update waits in the input buffer. A
       lookup of X two cycles later reads the older X to P0 in the bank and
       returns P0, and does so for as long as the credit wait lasts.
     - high
     - In its dispatch cycle every lookup is compared with both input
       buffers, and the newest match replaces the bank's reply. A lookup
       presented in cycle c reflects exactly the updates accepted in cycles up
       to and including c.
     - ``+test=order``
     - Passes on the RTL of commit b179d38 (``signoff run --only bench``).
   * - DR-2
     - X to P1 enters the host queue of bank 1 behind three other updates,
       and X to P2 enters the empty GC queue one cycle later. An alternating
       arbiter applies P2 first and P1 last, so the cache ends with P1 while a
       lookup in between returned P2. At the top, a GC update with a credit
       can also pass an older host update of X that waits for one.
     - high
     - Bank queue entries carry an arrival stamp and the older head goes
       first, the host head in a tie. At the top a buffer head waits while
       the other port's buffer holds an older update of the same page.
       Updates of one page apply in acceptance order.
     - ``+test=order``
     - Passes on the RTL of commit b179d38 (``signoff run --only bench``).
   * - DR-3
     - With the caches full and both ports saturated, about 1.8 records a
       cycle reach the dirty counts. Two records fall in one file half of the
       time, so a pair taken in order retires 1.5 records a cycle, and the
       accepted rate falls to about 1.5, below the 1.6 target.
     - medium
     - Each file has a queue of 4 to 8 operations, filled by its file bit.
       The merge stalls only when the queue it needs is full, which the model
       puts at about 1.8 records a cycle.
     - ``+test=rate`` (figure ``updates_per_kcycle``)
     - Passes on the RTL of commit b179d38 (``signoff run --only bench``).
   * - DR-4
     - With ``wb_ready`` held low, more segments cross the threshold than a
       request queue can hold, and a segment that found it full is never
       requested. Separately, an increment that read N before a clear writes
       N + 1 after it, so the clear is lost. A threshold wider than the 16-bit
       counts is never reached.
     - high
     - A pending bit per segment is set at or above a 16-bit threshold, and a
       round-robin search over the bits drives ``wb_segment``. The clear goes
       through the same operation queue and read-modify-write path, behind the
       increments of its cycle. Counts saturate at 65,535.
     - ``+test=writeback``
     - Passes on the RTL of commit b179d38 (``signoff run --only bench``).
   * - DR-5
     - At full load about 15 updates arrive in one ``pclk`` cycle, so a
       counter kept on ``pclk`` behind a handshake misses most of them. A
       flush write whose handshake is cut by ``rst_n`` alone is replayed or
       lost after the reset, or leaves a toggle handshake out of phase.
       ``presetn`` alone returns the registers to their defaults while
       ``clk`` keeps the old copies.
     - high
     - Registers and counters are in the ``clk`` domain. Each access crosses
       once by request and acknowledge, and both ends of the crossing are
       reset by either reset. An access while ``clk`` is in reset or sweeping
       completes at once with ``apb_pslverr`` = 1.
     - ``+test=reset_apb``, ``+test=reset_clk``, ``+test=apb``
     - Passes on the RTL of commit b179d38 (``signoff run --only bench``).
   * - DR-6
     - The top leaves reset before the banks and, with eight credits and
       ready high, sends updates to a bank still in reset or in its sweep.
       They are lost with their credits, the counters stay at 0 and the port
       hangs. Registers behind a closed clock gate never see the reset.
     - high
     - All leaves of the reset tree have the same number of stages. Clock
       gates are open during reset. ``hu_ready`` and ``gu_ready`` stay low
       until all four ``st_ready``, the dirty-count sweep and
       ``CTRL.enable``. The engine leaves reset disabled, so firmware writes
       the sequence start first and no sequence number is reused.
     - ``+test=reset_clk``, on the RTL and, in the gate-level check, on the netlists
     - Passes on the RTL of commit b179d38 (``signoff run --only bench``).
   * - DR-7
     - X to P2 is cached while the flash map holds X to P1. A double-bit error
       hits the entry, the lookup answers a miss, and the read path returns
       the data of P1 without an error. The next fill overwrites the way and
       X to P2 never reaches the journal. The page buffers carry no check
       bits either.
     - high
     - A poison flop per set makes every lookup of the set return
       ``lk_rsp_error`` = 1, and the bank and set are reported to firmware. An
       APB-controlled injection reaches all ECC paths. The CRC-32C is
       computed as words enter the page buffer.
     - ``+test=ecc``, ``+test=journal``
     - Passes on the RTL of commit b179d38 (``signoff run --only bench``).
   * - DR-8
     - A lookup reads a set in the cycle before an update of the same page
       writes it. The update has left the queue and pipeline compare, and the
       SRAM returned the old word, so the reply is the old mapping although
       the update was accepted before the lookup.
     - high
     - The lookup compare also holds the entry written in the cycle after the
       lookup's SRAM read.
     - ``+test=order``
     - Passes on the RTL of commit b179d38 (``signoff run --only bench``).
   * - DR-9
     - When a reset is asserted, its synchroniser output in the other domain
       falls asynchronously. Registers of that domain, whose clock is
       running, sample it through their synchronous resets as data at any
       point of the cycle and can go metastable or leave reset in different
       cycles, which breaks the APB handshake.
     - high
     - ``mje_reset_sync`` has two retiming stages after its asynchronous
       stages, so its output changes only on a clock edge. Each end of the
       handshake is held in reset by the resets of both domains. RTL
       simulation cannot show metastability, so the structure is the fix and
       the crossing check of the sign-off is the evidence.
     - ``+test=reset_apb``, ``+test=reset_clk``, sign-off crossing check
     - The bench runs pass on the RTL of commit b179d38. The sign-off
       crossing check passes at both levels in clean build clean-5 (so-bank-7,
       so-top-12).
   * - DR-10
     - A poisoned set could not be named or cleared through the ports of the
       bank, so ``POISON`` and ``POISON_CLEAR`` had nothing to act on, and a
       second poisoned set was lost.
     - medium
     - The bank reports its lowest poisoned set on ``st_poison_valid`` and
       ``st_poison_set``, clears one with ``pc_valid`` and ``pc_set``, and
       takes the injection on ``ij_valid`` and ``ij_mask``. A firmware clear
       clears the poison flop, and the next poisoned set is then reported.
     - ``+test=ecc``
     - Passes on the RTL of commit b179d38 (``signoff run --only bench``).
   * - DR-11
     - The top's IR-drop budget counted the top's own cells and SRAMs only.
       The current of the four partitions, at least 40 mW of SRAM power and
       their logic, also flows through the top mesh and was left out.
     - high
     - The top's IR analysis loads the supply pins of each bank with that
       bank's full power, SRAMs and logic, from the bank's own sign-off run.
     - Top IR run
     - The fix is in place: the top's whole sign-off run so-top-1 loaded each
       copy with its own run's power (25.3 mW). That run fails the top's 2.0%
       at 2.70% (VDD) and 3.09% (VSS), lowest at the partitions and the
       dirty-count memories: see DR-14.
   * - DR-12
     - After ``rst_n``, ``jr_tlast`` stayed unknown until the first page
       streamed, because the stream's last flags had no reset. A four-state
       simulation showed it; two-state simulation cannot.
     - medium
     - The stream's last flags and ``jr_tlast`` reset synchronously.
     - ``make xcheck``
     - Passes on the RTL of commit 0cbf950.
   * - DR-13
     - The interface specification said that updates of both ports to
       different pages of one set apply in acceptance order. The bank applies
       them in the order in which they reach it, which depends on each port's
       credits, so the bench saw other victims than that order gives.
     - low
     - The specification now states the bank arrival order for different
       pages and keeps acceptance order for one page, as the plan has it.
     - ``+test=sets`` (one-port sets exactly, two-port sets by the lookup and
       journal rules), ``+test=order``
     - Passes on the RTL of commit b179d38.

   * - DR-14
     - With the partitions' current loaded (DR-11), the top's supply mesh
       drops 2.70% on VDD and 3.09% on VSS, against 2.0%. A trial with M8
       and M9 straps four times as wide brought VDD under 2.0% and VSS to
       2.33%, so the mesh is part of the drop and the lower layers the rest.
     - high
     - M8 and M9 straps of 2.0 um, the rules' widest, every 7.2 um per rail
       in place of 1.6 um every 21.6 um, so that each bump pad lands on two
       straps of its rail, and M5 straps every 2.16 um over each memory to
       its M4 supply pins. The grid is in the top's floorplan script.
     - Top IR run (``signoff run signoff/sargasso_mje.toml``, check ``ir``)
     - Failed in so-top-1 and so-top-2; passes on the rebuilt top's filled
       database (run ir-fill-1: 1.27% VDD, 1.33% VSS).
   * - DR-15
     - Each top SRAM clock pin joined the nearest leaf net of the register
       tree. The two leaves that took a dirty-count memory's two clock pins
       reached 122 ps of clock slew at TT against 60.
     - medium
     - Each SRAM clock pin of the top has a clock buffer of its own, at the
       same tree depth as the leaves (the top's ECO stage).
     - Top clock check (``signoff run signoff/sargasso_mje.toml``, check
       ``clocks``)
     - Passes in so-top-2 (clock slew 41 ps at worst).
   * - DR-16
     - The top's ECO repaired on extracted parasitics with no estimate for
       the nets that it changed. A flop output that its slew repair split
       kept the old wire's load in the session, read tens of ps of hold, and
       missed hold by 9.3 to 9.8 ps once routed. With a placement source set
       for all nets, the slew repair in turn missed three long mask nets.
     - medium
     - The ECO sizes up drivers over the slew limit on the extracted figures,
       then sets a placement source, so that each changed net is estimated
       and the others keep their extracted parasitics, then repairs.
     - Top hold check (``signoff run signoff/sargasso_mje.toml``, check
       ``slack``) and ``make flat-timing``
     - Failed in so-top-2 and so-top-4 (hold) and so-top-3 (slew); passes
       in so-top-6 on the ECO of commit 18eceee (hold +5.3 ps, slew 312 ps
       at worst) and in flat-7.
   * - DR-17
     - Streaming the bank again from an unchanged database gave a different
       file, since the stream carries time stamps. The top's levels check
       then found no judged partition, and the top's power and IR analysis
       lost the partitions' load (so-top-3).
     - medium
     - Both levels' streams are written again without time stamps, so one
       database always gives the same bytes.
     - ``make stream-repeat`` (each level streamed again from its DEF and
       compared with ``cmp``)
     - Two stamped streams of one bank database differ at byte 22, the
       rewritten ones are equal (stream-1). Passes in clean-2 at both
       levels, and the bank's stream of clean-2 equals clean-1's.
   * - DR-18
     - The bank's ECO timed the nets that its repair changed on the
       extracted parasitics of the old nets, the fault of DR-16 at the
       partition. It repaired nothing in the last build, but a rebuild can
       leave it work.
     - medium
     - The bank's ECO follows the top's order: drivers over the slew limit
       are sized on the extracted figures, then a placement source is set,
       then repair runs.
     - ``make eco-probe`` (repair_design splits the long nets of the
       bank's filled database, and each split net must be timed with its
       new wire)
     - Passes with the placement source, 260 of 260 split nets
       (eco-probe-1, and in clean-2); without a source all 260 keep their
       extracted wire and the probe fails.
   * - DR-19
     - Flat timing reported port paths without judging them, because its
       port budgets counted from the mean clock arrival over both levels'
       registers where sign-off counts from the top's own. At func FF it
       read -4.8 ps of hold from ``hu_ppn`` into ``u_host_port``. In shift it
       clocked no register behind a clock gate (1,668 registers).
     - medium
     - Flat timing counts the budgets from the top's own registers, reads
       the kit's clock gates without their falling-arc condition, as
       sign-off does, and judges every path, ports included.
     - ``make flat-timing``
     - Passes in flat-8 (port hold +5.3 ps at FF, equal to so-top-6) and
       in clean-2 (+12.1 ps); with the old reference the run fails at
       -4.8 ps.
   * - DR-20
     - The bank's FF Liberty view read partition-edge hold better than flat
       timing: +8.9 ps against +2.5 ps on the poison report of ``u_bank2``
       into reply station 2, +6.0 ps on average over the bank's outputs.
       The model's arcs come from the late path, which reads the high end of
       each pin's capacitance range, and its clock pin had no slew.
     - medium
     - The fast views are written with the cells at the low end of their
       capacitance range and with 35 ps of slew at the bank's clock pin,
       the least that the top's tree delivers.
     - ``make flat-timing`` on the rebuilt top, against the top's own hold
       check (``signoff run signoff/sargasso_mje.toml``, check ``slack``)
     - The fixed view reads that path at +3.6 ps against +2.5 flat and the
       bank's outputs at +0.3 ps on average (view-2). On the top rebuilt
       with the fixed views, flat timing reads +9.5 ps across partition
       edges at func FF (clean-2, so-top-7's netlists) and +7.5 ps after the
       top's last ECO (flat-9).
   * - DR-21
     - The SLVT share was judged on the placed DEF, before any timing repair,
       while the repairs after placement do use SLVT cells (7 in the final
       bank, 34 in the final top, on the worst flat setup path among them).
       A repair that swapped past 32% would have passed.
     - medium
     - The share is also measured on the final netlists of each level and
       of the whole design, with the four partition copies counted, as part
       of ``make signoff``. The placed check stays in the test command.
     - ``make slvt-final``
     - 0.03% bank, 0.08% top, 0.05% whole design (slvt-1); fails with a
       limit under the measured share.
   * - DR-22
     - The hand-off SDCs sourced the sign-off command's SDC helper and
       called ``at_mean_arrival``, so an integration team's timer could not
       read them.
     - medium
     - The hand-off carries SDCs resolved by corner: each budget names the
       register clock pin that the helper chose on the final database, and
       nothing is sourced.
     - ``make handoff-sdc-check``
     - Plain OpenSTA gives sign-off's worst setup and hold to 1 fs at SS and
       FF in both modes of both levels (hsdc-1); a wrong or missing pin
       fails (hsdc-bad-1).
   * - DR-23
     - No document said what the two Murphi models check, what they found or
       leave out, or what they cost to run.
     - low
     - The specification has a section on the ordering models. ``make
       model-faults`` removes one bypass at a time from the bank model, and
       each copy must stop on its assertion.
     - ``make model``, ``make model-faults``
     - Both models find no error (model-1); the three faulty copies stop on
       their assertions (model-fault-1); an unchanged copy fails the target
       (model-fault-bad-1).
   * - DR-24
     - Releases were named by tags, which do not reach the repository that
       is handed over, and no checksum list of a release's hand-off was
       committed, so a rebuild could not be compared with the release.
     - low
     - The README names each release by its commit, with its clean build and
       runs. The release's ``SHA256SUMS`` is committed under ``runs/handoff``
       and ``make handoff`` compares its own list with it and prints the
       differences.
     - ``make handoff``
     - Equal in the build of clean-3 (handoff-2) and in clean-4
       (handoff-3); one changed checksum fails (handoff-bad-1).
   * - DR-25
     - The clean builds ran in clones without the locked limits beside them,
       so sign-off reported the lock check as not applicable there.
     - low
     - The release's clean build runs in a clone beside the locked limits,
       so that its sign-off runs judge the lock.
     - ``make signoff`` in such a clone
     - Clean-4: the lock is judged and passes in both sign-off runs
       (so-bank-6, so-top-11).

The review also noted a budget risk that is not a fault. Edge 7 of the lookup
path (correction, compare and way select) is estimated at about 1.0 ns of the
1.14 ns available in LVT cells and does not close in RVT. It is the first path
read after each synthesis.

First change after release
--------------------------

Release 1.1 makes the nine statistics counters saturate and load by write, and
sets ``ID`` to 0x4D4A4502, as an ECO on the released top (``eco/counters``).
The change was reviewed against the requirements, the released register block,
the interface and the release's ECO history before any work on it, by one
reviewer who had no part in it. Findings E-1 to E-5 were fixed in the change
before it was built.

.. list-table:: Findings on the first change
   :header-rows: 1
   :widths: 6 26 7 29 14 18

   * - ID
     - Failing case
     - Severity
     - Fix in the change
     - Test or run
     - State
   * - E-1
     - About a thousand new cells placed beside ``u_apb`` and only their nets
       routed: on this top every such route of release 1.0 stopped on
       DRT-1231 after about 25 minutes, and a full reroute moved unchanged
       APB nets from 319 ps to 327 ps of slew, so a bound on rerouted nets
       sized from the patch fails.
     - high
     - The ECO routes the changed nets with every other wire held first, and
       falls back to the release's full reroute on kept guides with its
       margins (a fifth of the slew limit kept back, 10 ps of hold) if
       DRT-1231 stops it. Sizing of unchanged drivers is allowed and counted.
       ``nets_rerouted`` is reported, ``cells_added`` is bounded.
     - ``make eco-counters``, its sign-off run
     - Open. The held route was tried (eco-counters-route-1): no DRT-1231,
       but 2,942 markers after four passes where the full route ends clean,
       so ``make eco-counters`` now routes the first round in full and tries
       the held route only with ``ECO_HELD_ROUTE=1``, which departs from the
       fix text. The second round routes the release's repair on the kept
       wiring, takes up the wires of a pin's cell on each DRT-1231 (one stop
       in eco-counters-make-1), and falls back to the full reroute; a third
       round swaps threshold voltage, moving no wire. ``cells_added`` is
       bounded at 3,057 (2,237 used). Five pins stay over the slew limit, so
       the ECO's sign-off run fails on ``electrical`` (so-eco-1,
       ``runs/eco_counters.rst``).
   * - E-2
     - A configuration with the released design file runs the RTL checks on
       ``rtl/``, where ``UPDATES`` at all ones plus 1 gives 0 while the
       netlist gives all ones, and the netlist simulation runs the released
       bench, which expects ``ID`` 0x4D4A4501 and an error on a write to
       0x040.
     - high
     - The ECO has its own design file naming the patched RTL and bench
       copies under ``build/eco_counters`` and its own sign-off
       configuration, which includes the top's limits file unchanged.
     - ``signoff run signoff/sargasso_mje_counters.toml``
     - The function groups pass on the patched copies (eco-fn-1).
   * - E-3
     - A write and an event in one cycle cannot be set up or seen at the
       ports: the write takes effect in a ``clk`` cycle set by the crossing's
       phase, every count lags its event by a register stage, and ECC events
       come from bank reads that no port shows.
     - medium
     - The interface states the outcome as a window: after a write of V the
       counter holds V plus the events counted after the write, an event near
       the access may fall on either side, and none is counted twice.
     - ``+test=counters`` (writes under steady traffic, checked after
       draining)
     - Passes in eco-fn-1; fails on a copy that drops a load when an event
       arrives in its cycle.
   * - E-4
     - A saturation written as a hold branch infers an enable, every counter
       flop changes type and so its name (``$_SDFF_PN0_`` to
       ``$_SDFFE_PN0P_``), and no cone finds its register in the database.
     - medium
     - Each next value is written in full, registers are matched by RTL name
       and type, and the ECO stops with a list when a changed register has
       no match.
     - ``make eco-counters-synth``
     - Every changed register matched (``runs/eco_counters.rst``).
   * - E-5
     - CI took 1,307 s against an aim of 20 minutes, and a third function run
       for the patched top would bring it near 30.
     - medium
     - The test command runs the patched top's lock, design, bench, coverage
       and mutants in place of the released top's, whose RTL and bench are
       frozen and checked by ``make signoff``, and keeps the bank's checks and
       both levels' placement and early checks.
     - ``make test``
     - Passes in 3,165 s (ci-4), on a machine shared with a clean build
       and a layout ECO; not yet timed on an idle machine.
