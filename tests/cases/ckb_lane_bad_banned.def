# ==============================================================================
# ckb_lane_bad_banned.def   Placed lane piece holding banned cells
# ==============================================================================
# Written by hand for scripts/banned_cells.py: of the six cells, one OAI22x1
# (LVT) and one SDFHx1 (SLVT) are banned by the kit update, so the count is
# two. The tap and the LVT scan flip-flop are allowed.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ckb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12690 4320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 155 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 2268 2160 ) N ;
    - flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 3618 2160 ) N ;
    - logic0 OAI22x1_ASAP7_75t_L + PLACED ( 4968 2160 ) N ;
    - logic1 OA22x2_ASAP7_75t_L + PLACED ( 5994 2160 ) N ;
    - logic2 INVx1_ASAP7_75t_L + PLACED ( 7020 2160 ) N ;
END COMPONENTS
END DESIGN
