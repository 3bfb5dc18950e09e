run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-1,synth,n/a,n/a,n/a,n/a,n/a,32846
place-1,place,-5.04,-10.59,20.39,0.100,n/a,35400
place-2,place,-19.16,-2963.75,20.39,0.100,n/a,35416
