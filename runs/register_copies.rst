Register copies at the 1.1 GHz grade
====================================

At the 1.1 GHz grade most of the worst core_clk paths start at the FFT's twiddle tables 1 to 3, each of which feeds
the twiddle products of both lanes, and at the sideband separation's weight register. Their fan-out and the
recoding of the twiddle and weight bytes stand at the head of each path. Release 2.1's RTL (8ede3ec) places
at +10.3 ps with the grade's constraints (run 35 of the run table). We added copies of these registers that take no
latency and placed the result with the same flow, to see whether splitting the load gains margin.

Change
------

The patch runs/register_copies.patch, applied to rtl/ of 8ede3ec, adds 160 flops, and every copy is loaded like
its original in the same cycle:

============================  =====  =====  ===================================================
register                      flops  added  drives
============================  =====  =====  ===================================================
u_fft.u_twiddle_1/2/3_even    96     0      twiddle products of u_lane_even (the tables renamed)
u_fft.u_twiddle_1/2/3_odd     96     96     twiddle products of u_lane_odd
u_sideband_sep.weights        64     0      real partial products of u_usb and u_lsb
u_sideband_sep.weights_copy   64     64     imaginary partial products of u_usb and u_lsb
============================  =====  =====  ===================================================

Each lane instantiates its own copy of the table modules, so the generated tables stay as they are. The copy of the
weights per part that the note "Placement at the 1.1 GHz grade" proposes splits nothing: bits 31:0 of the weight
register already feed only u_usb and bits 63:32 only u_lsb. Every weight byte feeds the real and the imaginary
partial products of its sum, so the copy splits those. The cross stage's table has one user and keeps one register.

The synthesis script keeps equal registers, and synthesis reports 14,729 registers against 14,569. A fan-out walk
in placed.odb (get_fanout -endpoints_only from each table and weight register, scan inputs left out) shows that
every copy reaches its own lane or half of the sums only, where each table register of 8ede3ec reaches both lanes
and each weight bit both halves of its sum.

Runs
----

Function, in a work tree of 8ede3ec with the patch applied (``git apply runs/register_copies.patch``):

.. code-block:: text

   signoff run signoff/dbe_slice.toml --only lock,design,bench -j 4 --out build/so_bench_1000
   signoff run signoff/dbe_slice_1100.toml --only lock,design,bench -j 4 --out build/so_bench_1100
   make test-bench-latency
   make equivalence THREADS=6

Both grades pass design (14 of 14) and bench (19 of 19). The lock check was not applicable in this work tree, and
no locked file was changed. The latency include still matches the RTL. Equivalence of the placed netlist with the
RTL ends ``Verdict: EQUIVALENT (exit 0)`` with scan_en and scan_mode held at 0. The unit benches of fft512
(tools/run_fft_unit.sh) and of the back end (tools/run_backend_unit.sh) pass as well.

Placement, and the timing of each placed database at SS with ideal clocks:

.. code-block:: text

   make place THREADS=6 GRADE_SDC=constraints/grade_1100.sdc
   THREADS=3 PATHS_DB=build/flow/placed.odb PATHS_OUT=build/paths/place_copies \
     GRADE_SDC=constraints/grade_1100.sdc $(LAYOUT_RUN) scripts/grade_paths.tcl

The baseline is the 1.1 GHz placement of "Placement at the 1.1 GHz grade" (its build/flow_1100/placed.odb), timed
by the same command with PATHS_OUT=build/paths/place_base. That run used 4 threads. Placing 8ede3ec again with
THREADS=6 wrote a placed.def with the same digest (dcafcf06), so the flow repeats exactly with either count. To
see how far the flow moves with any change of these files, we also placed
8ede3ec with only the table copies (the patch's rtl/fft512.sv) and with only the weight copy (its rtl/sideband_sep.sv
and rtl/weighted_sum.sv), each in a tree taken by git archive, with the same make command.

Results
-------

Setup at SS on core_clk. The counts are endpoints, and the repair start is the worst slack that placement repair
began from.

=========================  ==========  ==========  =================  =================
figure                     8ede3ec     patched     8ede3ec + tables   8ede3ec + weights
=========================  ==========  ==========  =================  =================
WNS (ps)                   +10.27      +8.28       +9.07              +22.32
TNS (ps)                   0           0           0                  0
endpoints under 0          0           0           0                  0
endpoints under 50 ps      466         375         565                235
endpoints under 100 ps     1,261       942         1,264              1,188
hold WNS (ps)              +18.84      +20.84      +27.51             +19.21
repair start (ps)          +4.1        -46.0       -26.5              +25.9
cells resized in repair    12          35,773      40                 0
synthesis cells            71,425      71,939      71,667             72,331
standard cells placed      75,820      76,329      76,085             76,860
cell area (um2)            11,752.4    11,882.6    11,798.0           11,870.0
SLVT share of cells        12.4%       17.9%       11.7%              12.9%
=========================  ==========  ==========  =================  =================

