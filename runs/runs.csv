run,stage,wns_ps,tns_ps,hold_ps,overflow,router_drc,deck_drc,area_um2,cells,commit
first-placement,detail_place,-79.04,-9671.65,6.28,0.0995,,,24361,110128,ccbf829
second-placement,detail_place,-0.90,-0.90,18.82,0.0988,,,24694,112405,ccbf829
first-route,global_route,15.14,0.00,10.02,0,,,25762,131199,2676f70
first-route-macros-on-tracks,final,26.43,0.00,7.70,0,221,,25727,130716,2676f70
second-route,final,27.01,0.00,5.74,0,0,,25532,129408,2676f70
first-signoff,final,26.3,0.00,7.9,0,0,,,131257,cc65c39
second-signoff,final,30.2,0.00,8.1,0,0,428,25575,131264,efed7b4
axi-handshake-route,final,40.22,0.00,3.85,0,0,,,129610,d7cbaa6
grid-five-rows-route,final,52.08,0.00,6.78,0,0,,25578,129413,297fa4a
third-signoff,final,59.0,0.00,5.0,0,0,0,25417,129413,297fa4a
hb1,global_route,48.77,0.00,10.02,0,,,24928,122808,b1e6f2d
hb2,eco,31.17,0.00,14.09,0,0,,25269,129093,b1e6f2d
hb3,eco,40.33,0.00,14.16,0,0,,25193,128449,b1e6f2d
hb4,eco,27.43,0.00,12.84,0,0,,25222,126396,b1e6f2d
hb5,eco,23.29,0.00,14.29,0,0,,25226,126634,b1e6f2d
hb6,eco,35.01,0.00,13.46,0,0,,25057,125107,b1e6f2d
hb7,eco,44.13,0.00,12.78,0,0,,25108,124821,b1e6f2d
fourth-signoff,final,45.7,0.00,13.6,0,0,0,24952,126834,6d4607f
release-1.0,final,45.7,0.00,13.6,0,0,0,24952,126834,670f9ec
sg1,eco,44.84,0.00,14.36,0,0,,,127030,a31e085
sg2,eco,29.65,0.00,14.70,0,,,,126998,a31e085
sg3,final,36.4,0.00,10.8,0,0,,24795,122018,e7ca838
sg4,final,62.7,0.00,11.8,0,0,0,24683,120873,ccede97
release-1.1,final,62.7,0.00,11.8,0,0,0,24683,120873,250d095
eco1,final,61.34,0.00,13.53,0,0,,24684,120890,4fde3b0
eco2,final,62.7,0.00,12.2,0,0,,24684,120891,4fde3b0
release-1.2,final,62.7,0.00,12.2,0,0,0,24684,120891,fde1f68
stream-gates,final,34.8,0.00,10.2,0,0,,22921,103658,4085bb1
chains-frozen,final,43.0,0.00,10.1,0,0,,22921,103118,c216e7d
release-1.3,final,43.0,0.00,10.1,0,0,0,22921,103118,45f62d3
pace-and-pictures,final,42.3,0.00,11.2,0,0,0,22900,103578,fd34274
release-1.4,final,42.3,0.00,11.2,0,0,0,22900,103578,fd34274
