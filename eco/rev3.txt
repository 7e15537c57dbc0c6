# Metal revision 3 of the release 1.2 base. It carries revision 2's change (STATUS bit 8, the same spares
# and nets) with ID bit 0 left as in the base, so that ID reads 0x524B0003, and adds: power_request gated by
# the raw core_rst_n with POWER reading the ungated request, read_data loaded on an executed command alone,
# and the clamp and reset gate of fail_ready from the band's spare group beside its pin. Written by hand
# from the release database's netlist; the names of base nets are those of release 1.2.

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

# the register, on the always-on leaf of lost_count[0] and acknowledge, with no clock gate up to core_clk;
# in chain 6 between sent_count[12] and sent_count[11]
disconnect spare_g01_sdfh_0 CLK
connect spare_g01_sdfh_0 CLK clknet_leaf_0_core_clk_regs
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

# power_request: _194_ gives ~(A & ~scan_mode) with A = _092_, request_q's QN. A now takes
# ~(request_q & core_rst_n) from group 1's INV and NAND2; net475 is core_rst_n behind its input buffer
net u_power/rev3_request
net u_power/rev3_request_gated_n
disconnect spare_g01_inv_2 A
connect spare_g01_inv_2 A u_power/_092_
connect spare_g01_inv_2 Y u_power/rev3_request
disconnect spare_g01_nand2_1 A
connect spare_g01_nand2_1 A u_power/rev3_request
disconnect spare_g01_nand2_1 B
connect spare_g01_nand2_1 B net475
connect spare_g01_nand2_1 Y u_power/rev3_request_gated_n
disconnect u_power/_194_ A
connect u_power/_194_ A u_power/rev3_request_gated_n

# POWER bit 4 reads request_q itself (rev3_request) in place of the gated port net527, so that no path runs
# from the raw core_rst_n into read_data; _545_ is the AO222 that puts the bit into the read value
disconnect u_registers/_545_ C2
connect u_registers/_545_ C2 u_power/rev3_request

# read_data's clock gate opens on an executed command alone: _061_ is request & ~acknowledge, _008_ is
# ~(_061_ & request_seen_low)
net u_registers/rev3_execute
disconnect spare_g01_inv_3 A
connect spare_g01_inv_3 A u_registers/_008_
connect spare_g01_inv_3 Y u_registers/rev3_execute
disconnect u_registers/_736_ ENA
connect u_registers/_736_ ENA u_registers/rev3_execute

# fail_ready's clamp and reset gate from group 26 in the band, 12.9 and 11.8 um from the pin. raw_fail_ready
# is repeated by group 15's buffer on VDD_SW towards the band, and by group 13's towards the west block's
# clamp, which stays for the STATUS read; clamp_release (net1492) by the band's groups 23 to 25. The old
# reset gate _09_ loses its output.
net rev3_fail_ready_raw
net rev3_release_1
net rev3_release_2
net rev3_release_3
net rev3_fail_ready
disconnect spare_g15_buf_0 A
connect spare_g15_buf_0 A raw_fail_ready
connect spare_g15_buf_0 Y rev3_fail_ready_raw
disconnect spare_g23_buf_0 A
connect spare_g23_buf_0 A net1492
connect spare_g23_buf_0 Y rev3_release_1
disconnect spare_g24_buf_0 A
connect spare_g24_buf_0 A rev3_release_1
connect spare_g24_buf_0 Y rev3_release_2
disconnect spare_g25_buf_0 A
connect spare_g25_buf_0 A rev3_release_2
connect spare_g25_buf_0 Y rev3_release_3
disconnect spare_g26_and2_0 A
connect spare_g26_and2_0 A rev3_fail_ready_raw
disconnect spare_g26_and2_0 B
connect spare_g26_and2_0 B rev3_release_3
connect spare_g26_and2_0 Y rev3_fail_ready
clamp spare_g26_and2_0
disconnect u_region/_164_ B
connect u_region/_164_ B rev3_fail_ready
disconnect _09_ Y
disconnect spare_g26_and2_1 A
connect spare_g26_and2_1 A net1819
disconnect spare_g26_and2_1 B
connect spare_g26_and2_1 B rev3_fail_ready
connect spare_g26_and2_1 Y net526
net rev3_fail_ready_west
disconnect spare_g13_buf_0 A
connect spare_g13_buf_0 A raw_fail_ready
connect spare_g13_buf_0 Y rev3_fail_ready_west
disconnect u_clamp_fail_ready/u_cell A
connect u_clamp_fail_ready/u_cell A rev3_fail_ready_west
clamp u_clamp_fail_ready/u_cell
