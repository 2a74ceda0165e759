run,commit,level,stage,"WNS, ns","TNS, ns","hold, ns",overflow,DRC,"die, mm2"
P0,7303e5e,vdec_channel,trial detailed route,--,--,--,"8,400","129,167",--
P1,7303e5e,vdec_channel,placement,+0.49,0,--,201,--,--
P1,7303e5e,vdec,placement,-0.08,-0.08,--,0,--,6.53
R1,0439ee9,vdec_channel,route,+0.08,0,+0.06,0,0,--
R1,0439ee9,vdec,route,+0.19,0,+0.06,0,0,6.74
R2,ff224ab,vdec_channel,whole sign-off,+0.088,0,+0.073,3,0,--
R2,ff224ab,vdec,whole sign-off,+0.449,0,+0.136,0,0,6.90
R3,uncommitted,vdec,"route, hold 0.3 and setup 0.6 margins",-0.73,--,--,0,0,6.90
R3,uncommitted,vdec,"route, hold 0.3 and setup 0.3 margins",-1.47,--,+0.139,0,0,6.90
R3,346e2c6,vdec_channel,route and sign-off timing,+0.146,0,+0.081,0,0,--
R3,346e2c6,vdec,route and sign-off timing,+0.402,0,+0.081,0,0,6.90
R3,38d5897,vdec_channel,whole sign-off,+0.146,0,+0.081,0,0,--
R3,38d5897,vdec,whole sign-off,+0.402,0,+0.081,0,0,6.90
F1a,uncommitted,vdec,"detailed route, frozen outline (study)",+0.40,0,+0.20,0,0,6.90
F1b,uncommitted,vdec,"detailed route, u_chan0 east of the keep-out, FIFOs in a row",-0.70,-2.42,+0.15,54,0,6.88
F1c,uncommitted,vdec,"detailed route, as F1b with 45 um more rows",-0.49,-5.13,+0.20,10,0,6.92
F1d,uncommitted,vdec,"detailed route, as F1b with 60 um more rows",+0.22,0,+0.20,0,0,6.98
F1e,uncommitted,vdec,"detailed route, as F1b with 75 um more rows",+0.48,0,+0.19,0,0,7.04
