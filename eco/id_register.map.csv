gate,function,instance,pin,net,leaves
select_54,NAND2,spare_108_nand2_0,A,_012553_,spare_108_low
select_54,NAND2,spare_108_nand2_0,B,_012552_,spare_108_low
select_54,NAND2,spare_108_nand2_0,Y,eco_id_n54,open
select_20,NAND2,spare_108_nand2_1,A,_012550_,spare_108_low
select_20,NAND2,spare_108_nand2_1,B,_012548_,spare_108_low
select_20,NAND2,spare_108_nand2_1,Y,eco_id_n20,open
select_31,OR2,spare_108_or2,A,_012551_,spare_108_low
select_31,OR2,spare_108_or2,B,_012549_,spare_108_low
select_31,OR2,spare_108_or2,Y,eco_id_n31,open
select_zeros,NOR2,spare_108_nor2_0,A,eco_id_n54,spare_108_low
select_zeros,NOR2,spare_108_nor2_0,B,eco_id_n20,spare_108_low
select_zeros,NOR2,spare_108_nor2_0,Y,eco_id_zeros,open
select_ones,NOR2,spare_108_nor2_1,A,eco_id_n31,spare_108_low
select_ones,NOR2,spare_108_nor2_1,B,_012762_,spare_108_low
select_ones,NOR2,spare_108_nor2_1,Y,eco_id_ones,open
select,AND2,spare_107_and2,A,eco_id_zeros,spare_107_low
select,AND2,spare_107_and2,B,eco_id_ones,spare_107_low
select,AND2,spare_107_and2,Y,eco_id_select,open
or_30,OR2,spare_107_or2,A,net5306,spare_107_low
or_30,OR2,spare_107_or2,B,eco_id_select,spare_107_low
or_30,OR2,spare_107_or2,Y,eco_id_hrdata_30,open
or_30,port buffer,output5306,A,eco_id_hrdata_30,net5306
or_25,AO21,spare_107_ao21,A1,net5300,spare_107_low
or_25,AO21,spare_107_ao21,A2,net5300,spare_107_low
or_25,AO21,spare_107_ao21,B,eco_id_select,spare_107_low
or_25,AO21,spare_107_ao21,Y,eco_id_hrdata_25,open
or_25,port buffer,output5300,A,eco_id_hrdata_25,net5300
or_22,AO32,spare_107_ao32,A1,net5297,spare_107_low
or_22,AO32,spare_107_ao32,A2,net5297,spare_107_low
or_22,AO32,spare_107_ao32,A3,net5297,spare_107_low
or_22,AO32,spare_107_ao32,B1,eco_id_select,spare_107_low
or_22,AO32,spare_107_ao32,B2,eco_id_select,spare_107_low
or_22,AO32,spare_107_ao32,Y,eco_id_hrdata_22,open
or_22,port buffer,output5297,A,eco_id_hrdata_22,net5297
or_17,NOR2,spare_107_nor2_0,A,net5291,spare_107_low
or_17,NOR2,spare_107_nor2_0,B,eco_id_select,spare_107_low
or_17,NOR2,spare_107_nor2_0,Y,eco_id_hrdata_17_n,open
or_17,INV,spare_107_inv_0,A,eco_id_hrdata_17_n,spare_107_low
or_17,INV,spare_107_inv_0,Y,eco_id_hrdata_17,open
or_17,port buffer,output5291,A,eco_id_hrdata_17,net5291
or_26,OR2,spare_006_or2,A,net5301,spare_006_low
or_26,OR2,spare_006_or2,B,eco_id_select,spare_006_low
or_26,OR2,spare_006_or2,Y,eco_id_hrdata_26,open
or_26,port buffer,output5301,A,eco_id_hrdata_26,net5301
or_8,AO21,spare_006_ao21,A1,net5313,spare_006_low
or_8,AO21,spare_006_ao21,A2,net5313,spare_006_low
or_8,AO21,spare_006_ao21,B,eco_id_select,spare_006_low
or_8,AO21,spare_006_ao21,Y,eco_id_hrdata_8,open
or_8,port buffer,output5313,A,eco_id_hrdata_8,net5313
or_0,AO32,spare_006_ao32,A1,net5283,spare_006_low
or_0,AO32,spare_006_ao32,A2,net5283,spare_006_low
or_0,AO32,spare_006_ao32,A3,net5283,spare_006_low
or_0,AO32,spare_006_ao32,B1,eco_id_select,spare_006_low
or_0,AO32,spare_006_ao32,B2,eco_id_select,spare_006_low
or_0,AO32,spare_006_ao32,Y,eco_id_hrdata_0,open
or_0,port buffer,output5283,A,eco_id_hrdata_0,net5283
