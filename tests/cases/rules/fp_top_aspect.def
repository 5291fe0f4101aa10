# Made by make_cases.py: outline 5:1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 30000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 540 16740 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 540 17010 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 540 17280 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 540 17550 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 540 17820 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 540 18090 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 540 18360 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 540 18630 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 540 18900 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 540 19170 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 540 19440 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 540 19710 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 540 19980 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 540 20250 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 540 20520 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 540 20790 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 540 21060 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 540 21330 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 540 21600 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 540 21870 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 540 22140 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 540 22410 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 540 22680 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 540 22950 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 540 23220 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 540 23490 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 540 23760 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 540 24030 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 540 24300 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 540 24570 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 540 24840 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 540 25110 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 540 25380 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 540 25650 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 540 25920 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 540 26190 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 540 26460 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 540 26730 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 540 27000 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 540 27270 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 540 27540 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 540 27810 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 540 28080 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 540 28350 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 540 28620 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 540 28890 FS DO 2750 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 540 29160 N DO 2750 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_partition_0 mde_partition + FIXED ( 4000 1000 ) FN ;
    - u_partition_1 mde_partition + FIXED ( 34000 1000 ) FN ;
    - u_partition_2 mde_partition + FIXED ( 98000 1000 ) N ;
    - u_partition_3 mde_partition + FIXED ( 128000 1000 ) N ;
    - u_top_ram rules_ram + FIXED ( 62000 5000 ) N ;
    - u_corridor BUFx2_ASAP7_75t_R + PLACED ( 29970 17010 ) N ;
    - u_clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 74952 3240 ) N ;
    - u_reg_clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 75978 3240 ) N ;
    - u_top_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 79974 2160 ) N ;
    - u_top_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 81972 2160 ) N ;
    - u_top_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 83970 2160 ) N ;
    - u_reg_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 85968 2160 ) N ;
    - u_host_pin_reset_sync.meta_n DFFASRHQNx1_ASAP7_75t_R + PLACED ( 89964 2160 ) N ;
    - u_host_pin_reset_sync.reset_n DFFASRHQNx1_ASAP7_75t_R + PLACED ( 91962 2160 ) N ;
