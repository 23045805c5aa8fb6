run,commit,window,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
synth-3x3,ae68e81,3x3,synthesis,-75.4,-3663.9,,,,78376,11766.7,,estimate before repair; the window is then sized
synth-3x1,ae68e81,3x1,synthesis,-119.5,,,,,43582,6860.1,,window trial
synth-5x1,ae68e81,5x1,synthesis,-103.2,,,,,55804,8628.4,,window trial; nearest to 50000 cells
synth-5x3,ae68e81,5x3,synthesis,-128.3,,,,,113830,16713.0,,window trial
place-3x3,903fef1,3x3,detailed placement,-62.7,-2289.3,,,,83335,13649.8,57.9,lane product and weight lookup and detail-store pointers miss
place-5x1,71af81a,5x1,detailed placement,4.1,0.0,,,,59241,10168.4,57.7,meets SS at 889 ps with scan flops and clock gates
