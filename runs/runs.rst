=====================================
itapua-vr runs
=====================================

Each run that decided something is listed in the following table, newest
last. Slack is at SS with an ideal clock unless stated. Hold is at FF.
Overflow and DRC count need routing, so they are blank until a run reaches
it.

==============  =========  =========  ===========  ======  ========  =====  ===========  ========
Run             Level      Stage      WNS (ps)     TNS     Hold      Ovfl   DRC          Commit
==============  =========  =========  ===========  ======  ========  =====  ===========  ========
lane-synth-1    vr_lane    synthesis  -931 (1)     n/a     n/a       n/a    n/a          294ca29
lane-place-1    vr_lane    placement  -16.8        -120.7  not run   n/a    n/a          294ca29
==============  =========  =========  ===========  ======  ========  =====  ===========  ========

(1) The placed slack of the netlist with the kit's adder cells, which was
not kept (see lane-synth-1).

Areas: lane-place-1 has 7,066 um2 of cells in a 14,753 um2 core.
