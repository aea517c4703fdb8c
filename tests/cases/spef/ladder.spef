*SPEF "IEEE 1481-1998"
*DESIGN "ladder"
*DATE "none"
*VENDOR "teco tests"
*PROGRAM "hand written"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n_ladder
*2 u_drv
*3 u_load
*4 data\[3\]
*5 u_core\/u_reg
*6 in_port
*7 n_branch
*8 u_left
*9 u_right

*PORTS
*6 I

// ladder: 1 fF at the driver, 2 kohm, 3 fF, 4 kohm, 5 fF at the load
*D_NET *1 9

*CONN
*I *2:Y O *C 0.5 0.5 *L 0 *D BUFx2_ASAP7_75t_R
*I *3:A I *C 10.5 0.5 *L 0.6 *D INVx1_ASAP7_75t_R

*CAP
1 *2:Y 1
2 *1:1 2.5
3 *1:1 *4:2 0.5
4 *3:A 5

*RES
1 *2:Y *1:1 2
2 *1:1 *3:A 4
*END

// escaped bus bit, an escaped hierarchical load and a coupling written from the far side
*D_NET *4 3.5

*CONN
*I *5:Y O *L 0
*I u_load:B I *L 0.5

*CAP
1 *5:Y 1
2 *4:1 1
3 *4:2 1
4 *1:1 *4:2 0.5

*RES
1 *5:Y *4:1 1
2 *4:1 *4:2 1
3 *4:2 u_load:B 1
*END

// branch: an input port drives two loads through a shared 1 kohm trunk
*D_NET *7 6

*CONN
*P *6 I
*I *8:A I *L 0.4
*I *9:A I *L 0.4

*CAP
1 *6 1
2 *7:1 1
3 *8:A 2
4 *9:A 2

*RES
1 *6 *7:1 1
2 *7:1 *8:A 2
3 *7:1 *9:A 3
*END
