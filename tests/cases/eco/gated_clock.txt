# Bad input for the ECO stage's clock check: the revision's change with the new register clocked from
# the nearest leaf of read_data's clock gate (u_registers/_736_), which opens only on a ring command. The
# stage must refuse it.

# new nets for the spares' outputs
net u_registers/rev2_status_select
net u_registers/rev2_clear_write
net u_registers/rev2_lost_hold_n
net u_registers/rev2_lost_next
net u_registers/rev2_lost_n
net u_registers/rev2_lost
net u_registers/rev2_read_status
net u_registers/rev2_bit1_n
net u_registers/rev2_read_bit1
net u_registers/rev2_spares_bit0

# address 0x03: _143_ is ~address[2] & address[1], _110_ is address[0] with address[5:3] zero
disconnect spare_g01_and2_0 A
connect spare_g01_and2_0 A u_registers/_143_
disconnect spare_g01_and2_0 B
connect spare_g01_and2_0 B u_registers/_110_
connect spare_g01_and2_0 Y u_registers/rev2_status_select

# an executing ring write with data bit 8 (_190_ is the executing write)
disconnect spare_g01_and2_1 A
connect spare_g01_and2_1 A u_registers/_190_
disconnect spare_g01_and2_1 B
connect spare_g01_and2_1 B command_data\[8\]
connect spare_g01_and2_1 Y u_registers/rev2_clear_write

# the bit is not held: the clearing write, or the bit clear (rev2_lost_n is the register's QN)
disconnect spare_g01_ao21_0 A1
connect spare_g01_ao21_0 A1 u_registers/rev2_status_select
disconnect spare_g01_ao21_0 A2
connect spare_g01_ao21_0 A2 u_registers/rev2_clear_write
disconnect spare_g01_ao21_0 B
connect spare_g01_ao21_0 B u_registers/rev2_lost_n
connect spare_g01_ao21_0 Y u_registers/rev2_lost_hold_n

# next state with the synchronous reset: ~(~region_lost & not held | rst); _223_ is ~lost_write
disconnect spare_g01_aoi21_0 A1
connect spare_g01_aoi21_0 A1 u_registers/_223_
disconnect spare_g01_aoi21_0 A2
connect spare_g01_aoi21_0 A2 u_registers/rev2_lost_hold_n
disconnect spare_g01_aoi21_0 B
connect spare_g01_aoi21_0 B net12447
connect spare_g01_aoi21_0 Y u_registers/rev2_lost_next

# the register, here on a leaf of read_data's clock gate;
# in chain 6 between sent_count[12] and sent_count[11]
disconnect spare_g01_sdfh_0 CLK
connect spare_g01_sdfh_0 CLK clknet_2_3__leaf_u_registers\/_343_
ungated spare_g01_sdfh_0 CLK
disconnect spare_g01_sdfh_0 D
connect spare_g01_sdfh_0 D u_registers/rev2_lost_next
disconnect spare_g01_sdfh_0 SE
connect spare_g01_sdfh_0 SE net2770
disconnect spare_g01_sdfh_0 SI
connect spare_g01_sdfh_0 SI u_registers/_332_
connect spare_g01_sdfh_0 QN u_registers/rev2_lost_n
disconnect u_registers/sent_count\[11\]$_SDFFE_PP0P_ SI
connect u_registers/sent_count\[11\]$_SDFFE_PP0P_ SI u_registers/rev2_lost_n

# STATUS bit 8 into read_data[8]: _070_ is the bit's old value, _761_ gates it with the executing read
disconnect spare_g01_inv_0 A
connect spare_g01_inv_0 A u_registers/rev2_lost_n
connect spare_g01_inv_0 Y u_registers/rev2_lost
disconnect spare_g01_ao21_1 A1
connect spare_g01_ao21_1 A1 u_registers/rev2_status_select
disconnect spare_g01_ao21_1 A2
connect spare_g01_ao21_1 A2 u_registers/rev2_lost
disconnect spare_g01_ao21_1 B
connect spare_g01_ao21_1 B u_registers/_070_
connect spare_g01_ao21_1 Y u_registers/rev2_read_status
disconnect u_registers/_761_ A
connect u_registers/_761_ A u_registers/rev2_read_status

# ID bit 1 set at address 0x00: _063_ is the bit's old value, _107_ is ~(address == 0x00)
disconnect spare_g01_inv_1 A
connect spare_g01_inv_1 A u_registers/_063_
connect spare_g01_inv_1 Y u_registers/rev2_bit1_n
disconnect spare_g01_nand2_0 A
connect spare_g01_nand2_0 A u_registers/rev2_bit1_n
disconnect spare_g01_nand2_0 B
connect spare_g01_nand2_0 B u_registers/_107_
connect spare_g01_nand2_0 Y u_registers/rev2_read_bit1
disconnect u_registers/_754_ A
connect u_registers/_754_ A u_registers/rev2_read_bit1

# ID bit 0 cleared: _589_ gave (spare_rows[0] | ~address[0]) & ~address[2:1], and now takes
# spare_rows[0] & address[0] on both OR inputs; _113_ is ~address[0], net7868 is ~spare_rows[0]
disconnect spare_g01_nor2_0 A
connect spare_g01_nor2_0 A u_registers/_113_
disconnect spare_g01_nor2_0 B
connect spare_g01_nor2_0 B u_registers/net7868
connect spare_g01_nor2_0 Y u_registers/rev2_spares_bit0
disconnect u_registers/_589_ A1
connect u_registers/_589_ A1 u_registers/rev2_spares_bit0
disconnect u_registers/_589_ A2
connect u_registers/_589_ A2 u_registers/rev2_spares_bit0
