VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 130 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 540 1350 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_SL + FIXED ( 648 810 ) FS ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_SL + FIXED ( 972 810 ) FS ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 1134 810 ) FS ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 1296 810 ) FS ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 2700 1080 ) N ;
    - spare_c01_inv_0 INVx1_ASAP7_75t_R + FIXED ( 3024 1080 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 3186 1080 ) N ;
    - spare_c01_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 3348 1080 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + PLACED ( 648 540 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_R + PLACED ( 756 540 ) N ;
    - FILLER_0_6 FILLER_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - FILLER_0_8 FILLER_ASAP7_75t_R + PLACED ( 972 540 ) N ;
    - FILLER_0_10 FILLER_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - FILLER_0_12 FILLER_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - FILLER_0_14 FILLER_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
    - FILLER_0_16 FILLER_ASAP7_75t_R + PLACED ( 1404 540 ) N ;
    - FILLER_0_18 FILLER_ASAP7_75t_R + PLACED ( 1512 540 ) N ;
    - FILLER_0_20 FILLER_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - FILLER_0_22 FILLER_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
    - FILLER_0_24 FILLER_ASAP7_75t_R + PLACED ( 1836 540 ) N ;
    - FILLER_0_26 FILLER_ASAP7_75t_R + PLACED ( 1944 540 ) N ;
    - FILLER_0_28 FILLER_ASAP7_75t_R + PLACED ( 2052 540 ) N ;
    - FILLER_0_37 FILLER_ASAP7_75t_R + PLACED ( 2538 540 ) N ;
    - FILLER_0_39 FILLER_ASAP7_75t_R + PLACED ( 2646 540 ) N ;
    - FILLER_0_41 FILLER_ASAP7_75t_R + PLACED ( 2754 540 ) N ;
    - FILLER_0_43 FILLER_ASAP7_75t_R + PLACED ( 2862 540 ) N ;
    - FILLER_0_45 FILLER_ASAP7_75t_R + PLACED ( 2970 540 ) N ;
    - FILLER_0_47 FILLER_ASAP7_75t_R + PLACED ( 3078 540 ) N ;
    - FILLER_0_49 FILLER_ASAP7_75t_R + PLACED ( 3186 540 ) N ;
    - FILLER_0_51 FILLER_ASAP7_75t_R + PLACED ( 3294 540 ) N ;
    - FILLER_0_53 FILLER_ASAP7_75t_R + PLACED ( 3402 540 ) N ;
    - FILLER_0_55 FILLER_ASAP7_75t_R + PLACED ( 3510 540 ) N ;
    - FILLER_0_57 FILLER_ASAP7_75t_R + PLACED ( 3618 540 ) N ;
    - FILLER_0_59 FILLER_ASAP7_75t_R + PLACED ( 3726 540 ) N ;
    - FILLER_0_61 FILLER_ASAP7_75t_R + PLACED ( 3834 540 ) N ;
    - FILLER_0_63 FILLER_ASAP7_75t_R + PLACED ( 3942 540 ) N ;
    - FILLER_0_65 FILLER_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
    - FILLER_0_67 FILLER_ASAP7_75t_R + PLACED ( 4158 540 ) N ;
    - FILLER_0_69 FILLER_ASAP7_75t_R + PLACED ( 4266 540 ) N ;
    - FILLER_0_71 FILLER_ASAP7_75t_R + PLACED ( 4374 540 ) N ;
    - FILLER_0_73 FILLER_ASAP7_75t_R + PLACED ( 4482 540 ) N ;
    - FILLER_0_75 FILLER_ASAP7_75t_R + PLACED ( 4590 540 ) N ;
    - FILLER_0_77 FILLER_ASAP7_75t_R + PLACED ( 4698 540 ) N ;
    - FILLER_0_79 FILLERxp5_ASAP7_75t_R + PLACED ( 4806 540 ) N ;
    - FILLER_1_39 FILLER_ASAP7_75t_R + PLACED ( 2646 810 ) FS ;
    - FILLER_1_41 FILLER_ASAP7_75t_R + PLACED ( 2754 810 ) FS ;
    - FILLER_1_43 FILLER_ASAP7_75t_R + PLACED ( 2862 810 ) FS ;
    - FILLER_1_45 FILLER_ASAP7_75t_R + PLACED ( 2970 810 ) FS ;
    - FILLER_1_47 FILLER_ASAP7_75t_R + PLACED ( 3078 810 ) FS ;
    - FILLER_1_49 FILLER_ASAP7_75t_R + PLACED ( 3186 810 ) FS ;
    - FILLER_1_51 FILLER_ASAP7_75t_R + PLACED ( 3294 810 ) FS ;
    - FILLER_1_53 FILLER_ASAP7_75t_R + PLACED ( 3402 810 ) FS ;
    - FILLER_1_55 FILLER_ASAP7_75t_R + PLACED ( 3510 810 ) FS ;
    - FILLER_1_57 FILLER_ASAP7_75t_R + PLACED ( 3618 810 ) FS ;
    - FILLER_1_59 FILLER_ASAP7_75t_R + PLACED ( 3726 810 ) FS ;
    - FILLER_1_61 FILLER_ASAP7_75t_R + PLACED ( 3834 810 ) FS ;
    - FILLER_1_63 FILLER_ASAP7_75t_R + PLACED ( 3942 810 ) FS ;
    - FILLER_1_65 FILLER_ASAP7_75t_R + PLACED ( 4050 810 ) FS ;
    - FILLER_1_67 FILLER_ASAP7_75t_R + PLACED ( 4158 810 ) FS ;
    - FILLER_1_69 FILLER_ASAP7_75t_R + PLACED ( 4266 810 ) FS ;
    - FILLER_1_71 FILLER_ASAP7_75t_R + PLACED ( 4374 810 ) FS ;
    - FILLER_1_73 FILLER_ASAP7_75t_R + PLACED ( 4482 810 ) FS ;
    - FILLER_1_75 FILLER_ASAP7_75t_R + PLACED ( 4590 810 ) FS ;
    - FILLER_1_77 FILLER_ASAP7_75t_R + PLACED ( 4698 810 ) FS ;
    - FILLER_1_79 FILLERxp5_ASAP7_75t_R + PLACED ( 4806 810 ) FS ;
    - FILLER_2_2 FILLER_ASAP7_75t_R + PLACED ( 648 1080 ) N ;
    - FILLER_2_4 FILLER_ASAP7_75t_R + PLACED ( 756 1080 ) N ;
    - FILLER_2_6 FILLER_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - FILLER_2_8 FILLER_ASAP7_75t_R + PLACED ( 972 1080 ) N ;
    - FILLER_2_10 FILLER_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - FILLER_2_12 FILLER_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - FILLER_2_14 FILLER_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - FILLER_2_16 FILLER_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - FILLER_2_18 FILLER_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - FILLER_2_20 FILLER_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - FILLER_2_22 FILLER_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - FILLER_2_24 FILLER_ASAP7_75t_R + PLACED ( 1836 1080 ) N ;
    - FILLER_2_26 FILLER_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - FILLER_2_28 FILLER_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
    - FILLER_2_30 FILLER_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - FILLER_2_32 FILLER_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - FILLER_2_34 FILLER_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - FILLER_2_36 FILLER_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
    - FILLER_2_38 FILLER_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - FILLER_2_77 FILLER_ASAP7_75t_R + PLACED ( 4698 1080 ) N ;
    - FILLER_2_79 FILLERxp5_ASAP7_75t_R + PLACED ( 4806 1080 ) N ;
    - FILLER_3_2 FILLER_ASAP7_75t_R + PLACED ( 648 1350 ) FS ;
    - FILLER_3_4 FILLER_ASAP7_75t_R + PLACED ( 756 1350 ) FS ;
    - FILLER_3_6 FILLER_ASAP7_75t_R + PLACED ( 864 1350 ) FS ;
    - FILLER_3_8 FILLER_ASAP7_75t_R + PLACED ( 972 1350 ) FS ;
    - FILLER_3_10 FILLER_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - FILLER_3_12 FILLER_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - FILLER_3_14 FILLER_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - FILLER_3_16 FILLER_ASAP7_75t_R + PLACED ( 1404 1350 ) FS ;
    - FILLER_3_18 FILLER_ASAP7_75t_R + PLACED ( 1512 1350 ) FS ;
    - FILLER_3_20 FILLER_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - FILLER_3_22 FILLER_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
    - FILLER_3_24 FILLER_ASAP7_75t_R + PLACED ( 1836 1350 ) FS ;
    - FILLER_3_26 FILLER_ASAP7_75t_R + PLACED ( 1944 1350 ) FS ;
    - FILLER_3_28 FILLER_ASAP7_75t_R + PLACED ( 2052 1350 ) FS ;
    - FILLER_3_30 FILLER_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - FILLER_3_32 FILLER_ASAP7_75t_R + PLACED ( 2268 1350 ) FS ;
    - FILLER_3_34 FILLER_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
    - FILLER_3_36 FILLER_ASAP7_75t_R + PLACED ( 2484 1350 ) FS ;
    - FILLER_3_38 FILLER_ASAP7_75t_R + PLACED ( 2592 1350 ) FS ;
    - FILLER_3_40 FILLER_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
    - FILLER_3_42 FILLER_ASAP7_75t_R + PLACED ( 2808 1350 ) FS ;
    - FILLER_3_44 FILLER_ASAP7_75t_R + PLACED ( 2916 1350 ) FS ;
    - FILLER_3_46 FILLER_ASAP7_75t_R + PLACED ( 3024 1350 ) FS ;
    - FILLER_3_48 FILLER_ASAP7_75t_R + PLACED ( 3132 1350 ) FS ;
    - FILLER_3_50 FILLER_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - FILLER_3_52 FILLER_ASAP7_75t_R + PLACED ( 3348 1350 ) FS ;
    - FILLER_3_54 FILLER_ASAP7_75t_R + PLACED ( 3456 1350 ) FS ;
    - FILLER_3_56 FILLER_ASAP7_75t_R + PLACED ( 3564 1350 ) FS ;
    - FILLER_3_58 FILLER_ASAP7_75t_R + PLACED ( 3672 1350 ) FS ;
    - FILLER_3_60 FILLER_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
    - FILLER_3_62 FILLER_ASAP7_75t_R + PLACED ( 3888 1350 ) FS ;
    - FILLER_3_64 FILLER_ASAP7_75t_R + PLACED ( 3996 1350 ) FS ;
    - FILLER_3_66 FILLER_ASAP7_75t_R + PLACED ( 4104 1350 ) FS ;
    - FILLER_3_68 FILLER_ASAP7_75t_R + PLACED ( 4212 1350 ) FS ;
    - FILLER_3_70 FILLER_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - FILLER_3_72 FILLER_ASAP7_75t_R + PLACED ( 4428 1350 ) FS ;
    - FILLER_3_74 FILLER_ASAP7_75t_R + PLACED ( 4536 1350 ) FS ;
    - FILLER_3_76 FILLER_ASAP7_75t_R + PLACED ( 4644 1350 ) FS ;
    - FILLER_3_78 FILLER_ASAP7_75t_R + PLACED ( 4752 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + FIXED ( 1000 150 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + FIXED ( 2000 150 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + FIXED ( 3000 150 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + FIXED ( 4000 150 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( spare_c00_flop_0 CLK ) ( spare_c01_flop_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_c00_flop_0 SE ) ( spare_c01_flop_0 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( spare_c00_flop_0 SI ) + USE SIGNAL ;
    - spare_c00_flop_0_qn ( spare_c00_flop_0 QN ) ( spare_c01_flop_0 SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( spare_c01_flop_0 QN ) + USE SIGNAL ;
    - spare_c00_tie ( spare_c00_tielo L ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_inv_0 A ) ( spare_c00_flop_0 D ) + USE SIGNAL ;
    - spare_c01_tie ( spare_c01_tielo L ) ( spare_c01_nand2_0 A ) ( spare_c01_nand2_0 B ) ( spare_c01_inv_0 A ) ( spare_c01_flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