Worst slack in ps, and endpoints under 50 ps, by the register that starts each endpoint's worst path:

==============  ============  ============  =================  =================
start           8ede3ec       patched       8ede3ec + tables   8ede3ec + weights
==============  ============  ============  =================  =================
table 1         12.6 (52)     8.7 (43)      9.6 (50)           33.1 (24)
table 2         11.5 (64)     11.0 (58)     10.1 (71)          29.9 (32)
table 3         11.9 (60)     11.0 (37)     9.1 (60)           28.9 (28)
cross table     16.7 (32)     10.4 (32)     12.8 (41)          31.6 (13)
weights         10.3 (75)     8.7 (32)      10.3 (84)          26.4 (37)
other           13.8 (183)    8.3 (173)     9.1 (259)          22.3 (101)
==============  ============  ============  =================  =================

Of the 20 worst paths of 8ede3ec, 14 start at tables 1 to 3 and 3 at the weights (10.27 to 14.35 ps). Of those of
the patched RTL, 11 start at the table copies, 1 at the weights and 2 at the cross table (8.28 to 13.82 ps). The
worst is an estimator loop, ``u_estimate_b_bandwidth.base_a_reg[0]`` to ``square_a[24]``, which the change does not touch.

The copies shorten the head of these paths a little, not the path. A copy's output switches 47 to 87 ps after the
edge, against 62 to 94 ps for the shared registers, and the last gate of the recoding 207 to 261 ps after the edge,
against 216 to 278 ps, because the recoding of each byte still fans out to 12 to 21 gates inside one product. The
worst path of the table copies:

.. code-block:: text

   Fanout     Cap   Delay    Time   Description
        3    2.33   51.85   51.85 v u_fft.u_twiddle_1_even.twiddle_im[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        8    4.58   21.03   72.88 ^ rebuffer3356/Y (INVx2_ASAP7_75t_SL)
        3    2.18   25.42   98.30 ^ _108767_/Y (AO21x1_ASAP7_75t_SL)
        5    3.22   43.18  141.48 ^ _108770_/Y (OR2x2_ASAP7_75t_R)
       12    8.23   72.64  214.12 ^ _119972_/Y (AND3x1_ASAP7_75t_L)
        5    2.59   25.44  239.56 v _119973_/Y (INVx1_ASAP7_75t_SL)

With the patch, placement repair began 46 ps short on one rounded twiddle sum
(``u_fft.u_lane_odd.u_twiddle_3.rounded_im[16]``), and so sized every cell again: SLVT rose to 17.9% and most
capture flops became RVT. On the endpoints under 50 ps that start at the tables or the weights, the median arrival
is 812 ps against 820 ps, and the median setup 40 ps against 28 ps, so the later setup takes back more than the
copies gave.

Verdict
-------

* The copies gain no margin at placement, so release 3.0 is built from release 2.1's RTL without them. With all
  160 flops the worst slack falls by 2.0 ps to +8.28 ps, TNS stays 0 and no endpoint fails. The copied tables' worst paths move by -3.9, -0.5 and -0.9 ps and the weights' by
  -1.6 ps, while the cross table, which has no copy, moves by -6.3 ps.
* Any change of these files moves the whole placement by more than the copies could give. With the weight copy
  alone the block places at +22.3 ps, but the tables it leaves alone gain 15 to 21 ps as well, so that gain comes
  from another outcome of synthesis and repair, not from the split load. With the table copies alone it places at
  +9.1 ps.
* The cost is 160 flops, 509 cells and 130 um2 of cell area (1.1%). The data-path scan chains hold 11,351 flops,
  the longest 1,032 of 1,070, which leaves 419 flops of room for pipeline registers in place of 579.
* A margin of this size needs several placements of each version, or a comparison after routing, before it can
  be told from the flow's scatter. A shorter head needs the recoding itself to move ahead of the register, which
  the copies do not do.

Not checked
-----------

* Nothing beyond placement: no clock tree, routing, sign-off slack or early sign-off, at either grade.
* gatesim, coverage, mutants and the sign-off rtl and equiv checks were not run on the patched RTL.
* Each version was placed once, so the scatter above rests on two variants and is not a distribution.
