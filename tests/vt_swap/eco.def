VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ckb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 343440 263520 ) ;
COMPONENTS 4 ;
    - _063303_ OA332x1_ASAP7_75t_SL + PLACED ( 34344 153630 ) N ;
    - load_slew92451 BUFx2_ASAP7_75t_SL + PLACED ( 80946 123930 ) FS ;
    - _067068_ AO32x1_ASAP7_75t_L + PLACED ( 275076 162270 ) N ;
    - u_rotator.entry_data\[122\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 275400 162270 ) N ;
END COMPONENTS
NETS 2 ;
    - net1 ( _063303_ Y ) ( load_slew92451 A )
      + ROUTED M2 ( 34400 153700 ) ( 80900 * )
      NEW M3 ( 80900 153700 ) ( * 124000 ) ;
    - net2 ( load_slew92451 Y ) ( _067068_ A2 )
      + ROUTED M4 ( 81000 124000 ) ( 275100 * )
      NEW M5 ( 275100 124000 ) ( * 162300 ) ;
END NETS
END DESIGN
