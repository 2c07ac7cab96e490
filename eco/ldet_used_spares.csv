# Spares used by release 3.2's ECO on ldet. Written by make eco-layout (flow/eco_levels.tcl).
instance,cell,pin,net
spare_2_00_inv_0,INVx1_ASAP7_75t_R,A,_31953_
spare_2_00_inv_0,INVx1_ASAP7_75t_R,Y,eco_rdata8_n
spare_2_00_nand2_0,NAND2x1_ASAP7_75t_R,A,eco_id_address_low_zero
spare_2_00_nand2_0,NAND2x1_ASAP7_75t_R,B,eco_id_address_high_zero
spare_2_00_nand2_0,NAND2x1_ASAP7_75t_R,Y,eco_id_address_n
spare_2_00_nor2_0,NOR2x1_ASAP7_75t_R,A,net1909
spare_2_00_nor2_0,NOR2x1_ASAP7_75t_R,B,net1910
spare_2_00_nor2_0,NOR2x1_ASAP7_75t_R,Y,eco_id_address_high_zero
spare_2_00_nor2_1,NOR2x1_ASAP7_75t_R,A,net1907
spare_2_00_nor2_1,NOR2x1_ASAP7_75t_R,B,net1908
spare_2_00_nor2_1,NOR2x1_ASAP7_75t_R,Y,eco_id_address_low_zero
spare_2_00_oai22_0,OAI22x1_ASAP7_75t_R,A1,_27418_
spare_2_00_oai22_0,OAI22x1_ASAP7_75t_R,A2,eco_id_address_n
spare_2_00_oai22_0,OAI22x1_ASAP7_75t_R,B1,eco_rdata8_n
spare_2_00_oai22_0,OAI22x1_ASAP7_75t_R,B2,eco_rdata8_n
spare_2_00_oai22_0,OAI22x1_ASAP7_75t_R,Y,eco_rdata8_d
spare_2_06_aoi22_0,AOI22x1_ASAP7_75t_R,A1,eco_levels_in_force_n
spare_2_06_aoi22_0,AOI22x1_ASAP7_75t_R,A2,u_output._1648_
spare_2_06_aoi22_0,AOI22x1_ASAP7_75t_R,B1,net2559
spare_2_06_aoi22_0,AOI22x1_ASAP7_75t_R,B2,net2559
spare_2_06_aoi22_0,AOI22x1_ASAP7_75t_R,Y,eco_levels_in_force_d
spare_2_06_inv_1,INVx2_ASAP7_75t_R,A,eco_beat_out
spare_2_06_inv_1,INVx2_ASAP7_75t_R,Y,eco_beat_clear
spare_2_06_nor2_0,NOR2x1_ASAP7_75t_R,A,u_output._0118_
spare_2_06_nor2_0,NOR2x1_ASAP7_75t_R,B,eco_levels_in_force_n
spare_2_06_nor2_0,NOR2x1_ASAP7_75t_R,Y,eco_beat_out
spare_2_06_sdfh_0,SDFHx1_ASAP7_75t_R,CLK,clknet_leaf_85_clock_tap_centre_net
spare_2_06_sdfh_0,SDFHx1_ASAP7_75t_R,D,eco_levels_in_force_d
spare_2_06_sdfh_0,SDFHx1_ASAP7_75t_R,QN,eco_levels_in_force_n
spare_2_06_sdfh_0,SDFHx1_ASAP7_75t_R,SE,net5619
spare_2_06_sdfh_0,SDFHx1_ASAP7_75t_R,SI,u_output._0206_
