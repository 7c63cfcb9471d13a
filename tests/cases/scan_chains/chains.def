VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 10800 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1350 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1620 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 1890 N DO 520 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - u_core_clock_mux.u_mux AO22x2_ASAP7_75t_SL + FIXED ( 15120 1080 ) FS ;
    - u_datapath_gate.u_icg ICGx2_ASAP7_75t_SL + FIXED ( 13500 1080 ) FS ;
    - u_control_gate.u_icg ICGx2_ASAP7_75t_SL + FIXED ( 16200 1080 ) FS ;
    - clkbuf_datapath_0 BUFx4_ASAP7_75t_SL + PLACED ( 10800 1350 ) N ;
    - clkbuf_datapath_1 BUFx4_ASAP7_75t_SL + PLACED ( 12960 1350 ) N ;
    - clkbuf_control_0 BUFx4_ASAP7_75t_SL + PLACED ( 18360 1350 ) N ;
    - u_core.datapath_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10260 1620 ) FS ;
    - u_core.datapath_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11340 1620 ) FS ;
    - u_core.datapath_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12420 1620 ) FS ;
    - u_core.datapath_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 13500 1620 ) FS ;
    - u_core.control_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 17820 1620 ) FS ;
    - u_core.control_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 18900 1620 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 12960 1890 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 16740 1350 ) N ;
    - scan_out_buffer_0 BUFx3_ASAP7_75t_L + PLACED ( 16740 1080 ) FS ;
    - u_adca_clock_mux.u_mux AO22x2_ASAP7_75t_SL + FIXED ( 1188 1080 ) FS ;
    - u_adca_rx.u_write_gate.u_icg ICGx2_ASAP7_75t_SL + FIXED ( 1944 1080 ) FS ;
    - clkbuf_adca_0 BUFx4_ASAP7_75t_SL + PLACED ( 3240 1350 ) N ;
    - u_adca_rx.write_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1620 ) FS ;
    - u_adca_rx.write_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3240 1620 ) FS ;
    - u_adca_rx.u_sync.first_stage$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 1620 ) FS ;
    - u_adca_rx.u_sync.second_stage$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 1620 ) FS ;
    - scan_out_gate_1 AND2x2_ASAP7_75t_L + PLACED ( 5940 1350 ) N ;
    - scan_out_buffer_1 BUFx3_ASAP7_75t_L + PLACED ( 5940 1080 ) FS ;
    - scan_mode_buffer BUFx2_ASAP7_75t_L + PLACED ( 8640 1080 ) FS ;
    - u_core.functional_and AND2x2_ASAP7_75t_L + PLACED ( 14580 1890 ) N ;
END COMPONENTS
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15120 42 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15660 42 ) N ;
    - adca_clk + NET adca_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1215 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8640 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10260 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16740 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2160 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5940 42 ) N ;
    - functional_out + NET functional_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14580 42 ) N ;
END PINS
NETS 32 ;
    - core_clk ( PIN core_clk ) ( u_core_clock_mux.u_mux A1 ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( u_core_clock_mux.u_mux B1 ) ( u_adca_clock_mux.u_mux B1 ) + USE SIGNAL ;
    - adca_clk ( PIN adca_clk ) ( u_adca_clock_mux.u_mux A1 ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( scan_mode_buffer A ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_mode_buffered ( scan_mode_buffer Y ) ( scan_out_gate_1 B ) + USE SIGNAL ;
    - core_root ( u_core_clock_mux.u_mux Y ) ( u_datapath_gate.u_icg CLK ) ( u_control_gate.u_icg CLK ) + USE CLOCK ;
    - datapath_gclk ( u_datapath_gate.u_icg GCLK ) ( clkbuf_datapath_0 A ) ( clkbuf_datapath_1 A ) + USE CLOCK ;
    - control_gclk ( u_control_gate.u_icg GCLK ) ( clkbuf_control_0 A ) + USE CLOCK ;
    - clknet_datapath_0 ( clkbuf_datapath_0 Y ) ( u_core.datapath_q\[0\]$_DFF_P_ CLK ) ( u_core.datapath_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clknet_datapath_1 ( clkbuf_datapath_1 Y ) ( u_core.datapath_q\[2\]$_DFF_P_ CLK ) ( u_core.datapath_q\[3\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clknet_control_0 ( clkbuf_control_0 Y ) ( u_core.control_q\[0\]$_DFF_P_ CLK ) ( u_core.control_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.datapath_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_0_1 ( u_core.datapath_q\[0\]$_DFF_P_ QN ) ( u_core.datapath_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_0_2 ( u_core.datapath_q\[1\]$_DFF_P_ QN ) ( hold1 A ) ( u_core.functional_and A ) + USE SIGNAL ;
    - scan_0_2_hold ( hold1 Y ) ( u_core.datapath_q\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_0_3 ( u_core.datapath_q\[2\]$_DFF_P_ QN ) ( u_core.datapath_q\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_0_4 ( u_core.datapath_q\[3\]$_DFF_P_ QN ) ( u_core.control_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_0_5 ( u_core.control_q\[0\]$_DFF_P_ QN ) ( u_core.control_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_0_tail ( u_core.control_q\[1\]$_DFF_P_ QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_0_gated ( scan_out_gate_0 Y ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - functional_out ( PIN functional_out ) ( u_core.functional_and Y ) + USE SIGNAL ;
    - adca_root ( u_adca_clock_mux.u_mux Y ) ( u_adca_rx.u_write_gate.u_icg CLK ) ( clkbuf_adca_0 A ) + USE CLOCK ;
    - adca_write_gclk ( u_adca_rx.u_write_gate.u_icg GCLK ) ( u_adca_rx.write_q\[0\]$_DFF_P_ CLK ) ( u_adca_rx.write_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clknet_adca_0 ( clkbuf_adca_0 Y ) ( u_adca_rx.u_sync.first_stage$_DFF_P_ CLK ) ( u_adca_rx.u_sync.second_stage$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_adca_rx.write_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_1_1 ( u_adca_rx.write_q\[0\]$_DFF_P_ QN ) ( u_adca_rx.write_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_1_2 ( u_adca_rx.write_q\[1\]$_DFF_P_ QN ) ( u_adca_rx.u_sync.first_stage$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_1_3 ( u_adca_rx.u_sync.first_stage$_DFF_P_ QN ) ( u_adca_rx.u_sync.second_stage$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_1_tail ( u_adca_rx.u_sync.second_stage$_DFF_P_ QN ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - scan_1_gated ( scan_out_gate_1 Y ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
