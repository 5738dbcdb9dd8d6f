VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capua_mc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 6 ;
    - clkbuf_0_clk sg13g2_buf_16 + PLACED ( 10080 11340 ) N ;
    - clkbuf_leaf_3_clk sg13g2_buf_8 + PLACED ( 96000 98280 ) N ;
    - g_divider_lane\[2\].u_divider_lane.gate.gate sg13g2_slgcp_1 + PLACED ( 98400 98280 ) N ;
    - g_divider_lane\[2\].u_divider_lane.stage_valid\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 101280 98280 ) N ;
    - u_lookup_unit.fill\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 96960 102060 ) FS ;
    - u_lookup_unit._08123_ sg13g2_nand2_1 + PLACED ( 95040 102060 ) FS ;
END COMPONENTS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_leaf_3_clk A ) + USE CLOCK ;
    - clknet_leaf_3_clk ( clkbuf_leaf_3_clk X ) ( g_divider_lane\[2\].u_divider_lane.gate.gate CLK )
      ( u_lookup_unit.fill\[1\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - g_divider_lane\[2\].u_divider_lane.gated_clk ( g_divider_lane\[2\].u_divider_lane.gate.gate GCLK )
      ( g_divider_lane\[2\].u_divider_lane.stage_valid\[0\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - u_lookup_unit._08123_ ( u_lookup_unit._08123_ Y ) ( u_lookup_unit.fill\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
