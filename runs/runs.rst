Runs
====

One row for each run that decided something. Slacks are setup slacks in ps at SS with 5% OCV and the uncertainty
in. Before the clock tree they rest on ideal clocks and estimated wires. Area is standard cells and macros in um2.

=====  ===========  =====================  ==========  ========  ========  ========  =====  =======  ===================
run    stage        RTL                    WNS core    TNS       hold      overflow  DRC    area     record
=====  ===========  =====================  ==========  ========  ========  ========  =====  =======  ===================
1      placement    7a0e9d5                +19.2       0         -9.0      0.099     n/a    18,224   placement_first.rst
=====  ===========  =====================  ==========  ========  ========  ========  =====  =======  ===================
