VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8640 ) ;

COMPONENTS 50 ;
    - u_logic_0_0 NAND2xp5_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_logic_0_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2484 0 ) N ;
    - u_logic_0_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4428 0 ) N ;
    - u_logic_0_3 NAND2xp5_ASAP7_75t_R + PLACED ( 6372 0 ) N ;
    - u_logic_0_4 NAND2xp5_ASAP7_75t_R + PLACED ( 8316 0 ) N ;
    - u_logic_1_0 NAND2xp5_ASAP7_75t_R + PLACED ( 540 1080 ) FS ;
    - u_logic_1_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2484 1080 ) FS ;
    - u_logic_1_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4428 1080 ) FS ;
    - u_logic_1_3 NAND2xp5_ASAP7_75t_R + PLACED ( 6372 1080 ) FS ;
    - u_logic_1_4 NAND2xp5_ASAP7_75t_R + PLACED ( 8316 1080 ) FS ;
    - u_logic_2_0 NAND2xp5_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
    - u_logic_2_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2484 2160 ) N ;
    - u_logic_2_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4428 2160 ) N ;
    - u_logic_2_3 NAND2xp5_ASAP7_75t_R + PLACED ( 6372 2160 ) N ;
    - u_logic_2_4 NAND2xp5_ASAP7_75t_R + PLACED ( 8316 2160 ) N ;
    - u_logic_3_0 NAND2xp5_ASAP7_75t_R + PLACED ( 540 3240 ) FS ;
    - u_logic_3_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2484 3240 ) FS ;
    - u_logic_3_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4428 3240 ) FS ;
    - u_logic_3_3 NAND2xp5_ASAP7_75t_R + PLACED ( 6372 3240 ) FS ;
    - u_logic_3_4 NAND2xp5_ASAP7_75t_R + PLACED ( 8316 3240 ) FS ;
    - u_logic_4_0 NAND2xp5_ASAP7_75t_R + PLACED ( 540 4320 ) N ;
    - u_logic_4_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2484 4320 ) N ;
    - u_logic_4_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4428 4320 ) N ;
    - u_logic_4_3 NAND2xp5_ASAP7_75t_R + PLACED ( 6372 4320 ) N ;
    - u_logic_4_4 NAND2xp5_ASAP7_75t_R + PLACED ( 8316 4320 ) N ;
    - u_logic_5_0 NAND2xp5_ASAP7_75t_R + PLACED ( 540 5400 ) FS ;
    - u_logic_5_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2484 5400 ) FS ;
    - u_logic_5_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4428 5400 ) FS ;
    - u_logic_5_3 NAND2xp5_ASAP7_75t_R + PLACED ( 6372 5400 ) FS ;
    - u_logic_5_4 NAND2xp5_ASAP7_75t_R + PLACED ( 8316 5400 ) FS ;
    - u_logic_6_0 NAND2xp5_ASAP7_75t_R + PLACED ( 540 6480 ) N ;
    - u_logic_6_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2484 6480 ) N ;
    - u_logic_6_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4428 6480 ) N ;
    - u_logic_6_3 NAND2xp5_ASAP7_75t_R + PLACED ( 6372 6480 ) N ;
    - u_logic_6_4 NAND2xp5_ASAP7_75t_R + PLACED ( 8316 6480 ) N ;
    - u_logic_7_0 NAND2xp5_ASAP7_75t_R + PLACED ( 540 7560 ) FS ;
    - u_logic_7_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2484 7560 ) FS ;
    - u_logic_7_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4428 7560 ) FS ;
    - u_logic_7_3 NAND2xp5_ASAP7_75t_R + PLACED ( 6372 7560 ) FS ;
    - u_logic_7_4 NAND2xp5_ASAP7_75t_R + PLACED ( 8316 7560 ) FS ;
    - count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + PLACED ( 10584 0 ) N ;
    - FILLER_1_0 FILLERxp5_ASAP7_75t_R + PLACED ( 10584 1080 ) N ;
    - FILLER_2_0 FILLERxp5_ASAP7_75t_R + PLACED ( 10584 2160 ) N ;
    - FILLER_3_0 FILLERxp5_ASAP7_75t_R + PLACED ( 10584 3240 ) N ;
    - FILLER_4_0 FILLERxp5_ASAP7_75t_R + PLACED ( 10584 4320 ) N ;
    - FILLER_5_0 FILLERxp5_ASAP7_75t_R + PLACED ( 10584 5400 ) N ;
    - FILLER_6_0 FILLERxp5_ASAP7_75t_R + PLACED ( 10584 6480 ) N ;
    - FILLER_7_0 FILLERxp5_ASAP7_75t_R + PLACED ( 10584 7560 ) N ;
END COMPONENTS
END DESIGN
