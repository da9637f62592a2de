VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phasmid_dtu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2060000 2060000 ) ;
ROW ROW_0 unithd 15180 16320 N DO 4445 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 15180 2040960 FS DO 4445 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - u_bunch_counters.u_bunch_ram_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 15180 18960 ) FS ;
    - u_decision.accept sky130_fd_sc_hd__sdfrtp_1 ;
    - u_decision.veto sky130_fd_sc_hd__sdfrtp_1 ;
END COMPONENTS
END DESIGN
