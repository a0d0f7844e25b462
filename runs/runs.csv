run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,util_pct,cells,commit,note
000,regbank_slice,synth,,,,,,3564.1,,10055,005a453,first synthesis for area at TEMPS_PER_LANE 8; 8186 cells at 4 and 12200 at 12; set to 12
001,regbank_slice,synth,-19,,,,,4077.2,,11905,59ae628,first synthesis; layout estimate; pass chain_in to chain_out over its bound
002,regbank_decoder,synth,-81,,,,,1851.7,,7508,59ae628,first synthesis; layout estimate; tree depth taken off the broadcast outputs
003,regbank_decoder,synth,4,,,,,1822.7,,7347,59ae628,clock latency 0 in synthesis so port budgets count from the registers
004,regbank_slice,place,-15.80,-408.08,12.48,,,4584,62,,59ae628,chain pass bound lost the setup uncertainty; SLVT port buffers
005,regbank_slice,place,4.75,0,12.64,,,4569.6,62,,59ae628,chain bound adds the uncertainty; LVT port buffers
006,regbank_decoder,floorplan,,,,,,,,,59ae628,failed: uniform macro below the core; then no row pitch after 14 um row cut
007,regbank_decoder,place,33.91,0,7.85,,,2008,57,7464,59ae628,width 36.72 um; south band 1.89 um; row pieces down to 10 um
008,regbank_slice,pdn,,,,,,,,,59ae628,grid drop estimate 0.27% of 0.7 V at the bank macros; M5 pitch 5.4 um
009,regbank_slice,pdn,,,,,,,,,59ae628,M5 pitch 2.7 um; drop estimate 0.11% slice and 0.14% decoder
010,regbank_slice,global route,-30.92,-219.11,,0,,,,,59ae628,scratch look at the placed slice; forwarding and pass paths
011,regbank_slice,global route,-10.24,-44.37,,0,,,,,59ae628,scratch look after repeaters over 40 um and setup repair to 60 ps
012,regbank_slice,place,22.99,0,12.35,,,4599,62,14615,59ae628,repeaters over 40 um; macro gaps; north pins off the macros
013,regbank_decoder,place,33.79,0,7.87,,,2015,62,7549,59ae628,width 34.128 um; north pins off the clause buffer
014,regbank_slice,global route,-69.13,-741.75,,0,,,,,59ae628,scratch look at run 012; forwarding and bank write enable paths
015,regbank_decoder,global route,33.39,0,,0,,,,,59ae628,scratch look at run 013; last pass still short over the upper clause buffer
016,regbank_slice,global route,-42.59,-131.58,,0,,,,,59ae628,scratch look with repeaters over 80 um
017,regbank_slice,global route,-13.68,-66.97,,0,,,,,59ae628,scratch look with no length repeaters; return passes
018,regbank_slice,sign-off lock and design,,,,,,,,,59ae628,lock and design passed
019,regbank_decoder,sign-off lock and design,,,,,,,,,59ae628,lock and design passed
020,regbank,synth,130,0,,,,1235.2,,8534,59ae628,partitions as black boxes by a local copy of the synthesis script with a black-box option
021,regbank,grid drop,,,,,,,,,59ae628,grid only; 52.5 mW of macros: VDD 0.33% VSS 0.58% of 0.7 V at the decoder; 1.16% at 100 mW
022,regbank,place,-150.26,-1314.52,9.39,,,1739,35.2,12584,59ae628,density 0.45 and scan_en half a cycle; return station spread west; scan_en into partitions -250 at 0.70
023,regbank,place,15.26,0,9.35,,,1657,33.5,11553,59ae628,density 0.70 and scan_en a tenth of a cycle in the flow; on views of runs 030 and 031; trips: broadcast to slice 3 slack 524 ps; return to slice 0 462 ps
024,regbank,floorplan check,,,,,,,,,59ae628,tests/cases/floorplan_top_bad.def fails 6 of 12 rules as meant; the placed top passes 11 and its chains are not stitched
030,regbank_slice,place,20.99,0,12.34,,,4588,62,13956,59ae628,final flow: no length repeaters; setup repair to 60 ps; SLVT 10.5% of cells
031,regbank_decoder,place,33.85,0,7.87,,,2012,62,7465,59ae628,final flow; SLVT 13.6% of cells
032,regbank_slice,global route,-13.68,-66.97,,0,,,,,59ae628,scratch look at run 030; return passes only
033,regbank_decoder,global route,33.59,0,,0,,,,,59ae628,scratch look at run 031
034,regbank_slice,early sign-off,,,,,,,,13956,59ae628,on run 030's DEF: lock placement exceptions constrained sdc passed; rest not run
035,regbank_decoder,early sign-off,,,,,,,,7465,59ae628,on run 031's DEF: lock placement exceptions constrained sdc passed; rest not run
080,regbank,bench,,,,,,,,,dc77bf1,7 of 12 runs pass in Verilator; the model drops a register cleared at the replay edge
081,regbank,bench,,,,,,,,,dc77bf1,model fixed and beats from E0+K+4; sign-off lock design bench pass; 12 of 12 in the simulator and 72 of 72 at six more seeds
082,regbank,coverage and mutants,,,,,,,,,dc77bf1,bench of run 081; lines 541 of 541; branches 152 of 154; mutants 27 of 30 and 19 of 20; 47 s and 183 s
083,regbank,coverage and mutants,,,,,,,,,dc77bf1,new tests; lines 541 of 541; branches 153 of 154; mutants 29 of 30 and 19 of 20; 56 s and 200 s
084,regbank,mutants,,,,,,,,,dc77bf1,bench of run 081 at draws 2 and 3: 28 and 27 of 30; 19 and 19 of 20
085,regbank,mutants,,,,,,,,,dc77bf1,new tests at draws 2 and 3: 29 and 30 of 30; 19 and 20 of 20; survivors left change no output
086,regbank,four-state check,,,,,,,,,dc77bf1,RTL from an unknown start; no unknown control output at 37059 samples
087,regbank,four-state check case,,,,,,,,,dc77bf1,xcheck_short_reset.sv fails as meant with unknown AHB and core outputs
088,regbank_decoder,coverage and mutants,,,,,,,,,dc77bf1,through the top's bench; lines 227 of 227; branches 54 of 54; mutants 27 then 28 of 30 and 16 then 18 of 20 with the conflict and load tests
089,regbank_slice,coverage and mutants,,,,,,,,,dc77bf1,through the top's bench; lines 152 of 152; branches 44 of 44; mutants 29 of 30 and 19 of 20; both survivors change no output
090,regbank_slice,scan shift,,,,,,,,17030,dc77bf1,final netlist; 4 chains of 732 733 733 733 flops return the pattern; SLVT 10.3% of cells
091,regbank_decoder,scan shift,,,,,,,,8391,dc77bf1,final netlist; 4 chains of 433 434 433 434 flops return the pattern; SLVT 13.0% of cells
092,regbank,scan shift,,,,,,,,14252,dc77bf1,final netlist with the partitions' own; 24 chains and 15883 flops pass; SLVT 4.2% of the top and 9.6% of the block's 90763 cells
093,regbank_decoder,scan cases,,,,,,,,,dc77bf1,cut link and dropped flop fail in trace and simulation; slvt_share_heavy.v fails at 37.5%
040,regbank_slice,global route,-24.68,-282.8,8.12,3569,,,,,59ae628,scratch on run 030; M1 to M6 derated 25%; M6 over the middle macros full; return passes lost their input buffers
041,regbank_slice,detailed route,,,,33,1748,,,,59ae628,scratch; 11 west M6 pins inside a strap first (DRT-0073); 1003 of the markers on M4 at the east pin edge of the middle macros
042,regbank_slice,detailed route,,,,46,1,,,,59ae628,scratch; M5 strips over the macro pin edges; M1 corner spacing at an HB4xp67 input pin left
043,regbank_slice,finish,7.70,0,9.25,,3,4914,66,,b7480c2,first pass to GDS and views through make; M1 corner spacing at three HB4xp67 pins; one slew over its limit
044,regbank_slice,sign-off,6.5,,8.6,,3,2627,,11877,b7480c2,FAIL: routing 3 M1 markers; electrical 1 slew; bench list without the new bench files; record missing; slack clocks drc lvs passed
045,regbank_decoder,finish,4.85,0,8.05,0,0,2085,64,,b7480c2,first pass to GDS and views through make
046,regbank_slice,finish,6.18,0,8.99,18,0,4853,65,17025,40e60c7,signals M1 to M6; HB4xp67 kept from hold repair; macro clock leaves fed a level higher
047,regbank_slice,sign-off,6.76,,8.38,,0,2566,,11877,40e60c7,FAIL: ir 0.40% of 0.3%; 26 checks passed; bench and mutants passed; 70.2 mW of which 59.4 in the macros
048,regbank_decoder,finish,4.20,0,8.31,0,0,2075,64,8367,40e60c7,signals M1 to M6
049,regbank_decoder,sign-off,10.88,,7.99,,0,1238,,6556,40e60c7,FAIL: structure 9 unread ret_ctrl bits; ir 0.72% at the uniform macro; drc V0.M1.AUX.3 once where an M1 signal wire meets a cell pin
050,regbank_decoder,finish,4.91,0,8.31,0,0,2073,64,8337,40e60c7,signals M2 to M6 so that no signal wire runs on M1
051,regbank_decoder,sign-off,8.44,,7.97,,0,1236,,6556,40e60c7,FAIL: ir 0.72% at the uniform macro only; 26 checks passed; drc clean with signals from M2
052,regbank_slice,finish,7.33,0,8.72,0,0,4880,66,17062,40e60c7,signals M2 to M6; repair reads its constraints on extracted wires and looks at slew again after routing
053,regbank_slice,sign-off,8.03,,8.16,,0,2593,,11877,40e60c7,OPEN: ir 0.40% of 0.3% listed in signoff/pending; 26 checks passed; 70.4 mW; latency 0.200 ns; skew 0.021 ns
054,regbank_decoder,finish,4.91,0,8.31,0,0,2073,64,8337,40e60c7,final scripts; the second slew look after routing changed nothing
055,regbank_decoder,sign-off,8.44,,7.97,,0,1236,,6556,40e60c7,OPEN: ir 0.72% of 0.3% listed in signoff/pending; 26 checks passed; 26.8 mW; latency 0.132 ns; skew 0.017 ns
100,regbank_decoder,finish,1.14,0,1.04,,0,2071,64,8309,a25ea5e,scratch build with the new flow/pdn.tcl: macro M5 pairs of 0.216 um at 1.8 um and straps over the row ends beside the macros; setup and hold read at the slow and fast corners
101,regbank_decoder,sign-off,1.61,,1.54,,0,,,,a25ea5e,PARTIAL on run 100 (power ir slack routing drc only): ir 0.215% VDD and 0.230% VSS of 0.3%; 26.7 mW
102,regbank_slice,finish,-0.92,-0.92,-0.58,,0,4879,66,17286,a25ea5e,scratch build with the new flow/pdn.tcl; flow report 0.92 ps short on feedthrough ret_in_data[223] to ret_out_data[95] and 0.58 ps short in hold at u_write.return_data[41]
103,regbank_slice,sign-off,0.99,,0.45,,0,,,,a25ea5e,PARTIAL on run 102 (power ir slack routing drc only): ir 0.222% VDD and 0.227% VSS of 0.3%; 70.4 mW; setup and hold met with under 1 ps
060,regbank,place,-20.30,-113.39,7.98,,,,,,721a119,chains stitched by location 780 780 780 and 85 flops; 606 port buffers; tied partition pins in pairs from the north strip
061,regbank,cts,8.93,0,3.26,,,,,,721a119,hand-built trunk on the routed partition views of 00:43; flat latency middles 305 to 334 ps at SS; partitions moved for hold on abutting ports
062,regbank,global route,31.94,0,4.57,0,,,,,721a119,signals M2 to M7; tied channel nets on M5 to M7
063,regbank,final,,,,,0,1937,,15032,721a119,fill; GDS merged with both partitions; netlist SPEF LEF and three Liberty views; abstract copies with M3 to M6 obstructions held to the outline
064,regbank,flat timing,62.8,,0.4,,,,,,721a119,both modes at SS and FF; worst hold u_decoder/fill_data at FF; tests/cases/flat_timing_fast_clock.sdc fails as meant
065,regbank,clock flat,,,,,,,,,721a119,core_clk insertion 335.0 ps skew 86.4 ps at SS; 206.3 and 59.3 at FF; tests/cases/clock_flat_slow_tree.sdc fails as meant
066,regbank,sign-off subset,51.1,,2.1,,0,1908,,,721a119,FAIL: parasitics and port_buffers on the 2780 ports that abut partition pins; slack clocks routing placement grid macros sdc constrained exceptions corners passed
067,regbank,sign-off,51.1,,2.1,,0,1908,,15032,acef356,FAIL: structure (38 ignored AHB inputs; listed since) crossings ir 3.02% parasitics port_buffers record; 23 passed incl. slack clocks drc lvs bench coverage mutants gatesim equiv rtl; levels open
110,regbank,crossings probe,,,,,,,,,ebcc770,reset/core_rst_n fails through the OA222 third term of the bypass mux; with C1 held at 0 as a probe the reset entry passes with 2 crossings; shift entry passes with core_rst_n alone
111,regbank_decoder,sign-off,1.6,,2.1,,0,,,6549,ebcc770,grid of run 100: every check passes but the two stale drop rows and record; chain_in meets setup and hold by under 2.1 ps
112,regbank_slice,route,-0.22,,10.5,0,0,,,,ebcc770,pass buffers held through global route; a jog buffer in each of 384 passes overflowed global routing (GRT-0116)
113,regbank_slice,route,-215.6,,10.4,0,0,,,,ebcc770,pass bound without clock latency keeps the reference arrival in the input delay; worst pass 83 ps of buffer and wire
114,regbank_slice,sign-off,-0.2,,19.9,0,0,2775,,,8431070,"pins interleaved by quad and bound with 1.05 L; only ret_in_data[402] to ret_out_data[274] misses, 0.2 ps; drop 0.228% and 0.233%; 58.5 mW"
115,regbank,global route,12.5,,8.3,5516,,,,,8431070,south strip and west column; repair put 1635 crosstalk buffers and 1293 hold cells on the port nets and overflowed the strip
116,regbank,route,12.5,,8.3,0,126,,,,8431070,port nets held and hold padded to 2 ps on global routes; 100 spacing faults at the south pins against the abstract obstruction and M6 faults at the decoder's west pins
117,regbank_decoder,finish,-1.51,,-2.94,0,0,,,,b27b5a4,chain_in hold -2.94 ps after the ECO and bcast_out launch setup -1.51 ps in two builds; budgets moved 20 and 10 ps
118,regbank_slice,finish,8.23,,11.43,0,0,,,,41e0327,pass budget 125 ps and macro leaf delay; decoder +3.50 and +9.95 ps with nine macro delay buffers
119,regbank,route,12.5,,8.3,0,0,,,,025ac5b,abstract band and M6 strap offset: no router violation; flat setup +47.7 and hold +8.8 ps; insertion 327.6 ps and skew 72.0 ps at SS
120,regbank_decoder,sign-off,4.6,,9.6,0,0,1275.2,,6715,6d11c49,SIGNOFF PASS; drop 0.215% VDD 0.199% VSS; 22.3 mW; recorded
121,regbank_slice,sign-off,6.5,,11.3,0,0,2805.8,,11870,6d11c49,SIGNOFF PASS; drop 0.218% VDD 0.203% VSS; 58.9 mW; recorded
122,regbank,sign-off,48.3,,8.6,0,0,2074.1,,16333,fa7cca7,FAIL on drc alone: 3952 M4.W.3 markers on the register files' M4 bars (tool row); crossings parasitics port buffers ir 1.17%/1.50% levels pass; 266.7 mW; recorded
123,all,clean make signoff,,,,,,,,,791de9e,"fresh clone and empty build: both partitions SIGNOFF PASS with record passing and layouts equal to runs 120 and 121 byte for byte; the top was placed on the partitions' placed views, because the routed ones did not exist when make started, and its global route overflowed (GRT-0116)"
124,all,clean make signoff,48.3,,8.6,0,0,,,98958,6d42c61,"fresh clone and empty build in 2286 s: slice and decoder SIGNOFF PASS with record passing; top SIGNOFF OPEN on the drc tool row alone; every layout equal byte for byte to runs 119 to 121; all own checks pass but utilization, which read the placed views (fixed in 2960352 and passed in the same build)"
125,all,make handoff,,,,,,,,,6d42c61,in the clean checkout of run 124: every view of the three levels built and every stand-alone SDC passes its plain STA check in both modes at SS and FF
126,regbank_slice,sign-off --release,6.5,,11.3,0,0,,,,6d42c61,SIGNOFF PASS with the release bars in the clean checkout of run 124
127,regbank_decoder,sign-off --release,4.6,,9.6,0,0,,,,6d42c61,SIGNOFF PASS with the release bars in the clean checkout of run 124
128,all,rebuild and slice sign-off,-5.4,,,0,0,2729.9,,,3a3c3f2,gated macro clocks at every level; slice FAIL on the bcast_in[205] pass (wire led round a full M6 track) at 32.0 mW; top route -10.6 ps at the return stations; flat skew 82.4 ps and slice spread 40.3 ps
129,regbank_slice,sign-off,12.2,,10.4,0,0,2715.2,,,f67ede4,FAIL on clocks alone: 7 clock pins of one temporary's gate at 62.3 ps against 60 ps at TT; 31.94 mW; drop 0.265%
130,regbank_decoder,sign-off,1.4,,11.1,0,0,1270.1,,8850,668a40a,SIGNOFF PASS; drop 0.155% VDD 0.161% VSS; 17.26 mW; recorded
131,regbank_slice,sign-off,10.2,,10.4,0,0,2715.4,,17657,a496410,SIGNOFF PASS; drop 0.265% VDD 0.190% VSS; 31.94 mW; recorded
132,regbank,sign-off,36.5,,8.6,0,0,2063.9,,16281,991ff9b,OPEN on the drc tool row alone: 4165 M4.W.3 markers all on register file M4 pins; drop 0.64%/1.01%; 153.95 mW; recorded
133,regbank,flat timing and clock,40.8,,3.8,,,,,95759,991ff9b,setup at SS and hold at FF across the levels; insertion 336.9 ps; skew 99.9 ps; spread top 22.8 decoder 16.5 slices 58.0 ps
134,all,clean make signoff,36.5,,8.6,0,0,,,95759,2c2179e,fresh clone and empty build in 2075 s: slice and decoder SIGNOFF PASS with record passing; top SIGNOFF OPEN on the drc tool row alone; every layout equal byte for byte to runs 130 to 132; every own check passes
135,regbank_slice,sign-off --release,10.2,,10.4,0,0,,,,2c2179e,SIGNOFF PASS with the release bars in the clean checkout of run 134
136,regbank_decoder,sign-off --release,1.4,,11.1,0,0,,,,2c2179e,SIGNOFF PASS with the release bars in the clean checkout of run 134
137,all,make handoff,,,,,,,,,2c2179e,in the clean checkout of run 134: every view of the three levels built and every stand-alone SDC passes its plain STA check in both modes at SS and FF
138,regbank,sign-off drc alone,,,,,4165,,,,909dffb,the release 1.1 top layout with the current sign-off command: the same 4165 M4.W.3 markers on the register files' M4 bars; the tool row stays
139,regbank_slice,tree stage trials,,,,,,,,,909dffb,seven tree settings on the placed slice in build/scratch: sink clusters of 20 um and a 45 ps sink slew aim give 337 clock buffers and a 17.4 ps register window on M3-estimated wires against 29.0 ps; -no_timing and repair_clock_tree no better
140,regbank_slice,views,,,,,,,,,1053176,subtrees below every clock gate: routed spread 24.1 ps (58.1 ps in release 1.1) and largest clock slew 38.3 ps at SS; macros 4 to 14 ps before the register window's middle; decoder spread 20.5 ps
141,regbank_slice,sign-off slack power ir,7.7,,10.9,,,,,18005,1053176,ECO sets each macro clock on extracted wires: slice spread 19.9 ps; 32.46 mW; drop 0.225%; decoder setup +9.3 ps hold +10.1 ps 17.43 mW drop 0.148%; no clock pin split for slew
142,regbank,flat clock,,,,,,,,,1053176,top balance stopping at 7 ps: flat skew 79.4 ps; u_slice0 12.5 ps past the balance target; trunk spread 21.5 ps
143,regbank,flat timing and clock,34.9,,9.2,,,,,,1053176,top trims each group to the target: flat skew 69.9 ps at SS (42.4 at FF); insertion 324.6 ps; spread top 12.1 decoder 20.5 slices 19.9 trunk 13.7 ps; both modes pass
144,regbank_slice,sign-off,7.7,,10.9,0,0,2790.3,,18005,a8df556,SIGNOFF PASS; 32.46 mW; drop 0.224%/0.225%; clock slew 26.3 ps at TT; mutants 30 of 30 and 19 of 20 with bank_read_enable[2] caught by the enable checker; recorded
145,regbank_decoder,sign-off,9.3,,10.1,0,0,1272.5,,8775,6aed669,SIGNOFF PASS; 17.43 mW; drop 0.148%/0.136%; chain_in setup +9.3 ps; recorded
146,regbank,sign-off,,,,,,,,,6aed669,SIGNOFF FAIL: the GDS was older than the database (flat timing had rebuilt the top's layout without it) and the enable checker did not build in the top's flattened mutant run; the checker leaves the top's extra bench and the GDS is streamed again
147,regbank,sign-off,34.2,,8.7,0,4229,2070.7,,16239,72d8d5a,OPEN on the drc tool row alone: 4229 M4.W.3 markers all on register file M4 pins (make check-macro-pads); 156.26 mW; drop 0.651%/1.044%; mutants 29 of 30 and 19 of 20; recorded
148,all,clean make signoff,34.2,,8.7,0,4229,,,97034,a68b866,fresh clone and empty build in 2116 s: slice and decoder SIGNOFF PASS with record passing; top SIGNOFF OPEN on the drc tool row alone; every DEF equal byte for byte to runs 144 145 and 147; every own check passes; SLVT 4.9%
149,regbank_slice,sign-off --release,7.7,,10.9,0,0,,,,a68b866,SIGNOFF PASS with the release bars in the clean checkout of run 148
150,regbank_decoder,sign-off --release,9.3,,10.1,0,0,,,,a68b866,SIGNOFF PASS with the release bars in the clean checkout of run 148
151,all,make handoff,,,,,,,,,a68b866,in the clean checkout of run 148: every view of the three levels built and every stand-alone SDC passes its plain STA check in both modes at SS and FF
152,regbank_eco1,sign-off,40.3,,2.7,0,4245,2093.6,,16445,9aa6a4b,SIGNOFF FAIL: cones copied from the new netlist (206 cells added); nets_rerouted 925 over its goal of 300 as the router moved 665 untouched nets; levels failed as make had streamed the partitions' GDS again; drc tool row
153,regbank_eco1,flat clock,,,,,,,,,9aa6a4b,build of run 152: top spread 20.4 ps over its 15 ps share; skew 75.5 ps; insertion 331.7 ps; every clock 7 to 8 ps later as the router had moved the trunk's wires
154,regbank_eco1,flat clock,,,,,,,,,b37e5cc,trial: untouched nets held as special during the route; cones still copied with their long nets on M6 and M7 beside the trunk; west trunk 13 ps slower; top spread 31.1 ps; trunk 19.9 ps
155,regbank_eco1,flat clock,,,,,,,,,b37e5cc,trial: the same on M2 to M5; trunk 11.8 ps but 237 cells added and 342 nets routed again; top spread 18.7 ps
156,regbank_eco1,eco,43.2,,6.6,0,0,,,16424,b37e5cc,count built beside acknowledge_data: 185 cells added; 74 old nets routed again; flat clock top 11.9 ps; trunk 14.9 ps; skew 71.2 ps; insertion 326.6 ps
157,regbank_slice,sign-off,7.7,,10.9,0,0,2790.3,,18005,1193625,SIGNOFF PASS again on the GDS that make had streamed again; figures as run 144; recorded
158,regbank_decoder,sign-off,9.3,,10.1,0,0,,,8775,1193625,SIGNOFF PASS again on the GDS that make had streamed again; figures as run 145; recorded
159,regbank_eco1,sign-off,37.8,,6.1,0,4165,,,16424,b37e5cc,SIGNOFF OPEN on the drc tool row alone: 4165 markers all on register file pins; 185 cells added; 259 nets routed again; event gates still 50 um below the decoder's pins
160,regbank_eco1,sign-off,36.1,,7.5,0,4165,,,16417,d403bbf,SIGNOFF OPEN on the drc tool row alone: 4165 M4.W.3 markers all on register file pins; frozen with 178 cells added and 0 moved sized or removed; 252 nets routed again; 156.30 mW; drop 0.651%/1.044%; flat +35.7/+9.2 ps; top spread 11.9 ps; trunk 14.2 ps; skew 70.5 ps; insertion 325.9 ps; recorded
161,all,clean make signoff,36.1,,7.5,0,4165,,,97212,642ceab,fresh clone and empty build in 2143 s: release 1.2 rebuilt and ECO 1 applied; slice and decoder SIGNOFF PASS and regbank_eco1 SIGNOFF OPEN on the drc tool row alone with record passing at all three; every DEF equal byte for byte to runs 157 158 and 160; every own check passes (scan shift 24 chains; SLVT 4.9%; 23 of 23 ECO mutants; flat +35.7/+9.2 ps; top spread 11.9 ps)
162,regbank_slice,sign-off --release,7.7,,10.9,0,0,,,,642ceab,SIGNOFF PASS with the release bars in the clean checkout of run 161
163,regbank_decoder,sign-off --release,9.3,,10.1,0,0,,,,642ceab,SIGNOFF PASS with the release bars in the clean checkout of run 161
164,all,make handoff,,,,,,,,,642ceab,in the clean checkout of run 161: the top's views written from the ECO's database (GDS equal to it; netlist holds the count registers) and the partitions' of release 1.2; every stand-alone SDC passes its plain STA check in both modes at SS and FF with the same unconstrained counts as run 151
165,regbank_slice,sign-off,6.2,,10.3,0,0,2853.6,,18333,9bccb3e,SIGNOFF FAIL on record alone: cell area 2853.6 um2 against 2790.3 recorded for release 1.3; 15 spare groups of 16 cells; every other check passes; least setup on the return pass ret_in_data[141] to ret_out_data[13]
166,regbank_decoder,sign-off,11.8,,10.4,0,0,1284.6,,8874,9bccb3e,SIGNOFF PASS and recorded; 10 spare groups; east pins on slice 0's west pins; 17.38 mW; drop 0.151%/0.160%
167,regbank_slice,sign-off,6.2,,10.3,0,0,2853.6,,18333,9bccb3e,SIGNOFF PASS and recorded; 32.71 mW; drop 0.235%/0.225%
168,regbank,sign-off,51.0,,8.5,0,3664,2194.7,,17453,9bccb3e,SIGNOFF OPEN on the drc tool row alone: 3664 M4.W.3 markers in the 88 windows drawn all on register file pins (make check-macro-pads); 59 spare groups; 157.24 mW; drop 0.656%/1.038%; coverage 556/556 and 160/161; mutants 29/30 and 19/20; recorded
169,all,own checks,53.0,,9.1,,,,,99659,9bccb3e,flat setup +53.0 ps SS and hold +9.1 ps FF in func and shift; insertion 336.4 ps; skew 63.4 ps SS and 40.2 ps FF; spreads slices 15.1 decoder 15.5 top 9.6 trunk 8.6 ps; scan shift 24 chains (786 786 784 85); SLVT 5.5%; spares 129 groups farthest cell 21.9 um; 259 of 259 channel nets straight; layouts of a fresh clone at 8 threads equal byte for byte
170,all,clean make signoff,51.0,,8.5,0,3664,,,99659,dd5b8fd,fresh clone and empty build in 2266 s: slice and decoder SIGNOFF PASS and the top SIGNOFF OPEN on the drc tool row alone with record passing at all three; every final DEF equal byte for byte to runs 166 to 168; every own check passes (pads 3664 of 3664 on macro pins; spares and 4 bad cases; 259 channel nets straight and its bad case; 24 chains; SLVT 5.5%; bench; gate cases; 23 count mutants and their case; four-state; flat +53.0/+9.1 ps; flat clock; floorplan; utilization)
171,regbank_slice,sign-off --release,6.2,,10.3,0,0,2853.6,,18333,dd5b8fd,SIGNOFF PASS with the release bars in the clean checkout of run 170
172,regbank_decoder,sign-off --release,11.8,,10.4,0,0,1284.6,,8874,dd5b8fd,SIGNOFF PASS with the release bars in the clean checkout of run 170
173,all,make handoff,,,,,,,,,dd5b8fd,in the clean checkout of run 170: every view of every level written; every stand-alone SDC passes its plain STA check in both modes at SS and FF (unconstrained 0 at the partitions and 2 func / 9 shift at the top) with 30 20 and 118 spare cells left out; its three bad cases fail
174,regbank,joined paths of 2.0,378.4,,12.2,,,,,17453,90e3c4f,make eco2-paths-base on the 2.0 flat design before any wiring: conflict pins into the count +378.4 ps SS and +85.1 ps FF; read word into acknowledge_data[0] +199.9 and +35.4 ps; AHB address phase into address_core +1018.8 and +12.2 ps; the budget of specification section 8.3
175,regbank_eco2,sign-off --only frozen equiv,,,,,,,,17453,90e3c4f,FAIL equiv on acknowledge_data[0]: the first read word term (select and READ_CONFLICTS) ORed the bit into a debug capture from free states; frozen passed with the spare flop excepted
176,regbank_eco2,sign-off --only frozen equiv,,,,,,,,17453,4fb8c02,term gated with act through one more NOR2 of group 50: equiv PASS with spare_50_flop0 matched to u_core_registers.read_conflicts; frozen PASS; 14 spare cells used in groups 48 and 50; 32 nets routed again; 0 router markers
177,regbank_eco2,sign-off,53.7,,8.2,0,3664,2194.7,,17453,08a2187,SIGNOFF FAIL on drc (3664 M4.W.3 on register file pins with no pending row for the new name); levels (the base rebuild rewrote the partitions' GDS timestamps so no partition run had judged those files; the signed-off files were put back); record (no row yet); every other check passed
178,regbank_eco2,sign-off --record,53.7,,8.2,0,3664,2194.7,,17453,c573d85,SIGNOFF OPEN on the drc tool row alone: 3664 M4.W.3 markers in 88 windows all on register file pins (make check-macro-pads-regbank_eco2); frozen and goals pass (0 cells added removed resized or moved; 32 nets routed again of at most 35); equiv and rtl pass; 157.24 mW; drop 0.656%/1.038%; coverage 556/556 and 160/161; mutants 29/30 and 19/20; recorded
179,all,own checks on the ECO top,53.3,,9.1,,,,,99659,1dc159d,flat +53.3 ps SS and +9.1 ps FF in func and shift; insertion 336.5 ps; skew 63.6 ps SS and 40.1 ps FF; spreads slices 15.1 decoder 15.5 top 9.3 trunk 8.8 ps; joined paths count +312.3 read word +145.6 decode +993.2 ps SS; READ_CONFLICTS in +260.4 out +503.4 ps; scan shift 24 chains (787 786 784 85); spares 14 used in 2 groups, farthest cell 21.9 um from an unused group; 259 channel nets straight; SLVT 5.5%; 19 of 19 patch mutants killed and the no-op case survives; four-state on the patched RTL passes; ECO stage repeats byte for byte
180,all,clean make signoff,53.7,,8.2,0,3664,,,99659,1dc159d,FAIL: fresh clone and empty build in 2846 s; slice and decoder SIGNOFF PASS; regbank_eco2 failed size equiv gatesim and record on a missing build/regbank_eco2/1_synth.v (its make rule did not build the patched RTL's synthesis) with drc on its tool row; every final DEF equal byte for byte to the working build's; every own check passed (pads 3664 of 3664; spares and 5 bad cases; channel; 24 chains; SLVT; both benches; gate cases; 23 and 19 mutants and their cases; both four-state checks; joined paths; flat timing and clock; floorplan; utilization)
181,all,clean make signoff,53.7,,8.2,0,3664,,,99659,275ab12,fresh clone and empty build in 2933 s: slice and decoder SIGNOFF PASS; regbank_eco2 SIGNOFF OPEN on the drc tool row alone with frozen goals equiv levels and record passing; every final DEF and the chain record equal byte for byte to the working build's (runs 166 167 and 176 to 179); every own check passes (pads 3664 of 3664 on macro pins; spares on the ECO top and 5 bad cases; 259 channel nets straight and its case; 24 chains with chain 0 at 787; SLVT 5.5%; both benches; gate cases; 23 count and 19 ECO mutants and their cases; both four-state checks; joined paths; flat timing and clock; floorplan; utilization)
182,regbank_slice,sign-off --release,6.2,,10.3,0,0,2853.6,,18333,275ab12,SIGNOFF PASS with the release bars in the clean checkout of run 181
183,regbank_decoder,sign-off --release,11.8,,10.4,0,0,1284.6,,8874,275ab12,SIGNOFF PASS with the release bars in the clean checkout of run 181
184,all,make handoff,,,,,,,,,275ab12,in the clean checkout of run 181 in 205 s: every view of every level written with the top's from the ECO (its GDS equal to build/regbank_eco2/final.gds); every stand-alone SDC passes its plain STA check in both modes at SS and FF (unconstrained 0 at the partitions and 2 func / 9 shift at the top) with 30 20 and 117 unused spare cells left out and the used spare flop kept at the top; its three bad cases fail
185,all,flat timing at 833.3 ps,-32.0,,9.1,,,,,99659,05fcfb0,work list on the 2.1 layouts (commit 275ab12) before any change: func SS setup -32.0 ps inside the decoder (clause buffer read into u_scoreboard.issue_replay_index) and -4.0 ps at issue_warp; first-lane chain +67.3; east return inputs +13.9; top registers +7.3; slice registers +29.7; shift meets; at 937.5 ps +53.3 as in run 179; minimum delays from flat hold less the partitions' own
186,regbank_slice,route,,,,59,82,,62,18235,4df759b,first build at 833.3 ps: place +14.3 ps; global route overflow 59 (2.1: 13) and -34.7 ps after repair; detailed route left 82 markers after 13 rounds in the east lane channel (AO332 cells 289 to 374 there); the ECO stage stopped on the shorts (RCX-0577); trials: a second detailed_route 37 markers; repair margin 30 ps failed global route (GRT-0116); padding of 44 AND-OR masters 0 markers and +10.44/+10.58 ps at finish
186,regbank_decoder,finish,18.2,0,12.5,,0,,,8810,4df759b,first build at 833.3 ps closed: the clause buffer path and the issue inputs met with the decoder built against 833.3 ps; no hold cell behind chain_in
187,regbank_decoder_1200,sign-off,20.5,,12.4,0,0,1290.3,,8810,4df759b,SIGNOFF FAIL on gatesim (test=registers fails from seed2 on synth and final) and record; every other check passes; the RTL fails the same check at 0.8333 ns in 3 of 6 random initial states and passes all at 0.9375 ns; 0.90 ns fails 6 of 6 and 0.82 ns 0 of 6: the locked bench's phase pick holds for 3 fabric to 8 core cycles only
188,regbank,route,-39.1,-219.0,8.6,,8,,,,ddac5cc,first top at 833.3 ps: place -187.7 ps before repair; global route -39.07 ps from return_warp into u_return.station[9] to [15], six station bits placed 300 um west in the north strip; moving the six registers alone -197.7 ps; with their shared input cone -406.9 ps at placement; final route left 8 markers at the north-east corner and the views stopped on the shorts
189,regbank,route,0.4,0,8.6,,0,2225.8,,17703,e4d89a2,station registers and their own input gates (136 cells) held in the east column while placement runs again from present places: place +23.1 ps with no failing end; global route +0.39 ps; a second detailed_route call closed the 8 markers of the first
190,regbank_slice_1200,sign-off,7.5,,10.6,0,0,2819.6,68.9,18235,e4d89a2,SIGNOFF OPEN on gatesim alone (test=registers under one random initial state: testbench row) and recorded; 36.63 mW (goal 40.5); drop 0.241%; sdc and max delay within 934.5 ps
191,regbank_slice,sign-off,7.5,,10.6,0,0,2819.6,68.9,18235,e4d89a2,SIGNOFF PASS and recorded; 32.54 mW; drop 0.215%; same worst setup path as at 1.2 GHz (a pass or the chain's budget)
192,regbank_decoder,sign-off,28.0,,12.4,0,0,1290.3,65.4,8810,e4d89a2,SIGNOFF PASS and recorded; 17.48 mW; drop 0.138%
193,regbank_decoder_1200,sign-off,20.5,,12.4,0,0,1290.3,65.4,8810,e4d89a2,SIGNOFF OPEN on gatesim alone (testbench row) and recorded; 19.71 mW (goal 20.8); drop 0.156%
194,regbank,sign-off,70.8,,6.2,0,3777,2225.8,86.9,17703,e4d89a2,SIGNOFF OPEN on drc and levels: the levels check read the decoder's newest run under build/signoff (the 1.2 GHz one) and its power took 19.71 mW for the decoder (158.84 mW); both tops now name their partitions' runs
195,regbank_1200,sign-off,20.1,,6.2,0,3777,2225.8,86.9,17703,e4d89a2,SIGNOFF OPEN on gatesim (testbench row) and drc (tool row; 3777 M4.W.3 markers all on register file pins) and levels (the 1.2 GHz partitions are open); 176.32 mW (goal 193.5); drop 1.251%; recorded
196,all,own checks,20.0,,7.8,,,,,99453,e4d89a2,flat setup +20.0 ps at 833.3 and +69.3 ps at 937.5 (SS) and hold +7.8 ps (FF) in func and shift; insertion 334.1 ps; skew 75.7 SS 48.5 FF; spreads slices 28.8 (over the 25 ps share) decoder 15.3 top 14.7 trunk 7.3; 24 chains; SLVT 11.2%; spares and 5 cases; 259 channel nets straight; benches; 23 count and 19 control mutants killed; four-state; floorplan
197,regbank,sign-off,70.8,,6.2,0,3777,2225.8,86.9,17703,e4d89a2,SIGNOFF OPEN on the drc tool row alone (3777 markers all on register file pins) with levels reading runs 191 and 192; 156.61 mW (goal 172); drop 1.111%; recorded
198,all,clean make signoff,20.1,,6.2,0,3777,,,99453,4d77e4a,fresh clone and empty build in 4462 s: slice and decoder SIGNOFF PASS at 1.0667 GHz; regbank SIGNOFF OPEN on the drc tool row alone; slice_1200 and decoder_1200 OPEN on the gatesim testbench row alone; regbank_1200 OPEN on gatesim drc and levels; record passing at all six; every final DEF equal byte for byte to the working build's; every own check passes (pads 3777 of 3777 at both tops; spares and 5 cases; 259 channel nets straight and its case; 24 chains; SLVT 11.2%; bench; gate cases; 23 count and 19 control mutants and their cases; four-state; flat timing and clock at 833.3 and 937.5 ps; floorplan; utilization); make signoff ends with an error because of the open levels
199,regbank_slice,sign-off --release,7.5,,10.6,0,0,2819.6,68.9,18235,4d77e4a,SIGNOFF PASS with the release bars in the clean checkout of run 198
200,regbank_decoder,sign-off --release,28.0,,12.4,0,0,1290.3,65.4,8810,4d77e4a,SIGNOFF PASS with the release bars in the clean checkout of run 198
201,all,make handoff,,,,,,,,,c1f3b39,in the clean checkout of run 198 brought to c1f3b39 in 288 s: every view of every level and LEVEL_MODE.sdc and LEVEL_1200_MODE.sdc for func and shift; each SDC passes its plain STA check at SS and FF (unconstrained 0 at the partitions and 2 func / 9 shift at the top; top 1200_func setup +20.94 hold +7.51 ps); its three bad cases fail; the first attempt at 4d77e4a failed: the writer named the file after the last clock (regbank_slice_core_clk.sdc), fixed in c1f3b39
202,all,bench amendment,,,,,,,,,bfcac1a,runs/202-bench-clock-phase.patch of tb/ on 81ad5a4: test=registers passes at 12 periods from 0.80 to 1.00 ns under 8 random starts (held bench fails at 0.80 0.8333 0.84 0.85 0.86 0.88 0.90); all twelve tests pass at 0.8333 and 0.9375 ns (384 runs); 0.88 ns failure traced to the bench's count sweep; sign-off mutant draw 29/30 and 19/20 as before (20 and 90 show at no port or register read); count 23/23 and control 19/19; late-write case fails at both grades; bench and gatesim trials pass every run at all six configurations (the 1.2 GHz gatesim checks fail only on their pending rows having nothing under them)
203,all,min-delays and traces,,,,,,,,,90ad349,make min-delays on the release 3.0 layouts in 30 s: bcast_in allowed 27.3 ps (set 33) and ret_in 31.8 (set 38) fail; ret_ctrl 177.1 (170) and chain_in 77.0 (75) pass; its case (chain_in at 90 ps) fails; slice values lowered to 26 and 30 ps in e4f7b63; top hold +6.2 traced to return_data[269] into u_return.station[173] (one hold buffer where 2.1 had two; port wire 53 um); return to slice 0 -68 ps traced to 15 launch registers moved into the north strip by the station move; best placement trial +56 ps there and -33.6 ps on the read word; not taken
204,all,rebuild and own checks,22.0,,6.8,0,0,,,,aa0b759,slice tree with gate copies and M3 estimate and minimum delays 24/28/65/160 ps: slice finish +10.02/+10.82 ps with 0 markers; decoder byte-identical to 3.0; top rebuilt; flat setup +22.0 (833.3) and +79.4 (937.5) ps, hold +6.8 ps; spreads slices 21.6 decoder 15.3 top 16.7 trunk 9.3 ps; insertion 315.6 ps; skew 66.8/44.4 ps; min-delays passes all four buses; a north-strip station rule trial missed by 30.2 ps and is not taken
205,regbank_slice,sign-off,9.0,,10.8,0,0,2823.8,,18158,5dd7719,make signoff --record on the layouts of run 204: SIGNOFF PASS; 32.92 mW; drop 0.212%; recorded
206,regbank_decoder,sign-off,28.0,,12.4,0,0,1290.3,,8810,5dd7719,SIGNOFF PASS; layout equal to release 3.0; 17.48 mW; drop 0.138%; recorded
207,regbank,sign-off,73.9,,8.4,0,3568,2270.4,,18193,5dd7719,SIGNOFF OPEN on the drc tool row alone (3568 markers all on register file pins); 158.25 mW; drop 1.106%; mutants 29/30 and 19/20; recorded
208,regbank_slice_1200,sign-off,9.0,,10.8,0,0,2823.8,,18158,5dd7719,SIGNOFF OPEN on the gatesim testbench rows alone; 37.06 mW; drop 0.239%; recorded
209,regbank_decoder_1200,sign-off,20.5,,12.4,0,0,1290.3,,8810,5dd7719,SIGNOFF OPEN on the gatesim testbench rows alone; 19.71 mW; drop 0.156%; recorded
210,regbank_1200,sign-off,16.6,,8.4,0,3568,2270.4,,18193,5dd7719,SIGNOFF FAIL: the final netlist's gate run of test=registers passed under every start so its pending row had nothing under it; drc and levels open
211,all,own checks of make signoff,22.0,,6.8,,,,,99635,5dd7719,every own check passes: pads 3568 of 3568 at both tops; spares and cases; 259 channel nets straight; 24 chains; SLVT 8.7%; bench; gate cases; 23 count and 19 control mutants and cases; four-state; flat timing +22.0/+79.4 setup and +6.8 hold; clock insertion 315.6 skew 66.8/44.4 spreads slices 21.6 top 16.7; min-delays and its case; floorplan; utilization
212,regbank_1200,sign-off,16.6,,8.4,0,3568,2270.4,,18193,15fb8ca,repeat of run 210 without the final netlist's pending row: SIGNOFF OPEN on gatesim (synthesized netlist's testbench row) drc and levels; 178.17 mW; drop 1.246%; recorded
213,regbank,tree and station trials,22.5,,8.9,0,0,,,,c5b5133,trial builds of the top on copies of run 204's build (runs/213-top-tree-and-station.rst): top registers spread 16.7 ps traced to the tree builder spending 13.5 of its 20 ps skew bound and a 3.2 ps west/east estimate miss; tree nets on M4-M5 gave 24.0 ps; skew bound 8 ps with those layers 9.7 ps but flat -60.5 ps at scan_out[1]; skew bound 8 ps alone 8.2 ps and flat +22.7 ps (kept a7fd0b8); six station constraints each missed (region acted as a fence and overflowed; cones moved gave 475 nets across the column edge and overflowed; registers alone -15.0 ps and with the port net rule -106.2 ps (run 204's inputs) and -63.4 ps (the trial's); with return_ready and station_valid -87.3 ps; with station_open 30 shorts; port buffers at pins -52.0 ps); port nets over 10 um left to the route repairs (kept 48d0c01): run 204's trial placement from -20.4 to +2.1 ps at 833.3 and +79.4 ps at 937.5 with 51 station registers in the north strip
214,regbank,rebuild,22.5,,8.9,0,0,,,,35000cb,make gds-regbank in the working build in 198 s: top from the tree stage with both kept changes; final DEF byte-identical to the trial of run 213; flat setup +22.5/+79.8 ps and hold +8.9 ps; top spread 7.5 ps SS 6.6 ps FF; trunk 8.6 ps; insertion 315.0 ps; skew 66.2/43.3 ps; make min-delays passes (allowed 25.7/31.4/182.0/80.8 ps against 24/28/160/65 set); make handoff in 306 s: every view and both grades' SDCs, each passing its STA check (top 1200_func setup +24.91 hold +8.92 ps), its three bad cases fail
215,regbank_slice,sign-off,9.0,,10.8,0,0,2823.8,,18158,35000cb,make signoff --record in a fresh clone of 35000cb under /var/cache with an empty build (4737 s for every level and own check): every final DEF byte-identical to the working build's; SIGNOFF PASS in 1000 s; 32.92 mW; drop 0.212%; recorded
216,regbank_decoder,sign-off,28.0,,12.4,0,0,1290.3,,8810,35000cb,same clean run: SIGNOFF PASS in 407 s; 17.48 mW; drop 0.138%; recorded
217,regbank,sign-off,77.5,,8.6,0,3584,2229.9,,17650,35000cb,same clean run: SIGNOFF OPEN on the drc tool row alone in 829 s; 3584 M4.W.3 markers all on register file pins (check-macro-pads); 158.24 mW; drop 1.056%; coverage 100% lines 99.4% branches; mutants 29/30 and 19/20; recorded
218,regbank_slice_1200,sign-off,9.0,,10.8,0,0,2823.8,,18158,35000cb,same clean run: SIGNOFF OPEN on the gatesim testbench rows alone (held bench, design review T1) in 617 s; 37.06 mW; drop 0.239%; recorded
219,regbank_decoder_1200,sign-off,20.5,,12.4,0,0,1290.3,,8810,35000cb,same clean run: SIGNOFF OPEN on the gatesim testbench rows alone in 416 s; 19.71 mW; drop 0.156%; recorded
220,regbank_1200,sign-off,20.2,,8.6,0,3584,2229.9,,17650,35000cb,same clean run: SIGNOFF OPEN on gatesim (synthesized netlist's testbench row; the final netlist's gate runs pass) drc and levels in 749 s; 178.17 mW; drop 1.190%; recorded
221,all,own checks of make signoff,22.5,,8.9,,,,,99092,35000cb,same clean run: all 24 own steps pass: pads 3584 of 3584 at both tops; spares and cases; channel jogs; 24 chains; SLVT 8.6%; bench; gate cases; count 23 and control 19 mutants and cases; sim-enable-mutant (mutant 20 caught by the macro enable checker); four-state; flat setup +22.5/+79.8 hold +8.9 ps; insertion 315.0 skew 66.2/43.3 spreads slices 21.6 decoder 15.3 top 7.5 trunk 8.6 ps; min-delays and case; floorplan; utilization
222,regbank_slice,sign-off --release,9.0,,10.8,0,0,2823.8,,18158,35000cb,signoff run --release in the clean clone of runs 215 to 221 in 582 s: SIGNOFF PASS (30 passed; coverage and mutants at the release bars)
223,regbank_decoder,sign-off --release,28.0,,12.4,0,0,1290.3,,8810,35000cb,signoff run --release in the same clone in 344 s: SIGNOFF PASS (30 passed)
224,regbank_slice_1200,sign-off --release,9.0,,10.8,0,0,2823.8,,18158,35000cb,signoff run --release in the same clone in 525 s: SIGNOFF FAIL on gatesim alone (test=registers seed 12 on the synthesized and final netlists: 27 bundles counted where the held bench expects 26; design review T1); the release bars take no pending row
225,regbank_decoder_1200,sign-off --release,20.5,,12.4,0,0,1290.3,,8810,35000cb,signoff run --release in the same clone in 320 s: SIGNOFF FAIL on gatesim alone (the same held bench check on both netlists)
226,all,shift constraints,22.5,,8.9,,,,,99092,ce76b4f,layouts of a3c7502 built by make in a working build (final DEFs byte-identical to those of runs 227 to 232): clock pins without a rising edge in shift with the port case / with the SE-pin case: sta flat on the kit's Liberty 8272 of 16005 / 0; openroad slice 2006 of 2985 / 30 unused spares; openroad decoder 388 of 1763 / 20 unused spares; layout tool flat 0 / 0; sign-off's own sessions clocked them already (own copy of the sequential Liberty); signoff --only timing slice shift +8.95/+10.79 ps before and after (endpoints 16808 to 17121) decoder +12.43 ps hold (8054 to 8064) top +77.5/+8.6 ps (18502 to 18507); first form failed the top's early run (scan_en without shift input delay; empty SE list) mended in ce76b4f; flat shift setup +219.9/+324.1 ps hold +8.9 ps before and after; bad case flat_timing_gate_closed.sdc passes the old script and fails the new one on 32 pins
227,regbank_slice,sign-off,9.0,,10.8,0,0,2823.8,,18158,ce76b4f,make signoff --record in a fresh clone of ce76b4f under /var/cache with an empty build: every final DEF byte-identical to run 226's; SIGNOFF PASS in 1071 s; 32.92 mW; drop 0.212%; timed endpoints 17121 (16808 before: the 313 clock gates' SE pins); recorded
228,regbank_decoder,sign-off,28.0,,12.4,0,0,1290.3,,8810,ce76b4f,same clean run: SIGNOFF PASS in 408 s; 17.48 mW; drop 0.138%; timed endpoints 8064 (8054 before); recorded
229,regbank,sign-off,77.5,,8.6,0,3584,2229.9,,17650,ce76b4f,same clean run: SIGNOFF OPEN on the drc tool row alone in 961 s; 3584 M4.W.3 markers all on register file pins (check-macro-pads); 158.24 mW; drop 1.056%; timed endpoints 18507 (18502 before: the five partition scan_en pins); recorded
230,regbank_slice_1200,sign-off,9.0,,10.8,0,0,2823.8,,18158,ce76b4f,same clean run: SIGNOFF OPEN on the gatesim testbench rows alone (held bench, design review T1) in 637 s; 37.06 mW; drop 0.239%; recorded
231,regbank_decoder_1200,sign-off,20.5,,12.4,0,0,1290.3,,8810,ce76b4f,same clean run: SIGNOFF OPEN on the gatesim testbench rows alone in 396 s; 19.71 mW; drop 0.156%; recorded
232,regbank_1200,sign-off,20.2,,8.6,0,3584,2229.9,,17650,ce76b4f,same clean run: SIGNOFF OPEN on gatesim (synthesized netlist's testbench row) drc and levels in 719 s; 178.17 mW; drop 1.190%; recorded
233,all,own checks of make signoff,22.5,,8.9,,,,,99092,ce76b4f,same clean run (4800 s for every step): all 25 own steps pass: pads 3584 of 3584 at both tops; spares and cases; channel jogs; 24 chains; SLVT 8.6%; bench; gate cases; count 23 and control 19 mutants and cases; sim-enable-mutant; four-state; flat func setup +22.5/+79.8 shift +219.9/+324.1 hold +8.9 ps with 16005 clock pins all clocked in both modes; insertion 315.0 skew 66.2/43.3 spreads slices 21.6 decoder 15.3 top 7.5 trunk 8.6 ps; flat-cases (fast clock, gates held closed, slow tree) each fail as they must; min-delays and case; floorplan; utilization
234,all,hand-off,,,,,,,,,ce76b4f,make handoff in the clean clone of runs 227 to 233 in 254 s: every view and both grades' SDCs of every level pass their STA check at SS and FF (top shift setup +410.52 hold +8.92 ps at 937.5; 1200_shift +306.32/+8.92); the top's shift SDCs hold the case on 2442 register SE pins and test_mode, none on scan_en; the top's shift SDC in a flat sta session with the three hand-off netlists on the kit's Liberty leaves 0 of 16005 clock pins without a rising edge; the three bad cases fail
235,regbank_slice,sign-off --release,9.0,,10.8,0,0,2823.8,,18158,ce76b4f,signoff run --release in the clean clone of runs 227 to 234 in 663 s: SIGNOFF PASS (30 passed; coverage and mutants at the release bars)
236,regbank_decoder,sign-off --release,28.0,,12.4,0,0,1290.3,,8810,ce76b4f,signoff run --release in the same clone in 354 s: SIGNOFF PASS (30 passed)
237,regbank_slice_1200,sign-off --release,9.0,,10.8,0,0,2823.8,,18158,ce76b4f,signoff run --release in the same clone in 707 s: SIGNOFF FAIL on gatesim alone (test=registers seed 12 on the synthesized and final netlists: 27 bundles counted where the held bench expects 26; design review T1); the release bars take no pending row
238,regbank_decoder_1200,sign-off --release,20.5,,12.4,0,0,1290.3,,8810,ce76b4f,signoff run --release in the same clone in 366 s: SIGNOFF FAIL on gatesim alone (the same held bench check on both netlists)
239,all,scan output check,,,,,,,,,b362565,make scan-out in the working build (layouts rebuilt from the committed files this session by make with 8 threads): rtl/ SCAN OUT PASS at 246 edges of both clocks (84 in shift) with 0 missed; scan_out_decoder_high scan_out_slice_high and scan_out_top_high each fail as they must on the checker's error (scan_out[4] [8] [0] was 1); the decoder's case on the workload with the macro checkers alone BENCH PASS exit 0 and with the scan output checker exit 1 (9131 edges missed); make sim sim-gate-cases and sim-enable-mutant pass with the checker
240,regbank,CI checks with the checker in the mutant bench,,,,,,,,,e6a27ba,signoff --only lock design bench coverage mutants with the checker in the extra bench on the working tree that became e6a27ba (before its commits): all five checks pass (bench 305 s; mutants 557 s); mutants 29 of 30 and control 19 of 20 (survivors 20 and 90 as before); the checker judged 9131 edges of the workload with no miss in Verilator; no scan_out mutant in the draw
241,regbank,mutant bench on a scan_out fault,,,,,,,,,e6a27ba,run 240's flat mutant netlist copied with scan_out[4] set to 1 and its mutant bench built again with sign-off's own Verilator options: the checker stops the workload at 0.469 ns and the bench exits 1
242,regbank_slice,sign-off,9.0,,10.8,0,0,2823.8,,18158,e6a27ba,first make signoff with the check in the working build: SIGNOFF FAIL on faults alone in 755 s; the clean copy's make sim failed all twelve runs because the checker's final line followed BENCH PASS; stopped; fixed in b362565
243,regbank_slice,faults,,,,,,,,,b362565,signoff --only faults: 3 of 3 caught (scan_out_slice_high by make scan-out-rtl exit 2; macro_clock_read_open and macro_enable_read_stuck by make sim) in 26 s
244,regbank_slice,sign-off,9.0,,10.8,0,0,2823.8,,18158,b362565,make signoff in the working build (final DEFs those of runs 239 to 243; no --record): SIGNOFF PASS in 863 s; faults 3 of 3; 32.92 mW; drop 0.212%; timed endpoints 17121; record 33 of 33 within run 227's figures
245,regbank_decoder,sign-off,28.0,,12.4,0,0,1290.3,,8810,b362565,same run: SIGNOFF PASS in 481 s; faults 3 of 3; 17.48 mW; drop 0.138%; timed endpoints 8064
246,regbank,sign-off,77.5,,8.6,0,3584,2229.9,,17650,b362565,same run: SIGNOFF OPEN on the drc tool row alone in 904 s (tried again: 3584 M4.W.3 markers all on register file pins); faults 3 of 3; mutants 29 of 30 and 19 of 20; branches 99.4%; 158.24 mW; drop 1.056%; timed endpoints 18507
247,regbank_slice_1200,sign-off,9.0,,10.8,0,0,2823.8,,18158,b362565,same run: SIGNOFF OPEN on the gatesim testbench rows alone (held bench; design review T1) in 833 s; faults 3 of 3; 37.06 mW; drop 0.239%
248,regbank_decoder_1200,sign-off,20.5,,12.4,0,0,1290.3,,8810,b362565,same run: SIGNOFF OPEN on the gatesim testbench rows alone in 499 s; faults 3 of 3; 19.71 mW; drop 0.156%
249,regbank_1200,sign-off,20.2,,8.6,0,3584,2229.9,,17650,b362565,same run: SIGNOFF OPEN on gatesim (synthesized netlist's testbench row) drc and levels in 852 s; faults 3 of 3; 178.17 mW; drop 1.190%
250,all,own checks of make signoff,22.5,,8.9,,,,,99092,b362565,same run: all 26 own steps pass with scan-out new (246 edges; three cases fail as they must); pads 3584 of 3584 at both tops; 24 chains; SLVT 8.6%; flat func setup +22.5/+79.8 hold +8.9 ps; insertion 315.0 skew 66.2 spreads slices 21.6 decoder 15.3 top 7.5 trunk 8.6 ps; every figure equal to run 233's
