VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN narrows_ame ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2500000 1562500 ) ;
ROW core_row_0 unithd 10120 10880 N DO 5391 BY 1 STEP 460 0 ;
ROW core_row_1 unithd 10120 1547680 FS DO 5391 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_mix_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 89760 ) N ;
    - u_mix_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 922760 89760 ) N ;
    - u_mix_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1776520 89760 ) FN ;
    - u_command_list.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 243340 573920 ) FN ;
    - u_coeff.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 922760 573920 ) N ;
    - u_mix_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1776520 573920 ) N ;
    - u_context0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 1128800 ) FN ;
    - u_context1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 922760 1128800 ) N ;
    - u_context2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1776520 1128800 ) W ;
END COMPONENTS
PINS 2 ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + PLACED ( 1250000 1562350 ) N ;
    - frame_strobe + NET frame_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + PLACED ( 2499000 1400000 ) N ;
END PINS
NETS 2 ;
    - irq ( PIN irq ) + USE SIGNAL ;
    - frame_strobe ( PIN frame_strobe ) + USE SIGNAL ;
END NETS
END DESIGN
