VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30360 21760 ) ;
ROW ROW_0 unithd 1380 2720 N DO 60 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 1380 5440 FS DO 60 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 1380 8160 N DO 60 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 1380 10880 FS DO 60 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 1380 13600 N DO 60 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 1380 16320 FS DO 60 BY 1 STEP 460 0 ;
COMPONENTS 27 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 1380 2720 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 1840 2720 ) N ;
    - data_reg0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 2300 2720 ) N ;
    - data_reg1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 9660 2720 ) N ;
    - data_reg2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17020 2720 ) N ;
    - data_reg3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1380 5440 ) FS ;
    - data_reg4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 8740 5440 ) FS ;
    - data_reg5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 16100 5440 ) FS ;
    - data_reg6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1380 8160 ) N ;
    - data_reg7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 8740 8160 ) N ;
    - buffer0 sky130_fd_sc_hd__buf_4 + PLACED ( 16100 8160 ) N ;
    - buffer1 sky130_fd_sc_hd__buf_4 + PLACED ( 18860 8160 ) N ;
    - buffer2 sky130_fd_sc_hd__buf_4 + PLACED ( 21620 8160 ) N ;
    - buffer3 sky130_fd_sc_hd__buf_4 + PLACED ( 24380 8160 ) N ;
    - buffer4 sky130_fd_sc_hd__buf_4 + PLACED ( 1380 10880 ) FS ;
    - buffer5 sky130_fd_sc_hd__buf_4 + PLACED ( 4140 10880 ) FS ;
    - buffer6 sky130_fd_sc_hd__buf_4 + PLACED ( 6900 10880 ) FS ;
    - buffer7 sky130_fd_sc_hd__buf_4 + PLACED ( 9660 10880 ) FS ;
    - buffer8 sky130_fd_sc_hd__buf_4 + PLACED ( 12420 10880 ) FS ;
    - buffer9 sky130_fd_sc_hd__buf_4 + PLACED ( 15180 10880 ) FS ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 17940 10880 ) FS ;
    - extra_reg0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21620 10880 ) FS ;
    - extra_reg1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1380 13600 ) N ;
    - extra_reg2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 8740 13600 ) N ;
    - extra_reg3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 16100 13600 ) N ;
    - extra_reg4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1380 16320 ) FS ;
    - extra_reg5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 8740 16320 ) FS ;
END COMPONENTS
END DESIGN
