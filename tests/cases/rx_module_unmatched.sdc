# rx_module layout constraints and an exception on a port that the partition does not have
source [file join [file dirname [info script]] .. .. constraints rx_module_flow.sdc]

set_false_path -from [get_ports lane_valid]
