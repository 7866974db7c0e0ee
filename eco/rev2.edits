# Metal revision 2 on release 2.1's netlist
#   gate NAME KIND OUTPUT INPUT...   built from free spares of the nearest cluster
#   move OUTPUT CELL/PIN...          pins that leave their net for the gate's output
# Net and cell names are release 2.1's. The scan output gates are found by the stage itself.

# ID 0x4C4F5302: read data bit 0 goes low and bit 1 high while the ID address is decoded. These
# come first, since the read data bits are driven by weak NAND4s and get the nearest clusters.
# The ID decode is made again from the two address terms of the and2b that drives it (_01682_),
# since that net's wiring runs on met4.
gate id_select andnot rev_id_select _01667_ _01680_
gate id_bit_0 andnot rev_read_data_0 _01691_ rev_id_select
gate id_bit_1 or rev_read_data_1 _01721_ rev_id_select
move rev_read_data_0 _30101_/A1
move rev_read_data_1 _30108_/A1

# A read of STATUS: the register file's read enable and the STATUS address decode, in two gates
# that share the eight count bits between them
gate status_read_low nand rev_status_read_n_low _01713_ _01688_
gate status_read_high nand rev_status_read_n_high _01713_ _01688_

# The bad packet counter's next-state logic sees zero during a read of STATUS, so that the
# count becomes the bad packet of that cycle or stays zero. The read data and the scan chain
# keep the count itself.
gate count_seen_0 and rev_count_seen_0 u_config_regs.bad_count_q[0] rev_status_read_n_low
gate count_seen_1 and rev_count_seen_1 u_config_regs.bad_count_q[1] rev_status_read_n_low
gate count_seen_2 and rev_count_seen_2 u_config_regs.bad_count_q[2] rev_status_read_n_low
gate count_seen_3 and rev_count_seen_3 u_config_regs.bad_count_q[3] rev_status_read_n_low
gate count_seen_4 and rev_count_seen_4 u_config_regs.bad_count_q[4] rev_status_read_n_high
gate count_seen_5 and rev_count_seen_5 u_config_regs.bad_count_q[5] rev_status_read_n_high
gate count_seen_6 and rev_count_seen_6 u_config_regs.bad_count_q[6] rev_status_read_n_high
gate count_seen_7 and rev_count_seen_7 u_config_regs.bad_count_q[7] rev_status_read_n_high
move rev_count_seen_0 _30411_/C _31653_/B _31654_/A
move rev_count_seen_1 _30411_/B _31655_/A _31656_/B_N
move rev_count_seen_2 _30411_/A _31657_/B _31658_/A1
move rev_count_seen_3 _30411_/D _31660_/A
move rev_count_seen_4 _30412_/C _31661_/B _31662_/A1
move rev_count_seen_5 _30412_/A _31663_/B_N _31664_/A
move rev_count_seen_6 _30412_/B _31665_/B _31666_/A1
move rev_count_seen_7 _30412_/D _31667_/A
