Runs
====

One row for each run that decided something. Slacks are setup slacks in ps at SS with 5% OCV and the uncertainty
in, and hold slacks at FF. Before the clock tree they rest on ideal clocks and estimated wires, from the tree to
global routing on estimated wires, after detailed routing on extracted ones, and in the sign-off rows on sign-off's
own extraction. The DRC column counts the router's faults, and in the sign-off rows the deck's markers beyond those
of stock blocks. Area is standard cells and macros in um2.

=====  ============  =====================  ========  =====  =====  ========  =====  ======  ===================
run    stage         RTL                    WNS core  TNS    hold   overflow  DRC    area    record
=====  ============  =====================  ========  =====  =====  ========  =====  ======  ===================
1      placement     7a0e9d5                +19.2     0      -9.0   0.099     n/a    18,224  placement_first.rst
2      clock tree    d153c98                +19.6     0      +3.4   n/a       n/a    18,531  routing_first.rst
3      global route  d153c98                +17.1     0      +7.5   0         n/a    18,643  routing_first.rst
4      route         d153c98                +21.2     0      +4.0   0         279    18,605  routing_first.rst
5      sign-off      d153c98                +30.6     0      +6.9   0         2,284  18,618  routing_first.rst
6      sign-off      d153c98                +32.4     0      +6.0   0         0      18,643  routing_first.rst
7      sign-off      d153c98                +32.5     0      +4.2   0         0      18,618  routing_first.rst
8      sign-off      d153c98                +33.0     0      +5.4   0         0      18,637  routing_first.rst
=====  ============  =====================  ========  =====  =====  ========  =====  ======  ===================
