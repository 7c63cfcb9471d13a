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
24     sign-off      7a3b9c0                +28.7     0      +11.9  0         0      18,629  release20.rst
25     route         7a3b9c0                +17.2     0      +12.4  0         0      18,692  release20.rst
26     route         7a3b9c0                +21.8     0      +12.3  0         0      18,813  release20.rst
27     sign-off      7a3b9c0                +29.7     0      +11.9  0         0      18,649  release20.rst
28     sign-off      7a3b9c0                +25.4     0      +11.8  0         0      18,653  release20.rst
29     release       7a3b9c0                +25.4     0      +11.8  0         0      18,653  release20.rst
30     metal change  7a3b9c0 + eco/         +25.4     0      +11.8  0         0      18,653  release21.rst
31     sign-off      7a3b9c0                +25.4     0      +11.8  0         0      18,653  release21.rst
32     sign-off      7a3b9c0 + eco/         +25.4     0      +11.8  0         0      18,653  release21.rst
33     release       7a3b9c0 + eco/         +25.4     0      +11.8  0         0      18,653  release21.rst
34     placement     6793082                +21.6     0      n/a    n/a       n/a    18,242  grade1100_placement.rst
35     placement     6793082 at 1.1 GHz     +10.3     0      n/a    n/a       n/a    18,417  grade1100_placement.rst
36     route         6793082                +21.8     0      +8.2   n/a       n/a    18,603  grade1100_placement.rst
37     route         6793082 at 1.1 GHz     +13.0     0      +9.0   n/a       n/a    18,836  grade1100_placement.rst
38     slack         6793082 at 1.1 GHz     +21.0     0      +11.9  n/a       n/a    18,836  grade1100_placement.rst
39     slack         6793082, judged 1.1    -60.6     -16.5  +11.8  n/a       n/a    18,603  grade1100_placement.rst
40     placement     8ede3ec + copies 1.1   +8.3      0      n/a    n/a       n/a    18,547  register_copies.rst
41     placement     8ede3ec + tables 1.1   +9.1      0      n/a    n/a       n/a    18,463  register_copies.rst
42     placement     8ede3ec + weights 1.1  +22.3     0      n/a    n/a       n/a    18,535  register_copies.rst
43     sign-off      6793082 at 1.1 GHz     +112.0    0      +11.9  0         0      18,837  release30.rst
44     sign-off      6793082 judged 1.1     n/a       n/a    n/a    0         n/a    18,837  release30.rst
45     sign-off      6793082 at 1.1 GHz     +112.0    0      +11.9  0         0      18,837  release30.rst
46     sign-off      6793082 judged 1.1     +21.0     0      +11.9  0         0      18,837  release30.rst
47     release       6793082 at 1.1 GHz     +112.0    0      +11.9  0         0      18,837  release30.rst
48     release       6793082 judged 1.1     +21.0     0      +11.9  0         0      18,837  release30.rst
49     placement     6793082, 4.0 outline   +7.0      0      +18.8  n/a       n/a    18,550  release40.rst
50     placement     6793082, 4.0 outline   +24.1     0      +18.8  n/a       n/a    18,550  release40.rst
51     slack         6793082, 4.0, 1.1      +20.1     0      +10.7  0         0      18,958  release40.rst
52     slack         6793082, 4.0, 1.1      +42.4     0      +11.6  0         0      19,040  release40.rst
53     sign-off      6793082, 4.0           +133.4    0      +11.6  0         0      18,895  release40.rst
54     sign-off      6793082, 4.0, 1.1      +42.4     0      +11.6  0         0      18,895  release40.rst
55     route         6793082, 4.0 outline   +11.8     0      +11.3  0         0      18,997  release40.rst
56     route         6793082, 4.0 outline   +33.3     0      +11.2  0         0      19,065  release40.rst
57     slack         6793082, 4.0, 1.1      +17.7     0      +10.6  0         0      18,997  release40.rst
58     slack         6793082, 4.0, 1.1      +40.5     0      +10.9  0         0      19,065  release40.rst
59     sign-off      6793082, 4.0           +131.5    0      +10.9  0         0      18,927  release40.rst
60     sign-off      6793082, 4.0, 1.1      +40.5     0      +10.9  0         0      18,927  release40.rst
61     release       6793082, 4.0           +131.5    0      +10.9  0         0      18,927  release40.rst
62     release       6793082, 4.0, 1.1      +40.5     0      +10.9  0         0      18,927  release40.rst
63     global route  71b6117, 5.0, 1.1      +30.1     0      +10.1  0         n/a    18,902  release50.rst
64     global route  da39ddb, 5.0, 1.1      +25.1     0      +10.0  0         n/a    18,874  release50.rst
65     route         da39ddb, 5.0, 1.1      +23.1     0      +12.2  0         0      18,791  release50.rst
66     global route  da39ddb, 5.0, 1.1      +21.3     0      +10.0  0         n/a    18,750  release50.rst
68     sign-off      009ee19, 5.0           n/a       n/a    n/a    0         0      n/a     release50.rst
69     sign-off      bfeec22, 5.0           +122.6    0      +8.9   0         0      18,661  release50.rst
71     sign-off      74ec1e3, 5.0           +123.0    0      +10.9  0         0      18,764  release50.rst
72     sign-off      74ec1e3, 5.0, 1.1      +32.0     0      +10.9  0         0      18,764  release50.rst
73     release       74ec1e3, 5.0           +123.0    0      +10.9  0         0      18,764  release50.rst
74     release       74ec1e3, 5.0, 1.1      +32.0     0      +10.9  0         0      18,764  release50.rst
75     sign-off      938e98e, 5.1           +125.4    0      +10.8  0         0      18,905  release51.rst
76     sign-off      8326d43, 5.1           +124.9    0      +11.0  0         0      18,834  release51.rst
77     sign-off      8326d43, 5.1, 1.1      +33.9     0      +11.0  0         0      18,834  release51.rst
78     release       8326d43, 5.1           +124.9    0      +11.0  0         0      18,834  release51.rst
79     release       8326d43, 5.1, 1.1      +33.9     0      +11.0  0         0      18,834  release51.rst
80     sign-off      5c7c8fd, 5.2           +124.1    0      +11.6  0         0      18,942  release52.rst
81     sign-off      5c7c8fd, 5.2, 1.1      +33.1     0      +11.6  0         0      18,942  release52.rst
82     release       5c7c8fd, 5.2           +124.1    0      +11.6  0         0      18,942  release52.rst
83     release       5c7c8fd, 5.2, 1.1      +33.1     0      +11.6  0         0      18,942  release52.rst
=====  ============  =====================  ========  =====  =====  ========  =====  ======  ===================

