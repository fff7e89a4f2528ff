run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
place-01,detailed placement,,,,,,
place-02,detailed placement,1.292,0.000,-0.549,1,,601487
place-03,detailed placement,1.330,0.000,-0.536,0,,601512
place-04,detailed placement,1.503,0.000,-0.515,2,,600908
place-05,detailed placement,1.135,0.000,-0.670,2,,612177
route-01,clock tree,0.815,0.000,0.100,,,628349
route-01,global route,0.760,0.000,0.100,5,,631842
route-01,detailed route,0.950,0.000,0.010,,0,632092
route-02,clock tree,0.927,0.000,0.100,,,628040
route-02,global route,1.200,0.000,0.100,5,,633821
route-02,detailed route,1.410,0.000,0.100,,0,635728
route-03,clock tree,1.049,0.000,0.100,,,702053
route-03,global route,1.240,0.000,0.100,10,,706096
route-03,detailed route,1.380,0.000,0.110,,0,708547
route-04,detailed route,1.384,0.000,0.106,,0,708554
skew-01,clock tree,0.609,0.000,0.100,,,703768
skew-01,detailed route,0.735,0.000,0.094,,0,706760
signoff-7977297,sign-off (whole run),1.683,0.000,0.086,,0,706760
route-05,detailed route,1.370,0.000,,,0,
signoff-0421777,sign-off (whole run),1.773,0.000,0.084,,0,732047
signoff-dc8d5f0,sign-off (whole run),1.727,0.000,0.077,,0,728445
power-05a,detailed route,1.066,0.000,0.103,,0,728832
power-05b,detailed route,1.464,0.000,0.100,,0,730008
power-05c,detailed route,1.210,0.000,0.105,,0,728946
power-05c59,detailed route,1.418,0.000,0.104,,0,730264
power-05c61,detailed route,1.348,0.000,0.096,,0,731820
route-06,detailed route,1.258,0.000,0.094,,0,738503
skew-02,detailed route,1.258,0.000,0.094,,0,738503
eco-01,metal-only ECO,1.258,0.000,0.094,,0,738503
signoff-4b6a4f0,sign-off (whole run),1.878,0.000,0.084,,15,740353
power-06,detailed route,1.126,0.000,0.091,,0,742298
power-06d59,detailed route,1.094,0.000,0.097,,0,743257
fill-02,fill (first stripes; drc and lvs of the signoff-04 layout),1.878,0.000,0.084,,124754,740353
signoff-05,sign-off (whole run not finished),1.707,0.000,0.082,,,742298
power-07,detailed route,0.795,0.000,0.097,,0,740839
skew-03,detailed route,1.126,0.000,0.091,,0,742282
signoff-06,sign-off (whole run),1.707,0.000,0.082,,1,742298
signoff-07,sign-off (whole run),1.707,0.000,0.082,,1,742282
build-01,detailed route,1.126,0.000,0.091,,0,742282
power-08,detailed route,1.126,0.000,0.091,,0,742282
signoff-08,sign-off (whole run),1.707,0.000,0.082,,0,742282
signoff-09,sign-off (whole run),1.707,0.000,0.082,,0,742282
signoff-10,sign-off (whole run of release 1.1),1.707,0.000,0.082,,0,742282
signoff-11,sign-off (whole run of release 2.0),1.569,0.000,0.089,,0,756931
signoff-12,sign-off (whole run of release 2.1),1.773,0.000,0.090,,0,785062
