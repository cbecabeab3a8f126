run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,notes
synth-01,antenna,synthesis,,,,,,4591,,31449,first synthesis of the full RTL; 13 SRAMs; SLVT 15.8%
synth-01,demap,synthesis,,,,,,8319,,57050,first synthesis with antenna as a black box; 4 SRAMs; SLVT 11.9%
antenna-place-00,antenna,placement,-35.1,-943.1,,,,5083,40.2,31449,first placement; 18 um SRAM channels
antenna-place-01,antenna,6_place,-2.4,-6.2,-8.2,,,5083,61.5,39542,channels 8.424 um from SRAM interface at 30% density; strip 23.724 um; die 172.368 x 177.120; was 40.2% with 18 um channels
antenna-place-01,antenna,7_groute,-97.5,-3124.0,,51,,5083,61.5,39542,global route M2-M6 with 25% reserve; 51 edges one track over on M6 at SRAM pin edges; WNS on routed estimates
antenna-abstract-01,antenna,abstract,-89.9,,,,,5083,61.5,,LEF and SS/TT/FF Liberty from 7_groute; one corner a session; no set_driving_cell; ideal clock
