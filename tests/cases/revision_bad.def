VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
COMPONENTS 11 ;
    - u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 0 0 ) N ;
    - u_logic_0 sg13g2_nand2_1 + PLACED ( 200000 150000 ) N ;
    - u_logic_1 sg13g2_nor2_1 + PLACED ( 550000 280000 ) N ;
    - spare_0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 250000 150000 ) N ;
    - spare_0_inv_1_1 sg13g2_inv_1 + PLACED ( 252000 150000 ) N ;
    - spare_0_tielo_1 sg13g2_tielo + PLACED ( 254000 150000 ) N ;
    - spare_1_nand2_1_0 sg13g2_nand2_1 + PLACED ( 480000 220000 ) N ;
    - spare_1_inv_1_1 sg13g2_inv_1 + PLACED ( 482000 220000 ) N ;
    - spare_1_tielo_1 sg13g2_tielo + PLACED ( 484000 220000 ) N ;
    - u_regs.u_revision.g_bit\[0\].u_high sg13g2_tiehi + PLACED ( 202000 150000 ) N ;
    - u_regs.u_revision.g_bit\[0\].u_low sg13g2_tielo + PLACED ( 240000 150000 ) N ;
END COMPONENTS
NETS 2 ;
    - id_0 ( u_regs.u_revision.g_bit\[0\].u_high L_HI ) ( u_logic_0 A ) + USE SIGNAL ;
    - id_0_open ( u_regs.u_revision.g_bit\[0\].u_low L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
