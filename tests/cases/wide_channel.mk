# Partition pitch with 14 um channels between the partitions.
export PORT_CHANNEL = 14.040
