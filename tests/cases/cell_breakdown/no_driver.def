VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 20 ;
    - u_a.ff1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_a.ff2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_a.ff3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_b.ff4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - _5_ NAND2xp5_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - _6_ BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_eng kwle_engine + FIXED ( 10000 10000 ) N ;
    - u_rf fakeregfile_64x64 + FIXED ( 20000 2000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 540 3240 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 3240 ) N ;
    - rebuffer2 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 3240 ) N ;
    - rebuffer3 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3780 3240 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 540 4320 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 4320 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 4320 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3780 4320 ) N ;
    - hold5 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 540 5400 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 5400 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 5400 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3780 5400 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 20 ;
    - clk ( PIN clk ) ( u_a.ff1 CLK ) ( u_a.ff2 CLK ) ( u_a.ff3 CLK ) ( u_b.ff4 CLK ) ( u_eng clk ) ( u_rf rclk )
      ( u_rf wclk ) + USE SIGNAL ;
    - din ( PIN din ) ( input1 A ) + USE SIGNAL ;
    - n_in1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - n_h1 ( hold1 Y ) ( u_a.ff1 D ) + USE SIGNAL ;
    - n_q1 ( u_a.ff1 QN ) ( rebuffer1 A ) ( _5_ A ) + USE SIGNAL ;
    - n_rb1 ( rebuffer1 Y ) ( hold2 A ) + USE SIGNAL ;
    - n_h2 ( hold2 Y ) ( u_a.ff2 D ) + USE SIGNAL ;
    - n_q2 ( u_a.ff2 QN ) ( _5_ B ) ( _6_ A ) + USE SIGNAL ;
    - n_l ( _5_ Y ) ( hold3 A ) + USE SIGNAL ;
    - n_h3 ( hold3 Y ) ( u_a.ff3 D ) + USE SIGNAL ;
    - n_b ( _6_ Y ) ( hold4 A ) + USE SIGNAL ;
    - n_h4 ( hold4 Y ) ( u_rf wdata_in[0] ) + USE SIGNAL ;
    - n_e ( rebuffer2 A ) + USE SIGNAL ;
    - n_r2 ( rebuffer2 Y ) ( rebuffer3 A ) + USE SIGNAL ;
    - n_r3 ( rebuffer3 Y ) ( hold5 A ) + USE SIGNAL ;
    - n_h5 ( hold5 Y ) ( u_b.ff4 D ) + USE SIGNAL ;
    - n_m ( u_rf rdata_out[0] ) ( hold6 A ) + USE SIGNAL ;
    - dout ( hold6 Y ) ( PIN dout ) + USE SIGNAL ;
    - n_q3 ( u_a.ff3 QN ) ( hold7 A ) + USE SIGNAL ;
    - n_h7 ( hold7 Y ) ( u_eng din ) + USE SIGNAL ;
END NETS
END DESIGN