Releases are named by commit. Release 1.0 is bf3f334, built from 34e0513 (runs 18 and 19). Release 1.1 is d2cdff1,
the commit that records runs 21 to 23, built from 3cfa30c: run 21 is the 1.0 layout that its ``make signoff``
rebuilds, run 22 the ECO on it, and run 23 the release run of the ECO's configuration. Run 20 is the first ECO on
the 1.0 layout, judged without the function checks. Rows with ``+ eco/`` are the RTL of a54c912 with the patches of
release 1.1.

Release 2.0 is d52c6b8, the commit that records runs 28 and 29, built from a08ff75 on the sources of 7a3b9c0, which
are release 1.1's. Run 24 is its first layout, whose pins the frozen check found moved. Runs 25 and 26 are the
flow's own reports on the final database after the pins were fixed, without and with spare groups in the macro
channels. Run 27 passed sign-off from a clean checkout of 4142e22, but its scan ports had other clock trees than
release 1.1's, which run 28 restores.

Release 2.1 is 58d7bd9, the commit that records runs 31 to 33, built from 7fe8f41: the metal change on release 2.0
as a08ff75 builds it. Rows with ``+ eco/`` from run 30 on are the sources of 7a3b9c0 with the patches of release
2.1. Run 30 is the metal change on run 28's database in a working build, judged by the command in three runs with
``--only`` (frozen and goals, then the layout, timing and decks, then equivalence, RTL and size). Run 31 is release
2.0 and run 32 release 2.1 in one ``make signoff`` on a clean checkout, and run 33 the release run of release 2.1's
configuration.

Runs 34 to 39 measure the 1.1 GHz grade on release 2.1's RTL as the head holds it (6793082), in a working build,
with the flow unchanged. ``at 1.1 GHz`` marks a build made with the grade's constraints (``GRADE_SDC``), whose slacks
are read against 909 ps. Runs 38 and 39 are the sign-off command's slack check alone (``--only slack``) under the
1.1 GHz limits, on the routed layouts of runs 37 and 36, and run 39's TNS is in ns. The layout that the standard
constraints build misses 909 ps, and the one built for it meets it.

