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
