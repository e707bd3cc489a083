# ==============================================================================
# ckb_lane_bad_floorplan.def   Placed lane with known floorplan faults
# ==============================================================================
# Written by hand for scripts/check_floorplan.py, which must fail it on:
#   pin_side           clk on the east edge, on M4
#   macro_orientation  bank2 upright, where the east pair wants it mirrored
#   scan_chain         chain 1 stops at flop2, whose QN drives nothing, and
#                      chain 3 breaks at gate0, an AND gate, after flop4
# Chain 0 links flop0 to flop1 through inverter0, a clock inverter, and
# must be followed without a fault.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ckb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101088 86400 ) ;
ROW ROW_0 asap7sc7p5t 2160 46170 FS DO 1792 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 46440 N DO 1792 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 86130 FS DO 1792 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - bank0 fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - bank1 fakeram_256x64 + FIXED ( 26784 2160 ) N ;
    - table fakeram7_256x32 + FIXED ( 44928 2160 ) N ;
    - bank2 fakeram_256x64 + FIXED ( 57456 2160 ) N ;
    - bank3 fakeram_256x64 + FIXED ( 82080 2160 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 10044 60210 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 20034 60210 ) N ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 35046 60210 ) N ;
    - flop3 SDFHx1_ASAP7_75t_L + PLACED ( 60048 60210 ) N ;
    - flop4 SDFHx1_ASAP7_75t_L + PLACED ( 85050 60210 ) N ;
    - buffer0 BUFx2_ASAP7_75t_L + PLACED ( 12042 62100 ) N ;
    - inverter0 CKINVDCx5p33_ASAP7_75t_L + PLACED ( 15012 62100 ) N ;
    - gate0 AND2x2_ASAP7_75t_L + PLACED ( 87048 62100 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 101046 40008 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 8028 86358 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 20028 86358 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 32028 86358 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 44028 86358 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 56028 86358 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 68028 86358 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 80028 86358 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 92028 86358 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( buffer0 A ) + USE SIGNAL ;
    - scan_buffered ( buffer0 Y ) ( flop0 SI ) + USE SIGNAL ;
    - q0 ( flop0 QN ) ( inverter0 A ) + USE SIGNAL ;
    - q0_inverted ( inverter0 Y ) ( flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop3 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop3 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop4 SI ) + USE SIGNAL ;
    - q4 ( flop4 QN ) ( gate0 A ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( gate0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
