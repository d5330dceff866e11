run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
part-01,554d6d6 without f7b7345,spmm_part,place,-49.5,-214.2,-5.9,-,-,8436,18264
part-02,1142cc2,spmm_part,place,7.4,0.0,-5.6,0,-,8429,18287
part-03,bc973e7,spmm_part,place,1.6,0.0,-5.3,0,-,8426,18248
part-03-effort,bc973e7 with synthesis at high effort,spmm_part,place,-14.3,-36.0,-5.6,-,-,8409,-
tile-01,8910b55,spmm_tile,global route,-185.9,-15915.6,-,112932,-,9734,22153
tile-02,d94a442,spmm_tile,global route,-108.1,-726.2,-,154395,-,9885,23698
tile-03,d94a442 sliced,spmm_tile,global route,-406.8,-8356.8,-,100356,-,9822,23048
tile-04,cdc4ab0,spmm_tile,global route,-117.5,-878.3,-,141101,-,9909,24470
tile-04-sliced,cdc4ab0 sliced,spmm_tile,global route,-202.3,-2391.9,-,91465,-,9891,24345
tile-05,fd29742,spmm_tile,global route,-117.5,-878.3,-,153324,-,9909,24470
part-04,7b7d7ad,spmm_part,route,25.7,0.0,8.8,0,0,8693,21135
part-05,6331273,spmm_part,route,10.1,0.0,6.3,0,0,8673,20899
tile-06,2fa8e4d,spmm_tile,global route,-142.2,-6129.0,-,192132,-,10614,27221
part-06,5329fbb,spmm_part,route,26.6,0.0,9.7,0,0,8671,20910
tile-07,541b43c,spmm_tile,placement,-588.2,-84386.7,-,196942,-,-,29715
part-07,dd01cbe,spmm_part,route,5.2,0.0,7.6,0,0,8718,21328
part-09,dd01cbe,spmm_part,sign-off,9.0,0.0,9.1,0,0,8718,21328
tile-08-step3,d22ade2 with seven-track pins,spmm_tile,global route,-202.9,-25118.3,-,94939,-,-,-
tile-08-step4,d22ade2 with 24 center bits,spmm_tile,global route,-420.6,-92941.4,-,98747,-,-,-
tile-08,990e9e4 on the RTL of 003fc66,spmm_tile,route,-130.3,-7055.0,-54.2,122171,91372,-,32062
signoff-02,95f5bf0 clean clone,spmm_tile,sign-off,-,-,-,122171,91372,-,32062
part-10,7545b0e,spmm_part,sign-off,15.2,0.0,7.9,0,0,8718,21442
part-11,1bd7bf6,spmm_part,sign-off,39.4,0.0,6.6,0,0,8696,-
tile-10,d8efcbf,spmm_tile,sign-off,35.2,0.0,2.2,2681,0,4650,31908
tile-11,7a46dbc,spmm_tile,sign-off,48.1,0.0,6.3,3901,0,4622,33381
tile-12,e5909dc,spmm_tile,sign-off,-8.1,-8.1,5.1,2378,0,4903,33622
tile-13,7b79fd0,spmm_tile,sign-off,27.1,0.0,7.1,2570,0,4844,33097
signoff-03,8cf119e clean clone,spmm_tile,sign-off,27.1,0.0,7.1,2570,0,4844,33097
part-12,ea2e3fb,spmm_part,sign-off,32.3,0.0,10.2,0,0,8724,-
tile-14,91ccf00,spmm_tile,sign-off,35.7,0.0,5.6,1785,0,4653,32688
signoff-04,2c2e25e clean clone,spmm_tile,sign-off,35.7,0.0,5.6,1785,0,4653,32688
signoff-05,94d5749 clean clone,spmm_tile,sign-off,35.7,0.0,5.6,1785,0,4653,32688
part-13,a2eba18,spmm_part,sign-off,45.5,0.0,8.7,0,0,8732,-
tile-15,caff969,spmm_tile,sign-off,40.9,0.0,5.4,2132,0,4670,32781
signoff-06,557bb81 clean clone,spmm_tile,sign-off,40.9,0.0,5.4,2132,0,4670,32781
signoff-07,c523965 clean clone,spmm_tile,sign-off,40.9,0.0,5.4,2132,0,4670,32781
eco-01,98ecdc0,spmm_tile_eco,sign-off,33.6,0.0,5.4,-,0,4698,33016
signoff-08,7577618 clean clone,spmm_tile_eco,sign-off,33.6,0.0,5.4,-,0,4698,33016
tile-16,d488cbf,spmm_tile,sign-off,45.4,0.0,7.3,2060,0,4701,32829
signoff-09,81ca1db clean clone,spmm_tile,sign-off,45.4,0.0,7.3,2060,0,4701,32829
eco-02,1d0a1a4,spmm_tile_eco,sign-off,45.4,0.0,7.3,-,0,4701,32835
signoff-10,5471138 clean clone,spmm_tile_eco,sign-off,45.4,0.0,7.3,-,0,4701,32835
