VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dwe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 32 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1054 1080 ) N ;
    - cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 1108 1080 ) N ;
    - cell_3 SDFHx1_ASAP7_75t_SL + PLACED ( 1162 1080 ) N ;
    - cell_4 AO21x1_ASAP7_75t_SL + PLACED ( 1216 1080 ) N ;
    - cell_5 INVx1_ASAP7_75t_SL + PLACED ( 1270 1080 ) N ;
    - cell_6 NAND2xp5_ASAP7_75t_SL + PLACED ( 1324 1080 ) N ;
    - cell_7 BUFx2_ASAP7_75t_SL + PLACED ( 1378 1080 ) N ;
    - cell_8 SDFHx1_ASAP7_75t_SL + PLACED ( 1432 1080 ) N ;
    - cell_9 AO21x1_ASAP7_75t_SL + PLACED ( 1486 1080 ) N ;
    - cell_10 INVx1_ASAP7_75t_L + PLACED ( 1540 1080 ) N ;
    - cell_11 NAND2xp5_ASAP7_75t_L + PLACED ( 1594 1080 ) N ;
    - cell_12 BUFx2_ASAP7_75t_L + PLACED ( 1648 1080 ) N ;
    - cell_13 SDFHx1_ASAP7_75t_L + PLACED ( 1702 1080 ) N ;
    - cell_14 AO21x1_ASAP7_75t_L + PLACED ( 1756 1080 ) N ;
    - cell_15 INVx1_ASAP7_75t_L + PLACED ( 1810 1080 ) N ;
    - cell_16 NAND2xp5_ASAP7_75t_L + PLACED ( 1864 1080 ) N ;
    - cell_17 BUFx2_ASAP7_75t_L + PLACED ( 1918 1080 ) N ;
    - cell_18 SDFHx1_ASAP7_75t_L + PLACED ( 1972 1080 ) N ;
    - cell_19 AO21x1_ASAP7_75t_L + PLACED ( 2026 1080 ) N ;
    - cell_20 INVx1_ASAP7_75t_R + PLACED ( 2080 1080 ) N ;
    - cell_21 NAND2xp5_ASAP7_75t_R + PLACED ( 2134 1080 ) N ;
    - cell_22 BUFx2_ASAP7_75t_R + PLACED ( 2188 1080 ) N ;
    - cell_23 SDFHx1_ASAP7_75t_R + PLACED ( 2242 1080 ) N ;
    - cell_24 AO21x1_ASAP7_75t_R + PLACED ( 2296 1080 ) N ;
    - cell_25 INVx1_ASAP7_75t_R + PLACED ( 2350 1080 ) N ;
    - cell_26 NAND2xp5_ASAP7_75t_R + PLACED ( 2404 1080 ) N ;
    - cell_27 BUFx2_ASAP7_75t_R + PLACED ( 2458 1080 ) N ;
    - cell_28 SDFHx1_ASAP7_75t_R + PLACED ( 2512 1080 ) N ;
    - cell_29 AO21x1_ASAP7_75t_R + PLACED ( 2566 1080 ) N ;
    - cell_30 fakeram_256x64 + PLACED ( 2620 1080 ) N ;
    - cell_31 TAPCELL_ASAP7_75t_R + PLACED ( 2674 1080 ) N ;
END COMPONENTS
END DESIGN
