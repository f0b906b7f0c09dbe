# Spares of cluster c002 (30.1, 578.9), beside the read data register, and
# the nets that each pin joins. The new term is
#   rdata_q[3].D = old | (select & full) = INV(AOI22(old, 1, select, full))
# select is the base's own decode of address 0x008 (net14140, a buffered
# copy of u_axi_slave's STATUS select, whose two loads sit at the cluster).
# full is space_q's QN, since the scan flop keeps only the inverted output.
set eco_status_select net14140
set eco_queue_flop {u_job_queue.space_q$_DFF_P_}
set eco_read_flop {u_axi_slave.rdata_q[3]$_DFFE_PP_}

# space_q sits 19 um from the cluster, and no spare is nearer. Hung on the
# QN of the x1 scan flop, that wire (6.6 fF) made job_ready 61 ps later and
# missed flat timing by 45 ps. The first of the three hold buffers that the
# routed repair put between QN and job_ready drives the wire instead, and
# the second moves onto QN, so job_ready's path keeps two of them.
set eco_queue_hold_buffers {hold17043 hold23676}

# instance pin net; a net that the base lacks is created
set eco_connections {
  hold23676 A eco_queue_full
  spare_c002_aoi22_0 A1 eco_read_data_old
  spare_c002_aoi22_0 A2 spare_c002_hi
  spare_c002_aoi22_0 B1 eco_status_select
  spare_c002_aoi22_0 B2 eco_queue_full_buffered
  spare_c002_aoi22_0 Y eco_read_data_n
  spare_c002_inv_0 A eco_read_data_n
  spare_c002_inv_0 Y eco_read_data
  eco_read_flop D eco_read_data
}

# Revision field: the metal revision goes from 0 to 1, so bit 4's load
# moves from its low tie to its high tie
set eco_revision_bits {4}
