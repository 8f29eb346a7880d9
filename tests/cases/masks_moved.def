VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u_a sg13g2_inv_1 + PLACED ( 12000 3780 ) N ;
    - u_b sg13g2_inv_1 + PLACED ( 50000 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - n_ab ( u_a Y ) ( u_b A )
      + ROUTED Metal2 ( 11000 5000 ) ( 51000 * )
      NEW Metal2 ( 11000 5000 ) Via1_XY ;
END NETS
END DESIGN
