# Steps before the second global placement

source flow/port_buffers.tcl
hold_port_buffers [ord::get_db_block]
