run,commit,window,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
synth-3x3,ae68e81,3x3,synthesis,-75.4,-3663.9,,,,78376,11766.7,,estimate before repair; the window is then sized
synth-3x1,ae68e81,3x1,synthesis,-119.5,,,,,43582,6860.1,,window trial
synth-5x1,ae68e81,5x1,synthesis,-103.2,,,,,55804,8628.4,,window trial; nearest to 50000 cells
synth-5x3,ae68e81,5x3,synthesis,-128.3,,,,,113830,16713.0,,window trial
place-3x3,903fef1,3x3,detailed placement,-62.7,-2289.3,,,,83335,13649.8,57.9,lane product and weight lookup and detail-store pointers miss
place-5x1,71af81a,5x1,detailed placement,4.1,0.0,,,,59241,10168.4,57.7,meets SS at 889 ps with scan flops and clock gates
cts-0899092,0899092,5x1,clock tree,22.8,0.0,6.0,,,62750,10598.9,59.1,SS and FF in one session; tree 261 to 312 ps at SS
route-0899092,0899092,5x1,detailed routing,24.6,0.0,5.4,0,0,64106,10709.0,59.4,router violations 0; timing on extracted wires
so-full,0899092,5x1,sign-off,31.3,,-41.9,0,295,64154,10574.9,59.4,FAIL: macro clocks behind gates; scan_en untimed; M6 width and V7 enclosure
so-next,78278dd,5x1,sign-off equiv electrical slack,26.4,,2.8,0,,64198,10702.7,59.4,the three checks pass after the macro clock and scan_en fixes
place-a1d1398,a1d1398,5x1,detailed placement,-0.9,-0.9,,,,59465,10258.8,54.4,outline with scan flops 219.56 x 144.72 um; M7 straps
cts-a1d1398,a1d1398,5x1,clock tree,11.0,0.0,7.0,,,63003,10672.0,55.7,tree 268 to 318 ps at SS
grt-a1d1398,a1d1398,5x1,global routing,8.8,0.0,9.2,0,,64268,10764.9,56.0,no overflow
final-a1d1398,a1d1398,5x1,final,9.5,0.0,8.5,0,0,64268,10764.9,56.0,repair rounds 0
so-full2,a1d1398,5x1,sign-off,15.1,,7.5,0,0,64316,10628,55.6,28 checks pass; record not yet written
so-rec2,338b660,5x1,sign-off,16.6,,4.4,0,0,64583,10660.4,55.9,PASS; frame-enable gating; idle 8.0% and half load 74.8% by make power
final-97ec621,97ec621,5x1,final,23.1,0.0,7.0,0,0,65747,10811.2,56.1,window loads on its gate alone; repair rounds 0
place-5c1daa5,5c1daa5,5x1,detailed placement,10.6,0.0,,,,60150,10191.8,54.2,same placement as 97ec621
cts-5c1daa5,5c1daa5,5x1,clock tree,20.7,0.0,7.0,,,63012,10594.9,55.4,macro clock buffers fed one level above their leaf; skew 33.9 ps at SS
grt-5c1daa5,5c1daa5,5x1,global routing,21.1,0.0,8.6,0,,64399,10703.0,55.8,no overflow
final-5c1daa5,5c1daa5,5x1,final,23.0,0.0,8.0,0,0,64399,10703.0,55.8,0 router violations; repair rounds 0; insertion 285.3 ps and skew 36.7 ps at SS extracted
so-rec4,5c1daa5,5x1,sign-off,31.0,,7.9,0,0,64447,10566.2,55.8,SIGNOFF PASS in both modes at SS TT FF; recorded in runs/signoff.csv
so-drc2,5c1daa5,5x1,sign-off drc seed 2,,,,,0,,,,69 other windows of 345; 0 violations
so-drc3,5c1daa5,5x1,sign-off drc seed 3,,,,,0,,,,69 other windows of 345; 0 violations
final-9825ec1,9825ec1,5x1,final,23.4,0.0,7.3,0,0,65805,10822.6,56.2,configuration entry gates on one table gate; make power idle 6.6% half 71.7%
final-a468d03,a468d03,5x1,final,23.7,0.0,8.6,0,0,66218,10914.5,56.4,slot gating; make power idle 8.0% half 68.8%; insertion 339.7 ps skew 77.8 ps at SS (six macro buffers on one branch)
final-d3e6f98,d3e6f98,5x1,final,12.3,0.0,7.8,0,0,65295,,,one macro buffer per branch; insertion 325.4 ps skew 61.8 ps at SS; make power idle 8.1% half 68.8%
final-c28622a,c28622a,5x1,final,18.2,0.0,4.7,0,0,65184,10785.7,56.0,every RTL value defined; insertion 310.1 ps skew 47.1 ps at SS; make power idle 7.9% half 68.7%; equivalence of the routed netlist proven with the RTL's values kept
so-final,c28622a,5x1,sign-off,23.3,,3.1,0,0,65232,10648.9,55.6,SIGNOFF PASS in both modes at SS TT FF (29 checks); recorded in runs/signoff.csv
so-release,c28622a,5x1,sign-off --release,23.3,,3.1,0,0,65232,,,SIGNOFF PASS with the release bars (30 checks)
so-drc-final2,c28622a,5x1,sign-off drc seed 2,,,,,0,,,,69 other windows of 345; 0 violations
so-drc-final3,c28622a,5x1,sign-off drc seed 3,,,,,0,,,,69 other windows of 345; 0 violations
eco1-layout,a3a4e46,5x1,ECO on release 1.0's routed database,19.3,,5.0,0,0,65289,10655.9,55.64,stage's own timing; 104 changed and 5 new registers; 218 cells added and 161 removed; one repair round
so-eco-t1,7ba48a6,5x1,sign-off ECO trial,23.8,,2.8,0,0,65287,10655.9,,SIGNOFF FAIL: power and ir (workload named without the copy's cases); parasitics (17 nets of the new registers); record (no row yet)
so-eco-t2,592bd99,5x1,sign-off ECO parasitics power ir frozen,,,,0,,,,,parasitics power ir frozen pass after escaping the new register names
so-eco-final,9743752,5x1,sign-off ECO --record,23.8,,0.4,0,0,65287,10655.9,,SIGNOFF PASS (30 checks); hold +0.4 ps on the new scan link into coring_q[0]
so-eco-slack,a3a4e46,5x1,sign-off ECO slack parasitics,23.8,,4.4,0,,,,,hold margin of 6 ps at the ECO's registers; two hold buffers
so-eco-final2,a3a4e46,5x1,sign-off ECO --record,23.8,,4.4,0,0,65289,10655.9,55.64,SIGNOFF PASS (30 checks); 0 moved; 218 added; 565 nets rerouted
so-eco-release,a3a4e46,5x1,sign-off ECO --release,23.8,,4.4,0,0,65289,10655.9,55.64,SIGNOFF PASS with the release bars (31 checks)
clone-1.0,79d80a6,5x1,make signoff in a clean clone,23.3,,3.1,0,0,65232,,55.61,release 1.0 SIGNOFF PASS (29 checks); stopped at the ECO's layout hash (fixed in 0c27766)
clone-eco1,0c27766,5x1,make eco1-signoff in the same clone,23.8,,4.4,0,0,65289,10655.9,55.64,SIGNOFF PASS (30 checks); DEF and netlist equal to the main build; exit 1 only for the half-load miss
spares-layout-1,9495d26,5x1,spare cells on release 1.1's routed database,17.6,,2.6,0,0,65289,10655.9,55.64,stage's own timing; 56 groups; 13 clock nets over new pins routed again: settings-leaf hold link fell to +2.6 ps; clock nets held from then on (cells and area without the 1330 spares; 56.17% utilization with them)
spares-layout,9495d26,5x1,spare cells on release 1.1's routed database,18.6,,5.3,0,0,65289,10655.9,55.64,stage's own timing; 57 groups and 1330 cells; 914 nets routed and 69040 held; no clock net routed (cells and area without the 1330 spares; 56.17% utilization with them)
so-spares1,9495d26,5x1,sign-off spares,24.0,,4.5,0,0,65289,10655.9,,SIGNOFF FAIL: frozen (133 spare flops and clock gates counted as clock-tree cells) and record (no row yet) (cells and area without the 1330 spares; 56.17% utilization with them)
so-spares-final,e51b8c1,5x1,sign-off spares --record,24.0,,4.5,0,0,65289,10655.9,55.64,SIGNOFF PASS (30 checks); 1330 added; 0 removed or moved; 801 nets rerouted (cells and area without the 1330 spares; 56.17% utilization with them)
eco2-layout-1,ffa0384,5x1,metal-only ECO 2 on release 1.2's spares,14.2,,2.9,0,0,65289,10655.9,55.64,stage's own timing; 3 cuts; 20 spare gates and one buffer; reset term on net2143 (credit path -10 ps) (cells and area without the 1330 spares; 56.17% utilization with them)
eco2-layout-2,67241a6,5x1,metal-only ECO 2 on release 1.2's spares,14.3,,2.9,0,0,65289,10655.9,55.64,reset term from the nearest twin _015671_ (credit path -4.8 ps); settings leaf on M4/M5: 63.8 ps slew at TT (cells and area without the 1330 spares; 56.17% utilization with them)
so-eco2-1,357947b,5x1,sign-off ECO 2,,,,0,,65289,,,stopped after FAIL clocks: slew 62.2 ps at TT on the settings leaf (limit 60) (cells and area without the 1330 spares; 56.17% utilization with them)
eco2-layout,f3129df,5x1,metal-only ECO 2 on release 1.2's spares,16.1,,5.1,0,0,65289,10655.9,55.64,leaf on M6/M7 (57.9 ps at TT); two spare hold buffers from the first pass; 81 nets routed and 69894 held (cells and area without the 1330 spares; 56.17% utilization with them)
so-eco2-final,e18ccc0,5x1,sign-off ECO 2 --record,23.9,,3.3,0,0,65289,10655.9,55.64,SIGNOFF PASS (30 checks); 0 added removed resized or moved; 75 nets rerouted; base layers kept (cells and area without the 1330 spares; 56.17% utilization with them)
so-spares-release,cda098d,5x1,sign-off spares --release,24.0,,4.5,0,0,65289,10655.9,55.64,SIGNOFF PASS with the release bars (31 checks)
so-eco2-release,cda098d,5x1,sign-off ECO 2 --release,23.9,,3.3,0,0,65289,10655.9,55.64,SIGNOFF PASS with the release bars (31 checks)
clone-1.3,e18ccc0,5x1,make signoff in a clean clone (all four releases),23.9,,3.3,0,0,65289,10655.9,55.64,uninterrupted in 3 h 13 min; 1.0 PASS 30; 1.1 PASS 31; 1.2 PASS 31; 1.3 30 pass and record fails (row committed later); DEFs equal to the main build
spares-b-trial1,uncommitted,5x1,final with spares fixed before global placement,9.2,0.0,5.6,0,0,65000,10597.9,55.45,groups 49 50 53 54 moved to the logic of the layout without spares; the output unit moved back to x 58-78 so the output groups were taken back (run record spares-b); cells and area without the 1330 spares
spares-b-trial2,cc0b588,5x1,final with spares fixed before global placement,16.2,0.0,6.6,0,0,64450,10595.3,55.44,release 1.2's plan unchanged; one repair round; coring registers at x 193 and settings gate at (107 87) away from groups 49 and 50; cells and area without the 1330 spares
spares-b,c783d50,5x1,final with spares fixed before global placement,25.9,0.0,8.4,0,0,64889,10660.9,55.65,groups 49 and 50 moved; spare check PASS on gplace.def and final.def; floorplan check 98 of 98 on gplace.def; starting utilization 53.2% and 53.7% with the spares; cells and area without the 1330 spares (56.19% with them)
b-fold,e3449e3,5x1,final of the folded source with the flow of release 1.0,20.2,,6.8,0,0,,,,release 1.3's function; make power 28.933 mW full load; idle 7.9%; half 68.8%; sign-off parasitics/slack/clocks/electrical only (so-b0): setup +24.9 hold +7.2 clock slew 31.7 ps
b-branch,65b45ad,5x1,final with branch gates (power attempt 1),23.0,,6.0,0,0,64336,,,idle 2.0% (0.603 mW); full load 29.576 mW; half 69.1%; first try stopped in the clock stage: macro clock leaf 126.3 um beyond the 100 um reach
b-flow,f713ca6,5x1,final with hold delay cells and power priced in layout (attempt 2),7.8,,3.8,0,0,64635,,,full load 28.431 mW; idle 2.1%; half 69.2%; hold buffers 0.473 to 0.266 mW
b-lanes,e24f7ad,5x1,final with lanes fed from the index stage (attempt 3) and no spares,13.3,,9.1,0,0,64642,,,full load 27.444 mW; idle 2.0%; half 69.4%; one repair round
b-final,e24f7ad,5x1,final with spares fixed before global placement,20.3,,8.8,0,0,64460,10624.96,55.00,full load 27.615 mW; idle 2.1%; half 69.5%; 2 of 5 58.3%; cells without the 1330 spares; the same DEF rebuilt at 4d4d02b byte for byte
so-b-final,257b258,5x1,sign-off revision B --record,28.8,,8.7,0,0,65790,10624.96,55.97,SIGNOFF PASS 29 checks; clock slew 31.9 ps; IR 0.53%; insertion 339.9 ps skew 46.3 ps at SS (make metrics)
so-b-release,4063bce,5x1,sign-off revision B --release,28.8,,8.7,0,0,65790,10624.96,55.97,SIGNOFF PASS with the release bars (30 checks); record 26 of 26
ci-b,4063bce,5x1,.ci/run on a clean clone (env -i),,,,,,,,,passed in 927 s; e9448cb passed in 936 s
clone-2.0,fb4e11b,5x1,make signoff in a clean clone (revision B and releases 1.0 to 1.3),28.8,,8.7,0,0,65790,10624.96,55.97,revision B SIGNOFF PASS 30 with record; DEF equal to so-b-final; releases 1.0 to 1.3 SIGNOFF PASS 29/30/30/30 with records; release 1.3's last scripts and the release check still running at the record (run record release-2.0)
grade-b,3fe96ba,5x1,release 2.0's routed layout timed at 889 and 800 ps (make grade-timing),-60.3,-14540,,,,,,,+28.7 ps at 889 ps; 573 failing endpoints at 800 ps (lanes 401; blend 106; row stores 35); shared-path pessimism 15 to 41 ps on the worst paths
exp800-base,8914fbd,5x1,unchanged RTL synthesized and placed at 800 ps,6.9,0,,,,62503,10417.0,54.9,synthesis estimate -12 ps on reset to out_valid; starting utilization 52.9%
c-a084,a084c09,5x1,revision C first layout at 800 ps (routed; flow figures),18.6,0,8.2,0,0,68758,11121.2,57.1,place +2.7 (ideal clocks); CTS +15.8; GRT +14.6; insertion/skew SS 293.4/28.3 ps; SLVT 4.78%; utilization MISS start 53.78%
exp-c3,-,5x1,lanes with two 28x8 scale products; RTL not committed (synthesis),,,,,,57031,15637.9,52.9,estimate missed by 31 ps in the scale-product stage; not taken
exp-c4,baa8415,5x1,partial squares without bit 1 (synthesis and floorplan),,,,,,58795,15860.0,53.6,starting utilization 53.6%
exp-c5,eab116f,5x1,synthesis at high effort (synthesis and floorplan),,,,,,57514,15721.5,53.2,starting utilization 53.2%
so-c1,0a00b1f,5x1,sign-off hazelton_nr_c (800 ps) on the first layout of revision C,,,,,,,,,ERROR coverage: the gate bench read macro requests at the gated macro clock pin (fixed in 4cbf211); stopped when the RTL of the working tree changed
c-final1,baa8415,5x1,revision C at 800 ps (routed; flow figures),17.6,0,8.4,0,0,67582,10958.9,56.6,place +0.7 (ideal clocks); CTS +20.8; GRT +13.0; insertion/skew SS 310.4/22.2 ps; SLVT 5.46%; utilization PASS start 53.20%; full load 31.898 mW at 800 ps; idle 2.3%; half 69.5%
so-c-final1,baa8415,5x1,sign-off hazelton_nr_c (800 ps) --record (superseded by so-c-final),25.0,,8.3,0,0,67582,10822,56.59,SIGNOFF PASS 29 checks; IR 0.52%; clock slew 31.8 ps; stdcell_power_mw 31.546
so-c1125-final1,baa8415,5x1,sign-off hazelton_nr_c_1125 (889 ps) --record (superseded),91.1,,8.3,0,0,67582,10822,56.59,SIGNOFF PASS 29 checks; IR 0.46%; stdcell_power_mw 28.363
exp-lvt-gates,baa8415,5x1,LVT clock gates (routed; flow figures),16.2,0,6.7,0,0,,,,clock mean/max at SS 290.1/301.4 ps against 285.6/298.9; not taken
pa1,baa8415,5x1,clock leaves aimed at 50 ps slew (routed; flow figures; the tree that 92a9d82 holds),17.0,0,8.6,0,0,67385,,56.5,full load 31.555 mW (-0.343); clock mean/max 262.7/276.3 ps (flow); 974 clock buffers against 1030
pa2,a10cca6,5x1,synthesis with power priced (routed; flow figures),10.0,0,3.6,0,0,63015,,55.4,full load 30.859 mW (-1.039); starting utilization 52.0%
pa12,58c65ea,5x1,synthesis with power priced beside the 50 ps leaves (routed; flow figures),12.4,0,9.1,0,0,63774,,55.4,full load 30.615 mW (target met); 369 inferred clock gates with test enable tied low; scan shift 0 of 16; reverted in 92a9d82
pa2b,-,5x1,synthesis with power priced and clock gating off beside the 50 ps leaves (routed; flow figures),20.3,0,4.3,0,0,,,53.6,full load 31.490 mW; scan shift 16 of 16; not taken
so-c-priced,58c65ea,5x1,sign-off hazelton_nr_c on the power-priced layout with the leaves,,,,,,,,,stopped after the macro check when the layout was rejected for scan
c-final,92a9d82,5x1,revision C released layout at 800 ps (routed; flow figures),17.0,0,8.6,0,0,67385,,56.5,place +0.7 (ideal clocks); CTS +18.8; insertion/skew SS 288.7/21.1 ps; SLVT 5.21%; utilization PASS start 53.20%; full load 31.555 mW at 800 ps; idle 2.1%; half 69.3%; 2 of 5 58.1%; scan 16 of 16; equivalence 1827 of 1827
so-c-final,92a9d82,5x1,sign-off hazelton_nr_c (800 ps) --record,25.4,,8.1,0,0,67604,10802.5,56.53,SIGNOFF PASS 29 checks; IR 0.54%; clock slew 33.7 ps; stdcell_power_mw 31.208; latency/skew 265.5/22.0 ps
so-c1125-final,92a9d82,5x1,sign-off hazelton_nr_c_1125 (889 ps) --record,113.1,,8.1,0,0,67604,10802.5,56.53,SIGNOFF PASS 29 checks; IR 0.49%; stdcell_power_mw 28.058
ci-c,6e18772,5x1,.ci/run on a clean clone (env -i),,,,,,,,,passed in 997 s beside a sign-off
so-c-release,a48b7cf,5x1,sign-off hazelton_nr_c --release,25.4,,8.1,0,0,67604,10802.5,56.53,SIGNOFF PASS with the release bars (30 checks); record 26 of 26
so-c1125-release,a48b7cf,5x1,sign-off hazelton_nr_c_1125 --release,113.1,,8.1,0,0,67604,10802.5,56.53,SIGNOFF PASS with the release bars (30 checks); record 26 of 26
clone-3.0,f7b7220,5x1,make signoff in a clean clone (revision C alone),25.4,,8.1,0,0,67604,10802.5,56.53,both sign-offs SIGNOFF PASS 30 with records; DEF equal to the released layout; every script passing but the listed full-load and half-load misses; 72 minutes
releases-3.0,70f39dc,5x1,make releases in a clean clone (release 2.0 from 3fe96ba then 1.0 to 1.3 from 2a97655),,,,,,,,,all five SIGNOFF PASS with records compared; release_check PASS for 2.0 and for 1.0 to 1.3; DEFs equal to the main build; exit 0; 170 minutes
ci-c2,f2c0ed1,5x1,.ci/run on a clean clone (env -i),,,,,,,,,passed in 492 s alone
synth-d,9055cd3,5x1,synthesis (gated RTL),,,,,,51365,15142.3,,revision D RTL: 436 clock gates; 333 flops left behind a hold multiplexer against 5097
trial-d30,eca8f77,5x1,global route (30000 um2 at 1.5; release 3.0 netlist),10.5,0,,0,,,,59.4,placed +8.2 ps; window and lanes demand 124.7%
trial-d29,eca8f77,5x1,global route (29000 um2 at 1.5; release 3.0 netlist),10.1,0,,0,,,,61.4,placed +1.2 ps; window and lanes demand 130.9%
trial-d29n,eca8f77,5x1,global route (29000 um2 at 1.4; release 3.0 netlist),17.9,0,,0,,,,61.4,placed +4.5 ps; window and lanes demand 126.3%; chosen
gated-c-outline,37e8473+7c1da91,5x1,route (gated RTL in release 3.0's outline),13.1,0,,,0,,,51.4,make power full load 31.033 mW (miss by 0.333 mW); half 69.3%
route-d1,78e0428,5x1,route (revision D),14.6,0,6.8,,0,,,59.3,make power 30.340 mW; sign-off rtl check error (unpacked arrays on several gated clocks)
route-d2,128275b,5x1,route (revision D),6.3,0,10.0,,0,,,59.3,make power 30.269 mW; SIGNOFF PASS hazelton_nr_d; spare check density FAIL (output registers)
route-d3,00dde59,5x1,route (revision D),21.4,0,5.1,,0,,,59.3,make power 30.102 mW; SIGNOFF PASS hazelton_nr_d (+24.5/+7.0); scan-in hold +15.3 ps only 8.3 ps over the rest
route-d,9055cd3,5x1,route (revision D released),22.0,0,3.4,0,0,60927,10182.2,59.3,flow figures; make power 30.099 mW full; idle 1.8%; half 69.1%
so-d-final,9055cd3,5x1,sign-off hazelton_nr_d --record,25.6,,7.1,0,0,60927,10182.2,62.99,SIGNOFF PASS (29 checks); IR 0.65%; 29.753 mW standard cells
ci-d1,20cd5ee,5x1,.ci/run on a clean clone (env -i),,,,,,,,,passed in 1021 s beside the recording sign-off
so-d1125-final,9055cd3,5x1,sign-off hazelton_nr_d_1125 --record,109.6,,7.1,0,0,60927,10182.2,62.99,SIGNOFF PASS (29 checks); IR 0.58%; 26.750 mW standard cells
so-d-release,59414f1,5x1,sign-off hazelton_nr_d --release,25.6,,7.1,0,0,60927,10182.2,62.99,SIGNOFF PASS with the release bars (30 checks); record 27 of 27
so-d1125-release,59414f1,5x1,sign-off hazelton_nr_d_1125 --release,109.6,,7.1,0,0,60927,10182.2,62.99,SIGNOFF PASS with the release bars (30 checks); record 27 of 27
clone-4.0,732c829,5x1,make signoff in a clean clone (revision D alone),25.6,,7.1,0,0,60927,10182.2,62.99,both sign-offs SIGNOFF PASS 30 with records; DEF equal to the released layout; every script passing but the listed half-load miss; 47 minutes
ci-d2,96a4ed8,5x1,.ci/run on a clean clone (env -i),,,,,,,,,passed in 565 s alone
releases-4.0,5bee011,5x1,make releases RELEASES=3.0 in a clean clone (release 3.0 from 2e53c05),25.4,,8.1,0,0,67604,10802.5,56.53,both sign-offs SIGNOFF PASS 29 with records (lock n/a in the worktree); release_check --set 3.0 PASS with the listed full-load and half-load misses; DEF equal to the main build; exit 0; 48 minutes
ci-d3,f0bdc21,5x1,.ci/run on a clean clone (env -i),,,,,,,,,passed in 591 s alone
releases-5.0-a,0c31f91,5x1,make releases RELEASES=4.0 in a clean clone (release 4.0 from 8eab39a),25.6,,7.1,0,0,60927,10182.2,62.99,both sign-offs SIGNOFF PASS 29 (lock n/a in the worktree); release_check --set 4.0 PASS with the listed half-load miss; final DEF equal to the released one; 61 minutes
synth-e,5dbe2b6,5x1,synthesis (revision E RTL),,,,,,59656,23766.2,,9721 um2 of cells and 14045 um2 of fakeram_256x128
trial-e14,ac084ca,5x1,global route (49900 um2 at 1.4; density 0.72),10.3,0,7.4,3,,,,53.0,placed +3.4 ps; mean insertion 304.7 ps; window and lanes demand 100.8%; full load estimated 31.060 mW
trial-e15,ac084ca,5x1,global route (49900 um2 at 1.5; density 0.72),21.5,0,8.6,5,,,,53.0,placed -14.5 ps; mean insertion 300.5 ps; window and lanes demand 100.4%; full load estimated 31.921 mW; SLVT 10.4%
trial-e16,ac084ca,5x1,global route (49900 um2 at 1.6; density 0.72),9.5,0,7.3,13,,,,53.0,placed +5.6 ps; mean insertion 285.7 ps; window and lanes demand 98.6%; full load estimated 31.250 mW
trial-e14d,ac084ca,5x1,global route (49900 um2 at 1.4; density 0.80),9.1,0,7.2,8,,,,53.0,placed +6.6 ps; window and lanes demand 105.8%; full load estimated 30.696 mW; chosen
route-e1,ac084ca,5x1,final (1.4; density 0.72),15.4,0,2.9,,0,,,53.0,make power 30.637 mW at full load; not kept
route-e2,52450de,5x1,final (density 0.80),10.1,0,4.8,,0,71534,12598.6,53.0,make power 30.333 mW; sign-off so-e-1 FAIL: hold -2.4 ps at three macro inputs (FF)
route-e3,d98a6af,5x1,final (macro input hold repaired in the ECO),10.1,0,8.1,,0,,,53.0,lef-check FAIL: south pins 0.033 um off release 4.0's offsets
route-e4,412e370,5x1,final (die three sites wider),10.1,0,9.5,,0,72959,12702.8,53.0,SIGNOFF PASS hazelton_nr_e (so-e-3); make power 30.392 mW; spares-check FAIL (19 of 59 groups with a clock gate)
route-e5,69737cb,5x1,final (spare gates by group number),11.7,0,8.8,,0,72468,12742.3,53.0,lef-check and spares-check PASS; make power 31.355 mW (miss): global-route repair sized every cell (SLVT 10.1%)
route-e6,9c8083e,5x1,final (global-route repair of failing paths only),7.6,0,9.6,,0,,,53.0,SIGNOFF PASS hazelton_nr_e (so-e-5); make power 30.671 mW; DEF equal in a second build; CI spare check FAIL on the global placement (flop in a halo gap 33.15 um from every group)
route-e,f26b972,5x1,final (revision E released; global placement stage legalized),19.9,0,8.9,,0,,,53.0,flow figures; make power 30.506 mW full; idle 2.2%; half 69.1%; SLVT 4.7%
ci-e1,f26b972,5x1,.ci/run on a clean clone (env -i),,,,,,,,,passed in 1256 s beside a sign-off run
so-e-6,f26b972,5x1,sign-off hazelton_nr_e --record,27.9,,8.3,0,0,,,55.06,SIGNOFF PASS (29 checks); IR 0.59%; 30.203 mW standard cells; mutants 30 of 30 and 17 of 20
so-e1125-4,f26b972,5x1,sign-off hazelton_nr_e_1125 --record,109.1,,8.3,0,0,,,55.06,SIGNOFF PASS (29 checks); IR 0.53%; 27.158 mW standard cells
so-e-release,772b69f,5x1,sign-off hazelton_nr_e --release,27.9,,8.3,0,0,,,55.06,SIGNOFF PASS with the release bars (30 checks); record 27 of 27
bench-scan,7d2a675,5x1,make bench-rtl (RTL),,,,,,,,,13 of 13 in four states; the scan mode run fails on the RTL of e2fd08a (12 of 13; 1682 assertion failures)
so-e-7,7d2a675,5x1,sign-off hazelton_nr_e --record (layout of f26b972),27.9,,8.3,0,0,,,55.06,SIGNOFF PASS (29 checks); IR 0.59%; 30.203 mW standard cells; mutants 30 of 30 and 17 of 20; figures unchanged
so-e1125-5,7d2a675,5x1,sign-off hazelton_nr_e_1125 --record (layout of f26b972),109.1,,8.3,0,0,,,55.06,SIGNOFF PASS (29 checks); IR 0.53%; 27.158 mW standard cells; figures unchanged
scan-in-e,08e0fd4,5x1,make scan-in-hold on so-e-7,,,8.3,,,,,,scan inputs +29.2 ps against +8.3 ps: 20.9 ps over (PASS); scan-in-hold-bad 5.9 ps over (MISS)
ci-e2,f51f525,5x1,.ci/run on a clean clone (env -i),,,,,,,,,passed in 976 s beside a clean-clone make signoff; bench-rtl 13 of 13
clone-signoff-e,3f505d6,5x1,clean-clone make signoff (layout of f26b972),27.9,,8.3,0,0,,,55.06,both SIGNOFF PASS (29 checks; record 27 of 27); final DEF equal; scan_in_hold PASS 20.9 ps over; listed misses half load and view check; 54 min
so-e1125-release,a23eba8,5x1,sign-off hazelton_nr_e_1125 --release,109.1,,8.3,0,0,,,55.06,SIGNOFF PASS with the release bars (30 checks); record 27 of 27
bench-windows,bfd8a7c,3x3 5x3,make bench-windows on the RTL,,,,,,,,,22 of 22 runs pass (eleven runs of design.json but packets at each window); about 2 min
bench-windows-bad,bfd8a7c,3x3,make bench-windows-bad (lane blends row 2 - OFFSET_Y),,,,,,,,,PASS: 9 of 11 runs fail at 3x3 and workload from output word 0; idle and strength0 pass
ci-39,497d172,5x1,.ci/run on a clean clone (env -i),,,,,,,,,passed in 821 s; bench-rtl 13 of 13; bench-windows 22 of 22; bench-windows-bad PASS (9 of 11 runs at 3x3 fail)
