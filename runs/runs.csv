run,level,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
slice-place-1,isb_slice,global placement,32440,-17.2,-17.2,39.2,0.099,,,45.6,slice-place-1.rst
slice-place-2,isb_slice,global placement,33395,36.9,0.0,37.3,0.099,,9752,45.7,slice-place-1.rst
slice-place-3,isb_slice,global placement,33395,31.1,0.0,11.8,0.099,,9752,45.7,slice-place-1.rst
top-synth-1,isb_top,synthesis,31504,,,,,,6326,,
leaves-synth-1,isb_slice,synthesis,20754,,,,,,6823,,leaves-synth-1.rst
slice-place-4,isb_slice,global placement,20686,71.6,0.0,5.3,0.0997,,7541,46,slice-place-4.rst
top-place-1,isb_top,global placement,36986,-1460.1,-101778.4,,,,,,top-place-1.rst
top-place-2,isb_top,global placement,36986,34.8,0.0,11.9,,,,,top-place-1.rst
top-place-3,isb_top,global placement,36870,-107.7,-535.9,15.3,0.096,,6254,,top-place-1.rst
top-place-4,isb_top,global placement,36816,69.1,0.0,18.0,0.0945,,,,top-place-4.rst
slice-cts-1,isb_slice,clock tree,25720,72.1,0.0,10.0,,,,,slice-route-1.rst
slice-route-1,isb_slice,detailed routing,26299,87.1,0.0,8.7,0,0,,,slice-route-1.rst
slice-cts-2,isb_slice,clock tree,25431,64.2,0.0,10.0,,,,,slice-route-1.rst
slice-route-2,isb_slice,detailed routing,26012,81.6,0.0,9.7,0,0,,,slice-route-1.rst
slice-timing-1,isb_slice,sign-off timing,,93.6,0.0,10.3,,,,,slice-route-1.rst
slice-cts-3,isb_slice,clock tree,25515,77.0,0.0,10.0,,,7712,47,slice-route-1.rst
slice-route-3,isb_slice,detailed routing,26061,92.3,0.0,11.0,0,0,7763,47,slice-route-1.rst
slice-finish-3,isb_slice,fill and views,26061,92.3,0.0,11.0,0,0,7763,47,slice-route-1.rst
slice-timing-2,isb_slice,sign-off timing,,98.4,0.0,11.0,,,,,slice-route-1.rst
slice-route-5,isb_slice,fill and views,25362,95.2,0.0,4.2,0,0,,47.1,slice-route-5.rst
slice-trunk-1,isb_slice,detailed routing,,,,,0,0,,,slice-trunk-1.rst
slice-route-6,isb_slice,fill and views,25351,92.5,0.0,4.4,0,0,4021,46.9,signoff-slice-4.rst
signoff-slice-4,isb_slice,sign-off,20337,101.3,0.0,5.2,,0,3963,46.9,signoff-slice-4.rst
top-route-1,isb_top,finish,42049,49.6,0.0,9.1,2,0,6824,,top-route-1.rst
top-route-2,isb_top,finish,41954,58.9,0.0,8.8,1,0,6817,50.3,top-route-1.rst
signoff-top-1,isb_top,sign-off,31384,63.0,0.0,9.3,,0,6738,50.3,signoff-top-1.rst
signoff-slice-5,isb_slice,sign-off,20337,101.3,0.0,5.2,,0,3963,46.9,signoff-slice-5.rst
top-route-3,isb_top,finish,42347,73.1,0.0,6.2,1,0,6842,,top-route-3.rst
top-route-4,isb_top,finish,44025,87.8,0.0,0.3,2,0,,,top-route-3.rst
top-route-5,isb_top,finish,,87.4,0.0,10.3,7,0,,,top-route-3.rst
top-route-6,isb_top,finish,42722,96.0,0.0,8.9,4,0,6910,50.7,top-route-3.rst
signoff-top-2,isb_top,sign-off,31384,104.3,0.0,10.3,,41,6831,50.7,signoff-top-2.rst
top-route-7,isb_top,finish,42572,77.0,0.0,10.4,1,0,6868,50.5,signoff-top-3.rst
signoff-top-3,isb_top,sign-off,31384,86.3,0.0,10.6,,0,6788,50.5,signoff-top-3.rst
slice-route-7,isb_slice,fill and views,27296,104.7,0.0,10.4,0,0,4340,47.0,signoff-slice-6.rst
signoff-slice-6,isb_slice,sign-off,21933,117.2,0.0,10.3,,0,4281,47.0,signoff-slice-6.rst
top-route-8,isb_top,finish,,26.2,0.0,12.0,3,0,,51.0,top-route-8.rst
signoff-top-4,isb_top,sign-off,31384,35.3,0.0,12.6,,0,6910,51.0,signoff-top-4.rst
leaf-queue-1,isb_slice,RTL simulation,,,,,,,,,leaf-queue-1.rst
top-timing-1,isb_top,worst paths,,26.2,0.0,10.4,,,,,top-timing-1.rst
views-1,isb_top,views,,,,,,,,,views-1.rst
top-clock-1,isb_top,finish,43829,51.9,0.0,15.2,2,0,6993,51.2,top-clock-1.rst
top-clock-2-base,isb_top,finish,45193,32.3,0.0,14.2,1,0,7073,51.7,top-clock-1.rst
top-clock-2,isb_top,finish,44882,73.7,0.0,12.2,2,0,7062,51.6,top-clock-1.rst
trunk-layers-1,isb_slice,fill and views,27296,105.9,0.0,10.2,1,0,4340,47.0,trunk-layers-1.rst
trunk-layers-1,isb_top,finish,,32.7,0.0,14.8,10,0,,51.1,trunk-layers-1.rst
bench-probes-1,both,RTL simulation,,,,,,,,,bench-probes-1.rst
trunk-layers-1-four,isb_top,finish,44592,40.7,0.0,14.4,6,0,,51.3,trunk-layers-1.rst
release-1.0,isb_slice,fill and views,27296,105.9,0.0,10.2,,0,4340,47.0,release-1.0.rst
release-1.0,isb_top,finish,44559,83.7,0.0,14.4,8,0,7045,51.4,release-1.0.rst
signoff-slice-7,isb_slice,sign-off,21933,115.6,0.0,10.1,,0,4280,47.0,release-1.0.rst
signoff-top-5,isb_top,sign-off,31384,83.3,0.0,13.1,,0,6964,51.4,release-1.0.rst
release-slice-1,isb_slice,release,21933,115.6,0.0,10.1,,0,4280,47.0,release-1.0.rst
release-top-1,isb_top,release,31384,83.3,0.0,13.1,,0,6964,51.4,release-1.0.rst
ras-ready-1-base,isb_top,finish,43736,39.0,0.0,14.8,7,0,6971,,ras-ready-1.rst
ras-ready-1,isb_top,finish,44095,83.1,0.0,14.3,2,0,6989,51.0,ras-ready-1.rst
ras-ready-1-seed2,isb_top,finish,45288,67.8,0.0,14.7,4,0,7091,51.8,ras-ready-1.rst
top-hold-1-base,isb_top,finish,44559,83.7,0.0,14.4,8,0,7045,51.4,top-hold-1.rst
top-hold-1,isb_top,finish,39143,40.5,0.0,14.9,9,0,6631,48.8,top-hold-1.rst
top-hold-2-base,isb_top,finish,43730,43.0,0.0,14.8,15,0,6969,51.0,top-hold-1.rst
top-hold-2,isb_top,finish,39264,39.1,0.0,14.9,8,0,6654,49.0,top-hold-1.rst
trunk-layers-2,isb_slice,fill and views,27233,85.5,0.0,10.6,1,0,4339,47.0,trunk-layers-2.rst
trunk-layers-2,isb_top,finish,45534,81.1,0.0,14.6,5,0,7126,52.1,trunk-layers-2.rst
trunk-eco-1,isb_slice,fill and views,27233,86.1,0.0,10.6,1,0,4339,47.0,trunk-eco-1.rst
trunk-eco-1,isb_top,finish,39080,45.2,0.0,16.4,5,0,6602,48.7,trunk-eco-1.rst
trunk-eco-2,isb_slice,fill and views,27233,86.1,0.0,10.6,1,0,4339,47.0,trunk-eco-1.rst
trunk-eco-2,isb_top,finish,39082,45.2,0.0,16.4,5,0,6602,,trunk-eco-1.rst
signoff-slice-8,isb_slice,sign-off,21933,94.3,0.0,10.3,,0,4280,47.0,release-1.1.rst
signoff-top-6,isb_top,sign-off,31384,76.4,0.0,14.1,,0,6557,48.8,release-1.1.rst
release-slice-2,isb_slice,release,21933,94.3,0.0,10.3,,0,4280,47.0,release-1.1.rst
release-top-2,isb_top,release,31384,76.4,0.0,14.1,,0,6557,48.8,release-1.1.rst
trunk-eco-3,isb_slice,fill and views,27233,86.1,0.0,10.6,,0,4339,47.0,trunk-eco-3.rst
trunk-eco-3,isb_top,finish,39259,74.1,0.0,14.6,2,0,6638,48.8,trunk-eco-3.rst
signoff-slice-9,isb_slice,sign-off,21933,94.3,0.0,10.3,,0,4280,47.0,release-1.1.rst
signoff-top-7,isb_top,sign-off,31384,76.4,0.0,14.1,,0,6557,48.8,release-1.1.rst
release-slice-3,isb_slice,release,21933,94.3,0.0,10.3,,0,4280,47.0,release-1.1.rst
release-top-3,isb_top,release,31384,76.4,0.0,14.1,,0,6557,48.8,release-1.1.rst
trunk-eco-4,isb_top,finish,39259,74.1,0.0,14.6,,0,6638,48.8,trunk-eco-4.rst
route-overflow-1,isb_top,global route,,,,,0,0,,,route-overflow-1.rst
signoff-slice-10,isb_slice,sign-off,21933,94.3,0.0,10.3,,0,4280,47.0,release-1.1.rst
signoff-top-8,isb_top,sign-off,31384,76.4,0.0,14.1,,0,6557,48.8,release-1.1.rst
release-slice-4,isb_slice,release,21933,94.3,0.0,10.3,,0,4280,47.0,release-1.1.rst
release-top-4,isb_top,release,31384,76.4,0.0,14.1,,0,6557,48.8,release-1.1.rst
rebuild-check-1,isb_top,finish,39259,74.1,0.0,14.6,0,0,6638,48.8,release-1.1.rst
grade-1g-paths-1,isb_top,release 1.1 flat at 1.000 ns,,-41.3,-7743.0,10.6,,,,,grade-1g-paths-1.rst
grade-1g-paths-1,isb_slice,release 1.1 alone at 1.000 ns,,-64.1,-3208.2,10.3,,,,,grade-1g-paths-1.rst
grade-1g-build-1,isb_slice,finish (B),27358,60.0,0.0,9.2,,0,4343,,grade-1g-build-1.rst
grade-1g-build-1,isb_top,route (A),39878,-47.0,-3507.4,8.6,0,4,6720,,grade-1g-build-1.rst
grade-1g-build-1,isb_top,route (B),40439,-65.2,-3843.6,6.5,4,4,,,grade-1g-build-1.rst
grade-1g-build-1,isb_top,finish (C),40240,53.9,0.0,15.6,6,4,6718,,grade-1g-build-1.rst
grade-1g-build-2,isb_slice,finish,27607,85.1,0.0,10.5,,0,4369,,grade-1g-build-2.rst
grade-1g-build-2,isb_top,route (E),40272,,,9.8,2,1,,,grade-1g-build-2.rst
grade-1g-build-2,isb_top,route (F),39764,66.7,0.0,2.8,3,0,6664,,grade-1g-build-2.rst
grade-1g-build-2,isb_top,route (I),39791,70.0,0.0,3.3,0,0,,,grade-1g-build-2.rst
grade-1g-build-2,isb_top,finish (I),40001,65.3,0.0,13.4,0,0,6688,,grade-1g-build-2.rst
signoff-slice-11,isb_slice,sign-off,22191,88.2,0.0,8.9,,0,4310,47.2,release-1.2.rst
signoff-top-9,isb_top,sign-off,31725,66.6,0.0,3.3,0,0,6607,49.4,release-1.2.rst
release-slice-5,isb_slice,release,22191,88.2,0.0,8.9,,0,4310,47.2,release-1.2.rst
release-top-5,isb_top,release,31725,66.6,0.0,3.3,0,0,6607,49.4,release-1.2.rst
grade-1g-build-3,isb_top,finish (trunk ECO H),40000,62.9,0.0,12.8,0,0,6688,,grade-1g-build-3.rst
signoff-slice-12,isb_slice,sign-off,22191,88.2,0.0,8.9,,0,4310,47.2,release-1.2.rst
signoff-top-10,isb_top,sign-off,31725,65.3,0.0,2.3,0,0,6607,49.4,release-1.2.rst
release-slice-6,isb_slice,release,22191,88.2,0.0,8.9,,0,4310,47.2,release-1.2.rst
release-top-6,isb_top,release,31725,65.3,0.0,2.3,0,0,6607,49.4,release-1.2.rst
eco1-synth-1,isb_top,synthesis of the ECO 1 patch,32276,,,,,,6443,,eco1-synth-1.rst
eco1-stage-1,isb_top,ECO 1 stage (repair on estimates),40697,51.1,0.0,7.1,,0,6794,,eco1-stage-1.rst
eco1-stage-2,isb_top,ECO 1 stage (no setup repair),,-124.4,-1191.7,16.1,,0,,,eco1-stage-1.rst
eco1-stage-3,isb_top,ECO 1 stage (start cells locked),40697,59.4,0.0,12.8,,0,6793,,eco1-stage-1.rst
eco1-check-1,isb_top_eco1,sign-off subset (logic layout timing),37919,64.9,0.0,3.4,,,6712,,eco1-stage-1.rst
eco1-check-2,isb_top_eco1,sign-off subset (frozen),,,,,,,,,eco1-stage-1.rst
eco1-check-3,isb_top_eco1,sign-off trial (stopped before drc),,,,,,,,,eco1-stage-1.rst
eco1-check-4,isb_top_eco1,sign-off subset (drc lvs power ir),,,,,,0,,,eco1-stage-1.rst
signoff-slice-13,isb_slice,sign-off,22191,88.2,0.0,8.9,,0,4310,47.2,release-1.3.rst
signoff-top-11,isb_top,sign-off,31725,65.3,0.0,2.3,,0,6607,49.4,release-1.3.rst
signoff-eco1-1,isb_top_eco1,sign-off,32268,64.9,0.0,3.4,,0,6712,50.1,release-1.3.rst
release-slice-7,isb_slice,release,22191,88.2,0.0,8.9,,0,4310,47.2,release-1.3.rst
release-eco1-1,isb_top_eco1,release,32268,64.9,0.0,3.4,,0,6712,50.1,release-1.3.rst
slice-cts-gates-1,isb_slice,clock tree (macro pin behind another gate),,,,,,,,,slice-cts-gates-1.rst
gates-build-1,isb_slice,finish (build 1),27521,48.2,0.0,10.1,,0,4347,,gates-build-1.rst
gates-build-1,isb_top,finish (build 1),41362,46.1,0.0,17.1,3,0,6849,,gates-build-1.rst
gates-build-2,isb_slice,finish (build 2),27527,66.3,0.0,7.1,,0,4346,,gates-build-1.rst
gates-build-2,isb_top,finish (build 2),40779,25.1,0.0,12.5,2,0,6800,,gates-build-1.rst
gates-build-3,isb_slice,finish (build 3),27570,66.5,0.0,9.5,,0,4352,,gates-build-1.rst
gates-build-4,isb_slice,finish (build 4),27568,71.3,0.0,9.6,,0,4336,,gates-build-1.rst
gates-build-4,isb_top,finish (build 4),40781,33.2,0.0,12.2,6,0,6815,,gates-build-1.rst
gates-build-5,isb_top,finish (build 5 as built),41260,4.2,0.0,13.8,2,0,6864,,gates-build-1.rst
gates-build-5,isb_top,finish (root moved; 6 rounds and 32 sites),40746,20.5,0.0,13.8,5,0,6820,,gates-build-1.rst
signoff-slice-14,isb_slice,sign-off,22133,71.0,0.0,9.2,,0,4277,47.0,release-1.4.rst
signoff-top-12,isb_top,sign-off (first run failed its faults on a full disk),,,,,,,,,release-1.4.rst
signoff-top-12,isb_top,sign-off,32223,25.2,0.0,14.4,5,0,6739,50.0,release-1.4.rst
bench-probes-2,isb_slice,function checks with the gate probes,,,,,,,,,bench-probes-2.rst
bench-probes-2,isb_top,function checks with the gate probes,,,,,,,,,bench-probes-2.rst
release-slice-8,isb_slice,release,22133,71.0,0.0,9.2,,0,4277,47.0,release-1.4.rst
release-top-7,isb_top,release,32223,25.2,0.0,14.4,5,0,6739,50.0,release-1.4.rst
mend-build-1,isb_top,partial sign-off (build 1; crossings failed),33047,29.0,0.0,8.9,,,,,mend-build-1.rst
signoff-slice-15,isb_slice,sign-off (build 3; faults and record failed),22157,58.8,0.0,8.9,,0,4284,,mend-build-1.rst
signoff-slice-16,isb_slice,sign-off,22162,58.9,0.0,8.9,,0,4284,47.1,release-1.5.rst
signoff-top-13,isb_top,sign-off (gate-level runs failed),33039,77.0,0.0,15.6,3,0,6679,49.8,release-1.5.rst
signoff-slice-17,isb_slice,sign-off,22162,58.9,0.0,8.9,,0,4284,47.1,release-1.5.rst
signoff-top-14,isb_top,sign-off,33039,77.0,0.0,15.6,3,0,6679,49.8,release-1.5.rst
signoff-slice-18,isb_slice,sign-off (bench before the test's drive delay),22162,58.9,0.0,8.9,,0,4284,47.1,release-1.6.rst
signoff-top-15,isb_top,sign-off (gate-level runs failed),32896,80.2,0.0,16.9,3,0,6767,50.3,release-1.6.rst
signoff-slice-19,isb_slice,sign-off,22162,58.9,0.0,8.9,,0,4284,47.1,release-1.6.rst
signoff-top-16,isb_top,sign-off,32896,80.2,0.0,16.9,3,0,6767,50.3,release-1.6.rst
release-slice-9,isb_slice,release,22162,58.9,0.0,8.9,,0,4284,47.1,release-1.6.rst
release-top-8,isb_top,release,32896,80.2,0.0,16.9,3,0,6767,50.3,release-1.6.rst
