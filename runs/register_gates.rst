Register clock gates
====================

Registers that hold through most of the workload now sit behind clock gates of their own, one gate per group of
registers that load under one condition. Each gate is an instance of rtl/clock_gate.sv on the register's branch
clock, its enable is the register's load condition, and its test enable is scan_en, so the gate passes every edge
in shift. A register clocked by a gate takes an edge only in the cycles in which it would load, and holds the same
value as before in every other cycle.

Choice
------

We chose the groups from the workload run of the previous release's sign-off (activity and per-instance power at TT,
1.0 GHz). ``scripts/register_activity.py`` folds that run's flops into RTL registers and writes
runs/register_activity_40.tsv:

.. code-block:: text

   python3 scripts/register_activity.py ACTIVITY.tcl INSTANCES.tsv -o runs/register_activity_40.tsv

Toggles are counted per edge at each flop's own clock pin. A core flop burns 1.2 to 1.3 uW when it holds, almost
all of it at the clock pin, while a flop of the link branch burns 0.1 to 0.2 uW. No register of the ADC write sides
holds in the workload.

A group qualifies when it has an enable in the RTL, at least 8 flops share that enable, and every bit toggles in
well under 2% of the cycles. Below 2% the gate removes at least 98% of the group's clock power, so the power before
is the saving to within a few percent, and the gate's own clock pin (about one flop's worth) is small against 8
flops. Toggles only bound the load rate from below, because a load of an equal value does not toggle. The
enable of every group was therefore read from the RTL, and its rate in the workload was measured on the RTL bench
with a probe on each gate.

Groups
------

============================================  =====  =====  ===========================================  ========  ======  =========
register(s)                                   flops  gates  enable                                       toggles   open    power, uW
============================================  =====  =====  ===========================================  ========  ======  =========
u_link.u_cfg.core_settings                    193    1      reset, link reset seen or capture            0         0       266.5
u_link.u_access command and coefficients      67     1      register write in WRITE                      0         0       85.4
u_link.u_access request fields and status     29     1      reset, header taken or request step          0         0       37.1
u_link.u_spectrum_fifo.storage, per entry     256    4      write to the entry                           0.0131    0.0222  317.1
u_link.u_reply_fifo.storage, per entry        128    2      write to the entry                           0         0       164.3
u_raw_capture.capture_read_data               64     1      request_delay[2]                             0         0       82.1
u_raw_capture.word_a, word_b                  96     1      take                                         0         0       123.3
u_power_integ frame, header and drop fields   246    1      reset, frame start or full close             0.0038    0.0043  311.9
u_estimate_*.coef                             64     4      reset, coefficient write or estimator step   0         0       109.1
u_frame_ctrl.sample_stamp                     16     1      reset or strobe_start                        0.0001    0.0001  20.3
u_link.u_cfg.staged                           193    1      stage_write                                  0         0       22.3
u_link.u_cfg.settings                         193    1      reset or commit                              0         0       22.3
u_link.u_request_fifo.storage, per entry      132    2      write to the entry                           0         0       15.3
u_link.u_rx request descriptor                72     1      header taken or data word taken              0         0       8.3
============================================  =====  =====  ===========================================  ========  ======  =========

The toggles column is the highest of any bit per cycle of its clock pin in the previous release's run, and open
is the share of source clock edges that the new gate passed in the bench's workload window (3211 to 11988 ns). The
access groups hold coef_a_value, coef_b_value and command, and offset, remaining, read, resource, capture_b and
status. The spectrum FIFO entries are the one group open in more than 2% of the cycles (2.2% each, one write in
four to the FIFO), which still takes nearly 98% of their 317 uW off. The power integration group holds frame_count, stamp, first_stamp, slots_left, integ_shift, frames_added, alarm_seen,
the seven header fields loaded at a send (header_added, header_frame_stamp, header_sample_stamp, header_dropped
among them), drop_count and integ_bank. The descriptor of link_rx holds the pending fields, remaining and
register_address. The first ten rows are on the core clock (1,159 flops, 1,517 uW), the last four on the link clock
(590 flops, 68 uW).

Where a register has a synchronous reset, the reset is part of the gate's enable (enable = load | !rst_n), so that
the reset still acts while the load is low. The load condition was taken out of an always_ff only where it equals
the enable, namely the storage entries, capture_read_data, staged and the access command and coefficient
registers. Elsewhere the always_ff keeps its conditions, and the gate passes a superset of its loads.

Saving
------

The 1,749 gated flops burned 1,585 uW in the previous release's workload. The spectrum FIFO entries stay open in
2.2% of the cycles and the power integration group in 0.4%, which keeps about 8 uW. The 22 new gates add their own
clock pins, about 1.5 uW each for the 17 on the core clock and well under 1 uW for the link's five. We expect about
1.55 mW less in the workload, some 1.2% of that run's 124.5 mW.

Not gated
---------

* u_stream_align.check_distance (14 flops) loads whenever fetched[2] is high, every second cycle, and holds only
  because the distance stays the same.
* u_raw_capture.word_address and slot are cleared in every cycle without a capture. A gate on take alone would
  rely on their being zero already, which no check of ours proves.
* u_link.u_tx.skid_data loads on tready straight from the pin, and the output stage is kept short on purpose.
* u_link.u_rx.slot (two slots of 65 flops) takes link_rx_tdata straight from the pins. It was gated in the first
  layouts, where its gated clock came later than the port budget assumes and hold repair put about 240 buffers on
  link_rx_tdata (run 65, hold buffers of the port class) for under 30 uW. Its gates were taken out again.
* Registers without an enable (u_fft.u_control.marks_line, u_correct_*.info_pipe, u_power_integ.shift_delay), the
  FFT data path, the SRAM wrappers, which gate their port registers already, and groups of fewer than 8 flops.

Checks
------

* ``bash tools/lint_top.sh``: clean.
* The unit benches of the link, correction, back end and control (each in Verilator and in four states) pass. The
  back-end file list now holds the clock gate, which the gated memory wrappers already needed.
* ``signoff run signoff/dbe_slice.toml --only design,bench``: design 14 of 14, bench 19 of 19.
* The RTL reset check passes with 0 unknown samples.
* Synthesis with the 1.1 GHz grade's constraints gives 71,027 cells against 71,795 at the previous commit, with
  14,577 registers in both and 62 clock gates against 38. The enables reach their gates with 299 ps or more to
  spare at 909 ps.

Layout
------

Synthesis's estimate of the first gated RTL missed 909 ps by 47 ps from u_link.u_cfg.core_settings into the gain
products of u_correct_b, since it counts the latency behind the new gate on that launch. The layouts did not
confirm it: the release layout ends at +32.0 ps at 909 ps in sign-off (run 72). The gated groups lie one gate below
their root gates, and the tree balances them within the skew limit (65.8 ps on core_clk, run 71). Their hold
buffers are counted in the gated-leaves and clock-branch classes of runs/release50.rst (Hold buffers), and the
sequential power of the workload fell by 3.6 mW at 1.0 GHz, the register gates and the memory port registers
together. No group's saving was measured on its own in the layout.
