VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN molonglo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 213408 110160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3872 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 107730 FS DO 3872 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_line_stager.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) N ;
- u_line_stager.g_bank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 30672 2160 ) N ;
- u_out_fifo.g_bank\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 183528 74400 ) FN ;
- u_out_fifo.g_bank\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 200000 74400 ) N ;
- u_out_fifo.g_bank\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 183528 2160 ) FN ;
- u_out_fifo.g_bank\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 202888 2160 ) N ;
END COMPONENTS
PINS 4 ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 60012 110040 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 213288 50028 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 40012 110040 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M6 ( -800 -800 ) ( 800 800 ) + FIXED ( 100000 55000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
- in_valid ( PIN in_valid ) ;
- out_valid ( PIN out_valid ) ;
- clk ( PIN clk ) ;
END NETS
END DESIGN
