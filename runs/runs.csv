run,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_um2,record
synth-1,9c50da1,synthesis,,,,,,1081861,first_synthesis.rst
place-1,2afa4db,placement,0.51,0.0,,,,,first_placement.rst
route-7,8feb73f,route,0.385,0.0,0.084,3305,0,,first_route.rst
signoff-1,8feb73f,signoff,0.385,0.0,0.084,3305,39,1377500,signoff_1.rst
signoff-2,d24a18e,signoff,0.162,0.0,0.091,1883,0,1415450,signoff_2.rst
b2_4,74d8ee4,route,0.197,0.0,0.088,1237,0,,signoff_2.rst
signoff-3a,d7e63a0,signoff (stopped),,,,1300,0,,signoff_3.rst
outline-1,d7e63a0,global route,,,,6973,,,outline_freeze.rst
outline-2,d7e63a0,global route,,,,1121,,,outline_freeze.rst
outline-3,d7e63a0,global route,,,,4441,,,outline_freeze.rst
outline-4,d7e63a0,global route,,,,2766,,,outline_freeze.rst
outline-5,d7e63a0,global route,,,,2367,,,outline_freeze.rst
outline-6,d7e63a0,global route,,,,2999,,,outline_freeze.rst
outline-7,d7e63a0,global route,,,,2219,,,outline_freeze.rst
outline-8,d7e63a0,global route,,,,1502,,,outline_freeze.rst
outline-9,a261ae3,global route,,,,2004,,,outline_freeze.rst
outline-10,a261ae3,global route,,,,5175,,,outline_freeze.rst
outline-11,a261ae3,global route,,,,1925,,,outline_freeze.rst
outline-12,a261ae3,global route,,,,4038,,,outline_freeze.rst
route-9,a261ae3,route,,0.0,,2004,0,,outline_freeze.rst
signoff-3,a261ae3,signoff,0.328,0.0,0.092,2004,0,1418404,signoff_3.rst
eco-1,0c5a90d,signoff,0.250,0.0,0.092,,0,1419828,eco_1.rst
signoff-4,6425a40,signoff,0.328,0.0,0.092,2004,0,1418404,signoff_3.rst
eco-quick-1,d0eaca6,signoff --only (failed: no design description),,,,,,,signoff_5.rst
eco-quick-2,d0eaca6,signoff --only,0.233,0.0,0.046,,,,signoff_5.rst
signoff-5,1df3235,signoff,0.328,0.0,0.092,2004,0,1418404,signoff_5.rst
eco-2,1df3235,signoff,0.233,0.0,0.046,,0,1419768,signoff_5.rst
release-base,1df3235,release,0.328,0.0,0.092,2004,0,1418404,release_1.rst
release-eco,1df3235,release,0.233,0.0,0.046,,0,1419768,release_1.rst
floorplan-trial-1,a0bb4ad,global route,-7.73,-530.0,,29065,,,floorplan_trials.rst
floorplan-trial-2,a0bb4ad,global route,-1.86,-26.6,,15760,,,floorplan_trials.rst
floorplan-trial-3,a0bb4ad,global route,-27.9,-15146.0,,2243270,,,floorplan_trials.rst
floorplan-trial-4,a0bb4ad,global route,-4.44,-127.0,,61525,,,floorplan_trials.rst
route-10,23ba349,final (flow timing),0.302,0.0,0.0925,2004,0,,notch_abstract.rst
eco-3,23ba349,final (flow timing),0.223,0.0,0.045,,0,,notch_abstract.rst
abstract-slack,23ba349,signoff --only,0.302,0.0,0.092,,,,notch_abstract.rst
abstract-routing,23ba349,signoff --only,,,,,0,,notch_abstract.rst
clock-1,0d95d0b,final,0.310,0.0,0.083,2545,0,,clock_balance.rst
eco-clock-1,0d95d0b,eco,0.176,0.0,0.083,,0,,clock_balance.rst
clock-2,9ab9f90,final,-0.143,-0.23,0.089,1912,0,,clock_balance.rst
clock-3,9ab9f90,global route,,,,5839,,,clock_balance.rst
signoff-6,4c93e21,signoff,0.324,0.0,0.087,2545,0,1425110,eco_slew.rst
eco-4,4c93e21,signoff (stopped),,,,,,,eco_slew.rst
signoff-7,e0698be,signoff,0.324,0.0,0.087,2545,0,1425107,signoff_7.rst
eco-5,e0698be,signoff,0.189,0.0,0.087,,0,1426532,signoff_7.rst
release-base-2,e0698be,release,0.324,0.0,0.087,2545,0,1425107,signoff_7.rst
release-eco-2,e0698be,release,0.189,0.0,0.087,,0,1426532,signoff_7.rst
eco-t1,0057b10 (working copy),revision on spares,-19.81,-1148.83,,,0,,spares_revision.rst
eco-t3,2b0f659 (working copy),revision on spares,-6.96,-443.63,,,0,,spares_revision.rst
eco-t4,2b0f659 (working copy),revision on spares,-4.32,-295.83,,,0,,spares_revision.rst
eco-t5,9abf9d7 (working copy),revision on spares,-4.10,-275.37,,,0,,spares_revision.rst
clock-4,0057b10 (working copy),global route,0.11,,0.11,1834,,,clock_clones.rst
clock-6,0057b10 (working copy),global route,0.07,,0.12,2111,,,clock_clones.rst
route-13,7ee2185,route,0.564,0.0,0.090,2435,0,,spares_revision.rst
signoff-8,23f281a,signoff,0.448,0.0,0.090,2435,0,1449100,signoff_8.rst
eco-7,5690d0d,revision on spares (by hand on route-13),-4.36,-204.84,0.0,,0,,spares_revision.rst
eco-6,23f281a,signoff,-4.883,-321.9,-0.117,,0,1449100,signoff_8.rst
route-14,cd5db81 (working copy),route,,,,2357,0,,base_repairs.rst
route-15,122f74d,route,0.385,0.0,0.078,2242,0,,base_repairs.rst
eco-8,cd5db81 (working copy),revision on spares (own base),-3.56,-344.13,0.408,,,,spares_revision.rst
eco-9,cd5db81 (working copy),revision on spares (own base),-2.876,-150.11,0.110,,,,spares_revision.rst
eco-10,cd5db81 (working copy),revision on spares (own base),-1.867,-108.38,0.110,,,,spares_revision.rst
route-16,2eee6df,route,0.288,0.0,0.086,1908,0,,spares_revision.rst
eco-11,2eee6df,revision on spares (on route-16),-3.551,-244.41,0.086,,0,,spares_revision.rst
route-17,1cbc80d,route,0.175,0.0,0.085,2073,0,,spares_revision.rst
eco-12,1cbc80d,revision on spares (on route-17),-3.129,-318.29,0.085,,0,,spares_revision.rst
eco-13,0559ccc,revision on spares (on route-17; by hand),-2.965,-258.14,0.085,,0,,spares_revision.rst
eco-14,32c5674,revision on spares (on route-17; by hand),-2.780,-248.03,0.085,,0,,spares_revision.rst
signoff-9,1cbc80d,signoff,0.174,0.0,0.085,2073,0,1434501,signoff_9.rst
eco-15,1cbc80d,signoff,-3.128,-318.1,0.085,,0,1434501,signoff_9.rst
route-18,d825799,route,0.175,0.0,0.085,1985,0,,spares_revision.rst
eco-16,d825799,revision on spares (on route-18),-2.152,-112.46,,,0,,spares_revision.rst
eco-17,d825799,revision on spares (on route-18; trial script not kept),-2.485,-96.79,,,,,spares_revision.rst
eco-18,d825799,revision on spares (on route-18; trial script not kept),-2.154,-127.68,,,,,spares_revision.rst
eco-19,d825799,revision on spares (on route-18; trial script not kept),-2.252,-139.44,,,0,,spares_revision.rst
eco-20,d825799,revision on spares (on route-18; trial script not kept),-2.557,-188.32,,,0,,spares_revision.rst
signoff-10,d825799,signoff,0.176,0.0,0.092,1985,0,1435622,signoff_10.rst
eco-21,d825799,signoff,-2.150,-112.2,0.092,,0,1435622,signoff_10.rst
route-19,412c90e,route (repaired RTL; flow figures),0.165,0.0,0.088,1781,0,,disable_reset_repairs.rst
eco-22,412c90e,revision on spares (on route-19; flow figures),-3.100,-300.44,,,,,disable_reset_repairs.rst
grt-arrays,d7f4798,global route (synthesis numbering array bits as the RTL reader; stopped at the overflow limit; reverted in 42cb3fa),-0.970,-8.3,,4171,,,disable_reset_repairs.rst
route-20,e2977f0,route (repaired RTL with packed output arrays; flow figures),0.135,0.0,0.105,2332,0,,disable_reset_repairs.rst
signoff-11,e2977f0,signoff,0.275,0.0,0.105,2332,0,1437210,disable_reset_repairs.rst
eco-23,e2977f0,signoff (revision on spares, on route-20),-3.494,-122.6,0.050,,0,1437215,disable_reset_repairs.rst
eco-24,635803c,signoff (revision on spares, on route-20; port buffer of s_axis_tlast kept),-3.474,-112.4,0.072,,0,1437215,disable_reset_repairs.rst
route-21,2e2efdc,route (register port mend; flow figures),0.365,0.0,0.106,1675,0,,register_port_mend.rst
eco-25,2e2efdc,revision on spares (on route-21; flow figures),-2.178,-188.75,,,0,,register_port_mend.rst
route-22,0d50ae7,route (patch drivers sized at stitch but not kept; flow figures),0.129,0.0,,1675,0,,register_port_mend.rst
eco-26,0d50ae7,revision on spares (on route-22; flow figures),-2.928,-264.80,,,0,,register_port_mend.rst
route-23,0d50ae7,route (patch drivers sized and kept; flow figures),0.012,0.0,0.097,2013,0,,register_port_mend.rst
eco-27,0d50ae7,revision on spares (on route-23; flow figures),-1.818,-125.60,,,0,,register_port_mend.rst
route-24,0d50ae7,route (trial: every base cell the patch names sized and kept; not committed; flow figures),-1.329,-1.48,0.101,1475,0,,register_port_mend.rst
eco-28,0d50ae7,revision on spares (on route-24; trial; flow figures),-1.329,-41.29,,,0,,register_port_mend.rst
route-25,1927401,route (every base cell the patch names sized and kept; last setup repair on the final global routes; flow figures),0.222,0.0,0.100,1494,0,,register_port_mend.rst
signoff-12,1927401,signoff,0.223,0.0,0.104,1494,0,1448150,register_port_mend.rst
eco-29,1927401,signoff (revision on spares, on route-25),-1.063,-26.03,0.104,,0,1448150,register_port_mend.rst
