# Falakro-AGG-2K flow settings, read after the shared ones, which they override

# Die height fixed at the derivative's RTL freeze (RTL of commit 518103a, first synthesis 29,746 cells): a die of
# 259.20 by 64.80 um
set frozen_die_height 64.80

# Rows beside the macros are about 13.3 um wide between the pairs and 6.6 um in the two end channels. The tap step
# gives a row under 14 um only its end caps, which are taps, so each still has one at either end.
set min_row_um 6.0

# Spare cells. The strip is 65 um tall and its lane columns 32 um wide, so one cluster a column, 3 um above the bus
# registers, reaches only the lower half of the lanes. Two clusters a column stand side by side, halfway between the
# bus registers and the input registers. Clusters are six rows tall, because the end channels leave about 3.5 um
# beside the W registers, and the bank clusters sit halfway up the SRAM so that they reach both ends of the channel.
set spare_cluster_rows 6
set spare_lane_clusters 2
set spare_queue_offset_um 12.0
set spare_channel_height 0.5

# Clock tree. Taps carry up to 300 sinks, so the tree builder puts most bank gates behind a leaf buffer. Each SRAM port
# gate is therefore moved beside its own bank's gate and hung on the same net. On the tap, its pin led the bank's
# registers by up to 2.3 ps at FF with every choice of cells, and a gate left where placement had put it, 11 um from
# its pin, made the pin trail them.
set sram_port_gate_parent bank
