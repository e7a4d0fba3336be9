VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
ROW ROW_1 CoreSite 20160 22680 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_acc.u_sum_s0_g0_even.u_mem RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 100000 20000 ) FS ;
    - u_cut.beat_reg sg13g2_sdfrbp_1 + PLACED ( 300000 405000 ) N ;
END COMPONENTS
PINS 3 ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 500000 800000 ) S ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 600000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -4000 -5000 ) ( 4000 5000 )
        + FIXED ( 500000 795000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 500000 0 ) ( 500000 800000 ) ;
END SPECIALNETS
NETS 2 ;
    - pix_valid ( PIN pix_valid ) ( u_cut.beat_reg D ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( u_cut.beat_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
