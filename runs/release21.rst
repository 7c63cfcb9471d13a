Release 2.1: STATUS bit 12 in metal
===================================

Release 2.1 adds STATUS bit 12, integration dropped (interface note, Registers), to release 2.0 with the spare cells
of its layout and no change to its base layers. rtl/, tb/ and model/ stay at release 2.0. The change is three patches
in eco/, which make applies with ``git apply`` to a copy in build/eco/src, and a scripted stage on the routed 2.0
database. doc/plan.rst (Release 2.1 in metal) gives the logic, the spares and the masks that it needs.

How it is built
---------------

``make signoff`` builds, in this order or side by side under ``make -j``:

* release 2.0 from the head (build/flow), release 2.0 from its own commit a08ff75 (``make release20-start``, in
  build/release20/src with that tree's Makefile) and release 1.0's floorplan, the start of 2.0's frozen check
* ``make release20-digests``: both 2.0 builds must give the DEF and GDS digests of runs/release20_digests.txt
* the patched sources and their synthesis (``make eco-sources eco-synth``)
* the metal change on the 2.0 database that release 2.0's commit built (``make eco``)

and then runs the command on signoff/dbe_slice.toml and signoff/dbe_slice_21.toml, and the own checks on both
layouts. The metal change runs in four steps:

==================================  ==========================================================================
step                                what it does
==================================  ==========================================================================
``eco/drop_status.tcl``             finds each spare and each net that it reads by name, stops if one is not as
                                    release 2.0 has it (cell, place, tie net, driver), rewires the spares, times
                                    the new endpoints on placement estimates, and writes the edited DEF with the
                                    touched nets unrouted
``eco/route_held.tcl``              a scratch session from that DEF: every other net becomes special wiring with
                                    its own shapes, the via keep-out strips at the macro pin columns are built
                                    again, and the touched nets are routed on M2 to M5
``eco/splice_routes.py``            copies the new routes into the edited DEF, and stops if any other net's
                                    wiring differs from the 2.0 DEF by a byte
``eco/finish.tcl``, ``timing.tcl``  reads the layout back, sets the dont_touch marks of 2.0 again, checks the
                                    wiring and the router's rules, and times the new endpoints on extracted wires
==================================  ==========================================================================

The four steps take about two minutes. The scratch route held 86,651 nets with 1,417,011 shapes and routed the 17
touched nets in 9 s, with no violation left.

Release 2.0 as the start
------------------------

The GDS writer stamps each library and structure header with the time of writing, so two builds of the same DEF
differed in 1,206 bytes of dates. The digest of a GDS is therefore taken with those date fields zeroed, and from
this release on the GDS is written without dates. Release 2.0 built from a08ff75 and from the head gave:

.. code-block:: text

   release 2.0 digests: build/release20/src/build/flow/final.def cf22fd3b...9dd5f250 equals the record
   release 2.0 digests: build/flow/final.def cf22fd3b...9dd5f250 equals the record
   release 2.0 digests: build/release20/src/build/flow/final.gds e1f588f4...fc76237 equals the record
   release 2.0 digests: build/flow/final.gds e1f588f4...fc76237 equals the record
   release 2.0 digests: 2 builds against runs/release20_digests.txt: PASS

The record was written from run 28's build of a08ff75, and the head's rebuild and the clean checkout's build of a08ff75
for run 32 equal it. Release 2.1's own DEF and GDS were the same, byte for byte, in the working build and in that
checkout (SHA-256 13732ce4...7385f7fd and 35a886c8...385f7fd).

Spares and nets
---------------

The change uses 7 cells of 2 groups (c06_r02 and c09_r02) and leaves 91 groups complete. The own spare cell check
holds the used cells to build/eco/spares_used.tsv, which the first step writes:

.. code-block:: text

   spare cells: 93 groups (2 used, 91 complete), 930 cells (7 used), 0 broken rules, reach 21.5 um over complete
   groups (limit 20.0 before a change): PASS

The reach of the complete groups, 21.5 um at (122.5, 44.5) beside the used group, is the figure for the next change.

The change lists 17 nets, the bound of the goal nets_rerouted:

============================================  ========================================================
net                                           change
============================================  ========================================================
``eco_drop_seen``                             new: the flag, from the inverter of its QN
``eco_drop_keep_n``                           new: NAND of the flag and clear_alarms inverted
``eco_drop_n``                                new: NAND of close and no send
``eco_drop_seen_next``                        new: the flag's D
``eco_status_select_n``                       new: the copied STATUS select
``eco_reply_data_12``                         new: term C of the reply data, bit 12
``spare_c06_r02_flop.scan``                   the flag's QN: gains the inverter and the bit 12 gate
``_014300_``                                  clear_alarms inverted: gains the keep gate
``_040145_``, ``_040866_``                    the inputs of the STATUS select: gain the copy
``_040876_``                                  term C inverted: gains the bit 12 gate
``_040877_``                                  the old term C: loses the reply gate's pin
``_053356_``, ``_065430_``, ``net2871``       close, no send and the reset: gain the drop gates
``spare_c06_r02_low``, ``spare_c09_r02_low``  the groups' tie nets: lose the pins that the change took
============================================  ========================================================

Timing of the new endpoints
---------------------------

The first step timed the new endpoints on placement estimates before any route, with the flag's D on the spare flop
and the scan hop into ``u_link.u_access.offset[3]`` as W3 asks. The last step timed them on extracted wires:

====================================================  ============  ============  ============
endpoint (ps)                                         FF hold,      FF hold,      SS setup,
                                                      estimates     extracted     extracted
====================================================  ============  ============  ============
``spare_c06_r02_flop/D``                              80.94         91.67         209.31
``spare_c06_r02_flop/SI``                             28.99         29.34         826.82
``u_link.u_access.offset[3]/SI``, the next scan hop   25.48         26.87         836.62
``u_link.u_reply_fifo.storage[0][12]/D``              36.74         36.96         222.57
``u_link.u_reply_fifo.storage[1][12]/D``              35.09         35.03         225.75
====================================================  ============  ============  ============

Hold at FF is the same in both modes at each endpoint. In release 2.0 the next scan hop had @@ ps at FF.

Results
-------

@@

Masks
-----

@@

Views
-----

@@

Not checked
-----------

@@
