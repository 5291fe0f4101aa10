run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r001,2026-12-22,450a162+wt,mde_partition,floorplan (failed),,,,,,,
r002,2026-12-22,450a162+wt,mde_partition,place,6.0,0.0,-4.6,0,,6608.9,49983
r003,2026-12-22,803b117+wt,mde_partition,place,-30.0,-191.2,2.4,0,,6595.9,48659
r004,2026-12-22,803b117+wt,mde_partition,place,-21.8,-62.6,0.6,0,,6546.3,48082
r005,2026-12-22,803b117+wt,mde_partition,place,13.6,0.0,-8.0,0,,7471.7,54839
r006,2026-12-22,803b117+wt,both,constraints (early),,,,,,,
r007,2026-12-22,803b117+wt,mde_partition,place,4.2,0.0,2.1,0,,7472.9,54864
r008,2026-12-22,8f2e1e4+wt,mde_top,place,-173.2,-878379.5,0.3,0,,4449.7,23713
r009,2026-12-22,8f2e1e4+wt,mde_top,place,-2.4,-3.4,1.9,0,,4390.2,23919
r010,2026-12-22,8f2e1e4+wt,mde_top,place,-466.7,-85565.6,8.3,0,,,23782
r011,2026-12-22,8f2e1e4+wt,mde_top,place,7.8,0.0,4.3,0,,4368.6,23806
r012,2026-12-22,8f2e1e4+wt,mde_top,place,15.9,0.0,4.6,0,,4383.8,23935
r013,2026-12-22,8f2e1e4+wt,mde_top,place,-4.2,-4.6,4.4,0,,4379.7,23886
r014,2026-12-22,8f2e1e4+wt,mde_top,place (route probe),15.1,0.0,1.7,0,0,4380.0,23870
r015,2026-12-22,8f2e1e4+wt,mde_top,place (route probe),9.0,0.0,1.9,0,0,4389.2,24028
r016,2026-12-22,1f1bf86+wt,mde_partition,cts (SRAMs on leaf nets),-30.0,-1846.5,2.4,,,7549.8,51897
r017,2026-12-22,1f1bf86+wt,mde_partition,cts,8.7,0.0,9.5,,,7469.0,50323
r018,2026-12-22,1f1bf86+wt,mde_partition,final (routed),23.7,0.0,4.6,0,2,7583.6,51848
r019,2026-12-22,debd7ea,mde_partition,final (routed),9.7,0.0,9.2,0,0,7566.7,51892
r020,2026-12-22,05ae55f+wt,mde_top,route (stopped at the gate),-277.4,-5315.0,10.2,0,,,
r021,2026-12-22,05ae55f+wt,mde_top,route (final not extracted),-832.0,-12928.5,10.1,0,38,5394.3,34547
r022,2026-12-22,56d0f07+wt,mde_top,final (routed),-640.8,-9793.6,3.8,0,24,5426.4,34988
r023,2026-12-22,56d0f07+wt,mde_top,final (routed),-579.1,-9648.7,9.6,0,24,5414.3,34898
r024,2026-12-22,a3eeecb+wt,mde_top,route (stopped at the gate),-67.6,-633.5,9.6,0,,4817.2,27316
r025,2026-12-22,a3eeecb+wt,both,flat timing (func),-315.4,-3349.6,5.8,,,,242466
r026,2026-12-22,8db5b53,mde_partition,final (routed),20.3,0.0,9.7,0,0,7465.4,49728
r028,2026-12-22,8db5b53+wt,mde_top,final (routed),-0.7,-0.7,6.0,0,0,5448.1,34668
r029,2026-12-22,b1fbac0+wt,mde_top,final (routed),-15.5,-35.4,9.8,0,0,,
r030,2026-12-22,b1fbac0+wt,mde_top,place (failed),,,,,,,
r031,2026-12-22,b1fbac0+wt,mde_top,final (routed),-13.7,-28.0,3.3,0,0,5410.5,34184
r032,2026-12-22,b1fbac0+wt,mde_top,route (stopped at the gate),-41.4,-542.1,9.6,0,,,
r033,2026-12-22,b1fbac0+wt,mde_top,route (failed),,,,,,,
r034,2026-12-22,b1fbac0+wt,mde_top,final (routed),-25.8,-100.8,9.6,0,0,5428.0,34968
r035,2026-12-22,4f2aee1,mde_top,final (routed),-13.4,-33.3,9.6,0,0,5439.8,34507
r036,2026-12-22,4f2aee1,mde_partition,final (routed; sign-off PASS),12.7,0.0,8.8,0,0,7561.1,50688
r037a,2026-12-22,c42afcf,mde_partition,final (routed; sign-off PASS),15.0,0.0,9.1,0,0,7523.4,51370
r037b,2026-12-22,c42afcf,mde_top,final (routed),-28.7,-108.0,9.8,0,0,5388.1,34439
r037c,2026-12-22,39262a5,mde_top,final (routed),13.0,0.0,4.9,0,0,5375.1,34273
r038,2026-12-22,39262a5+wt,mde_top,final (routed; grid trial on r037a),-9.3,-11.9,10.0,0,0,5490.1,35429
r039a,2026-12-22,6ba533b,mde_partition,final (routed; sign-off PASS),9.5,0.0,3.4,0,0,7591.7,
r039b,2026-12-22,a3933d4,mde_top,final (routed),0.4,0.0,9.7,0,0,5429.5,34510
r040a,2026-12-22,50763d2,mde_partition,final (routed; sign-off PASS),10.0,0.0,8.0,0,0,7504.7,50771
r040b,2026-12-22,50763d2,mde_top,final (routed),-33.9,-176.0,10.1,0,0,5456.0,35294
r040c,2026-12-22,457318a,mde_top,final (routed; ECO),5.1,0.0,10.1,0,0,5505.0,35922
r041a,2026-12-22,0d779a6,mde_partition,final (routed; sign-off PASS),10.0,0.0,8.0,0,0,7504.7,50771
r041b,2026-12-22,1a18324,mde_top,final (routed; ECO; sign-off PASS),5.1,0.0,10.1,0,0,5504.6,35920
r042a,2026-12-22,fe58fe6+wt,mde_partition,final (routed; parasitics by OpenRCX),15.1,0.0,8.9,0,0,7504.7,50771
r042b,2026-12-22,fe58fe6+wt,mde_top,final (routed; ECO; parasitics by OpenRCX),14.6,0.0,10.1,0,0,5505.1,35774
r046a,2026-12-22,513a394,mde_partition,final (routed; release 1.0; sign-off PASS),15.1,0.0,8.9,0,0,7504.7,50771
r046b,2026-12-22,513a394,mde_top,final (routed; ECO; release 1.0; sign-off PASS),14.6,0.0,10.1,0,0,5505.1,35774
r049a,2026-12-23,ccabe55,mde_partition,final (routed; release 1.0.1; sign-off PASS),15.1,0.0,8.9,0,0,7504.7,50771
r049b,2026-12-23,ccabe55,mde_top,final (routed; ECO; release 1.0.1; sign-off PASS),14.6,0.0,10.1,0,0,5505.1,35774
r050,2026-12-23,48ea175,mde_top_eco,final (routed ECO of release 1.1; sign-off PASS),13.9,0.0,10.0,0,0,5587.2,36418
r051a,2026-12-23,5043f7a,mde_partition,final (routed; release 1.1; sign-off PASS),15.1,0.0,8.9,0,0,7504.7,50771
r051b,2026-12-23,5043f7a,mde_top,final (routed; ECO; release 1.0 rebuilt in release 1.1; sign-off PASS),14.6,0.0,10.1,0,0,5505.1,35774
r051c,2026-12-23,5043f7a,mde_top_eco,final (routed ECO of release 1.1; sign-off PASS),13.9,0.0,10.0,0,0,5587.2,36418
r052a,2026-12-23,e957b6f,mde_partition_spares,final (spare cells on the routed 1.0 partition; release 1.2; sign-off PASS),15.0,0.0,8.9,0,0,7589.3,51459
r052b,2026-12-23,e957b6f,mde_top_spares,final (spare cells on the routed 1.1 ECO top; release 1.2; sign-off PASS),13.9,0.0,10.0,0,0,5660.0,37010
r053a,2026-12-23,66c6819,mde_partition_spares,final (clean build of release 1.2; sign-off PASS; flat check FAIL),15.0,0.0,8.9,0,0,7589.3,51459
r053b,2026-12-23,66c6819,mde_top_spares,final (clean build of release 1.2; sign-off PASS; flat check FAIL),13.9,0.0,10.0,0,0,5660.0,37010
r054a,2026-12-23,1102541,mde_partition_spares,final (clean build of release 1.2; sign-off PASS; own checks PASS),15.3,0.0,8.9,0,0,7589.3,51459
r054b,2026-12-23,1102541,mde_top_spares,final (clean build of release 1.2; sign-off PASS; own checks PASS),13.7,0.0,10.0,0,0,5660.0,37010
r055,2026-12-23,62a1fbe,mde_top_metal,final (metal-only ECO of release 1.3 on the spare top; sign-off PASS),13.8,0.0,10.0,0,0,5660.0,37010
r057,2026-12-24,79253c0,mde_top_metal,final (empty build; equivalence of the metal netlist decided),13.8,0.0,10.0,0,0,5660.0,37010
r058a,2026-12-24,5366669,mde_partition_spares,final (clean build of release 1.3; sign-off PASS; own checks PASS),15.3,0.0,8.9,0,0,7589.3,51459
r058b,2026-12-24,5366669,mde_top_metal,final (clean build of release 1.3; sign-off PASS; own checks PASS),13.8,0.0,10.0,0,0,5660.0,37010
r063a,2026-12-25,11d7ccd,mde_top,route (folded RTL; stopped at the route gate after global route repair),-109.6,-1771.3,9.8,0,,,
r063b,2026-12-25,11d7ccd+wt,mde_top,final (route gate raised to 130 ps; experiment),-54.1,-334.8,9.4,0,0,,
r063c,2026-12-25,11d7ccd+wt,mde_top,final (spacing for long late nets; no ICGx*DC; experiment),13.5,0.0,10.2,0,0,5498.9,35311
r063d,2026-12-25,7b2c400+wt,mde_partition,route (sequence-change close; stopped at the route gate after global route repair),-34.8,-338.9,3.1,0,,,
r063e,2026-12-25,c6cb092,mde_partition,final (routed repair; spacing for long late nets),8.4,0.0,1.7,0,0,,
r063f,2026-12-25,6629088,mde_partition,final (routed repair with port register leaves),10.7,0.0,3.9,0,0,7528.9,51372
r064a,2026-12-25,5279f51,mde_partition,final (clean build of release 1.4; routed repair; sign-off PASS),10.7,0.0,3.9,0,0,7528.9,51372
r064b,2026-12-25,5279f51,mde_top,final (clean build of release 1.4; routed repair; sign-off PASS),14.6,0.0,10.2,0,0,5572.7,36363
r064c,2026-12-25,5279f51,mde_partition_spares,final (clean build of release 1.4; spare groups; sign-off PASS; own checks PASS),10.7,0.0,4.0,0,0,7613.5,52060
r064d,2026-12-25,5279f51,mde_top_spares,final (clean build of release 1.4; spare groups; sign-off PASS; own checks PASS),14.6,0.0,10.2,0,0,5647.5,36971
r065a,2026-12-25,d588276+wt,mde_top,final (pin reset synchronizer; SDC without clear arcs; sign-off crossings and exceptions FAIL),12.3,0.0,10.5,0,0,,
r065b,2026-12-25,5a007cf,mde_top,final (pin reset synchronizer; clear arcs timed; partial sign-off PASS),14.5,0.0,10.1,0,0,5677.9,37132
r065c,2026-12-25,5a007cf,mde_top_spares,final (spare groups on the new top; spare checks PASS),14.3,0.0,10.1,0,0,5756.7,37772
r066a,2026-12-25,b488ef7,mde_partition,final (clean build of release 1.5; routed repair; sign-off PASS),10.7,0.0,3.9,0,0,7528.9,51372
r066b,2026-12-25,b488ef7,mde_top,final (clean build of release 1.5; routed repair; sign-off PASS at b488ef7 and at 97133f2),14.5,0.0,10.1,0,0,5677.9,37132
r066c,2026-12-25,b488ef7,mde_partition_spares,final (clean build of release 1.5; spare groups; sign-off PASS; own checks PASS),10.7,0.0,4.0,0,0,7613.5,52060
r066d,2026-12-25,b488ef7,mde_top_spares,final (clean build of release 1.5; spare groups; sign-off PASS; own checks PASS),14.3,0.0,10.1,0,0,5756.7,37772
r067a,2026-12-25,1eb3ee0,mde_top,final (gate of reg_ack and reg_rdata with the sampled request; new top layout; partial sign-off PASS),12.2,0.0,10.5,0,0,5632.7,36187
r067b,2026-12-25,1eb3ee0,mde_top_spares,final (spare groups on the new top),12.1,0.0,10.4,0,0,5705.6,36779
r068a,2026-12-25,4661d16,mde_partition,final (clean build of release 1.6; routed repair; sign-off PASS),10.7,0.0,3.9,0,0,7528.9,51372
r068b,2026-12-25,4661d16,mde_top,final (clean build of release 1.6; routed repair; sign-off PASS),12.2,0.0,10.5,0,0,5632.7,36187
r068c,2026-12-25,4661d16,mde_partition_spares,final (clean build of release 1.6; spare groups; sign-off PASS; own checks PASS),10.7,0.0,4.0,0,0,7613.5,52060
r068d,2026-12-25,4661d16,mde_top_spares,final (clean build of release 1.6; spare groups; sign-off PASS; own checks PASS),12.1,0.0,10.4,0,0,5705.6,36779
r069a,2026-12-26,093b732,mde_partition,final (reciprocal case; layouts rebuilt from empty; sign-off PASS),10.7,0.0,3.9,0,0,7528.9,51372
r069b,2026-12-26,093b732,mde_top,final (reciprocal case; layouts rebuilt from empty; sign-off PASS),12.2,0.0,10.5,0,0,5632.7,36187
r069c,2026-12-26,093b732,mde_partition_spares,final (reciprocal case; spare groups; sign-off PASS; own checks PASS),10.7,0.0,4.0,0,0,7613.5,52060
r069d,2026-12-26,093b732,mde_top_spares,final (reciprocal case; spare groups; sign-off PASS; own checks PASS),12.1,0.0,10.4,0,0,5705.6,36779
