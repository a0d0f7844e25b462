run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,util_pct,cells,commit,note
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
090,regbank_slice,scan shift,,,,,,,,17030,0b3165b,final netlist; 4 chains of 732 733 733 733 flops return the pattern; SLVT 10.3% of cells
091,regbank_decoder,scan shift,,,,,,,,8391,0b3165b,final netlist; 4 chains of 433 434 433 434 flops return the pattern; SLVT 13.0% of cells
092,regbank,scan shift,,,,,,,,14252,0b3165b,final netlist with the partitions' own; 24 chains and 15883 flops pass; SLVT 4.2% of the top and 9.6% of the block's 90763 cells
093,regbank_decoder,scan cases,,,,,,,,,0b3165b,cut link and dropped flop fail in trace and simulation; slvt_share_heavy.v fails at 37.5%
