VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phasmid_dtu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3101580 2067720 ) ;
ROW ROW_0 unithd 15180 16320 N DO 6676 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 15180 2048320 FS DO 6676 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_bunch_counters.u_bunch_ram_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 15180 18960 ) FS ;
    - u_bunch_counters.u_bunch_ram_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 718280 18960 ) FS ;
    - u_bunch_counters.u_bunch_ram_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1659940 18960 ) FS ;
    - u_bunch_counters.u_bunch_ram_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2403040 18960 ) FS ;
    - u_bunch_counters.u_bunch_ram_4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 15180 1633560 ) FN ;
    - u_bunch_counters.u_bunch_ram_5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1659940 1633560 ) N ;
    - u_bunch_counters.u_bunch_ram_6.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2403040 1633560 ) N ;
    - u_window_rules.u_history_ram_0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1550660 812140 ) N ;
    - u_window_rules.u_history_ram_1.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2065960 810140 ) N ;
END COMPONENTS
PINS 3 ;
    - item_data[0] + NET item_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1000000 2067580 ) N ;
    - after_veto_data[0] + NET after_veto_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 3100780 1000000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1500000 140 ) N ;
END PINS
END DESIGN
