# ==========================================================================
# block.def              small die with two macros for the map script
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 3 ;
    - u_hist.u_bank_lo fakeregfile_64x64 + FIXED ( 5000 10000 ) N ;
    - u_dict.u_ram fakeram_256x128 + FIXED ( 30000 8000 ) FN ;
    - u_fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
END COMPONENTS
END DESIGN