END COMPONENTS
PINS 53 ;
    - src_valid + NET src_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + FIXED ( 80000 0 ) N ;
    - cand0_valid + NET cand0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + FIXED ( 14000 0 ) N ;
    - cand1_valid + NET cand1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + FIXED ( 44000 0 ) N ;
    - cand2_valid + NET cand2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + FIXED ( 108000 0 ) N ;
    - cand3_valid + NET cand3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + FIXED ( 138000 0 ) N ;
    - recon_valid + NET recon_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + FIXED ( 70000 30000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + FIXED ( 80000 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + FIXED ( 75000 30000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + FIXED ( 75800 30000 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 1000 ) N ;
    - rst_reg_n + NET rst_reg_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 1500 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 2000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 2500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 3000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 13500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 3500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 14000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 4000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 14500 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 4500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 15000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 5000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 15500 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 5500 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 16000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 6000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 16500 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 6500 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 17000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 7000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 17500 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 7500 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 18000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 8000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 18500 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 8500 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 19000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 9000 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 19500 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 9500 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 20000 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 10000 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 20500 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 10500 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 21000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 11000 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 21500 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 11500 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 22000 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 12000 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 22500 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 12500 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 0 23000 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 44 ;
    - clk ( PIN clk ) ( u_clock_buffer A ) ;
    - clk_tree ( u_clock_buffer Y ) ( u_partition_0 clk ) ( u_partition_1 clk ) ( u_partition_2 clk ) ( u_partition_3 clk ) ( u_top_flop0 CLK ) ( u_top_flop1 CLK ) ( u_top_flop2 CLK ) ;
    - clk_reg ( PIN clk_reg ) ( u_reg_clock_buffer A ) ;
    - clk_reg_tree ( u_reg_clock_buffer Y ) ( u_reg_flop0 CLK ) ;
    - scan_0_u_partition_0_in ( PIN scan_in[0] ) ( u_partition_0 scan_in[0] ) ;
    - scan_0_out ( u_partition_0 scan_out[0] ) ( PIN scan_out[0] ) ;
    - scan_1_u_partition_0_in ( PIN scan_in[1] ) ( u_partition_0 scan_in[1] ) ;
    - scan_1_out ( u_partition_0 scan_out[1] ) ( PIN scan_out[1] ) ;
    - scan_2_u_partition_0_in ( PIN scan_in[2] ) ( u_partition_0 scan_in[2] ) ;
    - scan_2_out ( u_partition_0 scan_out[2] ) ( PIN scan_out[2] ) ;
    - scan_3_u_partition_0_in ( PIN scan_in[3] ) ( u_partition_0 scan_in[3] ) ;
    - scan_3_out ( u_partition_0 scan_out[3] ) ( PIN scan_out[3] ) ;
    - scan_4_u_partition_1_in ( PIN scan_in[4] ) ( u_partition_1 scan_in[0] ) ;
    - scan_4_out ( u_partition_1 scan_out[0] ) ( PIN scan_out[4] ) ;
    - scan_5_u_partition_1_in ( PIN scan_in[5] ) ( u_partition_1 scan_in[1] ) ;
    - scan_5_out ( u_partition_1 scan_out[1] ) ( PIN scan_out[5] ) ;
    - scan_6_u_partition_1_in ( PIN scan_in[6] ) ( u_partition_1 scan_in[2] ) ;
    - scan_6_out ( u_partition_1 scan_out[2] ) ( PIN scan_out[6] ) ;
    - scan_7_u_partition_1_in ( PIN scan_in[7] ) ( u_partition_1 scan_in[3] ) ;
    - scan_7_out ( u_partition_1 scan_out[3] ) ( PIN scan_out[7] ) ;
    - scan_8_u_partition_2_in ( PIN scan_in[8] ) ( u_partition_2 scan_in[0] ) ;
    - scan_8_out ( u_partition_2 scan_out[0] ) ( PIN scan_out[8] ) ;
    - scan_9_u_partition_2_in ( PIN scan_in[9] ) ( u_partition_2 scan_in[1] ) ;
    - scan_9_out ( u_partition_2 scan_out[1] ) ( PIN scan_out[9] ) ;
    - scan_10_u_partition_2_in ( PIN scan_in[10] ) ( u_partition_2 scan_in[2] ) ;
    - scan_10_out ( u_partition_2 scan_out[2] ) ( PIN scan_out[10] ) ;
    - scan_11_u_partition_2_in ( PIN scan_in[11] ) ( u_partition_2 scan_in[3] ) ;
    - scan_11_out ( u_partition_2 scan_out[3] ) ( PIN scan_out[11] ) ;
    - scan_12_u_partition_3_in ( PIN scan_in[12] ) ( u_partition_3 scan_in[0] ) ;
    - scan_12_out ( u_partition_3 scan_out[0] ) ( PIN scan_out[12] ) ;
    - scan_13_u_partition_3_in ( PIN scan_in[13] ) ( u_partition_3 scan_in[1] ) ;
    - scan_13_out ( u_partition_3 scan_out[1] ) ( PIN scan_out[13] ) ;
    - scan_14_u_partition_3_in ( PIN scan_in[14] ) ( u_partition_3 scan_in[2] ) ;
    - scan_14_out ( u_partition_3 scan_out[2] ) ( PIN scan_out[14] ) ;
    - scan_15_u_partition_3_in ( PIN scan_in[15] ) ( u_partition_3 scan_in[3] ) ;
    - scan_15_out ( u_partition_3 scan_out[3] ) ( PIN scan_out[15] ) ;
    - scan_16_u_top_flop0 ( PIN scan_in[16] ) ( u_top_flop0 SI ) ;
    - scan_16_out ( u_top_flop0 QN ) ( PIN scan_out[16] ) ;
    - scan_17_u_top_flop1 ( PIN scan_in[17] ) ( u_top_flop1 SI ) ;
    - scan_17_out ( u_top_flop1 QN ) ( PIN scan_out[17] ) ;
    - scan_18_u_top_flop2 ( PIN scan_in[18] ) ( u_top_flop2 SI ) ;
    - scan_18_out ( u_top_flop2 QN ) ( PIN scan_out[18] ) ;
    - scan_19_u_reg_flop0 ( PIN scan_in[19] ) ( u_reg_flop0 SI ) ;
    - scan_19_out ( u_reg_flop0 QN ) ( PIN scan_out[19] ) ;
END NETS
END DESIGN