Runs 40 to 42 place the RTL of 8ede3ec (6793082's) at 1.1 GHz with copies of the twiddle-table and weight
registers, with the table copies alone and with the weight copy alone (register_copies.rst). Release 3.0 is
e410be4, the commit that records runs 45 to 48 (45 and 46 from 9b177a8 on), built from ec1df1c in one ``make
signoff`` on a clean checkout with the 1.1 GHz constraints at every stage: run 45 judges the layout under signoff/dbe_slice.toml and run 46 under
signoff/dbe_slice_1100.toml (``judged 1.1``, slacks against 909 ps), and runs 47 and 48 are their release runs. Runs
43 and 44 were the same build from a clean checkout of cfc44b9, which differs from ec1df1c in one test, and gave
the same DEF and GDS byte for byte: run 43 passed, and run 44 was cut off in its LVS check when the machine
stopped, so neither was recorded.

Runs 49 to 62 build release 3.0's RTL in release 4.0's outline at 1.1 GHz (release40.rst). Run 49 is the first
floorplan, which placed under the +10 ps gate, and run 50 the same with the repair at placement aiming 20 ps past
zero, both in working builds. Runs 51 and 52 are the sign-off command's slack and electrical checks alone under the
1.1 GHz limits, on the routed layouts of runs 49 and 50. Run 49 was routed only to measure what routing gives in the
denser outline. Runs 53 and 54 are one ``make signoff`` on a clean checkout of 922c224, which built run 50's layout
byte for byte and passed the command under both configurations, while the own spare-cell check failed. Runs 55 and
56 are working builds with the south row flush with the core, the second with the repair at global route aiming
20 ps past zero, and runs 57 and 58 their slack checks. Release 4.0 is 356486f, the commit that records runs 59 to
62, built from c271326 in one ``make signoff`` on a clean checkout (runs 59 and 60, the layout of run 56 byte for
byte), with its release runs 61 and 62 in the same checkout. The area of the sign-off rows is the command's cell and macro area.

Runs 63 to 72 built release 5.0 in release 4.0's floorplan at 909 ps: run 63 with the memory gates alone, runs 64 to
66 with the register gates too, where runs 64 and 65 compared the global-route repair sizing every cell with one
that changes a few cells at a time, and run 66 sized the memory gates at the macros. Run 67 was stopped before
routing. Runs 68 and 69 are clean builds whose sign-off was stopped or failed (spare flops behind group gates, and
the link FIFOs' storage read as a memory by the RTL check). Release 5.0 is the commit that records runs 71 to 74,
built from 74ec1e3 in a clean checkout (runs 71 and 72), with its release runs 73 and 74 in the same checkout. The sign-off rows of release 5.0 give the
command's setup at SS of the grade's period and hold at FF.

Runs 75 to 79 built release 5.1, the nine interface repairs of release 5.0's RTL, in the same floorplan at 909 ps.
Run 75 is a clean build of 938e98e whose sign-off failed the slew check at the scan enables of the link's
configuration registers, while its two memory-branch chains broke the chain length; its 1.1 GHz run was stopped.
Release 5.1 is the commit that records runs 76 to 79, built from 8326d43 in a clean checkout (runs 76 and 77), with
its release runs 78 and 79 in the same checkout.

Runs 80 to 83 built release 5.2, the two scan-end repairs of release 5.1's stream alignment, in the same floorplan at
909 ps. A clean build of 10e875a, which held the first repair alone, was stopped during its sign-off and is not
counted. Release 5.2 is d885b80, the commit that records runs 80 to 83, built from 5c7c8fd in a clean checkout (runs 80 and
81), with its release runs 82 and 83 in the same build, moved with its checkout to a place where the command finds
the lock.

runs/signoff.csv holds the figures that the sign-off command recorded: release 5.2's from run 80 under the name
dbe_slice and from run 81 under dbe_slice_1100, release 5.1's from runs 76 and 77 under dbe_slice-51 and
dbe_slice_1100-51, release 5.0's from runs 71 and 72 under dbe_slice-50 and
dbe_slice_1100-50, release 4.0's from runs 59 and 60 under dbe_slice-40 and
dbe_slice_1100-40, release 3.0's from runs 45 and 46 under dbe_slice-30 and
dbe_slice_1100-30, release 2.1's from run 32 under dbe_slice-21, and release 1.1's ECO
from run 22 under dbe_slice-eco. The records of releases 1.0 (runs 18 and 21) and 2.0 (runs 28 and 31) stand in the
file at their release commits.
runs/release52.rst records release 5.2: the two repairs, the runs, the figures and hold buffers by class against
release 5.1, and the views.
runs/release51.rst records release 5.1: the repairs, the runs, the slew and chain fixes of the flow, the figures
and hold buffers by class against release 5.0, and the views.
runs/release50.rst records release 5.0: the gates, the runs, power per SRAM clock pin and by group, hold buffers by
class, the SRAM clock against its launching registers, the figures against release 4.0 and the views.
runs/register_gates.rst records the register groups that release 5.0 gates and how they were chosen.
runs/release40.rst records release 4.0: the floorplan, density and congestion, the runs, the figures against release
3.0, the SRAM hold buffers and the views.
runs/release30.rst records release 3.0: the build, both grades' figures, hold buffers by cause and the views.
runs/handoff.rst gives excerpts of the hand-off reports made from the layouts of runs 18 and 28.
runs/release20.rst records release 2.0: spare cells, chains by clock branch and the figures against release 1.1.
runs/release21.rst records release 2.1: the metal change, its spares, nets, masks, timing and views.
runs/one_branch_hold.rst reads the one-branch hold buffers of release 2.0 pair by pair against release 1.0.
runs/scan_hops.rst traces the scan chains of the 1.0 layout, rebuilt, with the hold buffers on each hop and
which change of the chain order would remove most of them.
