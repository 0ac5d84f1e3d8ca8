# REVISION read path in spare cells
#
# gate NAME MASTER PIN=SIGNAL ...  one patch gate, built from a free spare of MASTER
#   SIGNAL is one of
#     tap:INSTANCE/PIN   the net on that register pin, found by query
#     data:INSTANCE      the net that drove INSTANCE/D in release 1.3
#     tie                the pin stays on its tie-low net
#     one                the output of a spare inv_2 whose input stays tied low
#     NAME               a net of the patch, driven by the gate of that name
# drive INSTANCE/PIN GATE  the register input that the gate takes over
# minor BIT GATE PIN       the pin that sets bit BIT of the minor number: tie for 0, one for 1
#
# Release 1.4 reads 0x0104: major 0x01 in bit 8, minor 0x04 in bits [7:0].
# The request fields come from the ring node's registers, which hold them
# while the core executes the access, and u_config.state[2] is the one-hot
# EXECUTE state of the acknowledge state machine.

# Address bits [15:3] and [1] low
gate rev_zero_15_14 sg13g2_nor2_2 A=tap:u_ring.addr_high[7]_reg/Q B=tap:u_ring.addr_high[6]_reg/Q
gate rev_zero_13_12 sg13g2_nor2_2 A=tap:u_ring.addr_high[5]_reg/Q B=tap:u_ring.addr_high[4]_reg/Q
gate rev_zero_11_10 sg13g2_nor2_2 A=tap:u_ring.addr_high[3]_reg/Q B=tap:u_ring.addr_high[2]_reg/Q
gate rev_zero_9_8 sg13g2_nor2_2 A=tap:u_ring.addr_high[1]_reg/Q B=tap:u_ring.addr_high[0]_reg/Q
gate rev_zero_7_6 sg13g2_nor2_2 A=tap:u_ring.addr_low[7]_reg/Q B=tap:u_ring.addr_low[6]_reg/Q
gate rev_zero_5_4 sg13g2_nor2_2 A=tap:u_ring.addr_low[5]_reg/Q B=tap:u_ring.addr_low[4]_reg/Q
gate rev_zero_3_1 sg13g2_nor2_2 A=tap:u_ring.addr_low[3]_reg/Q B=tap:u_ring.addr_low[1]_reg/Q

# Address 0x0005 in the execute state
# An o21ai with a constant one on B1 is a nor2, which keeps the tree within
# the nearest groups.
gate rev_miss_15_12 sg13g2_nand2_2 A=rev_zero_15_14 B=rev_zero_13_12
gate rev_miss_11_8 sg13g2_nand2_2 A=rev_zero_11_10 B=rev_zero_9_8
gate rev_miss_7_4 sg13g2_nand2_2 A=rev_zero_7_6 B=rev_zero_5_4
gate rev_miss_3_1 sg13g2_nand2_2 A=rev_zero_3_1 B=tap:u_ring.addr_low[2]_reg/Q
gate rev_miss_0 sg13g2_nand2_2 A=tap:u_ring.addr_low[0]_reg/Q B=tap:u_config.state[2]_reg/Q
gate rev_match_15_8 sg13g2_o21ai_1 A1=rev_miss_15_12 A2=rev_miss_11_8 B1=one
gate rev_match_7_1 sg13g2_nor2_2 A=rev_miss_7_4 B=rev_miss_3_1
gate rev_miss_15_1 sg13g2_nand2_2 A=rev_match_15_8 B=rev_match_7_1
gate rev_hit sg13g2_o21ai_1 A1=rev_miss_15_1 A2=rev_miss_0 B1=one

# Read command
# The write flag is command 01, so a read is command[1] or not command[0].
# An xnor2 with one input tied low inverts command[0].
gate rev_command_0_n sg13g2_xnor2_1 A=tap:u_ring.command[0]_reg/Q B=tie
gate rev_read_n sg13g2_o21ai_1 A1=tap:u_ring.command[1]_reg/Q A2=rev_command_0_n B1=rev_hit

# Select of the read data, split for the fanout limit
# The read value is loaded on a write as well, so the data select leaves the
# command out.
gate rev_select_a sg13g2_buf_4 A=rev_hit
gate rev_select_b sg13g2_buf_4 A=rev_hit

# Acknowledge code and major number
# Any access to 0x0005 was rejected in release 1.3, so its code bit 1 was 1
# and its read data 0. An exclusive OR with the read gives code 00 on a read
# alone, and one with the select gives bit 8.
gate rev_code_1 sg13g2_xnor2_1 A=data:u_config.ack_code[1]_reg B=rev_read_n
gate rev_major_0 sg13g2_xor2_1 A=data:u_config.ack_rdata[8]_reg B=rev_select_b
drive u_config.ack_code[1]_reg/D rev_code_1
drive u_config.ack_rdata[8]_reg/D rev_major_0

# Minor number
gate rev_minor_0 sg13g2_mux2_2 A0=data:u_config.ack_rdata[0]_reg A1=tie S=rev_select_a
gate rev_minor_1 sg13g2_mux2_2 A0=data:u_config.ack_rdata[1]_reg A1=tie S=rev_select_a
gate rev_minor_2 sg13g2_mux2_2 A0=data:u_config.ack_rdata[2]_reg A1=one S=rev_select_a
gate rev_term_3 sg13g2_and2_2 A=rev_select_a B=tie
gate rev_minor_3 sg13g2_or2_2 A=data:u_config.ack_rdata[3]_reg B=rev_term_3
gate rev_term_4 sg13g2_and2_2 A=rev_select_b B=tie
gate rev_minor_4 sg13g2_or2_2 A=data:u_config.ack_rdata[4]_reg B=rev_term_4
gate rev_term_5 sg13g2_and2_2 A=rev_select_b B=tie
gate rev_minor_5 sg13g2_or2_2 A=data:u_config.ack_rdata[5]_reg B=rev_term_5
gate rev_minor_6_n sg13g2_a21oi_2 A1=rev_select_b A2=tie B1=data:u_config.ack_rdata[6]_reg
gate rev_minor_6 sg13g2_inv_2 A=rev_minor_6_n
gate rev_minor_7_n sg13g2_a21oi_2 A1=rev_select_b A2=tie B1=data:u_config.ack_rdata[7]_reg
gate rev_minor_7 sg13g2_inv_2 A=rev_minor_7_n
drive u_config.ack_rdata[0]_reg/D rev_minor_0
drive u_config.ack_rdata[1]_reg/D rev_minor_1
drive u_config.ack_rdata[2]_reg/D rev_minor_2
drive u_config.ack_rdata[3]_reg/D rev_minor_3
drive u_config.ack_rdata[4]_reg/D rev_minor_4
drive u_config.ack_rdata[5]_reg/D rev_minor_5
drive u_config.ack_rdata[6]_reg/D rev_minor_6
drive u_config.ack_rdata[7]_reg/D rev_minor_7
minor 0 rev_minor_0 A1
minor 1 rev_minor_1 A1
minor 2 rev_minor_2 A1
minor 3 rev_term_3 B
minor 4 rev_term_4 B
minor 5 rev_term_5 B
minor 6 rev_minor_6_n A2
minor 7 rev_minor_7_n A2
