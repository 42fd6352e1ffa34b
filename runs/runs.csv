run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
part-synth-1,2026-12-24,mfib_part,synthesis,4,,,,,5811,37325,estimate at SS; 14132 registers; 2.3% SLVT; area without the 34 macros
part-floorplan-1,2026-12-24,mfib_part,floorplan,,,,,,5811,37325,12.1 um channels set by hand; core 667.8 x 90.2 um at 51% against 62%
part-floorplan-2,2026-12-24,mfib_part,floorplan,,,,,,6841,37325,channels from the area; core 626.7 x 92.3 um at 62.0% with scan flops
part-place-1,2026-12-24,mfib_part,placement,-37.3,-69.2,16.1,,,,,ideal clock; port bits of each edge interleaved across buses
part-place-2,2026-12-24,mfib_part,placement,-5.5,-5.5,16.1,0,,7275,43544,ideal clock; pins in bus order; 65.9% after repair and port buffers; overflow from a global route of the DEF
