VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45000 45000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 813 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 44010 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 27540 44010 FS DO 313 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - _10_ INVx1_ASAP7_75t_R + PLACED ( 3240 4320 ) N ;
    - _11_ TIELOx1_ASAP7_75t_R + PLACED ( 20520 6750 ) FS ;
    - _12_ NAND2x1_ASAP7_75t_R + PLACED ( 21060 6750 ) FS ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 6426 8100 ) N ;
    - spare_00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 5562 8100 ) N ;
    - spare_00_inv_1 INVx2_ASAP7_75t_R + FIXED ( 5724 8100 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 6102 8100 ) N ;
    - spare_00_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 5400 8100 ) N ;
    - spare_00_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 5940 8100 ) N ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 29106 27000 ) N ;
    - spare_01_inv_0 INVx1_ASAP7_75t_R + FIXED ( 28242 27000 ) N ;
    - spare_01_inv_1 INVx2_ASAP7_75t_R + FIXED ( 28404 27000 ) N ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 28782 27000 ) N ;
    - spare_01_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 28080 27000 ) N ;
    - spare_01_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 28620 27000 ) N ;
    - u_control.busy_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 12960 ) N ;
    - u_control.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - u_data.hold_latch DHLx1_ASAP7_75t_R + PLACED ( 27540 30240 ) N ;
    - u_data.word_reg SDFHx1_ASAP7_75t_R + PLACED ( 12960 4320 ) N ;
    - u_table fakeregfile_128x64 + FIXED ( 18000 10680 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( u_data.word_reg CLK ) ( u_data.hold_latch CLK ) ( u_control.state_reg CLK ) ( u_control.busy_reg CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( _10_ A ) + USE SIGNAL ;
    - n1 ( u_control.state_reg D ) ( _10_ Y ) + USE SIGNAL ;
    - n2 ( u_data.word_reg SI ) ( u_control.state_reg QN ) ( u_control.busy_reg D ) + USE SIGNAL ;
    - n3 ( u_data.word_reg D ) ( u_control.busy_reg QN ) + USE SIGNAL ;
    - n4 ( u_data.word_reg QN ) ( u_data.hold_latch D ) ( _12_ A ) + USE SIGNAL ;
    - n5 ( _12_ B ) ( _11_ L ) + USE SIGNAL ;
    - q ( PIN q ) ( u_data.hold_latch Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_data.word_reg SE ) ( u_control.state_reg SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_control.state_reg SI ) + USE SIGNAL ;
    - spare_00_zero_0 ( spare_00_tie_0 L ) ( spare_00_inv_1 A ) ( spare_00_inv_0 A ) + USE SIGNAL ;
    - spare_00_zero_1 ( spare_00_tie_1 L ) ( spare_00_nand2_0 B ) ( spare_00_nand2_0 A ) ( spare_00_flop_0 SI ) ( spare_00_flop_0 SE ) ( spare_00_flop_0 D ) ( spare_00_flop_0 CLK ) + USE SIGNAL ;
    - spare_01_zero_0 ( spare_01_tie_0 L ) ( spare_01_inv_1 A ) ( spare_01_inv_0 A ) + USE SIGNAL ;
    - spare_01_zero_1 ( spare_01_tie_1 L ) ( spare_01_nand2_0 B ) ( spare_01_nand2_0 A ) ( spare_01_flop_0 SI ) ( spare_01_flop_0 SE ) ( spare_01_flop_0 D ) ( spare_01_flop_0 CLK ) + USE SIGNAL ;
    - z ( PIN z ) ( _12_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
