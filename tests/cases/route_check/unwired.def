VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_first sg13g2_inv_1 + PLACED ( 2000 3780 ) N ;
    - u_second sg13g2_inv_1 + PLACED ( 8000 3780 ) N ;
    - u_third sg13g2_inv_1 + PLACED ( 14000 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - data_in ( PIN data_in ) ( u_first A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 5000 ) ( 2200 * ) ;
    - first_out ( u_first Y ) ( u_second A ) + USE SIGNAL
      + ROUTED Metal2 ( 2600 5000 ) ( 8200 * )
      NEW Metal1 ( 8200 5000 ) Via1_XY ;
    - second_out ( u_second Y )
      ( u_third A ) + USE SIGNAL ;
    - third_out ( u_third Y ) + USE SIGNAL ;
END NETS
END DESIGN
