VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27000 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - spare_c00_sdfh SDFHx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - spare_c01_sdfh SDFHx1_ASAP7_75t_L + PLACED ( 12096 0 ) N ;
    - spare_c01_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 14040 0 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_L + PLACED ( 14580 0 ) N ;
    - spare_c01_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 15120 0 ) N ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 18000 270 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 10000 0 ) ( 10000 2700 ) ;
END SPECIALNETS
NETS 3 ;
    - spare_c00_lo ( spare_c00_tielo L ) ( spare_c00_sdfh CLK ) ( spare_c00_sdfh D ) ( spare_c00_sdfh SE ) ( spare_c00_sdfh SI ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B ) + USE SIGNAL ;
    - spare_c01_lo ( spare_c01_tielo L ) ( spare_c01_sdfh CLK ) ( spare_c01_sdfh D ) ( spare_c01_sdfh SE ) ( spare_c01_sdfh SI ) ( spare_c01_nand2 A ) ( spare_c01_nand2 B ) + USE SIGNAL ;
    - n1 ( u_logic Y ) + USE SIGNAL ;
END NETS
END DESIGN
