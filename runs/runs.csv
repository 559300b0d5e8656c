run,level,rtl_commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
tile-1,tile,RTL of 22:36 before abb4643,place,-61.7,,,,,,,first tile RTL; lane select fan-out and FP32 multiply long
tile-2,tile,abb4643,place,0.0,0.0,16.5,,,7905.4,61776,global place -74.0 ps; place repair closed it
tile-3,tile,0b17562,place,17.2,0.0,,,,,52797 (synthesis),lane selects decoded early; multiply split; adder rewritten
tile-4,tile,0f9badf,place,9.2,0.0,19.0,,,7371.8,53273,global place +26.6 ps; routing layers M2-M6 set; SLVT 18.2%
engine-1,engine,RTL of 23:30 before fa4edd8; tile of abb4643,place,-1102.5,-830600,19.7,,,,117192 (synthesis),first placement; paths in runs/engine_first_place.rst
engine-2,engine,0f9badf; tile of tile-4,scan chains,-2730.6,-3997234,19.8,,,10655.5,76113,global placement without repair; die 748.5 x 415.5 um; all 18 floorplan and scan target checks pass; placement repair stopped by hand after 40 minutes in repair_design to free the machine
engine-3,engine,66fad21; tile of tile-4,place,-344.2,-86040.7,20.6,476154,,14112.0,88833,placement repair on the first probe's fixes; global routing (3 extra iterations) overflowed 476154 with the spine centre worst; paths and congestion in runs/engine_spine.rst
engine-4,engine,RTL b417f5a with the place stage of e21b8f4; tile of tile-4,place,-88.1,-10254.4,20.1,406240,,14537.0,90785,spine 54 um: horizontal overflow 0 and all 406240 of it vertical (M3 339680 and M5 64800) over the tile rows; setup repair with SLVT allowed (23.3%) took -191 to -88 ps; LVT repair alone stopped at -190 ps
tile-5,tile,0f9badf (tile RTL unchanged since),clock tree,23.2,0.0,8.8,,,8032.9,58231,propagated clock on placement parasitics at both corners (hold at FF); insertion 225.8 to 296.4 ps (mean 258.6) and 70.6 ps skew; SLVT 18.9%; a first routing of an earlier tree was stopped after 114 minutes of detailed routing with about 20000 markers in its first pass
engine-5,engine,04fe7fb; tile of tile-4,place,-108.2,-5730.5,19.8,,,14948.1,91046,three-stage merge adders and an eighth clk chain (8 x 1769 flops); repair -189.9 ps in LVT then -112.0 and -108.2 ps with SLVT (22.1%); the failing endpoints are now the first stage of the merge tree's quad and final adders (-81 and -108 ps) and five others within -21 ps; its global routing had not ended at landing
tile-6,tile,cc3e37e,clock tree,-11.8,-109.1,8.1,,,8064.0,58560,four-stage option in the shared adder (the tile's adders keep two stages); propagated clock on placement parasitics; global route inside the stage -119.2 ps before and -25.0 ps after repair; insertion 241.9 to 299.9 ps (mean 263.6) and 58.0 ps skew; SLVT 19.3%
engine-6,engine,cc3e37e; tile of tile-6 (early views),place,10.0,0.0,20.2,390657,,15175.0,91468,four-stage quad and final merge adders; placement parasitics and ideal clocks meet; on the stage's global-route parasitics -223.3 ps (TNS -2.9 ns) at the one-hot Q/dO read picks and the write-group clock gates; overflow M3 308537 and M5 80826 over the tile rows with M7 at 1.3% use
engine-7,engine,cc3e37e; views of tile-6's clock-tree database,clock tree,,,,,,,,first run of the engine's clock stage (builder's tree from the port; memories re-hung on the register tree): register arrivals 620 to 1413 ps (spread 793) with a 311 ps port-to-root wire and delay-buffer chains; hold repair inserted 24253 buffers and stopped at the buffer limit (RSZ-0060); runs/engine_clock.rst
engine-8,engine,cc3e37e; views of tile-6's clock-tree database,clock tree,-389.4,-47634.5,-24.7,,,17675.1,115920,own trunk and spine branches with the tiles tapped 233 ps early; clock gates split at 100 um and placed at their registers; own balancing (1261 buffers); register arrivals 580 to 877 ps; hold repair 481 buffers; worst setup is rst_n into its synchronizer (the port budget counts from the mean clock arrival); fast-corner hold -24.7 ps; runs/engine_clock.rst
tile-6,tile,cc3e37e,route,-88.7,-4752.7,-7.9,0,51,8064.0,58560,detailed routing bounded to five passes (27610 6947 5934 361 51 markers; 12 threads; 114 min for the stage): 8 end-of-line keep-out 30 metal spacing 11 shorts 2 cut and end-of-line spacing; hold -7.9 ps at FF; insertion 216.2 to 299.2 ps (mean 240.8) and 83.0 ps skew on extracted parasitics; GDS 101.5 MB; an unbounded run before it was stopped in its fourth pass
engine-9,engine,97e789c; tile of tile-6 (early views),place,11.4,0.0,20.3,7697,,15171.9,91321,netlist of 97e789c (assertions only changed since cc3e37e) with the clock-latency fix in the reset bounds; placement with the M2-M8 router range; global-route parasitics -69.8 ps (TNS -0.33 ns); overflow M3 5449 and M5 2248 (max 2 a cell) over the tile rows; SLVT 20.3%
engine-10,engine,97e789c; views of the routed tile (tile-6),clock tree,-344.4,-36431.4,-25.3,,,17966.1,115784,trunk of BUFx12f along the whole spine with register nodes in three bands; clock gates split at 128 registers and made ICGx8DC (128 gates); clock pins of flops tiles and memories 393-660 ps (mean 633) with tile pins 393-411 ps; worst setup the merge-gate enables from u_tile0 (-344 ps); 18208 hold buffers with hold still -25.3 ps at FF; runs/engine_clock.rst
tile-7,tile,cc3e37e (tile RTL unchanged at 97e789c),ECO (stopped),,,,,,,58697 (137 added),ECO on tile-6's routed database: port-register clock tap and slew/setup/hold repair (137 added 128 resized 121 Vt swaps; estimates before routing +20.1 ps setup +5.3 ps hold); routing of 1595 nets: passes 0-2 left 15416 3311 and 2634 (at 80%) markers at about 25 min a pass on 6 threads; stopped in pass 2 for the engine's routing; no database
engine-10,engine,97e789c; views of the routed tile (tile-6),route,-525.1,-102951.8,-201.2,39592,163709,,142212 (with 4974459 fillers),first routed engine: global route without repair (overflow 39592; non-default rules taken off 295 clock nets) and detailed routing bounded to one pass (44 min at 14 threads; 28.6 GB); setup -525.1 ps TNS -103.0 ns and hold -193.4 ps at SS; hold -201.2 ps at FF (extracted); GDS 683.6 MB; runs/engine_routing.rst
engine-11,engine,fde0dce; tile of tile-6 (early views),place,-0.0,-0.0,20.1,7694,,15189.9,91409,merge-tree clock-gate enable from a register (fde0dce); 77403 cells after synthesis; placement parasitics -0.0 ps; global-route parasitics -100.8 ps (TNS -1.0 ns; 38 endpoints: reset copies of u_reset_clk; read_busy; dq1 memory address); overflow 7694; SLVT 20.1%; stages floorplan to place 70 min at 8 threads beside the engine-10 sign-off
engine-11,engine,fde0dce; views of the routed tile (tile-6),clock tree,-309.5,-23943.7,8.1,,,16968.4,104176,tree of commit after fde0dce (five regions; gates split by region; taps of at most 128 registers; memories 30 ps early): flops and memories 627.9-687.1 ps and tile pins 426.3-438.3 ps at SS on placement parasitics; 7514 hold buffers (18208 in engine-10); hold +8.1 ps at FF; the merge-tree gate enables are off the worst list; worst: loader head-gate enable (-309.5 ps); g_write[7] gate enable (-151 ps); tile outputs into lane 0's pair adders (-134 ps); 490 failing endpoints (338 in the pair adders); 19 min at 8 threads
tile-8,tile,cc3e37e (tile RTL unchanged at 97e789c),ECO (stopped),,,,,,,58697 (137 added),the same ECO as tile-7 (same 137 added 128 resized 121 Vt swaps); started three times beside the engine-10 sign-off: stopped twice by a memory guard that protects the sign-off run (available memory under 3 GB) and once at 40% of the router's first pass (4993 markers so far at 4 threads) to give the machine to engine-11's global route; no database
engine-11,engine,fde0dce; views of the routed tile (tile-6),global route (M7 at 0.25),-384.1,-48511.7,-74.0,35225,,,,global route with every layer's capacity cut by 0.25: overflow 35225 (M3 23127; M5 9042; M7 2608); of the congestion report's overflow 17000 is vertical in the tile rows at x 250-400 (the two middle channels); setup -384.1 ps at SS and hold -74.0 ps at FF on global-route parasitics; a probe with M7 at full capacity (same tree; 7.7 min) routed with 6544
engine-11,engine,fde0dce; views of the routed tile (tile-6),global route,-399.4,-44875.9,-40.9,6072,,,,global-route stage with M7 at full capacity (M2-M6 at 0.25): overflow 6072 (M3 4179; M5 968; M7 662) against 35225; non-default rules off 395 clock nets; setup -399.4 ps (TNS -44.9 ns) and hold -7.3 ps at SS; hold -40.9 ps (TNS -8.3 ns) at FF on global-route parasitics; 12 min at 8 threads; detailed routing not run (the engine's sign-off run held the memory)
tile-9,tile,cc3e37e (tile RTL unchanged at 97e789c),ECO (failed),,,,,,,58697 (137 added),"the ECO of tile-7 and tile-8 (137 added 128 resized 121 Vt swaps) at 6 threads with jemalloc; 1595 nets to route again; router passes 15416 and 3311 markers (36 and 39 min); stopped in pass 2 with DRT-1231 (no access point) at u_dot/product_2[255]'s scan-enable pin, a cell the ECO had not changed; no database"
tile-10,tile,cc3e37e (tile RTL unchanged at 97e789c),ECO (stopped),,,,,,,58697 (137 added),the same ECO with the wires of the changed cells' neighbours in the rows above and below dropped too (3454 nets to route again); pass 0 left 22282 markers; stopped in pass 1 to give the machine to runs engine-12 and engine-13 (the ECO's passes over the whole tile take 35 to 40 minutes each at 8 threads); no database
engine-12,engine,8ba30d6; tile of tile-6 (routed LEF from the floorplan),place,-19.9,-19.9,19.9,7728,,15386.9,92508,four-stage pair adders (8ba30d6); floorplan reads the routed tile's LEF; loader core and write-group reset copies in a region at the operand port (global placement only); scalar registers and their output inverters moved to their tiles' pins; placement parasitics -19.9 ps (1 endpoint); the stage's global-route parasitics -288.3 ps (TNS -7.6 ns): loader head_kind into the north write groups' address registers (-288.3) and ld_read_ahead into write_kv_we (-230.7); two earlier tries stopped (scalar inverters left at the east end: -396.8 ps; DPL-0036 with the region kept)
engine-12,engine,8ba30d6; views of the routed tile (tile-6),clock tree,-85.9,-1849.7,-3.9,,,17154.2,105706,"setup -85.9 ps (TNS -1.85 ns; engine-11 -309.5 ps and -23.9 ns) at SS and hold -3.9 ps at FF on placement parasitics; worst: reset copy g_logic[9] into the merge tree's gate copies (-85.9); then the accumulator's return_dk (-38.8) and the scalar gates' enable (-37.4); registers 397.4-656.1 ps (mean 640.5), memories 598.3-626.1 ps, tile pins 397.4-414.6 ps"
engine-12,engine,8ba30d6; views of the routed tile (tile-6),global route (stopped),-255.8,-28647.1,-37.6,8207,,,,overflow 8207 (M3 4538; M5 1811; M7 1151); setup -255.8 ps at SS and hold -37.6 ps at FF (1951 endpoints) on global-route parasitics before hold repair; worst: kv_read_ahead through the loader at the port into write_kv_we[1] (-255.8); write-group reset copy into the north gates (-226.5); DQ reset copy into the merge-tree gates (-212.5); head data into the LD memory (-193.1); P memory into tile 0's scalar register (-176.2); hold repair with incremental routing had not ended its first iteration after 30 min and the stage was stopped (no database)
engine-13,engine,611f7fb (RTL of 8ba30d6); tile of tile-6 (routed LEF from the floorplan),place (failed),,,,,,,,"trial of engine-12 with the loader's core (not its port) and the write-group reset copies held in the spine above the operand port instead of at the port; repair on placement parasitics before legalization read -133.0 ps after LVT repair and -30.1 ps with SLVT (u_sequencer/u_acc/read_busy; engine-12 at the same steps -88.9 and -7.4 ps); detailed placement then failed with DPL-0036, since its worktree predates the commit that drops the region after global placement; no database and no verdict on the idea"
tile-11,tile,1737518 (tile RTL since; flow of ca66db5),place,2.3,0.0,19.0,,,7385.9,53480,first layout of the tile with the select lookahead ports of 1737518 (registered selects before the decode); 12 threads; synthesis to placement about 26 minutes; SLVT 18.4%; utilization 59.6%
tile-11,tile,1737518 (tile RTL since; flow of ca66db5),clock tree,16.7,0.0,14.0,,,8560.5,63397,repair on the stage's global-route parasitics with 70 ps setup and 25 ps hold margins (ca66db5): -82.2 ps before and -31.6 ps (TNS -1.07 ns) after at SS and hold +16.7 ps at FF on those parasitics; insertion 226.0 to 281.6 ps (mean 257.2) and 55.7 ps skew; the two hold repairs (3080 and 6190 endpoints) took about 20 and 35 minutes; stage 82 minutes; worst path lane-select source register through the lane multiplexer and exponent sum into the dot path's quad_maximum_1
engine-14,engine,4030066; tile of tile-11 (early LEF and views),place,-12.1,-22.9,19.9,7884,,15405.8,92737,one reset copy per write group and for the merge tree (4030066); floorplan on the placed tile's early abstract (its M1-M6 obstruction is the routed one's; implant layers differ); loader core and port in the region at the port; placement parasitics -12.1 ps; the stage's global-route parasitics -315.9 ps (TNS -4.2 ns): loader into the north write groups' addresses (g_write[7] -315.9) and head data into write_ld_data (-135.9); place stage 55 minutes at 8 threads beside the tile's clock stage
engine-14,engine,4030066; interim tile views from tile-11's clock stage,clock tree,-43.0,-511.3,2.5,,,17131.5,105641,"setup -43.0 ps (TNS -0.51 ns; engine-12 -85.9 ps and -1.85 ns) at SS and hold +2.5 ps at FF on placement parasitics; the reset-copy paths are off the list; worst: the step scheduler's khalf (-43.0) and reset copy 6 (-41.5); registers 379.0-635.6 ps (mean 617.3), memories 578.7-600.0 ps, tile pins 379.0-393.3 ps; tile views from its clock stage, since the tile was not yet routed"
engine-14,engine,4030066; interim tile views from tile-11's clock stage,global route,-246.1,-14262.9,-63.5,9992,,,,overflow 9992; setup -246.1 ps (TNS -14.3 ns; engine-12 -255.8 ps and -28.6 ns) at SS and hold -63.5 ps at FF on global-route parasitics; worst: the P memory into tile 0's scalar register at the west end (-246.1 over about 600 um); kv_read_ahead through the loader at the port into the L/D write gate (-226.8) and write_qd_we[2] (-169.1); cfg_scale into tiles 6 and 7 (-135.8); head data into write_ld_data (-129.6); no detailed routing: timing not near met
engine-15,engine,4030066 (flow of 32b396d); tile of tile-11 (early LEF and views),place,3.6,0.0,19.8,644,,15310.2,92668,from engine-14's scan database: loader core held in the spine above the operand port and its port at the pins (global placement only); tiles 0 and 1's scalar registers half way to the P and dS memories; placement parasitics +3.6 ps; the stage's global-route parasitics -89.9 ps (TNS -1.18 ns; engine-14 -315.9 ps and -4.2 ns) with overflow 644 (engine-14 7884): head data into write_ld_data (-89.9) and the accumulator's acc_out_data (-58.5) the worst
engine-15,engine,4030066 (flow of 32b396d); interim tile views from tile-11's clock stage,clock tree,-47.1,-223.1,0.7,,,17025.5,105002,"setup -47.1 ps (TNS -0.22 ns; 10 endpoints; engine-14 -43.0 ps and -0.51 ns) at SS and hold +0.7 ps at FF on placement parasitics; worst: the loader's L/D write-gate enable (-47.1) and the result arbiter's dq_sent (-38.1); reset copies 6 and 19 from the synchronizer's shared stage across the die (-34.2); registers 389.3-641.8 ps (mean 627.9), memories 588.9-611.6 ps, tile pins 389.3-400.0 ps"
engine-15,engine,4030066 (flow of 32b396d); interim tile views from tile-11's clock stage,global route,-179.3,-9275.4,-25.8,407,,,,"overflow 407 (engine-14 9992): M3 324, M6 44, M4 22, M2 14, M5 2, M7 1; setup -179.3 ps (TNS -9.3 ns; engine-14 -246.1 ps and -14.3 ns) at SS and hold -25.8 ps (TNS -1.85 ns) at FF on global-route parasitics; the scalar and kv_read_ahead paths are off the list; worst: the operand port's head registers at the pins into write_ld_data at the north-west L/D memory (-179.3) and into the write groups' address and data (-142.9 and -117.2); the accumulator's dk_copy into preload (-106.4); reset copy 6 into tile 2's scalar gate (-105.5); no detailed routing"
tile-11,tile,1737518 (tile RTL since; flow of ca66db5),route (stopped),,,,,8026,,,detailed routing bounded to ten passes (12 threads; beside the engine's runs): passes 0 to 2 left 32293 9005 and 8026 markers at 47 to 63 minutes a pass (tile-6's first three passes: 27610 6947 5934); stopped at the start of pass 3 to give the machine to the landing checks; no database
engine-16,engine,4030066 (flow of 91fcdc8); tile of tile-11 (early LEF and views),place (stopped),,,,,,,,from engine-15's scan database: the L/D write register and gate (73 cells) and each north write group's registers gate and enables (267 cells each) moved after global placement to half way between the operand port's head registers and their memory (x 229.9 to 410.4 um in the spine); the place stage's first slew and wire-length repair had not printed past its first line after 60 minutes (engine-15's whole place stage took 37 minutes) and was stopped for the landing; no verdict on the idea
engine-17,engine,d5145fd (flow of d1ea32a); tile of tile-11 (early LEF),global place (failed),,,,,,,,far write groups each in a placement region 30 um wide across the spine during global placement: the placer gave the regions a negative target density and stopped at its first iteration (GPL-0304); the regions were replaced by a move of each group as a whole after global placement (27d8882)
engine-17,engine,d5145fd (flow of 27d8882); tile of tile-11 (early LEF),place (stopped),,,,,,,,from a new synthesis and floorplan: the far write groups (the L/D write register and gate and north write groups 1 3 5 and 7; 1141 cells) each moved as a whole after global placement so that its centroid stood half way from the operand port's head registers to its memory inside the spine (total half-perimeter wire length +8.8% over engine-18's; the registers' outputs to the memories 2 to 300 um each); the place stage's first repair (slew capacitance and wire length) was still at its first line after 115 minutes at 4 threads beside the tile's routing where engine-18's took about 55; stopped; the move is out of the flow again
engine-18,engine,d5145fd (flow of d5145fd); tile of tile-11 (early LEF and views),place,4.2,0.0,19.8,1123,,15214.7,92363,from engine-17's scan database with engine-15's placement scripts (no far write move); placement parasitics +4.2 ps; the stage's global-route parasitics -69.0 ps (TNS -1.02 ns; engine-15 -89.9 ps) with overflow 1123 (engine-15 644); place stage 52 minutes at 4 threads beside the tile's routing
engine-18,engine,d5145fd (flow of d5145fd); interim tile views from tile-11's clock stage,clock tree,-30.7,-177.5,5.2,,,17025.1,105682,"setup -30.7 ps (TNS -0.18 ns; engine-15 -47.1 ps) at SS and hold +5.2 ps at FF on placement parasitics; the reset copies are off the list but copy 21 into the merge tree's gate (-7.5); worst: res_ready into dq_sent (-30.7) and dqr_valid into accepted (-24.0); head_kind into the L/D write gate (-22.3); registers 405.8-667.1 ps (mean 646.2), memories 606.9-627.9 ps, tile pins 405.8-417.1 ps"
engine-18,engine,d5145fd (flow of d5145fd); interim tile views from tile-11's clock stage,global route,-187.6,-19812.0,-31.8,540,,,,"overflow 540: M3 329, M5 161, M6 28, M4 11, M2 6, M7 5; setup -187.6 ps (TNS -19.8 ns; engine-15 -179.3 ps and -9.3 ns) at SS and hold -31.8 ps (TNS -1.16 ns) at FF on global-route parasitics; worst: head data into write_ld_data at the north-west L/D memory (-187.6); dv_owed into khalf (-143.6); the P memory into tile 3's scalar register (-124.6); tile_row_value into tiles 6 and 7 (-106.0); no detailed routing"
tile-11,tile,1737518 (tile RTL since; flow of 48aabd4),route,-181.1,-5032.7,13.7,0,0,8560.5,63397,detailed routing again from the clock stage's database with the settings' bound of 64 passes at 12 threads with jemalloc (peak 19.5 GB) beside the engine's runs: 13 passes in 5 h 8 min leaving 32293 9005 8026 879 254 87 55 25 25 13 3 3 and 0 markers; no antenna violations; extracted parasitics: setup -181.1 ps (TNS -5.03 ns) at SS and -26.9 ps at FF; hold +43.1 ps at SS and +13.7 ps at FF; insertion 218.6-294.3 ps (mean 246.9; skew 75.7); 226 slew misses over 320 ps (up to 516 ps); worst: own_q[52] driving 32 fF at 425 ps slew through the lane select into product_1 (-181.1); in_valid into the broadcast gate (-179.9) and valid[0] (-167.2); no ECO yet
tile-11,tile,1737518 (flow of 48aabd4),sign-off (full),-181.1,-5013.0,9.0,0,0,8560.5,63397,first whole sign-off run of the tile to its verdict (62 minutes at -j 4 beside other runs): SIGNOFF FAIL only on the pending row tile:routing which matched nothing (routing clean; the row is removed); 22 checks pass among them drc lvs gatesim mutants power ir bench coverage equiv; open: slack (-181.1 ps SS; -79.8 TT; -22.0 FF); clocks (port-register skew 47.4 against 45.5 ps at SS; clock slew 98.7 against 60 ps at TT at select_row_half); electrical (226 slew pins at SS); runs/excerpts/tile_11_signoff.txt
engine-20,engine,d5145fd (floorplan of 3341a3b); routed tile-11 abstract and views,place,6.2,0.0,19.8,1766,,15195.9,92150,"L/D memory in the south band between columns 1 and 2 (R0, pins west); the place stage's global-route estimate -58.3 ps (TNS -1.02 ns; engine-18 -69.0 ps); runs/engine_20.rst"
engine-20,engine,d5145fd (floorplan of 3341a3b); routed tile-11 abstract and views,clock tree,-37.5,-236.1,5.3,,,16966.6,104882,"registers up to 655.3 ps (mean 637.1), memories 599.6-621.5, tile pins 401.9-411.9 ps, on placement parasitics"
engine-20,engine,d5145fd (floorplan of 3341a3b); routed tile-11 abstract and views,global route,-189.6,-8942.3,-32.4,382,,,,"TNS halved against engine-18 (-19.8 ns) and no L/D path among the twenty worst; the worst (P and dV memories into the spine, merge tree) lose 104 to 165 ps each to register-tree skew on these parasitics; hold TNS -2.81 ns at FF"
engine-21,engine,d5145fd (flow of 478b393); routed tile-11 abstract and views,clock tree,-26.8,-139.8,4.7,,,17082.8,106213,"from engine-20's placement: clock wires estimated on M4, 150 um trunk step, a buffer for each tile column; registers up to 707.8 ps (mean 692.3), tile pins 456.6-468.1 ps"
engine-21,engine,d5145fd (flow of 478b393); routed tile-11 abstract and views,global route,-147.8,-6705.9,-11.4,881,,,,"registers 674.6-719.9 ps (3rd to 97th percentile) on these parasitics against 675.2-771.6 in engine-20; the worst paths lose about 100 ps each to the derated clock paths at about 700 ps of insertion; runs/engine_20.rst"
tile-12,tile,1737518 (flow of 48aabd4),ECO (stopped),,,,,,,63433 (36 added),"ECO on tile-11's routed database (8 threads): repair_design and setup repair on extracted parasitics changed 188 cells (36 added 152 resized 137 Vt swaps) and left -4.9 ps at SS on their estimates with no hold miss; 2699 nets routed again (2220 beside changed cells); router passes 26124 6371 and about 4983 markers (53 and 45 and 40 minutes: a new routing of the whole tile); in pass 2 DRT-1231 at u_result_delay/g_stage[6].upper[66] D (a cell the round did not change); the retry dropped 27 nets and started again from pass 0; stopped for time"
engine-22,engine,d5145fd (flow of 478b393 with clock layers M5-M7 and the M6 estimate; committed after the run),clock tree,-54.8,-1430.4,2.5,,,17103.0,107240,"from engine-20's placement; registers mean 579.8 ps, memories 544.1-563.1, tile pins 338.5-370.0 ps on placement parasitics"
engine-22,engine,d5145fd (flow of 478b393 with clock layers M5-M7 and the M6 estimate; committed after the run),global route,-148.6,-8688.7,-19.9,938,,,,"registers 600.4-646.2 ps (mean 618.0) and tile pins 367.6-408.8 ps on these parasitics: about 78 ps earlier than engine-21 with the same spread; worst the merge tree's reset copy into its gate copies; runs/engine_20.rst"
tile-13,tile,1737518 (flow of the commit after 2eb89c3),clock tree,-14.7,-670.6,17.1,,,8648.4,63382,"ICGx2 gates and a BUFx16f tree from tile-11's placement: insertion 228.6 ps mean and 56.4 ps skew at the stage's end (tile-11 257.2 and 55.7); global-route parasitics -48.4 ps before and -14.7 ps after repair (tile-11 -82.2 and -31.6); not routed; runs/tile_clock_study.rst"
tile-13,tile,1737518 (flow of 024e7e2),global route (routing stage),-52.0,-537.8,16.5,0,,,,"fresh global route of the routing stage, 12 threads; hold at FF"
tile-13,tile,1737518 (flow of 024e7e2),route,-79.8,-2115.0,13.3,0,0,8648.4,63382,"routed clean in eight passes (31929 9164 7857 ... 0 markers), no antenna violations; FF setup +129.3 ps; insertion 219.6 ps mean, 58.4 ps skew (tile-11 246.9 and 75.7); worst u_column_buffer entry into u_dot/quad_maximum_1[8]; 217 slew misses in the stage's report; final from the routed database: 64899 cells with 134973 fillers, GDS 106.8 MB; runs/tile_clock_study.rst"
tile-14,tile,1737518 (trial of the clock stage; not committed),clock tree,-65.9,-2114.1,2.6,,,8613.7,62979,"hold repair to the 25 ps routing margin before the global route (3 threads): global route -89.0 ps before and +17.0 ps after repair, -65.9 ps on a second global route after the last legalization (wires +3%); worse than tile-13's -52.0 ps, not kept; runs/tile_clock_study.rst"
tile-15,tile,1737518 (flow of 6b337a2 with scan_link_delay HB2xp67; not kept),place,3.2,0.0,19.0,,,7875.1,60191,"an HB2xp67 delay cell in each of the 6711 scan links at stitching; utilization 63.5%; the scan shift simulation passes through every chain; runs/tile_clock_study.rst"
tile-15,tile,1737518 (flow of 6b337a2 with scan_link_delay HB2xp67; not kept),clock tree,-4.7,-59.1,25.0,,,8660.7,65343,"first hold repair 20 buffers; global-route parasitics -61.9 ps (TNS -21.4 ns) before repair, -4.7 ps after, with 2441 hold buffers at the 25 ps margin; utilization 69.8%; the routing stage's global route did not end (50 congestion iterations, a clock net's rule dropped, 50 more) and was stopped at 55 minutes"
tile-16,tile,1737518 (flow of 6b337a2 with route_hold_margin 10),clock tree,-14.7,-622.3,10.0,,,8139.6,58396,"hold margin 10 ps on the stage's global route (25 before): 336 hold buffers there against about 5300 in tile-13; figures after that repair on its global-route parasitics; utilization 65.6%; insertion 228.6 ps mean, 56.4 ps skew; runs/tile_clock_study.rst"
tile-16,tile,1737518 (flow of 6b337a2 with route_hold_margin 10),global route (routing stage),-10.0,-19.7,0.2,0,,,,"the routing stage's own global route (make tile-route-global, 6 threads; tile-13 -52.0 ps); hold +0.2 ps at FF at a scan link; 23 slew misses at SS on a fresh global route, all in the column buffer"
engine-23,engine,d5145fd (flow of 6b337a2); tile early abstract and tile-16's clock-stage views,clock tree,-54.8,-1379.4,2.4,,,17099.5,107218,"the engine from synthesis again on a new machine (4 threads); placement as engine-20 (+6.2 ps, 92150 cells); registers 367.9-644.8 ps (mean 579.9), memories 544.1-563.2, tile pins 367.9-381.6 ps on placement parasitics; runs/engine_20.rst"
engine-23,engine,d5145fd (flow of 6b337a2); tile early abstract and tile-16's clock-stage views,global route,-215.6,-9990.4,-18.8,1141,,,,"overflow 1141 (M5 492, M6 248, M3 168, M7 164); worst: the P memory into tile 2's scalar register (-215.6) and a net inside a merge-tree adder through six wire buffers (-158.8); no detailed routing"
tile-17,tile,1737518 (flow of 6b337a2 with route_hold_margin 20 and a 20% slew margin in the clock stage's repairs; not kept),clock tree,12.2,0.0,11.8,,,8607.3,62887,"36 slew misses repaired on the stage's global route (65 buffers), setup repair to +12.2 ps, then about 4700 hold buffers at the 20 ps margin (hold ends at +11.8 ps at FF at a scan enable pin); utilization 69.4%; insertion 233.0 ps mean, 53.2 ps skew"
tile-17,tile,1737518 (flow of 6b337a2 with route_hold_margin 20 and a 20% slew margin in the clock stage's repairs; not kept),global route (routing stage),-60.3,-483.0,9.5,,,,,"the routing stage's own global route (6 threads): wire length 475911 um against tile-16's 437251 (+8.8%); not kept"
tile-18,tile,1737518 (flow of 6b337a2 with route_hold_margin 20; not kept),clock tree,-14.7,-622.8,17.1,,,8587.0,62780,"the hold margin alone at 20 ps: setup repair as tile-16 (-14.7 ps), then about 4700 hold buffers (5168 endpoints under the margin) to +17.1 ps at FF on the stage's global-route parasitics; utilization 69.3%"
tile-18,tile,1737518 (flow of 6b337a2 with route_hold_margin 20; not kept),global route (routing stage),-50.1,-591.0,9.5,,,,,"the routing stage's own global route (6 threads): wire length 475712 um (+8.8% over tile-16); the hold buffers cost 40 ps of setup against tile-16"
tile-19,tile,1737518 (flow of 6b337a2 with route_hold_margin 10 and a 20% slew margin in the clock stage's repairs; not kept),clock tree,12.6,0.0,10.0,,,8169.0,58593,"tile-16's hold margin with tile-17's slew margin: setup +12.6 ps and hold +10.0 ps at FF after the repair on the stage's global-route parasitics; utilization 65.9%"
tile-19,tile,1737518 (flow of 6b337a2 with route_hold_margin 10 and a 20% slew margin in the clock stage's repairs; not kept),global route (routing stage),-26.0,-78.7,-3.8,,,,,"the routing stage's own global route (6 threads): setup -26.0 ps (broadcast_q[193] into u_dot/product_1[205]), hold -3.8 ps at FF (own_q[53] into broadcast_q[93]); 1 slew pin over 320 ps at SS and none at FF on a fresh global route (tile-16: 23 and 4)"
tile-16,tile,1737518 (flow of 3b29f5f),route (stopped),-10.0,-19.7,0.2,0,27476,,,"the routing stage from tile-16's clock stage (10 threads, jemalloc): its global route as before (-10.0 ps, hold +0.2 ps at FF, 437251 um); router pass 0 left 27476 markers in 30 minutes (tile-13 31929), peak 17.4 GB; stopped in pass 1 for the landing; no database"
engine-24,engine,d5145fd (flow of f1a6634 with the feed-register groups: tiles 2 and 3's scalar registers and tile 0's preload registers half way toward their memories); tile early abstract and tile-16's clock-stage views,place,-30.0,-66.8,19.8,,,15232.7,92244,"from engine-23's scan database (3 threads); the preload select's last gate left beside tile 0's pins by global placement, between two runs of wire buffers (-110.7 ps into the place stage's first repair); stopped in its clock stage; runs/engine_20.rst"
engine-25,engine,d5145fd (flow of engine-24 with the gates in front of each moved register moved with it); tile early abstract and tile-16's clock-stage views,place,6.2,0.0,19.8,,,15285.9,92265,"3 threads from engine-23's scan database; 32 cells with each scalar register of tiles 0 to 3 and 96 with tile 0's preload registers; runs/engine_20.rst"
engine-25,engine,d5145fd (flow of engine-24 with the gates in front of each moved register moved with it); tile early abstract and tile-16's clock-stage views,clock tree,-54.8,-1259.3,2.5,,,17179.7,107196,"registers 367.9-644.8 ps (mean 579.3), memories 544.1-563.2, tile pins 367.9-381.1 ps on placement parasitics"
engine-25,engine,d5145fd (flow of engine-24 with the gates in front of each moved register moved with it); tile early abstract and tile-16's clock-stage views,global route,-160.6,-14433.3,-38.9,1068,,,,"overflow 1068 (M3 650, M6 286, M4 72, M2 46); tiles 2 and 3's scalar registers and tile 0's preload registers met or within 41.8 ps; worst: acc_out_ready into the accumulator's head gate (-160.6) and acc_out_data (193 endpoints), reset copy g_logic[21] into the merge tree's gate copies (-153.3), tiles 4 and 5's scalar registers (-134.8); no detailed routing"
tile-16,tile,1737518 (flow of 3b29f5f),route,-31.6,-550.7,-19.6,0,0,8139.6,58396,"routing stage from tile-16's clock stage, 12 threads with jemalloc (peak 18.4 GB), 3 h 42 min; ten passes (21243 6715 5657 593 161 87 7 6 6 0 markers), no antenna violations; FF setup +157.1 ps; hold -12.6 ps at SS and -19.6 ps at FF (scan_in[0] into reset_n_registered/SI); insertion 217.0 ps mean (191.3-247.2), skew 55.9 ps; wire length 341368 um; final: 59913 cells and 152771 fillers, GDS 101.3 MB; runs/tile_clock_study.rst"
tile-16,tile,1737518 (flow of 3b29f5f),sign-off (full),-31.6,-557.2,-14.6,0,0,8139.6,58396,"whole sign-off run before any ECO (-j 8, 30 minutes): SIGNOFF FAIL on the stale pending row tile:clocks (removed; clocks pass), open slack (setup -31.6 ps SS at 44 endpoints; hold -14.6 ps FF at 2 endpoints, scan_in[0]) and electrical (slew at 79 pins at SS, worst 466.3 ps); 23 checks passed; runs/excerpts/tile_16_signoff.txt"
engine-26,engine,"ac70661 (the accumulator head register selected by the tail flag; one merge-tree clock gate per pair-adder column, quad adder and the final adders, each with its own enable register copy) with the flow of a2f65c0 (tiles 0 and 1's scalar registers 0.4 of the way); tile early abstract and tile-16's clock-stage views",place (stopped),-184.9,-2918.2,,,,,,"3 threads from synthesis; the place stage's first setup repair started at -292.9 ps and ended at -184.9 ps at u_merge_tree/gate_enable[3]: synthesis shared the seven enable copies' cone, placed at the tree's control at the west end, so the sequencer's announcement from the east end ran west and back east; stopped in the place stage (fixed by commit 245556d); runs/engine_26.rst"
engine-27,engine,245556d (each enable copy a module of its own) with the flow of a2f65c0; tile early abstract and tile-16's clock-stage views,place,5.5,0.0,20.0,,,15339.7,92290,"3 threads from synthesis; first setup repair started at -156.5 ps on the scheduler's slot_phase[1] (engine-25: -206.8 ps on acc_out_data[161]); runs/engine_26.rst"
engine-27,engine,245556d (each enable copy a module of its own) with the flow of a2f65c0; tile early abstract and tile-16's clock-stage views,clock tree,-19.6,-221.1,-17.4,,,17119.6,105108,"registers 346.4-630.5 ps (mean 559.0), memories 517.7-630.5 ps, tile pins 346.4-370.7 ps on placement parasitics; FF setup +77.3 ps"
engine-27,engine,245556d (each enable copy a module of its own) with the flow of a2f65c0; tile early abstract and tile-16's clock-stage views,global route,-126.2,-5522.4,-45.2,1269,,,,"overflow 1269 (M5 647, M3 331, M6 222); FF setup -58.4 ps; no merge-tree gate or acc_out_ready path among the stage report's 20 worst; worst: the P and dS memories into tile 0's scalar register 0.4 of the way (-126.2 ps, the memory clock 722.5 ps against the register's 523.0 ps, 240 ps of memory read and about 430 ps of wire), return_dk into acc_out_data (-95.5 ps, about 400 ps of select buffers), tile 1's preload register from the dV memory (-93.5 ps), tile 5's scalar register at its pins (-81.9 ps), res_ready into dq_sent (-74.2 ps); hold at FF: tile 7 and the P and dS memories' address registers into those memories (-45.2 ps); runs/engine_26.rst"
tile-16,tile,1737518 (flow of a2f65c0: ECO slew repair with a 20% margin),ECO (stopped),20.1,,10.0,,,,,"ECO stage on tile-16's routed database, 12 threads: 79 slew violations found with the margin (67 buffers), setup -31.6 to +20.1 ps, hold to +10.0 ps (293 hold buffers); 362 cells added, 38 resized, 52 swapped; 4,560 nets dropped; detailed routing stopped twice at a pin without an access point (DRT-1231): in pass 0 at source_a_0[1]/D of lane 7 (after 45 minutes) and, on the retry, in pass 1 at out_data[14]/SI (pass 0 had left 42,322 markers, fresh routing 27,476); stopped before the third attempt, no database; runs/tile_clock_study.rst"
engine-28,engine,755595f (eight copies of return_dk written as one vector register; scalar registers within about 225 um of the memories; tile 1's preload half way); tile early abstract and tile-16's clock-stage views,global route,-245.0,-38104.1,-14.8,1640,,,,"6 threads from synthesis; place +0.8 ps, clock tree -45.4 ps (TNS -1.48 ns); the eight return_dk copies came out of synthesis as one flop (return_dk_copy[0]) and lead the 20 worst paths into acc_out_data; not the reference; runs/engine_26.rst"
engine-29,engine,"049585b (a pass ends once result-out takes its last dV or dK beat; the address-phase capture clears while hresetn is low) with the flow of 755595f; tile early abstract and clock-stage views of this machine's tile (8 threads, flow of a2f65c0)",place,1.9,0.0,19.8,,,15094.5,90224,3 threads from synthesis beside the tile's routing stage (12 threads); top cells 77791 after synthesis; runs/engine_29.rst
engine-29,engine,049585b with the flow of 755595f; tile early abstract and clock-stage views of this machine's tile,clock tree,-40.4,-284.0,-0.4,,,16963.0,103979,"registers of clk 435.3-662.5 ps (mean 647.2), memories 607.3-641.1 ps, tile pins 435.3-451.3 ps on placement parasitics, about 88 ps later throughout than engine-27's (not studied); FF setup +150.0 ps"
engine-29,engine,049585b with the flow of 755595f; tile early abstract and clock-stage views of this machine's tile,global route,-180.4,-13164.1,-82.2,1777,,,,"overflow 1777 (M3 809, M5 492, M6 174, M7 174); FF setup -50.6 ps; hold -82.2 ps at FF (TNS -5.41 ns) from the P and dS memories' address registers into those memories; worst setup: return_dk_copy[0] (the eight copies of 755595f merged by synthesis into one flop) into acc_out_data and tail_data (-180.4 ps, 18 of the 20 worst), the loader's head_key into write_kv_we[0] (-146.1 ps); scan shift of the stitched database passes all 41 chains; no detailed routing"
tile-20,tile,1737518 (tile flow of a2f65c0),clock tree,-14.7,-622.3,10.0,,,8139.6,58396,built again on a new machine from synthesis (8 threads); the same figures as tile-16's clock stage; utilization 65.6%; runs/tile_20.rst
tile-20,tile,1737518 (tile flow of a2f65c0),route,-34.7,-743.3,-19.2,0,0,,59913,"routing stage from the clock stage, 12 threads with jemalloc (peak 18.8 GB), 103 minutes beside engine-29; ten passes (27362 7057 6053 513 112 29 6 5 5 0 markers), no antenna violations; FF setup +153.8 ps; hold -12.6 ps at SS and -19.2 ps at FF; finished from the routed database (59913 cells, 101.3 MB GDS); runs/tile_20.rst"
tile-20,tile,1737518 (tile flow of a2f65c0),sign-off (full),-34.7,,-13.0,0,0,,,"whole sign-off run before any ECO (-j 4, 29 minutes) at commit 5b2069f: SIGNOFF OPEN, 24 checks passed; open slack (setup -34.7 ps SS at 50 endpoints; hold -13.0 ps FF at 2 endpoints, scan_in[0]) and electrical (slew at 61 pins at SS, worst 476.4 ps); stage balance 142.3 ps (own check, fails); runs/excerpts/tile_20_signoff.txt"
engine-30,engine,049585b with the flow of 755595f; run tile-20's LEF in the floorplan and its final views from the clock stage on,clock tree,-40.1,-280.3,-0.2,,,,,"from engine-29's synthesis (4 threads); placement as engine-29 (+1.9 ps); registers 444.2-662.5 ps (mean 647.2), memories 607.2-641.1 ps, tile pins 444.2-457.2 ps on placement parasitics; runs/engine_29.rst"
engine-30,engine,049585b with the flow of 755595f; run tile-20's LEF in the floorplan and its final views from the clock stage on,global route,-157.9,-13052.4,-83.8,1732,,,,"overflow 1732 (M3 814, M5 648, M6 162); FF setup -15.6 ps; hold +4.2 ps at SS, -83.8 ps at FF (TNS -3.79 ns; P and dS memories' address registers); worst setup: return_dk_copy[0] into acc_out_data (17 of the 20 worst) and acc_out_ready into the accumulator's tail gate (-155.0 ps); scan shift passes all 41 chains; no detailed routing"
engine-31,engine,38ddb83 (select copies as instances of fab_copy_reg; the tail gate off acc_out_ready) with the flow of 02bdfce (a clock buffer beside each memory's clock pin); run tile-20's LEF and final views,place,4.9,0.0,19.9,,,15166.3,90650,3 threads from synthesis beside engine-30's routing (12 threads); the 34 select copies are each a flop in the netlist (engine-30: one flop for each group); runs/engine_31.rst
engine-31,engine,38ddb83 with the flow of 02bdfce; run tile-20's LEF and final views,clock tree,-50.7,-452.3,-1.9,,,16822.6,102112,"registers of clk 354.4-573.7 ps (mean 555.6; engine-30 647.2), memories 514.3-537.0 ps, tile pins 354.4-371.1 ps on placement parasitics; FF setup +119.8 ps; runs/engine_31.rst"
engine-31,engine,38ddb83 with the flow of 02bdfce; run tile-20's LEF and final views,global route,-189.6,-7617.0,-22.6,1921,,,,"overflow 1921 (M3 805, M5 496, M7 334, M6 182); hold -7.8 ps at SS and -22.6 ps at FF (TNS -0.89 ns; engine-30 -83.8 ps, -3.79 ns); FF setup -48.7 ps; worst setup: the dV and dK memories' read data into acc_out_data and tail_data (18 of the 20 worst, -189.6 ps from u_sram_dv1), then u_loader/u_port/head_kind[0] into write_qd_we[0] (-118.9 ps); no return_dk_copy or tail-gate path among them; runs/engine_31.rst"
engine-30,engine,049585b with the flow of 755595f; run tile-20's LEF and final views,route,-172.0,-9643.6,-30.5,1732,16,16965.3,103996,"detailed routing of engine-30's global route at 12 threads: 58 passes in 112 min (43847 6637 4481 300 143 ... 16 markers), 26.6 GB at the peak; 16 shorts left, all on M6 over tiles 0, 2, 4 and 6 (signal wires against the tile obstruction and the VDD and VSS straps), no antenna violations; extracted: hold -10.5 ps at SS, setup +54.9 ps and hold -30.5 ps (TNS -6.46 ns) at FF; worst setup acc_out_ready into the tail gate copies (-172.0 ps) and the head gate (-149.0 ps), the loader's head_kind[0] into write_kv_we[0] (-157.1 ps); registers of clk 438.4-715.1 ps (mean 646.6); finished (make engine-final, 12 threads, 379 s): 130426 cells and 5007340 fillers, GDS 665.6 MB; runs/engine_29.rst"
engine-32,engine,"38ddb83 with the flow of 02bdfce and the accumulator's head and tail data registers, their gates and the gates in front of them (1026 cells) moved after global placement from x 336.5 to x 530.2 um, half way toward the dV and dK memories",place (stopped),-129.9,-20412.3,,,,,,"3 threads from synthesis; the place stage's first setup repair started at -129.9 ps at 287 endpoints (EnTNS -20.4 ns; engine-31: -112.1 ps at 73 endpoints, -2.15 ns), led by acc_out_data[30]/D; the queue's valid flags, which select the head's source, were not moved with it, the likely cause (no path report read); stopped in its place stage, and the move left out of the flow; runs/engine_31.rst"
engine-33,engine,b454740 (the accumulator's output queue as two entries with pointers) with the flow of 02bdfce; run tile-20's LEF and final views,place,-0.3,-0.3,19.9,,,15142.9,90529,3 threads from synthesis; the place stage's first setup repair started at -116.3 ps at tile 3's preload gate enable; runs/engine_31.rst
engine-33,engine,b454740 (the accumulator's output queue as two entries with pointers) with the flow of 02bdfce; run tile-20's LEF and final views,clock tree,-44.5,-2171.2,-4.3,,,16888.1,102695,"registers of clk 360.5-583.4 ps (mean 563.6), memories 524.4-543.6 ps, tile pins 360.5-375.1 ps on placement parasitics; FF setup +109.0 ps; runs/engine_31.rst"
engine-33,engine,b454740 (the accumulator's output queue as two entries with pointers) with the flow of 02bdfce; run tile-20's LEF and final views,global route,-119.1,-20218.4,-37.7,2248,,,,"overflow 2248 (M3 1454, M5 488, M7 162, M6 105); hold -22.0 ps at SS and -37.7 ps at FF (TNS -1.45 ns); FF setup +18.0 ps; no accumulator or memory read path among the 20 worst; worst: res_ready into the result arbiter's dq_sent (-119.1 ps, the register three wire buffers from its port with its clock 125 ps ahead of the port budget's), the loader's head_kind[1] and head_key into the write groups and write enables (-101.5 ps), the reset copy g_logic[8] into the preload and entry gates (-90.4 ps), dqr_valid into the dQ stage (-75.6 ps); runs/engine_31.rst"
engine-30,engine,049585b with the flow of 755595f; run tile-20's LEF and final views,sign-off (16 checks),-172.0,-9027.0,-30.5,,16,16965,,"signoff run --only of 16 checks from a worktree at 05296ae, 93 min at -j 8: structure, equiv, gatesim 24/24, rtl, crossings 8/8, placement, parasitics, corners, sdc, constrained and exceptions pass; macros passes every item and fails on the stale engine-10 pending row; size (71242 cells), slack (setup -172.0 ps at SS at 240 endpoints; hold -30.5 ps at FF at 850), electrical (670 slew pins at SS, worst 830.8 ps on the scan enable) and clocks (clock slew 104.7 ps at 7 pins at TT) open; runs/excerpts/engine_30_signoff.txt"
tile-21,tile,1737518 (tile flow of 36db84e less the save before the checks),ECO (crashed after routing),20.4,,10.0,,0,,,"ECO on run tile-20's routed database, 12 threads: before it -34.7 ps setup at SS and -19.2 ps hold at FF on extracted parasitics; slew repair on the extracted parasitics (67 drivers upsized, 17 buffers) and repair_design (12 buffers); setup to +20.4 ps and hold to +10.0 ps on the timer's figures (289 hold buffers; 318 cells added, 78 resized); every signal wire dropped and routed again: 10 passes to 0 markers in 88 min, 19.0 GB, no antenna violation; the session crashed (signal 11) in the checks before its save, so no database; runs/tile_21.rst"
engine-34,engine,b454740 with the flow of 60cbeda (global-route runs inside tiles moved out); engine-33's clock-tree database; run tile-20's LEF and final views,global route,-119.1,-20218.4,-37.7,2248,,,,"3 threads; engine-33's global-route stage again with the guide move: 9 runs moved out of the tiles, none left; overflow and slack as engine-33; not routed in detail; runs/engine_34.rst"
engine-35,engine,6d865a5 (res_ready chooses between precomputed next values in fab_late_select) with the flow of 60cbeda; run tile-20's LEF and final views,place,4.7,0.0,19.9,,,15286.2,92050,"3 threads from synthesis (79,487 top cells synthesized, engine-33 78,028); runs/engine_34.rst"
engine-35,engine,6d865a5 (res_ready chooses between precomputed next values in fab_late_select) with the flow of 60cbeda; run tile-20's LEF and final views,clock tree,-4.2,-4.2,-4.3,,,16906.5,103244,"registers of clk 354.5-576.0 ps (mean 560.0), memories 517.0-537.4 ps, tile pins 354.5-371.4 ps on placement parasitics; FF setup +153.7 ps; runs/engine_34.rst"
engine-35,engine,6d865a5 (res_ready chooses between precomputed next values in fab_late_select) with the flow of 60cbeda; run tile-20's LEF and final views,global route,-103.5,-2570.5,-22.3,2606,,,,"overflow 2606 (M3 1133, M5 806, M7 487, M6 128); 17 runs moved out of the tiles, none left; hold +9.7 ps at SS and -22.3 ps at FF (TNS -0.85 ns); FF setup +63.8 ps; no res_ready path among the worst; worst: cfg_scale[7] into the scale pins of tiles 7 and 6 (-103.5 ps, one register through five wire buffers to all eight tiles), the reset copy g_logic[8] into an accumulator entry gate (-70.0 ps), head_kind into group_addr and write_qd_we (-67.8 ps), dq_ready into the dQ1 memory's address (-67.3 ps); not routed in detail; runs/engine_34.rst"
engine-36,engine,aab1f8f (a 32-bit copy of cfg_scale beside each tile) with the flow of 60cbeda; run tile-20's LEF and final views (copied to build/tile20_views),place,6.3,0.0,19.9,,,15399.1,92534,"3 threads from synthesis (80,031 top cells synthesized); runs/engine_34.rst"
engine-36,engine,aab1f8f (a 32-bit copy of cfg_scale beside each tile) with the flow of 60cbeda; run tile-20's LEF and final views (copied to build/tile20_views),clock tree,-10.3,-47.7,1.8,,,17131.5,105002,"registers of clk 354.4-572.7 ps (mean 556.5), memories 517.6-538.9 ps, tile pins 354.4-371.1 ps on placement parasitics; FF setup +150.4 ps; runs/engine_34.rst"
engine-36,engine,aab1f8f (a 32-bit copy of cfg_scale beside each tile) with the flow of 60cbeda; run tile-20's LEF and final views (copied to build/tile20_views),global route,-97.6,-2087.6,-27.0,1974,,,,"overflow 1974 (M3 1130, M5 492, M6 309); 2 runs moved out of the tiles, none left; hold -2.2 ps at SS and -27.0 ps at FF (TNS -1.80 ns); FF setup +46.0 ps; no cfg_scale path among the worst; worst: head_kind[2] into group_addr (-97.6 ps), the reset copy g_logic[8] into the preload gates (-88.8 ps), head_key into write_kv_we (-74.7 ps), the dV1 memory's read data into entry_data (-69.2 ps); not routed in detail; runs/engine_34.rst"
tile-22,tile,1737518 (tile flow of 36db84e),ECO (checks in a new session),-215.6,-7891.8,6.8,,0,8178.0,58714,"ECO on run tile-20's routed database, 12 threads: repairs as tile-21 (67 upsized, 17 slew buffers, 318 added, 78 resized, 36 Vt swaps); every wire dropped and routed on the incremental global route's guides, 10 passes to 0 markers in 111 min beside other runs; crashed (signal 11) in check_supplies after its save; the checks in a new session (flow of 499b61c) pass; extracted: setup -215.6 ps at SS, FF -18.7 ps, 108 slew misses up to 954 ps, from changed nets routed around the tile's middle (column[1224] 55.8 fF against 15.0); runs/tile_22.rst"
tile-23,tile,1737518 (tile flow of 5b01460),ECO,-16.3,-55.9,6.0,0,0,8178.0,58714,"ECO on run tile-20's routed database, 12 threads: the same repairs, saved without wires, then a full global route in a new session (no overflow, 440,294 um) and detailed routing in 30 passes to 0 markers in 2 h 13 min, peak 18.3 GB, no antenna violation; extracted: setup -16.3 ps at SS (in_valid into the scalar clock gate), +141.9 ps at FF, hold +25.3 ps at SS and +6.0 ps at FF, 86 slew misses up to 384 ps (column buffer gate inputs); clock 223.1 ps mean, 64.0 ps skew; runs/tile_22.rst"
tile-23,tile,1737518 (tile flow of 5b01460),sign-off (whole run),-22.8,-69.0,,,0,8178,,"signoff run signoff/tile.toml --record -j 8 at commit 832461c, 17 min: SIGNOFF OPEN, 24 checks pass (drc on 36 of 140 windows, lvs, routing, gatesim 24/24, clocks, ir, power among them); slack open (setup -22.8 ps at SS, in_valid into the scalar clock gate's enable, 7 endpoints; hold met at every corner); electrical open (slew over 320 ps at 58 pins at SS, 54 at TT, 81 at FF, worst 383.9 ps); runs/excerpts/tile_23_signoff.txt"
