VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 630342 180090 ) ;
COMPONENTS 2 ;
    - u_sched0.u_ram.u_ram fakeram_256x128 + FIXED ( 75708 81144 ) FS ;
    - u_hist0.u_ram.u_ram fakeram_256x128 + FIXED ( 92428 81144 ) E ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
