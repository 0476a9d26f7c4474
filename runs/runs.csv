run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01,2026-12-21,rhc_stripe,synthesis,0.08,0,,,,638026,15938 cells with 2900 registers at STENCIL_CELLS 4; 14172 at 2
r01,2026-12-21,rhc_top,synthesis,0.01,0,,,,746446,14477 cells with 5174 registers; partitions and PLL as black boxes
r02,2026-12-21,rhc_stripe,placement,0.811,0,-0.174,30,,,1620.48 x 574.56 um at 52.1%; no scan
r02,2026-12-21,rhc_top,placement,0.136,0,-0.226,551,,,L-shaped 3571.7 x 1549.8 um box; no scan
