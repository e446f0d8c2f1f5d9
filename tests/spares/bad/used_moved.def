VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45000 45000 ) ;
COMPONENTS 19 ;
    - _10_ INVx1_ASAP7_75t_R + PLACED ( 3240 4320 ) N ;
    - _11_ TIELOx1_ASAP7_75t_R + PLACED ( 20520 6750 ) FS ;
    - _12_ NAND2x1_ASAP7_75t_R + PLACED ( 21060 6750 ) FS ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 8640 8100 ) N ;
    - spare_00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 5562 8100 ) N ;
    - spare_00_inv_1 INVx2_ASAP7_75t_R + FIXED ( 5724 8100 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 6102 8100 ) N ;
    - spare_00_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 5400 8100 ) N ;
    - spare_00_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 5940 8100 ) N ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 31266 8370 ) FS ;
    - spare_01_inv_0 INVx1_ASAP7_75t_R + FIXED ( 30402 8370 ) FS ;
    - spare_01_inv_1 INVx2_ASAP7_75t_R + FIXED ( 30564 8370 ) FS ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 30942 8370 ) FS ;
    - spare_01_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 30240 8370 ) FS ;
    - spare_01_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 30780 8370 ) FS ;
    - u_control.busy_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 12960 ) N ;
    - u_control.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - u_data.hold_latch DHLx1_ASAP7_75t_R + PLACED ( 34560 12960 ) N ;
    - u_data.word_reg SDFHx1_ASAP7_75t_R + PLACED ( 30240 4320 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 17 ;
    - clk ( PIN clk ) ( spare_00_flop_0 CLK ) ( u_data.word_reg CLK ) ( u_data.hold_latch CLK ) ( u_control.state_reg CLK ) ( u_control.busy_reg CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( _10_ A ) + USE SIGNAL ;
    - n1 ( u_control.state_reg D ) ( _10_ Y ) + USE SIGNAL ;
    - n2 ( u_data.word_reg SI ) ( u_control.state_reg QN ) ( u_control.busy_reg D ) + USE SIGNAL ;
    - n3 ( u_data.word_reg D ) ( u_control.busy_reg QN ) ( spare_01_nand2_0 B ) + USE SIGNAL ;
    - n4 ( u_data.word_reg QN ) ( _12_ A ) ( spare_00_flop_0 D ) ( spare_00_flop_0 SI ) + USE SIGNAL ;
    - n6 ( spare_00_flop_0 QN ) ( spare_01_nand2_0 A ) + USE SIGNAL ;
    - n7 ( spare_01_nand2_0 Y ) ( u_data.hold_latch D ) + USE SIGNAL ;
    - n5 ( _12_ B ) ( _11_ L ) + USE SIGNAL ;
    - q ( PIN q ) ( u_data.hold_latch Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_data.word_reg SE ) ( u_control.state_reg SE ) ( spare_00_flop_0 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_control.state_reg SI ) + USE SIGNAL ;
    - spare_00_zero_0 ( spare_00_tie_0 L ) ( spare_00_inv_1 A ) ( spare_00_inv_0 A ) + USE SIGNAL ;
    - spare_00_zero_1 ( spare_00_tie_1 L ) ( spare_00_nand2_0 B ) ( spare_00_nand2_0 A ) + USE SIGNAL ;
    - spare_01_zero_0 ( spare_01_tie_0 L ) ( spare_01_inv_1 A ) ( spare_01_inv_0 A ) + USE SIGNAL ;
    - spare_01_zero_1 ( spare_01_tie_1 L ) ( spare_01_flop_0 SI ) ( spare_01_flop_0 SE ) ( spare_01_flop_0 D ) ( spare_01_flop_0 CLK ) + USE SIGNAL ;
    - z ( PIN z ) ( _12_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
