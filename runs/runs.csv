run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-1,mje_bank,synth,,,,,,5918,25872,first synthesis; LVT and RVT mapping
synth-1-slvt,mje_bank,synth,,,,,,5911,25866,SLVT offered to ABC: 30.4% SLVT; not kept
synth-1,sargasso_mje,synth,,,,,,8250,38664,first synthesis; own logic over the 32000 ceiling
place-1,mje_bank,place,0.069,0.000,,0,,6106,24231,ideal clocks; hold not judged
place-1,sargasso_mje,place,0.000,0.000,,0,,8759,38505,ideal clocks; bank from its placed model
synth-2,mje_bank,synth,,,,,,5802,24910,second RTL revision
place-2,mje_bank,place,0.100,0.000,,0,,5980,23129,ideal clocks; hold not judged
place-2,sargasso_mje,place,0.002,0.000,,0,,8746,38375,ideal clocks; bank from its placed model
synth-3,mje_bank,synth,,,,,,5798,24878,third RTL revision; clean rebuild
synth-3,sargasso_mje,synth,,,,,,8241,38529,clean rebuild
place-3,mje_bank,place,0.087,0.000,,0,,5977,23101,ideal clocks; hold not judged
place-3,sargasso_mje,place,0.002,0.000,,0,,8746,38395,ideal clocks; bank from its placed model
place-4,sargasso_mje,place,0.002,0.000,,0,,8752,38400,dirty-count files moved to the spine's north end
place-5,sargasso_mje,place,0.034,0.000,,0,,8672,37579,RTL with wb_ready and jr_tready registered; routed bank views
cts-1,sargasso_mje,cts,,,,,,,,trunk with two repeaters: north taps 56 ps after their goal; stopped
cts-2,sargasso_mje,cts,,,,,,,,trunk with one repeater: north taps 34 ps late; stopped
cts-3,sargasso_mje,cts,,,,,,,,delay ahead of the clock gates' root only; 5499 hold buffers; replaced
cts-4,sargasso_mje,cts,0.010,0.000,0.005,,,9037,41680,one register root at the pin; taps 145 and 159 ps against 150
grt-1,sargasso_mje,grt,0.005,0.000,0.005,0,,9080,42234,31.5% of tracks; 19 slew misses of up to 15 ps on scan_en
cts-1,mje_bank,cts,0.035,0.000,0.009,,,6072,24041,SRAM clocks on the register tree; 719 hold buffers; placement parasitics
grt-1,mje_bank,grt,0.009,0.000,0.010,0,,6074,24075,repair on global-route parasitics; 34 hold buffers
route-1,mje_bank,route,-0.018,-0.245,0.006,,2,6074,24075,extracted with sign-off's rules; 2 M4 markers at the abutted SRAMs
eco-1,mje_bank,eco,-0.004,-0.015,0.008,,2,6078,24126,sign-off figures; repaired to zero; 2 resized and 51 hold buffers
eco-2,mje_bank,eco,0.017,0.000,0.010,,2,,,repaired to 20 ps; 9 resized and 51 hold buffers; in-flow extraction; sign-off slack passes
trial-gap,mje_bank,route,0.010,0.000,0.010,0,0,6111,24575,scratch floorplan with 0.27 um between stacked SRAMs; grt figures; route clean
route-1,sargasso_mje,route,,,,,2267,,,"detailed route ended with its session after three passes (17307, 2839, 2267 markers); no final database"
place-d7,mje_bank,place,0.101,0.000,,0,,5898,22038,scratch copy at depth 7 with the SRAM gap (flow of 4ba42f0); not kept in build/
synth-4,mje_bank,synth,,,,,,5692,23934,depth 7; flow of 05f4bdf
synth-4,sargasso_mje,synth,,,,,,8136,37465,depth 7; own logic with its four SRAMs and the four bank copies; flow of 05f4bdf
place-4,mje_bank,place,0.101,0.000,0.010,0,,3037,22038,depth 7 with the SRAMs one row apart; utilisation 56.0%
cts-2,mje_bank,cts,0.006,0.000,0.008,,,3140,23105,
grt-2,mje_bank,grt,0.002,0.000,0.009,0,,3143,23147,20.0% of tracks used
route-2,mje_bank,route,0.022,0.000,0.005,,0,3143,23147,extracted by sign-off's rules; clean after seven passes; eco-3 found nothing to repair
so-bank-1,mje_bank,signoff,0.022,0.000,0.005,,0,3143,20812,whole sign-off run: 26 checks pass; routing failed on a stale pending row (removed) and record on depth-8 figures
place-6,sargasso_mje,place,0.030,0.000,-0.004,0,,5273,37363,"on the bank's early views; cells, SRAMs and bank copies cover 88.1% of the core"
cts-5,sargasso_mje,cts,0.003,0.000,0.003,,,5629,41345,trunk taps balanced to the bank's early insertion delay (204.1 ps)
grt-2,sargasso_mje,grt,0.002,0.000,0.010,0,,5663,41802,M2 0.45 and M3 0.40 of tracks kept back; 25 slew misses
route-2,sargasso_mje,route,,,,,0,,,clean after its passes in 30 minutes on 8 threads (13164 and 1537 markers after the first two)
so-bank-2,mje_bank,signoff,0.022,0.000,0.005,,0,3143,23930,whole sign-off run with --record on a rebuild from synthesis (flow of 5d41be0; eco found nothing to repair): SIGNOFF PASS 27 checks; IR 0.29%; skew 31 ps
rebuild-3,sargasso_mje,route,,,,0,0,5663,41802,rebuild from synthesis on a new machine: place; cts (+0.003/+0.003); grt (+0.002/+0.010; 25 slew misses); route (13164 to 0 markers in 42 min) equal to place-6; cts-5; grt-2 and route-2
eco-4,sargasso_mje,eco,0.011,0.000,0.001,,0,5666,,first ECO (flow of 7bcc772): 3 slew and 41 hold buffers; incremental route stopped on DRT-1231 after 25 min; full reroute in a fresh session clean in 47 min
so-top-1,sargasso_mje,signoff,0.011,0.000,0.001,,0,5666,37457,whole sign-off run on eco-4: FAIL (25 passed; macros: early abstract; ir: VDD 2.70% VSS 3.09%; clocks: slew 122 ps at TT on two SRAM leaves; electrical: 29 slew misses)
ir-trial-1,sargasso_mje,signoff,,,,,,,,signoff --only ir on a copy of eco-4 with M8 and M9 straps 6.4 um wide (breaks the 2 um maximum width; not kept): VDD under 2%; VSS 2.33%
eco-5,sargasso_mje,eco,,,,,0,,,second ECO (flow of 2d2e01d and f8b3471): own buffers for 6 SRAM clock pins; 35 slew misses (6 resized; 12 buffers); 348 hold buffers to 10 ps; full reroute 12856 to 0 markers in 46 min; routed abstract's obstructions copied onto the bank master
flat-3,sargasso_mje,flat,0.016,,-0.010,,,,,flat timing on eco-5 and so-bank-2 netlists: func SS pass; func FF register-to-register hold -9.8 ps (scan input in the top); shift pass; across partition edges +3.5 ps hold at worst
so-top-2,sargasso_mje,signoff,0.016,0.000,-0.010,,0,5691,37457,whole sign-off run on eco-5: FAIL (27 passed; ir: VDD 2.70% VSS 3.10%; slack: hold -9.8 ps at FF on one scan path in the top); clocks; electrical and macros pass
ir-trial-2,sargasso_mje,ir,,,,,,,,analyze_power_grid (OpenROAD) on copies of eco-5 with the top grid regenerated and the instance powers and bump points of so-top-2: stock grid 2.70/3.10% (as so-top-2); M8/M9 2.0 um every 10.8 um per rail and two straps per bump 1.83/2.12%; every 7.2 um 1.58/1.89%; plus M5 every 2.16 um over the memories 1.28/1.36% (kept in afddc40); VDD/VSS
eco-test-1,sargasso_mje,eco,,,,,,,,ECO repair session alone on the fill database of eco-5: without a parasitics source the scan path jr_tdata[20] to uh_set[2] SI kept its extracted 25 fF load after a slew buffer split it (hold read +33 ps; routed -9.8 ps in so-top-2); with est::set_parasitics_src placement its load is 3.3 fF and two hold buffers go in; estimate_parasitics before read_spef stopped on EST-0104
clock-4,both,checks,,,,,,,,make clock-report on the eco-5 and so-bank-2 netlists after afddc40's script change: the top's 114 ps group is its 97 registers on pclk; on clk both levels' registers span 376.9 to 453.5 ps at SS (76.5 ps); six top SRAM clock pins counted
ir-fill-1,sargasso_mje,signoff,,,,,,,,signoff --only ir on the filled database of the top rebuilt from its floorplan on the grid of afddc40: VDD 1.27% (8.88 mV at u_bank1); VSS 1.33% (9.29 mV at u_bank0); pass
rebuild-4,sargasso_mje,route,,,,0,0,,,top from its floorplan on the grid of afddc40 (8 threads): global route no overflow; after repair setup +0.009 ns SS and hold +0.007 ns FF; 41801 cells; detailed route clean after 8 passes in 32 min
eco-6,sargasso_mje,eco,,,,,0,,,ECO of afddc40 on rebuild-4: setup +18.0 ps and hold -4.7 ps before; 6 SRAM clock buffers; 46 slew misses (6 resized; 14 buffers); 274 hold buffers; 589 nets changed; every wire rerouted clean after 5 passes in 31 min
flat-4,sargasso_mje,flat,0.023,,-0.005,,,,,flat timing on eco-6 and so-bank-2 netlists: all four sessions pass; register to register and across partition edges hold +2.9 ps at func FF (u_bank2 poison report into reply station 2); port paths -4.8 ps (reported)
clock-5,both,checks,,,,,,,,make clock-report on eco-6 and so-bank-2 netlists: clk registers of both levels 360.8 to 440.7 ps at SS (80.0 ps); pclk 97 registers at 138 ps; PASS
scan-5,sargasso_mje,checks,,,,,,,,make scan-flush-top on eco-6 netlists: 10 chains 19916 flops PASS in 106 s
nl-5,sargasso_mje,checks,,,,,,,,make netlist-latency on eco-6 netlists: lookup_cycles 11 (bound 11) PASS
xcheck-5,sargasso_mje,checks,,,,,,,,make xcheck on eco-6 and so-bank-2 netlists: PASS
checks-4,sargasso_mje,checks,,,,,,,,make sargasso_mje-checks on rebuild-4's placement: utilisation 55.8% of the spine; SLVT 0.0% of 37310 cells; floorplan PASS
so-top-3,sargasso_mje,signoff,0.020,0.000,0.005,,0,5689,37457,"whole sign-off run on eco-6: FAIL (26 passed; slack: only the stale pending hold row; electrical: 3 mask buffers 320.5 to 327.9 ps at SS; levels: the partition's GDS streamed again, so no partition power: 37.56 mW and IR 1.01/1.12% are the top alone); clocks, drc, lvs pass"
so-bank-3,mje_bank,signoff,0.022,0.000,0.005,,0,3143,23930,whole sign-off run on the partition's GDS streamed again from the database that so-bank-2 judged (equal byte for byte): SIGNOFF PASS (27 passed); figures as so-bank-2
eco-7,sargasso_mje,eco,,,,,0,,,ECO of 238a391 on rebuild-4: 9 buffers and inverters that drive pins over the slew limit on extracted figures given at least twice their drive; repair_design 38 misses (2 resized; 11 buffers); 271 hold buffers; 590 nets changed; every wire rerouted clean after 6 passes in 32 min
so-top-4,sargasso_mje,signoff,0.020,0.000,-0.009,,0,5688,37457,"whole sign-off run on eco-7: FAIL (28 passed; slack: hold -9.3 ps at FF in both modes on jr_tdata[5] to u_request_xbar/ug_set[2] SI; the ECO's hold repair timed that split net with its old wire); electrical, levels, IR 1.268/1.327% at 138.9 mW, clocks, drc, lvs pass"
flat-6,sargasso_mje,flat,0.023,,-0.009,,,,,flat timing on eco-7 and so-bank-2 netlists: func FF register-to-register hold -9.3 ps (same scan path as so-top-4): FAIL; across partition edges +1.8 ps at FF; other three sessions pass
eco-test-2,sargasso_mje,eco,,,,,,,,ECO repair session alone on rebuild-4's fill database with the source set after repair_design: jr_tdata[5] QN still read at its old 335 ps slew after repair_design split its net with wire9928
eco-8,sargasso_mje,eco,,,,,0,,,ECO of 18eceee on rebuild-4: the same 9 drivers sized up on extracted figures; placement source set before repair_design (38 misses; 2 resized; 11 buffers); 274 hold buffers; 594 nets changed; every wire rerouted clean after 5 passes in 32 min
flat-7,sargasso_mje,flat,0.023,,-0.005,,,,,flat timing on eco-8 and so-bank-3 netlists: all four sessions pass; register to register and across partition edges hold +2.5 ps at func FF (u_bank2 poison report into reply station 2); port paths -4.8 ps (reported)
so-top-5,sargasso_mje,signoff,,,,,,,,whole sign-off run on eco-8 stopped after its slack check: hold and electrical pass; slack failed only on the pending hold row under which nothing failed; run again as so-top-6 with the rows removed
clock-7,both,checks,,,,,,,,"make clock-report on eco-8 and so-bank-3 netlists: clk registers of both levels 359.5 to 440.1 ps at SS (80.6 ps), 211.7 to 266.2 ps at FF; pclk 97 registers at 138 ps SS; PASS"
scan-7,sargasso_mje,checks,,,,,,,,make scan-flush-top on eco-8 netlists: 10 chains 19916 flops PASS in 127 s
nl-7,sargasso_mje,checks,,,,,,,,make netlist-latency on eco-8 netlists: lookup_cycles 11 (bound 11) PASS
xcheck-7,sargasso_mje,checks,,,,,,,,make xcheck on eco-8 and so-bank-3 netlists: PASS
so-top-6,sargasso_mje,signoff,0.021,0.000,0.005,,0,5689,37457,"whole sign-off run on eco-8 with the pending rows removed: SIGNOFF PASS (29 passed); hold +5.3 ps FF; slew 311.9 ps worst; IR 1.268/1.327% at 138.9 mW; clocks, drc, lvs, levels pass"
stream-1,mje_bank,checks,,,,,,,,bank streamed twice from the so-bank-3 DEF 3 s apart: def2stream's streams differ at byte 22 (time stamps); rewritten without time stamps (flow/lib/gds_rewrite.py) they are equal (cmp) and equal in content to the stamped one (KLayout LayoutDiff)
eco-probe-1,mje_bank,checks,,,,,,,,scripts/eco_probe/eco_split_probe.tcl on the so-bank-3 fill database: repair_design -max_wire_length 40 split 260 nets; with the placement source all 260 are timed with their new wire (PASS); without a source all 260 keep their extracted wire (FAIL as it must)
flat-8,sargasso_mje,flat,0.0206,,0.0025,,,,,flat timing on eco-8 and so-bank-3 netlists with port budgets counted from the top's own registers and clock gates timed in shift: every path judged; all four sessions pass; ports +5.3 ps hold at FF (as so-top-6); with the old reference (PORT_REFERENCE=all) FAIL at -4.8 ps
view-1,mje_bank,views,,,,,,,,bank FF view of so-bank-3 against flat timing on eco-8: poison report into reply station 2 +8.9 ps in the view and +2.5 flat; bank outputs under 30 ps flat slack read +6.0 ps better in the view (+10.5 at most)
view-2,mje_bank,views,,,,,,,,bank FF view written with cells at the low end of their capacitance range and 35 ps clock slew (commit ab41a1f): the same path +3.6 ps; bank outputs +0.3 ps on average (-1.2 to +5.8)
units-1,sargasso_mje,synth,,,,,,,37457,scripts/unit_cells.py on the synth-4 netlist (RTL of 05f4bdf) and the eco-8 final netlist: top own logic by unit; without buffers and tie cells both give 34660 (as so-top-6)
clean-1,both,clean,,,,,,,,make -j 2 signoff from a fresh clone of 8b9caeb into an empty build folder: stopped at the bank's stream (KLayout could not tell the format of the time-stamped file's name); fixed in 1554aa0
clean-2,both,clean,,,,,,,,make -j 2 signoff SIGNOFF_FLAGS=--record from a fresh clone of 1554aa0 into an empty build folder: 122 min; every step passed except the top's electrical check (so-top-7); the top from its ECO onwards rebuilt by make after ee637d5 (so-top-8) and 8e1df83
so-bank-4,mje_bank,signoff,0.022,0.000,0.005,,0,3143,23930,clean-2: whole sign-off run --record: SIGNOFF PASS (27 passed); database and stream byte for byte as in clean-1 and with so-bank-3's figures; IR 0.29%; goals die_area_um2 10880 (at most 10881)
rel-bank-1,mje_bank,signoff,0.022,0.000,0.005,,0,3143,23930,clean-2: signoff run --release on the so-bank-4 database: SIGNOFF PASS (28 passed with the record compared)
so-top-7,sargasso_mje,signoff,0.024,0.000,0.006,,0,5698,37457,"clean-2: whole sign-off run --record on the ECO of 1554aa0: SIGNOFF FAIL (27 passed); electrical: place5200/Y 327.2 ps and place5163/Y 320.7 ps (APB mask nets, 319 ps before the reroute); IR pass at 138.97 mW; own checks of clean-2 all pass (flat hold +3.8 ps at func FF, +9.5 ps across partition edges)"
so-top-8,sargasso_mje,signoff,,,,,,,,clean-2 after ee637d5 (56 drivers sized within 5% of the limit): stopped after its first checks; electrical failed on g_row[1].u_request/_237_/Y 322.3 ps and test_mode_north_buffer/A 320.5 ps
so-top-9,sargasso_mje,signoff,0.0185,0.000,0.0068,,0,5717,37457,clean-2 with the top rebuilt by make from its ECO after 8e1df83 (80 drivers sized within 10% of the slew limit; repair_design slew margin 20: 120 buffers; 47 hold buffers; 1007 nets; full reroute clean): whole sign-off run --record: SIGNOFF PASS (28 passed); slew 297.2 ps; IR 1.268/1.327% at 138.99 mW; 34660 cells in sign-off's count
flat-9,sargasso_mje,flat,0.0185,,0.0038,,,,,"clean-2 last pass (so-top-9 netlists): every path judged, all four sessions pass; func FF hold +3.8 ps inside u_bank0, +7.5 ps across partition edges, +12.8 ps at ports; func SS setup +18.5 ps"
clock-8,both,checks,,,,,,,,"clean-2 last pass: clk registers of both levels 378.1 to 475.5 ps at SS (97.4 ps), 223.5 to 276.4 ps at FF; bank alone 35.6 ps span at SS; PASS"
scan-8,both,checks,,,,,,,,"clean-2 last pass: bank 2 chains, top 10 chains 19916 flops, all flushed: PASS"
nl-8,sargasso_mje,checks,,,,,,,,clean-2 last pass: lookup_cycles 11 (bound 11) on both levels' final netlists: PASS
xcheck-8,both,checks,,,,,,,,clean-2 last pass: four-state check on the RTL and on both final netlists: PASS
stream-2,both,checks,,,,,,,,clean-2 last pass: make stream-repeat: both levels streamed again from their DEF give the same bytes: PASS
eco-probe-2,mje_bank,checks,,,,,,,,clean-2: make eco-probe on the bank's filled database: 260 split nets timed with their new load: PASS
checks-5,both,checks,,,,,,,,"clean-2: make checks: bank 56.5% placed, top 55.8% of the spine, SLVT 0.0%, channels 5.42 um, floorplan items ok: PASS"
rel-top-1,sargasso_mje,signoff,0.0185,0.000,0.0068,,0,5717,37457,clean-2 last pass: signoff run --release on the so-top-9 database with the record compared: SIGNOFF PASS (29 passed)
ci-1,both,ci,,,,,,,,".ci/run in a fresh clone of 6bf60aa with HOME an empty folder (mktemp -d), on the idle machine: PASS in 1506 s; in each level's signoff run --only the bench build (Verilator, C++ at -j 4) took about 9 min; the runs ended at 1116 s (bank) and 1237 s (top, mutants last), then the bank to placement and the early checks ran one after the other"
clean-3,both,clean,,,,,,,,"make -j 2 signoff SIGNOFF_FLAGS=--record from a fresh clone of 51b6d8b (flow as 8e1df83 and v1.0) into an empty build folder: 120 min in one pass, exit 0; runs/signoff.csv unchanged by the record; hand-off equal to clean-2's but the SPEF *DATE lines"
so-bank-5,mje_bank,signoff,0.022,0.000,0.005,,0,3143,23930,clean-3: whole sign-off run --record: SIGNOFF PASS (27 passed); every figure as so-bank-4 but the bench's simulation time; GDS byte for byte as clean-2's
so-top-10,sargasso_mje,signoff,0.0185,0.000,0.0068,,0,5717,37457,clean-3: whole sign-off run --record: SIGNOFF PASS (28 passed); every figure as so-top-9 but the bench's simulation time; ECO and final databases and GDS byte for byte as clean-2's
flat-10,sargasso_mje,flat,0.0185,,0.0038,,,,,clean-3: make flat-timing: all four sessions pass; reports byte for byte as flat-9
clock-9,both,checks,,,,,,,,clean-3: make clock-report: PASS; reports byte for byte as clock-8
scan-9,both,checks,,,,,,,,"clean-3: make scan-flush: bank 2 chains, top 10 chains, all flushed: PASS; stimulus and response as scan-8"
nl-9,sargasso_mje,checks,,,,,,,,clean-3: make netlist-latency: lookup_cycles 11 (bound 11): PASS
xcheck-9,both,checks,,,,,,,,clean-3: make xcheck on the RTL and both final netlists: PASS
stream-3,both,checks,,,,,,,,clean-3: make stream-repeat: both levels give the same bytes: PASS
eco-probe-3,mje_bank,checks,,,,,,,,clean-3: make eco-probe: 260 split nets timed with their new load: PASS
checks-6,both,checks,,,,,,,,clean-3: make checks: as checks-5 (SLVT 0.0% of 22038 and 37418 cells; floorplan items ok): PASS
rel-bank-2,mje_bank,signoff,0.022,0.000,0.005,,0,3143,23930,clean-3: signoff run --release -j 6 on the so-bank-5 database: SIGNOFF PASS (28 passed with the record compared)
rel-top-2,sargasso_mje,signoff,0.0185,0.000,0.0068,,0,5717,37457,clean-3: signoff run --release -j 8 beside rel-bank-2 on the so-top-10 database: SIGNOFF PASS (29 passed with the record compared)
ci-2,both,ci,,,,,,,,".ci/run in a fresh clone of 22ce3af (test script of f60935a: each level's flow checks follow its own signoff run --only) with HOME an empty folder, on the idle machine: PASS in 1307 s; signoff runs ended at 1097 s (bank) and 1208 s (top)"
handoff-1,both,handoff,,,,,,,,"make handoff with the SPEF copies given an empty *DATE line, run in the clean-2 and clean-3 builds (nothing rebuilt): the two SHA256SUMS lists of 30 files are equal; sta reads the copied bank SPEF with the same annotation as the build's (1 unannotated driver, test_mode)"
ci-3,both,ci,,,,,,,,".ci/run in a fresh clone of 3919cce with HOME an empty folder: PASS in 1282 s"
model-1,both,model,,,,,,,,"make model at c88eabc with Rumur 2025.02.02, 2 threads each: update_order 297447 states, 16062138 rules, 145 s; bank_pipeline 1233339 states, 8262752 rules, 43 s; both No error found; PASS"
model-fault-1,mje_bank,model,,,,,,,,"make model-faults: three bank_pipeline copies with one bypass removed each stop on their named assertion: write after read (update fills another way than sequential order, 225979 states), write buffer (same, 102492), write after read for lookups only (lookup reply is not the newest mapping, 358411); PASS"
model-fault-bad-1,mje_bank,model,,,,,,,,"make model-faults with empty patches: the copy equals the model, 1233339 states and no error found, so the target fails as it must; FAIL"
slvt-1,both,final,,,,,,,,"make slvt-final on the clean-3 build (final netlists): bank 7 SLVT of 23147 cells (0.03%), top 34 of 42307 (0.08%), whole design with four bank copies 62 of 134895 (0.05%); limit 32%; PASS. With --max-pct 0.04 the top and the whole design FAIL as they must"
hsdc-1,both,handoff,,,,,,,,"make handoff-sdc-check on the clean-3 build: resolved hand-off SDCs in plain sta with the kit's Liberty (clock-gate condition removed as sign-off reads it), hand-off netlist and SPEF give sign-off's worst setup and hold to 1 fs at SS and FF in both modes of both levels; all 18 reference pins equal sign-off's; PASS"
hsdc-tt-1,both,handoff,,,,,,,,"the same check at TT: PASS"
hsdc-kit-1,both,handoff,,,,,,,,"the check with the kit's sequential Liberty as delivered: shift mode leaves 1388 bank and 1797 top endpoints unconstrained and reads hold 12.0 ps (bank) and 4.9 ps (top) better than sign-off at SS; FAIL, as recorded in the integration notes"
hsdc-bad-1,both,handoff,,,,,,,,"make handoff-sdc-check-bad: the bank's FF file resolved with the SS pin (+5.2 ps setup against sign-off) and the top's SS file without reference pins (-275 ps setup) FAIL, the good files PASS"
handoff-2,both,handoff,,,,,,,,"make handoff with resolved SDCs (12 files in place of 4) in a copy of the clean-3 build: 38 files, list committed as runs/handoff/SHA256SUMS; every file but the SDCs has clean-3's checksum; run again it prints HANDOFF equal to the release list"
handoff-bad-1,both,handoff,,,,,,,,"make handoff against a copy of the list with one checksum changed: prints the differing line and fails, as it must"
clean-4,both,clean,,,,,,,,"make -j 2 signoff SIGNOFF_FLAGS=--record in a fresh clone of b73fafc (release 1.0.2) beside the locked limits, build/ linked to an empty folder: 143 min (machine shared with an ECO, a function run and CI), exit 0; both levels SIGNOFF PASS with the lock judged, every own check PASS, hand-off equal to runs/handoff/SHA256SUMS; runs/signoff.csv unchanged; final databases, netlists and GDS byte for byte clean-3's"
so-bank-6,mje_bank,signoff,0.022,0.000,0.005,,0,3143,23930,"clean-4: whole sign-off run --record: SIGNOFF PASS (28 passed, lock judged: pass); every figure as so-bank-5 but the bench's simulation time"
so-top-11,sargasso_mje,signoff,0.0185,0.000,0.0068,,0,5717,37457,"clean-4: whole sign-off run --record: SIGNOFF PASS (29 passed, lock judged: pass); every figure as so-top-10 but the bench's simulation time"
flat-11,sargasso_mje,flat,0.0185,,0.0038,,,,,clean-4: make flat-timing: all four sessions pass; reports byte for byte as flat-10
clock-10,both,checks,,,,,,,,clean-4: make clock-report: PASS; reports byte for byte as clock-9
scan-10,both,checks,,,,,,,,"clean-4: make scan-flush: bank 3417 flops on 2 chains, top 19916 on 10 chains, all flushed: PASS"
nl-10,sargasso_mje,checks,,,,,,,,clean-4: make netlist-latency: lookup_cycles 11 (bound 11): PASS
xcheck-10,both,checks,,,,,,,,clean-4: make xcheck on the RTL and both final netlists: PASS
stream-4,both,checks,,,,,,,,clean-4: make stream-repeat: both levels give the same bytes: PASS
eco-probe-4,mje_bank,checks,,,,,,,,clean-4: make eco-probe: 260 split nets timed with their new load: PASS
checks-7,both,checks,,,,,,,,"clean-4: make checks: SLVT 0.00% of 22038 and 37418 placed cells; utilisation and floorplan items ok: PASS"
slvt-2,both,final,,,,,,,,"clean-4: make slvt-final: bank 0.03%, top 0.08%, whole design 0.05% (62 of 134895): PASS"
hsdc-2,both,handoff,,,,,,,,"clean-4: make handoff-sdc-check: sign-off's worst setup and hold to 1 fs at SS and FF in both modes of both levels, 18 pins equal: PASS"
handoff-3,both,handoff,,,,,,,,"clean-4: make handoff: 38 files, HANDOFF equal to the release list runs/handoff/SHA256SUMS"
eco-fn-1,sargasso_mje,function,,,,,,,,"signoff run signoff/sargasso_mje_counters.toml --only lock,design,bench,coverage,mutants -j 4 on the release 1.1 patched copies: PASS; 12 bench runs, lines 99.255%, branches 99.149%, mutants 29 of 30 and 19 of 20 (the survivors of so-top-10, outside the register block); 4177 s"
ci-4,both,ci,,,,,,,,".ci/run in a fresh clone of 3b63b2b with HOME an empty folder, the patched top's function groups in place of the released top's: PASS in 3165 s, beside clean-4 and a layout ECO on the same machine (the patched top's mutants ended at 3099 s)"
rel-bank-3,mje_bank,release,,,,,,,,"clean-4: signoff run signoff/mje_bank.toml --release -j 6, beside rel-top-3: SIGNOFF PASS (29 passed), nothing open"
rel-top-3,sargasso_mje,release,,,,,,,,"clean-4: signoff run signoff/sargasso_mje.toml --release -j 8, beside rel-bank-3: SIGNOFF PASS (30 passed), nothing open"
clean-5,both,clean,,,,,,,,"make -j 3 signoff SIGNOFF_FLAGS=--record in a fresh clone of 3415895 on a new machine beside the locked limits, build/ linked to an empty folder (fast-forwarded during the run up to 45f14b2, commits that change only the 1.1 ECO's rules and scripts and add check variables with the same defaults): 173 min beside the 1.1 ECO, exit 0; both levels SIGNOFF PASS with the lock judged, every own check passes, hand-off equal to runs/handoff/SHA256SUMS (38 files), runs/signoff.csv unchanged"
so-bank-7,mje_bank,signoff,0.022,0.000,0.005,,0,3143,23930,"clean-5: whole sign-off run --record: SIGNOFF PASS (28 passed, lock judged: pass); runs/signoff.csv unchanged"
so-top-12,sargasso_mje,signoff,0.0185,0.000,0.0068,,0,5717,37457,"clean-5: whole sign-off run --record: SIGNOFF PASS (29 passed, lock judged: pass); runs/signoff.csv unchanged"
handoff-4,both,handoff,,,,,,,,"clean-5: make handoff: 38 files, HANDOFF equal to the release list runs/handoff/SHA256SUMS; make handoff-sdc-check: HANDOFF_SDC PASS"
eco-counters-place-5,sargasso_mje,eco,,,,,,,,"release 1.1 place stage with a repair on global-route parasitics (commits f5ca846, 424edbc): the global route routed only the 2028 nets without wires and read hold -41.5 ps at SS; with the wires taken up first it read -56.8 ps at SS (placement +25.0 ps) and repair_design stopped on EST-0104; put back (45f14b2)"
eco-counters-make-1,sargasso_mje,eco,0.0258,0.000,0.0052,,0,,,"clean-5 clone, make eco-counters on 14 threads from 02:03 to 04:50, exit 0: 291 registers matched, 1933 cone cells in, 950 out, 14345 points equal; first full reroute clean after 15 passes in 75 min (-124.3 ps setup, -30.2 ps hold, 103 slew misses); vt swaps alone left hold -30.2; release ECO (51 slew, 16 hold buffers, 456 nets) routed on kept wiring: one DRT-1231 stop, then clean after 13 passes in 67 min; third round 3 vt swaps; final +25.8 ps setup SS, +5.2 ps hold FF, 5 slew misses (worst 450.8 ps); 2237 added, 950 removed, 15 resized, 4 moved, 29002 nets with new wiring"
xcheck-eco-1,sargasso_mje,checks,,,,,,,,"clean-5 clone: make xcheck XCHECK_RTL=build/eco_counters/rtl (the patched RTL): XCHECK PASS"
eco-checks-1,sargasso_mje,checks,0.0221,,0.0038,,,,,"clean-5 clone: make eco-counters-checks on the ECO netlist: scan flush PASS, flat timing 4 sessions PASS (func SS +22.1 ps setup, FF hold +3.8 ps in u_bank0, +6.4 ps across edges), clock report PASS, netlist latency 11 (bound 11) PASS with the patched bench, SLVT 0.11% top 0.06% whole PASS, xcheck patched RTL and both netlists PASS"
eco-handoff-1,sargasso_mje,handoff,,,,,,,,"clean-5 clone: make eco-counters-handoff: 23 files of the changed top with SHA256SUMS (runs/eco_counters/SHA256SUMS); make eco-counters-image: runs/eco_counters_route.png"
so-eco-1,sargasso_mje,signoff,,,,,,,,"clean-5 clone: signoff run signoff/sargasso_mje_counters.toml -j 14 --record from 04:50: electrical FAIL (5 slew pins), clocks FAIL (3 clock pins at 145.85 ps at TT, limit 60, one leaf in u_evict_merge); lock, rebuilt, design, placement, size, structure, equiv, parasitics, slack, corners, crossings, grid, frozen, lvs, constrained, exceptions, sdc, bench, power, coverage PASS; still running at 05:36, verdict not recorded"
eco-base-1,sargasso_mje,final,,,,,,,,"new machine, /work/main at 2dc8bc1 (release flow unchanged since 3415895): make -j 3 sargasso_mje-final sargasso_mje-views mje_bank-abstract for the ECO, 16:55 to 20:40 (225 min, beside the trials below), exit 0; top final.odb MD5 f3caacdb as in clean-3 to clean-5"
drain-probe-1,sargasso_mje,function,,,,,,,,"scratch Verilator model of the RTL outside the repository (no test added), time from an update's acceptance to its record leaving the eviction merge: depth 16 random pages 95 cycles with the sink ready, 356 with a stall, 464 with one dirty-count file, clears and stalls swept; depth 7 371; against the derived bound of 515 cycles at depth 7 (interface, registers); a flush during a stall took 616 at depth 7, so the bound is stated with no lookup or flush"
sb-trial-1,mje_bank,eco,,,,,,,,"flow/eco_counters/slew_buffer.tcl on a copy of the bank's route.odb with three listed register-driven nets and one unknown name: 3 BUFx4 added beside their drivers (1.5 um displacement in all), unknown name left; route_retry.tcl on 4 threads: try 1 stopped on DRT-1231 at u_host_queue/entries[186] SE (an untouched pin), try 2 with that cell taken up clean (0 violations)"
cs-trial-1,sargasso_mje,checks,,,,,,,,"flow/eco_counters/clock_slew.tcl (sinks only, TT, limit 60 ps): released top 6,256 pins, worst 44.73 ps (sign-off so-top-9 44.7 ps), exit 0; released bank 3,417 pins, 40.29 ps, exit 0; bank with leaf buffer clkbuf_leaf_10_u_gc_queue/gated_clk cut from BUFx8 to BUFx2: 20 pins over, worst 62.75 ps, exit 4. A first version that also counted the tree's buffer inputs read 95.72 ps on the released top (leaf buffers on the register trunk) and was narrowed to sign-off's count"
eco-counters-make-2,sargasso_mje,route,,,,,,,,"make eco-counters on eco-base-1 from 20:32: netlist and place as in make-1 (95 repair cells, 4 resized); route_full kept 301 clock nets but the place stage had taken up 227 clock nets of neighbour cells, the u_evict_merge leaf of so-eco-1 among them; stopped at 20:45 in the route, place.tcl changed to keep neighbours' clock wiring"
eco-counters-make-3,sargasso_mje,route,,,,,,,,"make eco-counters on eco-base-1 from 20:46, commit ebf0572: place as make-1 (95 repair cells, 4 resized), 9,670 nets to route again; route_full: 34,271 signal wires taken up, 528 clock nets keep their wiring; markers 16,188, 2,209, 1,352, 306, 158, 107, 29, 17, 13 after nine passes (100 min); still routing at 22:33, stopped with the working period: no routed result"
