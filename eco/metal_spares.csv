# Spare cells of the change order's layout taken by the metal revision.
# connections: PIN=SOURCE, where SOURCE is a net that this table makes (a bare
# name), net:NAME (a net of the database), pin:INSTANCE/PIN (the net on that
# pin before the rewires) or tree:INSTANCE/PIN (the net of the buffer tree on
# that pin that passes nearest the spare, in the same polarity). Pins not named
# stay on the group's tie net.
spare,gate,connections
spare_22_sdfrtp_1_1,CTRL.PREVENT_HIGH register,D=prevent_high_next Q=prevent_high CLK=pin:u_register_bus.ctrl_run$_DFFE_PP0P_/CLK RESET_B=tree:_2896_/X
spare_22_mux2_1_0,CTRL.PREVENT_HIGH load on a CTRL write,A0=tree:u_register_bus.cfg_write_data[1]$_DFF_PP0_/Q A1=prevent_high S=tree:u_register_bus._0634_/Y X=prevent_high_next
spare_22_a21oi_1_0,busy or preventive cause while PREVENT_HIGH (inverted),A1=pin:u_decision.causes[2]$_DFF_PP0_/D A2=prevent_high B1=pin:u_decision.causes[0]$_DFF_PP0_/D Y=busy_veto_n
spare_22_inv_2_1,busy or preventive cause while PREVENT_HIGH,A=busy_veto_n Y=busy_veto
spare_22_inv_2_2,the same inverted for the loads that take busy inverted,A=busy_veto Y=busy_veto_load_n
spare_21_nor3_1_0,local read of a local address with no unit answer,A=tree:u_register_bus._0378_/Y B=tree:u_register_bus.cfg_write$_DFF_PP0_/Q C=pin:u_register_bus.acknowledge_error$_DFF_P_/D Y=local_read
spare_21_buf_4_1,local read to the decode,A=local_read X=local_read_drive
spare_22_nor2_1_2,address bits 5 and 4 clear,A=tree:u_register_bus.cfg_address[5]$_DFF_PP0_/Q B=tree:u_register_bus.cfg_address[4]$_DFF_PP0_/Q Y=address_high_clear
spare_22_and2_1_0,local read with address bits 5 and 4 clear,A=local_read_drive B=address_high_clear X=read_low_words
spare_22_nor2_1_0,address bits 3 and 2 clear,A=tree:u_register_bus.cfg_address[3]$_DFF_PP0_/Q B=tree:u_register_bus.cfg_address[2]$_DFF_PP0_/Q Y=address_word_zero
spare_22_nand2_1_2,no local read of ID,A=read_low_words B=address_word_zero Y=read_id_n
spare_22_buf_4_0,no local read of ID to answer bit 0,A=read_id_n X=read_id_n_drive
spare_22_nand3_1_0,local read with address bit 2 set and bits 5 and 4 clear (inverted),A=read_low_words B=tree:u_register_bus.cfg_address[2]$_DFF_PP0_/Q C=net:spare_22_high Y=read_odd_n
spare_22_nor2_1_1,local read of CTRL,A=read_odd_n B=tree:u_register_bus.cfg_address[3]$_DFF_PP0_/Q Y=read_ctrl
spare_22_nand2_1_0,no CTRL.PREVENT_HIGH read as 1,A=read_ctrl B=prevent_high Y=ctrl_bit_n
spare_22_nand2_1_1,ID bit 1 or CTRL.PREVENT_HIGH,A=ctrl_bit_n B=read_id_n Y=answer_extra
spare_22_buf_4_1,ID bit 1 or CTRL.PREVENT_HIGH to answer bit 1,A=answer_extra X=answer_extra_drive
spare_21_and2_1_0,answer bit 0,A=pin:u_register_bus.acknowledge_read_data[0]$_DFF_P_/D B=read_id_n_drive X=answer_bit0
spare_21_buf_4_0,answer bit 0 to its register,A=answer_bit0 X=answer_bit0_drive
spare_21_nor2_1_0,answer bit 1 (inverted),A=pin:u_register_bus.acknowledge_read_data[1]$_DFF_P_/D B=answer_extra_drive Y=answer_bit1_n
spare_21_inv_2_2,answer bit 1,A=answer_bit1_n Y=answer_bit1
