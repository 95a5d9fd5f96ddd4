VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN forestay_rbp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 40500 ) ;
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 32400 40500 ) S ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21600 40500 ) S ;
END PINS
COMPONENTS 7 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 32400 37800 ) N ;
    - clkbuf_1_core_clk BUFx4_ASAP7_75t_R + PLACED ( 32400 21600 ) N ;
    - clock_gate_0 ICGx2_ASAP7_75t_R + PLACED ( 10800 5400 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
    - clkbuf_0_hclk BUFx4_ASAP7_75t_R + PLACED ( 21600 37800 ) N ;
    - clkbuf_leaf_0_hclk BUFx4_ASAP7_75t_R + PLACED ( 21600 5400 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 21600 2700 ) N ;
END COMPONENTS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED M6 ( 32400 40500 ) ( * 37900 ) VIA56
      NEW M5 ( 32400 37900 ) VIA45 ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( clkbuf_1_core_clk A ) + USE CLOCK
      + ROUTED M6 ( 32500 37900 ) ( * 21700 ) VIA56 ;
    - clknet_1_core_clk ( clkbuf_1_core_clk Y ) ( clock_gate_0 CLK ) + USE CLOCK
      + ROUTED M4 ( 32500 21700 ) ( * 5500 ) ( 10900 * ) ;
    - clock_gate_0_gclk ( clock_gate_0 GCLK ) ( flop_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 10900 5500 ) ( * 2800 ) ;
    - hclk ( PIN hclk ) ( clkbuf_0_hclk A ) + USE CLOCK
      + ROUTED M6 ( 21600 40500 ) ( * 37900 ) VIA56
      NEW M5 ( 21600 37900 ) VIA45 ;
    - clknet_0_hclk ( clkbuf_0_hclk Y ) ( clkbuf_leaf_0_hclk A ) + USE CLOCK
      + ROUTED M7 ( 21700 37900 ) ( * 5500 )
      NEW M2 ( 21700 5500 ) VIA23 ;
    - clknet_leaf_0_hclk ( clkbuf_leaf_0_hclk Y ) ( flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 21700 5500 ) ( * 2800 ) ;
END NETS
END DESIGN
