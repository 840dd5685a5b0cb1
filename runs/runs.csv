run,stage,lanes,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc_count,record
synth-first,synthesis,4,48698,29642.3,13,,,,,runs/synth-first.rst
synth-first-lanes2,synthesis,2,43794,28935.4,4,,,,,runs/synth-first.rst
place-first,detailed placement,4,,31673,-129.2,-21540.1,-63.0,0.0987,,runs/place-first.rst
place-no-floorplan-repair,detailed placement,4,,31590,-149.4,-16169.3,-62.5,,,runs/place-first.rst
place-setup-repair,detailed placement with setup repair,4,54991,31414.9,1.5,0.0,-61.1,0.0989,,runs/place-first.rst
place-outline,detailed placement with setup repair,4,53414,31042.0,36.3,0.0,-62.7,0.0987,,runs/place-first.rst
ci-place,detailed placement with setup repair,4,54659,31176.1,14.8,0.0,-64.8,0.0997,,runs/place-first.rst
ci-place-bands,detailed placement with setup repair,4,55596,31261.1,13.0,0.0,-58.3,0.0981,,runs/through-bus-bands.rst
