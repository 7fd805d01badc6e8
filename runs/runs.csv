level,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC count,area um2,commit
sidx_slice,place (first; halos 1 um; no setup repair),-672.7,-921462,9.6,,,37660,(commit)
sidx_slice,place (kept wrappers; channels 9.5 um),-129.5,-115932,23.6,110823,,,(commit)
sidx_slice,place (bands 3.24 and 14.04 um; channels 8.6 um),-117.9,-86339,24.4,32741,,38402,(commit)
sidx_composer,place (flat wrappers),-214.9,-388837,-8.5,,,,(commit)
sidx_composer,place (kept wrappers; 42.66 x 501.12 um core),-89.4,-33390,-10.3,10524,,16247,(commit)
sidx_top,place (first; 24 top chains),-226.1,-213376,-9.3,0,,199772,(commit)
sidx_top,place (24 top chains),-363.1,-281995,-9.1,2376,,208467,(commit)
sidx_slice,cts (first tree),-177.4,,-1.5,,,,(commit)
