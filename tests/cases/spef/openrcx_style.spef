*SPEF "ieee 1481-1999"
*DESIGN "style"
*DATE "11:11:11 Fri 11 11, 1111"
*VENDOR "teco tests"
*PROGRAM "hand written"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clk
*2 resp\[6\]
*3 ctrl\.state\[1\]
*4 n_b
*10 _410_
*11 _411_
*12 _412_
*13 _413_

*PORTS
*1 I
*2 O

*D_NET *3 0.0031
*CONN
*I *11:A I *D INVx1_ASAP7_75t_R
*I *12:B I *D NAND2x1_ASAP7_75t_R
*I *10:Y O *D BUFx2_ASAP7_75t_R
*CAP
1 *11:A 0
2 *12:B 0
3 *10:Y 0.0005
4 *3:4 0.0004
5 *3:2 0.0006
6 *3:1 0.001
7 *3:1 *4:3 0.0002
8 resp\[6\] *3:2 0.0001
9 *4:2 *3:4 0.0003
10 *3:4 *4:5 0
*RES
1 *10:Y *3:1 100 
2 *3:1 *3:2 200 
3 *3:2 *11:A 50 
4 *3:1 *3:4 300 
5 *3:4 *12:B 50 
*END

*D_NET *4 0.0012
*CONN
*I *13:A I *D INVx1_ASAP7_75t_R
*I *12:Y O *D NAND2x1_ASAP7_75t_R
*CAP
1 *13:A 0
2 *12:Y 0.0002
3 *4:2 0.0002
4 *4:3 0.0001
5 *4:5 0.0002
6 *3:1 *4:3 0.0002
7 *4:2 *3:4 0.0003
8 *4:5 *3:4 0
*RES
1 *12:Y *4:2 100 
2 *4:2 *4:3 100 
3 *4:3 *4:5 100 
4 *4:5 *13:A 10 
*END
