run,stage,lanes,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc_count,record
synth-first,synthesis,4,48698,29642.3,13,,,,,runs/synth-first.rst
synth-first-lanes2,synthesis,2,43794,28935.4,4,,,,,runs/synth-first.rst
place-first,detailed placement,4,,31673,-129.2,-21540.1,-63.0,0.0987,,runs/place-first.rst
place-no-floorplan-repair,detailed placement,4,,31590,-149.4,-16169.3,-62.5,,,runs/place-first.rst
place-setup-repair,detailed placement with setup repair,4,54991,31414.9,1.5,0.0,-61.1,0.0989,,runs/place-first.rst
place-outline,detailed placement with setup repair,4,53414,31042.0,36.3,0.0,-62.7,0.0987,,runs/place-first.rst
ci-place,detailed placement with setup repair,4,54659,31176.1,14.8,0.0,-64.8,0.0997,,runs/place-first.rst
ci-place-bands,detailed placement with setup repair,4,55596,31261.1,13.0,0.0,-58.3,0.0981,,runs/through-bus-bands.rst
cts-rvt,GDS and sign-off without drc,4,68670,32672,3.8,0.0,-5.6,43,0,runs/first-full-pass.rst
cts-rvt-deep,clock tree,4,,32446,-124.5,,-75.5,26,,runs/clock-trees.rst
bank-regions,global route,4,,,-64.1,,,2270,,runs/global-route.rst
m6-capacity,GDS,4,,,3.5,,,18,0,runs/global-route.rst
lvt-tree,GDS,4,65795,32352,28.6,0.0,6.1,18,0,runs/clock-trees.rst
sram-branch,GDS and sign-off without drc,4,64968,32301,18.6,0.0,5.5,22,0,runs/clock-trees.rst
via-rows,GDS and ECO,4,65685,32412,6.3,0.0,4.2,3,0,runs/global-route.rst
bus-buffers,GDS and ECO,4,65685,32423,5.7,0.0,3.6,3,0,runs/through-bus-buffers.rst
tree-sizing,GDS and ECO and sign-off without drc,4,65900,32435,14.5,0.0,6.5,4,0,runs/layout-of-record.rst
core-via-rows,GDS and ECO and full sign-off,4,66434,32467,29.6,0.0,5.6,4,0,runs/layout-of-record.rst
reference-build,GDS and ECO,4,66434,32467,22.1,0.0,6.4,4,0,runs/closure.rst
leaf-order,GDS and ECO and sign-off of slack,4,63188,32276,27.8,0.0,12.7,7,,runs/closure.rst
closure,clean make signoff with the release bars,4,63188,32276,27.8,0.0,12.7,7,0,runs/closure.rst
eco1-first,release 1.1 ECO on closure with the router free and sign-off without drc,4,63352,,28.1,0.0,12.4,,,runs/eco1.rst
eco1,release 1.1 ECO on closure with only the change routed and full sign-off,4,63362,32295,27.7,0.0,12.7,,0,runs/eco1.rst
eco2,release 1.2 SRAM clock gates on eco1 with only the change routed and full sign-off,4,63370,,31.1,0.0,12.7,,0,runs/eco2.rst
g1200-place,release 1.3 grade: release 1.2's RTL synthesized for 833 ps and placed on release 1.0's floorplan,4,58254,,19.3,0.0,,,,runs/g1200.rst
g1200-r1,release 1.3 grade: first layout in LVT and RVT with sign-off's slack and electrical checks,4,,,5.8,0.0,11.5,11,0,runs/g1200.rst
g1200-r2,release 1.3 grade: Vt stage at 10 ps and through-bus hold buffers trimmed to 15 ps,4,,,9.3,0.0,10.1,11,0,runs/g1200.rst
g1200,release 1.3 grade: Vt stage at 20 ps at global route and trim to 20 ps; full sign-off with record,4,71543,10710.4,20.4,0.0,12.4,11,0,runs/g1200.rst
tall-place,release 1.4 derivative: release 1.2's netlist placed in the tall floorplan with 74 spare groups,4,56351,,26.7,0.0,,,,runs/tall.rst
tall-route1,release 1.4 derivative: first global route; failed on a clock inverter that the repair put into the through bus,4,,,,,,,,runs/tall.rst
tall-r1,release 1.4 derivative: first routed layout with CKINVDC barred and the ECO stage at 12 ps; full sign-off failing only the record check,4,69989,10504.2,21.5,0.0,10.6,,0,runs/tall.rst
tall-route3,release 1.4 derivative: SRAM tap rule also holding 20 ps of SRAM input hold at FF; global route,4,70063,,20.3,0.0,,,,runs/tall.rst
tall-route4,release 1.4 derivative: SRAM input nets held during the tree stage's repair; global route,4,67414,,21.0,0.0,,,,runs/tall.rst
tall-route5,release 1.4 derivative: the placement repair's hold buffers taken out; global route,4,66747,,20.2,0.0,,4,,runs/tall.rst
tall-record1,"release 1.4 derivative: ECO stage judging the functional mode to 14 ps and Vt stage at 30 ps at global route; full sign-off with record (fc692cd), since replaced",4,67733,10297.9,37.7,0.0,11.7,4,0,runs/tall.rst
tall,release 1.4 derivative: ECO stage's second round on the paths from scan_en with the layout's constraints; full sign-off with record,4,67826,10304.7,37.7,0.0,11.7,4,0,runs/tall.rst
tall-trial-flopvt,"release 1.4 derivative trial: placement repair free to change the scan flip-flops' Vt, flow variant tall_flopvt, no release; final, by the flow's timer",4,,,10.5,0.0,13.7,,,runs/tall.rst
tall-trial-east1,"release 1.4 derivative trial: the plan's fallback floorplan with the field 15.4 um further east, flow variant tall_east, no release; stopped in the global route's Vt stage on a scan_en path",4,,,,,,,,runs/tall.rst
tall-trial-east-place,"release 1.4 derivative trial: the plan's fallback floorplan, placed, by the flow's timer at SS",4,,,37.4,0.0,,,,runs/tall.rst
tall-trial-east,"release 1.4 derivative trial: the plan's fallback floorplan through the global route with the Vt stage's scan_en guard off; not adopted for its overflow",4,66649,,30.0,0.0,,35,,runs/tall.rst
