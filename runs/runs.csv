run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
part-synth-1,2026-12-24,mfib_part,synthesis,4,,,,,5811,37325,estimate at SS; 14132 registers; 2.3% SLVT; area without the 34 macros
part-floorplan-1,2026-12-24,mfib_part,floorplan,,,,,,5811,37325,12.1 um channels set by hand; core 667.8 x 90.2 um at 51% against 62%
part-floorplan-2,2026-12-24,mfib_part,floorplan,,,,,,6841,37325,channels from the area; core 626.7 x 92.3 um at 62.0% with scan flops
part-place-1,2026-12-24,mfib_part,placement,-37.3,-69.2,16.1,,,,,ideal clock; port bits of each edge interleaved across buses
part-place-2,2026-12-24,mfib_part,placement,-5.5,-5.5,16.1,0,,7275,43544,ideal clock; pins in bus order; 65.9% after repair and port buffers; overflow from a global route of the DEF
part-cts-1,2026-12-24,mfib_part,clock tree,-165.3,-428.5,-73.2,,,,,trial on part-place-2 before repair; the builder's own buffers (BUFx10 RVT) give 458 to 471 ps of insertion and the gate enables miss
part-cts-2,2026-12-24,mfib_part,clock tree,-23.9,-30.7,-51.1,,,,,trial on part-place-2 before repair; SLVT buffers give 292 to 328 ps; enables meet by 6.0 and 10.4 ps with ICGx1 RVT and by 30.3 and 40.9 ps with ICGx2 SLVT
part-cts-3,2026-12-24,mfib_part,clock tree,1.7,0,6.0,,,8056,,first netlist (14132 registers); SLVT tree and gates; 282 to 309 ps at SS; 7938 hold buffers
part-route-1,2026-12-24,mfib_part,detailed route,1.4,0,5.9,2,4,8220,,first netlist; timing at global route; 4 M4 spacing markers at the stacked entry banks
part-place-3,2026-12-24,mfib_part,placement,-147.2,-1262.4,15.9,,,7865,46680,second netlist (15466 registers); entry banks 0.48 um apart; ideal clock; 65.5% of the free area; die 639.52 x 94.50 um
part-cts-4,2026-12-24,mfib_part,clock tree,4.6,0,6.1,,,8667,,second netlist; 286 to 305 ps at SS; 7762 hold buffers
part-route-2,2026-12-24,mfib_part,extracted,15.9,0,6.6,0,0,8962,58938,global route at +21.2 and +10.3 ps; correlation 87.2 ps (fails) with the platform's layer values as estimates
part-cts-5,2026-12-24,mfib_part,clock tree,1.8,0,6.9,,,8565,,estimates from the extraction rules; 268 to 282 ps at SS; 6924 hold buffers; clock-pin slew 50.9 ps at typical
part-route-3,2026-12-24,mfib_part,global route,33.3,0,8.1,2,,8901,,2 tracks over the cut capacity and none over the tracks; 3316 more hold buffers
part-final-1,2026-12-24,mfib_part,extracted,38.0,0,7.2,,0,8901,57412,final.def and final.gds; correlation 54.0 ps (fails: 12 of 500 endpoints beyond 25 ps); clock-pin slew 42.8 ps at typical
top-synth-1,2026-12-24,mfib,synthesis,,,,,,5513,34267,views of the placed partition; 9576 registers; area without partitions and memories
top-synth-2,2026-12-24,mfib,synthesis,,,,,,5509,33681,views of the routed partition; 9678 registers
top-floorplan-1,2026-12-24,mfib,floorplan,,,,,,6211,34267,south strip and 2-row middle channel; 61.9%; east column 93% of its own area
top-floorplan-2,2026-12-24,mfib,floorplan,,,,,,6211,34267,middle channel of 4 rows; 60.2% with the east column on its floor
top-floorplan-3,2026-12-24,mfib,floorplan,,,,,,6211,34267,memory gap 1.08 um; 61.9%; east column 99%
top-floorplan-4,2026-12-24,mfib,floorplan,,,,,,6211,34267,no south strip; middle gap without rows; 62.0%; core 653.3 x 382.1 um
top-floorplan-5,2026-12-24,mfib,floorplan,,,,,,6215,33681,routed partition views; die 666.090 x 384.210 um (1.734:1); 61.9%; east column 80%
top-place-1,2026-12-24,mfib,placement,,,,,,,,north-west fence; detailed placement 958 sites short
top-place-2,2026-12-24,mfib,placement,-764.1,-124975,15.6,,,8039,52173,no fence; chains in halves of stripes; ideal clocks
top-place-3,2026-12-24,mfib,placement,-692.2,-157202,20.8,,,7784,50096,chains along 5 um bands
top-place-4,2026-12-24,mfib,placement,-474.6,-44709,17.8,,,,,trial: east column at its own 62% (51.1% overall)
top-place-5,2026-12-24,mfib,placement,-688.8,-38149,20.3,200401,,7628,47647,routed partition views; kept; register reads and scan ports miss; 76.0% after repair
top-place-6,2026-12-24,mfib,placement,-829.5,-138273,20.3,,,7759,,trial: placement density 0.85
top-place-7,2026-12-24,mfib,placement,-763.9,-96450,24.8,195750,,,,trial: east column at its own 62% (51.0% overall)
top-place-8,2026-12-24,mfib,placement,-1201.3,-550913,22.6,734364,,,,trial: west column 5.4 um at 62%
part-floorplan-3,2026-12-24,mfib_part,floorplan,,,,,,7454,,band from FLOOR_ASPECT 5.84: 5.67 um bands and 6.55 um channels; die 594.49 x 101.52 um at 62.0%; top die about 1.50:1
part-place-4,2026-12-24,mfib_part,placement,-94.1,-568.7,16.0,,,,,ideal clock; scan_en tree rebuilt by location with the case analysis lifted (525 buffers); worst level path -17.2 ps
part-cts-6,2026-12-24,mfib_part,clock tree,14.4,0,17.2,,,,,hold margin 18 ps; 260 to 280 ps at SS; 8267 hold buffers
part-route-4,2026-12-24,mfib_part,global route,9.2,0,18.0,4,0,8940,,4 tracks over the cut capacity and none over the tracks; 2743 more hold buffers; 0 violations after detailed route
part-final-2,2026-12-24,mfib_part,extracted,5.0,0,11.7,,0,8940,58551,mean arrival taken again after extraction; scan_en slew 184 ps at SS; correlation 42.2 ps (fails: 2 of 500 endpoints beyond 25 ps)
top-synth-3,2026-12-24,mfib,synthesis,3,,,,,,35999,estimate at SS; 10211 registers; staged stats and punt reads; 8-bit counter segments; views of the 594.5 x 101.5 um partition
top-floorplan-6,2026-12-24,mfib,floorplan,,,,,,,,die 630.1 x 412.3 um (1.528:1); 45.6% overall; west column 5.832 um from 142 write-bus nets; east column 62% of its own area
top-place-9,2026-12-24,mfib,placement,-675.5,-20938,30.0,147215,,,,trial: no counter fences; counters' top segments spill into the channels; scan ports false in func
top-place-9a,2026-12-24,mfib,placement,-4577.2,-1682478,26.3,,,,,trial: one fence over the whole east column keeps port and event buffers out
top-place-10,2026-12-24,mfib,placement,-310.8,-14716,49.1,228150,,,,kept; fence for each group of eight counters; punt write data to memories and bridge to stats request miss
part-cts-7,2026-12-24,mfib_part,clock tree,0.1,0,-62.5,,,,,trial on part-cts-6's tree: -85 ps minimum input delay on keys and writes and reset with writes still at 370 ps; hold repair stops about 60 ps short at the input registers
part-cts-8,2026-12-24,mfib_part,clock tree,-36.2,-689.1,0.6,,,,,trial on part-cts-6's tree: writes 130/-85 ps; reset 370/-85 ps; keys -40 ps; hold met but key valid misses setup by 36.2 ps and the reset by 29.4 ps
part-final-3,2026-12-24,mfib_part,extracted,12.6,0,12.2,,0,9191,60055,write pins on the south edge; writes 130/-85 ps and reset 300/-85 ps; scan_en tree by location (82.5 ps at SS); sign-off parasitics fails on 1106 nets named like their buffers
part-final-4,2026-12-24,mfib_part,extracted,12.6,0,12.2,,0,9191,60055,scan_en buffers named apart; sign-off timing and layout pass (setup +17.8 ps and hold +8.3 ps); spread 82.7 ps from SS to FF; correlation 106.8 ps (fails); views written
part-final-5,2026-12-24,mfib_part,extracted,-24.4,-84.3,-7.8,,0,,,trial in a scratch folder: lane reset trees by location; correlation 29.7 ps; lane 0's gate enable misses setup
part-final-6,2026-12-24,mfib_part,extracted,8.0,0,4.2,,0,,,trial in a scratch folder: lane reset trees with the gate enable loads left on the register; correlation 40.9 ps with 17 endpoints beyond 25 ps
part-signoff-1,2026-12-24,mfib_part,sign-off,17.8,0,8.3,,0,9191,60055,whole sign-off on part-final-4: every layout and timing check passes; mutants did not build, structure (wr_data[127:81] unread) and stale pending rows fail
top-cts-1,2026-12-24,mfib,clock tree,,,,,,,,trial on the second floorplan's placement: 5796 leaf buffers for 10548 sinks and 1.22 m of clock wire; detailed placement 87917 sites short (DPL-0036)
top-cts-2,2026-12-24,mfib,clock tree,,,,,,,,trial: smaller buffers and clusters of 30 within 60 um; same tree (1.18 m, 755 ps slew); stopped
top-synth-4,2026-12-24,mfib,synthesis,,,,,,,37730,write trunk and counters by lane pair; 11030 registers; views of the partition with its write pins on its south edge
top-floorplan-7,2026-12-24,mfib,floorplan,,,,,,,,second floorplan as landed: die 623.95 x 423.09 um (1.475:1); 62.0% over the top's rows; regions 5.7 to 69.3%; channels 3.24/1.37/2.71 um
top-place-11,2026-12-24,mfib,placement,-200.8,-3389,15.1,9133,,,,first placement of the new RTL; reset fan-out from the south-west and through the write scheduler's gate
top-place-12,2026-12-24,mfib,placement,-34.6,-208,21.3,4442,,,,landed; reset units at the centre; fences fill to 75%; FF hold -3.0 ps at the punt memories' pins
top-place-13,2026-12-24,mfib,placement,-274.7,-1275,-8.6,5576,,,,trial: channel rows rounded to nearest and segment boxes at 69%; unit reset tree through the north strip
top-place-14,2026-12-24,mfib,placement,31.7,0,-9.4,3265,,,,1.62 um of rows beside the memories; 60.0%; hold at FF on the ring inputs
top-place-15,2026-12-24,mfib,placement,31.8,0,1.7,3252,,8063,48954,hold repair at placement (12 buffers); hold is the worst of SS and FF; overflow at the memories and the trunks' write pins
top-floorplan-8,2026-12-24,mfib,floorplan,,,,,,,,die 626.5 x 424.2 um (1.477:1); 59.9% over the top's rows (60.0% by the check); east band 8.64 um; pair channel bands 0.54 um
top-place-16,2026-12-24,mfib,placement,-23.7,-129,1.6,299,,8002,48461,kept; within 37 ps; punt queue write mux misses on 13 bits; hold is the worst of SS and FF
top-cts-3,2026-12-24,mfib,clock tree,-65.4,-341,18.0,,,,,trial on top-place-16 with scratch rows at three new H stops east of the clock x; 16 region nets; 226 leaf buffers and 13.7 mm of tree wire; legal; BUFx2 chains ran up to 25 ps late once legalized; memory clock slew 198 ps
top-cts-4,2026-12-24,mfib,clock tree,-74.6,-1645,18.1,,,,,trial: chains legalized before each measurement; memories on a net of their own; SS means within -8.8 and +9.7 ps of the partitions' registers; trunks 37 ps early at FF
top-cts-5,2026-12-24,mfib,clock tree,-65.0,-458,18.0,,,,,trial: SLVT BUFx12 chains; trunks 18 ps early at FF; a leaf buffer between the memory driver and each memory (130 ps slew)
top-cts-6,2026-12-24,mfib,clock tree,-64.6,-458,18.0,,,,,trial: one BUFx12f driver a memory without a tree; legalized 30 um away in the middle gap (135 ps slew)
top-cts-7,2026-12-24,mfib,clock tree,-61.1,-1159,18.0,,,,,trial: BUFx4f memory drivers beside their pins (54 ps slew); 18 regions within -11.6 and +10.6 ps of the partitions' registers at SS and -18.7 to +17.3 at FF
top-cts-8,2026-12-24,mfib,clock tree,-64.0,-1115,18.1,,,,,trial: as top-cts-7 with each memory's driver at the east end of the rows beside the memories, for floorplans that fence them
top-cts-9,2026-12-24,mfib,clock tree,-52.9,-265,18.0,,,,,kept; top-cts-8 with the write command's two-cycle paths in the constraints; 224 leaf buffers and 13.5 mm of tree wire; legal (3.8 um at most); SS -11.6 to +10.6 ps and FF -18.7 to +17.4 ps against the partitions' registers; key valid paths miss; 1250 hold buffers
top-route-1,2026-12-24,mfib,global route,-62.6,-437,18.4,502,,,,global route of top-cts-9; key valid paths miss by 32 to 63 ps and res2_data[6] by 5.2 ps; 1790 more hold buffers; overflow mostly in the east column (354) and pair01 (110)
part-final-8,2026-12-24,mfib_part,extracted,15.6,0,-3.7,,0,9170,60141,generated kit set-up on part-final-4's RTL (9f076e7) at 4 threads; layer values from the extraction rules; correlation 49.1 ps (fails; 11 of 500 beyond 25 ps); FF hold misses at lane 0's reset register
part-final-9,2026-12-24,mfib_part,extracted,12.6,0,12.2,,0,9191,60055,hand-written set-up run again at 4 threads on 9f076e7; same layout and figures as part-final-4
part-final-10,2026-12-24,mfib_part,extracted,12.6,0,12.2,,0,9191,60055,generated lists with the platform's wire values on 9f076e7; same layout and figures as part-final-4
part-final-11,2026-12-24,mfib_part,clock tree,8.1,0,0.5,,,,,trial: generated layer values with the platform's signal wire; placement and tree as part-final-8; later stages ran with a new global-route hook and are not compared
part-final-12,2026-12-24,mfib_part,extracted,8.1,0,9.0,,0,9101,59201,hand-written set-up on eb22e76 (lane reset by region) at 4 threads; same figures as part-final-7; correlation 99.6 ps (fails)
part-final-13,2026-12-24,mfib_part,extracted,7.9,0,14.4,,0,9185,59987,generated kit set-up on eb22e76 at 4 threads; correlation 40.2 ps (fails; 12 of 500 beyond 25 ps); tree 9 ps slower at every corner
part-final-18,2026-12-24,mfib_part,extracted,7.9,0,14.4,,0,9185,59987,reset-by-region RTL with the kit set-up in the work tree; same netlist as part-final-7 but the layout differs from global placement on; correlation 40.2 ps (fails: 12 of 500 beyond 25 ps; mean +5.0 ps)
part-final-19,2026-12-24,mfib_part,extracted,6.0,0,5.1,,0,9178,59988,trial on part-final-18's tree: double spacing on M4 to M6 for 309 long nets within 150 ps; they moved to M2 and M6 in the margins; correlation 64.2 ps (32 beyond 25 ps)
part-final-20,2026-12-24,mfib_part,extracted,11.9,0,8.7,,3,9228,60591,trial on part-final-18's tree: M2/M4/M6 closed over the south and north margins; 3 M4 shorts at south pins (wr_data[40] wr_data[41] scan_in[5]); correlation 43.4 ps (10 beyond 25 ps)
part-final-21,2026-12-24,mfib_part,extracted,10.0,0,-5.0,,3,10197,71523,trial: data slew limit 100 ps in the SDC and margins closed; +11% cell area; hold repair found the rows packed (FF hold -5.0 ps); correlation 28.6 ps (1 beyond 25 ps)
part-final-22,2026-12-24,mfib_part,extracted,3.9,0,0.5,,0,10064,70959,trial: data slew limit 120 ps and margins closed with 1 um gaps at the south pins; +10% cell area; correlation 28.7 ps (3 beyond 25 ps)
part-final-23,2026-12-24,mfib_part,extracted,9.6,0,13.3,,0,9254,60644,trial on part-final-18's tree: margins closed and 174 drivers of long legs on paths within 150 ps sized up to an edge under 80 ps; correlation 34.1 ps (6 beyond 25 ps)
part-final-24,2026-12-25,mfib_part,extracted,12.0,0,-63.7,,0,,,void: the key budget in the SDC changed between this run's tree and its extraction (keys 360/0 to 130/-85 ps); its figures are not comparable
part-place-5,2026-12-25,mfib_part,placement,36.6,0,-62.8,,,,,key budget 130/-85 ps; ideal clock; placement of part-final-25 and part-final-26
part-cts-9,2026-12-25,mfib_part,clock tree,-2.0,,0.4,,,,,key budget 130/-85 ps; hold margin 18 ps; tree of part-final-25 and part-final-26
part-route-5,2026-12-25,mfib_part,global route,1.1,0,17.1,59,0,,,margins closed and 251 long-leg drivers sized up before routing; 59 tracks over the cut capacity and none over the tracks
part-final-25,2026-12-25,mfib_part,extracted,0.7,0,10.9,,0,9122,59701,kept: margins closed and long-leg drivers sized up; correlation 21.3 ps (passes: 0 beyond 25 ps; mean -0.1 ps; 95% within 11.7 ps); worst setup core_rst to reset_centre
part-route-6,2026-12-25,mfib_part,global route,7.5,0,15.6,2,0,,,baseline for part-route-5 without the routing step's new hook
part-final-26,2026-12-25,mfib_part,extracted,7.4,0,14.4,,0,9296,61945,baseline for part-final-25 (key budget 130/-85 ps; no change to the global route step); correlation 34.9 ps (fails: 4 beyond 25 ps; mean +4.0 ps)
part-signoff-2,2026-12-25,mfib_part,sign-off,7.1,0,8.5,,0,9122,59701,groups electrical slack parasitics routing clocks and sdc on part-final-25 from a copy of the configuration pointing at its folder: all pass; antenna not applicable; DRC LVS power IR and bench not run
top-floorplan-9,2026-12-25,mfib,floorplan,,,,,,,,top-synth-4 netlist; 62.0% over the top's rows; channels from their boxes; east band 3.456 um from a count with M5 and M7 over the memories; west column 1.404 um
top-place-17,2026-12-25,mfib,placement,38.6,0,20.3,8618,,,,trial: setup from repair's own estimate; overflow vertical at the memories; M5 over the memories no longer counted
top-synth-5,2026-12-25,mfib,synthesis,,,,,,,38831,reset registers by region; punt queue of HEAD; 11052 registers
top-floorplan-10,2026-12-25,mfib,floorplan,,,,,,,,reset stops at the centre +-150 um and fences for each reset stage; west stop to the trunk box end; east band 7.506 um from the count; 62.0%
top-place-18,2026-12-25,mfib,placement,-62.3,-104,20.7,1335,,,,trial: cells placed over the memories inside the east fence and legalized up to 157 um away (punt FIFO path)
top-place-19,2026-12-25,mfib,placement,-830.7,-5676,20.6,7129,,,,trial: east fence off the memories; east fence 74.5% at the start and 81.7% placed; repair buffers outside a full fence legalized up to 255 um away
top-place-20,2026-12-25,mfib,placement,25.1,0,16.5,6833,,,,trial: FENCE_JOIN_LIMIT 0.85 and buffers off the rows join the nearest fence; west column narrowed beside the northern pair (vertical overflow there)
top-floorplan-11,2026-12-25,mfib,floorplan,,,,,,,,as 10 with the east fence off the memories and 2.70 um of rows at their pins; 61.9%; east 69.1%
top-place-21,2026-12-25,mfib,placement,34.9,0,12.1,1888,,8063,,on top-synth-5; overflow at the rows beside the memory pins
top-synth-6,2026-12-25,mfib,synthesis,,,,,,,41887,key stage and two-stage write trunk; punt queue in two arbitration halves; 12521 registers
top-floorplan-12,2026-12-25,mfib,floorplan,,,,,,,,top-synth-6; punt halves fenced at the stack's ends; east band 3.51 um from the count; west column 1.512 um, narrower than a scan flop and its end caps
top-place-22,2026-12-25,mfib,placement,-1007.6,-96382,21.8,208153,,,,trial: the key registers found no row in the west column and were legalized into the channels up to 450 um away
top-place-23,2026-12-25,mfib,placement,2.8,0,17.3,80508,,,,trial: west column 1.89 um, east limited with its port strip; overflow vertical over the whole east column with a 3.51 um band
top-place-24,2026-12-25,mfib,placement,50.8,0,15.7,20104,,,,trial: least east band 7.02 um
top-floorplan-13,2026-12-25,mfib,floorplan,,,,,,,,kept: die 627.864 x 425.250 um (1.476:1); 61.3% over the top's rows (61.4% by the check); regions 2.3 to 66.8%; channels 4.06/1.32/3.82 um; 4.32 um of rows at the memory pins
top-place-25,2026-12-25,mfib,placement,52.1,0,-6.8,15196,,8719,53253,kept; hold is the worst of SS and FF; FF hold misses by 6.8 ps at the punt memories' write data pins; PLACE_HOLD_MARGIN 25
part-signoff-3,2026-12-25,mfib_part,sign-off,7.1,0,8.5,,0,9122,59701,SIGNOFF PASS on commit 1b8323e in a clean checkout (part-final-25 layout); IR 0.80%; mutants 96.7%; recorded in runs/signoff.csv
top-floorplan-14,2026-12-25,mfib,floorplan,,,,,,,,top-floorplan-13 on the partition of part-final-25 (594.972 x 101.520 um) with its margin obstructions left out of the abstract; die 628.188 x 425.250 um (1.477:1); 61.4% over the top rows
top-place-26,2026-12-25,mfib,placement,48.3,0,23.8,8796,,,,clean checkout of a712112 with the abstract fix; hold at SS; FF hold not read
top-cts-10,2026-12-25,mfib,clock tree,,,,,,,,top-place-25 with the scripts of top-cts-9; no free rows outside the fences; east_south 1717 buffers (1415 of fanout 1) and 167 mm; east_north 803 and 50.3 mm; punt_north 343; detailed placement 681 sites short (DPL-0036)
top-cts-11,2026-12-25,mfib,clock tree,6.3,0,0.8,,,,,trial: fences inclusive while the builder runs; builder without timing; chain buffers join a fence only below FENCE_JOIN_LIMIT; legal; 350 tree buffers; regions spread up to 91 ps and 368 ps of slew at a register
top-route-2,2026-12-25,mfib,global route,,,,19545,,,,global route of top-cts-11; stops with congestion (GRT-0116); 1360 nets cross the rows beside the punt memories over 1050 tracks
top-cts-12,2026-12-25,mfib,clock tree,14.3,0,0.8,,,,,trial: drivers back at their stops and every tree buffer moved to the middle of its loads; east regions within 12 ps; west column spread 43 ps and north strip 33 ps
top-cts-13,2026-12-25,mfib,clock tree,1.8,0,-44.0,,,,,trial: as top-cts-12 with buffers moved only beyond 10 um; same tree; hold repair ended at -44.0 ps (not traced)
top-route-3,2026-12-25,mfib,global route,,,,19975,,,,global route of top-cts-13; stops with congestion (GRT-0116) beside the punt memories and in the west column
top-cts-14,2026-12-25,mfib,clock tree,13.9,0,0.9,,,,,trial: only leaf buffers moved and drivers left where the builder put them; east regions spread 41 ps; memory clock slew 159 ps
top-cts-15,2026-12-25,mfib,clock tree,16.8,0,0.5,,,,,trial: every level moved in the east column and leaves elsewhere; segments spread up to 36 ps
top-cts-16,2026-12-25,mfib,clock tree,13.9,0,0.2,,,,,trial: every level moved in fenced regions and leaves in the west column and north strip; 350 tree buffers (270 leaves) and 225 chain buffers; legal (8.6 um at most); SS 569.0 to 605.6 ps and FF 379.6 to 422.2 ps; slew 67.8 ps at a register and 55.7 ps at a memory; hold margin of 18 ps not reached
top-route-4,2026-12-25,mfib,global route,,,,22303,,,,global route of top-cts-16; stops with congestion (GRT-0116); 1364 nets cross the rows beside the punt memories over 1050 tracks; placed top 15196
top-cts-17,2026-12-25,mfib,clock tree,6.5,0,0.3,,,,,kept; top-cts-16 with the builder's timing on; 297 tree buffers (244 leaves) and 228 chain buffers; 9.2 mm of tree wire; legal (8.6 um at most); SS 569.4 to 607.5 ps and FF 379.3 to 417.5 ps; slew 66.3 ps at a register and 56.0 ps at a memory; 3817 hold buffers; hold margin of 18 ps not reached
top-route-5,2026-12-25,mfib,global route,,,,25274,,,,global route of top-cts-17; stops with congestion (GRT-0116); 1375 nets cross the rows beside the punt memories over 1050 tracks; west column near y 216 um
top-place-27,2026-12-25,mfib,placement,46.4,0,23.8,9898,,,,trial on 3d88fc4: east band 8.64 um instead of 7.02 um; overflow rises from 8796 (top-place-26), so the band is not what limits the east column
top-place-28,2026-12-25,mfib,placement,29.2,0,25.1,394,,,,top-floorplan-15 on 39b9931: memories against the east edge with pins west (R0); result pins moved clear of them; key pins traced through the key stage (input buffers 0.5 um from their pins at the median against 9 to 26 um); overflow 8796 to 394
top-cts-18,2026-12-25,mfib,clock tree,19.9,0,0.8,,,,,tree by region on top-place-28; 3634 hold buffers of which 3099 pad the key inputs (5% derates part the early reference pin from the late capture by about 60 ps at FF); legalizing them moved key cells up to 36 um along the 1.89 um west column
top-route-6,2026-12-25,mfib,global route,,,,7047,,,,global route of top-cts-18; overflow in the west column (key nets after the hold padding displaced their cells) and at the pair channels' west ends
top-place-29,2026-12-25,mfib,placement,-229.0,,25.0,,,,,top-floorplan-16: west column 2.376 um with room for the key inputs' hold padding (0.29 um2 a bit); detailed placement 31489 sites short: the north fence's cells grew from 384 to 1100 um2 in repair while the bridge's start enable spread over 560 um (-229 ps)
top-place-30,2026-12-25,mfib,placement,-13.8,,25.2,,,,,top-floorplan-17: the bridge's core side and the write scheduler in a fence of their own at the north strip's west end (3.5 to 206.7 um); placement legal
top-cts-19,2026-12-25,mfib,clock tree,-1598.0,,18.1,,,,,tree on top-place-30; the bridge's command fields into the statistics cross about 600 um from the strip's west end to the east column in one cycle (-1.6 ns); the fence plan was moved to the strip's middle
top-place-31,2026-12-25,mfib,placement,35.8,,25.0,,,,,top-floorplan-18: the bridge's core side in the north strip's middle (199 to 403 um); repair +35.8 ps but detailed placement 1499 sites short: the strip's 642 um2 of rows took 620 um2 of cells after repair
top-place-32,2026-12-25,mfib,placement,-33.7,,25.3,,,,,top-floorplan-19: six rows in the north strip (8.10 um); the bridge's core side in the strip's middle
top-route-7,2026-12-25,mfib,global route,10.3,,18.3,94932,,,,global route of top-cts-20 (top-place-32): the north strip's band overflows by 72126 with the bridge's core side in its middle (the trunks and the statistics both 300 um away) and the west column by 11384 with the key inputs' hold padding; the split was dropped
top-place-33,2026-12-25,mfib,placement,29.2,,25.0,,,,,top-floorplan-20: one north fence again with six rows; west column 1.89 um with no hold padding reserve; die 628.188 x 425.790 um; utilization 59.8% over the rows
top-cts-21,2026-12-25,mfib,clock tree,18.2,,18.0,,,,,tree by region on top-place-33 with the west column's key stage clocked 75 ps early at SS (CTS_REGION_OFFSET); 958 hold buffers against 3634 in top-cts-18; hold margin of 18 ps reached
top-route-8,2026-12-25,mfib,global route,23.4,,15.9,557,,,,global route of top-cts-21 finishes: 557 tracks over at the pair channels' west ends (trunk into the write pins) and beside the memories; no antenna violation
top-final-1,2026-12-25,mfib,final,15.1,0,13.5,557,0,,,routed top from top-cts-21 on 269fce8: detailed route 0 violations; extracted setup +15.1 ps at SS and hold +13.5 ps at FF with the partition's views; global route against extraction 104.0 ps at worst (101 of 500 endpoints beyond 25 ps) with the platform's layer values in the estimates; whole sign-off: shift-mode hold -101 ps on scan hops out of the early key stage and the partition drawn unlike its library in the merged GDS (standard cells twice and vias of the same name)
top-route-9,2026-12-25,mfib,global route,1.9,,18.9,3207,,,,trial on 746a329 with the extraction-based estimates: the west column overflows at y 200 to 300 um where its driver and delay chain stand in its 1.89 um rows; not routed
top-final-2,2026-12-25,mfib,final,25.4,0,3.0,674,0,,,top-floorplan-21 on the commit after dd9b8b2: west wire band 1.62 um without rows, the west column's driver and chain in the middle gap's west stop, shift-mode hold repair of the scan inputs after the tree, extraction-based estimates, partition GDS merged with its own cells named apart; die 629.820 x 425.790 um; 59.8% over the rows; detailed route 0 violations; extracted setup +25.4 ps at SS and hold +3.0 ps at FF; global route against extraction 63.3 ps at worst (8 of 500 beyond 25 ps, mean +5.5 ps)
top-final-3,2026-12-25,mfib,eco,11.9,0,4.1,,0,,,hold ECO (flow/mfib/eco_hold.tcl) on top-final-2 at a 4 ps margin on the flow's extraction: 69 hold buffers, 113 nets routed again, 0 violations; flat timing PASS; sign-off (stopped at 55 min): LVS, IR, electrical aside from 9 pins over the slew limit (up to 524 ps), slack aside from hold -7.8 ps at FF on the partitions' event outputs into the punt queue, routing 1,934 end-of-line keep-out markers at the partitions' pins
top-final-4,2026-12-25,mfib,eco,16.8,0,16.8,,0,,,hold ECO on top-final-2 on the sign-off's extraction at 8 ps of hold and 15 ps of setup, four slew drivers made stronger: 263 hold buffers, 406 nets routed again, 0 violations; flat timing setup +6.7 ps and hold +8.3 ps (PASS); SLVT 3.85%; scan shift of the top's four chains passes; eqcheck equivalent to the RTL
top-signoff-1,2026-12-25,mfib,sign-off,47.2,,8.3,,,,,whole signoff run signoff/mfib.toml -j 4 on top-final-4 (commit 2ee1896): 22 checks pass (placement, size, structure, grid, design, equiv, rtl, crossings, parasitics, electrical, slack, corners, lvs, macros, bench, coverage, power, ir 1.91%, exceptions, constrained, clocks, sdc, gatesim); routing fails on 1934 end-of-line keep-out markers at the partitions' pins; stopped after 80 minutes with drc at 54 of 542 windows (about 8 hours more at four cores), and mutants, levels and goals not reached; worst setup +47.2 ps (func SS) and hold +8.3 ps (shift FF) from its timing tables
top-final-5,2026-12-25,mfib,eco,-28.0,-28.0,16.3,2399,0,,,top flow from the floorplan on a94e606: partition abstract with each pin's own edge-band wire in the pin and the core grid's M6-M7 cuts at 0.078 um; detailed route 0 violations; hold ECO 258 hold buffers and four slew drivers (two BUFx24 taken down to BUFx12f); flow extraction setup -28.0 ps at res3_data[31] behind two hold buffers; sign-off slack setup +31.2 ps and hold +9.0 ps
top-signoff-2,2026-12-25,mfib,sign-off,31.2,,9.0,,19,,57276,whole signoff run signoff/mfib.toml -j 11 --record on top-final-5 (a94e606) in 62 minutes: 25 checks pass (lock among them); routing clean but its pending row stale; electrical 5 pins over the slew limit (0.75 ns behind the downsized BUFx24); DRC all 542 windows: V4.S.1-2-3 19 markers at partition pins (top via beside the partition's own V4 in the pin); levels: the macro's GDS was the renamed copy that no partition run judged; IR 1.93%
top-final-6,2026-12-25,mfib,eco,-28.0,,16.3,,0,,,top-final-5 with the ECO that keeps strong drivers and buffers long wires halfway: 4 slew buffers and 258 hold buffers; sign-off slack and electrical (--only): setup +32.8 ps and hold +9.0 ps; two pins over the slew limit on the scan enable's tree (0.339 ns and a partition's scan enable at 0.308 against 0.293)
top-final-7,2026-12-25,mfib,eco,-12.2,-31.1,17.5,,0,,,top flow from the floorplan on 89519e2 (the abstract's edge-band cuts as obstructions) with the ECO of a8576b5: detailed route 0 violations; 12 slew buffers and 250 hold buffers; own checks: flat timing setup -24.8 ps at res3_data[23] and hold +8.8 ps, partition clock spread 0.2 ps, SLVT 5.09%, correlation 86.4 ps after the ECO (53 of 500 beyond 25 ps)
top-signoff-3,2026-12-25,mfib,sign-off,35.0,,9.0,,0,,57280,whole signoff run signoff/mfib.toml -j 11 --record on top-final-7 (89519e2 with the ECO of a8576b5) in 55 minutes beside part-signoff-3's report: 25 checks pass, levels among them; DRC all 542 windows with no class beyond a stock block's and routing with no marker (both pending rows stale); IR 8.70% VDD and 7.87% VSS with the partitions' 557 mW counted; electrical 6 pins over the slew limit behind the ECO's halfway buffers
top-gate-1,2026-12-25,mfib,eco,-270.5,,-52.1,4892,0,,,trial of clock gates on the punt lanes (one gate per lane's event register and per lane's slots with a tree below each; branch punt-gates): global route 4892 tracks over in the east column; a segment register left its fence and took the west tree; ECO stopped on a legalization error; not kept
top-gate-2,2026-12-25,mfib,eco,31.7,,-11.8,,0,,,trial of 280 ICGx4 leaf gates of 16 bits on the punt lanes' event registers and slots, registers held in their fences (branch punt-gates): setup +47.6 ps at global route; ECO 1145 hold buffers, hold -11.8 ps on global routes; scan enable to lane 7 through a buffer 540 um away (3.37 ns); make idle-power 13.9% (PASS; top own cells 36.06 mW busy and 29.21 mW idle); not on main
top-final-8,2026-12-25,mfib,eco,-10.2,-10.2,17.4,,0,,,top-final-7's route with the ECO that repairs the nets over 85% of the slew limit by repair_design with all other nets held (14 nets, 41 buffers) and keeps 45 ps of setup: sign-off electrical one pin over (u_part1/scan_en 0.308 ns against 0.293), slack setup +33.0 ps and hold +9.6 ps; flat timing setup -20.9 ps at res3_data[23]
top-final-9,2026-12-25,mfib,eco,-10.1,-10.1,17.4,,0,,,top-final-8 with each partition's scan enable pin buffered by the ECO at 8 threads (45 ps of setup kept): 45 slew buffers and 234 hold buffers; sign-off slack setup +33.5 ps and hold +9.6 ps; electrical 10 pins over the slew limit (up to 0.64 ns at rebuffer19725/A) around cells that the hold repair rebuffered for setup; flat timing setup -21.5 ps at res3_data[23]
top-final-10,2026-12-25,mfib,eco,-13.2,,17.1,,0,,,top-final-9 with the ECO's setup margin back at 15 ps (commit b68129b): 45 slew buffers and 252 hold buffers, 454 nets routed again, 0 violations; sign-off slack setup +33.0 ps and hold +9.6 ps, placement, grid and macros pass; electrical 5 pins over the slew limit (rebuffer19725/A 0.428 ns); own checks: flat timing setup -24.6 ps at res3_data[23] and hold +9.8 ps, correlation and floorplan as listed, SLVT passes
top-eco-1,2026-12-25,mfib,eco,-102.3,-226.6,17.6,,0,,,trial on top-final-10's route: each new hold buffer moved to the middle of its loads before legalizing (252 hold buffers); the partitions' result pins then drove the long wires to the output buffers and the flow's extraction read setup -102.3 ps at res4_data[8]; not kept
top-eco-2,2026-12-25,mfib,eco,-21.5,,17.8,,0,,,trial on top-final-10's route with BUFx2 and BUFx3 barred from hold repair (commit 8a874fa): 45 slew buffers and 214 hold buffers; sign-off --only slack and electrical: setup +33.0 ps and hold +9.3 ps and electrical passes; flat timing on the sign-off's extraction setup -16.4 ps at res3_data[31] and hold +1.2 ps
top-final-11,2026-12-25,mfib,eco,,,,,0,,,top flow from the floorplan on commit 0ab1065 (M7 pairs every 7.2 um and region drivers on a VDD strap) with the ECO of b68129b in about 20 minutes at 8 threads: 4 slew buffers and 244 hold buffers; sign-off --only power ir slack electrical: setup +18.7 ps and hold +8.1 ps and electrical passes; sign-off drop 7.46% VDD and 6.90% VSS with each partition at one node; make ir-spread-check 1.23% VDD and 1.36% VSS
top-final-12,2026-12-25,mfib,eco,-0.6,-1.2,17.4,2800,0,,,top-final-11's route with the ECO of 8a874fa (hold buffers BUFx4 and up); global route left 2800 tracks over (2399 on top-final-10) and the router none: 4 slew buffers and 232 hold buffers and 380 nets routed again with no router violation; own checks: ir-spread 1.36% (PASS); flat timing setup -5.0 ps at key6_ready and hold +8.4 ps; correlation before the ECO on the sign-off's extraction 64.7 ps at u_stats.group_hit[67] with 93 endpoints beyond 25 ps; floorplan 59.9%; scan shift and SLVT pass
top-signoff-4,2026-12-25,mfib,sign-off,19.0,,8.1,,0,,,whole signoff run signoff/mfib.toml -j 11 --record on top-final-12 (commit 08229f5) in 53 minutes beside part-signoff-3's report: SIGNOFF OPEN with 28 checks passed and ir open under its tool: row (7.46% VDD and 6.90% VSS with each partition drawn at one node); electrical, slack, DRC over 542 windows, routing, LVS, levels, clocks, crossings, equivalence, gate-level bench, mutants and coverage pass; power 556.5 mW
top-gate-3,2026-12-25,mfib,eco,,,,,0,,,branch punt-gates at 5628f3d (scan enable tree built by location in the placement's repair step; the east halves' clock gates on region nets of their own) from the floorplan at 4 threads: 254 ECO hold buffers and hold +0.5 ps before the ECO; sign-off --only slack and electrical: setup +48.5 ps and hold +8.1 ps; 2 pins over the slew limit (0.391 ns) on nets that the ECO's router took the long way round
top-gate-4,2026-12-25,mfib,eco,-13.1,,14.6,,0,,,top-gate-3's route with the ECO's second slew check on extracted wires (punt-gates at 320c3c7): routed rounds made 5 and 2 drivers stronger; sign-off --only slack and electrical pass (setup +48.6 ps and hold +8.1 ps); make idle-power 13.8% (PASS); DRC routing LVS drop and equivalence not run
top-gate-5,2026-12-25,mfib,grt,,,,7797,,,,punt-gates merged with main's grid of M7 pairs every 7.2 um (branch gates-merge at 2a7e477): global route stopped with congestion (GRT-0116) at the pair23 channel's west end (126% near x 13.7 um) and 384 nets across the west edge beside u_part1 against 351 tracks
top-gate-6,2026-12-25,mfib,eco,-20.3,,15.7,3474,0,,,as top-gate-5 with M7 pairs every 10.8 um (make ... PDN_M7_PITCH=10.8 on gates-merge) in 18 minutes at 8 threads: routes with no violation; 7 slew buffers and 286 hold buffers; sign-off --only power ir slack electrical: setup +10.8 ps and hold +7.7 ps and electrical passes (power 551.3 mW); own checks: ir-spread 1.94% (PASS), flat timing -18.7 ps, correlation 161.0 ps at u_part1/wr_data[29]; not kept
top-gate-7,2026-12-25,mfib,final,,,,5383,,,,as top-gate-5 with the stacks of every third M7 pair taken out of the pair channels' rows after the grid is built (3190 cuts; branch gates-merge): global route finishes and detailed routing runs (its violations not read); the final report's connectivity check stops on VDD (PSM-0069) on 580 minimum-area patches of M5 and M6 left alone where their stacks went; not kept
top-gate-8,2026-12-25,mfib,eco,-11.0,-11.3,16.7,8225,0,,,branch gates-merge at a3dd376 (clock gates on the punt lanes; M7 pairs every 7.2 um with two of every three pairs' stacks in the pair channels' rows and the stacks' minimum-area patches taken out with them) from the floorplan at 8 threads: global route 8225 tracks over and the router none; 40 slew buffers and 202 hold buffers; make idle-power 13.8% (PASS); flat timing setup -10.1 ps at res4_data[24] behind three ECO hold buffers and hold +2.4 ps; correlation 73.3 ps with 54 endpoints beyond 25 ps
top-signoff-5,2026-12-25,mfib,sign-off,41.7,,7.7,,0,,,whole signoff run signoff/mfib.toml -j 11 --record on top-gate-8 in 46 minutes: SIGNOFF FAIL with 27 checks passed; levels failed because part-signoff-3's report is older than rtl/mfib.v and rtl/mfib_punt.v; ir open under its tool: row (7.46% VDD and 6.90% VSS with each partition drawn at one node); power 551.0 mW; wire 780320 um
top-eco-3,2026-12-25,mfib,eco,,,,,0,,,trial on top-gate-8's route at 4 threads with the ECO's hold repair on missing ends only (-hold_missed_only): 40 slew buffers and 46 hold buffers; sign-off --only slack and electrical: setup +45.3 ps and hold +8.2 ps and electrical passes; flat timing setup +19.1 ps and hold +3.1 ps (PASS)
part-signoff-4,2026-12-26,mfib_part,sign-off,7.1,0,8.5,,0,9122,59701,SIGNOFF PASS in 24 minutes at -j 8 on the merged RTL with the clock gates (commit ceddde4) and part-final-25's layout; a first run stopped in bench coverage mutants gatesim and power for want of an ICGx4 model in the bench list; IR 0.80%; mutants 96.7% and 95%
top-gate-9,2026-12-26,mfib,eco,9.0,0.0,11.5,8225,0,,,top-gate-8's route with the ECO's hold repair on missing ends only (commits 9e34ce5 and 0fa4e48) at 8 threads: 40 slew buffers and 46 hold buffers and 143 nets routed again with no router violation; make idle-power 13.8% (PASS); flat timing setup +19.1 ps at res5_data[35] and hold +3.1 ps (PASS); ir-spread 1.80% VDD and 1.54% VSS (PASS); correlation 73.3 ps with 54 endpoints beyond 25 ps; floorplan 59.8%; SLVT 7.08%; scan shift and equivalence pass
top-signoff-6,2026-12-26,mfib,sign-off,45.3,,8.2,,0,,,whole signoff run signoff/mfib.toml -j 11 --record on top-gate-9 (commit ceddde4) in 49 minutes beside part-signoff-4's report: SIGNOFF OPEN with 28 checks passed and ir open under its tool: row (7.46% VDD and 6.90% VSS with each partition drawn at one node); electrical, slack, DRC over 542 windows, routing, LVS, levels, clocks, crossings, equivalence, gate-level bench, mutants and coverage pass; power 550.9 mW; wire 779528 um
top-adjust-1,2026-12-26,mfib,eco,,,,13417,0,,,trial from the floorplan at 4 threads with global-route adjustments by layer in place of a quarter on every layer (M2 0.5, M3 0.4, M4 0.3, M5 to M7 0.15): global route 13417 tracks over; setup +61.9 ps on the sign-off's extraction before the ECO; correlation 161.6 ps at u_punt.word_read with 172 endpoints beyond 25 ps (mean +20.7 ps); not kept
top-corr-1,2026-12-26,mfib,route,-30.1,,,10881,160679,,,trial on top-gate-9's clock tree database: the 5248 signal nets of 50 um and more held to M5 to M7 before global route; global route 10881 tracks over and setup -30.1 ps; the router gave up with 160679 violations; not kept
top-floor-1,2026-12-26,mfib,eco,23.1,,8.5,8970,0,,,FLOOR_MIN_NORTH_ROWS 4 in place of 6 (branch corr-layers) from the floorplan at 8 threads: floorplan check 61.3% (PASS) with the north strip at 49.3%; global route 8970 tracks over and setup +23.1 ps; the router none; ECO 13 slew and 59 hold buffers; setup on the sign-off's extraction +50.1 ps before the ECO; correlation 136.0 ps at u_counters0.step_east[14] with 95 endpoints beyond 25 ps (mean +17.7 ps); its databases were lost with the workplace
top-corr-2,2026-12-26,mfib,route,,,,,48920,,,trial on top-floor-1's clock tree database at 7 threads: the 4424 signal nets of 60 um and more held to M4 to M7; the router stood at 48920 violations (shorts on M5 and M7) in its eighth pass and was stopped; not kept
top-corr-3,2026-12-26,mfib,route,,,,,0,,,trial on top-floor-1's clock tree database at 7 threads: the 882 nets of 40 um and more whose driver lies within 120 ps of failing on the placement's estimate held to M4 to M7; the router finished with no violation in 4 minutes; its later stages were lost with the workplace and were not measured
top-corr-4,2026-12-26,mfib,grt,46.3,,,168,,,,trial on top-floor-1's clock tree database at 8 threads: global route holds back a tenth of each layer's tracks in place of a quarter (flow/mfib/grt_pre.tcl); 168 tracks over and setup +46.3 ps; net7122 of the punt counters 14.3 fF and 1.75 kohm on the global routes against 29.0 fF and 3.2 kohm in top-floor-1 and 10.1 fF and 2.0 kohm extracted; its routed stages were lost with the workplace
part-signoff-5,2026-12-26,mfib_part,sign-off,7.1,0,8.5,,0,9122,59701,SIGNOFF PASS in 24 minutes at -j 8 on a clean build of commit 4b2aaef (make flow-part THREADS=8); every figure in runs/signoff.csv as part-signoff-4
top-final-13,2026-12-26,mfib,eco,46.3,0.0,18.1,168,0,,,four north rows and a tenth of each layer held back at global route (top-floor-1 with top-corr-4) from the floorplan at 8 threads in 20 minutes: floorplan check 61.3% (PASS); global route 168 tracks over and setup +46.3 ps as top-corr-4; the router none; on the sign-off's extraction before the ECO setup +43.1 ps and hold -9.0 ps; ECO 33 slew and 41 hold buffers and 123 nets routed again with no router violation; correlation 76.6 ps at u_punt.g_lane[4].g_event[64].word[0] with 82 endpoints beyond 25 ps (mean +17.7 ps); SLVT 6.14%
top-corr-5,2026-12-26,mfib,eco,10.2,,18.9,211,0,,,trial from top-final-13's placement with no non-default rule on the top's clock nets (-apply_ndr none; branch ndr-trial): global route setup +10.2 ps; ECO 25 slew and 53 hold buffers, setup +12.3 ps after it on the flow's extraction; correlation 51.1 ps at res2_data[35] but 215 endpoints beyond 25 ps (mean +16.0 ps), the capture clock of the output ports 52 ps later on the sign-off's extraction; not kept
top-trunk-1,2026-12-26,mfib,eco,46.8,0.0,18.0,199,0,,,trial from top-final-13's clock tree database at 8 threads: the H's 21 hand-built clock nets on a rule of double spacing before global route (flow/mfib/grt_pre.tcl); global route 199 tracks over; the router none; on the sign-off's extraction before the ECO setup +53.3 ps and hold -4.7 ps; ECO 32 slew and 8 hold buffers; correlation 62.7 ps at u_punt.g_lane[4].g_event[64].word[0] with 25 endpoints beyond 25 ps (mean +13.1 ps); on the flow's saved global routes the registers' clock 30.0 ps later on that extraction than estimated (47.9 ps on top-final-13)
top-trunk-2,2026-12-26,mfib,eco,34.9,0.0,18.1,190,0,,,trial as top-trunk-1 with twice the width on the H's nets too: on the sign-off's extraction before the ECO setup +21.0 ps and hold -8.6 ps; ECO 18 slew and 186 hold buffers; correlation 78.1 ps with 9 endpoints beyond 25 ps (mean +11.7 ps); not kept
top-trunk-3,2026-12-26,mfib,eco,39.8,0.0,18.0,186,0,,,trial as top-trunk-2 on every clock net with a rule (the tree builder's 130 as well) at 6 threads: on the sign-off's extraction before the ECO setup -19.9 ps and hold -18.9 ps; ECO 25 slew and 563 hold buffers; correlation 128.7 ps with 144 endpoints beyond 25 ps; not kept
top-trunk-4,2026-12-26,mfib,eco,43.0,0.0,18.1,199,0,,,trial as top-trunk-1 with the tree builder's spacing on -apply_ndr half (flow/mfib/cts_pre.tcl; 53 spaced nets of the trees in place of 130) from top-final-13's placement at 6 threads: on the sign-off's extraction before the ECO setup +39.0 ps and hold -2.3 ps; ECO 10 slew and 14 hold buffers; correlation 63.3 ps at u_punt.g_lane[3].g_event[16].word[9] with 2 endpoints beyond 25 ps (mean +5.0 ps); registers' clock 30.9 ps later on that extraction than estimated
top-final-14,2026-12-26,mfib,eco,46.8,0.0,18.0,199,0,,,top-trunk-1's change in the project's build at 8 threads from the clock tree database: every figure as top-trunk-1; no whole sign-off run; followed by top-final-15
top-final-15,2026-12-26,mfib,eco,43.0,0.0,18.1,199,0,,,both changes of top-trunk-4 (commit e55edf4 but for comments) from the placement at 8 threads in 17 minutes: every figure as top-trunk-4; the router none; after the ECO on the flow's extraction setup +26.9 ps and hold +10.0 ps; correlation 63.3 ps with 2 endpoints beyond 25 ps (mean +5.0 ps; most optimistic -30.0 ps at u_stats.group_hit[62]); stages: placement mean +83.2 ps and clock tree +41.7 ps; SLVT 6.04%; floorplan check 61.3% (PASS)
top-signoff-7,2026-12-26,mfib,sign-off,44.1,,8.3,,0,9243,,whole signoff run signoff/mfib.toml -j 11 --record on top-final-13 (commit 62e362d) in 50 minutes beside part-signoff-5's report: SIGNOFF OPEN with 28 checks passed; open: ir (tool: row) at 7.46% VDD and 6.90% VSS; power 551.05 mW; signal wire 781134 um (row added afterwards from its record in runs/top-route.rst)
top-signoff-8,2026-12-26,mfib,sign-off,39.5,,8.5,,0,9208,54175,whole signoff run signoff/mfib.toml -j 11 --record on top-final-15 (commit e55edf4) in 48 minutes beside part-signoff-5's report: SIGNOFF OPEN with 28 checks passed; open: ir (tool: row) at 7.46% VDD and 6.90% VSS as before; power 551.04 mW; signal wire 783199 um; own checks on its build: flat timing +28.6 and +8.4 ps; ir-spread 1.72% and 1.73%; idle power 13.8%; SLVT 6.04%; scan shift and floorplan pass; correlation 63.3 ps listed
top-trunk-5,2026-12-26,mfib,eco,39.0,0.0,18.1,8,0,,,trial on top-trunk-4's build at 4 threads: a last global route of every net from scratch after the global-route stage's repairs (a hook of its own in place of the stage's reports alone) to drop the detours of the incremental routes; 8 tracks over in place of 199; on the sign-off's extraction before the ECO setup +21.5 ps and hold -6.8 ps; ECO 11 slew and 24 hold buffers; correlation 113.6 ps at u_punt.g_lane[3].g_event[16].word[9] with 17 endpoints beyond 25 ps (mean +9.1 ps; most optimistic -53.7 ps); not kept
part-final-26,2026-12-27,mfib_part,extracted,0.7,0,10.9,,0,9122,59701,cells by role and scan twins from the kit set-up (runs/setup.rst) at 8 threads: final DEF equal byte for byte to a build of commit 292043a (part-final-25's flow)
top-final-16,2026-12-27,mfib,eco,43.0,0.0,18.1,199,0,,,cells by role from the kit set-up (runs/setup.rst) at 8 threads from synthesis in 15 minutes: netlist and placed; clock-tree and final DEF equal byte for byte to a build of commit 292043a (top-final-15's layout); GDS equal but for time stamps; ECO 10 slew and 14 hold buffers
handoff-1,2026-12-27,both,hand-off,,,,,,,,make handoff-part handoff-top at commit 4349a71 on part-final-26 and top-final-16 in 26 minutes: stand-alone constraints; read alone within 3 ps of the sign-off's reading on the worst key input and result or chain end at SS and FF (largest 1.62 ps at the top's func SS); the hand-off of commit 292043a failed the same check on 15 of 16 slacks (up to 86.88 ps)
part-signoff-6,2026-12-27,mfib_part,sign-off,7.1,0,8.5,,0,9122,59701,SIGNOFF PASS in 25 minutes at -j 7 --record on part-final-26 (commit f050b3b); runs/signoff.csv unchanged
top-signoff-9,2026-12-27,mfib,sign-off,39.5,,8.5,,0,9208,,whole signoff run signoff/mfib.toml -j 11 --record on top-final-16 (commit f050b3b) in 44 minutes beside part-signoff-6's report: 28 checks passed; ir 7.46% VDD and 6.90% VSS as before; SIGNOFF FAIL because the ir row had been taken out of signoff/pending for the run, after an --only ir run without the partition's report had read 1.61% with the partitions at 0 W; runs/signoff.csv unchanged
top-signoff-10,2026-12-27,mfib,sign-off,39.5,,8.5,,0,9208,,whole signoff run signoff/mfib.toml -j 11 --record on top-final-16 (commit 7b1f503) in 42 minutes beside part-signoff-6's report: SIGNOFF OPEN with 28 checks passed; open: ir (tool: row) at 7.46% VDD and 6.90% VSS; power 551.04 mW; every figure as top-signoff-8 (runs/signoff.csv unchanged)
part-signoff-7,2026-12-27,mfib_part,sign-off,7.1,0,8.5,,0,9122,59701,SIGNOFF PASS in 22 minutes at -j 7 (without --record) on part-final-26's layout rebuilt at commit 6566561 (final DEF equal byte for byte to a CI build of commit b9a2b2b): 28 checks passed with record (21 figures within 2% of runs/signoff.csv); every figure as part-signoff-6
top-signoff-11,2026-12-27,mfib,sign-off,39.5,,8.5,,0,9208,,whole signoff run signoff/mfib.toml -j 7 (without --record) on top-final-16's layout rebuilt at commit 6566561 (final DEF equal byte for byte to a CI build of commit b9a2b2b) in 55 minutes beside part-signoff-7's report: SIGNOFF OPEN with 29 checks passed (record now among them); the drop check's tool: row tried again: 7.46% VDD and 6.90% VSS at the same places; every figure as top-signoff-10
part-final-27,2026-12-27,mfib_part,extracted,0.7,0,10.9,,0,9122,59701,one scan stitch and swap for both levels (commit e1e29da; runs/setup.rst) built from a clean clone at 8 threads: final DEF equal byte for byte to part-final-26's build at commit 6566561
top-final-17,2026-12-27,mfib,eco,43.0,0.0,18.1,199,0,,,one scan stitch and swap for both levels (commit e1e29da; runs/setup.rst) built from a clean clone at 8 threads: placed and final DEF equal byte for byte to top-final-16's build at commit 6566561; GDS the same size, differing only in its time stamp; ECO 10 slew and 14 hold buffers
