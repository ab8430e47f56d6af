VERSION 5.8 ;
DESIGN toy ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - g1 AND2x2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - grp.r_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - other_q DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - spare_00_inv_0 INVx2_ASAP7_75t_L + PLACED ( 1500 2000 ) N ;
    - spare_00_inv_1 INVx2_ASAP7_75t_L + PLACED ( 1500 2000 ) N ;
    - spare_00_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 1500 2000 ) N ;
    - spare_00_nor_0 NOR2x1_ASAP7_75t_L + PLACED ( 1500 2000 ) N ;
    - spare_00_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 1500 2000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
