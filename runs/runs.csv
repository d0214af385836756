run,stage,constraints,synth_cells,placed_cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
r03,place,func,24509,25344,4471,360.5,0,0.1,0,not run,r03_first_placement.rst
r04-first-tree,cts,flow,24509,,,-149.8,-21602.7,-46.9,,not run,r04_clock_tree.rst
r04,place,func,30759,31527,5387,310.2,0,0.2,0,not run,r04_clock_tree.rst
r04,cts,func,30759,36716,5904,261.9,0,-0.3,,not run,r04_clock_tree.rst
r05,route (stopped),flow,30759,,,>0,0,-5.6,0,6152 in iteration 3,r05_first_route.rst
r06,place,func,30759,31875,5417,287.7,0,,,not run,r06_route_closure.rst
r06,cts,func,30759,38485,6035,179.4,0,4.4,,not run,r06_route_closure.rst
r06,route,flow,30759,39672,6123,89.6,0,0.2,0,0,r06_route_closure.rst
r06,final (extracted),flow,30759,39672,6123,107.6,0,-6.7,,0,r06_route_closure.rst
r07,repair (314 nets unrouted; detailed route failed),flow,30759,39829,,108.9,0,-14.8,,not routed,r07_route_repair.rst
r08,signoff,func+shift,30743,39748,6126,107.5,0,-4.9,0,drc 3122 V6; router 0,r08_first_signoff.rst
r09,signoff,func+shift,30743,40202,6162,133.0,0,-34.2,0,drc 3054 V8 + 10 M7.W.2; router 0,r09_grid_and_clock.rst
r10,signoff,func+shift,30743,41008,6303,84.4,0,3.8,0,0 beyond stock; router 0,r10_clock_leaves.rst
r11,repair (detailed route stopped in iteration 3 on DRT-1231),flow,30743,40713,,76.0 (session),0,15.0 (session; new nets unrouted),,480 after iteration 2,r11_route_repair_signoff_spef.rst
r12,signoff,func+shift,30743,42295,6400,125.4,0,-0.4,0,0 beyond stock; router 0,r12_slew_and_ports.rst
r13,repair + signoff,func+shift,30743,42717,6431,128.2,0,7.3,0,0 beyond stock; router 0,r13_repair_signoff.rst
r14,b0 eco + signoff,func+shift,,,,-25.0,-79.9,,0,router 0,r14_b0_eco.rst
r15,b0 eco + signoff (on route-stage A0),func+shift,30395,,6432,57.3,0,2.0,0,router 0,r15_b0_fixed_eco.rst
r16,release: clean-checkout make signoff (A0 repaired; B0 ECO),func+shift,30743 / 30395,42717 / 42985,6431 / 6462,128.2 / 58.1,0,7.3 / 7.6,0,0 beyond stock; router 0,r16_release.rst
r17,c0 place,func,30411,33703,5459,350.3,0,,0 (32.2% usage before the tree),not run,r17_c0_first_placement.rst
r17,c0 cts,flow,30411,,5672,112.6,0,6.9,,not run,r17_c0_first_placement.rst
r17,c0 global route (stopped in hold repair),flow,30411,,,,,-42.7 (repair unfinished),0 (40.4% usage),not run,r17_c0_first_placement.rst
r18,c0 cts,flow,30411,,,112.8,0,6.9,,not run,r18_c0_route.rst
r18,c0 global route (A0 layer derating),flow,30411,,,,,,159 (M6 136; M7 23),not run,r18_c0_route.rst
r18,c0 route + finish,flow,30411,42052,6269,51.5,0,-43.6,0 (35.7% usage),router 0,r18_c0_route.rst
r19,a0 repair trace (changed nets only; scratch copy of r16),flow,,,,,,,,DRT-1231 in iteration 2,r19_repair_access_trace.rst
r20,c0 repair + signoff,func+shift,30395,42673,6413,-54.2,-104.9,-58.3,0,0 beyond stock; router 0,r20_c0_repair_signoff.rst
r21,c0 cts (leaves split from 30 um),flow,30411,,,111.2,0,7.6,,not run,r21_c0_rebuild.rst
r21,c0 global route,flow,30411,,,56.0,0,-19.4,0 (35.5% usage),not run,r21_c0_rebuild.rst
r21,c0 route + finish + signoff,func+shift,30395,39862,6228,133.3,0,-18.0,0,0 beyond stock; router 0,r21_c0_rebuild.rst
r21,c0 repair pass 1 + signoff,func+shift,30395,42592,6428,3.6,0,-3.3,0,0 beyond stock; router 0,r21_c0_rebuild.rst
r21,c0 repair pass 2 + signoff --record,func+shift,30395,42724,6438,1.1,0,-2.9,0,0 beyond stock; router 0,r21_c0_rebuild.rst
r22,c0 repair pass 2 trial (extraction read first) + signoff,func+shift,30395,42786,6442,6.9,0,5.1,0,0 beyond stock; router 0,r22_c0_repair_order.rst
r23,c0 route + finish + signoff --only parasitics+slack,func+shift,30411,39855,6226,75.0,0,-64.6,0,router 0,r23_c0_make_rebuild.rst
