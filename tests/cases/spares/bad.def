VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares ;
# flop_far lies 48 um from the nearest cluster, spare_00_nand2x1_0 drives a
# register that the list of used spares does not name, and the list names
# spare_01_nand2x1_0, which is still tied
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 8 ;
    - spare_00_tie TIELOx1_ASAP7_75t_L + PLACED ( 10000 10800 ) N ;
    - spare_00_nand2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 10500 10800 ) N ;
    - spare_00_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 11000 10800 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_L + PLACED ( 70000 10800 ) N ;
    - spare_01_nand2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 70500 10800 ) N ;
    - spare_01_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 71000 10800 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 30000 21600 ) N ;
    - flop_far SDFHx1_ASAP7_75t_L + PLACED ( 40000 43200 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 6 ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_nand2x1_0 A ) ( spare_00_nand2x1_0 B ) ( spare_00_sdfhx1_0 D ) ( spare_00_sdfhx1_0 SE ) ;
    - spare_01_low ( spare_01_tie L ) ( spare_01_nand2x1_0 A ) ( spare_01_nand2x1_0 B ) ( spare_01_sdfhx1_0 SE ) ;
    - spare_00_sdfhx1_0_loop ( spare_00_sdfhx1_0 QN ) ( spare_00_sdfhx1_0 SI ) ;
    - spare_01_sdfhx1_0_loop ( spare_01_sdfhx1_0 QN ) ( spare_01_sdfhx1_0 SI ) ;
    - change ( spare_00_nand2x1_0 Y ) ( flop_a D ) ;
    - change_d ( flop_a QN ) ( spare_01_sdfhx1_0 D ) ;
END NETS
END DESIGN
