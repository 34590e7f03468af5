VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1300000 ) ;
COMPONENTS 2 ;
    - u_lookup.u_context_0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 320000 882500 ) N ;
    - u_lookup.u_context_2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 320000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 650000 ) N ;
    - link_rx_valid + NET link_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 1999600 700000 ) N ;
END PINS
END DESIGN
