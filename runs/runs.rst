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
9      clock tree    d153c98                +24.1     0      +9.9   n/a       n/a    18,641  closure.rst
10     route         d153c98                +37.5     0      +11.3  0         0      18,947  closure.rst
11     clock tree    d153c98                +17.0     0      +9.9   n/a       n/a    18,619  closure.rst
12     route         d153c98                +40.5     0      +11.3  0         0      18,943  closure.rst
13     clock tree    d153c98                +23.2     0      +10.0  n/a       n/a    18,604  closure.rst
14     clock tree    d153c98                +16.9     0      +9.9   n/a       n/a    18,617  closure.rst
15     sign-off      a54c912                +26.0     0      +12.1  0         0      18,809  closure.rst
16     sign-off      a54c912                +31.5     0      +11.6  0         0      18,816  closure.rst
17     route         d153c98                +19.5     0      +11.7  0         0      18,882  closure.rst
18     sign-off      a54c912                +26.3     0      +11.6  0         0      18,820  closure.rst
19     release       a54c912                +26.3     0      +11.6  0         0      18,820  closure.rst
20     ECO           a54c912 + eco/         +26.3     0      +11.6  0         0      18,821  eco.rst
21     sign-off      a54c912                +26.3     0      +11.6  0         0      18,820  eco.rst
22     sign-off      a54c912 + eco/         +26.3     0      +11.6  0         0      18,821  eco.rst
23     release       a54c912 + eco/         +26.3     0      +11.6  0         0      18,821  eco.rst
=====  ============  =====================  ========  =====  =====  ========  =====  ======  ===================

Releases are named by commit. Release 1.0 is bf3f334, built from 34e0513 (runs 18 and 19). Release 1.1 is d2cdff1,
the commit that records runs 21 to 23, built from 3cfa30c: run 21 is the 1.0 layout that its ``make signoff``
rebuilds, run 22 the ECO on it, and run 23 the release run of the ECO's configuration. Run 20 is the first ECO on
the 1.0 layout, judged without the function checks. Rows with ``+ eco/`` are the RTL of a54c912 with the patches of
release 1.1.

runs/signoff.csv holds the figures that the sign-off command recorded, for release 1.0 in run 18 and again in run
21, and for the ECO in run 22, and compares later runs with them.
runs/handoff.rst gives excerpts of the hand-off reports made from the layout of run 18.
runs/scan_hops.rst traces the scan chains of the 1.0 layout, rebuilt, with the hold buffers on each hop and
which change of the chain order would remove most of them.
