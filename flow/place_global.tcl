# After global placement: the ring spare group, then the port buffers
source $::env(FLOW_DIR)/spare_ring.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
