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
R4-base,uncommitted,vdec,"route, partition views, R3 flow",+0.33,0,+0.10,--,0,6.90
R4-a,uncommitted,vdec,"route, budget views with scan ports",-1.35,-32.06,-0.07,--,0,6.90
R4-b,uncommitted,vdec,"route, budget views",-0.49,-4.80,+0.07,--,0,6.90
R4-c,uncommitted,vdec,"route, output hold arc at the partition's own check",-0.15,-0.20,+0.08,--,0,6.90
R4-d,uncommitted,vdec,"route, hold repair keeps the setup margin",-0.21,-0.29,-0.05,--,0,6.90
R4-e,uncommitted,vdec,"route, later clock at the hub's read-data registers",-0.09,-0.09,+0.06,--,0,6.90
R4-f,uncommitted,vdec,"route, estimates scaled by the corner spread",-0.41,-0.58,-0.05,--,0,6.90
R4-g,uncommitted,vdec,"route, R4-d and R4-e together",-0.36,-1.28,-0.04,--,0,6.90
R4-h,uncommitted,vdec,"route, estimates on the routes scaled 1.35 and 0.88",-0.20,-0.24,-0.06,--,0,6.90
R4-i,uncommitted,vdec,"route, longer delay cell at the hub's registers",-0.45,-1.62,-0.11,--,0,6.90
R4-j,uncommitted,vdec,"route, estimates scaled from placement on",-0.25,-0.31,-0.04,--,0,6.90
R4-k,uncommitted,vdec,"route, R4-h with hold margin 0.1",-0.76,-2.50,-0.09,--,0,6.90
R4-l,uncommitted,vdec,"route, hold repaired on the routes only",+0.01,0,-0.09,--,0,6.90
R4-m,uncommitted,vdec,"route, hold may spend setup down to 0.1",+0.04,0,-0.10,--,0,6.90
R4-n,uncommitted,vdec,"route, arrival on the reset pins in layout",+0.04,0,-0.10,--,0,6.90
R4-o,uncommitted,vdec,"route, strong buffers behind tie cells, kept",+0.03,0,-0.09,--,0,6.90
R4-o,uncommitted,vdec,"sign-off timing group, partition views",+0.572,0,+0.123,--,0,6.90
R4-trace,uncommitted,vdec,"global route, R3 flow with hold margin 0.3",+0.17,0,+0.29,--,--,6.90
R4-p,e11feee,vdec_channel,"sign-off timing group, RTL after the recovery and line assembly changes",-0.193,-0.683,+0.056,--,0,1.29
R4-q,b0acb04,vdec_channel,"sign-off timing group, estimates on the routes scaled",+0.254,0,+0.075,--,0,1.29
R4-r,b0acb04,vdec,"sign-off timing group, top on the R4-q partition",+0.356,0,+0.033,--,0,6.90
R4-s,uncommitted,vdec,"sign-off timing group, ECO stage on paths that miss setup",+0.457,0,+0.033,--,0,6.90
R4-t,d76594b,vdec,"sign-off timing group, ECO stage aiming 0.15 ns past zero",+0.457,0,+0.033,--,0,6.90
R4-u,ce22aa6,vdec_channel,"sign-off timing group, hand-off views",+0.254,0,+0.075,--,0,1.29
R4-u,ce22aa6,vdec,"sign-off timing group, hand-off views",+0.729,0,+0.128,--,0,6.90
R5,0891e2b,vdec_channel,"whole sign-off, release 1.0, clean checkout",+0.254,0,+0.075,1,0,1.29
R5,0891e2b,vdec,"whole sign-off, release 1.0, clean checkout",+0.729,0,+0.128,0,0,6.90
R5,0891e2b,flat,"flat timing, four instances, release 1.0",+0.401,0,+0.075,--,--,6.90
R6,9551364,vdec_channel,"whole sign-off, derivative outline, clean checkout",+0.557,0,+0.100,1,0,1.28
R6,9551364,vdec,"whole sign-off, derivative outline, clean checkout",+0.397,0,+0.103,"2,109",0,6.72
R6,9551364,flat,"flat timing, four instances, derivative outline",+0.110,0,+0.100,--,--,6.72
R7,8387397,vdec_channel,"whole sign-off, release 1.2, clean checkout",+0.557,0,+0.100,1,0,1.28
R7,8387397,vdec,"whole sign-off with the chip views and their checks, release 1.2",+0.397,0,+0.103,"2,109",0,6.72
R7,8387397,flat,"flat timing, four instances, release 1.2",+0.110,0,+0.100,--,--,6.72
FL3,f9cd294,vdec,"whole sign-off, first clean run with fill; DRC failed on 8 MxFil.a1 slivers",+0.265,0,+0.124,--,8,6.72
R8,489c709,vdec_channel,"whole sign-off with fill, release 1.3, clean checkout",+0.557,0,+0.100,--,0,1.28
R8,489c709,vdec,"whole sign-off with fill and density, release 1.3",+0.265,0,+0.124,--,0,6.72
R8,489c709,flat,"flat timing, hand-off SPEF with fill counted",+0.220,0,+0.060,--,--,6.72
R9,0cc5a92,vdec_channel,"whole sign-off, release 1.3 rebuilt, clean checkout",+0.557,0,+0.100,--,0,1.28
R9,0cc5a92,vdec,"whole sign-off with density, release 1.3 rebuilt",+0.265,0,+0.124,--,0,6.72
R9,0cc5a92,vdec_channel_eco1,"whole sign-off of functional ECO 1 on release 1.3's partition, release 1.4",+0.557,0,+0.096,--,0,1.28
R9,168ad9a,vdec_eco1,"whole sign-off of the top around the ECO'd partition, run again on R9's build",+0.265,0,+0.124,--,0,6.72
R9,0cc5a92,flat,"flat timing of the ECO's tree, hand-off SPEF with fill counted",+0.220,0,+0.066,--,--,6.72
R10,56c3d01,vdec_channel,"whole sign-off, release 1.5 from RTL with clock gates and spare cells, clean checkout (open: power goal)",+0.542,0,+0.115,--,0,1.28
R10,56c3d01,vdec,"whole sign-off with density, release 1.5 (open: the partition's power goal)",+0.145,0,+0.121,--,0,6.72
R10,56c3d01,flat,"flat timing, hand-off SPEF; with fill counted +0.072 and +0.038",+0.072,0,+0.049,--,--,6.72
R11,7d91fd9,vdec_channel,"whole sign-off, release 1.6 at release 1.4's pin places, clean checkout (open: power goal)",+0.597,0,+0.105,--,0,1.28
R11,7d91fd9,vdec,"whole sign-off with density, release 1.6 (open: the partition's power goal)",+0.462,0,+0.134,--,0,6.72
R11,7d91fd9,flat,"flat timing, hand-off SPEF, which counts the fill",+0.435,0,+0.120,--,--,6.72
R12,44d7cd7,vdec_channel,"whole sign-off, release 1.7 with five RTL faults mended, clean checkout (open: power goal; bench, coverage, mutants, gate-level runs on the held run test=vreset)",+0.543,0,+0.102,--,0,1.28
R12,44d7cd7,vdec,"whole sign-off with density, release 1.7 (open: bench, coverage, mutants, gate-level runs on the held run test=vreset; levels)",+0.269,0,+0.096,--,0,6.72
R12,44d7cd7,flat,"flat timing, hand-off SPEF, which counts the fill",+0.416,0,+0.096,--,--,6.72
R13,94a7708,vdec_channel,"whole sign-off, release 1.8 with the sync separator's stale sync mended and the locked top bench, clean checkout (open: power goal)",+0.497,0,+0.102,--,0,1.28
R13,94a7708,vdec,"whole sign-off with density, release 1.8 (open: levels)",+0.512,0,+0.144,--,0,6.72
R13,94a7708,flat,"flat timing, hand-off SPEF, which counts the fill",+0.463,0,+0.122,--,--,6.72
