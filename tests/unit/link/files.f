../../../tb/cells/ICGx2_ASAP7_75t_SL.v
../../../rtl/clock_gate.sv
../../../rtl/sync_bit.sv
../../../rtl/reset_sync.sv
../../../rtl/cdc_fifo.sv
../../../rtl/cdc_reset.sv
../../../rtl/link_rx.sv
../../../rtl/link_tx.sv
../../../rtl/cfg_regs.sv
../../../rtl/core_access.sv
../../../rtl/link_if.sv
link_tb.sv
