run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-1,synth,n/a,n/a,n/a,n/a,n/a,32846
place-1,place,-5.04,-10.59,20.39,0.100,n/a,35400
place-2,place,-19.16,-2963.75,20.39,0.100,n/a,35416
a0-1,synth,n/a,n/a,n/a,n/a,n/a,32942
a0-1,place,-14.18,-266.87,20.37,n/a,n/a,35445
a0-1,cts,-15.61,-79.40,-3.12,n/a,n/a,36722
a0-1,grt,-35.01,-862.57,19.95,0,n/a,36802
a0-2,synth,n/a,n/a,n/a,n/a,n/a,32942
a0-2,place,-14.18,-266.87,20.37,n/a,n/a,35445
a0-2,cts,-15.61,-79.40,-3.12,n/a,n/a,36722
a0-2,grt,-35.01,-862.57,19.95,0,n/a,36802
a0-2,route,n/a,n/a,n/a,0,4,36802
a0-2,final,-36.71,-159.27,-5.78,0,4,36802
a0-3,synth,n/a,n/a,n/a,n/a,n/a,32935
a0-3,place,-34.26,-22812.53,20.45,n/a,n/a,35444
a0-3,cts,-62.29,-65493.32,-6.92,n/a,n/a,36710
a0-3,grt,-38.81,-19350.85,19.35,0,n/a,36802
place-3,place,-1.52,-2.17,20.48,n/a,n/a,35440
place-5,place,-8.52,-212.21,20.39,n/a,n/a,n/a
a0-4,cts,-162.05,-3037.17,-10.46,n/a,n/a,36700
a0-5,place,-8.52,-212.21,20.39,n/a,n/a,35443
a0-5,cts,-81.47,-619.17,-10.46,n/a,n/a,36729
a0-5,grt,-66.30,-1842.67,-0.11,0,n/a,36813
a0-5,route,n/a,n/a,n/a,0,0,36813
a0-5,final,-17.83,-101.20,-6.94,0,0,36813
a0-6,place,13.84,0.00,20.39,n/a,n/a,35537
a0-6,cts,13.00,0.00,4.25,n/a,n/a,36792
a0-6,grt,7.64,0.00,18.26,0,n/a,36854
a0-6,route,n/a,n/a,n/a,0,0,36854
a0-6,final,25.44,0.00,-9.89,0,n/a,36854
a0-7-1,place,-157.97,-128093.59,20.45,n/a,n/a,36269
a0-7,place,13.41,0.00,20.39,n/a,n/a,35539
a0-7,cts,-0.03,-0.03,4.17,n/a,n/a,36796
a0-7,grt,30.21,0.00,19.51,0,n/a,36846
a0-7,route,n/a,n/a,n/a,0,0,36846
a0-7,final,45.79,0.00,-20.64,0,n/a,36846
a0-8,place,13.41,0.00,20.39,n/a,n/a,35539
a0-8,cts,-2.73,-3.80,5.97,n/a,n/a,36759
a0-8,grt,19.35,0.00,19.87,0,n/a,36802
a0-8,route,n/a,n/a,n/a,0,0,36802
a0-8,final,22.83,0.00,1.42,0,n/a,36802
a0-10,place,13.41,0.00,20.39,n/a,n/a,35539
a0-10,cts,-0.34,-0.34,6.02,n/a,n/a,36893
a0-10,grt,29.61,0.00,19.65,0,n/a,36934
a0-10,route,n/a,n/a,n/a,0,0,36934
a0-10,final,34.66,0.00,4.74,0,n/a,36934
a0-11,place,13.41,0.00,20.39,n/a,n/a,35539
a0-11,cts,-0.34,-0.34,6.02,n/a,n/a,36893
a0-11,grt,29.61,0.00,19.65,0,n/a,36934
a0-11,route,n/a,n/a,n/a,0,0,36934
a0-11,final,34.66,0.00,4.74,0,n/a,36934
lp-1,place,26.61,0.00,20.36,n/a,n/a,32952
lp-1,cts,15.10,0.00,-1.07,n/a,n/a,34787
lp-1,grt,31.88,0.00,12.00,0,n/a,34829
lp-1,route,n/a,n/a,n/a,0,0,34829
lp-1,final,-5.01,-5.01,3.02,0,n/a,34829
a0-12,place,-31.32,-71.90,20.50,n/a,n/a,35602
a0-12,cts,-67.05,-125.61,5.51,n/a,n/a,36943
a0-12,grt,12.47,0.00,20.00,0,n/a,36987
a0-12,route,n/a,n/a,n/a,0,0,36987
a0-12,final,16.58,0.00,2.54,0,n/a,36987
a0-13,place,11.54,0.00,20.42,n/a,n/a,35604
a0-13,cts,4.50,0.00,6.71,n/a,n/a,36916
a0-13,grt,10.12,0.00,19.11,0,n/a,36961
a0-14,place,11.54,0.00,20.42,n/a,n/a,35604
a0-14,cts,4.50,0.00,6.71,n/a,n/a,36917
a0-14,grt,10.05,0.00,20.00,0,n/a,36962
a0-14,route,n/a,n/a,n/a,0,0,36962
a0-14,final,20.32,0.00,1.62,0,n/a,36962
a0-15,place,13.82,0.00,20.42,n/a,n/a,35577
a0-15,cts,-0.66,-0.66,10.82,n/a,n/a,36922
a0-15,grt,15.18,0.00,18.43,0,n/a,36970
a0-15,route,n/a,n/a,n/a,0,0,36970
a0-15,final,23.36,0.00,0.66,0,n/a,36970
a0-16,place,4.68,0.00,20.39,n/a,n/a,35659
a0-16,cts,5.94,0.00,7.74,n/a,n/a,37021
a0-16,grt,-19.33,-19.33,18.75,0,n/a,37074
a0-16,route,n/a,n/a,n/a,0,0,37074
a0-16,final,28.61,0.00,2.48,0,n/a,37074
a0-17,cts,5.94,0.00,7.74,n/a,n/a,37021
a0-17,grt,-19.67,-19.67,18.70,0,n/a,37073
a0-17,route,n/a,n/a,n/a,0,0,37073
a0-18,final,34.34,0.00,5.92,0,n/a,37078
a0-19,place,5.40,0.00,20.40,n/a,n/a,35685
a0-19,cts,1.67,0.00,7.65,n/a,n/a,37053
a0-19,grt,9.07,0.00,20.00,0,n/a,37110
a0-19,route,n/a,n/a,n/a,0,0,37110
a0-19,final,19.32,0.00,2.00,0,n/a,37110
a0-20,place,5.40,0.00,20.40,n/a,n/a,35685
a0-20,cts,3.69,0.00,5.99,n/a,n/a,37037
a0-20,grt,8.40,0.00,20.00,0,n/a,37087
a0-20,route,n/a,n/a,n/a,0,0,37087
a0-20,final,15.08,0.00,9.72,0,n/a,37090
