VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_kinds_eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 26 ;
    - g_array\[0\].u_array.g_macro\[0\].u_regfile.u_macro fakeregfile_128x64 + FIXED ( 2000 2000 ) N ;
    - g_array\[0\].u_array.g_macro\[0\].u_regfile.u_macro_1 TIEHIx1_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
    - g_return\[0\].return_value\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14000 2160 ) N ;
    - u_reset_control.u_core_sync.first_stage$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 2160 ) N ;
    - _1204_ AO21x1_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
    - remap12 OR2x2_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - _1204__eco3 AO21x1_ASAP7_75t_SL + PLACED ( 22000 3240 ) N ;
    - eco8 INVx2_ASAP7_75t_L + PLACED ( 24000 3240 ) N ;
    - eco9 TIELOx1_ASAP7_75t_L + PLACED ( 26000 3240 ) N ;
    - eco_tree10 BUFx4f_ASAP7_75t_SL + PLACED ( 28000 3240 ) N ;
    - rebuffer3 INVx2_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - load_slew4 BUFx2_ASAP7_75t_R + PLACED ( 24000 2160 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 26000 2160 ) N ;
    - hold6 BUFx4_ASAP7_75t_R + PLACED ( 28000 2160 ) N ;
    - hold30 BUFx2_ASAP7_75t_R + PLACED ( 14000 3240 ) N ;
    - hold31 BUFx2_ASAP7_75t_R + PLACED ( 16000 3240 ) N ;
    - hold32 BUFx2_ASAP7_75t_R + PLACED ( 18000 3240 ) N ;
    - hold33 BUFx2_ASAP7_75t_R + PLACED ( 20000 3240 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
    - fakeregfile_128x64_clock_root BUFx12f_ASAP7_75t_L + PLACED ( 32000 2160 ) N ;
    - g_array\[0\].u_array.u_data_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 34000 2160 ) N ;
    - scan_en_tree_1_0 BUFx6f_ASAP7_75t_L + PLACED ( 38000 2160 ) N ;
    - g_return\[0\].return_value\[4\]$_DFF_P__scan_d INVx1_ASAP7_75t_L + PLACED ( 39000 2160 ) N ;
    - TAP_TAPCELL_ROW_0_9 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 12000 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_7 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 11000 1080 ) N ;
    - FILLER_0_20 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 13000 1080 ) N ;
END COMPONENTS
END DESIGN
