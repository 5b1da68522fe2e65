VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtmr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 516 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 516 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 516 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_rx_mux.u_mux AO22x2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_core_mux.u_mux AO22x2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_rx_align.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6000 1350 ) FS ;
    - u_rx_elastic.u_sync.stage\[0\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9000 1350 ) FS ;
    - u_tx_elastic.read_pointer\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12000 1620 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 15000 1620 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 200 200 ) N ;
END COMPONENTS
PINS 10 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 3000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 10000 20000 ) S ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 5000 20000 ) S ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -16 0 ) ( 16 84 ) + PLACED ( 25000 0 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 30000 10000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 20000 20000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 21000 20000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 22000 20000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M4 ( -60 -8000 ) ( 60 8000 ) + FIXED ( 7000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M5 ( -60 -8000 ) ( 60 8000 ) + FIXED ( 8000 10000 ) N ;
END PINS
NETS 9 ;
    - rx_clk ( PIN rx_clk ) ( u_rx_mux.u_mux A1 ) ;
    - core_clk ( PIN core_clk ) ( u_core_mux.u_mux A1 ) ;
    - rx_root ( u_rx_mux.u_mux Y ) ( u_rx_align.state\[0\]$_DFF_P_ CLK ) ( u_rx_elastic.u_sync.stage\[0\]\[0\]$_DFF_P_ CLK ) ;
    - core_root ( u_core_mux.u_mux Y ) ( u_tx_elastic.read_pointer\[0\]$_DFF_P_ CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_rx_align.state\[0\]$_DFF_P_ SI ) ;
    - chain_0 ( u_rx_align.state\[0\]$_DFF_P_ QN ) ( u_rx_elastic.u_sync.stage\[0\]\[0\]$_DFF_P_ SI ) ;
    - chain_1 ( u_rx_elastic.u_sync.stage\[0\]\[0\]$_DFF_P_ QN ) ( u_tx_elastic.read_pointer\[0\]$_DFF_P_ SI ) ;
    - chain_2 ( u_tx_elastic.read_pointer\[0\]$_DFF_P_ QN ) ( scan_out_buffer_0 A ) ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
