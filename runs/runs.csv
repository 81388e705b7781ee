run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane-01,lane,place,7.6,0.0,28.0,,,5808
lane-02,lane,place,20.5,0.0,27.8,,,5644
lane-03,lane,place,19.0,0.0,27.6,,,5854
lane-04,lane,place,19.0,0.0,27.7,0,,5899
lane-05,lane,place,9.5,0.0,27.8,0,,5875
lane-06,lane,place,37.8,0.0,27.8,0,,5875
lane-07,lane,place,114.3,0.0,27.8,0,,5875
lane-08,lane,grt,-28.6,-28.6,8.7,8,,6158
lane-09,lane,route,34.4,0.0,-10.9,0,0,6126
top-09,top,place,6.9,0.0,27.2,99,,5380
lane-10,lane,signoff,14.3,0.0,-6.0,0,0,6126
top-10,top,grt,-169.4,-6995.3,-102.3,0,,
top-11,top,grt,-25.3,-135.2,-139.8,0,,
lane-11,lane,grt,8.4,0.0,,0,,
top-12,top,grt,-26.4,-184.2,-194.0,0,,
lane-12,lane,signoff,15.3,0.0,9.1,0,0,6146
top-13,top,signoff,0.0,0.0,-53.4,0,2,7334
lane-13,lane,grt,-62.7,-62.7,-45.7,176,,6233
top-14,top,cts,0.0,0.0,-123.6,8686,,
lane-14,lane,signoff,15.6,0.0,8.5,0,0,6158
top-15,top,grt,-425.1,-19518.1,-361.8,0,,
top-15,top,route,,,-256.2,0,0,
lane-15,lane,signoff,50.5,0.0,8.4,0,0,6207
top-17,top,grt,-229.0,,-18.9,4,,
top-17,top,route,,,-137.3,,0,
top-17,top,eco_hold,,,-32.8,,0,
top-17,top,eco_slow,-236.1,,19.3,,0,
top-17,top,signoff,-339.1,-6046.0,-73.0,,0,6387
top-18,top,cts,0.0,0.0,-93.2,,,
top-18,top,grt,-343.0,,-33.4,2,,
top-19,top,cts,0.0,0.0,-67.5,,,
top-19,top,grt,-276.3,,-3.9,2,,
top-19,top,route,,,-95.1,,0,
top-20,top,grt,0.0,0.0,-80.3,2,,
top-21,top,cts,0.0,0.0,-67.5,,,
top-21,top,grt,0.0,0.0,18.6,0,,
top-22,top,route,-182.3,-676.4,-11.5,,0,
lane-16,lane,signoff,50.5,0.0,8.4,0,0,6207
top-23,top,grt,-190.7,,,2,,
top-23,top,signoff,-245.3,-441.6,-43.0,,0,6332
top-24,top,grt,-110.9,-275.7,,3,,
top-24,top,route,-138.6,-270.3,-12.0,,0,
top-25,top,eco,0.0,0.0,10.0,,,
top-25,top,signoff,-771.7,-12320.0,-16.0,,1,6670
top-26,top,grt,-267.1,-977.2,5.0,0,,
top-27,top,grt,-0.2,,,3,,
top-27,top,route,-61.2,-491.7,,,0,
top-27,top,eco,-50.7,-318.2,5.0,,,
top-27,top,signoff,-50.7,-318.2,-12.9,,0,6670
top-28,top,eco,-41.1,,10.1,,,
top-29,top,grt,,,,12768,,
top-30,top,grt,,,,16381,,
top-31,top,cts,,,,,,
top-32,top,place,,,,16285,,
lane-17,lane,signoff,45.5,0.0,8.9,0,0,6242
top-33,top,grt,-547.8,-8112.6,,1511,,
top-34,top,place,-6.4,-9.8,,84,,
top-34,top,grt,-16.2,,,0,,
top-34,top,signoff,0.0,0.0,-7.1,,0,6392
