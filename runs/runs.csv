level,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC count,area um2,commit
sidx_slice,place (first; halos 1 um; no setup repair),-672.7,-921462,9.6,,,37660,a3c3fd4
sidx_slice,place (kept wrappers; channels 9.5 um),-129.5,-115932,23.6,110823,,,a3c3fd4
sidx_slice,place (bands 3.24 and 14.04 um; channels 8.6 um),-117.9,-86339,24.4,32741,,38402,a3c3fd4
sidx_composer,place (flat wrappers),-214.9,-388837,-8.5,,,,a3c3fd4
sidx_composer,place (kept wrappers; 42.66 x 501.12 um core),-89.4,-33390,-10.3,10524,,16247,a3c3fd4
sidx_top,place (first; 24 top chains),-226.1,-213376,-9.3,0,,199772,a3c3fd4
sidx_top,place (24 top chains),-363.1,-281995,-9.1,2376,,208467,47e30f4
sidx_slice,cts (first tree),-177.4,,-1.5,,,,a3c3fd4
sidx_composer,place (compare and bypass in each bank),-31.6,-980,-10.5,0,,15287,iteration before 1025330
sidx_composer,place (beat copies; register copies; stash search at stage 6),-29.7,-218,-1.8,0,,,iteration before 1025330
sidx_composer,place (head register; repair within reach),-19.3,-359,-10.4,702,,16232,1025330
sidx_slice,place (compare and write data beside each macro),-236.4,-511355,2.3,0,,39643,iteration before 24e3310
sidx_slice,place (series write from a registered command),-57.6,-4861,2.4,0,,40385,iteration before 24e3310
sidx_slice,place (raw row capture; 12704 flops),-27.3,-710,-5.7,0,,40173,24e3310
sidx_top,place (current top RTL; earlier partition abstracts),-225.8,-278225,-9.1,33,,,iteration before a52afe6
sidx_top,place (sources in the crossbar register; head stages in the reorder buffer),-56.3,-3301,-9.1,0,,208603,a52afe6
sidx_top,place (repair within reach; crossbar copies placed freely),-12.0,-12,-5.2,4,,208591,7c20aa4
sidx_composer,route (beat gate opened by ready; rows between stacked macros),-66.1,-373,6.1,0,0,11244,24cab63
sidx_slice,route (two rows between expiry and strike macros),-140.5,-32117,0.3,0,0,,24cab63
sidx_slice,place (scrub re-read of a displaced row),-39.6,,18.0,,,,ba59358
sidx_composer,place (CI),-34.7,,0.7,,,,ba59358
sidx_top,place (CI; abstracts of the placed partitions),3.6,,0.5,,,,ba59358
sidx_top,cts (routed partition abstracts; no insertion target),-436.7,-1196914,14.1,5% of the die,,,39883ce
sidx_slice,place (stage 14 pick after compare; four read pointers; no full adders),-16.7,-199.4,-8.0,,,,fae1837
sidx_slice,cts (insertion target 410 ps; tree 404.0 ps),-61.7,-7101.1,1.5,,,,fae1837
sidx_slice,route,-111.0,-48524.6,-4.2,0,0,,fae1837
sidx_composer,place (head register on its enable),0.4,0.0,-0.1,,,,004253e
sidx_composer,cts (tree 356.4 ps and two pads to 414.0 ps),-69.1,-614.2,7.6,,,,004253e
sidx_composer,route,-91.7,-14982.0,-1.9,0,0,,004253e
sidx_top,cts (partition clock feed; routed partition views of fae1837),-82.8,-31623.0,5.1,,,,b39defb
sidx_top,global route (after the tree),,,,369 gcells over; 672 edges short,,,b39defb
sidx_composer,place (62.10 x 363.42 um outline; 66.9%),-8.5,,-1.6,,,,60a6116
sidx_composer,cts (tree 417.5 ps at SS and 226.1 ps at FF),-46.8,-108.7,4.9,,,,60a6116
sidx_composer,route,-43.4,,,0,0,,60a6116
sidx_top,place (52.38 um spine; routed partition views of 60a6116),16.5,0.0,20.8,0 after seven extra rounds,,,596952a
sidx_top,cts (partition clock feed; pins levelled to 400.5 to 416.3 ps),-74.8,-7630.4,10.0,,,,596952a
sidx_top,route,-93.4,,7.0,0,0,,596952a
sidx_top,route (trial: no hold repair on global routes; not kept),-87.4,-10795.5,-1.5,0,0,,scratch on 596952a
sidx_top,route (trial: that with a 4 ps hold margin and a bound on rst_n; not kept),-138.8,,9.6,0,0,,scratch on 596952a
sidx_composer,route (trial: bist_start and bist_clear at 300 ps; not kept),-53.7,,,0,0,,scratch on 25d9427
sidx_slice,place (two lanes; first; request registers not in a region),-45.1,-308.5,,,,,a1abab6
sidx_slice,place (trial: request registers in a region and legalized first),0.8,0,,,,,scratch on a1abab6
sidx_composer,place (two lanes; core 52.06 um wide),18.2,0,,,,,ce39800
sidx_slice,route + ECO (two lanes; sign-off --only slack: -34.5 ps),-53.0,,6.3,0,0,,5a0f91c
sidx_composer,route + ECO (two lanes; whole run: setup +5.1 hold +4.4),0.4,0,4.2,0,0,,92025d6
sidx_top,route + ECO (two lanes; sign-off --only slack: -32.5 ps),-26.0,,12.3,0,0,,2315f91
sidx_composer,route + ECO (two lanes; whole run SIGNOFF PASS: setup +8.1 hold +10.6),3.0,0,10.8,0,0,,c87571f
sidx_slice,route + ECO (two lanes; request minimum 10 ps; whole run: setup -24.4),-22.7,,8.4,0,0,,c87571f
sidx_top,route + ECO (two lanes; composer beats at 340 ps; sign-off --only slack: -1.9),7.2,0,7.0,0,0,,c87571f
sidx_composer,route + ECO (rebuilt from a clean build folder; the same slack and insertion; whole run SIGNOFF PASS again),3.0,0,10.8,0,0,,a97eb8c
sidx_slice,route + ECO (SRAM grid without a halo below the macros; whole run: setup -15.6 IR VDD 1.02%),-27.6,,7.5,0,0,,f383a15
sidx_slice,route + ECO (scratch: also an slvt port buffer and a flow request minimum of 16 ps; sign-off --only: setup -25.6),-19.3,,10.0,0,0,,scratch on f383a15
sidx_top,route + ECO (on the slice of f383a15),-1.0,-1.2,9.6,0,0,,f383a15
sidx_slice,route + ECO (scratch: M5 at 5.255 um and no halo below; sign-off --only: setup -40.5 IR VDD 0.63% VSS 0.66%),-39.3,,,0,0,,scratch on 5026951
sidx_slice,route + ECO (content of 29f6455: request decode behind the input register; sign-off --only: two outputs -0.8 IR VDD 0.57%),-1.0,,,0,0,,29f6455
sidx_slice,route + ECO (scratch: output registers moved onto their pins; their D pins -25.3 in the layout tool),-25.3,-249.8,7.4,0,0,,scratch on 512e3f9
sidx_slice,route + ECO (output registers 35 um toward their pins; whole run SIGNOFF PASS: setup +9.6 hold +8.1 IR VDD 0.79%),7.2,0,8.7,0,0,,2c10c79
sidx_top,route + ECO (on the slice views of 512e3f9; sign-off --only: setup -4.7 at the composer's beat pins; the slices' minimum period met),-0.6,,10.0,0,0,,512e3f9
sidx_top,route + ECO (scratch: late beat input budgets as numbers from the SS arrival; -191 at FF in the layout tool),-190.2,,10.7,0,0,,scratch on 512e3f9
sidx_top,route + ECO (BUFx12f beat port buffers on the slice views of 512e3f9; sign-off --only: setup +1.6 hold +5.8),0.3,0,12.5,0,0,,7343688 with the slice of 512e3f9
sidx_top,route + ECO (BUFx12f beat port buffers on the slice of 2c10c79; sign-off --only: setup +6.7 hold +4.9),0.04,0,10.6,0,0,,7343688
sidx_slice,final (flow check; layout identical to 2c10c79's; sign-off setup +9.6 hold +8.1),-2.4,,8.8,0,0,10481,fee4acc
sidx_composer,final (issue hold mend; sign-off setup -0.1 at beat_hold into ready),-1.4,,7.6,0,0,,1350f53
sidx_composer,final (first M5 strap past the macro halo; sign-off setup +3.0 hold +8.8 IR 0.51%),-9.2,,7.0,0,0,,c95c3f4
sidx_top,final (reset notice and crossbar mend; on the composer of c95c3f4),4.8,0,9.7,0,0,,c95c3f4
sidx_top,final (ECO with the clock feeds to the partitions timed late as sign-off times them; sign-off --only: setup +4.2 hold +6.7),4.9,0,9.5,0,0,,595d73e
sidx_composer,final (stash hold at 15 and the hold's decision cycle; sign-off setup +4.7 hold +9.4 IR 0.72%),-7.2,-25.3,9.8,0,0,,2071759
sidx_top,final (on the composer of 2071759; whole run on 7750faa setup +1.8 hold +9.4, levels failed on the rewritten slice GDS; whole run on f3afb54 SIGNOFF PASS 29 checks IR 1.55% 275.56 mW),0.2,0,10.4,0,0,,2071759
sidx_composer,final (stash of 24 and the hold's count; ECO as before; sign-off setup -1.6 at coarse_1[66] into u_fifo.head[302]),-15.7,,7.5,0,0,,3255c05
sidx_composer,final (late output budgets in the ECO; sign-off --only slack setup +0.9 hold +4.5; register paths -5.6 in the layout tool),-15.7,,7.5,0,0,,b8d7d82
sidx_top,final (on the composer of b8d7d82; sign-off --only slack setup -3.1 at beat_data[85] and the composer's view's minimum period 683.5 ps),-1.6,,10.9,0,0,,b8d7d82
sidx_composer,final (offset registers' loads split in the ECO; sign-off --only slack setup +0.6 hold +4.5; register paths met in the layout tool),-15.7,,7.5,0,0,,9445743
sidx_top,final (on the composer of 9445743),4.3,0,10.5,0,0,,9445743
sidx_top,final (beat inputs repaired against a late budget 10 ps tighter; sign-off --only slack setup -2.2 at beat_data[86] into the composer's pin, 2 endpoints, hold +11.0),6.5,0,10.4,0,0,,8c4a12d
sidx_top,final (padding buffers behind 184 beat ports taken out in the ECO; sign-off --only slack setup +4.9 hold +10.8),9.7,0,10.3,0,0,,969d69d
