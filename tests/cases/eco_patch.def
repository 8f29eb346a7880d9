VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
COMPONENTS 5 ;
    - u_logic_0 sg13g2_nand2_1 + PLACED ( 20000 15000 ) N ;
    - u_logic_1 sg13g2_inv_1 + PLACED ( 30000 15000 ) N ;
    - spare_0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 25000 15000 ) N ;
    - spare_0_inv_1_1 sg13g2_inv_1 + PLACED ( 27000 15000 ) N ;
    - spare_0_tielo_1 sg13g2_tielo + PLACED ( 29000 15000 ) N ;
END COMPONENTS
NETS 5 ;
    - a ( PIN a ) ( u_logic_0 A ) ;
    - b ( PIN b ) ( u_logic_0 B ) ;
    - n0 ( u_logic_0 Y ) ( u_logic_1 A ) ;
    - y ( u_logic_1 Y ) ( PIN y ) ;
    - spare_tie_0 ( spare_0_tielo_1 L_LO ) ( spare_0_nand2_1_0 A ) ( spare_0_nand2_1_0 B ) ( spare_0_inv_1_1 A ) ;
END NETS
END DESIGN
