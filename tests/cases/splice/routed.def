# Hand-written DEF pair for the tests of def_splice.py (make splice-rejects)
# bad_moved.def and bad_rerouted.def are copies of it with one fault each
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - via_a
      + RECT Metal1 ( -100 -100 ) ( 100 100 )
      + RECT Via1 ( -50 -50 ) ( 50 50 )
      + RECT Metal2 ( -100 -100 ) ( 100 100 ) ;
END VIAS
COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 1000 1000 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 3000 1000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - held ( u1 A ) ( u2 Y )
      + ROUTED Metal2 200 ( 1100 1200 ) ( 3100 * ) ;
END SPECIALNETS
NETS 1 ;
    - changed ( u1 Y ) ( u2 A )
      + ROUTED Metal3 ( 1200 1500 ) ( 3200 * ) ;
END NETS
END DESIGN
