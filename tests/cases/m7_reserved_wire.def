# Wire on a reserved M7 track case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 6000 ) ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 93 STEP 64 LAYER M7 ;
TRACKS X 60 DO 208 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 93 STEP 64 LAYER M6 ;
NETS 4 ;
    - beside_reserved
      + ROUTED M7 ( 80 500 ) ( * 5500 ) ;
    - planted_on_reserved
      + ROUTED M7 ( 208 500 ) ( * 5500 ) ;
    - via_on_reserved
      + ROUTED M6 ( 300 3008 ) ( 400 * ) VIA67 ;
    - patch_on_reserved
      + ROUTED M7 ( 720 500 ) ( * 1500 ) NEW M7 ( 720 1500 ) RECT ( -16 0 48 54 ) ;
END NETS
END DESIGN
