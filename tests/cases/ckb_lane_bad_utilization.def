# ==============================================================================
# ckb_lane_bad_utilization.def   Placed lane far above its utilization band
# ==============================================================================
# For scripts/utilization.py: two rows over the table macro hold 4.08 um2 of
# taps and logic in 5.94 um2 of free core, 68.7 %, above the 54 % ceiling.
# The fill and decap cells (0.49 um2) are not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ckb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12690 46980 ) ;
ROW ROW_0 asap7sc7p5t 2160 44280 N DO 155 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 44550 FS DO 155 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - table fakeram7_256x32 + FIXED ( 2160 2160 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 44280 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 2268 44280 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 3618 44280 ) N ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 4968 44280 ) N ;
    - flop3 SDFHx1_ASAP7_75t_L + PLACED ( 6318 44280 ) N ;
    - flop4 SDFHx1_ASAP7_75t_L + PLACED ( 7668 44280 ) N ;
    - clkbuf0 BUFx12f_ASAP7_75t_L + PLACED ( 9018 44280 ) N ;
    - fill0 FILLER_ASAP7_75t_L + PLACED ( 9990 44280 ) N ;
    - fill1 FILLER_ASAP7_75t_L + PLACED ( 10098 44280 ) N ;
    - decap0 DECAPx2_ASAP7_75t_L + PLACED ( 10206 44280 ) N ;
    - tap1 TAPCELL_ASAP7_75t_L + FIXED ( 2160 44550 ) FS ;
    - flop5 SDFHx1_ASAP7_75t_L + PLACED ( 2268 44550 ) FS ;
    - flop6 SDFHx1_ASAP7_75t_L + PLACED ( 3618 44550 ) FS ;
    - flop7 SDFHx1_ASAP7_75t_L + PLACED ( 4968 44550 ) FS ;
    - flop8 SDFHx1_ASAP7_75t_L + PLACED ( 6318 44550 ) FS ;
    - flop9 SDFHx1_ASAP7_75t_L + PLACED ( 7668 44550 ) FS ;
    - logic0 AO32x1_ASAP7_75t_L + PLACED ( 9018 44550 ) FS ;
    - decap1 DECAPx4_ASAP7_75t_L + PLACED ( 9450 44550 ) FS ;
    - decap2 DECAPx4_ASAP7_75t_L + PLACED ( 9990 44550 ) FS ;
END COMPONENTS
END DESIGN
